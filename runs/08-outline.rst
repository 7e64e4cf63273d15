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
