# cdr_top at one corner with its sixteen tiles as the tile's Liberty view, as the top's sign-off times it

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set netlists $::env(FLAT_NETLISTS)
set view $::env(TILE_VIEW)

proc stop {message} {
  puts "view: $message"
  exit 1
}

foreach file [list $netlists/cdr_top.v $netlists/cdr_tile.clock $netlists/cdr_top.clock $view $::env(TOP_SPEF)] {
  if {![file exists $file]} {
    stop "missing $file"
  }
}

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    set lib $platform/asap7sc7p5t_[format $group $flavour $corner]
    if {![file exists $lib]} {
      stop "missing $lib"
    }
    read_liberty $lib
  }
}
read_liberty $view
read_verilog $netlists/cdr_top.v
link_design cdr_top

set tiles [get_cells * -filter "ref_name == cdr_tile"]
if {[llength $tiles] != 16} {
  stop "[llength $tiles] tile instances in cdr_top, 16 expected"
}
if {[get_property [get_lib_cells */cdr_tile] filename] ne $view} {
  stop "the tiles are not linked to $view"
}
read_spef $::env(TOP_SPEF)

# Clocks are propagated once both levels have their trees, as in the flat run
set built 1
foreach level {cdr_tile cdr_top} {
  set state [open $netlists/$level.clock]
  if {[string trim [read $state]] ne "built"} {
    set built 0
  }
  close $state
}
set ::clock_tree_built $built

# Clock gate test pins of the top, held at 0 in shift as in the flat run
if {$mode eq "shift"} {
  set gates [get_cells -hierarchical * -filter "ref_name =~ ICGx*_ASAP7_75t_*"]
  set test_pins [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  if {[llength $test_pins] != [llength $gates]} {
    stop "[llength $test_pins] SE pins on [llength $gates] clock gates"
  }
  if {[llength $gates] > 0} {
    set_case_analysis 0 $test_pins
  }
}
read_sdc constraints/cdr_top_$mode.sdc

source checks/boundary.tcl
boundary_groups $::env(FLAT_GROUPS) view
puts "view: corner $corner, $mode mode, tiles as [file tail $view], boundary groups in $::env(FLAT_GROUPS)"
puts "VIEW $corner DONE"
