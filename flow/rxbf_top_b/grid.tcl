# ----------------------------------------------------------------------
# grid.tcl
# Strap columns of the outline B power grid
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. rxbf_top grid.tcl]
source [file join [file dirname [info script]] floorplan.tcl]

namespace eval grid {

    # ------------------------------------------------------------------
    # Strap columns
    # ------------------------------------------------------------------

    # {net x0 x1} of every column: the partitions' TopMetal1 supply pins,
    # which the mirrored north row shares with the south row, and the
    # east column's pairs. The plain channels hold no rows and need no
    # straps of their own.
    proc columns {} {
        variable rail_nets
        variable channel_strap_width
        set found {}
        set partitions [floorplan::instances_of $floorplan::partition_cell]
        foreach partition $partitions {
            foreach {net_name x0 - x1 -} [partition_pins $partition] {
                lappend found [list $net_name $x0 $x1]
            }
        }
        set half_width [expr {$channel_strap_width / 2.0}]
        foreach centre [column_pairs] {
            variable pair_offset
            set vdd [expr {$centre - $pair_offset}]
            set vss [expr {$centre + $pair_offset}]
            lappend found [list [lindex $rail_nets 0] [expr {$vdd - $half_width}] [expr {$vdd + $half_width}]]
            lappend found [list [lindex $rail_nets 1] [expr {$vss - $half_width}] [expr {$vss + $half_width}]]
        }
        lsort -unique -real -index 1 $found
    }

    # ------------------------------------------------------------------
    # East column
    # ------------------------------------------------------------------

    # Pairs fill the column at this pitch at most. At the partitions'
    # 75.6 um a pair fell into the gap beside the keep-out, where the AXI
    # wires come down.
    variable column_pitch 80.0
    variable pair_offset  10.0

    # Two 10 um TopMetal2 straps 20 um apart, with 2 um to the next pair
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
        variable pair_offset
        variable channel_strap_width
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

    # {net x0 y0 x1 y1} of the TopMetal1 straps drawn in the top: each
    # partition column in the sample strip below the south row, and the
    # other columns over the full height. The channel between the rows
    # holds no rows, so no partition column comes down into it.
    proc column_segments {} {
        variable edge_overhang
        lassign [floorplan::core_box] - core_y0 - -
        set core_y0 [expr {$core_y0 - $edge_overhang}]
        set partitions [floorplan::instances_of $floorplan::partition_cell]
        set segments {}
        foreach column [columns] {
            lassign $column net_name x0 x1
            set north [column_north $x0 $x1]
            set covers {}
            foreach partition $partitions {
                lassign [floorplan::inst_box $partition] px0 py0 px1 py1
                if {$x0 >= $px0 && $x1 <= $px1} { lappend covers [list $py0 $py1] }
            }
            if {[llength $covers] == 0} {
                lappend segments [list $net_name $x0 $core_y0 $x1 $north]
                continue
            }
            set lowest [tcl::mathfunc::min {*}[lmap span $covers { lindex $span 0 }]]
            set highest [tcl::mathfunc::max {*}[lmap span $covers { lindex $span 1 }]]
            if {$lowest > $core_y0} { lappend segments [list $net_name $x0 $core_y0 $x1 $lowest] }
            if {$north > $highest} { lappend segments [list $net_name $x0 $highest $x1 $north] }
        }
        return $segments
    }
}
