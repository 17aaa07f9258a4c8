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
# corner against 40). The nets of every marker that joins two different
# signal nets are found by query on the database, their wires destroyed and
# routed again with their global-route guides.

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

# Markers of a rule check report: the count, the count that join two or more
# different nets, and the signal nets of those. A clock net keeps its tree
# wiring when it meets a signal net.
proc conflict_nets {block file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set markers [regexp -all -line {^violation type:} $text]
  set pairs 0
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set names {}
    foreach source [split [string trim $sources]] {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: the rule check names net $name, which the database does not hold"
      }
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
      lappend names $name
    }
    set names [lsort -unique $names]
    if {[llength $names] < 2} continue
    incr pairs
    set signal {}
    foreach name $names {
      if {[[$block findNet $name] getSigType] ne "CLOCK"} {
        lappend signal $name
      }
    }
    lappend nets {*}[expr {[llength $signal] ? $signal : $names}]
  }
  return [list $markers $pairs [lsort -unique $nets]]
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

lassign [conflict_nets $block $reports/5_2_eco_check_before.rpt] markers pairs reroute
say "rule check: $markers markers, $pairs between two nets ([join $reroute { }])"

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
# The nets of the rule check's markers and the nets that the repair changed
# lose their wires and are routed again on their global-route guides.
if {![llength $reroute]} {
  say "nothing to repair"
  close $log
  file copy -force $results/5_2_droute.odb $results/5_2_route.odb
  exit
}
foreach name $reroute {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
say "wires of [llength $reroute] nets destroyed and routed again"
# A pin left without an access point stops the router (DRT-1231). The nets of
# that pin's cell then lose their wires too, and routing starts again.
set drc $reports/5_2_eco_drc.rpt
for {set attempt 1} {[catch {detailed_route -output_drc $drc -verbose 1} message]} {incr attempt} {
  set stream [open $::env(LOG_DIR)/5_2_eco.log]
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
write_db $results/5_2_route.odb

# The result, read afresh
side check $results/5_2_route.odb $reports/5_2_eco_check_after.rpt
lassign [conflict_nets $block $reports/5_2_eco_check_after.rpt] markers pairs nets
say "rule check after the ECO: $markers markers, $pairs between two nets ([join $nets { }])"
if {$hold_margin > 0} {
  side extract $results/5_2_route.odb $results/5_2_eco_after.spef
  read_parasitics $results/5_2_eco_after.spef
  say [format "after the ECO, extracted: worst hold %.1f ps, worst setup %.1f ps" \
    [sta::worst_slack -min] [sta::worst_slack -max]]
}
close $log
