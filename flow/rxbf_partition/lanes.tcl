# ----------------------------------------------------------------------
# lanes.tcl
# Metal5 band left to the top's buses
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set halo  [expr { round([lindex $::env(MACRO_PLACE_HALO) 1] * [$block getDbUnitsPerMicron]) }]

# The band runs along the north edge, from the SRAM stacks' halo to the
# die edge. It is made after the grid, so that the rails in the band
# keep their via stacks to the straps.
set band_south [$die yMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set band_south [expr { max($band_south, [[$inst getBBox] yMax] + $halo) }]
  }
}
set metal5 [$tech findLayer Metal5]
odb::dbObstruction_create $block $metal5 [$die xMin] $band_south [$die xMax] [$die yMax]
utl::info FLW 931 [format "Metal5 band for the top from y = %.2f um." \
  [expr { $band_south / double([$block getDbUnitsPerMicron]) }]]
