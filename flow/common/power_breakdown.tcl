# ----------------------------------------------------------------------
# power_breakdown.tcl
# Instance power with all activity, clocks alone, gates open
# ----------------------------------------------------------------------

set run $::env(BREAKDOWN_RUN)
set out $::env(BREAKDOWN_OUT)
set placed [info exists ::env(BREAKDOWN_DEF)]

# ----------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------

read_liberty $::env(BREAKDOWN_CELL_LIB)
foreach lib [lsort [glob $run/power/macro*.lib]] {
  read_liberty $lib
}

if { $placed } {
  foreach lef $::env(BREAKDOWN_LEFS) {
    read_lef $lef
  }
  read_def $::env(BREAKDOWN_DEF)
} else {
  read_db $run/layout/final.odb
}

if { $::env(BREAKDOWN_STAGE) == "netlist" } {
  write_verilog $out/layout.v
  exit
}

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc

set handle [open $out/clock_pins.txt]
set clock_pins [dict create]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set clock_pins $name 1
}
close $handle

# The activity file fills an array in a namespace that it does not
# create itself.
namespace eval ::so {}

# Before the clock tree the clocks are ideal. On the unbuffered clock net
# of a placed layout the power engine would otherwise cut every clock
# pin's density to one edge a slew, and those slews are several ns. An
# ideal clock overrides the activity of the nets ahead of the first
# gates, so its period is set from the port's own activity, and a port
# that the activity holds still gets no clock.
if { $placed } {
  source $run/activity/activity.tcl
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if { [dict exists $clock_pins $name] && [lindex $::so::activity($name) 0] > 0 } {
      create_clock -name $name -period [expr {2.0 / ([lindex $::so::activity($name) 0] * 1e-9)}] $port
    }
  }
  source $::env(BREAKDOWN_RC)
  estimate_parasitics -placement
} else {
  read_spef [glob $run/parasitics/*.spef]
}

# ----------------------------------------------------------------------
# Activity of the sign-off run
# ----------------------------------------------------------------------

source $run/activity/activity.tcl

set annotated 0
set pin_count 0
foreach pin [get_pins -hierarchical *] {
  if { [$pin is_pwr_gnd] || [$pin net] eq "NULL" } {
    continue
  }
  incr pin_count
  if { [lindex [get_property $pin activity] 2] in {user clock} } {
    incr annotated
  }
}
set handle [open $out/annotation.txt w]
puts $handle "annotated $annotated of $pin_count pins"
close $handle

report_power -instances [get_cells *] -digits 9 > $out/real.txt

# ----------------------------------------------------------------------
# Clock nets alone
# ----------------------------------------------------------------------

set handle [open $out/gates.txt]
set gate_lines [split [string trim [read $handle]] "\n"]
close $handle

# Gates, the pins behind them with their inversion, and the cells whose
# power changes when a group is held open
set group_gates [dict create]
set root_activity [dict create]
set group_pins [dict create]
set group_cells [dict create]
set wanted_pins [dict create]
foreach line $gate_lines {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    gate {
      lassign $fields - group gate clock_name output_name
      dict lappend group_gates $group $gate
      dict set gate_clock $gate $clock_name
      dict set gate_output $gate $output_name
      dict set wanted_pins $clock_name 1
      dict set wanted_pins $output_name 1
    }
    root {
      lassign $fields - group port density duty
      dict lappend group_gates $group $port
      dict set root_activity $port [list $density $duty]
    }
    pin {
      lassign $fields - group gate name parity
      dict lappend group_pins $group [list $gate $name $parity]
      dict set wanted_pins $name 1
    }
    cell {
      lassign $fields - group name
      dict set group_cells $group $name 1
    }
  }
}

# Every other pin and input port keeps its duty, and with it the cell's
# leakage, and stops switching.
set quiet [dict create]
set pin_of [dict create]
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {}} [get_full_name $pin]]
  if { [dict exists $clock_pins $name] } {
    if { [dict exists $wanted_pins $name] } {
      dict set pin_of $name $pin
    }
    continue
  }
  dict lappend quiet [lindex [get_property $pin activity] 1] $pin
}
dict for {duty pins} $quiet {
  set_power_activity -pins $pins -density 0 -duty $duty
}

foreach port [get_ports -filter "direction == input"] {
  if { ![dict exists $clock_pins [get_full_name $port]] } {
    set_power_activity -input_ports $port -density 0 -duty [lindex [get_property $port activity] 1]
  }
}

report_power -instances [get_cells *] -digits 9 > $out/clock.txt
puts "clock pins kept: [dict size $clock_pins], pins stopped: [llength [concat {*}[dict values $quiet]]]"

# ----------------------------------------------------------------------
# Each gate group held open
# ----------------------------------------------------------------------

set cell_of [dict create]
foreach cell [get_cells *] {
  set name [string map {\\ {}} [get_full_name $cell]]
  dict for {group cells} $group_cells {
    if { [dict exists $cells $name] } {
      dict lappend cell_of $group $cell
    }
  }
}

# A gate opens to the activity of its clock input. The partition's clock
# port opens to that of its root gate's input in the top.
proc opened_activity { gate } {
  if { [dict exists $::root_activity $gate] } {
    return [dict get $::root_activity $gate]
  }
  return [lrange [get_property [dict get $::pin_of [dict get $::gate_clock $gate]] activity] 0 1]
}

set handle [open $out/gate_activity.txt w]
dict for {group gates} $group_gates {
  foreach gate $gates {
    if { [dict exists $root_activity $gate] } {
      set output_density [lindex [get_property [get_ports $gate] activity] 0]
    } else {
      set output_density [lindex [get_property [dict get $pin_of [dict get $gate_output $gate]] activity] 0]
    }
    puts $handle "gate $group $gate [lindex [opened_activity $gate] 0] $output_density"
  }
}
close $handle

# Every net behind a gate of the group takes the activity of the gate's
# clock input, inverted behind an odd number of inverters. The property
# gives densities per second, and set_power_activity takes them per ns
# under the units set above.
set per_ns 1e-9
dict for {group gates} $group_gates {
  set settings [dict create]
  set saved [dict create]
  foreach entry [dict get $group_pins $group] {
    lassign $entry gate name parity
    set pin [dict get $pin_of $name]
    lassign [opened_activity $gate] density duty
    if { $parity } {
      set duty [expr {1.0 - $duty}]
    }
    dict lappend settings [list $density $duty] $pin

    # Back to the activity of the sign-off run afterwards
    set key [string map {/ .} $name]
    if { [info exists ::so::activity($key)] } {
      dict lappend saved $::so::activity($key) $pin
    } else {
      dict lappend saved [lrange [get_property $pin activity] 0 1] $pin
    }
  }
  dict for {setting pins} $settings {
    lassign $setting density duty
    set_power_activity -pins $pins -density [expr {$density * $per_ns}] -duty $duty
  }
  foreach port $gates {
    if { [dict exists $root_activity $port] } {
      lassign [dict get $root_activity $port] density duty
      set_power_activity -input_ports [get_ports $port] -density [expr {$density * $per_ns}] -duty $duty
    }
  }

  lassign [lindex [dict get $group_pins $group] 0] gate name
  set expected [lindex [opened_activity $gate] 0]
  set density [lindex [get_property [dict get $pin_of $name] activity] 0]
  if { abs($density - $expected) > 0.01 * $expected } {
    puts "Error: $name took density $density, expected $expected"
    exit 1
  }

  report_power -instances [dict get $cell_of $group] -digits 9 > $out/gate_$group.txt

  dict for {setting pins} $saved {
    lassign $setting density duty
    set_power_activity -pins $pins -density [expr {$density * $per_ns}] -duty $duty
  }
  foreach port $gates {
    if { [dict exists $root_activity $port] } {
      lassign $::so::activity($port) density duty
      set_power_activity -input_ports [get_ports $port] -density [expr {$density * $per_ns}] -duty $duty
    }
  }
}
