# ----------------------------------------------------------------------
# flat_timing.tcl
# Setup and hold of the top and its partitions together
# ----------------------------------------------------------------------

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set limit   $::env(FLAT_UNANNOTATED_LIMIT)
set faults  {}

proc stop_on_faults {mode corner faults} {
  if { [llength $faults] > 0 } {
    foreach fault $faults {
      puts "FLAT $mode $corner FAIL $fault"
    }
    exit 1
  }
}

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rxbf_top

# Every partition must link to its netlist, never to a Liberty view or
# an empty box, and every leaf cell must have a timing model.
set partitions [get_cells -filter "ref_name == rxbf_partition" *]
if { [llength $partitions] == 0 } {
  lappend faults "no partition instance in the top"
}
foreach partition $partitions {
  if { ![get_property $partition is_hierarchical] } {
    lappend faults "[get_full_name $partition] is not linked to its netlist"
  }
}

set leaf_count 0
set unmodelled {}
foreach instance [get_cells -hierarchical *] {
  if { [get_property $instance is_hierarchical] } {
    continue
  }
  incr leaf_count
  if { [[$instance cell] liberty_cell] eq "NULL" } {
    lappend unmodelled "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
puts "flat netlist: [llength $partitions] partitions, $leaf_count leaf cells"
if { [llength $unmodelled] > 0 } {
  lappend faults "[llength $unmodelled] cells without a timing model"
  puts "cells without a timing model:"
  puts "  [join [lrange $unmodelled 0 19] "\n  "]"
}
stop_on_faults $mode $corner $faults

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(FLAT_PARTITION_SPEF)
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }

# Each unannotated driver that the report names, with its net, which is
# empty where the driver's output is open
set unannotated_drivers {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if { ![regexp {^\S+/\S+$} $name] } {
    continue
  }
  set driver [get_pins -quiet $name]
  if { $driver ne "" } {
    lappend unannotated_drivers $driver [get_nets -quiet -of_objects $driver]
  }
}

if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  lappend faults "the parasitic annotation report could not be read"
  set unannotated -1
  set partial -1
} else {
  puts $annotation

  # An output with no net, as on every unused spare, drives no wire and
  # so has no parasitics. A tie cell, which has no input, is left out as
  # well while its net reaches no other pin and no port, as a tie's does
  # once a metal change takes its spare. Such ties are named. Every other
  # driver counts, among them an unloaded output of any other cell and
  # one whose net ends at an output port of the top.
  set open_outputs 0
  set unloaded_ties {}
  set port_unannotated 0
  foreach {driver net} $unannotated_drivers {
    if { $net eq "" } {
      incr open_outputs
      continue
    }
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    if { $ports ne "" } {
      incr port_unannotated
    }
    set instance [$driver instance]
    if { $ports eq "" && [llength [get_pins -quiet -of_objects $net]] == 1
         && [get_pins -quiet -of_objects $instance -filter "direction == input"] eq "" } {
      lappend unloaded_ties [get_full_name $instance]
    }
  }
  set unannotated [expr { $unannotated - $open_outputs - [llength $unloaded_ties] }]
  puts "FLAT $mode $corner outputs without a net, left out: $open_outputs"
  puts "FLAT $mode $corner tie outputs without a load, left out: [llength $unloaded_ties] ([join $unloaded_ties {, }])"
  puts "FLAT $mode $corner unannotated drivers on nets to an output port: $port_unannotated"
  if { $unannotated + $partial > $limit } {
    lappend faults "[expr { $unannotated + $partial }] drivers without full parasitics, more than $limit"
  }
  if { $port_unannotated > 0 } {
    lappend faults "$port_unannotated drivers on nets to an output port without full parasitics"
  }
}

# Nets through a partition pin
# The top's net and the partition's own net at each pin are listed, the
# latter by its name in the partition's parasitics, so that the shell
# can count stray parasitic pins on them. Every unannotated driver on
# them is counted here.
set boundary_nets {}
set local_nets {}
foreach pin [get_pins -of_objects $partitions] {
  set outer [get_nets -quiet -of_objects $pin]
  if { $outer ne "" } {
    dict set boundary_nets [get_full_name $outer] 1
  }
  set inner [get_nets -quiet [get_full_name $pin]]
  if { $inner ne "" } {
    dict set boundary_nets [get_full_name $inner] 1
    dict set local_nets [get_name $inner] 1
  }
}
foreach {suffix names} [list top $boundary_nets partition $local_nets] {
  set stream [open [file join $::env(FLAT_OUT) ${mode}_${corner}.boundary_nets.$suffix] w]
  puts $stream [join [dict keys $names] "\n"]
  close $stream
}

set boundary_unannotated 0
foreach {driver net} $unannotated_drivers {
  if { $net ne "" && [dict exists $boundary_nets [get_full_name $net]] } {
    incr boundary_unannotated
  }
}
puts [format "FLAT %s %s boundary nets %d, unannotated drivers on them %d" \
  $mode $corner [dict size $boundary_nets] $boundary_unannotated]
