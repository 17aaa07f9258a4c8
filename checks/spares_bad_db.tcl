# Bad inputs for the spare census, written to BAD_DB
#
# SPARE_FAULT=dont_use swaps one NAND2x1 of the first cluster for the
# don't-use NAND2xp5. SPARE_FAULT=gap removes the cluster nearest the middle
# of the die's south edge, which at the top leaves the strip's cells there
# about 38 um from the next cluster.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set fault $::env(SPARE_FAULT)

if {$fault eq "dont_use"} {
  set inst [$block findInst spare_0_nand2_0]
  set master [[ord::get_db] findMaster NAND2xp5_ASAP7_75t_L]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
  }
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    puts "spares_bad_db: could not swap spare_0_nand2_0 for NAND2xp5_ASAP7_75t_L"
    exit 1
  }
  puts "spares_bad_db: spare_0_nand2_0 is now NAND2xp5_ASAP7_75t_L"
} elseif {$fault eq "gap"} {
  set die [$block getDieArea]
  set target [list [expr {([$die xMin] + [$die xMax]) / 2}] [$die yMin]]
  set best ""
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_tie$} [$inst getName] -> index]} continue
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - [lindex $target 0], $y - [lindex $target 1])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $index]
    }
  }
  if {$best eq ""} {
    puts "spares_bad_db: no spare cluster found"
    exit 1
  }
  set index [lindex $best 1]
  set members [lmap inst [$block getInsts] {
    if {[string match spare_${index}_* [$inst getName]]} {set inst} else continue
  }]
  set net [$block findNet spare_${index}_tie_low]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
  foreach inst $members {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  puts "spares_bad_db: cluster $index removed ([llength $members] cells)"
} else {
  puts "spares_bad_db: unknown SPARE_FAULT $fault"
  exit 1
}
write_db $::env(BAD_DB)
