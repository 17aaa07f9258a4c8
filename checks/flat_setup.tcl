# Flat cdr_top at one corner, with the tile netlist in each of its sixteen places

set corner $::env(FLAT_CORNER)
set netlists $::env(FLAT_NETLISTS)

proc stop {message} {
  puts "flat: $message"
  exit 1
}

foreach file [list $netlists/cdr_tile.v $netlists/cdr_top.v $netlists/cdr_tile.clock $netlists/cdr_top.clock] {
  if {![file exists $file]} {
    stop "missing $file"
  }
}

# Cells at this corner, every flavour, in the library versions that the flow reads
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

read_verilog $netlists/cdr_tile.v
read_verilog $netlists/cdr_top.v
link_design cdr_top

set tiles [get_cells * -filter "ref_name == cdr_tile"]
if {[llength $tiles] != 16} {
  stop "[llength $tiles] tile instances in cdr_top, 16 expected"
}

# Parasitics
# Routed SPEF of each level when given, or else the placement estimates that
# the export wrote from each database. flat.sh has split them into the top's
# own nets, the tile's own nets and the nets across the tile's edge, which
# are joined at the tile pins and read whole.
if {$::env(TOP_SPEF) ne "" && $::env(TILE_SPEF) ne ""} {
  set ::flat_parasitics "routed SPEF"
} else {
  set ::flat_parasitics "placement estimates (no routed SPEF)"
}
foreach part {top_inner tile_inner boundary} {
  if {![file exists $netlists/$part.spef]} {
    stop "missing $netlists/$part.spef"
  }
}
read_spef $netlists/top_inner.spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $netlists/tile_inner.spef
}
read_spef $netlists/boundary.spef

# A net whose parasitics miss its driver or a load is timed as a bare wire
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "cannot read the parasitic annotation: $annotation"
}
regexp {Found (\d+) unannotated drivers} $annotation -> bare
puts "flat: parasitics on every driver but $bare, $partial partially annotated"
if {$partial > 0} {
  report_parasitic_annotation -report_unannotated
  stop "$partial drivers have partial parasitics"
}

# Clocks
# The clocks are propagated only once both levels have their trees, because
# an ideal clock on one side of the boundary would hide its skew.
set trees {}
foreach level {cdr_tile cdr_top} {
  set state [open $netlists/$level.clock]
  dict set trees $level [string trim [read $state]]
  close $state
}
set ::clock_tree_built [expr {[dict get $trees cdr_tile] eq "built" && [dict get $trees cdr_top] eq "built"}]

# Clock gate test pins
# Shift holds every clock gate's SE at 1, and the ASAP7 gate then passes no
# rising edge in the timer. SE is held at 0 on the gates' own pins, before the
# constraints are read, so that the gated registers keep their clock.
set flat_mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
if {$flat_mode eq "shift"} {
  set gates [get_cells -hierarchical * -filter "ref_name =~ ICGx*_ASAP7_75t_*"]
  set test_pins [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  if {[llength $gates] == 0 || [llength $test_pins] != [llength $gates]} {
    stop "[llength $test_pins] SE pins on [llength $gates] clock gates"
  }
  set_case_analysis 0 $test_pins
  puts "flat: SE held at 0 on [llength $gates] clock gates"
}
read_sdc constraints/cdr_top_$flat_mode.sdc

puts "flat: corner $corner, $flat_mode mode, parasitics from $::flat_parasitics"
if {$::clock_tree_built} {
  puts "flat: clocks propagated through the trees of both levels"
} else {
  set missing {}
  foreach level {cdr_tile cdr_top} {
    if {[dict get $trees $level] ne "built"} {
      lappend missing $level
    }
  }
  puts "flat: clocks ideal, because no clock tree is built yet in [join $missing " and "]"
}
