# Timing of one level in one mode at one corner, for the corner reports

proc fail {message} {
  puts "corner_timing: $message"
  exit 1
}

foreach name {TIMING_LEVEL TIMING_MODE TIMING_CORNER TIMING_LIBS TIMING_NETLISTS TIMING_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

# Clock trees
# The export of each database records whether its clock port still drives
# registers. These reports are for routed databases, so a level without its
# tree stops the run instead of being timed on ideal clocks.
foreach design {cdr_tile cdr_top} {
  set file $::env(TIMING_NETLISTS)/$design.clock
  if {![file exists $file]} {
    fail "missing $file"
  }
  set channel [open $file]
  set state [string trim [read $channel]]
  close $channel
  if {$state ne "built"} {
    fail "$design has no clock tree (export says '$state')"
  }
}
set ::clock_tree_built 1

# Clock gate test pins
# Shift holds each clock gate's SE at 1 through scan_en. The ASAP7 gate's only
# rising CLK to GCLK arc has no condition, and the timer sets it aside once the
# condition of a fall-only arc beside it is true, so with SE at 1 no clock
# reaches the registers behind the gate. In shift we hold SE at 0 on the gates'
# own pins and leave ENA free, which times them as ordinary gated clocks. This
# is done before the constraints are read, so that the port budgets' reference
# register is chosen among all registers.
proc hold_gate_test_pins {} {
  set ::gates [get_cells -hierarchical * -filter "ref_name =~ ICGx*_ASAP7_75t_*"]
  set ::gate_test_pins {}
  if {$::env(TIMING_MODE) eq "shift" && [llength $::gates] > 0} {
    set ::gate_test_pins [get_pins -of_objects $::gates -filter "lib_pin_name == SE"]
    if {[llength $::gate_test_pins] != [llength $::gates]} {
      fail "[llength $::gate_test_pins] SE pins on [llength $::gates] clock gates"
    }
    set_case_analysis 0 $::gate_test_pins
  }
}

# Design and constraints
# The variables of this script are set after loading, because flat_setup.tcl
# uses names such as level and file for its own.
switch $::env(TIMING_LEVEL) {
  tile {
    foreach lib $::env(TIMING_LIBS) {
      read_liberty $lib
    }
    read_db $::env(TILE_DB)
    read_spef $::env(TILE_SPEF)
    hold_gate_test_pins
    read_sdc constraints/cdr_tile_$::env(TIMING_MODE).sdc
  }
  top {
    foreach lib $::env(TIMING_LIBS) {
      read_liberty $lib
    }
    read_liberty $::env(TILE_VIEWS)/cdr_tile_$::env(TIMING_CORNER).lib
    read_db $::env(TOP_DB)
    read_spef $::env(TOP_SPEF)
    hold_gate_test_pins
    read_sdc constraints/cdr_top_$::env(TIMING_MODE).sdc
  }
  flat {
    # flat_setup.tcl reads the functional constraints by name. In shift mode
    # the shift file is read in their place.
    set ::env(FLAT_CORNER) $::env(TIMING_CORNER)
    set ::env(FLAT_NETLISTS) $::env(TIMING_NETLISTS)
    rename read_sdc read_sdc_as_given
    proc read_sdc {args} {
      if {[lindex $args end] ne "constraints/cdr_top_func.sdc"} {
        fail "flat_setup.tcl read [lindex $args end], not constraints/cdr_top_func.sdc"
      }
      hold_gate_test_pins
      uplevel #0 [list read_sdc_as_given {*}[lreplace $args end end constraints/cdr_top_$::env(TIMING_MODE).sdc]]
    }
    source checks/flat_setup.tcl
    rename read_sdc ""
    rename read_sdc_as_given read_sdc
    if {!$::clock_tree_built} {
      fail "flat_setup.tcl left the clocks ideal"
    }
  }
  default {
    fail "unknown level $::env(TIMING_LEVEL)"
  }
}

set level $::env(TIMING_LEVEL)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set report $::env(TIMING_REPORT)
set design [expr {$level eq "tile" ? "cdr_tile" : "cdr_top"}]

# The cell Liberty must be the platform's list for this corner, also where
# flat_setup.tcl picks the files itself
set loaded {}
foreach lib [get_libs *] {
  set file [get_property $lib filename]
  if {![string match */cdr_tile_*.lib $file]} {
    lappend loaded $file
  }
}
if {[lsort $loaded] ne [lsort $::env(TIMING_LIBS)]} {
  fail "Liberty read differs from the platform's $corner list: [lsort $loaded]"
}

proc note {text} {
  set channel [open $::report a]
  puts $channel $text
  close $channel
}

set channel [open $report w]
close $channel
note "Corner timing of $level in $mode mode at $corner"
note ""
note "level        $level"
note "mode         $mode"
note "corner       $corner"
note "design       $design"
note "constraints  constraints/${design}_$mode.sdc"
foreach name [dict get {tile {TILE_DB TILE_SPEF} top {TOP_DB TOP_SPEF TILE_VIEWS} flat {TIMING_NETLISTS TOP_SPEF TILE_SPEF}} $level] {
  note [format "%-12s %s" [string tolower [string map {TIMING_ ""} $name]] $::env($name)]
}

# Port budgets count from the register nearest each clock's mean arrival
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set pin [expr {[llength $words] == 4 ? [get_full_name [lindex $words 3]] : "the clock edge (no tree)"}]
  note [format "%-12s %s at %s" reference $name $pin]
}

