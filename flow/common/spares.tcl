# Spare-cell clusters and the revision bits' tie-high partners
#
# Runs after global placement and the scan stitch, so the stitch never sees a
# spare flop. Each cell is set down on a free site of a row and fixed (FIRM,
# which DEF writes as FIXED), so the detailed placer legalizes the design
# around the spares and nothing moves them later. The flops and the clock gate
# are not dont_touch, because a dont_touch flop stops the tree builder
# (ODB-0370).

set block [ord::get_db_block]
set db [ord::get_db]
set design [$block getName]
set project [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 980 "spares: [$inst getName] is already in $design"
  }
}

# Cluster contents
set flavour _ASAP7_75t_L
set contents {
  flop  SDFHx1  2
  gate  ICGx2   1
  xor2  XOR2x1  1
  aoi22 AOI22x1 1
  oai22 OAI22x1 1
  buf4  BUFx4   1
  nand2 NAND2x1 2
  nor2  NOR2x1  2
  inv   INVx2   2
}
set dont_use $::env(DONT_USE_CELLS)
foreach cell [concat [lmap {kind cell count} $contents {set cell}] TIELOx1 TIEHIx1] {
  set name $cell$flavour
  if {[$db findMaster $name] eq "NULL"} {
    utl::error FLW 981 "spares: no master $name"
  }
  foreach pattern $dont_use {
    if {[string match $pattern $name]} {
      utl::error FLW 982 "spares: $name matches the don't-use pattern $pattern"
    }
  }
}

# Grid pitch of each level
set pitches {cdr_tile 20 cdr_top 40}
if {![dict exists $pitches $design]} {
  utl::error FLW 983 "spares: no cluster pitch for $design"
}
set pitch [expr {[dict get $pitches $design] * $dbu}]

# Rows, and the fixed cells and hard blockages on each
set ::spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::spare_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] \
    [[$row getSite] getWidth] [$row getOrient]]
}
set ::spare_rows [lsort -integer -index 0 $::spare_rows]
set ::spare_taken [dict create]
foreach row $::spare_rows {
  dict set ::spare_taken [lindex $row 0] {}
}

proc spare_block_out {x_min y_min x_max y_max} {
  foreach row $::spare_rows {
    lassign $row row_bottom row_top
    if {$row_bottom < $y_max && $y_min < $row_top} {
      dict lappend ::spare_taken $row_bottom [list $x_min $x_max]
    }
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $box
  }
  if {[dict exists $::spare_taken [$box yMin]] && [$box yMax] - [$box yMin] == [lindex $::spare_rows 0 1] - [lindex $::spare_rows 0 0]} {
    dict lappend ::spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
  } else {
    spare_block_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  spare_block_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Free site nearest to a point for a cell of the given width, searched over
# the rows within 3 um of it and 8 um either side
proc spare_slot {width x y} {
  set reach [ord::microns_to_dbu 3]
  set span [ord::microns_to_dbu 8]
  set best ""
  foreach row $::spare_rows {
    lassign $row bottom top row_x_min row_x_max site orient
    set middle [expr {($bottom + $top) / 2}]
    if {abs($middle - $y) > $reach} continue
    set from [expr {max($row_x_min, $x - $span)}]
    set to [expr {min($row_x_max, $x + $span)}]
    set edge $from
    set gaps {}
    foreach taken [lsort -integer -index 0 [dict get $::spare_taken $bottom]] {
      lassign $taken taken_min taken_max
      if {$taken_max <= $edge} continue
      if {$taken_min >= $to} break
      lappend gaps [list $edge $taken_min]
      set edge [expr {max($edge, $taken_max)}]
    }
    lappend gaps [list $edge $to]
    foreach gap $gaps {
      lassign $gap gap_min gap_max
      set first [expr {int(ceil(double($gap_min - $row_x_min) / $site))}]
      set last [expr {int(floor(double($gap_max - $width - $row_x_min) / $site))}]
      if {$first > $last} continue
      set wanted [expr {int(round(double($x - $width / 2 - $row_x_min) / $site))}]
      set index [expr {min($last, max($first, $wanted))}]
      set left [expr {$row_x_min + $index * $site}]
      set cost [expr {abs($left + $width / 2 - $x) + abs($middle - $y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $left $bottom $orient]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 984 [format "spares: no free site near %.2f %.2f um" \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  lassign $best - left bottom orient
  dict lappend ::spare_taken $bottom [list $left [expr {$left + $width}]]
  return [list $left $bottom $orient]
}

proc spare_place {inst x y} {
  lassign [spare_slot [[$inst getMaster] getWidth] $x $y] left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
}

# Regions that hold the level's own cells: the whole core of a tile, and at
# the top the south strip under the tiles and the west column beside them
if {$macros eq ""} {
  set groups [list $::spare_rows]
} else {
  set macro_x [tcl::mathfunc::min {*}[lmap box $macros {$box xMin}]]
  set macro_y [tcl::mathfunc::min {*}[lmap box $macros {$box yMin}]]
  set macro_top [tcl::mathfunc::max {*}[lmap box $macros {$box yMax}]]
  set strip [lmap row $::spare_rows {if {[lindex $row 1] <= $macro_y} {set row} else continue}]
  if {$strip eq ""} {
    utl::error FLW 985 "spares: no rows under the macros of $design"
  }
  set strip_top [lindex $strip end 1]
  set column [lmap row $::spare_rows {
    if {[lindex $row 0] >= $strip_top && [lindex $row 3] <= $macro_x && [lindex $row 0] < $macro_top} {set row} else continue
  }]
  if {$column eq ""} {
    utl::error FLW 986 "spares: no rows west of the macros of $design"
  }
  set groups [list $strip $column]
}
set regions [lmap rows $groups {
  list [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]] [lindex $rows 0 0] \
    [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]] [lindex $rows end 1]
}]

# Cluster centres, an equal grid over each region at the level's pitch or closer
set centres {}
foreach region $regions {
  lassign $region x_min y_min x_max y_max
  set columns [expr {max(1, int(ceil(double($x_max - $x_min) / $pitch)))}]
  set lines [expr {max(1, int(ceil(double($y_max - $y_min) / $pitch)))}]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $lines} {incr j} {
      lappend centres [list \
        [expr {$x_min + int(($i + 0.5) * ($x_max - $x_min) / $columns)}] \
        [expr {$y_min + int(($j + 0.5) * ($y_max - $y_min) / $lines)}]]
    }
  }
}

# Clusters
# Every input of a cluster, the flops' clock, data and scan pins and the
# clock gate's too, is tied low by the cluster's own TIELO, and the outputs
# are left open. The tie net is dont_touch, so repair neither buffers nor
# splits it.
set spare_area 0
set spare_cells 0
set cluster 0
set untouched {}
foreach centre $centres {
  lassign $centre x y
  set prefix spare_$cluster
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1$flavour] ${prefix}_tie]
  # A net named as its driver makes the SPEF's internal nodes read as that
  # cell's pins, which leaves the net without parasitics
  set net [odb::dbNet_create $block ${prefix}_tie_low]
  [$tie findITerm L] connect $net
  set members {}
  foreach {kind cell count} $contents {
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block [$db findMaster $cell$flavour] ${prefix}_${kind}_$n]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
          $iterm connect $net
        }
      }
      if {$kind ni {flop gate}} {
        lappend untouched $inst
      }
      lappend members $inst
    }
  }
  lappend members $tie
  foreach inst $members {
    spare_place $inst $x $y
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
    incr spare_cells
  }
  lappend untouched $tie $net
  incr cluster
}

