.. ======================================================================
.. 21-outline-arrangements.rst
.. Arrangements of the partitions for the top's utilization
.. ======================================================================

===================================================
21 Arrangements of the outline at 62% utilization
===================================================

In release 1.2 (commit ``2027c96``) the four partitions of
720.00 x 1,527.12 um stand in a row along the south edge with channels of
29.76 um, and the top region of 308.70 um runs across the north under the
keep-out. The die is 3,023.04 x 1,901.34 um (5.748 mm2, 1.590:1), and the
top's 155,167 um2 of placed cells fill 23.7% of its 654,398 um2 of rows.
This record compares arrangements that would bring the top to 62% by the
floorplan check (within 3 points) in a die of at most 5.50 mm2 at 1.584:1
to 1.616:1, with the partition at 62%, plain channels without rows of at
most 30 um and one partition placed four times, mirrored but not turned.
Partition k serves channels 3k to 3k + 2 (``CHANNELS`` = 3), and any copy
may take any site.

The figures of section 21.1 were read from the release 1.2 build, and the
figures of sections 21.2 to 21.8 are arithmetic on them. The trial layouts
that followed, and the decision, are in sections 21.9 and 21.10.

21.1 Figures of release 1.2
===========================

The figures below were read from the DEFs, the global-route log and the
final timing report of the release 1.2 build with a short script outside
the project.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - top cells, placed and routed
     - 155,167 and 167,542 um2
     - placed and final DEF of the top
   * - buffers of the top's placement repair
     - 16,727 um2 (timing 10,603, slew 2,426, ports 2,700, fanout 998)
     - placed DEF of the top
   * - partition cells, placed and routed
     - 573,213 and 591,291 um2
     - placed and final DEF of the partition
   * - partition signal wiring on TopMetal1
     - 9,425 um on 42 nets, 3,324 um of it on 13 clock nets
     - final DEF of the partition
   * - partition global route, TopMetal1 and Metal4 demand
     - 1,461 of 16,669 (8.8%) and 73,971 of 212,868 (34.8%)
     - global-route log of the partition
   * - partition's north 30 um, Metal5 and Metal3
     - 5,457 um on 59 nets (10.8% of the track length), 7,426 um (14.6%)
     - final DEF of the partition
   * - partition's north 46 um, Metal5 and Metal3
     - 6,983 um on 85 nets (9.0%), 11,872 um (15.3%)
     - final DEF of the partition
   * - ``smp_valid``, port to the pin of ``u_partition2``
     - 1.22 ns, slack +0.62 ns (slow corner, flow estimate)
     - final timing report of the top

The partition's TopMetal1 wiring is 0.6% of its 1,574,854 um of signal
wire. On Metal4 instead it would raise that layer's demand from 34.8% to
35.4%, so the partition gives up little when the top takes its TopMetal1.

21.2 Method of the counts
=========================

21.2.1 Areas
------------

The floorplan check takes the core less the banks with their halos
(436.64 x 138.78 um each inside the core, 242,389 um2 for four), the
bounding box of the partitions and the keep-out (74,709 um2 of the core).
At 62% the top's cells need 250,269 um2 of rows, and 59% and 65% allow
262,995 and 238,719 um2. The partition keeps its margins of 4.80 and
3.78 um and its three turned SRAMs (163,227 um2 with halos), so 62% of its
573,213 um2 needs 924,537 um2 of free rows. The ring margins of 26.88 and
26.46 um and the sample buffer strip of 12.60 um stay as they are.

Long routes through a channel without rows get drivers at their ends
only. The estimate adds up to 7,150 um2 of such drivers: buf_8 for buf_1
on the 84 sample wires of the north row (1,372 um2), buf_16 on the 78 nets
that the column sends west along the channel (3,538 um2), buf_8 on 39 AXI
outputs (920 um2), two buf_4 on each cascade input wire (784 um2), the
``smp_valid`` tree (236 um2) and the clock roots (300 um2). Release 1.2's
repair buffers are not taken back from this, so it is an upper estimate.

21.2.2 Nets
-----------

The nets are counted from the partition's port map in the RTL (137 pins,
94 on the control edge and 43 on the sample edge) and the top's ports.
They are grouped as follows.

