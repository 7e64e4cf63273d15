# ----------------------------------------------------------------------
# pdn.tcl
# Power grid of the east-column top
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. rxbf_top grid.tcl]
source [file join [file dirname [info script]] floorplan.tcl]

# ----------------------------------------------------------------------
# Strap columns of the east column
# ----------------------------------------------------------------------

namespace eval grid {
    variable column_pitch 75.6
    variable pair_offset  10.0

    # Two pairs of 10 um TopMetal2 straps 20 um apart, 2 um between them
    variable pair_spacing 32.0

    # {net x0 y0 x1 y1} of the Metal4 supply pins of a bank, by pin name
    proc bank_pins {bank} {
        set transform [$bank getTransform]
        set found [dict create]
        foreach mterm [[$bank getMaster] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} continue
            set net_name [[[$bank findITerm [$mterm getName]] getNet] getName]
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] ne "Metal4"} continue
                    set rect [$box getBox]
                    $transform apply $rect
                    dict lappend found [$mterm getName] [list $net_name {*}[floorplan::box_um $rect]]
                }
            }
        }
        return $found
    }

    # x0 and x1 that the shapes of one pin span, leaving out the shapes
    # that run across the whole bank, which every strap crosses
    proc pin_band {bank shapes} {
        lassign [floorplan::inst_box $bank] bank_x0 - bank_x1 -
        set across [expr {0.95 * ($bank_x1 - $bank_x0)}]
        set short [lmap shape $shapes { expr {[lindex $shape 3] - [lindex $shape 1] < $across ? $shape : [continue]} }]
        set x0 [tcl::mathfunc::min {*}[lmap shape $short { lindex $shape 1 }]]
        set x1 [tcl::mathfunc::max {*}[lmap shape $short { lindex $shape 3 }]]
        list $x0 $x1
    }

    # Centres of the VDD and VSS pairs in the column. An upright bank's
    # supply pins run east to west, and VDD! covers only the band along
    # the pin edge and VDDARRAY! the rest, so each bank stack gets a pair
    # over each band, with its VDD strap inside the band. One more pair
    # stands at the column's west edge, and further pairs keep the pitch
    # of the partitions' straps.
    proc column_pairs {} {
        variable column_pitch
        variable pair_spacing
        lassign [floorplan::partition_span] - partition_x1 -
        lassign [floorplan::core_box] - - core_x1 -
        set anchors {}
        foreach bank [floorplan::instances_of $floorplan::sram_cell] {
            set pins [bank_pins $bank]
            foreach name {VDD! VDDARRAY!} {
                lassign [pin_band $bank [dict get $pins $name]] x0 x1
                lappend anchors [expr {round(($x0 + $x1) / 2.0 / 0.01) * 0.01}]
            }
        }
        variable pair_offset
        variable channel_strap_width
        set edge [expr {$partition_x1 + $floorplan::partition_halo + $pair_offset + $channel_strap_width / 2.0 + 1.0}]
        set anchors [lsort -real -unique [concat $edge $anchors]]
        set east [expr {$core_x1 + $column_pitch / 2.0}]
        set pairs $anchors
        foreach from [lrange $anchors 0 end] to [concat [lrange $anchors 1 end] $east] {
            set count [expr {int(ceil(($to - $from) / $column_pitch - 1e-6)) - 1}]
            for {set index 1} {$index <= $count} {incr index} {
                lappend pairs [expr {$from + $index * ($to - $from) / ($count + 1)}]
            }
        }
        set pairs [lsort -real $pairs]
        foreach west [lrange $pairs 0 end-1] east [lrange $pairs 1 end] {
            if {$east - $west < $pair_spacing} {
                utl::error FLW 304 [format "Strap pairs at %.2f and %.2f um overlap." $west $east]
            }
        }
        return $pairs
    }

    rename columns partition_columns
    proc columns {} {
        variable rail_nets
        variable channel_strap_width
        variable pair_offset
        set found [partition_columns]
        set half_width [expr {$channel_strap_width / 2.0}]
        foreach centre [column_pairs] {
            set vdd [expr {$centre - $pair_offset}]
            set vss [expr {$centre + $pair_offset}]
            lappend found [list [lindex $rail_nets 0] [expr {$vdd - $half_width}] [expr {$vdd + $half_width}]]
            lappend found [list [lindex $rail_nets 1] [expr {$vss - $half_width}] [expr {$vss + $half_width}]]
        }
        lsort -real -index 1 $found
    }

    # {net x0 y0 x1 y1} of the TopMetal1 straps drawn in the top. A
    # partition column stops at its partition, so that the strip's rails
    # are joined only at the channels and in the column, and no via stack
    # blocks the strip's tracks over the partitions.
    proc column_segments {} {
        variable edge_overhang
        lassign [floorplan::core_box] - core_y0 - -
        set core_y0 [expr {$core_y0 - $edge_overhang}]
        set partitions [floorplan::instances_of $floorplan::partition_cell]
        set segments {}
        foreach column [columns] {
            lassign $column net_name x0 x1
            set over {}
            foreach partition $partitions {
                lassign [floorplan::inst_box $partition] px0 py0 px1 -
                if {$x0 >= $px0 && $x1 <= $px1} { set over $py0 }
            }
            if {$over ne {}} {
                lappend segments [list $net_name $x0 $core_y0 $x1 $over]
            } else {
                lappend segments [list $net_name $x0 $core_y0 $x1 [column_north $x0 $x1]]
            }
        }
        return $segments
    }
}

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

# The straps keep the main floorplan's width and pitch: one TopMetal2
# strap per rail on each partition pin column and in each strap pair of
# the column, 10 um wide for the 25% density of TopMetal2, fed at both
# ends.
#
# TopMetal2 is horizontal in the technology LEF and the grid generator
# draws straps only that way, so these north-south straps, and TopMetal1
# straps in the same columns over the column, the channels and the
# sample buffer strip, are drawn here. TopVia2 joins each TopMetal2
# strap to the TopMetal1 below it along their whole overlap.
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

# The grid generator joins only wires to wires, so each bank's Metal4
# supply pins are drawn again as wires of their net, which the second
# build below joins to the TopMetal1 straps that cross them.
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

# A second build joins the rails and the upright banks' Metal4 supply
# pins to the TopMetal1 straps drawn above, which the first build could
# not see.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing
add_pdn_connect -grid existing_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid existing_grid -layers {Metal4 TopMetal1}
