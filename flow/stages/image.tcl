# ----------------------------------------------------------------------------
# image.tcl  Picture of a saved stage
# ----------------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/$::env(BLOCK)/setup.tcl

read_physical_views
read_def [stage_file $::env(STAGE) def]

# Cells and macros, without the grid. The signal and clock wires show only
# once the design is routed.
set routed [expr {$::env(STAGE) in {route eco final}}]
set die [[ord::get_db_block] getDieArea]
save_image -resolution [expr {[um [$die dx]] / 1600.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $routed] -display_option [list Nets/Clock $routed] \
  [file join [stage_dir $::env(STAGE)] $::env(STAGE).png]
