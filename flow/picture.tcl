# Picture of a level, from its DEF

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_PICTURE_DEF)

# Cells are drawn only above a few pixels each, so the picture is taken at
# 4.5 pixels a micron and made small afterwards.
set block [ord::get_db_block]
set width [expr {int(4.5 * [[$block getDieArea] dx] / [$block getDbUnitsPerMicron])}]
save_image -width $width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_PICTURE)
