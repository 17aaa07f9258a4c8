# Tile pins

source $::env(PIN_PROCS)

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]

# Pins stay 0.1 um clear of the M5 straps of pdn.tcl, which are 0.12 um wide and
# 0.072 um apart, at 0.3 um in every 5.4 um.
set straps {{0.2 0.712 5.4}}

# South edge
# Samples in symbol and bit order from the west, then the control inputs, the
# tile's results and the register bus. dsp_clk takes the middle.
set south [concat [port_bits adc_sample] [port_bits adc_valid] [port_bits tile_reset] \
  [port_bits carry_table] [port_bits word_carry] [port_bits carry_out] [port_bits spec_map] \
  [port_bits vote_sum] [port_bits scan_en] [port_bits reg_select] [port_bits reg_write] \
  [port_bits reg_index] [port_bits reg_wdata] [port_bits reg_rdata]]
set middle [expr {$width / 2}]
set half [expr {[llength $south] / 2}]
spread_pins [lrange $south 0 [expr {$half - 1}]] M5 south 0.2 [expr {$middle - 0.3}] $straps
spread_pins [lrange $south $half end] M5 south [expr {$middle + 0.3}] [expr {$width - 0.2}] $straps
put_pin dsp_clk M5 south [nearest_track M5 x $middle $straps]

# North edge
# Chain i runs down and back up the i-th eighth of the tile, so its scan pins
# sit above that strip, with decision bit i between them.
set chains [llength [port_bits scan_in]]
set strip [expr {$width / $chains}]
for {set i 0} {$i < $chains} {incr i} {
  set names [list [lindex [port_bits scan_in] $i] [lindex [port_bits dec_symbol] $i] [lindex [port_bits scan_out] $i]]
  spread_pins $names M5 north [expr {$i * $strip + 0.2}] [expr {($i + 1) * $strip - 0.2}] $straps
}

# Metal revision ties
# The tie repair that follows would replace each with a new cell of another
# name, and the metal-only ECO finds them by name.
set revision_ties [get_cells -hierarchical *g_bit*tie_cell]
if {[llength $revision_ties] != 8} {
  utl::error FLW 952 "[llength $revision_ties] metal revision ties found, 8 expected"
}
set_dont_touch $revision_ties
