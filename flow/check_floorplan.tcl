# Floorplan and scan targets of a placed block, and the flow settings behind them
#
# FLOORPLAN_DB names another database of the block, such as the routed one.

if {[info exists ::env(FLOORPLAN_DB)] && $::env(FLOORPLAN_DB) ne ""} {
  read_db $::env(FLOORPLAN_DB)
} else {
  read_db $::env(RESULTS_DIR)/3_place.odb
}

set block [ord::get_db_block]
set design [$block getName]
set failures 0

proc result {ok what} {
  global failures
  puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $what]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  return [expr {double($value) / [ord::microns_to_dbu 1]}]
}

# Targets of each level
# Tile utilization is cells and taps over the core. The top of the band is the
# routed tile's 58%, plus 0.7 points of taps and 0.2 for rounding the outline to
# sites and rows. The bottom takes 4.3 points off for the 8% that the clock tree
# and repair add after placement, 2.5 for the synthesis buffers that placement
# removes, and 0.2 for rounding.
set targets [dict create \
  cdr_tile {top_layer M6 supply_layer M6 chains 8 utilization {51.7 58.9} clock_gates 1} \
  cdr_top {top_layer M7 supply_layer M9 chains 8 utilization {} clock_gates 0}]
if {![dict exists $targets $design]} {
  utl::error FLW 940 "check_floorplan: no targets for $design"
}
set target [dict get $targets $design]

# Routing layers
set top_layer [dict get $target top_layer]
result [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] \
  "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), target $top_layer"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer [dict get $target supply_layer]] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
      if {$level > $limit} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result [expr {[llength $high_pins] == 0}] \
  "no pin above its layer limit ([llength $high_pins] found: [lrange $high_pins 0 4])"
set high_straps 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        incr high_straps
      }
    }
  }
}
result [expr {$high_straps == 0}] "no supply wire above [dict get $target supply_layer] ($high_straps found)"

# Census
set cells 0
set cell_area 0.0
set flops {}
set plain {}
set clock_gates 0
set slvt 0
set macros {}
set spares 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} continue

  # Spares fill rows like any cell but are counted apart, and their flops
  # are on no chain
  if {[string match spare_* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match SDFH* $name]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $name]} {
    lappend plain [$inst getName]
  } elseif {[string match ICG* $name]} {
    incr clock_gates
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * $cell_area / $core_area}]

set share [expr {100.0 * $slvt / max(1, $cells)}]
result [expr {$share <= 32}] [format "SLVT %.1f%% of %d cells, limit 32%%" $share $cells]
result [expr {[llength $plain] == 0}] "every flop is a scan flop ([llength $plain] are not: [lrange $plain 0 4])"
if {[dict get $target clock_gates]} {
  result [expr {$clock_gates > 0}] "clock gates present ($clock_gates)"
} else {
  puts "     $clock_gates clock gates"
}
puts [format "     %d spare cells, %.1f um2, apart from the figures above" $spares $spare_area]

