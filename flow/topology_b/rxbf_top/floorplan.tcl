# ----------------------------------------------------------------------
# floorplan.tcl
# Dimensions and procedures of the east-column top floorplan
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. rxbf_top floorplan.tcl]

namespace eval floorplan {

    # ------------------------------------------------------------------
    # Dimensions (um)
    # ------------------------------------------------------------------

    # Each channel holds a VDD and a VSS TopMetal2 strap of 10 um at its
    # quarters, which stand c / 2 - 10 apart and need the layer's 2 um.
    variable channel            24.00

    # Partition buses, cascade input and clock run east in the strip on
    # Metal3 and Metal5, and every bus into the column turns south in the
    # gap beside the keep-out on Metal2, Metal4 and TopMetal1.
    variable strip_min          66.78
    variable gap_min            117.12

    # Two stacks of two banks, turned upright, at the foot of the column
    variable bank_stack_gap     20.0

    # ------------------------------------------------------------------
    # Procedures
    # ------------------------------------------------------------------

    # Edge of a macro that its signal pins face, from their mean place
    proc pin_side {inst} {
        lassign [inst_box $inst] x0 y0 x1 y1
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            set sum_x [expr {$sum_x + [um $x]}]
            set sum_y [expr {$sum_y + [um $y]}]
            incr count
        }
        set mean_x [expr {$sum_x / $count}]
        set mean_y [expr {$sum_y / $count}]
        set offsets [dict create west [expr {$mean_x - $x0}] east [expr {$x1 - $mean_x}] \
                         south [expr {$mean_y - $y0}] north [expr {$y1 - $mean_y}]]
        lindex [lsort -real -stride 2 -index 1 $offsets] 0
    }

    # West and east edges and top of the partition row
    proc partition_span {} {
        variable partition_cell
        set partitions [instances_of $partition_cell]
        lassign [inst_box [lindex $partitions 0]] x0 - - -
        lassign [inst_box [lindex $partitions end]] - - x1 y1
        list $x0 $x1 $y1
    }
}
