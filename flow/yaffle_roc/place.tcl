# ----------------------------------------------------------------------------
# place.tcl  Root clock cells and global placement
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_route-$max_route
set_dont_use $dont_use

# The root gates of the core clock, the link and SPI test multiplexers and
# the link capture buffers start beside their clock pads. The legaliser
# below also gives every unplaced cell a start, packed row by row from the
# south-west of the core, and these twelve end where that packing ends, at
# about (2,550, 1,880) um east of the core centre, where they are fixed. Release
# 1.1 keeps this because run 15's trials with the cells fixed beside their
# pads made link 3's port skew or the core clock insertion delay worse, and
# a start without the legaliser gives a different placement of the whole
# design.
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

# The BIST done and fail registers and the selects in front of scan_out[0]
# and scan_out[1] are placed by their pads, and the legaliser below takes
# them with the root cells to where its packing ends, beside the BIST
# branch's root gate. Their clock then comes early, which the 10 ns status
# output budget needs, since the 10 pF pad takes 4.5 ns of it. Left to
# placement they sat by the controller, at the end of the BIST tree.
foreach {pad register} {u_pad_scan_out_0 u_core.u_mbist.bist_done*
                        u_pad_scan_out_1 u_core.u_mbist.bist_fail*} {
  set pin [[[ord::get_db_block] findInst $pad] findITerm c2p]
  foreach term [[$pin getNet] getITerms] {
    if {[$term isOutputSignal]} {
      lappend root_cells [place_by_pad [[$term getInst] getName] $pad 0]
    }
  }
  foreach name [insts_matching $register] {
    lappend root_cells [place_by_pad $name $pad 3]
  }
}

detailed_placement
foreach inst $root_cells {
  $inst setPlacementStatus FIRM
}

# The DDR capture registers of each link stand in a block at the mouth of
# its lane channel nearest its pads: the west mouth for links 0 and 1, the
# east one for links 2 and 3, whose pads lie south. Left to placement they
# spread towards their own data pads, and the falling-edge register farthest
# from its clock inverter came 0.77 ns after the mean arrival of its link
# clock, over the port skew bound of 0.6 ns.
set pin_halo 10.0
set block_width [dbu [expr {2 * (16.8 + 0.96)}]]
foreach {lane mouth} {0 west 1 west 2 east 3 east} {
  set class [[find_macro u_classmem$lane] getBBox]
  set y [expr {[$class yMax] + [dbu [expr {$pin_halo + 2 * 3.78}]]}]
  if {$mouth eq "west"} {
    set x [expr {[$class xMin] + [dbu 2.0]}]
  } else {
    set x [expr {[$class xMax] - $block_width - [dbu 2.0]}]
  }
  set columns [list [insts_matching "u_core.u_link_rx$lane.fall_*"] \
                    [insts_matching "u_core.u_link_rx$lane.rise_*"]]
  place_columns $columns $x $y
}

global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
