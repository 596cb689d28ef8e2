# ----------------------------------------------------------------------------
# gplace.tcl  Global placement stage
# ----------------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/lib/place.tcl
source flow/lib/macro.tcl
source flow/$::env(BLOCK)/setup.tcl

load_stage pdn
read_mode func
source flow/$::env(BLOCK)/place.tcl

save_stage gplace
