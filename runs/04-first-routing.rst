.. ======================================================================
.. 04-first-routing.rst
.. First detailed routing of both levels
.. ======================================================================

===============================
First routing of both levels
===============================

Both levels were taken from placement through the clock tree, hold repair,
global and detailed routing with the flow's settings unchanged. The
partition routed in 17 s and the top, against the partition's views from
its clock-tree stage, in 23 s. The figures below come from the timer after
detailed routing, with estimated parasitics, and from the router's own
check.

=====================  ==================  ==================
Figure                 rxbf_partition      rxbf_top
=====================  ==================  ==================
setup WNS, slow        +0.213 ns           +0.302 ns
setup WNS, fast        +1.180 ns           +2.236 ns
hold WNS, slow         +0.241 ns           +0.240 ns
hold WNS, fast         +0.100 ns           +0.102 ns
router violations      0                   0
antenna violations     0                   0
wire length            1,565,834 um        973,106 um
=====================  ==================  ==================

The hold margin of 0.1 ns that the SRAM inputs were given shows as the
fast-corner hold slack of both levels. Global routing passed its
congestion iterations with overflow left only in the intermediate passes.

Not run in this round: extraction and sign-off timing, the partition's
views from the routed database, GDS, DRC and LVS, power and IR drop. The
top's clock tree still reaches the root-gate enable registers 2.2 ns after
the root gates themselves, which the clock-tree round must balance against
the partitions' leaves.
