# Outline, cell caps, all-level SLVT share and spare census of the top with its sixteen tiles

proc um {value} {
  return [expr {double($value) / [ord::microns_to_dbu 1]}]
}

proc stop {message} {
  puts "floorplan_summary: $message"
  puts "CHECK floorplan_summary FAIL"
  exit 1
}

foreach variable {TILE_DB TOP_DB DONT_USE_CELLS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$variable not set"
  }
}
foreach variable {TILE_DB TOP_DB} {
  if {![file exists $::env($variable)]} {
    stop "missing $variable database $::env($variable)"
  }
}

# Cells of one block and how many are SLVT
# Taps, fill and decap have no signal pin and are left out, as is the tile
# itself at the top. Spare cells are counted in the spare census instead.
proc census {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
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

# Spare census of one level
# A cluster is the cells named spare_<n>_*, and spare_revision_high_<i> is the
# tie-high beside revision bit i. Reach is the distance from the centre of a
# design cell to the centre of the nearest cluster. At the top, the north
# margin above the tiles holds only port buffers (see the floorplan check), and
# its cells are listed apart from the reach limit.
set spare_cluster {
  INVx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2
  AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1
  BUFx4_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 2 ICGx2_ASAP7_75t_L 1 TIELOx1_ASAP7_75t_L 1
}
set spare_reach 25.0

# Eight revision bits once the RTL has the field. REVISION_TIES replaces the
# count for databases built before it, such as release 1.0's.
set revision_bits [expr {[file exists [file dirname [file dirname [file normalize [info script]]]]/rtl/lib/cdr_revision.sv] ? 8 : 0}]
if {[info exists ::env(REVISION_TIES)] && $::env(REVISION_TIES) ne ""} {
  set revision_bits $::env(REVISION_TIES)
}

proc spare_census {block cluster_rule reach_limit revision_bits} {
  set level [$block getName]
  set dbu [$block getDbUnitsPerMicron]
  set faults {}
  set clusters [dict create]
  set highs {}
  set masters [dict create]
  set spare_area 0.0
  set spare_cells 0
  set design_area 0.0
  set design_cells {}
  set tie_lows {}
  set north ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set top [expr {double([[$inst getBBox] yMax]) / $dbu}]
      if {$north eq "" || $top > $north} {
        set north $top
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [$inst getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^spare_(\d+)_} $name -> index]} {
      dict lappend clusters $index $inst
    } elseif {[regexp {^spare_revision_high_(\d+)$} $name -> bit]} {
      lappend highs $inst
    } elseif {[string match spare_* $name]} {
      lappend faults "$name is named as a spare but belongs to no cluster"
      continue
    } else {
      set design_area [expr {$design_area + $area}]
      lappend design_cells $inst
      if {[string match TIELO* $cell]} {
        lappend tie_lows $inst
      }
      continue
    }
    dict incr masters $cell
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
  }

  # Masters: LVT and clear of the don't-use list
  set listing {}
  dict for {cell count} $masters {
    lappend listing "$cell $count"
    if {![string match *_ASAP7_75t_L $cell]} {
      lappend faults "$cell is not LVT"
    }
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $cell]} {
        lappend faults "$cell matches the don't-use pattern $pattern"
      }
    }
  }
  puts "floorplan_summary: $level spare masters: [join [lsort $listing] {, }]"

  # Each cluster: its cells, one tie-low on every input, outputs open, fixed,
  # logic gates and the tie dont_touch, flops and clock gate free
  set centres {}
  dict for {index members} $clusters {
    set counts [dict create]
    set tie ""
    set x_min ""
    foreach inst $members {
      dict incr counts [[$inst getMaster] getName]
      if {[string match TIELO* [[$inst getMaster] getName]]} {
        set tie $inst
      }
      set box [$inst getBBox]
      if {$x_min eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
      }
      set x_min [expr {min($x_min, [$box xMin])}]
      set y_min [expr {min($y_min, [$box yMin])}]
      set x_max [expr {max($x_max, [$box xMax])}]
      set y_max [expr {max($y_max, [$box yMax])}]
    }
    lappend centres [list [expr {($x_min + $x_max) / 2.0 / $dbu}] [expr {($y_min + $y_max) / 2.0 / $dbu}]]
    set expected [dict create {*}$cluster_rule]
    if {[lsort -stride 2 -index 0 $counts] ne [lsort -stride 2 -index 0 $expected]} {
      lappend faults "cluster $index holds [lsort -stride 2 -index 0 $counts]"
    }
    set tie_net [expr {$tie eq "" ? "NULL" : [[$tie findITerm L] getNet]}]
    if {$tie_net eq "NULL"} {
      lappend faults "cluster $index has no tie-low net"
    } elseif {![$tie_net isDoNotTouch] || ![$tie isDoNotTouch]} {
      lappend faults "cluster $index tie-low or its net is not dont_touch"
    }
    foreach inst $members {
      set name [$inst getName]
      set cell [[$inst getMaster] getName]
      if {![$inst isFixed]} {
        lappend faults "$name is not fixed"
      }
      set free [regexp {^(SDFH|ICG)} $cell]
      if {$free == [$inst isDoNotTouch]} {
        lappend faults "$name [expr {$free ? "is" : "is not"}] dont_touch"
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT" && ($net eq "NULL" || $net ne $tie_net)} {
          lappend faults "$name/[$mterm getName] is not tied by its cluster"
        } elseif {[$mterm getIoType] eq "OUTPUT" && $inst ne $tie && $net ne "NULL"} {
          lappend faults "$name/[$mterm getName] drives [$net getName]"
        }
      }
    }
  }
  if {[dict size $clusters] == 0} {
    lappend faults "no spare clusters"
  }

  # Revision bits: a tie-high, output open, on the site beside a tie-low
  if {[llength $highs] != $revision_bits} {
    lappend faults "[llength $highs] revision tie-highs, $revision_bits expected"
  }
  foreach high $highs {
    set box [$high getBBox]
    set beside 0
    foreach low $tie_lows {
      set low_box [$low getBBox]
      if {[$low_box yMin] == [$box yMin] && ([$low_box xMax] == [$box xMin] || [$low_box xMin] == [$box xMax])} {
        set beside 1
      }
    }
    set output [lindex [lmap iterm [$high getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0]
    if {[[$high getMaster] getName] ne "TIEHIx1_ASAP7_75t_L" || !$beside || ![$high isFixed]
        || ![$high isDoNotTouch] || $output eq "" || [$output getNet] ne "NULL"} {
      lappend faults "[$high getName] is not an open, fixed, dont_touch TIEHIx1 beside a tie-low"
    }
  }

  # Reach
  set farthest 0.0
  set farthest_cell ""
  set margin_cells 0
  set margin_farthest 0.0
  foreach inst $design_cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest ""
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq ""} break
    if {$north ne "" && double([$box yMin]) / $dbu >= $north} {
      incr margin_cells
      set margin_farthest [expr {max($margin_farthest, $nearest)}]
    } elseif {$nearest > $farthest} {
      set farthest $nearest
      set farthest_cell [$inst getName]
    }
  }
  if {$farthest > $reach_limit} {
    lappend faults [format "%s is %.1f um from the nearest cluster" $farthest_cell $farthest]
  }

  puts [format "floorplan_summary: %s spares %d clusters, %d cells, %.1f um2, %.2f%% of the design's %.1f um2; %d revision tie-highs" \
    $level [dict size $clusters] $spare_cells \
    $spare_area [expr {100 * $spare_area / max($design_area, 1e-9)}] $design_area [llength $highs]]
  puts [format "floorplan_summary: %s spare reach %.1f um at most (%s), limit %.0f um" \
    $level $farthest $farthest_cell $reach_limit]
  if {$margin_cells > 0} {
    puts [format "floorplan_summary: %s north margin %d cells, up to %.1f um from a cluster, not held to the limit" \
      $level $margin_cells $margin_farthest]
  }
  foreach fault [lrange $faults 0 19] {
    puts "floorplan_summary: $level spare fault: $fault"
  }
  if {[llength $faults] > 20} {
    puts "floorplan_summary: $level [expr {[llength $faults] - 20}] more spare faults"
  }
  return [llength $faults]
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

# Spare census
set spare_faults [expr {[spare_census $tile_block $spare_cluster $spare_reach $revision_bits]
  + [spare_census $block $spare_cluster $spare_reach $revision_bits]}]

# Verdict
# The outline is fixed at 5:1, and 1% covers the rounding of the tile to
# sites and rows.
set failures 0
if {$spare_faults > 0} {
  puts "floorplan_summary: spare census failed"
  incr failures
}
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
