# Steps of the top on the built tree

# Register taps delayed by the tile's insertion
#
# The tiles are clocked at the last branches of the tree, and their registers
# see the clock one tile insertion later. Each register tap is therefore delayed
# by BUFx2 stages, put in one at a time between the branch and the tap, until its
# registers' mean arrival at SS is within half a stage of the tile pin's arrival
# plus the tile's mean insertion. The phase-code tap stops 42 ps short of that, which
# keeps every DSP register inside the 100 ps skew window.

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

# How early the phase-code tap is set weighs two checks of the same path: the
# pi_code budget of functional mode counts from the clock pin, which an early
# tap helps at SS, and the shift budget counts from the mean arrival, with a
# hold check that an early tap hurts at FF. At 65 ps the routed trial
# route-top-5 had +21.5 ps of setup and -2.9 ps of shift hold. With the last
# stage trimmed and the BUFx24 tree, 42 ps gave -11.8 ps and +8.6 ps on
# placement parasitics (development run cts-top-6b), and 36 ps -17.5 and +10.5
# (cts-top-6a); routing has added about 20 ps of setup there and moved hold by
# less than 1 ps. With the BUFx12f tree of clock.tcl, 42 ps gave +16.6 and
# +12.9 (cts-top-7b).
set phase_early 42e-12
set block [ord::get_db_block]
set ::clock_trim_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set stages 0
dict for {t groups} $::clock_taps {
  set tile_arrival [slow_arrival [list [dict get $::clock_tile_pins $t]]]
  dict for {group pins} $groups {
    set target [expr {$tile_arrival + $tile_insertion - ($group eq "phase_code" ? $phase_early : 0)}]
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
    # The last stage, or the tap if none was added, takes the buffer of the
    # list whose arrival lies nearest the target, since one BUFx2 stage moves
    # the registers by 20 to 40 ps at SS. The parasitics are estimated again
    # after each swap, since replace_cell drops those of the cell's nets.
    set best [[$head getMaster] getName]
    set best_error [expr {abs($target - $arrival)}]
    foreach cell $::clock_trim_cells {
      replace_cell [$head getName] $cell
      estimate_parasitics -placement
      set error [expr {abs($target - [slow_arrival $pins])}]
      if {$error < $best_error} {
        set best $cell
        set best_error $error
      }
    }
    replace_cell [$head getName] $best
    estimate_parasitics -placement
    set arrival [slow_arrival $pins]
    puts [format "tree: tile %2d %-10s registers %7.1f ps, target %7.1f ps, tile pin %7.1f ps, last stage %s" $t $group \
      [expr {$arrival * 1e12}] [expr {$target * 1e12}] [expr {$tile_arrival * 1e12}] $best]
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

# APB clock leaves
# The tree builder put the four tile-select registers of the APB side on a leaf
# whose buffer stands 80 um away, with other sinks 45 um to its other side, and
# they saw 69.8 ps of clock slew at TT against the limit of 60 ps (trial
# route-top-5). A leaf's sinks are grouped along the strip, each group at most
# 40 um wide. The group nearest the leaf buffer stays on it, and each other
# group gets a buffer of the same kind beside it, fed from the leaf buffer's
# own input, so that every register keeps the same number of stages.
proc split_far_sinks {clock limit_um} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit_um]
  set moved 0
  foreach net [$block getNets] {
    if {![string match "clknet_*_${clock}" [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    set feed [[$leaf findITerm A] getNet]
    lassign [$leaf getLocation] x0 y0
    # Sinks in groups along x, each at most the limit wide
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend sinks [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
    set groups {}
    set group {}
    foreach sink [lsort -integer -index 0 $sinks] {
      if {[llength $group] && [lindex $sink 0] - [lindex $group 0 0] > $limit} {
        lappend groups $group
        set group {}
      }
      lappend group $sink
    }
    lappend groups $group
    if {[llength $groups] < 2} continue
    # The group nearest the leaf buffer stays on it
    set nearest 0
    set distance {}
    foreach group $groups {
      set centre [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
      lappend distance [expr {abs($centre - $x0)}]
    }
    set nearest [lsearch -exact $distance [tcl::mathfunc::min {*}$distance]]
    set index 0
    foreach group $groups {
      if {$index != $nearest} {
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach sink $group {
          set iterm [lindex $sink 1]
          lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          lassign [[$iterm getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
        }
        set n [llength $pins]
        set buffer [insert_buffer -net [$net getName] -load_pins $pins -buffer_cell [[$leaf getMaster] getName] \
          -buffer_name clock_near -location [list [ord::dbu_to_microns [expr {$sum_x / $n}]] [ord::dbu_to_microns [expr {$sum_y / $n}]]]]
        # Fed from the leaf buffer's own input, so that it is a stage alike
        set input [get_pins [get_full_name $buffer]/A]
        disconnect_pin [$net getName] $input
        connect_pin [$feed getName] $input
        incr moved $n
        puts "tree: $n sinks of [$net getName] moved to [get_full_name $buffer]"
      }
      incr index
    }
  }
  return $moved
}
set moved [split_far_sinks apb_pclk 40]
estimate_parasitics -placement
puts "tree: $moved APB clock sinks moved to a buffer beside them"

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

# Repeaters on long nets
# Nets from the middle of the strip to distant tiles ran over 200 um
# unbuffered, and after extraction an INVx2 driving 214 um of wire to tile 3
# came out at 0.327 ns of slew against 0.32 at SS (run signoff-top-3), where the
# placement estimate had kept it inside the slew margin. Wire over 150 um gets
# repeaters here, ahead of the repair that follows the tree.
set_propagated_clock [all_clocks]
repair_design -max_wire_length 150 -slew_margin $::env(SLEW_MARGIN) -verbose
estimate_parasitics -placement
