.. ======================================================================
.. integration.rst
.. Integration notes of the RXBF block
.. ======================================================================

===================================
RXBF integration notes
===================================

1 Design
========

RXBF is placed as one hard block of the receive chip. The block
``rxbf_top`` contains four copies of the channel partition
``rxbf_partition``, the four bank SRAMs, the line sequencer, the AXI4-Lite
slave and the cascade. The chip supplies the 150 MHz core clock and the
75 MHz AXI clock from one source, the 12 channels of samples from the
on-die ADCs, the cascade link to the neighbouring chips and the host's
AXI4-Lite port. Ports and registers are specified in the interface
specification, and function and sizes in the specification.

Unless another source is named, the figures below were read from the final
layouts of the ECO stage (``7_eco.def`` of each level) and from the flow's
own logs of the same build. The top's final layout is that of its
TopMetal2 mend (``8_tm2.def``), which changes only TopMetal2 and TopVia2
(section 3.1).

2 Outline and pins
==================

2.1 Outline
-----------

The outlines of both levels are given below. The derivation of the sizes is
in the specification, section 10.1.

=========================  ==========================  ==========================================
Item                       Size (um)                   Note
=========================  ==========================  ==========================================
block die                  3,023.04 x 1,901.34         5.748 mm2, 1.590:1, core of 489 rows
block core                 26.88 to 2,996.16 (x),      ring margins of 26.88 and 26.46 um
                           26.46 to 1,874.88 (y)
partition die              720.00 x 1,527.12           1,500 sites by 404 rows, 1.0995 mm2
partition core             4.80 to 715.20 (x),         margins of 10 sites and one row
                           3.78 to 1,523.34 (y)
keep-out                   300 x 300                   x >= 2,723.04, y >= 1,601.34
=========================  ==========================  ==========================================

Nothing of the block lies in the keep-out on any layer. A placement
blockage of 26 um along its west and south sides holds the band in which
the supply ring steps around it. Both levels route signals on Metal2 to
TopMetal1, and only the top uses TopMetal2, for its supply straps.

2.2 Placement of the partitions
-------------------------------

The partitions stand in a row on a 12.60 um strip above the core's south
edge, which holds the sample port buffers, and every copy is placed R0. The
channels between them are 29.76 um wide and hold only buffers and the
channel supply straps. The top region of 308.70 um above the partitions
holds the top's own logic and the bank SRAMs. The macro origins are given
below.

===============================  =======================  =================================
Instance                         Origin x, y (um)         Note
===============================  =======================  =================================
``u_partition0``                 26.88, 39.06             channels 0 to 2
``u_partition1``                 776.64, 39.06            channels 3 to 5
``u_partition2``                 1,526.40, 39.06          channels 6 to 8
``u_partition3``                 2,276.16, 39.06          channels 9 to 11
bank SRAM ``memory[0]``          637.92, 1,756.10         focal-law bank 0
bank SRAM ``memory[1]``          1,074.56, 1,756.10       focal-law bank 1
bank SRAM ``memory[2]``          1,531.20, 1,756.10       apodization bank 0
bank SRAM ``memory[3]``          1,967.84, 1,756.10       apodization bank 1
===============================  =======================  =================================

The bank SRAMs stand flush with the core's north edge with their pins
facing south and halos of 10 um.

2.3 Pins
--------

The pins are grouped by interface as listed below. North and south pins
are on Metal4 and east and west pins on Metal3, all at the die edge.

.. list-table::
   :header-rows: 1
   :widths: 18 30 10 42

   * - Interface
     - Ports
     - Edge
     - Position (um)
   * - Samples
     - ``smp_data[167:0]``
     - south
     - x 162.24 to 2,860.80, in bit order from the west, each pin directly
       below the partition pin that it feeds
   * -
     - ``smp_valid``
     - south
     - x 1,511.52, in the channel between partitions 1 and 2
   * - Cascade in
     - ``cas_in_sum``, ``cas_in_beam``, ``cas_in_valid``
     - west
     - y 1,581.72 to 1,869.84, in the top region
   * - Cascade out
     - ``cas_out_sum``, ``cas_out_beam``, ``cas_out_valid``
     - east
     - y 1,567.86 to 1,599.78, below the keep-out
   * - AXI4-Lite
     - ``s_axi_aclk``, ``s_axi_aresetn`` and every ``s_axi_*`` signal
     - north
     - x 28.80 to 625.44, west of the banks
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - north
     - x 1,508.64 and 1,513.44, between the two bank pairs
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in[18:0]``, ``scan_out[18:0]``
     - north
     - x 2,398.08 to 2,693.28, between the east bank and the keep-out
   * - Supply
     - ``VDD``, ``VSS``
     - north, south
     - ring taps on TopMetal2 (section 3.1)

