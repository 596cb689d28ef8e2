# ----------------------------------------------------------------------------
# yaffle_roc_common.sdc  Clocks, interfaces and crossings of func and mbist
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Core
create_clock -name core_clk -period 10.0 [get_ports clk]

# Front-end links
foreach lane {0 1 2 3} {
  create_clock -name link${lane}_clk -period 20.0 [get_ports link${lane}_clk]
}

# SPI
create_clock -name spi_clk -period 100.0 [get_ports spi_sclk]

# Front-end control clock
# The gate passes every other high phase of the core clock, so fe_clk is high
# for the first 5 ns of its 20 ns period (edges 1, 2 and 5 of core_clk). The
# gate cell has arcs from CLK alone, so the latency is traced through CLK.
create_generated_clock -name fe_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_core.u_clk_rst.u_gate_fe.u_cell/GCLK]

# Forwarded output clock
create_generated_clock -name olink_clk -source [get_ports clk] -divide_by 1 \
  [get_ports olink_clk]

# Uncertainty
set_clock_uncertainty -setup 0.3  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Derates and environment
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Input links
# ----------------------------------------------------------------------------

# Valid 4.5 ns after each forwarded edge, held 1.0 ns past the next one
foreach lane {0 1 2 3} {
  set clock link${lane}_clk
  set ports [get_ports "link${lane}_frame link${lane}_data*"]
  set_input_delay -clock $clock -max 4.5 $ports
  set_input_delay -clock $clock -min 1.0 $ports
  set_input_delay -clock $clock -clock_fall -add_delay -max 4.5 $ports
  set_input_delay -clock $clock -clock_fall -add_delay -min 1.0 $ports
}

# ----------------------------------------------------------------------------
# Output link
# ----------------------------------------------------------------------------

set olink_ports [get_ports {olink_frame olink_data*}]
set_output_delay -clock olink_clk -max 4.5 $olink_ports
set_output_delay -clock olink_clk -min 0.0 $olink_ports

# ----------------------------------------------------------------------------
# Front-end controls
# ----------------------------------------------------------------------------

# 12 ns after the clk pad edge that launches them. The budget is set on
# core_clk, which has no latency at the port, because an output delay on
# fe_clk would add the gate's source latency to the required time.
set fe_ports [get_ports fe_*]
set_output_delay -clock core_clk -max 8.0 $fe_ports
set_output_delay -clock core_clk -min 0.0 $fe_ports
# The controls change only at fe_clk edges, every other core edge, and are
# sampled at the next launching edge, 20 ns later. The testbench's front-end
# monitor fails any change that does not follow a launching edge within 12 ns.
set_multicycle_path -setup 2 -from [get_clocks fe_clk] -to $fe_ports
# Hold stays at the launching edge, one core period back from the default.
set_multicycle_path -hold -end 1 -from [get_clocks fe_clk] -to $fe_ports

# ----------------------------------------------------------------------------
# SPI
# ----------------------------------------------------------------------------

set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_clk -max 50.0 $spi_inputs
set_input_delay -clock spi_clk -min 0.0  $spi_inputs

# MISO leaves on the falling edge and the master samples it on the next
# rising edge, so its half period counts from the falling edge.
set_output_delay -clock spi_clk -clock_fall -max 50.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -clock_fall -min 0.0  [get_ports spi_miso]

# Port reset release
set miso_reset [get_pins u_core.u_spi_slave.spi_miso*/RESET_B]
# Chip select falls at least 50 ns before the first rising edge and SCLK
# idles low in mode 0, so the first falling edge at the MISO register comes
# a period later than the timer assumes. The testbench asserts that no
# falling SCLK edge comes within 100 ns of chip select falling.
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -to $miso_reset
# Removal stays at the edge before the release.
set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -to $miso_reset

# ----------------------------------------------------------------------------
# Test and status ports
# ----------------------------------------------------------------------------

# Scan inputs are static in these modes
set_input_delay -clock core_clk 2.0 [get_ports {scan_en scan_in*}]

# Status outputs valid by the next clk edge
set_output_delay -clock core_clk 0.0 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------------

# One core period, the specification's longest bound
set bound 10.0

# Reset
set reset_port [get_ports rst_n]
# rst_n asserts every reset at once and is released through the reset
# synchronisers and at the SPI port, so it needs a bound and no hold check.
set_max_delay $bound -ignore_clock_latency -from $reset_port
# Asynchronous pin, no hold relation
set_false_path -hold -from $reset_port

# Train timing
set train_ports [get_ports {train_pre train_start train_end}]
# The train inputs are asynchronous and enter a two-flop synchroniser.
set_max_delay $bound -ignore_clock_latency -from $train_ports
# Asynchronous pins, no hold relation
set_false_path -hold -from $train_ports

# Link sides to core
set link_clocks [get_clocks {link0_clk link1_clk link2_clk link3_clk}]
set link_syncs [get_pins {
  u_core.u_hit_reader.u_sync_wptr.*u_stage1/D
  u_core.u_hit_reader.u_sync_frames.*u_stage1/D
  u_core.u_hit_reader.u_sync_ack.*u_stage1/D
  u_core.u_hit_reader.u_sync_ready.*u_stage1/D
}]
# Gray write pointers and frame counts, the discard acknowledge and the ready
# flag enter synchronisers. The bound keeps the Gray bits of a pointer within
# one core period of each other.
set_max_delay $bound -ignore_clock_latency -from $link_clocks -to $link_syncs
# Asynchronous clocks, no hold relation
set_false_path -hold -from $link_clocks -to $link_syncs

# Core to link sides
set core_syncs [get_pins {
  u_core.u_link_rx*.u_sync_rptr.*u_stage1/D
  u_core.u_link_rx*.u_sync_discard.*u_stage1/D
}]
# Gray read pointers and the discard request enter synchronisers in the link
# domains, with the same bound on the Gray bits.
set_max_delay $bound -ignore_clock_latency -from [get_clocks core_clk] -to $core_syncs
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to $core_syncs

# Lane resets
set lane_reset [get_cells u_core.u_regs.link_reset*]
# A LINK_RESET bit asserts its lane's reset at once and is released through
# the lane's reset synchroniser.
set_max_delay $bound -ignore_clock_latency -from $lane_reset -to $link_clocks
# Asynchronous clocks, no hold relation
set_false_path -hold -from $lane_reset -to $link_clocks

# SPI access into the core
set spi_request [get_cells {
  u_core.u_spi_slave.spi_req*
  u_core.u_spi_slave.spi_write*
  u_core.u_spi_slave.spi_addr*
  u_core.u_spi_slave.spi_wdata*
}]
# The request enters a synchroniser in the core, and the access fields are
# held while it stands.
set_max_delay $bound -ignore_clock_latency -from $spi_request -to [get_clocks core_clk]
# Asynchronous clocks, no hold relation
set_false_path -hold -from $spi_request -to [get_clocks core_clk]

# Core answer to the SPI port
set spi_answer [get_cells {
  u_core.u_regs.spi_ack*
  u_core.u_regs.spi_rdata*
  u_core.u_regs.spi_status*
  u_core.u_regs.spi_hold*
}]
# The acknowledge enters a synchroniser in the SPI domain, read data and status
# are held while it stands, and spi_hold falls only while the SPI clock idles.
set_max_delay $bound -ignore_clock_latency -from $spi_answer -to [get_clocks spi_clk]
# Asynchronous clocks, no hold relation
set_false_path -hold -from $spi_answer -to [get_clocks spi_clk]
