.. ======================================================================
.. 11-top-topology.rst
.. Three floorplan topologies of the top
.. ======================================================================

=====================================
11 Floorplan topologies of the top
=====================================

The top misses its 62% utilization because its logic shares a region of
the keep-out's height with the full width of the four partitions. Three
topologies were compared against the outline goals (5.76 mm2 at 1.584:1
to 1.616:1, 1.10 mm2 a partition, channels of 30 um at most, the pin
sides). Topology (a) is the layout of commit ``9fd95f7``. Topology (b)
puts the top logic in an east column under the keep-out and was laid out
through placement and, as a trial, through routing. Topology (c) abuts
the partitions and was worked out only. Utilization is given in two
readings, as in the run record "Outline at 62% utilization": the
floorplan check's placed top cells over the free rows, and the sign-off
command's count of cells and macros over the core. The second reading is
computed here in the sign-off command's way (it reproduces the 86.8% of
the routed top in the run record "Whole sign-off runs") and was not
taken from a run of that command.

11.1 Measured areas
===================

The areas below were measured from the DEFs of the previous routed
layouts (partition 722.40 x 1,534.68 um, top 3,032.64 x 1,908.90 um) and
from the placed layouts of this record.

==================================  =================  ======================================
Item                                Area (um2)         Source
==================================  =================  ======================================
SRAM macro, 416.64 x 118.78 um      49,488             LEF
partition cells, placed / routed    566,949 / 591,326  previous layout
top cells, placed / routed          152,626 / 165,294  previous layout
SRAMs with halos in a partition     163,227            three turned SRAMs, 5 and 10 um halos
partition cells, placed             569,272            (a) at ``9fd95f7``, placement
top cells, placed                   152,542            (a) at ``9fd95f7``, placement
==================================  =================  ======================================

The partition has 137 signal pins, 94 on its north edge and 43 on its
south edge. In the previous placed top each partition's north pins are
94 nets, 51 of them its own and 43 shared with other partitions (the
repair splits some shared nets, so partitions 2 and 3 read 43 and 51).

11.2 Topology (a), as built
===========================

Four partitions of 720.00 x 1,527.12 um stand in a row on the south edge
with channels of 29.76 um, and the top region of 308.70 um runs across
the north under the keep-out. The die is 3,023.04 x 1,901.34 um
(5.748 mm2, 1.590:1). The region has 654,398 um2 of free rows for
152,542 um2 of top cells (23.3%), and the sign-off count is 86.5%. The
region can't be lower than the keep-out, and the partitions fix its
width.

11.3 Topology (b), east column
==============================

11.3.1 Geometry
---------------

The partitions stand at full height from the sample buffer strip to a
routing strip along the north edge, flush with the core's west edge. The
east column holds the keep-out, a routing gap west of it and, below them,
the banks and the top logic. Every partition bus runs east in the strip
and turns south in the gap, because the keep-out is obstructed on every
layer and the partitions on every signal layer.

The strip and the gap were sized from the nets that cross them, counted
from the partition's port map in the RTL and checked against the 94 north
pins of the placed netlist. The scan chains of the partitions run from
port to pin without top logic, so their ports stand over the partitions
and stay out of the strip. The counts are given below.

.. list-table::
   :header-rows: 1

   * - Nets
     - Strip
     - Gap
   * - own nets, 32 a partition (gated clock, reset, ``ld_valid``,
       ``ctl_line_channels``, ``ctl_slot_error``, ``psum_*``,
       ``mbist_done``, ``mbist_fail``)
     - 128
     - 128
   * - shared trunks (load bus, line controls, BIST start, ``test_mode``,
       ``scan_en``)
     - 54
     - 54
   * - cascade input
     - 27
     - 27
   * - ``clk`` from the port at the middle of the north edge
     - 1
     - 1
   * - AXI4-Lite ports over the gap
     -
     - 112
   * - ``rst_n`` and the top's own scan ports
     -
     - 7
   * - total
     - 210
     - 329

