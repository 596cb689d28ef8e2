// ----------------------------------------------------------------------------
// xprop_tb.sv  Control outputs known after a die reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module xprop_tb;

  localparam realtime CORE_PERIOD  = 10.0;
  localparam realtime LINK_PERIOD  = 20.0;
  localparam int      RESET_CYCLES = 20;

  // Watched long enough for the SPI port's hold after reset to end
  localparam int      WATCH_CYCLES = 800;

  logic       clk = 1'b0;
  logic [3:0] link_clk = '0;
  logic       rst_n = 1'b1;

  wire        olink_clk;
  wire        olink_frame;
  wire  [7:0] olink_data;
  wire        spi_miso;
  wire  [3:0] scan_out;
  wire        fe_pwr_analog;
  wire        fe_pwr_digital;
  wire        fe_shutter;
  wire        fe_time_reset;
  wire        fe_drain;
  wire        fe_inject;

  yaffle_roc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .train_pre      (1'b0),
    .train_start    (1'b0),
    .train_end      (1'b0),
    .spi_sclk       (1'b0),
    .spi_cs_n       (1'b1),
    .spi_mosi       (1'b0),
    .spi_miso       (spi_miso),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'h0),
    .scan_out       (scan_out),
    .link0_clk      (link_clk[0]),
    .link0_frame    (1'b0),
    .link0_data     (4'h0),
    .link1_clk      (link_clk[1]),
    .link1_frame    (1'b0),
    .link1_data     (4'h0),
    .link2_clk      (link_clk[2]),
    .link2_frame    (1'b0),
    .link2_data     (4'h0),
    .link3_clk      (link_clk[3]),
    .link3_frame    (1'b0),
    .link3_data     (4'h0),
    .olink_clk      (olink_clk),
    .olink_frame    (olink_frame),
    .olink_data     (olink_data),
    .fe_pwr_analog  (fe_pwr_analog),
    .fe_pwr_digital (fe_pwr_digital),
    .fe_shutter     (fe_shutter),
    .fe_time_reset  (fe_time_reset),
    .fe_drain       (fe_drain),
    .fe_inject      (fe_inject)
  );

  // Clocks, the links out of phase with the core and each other
  always #(CORE_PERIOD / 2) clk = ~clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_link
    initial begin
      #(1.3 + 3.1 * lane);
      forever #(LINK_PERIOD / 2) link_clk[lane] = ~link_clk[lane];
    end
  end

  // Control outputs by name
  function automatic logic [20:0] controls();
    return {olink_clk, olink_frame, olink_data, spi_miso, scan_out, fe_pwr_analog,
            fe_pwr_digital, fe_shutter, fe_time_reset, fe_drain, fe_inject};
  endfunction

  localparam string NAMES [21] = '{
    "olink_clk", "olink_frame", "olink_data[7]", "olink_data[6]", "olink_data[5]",
    "olink_data[4]", "olink_data[3]", "olink_data[2]", "olink_data[1]", "olink_data[0]",
    "spi_miso", "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]", "fe_pwr_analog",
    "fe_pwr_digital", "fe_shutter", "fe_time_reset", "fe_drain", "fe_inject"
  };

  int unsigned samples = 0;
  int unsigned unknown = 0;
  int unsigned toggles = 0;
  bit          watching = 1'b0;

  // The forwarded clock must run, or the outputs were never driven
  always @(olink_clk)
    if (watching)
      toggles++;

  // Sampled on both core edges, just before each
  always @(clk) begin
    if (watching) begin
      logic [20:0] value;
      #(CORE_PERIOD / 2 - 0.1);
      value = controls();
      samples++;
      for (int bit_index = 0; bit_index < 21; bit_index++)
        if ($isunknown(value[20 - bit_index])) begin
          unknown++;
          if (unknown <= 20)
            $error("%s is %b at %0t", NAMES[bit_index], value[20 - bit_index], $realtime);
        end
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 12);
    #(5 * CORE_PERIOD + 2.0);
    rst_n = 1'b0;
    #(RESET_CYCLES * CORE_PERIOD);
    rst_n = 1'b1;
    watching = 1'b1;
    #(WATCH_CYCLES * CORE_PERIOD);
    watching = 1'b0;
    #(CORE_PERIOD);
    $display("XPROP samples %0d unknown %0d olink_clk_toggles %0d", samples, unknown, toggles);
    if (unknown == 0 && samples > 0 && toggles >= WATCH_CYCLES)
      $display("XPROP PASS");
    else
      $error("XPROP FAIL");
    $finish;
  end

endmodule
