# ----------------------------------------------------------------------------
# capture_split.tcl  Link capture clock branch split, routed ECO
# ----------------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/$::env(BLOCK)/setup.tcl

load_stage final
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_route-$max_route -clock $min_route-$max_route
set_dont_use $dont_use

remove_fillers
global_route -start_incremental

# The inverter of each link's falling-edge capture registers also drives
# the tree of the link's other falling-edge registers far off. A buffer
# beside the inverter takes that long wire off the capture registers' net.
set block [ord::get_db_block]
set added {}
foreach lane {0 1 2 3} {
  set register [$block findInst "u_core.u_link_rx$lane.fall_data\[0\]\$_DFF_N_"]
  set net [[$register findITerm CLK] getNet]
  set driver ""
  set far {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } elseif {![string match "u_core.u_link_rx$lane.fall_*" [[$term getInst] getName]]} {
      lappend far "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
  }
  if {$driver eq "" || [llength $far] == 0} {
    continue
  }
  set box [$driver getBBox]
  set location [list [um [$box xMax]] [um [$box yMin]]]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $far -location $location \
    -buffer_name capture_split$lane -net_name capture_split$lane]
  lappend added $buffer
  puts "lane $lane: [llength $far] far loads of [$net getName] behind [$buffer getName]"
}

detailed_placement
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc [file join $::env(STAGE_DIR) drc.rpt] -droute_end_iter 64

read_extraction
report_figure split_setup_wns_ns [format %.3f [worst_slack -max]]
report_figure split_hold_wns_ns [format %.3f [worst_slack -min]]
write_db [file join $::env(STAGE_DIR) $design.odb]
write_def [file join $::env(STAGE_DIR) $design.def]