The strip runs on Metal3 and Metal5 (0.42 um pitch), of which the router
keeps 50% and 85%, so it carries 3.21 tracks per um and needs 65.4 um.
It is 66.78 um, the next height that keeps the partitions' edges inside a
row. The gap runs on Metal2, Metal4 (0.48 um pitch) and TopMetal1
(2.28 um pitch), of which the router keeps 35%, 85% and 85%, with a sixth
of TopMetal1 under the column's straps. That is 2.81 tracks per um, so
the gap, the band around the keep-out included, is 117.12 um. Neither
size has a margin over the router's capacity.

The partition is then 625.92 x 1,753.92 um (1,284 sites by 462 rows,
1.0978 mm2), which holds the same SRAM columns at 62% of its free rows.
With channels of 24.00 um, the least that keeps the channels' two 10 um
TopMetal2 straps 2 um apart, the die is 3,019.68 x 1,886.22 um
(5.696 mm2, 1.601:1). The column is 389.28 um wide. The banks are turned
upright in two stacks at its foot, pins facing each other, since a bank
lying flat (436.64 um with its halos) would widen the column by 47 um.
Each stack gets a VDD and VSS strap pair over its ``VDD!`` band and one
over its ``VDDARRAY!`` band, because the upright banks' supply pins run
east to west. The settings are in ``flow/topology_b``, which takes the
common hooks, the main top's ``taps.tcl``, ``diodes.tcl`` and
``clock_balance.tcl``, and its own macro, pin and grid scripts.

11.3.2 Runs
-----------

Every run was made at four threads on commit ``9fd95f7``, with the main
settings for (a) and those of ``flow/topology_b`` for (b), each level in
a build folder of its own. The top
took the partition's views from its placement (``make abstract
ABSTRACT_FROM=place``), and its make calls were given ``-o block-views`` (and, for (a),
``PARTITION_VIEWS`` of its own partition),
because the Makefile builds and hashes the views of a hardened block only
in ``build/rxbf_partition``.

The first floorplan stopped in the power grid. A macro grid without
straps joins nothing, so the upright banks' Metal4 pins stayed apart from
the straps, and the grid step reported the bank grid empty and stopped
("Layout log excerpts", section 2, under the tools).

The bank pins are now drawn again as wires of their nets, which the
second build of the grid joins to the TopMetal1 straps. A band of
``VDD!`` first taken over its shapes that run across the whole bank put
two strap pairs on top of each other (1,396 shorts), and the
pairs now take the band of the short shapes only.

The first placement had no rows in the strip and missed setup on the
cascade input, which crosses the die from the west edge to the column:

.. code-block:: text

   u_cascade.input_sum[3]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    6.09    6.82   -0.73 (VIOLATED)

Its buffers could stand only in the channels. With rows in the strip,
held to buffers by a soft blockage as in the channels, the miss fell to
-0.280 ns, and the setup repair after detailed placement that the
partition already runs (``flow/common/place_repair.tcl``) closed it. The
TopMetal1 straps of the partition columns stop at the partitions, so the
strip's rails are joined only at the channels and no via stack lies in
its tracks. The gap has no rows.

Note that the floorplan check reported 36.3% for the placement without
strip rows, because it takes the core from the outline of the rows, and
the rowless strip at the north edge fell out of it. With rows in the
strip, the check and the arithmetic of section 11.3.1 agree (24.8%
against 25.3%).

11.3.3 Results at placement
---------------------------

The check and the timing of the placed top of (b) read:

.. code-block:: text

   FAIL utilization: 24.8% of 613,972 um2 for 152,491 um2 of cells (target 62 +- 3)
   FAIL macros: u_memory_banks.memory\[0\].u_sram.memory pins face south: R90 faces east
   PASS keep-out: empty: 0 objects in the 300 um square
   PASS pins: edges: 377 ports checked by edge
   PASS pins: samples in channel order: 168 bits from x = 162 to 2467
   PASS pins: clk near the middle: x = 1510, middle 1510
   corner slow  setup wns   0.508 tns     0.000  hold wns  -0.393 tns   -17.346
   corner fast  setup wns   2.099 tns     0.000  hold wns  -0.170 tns    -7.753