Sample channel c (0 to 11) is ``smp_data[14c + 13:14c]`` and is served by
partition p = floor(c / 3), so channel order runs west to east across the
south edge. Inside a partition the sample pins lie on its south edge between
its two SRAM columns, and the clock, reset, controls, load bus, partial
sums and test pins on its north edge, with ``clk`` at its middle
(x 360.00 from the partition's origin).

3 Supply
========

3.1 Ring and taps
-----------------

The block is fed only through its core ring. The ring's two rails are
8 um wide, with VDD centred 8.0 um and VSS 19.0 um in from the die edge.
The north and south sides are on TopMetal1, and the east and west sides
on TopMetal2, stepped around the keep-out, where the VDD sides are 5.5 um
wide, from 4.0 to 9.5 um in from the die edge or the keep-out, so that
they stand 5.5 um from the VSS sides (specification, section 17). Each
rail has ten taps, five on the south edge and five on the north edge west
of the keep-out. A tap is a TopMetal2 pin of 10 x 8 um where one of the
rail's own straps crosses the ring side of its net, 9.38 x 8 um for the
VDD tap at x 1,503.77 on the second channel's strap, and the chip's
supply must reach every tap. The tap centres are given below, as the
power-grid step of the flow placed them and the TopMetal2 mend left
them.

======  ==========  ==========  =================================================
Rail    Edge        y (um)      Tap x (um)
======  ==========  ==========  =================================================
VDD     south       8.00        277.38, 875.94, 1,503.77, 2,079.30, 2,753.46
VDD     north       1,893.34    277.38, 800.34, 1,329.54, 1,928.10, 2,451.06
VSS     south       19.00       315.18, 913.74, 1,518.96, 2,117.10, 2,715.66
VSS     north       1,882.34    239.58, 838.14, 1,367.34, 1,890.30, 2,413.26
======  ==========  ==========  =================================================

3.2 Straps of each level
------------------------

The partitions have no ring and are fed from above. The layers that each
level owns are listed below. Widths and pitches are given in the
specification, section 11.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Level
     - Layer
     - Shapes
   * - partition
     - Metal1
     - rails on every row, joined to the TopMetal1 straps by via stacks
       of three single Via1 and Via2 cuts and strap-wide cuts above
   * - partition
     - TopMetal1
     - ten VDD and nine VSS straps over the full height, which are the
       partition's supply pins
   * - top
     - TopMetal1, TopMetal2
     - the ring
   * - top
     - TopMetal2
     - one strap over every column of partition supply pins, from ring to
       ring or to the ring's step below the keep-out, joined to the pins
       below by TopVia2 arrays along the whole overlap, 10 um wide and
       9.38 um over a channel's VDD strap
   * - top
     - TopMetal1
     - straps in the same columns in the sample strip and the top region,
       and one VDD and VSS pair in each channel over the full height
   * - top
     - Metal5
     - straps over the bank SRAMs, joined to their Metal4 supply pins
   * - top
     - Metal1
     - rails on every row, joined to the TopMetal1 straps by via stacks
       two cuts wide

The static drop limit of 2% per rail at 1.25 times full-load power is
shared as 0.8% at full load in each level, from the taps to the partition
pins in the top and from the pins to the cells in the partition. Every
drop percentage is of 1.20 V, the nominal supply of the power corner, on
which 0.8% is 9.6 mV. The SRAMs' ``VDD!`` and ``VDDARRAY!`` pins are on VDD.

4 Clocks
========

``clk`` (150 MHz) and ``s_axi_aclk`` (75 MHz) must come from one source,
so that every rising edge of ``s_axi_aclk`` meets a rising edge of
``clk``. The rising edges at the two pins may differ by at most 0.10 ns in
either direction, in functional and in shift mode (interface
specification, section 1). The constraints add this skew to the clock
uncertainty of every path between the two clocks. In shift mode both pins
are driven with the same 20 MHz clock.

Inside the block ``clk`` passes through clock gates: a root gate for each
partition, the top's gates and 73 gates in each partition, listed in the
specification's gating table (section 8). Each gate's enable comes from a
register of its own level, and ``scan_en`` opens every gate. The insertion
figures below run through the gates.

The clock insertion inside the block is given below. It was measured by
the flat functional timing of both levels (``make flat-timing``) on the
sign-off netlists and extracted parasitics of release 1.3 (commit
``c70147c``), with the slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
libraries. Each arrival is the mean of the early and late rising edge. The
partition's registers are counted from the clock pin of their copy.

====================================================  =====================  =====================
Clock pins reached                                    Slow (ns)              Fast (ns)
====================================================  =====================  =====================
root gates, from ``clk``                              1.61 to 1.66           0.67 to 0.68
partition clock pins, from ``clk``                    1.92 to 1.95           0.79 to 0.80
partition registers, from the partition's clock pin   1.07 to 1.66 (1.59)    0.44 to 0.69 (0.67)
top core registers, from ``clk``                      3.00 to 3.69 (3.60)    1.23 to 1.50 (1.47)
AXI registers, from ``s_axi_aclk``                    3.47 to 3.48 (3.47)    1.48 to 1.48 (1.48)
====================================================  =====================  =====================

The means are given in parentheses. The top's core registers are balanced
to the partitions' leaves, and the AXI clock's tree is delayed at its root
by the flow's clock balance step to the core's mean arrival. Over the
top's own registers the mean arrival of ``clk`` trails that of
``s_axi_aclk`` by 0.062 ns at the slow corner and leads it by 0.021 ns at
the fast one. The insertion grew by about 0.8 ns at the slow corner
against release 1.2, with the partition's larger tree around its spare
clusters (run record "Spare cells"). The cause and the step are
described in the run record "AXI clock balance at the top".

Port budgets count from the mean arrival at the block's own registers
(section 6), so a source that launches or captures at a port on the same
clock must allow for this insertion.

5 Resets
========

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI domain.
Both are active low. Assertion is asynchronous, and release passes
through two-flop synchronizers inside the block, so the release needs no
timing to either clock. The clocks must run during every reset.

Both resets must be applied at power-up, each for at least its minimum
length, which the specification, section 3.2, gives as four ``clk``
cycles for ``rst_n`` and two ``s_axi_aclk`` cycles for ``s_axi_aresetn``
(26.7 ns each). They may come together, one after the other in either
order, or overlapping. After either release the AXI ready outputs rise at
the third ``s_axi_aclk`` edge, so a transaction that is valid from the
first edge after the release is accepted at the fourth. A line start
needs six quiet ``smp_valid`` cycles, counted after a reset from the
sequencer's release (specification, section 5.2).
What a reset of one domain alone does is given in the specification,
section 3.2.

In shift mode both resets must be held at 1, because the synchronizers
are bypassed and a reset would reach the flops untimed.

6 Port budgets
==============

The budgets below are the part of the period that the logic and wire
outside the block may take, counted from the mean clock arrival at the
block's registers (section 4). The least delay is 0 at every port. Every
input is driven by an ``sg13g2_buf_2`` and every output loaded with
20 fF.

======================================  ======  ==============  ==========  ===========
Ports                                   Mode    Clock           Input (ns)  Output (ns)
======================================  ======  ==============  ==========  ===========
``smp_data``, ``smp_valid``             func    ``clk``         2.7
``cas_in_*``                            func    ``clk``         3.0
``cas_out_*``                           func    ``clk``                     3.0
``s_axi_*``                             func    ``s_axi_aclk``  6.0         6.0
``scan_out``                            func    both                        1.333
all but clocks, resets, ``test_mode``   shift   both, 50 ns     10.0        10.0
======================================  ======  ==============  ==========  ===========

Every input but the clocks, the resets, ``test_mode`` and ``scan_en`` is
captured by a register, and every output leaves from one. ``scan_out`` is
0 in functional mode and keeps the share that shift mode gives it, because
the partitions' timing views can't show that ``test_mode`` holds it at 0.
``scan_out[18]`` is timed on ``s_axi_aclk`` and the others on ``clk``.

7 Scan
======

Every flop is a scan flop, and the block has 19 chains. The chains are
listed below with the lengths that the scan stitch step of the flow
reported for the final layouts.

==============  ==================  ================  ==========  ===============================
Chain           ``scan_in`` bits    Clock             Flops       Path
==============  ==================  ================  ==========  ===============================
0 to 15         4p + k              ``clk``           1,135 or    chain k of partition p
                                                      1,136
16, 17          16, 17              ``clk``           694, 695    the top's core registers
18              18                  ``s_axi_aclk``    166         the AXI slave
==============  ==================  ================  ==========  ===============================

From release 1.4 (ECO 1) on, chain 16 holds 695 flops, because the flop
of ``ERRORS`` bit 7 joins it (section 12.4). The other chains are as
listed.

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and no chain is
inverted. Shift mode is applied as follows.

* ``test_mode`` is set to 1 and held. It bypasses the reset
  synchronizers and passes the chains to ``scan_out``.
* ``rst_n`` and ``s_axi_aresetn`` are held at 1.
* ``scan_en`` is set to 1, which also opens every clock gate through its
  test enable. It is a timed input in shift mode, with the 10 ns budget of
  the scan inputs, and it must change only between shift clock edges.
* Both clock pins are driven with the same 20 MHz clock. A full load of
  the longest chain takes 1,136 shift cycles.

In functional mode ``test_mode`` and ``scan_en`` are 0. Only the
functional and shift modes are constrained and signed off, and a capture
cycle with ``test_mode`` at 1 and ``scan_en`` at 0 is not timed as a mode
of its own. The routed netlists of both levels shift a pattern through
every chain (``make scan-shift`` in the release build of commit
``c70147c``).

8 Memory BIST
=============

Memory BIST tests all 16 SRAMs in parallel at the core clock with
March C- and two backgrounds (specification, section 9). It is run from
the host as follows.

1. Wait until the sequencer is idle and no arm is pending (``STATUS`` bits
   3:0 at 0). A start at any other time is ignored.
2. Write 1 to ``BIST`` (0x0018). ``STATUS`` bit 5 is set while the run
   lasts.
3. Poll ``STATUS`` until bit 6 is set. A run takes 5,131 ``clk`` cycles
   from the edge that accepts the write data (specification, section 9).
4. Read ``BIST_FAIL`` (0x001C). Bits 11:0 are the line buffers, channel
   3p + c in bit 3p + c, and bits 12 to 15 are focal-law bank 0, focal-law
   bank 1, apodization bank 0 and apodization bank 1. A bit at 1 marks a
   failing SRAM.
5. Write every bank again before the next arm, because BIST overwrites
   every SRAM.

While BIST runs, every bank access is answered with SLVERR and an arm is
ignored. A core reset cancels the run.

9 Cascade and line programming
==============================

9.1 Chaining four chips
-----------------------

Four chips form the aperture by passing partial beam sums along the
cascade. ``cas_out_*`` of each chip drives ``cas_in_*`` of the next. The
first chip is the head, which ignores ``cas_in_*``, and ``cas_out_*`` of
the last chip carries the beam sums of the whole aperture. The settings
that the chips need are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - Rule
   * - ``CONTROL`` bit 0
     - 1 in the head chip and 0 in the other three. The bit resets to 1,
       so the three downstream chips must be written after every core
       reset.
   * - ``START_DELAY``
     - the same D in every chip, so that output n is computed in slot
       D + n everywhere (specification, sections 4.4 and 5.3)
   * - line start
     - the first ``smp_valid`` after at least six cycles without one, seen
       by every chip in the same cycle. Every chip must be loaded before
       it, or it skips the line and sets its late-arm error.
   * - zone table
     - the same zone lengths and beam masks in every chip, with each chip's
       own terms, channel masks and weights

If sample 0 has ``smp_valid`` at 1 in cycle t0, the head chip sends
output n of beam b in cycle t0 + 18 + 6 (D + n) + b. Chip k, counted from
the head as chip 0, receives that word 3 (k - 1) cycles later and sends
its own sum 3 cycles after it receives it (interface specification,
section 2.2). The latency from ``cas_in_*`` to ``cas_out_*`` is 3 cycles
per chip against the limit of 4, and the bench measured 3 (``test=workload``,
whole sign-off run of the top in the release build of commit ``c70147c``). This schedule takes the link
between two chips as part of the same cycle. A word whose beam index
differs from the FIFO head, or that finds the FIFO empty, sets an error
bit with the outcome given in the specification, section 6.

9.2 Programming a line
----------------------

Each chip is programmed for a line over its AXI4-Lite port as follows.
``STATUS`` bit 4 names the bank pair of the current or last line, and the
next arm swaps to the other pair P. After reset bit 4 is 1, so the first
line uses pair 0.

1. Write the focal-law terms and the zone table into focal-law bank P
   (0x1000 + 0x400 P) and the weights into apodization bank P
   (0x2000 + 0x400 P). The word maps are given in the specification,
   section 7.
2. Write ``START_DELAY`` (0x0008) and ``CONTROL`` (0x0004).
3. Write 1 to ``ARM`` (0x000C). The arm is held pending until the
   sequencer is idle. The sequencer then swaps the banks and loads the
   line in 203 cycles.
4. Poll ``STATUS`` until bits 3:0 read 0100 (loaded).
5. The AFE starts ``smp_valid`` at the transmit, which starts the line.
   ``STATUS`` bit 3 is set while it runs, and ``LINE_COUNT`` counts it
   when it ends.

The next line can be written into the other pair while a line runs, and
its arm is held pending until the line has drained. An access to the
pair in use, from the swap until the line has drained, is answered with
SLVERR. ``START_DELAY`` and ``CONTROL`` are copied when the arm is taken,
so a later write applies to the next line. The rules for the start delay,
the zone lengths and the line length are given in the specification,
sections 4.4, 5.3 and 7.

10 Power
========

The power figures come from the release build of commit ``c70147c`` (run
record "Release 1.3", section 25.6), by the method of the run record
"Power at the three workloads" (sections 10.3 and 10.4). They are the
standard-cell power of the whole block from the bench's activity, with
every partition copy measured from its own activity, and the SRAMs from
the macro's Liberty and the same activity.

==============================  ==================  ===================  ===================
Figure                          Standard cells      SRAMs                Limit
==============================  ==================  ===================  ===================
full load (``test=workload``)   119.300 mW          9.034 mW             135.0 mW
idle (``test=idle``)            3.779 mW, 3.2%      0.002 mW             15% of full load
half aperture (``test=half``)   30.748 mW, 25.8%    2.118 mW             55.0 mW and 45%
static drop at 1.25 times       0.331% VDD,                              2% of 1.20 V
full load, both levels          0.342% VSS                               per rail
==============================  ==================  ===================  ===================

The clock gates of section 4 pass edges only to registers that load a
value that an output uses, so the partitions outside a half-aperture line
draw 0.11 mW each and the two in it 11.9 mW each. The sign-off command's
whole runs give 30.20 mW for the partition, from the full-load run of its
own bench, which drives the pins as copy 1 sees them in the top's bench,
and 129.24 mW for the top, which counts each partition at that 30.20 mW.
The idle and half figures, and every copy's figures above, come from the
top's bench. Glitch power is left out, because the activity comes from a
simulation without cell delays.

11 Listed misses
================

Both levels end their whole sign-off runs in SIGNOFF PASS. The partition
also passes its release run. The top's release run fails on its mutants
alone, because its extra bench, which catches survivor 25, does not count
at a release, and the sign-off command decides none of survivors 4, 27
and 28 on the flat top. The misses below stand in the project's pending
list or are noted here. The figures come from the release build of
release 1.3 (run record "Release 1.3").

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Item
     - Figure and cause
     - Limit
   * - top utilization
     - 23.6% of the top region's rows (floorplan check on the final
       placement) on a die of 5.748 mm2, which meets the die-area goal
       (specification, section 10.1). Two rows of two partitions, held
       also to the project's own die-area goal of 5.50 mm2, reach 61.9%
       in 5.342 mm2 with a plain channel between them, which cannot
       carry the partitions' buses to the column, or about 35% in 5.496
       mm2 with a band of top rows, which routes but is not closed (run
       record "Arrangements of the outline at 62% utilization", sections
       21.9 and 21.10).
     - 62%
   * - mutants, top, at a release
     - 25 of 30 by the locked bench alone. The project's proofs show
       survivors 4, 27 and 28 equal to the RTL in their own modules, and
       the extra bench's test gate check catches survivor 25 in the whole
       run (run record "Proofs of the remaining mutant survivors",
       section 15.12). Survivor 21 changes ``late_arm`` only after a core
       reset shorter than the minimum of section 5, and its check is
       bounded, not a proof.
     - 85%
   * - global routing, top
     - one gcell edge one track over the router's reduced capacity after
       the repair at global route, below the west banks, short of no real
       track; detailed routing is clean (run record "Clock branch and the
       last gcell edge")
     - no edge over capacity
   * - spare cells, top
     - no spare flop on ``s_axi_aclk``, and cells up to 784 um from a
       cluster in the top region and 2.2 mm in the sample strip; the next
       re-layout spreads the clusters and clocks some flops from
       ``s_axi_aclk`` (section 12.3)
     - none set; 200 um from the next re-layout

12 Spare cells
==============

12.1 Clusters
-------------

Both levels carry spare cells for a later change in metal alone. They stand
in clusters among each level's logic (specification, section 10.2), and
each spare has a ``sg13g2_tielo`` of its own that holds every input low.
Outputs are left open. A spare is named ``spare_CC_KIND_N`` for cluster CC,
its tie ``spare_CC_KIND_N_tie`` and the tie's net ``spare_CC_KIND_N_tied``.
The spares and ties are dont_touch, except the flops, which the clock tree
builder must be free to reach.

Every spare flop hangs on the net of its level's ``clk`` port, so that the
tree reaches it and sizes its buffers with its load. A change in the
``clk`` domain that uses one moves no clock load. The top's AXI slave
(``u_axi_slave``, 164 flops at x 284 to 595 um and y 1,712 to 1,867 um) is
clocked by ``s_axi_aclk``, and none of the top's eight spare flops is (all
eight are on leaves of the ``clk`` tree in the final DEF). A change in the
AXI slave that needs a flop must move a spare flop's clock pin from a
``clk`` leaf to the ``s_axi_aclk`` tree, which changes the load and the
timing of both trees. Between lines the root gates stop the partitions'
clock, so only the top's eight spare flops still see clock edges at idle.
Their reset input is tied low, so they hold 0 and their data pins never
switch. They are on no scan chain, so the chain lengths of section 7
stand, and their outputs reach no compare point of the equivalence
checks.

