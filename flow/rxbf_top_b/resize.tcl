# ----------------------------------------------------------------------
# resize.tcl
# Spare clusters and the north row's sample wires before repair
# ----------------------------------------------------------------------

source flow/common/spare_clusters.tcl

# The north row's sample wires run from the port buffers in the strip
# over the south row on TopMetal1 to the pins in the north margin. No row
# lies under them, so a repeater would be legalized into the strip or the
# column and the wire would detour to it. Each port buffer is sized to
# drive the whole wire, placed at its port, since the placer spreads it
# along the wire and legalization then takes it into the column, and its
# net is kept from repair.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set strip_y [expr { [[$block getCoreArea] yMin] / double($dbu) + 7.56 }]

# Buffers between a pin and its port, walking back from the pin
proc port_chain { iterm } {
  set chain {}
  set net [$iterm getNet]
  while { [llength [$net getBTerms]] == 0 } {
    set driver {}
    foreach other [$net getITerms] {
      if { [$other getIoType] eq "OUTPUT" } { set driver [$other getInst] }
    }
    if { $driver eq {} || [[$driver getMaster] isBlock] || [llength [$net getITerms]] != 2 } {
      return {}
    }
    lappend chain [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  return [list $chain $net]
}

set north_row {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "rxbf_partition" && [$inst getOrient] eq "MX" } {
    lappend north_row $inst
  }
}
set kept 0
foreach inst $north_row {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![string match smp_data* $pin] } {
      continue
    }
    lassign [port_chain $iterm] chain port_net
    if { $port_net eq "" || [llength $chain] == 0 } {
      utl::error FLW 215 "Sample pin [$inst getName]/$pin is not driven from its port through buffers alone."
    }
    remove_buffers {*}$chain
    set port [lindex [$port_net getBTerms] 0]
    lassign [$port getFirstPinLocation] found port_x port_y
    set buffer [insert_buffer -net [get_nets [$port_net getName]] -buffer_cell sg13g2_buf_8 \
                  -location [list [expr { $port_x / double($dbu) }] $strip_y] \
                  -buffer_name north_sample_buffer -net_name north_sample]
    [$iterm getNet] setDoNotTouch 1
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 216 "Drove $kept of the north row's sample pins each from one buffer at its port, kept from repair."

# Every port buffer of the south edge goes to its port. The placer keeps
# logic out of the strip, and would spread these buffers into the column.
set die_south [[$block getDieArea] yMin]
set moved 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  lassign [$bterm getFirstPinLocation] found port_x port_y
  if { !$found || $port_y - $die_south > $dbu } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      continue
    }
    $inst setLocation $port_x [expr { round($strip_y * $dbu) }]
    incr moved
  }
}
utl::info FLW 218 "Moved $moved port buffers of the south edge to their ports."

# The partitions' control pins face the plain channel between the rows,
# and the nearest rows are the strip's, across a partition. Repair put
# the buses' repeaters there, so the wires came down over the partitions
# and ran east along the strip to the column. Each bus is kept from
# repair instead: a partition output drives its channel wire from the
# output buffer sized for it (section 14.3), and a top driver gets one
# strong buffer beside it that drives the wire along the channel.
set kept_outputs 0
set kept_inputs 0
set nets {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "rxbf_partition" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match smp_* $pin] || [string match scan_* $pin] || $pin eq "clk" } {
      continue
    }
    dict set nets [$net getName] 1
  }
}
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if { [$net isDoNotTouch] || [llength [$net getBTerms]] } {
    continue
  }
  set driver {}
  set top_sinks 0
  set sink {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      set driver $iterm
    } elseif { ![[[$iterm getInst] getMaster] isBlock] } {
      incr top_sinks
    } else {
      set sink $iterm
    }
  }
  if { $driver eq {} } {
    continue
  }
  if { [[[$driver getInst] getMaster] isBlock] && $sink eq {} } {
    $net setDoNotTouch 1
    incr kept_outputs
  } elseif { $top_sinks == 0 } {
    lassign [[$driver getInst] getLocation] x y
    set buffer [insert_buffer -net [get_nets $name] -buffer_cell sg13g2_buf_16 \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name channel_driver -net_name channel_bus]
    [$sink getNet] setDoNotTouch 1
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    incr kept_inputs
  }
}
utl::info FLW 219 "Kept $kept_outputs partition output nets and $kept_inputs buffered partition input nets from repair."