.. list-table::
   :header-rows: 1

   * - Group
     - Nets
   * - own nets of a partition (gated clock, reset, ``ld_valid``,
       ``ctl_line_channels``, ``ctl_slot_error``, ``psum_*``,
       ``mbist_done``, ``mbist_fail``)
     - 32 a partition
   * - shared trunks (load bus 39, line controls 12, ``mbist_start``,
       ``test_mode``, ``scan_en``)
     - 54
   * - partition scan chains, port to pin
     - 8 a partition
   * - samples (``smp_data`` and ``smp_valid``)
     - 43 a partition
   * - cascade input, cascade output
     - 27, 27
   * - AXI4-Lite signals, and ``s_axi_aclk``, ``s_axi_aresetn``
     - 110 and 2
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en`` and the top's three
       chains at their ports
     - 10

21.2.3 Tracks
-------------

Capacity is counted per micron as the router keeps it, from the track
grid of ``flow/common/tracks.tcl`` and the reductions of
``flow/common/fastroute.tcl``.

==========================  ======================================  ==============
Wires                       Layers kept                             Tracks per um
==========================  ======================================  ==============
north-south                 Metal2 35%, Metal4 85%, TopMetal1 85%   2.873
east-west                   Metal3 50%, Metal5 85%                  3.214
east-west over a partition  Metal5 85%                              2.024
==========================  ======================================  ==============

TopMetal1 has tracks on 2.28 um, but its wires need 1.64 um of width and
1.64 um of spacing, so two neighbouring tracks can't both carry one.
Between two partition straps (6.0 um wide, 37.8 um apart) the top's grid
has 11 or 12 tracks clear of the straps, of which the router counts about
10 and 6 can be used. The corridors over the partitions are counted at 6
a strap gap. The gap of topology (b) in the run record "Floorplan
topologies of the top" counted TopMetal1 at the router's figure.

21.2.4 Delays
-------------

