# ----------------------------------------------------------------------
# lanes.tcl
# Metal5 band left to the top's buses
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# The band runs along the control edge, over the SRAM stacks' north
# ends too, since the SRAMs leave Metal5 free. The top routes the
# partitions' buses along the channel between the rows and in the bands
# of the two partitions beside it, on Metal5. A band on Metal4 as well
# let the top reach the inner tracks, but the partition's own pins and
# cells under it then lacked that layer. The band is made after the grid,
# so that the rails in it keep their via stacks to the straps.
set metal5_band 60.0
foreach { name width } [list Metal5 $metal5_band] {
  set band_south [expr { [$die yMax] - round($width * $dbu) }]
  odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] $band_south [$die xMax] [$die yMax]
}
utl::info FLW 931 [format "Band for the top of %.1f um on Metal5." $metal5_band]
