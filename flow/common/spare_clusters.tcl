# ----------------------------------------------------------------------
# spare_clusters.tcl
# Spare cell clusters spread by area, one clock each
# ----------------------------------------------------------------------

# This is spares.tcl with the spreading rule of the integration notes,
# section 12.3. spares.tcl stays frozen with the release 1.3 layout, in
# which clusters follow the cell count and all flops take one clock.

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set square [expr { round($::env(SPARE_SQUARE) * $dbu) }]
set mix    $::env(SPARE_MIX)
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
if { $tie_master eq "NULL" } {
  utl::error FLW 941 "The kit has no tie cell $::env(SPARE_TIE_CELL)."
}

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# Each entry is a clock port, alone for the default or as PORT=PATTERN
# for the squares that hold a cell whose name matches the pattern.
set default_clock ""
set clock_rules {}
foreach entry $::env(SPARE_CLOCKS) {
  lassign [split $entry =] port pattern
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    utl::error FLW 946 "No net on the spare flops' clock port $port."
  }
  if { $pattern eq "" } {
    set default_clock [$bterm getNet]
  } else {
    lappend clock_rules [list $pattern [$bterm getNet]]
  }
}
if { $default_clock eq "" } {
  utl::error FLW 947 "SPARE_CLOCKS names no default clock."
}

# ----------------------------------------------------------------------
# Squares
# ----------------------------------------------------------------------

# The squares start at the south-west-most logic cell, as the placer
# spread it, and each one that holds logic gets a cluster. Cells that the
# global placer left off the rows, over a block or in a channel, are
# counted only once legalized, so they are left out here.
set spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set row_bottoms [lsort -integer [dict keys $spans]]

proc on_a_row { x y } {
  upvar spans spans row_bottoms row_bottoms
  set index [expr { [lsearch -integer -sorted -bisect $row_bottoms $y] }]
  if { $index < 0 } {
    return 0
  }
  foreach span [dict get $spans [lindex $row_bottoms $index]] {
    lassign $span x0 x1 y1
    if { $x >= $x0 && $x < $x1 && $y < $y1 } {
      return 1
    }
  }
  return 0
}

set cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED" } {
    lassign [$inst getLocation] x y
    if { [on_a_row $x $y] } {
      lappend cells [list $x $y [$inst getName]]
    }
  }
}
if { [llength $cells] == 0 } {
  utl::error FLW 942 "No placed cells for the spare clusters."
}
set origin_x [tcl::mathfunc::min {*}[lmap cell $cells { lindex $cell 0 }]]
set origin_y [tcl::mathfunc::min {*}[lmap cell $cells { lindex $cell 1 }]]
utl::info FLW 948 [format "Squares from (%.2f, %.2f) um over %d placed cells." \
  [expr { $origin_x / double($dbu) }] [expr { $origin_y / double($dbu) }] [llength $cells]]

set squares [dict create]
foreach cell $cells {
  lassign $cell x y
  set key [list [expr { ($x - $origin_x) / $square }] [expr { ($y - $origin_y) / $square }]]
  dict lappend squares $key $cell
}

# The anchor of a square is its cell nearest the middle.
set anchors {}
foreach key [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $squares]]] {
  lassign $key column row
  set middle_x [expr { $origin_x + $column * $square + $square / 2 }]
  set middle_y [expr { $origin_y + $row * $square + $square / 2 }]
  set best {}
  set clock $default_clock
  foreach cell [dict get $squares $key] {
    lassign $cell x y name
    set distance [expr { abs($x - $middle_x) + abs($y - $middle_y) }]
    if { $best eq {} || $distance < [lindex $best 0] } {
      set best [list $distance $x $y]
    }
    foreach rule $clock_rules {
      if { $clock eq $default_clock && [string match [lindex $rule 0] $name] } {
        set clock [lindex $rule 1]
      }
    }
  }
  lappend anchors [list [lindex $best 1] [lindex $best 2] $clock]
}

# ----------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------

set masters {}
set cluster_width 0
foreach { name count } $mix {
  set master [$db findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 943 "The spare mix names $name, which the kit does not have."
  }
  for { set k 0 } { $k < $count } { incr k } {
    lappend masters $master
    set cluster_width [expr { $cluster_width + [$master getWidth] + [$tie_master getWidth] }]
  }
}

# The row nearest the anchor among those long enough for a cluster
proc cluster_row { x y width } {
  set best ""
  set best_gap 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set last [expr { [$box xMax] - $width }]
    if { $last < [$box xMin] } {
      continue
    }
    set gap [expr { abs([$box yMin] - $y) + max(0, [$box xMin] - $x, $x - $last) }]
    if { $best eq "" || $gap < $best_gap } {
      set best $row
      set best_gap $gap
    }
  }
  return $best
}

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

# Each spare has a tie cell of its own, so that a change frees one spare
# by cutting one short net, and no tie drives more than the kit's fanout
# limit. Every input is held low, which also holds a spare flop in reset.
# Gates and ties are dont_touch. The flops are not, because the tree
# builder must move their clock pins from the port net to its leaves.
set created 0
set flops [dict create]
set cluster 0
foreach anchor $anchors {
  lassign $anchor x y clock_net
  set row [cluster_row $x $y $cluster_width]
  if { $row eq "" } {
    utl::error FLW 945 "No row holds a spare cluster of [expr { $cluster_width / $dbu }] um."
  }
  set row_box [$row getBBox]
  set site [$row getSpacing]
  set x [expr { max([$row_box xMin], min($x - $cluster_width / 2, [$row_box xMax] - $cluster_width)) }]
  set x [expr { [$row_box xMin] + ($x - [$row_box xMin]) / $site * $site }]
  set y [$row_box yMin]
  set orient [$row getOrient]
  set counts {}
  foreach master $masters {
    set kind [regsub {^sg13g2_} [$master getName] {}]
    dict incr counts $kind
    set name [format "spare_%02d_%s_%d" $cluster $kind [dict get $counts $kind]]
    set spare [odb::dbInst_create $block $master $name]
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set tied [odb::dbNet_create $block ${name}_tied]
    foreach mterm [$tie_master getMTerms] {
      if { [$mterm getIoType] eq "OUTPUT" } {
        [$tie findITerm [$mterm getName]] connect $tied
      }
    }
    set is_flop 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in { POWER GROUND } || [$mterm getIoType] ne "INPUT" } {
        continue
      }
      if { [$mterm getName] eq "CLK" } {
        set is_flop 1
        [$spare findITerm CLK] connect $clock_net
      } else {
        [$spare findITerm [$mterm getName]] connect $tied
      }
    }
    foreach inst [list $tie $spare] {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr { $x + [[$inst getMaster] getWidth] }]
    }
    $tie setDoNotTouch 1
    if { $is_flop } {
      dict incr flops [$clock_net getName]
    } else {
      $spare setDoNotTouch 1
    }
    incr created
  }
  incr cluster
}

# The grid's connection rules were applied before these cells existed.
global_connect
utl::info FLW 944 [format "Placed %d spare cells with a tie each in %d clusters of %.0f um squares, flops by clock: %s." \
  $created $cluster [expr { $square / double($dbu) }] $flops]
