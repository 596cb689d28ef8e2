# ----------------------------------------------------------------------------
# final.tcl  Final database and netlist
# ----------------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/$::env(BLOCK)/setup.tcl

load_stage eco
source flow/$::env(BLOCK)/finish.tcl

save_stage final netlist

# Views and layouts that the GDS merge reads
set stream [open [file join $::env(STAGE_DIR) stream.txt] w]
puts $stream "lefs=[join $lef_files ,]"
puts $stream "gds=[join $gds_files ,]"
puts $stream "die=[um [[[ord::get_db_block] getDieArea] dx]]"
close $stream
