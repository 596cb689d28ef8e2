# ----------------------------------------------------------------------------
# floorplan.tcl  Floorplan stage
# ----------------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/lib/macro.tcl
source flow/$::env(BLOCK)/setup.tcl

read_views
read_physical_views
read_verilog [stage_file synth v]
link_design $design

source flow/$::env(BLOCK)/floorplan.tcl

save_stage floorplan
