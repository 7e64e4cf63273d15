.. ======================================================================
.. 25-release.rst
.. Release 1.3: the build from a clean checkout and its reports
.. ======================================================================

==============
25 Release 1.3
==============

25.1 Changes since release 1.2
==============================

Release 1.3 keeps release 1.2's outline, a row of four partitions under
the top region, and adds the following:

* Every partition input goes straight into a register at its pin again,
  and a check of the synthesized netlist holds that rule (run record
  "Partition inputs at their registers"). Each channel's term select is
  registered a cycle ahead. Both copies of the line's beams are now the
  registered one.
* The partition's Via1 and Via2 at the rail and strap crossings are split
  into single cuts on every fourth Metal2 track, and Via3 to TopVia1 take
  the strap's full width (run record "Partition grid vias").
* The route check times the routed database with extracted parasitics.
* Spare clusters stand in both levels: 16 in the partition and 8 in the
  top, each of nine gates and one scan flop (run record "Spare cells").
* A check-only bench file holds each channel's test gate to the cycle
  after a gather, and runs in the top's extra bench (run record "Proofs
  of the remaining mutant survivors", section 15.12).
* The proofs of partition survivors 16, 95 and 99 and the FIR proof
  ``top_14_fir_weight0`` decide (sections 15.13 to 15.16 of that record).
