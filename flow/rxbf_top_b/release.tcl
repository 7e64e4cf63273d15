# ----------------------------------------------------------------------
# release.tcl
# Wires kept from repair are released once routed
# ----------------------------------------------------------------------

# The north row's sample wires and the channel buses were kept from
# repair through placement, the tree and global routing, so that their
# repeaters did not land away from the wire. Once routed they are
# released, so that the last stage can still repair what the extracted
# layout misses on them.
set block [ord::get_db_block]
set nets 0
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    $net setDoNotTouch 0
    incr nets
  }
}
set buffers 0
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] && [regexp {^(north_sample_buffer|channel_driver)[0-9]+$} [$inst getName]] } {
    $inst setDoNotTouch 0
    incr buffers
  }
}
utl::info FLW 221 "Released $nets nets and $buffers buffers kept from repair."
