# Clock trunk and tree
#
# dsp_clk enters at the south-west corner and runs east along the south strip
# to the middle of the row, between tiles 7 and 8. From there a balanced binary
# tree of three levels reaches a buffer between each pair of tiles, with every
# branch of a level the same length, on double-width, double-spaced M6. Each of
# these drives its two tiles' clock pins and a tap for the top's registers under
# each tile, and the tree builder buffers only those taps. tree.tcl then delays each
# tap by the tile's own insertion, so that the registers of both levels share
# one mean arrival.

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Clock wire estimated as M6, where the trunk and the tree run. The extraction
# gives a double-width wire the layer's resistance per um all the same (2,270
# ohm over 190 um of trunk in run route-top-2), so an estimate at half of it put
# the tile pins 48 ps early and left the phase code 17 ps short after routing.
set_wire_rc -clock -layer M6

# Tiles and their clock pins
# The tree's procedures and tree.tcl share these, and ORFS sources hooks inside a
# procedure, so they are global.
set tile_x {}
set ::clock_tile_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == cdr_tile" *] -filter "lib_pin_name == dsp_clk"] {
  regexp {g_tile\\?\[(\d+)\\?\]} [get_full_name $pin] -> index
  set box [[sta::sta_to_db_pin $pin] getBBox]
  dict set tile_x $index [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  dict set ::clock_tile_pins $index $pin
}
set tiles [lsort -integer [dict keys $tile_x]]
set pitch [expr {([dict get $tile_x 15] - [dict get $tile_x 0]) / 15.0}]

# Registers by the tile they lie under, from x, with the west column under tile 0.
# The loop filter's phase-code bits get a tap of their own, since they must sit
# at the early end of the skew window to meet the pi_code budget from the pin.
set ::clock_taps {}
foreach pin [get_pins -of_objects [get_nets dsp_clk] -filter "direction == input"] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set t [expr {min(15, max(0, round(($x - [dict get $tile_x 0]) / $pitch)))}]
  set group registers
  if {[regexp {^u_loop_filter\.phase\\?\[(\d+)\\?\]} [$inst getName] -> bit] && $bit >= 8} {
    set group phase_code
  }
  dict update ::clock_taps $t groups {
    dict lappend groups $group $pin
  }
}

# Wide, double-spaced rule on M6 and M7, where the trunk and the tree run: three
# times the minimum width and twice the spacing. On M5, where their pins are
# reached, a double-width wire broke the rect-only rule (168 markers left by
# the router at the buffers, run route-top-1). Twice the width on M6 and M7
# broke M6.W.3 and M7.W.3, which forbid an even multiple of the minimum width
# where the wire jogs across the layer's preferred direction (16 markers,
# run signoff-top-1); three times it left none in the trial route-top-5.
set ndr_widths {}
set ndr_spacings {}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set layer [$tech findLayer $name]
  set width [expr {$name in {M6 M7} ? 3 : 1}]
  set spacing [expr {$name in {M6 M7} ? 2 : 1}]
  lappend ndr_widths $name [expr {$width * [ord::dbu_to_microns [$layer getWidth]]}]
  lappend ndr_spacings $name [expr {$spacing * [ord::dbu_to_microns [$layer getSpacing]]}]
}
create_ndr -name clock_wide -width $ndr_widths -spacing $ndr_spacings

