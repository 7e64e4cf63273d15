# ----------------------------------------------------------------------
# spare_eco.tcl
# Metal-only change on spare cells of a routed layout
# ----------------------------------------------------------------------

read_db $::env(SPARE_ECO_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Objects by name
# ----------------------------------------------------------------------

# The patch table names objects as the netlist does, and the database
# escapes their brackets.
proc escaped { name } {
  return [string map {[ \\[ ] \\]} $name]
}

# $kind is Net or Inst
proc find_object { kind name } {
  set block [ord::get_db_block]
  foreach candidate [list $name [escaped $name]] {
    set object [$block find$kind $candidate]
    if { $object ne "NULL" } {
      return $object
    }
  }
  return "NULL"
}

proc find_inst { name } {
  set inst [find_object Inst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 961 "The layout has no instance $name."
  }
  return $inst
}

# A net that a spare of the patch drives is new and made once. Every
# other net of the patch must exist in the layout.
proc patch_net { name } {
  global new_nets
  set net [find_object Net $name]
  if { $net ne "NULL" } {
    return $net
  }
  if { ![dict exists $new_nets $name] } {
    utl::error FLW 962 "The layout has no net $name."
  }
  return [odb::dbNet_create [ord::get_db_block] [escaped $name]]
}

set touched {}
proc touch { net } {
  global touched
  if { [lsearch -exact $touched $net] < 0 } {
    lappend touched $net
  }
}

# Put one pin on a net. Spares and their ties are dont_touch, which holds
# their pins, so it is lifted meanwhile.
proc reconnect { iterm net } {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# Move one pin to a net, leaving the net it was on
set new_loads [dict create]
set lost_pins [dict create]
proc move_pin { inst pin net } {
  global new_loads lost_pins
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 963 "[$inst getName] has no pin $pin."
  }
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    touch $old
    dict lappend lost_pins [$old getName] "[$inst getName]/$pin"
  }
  reconnect $iterm $net
  dict lappend new_loads [$net getName] $iterm
  touch $net
}

# ----------------------------------------------------------------------
# Patch table
# ----------------------------------------------------------------------

set rows {}
set new_nets [dict create]
set table [open $::env(SPARE_ECO_TABLE)]
while { [gets $table line] >= 0 } {
  if { [string match "#*" $line] || [string match "role\t*" $line] } {
    continue
  }
  lassign [split $line "\t"] role name cell inputs output
  if { $role ni { gate register reconnect } } {
    utl::error FLW 975 "The patch table has a row of unknown role $role."
  }
  lappend rows [list $role $name $cell $inputs $output]
  if { $output ne "" } {
    set net_name [lindex [split $output "="] 1]
    if { [find_object Net $net_name] ne "NULL" } {
      utl::error FLW 976 "The patch's new net $net_name is a net of the layout already."
    }
    dict set new_nets $net_name 1
  }
}
close $table
if { [llength $rows] == 0 } {
  utl::error FLW 977 "The patch table $::env(SPARE_ECO_TABLE) has no row."
}

set ties {}
set kept_ties {}
set flops {}
set used 0
foreach row $rows {
  lassign $row role name cell inputs output
  set inst [find_inst $name]
  if { [[$inst getMaster] getName] ne $cell } {
    utl::error FLW 964 "$name is a [[$inst getMaster] getName], not a $cell."
  }
  if { $role in { gate register } } {
    # A spare gives up its tie: the tie's net loses its last load.
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [string match "spare_*_tied" [$net getName]] } {
        lappend ties $net
      }
    }
    incr used
  }
  if { $role eq "register" } {
    lappend flops $name
  }
  foreach pair [split $inputs " "] {
    lassign [split $pair "="] pin net_name
    # An input given as tie stays on the spare's own tie, low.
    if { $net_name eq "tie" } {
      set tie [[$inst findITerm $pin] getNet]
      if { $tie eq "NULL" || ![string match "spare_*_tied" [$tie getName]] } {
        utl::error FLW 982 "$name/$pin is not on its tie."
      }
      lappend kept_ties $tie
      continue
    }
    move_pin $inst $pin [patch_net $net_name]
  }
  if { $output ne "" } {
    lassign [split $output "="] pin net_name
    move_pin $inst $pin [patch_net $net_name]
  }
}

# A net with wire or a via on a held layer keeps its wire. The held
# layers are those of the frozen check, cut layers among them.
set top_level [[[ord::get_db_tech] findLayer $::env(SPARE_ECO_TOP_LAYER)] getRoutingLevel]
set held_layers $::env(SPARE_ECO_HELD_LAYERS)
foreach name $held_layers {
  if { [[ord::get_db_tech] findLayer $name] eq "NULL" } {
    utl::error FLW 978 "The held layer $name is not a layer of the technology."
  }
}
if { [llength $held_layers] == 0 } {
  utl::error FLW 979 "No held layer is given."
}

