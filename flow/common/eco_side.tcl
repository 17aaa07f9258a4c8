# Side sessions of the ECO on a written database: extraction, or the router's
# rule check on the whole die. They run apart from the ECO's own session: there,
# a rule check after extraction read 62,437 markers on the top, against 114 on
# the same database in a session of its own.

read_db $::env(ECO_DB)

switch $::env(ECO_STEP) {
  extract {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(ECO_OUT)
  }
  check {
    set die [[ord::get_db_block] getDieArea]
    file delete $::env(ECO_OUT)
    drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
      -output_file $::env(ECO_OUT) -marker_name eco
    if {![file exists $::env(ECO_OUT)]} {
      error "eco_side: the rule check wrote no report"
    }
  }
  default {
    error "eco_side: unknown step $::env(ECO_STEP)"
  }
}
