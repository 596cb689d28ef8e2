// ----------------------------------------------------------------------------
// roc_clk_rst.sv  Root clock gates, test muxes and resets
// ----------------------------------------------------------------------------

module roc_clk_rst (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic [3:0] link_clk,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_hold,
  input  logic       drain_start,
  input  logic       drain_active,
  input  logic       mem_req,
  input  logic       mem_busy,
  input  logic       bist_start,
  input  logic       bist_busy,
  input  logic [3:0] link_reset,
  output logic       clk_on,
  output logic       clk_drain,
  output logic       clk_bist,
  output logic       fe_clk,
  output logic       fe_phase,
  output logic [3:0] lane_clk,
  output logic [3:0] capture_clk,
  output logic       spi_clk,
  output logic       rst_core_n,
  output logic [3:0] rst_link_n,
  output logic       rst_spi_n
);

  // Gates stay open this many cycles after their last request
  localparam logic [3:0] MARGIN = 4'd15;

  // ---------------------------------------------------------------------------
  // Always-on branch and core reset
  // ---------------------------------------------------------------------------
  assign clk_on = clk;

  roc_reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  // ---------------------------------------------------------------------------
  // Drain branch gate
  // ---------------------------------------------------------------------------
  logic [3:0] link_reset_seen;
  logic       lane_change;
  logic       drain_wake;
  logic       drain_busy;
  logic [3:0] drain_hold;
  logic [3:0] drain_hold_next;
  logic       drain_open;
  logic       drain_enable;

  // A lane reset change opens the gate so that the reader clears the lane
  assign lane_change = link_reset != link_reset_seen;

  // Requests that arrive while the branch is stopped pass to the gate at once
  assign drain_wake      = drain_start | mem_req | bist_start | lane_change;
  assign drain_busy      = drain_wake | drain_active | mem_busy | bist_busy;
  assign drain_hold_next = drain_busy ? MARGIN : (drain_hold == 4'd0 ? 4'd0 : drain_hold - 4'd1);
  assign drain_enable    = drain_wake | drain_open;

  // The gate is open in reset, so that the branch registers also take their
  // reset state on clock edges. A reset that is low from power-up has no
  // falling edge, and a simulation would leave them in their initial state.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      link_reset_seen <= '0;
      drain_hold      <= '0;
      drain_open      <= 1'b1;
    end else begin
      link_reset_seen <= link_reset;
      drain_hold      <= drain_hold_next;
      drain_open      <= drain_hold_next != 4'd0;
    end
  end

  roc_clock_gate u_gate_drain (
    .clk         (clk),
    .enable      (drain_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_drain)
  );

  // ---------------------------------------------------------------------------
  // BIST branch gate
  // ---------------------------------------------------------------------------
  logic [3:0] bist_hold;
  logic [3:0] bist_hold_next;
  logic       bist_open;
  logic       bist_enable;

  assign bist_hold_next = (bist_start | bist_busy) ? MARGIN : (bist_hold == 4'd0 ? 4'd0 : bist_hold - 4'd1);
  assign bist_enable    = bist_start | bist_open;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bist_hold <= '0;
      bist_open <= 1'b1;
    end else begin
      bist_hold <= bist_hold_next;
      bist_open <= bist_hold_next != 4'd0;
    end
  end

  roc_clock_gate u_gate_bist (
    .clk         (clk),
    .enable      (bist_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_bist)
  );

  // ---------------------------------------------------------------------------
  // Front-end control clock
  // ---------------------------------------------------------------------------
  // The toggle passes every other core edge, so fe_clk runs at half rate
  logic fe_toggle;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fe_toggle <= 1'b0;
    end else begin
      fe_toggle <= ~fe_toggle;
    end
  end

  assign fe_phase = fe_toggle;

  roc_clock_gate u_gate_fe (
    .clk         (clk),
    .enable      (fe_toggle),
    .test_enable (test_mode),
    .gated_clk   (fe_clk)
  );

  // ---------------------------------------------------------------------------
  // Link clocks
  // ---------------------------------------------------------------------------
  roc_clock_mux u_mux_link0 (
    .clk_func  (link_clk[0]),
    .clk       (clk),
    .test_mode (test_mode),
    .clk_out   (lane_clk[0])
  );

  roc_clock_mux u_mux_link1 (
    .clk_func  (link_clk[1]),
    .clk       (clk),
    .test_mode (test_mode),
    .clk_out   (lane_clk[1])
  );

  roc_clock_mux u_mux_link2 (
    .clk_func  (link_clk[2]),
    .clk       (clk),
    .test_mode (test_mode),
    .clk_out   (lane_clk[2])
  );

  roc_clock_mux u_mux_link3 (
    .clk_func  (link_clk[3]),
    .clk       (clk),
    .test_mode (test_mode),
    .clk_out   (lane_clk[3])
  );

  // DDR capture branches
  roc_clock_buf u_buf_capture0 (
    .clk_in  (lane_clk[0]),
    .clk_out (capture_clk[0])
  );

  roc_clock_buf u_buf_capture1 (
    .clk_in  (lane_clk[1]),
    .clk_out (capture_clk[1])
  );

  roc_clock_buf u_buf_capture2 (
    .clk_in  (lane_clk[2]),
    .clk_out (capture_clk[2])
  );

  roc_clock_buf u_buf_capture3 (
    .clk_in  (lane_clk[3]),
    .clk_out (capture_clk[3])
  );

  // ---------------------------------------------------------------------------
  // Lane resets
  // ---------------------------------------------------------------------------
  // The register bit is masked in test mode so that scan shift cannot reset
  // a link domain.
  logic [3:0] lane_reset_n;

  assign lane_reset_n = {4{rst_n}} & ~(link_reset & {4{~test_mode}});

  roc_reset_sync u_rst_link0 (
    .clk       (lane_clk[0]),
    .rst_in_n  (lane_reset_n[0]),
    .test_mode (test_mode),
    .rst_out_n (rst_link_n[0])
  );

  roc_reset_sync u_rst_link1 (
    .clk       (lane_clk[1]),
    .rst_in_n  (lane_reset_n[1]),
    .test_mode (test_mode),
    .rst_out_n (rst_link_n[1])
  );

  roc_reset_sync u_rst_link2 (
    .clk       (lane_clk[2]),
    .rst_in_n  (lane_reset_n[2]),
    .test_mode (test_mode),
    .rst_out_n (rst_link_n[2])
  );

  roc_reset_sync u_rst_link3 (
    .clk       (lane_clk[3]),
    .rst_in_n  (lane_reset_n[3]),
    .test_mode (test_mode),
    .rst_out_n (rst_link_n[3])
  );

  // ---------------------------------------------------------------------------
  // SPI clock and reset
  // ---------------------------------------------------------------------------
  roc_clock_mux u_mux_spi (
    .clk_func  (spi_sclk),
    .clk       (clk),
    .test_mode (test_mode),
    .clk_out   (spi_clk)
  );

  // Released by chip select without a synchroniser, because the SPI clock
  // runs only during an access. The release is timed as recovery.
  // The bypass is a kit mux, so that synthesis keeps the reset path apart
  logic spi_port_n;

  assign spi_port_n = rst_n & ~spi_cs_n & ~spi_hold;

  sg13g2_mux2_1 u_mux_spi_reset (
    .X  (rst_spi_n),
    .A0 (spi_port_n),
    .A1 (rst_n),
    .S  (test_mode)
  );

endmodule
