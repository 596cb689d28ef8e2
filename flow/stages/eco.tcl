# ----------------------------------------------------------------------------
# eco.tcl  ECO stage on the routed database
# ----------------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/$::env(BLOCK)/setup.tcl

load_stage route
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
source flow/$::env(BLOCK)/eco.tcl

save_stage eco netlist
