# ----------------------------------------------------------------------------
# timing.tcl  Timing of a saved stage in one mode and corner
# ----------------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/$::env(BLOCK)/setup.tcl

# One mode and one corner a session, as sign-off times them
set corner $::env(CORNER)
set corners [list $corner]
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
  read_extraction
} else {
  estimate_parasitics -placement
}

set name $::env(MODE)_$corner
set tag $::env(STAGE)_$name
report_figure ${name}_setup_wns_ns [format %.3f [worst_slack -max]]
report_figure ${name}_setup_tns_ns [format %.3f [total_negative_slack -max]]
report_figure ${name}_hold_wns_ns [format %.3f [worst_slack -min]]
report_figure ${name}_hold_tns_ns [format %.3f [total_negative_slack -min]]
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end -digits 3 \
  > [file join $::env(STAGE_DIR) ${tag}_setup.rpt]
report_checks -path_delay min -sort_by_slack -group_path_count 20 -format end -digits 3 \
  > [file join $::env(STAGE_DIR) ${tag}_hold.rpt]
if {$built} {
  report_clock_latency -clock core_clk -digits 3 > [file join $::env(STAGE_DIR) ${tag}_latency.rpt]
}
