# ----------------------------------------------------------------------------
# clock.tcl  Clock trees and repair behind them
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_route-$max_route
set_dont_use $dont_use

# The kit's fanout limit of 8 binds the leaves. The skew bound keeps the
# tree builder from spending skew on timing.
clock_tree_synthesis -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -max_skew 0.2 -apply_ndr none

# Port delays follow the tree once it is built
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -digits 3
report_clock_skew -digits 3

# Hold into the SRAMs and at the link ports is repaired with 0.1 ns in
# hand, because the macros' hold windows are wide at the slow corner
repair_timing -setup
repair_timing -hold -hold_margin 0.1

detailed_placement
check_placement -verbose
