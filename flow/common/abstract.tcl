# Views of the block at one corner in one mode: Liberty, and the LEF with SS func
#
# Each corner gets a session of its own, because with several corners loaded
# every view gets the slow clock-to-output. The constraints are read without
# set_driving_cell, which write_timing_model would otherwise count into every
# arc, and without port delays and loads, which it sets aside.
# The placed block is timed on estimated parasitics, the routed one on its SPEF.

set corner $::env(ABSTRACT_CORNER)
set mode $::env(ABSTRACT_MODE)
set source $::env(ABSTRACT_SOURCE)
set folder $::env(ABSTRACT_DIR)
set design $::env(DESIGN_NAME)
set view [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]

proc stop {message} {
  puts "abstract: $message"
  exit 1
}

source $::env(PLATFORM_TCL)
foreach lib $::env([dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]) {
  read_liberty $lib
}
# The top's view is timed through the tiles' views of the same corner and mode
if {$design ne "cdr_tile"} {
  read_liberty $::env(TILE_VIEWS)/[string map [list $design cdr_tile] $view].lib
}
read_db $::env(RESULTS_DIR)/$source.odb

if {$source eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set ::clock_tree_built 1
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set ::clock_tree_built 0
}

# Clock gate test pins
# Shift holds scan_en, and with it every clock gate's SE, at 1. The ASAP7 gate
# then passes no rising edge in the timer, and the registers behind the gates
# would lose their clock and their arcs. SE is held at 0 on the gates' own pins
# before the constraints are read, as in the per-corner reports.
if {$mode eq "shift"} {
  set gates [get_cells -hierarchical * -filter "ref_name =~ ICGx*_ASAP7_75t_*"]
  set test_pins [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  if {[llength $test_pins] != [llength $gates]} {
    stop "[llength $test_pins] SE pins on [llength $gates] clock gates"
  }
  if {[llength $gates] > 0} {
    set_case_analysis 0 $test_pins
  }
  puts "abstract: SE held at 0 on [llength $gates] clock gates"
}

# Constraints of the mode, without the driving cell, port delays and loads
# The plain set_load of the constraints folder, unlike the -pin_load that
# write_sdc writes, reached every output arc of the shift view (10 ps at SS).
set given [expr {$mode eq "func" ? "$::env(RESULTS_DIR)/$source.sdc" : "$::env(PROJECT_DIR)/constraints/${design}_$mode.sdc"}]
set input [open $given]
set constraints [open $folder/$view.sdc w]
foreach line [split [string map [list "\\\n" " "] [read $input]] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay|set_load)\M} $line]} {
    puts $constraints $line
  }
}
close $input
close $constraints
read_sdc $folder/$view.sdc

# The shift constraints hold scan_en at 1, which would leave it without arcs.
# The view frees it, so that the integrator gets its setup and hold at the
# flops, while the clock gates' SE pins stay held.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# write_timing_model counts source latency into the arcs
set_clock_latency -source 0 [all_clocks]

# Input slews
# write_timing_model gives every arc one value, found at the slew that the
# constraints put on the inputs. That was none, so the view read the top's
# slow edges at the tile pins (147 ps on word_carry at SS) as ideal ones. The
# model is written at the first point of each axis here, and view_tables.py
# turns its values into tables over these slews.
set data_slews {5 20 50 100 200 400}
set clock_slews {5 20 40 80}
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_name $pin]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
set_input_transition [lindex $data_slews 0] $data_inputs
set_input_transition [lindex $clock_slews 0] [get_ports $clock_ports]

file mkdir $folder/model
write_timing_model -library_name $view $folder/model/$view.lib

# The constraints as the model saw them, the gates' SE cases included
write_sdc -no_timestamp $folder/$view.sdc
if {$corner eq "SS" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}
if {!$::env(ABSTRACT_CHARACTERIZE)} {
  puts "abstract: $view written, not characterized"
  exit 0
}

