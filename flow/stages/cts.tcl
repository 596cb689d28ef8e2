# ----------------------------------------------------------------------------
# cts.tcl  Clock tree stage
# ----------------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/$::env(BLOCK)/setup.tcl

load_stage dplace
read_mode func
source flow/$::env(BLOCK)/clock.tcl

save_stage cts netlist
