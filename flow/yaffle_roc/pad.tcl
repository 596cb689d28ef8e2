# ----------------------------------------------------------------------------
# pad.tcl  Pad ring in board order
# ----------------------------------------------------------------------------

# Board order, north and south from west to east, east and west from south
# to north
set pad_order(north) {
  iovdd_n0 iovss_n0 scan_in_0 scan_in_1 scan_in_2 scan_in_3 scan_en test_mode
  vdd_n0 vss_n0 spi_sclk spi_cs_n spi_mosi clk spi_miso rst_n vss_n1 vdd_n1
  train_pre train_start train_end scan_out_0 scan_out_1 scan_out_2 scan_out_3
  iovss_n1 iovdd_n1
}
set pad_order(east) {
  iovdd_e0 iovss_e0 olink_data_0 olink_data_1 olink_data_2 olink_data_3
  vdd_e0 vss_e0 olink_clk olink_frame olink_data_4 olink_data_5 olink_data_6
  olink_data_7 iovss_e1 iovdd_e1 vss_e1 vdd_e1 fe_pwr_analog fe_pwr_digital
  fe_shutter fe_time_reset fe_drain fe_inject
}
set pad_order(south) {
  vdd_s0 vss_s0 link2_data_0 link2_data_1 link2_clk link2_frame link2_data_2
  link2_data_3 iovdd_s0 iovss_s0 link3_data_0 link3_data_1 link3_clk
  link3_frame link3_data_2 link3_data_3 vss_s1 vdd_s1
}
set pad_order(west) {
  vdd_w0 vss_w0 iovdd_w0 iovss_w0 link1_data_0 link1_data_1 link1_clk
  link1_frame link1_data_2 link1_data_3 link0_data_0 link0_data_1 link0_clk
  link0_frame link0_data_2 link0_data_3 vss_w1 vdd_w1
}

# Every pad cell of the netlist stands in exactly one list
set pad_total 0
foreach side {north east south west} {
  set pad_insts($side) {}
  foreach name $pad_order($side) {
    set inst [[ord::get_db_block] findInst u_pad_$name]
    if {$inst == "NULL"} {
      error "pad u_pad_$name of the $side side is not in the netlist"
    }
    lappend pad_insts($side) u_pad_$name
  }
  incr pad_total [llength $pad_insts($side)]
}
set pad_cells [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
if {[llength $pad_cells] != $pad_total} {
  error "the netlist has [llength $pad_cells] pads and the board order $pad_total"
}

# Supplies of the ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Rows of the ring, seal ring and bond pads outside them
set bondpad_size  70
set seal_offset   70
set pad_depth     180
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset [expr {$bondpad_size + $seal_offset}]

place_pads -row IO_NORTH $pad_insts(north)
place_pads -row IO_EAST $pad_insts(east)
place_pads -row IO_SOUTH $pad_insts(south)
place_pads -row IO_WEST $pad_insts(west)
place_corners sg13g2_Corner

# Fillers also part the supply pads, whose cells break spacing rules where
# they abut another pad
set io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
  sg13g2_Filler400 sg13g2_Filler200
}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset [list 5.0 -$bondpad_size] \
  [concat $pad_insts(north) $pad_insts(east) $pad_insts(south) $pad_insts(west)]
remove_io_rows

# Signal ports on the bond pads' Metal5. The bond pad pin runs on every
# metal, and place_bondpad puts the port on TopMetal2, above the top signal
# layer of the limits.
set port_layer [[[ord::get_db] getTech] findLayer Metal5]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set rects {}
    foreach box [$bpin getBoxes] {
      lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    foreach rect $rects {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $port_layer {*}$rect
      $pin setPlacementStatus FIRM
    }
  }
}
