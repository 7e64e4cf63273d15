.. ======================================================================
.. 27-release.rst
.. Release 1.4: release 1.3 with ECO 1, from a clean checkout
.. ======================================================================

==============
27 Release 1.4
==============

27.1 Changes since release 1.3
==============================

Release 1.4 is release 1.3 with ECO 1. The RTL, the benches, the
constraints, the flow settings of both levels and the hooks that build the
base layout are those of release 1.3 (base commit ``c70147c``), and
``signoff lock`` holds them. The changes are these:

* ECO 1 adds ``ERRORS`` bit 7 in metal alone on the top's spare cells
  (specification, section 13, and run record "ECO 1 in metal"), with its
  own sign-off configuration, ``signoff/rxbf_top_eco1.toml``. ``make
  signoff`` builds the base and then the ECO, and runs the ECO's sign-off
  and its own checks, and ``make handoff`` writes the ECO's views beside
  the base's.
* The input register check takes an input as a load enable only where the
  register holds exactly while that input is inactive (run record
  "Partition inputs at their registers", section 23.8).
* The flat timing leaves out only drivers without a net and spare cells
  whose net reaches no other pin, and counts drivers of nets to an output
  port on their own.
* The spares' distance to the logic is measured on the layout
  (``make spare-distances``), and the spreading rules of the next
  re-layout are written (integration notes, section 12).
* The release 1.3 record gives the power of the release code built without
  spares (run record "Release 1.3", section 25.8), and the outline's
  pending row and record quote their reports.

27.2 How the release was built
==============================

Release 1.4 was built from commit ``ef97bf9`` in a new clone with an empty
build folder, an empty HOME and only the tool paths in the environment, on
2026-12-25, at four threads for every flow step:

.. code-block:: text

   make signoff                                   05:15 to 06:29, exit 0
   signoff run signoff/rxbf_partition.toml --release -j 8 --out build/release/rxbf_partition
                                                  06:29 to 06:37, SIGNOFF PASS
   signoff run signoff/rxbf_top.toml --release -j 8 --out build/release/rxbf_top
                                                  06:37 to 06:49, SIGNOFF FAIL (mutants)
   signoff run signoff/rxbf_top_eco1.toml --release -j 8 --out build/release/rxbf_top_eco1
                                                  06:49 to 07:02, SIGNOFF FAIL (mutants)
   make handoff                                   07:02, exit 0, 66 files

``make signoff`` rebuilt both levels from the locked sources, and their
final DEF files have the SHA-256 of release 1.3's (``b0e2f3d6`` for the
top's ``7_eco.def`` and ``032c09a7`` for the partition's). The ECO stage
followed: synthesis of the patched RTL in about 17 s, then the patch, its
routing, the flow's final report and the GDS merge in 25 s (05:19:18 to
05:19:43). Every step passed: the whole runs of both levels and of the
ECO, the scan shift of both levels, the equivalence of both levels, the
reset check, the flat timing, the power workloads with their ratios and
drop, the mutant proofs, the input register check, the gate checks, the
slot-phase check, the ECO's own checks, the figures and the cell counts.

27.3 Whole sign-off runs
========================