The spares of each level are listed below, from the release build of
commit ``c70147c`` (``7_eco.def`` of each level, and the floorplan check
on the placed layout).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Partition
     - Top
   * - clusters
     - 16, in 6 bands
     - 8, in 1 band
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 32 each
     - 16 each
   * - ``sg13g2_buf_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 16 each
     - 8 each
   * - ``sg13g2_sdfrbpq_1``
     - 16, on ``clk``
     - 8, on ``clk``
   * - ``sg13g2_tielo``
     - 160
     - 80
   * - area of spares and ties
     - 3,455 um2
     - 1,727 um2
   * - utilization without and with spares
     - 62.8%, 63.2%
     - 23.6%, 23.8%
   * - cluster centres, x
     - 138 to 652 um
     - 468 to 2,296 um
   * - cluster centres, y
     - 195 to 1,404 um
     - 1,633 to 1,799 um

A cluster stretches over 35 to 66 um of one to five rows. Coordinates are
from each level's own origin. The chip holds four partitions, so it has 72
clusters, 648 spare gates and 72 spare flops in all.

12.2 Distance to the spares
---------------------------

``make spare-distances LEVEL=name`` (``scripts/spare_distances.py``)
measures how far each logic cell of a level lies from its nearest
cluster, on the level's final DEF. A logic cell is any core cell without a
subclass (no fill, decap or antenna diode) outside the clusters. The
distance is Manhattan, from the centre of the cell to the centre of the
box round the cluster's cells, which is the length of a wire with one bend
between them. On the release build of commit ``c70147c`` it gives the
figures below.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Partition
     - Top region
     - Top, sample strip and channels
   * - logic cells
     - 37,185
     - 9,032
     - 220
   * - median
     - 115.2 um
     - 99.5 um
     - 1,767.7 um
   * - 90%, 95%, 99% of cells within
     - 186.4, 207.0, 254.1 um
     - 185.9, 231.8, 287.3 um
     - 2,026.2, 2,073.6, 2,162.4 um
   * - farthest cell
     - 324.7 um
     - 784.2 um
     - 2,188.2 um
   * - farthest cell, straight line
     - 237.3 um
     - 704.3 um
     - 1,793.5 um
   * - cells beyond 150 um
     - 9,927 (26.7%)
     - 1,782 (19.7%)
     - 220 (all)

