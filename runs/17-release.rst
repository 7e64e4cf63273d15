.. ======================================================================
.. 17-release.rst
.. Release 1.1: the build from a clean checkout and its reports
.. ======================================================================

==============
17 Release 1.1
==============

17.1 How the release was built
==============================

Release 1.1 was built from commit ``d031a9f`` in a new clone with an empty
build folder, an empty HOME and only the tool paths in the environment, on
2026-12-24, at four threads for every flow step:

.. code-block:: text

   make signoff                                   04:50 to 05:48, exit 2
   signoff run signoff/rxbf_partition.toml --release -j 6 --out build/release/rxbf_partition
                                                  05:09 to 05:18, SIGNOFF PASS
   signoff run signoff/rxbf_top.toml --release -j 8 --out build/release/rxbf_top
                                                  05:27 to 05:42, SIGNOFF FAIL
   make handoff                                   exit 0, 47 files

The partition's release run started once the partition's whole run had
passed, and ran beside the top's whole run. ``make signoff`` built both
levels to GDS with the ECO stage, ran the ``signoff`` command whole on
each level, and then the project's own checks. Its exit status is that of
its one failed step, ``signoff-rxbf_top``, which requires SIGNOFF PASS and
got SIGNOFF OPEN. Every other step passed. The layouts are those of
release 1.0: the routed netlists, DEF and databases in the hand-off are
byte-identical to release 1.0's. The sign-off SPEF differ only in their
date line, the top's functional SDC in its comments, and the GDS from
byte 18 of their header on, where the time stamp lies. The GDS were not
compared shape by shape.

Since release 1.0 the partition's design bench is its own bench (run
record "The partition's own bench as its design bench"), each of the top's
five mutant survivors has a proof or, for survivor 20, a bounded check
(run record "Proofs of the remaining mutant survivors"), the top's
``extra_rules`` setting, which acts only above 10,000 cells and did
nothing for the top (9,450 cells in its final layout without fill and
macros, section 17.8), is gone, and ``make signoff`` also proves the final
netlist of each level equal to the RTL.

17.2 Whole sign-off runs
========================

.. code-block:: text

   SIGNOFF PASS rxbf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OPEN  mutants      1 of 2 items passed, 813 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 760 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN rxbf_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

The top's DRC ran the kit's extra rules (862 rules) in 760 s of the whole
run and 829 s of the release run, against 676 s in release 1.0, which ran
them too. The partition's whole run ran them in 944 s.

