# Metal-only ECO: the changed nets' new wiring into the patched database
#
# The scratch DEF is read as a second chip of the same database, so that each
# changed net's wire can be appended as it was routed. Every other net keeps
# the wire records of the routed database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design patched.odb base.sdc
set results $::env(RESULTS_DIR)
set block [ord::get_db_block]

set stream [open $results/changed_nets.txt]
set changed [split [string trim [read $stream]] "\n"]
close $stream

set scratch [odb::dbChip_create [ord::get_db] [ord::get_db_tech] metal_eco_scratch DIE]
read_def -chip metal_eco_scratch $results/scratch.def
set scratch_block [$scratch getBlock]

foreach name $changed {
  set source [$scratch_block findNet $name]
  set net [$block findNet $name]
  if {$source eq "NULL" || $net eq "NULL"} {
    error "metal ECO: net $name is missing from the scratch or the patched database"
  }
  if {[$source getWire] eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    error "metal ECO: net $name still has its old wire"
  }
  # append copies nothing from another block if the wire names pins, and says nothing
  set wire [odb::dbWire_create $net]
  $wire append [$source getWire]
  if {[$wire length] != [[$source getWire] length]} {
    error "metal ECO: the wire of $name was not copied"
  }
  puts "metal ECO: $name routed"
}
odb::dbChip_destroy $scratch

# Final files as the flow writes them
write_db $results/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_final.def
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