The farthest cell of the partition stands in its south-west corner
(136, 13 um), 325 um from cluster 00. The top's clusters lie in one band
at y 1,633 to 1,799 um, so the region's cells beyond 150 um lie along its
south edge (555 of them in its southern 50 um), in the gaps between
clusters 3 and 4 (x 1,080 to 1,506 um) and between clusters 4 and 5 (to
1,891 um), and east of cluster 7 (x 2,296 um), where a hold buffer at
(2,995, 1,571) um is 784 um from it. The top's 219 buffers in the sample buffer strip and one in a
channel lie 1.1 to 2.2 mm from a cluster, so a change there has no spare
within reach. These figures replace those of a work build of commit
``880c83f`` (223 um in the partition and 447 um in the top at most), which
were not taken from the release.

Until the next re-layout the check holds each level to what release 1.3
reached: 330 um in the partition and 790 um in the top region. Its
self-test (``make spare-distances-selftest``) fails on a layout whose
spares have lost their prefix, one with a cluster moved 2 mm east, one
with a spare 300 um from its cluster and one without its ``COMPONENTS``
section.

12.3 Rules for the next re-layout
---------------------------------

``flow/common/spares.tcl`` is frozen with release 1.3. The next re-layout
will place the spares by the rules below and set the check's bound to
200 um at both levels, over every logic cell of the top.

