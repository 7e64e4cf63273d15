# ----------------------------------------------------------------------
# floorplan.tcl
# Line-buffer SRAMs and their halos of the two-row outlines
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

set core_west  [microns [$core xMin]]
set core_south [microns [$core yMin]]
set core_east  [microns [$core xMax]]
set site_width 0.48
set row_height 3.78

set halo     [lindex $::env(MACRO_PLACE_HALO) 0]
set pin_halo $::env(MACRO_PIN_HALO)

# ----------------------------------------------------------------------
# Line buffers by channel
# ----------------------------------------------------------------------

# Each SRAM is found by the channel index in its instance name.
set line_buffers {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { ![regexp {channel\D*?(\d+)} [$inst getName] -> channel] } {
    utl::error FLW 911 "No channel index in the name of the macro [$inst getName]."
  }
  dict set line_buffers $channel $inst
}
set count [dict size $line_buffers]
for { set channel 0 } { $channel < $count } { incr channel } {
  if { ![dict exists $line_buffers $channel] } {
    utl::error FLW 912 "Expected one SRAM for each channel from 0 up, found [dict keys $line_buffers]."
  }
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# The lower half of the channels stands on the west edge and the rest on
# the east edge, each column stacked from the south edge up, with the pin
# edge turned upright and facing the centre. The first and the last
# channel sit in the south corners, next to their sample pins.
set west_count [expr { ($count + 1) / 2 }]
set spots {}
for { set channel 0 } { $channel < $count } { incr channel } {
  if { $channel < $west_count } {
    dict set spots $channel [list west $channel]
  } else {
    dict set spots $channel [list east [expr { $count - 1 - $channel }]]
  }
}

# The SRAM's pins lie along one long edge, so a quarter turn one way or
# the other faces them east or west.
proc pin_side { inst } {
  set box [$inst getBBox]
  set pins_x {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in { POWER GROUND } } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      lappend pins_x $x
    }
  }
  set mean [expr { [tcl::mathop::+ {*}$pins_x] / double([llength $pins_x]) }]
  return [expr { $mean > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west" }]
}

dict for { channel spot } $spots {
  lassign $spot column level
  set inst   [dict get $line_buffers $channel]
  set master [$inst getMaster]
  set width  [microns [$master getHeight]]
  set height [microns [$master getWidth]]

  if { $column eq "west" } {
    set x $core_west
    set facing east
  } else {
    set x [expr { $core_west + floor(($core_east - $width - $core_west) / $site_width) * $site_width }]
    set facing west
  }
  set pitch [expr { ceil(($height + $halo) / $row_height) * $row_height }]
  set y [expr { $core_south + $level * $pitch }]

  foreach orientation { R90 R270 } {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    if { [pin_side $inst] eq $facing } {
      break
    }
  }
  if { [pin_side $inst] ne $facing } {
    utl::error FLW 913 "No quarter turn faces the pins of [$inst getName] $facing."
  }
  $inst setPlacementStatus FIRM
  utl::info FLW 914 [format "Channel %d SRAM at (%.2f, %.2f) %s, pins facing %s." \
    $channel $x $y [$inst getOrient] $facing]
}

# ----------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------

# Rows are cut at the plain halo all round, and the pin edge gets the
# rest of its wider halo as a placement blockage. Each row keeps both of
# its pieces, so that the rails above the SRAM stacks join the straps
# over them to the rest of the grid.
set halo_dbu [expr { round($halo * $dbu) }]
foreach inst [dict values $line_buffers] {
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $halo_dbu }]
  set x1 [expr { [$box xMax] + $halo_dbu }]
  set y0 [expr { [$box yMin] - $halo_dbu }]
  set y1 [expr { [$box yMax] + $halo_dbu }]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1 || [$row_box yMax] <= $y0 || [$row_box yMin] >= $y1 } {
      continue
    }
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set step   [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set row_x1 [$row_box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr { ($x0 - $origin_x) / $step }]
    if { $west_sites > 0 } {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $step
    }
    set east_start [expr { $origin_x + int(ceil(double($x1 - $origin_x) / $step)) * $step }]
    set east_sites [expr { ($row_x1 - $east_start) / $step }]
    if { $east_sites > 0 } {
      odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient HORIZONTAL $east_sites $step
    }
  }
}

foreach inst [dict values $line_buffers] {
  set box [$inst getBBox]
  if { [pin_side $inst] eq "east" } {
    set from [expr { [$box xMax] + round($halo * $dbu) }]
    set to   [expr { [$box xMax] + round($pin_halo * $dbu) }]
  } else {
    set from [expr { [$box xMin] - round($pin_halo * $dbu) }]
    set to   [expr { [$box xMin] - round($halo * $dbu) }]
  }
  odb::dbBlockage_create $block $from [$box yMin] $to [$box yMax]
}
