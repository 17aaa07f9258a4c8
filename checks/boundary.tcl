# Worst setup and hold slack of each path group across the tile's boundary

# Inputs are judged at their end inside the tile, outputs at their end in the
# top. Through the tile's view an input ends at the view's own check on the
# pin, and flat at a register or clock gate inside the tile.
set ::boundary_inputs {
  adc_sample {adc_sample[*]}
  carry_table {carry_table[*]}
  word_carry {word_carry[*]}
  register_bus {reg_select reg_write reg_index[*] reg_wdata[*]}
  tile_reset tile_reset
  adc_valid adc_valid
  scan_in {scan_in[*]}
}
set ::boundary_outputs {
  carry_out {carry_out[*]}
  spec_map {spec_map[*]}
  vote_sum {vote_sum[*]}
  reg_rdata {reg_rdata[*]}
  dec_symbol {dec_symbol[*]}
  scan_out {scan_out[*]}
}

proc tile_pins {ports} {
  set pins {}
  foreach port $ports {
    foreach pin [get_pins -quiet "g_tile*/$port"] {
      lappend pins $pin
    }
  }
  return $pins
}

# Worst slack on one side, with its path, or "none" when no path is timed
proc worst_path {side arguments} {
  set found [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  foreach path $found {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    return [list none "" ""]
  }
  return [list [format %.1f [get_property $worst slack]] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# One line a group and side: group, direction, check, slack, start, end.
# tile_ends is the list of endpoints inside the tiles, or "view" when the
# tiles are Liberty cells.
proc boundary_groups {file tile_ends} {
  set channel [open $file w]
  foreach {direction groups} [list input $::boundary_inputs output $::boundary_outputs] {
    foreach {name ports} $groups {
      set pins [tile_pins $ports]
      if {[llength $pins] == 0} {
        close $channel
        error "no tile pins for $name ($ports)"
      }
      if {$direction eq "output"} {
        set arguments [list -through $pins]
      } elseif {$tile_ends eq "view"} {
        set arguments [list -to $pins]
      } else {
        set arguments [list -through $pins -to $tile_ends]
      }
      foreach {side check} {max setup min hold} {
        puts $channel [join [concat $name $direction $check [worst_path $side $arguments]] "\t"]
      }
    }
  }
  close $channel
}

# Endpoints inside the tiles: data pins of their registers and the enables of
# their clock gates
proc tile_endpoints {} {
  set ends {}
  foreach pin [all_registers -data_pins] {
    if {[string match {g_tile\[*} [get_full_name $pin]]} {
      lappend ends $pin
    }
  }
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet g_tile*/* -filter "ref_name =~ ICGx*"] -filter "lib_pin_name == ENA"] {
    lappend ends $pin
  }
  return $ends
}
