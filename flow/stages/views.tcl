# ----------------------------------------------------------------------------
# views.tcl  Hand-off views of one corner
# ----------------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/$::env(BLOCK)/setup.tcl

# One corner a session, or the fast view takes on the slow clock-to-output
set corner $::env(CORNER)
set corners [list $corner]
load_stage final
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]

# Ideal drivers, as a driving cell of the constraints would be counted into
# every arc of the model
set_drive 0 [all_inputs]
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
set out $::env(STAGE_DIR)
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog -remove_cells $physical_only $out/$design.v
  write_sdc -no_timestamp $out/${design}_func.sdc
}
