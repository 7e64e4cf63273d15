# ----------------------------------------------------------------------
# power_breakdown.tcl
# Instance power with all activity, then with clocks alone
# ----------------------------------------------------------------------

set run $::env(BREAKDOWN_RUN)
set out $::env(BREAKDOWN_OUT)

# ----------------------------------------------------------------------
# Layout, parasitics and activity of the sign-off run
# ----------------------------------------------------------------------

read_liberty $::env(BREAKDOWN_CELL_LIB)
foreach lib [lsort [glob $run/power/macro*.lib]] {
  read_liberty $lib
}
read_db $run/layout/final.odb
read_spef [glob $run/parasitics/*.spef]

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc

# The activity file fills an array in a namespace that it does not
# create itself.
namespace eval ::so {}
source $run/activity/activity.tcl

report_power -instances [get_cells *] -digits 9 > $out/real.txt

# ----------------------------------------------------------------------
# Clock nets alone
# ----------------------------------------------------------------------

set handle [open $::env(BREAKDOWN_OUT)/clock_pins.txt]
set clock_pins [dict create]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set clock_pins $name 1
}
close $handle

# Every other pin and input port keeps its duty, and with it the cell's
# leakage, and stops switching.
set quiet [dict create]
foreach pin [get_pins -hierarchical *] {
  if { [dict exists $clock_pins [string map {\\ {}} [get_full_name $pin]]] } {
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
