# ----------------------------------------------------------------------
# report_timing.tcl
# Setup and hold of one stage at each corner
# ----------------------------------------------------------------------

define_corners {*}$::env(TIMING_CORNERS)
foreach corner $::env(TIMING_CORNERS) {
  foreach lib $::env(TIMING_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TIMING_ODB)

# A stage after the clock tree reads the constraints as the flow does
# then, with the budgets at the mean clock arrival.
set ::clock_tree_built $::env(TIMING_TREE)
read_sdc $::env(TIMING_SDC)
source $::env(TIMING_RC)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

foreach corner $::env(TIMING_CORNERS) {
  puts [format "corner %-5s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -corner [lindex $::env(TIMING_CORNERS) 0] -group_path_count 5 -format end
report_checks -path_delay max -corner [lindex $::env(TIMING_CORNERS) 0]
report_checks -path_delay min -corner [lindex $::env(TIMING_CORNERS) end]
report_clock_skew