* The clusters follow the area, not the cell count. The level's logic
  cells are covered by squares of 200 um from the south-west-most cell, and
  a cluster stands in the row nearest the logic cell closest to the middle
  of every square that holds logic, the top's sample strip and channels
  included.
* No logic cell may lie farther than 200 um from a cluster, by the measure
  of section 12.2. A square's corner is 200 um from its middle, and 200 um
  is about where 95% of the partition's cells stand now (207.0 um).
* The top's clusters in the squares that hold cells of ``u_axi_slave``
  carry their flop on ``s_axi_aclk``. The hook takes one clock for every
  cluster (``SPARE_CLOCK``), so it must take a clock for each cluster.

On the release 1.3 placement the squares that hold logic number 30 in the
partition and 48 in the top. With a cluster at the cell nearest the middle
of each, the farthest cell is 200 um from a cluster in the partition and
180 um in the top, with medians of 98 and 82 um. These are arithmetic on
the placed cells, which the new clusters would move a little. At 216 um2
of spares and ties a cluster, the partition gives up 6,480 um2 (0.7 points
of its free rows) and the top 10,370 um2 (1.6 points), and each level
carries one spare flop a cluster. The top's spare flops see clock edges at
idle, and in release 1.3 their own rows draw 0.131 mW there (run record
"Release 1.3", section 25.8). The top's 48 would draw about 0.8 mW at
idle, inside the idle limit of 15% of full load.

