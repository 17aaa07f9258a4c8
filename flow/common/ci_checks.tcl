# Checks that stop a landing: constraints, placement legality and supplies

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set block [ord::get_db_block]
set failures 0

proc result {ok what {detail ""}} {
  global failures
  puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $what]
  if {!$ok} {
    incr failures
    if {$detail ne ""} {
      puts $detail
    }
  }
}

# Constraints as committed, with every warning an error
utl::redirectStringBegin
set read_failed [catch {read_sdc $::env(SDC_FILE)} message]
set warnings [utl::redirectStringEnd]
if {$read_failed} {
  append warnings $message
}
result [expr {[string trim $warnings] eq ""}] "$::env(SDC_FILE) reads cleanly" $warnings

# Every endpoint constrained, no unclocked register, no loop
utl::redirectStringBegin
check_setup -verbose
set setup [utl::redirectStringEnd]

# The spare flops' clocks are tied low, so their clock pins are listed as
# unclocked. They are taken out by name and counted, and anything else stays.
set spare_pins 0
set kept {}
set listed 0
foreach line [split $setup "\n"] {
  if {[regexp {^Warning: There (are|is) (\d+) unclocked register/latch pins?\.} $line -> - listed]} continue
  if {[regexp {^\s*spare_\d+_flop_\d+/CLK\s*$} $line]} {
    incr spare_pins
    continue
  }
  lappend kept $line
}
set rest [string trim [join $kept "\n"]]
if {$listed != $spare_pins} {
  set rest "$listed unclocked register pins, $spare_pins of them spare flops\n$rest"
}
puts "     $spare_pins spare flop clock pins tied low"
result [expr {$rest eq ""}] "check_setup is clean" [string range $rest 0 3000]

utl::redirectStringBegin
report_checks -unconstrained -format end -path_delay max
set unconstrained [utl::redirectStringEnd]
result [expr {![regexp {unconstrained} $unconstrained]}] "no unconstrained path" \
  [string range $unconstrained 0 3000]

# Placement, macros included
utl::redirectStringBegin
set placement_failed [catch {check_placement -verbose} message]
set placement [utl::redirectStringEnd]
result [expr {!$placement_failed}] "check_placement is clean" "$message\n[string range $placement 0 3000]"

set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set illegal {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend illegal "[$inst getName] not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "[$inst getName] outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend illegal "[$inst getName] off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
result [expr {[llength $illegal] == 0}] "[llength $macros] macros legal" [join $illegal "\n"]

# Supplies: every supply pin on a net of its kind, and each grid whole
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {[llength $open] == 0}] "every supply pin connected ([llength $open] open)" \
  [join [lrange $open 0 20] "\n"]

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  utl::redirectStringBegin
  set grid_failed [catch {check_power_grid -net [$net getName]} message]
  set report [utl::redirectStringEnd]
  result [expr {!$grid_failed}] "[$net getName] grid is connected" "$message\n[string range $report 0 3000]"
}

puts "ci_checks: [$block getName], $failures failed"
if {$failures > 0} {
  exit 1
}