# Utilization and outline
# Spare cells count towards utilization.
if {[dict get $target utilization] ne ""} {
  lassign [dict get $target utilization] low high
  result [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization %.1f%%, %.1f to %.1f%% allowed" $utilization $low $high]
} else {
  puts [format "     utilization %.1f%% of the whole core" $utilization]
}

# Scan chains: walk each from scan_in[i] through SI and QN to scan_out[i]
# Repair buffers the links, so the walk passes through buffers and inverters.
proc reached {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && $nets ne ""} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found $bterm
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set chain_target [dict get $target chains]
set on_chain [dict create]
set chain_count 0
set lengths {}
set broken {}
for {set i 0} {$i < $chain_target} {incr i} {
  set scan_in [$block findBTerm "scan_in\[$i\]"]
  set scan_out [$block findBTerm "scan_out\[$i\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    lappend broken "$i: no scan ports"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  set ends 0
  while {$net ne "NULL"} {
    set next ""
    foreach item [reached $net] {
      if {$item eq $scan_out} {
        set ends 1
      } elseif {[string match *dbInst $item]} {
        set next $item
      }
    }
    if {$next eq "" || $ends} break
    if {[dict exists $on_chain [$next getName]]} {
      lappend broken "$i: [$next getName] twice"
      break
    }
    dict set on_chain [$next getName] $i
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {!$ends} {
    lappend broken "$i: does not reach scan_out\[$i\]"
    continue
  }
  if {$last ne "" && [regexp {u_sync_[^./]*[./]} [$last getName]]} {
    # A later stage's data comes from an earlier stage of the same synchronizer,
    # through the inverter that its QN needs and any buffer that repair added
    set first_stage 1
    set data [[$last findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $data ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$data getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      if {[regexp {u_sync_} [$driver getName]] && [string match SDFH* [[$driver getMaster] getName]]} {
        set first_stage 0
        break
      }
      if {![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} break
      set data [[$driver findITerm A] getNet]
    }
    if {$first_stage} {
      lappend broken "$i: ends on the first stage [$last getName]"
    }
  }
  incr chain_count
  lappend lengths $length
}
result [expr {$chain_count == $chain_target && [llength $broken] == 0}] \
  "$chain_count of $chain_target chains intact, lengths $lengths [lrange $broken 0 3]"
set missing [expr {[llength $flops] - [dict size $on_chain]}]
result [expr {$missing == 0}] "every scan flop on a chain ($missing are not)"

# Clock domains along each chain, traced back to their ports
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}
set mixed {}
set domains [dict create]
foreach inst $flops {
  if {![dict exists $on_chain [$inst getName]]} continue
  set chain [dict get $on_chain [$inst getName]]
  dict set domains $chain [clock_port [$inst findITerm CLK]] 1
}
dict for {chain ports} $domains {
  if {[dict size $ports] > 1} {
    lappend mixed "$chain: [dict keys $ports]"
  }
}
result [expr {[llength $mixed] == 0}] "no chain mixes clock domains $mixed"

# Pins: side and layer of every port
proc side {bterm} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
proc center_x {bterm} {
  set box [$bterm getBBox]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
proc bus_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

# Expected side of each port, and the x span that it must fall in, if any
set die [$block getDieArea]
set width [um [$die dx]]
set expected [dict create]
if {$design eq "cdr_tile"} {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(dec_symbol|scan_in|scan_out)} $name]} {
      dict set expected $name [list north 0 $width]
    } elseif {$name eq "dsp_clk"} {
      dict set expected $name [list south [expr {$width / 2 - 0.5}] [expr {$width / 2 + 0.5}]]
    } else {
      dict set expected $name [list south 0 $width]
    }
  }
} else {
  set tiles [lsort -real -index 0 [lmap inst $macros {
    list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]] $inst
  }]]
  set column [lindex $tiles 0 0]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set index [bus_index $name]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -regexp -- $name {
      {^adc_sample} {
        set tile [lindex $tiles [expr {$index / 56}]]
        dict set expected $name [list south [lindex $tile 0] [lindex $tile 1]]
      }
      {^adc_valid} { dict set expected $name [list south 0 [lindex $tiles 0 1]] }
      {^dec_symbol} {
        set tile [lindex $tiles [expr {$index / 8}]]
        dict set expected $name [list north [lindex $tile 0] [lindex $tile 1]]
      }
      {^dec_valid} { dict set expected $name [list north 0 [lindex $tiles 0 1]] }
      {^(scan_in|scan_out)} {
        if {$index < 8} {
          dict set expected $name [list west 0 0]
        } else {
          set tile [lindex $tiles [expr {$index / 8 - 1}]]
          dict set expected $name [list north [lindex $tile 0] [lindex $tile 1]]
        }
      }
      {^(dsp_clk|pi_code)} { dict set expected $name [list south 0 $column] }
      default { dict set expected $name [list west 0 0] }
    }
  }
}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $expected $name]} continue
  lassign [dict get $expected $name] want from to
  set got [side $bterm]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set layer_ok [expr {$layer eq ($got in {north south} ? $::env(IO_PLACER_V) : $::env(IO_PLACER_H))}]
  set x [center_x $bterm]
  set span_ok [expr {$got in {west east} || ($x >= $from && $x <= $to)}]
  if {$got ne $want || !$span_ok || !$layer_ok} {
    lappend wrong "$name ($got, $layer, x $x)"
  }
}
result [expr {[llength $wrong] == 0}] "every pin on its side and layer ([llength $wrong] wrong: [lrange $wrong 0 3])"

