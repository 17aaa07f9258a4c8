# Outline, cell caps and all-level SLVT share of the top with its sixteen tiles

proc um {value} {
  return [expr {double($value) / [ord::microns_to_dbu 1]}]
}

proc stop {message} {
  puts "floorplan_summary: $message"
  puts "CHECK floorplan_summary FAIL"
  exit 1
}

foreach variable {TILE_DB TOP_DB} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    stop "missing $variable database"
  }
}

# Cells of one block and how many are SLVT
# Taps, fill and decap have no signal pin and are left out, as is the tile
# itself at the top.
proc census {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# Tile, read into a database of its own
set tile_db [odb::dbDatabase_create]
odb::read_db $tile_db $::env(TILE_DB)
set tile_block [[$tile_db getChip] getBlock]
lassign [census $tile_block] tile_cells tile_slvt

read_db $::env(TOP_DB)
set block [ord::get_db_block]
if {[$block getName] ne "cdr_top" || [$tile_block getName] ne "cdr_tile"} {
  stop "expected cdr_tile and cdr_top, got [$tile_block getName] and [$block getName]"
}
lassign [census $block] top_cells top_slvt

# Tiles in the row, west to east
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cdr_tile"} {
    set box [$inst getBBox]
    lappend tiles [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
  }
}
if {[llength $tiles] != 16} {
  stop "[llength $tiles] tiles in cdr_top, 16 expected"
}
set tiles [lsort -real -index 0 $tiles]

# Outline
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set ratio [expr {$width / $height}]
set tile_die [$tile_block getDieArea]
puts [format "floorplan_summary: top die %.3f x %.3f um, aspect %.3f : 1" $width $height $ratio]
puts [format "floorplan_summary: tile die %.3f x %.3f um" [um [$tile_die dx]] [um [$tile_die dy]]]

set channels {}
for {set t 1} {$t < 16} {incr t} {
  lappend channels [expr {[lindex $tiles $t 0] - [lindex $tiles [expr {$t - 1}] 1]}]
}
lassign [lindex $tiles 0] row_west - row_south row_north
set row_east [lindex $tiles end 1]
puts [format "floorplan_summary: channels %.3f to %.3f um, margins west %.3f, east %.3f, south %.3f, north %.3f um" \
  [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels] \
  $row_west [expr {$width - $row_east}] $row_south [expr {$height - $row_north}]]

# SLVT share
set all_cells [expr {16 * $tile_cells + $top_cells}]
set all_slvt [expr {16 * $tile_slvt + $top_slvt}]
set share [expr {100.0 * $all_slvt / $all_cells}]
puts [format "floorplan_summary: SLVT tile %d of %d (%.1f%%), top %d of %d (%.1f%%)" \
  $tile_slvt $tile_cells [expr {100.0 * $tile_slvt / $tile_cells}] \
  $top_slvt $top_cells [expr {100.0 * $top_slvt / max(1, $top_cells)}]]
puts [format "floorplan_summary: SLVT over 16 tiles and the top %d of %d cells, %.1f%%" $all_slvt $all_cells $share]

# Cell caps
# The caps are twice the planned counts. signoff's size check reads its cells
# setting as the expected synthesised count and allows 1.5 times that, so the
# caps on placed cells are checked here. CELL_CAPS replaces them only for the
# must-fail run.
set caps {42000 30000}
if {[info exists ::env(CELL_CAPS)] && $::env(CELL_CAPS) ne ""} {
  set caps $::env(CELL_CAPS)
}
lassign $caps tile_cap top_cap
puts [format "floorplan_summary: cells tile %d (cap %d), top %d (cap %d), all %d" \
  $tile_cells $tile_cap $top_cells $top_cap $all_cells]

# Verdict
# The outline is fixed at 5:1, and 1% covers the rounding of the tile to
# sites and rows.
set failures 0
if {$tile_cells > $tile_cap || $top_cells > $top_cap} {
  puts "floorplan_summary: cells over their cap"
  incr failures
}
if {abs($ratio - 5.0) > 0.05} {
  puts [format "floorplan_summary: aspect %.3f : 1 is off 5 : 1 by more than 1%%" $ratio]
  incr failures
}
if {$share > 32.0} {
  puts [format "floorplan_summary: SLVT share %.1f%% is over 32%%" $share]
  incr failures
}
puts "CHECK floorplan_summary [expr {$failures == 0 ? "PASS" : "FAIL"}]"
exit [expr {$failures > 0}]
