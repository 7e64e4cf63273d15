.. ======================================================================
.. 12-closure.rst
.. Closure at the outline of the area goals
.. ======================================================================

===========================================
12 Closure at the outline of the area goals
===========================================

12.1 Outline
============

The specification's limits now bound the partition's die to 1.10 mm2 and
the top's to 5.76 mm2 at 1.584:1 to 1.616:1. Both layouts of commit
``290080a`` were over. At the partition's former height the ratio bound
needs a top of about 5.77 mm2, so the partition gave up two rows and five
sites (commit ``9fd95f7``), and the top shrank with it. Both levels routed
clean at the first attempt.

The outlines before and after are compared below.

.. list-table::
   :header-rows: 1

   * - Level
     - Before (``290080a``)
     - After (``9fd95f7``)
     - Goal
   * - Partition die
     - 722.40 x 1,534.68 um, 1.1087 mm2
     - 720.00 x 1,527.12 um, 1.0995 mm2
     - at most 1.10 mm2
   * - Top die
     - 3,032.64 x 1,908.90 um, 5.789 mm2, 1.589:1
     - 3,023.04 x 1,901.34 um, 5.748 mm2, 1.590:1
     - at most 5.76 mm2, 1.584:1 to 1.616:1

The same commit added 0.10 ns of skew between the ``clk`` and
``s_axi_aclk`` pins to the uncertainty of every path between the clocks,
and made ``scan_en`` a timed input of shift mode at both levels.

12.2 Global-route overflow of the top
=====================================

At the new outline the top's global route ended with 22 gcell edges over
the router's reduced capacity, and 18 after the repair at global route.
Every one lay in or beside a TopMetal1 strap in the top region, below the
bank memories:

.. code-block:: text

   capacity:2 usage:3 congestion:1   bbox = (986.4000, 1677.6000) - (993.6000, 1684.8000)
   capacity:2 usage:4 congestion:2   bbox = (986.4000, 1699.2000) - (993.6000, 1706.4000)
   capacity:20 usage:21 congestion:1 bbox = (1137.6000, 1713.6000) - (1144.8000, 1720.8000)

A gcell inside a strap kept 2 of its 20 horizontal tracks. The rails of
the top region are joined to the straps by via stacks from Metal1 to
TopMetal1, and pdngen made each stack as wide as its strap (6 um, 14 cuts
a layer). The router counts the Metal3 and Metal5 pads of every rail's
stack against the tracks of the gcell, and the banks' read buses, the AXI
read data and the sequencer's outputs all turn east or west there. The
fourth trial of the earlier record, which moved the banks onto a gcell
boundary, was repeated with the rows above the banks cut; it left more
edges than the fix below and was not kept.

The trials, each from the floorplan in a scratch copy of commit
``a500803``, are listed below with the edges over capacity after the
repair at global route.

.. list-table::
   :header-rows: 1

   * - Trial
     - Edges over
     - Outcome
   * - As built
     - 18
     - capacity 2 to 7 in the strap columns
   * - Rail stacks of 4 cuts a layer
     - 4
     - strap gcells back to 19 to 22 tracks
   * - Rail stacks of 2 cuts a layer
     - 4
     - the rest lie where the banks' buses meet
   * - 2 cuts, placement density 0.55
     - 1
     - kept
   * - 2 cuts, density 0.55, banks on a gcell boundary, rows above cut
     - 2
     - not kept
   * - 1 cut, density 0.55
     - 2
     - not kept
   * - 2 cuts, density 0.55, bank pin halo 15 or 20 um
     - 1 and 2
     - not kept
   * - 2 cuts, density 0.55, 60% of Metal3 given to the router
     - 1
     - not kept, since it only raises the capacity
   * - 2 cuts, density 0.45
     - 2
     - not kept
   * - Kept settings, full second global route after repair
     - 2 at the partition
     - not kept

The kept settings leave one edge of one track over the reduced capacity at
the top, short of no real track, and detailed routing is clean. The new
own check (``scripts/check_overflow.sh``) fails on it, and it stands in
the pending list.

