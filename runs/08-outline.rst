.. ======================================================================
.. 08-outline.rst
.. Outline that 62% utilization gives at each level
.. ======================================================================

=====================================
8 Outline at 62% utilization
=====================================

The requirements ask for 62% utilization in the partition and in the top,
within 7 mm2 at 1.6:1. The figures below come from the placed layouts of
commit ``8c715df`` (the RTL freeze) and the whole sign-off runs of the
run record "Whole sign-off runs". Utilization is counted two ways. The floorplan check counts the
placed standard cells over the free rows, which is what the flow's
density acts on. The sign-off command counts cells, taps and macros over
the core, and at the top the partitions are macros.

8.1 Partition
=============

The partition's placed cells (566,949 um2) fill 61.3% of its 925,304 um2
of free rows. At exactly 62%, with the same height and the same SRAM
columns, the rows shrink to 914,434 um2, and the die would be
715.28 x 1,534.68 um (1.098 mm2) instead of 722.40 x 1,534.68 um
(1.109 mm2). The partition's outline therefore stands as built.

8.2 Top
=======

The top's outline is set by the four partitions across and by the 300 um
keep-out at the northeast corner, which fixes the top region at 308.70 um.
Its placed cells (152,626 um2) fill 23.2% of the 657,483 um2 of rows in
that region. The outlines that 62% would give are listed below.

.. list-table::
   :header-rows: 1

   * - Reading
     - Die (um)
     - Area (mm2)
     - Ratio
     - Against the targets
   * - As built
     - 3,032.64 x 1,908.90
     - 5.789
     - 1.589:1
     - 23.2% of the top's rows, 86.7% by the sign-off count
   * - Top cells at 62% of the rows, no keep-out
     - 3,032.64 x about 1,683
     - about 5.10
     - 1.80:1
     - outside 1.6:1, and the keep-out does not fit
   * - Cells and macros at 62% of the core
     - about 3,599 x 2,249
     - about 8.10
     - 1.6:1
     - over 7 mm2

Neither reading of 62% fits the other targets at the top. With the
keep-out, the top region can't be lower than 308.70 um, and a die that
holds the partitions, the SRAMs and the top's logic at 62% of its core is
larger than 7 mm2. The miss stands in ``signoff/pending`` as
``floorplan_rxbf_top``.

8.3 Bound of the top's utilization
==================================

The top's rows are what its core leaves after the partitions, the
channels between them, the keep-out and the bank SRAMs, and each of these
is fixed or bounded by the floorplan's targets. The core follows from the
die, which meets the area and ratio goals. The four partitions are
identical rectangles of 720.00 x 1,527.12 um, sized for their own 62%.
Each of the three channels is at most 30 um wide and no taller than the
core, and the keep-out and the banks with their halos take a fixed part
of the core. ``scripts/top_utilization_bound.py`` reads these numbers from
the top's ``config.mk`` and ``floorplan.tcl``, the partition's
``config.mk``, the limits, the floorplan check's target and the kit's
LEF, and counts the partitions, the banks and the top's cell area in the
placed top. On the placed top of the release 1.1 build (``make
top-utilization-bound BOUND_DEF=.../rxbf_top/def/3_place.def``, commit
``d031a9f``) it printed the following.

.. code-block:: text

   outline     die 3,023.04 x 1,901.34 um (1.590:1), core 2,969.28 x 1,848.42 um, 5,488,477 um2
   partitions  4 of 720.00 x 1,527.12 um, 4,398,106 um2, channels 29.76 um of at most 30
   keep-out    300 um square, 74,709 um2 inside the core
   banks       4 of 416.64 x 118.78 um with halos, 224,922 um2
   top cells   153,264 um2 placed
   reading                                                         rows_um2  utilization
   as placed                                                        654,398        23.4%
   channels at 30 um                                                653,299        23.5%
   channels at 30 um, partitions as tall as the core                624,382        24.5%
   target 62% +- 3 needs at most 259,770 um2 of rows for these cells
   PASS top utilization bound: at most 24.5% in this outline

The first reading equals the floorplan check of the same layout in CI
("23.4% of 654,398 um2 for 153,264 um2 of cells", commit ``85b2c91``).
Even with channels at their limit and partitions as tall as the core,
the top keeps 624,382 um2 of rows, so its cells can fill at most 24.5% of
them in this outline. At 59%, the lower edge of the target, the same
cells need 259,770 um2 of rows at most. Only a smaller outline gets
there. With the partitions in a row below a top region as high as the
keep-out, the outline of the specification, section 10.1, is already the
smallest that meets the goals, and of the topologies in the run record
"Floorplan topologies of the top" only the abutted partitions of (c),
with a die of 5.256 mm2, come near the target (about 51%, not built).

``make top-utilization-bound-selftest`` failed, as it must, on a copy of
the top's ``config.mk`` whose core is 100 um narrower ("channels of
-3.57 um outside 20 to 30 um") and on a copy of ``floorplan.tcl``
without its keep-out ("no variable keepout_size").
