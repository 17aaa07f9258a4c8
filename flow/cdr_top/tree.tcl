# Steps of the top on the built tree

# Register taps delayed by the tile's insertion
#
# The tiles are clocked at the last branches of the tree, and their registers
# see the clock one tile insertion later. Each register tap is therefore delayed
# by BUFx2 stages, put in one at a time between the branch and the tap, until its
# registers' mean arrival at SS is within half a stage of the tile pin's arrival
# plus the tile's mean insertion. The phase-code tap stops 65 ps short of that, which
# still keeps every DSP register inside the 100 ps skew window.

# The tile's insertion at SS, midway between its earliest and latest register,
# from the clock pin's clock-tree arcs in its Liberty view
set liberty [open [lindex $::env(SLOW_VIEWS) 0]]
set text [read $liberty]
close $liberty
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> earliest] ||
    ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> latest]} {
  utl::error FLW 960 "tree: no clock-tree arcs in $::env(SLOW_VIEWS)"
}
set tile_insertion [expr {($earliest + $latest) / 2 * 1e-12}]
puts [format "tree: tile insertion at SS %.1f to %.1f ps" $earliest $latest]

if {[info commands ::clock_arrival::at_vertex] eq ""} {
  source /opt/signoff/sdc.tcl
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc slow_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] dsp_clk slow]}]
  }
  return [expr {$total / [llength $pins]}]
}

set block [ord::get_db_block]
set stages 0
dict for {t groups} $::clock_taps {
  set tile_arrival [slow_arrival [list [dict get $::clock_tile_pins $t]]]
  dict for {group pins} $groups {
    set target [expr {$tile_arrival + $tile_insertion - ($group eq "phase_code" ? 65e-12 : 0)}]
    set tap [dict get $::clock_tap_nets $t $group]
    set head [[[$block findNet $tap] getFirstOutput] getInst]
    set location [$head getLocation]
    set arrival [slow_arrival $pins]
    set step 0.0
    for {set count 0} {$target - $arrival >= $step / 2} {incr count} {
      if {$count == 20} {
        utl::error FLW 961 "tree: tile $t $group still [expr {($target - $arrival) * 1e12}] ps early after 20 stages"
      }
      set buffer [insert_buffer -net [dict get $::clock_leaves $t] -load_pins [get_pins [$head getName]/A] \
        -buffer_cell BUFx2_ASAP7_75t_L -buffer_name clock_delay \
        -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]]
      set head [$block findInst [get_full_name $buffer]]
      set step [expr {[slow_arrival $pins] - $arrival}]
      set arrival [expr {$arrival + $step}]
      incr stages
    }
    puts [format "tree: tile %2d %-10s registers %7.1f ps, tile pin %7.1f ps" $t $group \
      [expr {$arrival * 1e12}] [expr {$tile_arrival * 1e12}]]
  }
}
# The delay stages' nets took the branch's wide rule from the net that
# they were cut from. Only the trunk and the branches keep it, since dozens of
# short two-pin nets at that width and double spacing crowd M6 and M7 at each
# tap.
set cleared 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_wide"
      && ![string match clock_trunk* [$net getName]] && ![string match clock_branch* [$net getName]]} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
estimate_parasitics -placement
puts "tree: $stages delay stages, $cleared of their nets back on the default rule"

# Delay cells on the ADC samples and on the tiles' chain inputs
# A sample may change right at the mean clock arrival, and OpenSTA gives a port's
# reference register and the capture flop no common-path credit. At FF the
# trunk's wire is slower against the cells than at SS, where the taps were
# balanced, so every one of the 897 capture flops started about 50 ps short of
# hold at FF in run cts-top-3, and each tile's chain inputs about 25 ps (10 ps
# of margin included). Two HB4xp67 ahead of each capture flop and one ahead of
# each tile's scan_in pin cover most of that, and repair the rest. With BUFx2
# hold buffers alone, repair ran into its limit on inserted buffers (RSZ-0060
# after 2,576 buffers in that run).
proc delay_cell {pin name} {
  set db_pin [sta::sta_to_db_pin $pin]
  set box [$db_pin getBBox]
  insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
    -buffer_cell HB4xp67_ASAP7_75t_L -buffer_name $name \
    -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set delays 0
foreach flop [get_cells -filter "ref_name =~ SDFH*" {u_capture.*}] {
  for {set i 0} {$i < 2} {incr i} {
    delay_cell [get_pins -of_objects $flop -filter "lib_pin_name == D"] sample_delay
    incr delays
  }
}
set chain_delays 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == cdr_tile" *] -filter "lib_pin_name =~ scan_in*"] {
  delay_cell $pin chain_delay
  incr chain_delays
}
estimate_parasitics -placement
puts "tree: $delays delay cells on the ADC samples, $chain_delays on the tiles' chain inputs"
