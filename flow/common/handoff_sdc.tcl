# ----------------------------------------------------------------------
# handoff_sdc.tcl
# Constraints of one mode without the helper script
# ----------------------------------------------------------------------

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# The port budgets then refer to a register's clock pin, so any timer
# takes them from its own clock arrival.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_SDC_OUT)
