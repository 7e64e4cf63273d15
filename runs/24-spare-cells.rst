.. ======================================================================
.. 24-spare-cells.rst
.. Spare cell clusters in both levels
.. ======================================================================

=================
24 Spare cells
=================

Spare clusters were added to both levels so that a later functional change
can be made in metal alone (specification, section 10.2, and integration
notes, section 12). A hook of the placement stage places them after the
scan chains are stitched: 16 clusters in the partition and 8 in the top,
each of nine gates and one scan flop, with a tie cell for each spare. The
layouts below are work builds of commit ``880c83f`` at four threads, and
the figures before are those of release 1.2 (commit ``2027c96``).

24.1 Choices
============

The spare flops are clocked from their level's ``clk`` port net before the
tree is built, so that the tree builder reaches them and sizes the tree
with their load. A dont_touch flop would stop the tree builder, so only the
gates and ties are dont_touch. The flops' reset inputs are tied low with
their data and scan pins, so they hold 0. They are kept off the scan
chains, because a chain through them would give their outputs a load and
would have to be stitched again for every change that uses one. The
floorplan check and the scan trace leave them out of their chain counts.

Both equivalence checks were run to see how they take the spares. The
project's own check passes with the spares in the netlist, and the
sign-off command's equiv check compares the same 4,520 and 1,559 register
next states and 4,517 and 1,555 clocks and resets as in release 1.2, so the
spare flops, which reach no compare point, are left out. Neither check
needs a copy of the netlist without the spares.

24.2 Clock tree
===============

With the spares the partition's clock tree is longer, and its setup slack
falls by 0.141 ns. The tree builder's summaries read:

.. code-block:: text

   release 1.2   [INFO CTS-0010]  Clock net "clk" has 4523 sinks.
                 [INFO CTS-0018]     Created 1123 clock buffers.
                 [INFO CTS-0901]  Latency 981.8 - 1566.1 ps, skew 584.3 ps
   with spares   [INFO CTS-0010]  Clock net "clk" has 4539 sinks.
                 [INFO CTS-0018]     Created 1293 clock buffers.
                 [INFO CTS-0901]  Latency 1297.8 - 1821.0 ps, skew 523.3 ps

Two more builds of the partition were made in other folders to find the
cause. Without the spare hook (``PRE_RESIZE_TCL`` empty) the flow gave the
release's tree to the last figure, so the flow repeats and the change comes
from the spares. With the spares in place and the flops' clock pins tied
(``SPARE_CLOCK`` empty) the tree reached 1,203.2 to 1,796.5 ps with 1,199
buffers. The 16 extra sinks therefore account for little of it, and the
rest follows from the placement that the legalizer changed around the
clusters. The worst setup path is of the same kind as in release 1.2, from
``control.load2_valid`` to a generator's ``q_next`` register.

The top balances its core registers to the partitions' leaves, so its
insertion grew with the partition's. Its setup slack rose, and its route
check, which times the routed top with placement estimates, no longer
misses.

24.3 Results
============

The figures are compared below. Slack, clock arrival and skew come from
``signoff run --only slack,clocks,electrical,routing`` on each level, and
the cells from ``make cell-counts``.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Figure
     - Partition, release 1.2
     - Partition, spares
     - Top, release 1.2
     - Top, spares
   * - setup slack, slow corner (ns)
     - +0.347
     - +0.206
     - +0.471
     - +0.614
   * - hold slack, fast corner (ns)
     - +0.064
     - +0.043
     - +0.077
     - +0.070
   * - mean clock arrival, slow corner (ns)
     - 1.473
     - 1.722
     - 2.489
     - 2.928
   * - clock skew (ns)
     - 0.112
     - 0.175
     - 0.138
     - 0.173
   * - synthesized cells without buffers and ties
     - 31,716
     - 31,716
     - 5,738
     - 5,755
   * - final cells without fill, macros and spares
     - 37,293
     - 37,409
     - 9,332
     - 9,471
   * - spares and their ties
     - none
     - 320
     - none
     - 160
   * - utilization at placement, without and with spares
     - 62.6%
     - 62.5%, 62.9%
     - 23.7%
     - 23.8%, 24.0%
   * - gcell edges over capacity after repair
     - none
     - none
     - 4
     - 1
   * - route check, setup at the slow corner (ns)
     - not recorded
     - +0.020
     - -0.376
     - +0.290

The top's synthesis changed with the partition's timing views, which it
reads. Slack, clocks, electrical and routing passed on both levels, and so
did the sign-off equiv and structure checks, the project's equivalence
check of each final netlist (``make equivalence EQUIV_FROM=eco``), the
floorplan check on both levels but for the top's listed utilization, the
self-tests of the floorplan check and the cell counts, the scan shift
through every chain of both levels and the four-state reset check on the routed
netlists. The top's overflow check still finds one edge over capacity, at
(1,922, 1,577) um, which its pending row covers.

24.4 Not run
============

No whole sign-off run was made. The bench on the netlists, gatesim,
mutants, crossings, placement, antennas, the grid, power, IR drop, DRC and
LVS were not run on these layouts, nor flat timing, the power workloads,
the ECO self-test, the early sign-off or CI. The power of the top's eight
spare flops at idle was not measured. The pending row of the top's route
check lists a miss that this layout does not show.
