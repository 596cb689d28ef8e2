// ----------------------------------------------------------------------------
// scan_tb.sv  Shift harness of the four scan chains
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 4;

  // Tester cycle of 40 ns: inputs at its start, strobe 5 ns later, clock
  // pulse from 10 to 30 ns
  localparam realtime CYCLE  = 40.0;
  localparam realtime STROBE = 5.0;
  localparam realtime RISE   = 10.0;
  localparam realtime FALL   = 30.0;

  logic       clk = 1'b0;
  logic [3:0] scan_in = '0;
  wire  [3:0] scan_out;

  wire        olink_clk;
  wire        olink_frame;
  wire  [7:0] olink_data;
  wire        spi_miso;
  wire        fe_pwr_analog;
  wire        fe_pwr_digital;
  wire        fe_shutter;
  wire        fe_time_reset;
  wire        fe_drain;
  wire        fe_inject;

  yaffle_roc dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .train_pre      (1'b0),
    .train_start    (1'b0),
    .train_end      (1'b0),
    .spi_sclk       (1'b0),
    .spi_cs_n       (1'b1),
    .spi_mosi       (1'b0),
    .spi_miso       (spi_miso),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .link0_clk      (1'b0),
    .link0_frame    (1'b0),
    .link0_data     (4'h0),
    .link1_clk      (1'b0),
    .link1_frame    (1'b0),
    .link1_data     (4'h0),
    .link2_clk      (1'b0),
    .link2_frame    (1'b0),
    .link2_data     (4'h0),
    .link3_clk      (1'b0),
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

  int unsigned cycles;
  int unsigned seed;
  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  bit          applied [CHAINS][];
  bit          observed [CHAINS][];
  logic [63:0] state;

  // xorshift64, so that the pattern does not depend on the simulator
  function automatic bit next_bit();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[0];
  endfunction

  function automatic int unsigned mismatches(int chain, int unsigned delay);
    int unsigned count = 0;
    for (int unsigned cycle = delay; cycle < cycles; cycle++)
      if (observed[chain][cycle] != (applied[chain][cycle - delay] ^ invert[chain]))
        count++;
    return count;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "no +cycles");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned flag = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "no +length%0d", chain);
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), flag));
      invert[chain] = flag != 0;
      applied[chain] = new[cycles];
      observed[chain] = new[cycles];
    end
    state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);

    // Shift
    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        applied[chain][cycle] = next_bit();
        scan_in[chain] = applied[chain][cycle];
      end
      #(STROBE);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][cycle] = scan_out[chain];
      #(RISE - STROBE);
      clk = 1'b1;
      #(FALL - RISE);
      clk = 1'b0;
      #(CYCLE - FALL);
    end

    // Delay at which the output repeats the input
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured = -1;
      for (int unsigned delay = 1; delay + 64 < cycles; delay++)
        if (mismatches(chain, delay) == 0) begin
          measured = int'(delay);
          break;
        end
      $display("SCAN chain %0d expected %0d measured %0d mismatches %0d", chain, length[chain],
               measured, mismatches(chain, length[chain]));
    end
    $finish;
  end

endmodule
