# ----------------------------------------------------------------------
# macros.tcl
# Partitions, bank memories and keep-out of the top, outline B
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------

# Two rows of two, flush with the core's west edge above the sample
# buffer strip. The strip's height puts the partitions' edges inside a
# row, because a rail along an edge would be cut under the partitions
# and leave the cells of that row without a supply.
set partitions [floorplan::instances_of $floorplan::partition_cell]
if {[llength $partitions] != 4} {
    utl::error FLW 101 "Expected 4 partitions, found [llength $partitions]."
}

set partition_master [[lindex $partitions 0] getMaster]
set partition_width  [floorplan::um [$partition_master getWidth]]
set partition_height [floorplan::um [$partition_master getHeight]]
lassign [floorplan::core_box] core_x0 core_y0 core_x1 core_y1

if {$floorplan::channel > $floorplan::channel_max} {
    utl::error FLW 102 "Channel of $floorplan::channel um is over $floorplan::channel_max um."
}

set column_x [dict create \
    west $core_x0 \
    east [expr {$core_x0 + $partition_width + $floorplan::channel}]]
set row_y [dict create \
    south [expr {$core_y0 + $floorplan::south_strip}] \
    north [expr {$core_y0 + $floorplan::south_strip + $partition_height + $floorplan::row_channel}]]
if {$floorplan::row_channel > $floorplan::channel_max} {
    utl::error FLW 102 "Channel of $floorplan::row_channel um is over $floorplan::channel_max um."
}

set halo $floorplan::partition_halo
foreach partition $partitions index {0 1 2 3} {
    lassign [dict get $floorplan::sites $index] column row orient
    floorplan::place $partition [dict get $column_x $column] [dict get $row_y $row] $orient
    floorplan::halo $partition $halo 0 $halo 0
    lassign [floorplan::inst_box $partition] x0 y0 x1 y1
    floorplan::cut_rows_in [expr {$x0 - $halo}] $y0 [expr {$x1 + $halo}] $y1
    utl::info FLW 103 [format "Partition %s at (%.2f, %.2f) %s." [$partition getName] $x0 $y0 $orient]
}
lassign [floorplan::partition_span] partition_x0 partition_x1 partition_top

# ----------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------

# Both channels are plain: no rows, so that their tracks are left to the
# buses and the sample and clock wires that cross them.
set south_top [dict get $row_y south]
set channel_x0 [expr {$core_x0 + $partition_width}]
set channel_x1 [dict get $column_x east]
set band_y0 [expr {$south_top + $partition_height}]
set band_y1 [dict get $row_y north]

floorplan::hard_blockage $channel_x0 $south_top $channel_x1 $partition_top
floorplan::cut_rows_in $channel_x0 $south_top $channel_x1 $partition_top
floorplan::hard_blockage $partition_x0 $band_y0 $partition_x1 $band_y1
floorplan::cut_rows_in $partition_x0 $band_y0 $partition_x1 $band_y1



lassign [floorplan::keepout_box] keepout_x0 keepout_y0 - -
set gap [expr {$keepout_x0 - $partition_x1 - $halo}]
utl::info FLW 104 [format "Channels of %.2f and %.2f um, gap of %.2f um west of the keep-out." \
    $floorplan::channel $floorplan::row_channel $gap]
if {$gap < $floorplan::gap_min - 0.005} {
    utl::error FLW 105 "Gap of $gap um is below $floorplan::gap_min um; resize the die."
}
set gap_x0 [expr {$partition_x1 + $halo}]

# ----------------------------------------------------------------------
# Bank memories
# ----------------------------------------------------------------------

# The banks stand upright in two stacks at the foot of the column, the
# west stack with its pins facing east and the east stack flush with the
# core edge, pins facing west, so that the bank logic sits between them.
set banks [floorplan::instances_of $floorplan::sram_cell]
if {[llength $banks] != 4} {
    utl::error FLW 106 "Expected 4 bank memories in the top, found [llength $banks]."
}

set bank_master [[lindex $banks 0] getMaster]
set bank_width  [floorplan::um [$bank_master getHeight]]
set bank_height [floorplan::um [$bank_master getWidth]]
set bank_halo   $floorplan::bank_halo

set west_x [expr {$core_x0 + ceil(($gap_x0 + $bank_halo - $core_x0) / $floorplan::site_width) \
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
        utl::error FLW 107 "No quarter turn faces the pins of [$bank getName] $facing."
    }
    set west  [expr {$facing eq "west" ? $floorplan::bank_pin_halo : $bank_halo}]
    set east  [expr {$facing eq "east" ? $floorplan::bank_pin_halo : $bank_halo}]
    floorplan::halo $bank $west $bank_halo $east $bank_halo
    lassign [floorplan::inst_box $bank] x0 y0 x1 y1
    floorplan::cut_rows_in [expr {$x0 - $west}] [expr {$y0 - $bank_halo}] [expr {$x1 + $east}] [expr {$y1 + $bank_halo}]
    utl::info FLW 108 [format "Bank %s at (%.2f, %.2f) %s, pins facing %s." \
        [$bank getName] $bank_x $bank_y [$bank getOrient] $facing]
}

lassign [floorplan::inst_box [lindex $banks end]] - - - stack_top
if {$stack_top + $bank_halo > $keepout_y0 - $floorplan::ring_band} {
    utl::error FLW 109 "The bank stacks reach the keep-out; resize the die."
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