if { $boundary_unannotated > 0 } {
  lappend faults "$boundary_unannotated drivers on nets through a partition pin without full parasitics"
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The sign-off view of the constraints is timed, with the scan controls
# held, and the port budgets count from the mean clock arrival of the
# built tree. The parasitics are read first, because the mean arrival
# is taken while the constraints are read.
unset -nocomplain ::env(FLOW_SCAN_CONTROLS_FREE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Clock gap
# ----------------------------------------------------------------------

# Mean arrival of each clock over every register of the flat design,
# partitions included
if { $mode eq "func" } {
  set core_arrival [mean_clock_arrival clk]
  set axi_arrival  [mean_clock_arrival s_axi_aclk]
  puts [format "FLAT %s %s clock gap clk - s_axi_aclk %.3f ns (mean arrival %.3f and %.3f ns)" \
    $mode $corner [expr { $core_arrival - $axi_arrival }] $core_arrival $axi_arrival]
}

# ----------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------

# Rising-edge arrival at a clock pin, midway between early and late
proc rising_arrival { pin } {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if { ![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late] } {
    return ""
  }
  return [expr { ($early + $late) / 2.0 }]
}

proc report_insertion { mode corner label arrivals } {
  if { [llength $arrivals] == 0 } {
    puts "FLAT $mode $corner FAIL no clock arrival for $label"
    return 1
  }
  set sorted [lsort -real $arrivals]
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  puts [format "FLAT %s %s insertion %-22s %6d pins  %.3f to %.3f ns (mean %.3f)" \
    $mode $corner $label [llength $arrivals] [lindex $sorted 0] [lindex $sorted end] $mean]
  return 0
}

if { $mode eq "func" } {
  set groups [dict create root_gates {} partition_pins {} partition_registers {} \
    core_registers {} axi_registers {}]
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *u_root_gate*] \
                 -filter "lib_pin_name == CLK"] {
    dict lappend groups root_gates [rising_arrival $pin]
  }
  foreach partition $partitions {
    set pin_arrival([get_full_name $partition]) [rising_arrival [get_pins [get_full_name $partition]/clk]]
    dict lappend groups partition_pins $pin_arrival([get_full_name $partition])
  }
  foreach {clock group} {clk core_registers s_axi_aclk axi_registers} {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if { [get_property [$pin instance] is_macro] } {
        continue
      }
      set arrival [rising_arrival $pin]
      if { $arrival eq "" } {
        continue
      }
      set name [get_full_name $pin]
      if { [regexp {^(u_partition[0-9]+)/} $name -> owner] } {
        dict lappend groups partition_registers [expr { $arrival - $pin_arrival($owner) }]
      } else {
        dict lappend groups $group $arrival
      }
    }
  }
  dict for {label arrivals} $groups {
    if { [report_insertion $mode $corner $label [lsearch -all -inline -not -exact $arrivals ""]] } {
      lappend faults "no clock arrival for $label"
    }
  }
}

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

set setup_wns     [sta::worst_slack -max]
set setup_tns     [sta::total_negative_slack -max]
set setup_failing [sta::endpoint_violation_count max]
set hold_wns      [sta::worst_slack -min]
set hold_tns      [sta::total_negative_slack -min]
set hold_failing  [sta::endpoint_violation_count min]

# Paths through a partition pin, from any clock group
set boundary [get_pins -of_objects $partitions]
foreach side {max min} {
  set boundary_wns($side) 1e30
  foreach path [find_timing_paths -through $boundary -path_delay $side -group_path_count 1] {
    set boundary_wns($side) [expr { min($boundary_wns($side), [get_property $path slack]) }]
  }
}

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

puts "\nWorst setup paths"
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -fields {net fanout} -digits 3
puts "\nWorst hold paths"
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -fields {net fanout} -digits 3

puts "\nWorst setup paths through a partition boundary"
report_checks -through $boundary -path_delay max -group_path_count 2 -sort_by_slack -digits 3
puts "\nWorst hold paths through a partition boundary"
report_checks -through $boundary -path_delay min -group_path_count 2 -sort_by_slack -digits 3

# Each pin that FLAT_PATHS_TO names, with the worst setup and hold path
# through it
if { [info exists ::env(FLAT_PATHS_TO)] && $::env(FLAT_PATHS_TO) ne "" } {
  set named [get_pins $::env(FLAT_PATHS_TO)]
  if { [llength $named] == 0 } {
    lappend faults "FLAT_PATHS_TO matches no pin"
  }
  puts "\nPaths to the named pins"
  foreach pin $named {
    foreach side {max min} {
      set path [lindex [find_timing_paths -through $pin -path_delay $side] 0]
      if { $path eq "" } {
        lappend faults "no $side path to [get_full_name $pin]"
        continue
      }
      puts [format "FLAT %-5s %-4s path %-3s %-32s from %-32s slack %7.3f" $mode $corner $side \
        [get_full_name $pin] [get_full_name [get_property $path startpoint]] [get_property $path slack]]
    }
  }
}

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

foreach {name value} [list setup $setup_wns hold $hold_wns] {
  if { $value < 0 } {
    lappend faults "$name slack is negative"
  }
}

puts [format "FLAT %-5s %-4s setup %8.3f %10.3f %6d  hold %8.3f %10.3f %6d  boundary %8.3f %8.3f  unannotated %d %d" \
  $mode $corner $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing \
  $boundary_wns(max) $boundary_wns(min) $unannotated $partial]

stop_on_faults $mode $corner $faults
puts "FLAT $mode $corner PASS"
