# ----------------------------------------------------------------------
# macros.tcl
# Partitions, column banks and keep-out of the top
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------

# Four copies stand at full height from the sample buffer strip, west to
# east by index, flush with the core's west edge.
set partitions [floorplan::instances_of $floorplan::partition_cell]
if {[llength $partitions] != 4} {
    utl::error FLW 111 "Expected 4 partitions, found [llength $partitions]."
}

set partition_master [[lindex $partitions 0] getMaster]
set partition_width  [floorplan::um [$partition_master getWidth]]
set partition_height [floorplan::um [$partition_master getHeight]]
lassign [floorplan::core_box] core_x0 core_y0 core_x1 core_y1

set channel $floorplan::channel
if {$channel > $floorplan::channel_max} {
    utl::error FLW 112 "Channel of $channel um is over $floorplan::channel_max um."
}

set x $core_x0
set y [expr {$core_y0 + $floorplan::south_strip}]
set halo $floorplan::partition_halo
foreach partition $partitions {
    floorplan::place $partition $x $y R0
    floorplan::halo $partition $halo 0 $halo 0
    lassign [floorplan::inst_box $partition] x0 y0 x1 y1
    floorplan::cut_rows_in [expr {$x0 - $halo}] $y0 [expr {$x1 + $halo}] $y1
    set x [expr {$x + $partition_width + $channel}]
}
lassign [floorplan::partition_span] partition_x0 partition_x1 partition_top

# ----------------------------------------------------------------------
# Routing strip and gap
# ----------------------------------------------------------------------

lassign [floorplan::keepout_box] keepout_x0 keepout_y0 - -
set strip [expr {$core_y1 - $partition_top}]
set gap   [expr {$keepout_x0 - $partition_x1}]
utl::info FLW 113 [format "Partitions of %.2f x %.2f um, channels of %.2f um,\
    north strip of %.2f um, gap of %.2f um west of the keep-out." \
    $partition_width $partition_height $channel $strip $gap]
if {$strip < $floorplan::strip_min - 0.005 || $gap < $floorplan::gap_min - 0.005} {
    utl::error FLW 114 "Strip or gap below $floorplan::strip_min and $floorplan::gap_min um; resize the die."
}

# The gap holds no rows, because the via stacks from its straps down to
# the rails would block the crossing tracks. The strip and the channels
# hold only buffers.
floorplan::hard_blockage $partition_x1 [expr {$keepout_y0 - $floorplan::ring_band}] $keepout_x0 $core_y1
floorplan::cut_rows_in $partition_x1 [expr {$keepout_y0 - $floorplan::ring_band}] $keepout_x0 $core_y1

floorplan::soft_blockage $core_x0 $partition_top $partition_x1 $core_y1
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    lassign [floorplan::inst_box $west] - - west_x1 -
    lassign [floorplan::inst_box $east] east_x0 - - -
    floorplan::soft_blockage $west_x1 $core_y0 $east_x0 $partition_top
}

# ----------------------------------------------------------------------
# Bank memories
# ----------------------------------------------------------------------

# The banks stand upright in two stacks at the foot of the column, the
# west stack with its pins facing east and the east stack flush with the
# core edge, pins facing west, so that the bank logic sits between them.
# Upright banks keep the column to the keep-out's width and the gap.
set banks [floorplan::instances_of $floorplan::sram_cell]
if {[llength $banks] != 4} {
    utl::error FLW 115 "Expected 4 bank memories in the top, found [llength $banks]."
}

set bank_master [[lindex $banks 0] getMaster]
set bank_width  [floorplan::um [$bank_master getHeight]]
set bank_height [floorplan::um [$bank_master getWidth]]
set bank_halo   $floorplan::bank_halo

set west_x [expr {$core_x0 + ceil(($partition_x1 + $halo + $bank_halo - $core_x0) / $floorplan::site_width) \
                   * $floorplan::site_width}]
set east_x [expr {$core_x0 + [floorplan::snap_down [expr {$core_x1 - $bank_width - $core_x0}] \
                                  $floorplan::site_width]}]
set pitch  [expr {ceil(($bank_height + $floorplan::bank_stack_gap) / $floorplan::row_height) \
                  * $floorplan::row_height}]
set spots [list [list $west_x $core_y0 east] [list $west_x [expr {$core_y0 + $pitch}] east] \
                [list $east_x $core_y0 west] [list $east_x [expr {$core_y0 + $pitch}] west]]

foreach bank $banks spot $spots {
    lassign $spot bank_x bank_y facing
    foreach orient {R90 R270} {
        $bank setPlacementStatus PLACED
        floorplan::place $bank $bank_x $bank_y $orient
        if {[floorplan::pin_side $bank] eq $facing} break
    }
    if {[floorplan::pin_side $bank] ne $facing} {
        utl::error FLW 116 "No quarter turn faces the pins of [$bank getName] $facing."
    }
    set west  [expr {$facing eq "west" ? $floorplan::bank_pin_halo : $bank_halo}]
    set east  [expr {$facing eq "east" ? $floorplan::bank_pin_halo : $bank_halo}]
    floorplan::halo $bank $west $bank_halo $east $bank_halo
    lassign [floorplan::inst_box $bank] x0 y0 x1 y1
    floorplan::cut_rows_in [expr {$x0 - $west}] [expr {$y0 - $bank_halo}] [expr {$x1 + $east}] [expr {$y1 + $bank_halo}]
    utl::info FLW 117 [format "Bank %s at (%.2f, %.2f) %s, pins facing %s." \
        [$bank getName] $bank_x $bank_y [$bank getOrient] $facing]
}

lassign [floorplan::inst_box [lindex $banks end]] - - - stack_top
if {$stack_top + $bank_halo > $keepout_y0 - $floorplan::ring_band} {
    utl::error FLW 118 "The bank stacks reach the keep-out; resize the die."
}

# ----------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------

# Nothing may stand in the keep-out on any layer. The placement blockage
# also covers the band where the ring steps around it.
floorplan::hard_blockage [expr {$keepout_x0 - $floorplan::ring_band}] [expr {$keepout_y0 - $floorplan::ring_band}] \
    $core_x1 $core_y1
floorplan::cut_rows_in [expr {$keepout_x0 - $floorplan::ring_band}] [expr {$keepout_y0 - $floorplan::ring_band}] \
    $core_x1 $core_y1
lassign [floorplan::keepout_box] x0 y0 x1 y1
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        floorplan::obstruction $layer $x0 $y0 $x1 $y1
    }
}