proc on_held_layer { wire } {
  global held_layers
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    set names {}
    set layer [$decoder getLayer]
    if { $layer ne "NULL" } {
      lappend names [$layer getName]
    }
    if { $opcode == $odb::dbWireDecoder_TECH_VIA } {
      set via [$decoder getTechVia]
    } elseif { $opcode == $odb::dbWireDecoder_VIA } {
      set via [$decoder getVia]
    } else {
      set via ""
    }
    if { $via ne "" } {
      lappend names [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
      foreach box [$via getBoxes] {
        lappend names [[$box getTechLayer] getName]
      }
    }
    foreach name $names {
      if { $name in $held_layers } {
        return 1
      }
    }
  }
  return 0
}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# Each new register joins the chain of the nearest scan flop whose scan
# input comes straight from another flop on the same clock: it takes that
# flop's scan input and enable, and drives its scan input in turn.
set flop_count 0
foreach name $flops {
  set flop [find_inst $name]
  lassign [$flop getLocation] x y
  # Flops on the same leaf of the tree come first, then those on other
  # leaves of the same ungated clock.
  set clock [[$flop findITerm CLK] getNet]
  set domain "clknet_*_[lindex [split [$clock getName] _] end]"
  set best ""
  set best_gap 0
  foreach inst [$block getInsts] {
    set scan [$inst findITerm SCD]
    if { $inst eq $flop || $scan eq "NULL" || [$scan getNet] eq "NULL"
         || [string match "spare_*" [$inst getName]] } {
      continue
    }
    set driver ""
    foreach iterm [[$scan getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    set wire [[$scan getNet] getWire]
    if { $wire ne "NULL" && [on_held_layer $wire] } {
      continue
    }
    if { $driver eq "" || [$driver findITerm SCD] eq "NULL" } {
      continue
    }

    # The scan enable of that flop takes one more load, within the kit's
    # fanout limit.
    set enable_loads 0
    foreach iterm [[[$inst findITerm SCE] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        incr enable_loads
      }
    }
    if { $enable_loads >= $::env(SPARE_ECO_MAX_FANOUT) } {
      continue
    }
    set clocks [list [[$inst findITerm CLK] getNet] [[$driver findITerm CLK] getNet]]
    if { [lsearch -not -exact $clocks $clock] >= 0 && [lsearch -not -glob [lmap net $clocks { $net getName }] $domain] >= 0 } {
      continue
    }
    lassign [$inst getLocation] ix iy
    set gap [expr { abs($ix - $x) + abs($iy - $y) }]
    if { $best eq "" || $gap < $best_gap } {
      set best $inst
      set best_gap $gap
    }
  }
  if { $best eq "" } {
    utl::error FLW 966 "No scan flop on the clock of $name takes its scan input from a flop."
  }
  set scan_in [[$best findITerm SCD] getNet]
  set enable [[$best findITerm SCE] getNet]
  set output [[$flop findITerm Q] getNet]
  move_pin $flop SCD $scan_in
  move_pin $flop SCE $enable
  move_pin $best SCD $output
  utl::info FLW 967 [format "Scan: %s between the flop that drives %s and %s, %.1f um away." \
    $name [$scan_in getName] [$best getName] [expr { $best_gap / double($dbu) }]]
  incr flop_count
}

# A tie whose spare is taken keeps its cell and its net, which now holds
# only the tie, so that net loses its wire. A tie that keeps an input is
# routed again with the touched nets. The tie stays on the net
# because a cell with no connected pin drops out of the netlist, which
# the frozen check then counts as a removed cell.
foreach net [lsort -unique $ties] {
  if { [lsearch -exact $kept_ties $net] >= 0 } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal] } {
    utl::error FLW 965 "[$net getName] still has loads after the spare was taken."
  }
  set touched [lsearch -all -inline -not -exact $touched $net]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Wires of nets on the held layers stay as they are, and stubs join the
# new pins to them. Every other touched net is routed again, on the
# change's layers only.
set held {}
set rerouted {}
foreach net $touched {
  set wire [$net getWire]
  set keep [expr { $wire ne "NULL" && [on_held_layer $wire] }]
  if { $keep } {
    lappend held $net
  } else {
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    lappend rerouted [$net getName]
  }
}
utl::info FLW 968 "Spares used: $used, flops stitched: $flop_count, nets rerouted: [llength $rerouted], nets kept and joined: [llength $held] ([join [lmap net $held { $net getName }] {, }])."

# A kept net is joined by a stub: a net of its own from each new pin to
# a pin shape laid on the kept net's nearest wire at or below the
# change's top layer, routed with the rest and merged into the kept
# net's wire afterwards. The kept wire is taken off its net meanwhile,
# so that the stub can reach that shape, and the check at the end finds
# any wire that was laid across it.
set stubs {}
set detached {}
proc nearest_point { wire top_level x y } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set best ""
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    set layer [$decoder getLayer]
    if { $opcode != $odb::dbWireDecoder_POINT || $layer eq "NULL"
         || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > $top_level } {
      continue
    }
    lassign [$decoder getPoint] px py
    set gap [expr { abs($px - $x) + abs($py - $y) }]
    if { $best eq "" || $gap < [lindex $best 0] } {
      set best [list $gap $layer $px $py]
    }
  }
  return $best
}

