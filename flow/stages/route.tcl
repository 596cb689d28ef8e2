# ----------------------------------------------------------------------------
# route.tcl  Routing stage
# ----------------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/$::env(BLOCK)/setup.tcl

load_stage cts
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
source flow/$::env(BLOCK)/route.tcl

save_stage route netlist
