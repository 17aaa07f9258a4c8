# Views of the block at one corner: Liberty, and the LEF with SS
#
# Each corner gets a session of its own, because with several corners loaded
# every view gets the slow clock-to-output. The constraints are read without
# set_driving_cell, which write_timing_model would otherwise count into every arc.
# The placed block is timed on estimated parasitics, the routed one on its SPEF.

set corner $::env(ABSTRACT_CORNER)
set source $::env(ABSTRACT_SOURCE)
set folder $::env(ABSTRACT_DIR)
set design $::env(DESIGN_NAME)

source $::env(PLATFORM_TCL)
foreach lib $::env([dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]) {
  read_liberty $lib
}
# The top's view is timed through the tiles' views of the same corner
if {$design ne "cdr_tile"} {
  read_liberty $::env(TILE_VIEWS)/cdr_tile_$corner.lib
}
read_db $::env(RESULTS_DIR)/$source.odb

if {$source eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set input [open $::env(RESULTS_DIR)/$source.sdc]
set constraints [open $folder/${design}_$corner.sdc w]
foreach line [split [read $input] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $constraints $line
  }
}
close $input
close $constraints
read_sdc $folder/${design}_$corner.sdc

# write_timing_model counts source latency into the arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $folder/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}
