# ----------------------------------------------------------------------
# constraints.tcl
# Flow constraints of the partition after the tree, outline B
# ----------------------------------------------------------------------

source constraints/rxbf_partition.func.sdc

# The outputs drive up to 2.6 mm of the plain channels' wire with no
# repeater (specification, section 14.3), so every repair after the tree
# sizes their buffers for that wire rather than for the budget's 20 fF.
set_load 0.52 [all_outputs]