Outline B (specification, section 14) places its spares by these rules,
with squares of 180 um, through ``flow/common/spare_clusters.tcl``. On its
layouts the farthest logic cell lies 181.2 um from a cluster in the
partition and 356.4 um in the top, where legalization spread the clusters
of the full sample strip (run record "Outline B", section 30.3). The
released layouts keep the frozen step.

12.4 ECO 1
----------

Release 1.4 makes ECO 1 (specification, section 13) on the top's final
layout of release 1.3, and release 1.8 makes it on that layout with its
TopMetal2 mend (section 12.7). Its pins, ports, pin order, outline, placement, cells
and clock tree are those of release 1.3, and Metal5, TopMetal1, TopMetal2
and the vias above Metal4 are those of its start: the sign-off frozen
check of the ECO's configuration compares each with the start that the
locked sources and the mend rebuild, and finds no change. The partition
and its views are unchanged, so a chip that integrates the top sees the
same block with one more error bit.

The change takes the spares below, from clusters 02 and 03, which stand
nearest the top's register block (x 850 to 1,100 um, y 1,663 to 1,675 um).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Spare
     - Kind
     - Use
   * - ``spare_03_sdfrbpq_1_1``
     - scan flop
     - ``ERRORS`` bit 7, clocked by its ``clk`` leaf as before, reset by
       the core reset
   * - ``spare_02_inv_1_1``, ``spare_02_nand2_1_1``, ``spare_03_nand2_1_1``,
       ``spare_02_inv_1_2``, ``spare_02_nand2_1_2``, ``spare_03_nand2_1_2``
     - inverters, NANDs
     - the bit's next state: the write-1 clear and the cascade word at a
       head chip
   * - ``spare_03_inv_1_1``, ``spare_02_nor2_1_1``, ``spare_03_inv_1_2``,
       ``spare_02_nor2_1_2``
     - inverters, NORs
     - bit 7 of the read multiplexer

