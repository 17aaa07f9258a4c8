# Flat timing across the tile and the top: setup and hold at one corner

source checks/flat_setup.tcl
source checks/boundary.tcl

set report $::env(FLAT_REPORT)
set failures 0

# Whole design
set channel [open $report w]
close $channel
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set violators [sta::endpoint_violation_count $side]
  set total [sta::total_negative_slack_cmd $side]
  puts [format "flat: worst %s slack %.1f ps at %s, %d violating endpoints, total %.1f ps" \
    $check [sta::time_sta_ui $worst] $corner $violators [sta::time_sta_ui $total]]
  if {$worst < 0 || $violators > 0} {
    incr failures
    set shown 0
    foreach path [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -slack_max 0] {
      if {[incr shown] > 10} break
      puts [format "flat:   %7.1f ps  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  report_checks -path_delay $side -group_path_count 20 -format end >> $report
  report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
}

# Paths across the tile's boundary, for the comparison with the tile's view
boundary_groups $::env(FLAT_GROUPS) [tile_endpoints]
puts "flat: boundary groups in $::env(FLAT_GROUPS)"

# Named paths
# Every flop is a scan flop, so registers are found as SDFH cells, and paths
# end at their D pins to leave the shift links out. The tile's decision
# registers keep their synthesized names under dfe_select.
proc registers {pattern} {
  return [get_cells -quiet $pattern -filter "ref_name =~ SDFH*"]
}
proc data_pins {pattern} {
  return [get_pins -quiet -of_objects [registers $pattern] -filter "lib_pin_name == D"]
}
set east [registers u_carry.word_carry_east*]
set west [registers u_carry.word_carry_west*]
set carry_registers [registers u_carry.*]

set named [list \
  "decision loop, east copy through tile 15 to east copy" \
    [list -from $east -through [get_pins {g_tile\[15\].u_tile/carry_out*}] -to [data_pins u_carry.word_carry_east*]] \
  "decision loop, east copy through tile 15 to west copy" \
    [list -from $east -through [get_pins {g_tile\[15\].u_tile/carry_out*}] -to [data_pins u_carry.word_carry_west*]] \
  "west copy to tile 0 decisions" \
    [list -from $west -through [get_pins {g_tile\[0\].u_tile/word_carry*}] \
      -to [data_pins {g_tile\[0\].u_tile/dfe_select.decision*}]] \
  "tile maps to prefix stage 6" \
    [list -through [get_pins {g_tile*/spec_map*}] -to [data_pins u_carry.*]] \
  "prefix stage 6 to stage 7" \
    [list -from $carry_registers -to [data_pins u_carry.carry_table*]] \
  "tile vote sums to group sums (stage 10)" \
    [list -through [get_pins {g_tile*/vote_sum*}] -to [data_pins u_vote_tree.group_sum*]] \
  "group sums to majority (stage 11)" \
    [list -from [registers u_vote_tree.group_sum*] -to [data_pins u_vote_tree.majority*]]]

set side [dict get {SS max TT max FF min} $corner]
set check [dict get {max setup min hold} $side]
foreach {name arguments} $named {
  set found [find_timing_paths {*}$arguments -path_delay $side]
  if {[llength $found] == 0} {
    puts "flat: no path for $name"
    incr failures
    continue
  }
  set path [lindex $found 0]
  set slack [get_property $path slack]
  puts [format "flat: %-52s %s slack %7.1f ps  %s -> %s" $name $check $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  set channel [open $report a]
  puts $channel "\n$name"
  close $channel
  report_checks {*}$arguments -path_delay $side -digits 1 >> $report
}

puts "flat: paths in $report"
if {$failures > 0} {
  puts "FLAT $corner FAIL"
  exit 1
}
puts "FLAT $corner PASS"
