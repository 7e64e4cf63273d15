.. ======================================================================
.. 03-top-placement.rst
.. First full-size placement of the top
.. ======================================================================

============================
Top placement
============================

The top was placed at full size with the four partitions as hardened
blocks from their placement-stage abstract, the four banks along the north
edge of the top region, and the top's own grid. The figures are given
below.

===========================  ==================================
Figure                       Value
===========================  ==================================
die                          3,032.64 x 1,908.90 um, 1.589:1
top cells                    6,008, of which 1,536 registers
setup slack, slow / fast     +0.616 / +2.27 ns, TNS 0
hold slack, slow / fast      -0.454 / -0.191 ns (SRAM inputs)
utilization                  20.3% of the top's rows
static drop estimate         0.15% per rail at 60 mW
===========================  ==================================

The worst path is the bank read, from the macro clock (5.40 ns) to its DOUT
register. ``smp_valid`` into the sequencer has +0.89 ns and ``cas_out_sum``
+0.82 ns.

The utilization misses the 62% target. The keep-out fixes the top region
at 309 um and the four partitions fix its width, so the region has about
650,000 um2 of rows for about 150,000 um2 of top cells, 26% at most. The
target stays open with this figure and cause.

A trial clock tree brought ``clk`` to the top's registers at 2.47 ns and
``s_axi_aclk`` at 0.58 ns, against the 0.3 ns skew target, and hold repair
then padded the core-to-AXI paths. The AXI tree must be balanced to the
core tree in the clock-tree round.