set design_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]] || [string match TAPCELL* [$master getName]]} continue
  set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "spares: %d clusters, %d cells, %.1f um2, %.2f%% of the design's %.1f um2 of cells" \
  $cluster $spare_cells [expr {$spare_area / $dbu / $dbu}] [expr {100 * $spare_area / $design_area}] \
  [expr {$design_area / $dbu / $dbu}]]

# Revision bits
# The RTL ties each of the eight bits low through a TIELO in cdr_revision
# (g_bit[i].tie_cell). A TIEHI is fixed on the next site, so that a metal-only
# ECO flips a bit by moving one wire. The RTL's ties must be dont_touch ahead
# of the floorplan's repair_tie_fanout, which otherwise replaces them with
# cells named after their loads.
if {[info exists ::env(REVISION_TIES)] && $::env(REVISION_TIES) ne ""} {
  set expected $::env(REVISION_TIES)
  set rule "REVISION_TIES"
} elseif {[file exists $project/rtl/lib/cdr_revision.sv]} {
  set expected 8
  set rule "rtl/lib/cdr_revision.sv present"
} else {
  set expected 0
  set rule "no rtl/lib/cdr_revision.sv"
}
set revision_ties {}
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set output [$inst findITerm L]
  set net [$output getNet]
  set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
  if {[string match -nocase *revision* [$inst getName]] || [string match *g_bit*tie_cell* [$inst getName]]
      || [string match -nocase *revision* $net_name]} {
    lappend revision_ties $inst
  }
}
if {[llength $revision_ties] != $expected} {
  utl::error FLW 987 "spares: [llength $revision_ties] revision tie cells in $design, $expected expected ($rule);\
 tie cells left free at the floorplan's repair_tie_fanout lose their names"
}

set bits {}
set ordinal 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $revision_ties] {
  if {[regexp {g_bit\\?\[(\d+)\\?\]} [$inst getName] -> bit] && $bit ni $bits} {
    lappend bits $bit
  } else {
    while {$ordinal in $bits} {
      incr ordinal
    }
    set bit $ordinal
    lappend bits $bit
  }
  $inst setDoNotTouch 0
  set high [odb::dbInst_create $block [$db findMaster TIEHIx1$flavour] spare_revision_high_$bit]
  set low_width [[$inst getMaster] getWidth]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [spare_slot [expr {$low_width + [[$high getMaster] getWidth]}] $x $y] left bottom orient
  foreach {cell offset} [list $inst 0 $high $low_width] {
    $cell setOrient $orient
    $cell setLocation [expr {$left + $offset}] $bottom
    $cell setPlacementStatus FIRM
    lappend untouched $cell
  }
  set net [[$inst findITerm L] getNet]
  if {$net ne "NULL"} {
    lappend untouched $net
  }
}
puts "spares: [llength $revision_ties] revision bits with a tie-high beside them ($rule)"

# global_connect skips dont_touch cells (ODB-0383), so supplies come first.
# A revision tie still dont_touch from the floorplan was released above for
# the same reason.
global_connect
foreach object $untouched {
  $object setDoNotTouch 1
}
