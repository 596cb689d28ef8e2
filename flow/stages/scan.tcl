# ----------------------------------------------------------------------------
# scan.tcl  Scan flop swap stage
# ----------------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/$::env(BLOCK)/setup.tcl

load_stage floorplan
source flow/$::env(BLOCK)/scan.tcl

save_stage scan
