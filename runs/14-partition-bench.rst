.. ======================================================================
.. 14-partition-bench.rst
.. The partition's own bench as its design bench
.. ======================================================================

================================================
14 The partition's own bench as its design bench
================================================

14.1 Cause
==========

The partition's design file bound the top's bench, with the partition as
the instance ``dut.u_partition1``, and the partition's own bench stood in
its configuration as an extra bench with two runs. A release counts no
extra bench, so the release run of release 1.0 judged the partition's
mutants by the top's bench alone and failed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 671 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

14.2 Fix
========

``model/partition_cases.py`` drives the partition's pins as the top's
sequencer does (samples every sixth cycle, controls in slot cycle 5, terms
and weights over the load bus) and writes the expected ``psum_*``,
``ctl_slot_error``, ``mbist_done``, ``mbist_fail`` and ``scan_out`` of
every cycle into ``tests/cases/partition_*.hex``. The sums come from the
reference model, to which a pin-level partition was added. The bench
plays a case and compares every output in every cycle after the first
cycle of reset. Seven case runs join the two earlier runs, ``loads`` and
``bist``, and ``designs/rxbf_partition.json`` now names this bench. The
extra bench is gone. The copies' design files keep the top's bench for
the idle and half power, and the power runs select them with ``-D
design=rxbf_partition.u_partitionN``.

The per-cycle model needed rules that the interface specification did not
give at the partition's pins: the cycle of ``ctl_slot_error``, the sample
that a missing pulse leaves, the terms held over a line that leaves them
out, what a reset clears, and the edges of ``mbist_done``. They were taken
from the frozen RTL and written into its section 4, as were the partial-sum
latency and the BIST run length. The cases therefore check these rules
only for consistency with the RTL that they came from (section 14.8).

The first mutants run left survivor 29 (bit 15 of U lost at the G stage
of beam 2). The lags run now parks two beams of each channel 4,096 samples
ahead, as the top's lags run does, and catches it. The beam-gate mutants
94, 106 and 108 are caught by the held run, and 4 and 25 by the
metamorphic checks of the loads run.

14.3 Results
============

The checks below were run on the layouts of the release build, each with
``-j 4`` and its own folder.

.. code-block:: text

   signoff run signoff/rxbf_partition.toml --only design,bench     build/bench-db
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        12 of 12 items passed, 10 s
   signoff run ... --only coverage                                 build/bench-coverage
   PASS  coverage     3 of 3 items passed, 11 s
   signoff run ... --only mutants                                  build/bench-mutants
   PASS  mutants      2 of 2 items passed, 104 s
   signoff run ... --only gatesim                                  build/bench-gatesim
   PASS  gatesim      18 of 18 items passed, 85 s

