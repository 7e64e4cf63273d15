# ----------------------------------------------------------------------
# topmetal2_space.tcl
# Wide-line spacing of the supply straps on TopMetal2, mended in metal
# ----------------------------------------------------------------------
#
# The kit's rule TM2.bR asks for 5.0 um between TopMetal2 lines where
# one of them is wider than 5.0 um and the two run side by side for more
# than 50 um. On the top, the ring's uprights (8 um wide, 3 um apart) and
# the strap pair of each channel between partitions (10 um wide, 4.88 um
# apart) run closer than that along the whole die.
#
# Of each such pair, the upright of TM2_SPACE_NET is narrowed on the side
# that faces its neighbour, until the gap is TM2_SPACE_GAP. A pin box of
# the net on that upright is narrowed with it. A TopVia2 array that the
# narrower upright no longer encloses is drawn again with as many columns
# as fit both the new upright and the old array's lower metal, at the
# same rows. No other shape, net or cell changes.
#
# Inputs: TM2_SPACE_ODB (routed database), TM2_SPACE_OUT (folder for
# 6_1_fill.odb, from which the flow's final report goes on), TM2_SPACE_NET, TM2_SPACE_GAP, and the
# rule's TM2_SPACE_MIN, TM2_SPACE_WIDE and TM2_SPACE_RUN (um).

read_db $::env(TM2_SPACE_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

set mend_net [$block findNet $::env(TM2_SPACE_NET)]
set gap_new  [expr {round($::env(TM2_SPACE_GAP) * $dbu)}]
set space    [expr {round($::env(TM2_SPACE_MIN) * $dbu)}]
set wide     [expr {round($::env(TM2_SPACE_WIDE) * $dbu)}]
set run      [expr {round($::env(TM2_SPACE_RUN) * $dbu)}]
set metal    [$tech findLayer TopMetal2]
set cut_layer [$tech findLayer TopVia2]
set grid     [$tech getManufacturingGrid]
if {$mend_net eq "NULL"} {
  utl::error FLW 401 "The layout has no net $::env(TM2_SPACE_NET)."
}
if {$gap_new < $space} {
  utl::error FLW 402 "TM2_SPACE_GAP is below the rule's space."
}

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------
# TopMetal2 shapes of the supply nets
# ----------------------------------------------------------------------

# {net box x0 y0 x1 y1} of every TopMetal2 shape of a special wire
proc topmetal2_shapes {} {
  set found {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $::metal} continue
        lappend found [list [$net getName] $box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}

# The rule's faults among the shapes: {i j gap run} for two shapes that
# face each other across less than the space, over a run longer than the
# rule's, where one of them is wider than the rule's width. Shapes that
# touch or overlap are one line.
proc faults {shapes} {
  set found {}
  set count [llength $shapes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] - - ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $shapes $j] - - bx0 by0 bx1 by1
      set width_a [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
      set width_b [expr {min($bx1 - $bx0, $by1 - $by0)}]
      if {$width_a <= $::wide && $width_b <= $::wide} continue
      set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
      if {$gap_x > 0 && $gap_y < 0} {
        set gap $gap_x
        set length [expr {-$gap_y}]
        set side_by_side x
      } elseif {$gap_y > 0 && $gap_x < 0} {
        set gap $gap_y
        set length [expr {-$gap_x}]
        set side_by_side y
      } else {
        continue
      }
      if {$gap < $::space && $length > $::run} {
        lappend found [list $i $j $gap $length $side_by_side]
      }
    }
  }
  return $found
}

set shapes [topmetal2_shapes]
set before [faults $shapes]
utl::info FLW 403 "[llength $shapes] TopMetal2 shapes of the supply nets, [llength $before] pairs closer than [um $space] um over more than [um $run] um."
if {[llength $before] == 0} {
  utl::error FLW 404 "No TopMetal2 pair breaks the wide-line spacing; the mend has nothing to do."
}

# ----------------------------------------------------------------------
# New outline of each upright to narrow
# ----------------------------------------------------------------------

# Index of the shape -> {x0 y0 x1 y1}. The shape of the mended net is
# narrowed on the side that faces the other, keeping its far edge.
set narrowed [dict create]
foreach fault $before {
  lassign $fault i j gap length side_by_side
  lassign [lindex $shapes $i] net_a - ax0 ay0 ax1 ay1
  lassign [lindex $shapes $j] net_b - bx0 by0 bx1 by1
  set where "([um [expr {min($ax1, $bx1)}]], [um [expr {max($ay0, $by0)}]])"
  if {$side_by_side ne "x"} {
    utl::error FLW 405 "TopMetal2 of $net_a and $net_b at $where lie one above the other; only uprights are mended."
  }
  if {$net_a eq [$mend_net getName] && $net_b ne $net_a} {
    set index $i
    set other [list $bx0 $bx1]
  } elseif {$net_b eq [$mend_net getName] && $net_a ne $net_b} {
    set index $j
    set other [list $ax0 $ax1]
  } else {
    utl::error FLW 406 "TopMetal2 of $net_a and $net_b at $where breaks the spacing, and not one of them alone is [$mend_net getName]."
  }
  lassign [lindex $shapes $index] - - x0 y0 x1 y1
  if {[dict exists $narrowed $index]} {
    lassign [dict get $narrowed $index] x0 y0 x1 y1
  }
  lassign $other ox0 ox1
  if {$ox0 >= $x1} {
    set x1 [expr {min($x1, $ox0 - $gap_new)}]
  } else {
    set x0 [expr {max($x0, $ox1 + $gap_new)}]
  }
  if {$x1 - $x0 < [$metal getMinWidth]} {
    utl::error FLW 407 "The upright at $where would be narrower than TopMetal2's minimum width."
  }
  dict set narrowed $index [list $x0 $y0 $x1 $y1]
}