Delays are estimated from the slow-corner Liberty tables of the kit's
buffers and the Elmore delay of the wire, with 5% derate. Metal5 is taken
at 0.684 ohm/um (the flow's layer resistance) and TopMetal1 at
0.0128 ohm/um (0.021 ohm a square at 1.64 um). Both are taken at 0.20 fF/um
in a bus, an assumption about twice the LEF's figure without neighbours.
A sample route has the outside two thirds of the period (4.444 ns) less the
2.7 ns before the port and 0.2 ns of uncertainty, which leaves 1.54 ns for
the port buffer and the wire.

21.3 Arrangement (a), two rows of two and an east column
========================================================

21.3.1 Geometry
---------------

The four partitions form a block of two rows of two, flush with the
core's west and north edges above the sample strip. A horizontal channel
parts the rows and a vertical channel the pairs. The east column holds
the keep-out at its north end, the four banks upright and all the top's
logic. Channels 0 and 1 of the partition stand in a stack of 846.72 um on
its west edge, which fits its core of 861.84 or 869.40 um, and channel 2
stands on the east edge.

The banks decide the column's width (section 21.3.4), so two widths are
worked out. Their outlines are given below.

===================================  ===========================  ===========================
Item                                 62% point                    bank column
===================================  ===========================  ===========================
die (um)                             2,926.08 x 1,833.30          2,952.00 x 1,848.42
die area (mm2), ratio                5.364, 1.596:1               5.457, 1.597:1
partition (um)                       1,272.00 x 869.40            1,260.96 x 876.96
partition sites x rows, area         2,650 x 230, 1.1059 mm2      2,627 x 232, 1.1058 mm2
partition free rows, utilization     924,760 um2, 62.0%           924,705 um2, 62.0%
horizontal, vertical channel (um)    28.98, 23.04                 28.98, 24.96
east column (um)                     305.28                       351.36
gap beside the keep-out (um)         32.16                        78.24
pin channel between the banks (um)   27.72                        73.80
Metal5 band on each control edge     47.0                         31.0
top rows (um2)                       258,762                      345,861
top utilization, 155,167 um2         60.0%                        44.9%
with the new drivers                 62.7% (7,150 um2)            46.7% (6,230 um2)
===================================  ===========================  ===========================

The horizontal channel is 28.98 um so that the core is a whole number of
rows (471 and 475). The vertical channel carries only the partition scan
nets. Its width makes the partition's width plus the channel a multiple
of 9.12 um. The east pair then stands on the same phase of the top's
TopMetal1 grid as the west pair, and one set of master pin positions lies
on corridor tracks in both. Each micron of column adds about 1,780 um2 of
rows, which is 0.4 points near 60%.

21.3.2 Pin plan
---------------

Partition 0 takes the south-west site, 1 the north-west, 2 the south-east
and 3 the north-east, and the north row is mirrored about the x axis
(MX). Every control edge then faces the horizontal channel, and the
north copies' sample edges lie along the die's north side. The two copies
of a pair have their sample pins at the same x, since MX keeps x, and
channel order needs the north copy's ports east of the south copy's. The
master's sample pins therefore lie in the west part of its south edge
only, and the north copy's wires jog west in the strip. The pins are
placed as follows.

.. list-table::
   :header-rows: 1

   * - Pins
     - Place
     - Route
   * - channels 0 to 2, 6 to 8
     - south edge, below the pins of partitions 0 and 2
     - Metal4 through the strip
   * - channels 3 to 5, 9 to 11
     - south edge, below the east part of partitions 0 and 2
     - west on Metal5 in the strip and margin (0.5 to 0.7 mm), then
       TopMetal1 over the south copy, the channel and the north copy
   * - ``smp_valid``
     - south edge below the vertical channel
     - buffered tree in the strip, TopMetal1 to the north copies
   * - ``cas_in_*``
     - west edge in the south-west corner, y 5 to 38 um
     - east along the strip, input register at its west end and the
       pipeline register near the middle
   * - ``cas_out_*``
     - east edge at the height of the horizontal channel
     - from the column, below the keep-out
   * - AXI4-Lite, ``s_axi_aclk``, ``s_axi_aresetn``, ``clk``, ``rst_n``,
       test controls, top chains
     - north edge in the gap beside the keep-out
     - down the gap into the column (at the 62% point the 56 read and
       response nets come over partition 3 instead)
   * - ``scan_in`` and ``scan_out`` 0 to 15
     - north edge above the vertical channel
     - down the vertical channel and along the horizontal one
   * - master sample pins (43)
     - Metal4 on the south edge from about 134 um, 6 in each of 8 strap
       gaps, each on a corridor track
     - the partition keeps its own Metal5 off a small window over each
       pin, for the top's via stack
   * - master control pins (94)
     - north edge as now
     - the partition keeps its own Metal5 out of a band along the edge

21.3.3 Routing counts
---------------------

The nets across each cut are given below against the router's tracks.
A trunk takes one wire along the channel, because the copies above and
below it have their pins at the same x.

.. list-table::
   :header-rows: 1

   * - Cut
     - Nets
     - Tracks, 62% point
     - Tracks, bank column
   * - horizontal channel and its two bands, at the column
     - own 128, trunks 54, AXI 56 at the 62% point only
     - 238 of 93.2 + 2 x 95.1 = 283.4 (84%)
     - 182 of 93.2 + 2 x 62.7 = 218.6 (83%)
   * - horizontal channel, west of the crossing
     - own 64, trunks 54, scan 16
     - 134 of 283.4 (47%)
     - 134 of 218.6 (61%)
   * - vertical channel
     - scan 32
     - 32 of 66.2 (48%)
     - 32 of 71.7 (45%)
   * - gap beside the keep-out (column entry from the north)
     - clocks, resets and test 12, AXI 54 or 110
     - 66 of 83.8 (79%)
     - 122 of 216.2 (56%)
   * - column's west edge at the channel (entry from the west)
     - as the first row
     - 238 of about 395 (60%)
     - 182 of about 293 (62%)
   * - south strip and ring margin, 39.06 um
     - jogs 42, cascade input 27, ``smp_valid``
     - 70 of 125.6 (56%)
     - 70 of 125.6 (56%)
   * - TopMetal1 over a south copy (13 gaps of its west part)
     - the north copy's samples 43
     - 43 of 78 (55%)
     - 43 of 78 (55%)
   * - TopMetal1 over partition 3 (16 gaps of its east part)
     - AXI read and response 56
     - 56 of 96 (58%)
     - none
   * - exit of the pin channel between two banks
     - about 240 (section 21.3.4)
     - 144 (167%)
     - 276 (87%)

The channel of 28.98 um alone holds 93 tracks and can't carry the 182
nets that must reach the column. Both partitions beside it therefore give
up a band of Metal5 along their control edges (47 or 31 um), and each
routes what it now has there on Metal3 instead. Release 1.2's partition
has 5,457 um of Metal5 on 59 nets in its north 30 um and 6,983 um on 85
nets in its north 46 um, on an edge of 720 um, where its Metal3 fills 15%
of the track length. The edge of (a) is 1.75 times as long.

The partition also gives up TopMetal1 (9,425 um in release 1.2) through a
routing blockage over its outline outside the straps, and its settings
still name TopMetal1, which keeps the layer check as it is. Its abstract
must then show the straps and the band as they are, where the present
abstract obstructs every layer over the whole outline.

21.3.4 Banks
------------

The banks stand upright in two stacks of two at the column's foot, the
west stack's pins facing east and the east stack's west, each with a
halo of 10 um. The stacks take 277.56 um, and the pin channel is the rest
of the column. Through each end of the channel pass the bank module's
shared inputs (host 76, sequencer 18, BIST 76, controls 3) and the two
banks' read words (64), about 240 nets, as counted from the module's
ports. At 305.28 um the channel holds
79.6 tracks, and TopMetal1 over the two banks about 64 more between the
column's straps, 144 in all. At 351.36 um it holds 212.0 + 64 = 276.
Either channel takes the 128 read registers at the pins (8,100 um2); the
hold delay cells (about 4,900 um2 a bank) stand above the stacks. The
top's cells then fill about 72% of the column's rows at the 62% point and
53% in the bank column.

21.3.5 Timing, clock and sums
-----------------------------

The estimated delays of the long routes are listed below.

.. list-table::
   :header-rows: 1

   * - Route
     - Length and layer
     - Estimate
     - Budget
   * - port to a north copy's sample pin, buf_8 at the port
     - up to 0.7 mm Metal5, 1.77 mm TopMetal1
     - 0.8 ns
     - 1.54 ns
   * - port to a south copy's sample pin
     - 40 um Metal4
     - 0.3 ns
     - 1.54 ns
   * - partition 0's ``psum_*`` to the column, buf_16 in the partition
     - 2.6 mm Metal5 in the band
     - 0.8 ns
     - 4.44 ns less the clock to output and 0.2 ns
   * - trunk from the column to partition 0, buf_16
     - 2.6 mm Metal5 in the band
     - 0.8 ns
     - 4.44 ns less the clock to output and 0.2 ns
   * - gated clock to partition 0 and to partition 2, buf_16
     - 1.94 and 0.64 mm Metal5 at double width
     - 0.40 and 0.19 ns
     - matched by delay in the column

The sums converge at the channel's east end in the column, at mid-height
beside ``cas_out_*``. No net of the channel can have a repeater over its
1.9 to 2.6 mm, so the partition's outputs need drivers for about 0.5 pF,
and the output load of its constraints (0.020 pF) would rise to match.
The outside share of the specification's port budget, which covers up
to 1.2 mm of wire (section 12), then covers 2.6 mm at an estimated
0.8 ns. The cascade keeps its three registers, two of them in the strip's
rows.

``clk`` moves to the gap beside ``s_axi_aclk``. At the middle of the north
edge it would stand above the vertical channel and reach its first buffer
only after about 2.2 mm of channel, with about 1.4 ns of delay and
1.5 ns of slew from the port's driver. The root gates and release
registers stand at the channel's east end in the column.

21.3.6 North row unmirrored
---------------------------

With the north row in R0 its control edges lie along the die's north
side. Their own nets and the trunks' branches can't go round the
keep-out, since the gap is needed for the AXI port, so they come down over
the north copies on TopMetal1 (94 wires over each, 47% of its 198
corridor places) into the channel. The channel then carries the same 182
nets, but only the south copies' bands face it (155.9 tracks, 117%). The
master would need a second band along its sample edge or one of 62 um.
The north samples are shorter (0.92 mm of TopMetal1, about 0.6 ns), and
the north row's control nets grow by 0.88 mm. Outline and utilization are
those of (a), and the variant gains nothing over the mirrored row.

21.4 Arrangement (b), a band of top rows between the rows
=========================================================

The horizontal channel becomes a band of top rows that carries the
partitions' buses with repeaters, the root gates beside each clock pin and
the cascade path from the west edge, as the top region does now. The east
column stays for the keep-out, the banks and the AXI port, and ``clk``
can come down over a north copy on TopMetal1 from the middle of the north
edge. The band carries 209 nets (own 128, trunks 54, cascade 27), which
need 78.12 um (251 tracks, 83% use). With the bank column of 351.36 um
and the shortest partition that holds the SRAM stack (1,288.80 x
858.06 um, 62.0%), the die is 2,982.72 x 1,859.76 um (5.547 mm2,
1.604:1), over the area goal. Its cells fill 28.1% of the top's
551,594 um2 of rows (28.5% with about 2,000 um2 of new drivers). The north
samples take 1.79 mm of TopMetal1 and a jog, about 0.8 ns.

The floorplan check would read 44.3% here, because the partitions'
bounding box takes in the band and the check then counts its cells but
not its rows. The check would have to take the partitions one by one.

21.5 Arrangement (c), three in a row and one above
==================================================

Three copies stand along the south edge and the fourth above one of the
two western ones, since the keep-out takes the north-east corner. The
region above the other two copies is the top's. At 1.6:1 the partition is
1,091.52 x 1,013.04 um (62.0%) and the die 3,387.84 x 2,121.36 um
(7.19 mm2), over the 5.50 mm2 goal and over 7 mm2. The top has about
1,925,000 um2 of rows, so its cells fill about 8%. The fourth copy's
sample ports must stand east of those of the third, so its wires would
jog up to about 2.3 mm before they rise 2.1 mm. The other counts were not
made.

21.6 Comparison
===============

The arrangements are compared below. All figures but those of release
1.2 are arithmetic.

=============================  ===================  ===================  ===================  ===================  ===================
Figure                         release 1.2          (a), 62% point       (a), bank column     (b), band of rows    (c), three and one
=============================  ===================  ===================  ===================  ===================  ===================
die (um)                       3,023.04 x 1,901.34  2,926.08 x 1,833.30  2,952.00 x 1,848.42  2,982.72 x 1,859.76  3,387.84 x 2,121.36
die area (mm2), ratio          5.748, 1.590         5.364, 1.596         5.457, 1.597         5.547, 1.604         7.19, 1.597
partition (um)                 720.00 x 1,527.12    1,272.00 x 869.40    1,260.96 x 876.96    1,288.80 x 858.06    1,091.52 x 1,013.04
top rows (um2)                 654,398              258,762              345,861              551,594              about 1,925,000
top utilization                23.7%                60.0% to 62.7%       44.9% to 46.7%       28.1% to 28.5%       about 8%
busiest cut                    4 edges of 1 track   bank pins, 167%      bank pins, 87%       bank pins, 87%       not counted
channel and bands at column    none                 238 nets, 84%        182 nets, 83%        209 nets, 83%        not counted
north sample route             40 um                2.5 mm, 0.8 ns       2.5 mm, 0.8 ns       2.5 mm, 0.8 ns       4.4 mm
clock port                     north middle         beside the keep-out  beside the keep-out  north middle         north middle
RTL change                     none                 none                 none                 none                 none
=============================  ===================  ===================  ===================  ===================  ===================

21.7 Recommendation
===================

Arrangement (a) with the north row mirrored is the only one that comes
near 62%, and it keeps the RTL, the port map and the pipeline as they are.
It should be tried first at the 62% point, through placement and global
routing only, since its one cut over capacity is the banks' pin channel,
and that count (about 240 nets against 144 tracks) rests on the bank
module's ports, not on a placed netlist. If the channel overflows, the
bank column of 351.36 um routes by count at no more than 87% on any cut
and brings the top to 44.9% to 46.7% in 5.457 mm2. The miss would then
stay listed in ``signoff/pending`` with that figure. Either point changes
the floorplan of the specification, section 10, and needs the design
review that the requirements ask for a change of the architecture.

The risks are as follows.

* At the 62% point the banks' pin channel is 27.72 um, and the column's
  rows hold the top's cells at about 72%, against the placement density of
  55% that the top region needs now.
* The nets of the channels run 1.9 to 2.6 mm without a repeater. The
  partition's output drivers, the slew at the far pins and the coupling
  between the channel's neighbours are estimates.
* The top's wires over the partitions (TopMetal1 corridors and Metal5
  bands) need a new abstract of the partition, and their coupling to the
  partition's own Metal5 is extracted at neither level.
