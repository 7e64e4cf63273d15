# ----------------------------------------------------------------------
# picture.tcl
# Layout picture of one stage from its DEF
# ----------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins at about 500 pixels up the die. The supply
# straps and the Metal1 rails, which would cover the cells, stay out.
set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
save_image -resolution [expr { $height / 500.0 }] \
  -display_option { Nets/Power false } \
  -display_option { Nets/Ground false } \
  -display_option { Layers/Metal1 false } \
  -display_option { Misc/Instances/Names false } \
  $::env(PICTURE_OUT)
