# ----------------------------------------------------------------------
# diodes.tcl
# Antenna diodes at the partitions' inputs, outline B
# ----------------------------------------------------------------------

# A partition's abstract gives its inputs' gate area, but the router's
# repair left two long scan inputs at a ratio of 210 to 218 against 200
# in sign-off. Every partition input therefore gets a diode beside its
# pin before global routing, so that no net into a partition depends on
# the repair.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set dbu    [$block getDbUnitsPerMicron]
set row    [expr {round(3.78 * $dbu)}]
set count  0
set skipped 0
set at_driver 0

proc on_a_row {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock] || [[$instance getMaster] getName] ne "rxbf_partition"} {
    continue
  }
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }

    # Beside the pin, on the side away from the partition
    set box [$instance getBBox]
    if {$y <= [$box yMin] + $row} {
      set y [expr {[$box yMin] - 2 * $row}]
    } elseif {$y >= [$box yMax] - $row} {
      set y [expr {[$box yMax] + $row}]
    }
    # Pins on the plain channels and the north row's sample pins have no
    # row beside them, so their diode stands at the net's driver, which
    # the same long wire joins to the pin.
    if {![on_a_row $x $y]} {
      set driver {}
      foreach other [$net getITerms] {
        if {[$other getIoType] eq "OUTPUT"} { set driver [$other getInst] }
      }
      if {$driver eq {} || [[$driver getMaster] isBlock]} {
        incr skipped
        continue
      }
      lassign [$driver getLocation] x y
      incr at_driver
    }
    set cell [odb::dbInst_create $block $diode "partition_diode_$count"]
    # A net kept from repair takes its diode all the same.
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$cell findITerm A] connect $net
    $net setDoNotTouch $kept
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr count
  }
}
utl::info FLW 940 "Placed $count antenna diodes at partition inputs, $at_driver of them at the driver of a pin beyond the rows, and none at $skipped pins driven by a partition."

global_connect
detailed_placement
check_placement

# ----------------------------------------------------------------------
# AXI reset wire
# ----------------------------------------------------------------------

# The AXI reset falls through the gap beside the keep-out among the AXI
# data wires, so it keeps twice the spacing from them, to hold coupling
# off an asynchronous reset.
create_ndr -name reset_spacing -spacing *2
assign_ndr -ndr reset_spacing -net s_axi_aresetn