* The partition's outline, SRAM stack and pin plan change, and its
  floorplan check's rule that the SRAMs stand in the south half fails for
  the upper west SRAM. The top's check would need rules for a block of two
  rows (its channel rule reads the copies in name order), for banks whose
  pins face each other and for ``clk`` beside the keep-out. The
  utilization bound script assumes a single row.
* The 2:1 balance of ``clk`` and ``s_axi_aclk``, the top's grid over two
  rows and its static IR drop were not worked out.

21.8 Measured and not run
=========================

For sections 21.2 to 21.7 only the figures of section 21.1 were measured, from the files of the
release 1.2 build. The outlines, utilizations, net counts, track counts
and delays are arithmetic, and the delays rest on an assumed wire
capacitance of 0.20 fF/um. No arrangement was floorplanned, placed or
routed, no timing, IR drop or floorplan check was run, and no figure here
comes from the sign-off command.

21.9 Trial layouts
==================

Arrangements (a) and (b) were laid out on commit ``13c5605``'s RTL, at
four threads, in a build folder of their own, with the partition's router
stopped at Metal5, a Metal5 band of 13.06 um along the partition's control
edge open to the top, TopMetal1 open over the partition between its
straps, and the north row mirrored (MX). The partition is 1,275.84 x
861.84 um (2,658 sites by 228 rows, 1.0996 mm2), with its control pins in
the east half of the north edge and its samples in the west half of the
south edge. The settings are those of ``flow/outline_2x2`` (commits
``2fd7a58``, ``43e6030`` and ``e508522`` of the trial), which takes the
main partition grid. The trial's builds ran from those commits, in
which the settings stood in the main flow folders. In this checkout they
stand in ``flow/outline_2x2``, which would be built with ``CONFIG`` set
to its ``config.mk`` files, a build folder of its own and ``-o
block-views`` for the top, as topology (b) was. Built so on the release
1.3 code through the top's floorplan, it placed the partitions, banks
and grid as the trial's last run did (the same positions and 70,733 rows
of TopVia2 cuts); it was not taken further from the folder, and its
partition does not carry the spare cells. The runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 14 14 36

   * - Run
     - Outline
     - Utilization
     - Global route
     - Result
   * - T1
     - (a): plain channel of 29.82 um between the rows, column 301.92 um
       (the keep-out's 273.12 um in the core and an AXI gap of 28.80 um),
       die 2,938.08 x 1,818.18 um (5.342 mm2, 1.616:1)
     - 61.9% at placement (155,565 um2 of 251,405)
     - failed
     - setup +0.402 ns on placement estimates. Global routing stopped
       (GRT-0116): 645 nets must cross the edge of the area round banks 1
       and 3 (x 2,599.2 to 2,938.1 um, y 676.8 to 1,569.6 um) over 486
       tracks, and the tightest gcell, in the channel beside the column,
       asks for 303% of what detailed routing can fill
   * - T2
     - (b): band of 68.04 um of top rows, column 303.84 um, die
       2,940.00 x 1,855.98 um (5.457 mm2, 1.584:1)
     - 34.7% (153,270 um2 of 441,950)
     - 739 edges
     - routed with no router violation; setup +0.569 ns and hold
       +0.050 ns before the ECO stage. With the top's reductions at 0.5,
       0.35 and 0.15 (Metal2, Metal3, above), 298 edges, most in the AXI
       gap
   * - T3
     - (b) with a gap of 51.84 um, column 324.96 um, die 2,961.12 x
       1,855.98 um (5.496 mm2, 1.595:1)
     - about 35%
     - 55 edges
     - routed with no router violation; the edges lie in the band over the
       east pair's pins (x 2,070 to 2,488 um) and between the bank stacks.
       The partition's whole sign-off run on this partition passed 29
       checks and failed only the record, whose figures are release
       1.2's; DRC, LVS, IR, antennas and mutants passed
   * - T4
     - T3 with the partition's control pins out to its east edge, the
       cascade input at the band, the AXI clock and reset apart, and rail
       stacks on one partition column in four in the band
     - 31.9%
     - 1,045 edges
     - the top's logic spread along the whole band and took the buses'
       tracks from x 1,200 to 2,000 um; setup -0.076 ns before and
       +0.093 ns after the ECO stage, hold +0.021 ns
   * - T5
     - T4 with the band held to repeaters
     - 31.9%
     - 274 edges
     - setup +0.098 ns before the ECO stage

T1's column is narrower than both widths that section 21.3.1 worked out
(305.28 and 351.36 um), because it was taken from the keep-out and the
AXI gap, so its banks' pin channel was 24.36 um against the planned
27.72 um. Neither planned width was laid out.

The plain channel of T1 is what the specification's utilization needs,
and it cannot carry the partitions' buses. The net counts of this record
are taken over different cuts, and are listed below with their sources.

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - Count
     - Cut
     - Source
   * - 238 nets
     - the horizontal channel and its two bands at the column, at the 62%
       point (own 128, trunks 54, AXI read and response 56)
     - arithmetic, section 21.3.3, given again for the column's west
       edge there and in section 21.6
   * - 182 nets over about 149 tracks
     - the same cut with the AXI wires down the gap, as T1 and the bank
       column have them; the channel of 29.82 um holds 95.8 tracks and
       each Metal5 band of 13.06 um 26.4
     - arithmetic on sections 21.2.3 and 21.3.3
   * - 321 nets
     - nets with pins on both sides of the column's west edge (x
       2,609.28 um) over its whole height: 169 between top cells, 116
       with a partition pin, 35 with a port and no partition pin, one
       clock
     - T1's saved database (``5_1_grt-failed.odb``), by pin position,
       with a script outside the project
   * - 645 nets over 486 tracks
     - the edge of the area x 2,599.2 to 2,938.1 um, y 676.8 to
       1,569.6 um, which holds banks 1 and 3 and the east edge of
       partition 2
     - the router's warning (GRT-1285) when global routing was run again
       on T1's saved database