Left for later changes are 62 spare gates and 7 spare flops of the top
(of 72 and 8), and every spare of the partition. Clusters 02 and 03 keep
their buffers, multiplexers, XORs and their other NORs.

The new flop takes the scan input of ``u_sequencer.partition_on[0]``,
which came from ``u_sequencer.load_count[0]``, and drives that scan input
in turn, so chain 16 grows from 694 to 695 flops. Its scan enable is that
of ``partition_on[0]``, whose buffer drove seven loads and now drives
eight, the kit's fanout limit. The scan shift
simulation and the chain trace pass over the new chain (``make
eco1-scan-shift``). The ECO's views are handed off beside the base's
(section 13).

12.5 ECO 2
----------

Release 1.6 makes ECO 2 (specification, section 15) on the top's layout
with ECO 1. Its pins, ports, pin order, outline, placement, cells and
clock tree are those of release 1.5, and TopMetal1, TopMetal2 and their
vias those of its start, which the frozen check of the ECO's configuration
compares with ECO 1's rebuilt layout. Wiring of Metal1 to Metal5 changes
on 73 nets. The partition and its views are unchanged, and the block's
ports behave as the specification now states.

The change takes 17 spare gates, listed with every pin move in
``eco/rxbf_top_eco2.patch.tsv``, and no spare flop.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Use
     - Spares
     - Clusters
   * - reset of the 110 registers that drive the bank macros' pins
     - 11: a multiplexer, seven buffers, XORs or multiplexers used as
       buffers, an inverter, and a NAND and a NOR used as inverters
     - 00 to 03
   * - the cascade's head bit after the flush
     - 1 multiplexer
     - 05
   * - the datapath gate's enable
     - 1 NOR, 1 inverter
     - 04
   * - the late-arm bit outside state RUN
     - 1 NAND, 1 NOR, 1 multiplexer
     - 01

Left for later changes are 45 spare gates and 7 spare flops of the top,
of which ``spare_02_buf_1_1`` and ``spare_05_inv_1_2`` have outputs that
the router cannot reach between their neighbours' wires
(``eco/rxbf_top_eco2.avoid``). No flop is added, so the scan chains are
those of ECO 1 (``make eco2-scan-shift``). The ECO's views are handed off
beside the others (section 13).

