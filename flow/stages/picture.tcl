# ----------------------------------------------------------------------------
# picture.tcl  Small picture of the final layout for the README
# ----------------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/$::env(BLOCK)/setup.tcl

read_physical_views
read_def [stage_file final def]

# Cells, macros and pads at 640 pixels across, without supply nets
set die [[ord::get_db_block] getDieArea]
save_image -resolution [expr {[um [$die dx]] / 640.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