The record had given about 150 tracks for about 230 nets at the channel's
mouth. The 150 is the arithmetic above, and no trial report holds the
230. T1's own global-route log was written over by the later trials in
their build folder. Its figures above therefore come from global routing
run again on T1's saved database with the layer settings of
``flow/common/fastroute.tcl``, which have not changed since, in 34 s on
one thread. It stopped as T1 had (GRT-0116), and it puts the tightest
gcell at 303% of what detailed routing can fill, near (2,448, 936) um,
where the record had given 486%, which no kept report shows.

Of the gcell edge counts, only T5's 274 stands in a kept report, the last
congestion report of the trial folder as ``scripts/check_overflow.sh``
counts it. T3's kept router log gives 66 gcell edges over the router's
adjusted capacity after its last repair, and the 55 of the table can't
be traced to a kept report. The counts of T2 and T4 were not kept.

The band of T2 to T5 carries the buses, but its rows count as top region
and bring the utilization to 32 to 35%. Routing capacity into the column,
not the placer, bounds the top's utilization in two rows.

21.10 Decision
==============

Release 1.3 keeps release 1.2's row of four. The best trial, T3, is
smaller than the row of four (5.496 against 5.748 mm2) and reaches about
35% against release 1.3's 23.6% (commit ``c70147c``, floorplan check at
placement, spares apart), but it does not close yet. Its global routing leaves 55
edges over capacity against release 1.2's four, the top's whole sign-off
run was not made on it, and the review of the plan (design review,
section 4) found two serious faults that are still open (F1, the north
row's sample routes, and F2, the AXI reset in the gap). The target of 62%
stays open with its three arrangements: the row of four (23.6%), two rows
with a plain channel (61.9% at placement, not routable) and two rows with
a band (about 35%, routed with 55 to 66 edges over capacity). The die-area
goal of 5.50 mm2 stays open with them.

The bank column of section 21.7 (a column of 351.36 um, 44.9 to 46.7% in
5.457 mm2 by arithmetic) was never laid out, since T1 took its column from
the keep-out and T2 to T5 put a band of rows between the partitions. It
is the candidate for a later outline, to be tried through placement and
global routing first.
