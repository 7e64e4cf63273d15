# ----------------------------------------------------------------------
# pins.tcl
# Port placement of the top by interface, outline B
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

proc place_edge {name edge position {layer {}}} {
    lassign [floorplan::die_box] x0 y0 x1 y1
    switch $edge {
        north { set default $floorplan::vertical_pin_layer;   set location [list $position $y1] }
        south { set default $floorplan::vertical_pin_layer;   set location [list $position $y0] }
        west  { set default $floorplan::horizontal_pin_layer; set location [list $x0 $position] }
        east  { set default $floorplan::horizontal_pin_layer; set location [list $x1 $position] }
    }
    if {$layer eq {}} { set layer $default }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

# Spread ports evenly over one span of an edge. With two layers, each
# place takes one port on each, so that twice as many fit.
proc spread {names edge from to {layers {}}} {
    set count [llength $names]
    if {$count == 0} return
    set per_place [expr {max(1, [llength $layers])}]
    set places [expr {int(ceil($count / double($per_place)))}]
    set step [expr {($to - $from) / double($places)}]
    set index 0
    foreach name $names {
        set position [expr {$from + ($index / $per_place + 0.5) * $step}]
        place_edge $name $edge $position [lindex $layers [expr {$index % $per_place}]]
        incr index
    }
}

# x of a partition pin's net's partition pin, by port name
proc partition_pin_x {partition pin_pattern} {
    set found {}
    foreach iterm [$partition getITerms] {
        if {![string match $pin_pattern [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            lappend found [list [$bterm getName] [floorplan::um [lindex [$iterm getAvgXY] 1]]]
        }
    }
    lsort -real -index 1 $found
}

set partitions [floorplan::instances_of $floorplan::partition_cell]

# ----------------------------------------------------------------------
# Sample bus
# ----------------------------------------------------------------------

# Channel order runs west to east. The south row's ports stand under the
# partition pins that they feed. The north row's ports lie between them,
# and their wires run north over the partition below on TopMetal1, since
# the north row is mirrored and takes its samples on the north edge.
# smp_valid reaches every partition and the sequencer, so it enters in
# the channel between the pairs.
set south_row {}
foreach partition $partitions index {0 1 2 3} {
    if {[lindex [dict get $floorplan::sites $index] 1] eq "south"} {
        foreach entry [partition_pin_x $partition smp_data*] {
            place_edge {*}[lindex $entry 0] south [lindex $entry 1]
        }
    }
    dict set sample_span $index [partition_pin_x $partition smp_data*]
}
set margin 6.0
foreach {north south_before south_after} {1 0 2 3 2 {}} {
    set names [lmap entry [dict get $sample_span $north] { lindex $entry 0 }]
    set from [expr {[lindex [dict get $sample_span $south_before] end 1] + $margin}]
    if {$south_after ne {}} {
        set to [expr {[lindex [dict get $sample_span $south_after] 0 1] - $margin}]
    } else {
        set to [expr {$partition_x1 - $margin}]
    }
    spread [lsort -dictionary $names] south $from $to
}

lassign [floorplan::inst_box [lindex $partitions 0]] - - west_x1 -
lassign [floorplan::inst_box [lindex $partitions 2]] east_x0 - - -
place_edge smp_valid south [expr {($west_x1 + $east_x0) / 2.0 - 3.0}]

# The clock enters beside smp_valid, between the pairs, so that its tree
# starts in the strip between the root gates. The long branch runs to the
# column, whose registers are balanced to the partitions' leaves.
place_edge clk south [expr {($west_x1 + $east_x0) / 2.0 + 3.0}]

# ----------------------------------------------------------------------
# Cascade input
# ----------------------------------------------------------------------

# The cascade input enters the west edge at the sample strip, whose rows
# hold its input register, and runs east along the strip.
lassign [floorplan::core_box] core_x0 core_y0 core_x1 core_y1
spread [ports_matching {cas_in_sum* cas_in_beam* cas_in_valid}] west 6.0 [expr {$core_y0 + $floorplan::south_strip}]

# ----------------------------------------------------------------------
# Partition scan chains
# ----------------------------------------------------------------------

# Chains 0 to 15 run from port to partition pin without top logic. Their
# ports stand on the south edge on Metal2, below the partition pins, so
# that the wires run north on TopMetal1 over the south row, as the clock
# wires do, and the port buffers stand in the strip. The north copy's
# ports stand two tracks east of the south copy's.
set partition_scan {}
foreach partition $partitions index {0 1 2 3} {
    set offset [expr {[lindex [dict get $floorplan::sites $index] 1] eq "north" ? 0.96 : 0.0}]
    foreach entry [concat [partition_pin_x $partition scan_in*] [partition_pin_x $partition scan_out*]] {
        lassign $entry name x
        place_edge $name south [expr {$x + $offset}] Metal2
        lappend partition_scan $name
    }
}

# ----------------------------------------------------------------------
# Clocks, resets, test and AXI4-Lite
# ----------------------------------------------------------------------

# Everything that the column's logic takes from the north enters over the
# gap beside the keep-out and drops straight into the column. The AXI
# clock and reset stand apart at the gap's west side, each on Metal4
# alone with a free place on either side, so that no data wire runs
# beside them at the pins.
set gap_x0 [expr {$partition_x1 + 1.0}]
place_edge s_axi_aclk north [expr {$gap_x0 + 1.0}] Metal4
place_edge s_axi_aresetn north [expr {$gap_x0 + 3.0}] Metal4

set placed_scan $partition_scan
set top_scan [lmap name [ports_matching {scan_in* scan_out*}] {
    expr {$name in $placed_scan ? [continue] : $name}
}]
set axi [ports_matching {s_axi_aw* s_axi_w* s_axi_b* s_axi_araddr* s_axi_arvalid s_axi_arready s_axi_r*}]
spread [concat [ports_matching {rst_n test_mode scan_en}] $top_scan $axi] north \
    [expr {$gap_x0 + 5.0}] [expr {$keepout_x0 - 1.0}] {Metal4 Metal2}

# ----------------------------------------------------------------------
# Cascade output
# ----------------------------------------------------------------------

# The output leaves the east edge below the keep-out, beside the column's
# logic.
spread [ports_matching {cas_out_sum* cas_out_beam* cas_out_valid}] east \
    [expr {$keepout_y0 - 300.0}] [expr {$keepout_y0 - $floorplan::ring_band - 1.0}]

# ----------------------------------------------------------------------
# Root gates
# ----------------------------------------------------------------------

# The channels hold no rows, so each partition's root gate stands in the
# sample strip below its clock pin, and its output runs north on
# TopMetal1 over the south row. The gates of a pair share the pin's x
# and stand one cell width apart.
set strip_y [expr {$core_y0 + $floorplan::row_height}]
set gates 0
foreach partition $partitions {
    set pin [$partition findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 212 "No net on the clock pin of [$partition getName]."
    }
    set gate {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { set gate [$iterm getInst] }
    }
    if {$gate eq {} || ![string match *u_root_gate* [$gate getName]]} {
        utl::error FLW 213 "The clock pin of [$partition getName] is not driven by a root gate."
    }
    lassign [$pin getAvgXY] - pin_x -
    set x [expr {[floorplan::um $pin_x] + ($gates % 2) * 12.0}]
    set x [expr {$core_x0 + [floorplan::snap_down [expr {$x - $core_x0}] $floorplan::site_width]}]
    set orient R0
    foreach row [$block getRows] {
        lassign [floorplan::box_um [$row getBBox]] rx0 ry0 rx1 ry1
        if {abs($ry0 - $strip_y) < 0.01 && $x >= $rx0 && $x <= $rx1} { set orient [$row getOrient] }
    }
    floorplan::place $gate $x $strip_y $orient
    utl::info FLW 214 [format "Root gate %s at (%.2f, %.2f) for %s." [$gate getName] $x $strip_y [$partition getName]]
    incr gates
}

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
        utl::error FLW 211 "Port [$bterm getName] was not placed."
    }
}
