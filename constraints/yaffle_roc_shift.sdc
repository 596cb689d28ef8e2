# ----------------------------------------------------------------------------
# yaffle_roc_shift.sdc  Scan shift and capture mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode selects the clk pad in every domain and bypasses the reset
# synchronisers. scan_en stays free, so shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 40.0 [get_ports clk]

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
# Tester ports
# ----------------------------------------------------------------------------

# The tester drives every input 5 ns after the rising clock edge, well clear
# of the falling edge that the DDR capture registers and MISO use, and strobes
# the outputs 5 ns before the next rising edge. The link and SPI clock pins
# are held like data, since the test muxes take clk in their place.
set tester_inputs [get_ports {
  rst_n train_pre train_start train_end spi_sclk spi_cs_n spi_mosi scan_en
  scan_in* link*_clk link*_frame link*_data*
}]
set_input_delay -clock core_clk 5.0 $tester_inputs

set tester_outputs [get_ports {
  scan_out* spi_miso olink_clk olink_frame olink_data* fe_*
}]
set_output_delay -clock core_clk -max 5.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0  $tester_outputs