The check has five misses: the utilization and the four banks, whose
pins face the column's spine and not south, as the check asks of the main
floorplan. Every other item passes, the scan chains, layers, keep-out and
every pin side included. The partition of (b) passes its own check with
no miss (62.5% of 913,089 um2). The hold misses come before the clock
tree, at the SRAM inputs, as in (a).

11.3.4 Routing trial
--------------------

Both tops were also taken through the clock tree and routing, with the
partitions' placement views, to see whether the strip and the gap route.
Detailed routing left no violation in either. Global routing of (b)
ended far over the router's reduced capacity, at the east end of the
strip where the buses turn into the gap. Top (a) had 11 edges over by
12 tracks, and top (b) 770 edges over by 1,675 tracks, all with free
tracks left, its tightest gcell at (2592.0, 1814.4) um at 105% of what
detailed routing can fill ("Layout log excerpts", section 3, under the tools).

Most of the overflow is on Metal2 (1,464 tracks), in the gap. The AXI
port buffers were placed at the east end of the strip, the rows nearest
their pins, so the AXI nets pass the corner twice. Two trials were made
with a global route of the placed layout alone, which gave 1,687 tracks
over. Keeping the buffers out of the last 300 um of the strip raised it
to 2,147 tracks, and a region adjustment of the router lowered the gap's
capacity instead of raising it (2,480 tracks), so neither was kept. The routed top of (b) also missed setup on
``smp_valid``, which now runs from the middle channel to a sequencer
1.2 mm east:

.. code-block:: text

   (a) corner slow  setup wns   0.324 tns     0.000  hold wns   0.241 tns     0.000
   (b) corner slow  setup wns  -0.544 tns    -0.895  hold wns   0.236 tns     0.000
   (b) u_partition0/smp_valid (rxbf_partition)    6.72    7.27   -0.54 (VIOLATED)

Sized with a margin of 20% under the router's capacity, the strip would
be 81.90 um and the gap 146.88 um. The die would then be
3,041.76 x 1,901.34 um (5.783 mm2, over the 5.76 mm2 goal), and the top
would fill 21.7% of its rows.

11.4 Topology (c), abutted partitions
=====================================

The partitions abut, with feedthrough ports on their east and west edges,
and the top stands alone in the east column. No strip is needed, and the
buses enter the column through partition 3's east edge below the
keep-out. The AXI4-Lite, reset and top scan ports (121) still come down
beside the keep-out, and at one Metal4 track apiece they need a gap of
60.48 um. With a partition of 628.32 x 1,746.36 um (1.0973 mm2, 62.4%),
the die is 2,900.64 x 1,811.88 um (5.256 mm2, 1.601:1). The top cells of
(b) would fill 50.6% of the free rows, and the sign-off count would be
94.6%. These figures are arithmetic only and were not built.

The RTL would change as follows. The partition gains feedthrough ports
for the shared load bus and line controls (54), for the own nets of the
partitions to its west (11 each without the partial sums), for the
partial sums and for the cascade input (27). The partial sums would best
become a chain, in which each partition adds its own sum to the one from
the west, so that 21 wires pass each edge instead of 21 for each
partition to the west. The partition also needs a position input, tied
in the top, wherever its behaviour depends on its place in the chain.

The clock path would change as well. The root gates could no longer
stand in the top beside the partitions, since the gated clocks of
partitions 0 to 2 would have to cross other partitions. Each root gate
would move into its partition, which then takes the ungated ``clk`` and
a root enable. The ungated clock would reach the partitions either along
the north ring margin, which has no rows for clock buffers, or as a
feedthrough clock through the partitions, whose insertion delay grows
with every partition crossed and must be matched for the top's paths to
each partition.

