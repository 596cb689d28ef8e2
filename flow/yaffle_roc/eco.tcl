# ----------------------------------------------------------------------------
# eco.tcl  Repairs on the routed database
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_route-$max_route -clock $min_route-$max_route
set_dont_use $dont_use

# Extracted wires at both corners
read_extraction
report_figure routed_setup_wns_ns [format %.3f [worst_slack -max]]
report_figure routed_hold_wns_ns [format %.3f [worst_slack -min]]

# Repair on the extraction, then reroute the nets that it touched. Changed
# nets lose their detailed wires in the incremental session, and the rest of
# the wiring stays. Slew and load are repaired here too, on the extracted
# wires.
remove_fillers
global_route -start_incremental

# Output pads take their data from a strong buffer. The test modes give the
# outputs budgets of a few nanoseconds, which the functional constraints read
# here do not show (spi_miso in shift).
set strong [[ord::get_db] findMaster sg13g2_buf_8]
foreach pad [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_IOPadOut* [[$pad getMaster] getName]]} {
    continue
  }
  foreach term [[[$pad findITerm c2p] getNet] getITerms] {
    set driver [$term getInst]
    if {[$term isOutputSignal] && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      $driver swapMaster $strong
      set_dont_touch [$driver getName]
    }
  }
}

# Repair leaves nets that case analysis holds alone, so the BIST enables at
# the macros, held low in this mode, are freed for the slew repair
set held [get_pins u_core.u_*.u_collar.macro_bist_en*/Q]
unset_case_analysis $held
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $held

# The nets that repair touches are routed again, which moves their delay by
# some tens of ps, so setup is repaired with 0.1 ns in hand
repair_timing -hold -hold_margin 0.1
repair_timing -setup -setup_margin 0.1
detailed_placement
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc [file join $::env(STAGE_DIR) drc.rpt] -droute_end_iter 64

read_extraction
report_figure eco_setup_wns_ns [format %.3f [worst_slack -max]]
report_figure eco_hold_wns_ns [format %.3f [worst_slack -min]]