The three whole runs end in SIGNOFF PASS: the partition with 29 checks,
the top with 30 and the ECO with 31, its record check among them against
the rows of a work build (commit ``284f9b7``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Partition
     - Top
     - ECO
   * - setup slack, slow (ns)
     - +0.534
     - +0.539
     - +0.539
   * - hold slack, fast (ns)
     - +0.059
     - +0.074
     - +0.074
   * - shift setup slack, slow (ns)
     - +36.372
     - +34.609
     - +34.607
   * - power at full load in the run (mW)
     - 30.20
     - 129.24
     - 129.24
   * - static drop at full load (%)
     - 0.078
     - 0.194
     - 0.194
   * - lines / branches covered (%)
     - 99.6 / 97.6
     - 99.6 / 98.1
     - 99.6 / 98.1
   * - mutants / control mutants caught (%)
     - 90.0 / 75.0
     - 86.7 / 95.0
     - 86.7 / 95.0
   * - cells after synthesis
     - 33,168
     - 6,090
     - 6,281 (patched RTL)

27.4 Release runs
=================

The partition's release run ends in SIGNOFF PASS with 29 checks. The
top's and the ECO's end in SIGNOFF FAIL on their mutants alone, each with
every other check passed (29 and 30). At a release only the locked bench
counts, which catches 25 of 30 against the bar of 26 in both, with the same
survivors as release 1.3: 4, 21, 25, 27 and 28, and 102 in control (19 of
20). The ECO's mutants are drawn from its patched RTL and come out as the
base's, and no survivor lies in the logic of bit 7. The whole runs, in which the
top's extra bench counts, pass on mutants with 26 of 30. The 24 entries of
``make mutant-proofs``, among them the proofs of survivors 27 and 28 and of
the zone-beam survivor, passed in this build, as in release 1.3.

The lines of the ECO's release run for the checks that bear on the change
read:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 25 s
   PASS  slack        42 of 42 items passed, 38 s
   PASS  frozen       13 of 13 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 105 s
   PASS  rtl          6 of 6 items passed, 115 s
   PASS  gatesim      24 of 24 items passed, 211 s
   PASS  lvs          11 of 11 items passed, 291 s
   PASS  drc          3 of 3 items passed, 637 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s

and the mutants of both release runs:

.. code-block:: text

   release rxbf_top:      FAIL  mutants  1 of 2 items passed, 747 s
                          fail all: 83.333 % (at least 85), 25 of 30 caught
   release rxbf_top_eco1: FAIL  mutants  1 of 2 items passed, 746 s
                          fail all: 83.333 % (at least 85), 25 of 30 caught

27.5 ECO 1 against release 1.3
==============================

The table sets the ECO's figures of the release build beside release
1.3's top, which the base of this build equals.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 top
     - Release 1.4, ECO 1
   * - cells added, removed, moved, resized
     - -
     - 0, 0, 0, 0
   * - nets rerouted (frozen check)
     - -
     - 31
   * - masks changed
     - -
     - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
   * - setup / hold slack, func, slow (ns)
     - +0.539 / +0.229
     - +0.539 / +0.230
   * - setup / hold slack, func, typical (ns)
     - +2.113 / +0.141
     - +2.045 / +0.141
   * - setup / hold slack, func, fast (ns)
     - +2.574 / +0.074
     - +2.531 / +0.074
   * - setup / hold slack, shift, slow (ns)
     - +34.609 / +0.229
     - +34.607 / +0.230
   * - setup / hold slack, shift, typical (ns)
     - +36.530 / +0.141
     - +36.529 / +0.141
   * - setup / hold slack, shift, fast (ns)
     - +37.654 / +0.074
     - +37.654 / +0.074
   * - flat timing, func setup / hold (ns)
     - +0.533 / +0.059
     - +0.533 / +0.059
   * - power, full load / half / idle (mW)
     - 119.300 / 30.748 / 3.779
     - 119.303 / 30.751 / 3.780
   * - static drop at 1.25 times full load, VDD / VSS
     - 0.331% / 0.342%
     - 0.331% / 0.342%
   * - scan chain 16
     - 694 flops
     - 695 flops
   * - equivalence (``make eco1-equivalence``)
     - -
     - EQUIVALENT with the patched RTL
   * - run time of the ECO stage
     - -
     - about 42 s at four threads

The ECO's power is 3 uW higher at full load and at half aperture, and
1 uW at idle. Its setup slack is 0.068 ns lower at the typical corner and
0.043 ns at the fast, and the slow corner's, which binds, is unchanged.
The worst paths at the typical and fast corners were not read. The masks are counted by
``scripts/eco_masks.py`` between the base's and the ECO's DEF.

27.6 Hand-off
=============

``make handoff`` wrote 66 files: the 47 views of both levels, as in
release 1.3, and 19 of the ECO's top in ``build/handoff/rxbf_top_eco1/``,
every LEF and Liberty view read back. The manifest is
``runs/27-release-manifest.txt``. Of the base's 47 files, 41 have release
1.3's SHA-256 (``runs/25-release-manifest.txt``). The other six differ in
time stamps alone: the two GDS files in their structures' dates, and
KLayout's layout comparison (``LayoutDiff``, run by hand on both pairs)
finds their geometry identical, and the four SPEF files of the whole runs
in their ``*DATE`` line, the rest of each file being equal. The partition's
LEF and Liberty views, which the top is built with, are byte for byte
those of release 1.3.

27.7 CI
=======

A clean clone of ``ef97bf9`` ran ``.ci/run`` with an empty HOME while the
release was built: 51 steps passed, none failed, and the two listed
misses of the README's section 2 (``overflow_rxbf_top`` and
``floorplan_rxbf_top``) were reported as misses, in 26 minutes. A clean
clone of ``8b0fc3f``, after the two tidy-ups of the ECO's scripts, gave the
same 51 passes and two misses in 20 minutes.

27.8 Not checked
================

The kit's stricter antenna deck was not run on either top. Density, glitch
power, crosstalk and hold in the scan shift simulation are unchecked, as in
release 1.3.
