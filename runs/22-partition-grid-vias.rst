.. ======================================================================
.. 22-partition-grid-vias.rst
.. Cut counts of the partition's rail stacks, and routed timing
.. ======================================================================

=======================
22 Partition grid vias
=======================

22.1 Cause
==========

The partition's own static drop at full load rose from 0.404 mV on VDD and
0.621 mV on VSS in the whole run of release 1.1 to 2.12 and 2.00 mV in that
of release 1.2, while its power fell from 38.8 to 29.3 mW. At 1.25 times
full load, as ``make ir-drop`` counts it from the copies' runs, the VDD
figure went from 0.510 to 2.650 mV. The one change to the grid between the
two builds is the join of the rails to the TopMetal1 straps, which commit
``22295b5`` limited to two cuts a layer to clear six global-route edges
under the straps.

No stack went missing. The rail stacks were counted per via layer in the
final DEF of each build (``7_eco.def``), and both releases hold 1,674 VDD
and 1,650 VSS stacks on every layer from Via2 to TopVia1, as the grid step
made them. Via1 lacks one via on each net in every build, at a crossing
just north of channel 1's SRAM (x = 23.7 um, y = 854.28 um on VDD and
x = 61.5 um, y = 850.50 um on VSS), which is the whole Via1 of that stack in
the releases and one of its three cuts in the split build. What changed is
the cuts in each stack. At the sign-off run's values of 20 ohm a cut for
Via1 to Via4 and 4 ohm for TopVia1, a stack rose from 6.4 to 42.0 ohm.

