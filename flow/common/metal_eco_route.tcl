# Metal-only ECO: routing of the changed nets in a scratch session
#
# A plain reroute of the routed database moves neighbours and the clock trunk,
# and wire type FIXED does not stop it. Here every other net is made special,
# with its shapes as special wires, so that the routers see them as fixed
# metal and route only the changed nets. The session starts from the patched
# DEF, which carries no routing guides: from the .odb, the detailed router
# takes the old guides of every net and stops at the first one above M5
# (DRT-0155). Only the changed nets' new wiring is taken from this session, by
# metal_eco_splice.tcl.

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [split [string trim $::env(ADDITIONAL_LEFS)]] {
  read_lef $lef
}
read_def $results/patched.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set stream [open $results/changed_nets.txt]
set changed [split [string trim [read $stream]] "\n"]
close $stream

# Objects by database id, for reading raw wire records
foreach layer [$tech getLayers] {
  set layer_by_id([$layer getId]) $layer
}
foreach via [$tech getVias] {
  set tech_via_by_id([$via getId]) $via
}
foreach via [$block getVias] {
  set via_by_id([$via getId]) $via
}

# Layer of the patch (RECT) record at index $index of a wire. The path
# iterator leaves patches out, so they are read from the wire's records,
# walking back to the path or via that the patch belongs to (opcodes of
# odb's dbWireOpcode.h).
proc patch_layer {wire index} {
  global layer_by_id tech_via_by_id via_by_id
  while {$index >= 0} {
    set opcode [$wire getOpcode $index]
    set data [$wire getData $index]
    switch [expr {$opcode & 0x1f}] {
      0 - 1 - 13 {
        return $layer_by_id($data)
      }
      2 {
        set index $data
        continue
      }
      7 - 8 {
        set via [expr {($opcode & 0x1f) == 7 ? $via_by_id($data) : $tech_via_by_id($data)}]
        return [expr {$opcode & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
      }
    }
    incr index -1
  }
  error "metal ECO: a patch of [[$wire getNet] getName] has no layer"
}

# Every other net becomes special
set held 0
set shapes 0
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getName] in $changed} {
    continue
  }
  $net setSpecial
  incr held
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]

  # Segments and vias
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special_wire $via $x $y NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }

  # Patches, each four offsets from the point before it
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) != 14} {
      continue
    }
    lassign [$wire getCoord $index] x y
    lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] left bottom right top
    odb::dbSBox_create $special_wire [patch_layer $wire $index] \
      [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}] NONE
    incr shapes
  }
  odb::dbWire_destroy $wire
}
puts "metal ECO: $held nets held as special wiring, $shapes shapes"

# Changed nets only
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(METAL_ECO_MAX_LAYER)
global_route -verbose
detailed_route -output_drc $reports/7_2_route_drc.rpt -verbose 1

set violations 0
if {[file exists $reports/7_2_route_drc.rpt]} {
  set stream [open $reports/7_2_route_drc.rpt]
  set violations [regexp -all {violation type} [read $stream]]
  close $stream
}
if {$violations} {
  error "metal ECO: detailed routing left $violations violations ($reports/7_2_route_drc.rpt)"
}
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "metal ECO: net $name was not routed"
  }
}
write_def $results/scratch.def
