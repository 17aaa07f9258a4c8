# Rows and taps of the top
#
# Rows beside the tiles are cut back to the west column, so that the channels
# and the east margin carry only wires and power. Rows in the north margin, a
# halo above the tiles, run the whole width: they take the port buffers of the
# decision and chain pins there, straight above the tiles' own pins.

set block [ord::get_db_block]
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]

set band_bottom ""
set band_top ""
set column ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {$band_bottom eq "" || [$box yMin] - $halo_y < $band_bottom} {
    set band_bottom [expr {[$box yMin] - $halo_y}]
  }
  if {$band_top eq "" || [$box yMax] + $halo_y > $band_top} {
    set band_top [expr {[$box yMax] + $halo_y}]
  }
  if {$column eq "" || [$box xMin] - $halo_x < $column} {
    set column [expr {[$box xMin] - $halo_x}]
  }
}

set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $band_bottom || [$box yMin] >= $band_top} continue
  set site [$row getSite]
  lassign [$row getOrigin] x y
  set sites [expr {($column - $x) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
  }
  incr trimmed
}
puts "tapcell: $trimmed rows cut back to the west column"

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