A working build had also shown one edge at the partition after its
repair. The build of commit ``21eb15e`` from a clean checkout, in the CI
run of that commit, did not reproduce it: the partition's first global
route ends with no edge over capacity, and no round after the repairs
writes a congestion report. The router writes that report only where an
edge is over capacity, so the check failed there with "no congestion
report" rather than passing. It now reads the stage's log first: the log
must show the last incremental route after repair, a report older than
the stage's input fails, and only then does a missing report mean no
overflow. Its self-test in CI fails on a log cut before that route, on a
report with one edge, on an empty report and on a stale one, and passes
on a log of the route with no report. The partition's row left the
pending list; the top's stays (capacity 19, usage 20, at
(1130.4, 1569.6) um).

The top's edge lies just above partition 1 and west of a VSS strap
(TopMetal2 at x = 1,135.5 to 1,145.5 um). A read of the global-route
database there shows the clock tree's long ``clk`` branch: buffers of
levels 4 to 19 (``clkbuf_4_0_0_clk`` to ``clkbuf_19_2_0_clk``) stand
within 20 um of each other between y = 1,568.7 and 1,583.8 um, and five of
the ten nets across the edge are clock nets. Spreading that branch would
change the clock balance of the top, which the sign-off runs pass, so it
was left as it is.

12.3 ECO stage
==============

The flow's last stage now reads the final layout with its extracted
parasitics, repairs setup, hold, slew, capacitance, fanout and antenna
misses, routes the changed nets again and streams the GDS once more. At
the partition it found nothing to fix. At the top it found one memory
input over the slew limit, which the flow's repair had judged on estimated
wires:

.. code-block:: text

   ECO before: setup 0.577 ns, hold 0.079 ns, slew 1, capacitance 0, fanout 0
   Pin u_memory_banks.memory[1].u_sram.memory/A_REN ^ (corner slow)
   max slew    0.60
   slew        0.65
   ECO after: setup 0.577 ns, hold 0.079 ns, slew 0, capacitance 0, fanout 0
   ECO changed: 1 loads over the slew limit buffered; 1 cells added, 0 resized, 0 removed, 2 nets routed again

The driver is an ``sg13g2_o21ai_1``, which has no larger twin, so repair
left it, and the stage now buffers such a load. The repair path was shown
once on the partition timed at 6.0 ns (``make eco-selftest``): setup went
from -0.020 to +0.047 ns with 10 cells resized and 22 nets routed again.

On the layout of the new outline, built from a clean checkout of commit
``21eb15e``, the same self-test failed in CI: the period of 6.0 ns left 87
endpoints at -0.139 ns, the repair resized 124 cells and judged the result
at +0.051 ns, but the extraction after rerouting read -0.017 ns at one
endpoint. The repair sees only estimates for the nets that it changes.
The stage now repairs in rounds (``ECO_ROUNDS``, 3), each from the
extraction of the round before, and stops when nothing is left. The
self-test then passed in two rounds:

.. code-block:: text

   ECO before: setup -0.139 ns, hold 0.046 ns, slew 0, capacitance 0, fanout 0
   ECO changed: round 1: 0 cells added, 124 resized, 0 removed, 324 nets routed again;
                round 2: 0 cells added, 19 resized, 0 removed, 47 nets routed again
   ECO after: setup 0.045 ns, hold 0.046 ns, slew 0, capacitance 0, fanout 0

The partition's own ECO stage still finds nothing to fix.

The first whole run of the top at the new outline then failed its
electrical check on two nets at the slow corner, which the stage had not
seen, because it timed both corners on the nominal extraction:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer2802/X 302.5 fF (at most 300), rebuffer2801/X 301.3 fF (at most 300)

The sign-off command takes the slow and fast corners as 1.12 and 0.88
times the nominal capacitance, so the stage now scales the flow's SPEF the
same way for each corner (``scripts/scale_spef.py``). It then found both
nets with the slew miss, added two cells, resized four and routed eleven
nets again; its slow-corner setup slack (+0.264 ns before the repair)
now agrees with the sign-off run's (+0.267 ns).