The mean stack current in release 1.2 is 13.5 uA, but the drop is set by
the worst rail, not the mean. The solver's current file gives 47 to 50 uA
to each stack on the rail at y = 680.4 um, which feeds rows of channel 0's
field registers from x = 134 um (the SRAM column's edge) to the east edge,
and 50.2 uA through 42 ohm is 2.11 mV, nearly all of the worst drop. The
release 1.2 run puts the worst drop of each net on this rail pair:

.. code-block:: text

   drop/VDD 0.17642 % (at most 0.8), 2.12 mV at channels[0].unit.fields_a[0]$_DFF_PN0_ (274.987, 680.891)
   drop/VSS 0.16658 % (at most 0.8), 2 mV at channels[1].unit.fields_m[1]$_DFF_PN0_ (420.903, 683.877)

The IR picture of the release (``doc/images/rxbf_top_ir.png``, from
``make ir-drop``) maps the top's own run, with the partitions drawn as empty
outlines, so the partition's drop was located from the voltage file of its
sign-off run. Every cell within 80% of the worst VDD drop lies on that one
rail pair, between x = 135 and 601 um and y = 680 and 688 um.

The grid step printed no warning in any build. Its log holds only the
lines that name the core grid and the three SRAM grids ("Layout log
excerpts", section 6, under the tools).

22.2 Via counts
===============

The table gives the rail stacks and their cuts per via layer on VDD, from
the final DEF of each build. VSS has 1,650 stacks with the same cuts a
stack. The SRAM stacks (216 on VDD and 108 on VSS, 72 Via4 cuts and 12
TopVia1 cuts each) are the same in all three.

=========  ===============  ===============  ===============  ==============
Layer      Release 1.1      Release 1.2      Split cuts       Cuts a stack
=========  ===============  ===============  ===============  ==============
Via1       1,673 / 23,422   1,673 / 3,346    1,674 / 5,021    14, 2, 3
Via2       1,674 / 23,436   1,674 / 3,348    1,674 / 5,022    14, 2, 3
Via3       1,674 / 23,436   1,674 / 3,348    1,674 / 23,436   14, 2, 14
Via4       1,674 / 23,436   1,674 / 3,348    1,674 / 23,436   14, 2, 14
TopVia1    1,674 / 10,044   1,674 / 3,348    1,674 / 10,044   6, 2, 6
stack      6.4 ohm          42.0 ohm         16.9 ohm
=========  ===============  ===============  ===============  ==============

Each entry is stacks and cuts. In the split build each Via1 and Via2 cut
is a via of its own, so its DEF lists 5,021 and 5,022 of them.

22.3 Fix
========

The stacks crowd Metal2. The grid rebuilt with full-width stacks on the
clock-tree database of release 1.2 left one edge over capacity on Metal2
before repair, and both failed trials below ran over on Metal2 alone. The
global router's resource per layer shows what the full-width stacks took: against
the two-cut build they removed 13,040 of 87,284 Metal2 units and 31,228 of
212,868 Metal4 units, and left Metal3 and Metal5 nearly as they were.
Metal4 is 35 to 41% used and Metal2 is the layer whose edges ran over, so
only the vias that land on Metal2 (Via1 and Via2) need to stay narrow.

The grid was rebuilt on the clock-tree database of release 1.2 with each
candidate join and routed globally without repair, which gives each
layer's resource in about a minute. Three of them were then built through
the ECO stage. The table gives the trials.

===================================================  ==============  =============  ==============================
Join of the rails to the straps                      Metal2 units    Stack (ohm)    Global route after repair
===================================================  ==============  =============  ==============================
full width (release 1.1)                             74,244          6.4            six edges before ``22295b5``
two cuts a layer (release 1.2)                       87,284          42.0           none
Metal2 at its minimum width                          87,284          43.5           not built
Via1 and Via2 split at 0.96 um, on the tracks        81,204          10.2           two edges over capacity
Via1 and Via2 split at 1.44 um, on the tracks        79,446          13.5           two edges over capacity
Via1 and Via2 split at 1.92 um, on the tracks        85,562          16.9           none
===================================================  ==============  =============  ==============================

The kept join, in ``flow/rxbf_partition/pdn.tcl``, splits Via1 and Via2
into three single cuts on every fourth Metal2 track and lets Via3, Via4
and TopVia1 fill the strap's width. The grid step adds a Metal2 fill of
0.20 by 0.72 um at each single cut, which meets the layer's minimum
area. Splitting at 2.88 um gave two cuts for the same Metal2 resource, and
at 2.40 um two cuts with less Metal2 left. The two failed trials left edges of one
track under straps at x = 515, 629 and 666 um, so the margin on Metal2 is
a few units per strap column.

22.4 Figures
============

The kept join was built from commit ``3aac89a`` in this branch's build
folder at four threads (``make eco LEVEL=rxbf_partition``, 1 min 37 s
after synthesis) and checked with ``scripts/check_overflow.sh
rxbf_partition`` and two sign-off runs of the partition alone:

.. code-block:: text

   signoff run signoff/rxbf_partition.toml --only grid,ir --out build/so-ir
   signoff run signoff/rxbf_partition.toml --only routing,drc,lvs,slack,electrical -j 4 --out build/so-layout

The IR run gives these items:

.. code-block:: text

   drop/VDD pass 0.068667 % (at most 0.8), 0.824 mV at channels[0].unit.fields_f2[0]$_DFF_PN0_ (348.532, 679.908)
   drop/VSS pass 0.070417 % (at most 0.8), 0.845 mV at clkbuf_leaf_0__00137_ (355.165, 683.967)

The worst drop is on the same rail as before, and the worst stack there
carries 48.1 uA. The figures of the three builds are compared below, each
from the partition's own run. The drop at 1.25 times full load is that
run's drop times 1.25.

========================================  ===========  ===========  ===========
Figure                                    Release 1.1  Release 1.2  Split cuts
========================================  ===========  ===========  ===========
power of the own run (mW)                 38.8         29.3         30.0
drop at full load, VDD / VSS (mV)         0.404 /      2.120 /      0.824 /
                                          0.621        2.000        0.845
drop at 1.25 times full load, VDD (mV)    0.505        2.650        1.030
worst stack current, VDD (uA)             55.5         50.2         48.1
Metal2 resource at global route           74,244       87,284       85,562
global-route edges over capacity          none         none         none
setup, sign-off slack check (ns)          +0.589       +0.347       +0.276
hold, sign-off slack check (ns)           +0.046       +0.064       +0.063
router and KLayout DRC                    0, 0         0, 0         0, 0
LVS                                       pass         pass         pass
========================================  ===========  ===========  ===========

The drop falls to 39% of release 1.2's, and stays about twice release
1.1's, because Via1 and Via2 still carry 13.3 of the 16.9 ohm of a stack.
Setup fell by 0.071 ns, and its cause was not traced. The worst path again
ends at a register of the generator's terms (``control.update_pick_q[1]``
to ``channels[1].unit.generator.terms[1].q_next[31]``). Before the ECO
stage, which found nothing to fix, setup was +0.180 ns against +0.277 ns
in release 1.2, and hold +0.048 ns against +0.054 ns. The flow reports
743,832 um2 of design area with the macros, against 739,757 um2. The
DRC run of this branch ran the kit's 862 rules, its extra rules among
them.

22.5 Route check timing
=======================

The route check (``scripts/check_route.sh``, called by CI on each level
after ``make eco``) timed the routed database through ``make timing
TIMING_FROM=route`` with placement estimates of the wires. In CI of commit
``2027c96`` it failed the top at -0.376 ns, while the ECO stage's
extraction of the same routing gave +0.454 ns. The timing target now
extracts a routed stage (route, final or ECO) with the kit's rules, scales
the capacitance by 1.12 and 0.88 for the slow and fast corners as the ECO
stage does, and prints that it did. The check fails when that line is
missing, and still fails on any negative slack. The CI self-test of the
check covers a router violation, a negative slack, timing without
extraction and a clean pass, and it was run alone with the expected result
in each case.

Both forms were run on the top's routed database of the release 1.2 build
and on this branch's top, which was built after the partition in the same
folder (``make eco LEVEL=rxbf_top``, 1 min 27 s):

=====================================  ==================  ==================
Top, slow corner setup (ns)            Placement estimate  Extracted
=====================================  ==================  ==================
release 1.2 (``2027c96``)              -0.376              +0.454
this branch (``3aac89a``)              +0.591              +0.617
=====================================  ==================  ==================

On the release 1.2 layout the extracted timing puts ``smp_valid`` to
partition 2's pin at +0.45 ns and partition 3's at +0.48 ns, where the
estimate gave -0.26 and -0.38 ns. On this branch's top the worst path is a
cascade head word at +0.617 ns, the ECO stage's own figure, and hold is
+0.082 ns at the fast corner. The partition's route check gives +0.180 ns
and +0.048 ns, also the ECO stage's figures. The pending row
``route_rxbf_top`` was removed.

22.6 Not checked
================

Of the partition's sign-off checks only grid, ir, routing, drc, lvs, slack
and electrical were run on the new layout, and of CI's layout checks the
floorplan check passed (0 misses) and the early check was not run. The
copies' full-load runs and ``make ir-drop`` were not repeated, so the
summed drop of both levels and its picture still stand at release 1.2's
figures, and the top's own grid was not changed. The top's whole run was
not made on the new partition views. The top's global route after repair
left three gcell edges of one track (at x = 1,130, 1,138 and 1,850 um
below the banks), which stay under the pending row ``overflow_rxbf_top``.
The Metal2 margin of section 22.3 was seen on one placement only.
