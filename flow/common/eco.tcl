# ECO on the routed block: hold on extracted parasitics, and a reroute of the
# nets that the router's own rule check finds in conflict after routing.
#
# Reads 5_2_droute.odb (detailed routing as the flow left it) and writes
# 5_2_route.odb, which the stock fill step then reads. When neither part finds
# work, the database is copied unchanged, so a block that needs no ECO keeps its
# later stages.
#
# ECO_HOLD_MARGIN (ps) is the hold margin that the ECO repairs to on extracted
# parasitics, and 0 leaves hold alone.
#
# Why the reroute is needed: detailed routing reports no violation, but the
# patches that it adds at the end of a net (min-area and end-of-line patches)
# can sit one track from another net's via, and the router's check then finds
# Corner Spacing between the two on the written database (run signoff-top-4:
# an M4 patch 64 nm long beside a VIA34 of another net, 34 nm apart corner to
# corner against 40).
#
# The check on the whole die also reports false markers along the sides of its
# own check tiles, where a wire that runs on into the next tile is checked as if
# it ended. checks/router_markers.py sorts these out by place. They are
# reported and left alone, and the nets of every other marker are routed again
# until none is left.

source $::env(SCRIPTS_DIR)/load.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 0}]
set log [open $reports/5_2_eco.rpt w]
proc say {text} {
  puts "eco: $text"
  puts $::eco_log $text
  flush $::eco_log
}
set ::eco_log $log

# Extraction and the rule check run in sessions of their own (eco_side.tcl)
proc side {step db out} {
  set ::env(ECO_STEP) $step
  set ::env(ECO_DB) $db
  set ::env(ECO_OUT) $out
  set log $::env(LOG_DIR)/[file rootname [file tail $out]].log
  puts "eco: $step of [file tail $db] in a session of its own, log $log"
  exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) \
    $::env(PROJECT_DIR)/flow/common/eco_side.tcl > $log 2>@1
}

# Markers of a rule check report, sorted by checks/router_markers.py into
# checker tile-edge markers and real ones. Returns the count of real markers
# and the signal nets that a reroute can move. A clock net keeps its tree
# wiring when it meets a signal net. A real marker on no signal net fails the
# stage, since no reroute clears it.
proc classify {block report label} {
  set grid [$block getGCellGrid]
  set lines_x [$grid getGridX]
  set lines_y [$grid getGridY]
  set die [$block getDieArea]
  set markers [file rootname $report].tsv
  set table [exec $::env(PYTHON_EXE) $::env(PROJECT_DIR)/checks/router_markers.py $report \
    --dbu [$block getDbUnitsPerMicron] --markers $markers \
    --die [$die xMin] [$die yMin] [$die xMax] [$die yMax] \
    --grid-x [lindex $lines_x 0] [expr {[lindex $lines_x 1] - [lindex $lines_x 0]}] [llength $lines_x] \
    --grid-y [lindex $lines_y 0] [expr {[lindex $lines_y 1] - [lindex $lines_y 0]}] [llength $lines_y]]
  say "rule check $label:\n$table"

  set stream [open $markers]
  set rows [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  set real 0
  set nets {}
  foreach row $rows {
    lassign [split $row "\t"] kind rule layer box names
    if {$kind ne "real"} continue
    incr real
    set signal {}
    set clock {}
    # Split, not read as a list, to keep the escapes in bus names (bank\[0\])
    foreach name [split $names " "] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: the rule check names net $name, which the database does not hold"
      }
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
      if {[$net getSigType] eq "CLOCK"} {
        lappend clock $name
      } else {
        lappend signal $name
      }
    }
    if {![llength $signal] && ![llength $clock]} {
      error "eco: real $rule marker on $layer at ($box) touches no signal net"
    }
    lappend nets {*}[expr {[llength $signal] ? $signal : $clock}]
  }
  return [list $real [lsort -unique $nets]]
}

