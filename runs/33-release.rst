.. ======================================================================
.. 33-release.rst
.. Release 1.6: release 1.5 with ECO 2, from a clean checkout
.. ======================================================================

==============
33 Release 1.6
==============

33.1 Changes since release 1.5
==============================

Release 1.6 is release 1.5 with ECO 2 (run record "ECO 2 in metal"). The
RTL, the benches, the constraints and the flow settings that build the
base layout are those of release 1.3, ECO 1's patches those of release
1.4, and ``signoff lock`` holds them. The changes are these:

* ECO 2 mends the cascade's head bit after a flush, the datapath gate for
  a word in the window's last cycle, the late-arm bit inside a line's
  slots and the reset of the registers that drive the bank macros' pins,
  in metal on ECO 1's layout, with its own bench checks, sign-off
  configuration and own checks, which ``make signoff`` and CI run.
* The floorplan check judges each floorplan and scan target on its own and
  lists the top's utilization alone, ``make signoff`` runs it on both
  levels, and the overflow step fails on any count of edges other than the
  listed one.
* Eight statements of the specification, the interface specification, the
  integration notes and the README are corrected, among them the die-area
  goal, which the die meets.

33.2 How the release was built
==============================

Release 1.6 was built from commit ``2f780ae`` in a new clone with an empty
build folder, an empty HOME and only the tool paths in the environment,
at four threads for every flow step, on a machine shared with CI and with
a whole run of the work build. The sign-off command's record of ECO 2's
figures (``runs/signoff.csv``) was written in that clone from the checks
that give them, once its layouts stood, and committed as ``4aa2668``,
which changes that file alone:

.. code-block:: text

   make signoff                                   04:02 to 06:26, exit 2, every step passed but the
                                                  figures (failed: signoff-figures)
   ECO 2's own checks, beside it                  04:24 to 04:27, exit 0
   signoff run signoff/rxbf_top_eco2.toml --release -j 6 --out build/release/rxbf_top_eco2
                                                  04:54 to 05:15, SIGNOFF FAIL on record alone
                                                  (no row of ECO 2 in runs/signoff.csv yet)
   signoff run signoff/rxbf_top_eco2.toml --only size,design,placement,routing,exceptions,
     sdc,constrained,slack,power,bench,record --record, then --only size,placement,frozen,
     goals,record --record                        05:18 to 05:24, 18 figures written
   signoff run signoff/rxbf_top_eco2.toml --release -j 6 --out build/release/rxbf_top_eco2
                                                  05:24 to 05:44, SIGNOFF PASS, 31 checks
   signoff run signoff/rxbf_partition.toml --release -j 4 --out build/release/rxbf_partition
                                                  05:47 to 06:03, SIGNOFF PASS, 29 checks
   make signoff-figures (at 5c7deff)              06:28, exit 0
   make handoff (at 5c7deff)                      06:28 to 06:30, exit 0, 87 files

The final DEF files of the partition, the top and ECO 1 have the SHA-256
of release 1.5's: ``032c09a7``, ``b0e2f3d6`` and ``d36ae446``. ECO 2's
``8_eco2.def`` has ``d966ed37``, that of the work build. The ECO 2 steps of
the build passed:

.. code-block:: text

   PASS ECO 2 base: build/rxbf_top_eco1/def/8_eco1.def has the SHA-256 of release 1.5's top
   PASS eco2 table: 17 spare gates, 80 pin moves, 43 spare gates left
   [INFO FLW-0968] Spares used: 17, flops stitched: 0, nets rerouted: 63, nets kept and joined: 0 ().
   PASS ECO 1 route: no violation in build/rxbf_top_eco2/route/drc.rpt and build/rxbf_top_eco2/route/check.rpt

The route check of ECO 2's layout printed ECO 1's name, which commit
``77d9819`` corrects. Its own checks, run beside ``make signoff`` once the layout stood, passed:

