.. ======================================================================
.. 02-partition-placement.rst
.. First full-size placement of the partition
.. ======================================================================

==================================
Partition placement
==================================

The partition was placed at full size with ``CHANNELS`` = 3, scan flops
swapped in after the floorplan and four chains stitched after the first
global placement. The outline of 722.40 x 1,534.68 um puts the placed cells
at 62% of the area that the placer may use.

The worst setup path is the SRAM read, from the macro clock to the DOUT
register of channel 2 (5.48 ns of 6.11 ns required). No RTL path is long.
The timer's report of the slow corner reads as follows.

.. code-block:: text

   corner slow  setup wns   0.635 tns     0.000  hold wns  -0.422 tns   -22.990
   corner fast  setup wns   1.415 tns     0.000  hold wns  -0.178 tns    -9.839

The hold misses are all at SRAM inputs, before the clock tree and hold
repair, as expected from the macro's 0.85 ns hold time. The reset net
reaches every register through a chain of repair buffers (2.7 ns), which
meets recovery with 1.2 ns to spare.

A first tree built with the tree builder's least buffer distance was 29
cells deep and 2.3 ns late. At 400 um between buffers it is 13 cells deep
and 2.0 ns late, with the same slack after repair, so the flow keeps that
setting. Routing was not run in this round.
