# ----------------------------------------------------------------------------
# detail.tcl  Electrical repair and detailed placement
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_route-$max_route
set_dont_use $dont_use

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
