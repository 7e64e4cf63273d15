# ----------------------------------------------------------------------
# clear_timing.tcl
# Clear and preset paths into the bank macros
# ----------------------------------------------------------------------

set corner $::env(CLEAR_CORNER)
set report $::env(CLEAR_REPORT)

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# The timer leaves clear and preset arcs out by default, so a register
# cleared from a clocked reset tree would pass its edge to no pin.
set sta_preset_clear_arcs_enabled 1

foreach lib $::env(CLEAR_LIBS) {
  read_liberty $lib
}
read_db $::env(CLEAR_ODB)
read_spef $::env(CLEAR_SPEF)

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# As in sign-off, the scan controls are held and the port budgets count
# from the mean clock arrival of the built tree.
unset -nocomplain ::env(FLOW_SCAN_CONTROLS_FREE)
set ::clock_tree_built 1
read_sdc $::env(CLEAR_SDC)
foreach sdc $::env(CLEAR_SDC_EXTRA) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Bank macro inputs
# ----------------------------------------------------------------------

set macros [get_cells -filter "ref_name == $::env(CLEAR_MACRO)" $::env(CLEAR_MACRO_INSTANCES)]
if { [llength $macros] != $::env(CLEAR_MACRO_COUNT) } {
  error "[llength $macros] instances of $::env(CLEAR_MACRO) match $::env(CLEAR_MACRO_INSTANCES), not $::env(CLEAR_MACRO_COUNT)"
}
set bank_pins {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if { ![get_property $pin is_clock] } {
    lappend bank_pins $pin
  }
}
if { [llength $bank_pins] == 0 } {
  error "the bank macros have no data or control input"
}

# ----------------------------------------------------------------------
# Clear and preset pins
# ----------------------------------------------------------------------

# Each register pin with an arc of the set/clear role to an output
set clear_pins {}
foreach pin [get_pins -of_objects [all_registers] -filter "direction == input"] {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while { [$edges has_next] } {
    if { [[$edges next] role] eq "Reg Set/Clr" } {
      lappend clear_pins $pin
      break
    }
  }
  $edges finish
}
if { [llength $clear_pins] == 0 } {
  error "no register has a clear or preset arc"
}
foreach pin $clear_pins {
  dict set is_clear_pin [get_full_name $pin] 1
}

# Drivers without parasitics, which a path must not pass
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if { [regexp {^\S+/\S+$} $name] } {
    dict set unannotated $name 1
  }
}
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count] } {
  error "the parasitic annotation report could not be read"
}

# ----------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------

# A path from a clear pin into a bank pin can leave the pin without a
# check, so unconstrained paths are asked for as well and reported as
# such.
set stream [open $report w]
puts $stream [format "begin %s pins %d clear_pins %d unannotated_drivers %d layout %s" \
  $corner [llength $bank_pins] [llength $clear_pins] $unannotated_count $::env(CLEAR_ODB)]

set counts {}
set unannotated_paths 0
foreach {side check} {max setup min hold} {
  set worst {}
  foreach path [find_timing_paths -through $clear_pins -to $bank_pins -path_delay $side -unconstrained \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    if { [dict exists $worst $name] } {
      set other [dict get $worst $name]
      if { [$path is_unconstrained] } {
        continue
      }
      if { ![$other is_unconstrained] && [get_property $path slack] >= [get_property $other slack] } {
        continue
      }
    }
    dict set worst $name $path
  }

  set timed 0
  set unchecked 0
  set unreached 0
  foreach pin $bank_pins {
    set name [get_full_name $pin]
    if { ![dict exists $worst $name] } {
      puts $stream "$corner $check $name not reached"
      incr unreached
      continue
    }
    set path [dict get $worst $name]
    set through ""
    set bare 0
    foreach point [get_property $path points] {
      set point_name [get_full_name [get_property $point pin]]
      if { [dict exists $is_clear_pin $point_name] } {
        set through $point_name
      }
      if { [dict exists $unannotated $point_name] } {
        set bare 1
      }
    }
    incr unannotated_paths $bare
    set start [get_full_name [get_property $path startpoint]]
    if { [$path is_unconstrained] } {
      puts $stream "$corner $check $name unconstrained from $start through $through"
      incr unchecked
      continue
    }
    if { [$path is_path_delay] } {
      set kind [expr { $side eq "max" ? "max_delay" : "min_delay" }]
    } else {
      set kind [$path check_role]
    }
    puts $stream [format "%s %s %s slack %.4f arrival %.4f required %.4f by %s from %s through %s" \
      $corner $check $name [get_property $path slack] [get_property $path arrival] \
      [get_property $path required] $kind $start $through]
    incr timed
  }
  lappend counts $check timed $timed unconstrained $unchecked not_reached $unreached
}

puts $stream "end $corner [join $counts] unannotated_paths $unannotated_paths"
close $stream
puts "clear timing $corner: [join $counts] unannotated_paths $unannotated_paths"