# One buffer on a net, driving the given loads, and the name of its output net.
# The net takes a name apart from the buffer's: with both named alike, a SPEF
# node such as clock_branch4387:76 reads as a pin of the buffer, and the net
# lost its parasitics when the SPEF was read (run route-top-2).
proc clock_buffer {net loads cell x y name} {
  set args [list -net $net -buffer_cell $cell -location [list $x $y] -buffer_name $name -net_name ${name}_net]
  if {[llength $loads]} {
    lappend args -load_pins $loads
  }
  set buffer [insert_buffer {*}$args]
  set output [[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm Y]
  return [[$output getNet] getName]
}

# Loads below a node of the tree: tile pins and register clock pins of its tiles
proc node_loads {first last} {
  set loads {}
  for {set t $first} {$t <= $last} {incr t} {
    lappend loads [dict get $::clock_tile_pins $t]
    if {[dict exists $::clock_taps $t]} {
      dict for {group pins} [dict get $::clock_taps $t] {
        lappend loads {*}$pins
      }
    }
  }
  return $loads
}

# Trunk
# Repeaters from the pin to the middle, at most 200 um apart, halfway up the strip.
# The trunk and the tree take SLVT buffers, which are a few dozen cells of the 32%
# that SLVT may hold. The wire's resistance, not the driver's, sets each
# segment's delay, and a buffer with a light output stage is the fastest. On
# placement parasitics the tile pins saw the clock at 345 to 358 ps with
# BUFx24, 328 to 335 with BUFx16f and 323 to 330 with BUFx12f (development runs
# cts-top-6b, 7a and 7b), and at the first four tiles at 407 to 413 with BUFx8,
# 366 to 372 with BUFx10, 384 to 392 with BUFx6f and 370 to 376 with BUFx12
# (cts-top-7c to 7f, stopped there). Repeaters every 100 um along the trunk and
# the long branches, BUFx24 all through, gave 367 ps, and every 70 um 428 ps
# (cts-top-5a and 5b): each stage adds more delay than the wire it shortens saves.
set clock_cell BUFx12f_ASAP7_75t_SL
# The trunk runs along the bottom of the strip and the tree along its top.
# With both at mid-height, the west level-1 branch, which runs back over the
# same stretch as the trunk's last segment, came out 14.7 ps slower than the
# east one after extraction (route-top-6), and hold across tiles 7 and 8 fell
# to +1.5 ps. Three times the spacing for the trunk would have kept them
# apart too, but global routing then stopped on an edge count past its limit
# (GRT-0228, development runs grt-top-8a and 8b at three and four times).
# From the last trunk buffer the shortest tree to the two level-1 buffers
# rises at once to the tree's height.
set trunk_y 2.0
set tree_y 15.0
set pin_box [[lindex [[$block findBTerm dsp_clk] getBPins] 0] getBBox]
set start [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set middle [expr {([dict get $tile_x 7] + [dict get $tile_x 8]) / 2}]
set count [expr {int(ceil(($middle - $start) / 200.0)) + 1}]
set net dsp_clk
for {set i 0} {$i < $count} {incr i} {
  set x [expr {$start + $i * ($middle - $start) / ($count - 1)}]
  set net [clock_buffer $net {} $clock_cell $x $trunk_y clock_trunk]
  assign_ndr -ndr clock_wide -net $net
}
puts [format "clock: trunk of %d buffers to %.1f um" $count $middle]

# Balanced tree
# Each node drives the two halves of its span of tiles from the middle of each
# half, so the branches of one level are equally long. The buffers of the third
# level, each between a pair of tiles, drive those tiles' clock pins and
# register taps themselves. A tree that stopped a level earlier, with each
# buffer driving four tiles, gave a 14 ps earlier mean at the tile pins but the
# same latest one, and 26 ps of skew between them (development run, placement
# parasitics).
set level_nets [list [list 0 15 $net]]
while {[llength $level_nets]} {
  set next {}
  foreach node $level_nets {
    lassign $node first last net
    set half [expr {($first + $last + 1) / 2}]
    foreach span [list [list $first [expr {$half - 1}]] [list $half $last]] {
      lassign $span low high
      if {$low == $high} {
        # The last branch drives its two tiles' clock pins and register taps itself
        dict set ::clock_leaves $low $net
        continue
      }
      set x [expr {([dict get $tile_x $low] + [dict get $tile_x $high]) / 2}]
      set branch [clock_buffer $net [node_loads $low $high] $clock_cell $x $tree_y clock_branch]
      assign_ndr -ndr clock_wide -net $branch
      lappend next [list $low $high $branch]
    }
  }
  set level_nets $next
}

# Register taps
# Each group of registers under a tile gets a tap buffer below the tile's clock
# pin, whose net the tree builder buffers, and tree.tcl later delays.
set tap_nets {}
dict for {t groups} $::clock_taps {
  dict for {group pins} $groups {
    set x [expr {[dict get $tile_x $t] + ($group eq "phase_code" ? 2.0 : 0.0)}]
    set tap [clock_buffer [dict get $::clock_leaves $t] $pins BUFx4_ASAP7_75t_L $x 13.0 clock_tap]
    dict set ::clock_tap_nets $t $group $tap
    lappend tap_nets $tap
  }
}
puts "clock: [llength $tap_nets] register taps under 16 tiles"

# The builder buffers only the nets that it is given, so apb_pclk is listed too.
# Its repair of long clock wires is left out, since it would put repeaters into
# the branches above and unbalance them. Sink clusters hold at most 12 sinks
# within 40 um; in the trial route-top-5 that did not bring the APB leaves'
# clock-pin slew at TT under 60 ps (69.8 ps at four registers).
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 40 -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [concat $tap_nets apb_pclk]]