The partition's full-load power is now that of its own bench's
``test=workload``, 38.776 mW over 83,398 to 110,362 ns, and the top counts
each copy with it ("each rxbf_partition counts with the 38.78 mW of its
own run"), so the top's power is 168.66 mW against 168.77 mW.

17.3 Release runs
=================

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 79 s
   PASS  drc          3 of 3 items passed, 450 s
   PASS  mutants      2 of 2 items passed, 510 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rxbf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

The partition's mutants items in the report read:

.. code-block:: text

   all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The whole run gives the same items. The mutants of both runs, read from
``report.json`` and ``mutants/mutants.csv`` under
``build/signoff/rxbf_partition`` and ``build/release/rxbf_partition``, are
compared below. Both runs drew the same 53 mutants and reached the same
verdict on each.

==========================  ======================  ======================
Figure                      Whole run               Release run
==========================  ======================  ======================
all modules, caught         27 of 30 (90%)          27 of 30 (90%)
all modules, survivors      1, 3, 15                1, 3, 15
all modules, equivalent     2, 26                   2, 26
control, caught             19 of 20 (95%)          19 of 20 (95%)
control, survivor           92                      92
control, equivalent         97                      97
==========================  ======================  ======================

The survivors are the lost resets of ``fir.tap2`` (1) and
``generator.up_q`` (15), the inverted ``bist_wen`` of one line buffer (3)
and the lost reset of ``mbist.busy`` (92). Each report lists all four in
its notes. The run record "The partition's own bench as its design bench"
quotes one note of its whole run (``build/bench-whole``) and four of its
release run. The report of that whole run lists the same four survivors
and the same items, 27 of 30 and 19 of 20.

Its coverage reads 99.582% of lines (477 of 479) and 99.432% of branches
(175 of 176). The release run left the kit's extra DRC rules out, as it
does above 10,000 cells ("the kit's extra rules were not run: this is a
release of over 10,000 cells").

.. code-block:: text

   PASS  drc          3 of 3 items passed, 829 s
   FAIL  mutants      1 of 2 items passed, 872 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside) [open: tool: ...]
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL rxbf_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The top's release run fails on its mutants alone, which stand in the
pending row ``rxbf_top:mutants:all`` (section 17.5). Its ``levels`` check
read the partition's release report ("report.json says PASS"). Control
passed, 18 of 20 (90%).

17.4 Own checks of the release build
====================================

.. code-block:: text

   PASS scan shift: 4 chains, 2290 edges                      (rxbf_partition)
   PASS scan shift: 19 chains, 2290 edges                     (rxbf_top)
   Verdict: EQUIVALENT (exit 0)                               (rxbf_partition, final netlist)
   Verdict: EQUIVALENT (exit 0)                               (rxbf_top, final netlist)
   PASS reset check: every control output known after reset   (RTL, and routed netlists)
   func slow clock gap clk - s_axi_aclk 0.189 ns (mean arrival 2.763 and 2.575 ns)
   func fast clock gap clk - s_axi_aclk 0.044 ns (mean arrival 1.154 and 1.110 ns)
   FLAT TIMING PASS
   PASS power ratios                                          (idle 0.0435, half 0.4375)
   VDD           0.510  u_partition0     3.710     4.220    0.352    2.0 pass
   VSS           0.779  u_partition2     3.559     4.338    0.362    2.0 pass
   PASS IR drop
   PASS mutant proof top_14_fir_weight0: equivalent, as expected, 117 s
   PASS mutant proof top_20_smp_valid_in: equivalent, as expected, 14 s
   PASS mutant proof top_27_mbist_model: equivalent, as expected, 1 s

The flat timing, the power ratios and the chip's power at the three
workloads (158.876, 6.913 and 69.503 mW) equal those of release 1.0, since
the layouts and the top's bench are the same. The IR drop moved by
0.001% because each partition is now drawn at 38.78 mW. The equivalence
step proves the 439 compare points that the partition's sign-off rtl
check leaves to random simulation. All ten mutant proofs and checks
passed, four of them self-tests found different as they must. The line of
``top_20_smp_valid_in`` is as the target printed it at ``d031a9f``. The
check is bounded and not a proof, and the target now prints it as "mutant
bounded check" with "no difference in 30 clk cycles" (run record "Proofs
of the remaining mutant survivors", section 15.5).

17.5 Mutants of the top
=======================

The sign-off command replaces a mutant that its own proof shows equal, and
on the flat top it decided none of the five survivors. Four of them,
survivors 5, 14, 27 and 28, change no output under any input from a start
of zeros, so its proofs should have replaced them, and with them replaced
29 of 30 would be caught. Survivor 20 changes ``late_arm`` after a core
reset shorter than the specified minimum, and the command is right to keep
it. One trial of the check alone, in a copy of the configuration with
``patience = 10`` instead of 3 (``signoff run ... --only mutants -j 4``,
commit ``8245b74``, its own folder), took 617 s and ended as the whole
runs do:

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

Its proof logs of the five survivors are empty, so no proof reached an
answer. The configuration keeps patience 3. ``make mutant-proofs``
stands in with a proof for each of the four (run record "Proofs of the
remaining mutant survivors"), and the pending row, whose 'tool:' reason
covers these four alone, names each proof. Survivor 20 is of the kind
that the bar allows for. Its check is bounded, not a proof, and the
pending row gives the sequence that shows it.

17.6 Hand-off
=============

``make handoff`` wrote 47 files for both levels and read the LEF and the
three Liberty views of each level back in nine sessions a level, all of
which passed. Its manifest, on a clean tree of commit ``d031a9f``, is
``runs/17-release-manifest.txt``. The first call ran on a tree in which
``make ir-drop`` had rewritten the IR picture, and wrote the same 47
files. The picture of that build is now committed.

17.7 CI
=======

CI ran on another clean clone of commit ``d031a9f`` with an empty HOME,
beside the release runs: 31 steps passed in 16 minutes and none failed,
and two missed on items of the pending list (``floorplan_rxbf_top``, and
``overflow_rxbf_top`` with its one edge at (1130.4, 1569.6) um, as
before). It now also checks the partition's cases against a fresh
generation and runs the partition's mutants. A clean clone of commit
``d9eeb2a``, which also runs the cell count self-test, passed 32 steps
in 17 minutes with the same two misses, and its final DEF of each level
is byte-identical to this build's.

17.8 Cell counts
================

The cells of each level and of the chip are counted by
``scripts/cell_counts.py`` (``make cell-counts
CELL_COUNTS_BUILD=/var/cache/rxbf-rel11-build``, on the release build). It
reads the synthesized netlist and the final layout (``7_eco.def``) that
each sign-off configuration names, sorts each cell by the kit's typical
Liberty, and counts the chip as four partition copies and the top, whose
macros then hold only the bank SRAMs. The kinds are combinational logic
(inverters of synthesis included), flops, clock gates (``gates``), ties,
buffers of synthesis, clock buffers (``clock``, a buffer, inverter or
delay cell that drives a clock net), repair buffers (``repair``, one that
synthesis did not write), antenna diodes, taps, fill and macros. The kit
needs no tap cells. The counts of the release build are given below.

==============  =========  =======  ======  =====  ====  =======  =====  ======  ======  ====  =======  ======  =======
level           stage      logic    flops   gates  ties  buffers  clock  repair  diodes  taps  fill     macros  total
==============  =========  =======  ======  =====  ====  =======  =====  ======  ======  ====  =======  ======  =======
rxbf_partition  synthesis   27,031   4,451     18     6    1,362      0       0       0     0        0       3   32,871
rxbf_partition  final       26,345   4,451     18   101        0    847   5,387       0     0   36,673       3   73,825
rxbf_top        synthesis    4,059   1,536      9     4      343      0       0       0     0        0       8    5,959
rxbf_top        final        4,040   1,536      9   162        0    391   2,859     453     0   45,916       8   55,374
chip            synthesis  112,183  19,340     81    28    5,791      0       0       0     0        0      16  137,439
chip            final      109,420  19,340     81   566        0  3,779  24,407     453     0  192,608      16  350,670
==============  =========  =======  ======  =====  ====  =======  =====  ======  ======  ====  =======  ======  =======

The sums that the reports and the README quote are these:

.. code-block:: text

   rxbf_partition  synthesis without macros   32,868, and without buffers and ties   31,500; final without fill and macros   37,149
   rxbf_top        synthesis without macros    5,951, and without buffers and ties    5,604; final without fill and macros    9,450
   chip            synthesis without macros  137,423, and without buffers and ties  131,604; final without fill and macros  158,046

The sign-off figures follow from them. ``synth_cells`` (32,868 and 5,951)
is the synthesized netlist without macros, and ``logic_cells`` (31,500
and 5,604), which the size check holds to the cell limit, leaves out
buffers and ties as well. The top's ``all_levels_cells``, 131,604, is
4 x 31,500 + 5,604, so it adds logic cells and not the ``synth_cells`` of
the levels, which would give 137,423. ``placed_cells`` (37,149 and 9,450)
is the final layout without fill and macros, antenna diodes included. The
top's final layout without fill has 9,458 cells, its four partitions and
four banks counted. The flow adds 2,859 repair buffers, 391 clock buffers
and delay cells and 453 diodes to the top's 5,951 cells of synthesis, and
none of its 343 buffers of synthesis is left. The chip as placed holds
158,046 cells without fill and macros, and 16 SRAMs.

17.9 Integration notes of the release
=====================================

The integration notes at commit ``d031a9f``, from which this release was
built, still gave the figures of release 1.0 (commit ``060ce6c``) in
their sections 10 and 11: 38.80 mW for the partition's whole run and
168.77 mW for the top's, static drops of 0.351% and 0.361% at 1.25 times
full load, and of the top's five mutant survivors "three are proved
equal to the RTL in their own module". This record gives 38.78 mW,
168.66 mW, 0.352% and 0.362%, and a proof or a bounded check of each
survivor. Commit ``a963b41``, which added this record, took these figures
into the notes, and its notes supersede those at ``d031a9f``. The
hand-off holds no document, so its manifest is not affected. Later
commits changed how the notes word the mutants and the base of the drop
percentages, and no figure of this record.

17.10 Figures that the integration notes quote
==============================================

The integration notes quote the figures below. Each must be read again
from the release build of the next release and from its record before the
notes are released with it, and the commit in the notes' sections 10 and
11 must be the one that was built. Two figures still name runs of commit
``290080a``.

.. list-table::
   :header-rows: 1
   :widths: 28 10 38 24

   * - Figure
     - Section
     - Source in a release build
     - Release 1.1
   * - die, core, partition and keep-out
     - 2.1
     - ``DIEAREA`` and rows of each level's ``7_eco.def``, and the
       floorplan check
     - 3,023.04 x 1,901.34 um, partition 720.00 x 1,527.12 um
   * - origins of the partitions and banks
     - 2.2
     - components of the top's ``7_eco.def``
     - ``u_partition0`` at 26.88, 39.06 um
   * - pin positions by interface
     - 2.3
     - pins of the top's ``7_eco.def``
     - ``smp_data`` x 162.24 to 2,860.80 um
   * - ring and tap centres
     - 3.1
     - supply shapes of the top's ``7_eco.def``
     - ten taps per rail
   * - clock insertion and the AXI clock gap
     - 4
     - timing of the ECO stage's netlists and parasitics with the
       constraints' mean-arrival procedure
     - root gates 0.65 to 0.84 ns slow, gap 0.094 ns slow and 0.014 ns
       fast
   * - scan chain lengths
     - 7
     - scan stitch step of each level's flow log, and ``make scan-shift``
     - 1,112 or 1,113, 685 and 166 flops (``make scan-shift`` of
       ``290080a``)
   * - cascade latency
     - 9.1
     - bench ``test=workload`` in the top's whole run
     - 3 cycles (whole runs of ``290080a``)
   * - power at three workloads and both ratios
     - 10
     - ``make power-table`` and ``make power-ratios``
     - 158.876, 6.913 (4.4%) and 69.503 mW (43.7%)
   * - drop at 1.25 times full load
     - 10
     - ``make ir-drop``
     - 0.352% on VDD, 0.362% on VSS, of 1.20 V
   * - power of each level's whole run, and copy 1
     - 10
     - ``power_mw`` in the whole runs' ``report.json``, and the copy's
       power run
     - 38.78 mW, 168.66 mW, copy 1 38.80 mW
   * - verdicts of the whole and release runs
     - 11
     - last line of each run
     - partition PASS and PASS, top OPEN and FAIL
   * - top utilization
     - 11
     - ``make check-floorplan LEVEL=rxbf_top``
     - 23.4%
   * - top mutants
     - 11
     - ``mutants`` items of the top's runs
     - 25 of 30, and 29 of 30 with survivors 5, 14, 27 and 28 replaced
   * - global route of the top
     - 11
     - ``scripts/check_overflow.sh`` in CI
     - one gcell edge, one track over

17.11 Not checked
=================

The kit's stricter antenna deck, the density rules at both levels, the
kit's extra DRC rules in the partition's release run, glitch power and
hold in the scan shift simulation were not checked, as at release 1.0.
The top's global route keeps one gcell edge over the router's reduced
capacity (run record "Clock branch and the last gcell edge"). ``make
signoff`` does not run the overflow check; CI ran it on the same layout.
