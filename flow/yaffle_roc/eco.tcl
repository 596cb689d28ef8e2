# ----------------------------------------------------------------------------
# eco.tcl  Repairs on the routed database
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_route-$max_route -clock $min_route-$max_route
set_dont_use $dont_use
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules

# Only misses on extracted wires start a round. The cells changed by the
# repair are rerouted incrementally, and the rest of the wiring stays.
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
report_figure routed_setup_wns_ns [format %.3f $setup_slack]
report_figure routed_hold_wns_ns [format %.3f $hold_slack]

if {$setup_slack < 0 || $hold_slack < 0} {
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin 0.1
  repair_timing -setup
  detailed_placement
  global_route -end_incremental
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc [file join $::env(STAGE_DIR) drc.rpt] -droute_end_iter 64
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  report_figure eco_setup_wns_ns [format %.3f [worst_slack -max]]
  report_figure eco_hold_wns_ns [format %.3f [worst_slack -min]]
} else {
  puts "ECO: no setup or hold miss on extracted wires, the database passes unchanged"
}