# Destroy the wires of the given nets and route them again on their
# global-route guides. A pin left without an access point stops the router
# (DRT-1231). The nets of that pin's cell then lose their wires too, and
# routing starts again.
proc reroute {block names} {
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  say "wires of [llength $names] nets destroyed and routed again"

  set drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt
  set log $::env(LOG_DIR)/5_2_eco.log
  set seen [expr {[file exists $log] ? [file size $log] : 0}]
  for {set attempt 1} {[catch {detailed_route -output_drc $drc -verbose 1} message]} {incr attempt} {
    set stream [open $log]
    seek $stream $seen
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
    close $stream
    if {$attempt >= 3 || ![llength $pins]} {
      error "eco: detailed routing stopped: $message"
    }
    set pin [lindex $pins end]
    set inst [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
    if {$inst eq "NULL"} {
      error "eco: detailed routing stopped at $pin, which names no cell"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    say "routing stopped at $pin without an access point: the wires of [$inst getName] destroyed, attempt [expr {$attempt + 1}]"
  }

  set left 0
  if {[file exists $drc]} {
    set stream [open $drc]
    set left [regexp -all {violation type} [read $stream]]
    close $stream
  }
  if {$left} {
    error "eco: detailed routing left $left violations ($drc)"
  }
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
}

# Connections of every net, with the place and master of each cell on it
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
    }]]
  }
  return $pins
}

proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_SDC)
}

# Rule check and extraction of the routed database
side check $results/5_2_droute.odb $reports/5_2_eco_check_before.rpt
if {$hold_margin > 0} {
  side extract $results/5_2_droute.odb $results/5_2_eco_before.spef
}

load_design 5_2_droute.odb 5_1_grt.sdc
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}
set block [ord::get_db_block]

lassign [classify $block $reports/5_2_eco_check_before.rpt "before the ECO"] real reroute
say "real markers: $real, on nets [join $reroute { }]"

# Hold on extracted parasitics
if {$hold_margin > 0} {
  read_parasitics $results/5_2_eco_before.spef
  set hold_before [sta::worst_slack -min]
  say [format "extracted: worst hold %.1f ps, worst setup %.1f ps" $hold_before [sta::worst_slack -max]]
  if {$hold_before < $hold_margin} {
    set before_pins [net_pins $block]
    foreach inst [$block getInsts] {
      set before_inst([$inst getName]) 1
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin -verbose

    # The legalizer moves only the new buffers, since every other cell is
    # legal. After the tile's repair, a flop whose SI pin had just gained a hold
    # buffer was left without an access point (DRT-1231), so new buffers keep a
    # site free on each side.
    set added {}
    foreach inst [$block getInsts] {
      if {![info exists before_inst([$inst getName])]} {
        lappend added [$inst getName]
      }
    }
    if {[llength $added]} {
      set_placement_padding -instances [get_cells $added] -left 1 -right 1
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental

    set changed {}
    dict for {name pins} [net_pins $block] {
      if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins} {
        lappend changed $name
      }
    }
    say "hold repair to $hold_margin ps: [llength $added] cells added, [llength $changed] nets changed"
    set reroute [lsort -unique [concat $reroute $changed]]
  }
}

# Reroute
# The nets of real markers and the nets that the repair changed lose their
# wires and are routed again on their global-route guides. Tile-edge markers
# are only reported.
if {![llength $reroute]} {
  say "nothing to repair, the database is copied unchanged"
  close $log
  file copy -force $results/5_2_droute.odb $results/5_2_route.odb
  exit
}

# Check and reroute until no real marker is left. Each round's database gets
# a name of its own, so a failed stage leaves no 5_2_route.odb behind.
set rounds 4
set routed $results/5_2_eco_round.odb
for {set round 1} {1} {incr round} {
  say "round $round"
  reroute $block $reroute
  write_db $routed
  side check $routed $reports/5_2_eco_check_after.rpt
  lassign [classify $block $reports/5_2_eco_check_after.rpt "after round $round"] real reroute
  if {!$real} break
  say "real markers: $real, on nets [join $reroute { }]"
  if {$round >= $rounds} {
    close $log
    error "eco: $real real markers are left after $rounds rounds ($reports/5_2_eco_check_after.rpt)"
  }
}
say "no real marker left after round $round"
file rename -force $routed $results/5_2_route.odb

if {$hold_margin > 0} {
  side extract $results/5_2_route.odb $results/5_2_eco_after.spef
  read_parasitics $results/5_2_eco_after.spef
  say [format "after the ECO, extracted: worst hold %.1f ps, worst setup %.1f ps" \
    [sta::worst_slack -min] [sta::worst_slack -max]]
}
close $log
