// ----------------------------------------------------------------------------
// roc_clock_mux.sv  Test clock multiplexer cell wrapper
// ----------------------------------------------------------------------------

module roc_clock_mux (
  input  logic clk_func,
  input  logic clk,
  input  logic test_mode,
  output logic clk_out
);

  // The pad clock is selected in test mode
  sg13g2_mux2_1 u_cell (
    .X  (clk_out),
    .A0 (clk_func),
    .A1 (clk),
    .S  (test_mode)
  );

endmodule
