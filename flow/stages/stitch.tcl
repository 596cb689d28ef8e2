# ----------------------------------------------------------------------------
# stitch.tcl  Scan chain stage
# ----------------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/$::env(BLOCK)/setup.tcl

load_stage gplace
source flow/$::env(BLOCK)/stitch.tcl

save_stage stitch netlist