# Bit order along the south and north edges
set disorder {}
foreach bus {adc_sample dec_symbol} {
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^$bus\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
      lappend pins [list $index [center_x $bterm]]
    }
  }
  set previous -1
  foreach pin [lsort -integer -index 0 $pins] {
    if {[lindex $pin 1] <= $previous} {
      lappend disorder "$bus\[[lindex $pin 0]\]"
    }
    set previous [lindex $pin 1]
  }
}
result [expr {[llength $disorder] == 0}] "samples and decisions in bit order from the west $disorder"

# Tiles and keep-outs of the top
if {$design eq "cdr_top"} {
  result [expr {[llength $macros] == 16}] "[llength $macros] tiles placed"
  set misplaced {}
  set previous ""
  for {set t 0} {$t < [llength $tiles]} {incr t} {
    lassign [lindex $tiles $t] x_min x_max inst
    if {![regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index] || $index != $t} {
      lappend misplaced "[$inst getName] at position $t"
    }
    if {[$inst getOrient] ne "R0" || ![$inst isFixed]} {
      lappend misplaced "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
    }
    if {$previous ne "" && ($x_min - $previous > 10 || $x_min - $previous < 0)} {
      lappend misplaced [format "channel of %.2f um before tile %d" [expr {$x_min - $previous}] $t]
    }
    set previous $x_max
  }
  result [expr {[llength $misplaced] == 0}] "tiles in symbol order, R0, fixed, channels of 10 um at most $misplaced"

  set strip [um [[[lindex $tiles 0 2] getBBox] yMin]]
  set ::tiles_top [um [[[lindex $tiles 0 2] getBBox] yMax]]
  set tiles_top $::tiles_top
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[um [$box xMin]] <= $column && [um [$box yMin]] <= $strip
        && [um [$box xMax]] >= $width - 0.5 && [um [$box yMax]] >= $tiles_top} {
      set covered 1
    }
  }
  result $covered "a placement blockage covers the tiles, channels and east margin"

  # Beside the tiles no cell. Above them, in the north margin, only port
  # buffers, whose net reaches a top port, and buffers and delay cells whose
  # nets join only tile pins and other such cells in the margin, between a
  # port buffer and a tile. The routed block adds fill, decap and tap cells
  # there.
  proc passing {master} {
    return [expr {[string match BUF* [$master getName]] || [string match HB* [$master getName]]}]
  }
  proc filler {master} {
    foreach pattern {FILLER* DECAP* TAPCELL*} {
      if {[string match $pattern [$master getName]]} {
        return 1
      }
    }
    return 0
  }
  proc in_margin {inst} {
    return [expr {[um [[$inst getBBox] yMin]] >= $::tiles_top}]
  }
  set intruders {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [filler $master]} continue
    set box [$inst getBBox]
    if {[um [$box xMin]] < $column || [um [$box yMax]] <= $strip} continue
    set allowed 0
    if {[in_margin $inst] && [passing $master]} {
      set port_buffer 0
      set between 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          set between 0
          continue
        }
        if {[llength [$net getBTerms]] > 0} {
          set port_buffer 1
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || [[$other_inst getMaster] isBlock]} continue
          if {![passing [$other_inst getMaster]] || ![in_margin $other_inst]} {
            set between 0
          }
        }
      }
      set allowed [expr {$port_buffer || $between}]
    }
    if {!$allowed} {
      lappend intruders [$inst getName]
    }
  }
  result [expr {[llength $intruders] == 0}] \
    "no cell beside the tiles, and above them only buffers and delay cells between ports and tile pins ([llength $intruders] found: [lrange $intruders 0 4])"
}

puts "check_floorplan: $design, $failures failed"
if {$failures > 0} {
  exit 1
}