# ----------------------------------------------------------------------
# Narrowing, with the pins and TopVia2 arrays on each upright
# ----------------------------------------------------------------------

# A via of the block with the given cut array, made once and reused
proc array_via {template columns rows} {
  set params [$template getViaParams]
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  set name "rxbf_topvia2_${columns}x${rows}"
  set via [$::block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $::block $name]
    $via setViaGenerateRule [$template getViaGenerateRule]
    $via setViaParams $params
  } else {
    set have [$via getViaParams]
    foreach key {XCutSize YCutSize XCutSpacing YCutSpacing XTopEnclosure YTopEnclosure \
                 XBottomEnclosure YBottomEnclosure NumCutCols NumCutRows} {
      if {[$have get$key] != [$params get$key]} {
        utl::error FLW 408 "The block's via $name has another $key than the arrays of the grid."
      }
    }
  }
  return $via
}

set pins_narrowed 0
set redrawn 0
foreach index [lsort -integer [dict keys $narrowed]] {
  lassign [lindex $shapes $index] net_name box x0 y0 x1 y1
  lassign [dict get $narrowed $index] nx0 ny0 nx1 ny1
  set wire [$box getSWire]

  # TopVia2 arrays whose centre lies in the old outline
  set arrays {}
  foreach candidate [$wire getWires] {
    if {![$candidate isVia]} continue
    set via [$candidate getBlockVia]
    if {$via eq "NULL" || ![$via hasParams]} continue
    if {[[$via getViaParams] getCutLayer] ne $cut_layer} continue
    set cx [expr {([$candidate xMin] + [$candidate xMax]) / 2}]
    set cy [expr {([$candidate yMin] + [$candidate yMax]) / 2}]
    if {$cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1} continue
    lappend arrays [list $candidate $via $cx $cy]
  }

  odb::dbSBox_create $wire $metal $nx0 $ny0 $nx1 $ny1 [$box getWireShapeType]
  odb::dbSBox_destroy $box
  utl::info FLW 409 "$net_name TopMetal2 ([um $x0], [um $y0]) - ([um $x1], [um $y1]) narrowed to [um [expr {$nx1 - $nx0}]] um, x from [um $nx0] to [um $nx1]."

  # Pin boxes of the net on the upright
  foreach bterm [$mend_net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach pin_box [$pin getBoxes] {
        if {[$pin_box getTechLayer] ne $metal} continue
        set px0 [$pin_box xMin]
        set py0 [$pin_box yMin]
        set px1 [$pin_box xMax]
        set py1 [$pin_box yMax]
        if {$px0 < $x0 || $px1 > $x1 || $py0 < $y0 || $py1 > $y1} continue
        if {$px0 >= $nx0 && $px1 <= $nx1} continue
        set qx0 [expr {max($px0, $nx0)}]
        set qx1 [expr {min($px1, $nx1)}]
        odb::dbBox_destroy $pin_box
        odb::dbBox_create $pin $metal $qx0 $py0 $qx1 $py1
        utl::info FLW 410 "Pin of $net_name at ([um [expr {($px0 + $px1) / 2}]], [um [expr {($py0 + $py1) / 2}]]) narrowed to x from [um $qx0] to [um $qx1]."
        incr pins_narrowed
      }
    }
  }

  # Arrays that the narrower upright no longer encloses
  foreach entry $arrays {
    lassign $entry candidate via cx cy
    set params  [$via getViaParams]
    set cut     [$params getXCutSize]
    set pitch   [expr {$cut + [$params getXCutSpacing]}]
    set top     [$params getXTopEnclosure]
    set columns [$params getNumCutCols]
    set rows    [$params getNumCutRows]
    set half    [expr {($columns * $cut + ($columns - 1) * [$params getXCutSpacing]) / 2}]
    if {$cx - $half - $top >= $nx0 && $cx + $half + $top <= $nx1} continue

    # The cuts must stay in the new upright with the top enclosure, and in
    # the old array's lower metal, which the lower line encloses.
    set low  [expr {max($nx0 + $top, $cx - $half)}]
    set high [expr {min($nx1 - $top, $cx + $half)}]
    set fit  [expr {int(floor(double($high - $low - $cut) / $pitch + 1e-6)) + 1}]
    if {$high - $low < $cut || $fit < 1} {
      utl::error FLW 411 "The narrowed upright at ([um $cx], [um $cy]) holds no TopVia2 cut over its lower line."
    }
    set new_via [array_via $via [expr {min($fit, $columns)}] $rows]
    set nx [expr {(($low + $high) / 2 / $grid) * $grid}]
    set via_shape [$candidate getWireShapeType]
    odb::dbSBox_destroy $candidate
    odb::dbSBox_create $wire $new_via $nx $cy $via_shape
    utl::info FLW 412 "$net_name TopVia2 array at ([um $cx], [um $cy]) of ${columns}x$rows cuts drawn again as ${fit}x$rows at ([um $nx], [um $cy])."
    incr redrawn
  }
}

# ----------------------------------------------------------------------
# Check and output
# ----------------------------------------------------------------------

set after [faults [topmetal2_shapes]]
if {[llength $after] > 0} {
  utl::error FLW 413 "[llength $after] TopMetal2 pairs still break the wide-line spacing after the mend."
}
utl::info FLW 414 "TopMetal2 mended: [dict size $narrowed] uprights narrowed, $pins_narrowed pin boxes narrowed, $redrawn TopVia2 arrays drawn again, no pair left."

write_db $::env(TM2_SPACE_OUT)/6_1_fill.odb
