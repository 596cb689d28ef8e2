# ----------------------------------------------------------------------------
# timing.tcl  Timing of a saved stage in one mode
# ----------------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/$::env(BLOCK)/setup.tcl

# One mode and the slow corner, as sign-off times them one at a time
set corners {slow}
load_stage $::env(STAGE)
set built [expr {$::env(STAGE) in {cts route eco final}}]
if {$built} {
  set ::clock_tree_built 1
}
read_mode $::env(MODE)
if {$built} {
  set_propagated_clock [all_clocks]
}

if {$::env(STAGE) in {route eco final}} {
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set mode $::env(MODE)
report_figure ${mode}_setup_wns_ns [format %.3f [worst_slack -max]]
report_figure ${mode}_setup_tns_ns [format %.3f [total_negative_slack -max]]
report_figure ${mode}_hold_wns_ns [format %.3f [worst_slack -min]]
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end -digits 3 \
  > [file join $::env(STAGE_DIR) $::env(STAGE)_${mode}_setup.rpt]
report_checks -path_delay min -sort_by_slack -group_path_count 20 -format end -digits 3 \
  > [file join $::env(STAGE_DIR) $::env(STAGE)_${mode}_hold.rpt]