* The power breakdown maps the gated registers (run record "Power
  breakdown by unit and kind").
* A slot-phase check plays partition cases with lines started in each
  of the six slot phases.
* The ECO self-test times its copy at 6.0 ns, and the flat timing leaves
  open outputs, such as the spare cells', out of its count of drivers
  without parasitics.
* Two rows of partitions were laid out as a trial and reviewed, and the
  row of four is kept (run record "Arrangements of the outline at 62%
  utilization", design review section 4).

25.2 How the release was built
==============================

Release 1.3 was built from commit ``c70147c`` in a new clone with an empty
build folder, an empty HOME and only the tool paths in the environment, on
2026-12-25, at four threads for every flow step:

.. code-block:: text

   make signoff                                   00:35 to 01:43, exit 0
   signoff run signoff/rxbf_partition.toml --release -j 6 --out build/release/rxbf_partition
                                                  01:43 to 01:54, SIGNOFF PASS
   signoff run signoff/rxbf_top.toml --release -j 8 --out build/release/rxbf_top
                                                  01:54 to 02:09, SIGNOFF FAIL
   make handoff                                   02:09, exit 2 (top's abstract)
   make handoff, at commit f8fb9ae                02:12, exit 0, 47 files

Every step of ``make signoff`` passed: both whole runs, the scan shift of
both levels, the equivalence of each final netlist with the RTL, the
four-state reset check, flat timing, the power and IR checks, the 24
mutant proofs and self-tests, the input-register check, the test gate
check and the slot-phase check, the figures and the cell counts. The
``runs/signoff.csv`` record was written from the whole runs of the
integration build of the same code (commit ``2a4581e``), whose flow
outputs are the same. The clone has no locked copy beside it, so the
lock check is not applicable there; ``signoff lock`` passes in the
project's own checkout at every commit, and CI runs it.

25.3 Whole sign-off runs
========================

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 531 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS rxbf_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   PASS  mutants      2 of 2 items passed, 911 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rxbf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both whole runs ran the kit's extra DRC rules (862 rules). The top's
mutants read 26 of 30 over all modules (86.7%) with its extra bench and
83.3% by the locked bench alone, and 19 of 20 in control. The extra
bench's test gate check catches survivor 25. The survivors are 4, 21, 27
and 28 over all modules and 102 in control. The partition reads 27 of 30
(90%) and 15 of 20 (75%), with survivors 5, 16 and 28 over all modules and
92, 95, 96, 100 and 107 in control. Survivors 16, 95 and 100 (the compute
flags), 92 and 107 are proved equal by ``make mutant-proofs``, 5 shows at
no pin with the kit's SRAM model, and 28 and 96 are new with the
registered inputs and have no proof (run record "Partition inputs at
their registers").

25.4 Release runs
=================

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 639 s
   SIGNOFF PASS rxbf_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. code-block:: text

   PASS  drc          3 of 3 items passed, 819 s
   FAIL  mutants      1 of 2 items passed, 888 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL rxbf_top (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

The partition passes at release with its own bench alone. Its DRC left out
the kit's extra rules, as a release of over 10,000 cells does. The top fails on its mutants alone:
at a release only the locked bench counts, and it catches 25 of 30 against
the bar of 26, with survivors 4, 21, 25, 27 and 28 and, in control, 102
(19 of 20). The extra bench, which catches survivor 25, does not count at
a release. The sign-off command decides none of survivors 4, 27 and 28
on the flat top, and ``make mutant-proofs`` proves each equal to the RTL
in its own module. With those three replaced, 28 of 30 would be caught.
No pending row stands for this, because the whole run passes.

25.5 Own checks and figures
===========================

The own checks of the release build give the figures below.

=====================================  ======================================================
Check                                  Result
=====================================  ======================================================
flat timing, func                      setup +0.533 ns (slow), hold +0.059 ns (fast);
                                       through partition pins +1.298 / +0.084 ns
flat timing, shift                     setup +34.581 ns, hold +0.059 ns
clock gap ``clk`` - ``s_axi_aclk``     +0.062 ns (slow), -0.021 ns (fast), mean arrivals
scan shift                             4 chains (partition), 19 chains (top), 2,336 edges
equivalence                            EQUIVALENT at both levels
reset check                            every control output known after reset, RTL and
                                       netlist
mutant proofs                          24 entries passed
input registers                        every bit of 15 inputs reaches only register data pins
static drop at 1.25 times full load    VDD 3.977 mV (0.331%), VSS 4.101 mV (0.342%)
=====================================  ======================================================

25.6 Comparison with release 1.2
================================

The figures of both releases are compared below, each from its own
release build (release 1.2: run record "Release 1.2"). Power is the
standard-cell power of ``make power-table``.

==============================================  ========================  ========================
Figure                                          Release 1.2 (2027c96)     Release 1.3 (c70147c)
==============================================  ========================  ========================
die (mm2) and aspect                            5.748, 1.590:1            5.748, 1.590:1
top utilization at placement                    23.7%                     23.6% (23.8% with spares)
partition utilization at placement              62.6%                     62.8% (63.2% with spares)
chip at full load (mW)                          115.780                   119.300
top at full load (mW)                           8.419                     8.446
partitions 0 to 3 at full load (mW)             27.290, 27.128,           28.159, 28.002,
                                                26.885, 26.057            27.759, 26.935
clock network at full load (mW)                 25.673                    28.036
chip at half aperture (mW)                      30.264 (26.1%)            30.748 (25.8%)
chip idle (mW)                                  3.765 (3.3%)              3.779 (3.2%)
SRAMs at full, half, idle (mW)                  9.070, 2.124, 0.002       9.034, 2.118, 0.002
setup / hold, partition (ns)                    +0.347 / +0.064           +0.534 / +0.059
setup / hold, top (ns)                          +0.471 / +0.077           +0.539 / +0.074
flat setup / hold (ns)                          +0.347 / +0.064           +0.533 / +0.059
static drop at 1.25 times full load             0.480% VDD, 0.445% VSS    0.331% VDD, 0.342% VSS
partition's own drop at full load               0.177% VDD, 0.167% VSS    0.076% VDD, 0.078% VSS
cells of synthesis, partition / top             33,134 / 6,075            33,168 / 6,090
chip as placed, without fill and macros         158,504                   158,443, and 1,440 spares
mutants, partition (all / control)              28 of 30 / 16 of 20       27 of 30 / 15 of 20
mutants, top, whole run (all / control)         25 of 30 / 18 of 20       26 of 30 / 19 of 20
gcell edges over capacity, top                  4                         1
``make signoff``                                68 min                    68 min
release runs, partition / top                   10 / 16.5 min             11 / 15 min
==============================================  ========================  ========================

The power targets hold: 119.300 mW at full load against 135.0, 30.748 mW
at half aperture against 55.0, and idle and half at 3.2% and 25.8% of
full load. The chip draws 3.520 mW more than release 1.2 at full load. Each
partition copy draws 0.87 to 0.88 mW more, and the clock network of the
chip 2.363 mW more. The partition's changes that clock more registers are
the 12 term-select registers on the ungated clock (0.104 mW at full load
by the partition's own estimate) and the 16 spare flops (run records
"Partition inputs at their registers" and "Spare cells"). The breakdown by
unit and kind of section 25.7 gives the split, and the build without the
spare step of section 25.8 shows that the spare clusters do not account
for the clock network's rise.

The partition's setup slack rose by 0.187 ns, because its inputs go
straight into registers and the term select is registered a cycle ahead.
The worst path now runs from ``control.slot_active_q`` to a generator's
gather margin. Release 1.2's record gave the loss of that release to the
stage-2 load registers' own gate, but its worst path started at
``control.load2_valid`` on the ungated clock, and the loss lay in the
load-strobe decode (run record "Partition inputs at their registers"). The
partition's own drop fell to less than half with the split rail vias.

25.7 Power breakdown
====================

The breakdown was run on the release build by ``make power-breakdown
BUILD_ROOT=...`` with the script of commit ``fea2a66``, which gives the
spare cells rows of their own; at ``c70147c`` it stopped on the top's
spare flops, which matched no unit. Its routed analyses equal the
sign-off instance tables (deviation 0.0000% in each of the 15 runs), and
its self-test failed on each of its five bad inputs. The rows below are
in mW, release 1.1 and 1.2 from the run record "Power breakdown by unit
and kind", section 18.12.

===  ========================  ========  ========  ========  ========  ========  ========
Row  Unit                      1.1 full  1.2 full  1.3 full  1.1 half  1.2 half  1.3 half
===  ========================  ========  ========  ========  ========  ========  ========
P1   Delay generator           54.653    40.772    41.783    24.087    6.865     6.869
P2   Beam windows              11.833    6.382     6.557     1.889     1.210     1.170
P3   Weight buffer             6.431     0.363     0.234     3.441     0.167     0.100
P4   FIR                       30.387    26.168    26.680    8.256     3.451     3.417
P5   Apodization product       7.269     6.563     6.368     2.134     0.924     0.785
P6   Adder tree                3.111     3.191     3.215     1.340     1.379     1.395
P7   Line-buffer wrapper       5.940     4.296     4.552     2.642     1.526     1.640
P8   Sample register           1.943     2.068     2.145     1.185     1.228     1.273
P9   Stage tags, gate enables  9.902     12.691    12.904    4.794     4.348     4.316
P10  Partition control         10.092    4.177     5.075     5.351     2.098     2.415
P11  MBIST                     3.254     0.179     0.128     1.603     0.061     0.036
P12  Clock root                0.508     0.512     0.381     0.254     0.256     0.191
P13  Port feedthrough          0.000     0.000     0.000     0.000     0.000     0.000
P14  Spare cells               -         -         0.834     -         -         0.417
\    Partitions                145.323   107.361   110.855   56.976    23.512    24.024
T1   Beam sum                  2.281     1.780     1.849     1.795     0.801     0.792
T2   Local-sum FIFO            3.249     1.204     1.165     3.000     0.866     0.843
T3   Cascade                   1.305     1.380     1.367     1.023     1.083     1.086
T4   Sequencer                 2.601     1.073     1.036     2.613     1.044     1.007
T5   AXI slave                 0.682     0.677     0.784     0.681     0.676     0.783
T6   Registers                 1.995     1.410     1.228     1.990     1.404     1.226
T7   Bank wrappers             0.259     0.397     0.415     0.258     0.395     0.413
T8   MBIST                     0.821     0.080     0.046     0.819     0.079     0.046
T9   Root gates and resets     0.218     0.270     0.284     0.207     0.257     0.256
T10  Clock root                0.102     0.118     0.107     0.102     0.118     0.107
T11  Port feedthrough          0.039     0.029     0.035     0.038     0.029     0.035
T12  Spare cells               -         -         0.131     -         -         0.131
\    Top                       13.553    8.419     8.446     12.527    6.752     6.724
\    Chip                      158.876   115.780   119.300   69.503    30.264    30.748
===  ========================  ========  ========  ========  ========  ========  ========

The chip draws 3.520 mW more at full load. The partition control gained
0.898 mW with 48 more flops in the four copies, the registered term
selects: 0.405 mW of it in its share of the clock tree, 0.264 mW at the
flops' clock pins and 0.229 mW in data and logic. The delay generator
gained 1.011 mW and the FIR 0.512 mW, almost all in their share of the
clock tree (+1.070 and +0.367 mW). Built without the spare step, the same
code gives these units a larger share still (section 25.8), so the rise
does not come from the tree around the spare clusters, and its cause is
not established. The spare cells draw 0.834 mW in the four partitions and
0.131 mW in the top, nearly all of it the clocks of the spare flops. At
half aperture the chip gained 0.484 mW.

25.8 Power without the spare cells
==================================

The release code was built a second time without the spare step, to
measure how much of the clock network's rise over release 1.2 (2.363 mW
at full load) the spare clusters cause. The build ran in a folder of its
own from commit ``84e3623``, whose flow, RTL and constraints differ from
``c70147c`` only in the hand-off abstract step, the flat timing script and
the two-row trial folder. The abstract step wrote the partition's
obstructions as the release's view has them. ``make all-levels
SPARE_CLUSTERS=0`` took both levels to the ECO stage in 3 min 27 s. The
spare step ran at each level and placed nothing (FLW-0944, "Placed 0
spare cells with a tie each in 0 clusters"), both ECO stages had nothing
to fix, and no file of the flow was edited. The partition's synthesis
netlist is the release's byte for byte. The top's differs, because its
synthesis reads the partition's timing views.

The sign-off command's power groups then ran at the three workloads on
both levels with the commands of ``make power-workloads``, but four runs
at a time at one core each, in 28 min. ``make power-ratios-selftest
power-ratios power-table`` passed, and ``make power-breakdown`` ran on
this build in 11 min and again on the release build in 12 min, to give
both the same split. It matched the sign-off instance tables in all 15
runs of each build (deviation 0.0000%), and on the release build it gave
the figures of section 25.7 again. The figures are compared below.

==============================================  ========================  ========================
Figure                                          Release 1.3 (c70147c)     Without spares (84e3623)
==============================================  ========================  ========================
chip at full load (mW)                          119.300                   120.066
clock network at full load (mW)                 28.036                    29.034
partitions 0 to 3 at full load (mW)             28.159, 28.002,           28.481, 28.325,
                                                27.759, 26.935            28.083, 27.258
a partition's clock network at full load (mW)   6.238 to 6.256            6.605 to 6.622
top at full load, its clock network (mW)        8.446, 3.050              7.920, 2.580
chip at half aperture, clock network (mW)       30.748, 10.509            30.955, 10.866
chip idle (mW)                                  3.779 (3.2%)              3.324 (2.8%)
top idle, its clock network (mW)                3.725, 1.989              3.270, 1.589
clock buffers, partition                        926                       1,227
clock buffers, top (``clk``, ``s_axi_aclk``)    507, 29                   436, 54
clock sinks, partition / top ``clk``            4,563 / 1,409             4,547 / 1,401
setup / hold before the ECO stage, partition    +0.495 / +0.050 ns        +0.455 / +0.034 ns
setup / hold before the ECO stage, top          +0.540 / +0.074 ns        +0.693 / +0.076 ns
gcell edges over capacity, top                  1                         3
==============================================  ========================  ========================

The clock buffers are the tree builder's count in each level's clock tree
log. The breakdown at full load gives the rows below in mW, each unit's
share of the clock tree and its total, those of the partitions summed
over the four copies. Rows that changed by less than 0.1 mW are left out.

===  ========================  ==================  ==================  ==================  ==================
Row  Unit                      Tree, 1.3           Tree, without       Total, 1.3          Total, without
===  ========================  ==================  ==================  ==================  ==================
P1   Delay generator           7.632               8.186               41.783              42.424
P2   Beam windows              1.702               1.839               6.557               6.706
P3   Weight buffer             0.159               0.342               0.234               0.418
P4   FIR                       3.141               3.331               26.680              26.953
P5   Apodization product       0.591               0.645               6.368               6.483
P6   Adder tree                0.799               0.972               3.215               3.392
P7   Line-buffer wrapper       1.591               1.483               4.552               4.445
P9   Stage tags, gate enables  4.344               4.878               12.904              13.458
P12  Clock root                0.381               0.522               0.381               0.522
P14  Spare cells               0.429               -                   0.834               -
\    Partitions                23.546              24.969              110.855             112.145
T7   Bank wrappers             0.376               0.231               0.415               0.272
T12  Spare cells               0.080               -                   0.131               -
\    Top                       2.942               2.465               8.446               7.920
\    Chip                      26.488              27.434              119.300             120.066
===  ========================  ==================  ==================  ==================  ==================

Without the spares the chip draws 0.766 mW more at full load, not less,
and its clock network 0.998 mW more. On the same netlist the partition's
tree builder made 1,227 buffers where the release has 926, and each unit
with clock sinks but the line-buffer wrapper, the sample register and the
partition control took a larger share of the tree, 1.852 mW more over the four
copies than the release gives the same units. That is more than the spare
cells' own 0.834 mW, of which 0.429 mW is their share of the tree and
0.404 mW the flops' clock pins. The partition's tree has varied as much
before, from 926 to 1,293 buffers over the builds of run records
"Partition inputs at their registers", "Spare cells" and this one, and
its size follows the placement that the spare step and the legalizer
leave, not the spares' load.

The top is the level where the spares cost power in this pair of builds.
With them it draws 0.526 mW more at full load and 0.455 mW more at idle.
Their own rows take 0.131 mW at both, and the rest lies in the other
units' share of the top's tree (0.397 mW at full load), which had 71 more
buffers on ``clk`` and 25 fewer on ``s_axi_aclk``. At idle only the top's
clocks run, so the difference is 12% of the chip's idle power. Whether
the rest of the tree's difference belongs to the spares or, as in the
partition, to the tree builder's swing, one pair of builds can't tell.

So the spare clusters do not account for the clock network's rise over
release 1.2: without them the chip's clock network draws 29.034 mW,
3.361 mW more than release 1.2's 25.673 mW. Of the rise of 2.363 mW, the
registered term selects take 0.405 mW, the partition control's larger
share of the tree (section 25.7), and the spares' own share of the tree
0.509 mW. The cause of the other 1.449 mW, nearly all of it in the delay
generator's and the FIR's share of the tree (+1.070 and +0.367 mW), is
not established. Two builds of the same partition netlist differ by
1.852 mW in the tree share of the same units, so a cause smaller than
that can't be told from one pair of builds.

Not run in this build: the static IR drop (``make ir-drop``), because its
top run counted the partitions at their Liberty figure alone, with no
whole run of this partition to take its power from, and because the
target draws the committed drop map again. Timing other than the ECO
stage's own report, and every other check of the sign-off command, were
not run on this build.

25.9 Hand-off
=============

``make handoff`` at commit ``c70147c`` stopped when it wrote the top's
abstract: the step that opens a block's routing bands in its LEF, added
for the two-row trial, took the keep-out's obstruction for a band. The
whole and release runs read the partition's abstract, which that step
wrote correctly, and did not write the top's. Commit ``f8fb9ae`` opens
only a band across the block's width on a signal layer, and closes the
layers above the signal layers where the supply wires stand, so that the
top's TopMetal2 straps keep their obstruction. ``make handoff`` was then
run again in the same build, with that commit checked out in a clean
tree, and wrote 47 files, every LEF and Liberty view read back. The
manifest is ``runs/25-release-manifest.txt``. No flow stage ran again.

25.10 CI
========

A clean clone of commit ``c70147c`` with an empty HOME ran ``.ci/run`` in
21 minutes: 38 steps passed, none failed, and two missed on items of the
pending list (``overflow_rxbf_top`` and ``floorplan_rxbf_top``). A clean
clone of ``2a4581e`` had failed the ECO self-test, whose copy at 6.3 ns
had no violation left to repair, and flat timing, on the 720 open spare
outputs. Both were mended before the release. A clean clone of ``515fe98``, with the
mended hand-off step, the breakdown's spare rows and the records, passed
38 steps in 24 minutes, with the same two listed misses.

25.11 Not checked
=================

The kit's stricter antenna deck, the density rules (neither level carries
metal fill of its own), glitch power, hold in the scan shift simulation,
which has no delays, and crosstalk were not checked. The partition's
release run left out the kit's extra DRC rules, which both whole runs
ran. The two new partition survivors 28 and 96 have no proof (run record
"Partition inputs at their registers").
