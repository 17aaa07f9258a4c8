# After floorplan: scan flops, and the metal revision ties released

source $::env(SCAN_REPLACE_TCL)

# The footprint script kept the ties from the tie repair with dont_touch. Left
# on, it would also keep their supply pins out of every global connection.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {*g_bit*tie_cell} [$inst getName]]} {
    $inst setDoNotTouch false
  }
}