The command refuses ``--release`` together with ``--only`` ("a release
runs every check"), so the release bars were applied by a release run of
every check (section 14.6). The nine runs take 0.33 s of
simulation on the RTL (0.09 s for the longest, ``test=workload``, of
16,624 cycles) after a build of about 9 s.

The table below compares the partition's function checks by the top's
bench at release 1.0 with those by its own bench alone.

=====================  ==================  ==================
Figure                 Release 1.0         Own bench alone
=====================  ==================  ==================
mutants, all modules   25 of 30 (83.3%)    27 of 30 (90.0%)
mutants, control       15 of 20 (75.0%)    19 of 20 (95.0%)
lines                  99.58%              99.58%
branches               99.43%              99.43%
bench runs             12 (top's bench)    9
=====================  ==================  ==================

Four survivors are left. The lost resets of ``fir.tap2`` and
``generator.up_q`` can't reach a port, because both load before any use
after a reset. Inverting ``bist_wen`` at one macro turns every BIST write
into no access and every read into a write of the expected word, which the
kit's model returns by write-through, so the compares pass and the memory
ends as after a good run. The lost reset of ``mbist.busy`` is cleared by
the first clock edge inside the reset pulse, because ``active`` is reset,
and a pulse of the minimum length holds three edges. Only the line
``rxbf_mbist.v:121``, the compare that sets a fail flag, is not covered,
since no bench has a faulty SRAM.

14.4 Power
==========

The full-load power of the partition's whole run now comes from the own
bench's ``test=workload``, which replays the top's four full-load lines
as copy 1 sees them, with the other copies' words on the load bus and
the last line as the window.

=================================  ============================  ===========================
Figure                             Own bench                     Top's bench, copy 1
=================================  ============================  ===========================
window (ns)                        83,398 to 110,362             98,443 to 125,361
total                              38.776 mW                     38.804 mW
clock                              7.959 mW                      7.963 mW
SRAMs                              2.222 mW                      2.229 mW
energy in the window               1,045.5 nJ                    1,044.5 nJ
=================================  ============================  ===========================

The own bench gives 0.07% less. Its window is 7 cycles longer, because it
ends at the line end, and its energy is 0.1% more. The difference stays
far inside 5%.

14.5 Whole run
==============

A whole run on the same layouts, ``signoff run signoff/rxbf_partition.toml
-j 4 --record --out build/bench-whole``, took 23 minutes and recorded the
partition's figures in ``runs/signoff.csv``. Its bench figures changed
with the bench: the window is that of the own bench, ``bench_cycles``
(16,624) is new, and the beam rate and cascade latency, which only the
top's bench prints, are gone.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1159 s
           note: survivor 1 (all): rtl/rxbf_fir.v:99: channels[2].unit.fir.tap2 is never reset
   PASS  gatesim      18 of 18 items passed, 1025 s
   PASS  power        3 of 3 items passed, 591 s
           note: activity is counted from 83398 to 110362 ns of the run's 110922
   SIGNOFF PASS rxbf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

14.6 Release run
================

A release run on the same layouts, ``signoff run
signoff/rxbf_partition.toml --release -j 4 --out build/bench-release``,
took 17 minutes after the record above:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 695 s
           note: survivor 1 (all): rtl/rxbf_fir.v:99: channels[2].unit.fir.tap2 is never reset
           note: survivor 3 (all): rtl/rxbf_mbist.v:142: channels[0].unit.line_buffer.memory.bist_wen inverted
           note: survivor 15 (all): rtl/rxbf_delay_generator.v:257: channels[1].unit.generator.up_q is never reset
           note: survivor 92 (control): rtl/rxbf_mbist.v:56: mbist.busy is never reset
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rxbf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

14.7 Not run
============

The power runs of ``make power-workloads`` were not repeated, since the
copies' design files and benches are unchanged (``make -n
power-workloads`` was read). The ratio self-test and the ratios ran on
copies of the release build's power reports. The top was not run again,
although it counts each partition at the partition's whole-run power,
which moved by 0.07%, and its release run still fails on its own mutants.

14.8 Load orders and BIST against the model
===========================================

Up to commit 2a08f9b the ``loads`` run compared its partial sums only while
``psum_valid`` was 1, and only with those of its own first pass. It counted
``ctl_slot_error`` cycles and did not watch ``mbist_done`` or
``mbist_fail``, and the ``bist`` run timed ``mbist_done`` alone. The case
generator always loaded the terms ahead of the weights, so weights ahead of
the terms, and weight loads during a line into a channel outside the
aperture, were checked only against each other. The generator also judged
``ctl_slot_error`` from its own pin trace.

The model's ``Partition`` now takes the pins of every cycle and gives
``ctl_slot_error``, ``mbist_done`` and ``mbist_fail`` of the next cycle,
and the missing-pulse rule moved into its line (commit c522492). The seven
committed cases regenerated unchanged. Two generated cases followed (commit
8375458), which the ``loads`` and ``bist`` runs play after their earlier
checks, with every output judged in every cycle. ``partition_loads.hex``
loads both weight halves ahead of the terms, then weights between the terms
of each channel, feeds 898 weight words into a channel outside the aperture
in every bus cycle of a line that the zone loads leave free, runs a later
line on the weights that they left, and adds an extra pulse.
``partition_bist.hex`` holds a start held for two cycles, a reset in
mid-run, starts in mid-run and in the last cycle that ignores one, a start
in the first cycle that takes one, and a reset while done is shown with a
start in the first cycle after it. The rules taken from the RTL are marked
in the model and in the interface specification (section 4, P1 to P7), and
the design review gives the reason for each (section 3).

Four changes were planted in copies of the project at commit 2a08f9b (old
bench) and 05cf2e6 (new bench) in the build folder. Each copy ran
``signoff run signoff/rxbf_partition.toml --only bench``.

==========================================================  ==================  ==================  ==================
Change in the copy of the RTL                               Old run             Old bench           New run
==========================================================  ==================  ==================  ==================
a load of weight half 1 also writes half 0                  ``loads`` PASS      FAIL, 6 runs        ``loads`` FAIL
``ctl_slot_error`` one cycle late                           ``loads`` PASS      FAIL, ``slot``      ``loads`` FAIL
weight loads dropped into a channel outside a line          ``loads`` PASS      PASS, 12 of 12      ``loads`` FAIL
BIST busy for one cycle after ``mbist_done`` rises          ``bist`` PASS       PASS, 12 of 12      ``bist`` FAIL
==========================================================  ==================  ==================  ==================

The third change gates the weight strobe in ``rxbf_channel.v`` with
``line_channel | ~slot_active``. The fourth clears ``busy`` in
``rxbf_mbist.v`` only once ``done_flag`` is set, so that a start in cycle
t + 5,123 is ignored.

.. code-block:: text

   weight loads dropped outside a line, old bench
   PASS  bench        12 of 12 items passed, 11 s
   the same, new bench
   FAIL  bench        11 of 12 items passed, 10 s
           fail run/test=loads: BENCH FAIL loads cycle 3715: outputs 004002b7 scan 0, model 0043fcf8 scan 0
   BIST busy one cycle longer, new bench
   FAIL  bench        11 of 12 items passed, 9 s
           fail run/test=bist: BENCH FAIL bist cycle 11495: outputs 01000000 scan 0, model 00000000 scan 0

The checks below ran on commit 05cf2e6, each with its own folder. The
gate-level runs used the synthesized netlist and routed DEF of the release
1.1 build, whose RTL is that of commit 05cf2e6.

.. code-block:: text

   signoff run signoff/rxbf_partition.toml --only design,bench     build/so-bench
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        12 of 12 items passed, 14 s
   signoff run ... --only coverage                                 build/so-cov
   PASS  coverage     3 of 3 items passed, 15 s
   signoff run ... --only mutants                                  build/so-mut
   PASS  mutants      2 of 2 items passed, 191 s
           all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
           control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   signoff run ... --only gatesim                                  build/so-gatesim
   PASS  gatesim      18 of 18 items passed, 173 s

The table compares the partition's own bench before and after.

=======================================  ==================  ==================
Figure                                   Commit 2a08f9b      Commit 05cf2e6
=======================================  ==================  ==================
runs judged against the model            7 of 9              9 of 9
cycles of ``test=loads``                 3,221               8,187
cycles of ``test=bist``                  11,325              33,111
simulation of the nine runs              0.35 s              0.47 s
bench check, with the build              10 s                9 s
lines                                    99.58%              99.58%
branches                                 99.43%              99.43%
mutants, all modules                     27 of 30            27 of 30
mutants, control                         19 of 20            19 of 20
=======================================  ==================  ==================

The bench check took 14 s beside the coverage run, and 9 s alone in a
second run (``build/so-bench-2``). The old cycles and times come from the
same command at commit 2a08f9b (``build/so-bench-base``), and the old
coverage and mutants from section 14.3, whose RTL, bench and cases are
those of commit 2a08f9b. The survivors are the four of section 14.3, and
``rxbf_mbist.v:121``, the compare that sets a fail flag, is still the only
line not covered. ``make partition-cases-check`` passes
on the nine cases, ``make partition-cases-selftest`` sees the changed
``partition_held.hex`` fail the check, and ``signoff lock`` passes.

No run has a failing memory. The bench may not reach inside the design, and
the kit's SRAM model has no fault input. During a run only the BIST port
reaches the array, so no pin sequence makes a good memory fail, and the
model's memories have no faults, so its ``mbist_fail`` stays 0. A model of
the SRAM with a planted fault would have to replace the kit's model in
every check through ``[[macro]]``, and was not made. The whole and release
runs and the power were not run again. The power's run plays
``partition_workload.hex``, which regenerated unchanged, on the same RTL.
