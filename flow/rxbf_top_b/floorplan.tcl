# ----------------------------------------------------------------------
# floorplan.tcl
# Dimensions and procedures of the outline B floorplan
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. rxbf_top floorplan.tcl]

namespace eval floorplan {

    # ------------------------------------------------------------------
    # Dimensions (um)
    # ------------------------------------------------------------------

    # Two rows of two partitions beside the east column, parted by plain
    # channels. The strip along the south edge holds the sample port
    # buffers, the cascade input and the partitions' root gates.
    variable south_strip           12.60
    variable channel               22.56
    variable row_channel           28.98

    # Partition index by site: west and east pair, south and north row.
    # The north row is mirrored, so that every partition's control edge
    # faces the channel between the rows.
    variable sites {
        0 {west south R0}
        1 {west north MX}
        2 {east south R0}
        3 {east north MX}
    }

    # The AXI ports, the clocks, the core reset and the test controls
    # enter over the gap west of the keep-out.
    variable gap_min               77.0

    # Two stacks of two banks, turned upright, at the foot of the column,
    # pins facing each other
    variable bank_stack_gap        20.0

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

    # West edge, east edge and top of the placed partitions
    proc partition_span {} {
        variable partition_cell
        set boxes [lmap partition [instances_of $partition_cell] { inst_box $partition }]
        set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
        set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
        set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
        list $x0 $x1 $y1
    }
}
