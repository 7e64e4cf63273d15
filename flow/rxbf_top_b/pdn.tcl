# ----------------------------------------------------------------------
# pdn.tcl
# Power grid of the top: ring, straps, rails and vias
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] grid.tcl]

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

# The memories' core and array supplies both go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Ring
# ----------------------------------------------------------------------

# The grid generator draws rings only as rectangles, so the ring that
# steps around the keep-out is drawn here.
foreach piece [grid::ring_pieces] {
    grid::rect {*}$piece RING
}

# ----------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------

# The top's share of the drop is 0.8% of the 1.20 V nominal supply of
# the power corner, 9.6 mV per rail from the taps to the partition pins.
# The grid feeds the top and the four partitions, 158.9 mW of cells at
# full load, so a rail carries 132 mA over the 2,979 um of the core.
# Each rail has one TopMetal2 strap per partition pin pitch of 75.6 um,
# so a strap carries 3.36 mA along the 1,880 um between the ring's north
# and south sides, fed at both ends. Its worst drop, at the middle, is
# I L R / (8 w) with R = 0.0145 ohm a square. The ring's 8 um sides take
# about 2.6 mV between the taps, and with 7.0 mV of the budget for the
# straps, w must be at least 1.7 um. The straps are 10 um wide, because
# TopMetal2 needs 25% density in every window (2 x 10 / 75.6 = 26%), and
# then drop 1.1 mV. The top's whole sign-off run of release 1.1 (commit
# d031a9f) gives 2.96 mV on VDD and 2.84 mV on VSS (0.247% and 0.237%).
#
# TopMetal2 is horizontal in the technology LEF and the grid generator
# draws straps only that way, so these north-south straps, and TopMetal1
# straps in the same columns over the top region, the sample strip and
# the channels, are drawn here. TopVia2 joins each TopMetal2 strap to
# the TopMetal1 below it along their whole overlap.
lassign [floorplan::die_box] - die_y0 - -
set south [expr {$die_y0 + $floorplan::ring_offset}]
set straps {}
foreach column [grid::columns] {
    lassign $column net_name x0 x1
    set middle [expr {($x0 + $x1) / 2.0}]
    set sx0 [expr {$middle - $grid::strap_width / 2.0}]
    set sx1 [expr {$middle + $grid::strap_width / 2.0}]
    set north [grid::strap_north $sx0 $sx1]
    grid::rect $net_name TopMetal2 $sx0 $south $sx1 $north STRIPE
    dict lappend straps $net_name [list $sx0 $south $sx1 $north]
}

set segments {}
foreach segment [grid::column_segments] {
    lassign $segment net_name x0 y0 x1 y1
    grid::rect $net_name TopMetal1 $x0 $y0 $x1 $y1 STRIPE
    dict lappend segments $net_name [list $x0 $y0 $x1 $y1]
}

set rows 0
foreach net_name $grid::rail_nets {
    set pins {}
    foreach partition [floorplan::instances_of $floorplan::partition_cell] {
        foreach {pin_net x0 y0 x1 y1} [grid::partition_pins $partition] {
            if {$pin_net eq $net_name} { lappend pins [list $x0 $y0 $x1 $y1] }
        }
    }
    set pieces [lsearch -all -inline -index 0 [grid::ring_pieces] $net_name]
    set sides    [lmap piece [lsearch -all -inline -index 1 $pieces TopMetal1] { lrange $piece 2 end }]
    set uprights [lmap piece [lsearch -all -inline -index 1 $pieces TopMetal2] { lrange $piece 2 end }]
    set own [dict get $straps $net_name]
    incr rows [grid::join_all $net_name $own $pins STRIPE]
    incr rows [grid::join_all $net_name $own [dict get $segments $net_name] STRIPE]
    incr rows [grid::join_all $net_name $own $sides RING]
    incr rows [grid::join_all $net_name $uprights $sides RING]
}
utl::info FLW 301 "[llength [grid::columns]] columns of straps, joined by $rows rows of TopVia2 cuts."

# ----------------------------------------------------------------------
# Bank supply pins
# ----------------------------------------------------------------------

# The grid generator joins only wires to wires, so each upright bank's
# Metal4 supply pins are drawn again as wires of their net, which the
# second build below joins to the TopMetal1 straps that cross them.
set pin_wires 0
foreach bank [floorplan::instances_of $floorplan::sram_cell] {
    dict for {name shapes} [grid::bank_pins $bank] {
        foreach shape $shapes {
            grid::rect [lindex $shape 0] Metal4 {*}[lrange $shape 1 end] STRIPE
            incr pin_wires
        }
    }
}
utl::info FLW 303 "$pin_wires bank supply pin shapes drawn as wires."

# ----------------------------------------------------------------------
# Rails
# ----------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

pdngen

# ----------------------------------------------------------------------
# Via stacks
# ----------------------------------------------------------------------

# A second build joins the rails and the banks' Metal4 supply pins to
# the TopMetal1 straps drawn above, which the first build could not see.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing
# A stack as wide as its strap blocks the Metal3 and Metal5 tracks of its
# gcell on every rail. Two cuts a layer carry the rails' few milliamperes.
add_pdn_connect -grid existing_grid -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid existing_grid -layers {Metal4 TopMetal1}