The slot timing holds only if the feedthroughs are not registered. Then
every partition still takes the line controls and the load bus in the
same cycle, but the outside two thirds of the period (4.444 ns) must
cover up to 2 mm of feedthrough instead of the 1.2 mm that the budget now
allows, and the feedthrough arcs need budgets of their own in each
partition's constraints and views. A register in each feedthrough would
shift every partition's slot schedule by its distance from the column,
while the samples still arrive at every partition in the same cycle from
the south edge, so the sample writes and the line start would no longer
line up. A registered partial-sum chain adds one cycle a partition, which
the top's sum must then align. The cascade input, which passes all four
partitions, has one cycle of headroom (3 of 4).

11.5 Comparison
===============

The figures of the three topologies are given below. Those of (a) and (b)
are from the placed layouts of section 11.3.2, and those of (c) are
arithmetic.

==============================  ====================  ====================  ====================
Figure                          (a) as built          (b) east column       (c) abutted
==============================  ====================  ====================  ====================
die (um)                        3,023.04 x 1,901.34   3,019.68 x 1,886.22   2,900.64 x 1,811.88
die area (mm2), ratio           5.748, 1.590          5.696, 1.601          5.256, 1.601
partition (um)                  720.00 x 1,527.12     625.92 x 1,753.92     628.32 x 1,746.36
partition area, utilization     1.0995 mm2, 62.1%     1.0978 mm2, 62.5%     1.0973 mm2, 62.4%
channels (um)                   29.76                 24.00                 0 (abutted)
top utilization, check          23.3%                 24.8%                 50.6% (estimate)
sign-off count                  86.5%                 87.2%                 94.6% (estimate)
overflow, target density        0.098 at 0.68         0.100 at 0.68         not built
setup, slow (ns)                +0.690                +0.508                not built
hold, fast, before tree (ns)    -0.184                -0.170                not built
pin sides, keep-out             pass, empty           pass, empty           not built
bank orientation (check)        pass                  4 misses              not built
global route trial, edges       11                    770                   not built
routed setup trial (ns)         +0.324                -0.544                not built
==============================  ====================  ====================  ====================

11.6 Recommendation
===================

Topology (a) stays. At placement (b) is ahead by 1.5 points of top
utilization and 0.052 mm2 of die, and it holds the die, ratio, partition,
channel, pin and keep-out goals. It misses the bank orientation of the
floorplan check, which is one of the targets that CI holds the placed
design to. Its strip and gap have no margin over the router's capacity,
and its trial route shows 770 edges over it and a setup miss of
0.544 ns. With a 20% margin, (b) is larger than (a), over the area goal
and lower in utilization. Neither (a) nor (b) comes near 62%. Only (c)
does, and it needs RTL changes to the partition, the clock path and the
partial sums, and such a change of the architecture needs a design
review of its own.

Were (b) taken all the same, the main flow would change as follows.

* ``flow/rxbf_partition/config.mk`` would take the die and core of
  ``flow/topology_b/rxbf_partition/config.mk``.
* ``flow/rxbf_top/config.mk`` would take the die and core of the variant,
  and the setup repair after detailed placement.
* ``flow/rxbf_top/macros.tcl``, ``pins.tcl`` and ``pdn.tcl`` would be
  replaced by those of the variant, and the variant's ``floorplan.tcl``
  would join the main one.
* The floorplan check would ask the banks to face the column's spine, and
  the floorplan and power grid sections of the specification would be
  rewritten.
* The gap would be widened until global routing fits the router's
  capacity, and ``smp_valid`` would need its own buffering to the far
  partitions.

11.7 Not run or unchecked
=========================

The static IR drop of the grid of (b) was not analysed, and no sign-off
run (early or whole) was made on either variant. The routing trials used
the partitions' placement views, without their clock trees, and their
setup figures are flow estimates. Topology (c) was not built.
