# Tiles in one row, symbol 0 at the west end
#
# place_macro puts each tile's pins on the routing tracks, which moves it by a
# fraction of a micron from its nominal place.

set block [ord::get_db_block]
set die [$block getDieArea]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cdr_tile"} continue
  if {![regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 950 "macros: no tile index in [$inst getName]"
  }
  lappend tiles [list $index $inst]
}
if {[llength $tiles] != 16} {
  utl::error FLW 951 "macros: [llength $tiles] tiles found, 16 expected"
}

set tile_width [ord::dbu_to_microns [[[ord::get_db] findMaster cdr_tile] getWidth]]
foreach entry [lsort -integer -index 0 $tiles] {
  lassign $entry t tile
  set x [expr {16 + $t * ($tile_width + 8)}]
  place_macro -macro_name [$tile getName] -location [list $x 18] -orientation R0
  lassign [$tile getLocation] x y
  puts [format "macros: tile %d at %.3f %.3f" $t [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Top cells go to the south strip, the west column and the north margin only.
# The blockage covers the tiles, the channels and the east margin up to the
# tiles' top edge and its row halo; the rows above take the north pins' buffers.
set first [[lindex [lsort -integer -index 0 $tiles] 0 1] getBBox]
set halo_y $::env(MACRO_ROWS_HALO_Y)
create_blockage -region [list [ord::dbu_to_microns [$first xMin]] [ord::dbu_to_microns [$first yMin]] \
  [ord::dbu_to_microns [$die xMax]] [expr {[ord::dbu_to_microns [$first yMax]] + $halo_y}]]

# Metal revision ties
# The tie repair that follows would replace each with a new cell of another
# name, and the metal-only ECO finds them by name.
set revision_ties [get_cells -hierarchical *g_bit*tie_cell]
if {[llength $revision_ties] != 8} {
  utl::error FLW 953 "[llength $revision_ties] metal revision ties found, 8 expected"
}
set_dont_touch $revision_ties
