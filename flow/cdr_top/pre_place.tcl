# Loop filter at the south-west corner
#
# The architecture puts the loop filter next to the pi_code pins and the clock
# entry at the south-west corner. Its budget counts from the clock pin there, so
# the phase register's wire to the pins must be short. Only registers keep their
# RTL names after flat synthesis, so the loop filter's registers are set down
# in the corner and held there (FIRM) through global placement, which then
# gathers their logic around them. post_place.tcl releases them to repair and
# legalization. The phase code's eight registers take the row next to the pins,
# each above its own pin; the rest fill rows above, from the west.

set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
  if {[string match {u_loop_filter.*} [$inst getName]]} {
    lappend registers $inst
  }
}
if {[llength $registers] == 0} {
  utl::error FLW 955 "pre_place: no loop-filter register found"
}

proc pin_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set row_height [ord::microns_to_dbu 0.27]
set others {}
foreach inst $registers {
  if {[regexp {^u_loop_filter\.phase\\?\[(\d+)\\?\]} [$inst getName] -> bit] && $bit >= 8} {
    $inst setLocation [pin_x "pi_code\[[expr {$bit - 8}]\]"] [expr {2 * $row_height}]
    $inst setPlacementStatus FIRM
  } else {
    lappend others $inst
  }
}
set column 0
set row 4
foreach inst $others {
  $inst setLocation [ord::microns_to_dbu [expr {1.0 + 2.5 * $column}]] [expr {$row * $row_height}]
  $inst setPlacementStatus FIRM
  incr column
  if {$column == 12} {
    set column 0
    incr row 2
  }
}
puts "pre_place: [llength $registers] loop-filter registers held at the south-west corner"
