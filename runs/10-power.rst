.. ======================================================================
.. 10-power.rst
.. Power of every partition copy and drop at 1.25 times full load
.. ======================================================================

===============================
10 Power at the three workloads
===============================

Every figure below is interim. It was measured on the routed layouts of
both levels that precede the new outline, with ``make power-workloads``,
``make power-ratios``, ``make power-table`` and ``make ir-drop``, and the
runs must be repeated on the final layouts.

10.1 Cause and fix
==================

The partition's power run measured only copy 1 of the top's bench (bench
instance ``dut.u_partition1``). The chip's power counted that copy four
times, and the half workload took partitions 0 and 3 at their idle power,
so its ratio was an estimate. The top's configuration also carried the
partition's full-load power as a typed figure of 39.19 mW.

Each copy now has its own design file, generated from the partition's by
``scripts/partition_designs.py``, and the partition's configuration takes
the copy as a variable (``-D copy=u_partition0`` to ``u_partition3``). The
power runs measure every copy at every workload from its own activity in
the bench, and the ratio script rejects a report that did not read the
design file of the copy that it stands for. The typed figure is gone. The
top takes each partition at the power of the partition's own whole run,
which the sign-off command reads for a hardened block:

.. code-block:: text

   PASS  power        4 of 4 items passed, 71 s
           note: each rxbf_partition counts with the 39.19 mW of its own run

The idle run now drives the sample bus between lines as the converters do
on the chip (specification, section 5.2), with a new sample of every
channel every sixth cycle and ``smp_valid`` low.

10.2 Windows and activity
=========================

The window of each run is the one that the bench prints (``power_from_ns``
and ``power_to_ns``). The full and half windows are the measured line, and
the idle window is the wait after the line.

=============  =========  =======  ==========
Run            From (ns)  To (ns)  clk cycles
=============  =========  =======  ==========
test=workload  98,443     125,361  4,038
test=idle      21,605     41,596   2,999
test=half      15,812     41,109   3,795
=============  =========  =======  ==========

The root gates and the sample bus were read from the top's activity files
of the same runs. A gate's share is the time its enable is high and the
share of ``clk`` edges that reach its output. The bus rates are
transitions per bit in each six-cycle slot.

=============  ===========  ===========  ===========  ===========  ==========  ===========
Run            Gate 0       Gate 1       Gate 2       Gate 3       smp_data    smp_valid
=============  ===========  ===========  ===========  ===========  ==========  ===========
test=workload  100 / 100%   100 / 100%   100 / 100%   100 / 100%   0.504       1.997
test=idle      0 / 0%       0 / 0%       0 / 0%       0 / 0%       0.501       0
test=half      0 / 0%       100 / 100%   100 / 100%   0 / 0%       0.502       1.997
=============  ===========  ===========  ===========  ===========  ==========  ===========

In the half run the root gates of partitions 0 and 3, which hold no
channel of the line, pass no clock edge in the window, and the ``clk``
pins of those copies show no transition in their own runs either.

10.3 Standard-cell power
========================

The tables give the standard-cell power of each part, without the SRAMs.
Internal, switching and leakage power add up to the total, and the clock
network is the part of the total drawn by the clock tree and the gates.

.. code-block:: text

   test=workload  Internal (mW)  Switching (mW)  Leakage (uW)  Total (mW)  Clock network (mW)
   top            10.347         3.290           2.047         13.639      3.916
   u_partition0   24.698         12.385          7.489         37.091      8.366
   u_partition1   24.668         12.286          7.488         36.962      8.380
   u_partition2   24.608         12.201          7.486         36.816      8.395
   u_partition3   24.258         11.743          7.482         36.009      8.410
   chip           108.579        51.905          31.992        160.517     37.467

   test=idle      Internal (mW)  Switching (mW)  Leakage (uW)  Total (mW)  Clock network (mW)
   top            5.685          1.342           2.025         7.029       2.640
   u_partition0   0.003          0.007           7.473         0.018       0.001
   u_partition1   0.003          0.007           7.470         0.018       0.001
   u_partition2   0.003          0.008           7.464         0.018       0.001
   u_partition3   0.003          0.008           7.460         0.019       0.001
   chip           5.698          1.371           31.891        7.102       2.643

   test=half      Internal (mW)  Switching (mW)  Leakage (uW)  Total (mW)  Clock network (mW)
   top            9.868          2.761           2.025         12.631      3.906
   u_partition0   0.065          0.039           7.270         0.112       0.001
   u_partition1   19.473         9.419           7.402         28.899      6.708
   u_partition2   19.343         9.300           7.398         28.650      6.713
   u_partition3   0.063          0.039           7.270         0.109       0.001
   chip           48.811         21.559          31.366        70.401      17.328

The ratios, before with copy 1 counted four times and after with every
copy measured, are compared below. The earlier figures are those of the
run record "Sign-off excerpts", section 5.2.

=========================  ================  =================  ======
Figure                     Before            After              Limit
=========================  ================  =================  ======
chip at full load          161.485 mW        160.517 mW
idle / full                4.4% (7.035 mW)   4.4% (7.102 mW)    15%
half / full                43.6% (70.444)    43.9% (70.401)     45%
=========================  ================  =================  ======

The samples between lines add 0.024 mW in the top and 0.010 mW in copy 1
at idle (runs of the top and of copy 1 without them gave 7.005 and
0.0075 mW). Half load is 1.1 points under its limit, and partitions 1 and
2 draw 78% of their full-load power in it.

10.4 Static drop at 1.25 times full load
========================================

The drops come from the static solves of the full-load runs, one for
each partition copy and one for the top, fed at its ten taps per rail. A
static drop is linear in the currents, so each drop was scaled by 1.25
rather than rerun at a higher power. The top draws each copy at 39.19 mW,
and the largest copy measured 39.274 mW, so the top's drops were scaled by
1.25 x 39.274 / 39.19 = 1.2527. The worst drop of the worst copy and the
worst drop of the top are added, which bounds the drop from a tap to any
cell in a partition. Percentages are of the 1.20 V supply of the power
corner.

======  =================  ==========  =================  ==========  ============  =====
Rail    Partition at 1.0   at 1.25     Top at 1.0         at 1.25     Sum at 1.25   Limit
======  =================  ==========  =================  ==========  ============  =====
VDD     0.514 mV (copy 1)  0.643 mV    1.834 mV           2.292 mV    0.245%        2%
VSS     0.400 mV (copy 0)  0.500 mV    1.670 mV           2.092 mV    0.216%        2%
======  =================  ==========  =================  ==========  ============  =====

The worst places are a register of channel 2's beam window in the
partition (496.4, 891.6 um) on VDD and a cell at (637.2, 888.0 um) on
VSS, and in the top a host data register just west of the first bank
(624.1, 1,784.7 um) on VDD and a clock buffer at
(2,149.4, 1,636.5 um) on VSS.

.. image:: ../doc/images/rxbf_top_ir.png
   :width: 600

The map shows the top's drop at 1.25 times full load, the worst cell in
each 20 um square, with the partitions as outlines. Each partition is
drawn as one point at the place where the solver reports its voltage.

10.5 Not checked
================

Glitch power is left out, because the activity comes from a simulation
without cell delays. The top's grid carries every copy at the power of
copy 1's whole run, and the larger measured copy is covered only by the
scaling above. The drop map shows the top alone, and the drops inside the
partitions are those of their own runs.