# Clock gates
# Holding SE at 0 leaves the clock arrival as it is only while every rising
# CLK to GCLK arc is unconditional, so each gate cell is checked for that.
# The constraints must also have left the held pins at 0.
set gate_cells {}
foreach gate $gates {
  dict set gate_cells [get_property $gate ref_name] $gate
}
if {[llength $gate_test_pins] > 0} {
  foreach pin $gate_test_pins {
    if {[sta::pin_sim_logic_value $pin] ne "0"} {
      fail "[get_full_name $pin] is at '[sta::pin_sim_logic_value $pin]' after the constraints, not held at 0"
    }
  }
  dict for {cell gate} $gate_cells {
    set rising {}
    set edges [[lindex [[get_pins -of_objects $gate -filter "lib_pin_name == CLK"] vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[get_property [$edge to_pin] lib_pin_name] ne "GCLK"} continue
      foreach arc [$edge timing_arcs] {
        if {[$arc to_edge_name] eq "rise"} {
          lappend rising [$edge cond]
        }
      }
    }
    $edges finish
    if {[llength $rising] == 0 || [lsort -unique $rising] ne [list ""]} {
      fail "$cell: rising CLK to GCLK arcs with conditions '[join $rising {', '}]', so SE can't be held at 0"
    }
  }
  note [format "%-12s %d %s, SE held at 0 in this session" "clock gates" [llength $gates] [dict keys $gate_cells]]
} elseif {[llength $gates] > 0} {
  note [format "%-12s %d %s, SE as constrained" "clock gates" [llength $gates] [dict keys $gate_cells]]
} else {
  note [format "%-12s 0" "clock gates"]
}

# Registers without a clock
# A register with no clock arrival is missing from every path report, so any
# such register stops the run.
# Spare flops have their clocks tied low and are counted apart.
set registers [all_registers -clock_pins]
set unclocked {}
set spares 0
foreach pin $registers {
  if {[regexp {(^|/)spare_\d+_flop_\d+/CLK$} [get_full_name $pin]]} {
    incr spares
    continue
  }
  if {[get_property $pin arrival_max_rise] in {INF -INF ""}} {
    lappend unclocked [get_full_name $pin]
  }
}
set registers [expr {[llength $registers] - $spares}]
note [format "%-12s %d (%d with no clock arrival), %d spare flops apart" registers $registers [llength $unclocked] $spares]
note ""
if {[llength $unclocked] > 0} {
  foreach pin [lrange [lsort $unclocked] 0 9] {
    note "no clock at $pin"
  }
  fail "[llength $unclocked] of $registers registers have no clock arrival in $mode mode, such as [lindex [lsort $unclocked] 0]"
}
if {[llength $gate_test_pins] > 0} {
  note "Shift holds the clock gates' SE at 1 through scan_en. With SE at 1 the timer"
  note "sets aside the gates' rising CLK to GCLK arc for a fall-only arc whose condition"
  note "is then true, and the registers behind the gates would get no clock. This"
  note "session holds SE at 0 on the gates' own pins and leaves ENA free. The rising arc"
  note "has no condition in the Liberty, so the clock arrives as it does with SE at 1."
  note ""
}
report_parasitic_annotation >> $report
note ""

# Path groups
# A group's failing endpoints are those with negative slack, each counted at
# its worst path, and its TNS is the sum of their slacks.
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  note "[string totitle $check] by path group (ps)"
  note [format "%9s %11s %8s  %s" WNS TNS failing group]
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    # A search frees the paths of the one before, so each slack is taken at once
    set worst [find_timing_paths -path_delay $side -path_group [list $group]]
    if {[llength $worst] == 0} continue
    set worst [get_property [lindex $worst 0] slack]
    set failing 0
    set total 0.0
    foreach path [find_timing_paths -path_delay $side -path_group [list $group] \
                    -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path slack]
      if {$slack < 0} {
        incr failing
        set total [expr {$total + $slack}]
      }
    }
    note [format "%9.1f %11.1f %8d  %s" $worst $total $failing $group]
  }
  note [format "%9.1f %11.1f %8d  %s" [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side] "all groups"]
  note ""
}

