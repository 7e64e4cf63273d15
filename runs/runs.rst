.. ======================================================================
.. runs.rst
.. Table of the flow runs that decided something
.. ======================================================================

==========
Flow runs
==========

Each run that decided something is listed below with the stage it reached
and its figures at the slow corner (hold at the fast corner, before the
clock tree where the stage is placement). Every run was made at four
threads from the commit named. Rows up to the top's routing are flow
estimates, and the sign-off rows are extracted, with 5% OCV. The record of
each run gives the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - Trial synthesis
     - both
     - cce17a6
     - synthesis
     - estimate only
     -
     -
     -
     -
     - 2,865,466 flat at CHANNELS = 3
   * - Partition placement
     - rxbf_partition
     - 93fbd51
     - detailed placement
     - +0.635
     - 0
     - -0.178
     - not routed
     - not routed
     - 718,828 (66.2% of the core with macros)
   * - Top placement
     - rxbf_top
     - 93fbd51
     - detailed placement
     - +0.616
     - 0
     - -0.191
     - not routed
     - not routed
     - 153,154 of standard cells (20.3% of the rows)
   * - Partition routing
     - rxbf_partition
     - d854d74
     - detailed routing
     - +0.213
     - 0
     - +0.100
     - 0
     - 0
     - 734,591 (67% of the core with macros)
   * - Top routing
     - rxbf_top
     - d854d74
     - detailed routing
     - +0.302
     - 0
     - +0.102
     - 0
     - 0
     - 4,799,280 with the partitions as blocks
   * - Top routing, AXI clock balanced
     - rxbf_top
     - aabf574
     - detailed routing
     - +0.632
     - 0
     - +0.100
     - 0
     - 0
     - 4,799,280 with the partitions as blocks
   * - Partition, whole sign-off
     - rxbf_partition
     - 290080a
     - GDS, sign-off OPEN
     - +0.572
     - 0
     - +0.056
     - 0
     - 0 (router, KLayout DRC)
     - 591,326 of cells, 68.0% of the core with macros
   * - Top, whole sign-off
     - rxbf_top
     - 290080a
     - GDS, sign-off OPEN
     - +0.662
     - 0
     - +0.067
     - 20 edges over reduced capacity, none short of tracks
     - 0 (router, KLayout DRC)
     - 165,294 of cells, 86.8% of the core with macros
   * - Both levels flat
     - both
     - 290080a
     - flat timing
     - +0.572
     - 0
     - +0.056
     - not applicable
     - not applicable
     - not applicable
   * - Partition placement, main floorplan
     - rxbf_partition
     - 9fd95f7
     - detailed placement
     - +0.564
     - 0
     - -0.169
     - not routed
     - not routed
     - 569,272 of cells, 62.1% of the free rows
   * - Top placement, main floorplan
     - rxbf_top
     - 9fd95f7
     - detailed placement
     - +0.690
     - 0
     - -0.184
     - not routed
     - not routed
     - 152,542 of cells, 23.3% of the free rows
   * - Top routing trial, main floorplan
     - rxbf_top
     - 9fd95f7
     - detailed routing, partition placement views
     - +0.324
     - 0
     - +0.101
     - 11 edges over reduced capacity, none short of tracks
     - 0 (router)
     - 152,542 of cells at placement
   * - Partition placement, east-column floorplan
     - rxbf_partition
     - 9fd95f7 with flow/topology_b
     - detailed placement
     - +0.623
     - 0
     - -0.164
     - not routed
     - not routed
     - 570,513 of cells, 62.5% of the free rows
   * - Top placement, east-column floorplan
     - rxbf_top
     - 9fd95f7 with flow/topology_b
     - detailed placement
     - +0.508
     - 0
     - -0.170
     - not routed
     - not routed
     - 152,491 of cells, 24.8% of the free rows
   * - Top routing trial, east-column floorplan
     - rxbf_top
     - 9fd95f7 with flow/topology_b
     - detailed routing, partition placement views
     - -0.544
     - -0.895
     - +0.101
     - 770 edges over reduced capacity, none short of tracks
     - 0 (router)
     - 152,491 of cells at placement
   * - Top global-route trials (six settings)
     - rxbf_top
     - a500803
     - global route after repair
     - not recorded
     - not recorded
     - not recorded
     - 18 as built, 1 with the kept settings (run record "Closure at the
       outline of the area goals", section 12.2)
     - not routed
     - not recorded
   * - ECO self-test, partition at 6.0 ns
     - rxbf_partition
     - e29fb9a
     - ECO stage, two rounds
     - -0.139 before, +0.045 after
     - 0 after
     - +0.046
     - not applicable
     - 0 (router)
     - 124 and 19 cells resized in two rounds
   * - Partition, whole sign-off, release build
     - rxbf_partition
     - 060ce6c
     - GDS, sign-off PASS
     - +0.589
     - 0
     - +0.046
     - 0
     - 0 (router, KLayout DRC)
     - 590,816 of cells, 68.5% of the core with macros
   * - Top, whole sign-off, release build
     - rxbf_top
     - 060ce6c
     - GDS, sign-off OPEN (mutants)
     - +0.313
     - 0
     - +0.072
     - 1 edge over reduced capacity, none short of tracks
     - 0 (router, KLayout DRC)
     - 167,016 of cells, 86.8% of the core with macros
   * - Both levels flat, release build
     - both
     - 060ce6c
     - flat timing
     - +0.314
     - 0
     - +0.046
     - not applicable
     - not applicable
     - not applicable
   * - Top clock-branch trials (three changes, two more at global route)
     - rxbf_top
     - 8245b74 with each trial's scripts
     - ECO stage, sign-off routing, slack and clocks
     - +0.761, +0.564 and +0.200 (as built +0.313)
     - 0
     - +0.021, +0.075 and +0.074 (as built +0.072)
     - 1 edge in each, at another strap column (run record "Clock branch
       and the last gcell edge")
     - 0 (router)
     - not recorded
   * - Partition, whole and release runs on its own bench (run record
       "The partition's own bench as its design bench")
     - rxbf_partition
     - 52f9c83 to 6f08b91, on the release 1.0 layouts
     - sign-off PASS, release PASS
     - +0.589
     - 0
     - +0.046
     - none
     - 0 (router, KLayout DRC)
     - mutants 27 of 30 and 19 of 20, power 38.776 mW
   * - Top mutants check alone at patience 10 (run record "Release 1.1",
       section 17.5)
     - rxbf_top
     - 8245b74
     - sign-off mutants only, FAIL, 617 s
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - 25 of 30, no survivor decided, as at patience 3
   * - Partition, whole sign-off, release 1.1 build
     - rxbf_partition
     - d031a9f
     - GDS, sign-off PASS, release PASS
     - +0.589
     - 0
     - +0.046
     - none
     - 0 (router, KLayout DRC)
     - 590,816 of cells, 68.5% of the core with macros
   * - Top, whole sign-off, release 1.1 build
     - rxbf_top
     - d031a9f
     - GDS, sign-off OPEN, release FAIL (mutants)
     - +0.313
     - 0
     - +0.072
     - 1 edge over reduced capacity, as in release 1.0, whose routed
       layout this is
     - 0 (router, KLayout DRC)
     - 167,016 of cells, 86.8% of the core with macros
   * - Both levels flat, release 1.1 build
     - both
     - d031a9f
     - flat timing
     - +0.314
     - 0
     - +0.046
     - not applicable
     - not applicable
     - not applicable
   * - Power by unit and kind, release 1.1 build (run record "Power
       breakdown by unit and kind")
     - both, every copy
     - 4a4295a on the power runs of d031a9f
     - power analysis, fifteen runs repeated and with the clocks alone
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - 158.876, 69.503 and 6.913 mW reproduced, clocking 60.3% of full
       load
   * - Partition whole run on the gated partition (run record "Power
       recovery", section 19.3)
     - rxbf_partition
     - 2d108a6
     - sign-off
     - +0.198
     - 0
     - +0.043
     - 1 gcell edge in CI of fb66237 (pending row)
     - 0 (KLayout DRC, extra rules)
     - 594,334
   * - Top whole run on the gated partition (run record "Power recovery",
       section 19.4)
     - rxbf_top
     - 2d108a6
     - sign-off, SIGNOFF FAIL on drc, lvs and levels
     - +0.723
     - 0
     - +0.065
     - 1 gcell edge (pending row)
     - 6,144 off-grid Metal1 pin shapes
     - 164,288
   * - Top whole run on the gated partition, run alone after the
       partition's run (run record "Release 1.2", section 20.1)
     - rxbf_top
     - 15ee0cc (work build)
     - sign-off, SIGNOFF FAIL on gatesim and record, mutants open
     - +0.696
     - 0
     - +0.074
     - not run
     - 0, and the row of 2d108a6 removed
     - 171,090
   * - Partition with its rail stacks of two cuts (run record "Release
       1.2", section 20.1)
     - rxbf_partition
     - 22295b5 (work build)
     - ECO stage, before repair
     - +0.277
     - 0
     - +0.054
     - none, against six edges with stacks as wide as the strap
     - not run
     - not measured
   * - Partition whole run, work build before release 1.2
     - rxbf_partition
     - 22295b5 (work build of 2027c96)
     - sign-off PASS, figures recorded
     - +0.347
     - 0
     - +0.064
     - none
     - 0 (KLayout DRC, extra rules)
     - 591,291
   * - Top whole run, work build before release 1.2
     - rxbf_top
     - 22295b5 (work build of 2027c96)
     - sign-off OPEN (mutants), figures recorded
     - +0.471
     - 0
     - +0.077
     - 4 gcell edges of one track (pending row)
     - 0 (KLayout DRC, extra rules)
     - 167,542
   * - Partition, whole and release sign-off, release 1.2 build (run
       record "Release 1.2")
     - rxbf_partition
     - 2027c96
     - GDS, sign-off PASS, release PASS
     - +0.347
     - 0
     - +0.064
     - none
     - 0 (router, KLayout DRC)
     - 591,291 of cells, 68.5% of the core with macros
   * - Top, whole sign-off, release 1.2 build
     - rxbf_top
     - 2027c96
     - GDS, sign-off OPEN, release FAIL (mutants)
     - +0.471
     - 0
     - +0.077
     - 4 edges over reduced capacity (CI of 2027c96)
     - 0 (router, KLayout DRC)
     - 167,542 of cells, 86.8% of the core with macros
   * - Both levels flat, release 1.2 build
     - both
     - 2027c96
     - flat timing
     - +0.347
     - 0
     - +0.064
     - not applicable
     - not applicable
     - not applicable
   * - Partition with Via1 and Via2 split into single cuts (run record
       "Partition grid vias")
     - rxbf_partition
     - 3aac89a (work build)
     - ECO stage, sign-off grid, ir, routing, drc, lvs, slack and
       electrical
     - +0.276 (+0.180 before the ECO stage)
     - 0
     - +0.063
     - none
     - 0 (router, KLayout DRC, extra rules)
     - 743,832 with macros (flow report); drop 0.824 mV VDD and
       0.845 mV VSS at full load
   * - Top route check with extracted parasitics (run record "Partition
       grid vias", section 22.5)
     - rxbf_top
     - cf1ba41 on the release 1.2 layout and the work build of 3aac89a
     - route check
     - +0.454 on release 1.2 (-0.376 with estimates), +0.617 on the work
       build
     - 0
     - +0.071 and +0.082
     - 3 gcell edges of one track on the work build (pending row)
     - 0 (router)
     - not measured
   * - Partition with 16 spare clusters (run record "Spare cells")
     - rxbf_partition
     - 880c83f (work build)
     - ECO stage, sign-off slack, clocks, electrical, routing
     - +0.206
     - 0
     - +0.043
     - none
     - 0 (router)
     - 572,730 of cells and 3,455 of spares at placement, 62.9% with spares
   * - Top with 8 spare clusters (run record "Spare cells")
     - rxbf_top
     - 880c83f (work build)
     - ECO stage, sign-off slack, clocks, electrical, routing
     - +0.614
     - 0
     - +0.070
     - 1 edge over reduced capacity (pending row)
     - 0 (router)
     - 155,429 of cells and 1,727 of spares at placement, 24.0% with spares
   * - Partition with its inputs at their registers alone (run record
       "Partition inputs at their registers", section 23.3)
     - rxbf_partition
     - bcb9590 (work build)
     - ECO stage, before repair
     - +0.491
     - 0
     - +0.039
     - none
     - 0 (router)
     - 595,958 of cells (flow report)
   * - Partition with its inputs at their registers and the term select
       registered (run record "Partition inputs at their registers")
     - rxbf_partition
     - 8460817 (work build)
     - ECO stage (+0.533 before repair, nothing to fix), sign-off slack check
     - +0.572
     - 0
     - +0.059
     - none
     - 0 (router)
     - 595,330 of cells (flow report)
   * - Two rows, plain channel (run record "Arrangements of the outline
       at 62% utilization", section 21.9, T1)
     - rxbf_top
     - 2fd7a58 (trial build)
     - global route, stopped
     - +0.402 at placement
     - 0
     - -0.464 before the tree
     - 645 nets over 486 tracks into the column
     - not routed
     - 155,565 of cells, 61.9% at placement
   * - Two rows with a band of top rows (section 21.9, T2 and T3)
     - rxbf_top
     - 43e6030 (trial build)
     - detailed route, before the ECO stage
     - +0.569 (T2)
     - 0
     - +0.050 (T2)
     - 739 edges (T2), 55 edges (T3)
     - 0 (router)
     - 153,270 of cells, 34.7% (T2)
   * - Two-row partition, whole sign-off run (section 21.9, T3)
     - rxbf_partition
     - 43e6030 (trial build)
     - sign-off, 29 checks passed, record failed on release 1.2's figures
     - +0.144
     - 0
     - +0.054
     - none
     - 0 (KLayout DRC, extra rules)
     - 62.8% of 918,496 um2 of rows
   * - Two rows, band held to repeaters (section 21.9, T4 and T5)
     - rxbf_top
     - e508522 (trial build)
     - ECO stage
     - +0.093 after the ECO stage (T4), +0.098 before it (T5)
     - 0
     - +0.021 (T4)
     - 1,045 edges (T4), 274 edges (T5)
     - 0 (router)
     - 31.9%
   * - Release 1.3 code, whole runs that recorded the figures
     - both
     - 2a4581e (work build; later commits change documents, the ECO self-test and the record)
     - sign-off, SIGNOFF PASS at both levels (29 and 30 checks passed)
     - partition +0.534, top +0.539
     - 0
     - partition +0.059, top +0.074
     - partition none, top one edge (pending row)
     - 0 (KLayout DRC, extra rules)
     - 62.8% partition, 23.6% top at placement
   * - Release 1.3, whole and release runs (run record "Release 1.3")
     - both
     - c70147c (release build)
     - sign-off: whole runs SIGNOFF PASS at both levels; release runs
       SIGNOFF PASS (partition) and SIGNOFF FAIL on mutants alone (top)
     - partition +0.534, top +0.539, flat +0.533
     - 0
     - partition +0.059, top +0.074, flat +0.059
     - partition none, top one edge (pending row)
     - 0 (KLayout DRC, extra rules in the whole runs)
     - 600,170 partition and 172,630 top of cell area; 119.300 mW at full
       load
   * - Release 1.3 code without the spare step (run record "Release 1.3",
       section 25.8)
     - both
     - 84e3623 (work build, ``SPARE_CLUSTERS=0``)
     - ECO stage, then the sign-off power groups at three workloads
     - partition +0.455, top +0.693 (before the ECO stage)
     - 0
     - partition +0.034, top +0.076
     - partition none, top three edges
     - 0 (router)
     - 120.066 mW at full load, 29.034 mW of it the clock network
   * - ECO 1 on the top's spares, whole run (run record "ECO 1 in metal")
     - top
     - 284f9b7 (work build, base equal to release 1.3)
     - sign-off of ``rxbf_top_eco1.toml``, SIGNOFF PASS (31 checks)
     - +0.539
     - 0
     - +0.074
     - top one edge, as the base (pending row)
     - 0 (KLayout DRC, extra rules)
     - 172,631 of cell area; 0 cells added, removed, moved or resized, 31
       nets rerouted
   * - Release 1.4, whole and release runs (run record "Release 1.4")
     - both and the ECO
     - ef97bf9 (release build)
     - sign-off: whole runs SIGNOFF PASS at both levels and on the ECO;
       release runs SIGNOFF PASS (partition) and SIGNOFF FAIL on mutants
       alone (top and ECO)
     - partition +0.534, top and ECO +0.539, flat +0.533
     - 0
     - partition +0.059, top and ECO +0.074, flat +0.059
     - partition none, top one edge (pending row)
     - 0 (KLayout DRC, extra rules in the whole runs)
     - 119.300 mW at full load, ECO 119.303 mW
   * - Release 1.4 rebuilt on another machine, and the stricter antenna
       rules (run record "Release 1.4 after the release")
     - both and the ECO
     - 3d5ef0c (clean clone); antenna scripts as in b53f541
     - sign-off: whole runs SIGNOFF PASS at both levels and on the ECO;
       ``make antenna-strict`` no item on the partition, the top or the
       ECO
     - partition +0.534, top and ECO +0.539
     - 0
     - partition +0.059, top and ECO +0.074
     - as the release
     - 0; final DEF files equal the release build's
     - as the release
   * - Release 1.4 review findings, the ECO's scan and bench checks
       (run record "Findings of the release 1.4 review")
     - the ECO
     - f6c149a, on a copy of a full build
     - ``make eco1`` remade, own checks of scan and bench with their
       self-tests
     - not timed again
     -
     - not timed again
     - as the release
     - not run; routed DEF equal to the release build's
     - as the release
   * - Release 1.4 review findings, the ECO's start, table, held layers
       and freed ties (run record "Findings of the release 1.4 review")
     - the ECO
     - dcefdc0, on a copy of a full build
     - ``make eco1`` remade; frozen, antenna, electrical and slack checks
     - +0.539
     - 0
     - +0.074
     - as the release
     - routed DEF equal to the release build's
     - as the release
   * - Outline B, runs B1 to B12 (run record "Outline B", section 30.2)
     - both
     - settings before fbfcbc4, in a work tree
     - global routing (B1 through detailed routing)
     - B1 -0.106 routed; B9 +0.314 at global routing
     -
     - B9 +0.082
     - top 33 to 1,502 edges, or stopped (B2 to B4)
     - B1 0
     - top die 5.438 mm2 from B2 on
   * - Outline B, run B13 (run record "Outline B", sections 30.3 and
       30.4)
     - both
     - fbfcbc4, in a work tree
     - sign-off: whole runs SIGNOFF FAIL (partition: record; top: drc,
       slack, levels, record)
     - partition +0.252, top -0.136
     - top -0.256 (2 endpoints)
     - partition +0.058, top +0.086
     - partition none, top 1,483 edges
     - router 0 at both; top 3 Metal5 spacing faults (M5.e)
     - partition 1.0999 mm2, top 5.438 mm2
   * - Release 1.5 (run record "Release 1.5")
     - both and the ECO
     - 21904ca (clean clone)
     - sign-off: whole runs SIGNOFF PASS at both levels and on the ECO;
       release runs PASS (partition) and FAIL on mutants alone (top, ECO)
     - partition +0.534, top and ECO +0.539
     - 0
     - partition +0.059, top and ECO +0.074
     - as release 1.4
     - 0; final DEF files equal release 1.4's
     - as release 1.4
   * - ECO 2 on the top's spares, table and layout (run record "ECO 2 in
       metal", section 32.3)
     - top
     - 2f780ae (work build, start equal to release 1.5's ECO 1)
     - spare layout script, equivalence with the patched RTL
     - flow +0.528 (flat, flow parasitics)
     -
     - flow +0.067
     - as ECO 1
     - router 0
     - 17 spare gates, 80 pin moves, 73 nets rerouted
   * - ECO 2, release run in the clean build (run record "Release 1.6")
     - top
     - 4aa2668 (clean clone; layouts of 2f780ae)
     - sign-off of ``rxbf_top_eco2.toml --release``, SIGNOFF PASS (31 checks)
     - +0.331
     - 0
     - +0.073
     - as ECO 1
     - 0 (KLayout DRC, extra rules)
     - 172,631 of cell area; 0 cells added, removed, moved or resized, 73
       nets rerouted
   * - Release 1.6, whole and release runs (run record "Release 1.6")
     - both and the ECOs
     - 2f780ae (clean clone), figures rows 4aa2668
     - sign-off: whole runs SIGNOFF PASS at both levels and on both ECOs;
       release runs PASS (partition, ECO 2)
     - partition +0.534, top and ECO 1 +0.539, ECO 2 +0.331
     - 0
     - partition +0.059, top and ECO 1 +0.074, ECO 2 +0.073
     - as release 1.5
     - 0; final DEF files of the partition, the top and ECO 1 equal release
       1.5's
     - as release 1.5
   * - ECO 3, first whole run, the first stage on the core synchronizer's
       first stage (run record "ECO 3 in metal", section 34.2)
     - top
     - e63f62d (work build, start equal to release 1.6's ECO 2)
     - sign-off: FAIL on crossings, LVS undecided without the partition's
       whole run; stopped before DRC
     - +0.310
     - 0
     - +0.074
     - as ECO 2
     - router 0
     - 17 spare gates, 3 spare flops, 64 pin moves
   * - ECO 3 on the top's spares, table and layout (run record "ECO 3 in
       metal", section 34.3)
     - top
     - 540c9c5 (work build, start equal to release 1.6's ECO 2)
     - spare layout script, clear timing, equivalence with the patched RTL
     - +0.184
     - 0
     - +0.074
     - as ECO 2
     - router 0
     - 18 spare gates, 2 spare flops, 80 pin moves, 80 nets rerouted
   * - ECO 3, whole run in the work build (run record "ECO 3 in metal",
       section 34.4)
     - top
     - 540c9c5 (work build), figures rows 5258ab1
     - sign-off of ``rxbf_top_eco3.toml``, SIGNOFF PASS (31 checks), after
       the partition's whole run (SIGNOFF PASS, 30 checks)
     - +0.184
     - 0
     - +0.074
     - as ECO 2
     - 0 (KLayout DRC, extra rules)
     - 172,631 of cell area; 0 cells added, removed, moved or resized, 93
       nets rerouted
   * - TopMetal2 mend of the top, and ECO 1 to ECO 3 on it (run record
       "TopMetal2 spacing")
     - top
     - 2206df0 (work build)
     - mend stage, ECO layouts, TopMetal2 check; whole runs of the base
       top and the three ECOs SIGNOFF PASS (32 checks each), after the
       partition's (30 checks)
     - +0.539 base and ECO 1, +0.331 ECO 2, +0.184 ECO 3
     - 0
     - +0.073 to +0.074
     - as release 1.7
     - 0 (KLayout DRC, extra rules); TM2.bR 0 places, against 6
     - 6 VDD lines narrowed, 12 TopVia2 arrays drawn again, 1 tap
       narrowed; TopMetal2 27.41% of the die
   * - CI after the TopMetal2 mend (run record "TopMetal2 spacing",
       section 35.5)
     - both
     - 5fa5faa, then a51453c and 50efa8c
     - clean clone: FAIL on the cell count self-test (case DEF under its
       old name), then 94 passed, 0 failed, 4 listed misses, twice
     -
     -
     -
     -
     -
     -
