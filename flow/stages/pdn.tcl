# ----------------------------------------------------------------------------
# pdn.tcl  Power grid stage
# ----------------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/$::env(BLOCK)/setup.tcl

load_stage scan
source flow/$::env(BLOCK)/pdn.tcl

save_stage pdn