# Characterization
# write_timing_model also sets the derates aside, and takes the maximum path
# for every arc. That suits delay arcs at the maximum, which the top derates as
# it derates its cells, but not the checks, which the top does not derate, nor
# hold through the block. The checks are found here with the block's derates
# in place, and delay arcs at both the minimum and the maximum, underated.
if {[llength [all_clocks]] != 1 || [llength $clock_ports] != 1} {
  stop "characterization takes one clock on one port, found [llength [all_clocks]] on '$clock_ports'"
}
set clock [lindex [all_clocks] 0]
set clock_port [get_ports $clock_ports]
set period [get_property $clock period]
set data_reference 20
set clock_reference 20

set channel [open $folder/model/$view.lib]
set text [read $channel]
close $channel
set pin ""
set related ""
set combinational {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {related_pin : "([^"]+)"} $line -> name]} {
    set related $name
  } elseif {[regexp {timing_type : combinational} $line]} {
    lappend combinational [list $related $pin]
  }
}

set tables [open $folder/model/$view.tables w]
puts $tables "period $period"
puts $tables "data_slews $data_slews"
puts $tables "clock_slews $clock_slews"
puts $tables "model_slews [lindex $data_slews 0] [lindex $clock_slews 0]"
puts $tables "references $data_reference $clock_reference"

set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
set_input_delay 0 -clock $clock $data_inputs

# Checks, derated, at each data slew and at each clock slew
proc checks {axis data_slew clock_slew} {
  global data_inputs clock_port period tables
  set_input_transition $data_slew $data_inputs
  set_input_transition $clock_slew $clock_port
  foreach port $data_inputs {
    foreach edge {rise fall} {
      foreach {side check} {max setup min hold} {
        set slack ""
        foreach path [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          set value [get_property $path slack]
          if {$slack eq "" || $value < $slack} {
            set slack $value
          }
        }
        if {$slack eq ""} continue
        set margin [expr {$check eq "setup" ? $period - $slack : -$slack}]
        puts $tables [format "check %s %s %s %s %g %g %.4f" $axis [get_name $port] $check $edge $data_slew $clock_slew $margin]
      }
    }
  }
}
foreach slew $data_slews {
  checks data $slew $clock_reference
}
foreach slew $clock_slews {
  checks clock $data_reference $slew
}

# Delay arcs, underated
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_input_transition $clock_reference $clock_port
foreach slew $data_slews {
  set_input_transition $slew $data_inputs
  foreach pair $combinational {
    lassign $pair from to
    foreach from_edge {rise fall} {
      foreach to_edge {rise fall} {
        foreach side {max min} {
          set found [find_timing_paths -${from_edge}_from [get_ports $from] -${to_edge}_to [get_ports $to] \
            -unconstrained -path_delay $side]
          if {[llength $found] == 0} continue
          set arrival [get_property [lindex [get_property [lindex $found 0] points] end] arrival]
          puts $tables [format "combinational %s %s %s %s %s %g %.4f" $from $to $from_edge $to_edge $side $slew $arrival]
        }
      }
    }
  }
}

# Clock to output, underated
# Only paths that the clock launches may count. An input without a delay
# still arrives at time zero, and the arrival of an output such as carry_out,
# which the inputs also reach, would take the combinational delay. The inputs
# are moved far out of the way instead, late for the minimum and early for the
# maximum, which costs one timing update a slew where a search from the clock
# for every output took one each.
set aside 100000
set_input_delay -clock $clock -max -$aside $data_inputs
set_input_delay -clock $clock -min $aside $data_inputs
set_input_transition $data_reference $data_inputs
foreach slew $clock_slews {
  set_input_transition $slew $clock_port
  foreach port [all_outputs] {
    set pin [sta::get_port_pin_error port $port]
    foreach edge {rise fall} {
      foreach side {max min} {
        set arrival [get_property $pin arrival_${side}_$edge]
        if {$arrival in {INF -INF ""} || abs($arrival) > $aside / 10} continue
        puts $tables [format "clocked %s %s %s %g %.4f" [get_name $port] $edge $side $slew $arrival]
      }
    }
  }
}
close $tables
puts "abstract: $view written and characterized"
