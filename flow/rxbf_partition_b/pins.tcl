# ----------------------------------------------------------------------
# pins.tcl
# Pin placement of the partition of the two-row outlines
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_width  [expr { [$die xMax] / double($dbu) }]
set die_height [expr { [$die yMax] / double($dbu) }]
set core_west  [expr { [$core xMin] / double($dbu) }]
set core_east  [expr { [$core xMax] / double($dbu) }]

# Ports by pattern, each bus in bit order
proc ports_of { pattern } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [string match $pattern $name] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" } {
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend found [list $bit $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# Spreads the ports evenly on Metal4 tracks from one x to another.
proc spread { names from to y } {
  set track 0.48
  set count [llength $names]
  set step [expr { ($to - $from) / double(max($count - 1, 1)) }]
  set index 0
  foreach name $names {
    set x [expr { round(($from + $index * $step) / $track) * $track }]
    place_pin -pin_name $name -layer Metal4 -location [list $x $y] -pin_size { 0.30 1.00 } \
      -force_to_die_boundary
    incr index
  }
  return $names
}

set placed {}

# ----------------------------------------------------------------------
# South edge: samples
# ----------------------------------------------------------------------

# The samples enter in channel order along the west half, from the west
# SRAM column on, so that the top's wires to the partition above run
# straight north over the east half (run record "Arrangements of the
# outline at 62% utilization").
set sram_width 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set sram_width [expr { [[$inst getMaster] getHeight] / double($dbu) }]
  }
}
set middle [expr { round($die_width / 2.0 / 0.48) * 0.48 }]
set south_from [expr { $core_west + $sram_width + $::env(MACRO_PIN_HALO) + 2.0 }]
set south_to   [expr { $middle - 10.0 }]

set samples [ports_of smp_data*]
set half    [expr { [llength $samples] / 2 }]
lappend placed {*}[spread [concat [lrange $samples 0 $half-1] [ports_of smp_valid] [lrange $samples $half end]] \
  $south_from $south_to 0.0]

# ----------------------------------------------------------------------
# North edge: clock, controls, load bus, sums, test
# ----------------------------------------------------------------------

# The clock enters at the middle. Every other pin lies in the east half,
# over the east SRAM column too, which stands at the south edge, since
# the top's logic stands east of the partitions.
set north_pins {
  rst_n mbist_start mbist_done mbist_fail* test_mode scan_en scan_in* scan_out*
  ld_valid ld_kind* ld_channel* ld_beam* ld_data*
  ctl_line_start ctl_line_active ctl_advance ctl_zone_parity ctl_zone_beams*
  ctl_line_channels* ctl_line_beams* ctl_slot_error psum_valid psum_beam* psum_sum*
}
set clock_gap 6.0
set north_to  [expr { $core_east - 6.0 }]

lappend placed {*}[spread [ports_of clk] $middle $middle $die_height]
lappend placed {*}[spread [concat {*}[lmap pattern $north_pins { ports_of $pattern }]] \
  [expr { $middle + $clock_gap }] $north_to $die_height]

# ----------------------------------------------------------------------
# Every port placed once
# ----------------------------------------------------------------------

set signals [lmap bterm [$block getBTerms] {
  expr { [$bterm getSigType] in { POWER GROUND } ? [continue] : [$bterm getName] }
}]
set missing [lmap name $signals { expr { $name in $placed ? [continue] : $name } }]
if { [llength $missing] || [llength $placed] != [llength [lsort -unique $placed]] } {
  utl::error FLW 921 "Pins not placed exactly once: [lrange $missing 0 9]"
}
utl::info FLW 922 "Placed [llength $placed] pins."
