.. ======================================================================
.. 16-top-clock-overflow.rst
.. Trials on the top's last gcell edge at the clock branch
.. ======================================================================

=======================================
16 Clock branch and the last gcell edge
=======================================

16.1 Cause
==========

The top's core registers are balanced to the partitions' leaves, which the
partition's timing views place 1.19 to 1.78 ns behind its clk pin at the
slow corner. The tree builder reaches the four root gates of the
partitions in about 0.85 ns, along a trunk in the lowest rows of the top
region, and the top's registers in up to 2.64 ns. It builds that
difference as a chain of about ten buffers at the branch beside each root
gate. At partition 1 the chain of levels 9 to 19 stands between x = 1,114
and 1,147 um in the two rows above the clk pin (x = 1,136.5 um), and its
gcell, from (1130.4, 1569.6) to (1137.6, 1576.8) um, is the one left over
the router's reduced capacity in the build as it stands, with a
horizontal usage of 20 tracks against 19, and clock nets first among the
nets across it ("Layout log excerpts", section 4, under the tools).

The gcell overlaps the west edge of a VSS strap column (x = 1,135.5 to
1,145.5 um). In such columns the rails' via stacks to the TopMetal1 straps
take part of the Metal3 and Metal5 tracks (run record "Closure at the
outline of the area goals", section 12.2).

16.2 Trials
===========

Five changes were tried on the top alone, from its floorplan on, with the
partition's views as built. Each was judged at global route first, then
built through the ECO stage and checked with ``signoff run
signoff/rxbf_top.toml --only routing,antenna,slack,clocks,electrical`` in
its own output folder, ``scripts/check_overflow.sh`` and ``make
flat-timing``, except trials 4 and 5, which were stopped at global route.
Flat timing took the top's netlist and extraction from that run and the
partition's from one run of its own slack check.

**Trial 1, delay at the root.** A step before the tree put the top's 604
loads of ``clk`` behind two or three ``sg13g2_dlygate4sd3_1``, kept from
repair, in the port's column level with the root gates, and left only the
four root gates on the port's net. The tree builder looks through the kept
cells and gives them no credit for their delay. With its own settings it
delayed the chain's input to the partitions' leaves, so the chain only
added to the latency (4.43 ns at most, and +0.03 ns of setup slack at the
clock tree stage). With ``-no_insertion_delay`` (as ``CTS_ARGS``) the
padding went, but the builder then also stopped balancing the top's gated
groups against its other registers. The figures of section 16.3 are those
of this form, with two cells. The gcell at the root gate was clear, and
the edge moved to (1094.4, 1713.6) um. The port skew came within 0.045 ns
of its limit, and the flat hold check failed:

.. code-block:: text

   port_skew/func/slow_1p08V_125C/clk 0.455 ns (at most 0.5), u_sequencer.smp_valid_in$_DFF_PP0_/CLK at 2.638, mean 3.093
   Startpoint: cas_in_sum[6] (input port clocked by clk)
   Endpoint: u_cascade.input_sum[6]$_DFF_PP0_
                     -0.152   slack (VIOLATED)
   FLAT TIMING FAIL

**Trial 2, room at the root gates.** Placement padding of 6 sites on the
36 clock cells within 25 um of a root gate, set after the clock balance
step and before repair and legalization, moved no cell. The legalizer
leaves cells that are already legal where they stand (0.0 um of
displacement). The repair that ran after the padding was set still placed
some cells otherwise, and that run ended with four edges. A hard placement
blockage over the gcell above each partition's clk pin, at the same point
of the flow, did move the stacked cells to the gcells beside it. The clock
tree and the timing stayed as built, and the edge moved to the next strap
column west, below bank memory 1, where bank read data and AXI response
bits cross, at (1094.4, 1713.6) um with a usage of 21 tracks against 20.

A further blockage over that gcell moved the edge one gcell south, to
(1094.4, 1699.2) um.

**Trial 3, trial 2 and a band below the banks.** The router's tightest
area lies below the pin edge of bank memory 1 in every run (88% of what
detailed routing can fill), so a partial placement blockage of 40% was set
over a band 50 um high below the banks before global placement. With one
band for each bank, the tightest area moved below the bands, under the 20
um gap between banks 0 and 1 (96%, edge at (1058.4, 1656.0) um). With one
band across the whole row, the edge moved to (1022.4, 1641.6) um (93%),
and the tree grew longer, so the AXI clock took nine delay cells and setup
slack fell to +0.200 ns.

**Trial 4, fewer rail joins in the top region.** Since every edge so far
lay at a strap column, the TopMetal1 straps above the partitions, to which
the top region's rails join by via stacks, were drawn in every second
column of each net, and then in every fourth. Along a rail the added drop
is estimated at 0.3 mV at a join pitch of 302 um (Metal1 of 0.44 um, the
top's 13.6 mW over about 40 VDD rails), against the top's share of 9.6 mV
(0.8% of 1.20 V), but no IR run was made on either form. Both were judged
at global route. With every second column the edge lay in a column that
kept its joins, at (1130.4, 1720.8) um with capacity 19 and usage 20. With
every fourth column it lay at (1137.6, 1713.6) um, in a gcell of capacity
24, and the router's tightest area below bank memory 1 rose from 88% to
92%. The cascade input and bank 1's read data crossed that edge.

**Trial 5, trial 2 and a lower routability aim.** The global placer's own
estimate put its busiest 1% of gcells at 0.877 of its aim, so it swelled
no cell there. With ``-routability_target_rc_metric 0.85`` (as
``GLOBAL_PLACEMENT_ARGS``) beside the blockage of trial 2, the busiest 1%
stood at 1.03 to 1.04 of the aim, and global route left one edge below
bank memory 2, at (1728.0, 1735.2) um with capacity 20 and usage 21, among
the read data of banks 2 and 3. It was judged at global route only.

16.3 Figures
============

The figures of each trial are compared below with the build as it stands,
from the runs named in section 16.2. Latency is the mean clock arrival of
the top's registers at the slow corner. The AXI clock gap is that printed
by the clock balance step on placement parasitics, at the slow and fast
corners, and the flat gap is that of the flat timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - As built
     - Trial 1
     - Trial 2
     - Trial 3
   * - Edges over capacity after repair
     - 1, (1130.4, 1569.6)
     - 1, (1094.4, 1713.6)
     - 1, (1094.4, 1713.6)
     - 1, (1022.4, 1641.6)
   * - Clock latency, clk (ns)
     - 2.733
     - 3.093
     - 2.759
     - 3.763
   * - Clock skew (ns)
     - 0.154
     - 0.897
     - 0.159
     - 0.614
   * - Port skew, clk, func, slow (ns, at most 0.5)
     - 0.044
     - 0.455
     - 0.059
     - 0.417
   * - AXI clock gap, slow and fast (ns)
     - 0.048, 0.007 (5 cells)
     - 0.085, 0.071 (4 cells)
     - 0.048, 0.007 (5 cells)
     - 0.084, 0.010 (9 cells)
   * - Setup slack (ns)
     - +0.313
     - +0.761
     - +0.564
     - +0.200
   * - Hold slack (ns)
     - +0.072
     - +0.021
     - +0.075
     - +0.074
   * - Flat setup, func slow (ns)
     - +0.314
     - +0.589
     - +0.563
     - +0.199
   * - Flat hold, worst (ns)
     - +0.046
     - -0.152 (26 endpoints in func)
     - +0.046
     - +0.046
   * - Flat clock gap, slow and fast (ns)
     - 0.189, 0.044
     - -0.128, -0.079
     - 0.211, 0.049
     - 0.162, 0.023
   * - Wire length (mm)
     - 972
     - 986
     - 969
     - 1,074

16.4 Outcome
============

No trial is kept, because the edge stayed in each. Once the clock chain
had left its gcell, the next edge over capacity lay below bank memory 1,
where the banks' read buses, the cascade input and the AXI response bits
cross on their way east and west. In the build and in trials 1, 2, 3 and 5
every edge lies at the west edge of a strap column (x = 1,022.4, 1,058.4,
1,094.4, 1,130.4 and 1,728.0 um, with VDD and VSS straps every 37.8 um),
where the rails' joins take tracks. Trial 4 took most joins away, and the
edge then stood in a gcell of capacity 24, the highest seen, in the same
area. The clock chain was therefore only the highest of several places
along the top region's horizontal buses that stand at capacity. The
pending row ``overflow_rxbf_top`` stays with its figure.

The build of the top was restored from the committed scripts afterwards,
and it gave the same edge, the same clock balance (five cells) and the
same ECO result as before the trials.

Not run: the whole sign-off, IR drop, DRC and LVS of any trial. The first
form of trial 1, the further blockage of trial 2, the separate bands of
trial 3, both forms of trial 4 and trial 5 were judged at the clock tree
stage or at global route and not carried further. The partition was not
rebuilt.
