.. ======================================================================
.. 28-after-release.rst
.. Release 1.4 after the release: rebuilt on another machine, tidy-ups,
.. and the stricter antenna rules
.. ======================================================================

================================
28 Release 1.4 after the release
================================

28.1 The release rebuilt on another machine
===========================================

The commit that closed the release records, ``3d5ef0c``, was cloned anew
on another machine of the same kind, with an empty build folder, an empty
HOME and only the tool paths in the environment, and ``make signoff`` was
run at four threads a flow step, as for the release (run record "Release
1.4", section 27.2). In parallel a second clean clone ran CI.

.. code-block:: text

   make signoff (clean clone of 3d5ef0c)          07:54 to 10:00, exit 0
   .ci/run (clean clone of 3d5ef0c, empty HOME)   37 minutes, 51 passed, 0 failed,
                                                  listed misses: 2

The final DEF files of both levels have the SHA-256 that the release
record gives (``b0e2f3d6`` for the top and ``032c09a7`` for the
partition), and the ECO's routed DEF has the SHA-256 of the release
manifest (``d36ae446``). The whole sign-off runs end as at the release:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Partition
     - Top
     - ECO
   * - verdict of the whole run
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - setup slack, slow (ns)
     - +0.534
     - +0.539
     - +0.539
   * - hold slack, fast (ns)
     - +0.059
     - +0.074
     - +0.074
   * - power at full load in the run (mW)
     - 30.20
     - 129.24
     - 129.24
   * - cells after synthesis
     - 33,168
     - 6,090
     - 6,281 (patched RTL)

Every other step of ``make signoff`` passed as well, the ECO's own checks
among them. The run took 126 minutes, against 74 at the release, because
CI and the antenna runs of section 28.3 shared the machine.

``make handoff`` then wrote the 66 views of the release manifest in 38 s.
57 of them have the manifest's SHA-256. The other nine, the three GDS
files and the six sign-off SPEF files, have the manifest's sizes and carry
the time at which they were written (the SPEF ``*DATE`` line, the GDS
library and structure dates). At the release the base's GDS files
differed from release 1.3's in the same way, and KLayout found their
geometry identical. Here the geometry was not compared, since the release
build's files are not kept.

CI's two listed misses are the pending rows ``overflow_rxbf_top`` and
``floorplan_rxbf_top``, as in the release's CI runs. It took 37 minutes
here, against 20 and 26 at the release, because the sign-off build and
the antenna runs below shared the machine.

After the commits of sections 28.2 and 28.3, CI on a clean clone of
``327e124`` (empty HOME) passed 52 steps, the antenna self-test among
them, and failed none, with the same two listed misses, in 30 minutes.

28.2 Tidy-ups after the release
===============================

Four commits after the release change code without changing what it
writes:

* the ECO's layout script finds nets and instances by one query and moves
  a pin between nets in one procedure, which lifts and restores
  ``dont_touch``;
* the Makefile shares the synthesis settings, the equivalence, scan shift
  and power recipes and the step runner between the base and ECO 1, the
  patch finder takes the fanout limit as an argument, and it reads
  Liberty functions with the one parser that its mapper uses;
* the cell count, spare distance and utilization bound scripts read
  their files through one helper;
* the layout script's procedure that moves a pin loses a branch for
  leaving a pin on no net, which no caller used (``a83457a``, after the
  CI run below; ``make eco1`` then gave the same patch table and routed
  DEF, and the ECO's equivalence and scan shift passed).

They were compared as follows, on a copy of the build of section 28.1:

* ``make eco LEVEL=rxbf_top`` finds no stage whose inputs changed, and the
  base's synthesis commands as ``make -n`` prints them are equal, but for
  line breaks, to those of ``3d5ef0c``. So are the power, scan shift and
  equivalence recipes; the ECO's patch command gains ``--max-fanout 8``,
  which was the script's constant.
* The ECO's synthesis, patch table and layout were removed and made
  again with ``make eco1`` in 94 s, synthesis included, on the shared
  machine. The patch table and the routed DEF equal the build's byte for
  byte. Run record "Findings of the release 1.4 review", section 29.3,
  sets the ECO stage's other times and their scopes beside this one.
* ``make eco1-patch-selftest``, ``make eco1-equivalence``, ``make
  eco1-scan-shift`` and ``make scan-shift LEVEL=rxbf_top`` pass (chain 16
  has 694 flops in the base and 695 with the ECO).
* The old and new Liberty evaluators give the same values on random
  inputs for all 31 functions of the slow library, and the new one fails
  on a function that it can't read (``A & B``).
* ``make cell-counts-selftest``, ``make spare-distances-selftest
  LEVEL=rxbf_top`` and ``make top-utilization-bound-selftest`` pass, and
  the top's spare distance report is the same as before.

28.3 Stricter antenna rules
===========================

The kit's antenna deck takes a gate as protected once a diode is on its
net, at whatever layer the diode joins it. ``make antenna-strict`` writes
a variant of the deck at run time, outside the project, in which a
layer's area counts towards a gate's ratio only while no diode is joined
through that layer and those below it, and every gate is judged by the
limits without a diode (``scripts/antenna_deck.py``). It runs on the GDS
that a sign-off configuration names, and fails on any item under any of
the deck's 31 rules, and on a report that lacks a rule or can't be read
(``scripts/antenna_report.py``, whose self-test is a CI step).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Layout
     - Run time, four threads
     - Result
   * - partition (``rxbf_partition``)
     - 700 s
     - no item under any rule
   * - top (``rxbf_top``)
     - 1,347 s
     - no item under any rule
   * - ECO (``rxbf_top_eco1``)
     - 1,162 s
     - no item under any rule
   * - control: partition with the limit without a diode at 20 in place
       of 200 (``ANTENNA_RATIO_LIMIT=20``)
     - 735 s
     - fails as it must: 30,674 items under the seven Ant.b rules, 6,594
       gates at TopMetal2

The runs read the layouts of the build of section 28.1, with the antenna
scripts as they stand in commit ``b53f541``. They shared the machine with
the sign-off build, so their times are upper bounds. The control shows
that the variant reads the nets. The partition holds no diode. In the
top, 424 diodes beside the partitions' inputs and 27 from the flow's
antenna repair keep every gate under the limit, and the ECO, which adds
no cell, keeps the same 451 diodes of the base (run record "Findings of
the release 1.4 review", section 29.3).

28.4 The ECO's slack at the typical and fast corners
====================================================

Run record "ECO 1 in metal" gives the ECO's setup slack in the functional
mode as +2.045 ns at the typical corner and +2.531 ns at the fast corner,
against +2.113 and +2.574 ns for the base top, without the paths behind
them. The reports of the whole runs of section 28.1 were read for them.
The worst path is the same in both layouts at both corners: from the
input port ``cas_in_valid`` through its input buffer ``input508`` to
``u_cascade.input_beam[1]``. Bit 7 reads ``cas_in_valid``, so the ECO adds
pin B of ``spare_02_nand2_1_2`` to the buffer's output net ``net505``; the
spare stands about 820 um east of the buffer and 185 um south of it. At the typical corner that net's load goes from
58.8 to 117.1 fF, the buffer's delay from 123.0 to 151.3 ps and that of
the NAND gate after it, through the slower slope, from 80.2 to 118.2 ps;
with 1.2 ps more in the next buffer and 0.8 ps in the clock latency of
the input's reference register, the path loses 68 ps. At the slow corner
the worst path of both layouts is bank 3's SRAM read at +0.539 ns, and
the ``cas_in_valid`` path is not among the 20 paths that the report
lists. The input still has more than 2 ns to spare at the typical corner.

28.5 Not done
=============

* Density rules, glitch power, crosstalk and hold in the scan shift
  simulation stay unchecked, as the README says.
* Run record "Arrangements of the outline at 62% utilization" gives the
  trial T1's setup slack as +0.402 ns, and an earlier reading of the
  trial's log gave +0.507 ns. The trial's build folder is not kept and
  make does not rebuild the trial, so which figure is right is not
  settled.
