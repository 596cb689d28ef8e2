# ----------------------------------------------------------------------------
# place.tcl  Root clock cells and global placement
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_route-$max_route
set_dont_use $dont_use

# Root gates of the core clock stand beside the clock pad, so that the
# gated branches start where the clock enters. The link and SPI test
# multiplexers stand beside their own clock pads to keep those trees small.
set root_cells {}
set step 0
foreach gate {drain bist fe} {
  lappend root_cells [place_by_pad u_core.u_clk_rst.u_gate_$gate.u_cell u_pad_clk [incr step]]
}
foreach lane {0 1 2 3} {
  lappend root_cells [place_by_pad u_core.u_clk_rst.u_mux_link$lane.u_cell u_pad_link${lane}_clk 0]
  lappend root_cells [place_by_pad u_core.u_clk_rst.u_buf_capture$lane.u_cell u_pad_link${lane}_clk 2]
}
lappend root_cells [place_by_pad u_core.u_clk_rst.u_mux_spi.u_cell u_pad_spi_sclk 0]
detailed_placement
foreach inst $root_cells {
  $inst setPlacementStatus FIRM
}

global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
