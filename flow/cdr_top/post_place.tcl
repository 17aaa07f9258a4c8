# After global placement: scan chains, the loop filter's registers released,
# then the spare cells

source $::env(SCAN_STITCH_TCL)

set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_loop_filter.*} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "post_place: $released loop-filter registers released"

source $::env(SPARES_TCL)
