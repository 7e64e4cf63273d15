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

# A routed stage is extracted with the kit's rules, and each corner reads
# the result with its capacitance scaled as the sign-off corners scale it.
# Placement estimates of the routed top were 0.8 ns short of the extracted
# slack on its long input nets.
if { $::env(TIMING_ROUTED) } {
  set spef_dir $::env(TIMING_OUT)
  file mkdir $spef_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(TIMING_RCX_RULES)
  write_spef $spef_dir/extracted.spef
  foreach corner $::env(TIMING_CORNERS) {
    set scaled $spef_dir/extracted_$corner.spef
    exec python3 scripts/scale_spef.py $spef_dir/extracted.spef $scaled $::env(TIMING_C_FACTOR_$corner)
    read_spef -corner $corner $scaled
  }
  puts "parasitics extracted from the routed layout"
} else {
  estimate_parasitics -placement
  puts "parasitics estimated from the placement"
}

foreach corner $::env(TIMING_CORNERS) {
  puts [format "corner %-5s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -corner [lindex $::env(TIMING_CORNERS) 0] -group_path_count 5 -format end
report_checks -path_delay max -corner [lindex $::env(TIMING_CORNERS) 0]
report_checks -path_delay min -corner [lindex $::env(TIMING_CORNERS) end]
report_clock_skew