# Decision loop
# The loop leaves the east copy of the word carry, goes through tile 15's
# word_carry pins, its carry select and four symbol selects to carry_out, and
# ends at both copies. The west copy then drives tiles 0 to 7. Every named
# point must be found with its full width, or the run stops. In the tile alone
# both loops are its own word_carry to carry_out.
proc points {kind pattern count} {
  if {$kind eq "registers"} {
    set found [get_cells -quiet $pattern -filter "ref_name =~ SDFH*"]
  } else {
    set found [get_$kind -quiet $pattern]
  }
  if {[llength $found] != $count} {
    fail "decision loop: [llength $found] $kind match $pattern in $::design, $count expected"
  }
  return $found
}

proc data_pins {registers} {
  return [get_pins -of_objects $registers -filter "lib_pin_name == D"]
}

if {$level eq "tile"} {
  set word_carry [points ports {word_carry[*]} 2]
  set carry_out [points ports {carry_out[*]} 2]
  set loaded [concat [points registers {dfe_select.carry_in*} 2] [points registers {dfe_select.decision*} 8]]
  set segment [list -from $word_carry -to $carry_out]
  set loops [list \
    east "word_carry through the carry select and four symbol selects to carry_out" $segment \
    west "word_carry through the carry select and four symbol selects to carry_out" $segment \
    tile0 "word_carry to the carry-in and decision registers" [list -from $word_carry -to [data_pins $loaded]]]
} else {
  set east [points registers {u_carry.word_carry_east*} 2]
  set west [points registers {u_carry.word_carry_west*} 2]
  set tile15_in [points pins {g_tile\[15\].u_tile/word_carry*} 2]
  set tile15_out [points pins {g_tile\[15\].u_tile/carry_out*} 2]
  set tile0_in [points pins {g_tile\[0\].u_tile/word_carry*} 2]
  set through15 [list -through $tile15_in -through $tile15_out]
  if {$level eq "top"} {
    # Tile 0 is a Liberty view here, so the path ends at its word_carry check
    set tile0 [list -from $west -to $tile0_in]
    set tile0_text "west copy to tile 0's word_carry"
  } else {
    set loaded [concat [points registers {g_tile\[0\].u_tile/dfe_select.carry_in*} 2] \
                  [points registers {g_tile\[0\].u_tile/dfe_select.decision*} 8]]
    set tile0 [list -from $west -through $tile0_in -to [data_pins $loaded]]
    set tile0_text "west copy through tile 0's word_carry to its carry-in and decision registers"
  }
  set loops [list \
    east "east copy through tile 15's word_carry and carry_out to the east copy" \
      [list -from $east {*}$through15 -to [data_pins $east]] \
    west "east copy through tile 15's word_carry and carry_out to the west copy" \
      [list -from $east {*}$through15 -to [data_pins $west]] \
    tile0 $tile0_text $tile0]
}

