# ----------------------------------------------------------------------
# resize.tcl
# Spare clusters and output loads before the partition's repair
# ----------------------------------------------------------------------

source flow/common/spare_clusters.tcl

# Outline B's partition outputs drive the plain channels to the east
# column, up to 2.6 mm of wire with no row for a repeater, so the
# output buffers are sized for that wire (0.2 fF/um) rather than for the
# port budget's 20 fF. The SDC read after the tree restores the budget.
set_load 0.52 [all_outputs]