12.6 ECO 3
----------

Release 1.7 makes ECO 3 (specification, section 16) on the top's layout
with ECO 2. Its pins, ports, pin order, outline, placement, cells and
clock tree are those of release 1.6, and TopMetal1, TopMetal2 and their
vias those of its start, which the frozen check of the ECO's configuration
compares with ECO 2's rebuilt layout. Wiring of Metal1 to Metal5 changes
on 93 nets. The partition and its views are unchanged.

The change takes 18 spare gates and 2 spare flops, listed with every pin
move in ``eco/rxbf_top_eco3.patch.tsv``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Use
     - Spares
     - Clusters
   * - the bank reset's two stages
     - 2 scan flops, and an inverter and a NOR whose inputs stay on their
       ties, as the constant 1 of the flops' reset pins
     - 00, 01, 03
   * - the east root, beside the core reset's multiplexer, and the buffer
       that feeds it
     - 1 multiplexer, 1 buffer
     - 00, 04
   * - the leaves of the bank reset, six on the east root and one on the
       root of ECO 2's tree
     - 7: buffers, XORs and a multiplexer used as buffers
     - 00, 04 to 07
   * - the bypasses of the BIST data generator
     - 1 inverter, 3 NORs and 3 NANDs
     - 00, 03, 04

The first stage, ``spare_01_sdfrbpq_1_1``, takes the scan input of
``u_registers.response_data[0]``, and the second, ``spare_00_sdfrbpq_1_1``,
that of ``u_registers.copy_data[12]``. Each drives that scan input in
turn, so two chains grow by one flop. Left for later changes are 27 spare
gates and 5 spare flops of the top. Of the gates, ``spare_01_inv_1_2``,
``spare_02_buf_1_1``, ``spare_05_inv_1_2`` and ``spare_07_xor2_1_1`` have
outputs that the router cannot reach between their neighbours' wires
(``eco/rxbf_top_eco3.avoid``). The scan shift simulation and the chain
trace pass over the two chains (``make eco3-scan-shift``). The ECO's
views are handed off beside the others (section 13).

12.7 TopMetal2 mend
-------------------

Release 1.8 narrows six VDD lines of the top's TopMetal2, with their
TopVia2 arrays and one tap, so that the kit's rule TM2.bR holds
(specification, section 17, and section 3.1). The mend is a stage of the
flow on the top's final layout (``make tm2 LEVEL=rxbf_top``), before
ECO 1, so the base top and the top with each ECO carry it. Cells, spares,
ports, pins, signal wiring and the layers below TopVia2 are unchanged, so
no spare is taken and the chains and the partition's views stay as they
are. The hand-off's views of the top come from the mended layout.

13 Hand-off views
=================

``make handoff`` collects the views of both levels from their final
databases into ``build/handoff/LEVEL/``, those of the top with ECO 1
into ``build/handoff/rxbf_top_eco1/``, those of the top with ECO 2 into
``build/handoff/rxbf_top_eco2/`` and those of the released top, with all
three ECOs, into ``build/handoff/rxbf_top_eco3/``, and starts no stage of
the flow.
The views of each level are listed below.

==========================  ==================================================================
Folder                      Contents
==========================  ==================================================================
``gds/``                    GDS of the level, the top with the partition merged
``lef/``                    LEF abstract
``lib/``                    Liberty at the slow, typical and fast corners
``verilog/``                routed netlist, and ``LEVEL.physical.v`` with fill cells,
                            antenna diodes and supply pins
``spef/``                   the flow's SPEF (the platform's nominal rules) and the slow and
                            fast SPEF of the level's last whole sign-off run
``sdc/``                    SDC of the func and shift modes, and each written out
                            without the budget helper (``*.standalone.sdc``)
``layout/``                 final database (the layout tool's own format) and DEF
``activity/``               activity of each power run, named LEVEL-WORKLOAD[-COPY]
==========================  ==================================================================

``build/handoff/MANIFEST.txt`` lists every file with its size and SHA-256,
and names the generating script and the git commit. The LEF and every
Liberty view are read back by the timer, by OpenROAD and by the layout
tool, and the target fails when one can't be read. ``make
handoff-selftest`` shows that the read-back fails on a LEF and a Liberty
file cut to half, and on a LEF without one pin. The manifest of release
1.4 is ``runs/27-release-manifest.txt``, that of release 1.3
``runs/25-release-manifest.txt``, that of release 1.2
``runs/20-release-manifest.txt``, that of release 1.1
``runs/17-release-manifest.txt``, and that of release 1.0
``runs/13-release-manifest.txt``.
