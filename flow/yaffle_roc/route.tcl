# ----------------------------------------------------------------------------
# route.tcl  Global routing, antennas, hold repair and detailed routing
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_route-$max_route -clock $min_route-$max_route
set_dont_use $dont_use

# Capacity held back on the crowded lower layers, which shortens detailed
# routing on this kit
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file [file join $::env(STAGE_DIR) congestion.rpt]

# Hold at the macro inputs and the link ports on global routes
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.1
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30

# Fill before detailed routing, without decap cells
detailed_placement
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc [file join $::env(STAGE_DIR) drc.rpt] -droute_end_iter 64
check_placement -verbose