set slacks {}
set loop_pins {}
foreach {name text arguments} $loops {
  foreach side {max min} {
    set found [find_timing_paths {*}$arguments -path_delay $side]
    if {[llength $found] == 0} {
      fail "decision loop: no [dict get {max setup min hold} $side] path for $name ($text)"
    }
    set path [lindex $found 0]
    dict set slacks $name $side [get_property $path slack]
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
    }
    dict set loop_pins $name $side $pins
  }
}

note "Decision loop (ps)"
note [format "%9s %9s  %-6s %s" setup hold loop path]
foreach {name text arguments} $loops {
  note [format "%9.1f %9.1f  %-6s %s" [dict get $slacks $name max] [dict get $slacks $name min] $name $text]
}
note ""

# Selects on the loop
# Netlist names of the selects are lost in synthesis, so each select's output
# is taken as the last pin of the loop path in the fan-in of the registers it
# loads: carry_in for the carry select and one decision pair for each symbol.
# The five must follow one another along the path. Tile 15 is a Liberty view
# at the top level, so there the selects are not seen.
if {$level ne "top"} {
  set prefix [expr {$level eq "flat" ? {g_tile\[15\].u_tile/} : ""}]
  set decisions [points registers ${prefix}dfe_select.decision* 8]
  set selects [list "carry select" [points registers ${prefix}dfe_select.carry_in* 2]]
  foreach symbol {0 1 2 3} {
    set pair {}
    foreach register $decisions {
      if {[regexp {decision\[(\d+)\]} [get_full_name $register] -> bit] && $bit / 2 == $symbol} {
        lappend pair $register
      }
    }
    if {[llength $pair] != 2} {
      fail "decision loop: [llength $pair] decision registers of symbol $symbol in ${prefix}dfe_select, 2 expected"
    }
    lappend selects "symbol select $symbol" $pair
  }
  set cones {}
  foreach {select registers} $selects {
    set cone {}
    foreach pin [get_fanin -to [data_pins $registers] -flat] {
      dict set cone [get_full_name $pin] 1
    }
    dict set cones $select $cone
  }

  note "Select outputs on the decision loop paths (arrival in ps)"
  note [format "%-6s %-6s %-16s %9s  %s" loop check select arrival pin]
  foreach name {east west} {
    foreach side {max min} {
      set check [dict get {max setup min hold} $side]
      set pins [dict get $loop_pins $name $side]
      set previous -1
      foreach {select registers} $selects {
        set position -1
        for {set index 0} {$index < [llength $pins]} {incr index} {
          if {[dict exists $cones $select [lindex $pins $index 0]]} {
            set position $index
          }
        }
        if {$position <= $previous} {
          fail "decision loop: the $name $check path does not pass the $select after the one before"
        }
        set previous $position
        lassign [lindex $pins $position] pin arrival
        note [format "%-6s %-6s %-16s %9.1f  %s" $name $check $select $arrival $pin]
      }
    }
  }
  note ""
} else {
  note "Select outputs on the decision loop paths: inside tile 15's Liberty view at this level"
  note ""
}

# Full paths
set fields {slew cap input_pins fanout}
foreach side {max min} {
  note "Worst [dict get {max setup min hold} $side] path of each group"
  note ""
  report_checks -path_delay $side -fields $fields -digits 1 >> $report
}
foreach {name text arguments} $loops {
  foreach side {max min} {
    note "Decision loop $name, [dict get {max setup min hold} $side]: $text"
    note ""
    report_checks {*}$arguments -path_delay $side -fields $fields -digits 1 >> $report
  }
}

note "End of report"
puts "corner_timing: $level $mode $corner written to $report"
