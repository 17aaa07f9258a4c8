# After global placement: scan chains, then the spare cells

source $::env(SCAN_STITCH_TCL)
source $::env(SPARES_TCL)
