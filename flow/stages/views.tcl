# ----------------------------------------------------------------------------
# views.tcl  Hand-off views of one corner or one mode
# ----------------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/$::env(BLOCK)/setup.tcl

set out $::env(STAGE_DIR)

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  set corners slow
  load_stage final
  set ::clock_tree_built 1
  read_mode $mode
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/${design}_$mode.sdc
  exit
}

# ----------------------------------------------------------------------------
# Timing views of one corner
# ----------------------------------------------------------------------------

# One corner a session, or the fast view takes on the slow clock-to-output
set corner $::env(CORNER)
set corners [list $corner]
load_stage final
set ::clock_tree_built 1

# A driving cell would be counted into every arc of the model, and set_drive
# leaves a port's driving cell in place. The model is written from copies of
# the constraints without set_driving_cell.
set model_sdc [file join $out sdc_[pid]]
file mkdir $model_sdc
foreach file [glob [file join $::env(CONSTRAINTS_DIR) *.sdc]] {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set stream [open [file join $model_sdc [file tail $file]] w]
  puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
  close $stream
}
read_sdc -echo [file join $model_sdc ${design}_func.sdc]
file delete -force $model_sdc
set_propagated_clock [all_clocks]

# Extraction as the timing stages and sign-off take it
read_extraction $out $out/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

# Views that do not depend on the corner
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog -remove_cells $physical_only $out/$design.v
}
