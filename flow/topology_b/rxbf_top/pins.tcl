# ----------------------------------------------------------------------
# pins.tcl
# Port placement of the east-column top by interface
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
lassign [floorplan::die_box] die_x0 die_y0 die_x1 die_y1
lassign [floorplan::keepout_box] keepout_x0 keepout_y0 - -
lassign [floorplan::partition_span] partition_x0 partition_x1 partition_top

# Ports matching the patterns, in pattern order and then by bit
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        foreach name [lsort -dictionary $matched] {
            if {$name ni $names} { lappend names $name }
        }
    }
    return $names
}

# Spread ports evenly over one span of an edge
proc spread {names edge from to} {
    set count [llength $names]
    if {$count == 0} return
    set step [expr {($to - $from) / double($count)}]
    set position [expr {$from + $step / 2.0}]
    foreach name $names {
        place_edge $name $edge $position
        set position [expr {$position + $step}]
    }
}

proc place_edge {name edge position} {
    lassign [floorplan::die_box] x0 y0 x1 y1
    switch $edge {
        north { set layer $floorplan::vertical_pin_layer;   set location [list $position $y1] }
        south { set layer $floorplan::vertical_pin_layer;   set location [list $position $y0] }
        west  { set layer $floorplan::horizontal_pin_layer; set location [list $x0 $position] }
        east  { set layer $floorplan::horizontal_pin_layer; set location [list $x1 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

# Each port on the named partition pins stands straight over or under it
proc place_at_partition_pins {pin_pattern edge} {
    foreach partition [floorplan::instances_of $floorplan::partition_cell] {
        foreach iterm [$partition getITerms] {
            if {![string match $pin_pattern [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set x [floorplan::um [lindex [$iterm getAvgXY] 1]]
            foreach bterm [$net getBTerms] {
                place_edge [$bterm getName] $edge $x
            }
        }
    }
}

set partitions [floorplan::instances_of $floorplan::partition_cell]

# ----------------------------------------------------------------------
# Sample bus
# ----------------------------------------------------------------------

# Channel order runs west to east, each port under the partition pin that
# it feeds. smp_valid reaches every partition and the sequencer, so it
# enters in the middle channel.
place_at_partition_pins smp_data* south

lassign [floorplan::inst_box [lindex $partitions 1]] - - middle_x0 -
lassign [floorplan::inst_box [lindex $partitions 2]] middle_x1 - - -
place_edge smp_valid south [expr {($middle_x0 + $middle_x1) / 2.0}]

# ----------------------------------------------------------------------
# Partition scan chains
# ----------------------------------------------------------------------

# Chains 0 to 15 run from port to partition pin without top logic, so
# their ports stand over the partition pins and stay out of the strip.
place_at_partition_pins scan_in* north
place_at_partition_pins scan_out* north

# ----------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------

place_edge clk north [floorplan::die_middle]

# ----------------------------------------------------------------------
# AXI4-Lite, core reset and top test ports
# ----------------------------------------------------------------------

# They stand over the gap, so that their wires drop straight into the
# column beside the keep-out.
set placed_scan [ports_matching {scan_in* scan_out*}]
set top_scan {}
foreach name $placed_scan {
    if {[llength [[$block findBTerm $name] getBPins]] == 0} { lappend top_scan $name }
}
set gap_ports [concat [ports_matching {rst_n test_mode scan_en}] $top_scan \
                   [ports_matching {s_axi_aclk s_axi_aresetn s_axi_aw* s_axi_w* s_axi_b*
                                    s_axi_araddr* s_axi_arvalid s_axi_arready s_axi_r*}]]
spread $gap_ports north [expr {$partition_x1 + 2.0}] [expr {$keepout_x0 - 2.0}]

# ----------------------------------------------------------------------
# Cascade
# ----------------------------------------------------------------------

# The input enters the west edge at the strip and runs east in it. The
# output leaves the east edge below the keep-out, beside the top logic.
spread [ports_matching {cas_in_sum* cas_in_beam* cas_in_valid}] west \
    [expr {$partition_top + 1.0}] [expr {$die_y1 - $floorplan::ring_band}]
spread [ports_matching {cas_out_sum* cas_out_beam* cas_out_valid}] east \
    [expr {$keepout_y0 - 200.0}] [expr {$keepout_y0 - $floorplan::ring_band - 1.0}]

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
        utl::error FLW 211 "Port [$bterm getName] was not placed."
    }
}