# A held net's wire would stay on a pin that left it, so the patch may
# take no pin off a held net.
foreach net $held {
  if { [dict exists $lost_pins [$net getName]] } {
    utl::error FLW 980 "The held net [$net getName] loses [join [dict get $lost_pins [$net getName]] {, }], whose old wire would stay."
  }
}

foreach net $held {
  set wire [$net getWire]
  foreach iterm [dict get $new_loads [$net getName]] {
    if { [$iterm getNet] ne $net } {
      utl::error FLW 969 "A pin that lost its kept net [$net getName] cannot be rerouted in the change's layers."
    }
    lassign [[$iterm getInst] getLocation] x y
    set point [nearest_point $wire $top_level $x $y]
    if { $point eq "" } {
      utl::error FLW 970 "The kept net [$net getName] has no wire at or below $::env(SPARE_ECO_TOP_LAYER)."
    }
    lassign $point gap layer px py
    set stub [odb::dbNet_create $block "eco1_stub[llength $stubs]"]
    reconnect $iterm $stub
    set half [expr { [$layer getWidth] / 2 }]
    set bterm [odb::dbBTerm_create $stub "eco1_stub[llength $stubs]"]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr { $px - $half }] [expr { $py - $half }] [expr { $px + $half }] [expr { $py + $half }]
    $bpin setPlacementStatus FIRM
    lappend stubs [list $stub $net $iterm $bterm]
    lappend rerouted [$stub getName]
  }
  $wire detach
  lappend detached [list $net $wire]
}
# The router takes the stubs in place of the kept nets.
set routed {}
foreach net $touched {
  if { [lsearch -exact $held $net] < 0 } {
    lappend routed $net
  }
}
set touched [concat $routed [lmap entry $stubs { lindex $entry 0 }]]

# The global route of the touched nets keeps to the change's layers.
set ::env(MAX_ROUTING_LAYER) $::env(SPARE_ECO_TOP_LAYER)
source $::env(SPARE_ECO_FASTROUTE_TCL)
global_route -start_incremental
global_route -end_incremental

# Every other signal net is special while the router runs, so that the
# change's top layer does not route it again. The router adds no antenna
# diode, which would be a new cell.
set frozen_nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [lsearch -exact $touched $net] < 0 } {
    $net setSpecial
    lappend frozen_nets $net
  }
}
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(SPARE_ECO_TOP_LAYER) \
  -skip_antennas -output_drc $::env(SPARE_ECO_OUT)/drc.rpt -verbose 1

# Antenna violations on the rerouted nets are cured by bridges alone,
# since a diode would be a new cell, and routed again.
set violations [check_antennas -report_file $::env(SPARE_ECO_OUT)/antenna_before.rpt]
set first_violations $violations
if { $violations > 0 } {
  repair_antennas $::env(SPARE_ECO_DIODE_CELL) -jumper_only
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(SPARE_ECO_TOP_LAYER) \
    -skip_antennas -output_drc $::env(SPARE_ECO_OUT)/drc.rpt -verbose 1
  set violations [check_antennas -report_file $::env(SPARE_ECO_OUT)/antenna_after.rpt]
  if { $violations > 0 } {
    utl::error FLW 973 "$violations antenna violations are left, see $::env(SPARE_ECO_OUT)/antenna_after.rpt."
  }
}
utl::info FLW 974 "Antenna violations of the routed change: $first_violations, after bridges: $violations."
foreach net $frozen_nets {
  $net clearSpecial
}

foreach entry $detached {
  lassign $entry net wire
  $wire attach $net
}

foreach entry $stubs {
  lassign $entry stub net iterm bterm
  reconnect $iterm $net
  if { [$stub getWire] eq "NULL" } {
    utl::error FLW 971 "The router left no wire on [$stub getName]."
  }
  [$net getWire] append [$stub getWire]
  odb::dbBTerm_destroy $bterm
  odb::dbNet_destroy $stub
}

# The whole layout is checked once more with every net in place. The
# router writes an empty report when it finds nothing, so a missing one
# is a failure.
set check_report [file join $::env(SPARE_ECO_OUT) check.rpt]
file delete $check_report
detailed_route -check_only -output_drc $check_report -verbose 0
if { ![file exists $check_report] } {
  utl::error FLW 981 "The router wrote no report $check_report."
}
if { [file size $check_report] > 0 } {
  utl::error FLW 972 "The changed layout has violations, see $check_report."
}

write_db $::env(SPARE_ECO_OUT)/6_1_fill.odb
