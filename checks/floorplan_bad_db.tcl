# Bad input for the routed floorplan check: one loop-filter register moved
# into the north margin above tile 5. Writes BAD_DB; the check must fail on it.
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set tile ""
foreach inst [$block getInsts] {
  if {[regexp {^g_tile\\?\[5\\?\]\.u_tile$} [$inst getName]]} {
    set tile $inst
  }
}
set register ""
foreach inst [$block getInsts] {
  if {[string match u_loop_filter.phase* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    set register $inst
    break
  }
}
if {$tile eq "" || $register eq ""} {
  puts "floorplan_bad_db: tile 5 or a loop-filter register not found"
  exit 1
}
set box [$tile getBBox]
$register setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + [ord::microns_to_dbu 2.0]}]
puts "floorplan_bad_db: [$register getName] moved above [$tile getName]"
write_db $::env(BAD_DB)
