# ----------------------------------------------------------------------------
# dplace.tcl  Repair and detailed placement stage
# ----------------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/$::env(BLOCK)/setup.tcl

load_stage stitch
read_mode func
source flow/$::env(BLOCK)/detail.tcl

save_stage dplace netlist
