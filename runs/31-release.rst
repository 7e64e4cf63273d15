.. ======================================================================
.. 31-release.rst
.. Release 1.5: release 1.4 with its review's fixes, from a clean checkout
.. ======================================================================

==============
31 Release 1.5
==============

31.1 Changes since release 1.4
==============================

Release 1.5 is release 1.4 with the fixes of its review (run record
"Findings of the release 1.4 review"). The RTL, the benches, the
constraints and the flow settings that build the base layout are those of
release 1.3, ``eco/rtl.patch`` and ``eco/tb.patch`` are those of release
1.4, and ``signoff lock`` holds them. The changes are these:

* The ECO build checks its start against release 1.3's base DEF and its
  gate-to-spare table against the committed one, and the hand-off copies
  the table.
* The ECO's layout script and patch finder hold every layer of the frozen
  check, vias included, and stop on a lost pin or a missing report.
* The scan trace holds the ECO's chains to the base's with the one new
  flop, and the bench self-test runs five wrong designs of bit 7.
* The flat timing excuses ties by function, and the ECO's flat timing runs
  in CI.
* Outline B's levels, settings and checks stand beside the released ones
  (run record "Outline B"). ``make signoff`` does not build them, and CI
  places them and runs the floorplan check and the early sign-off checks
  on them.

31.2 How the release was built
==============================

Release 1.5 was built from commit ``21904ca`` in a new clone with an empty
build folder, an empty HOME and only the tool paths in the environment,
at four threads for every flow step, on a machine shared with CI and with
outline B's runs:

.. code-block:: text

   make signoff                                   13:39 to 16:08, exit 0
   signoff run signoff/rxbf_partition.toml --release -j 4 --out build/release/rxbf_partition
                                                  14:26 to 14:46, SIGNOFF PASS
   signoff run signoff/rxbf_top.toml --release -j 4 --out build/release/rxbf_top
                                                  14:47 to 15:28, SIGNOFF FAIL (mutants)
   signoff run signoff/rxbf_top_eco1.toml --release -j 3 --out build/release/rxbf_top_eco1
                                                  15:04 to 15:52, SIGNOFF FAIL (mutants)
   make handoff                                   16:08 to 16:09, exit 0, 67 files

The release runs of each level started once that level's layout was
final, beside ``make signoff``, so as to end within the working day. The
final DEF files of both levels and of the ECO have the SHA-256 of release
1.4's: ``b0e2f3d6`` for the top's ``7_eco.def``, ``032c09a7`` for the
partition's and ``d36ae446`` for the ECO's ``8_eco1.def``. The ECO's new
checks passed in the build:

.. code-block:: text

   PASS ECO 1 base: build/rxbf_top/def/7_eco.def has the SHA-256 of release 1.3's top
   PASS ECO 1 patch: build/rxbf_top_eco1/patch/patch.tsv.new equals eco/rxbf_top_eco1.patch.tsv
   PASS ECO 1 route: no violation in build/rxbf_top_eco1/route/drc.rpt and build/rxbf_top_eco1/route/check.rpt
   PASS ECO 1 base self-test: the start with one cell moved failed
   PASS ECO 1 table self-test: the table with one gate on another spare failed
   PASS ECO 1 held-net self-test: the via-only net was held, the lost pin and both bad reports failed
   PASS ECO 1 bench self-test: errors resets conflicts, and the wrong designs of bit 7
   PASS ECO 1 scan self-test: the undone stitch, the restored neighbour and the freed spare failed

Every step of ``make signoff`` passed: the whole runs of both levels and
of the ECO, the scan shift and equivalence of both levels, the reset
check, the flat timing, the power workloads with their ratios and drop,
the mutant proofs, the input register check, the gate checks, the
slot-phase check, the ECO's own checks, the figures and the cell counts.

31.3 Sign-off runs
==================

The three whole runs end in SIGNOFF PASS: the partition with 29 checks,
the top with 30 and the ECO with 31. ``make signoff-figures`` prints the
figures of release 1.4 again:

.. code-block:: text

   figure                                  rxbf_partition   rxbf_top   rxbf_top_eco1
   setup slack, slow (ns)                          +0.534     +0.539          +0.539
   hold slack, fast (ns)                           +0.059     +0.074          +0.074
   shift setup slack, slow (ns)                   +36.372    +34.609         +34.607
   power at full load (mW)                          30.20     129.24          129.24
   static IR drop at full load (%)                  0.078      0.194           0.194
   mutants / control mutants caught (%)       90.0 / 75.0 86.7 / 95.0    86.7 / 95.0
   rxbf_top_eco1 against its start: cells_added 0, cells_removed 0, cells_moved 0,
   cells_resized 0, nets_rerouted 31

The partition's release run ends in SIGNOFF PASS with 29 checks. The
top's and the ECO's end in SIGNOFF FAIL on their mutants alone, with 29
and 30 checks passed, as in release 1.4: the locked bench catches 25 of 30
against the bar of 26, with the survivors 4, 21, 25, 27 and 28, and 102 in
control. The design as a whole is therefore not signed off at a release.

31.4 Hand-off
=============

``make handoff`` wrote the views of both levels and of the ECO, and the
ECO's patch table, whose SHA-256 in the manifest (``a5b3c595``) is that of
the committed table. The manifest is ``runs/31-release-manifest.txt``,
written by ``scripts/handoff.sh``. Of its 67 files, 57 have the SHA-256 of
release 1.4's manifest, 9 (the three GDS files and the six sign-off SPEF
files) have release 1.4's sizes and carry dates of writing, and the patch
table is new. The geometry of the 9 was not compared.

31.5 CI
=======

CI (``make ci``) on a clean clone of ``21904ca`` passed 64 steps and
failed none, with three listed misses (``floorplan_rxbf_top``,
``overflow_rxbf_top`` and ``floorplan_rxbf_top_b``), in 54 minutes on the
shared machine. Its new steps place outline B's two levels and pass their
early sign-off checks, and outline B's partition passes the floorplan
check. CI on a clean clone of ``117ed5d``, with the records of outline B
and of this release, gave the same result in 51 minutes.

31.6 Not checked
================

Density rules, glitch power, hold in the scan shift simulation and
crosstalk were not checked, as in release 1.4.
