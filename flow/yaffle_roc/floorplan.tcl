# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, pad ring, macros and keep-outs
# ----------------------------------------------------------------------------

# Cell area at synthesis, flops counted as their scan twins
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[info exists scan_twin([$master getName])]} {
    set master [[ord::get_db] findMaster $scan_twin([$master getName])]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline frozen with the RTL: the smallest square core on the site and row
# grid that holds the netlist of that freeze (ACC_COUNT 12) at no more than
# 52% of cells and macros. Later RTL must fit it, and the utilization below
# is taken against it.
set target_utilization 52.0
set core_width  2679.36
set core_height 2680.02
report_figure derived_core_side_um \
  [format %.2f [expr {sqrt(($cell_area + $macro_area) / ($target_utilization / 100.0))}]]

# Pad ring, bond pads and seal ring take 320 um, the core ring 40 um more
set margin 360.0
set core_x0 [expr {ceil($margin / 0.48) * 0.48}]
set core_y0 [expr {ceil($margin / 3.78) * 3.78}]
set die_side [expr {ceil(max($core_x0 + $core_width, $core_y0 + $core_height) + $margin)}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]

report_figure cell_area_um2 [format %.0f $cell_area]
report_figure macro_area_um2 [format %.0f $macro_area]
report_figure die_um [format %.2f $die_side]
report_figure core_width_um [format %.2f $core_width]
report_figure core_height_um [format %.2f $core_height]
report_figure utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source [file join [file dirname [info script]] pad.tcl]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# A lane is its class memory (pins up) under its hit buffer (pins down),
# with a channel of rows between the pin edges
set pin_halo      10.0
set side_halo     40.0
set channel_rows  70.0

set hit_height    [macro_height [find_macro u_hitbuf0]]
set class_height  [macro_height [find_macro u_classmem0]]
set class_width   [macro_width [find_macro u_classmem0]]
set channel       [expr {2 * $pin_halo + $channel_rows}]
set lane_height   [expr {$class_height + $channel + $hit_height}]
set lane_pitch    [expr {$lane_height + 2 * $side_halo}]

proc place_lane {lane x y} {
  global pin_halo side_halo class_height channel
  place_lane_macro [find_macro u_classmem$lane] $x $y MX $pin_halo $side_halo
  place_lane_macro [find_macro u_hitbuf$lane] $x [expr {$y + $class_height + $channel}] R0 $pin_halo $side_halo
}

# Lanes 0 to 2 stack on the west edge, lane 2 at the bottom next to the
# link 2 pads
place_lane 2 0 0
place_lane 1 0 $lane_pitch
place_lane 0 0 [expr {2 * $lane_pitch}]

# Lane 3 stands on the south edge east of the stack. The gap between them
# holds the link 2 receiver and the wires up from the south pads.
set stack_gap [expr {2 * $side_halo + 60.0}]
set lane3_x [expr {$class_width + $stack_gap}]
place_lane 3 $lane3_x 0

# Charge table in the centre, pins down towards the column stage
set table [find_macro u_table]
set table_y [expr {($core_height - [macro_height $table]) / 2}]
place_lane_macro $table $lane3_x $table_y R0 $pin_halo $side_halo

# Output FIFO on the east edge at the height of the output link pads, pins
# up towards the packer. A strip of rows stays between it and the pads for
# the serialiser.
set fifo [find_macro u_outfifo]
set link_y 0.0
set link_pads [get_cells u_pad_olink_*]
foreach pad $link_pads {
  set box [[[ord::get_db_block] findInst [get_full_name $pad]] getBBox]
  set link_y [expr {$link_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
}
set link_y [expr {$link_y / [llength $link_pads] - $core_y0}]
set fifo_x [expr {$core_width - [macro_width $fifo] - $side_halo - 40.0}]
set fifo_y [expr {max($link_y - [macro_height $fifo] / 2, $lane_height + 2 * $side_halo)}]
place_lane_macro $fifo $fifo_x $fifo_y MX $pin_halo $side_halo

# ----------------------------------------------------------------------------
# Rows and channel mouths
# ----------------------------------------------------------------------------

cut_rows

# Soft blockages where a lane channel opens east, so that global placement
# leaves the mouth to the wires
set mouth 30.0
foreach lane {0 1 2 3} {
  set class_box [[find_macro u_classmem$lane] getBBox]
  set hit_box [[find_macro u_hitbuf$lane] getBBox]
  set east [expr {[um [$class_box xMax]] - $core_x0}]
  add_soft_blockage [expr {$east - $mouth}] [expr {[um [$class_box yMax]] - $core_y0}] \
    [expr {$east + $mouth}] [expr {[um [$hit_box yMin]] - $core_y0}]
}
