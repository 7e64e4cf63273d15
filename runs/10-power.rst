.. ======================================================================
.. 10-power.rst
.. Power of every partition copy and drop at 1.25 times full load
.. ======================================================================

===============================
10 Power at the three workloads
===============================

The figures below come from the release build: a clean checkout of
commit ``060ce6c`` with an empty build folder, in which ``make signoff``
ran ``make power-check`` (the power runs of every workload, the ratio and
drop checks with their self-tests, and the power table) on the final
layouts of both levels. The earlier figures of the same runs, on the
layouts that precede the outline of the area goals, are kept in the
comparison of section 10.3 as "interim".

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

   PASS  power        4 of 4 items passed, 216 s
           note: each rxbf_partition counts with the 38.8 mW of its own run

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

=============  ===============  ===============  ===============  ===============  ========  =========
Run            Gate 0           Gate 1           Gate 2           Gate 3           smp_data  smp_valid
=============  ===============  ===============  ===============  ===============  ========  =========
test=workload  100.0% / 100.0%  100.0% / 100.0%  100.0% / 100.0%  100.0% / 100.0%  0.504     1.997
test=idle      0.0% / 0.0%      0.0% / 0.0%      0.0% / 0.0%      0.0% / 0.0%      0.501     0.000
test=half      0.0% / 0.0%      100.0% / 100.0%  100.0% / 100.0%  0.0% / 0.0%      0.502     1.997
=============  ===============  ===============  ===============  ===============  ========  =========

In the half run the root gates of partitions 0 and 3, which hold no
channel of the line, pass no clock edge in the window, and the ``clk``
pins of those copies show no transition in their own runs either.

10.3 Standard-cell power
========================

The tables give the standard-cell power of each part, without the SRAMs,
as ``make power-table`` printed them in the release build. Internal,
switching and leakage power add up to the total, and the clock network is
the part of the total drawn by the clock tree and the gates.

.. code-block:: text

   test=workload  Internal (mW)  Switching (mW)  Leakage (uW)  Total (mW)  Clock network (mW)
   top            10.194         3.356           2.057         13.553      3.790
   u_partition0   24.396         12.297          7.503         36.700      7.950
   u_partition1   24.365         12.202          7.502         36.575      7.963
   u_partition2   24.306         12.115          7.500         36.428      7.979
   u_partition3   23.957         11.654          7.496         35.619      7.993
   chip           107.218        51.625          32.058        158.876     35.675

   test=idle      Internal (mW)  Switching (mW)  Leakage (uW)  Total (mW)  Clock network (mW)
   top            5.515          1.322           2.035         6.839       2.451
   u_partition0   0.003          0.007           7.485         0.018       0.001
   u_partition1   0.003          0.007           7.481         0.018       0.001
   u_partition2   0.003          0.008           7.474         0.019       0.001
   u_partition3   0.003          0.008           7.469         0.019       0.001
   chip           5.527          1.353           31.945        6.913       2.453

   test=half      Internal (mW)  Switching (mW)  Leakage (uW)  Total (mW)  Clock network (mW)
   top            9.714          2.811           2.035         12.527      3.780
   u_partition0   0.075          0.039           7.281         0.122       0.001
   u_partition1   19.144         9.341           7.415         28.493      6.265
   u_partition2   19.014         9.221           7.412         28.242      6.270
   u_partition3   0.073          0.039           7.281         0.119       0.001
   chip           48.021         21.451          31.425        69.503      16.315

The ratios, first with copy 1 counted four times, then with every copy
measured on the interim layouts, and last with every copy measured on the
final layouts, are compared below. The first figures are those of the run
record "Sign-off excerpts", section 5.2.

=========================  =================  =================  =================  ======
Figure                     Copy 1 four times  Interim layouts    Final layouts      Limit
=========================  =================  =================  =================  ======
chip at full load          161.485 mW         160.517 mW         158.876 mW
idle / full                4.4% (7.035 mW)    4.4% (7.102 mW)    4.4% (6.913 mW)    15%
half / full                43.6% (70.444)     43.9% (70.401)     43.7% (69.503)     45%
=========================  =================  =================  =================  ======

``make power-ratios`` passed on both (idle 0.0435, half 0.4375 of full
load). Half load is 1.3 points under its limit, and partitions 1 and 2
draw 78% of their full-load power in it. The ratio check's self-test
(``make power-ratios-selftest``) failed, as it must, on the same reports
with ten times the idle power and on a copy's report put in another
copy's place.

10.4 Static drop at 1.25 times full load
========================================

The drops come from the static solves of the full-load runs, one for
each partition copy and one for the top, fed at its ten taps per rail. A
static drop is linear in the currents, so each drop was scaled by 1.25
rather than rerun at a higher power. The top draws each copy at 38.80 mW,
the power of the partition's own whole run, and the largest copy measured
38.883 mW, so the top's drops were scaled by 1.25 x 38.883 / 38.80 =
1.2527. The worst drop of the worst copy and the worst drop of the top are
added, which bounds the drop from a tap to any cell in a partition.
Percentages are of 1.20 V, the nominal supply of the power corner
(typical, 25 C), at which the power runs and their static solves are
made. The sign-off command's ir check takes the same base, and each
level's share of 0.8% is 9.6 mV on it. The figures are those that ``make
ir-drop`` printed in the release build of commit ``060ce6c``.

======  =====================  ==========  ==========  ==========  ============  =====
Rail    Partition at 1.0       at 1.25     Top at 1.0  at 1.25     Sum at 1.25   Limit
======  =====================  ==========  ==========  ==========  ============  =====
VDD     0.408 mV (copy 0)      0.510 mV    2.960 mV    3.708 mV    0.351%        2%
VSS     0.623 mV (copy 2)      0.779 mV    2.840 mV    3.558 mV    0.361%        2%
======  =====================  ==========  ==========  ==========  ============  =====

At full load the worst partition copy drops 0.034% on VDD and 0.052% on
VSS, and the top 0.247% and 0.237%, each against its share of 0.8%. The
release build of commit ``d031a9f`` (release 1.1), whose top draws each
copy at 38.78 mW, gave sums of 0.352% and 0.362% with the same drops at
full load (run record "Release 1.1", section 17.4). On the interim layouts
the sums were 0.245% on VDD and 0.216% on VSS; the top's share is larger
on the final layout, and its cause was not traced. The drop check's
self-test (``make ir-drop-selftest``) failed, as it must, at ten times the
factor (3.515% and 3.614%). Once the script printed its base and each
level's drop at full load, ``make ir-drop`` (without the picture) and
``make ir-drop-selftest`` were run again on a copy of the release 1.1
build's power reports: the check passed with the sums of release 1.1, and
the self-test failed at 3.516% and 3.615%.

The worst places are a cell at (153.6, 960.6) um in the partition on VDD
and one at (328.9, 767.6) um on VSS, and in the top a cell at
(1,823.6, 1,610.7) um on VDD and the output buffer ``output764`` at
(1,792.1, 1,606.8) um on VSS.

.. image:: ../doc/images/rxbf_top_ir.png
   :width: 600

The map shows the top's drop at 1.25 times full load, the worst cell in
each 20 um square, with the partitions as outlines. Each partition is
drawn as one point at the place where the solver reports its voltage.

10.5 Not checked
================

Glitch power is left out, because the activity comes from a simulation
without cell delays. The top's grid carries every copy at the power of
the partition's own whole run, and the larger measured copy is covered
only by the scaling above. The drop map shows the top alone, and the drops inside the
partitions are those of their own runs.