.. code-block:: text

   PASS ECO 2 base self-test: a start DEF changed by one byte failed
   PASS ECO 2 table self-test: the layout without spares and the netlist without ECO 2 failed
   PASS ECO 2 bench self-test: conflicts, errors and slot
   PASS bank inputs: 608 bits on 56 pins of 4 RM_IHPSG13_1P_256x32_c2_bm_bist macros, none reset asynchronously
   PASS bank input self-test: release 1.5's layout, the core reset on host_valid and the missing SRAM library failed
   Verdict: EQUIVALENT (exit 0)                   (make eco2-equivalence)
   PASS scan shift: 19 chains, 2336 edges        (make eco2-scan-shift, chains equal to ECO 1's)

33.3 Sign-off runs
==================

``make signoff`` ran every step and failed one: the figures step stopped
on a name that ``scripts/signoff_figures.py`` kept from the single ECO
before, in the loop that prints each top's cell count and clock gap.
Commit ``5c7deff`` mends the loop, and ``make signoff-figures`` then
passed on the same build. Every other step passed: the whole runs of both
levels and of both ECOs, the floorplan checks of both levels, the scan
shift and equivalence of both levels, the reset check, the flat timing,
the power workloads with their ratios and drop, the mutant proofs, the
input register check, the gate checks, the slot-phase check, the own
checks of both ECOs and the cell counts.

The four whole runs end in SIGNOFF PASS: the partition with 29 checks,
the top with 30, ECO 1 with 31 and ECO 2 with 31. ``make
signoff-figures`` prints:

.. code-block:: text

   figure                                                   rxbf_partition                rxbf_top           rxbf_top_eco1           rxbf_top_eco2
   verdict                                                            PASS                    PASS                    PASS                    PASS
   setup slack, slow (ns)                                           +0.534                  +0.539                  +0.539                  +0.331
   hold slack, fast (ns)                                            +0.059                  +0.074                  +0.074                  +0.073
   shift setup slack, slow (ns)                                    +36.372                 +34.609                 +34.607                 +34.605
   power at full load (mW)                                           30.20                  129.24                  129.24                  129.25
   static IR drop at full load (%)                                   0.078                   0.194                   0.194                   0.194
   lines / branches covered (%)                                99.6 / 97.6             99.6 / 98.1             99.6 / 98.1             99.6 / 97.9
   mutants / control mutants caught (%)                        90.0 / 75.0             86.7 / 95.0             86.7 / 95.0             90.0 / 95.0
   rxbf_top_eco1 against its start: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 31
   rxbf_top_eco2 against its start: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 73
   rxbf_top_eco2 clock gap clk - s_axi_aclk at slow_1p08V_125C: 0.135 ns (3.605 and 3.470 ns)
   rxbf_top_eco2 clock gap clk - s_axi_aclk at fast_1p32V_m40C: -0.010 ns (1.472 and 1.482 ns)

ECO 2's release run ends in SIGNOFF PASS with 31 checks. Its bench alone
catches 26 of 30 mutants, the bar, with the survivors 3, 21, 25 and 27,
and 19 of 20 in control (survivor 104). The partition's release run ends
in SIGNOFF PASS with 29 checks. The partition and the released top
therefore pass at a release. The base top and ECO 1's top were not run
at a release in this build: their layouts, RTL and benches are release
1.5's, whose release runs failed on mutants alone (run record "Release
1.5", section 31.3).

33.4 Floorplan and scan targets
===============================

``make signoff`` now runs the floorplan check of both levels on their
placement. Every rule of the partition passes. The top's report holds
utilization as its only miss:

.. code-block:: text

   MISS rule utilization: 1 failed of 1, listed in signoff/pending as floorplan_rxbf_top_utilization
   PASS rule spares: 0 failed of 4
   PASS rule macros: 0 failed of 9
   PASS rule partitions: 0 failed of 11
   PASS rule channels: 0 failed of 3
   PASS rule keep_out: 0 failed of 1
   PASS rule pins: 0 failed of 142
   PASS rule chains: 0 failed of 20
   PASS rule layers: 0 failed of 3
   rxbf_top: 0 failed and 1 listed of 9 rules

33.5 Hand-off
=============

``make handoff`` wrote the views of both levels and of both ECOs, with
each ECO's patch table. The manifest is ``runs/33-release-manifest.txt``,
written by ``scripts/handoff.sh``. Of its 87 files, 20 are ECO 2's. Of the
67 that release 1.5's manifest also lists, 58 have its SHA-256, ECO 1's
patch table among them. The three GDS files have release 1.5's sizes and
carry dates of writing. The six sign-off SPEF files have other sizes: each
carries its date of writing with the weekday, whose name is longer than
release 1.5's. The geometry of the GDS files and the content of the SPEF
files were not compared.

33.6 CI
=======

CI (``make ci``) on a clean clone of ``2f780ae`` passed 76 steps and
failed none, with four listed misses, in 55 minutes on the shared
machine: the top's utilization at both outlines, the top's one gcell edge
(the overflow step now prints its count against the row's) and the ECO 1
bench self-test's known miss of a clear without byte strobe 0, which the
step now counts as a listed miss because it prints it so. The ECO 2 steps
(its design file, bench, layout, frozen, antenna, electrical and slack
checks, self-tests, scan shift, equivalence, bank input check and flat
timing) passed in it. CI on a clean clone of ``43b34c3``, which adds
ECO 2's figures, the review of revision 1.6, the route message, the
figures script's mend and ECO 2's bench self-test as a CI step, passed 77
steps and failed none, with the same four listed misses, in 61 minutes.

33.7 Not checked
================

Density rules, glitch power, hold in the scan shift simulation,
crosstalk and a reset asserted inside a bank access with cell delays were
not checked. The timing of the clear from the core state register to the
macro pins rests on one run by hand (run record "ECO 2 in metal",
section 32.5).

