# ----------------------------------------------------------------------
# handoff_views.tcl
# DEF, netlists and parasitics of a final layout
# ----------------------------------------------------------------------

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set top   [$block getName]
set out   $::env(HANDOFF_OUT)

# Layout
write_def $out/layout/$top.def

# Netlists
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}
set count 0
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] in $physical} {
    incr count
  }
}
puts "HANDOFF $count physical cells left out of $top.v"
write_verilog -remove_cells $physical $out/verilog/$top.v
write_verilog -include_pwr_gnd $out/verilog/$top.physical.v

# Parasitics at each extraction corner
foreach corner $::env(HANDOFF_RC_CORNERS) rules $::env(HANDOFF_RC_RULES) {
  extract_parasitics -ext_model_file $rules
  write_spef $out/spef/$top.$corner.spef
}

# Ports and die for the read-back
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set file [open $::env(HANDOFF_PORTS) w]
puts $file "die [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    puts $file "port [$bterm getName]"
  }
}
close $file
