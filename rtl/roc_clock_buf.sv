// ----------------------------------------------------------------------------
// roc_clock_buf.sv  Clock buffer cell wrapper
// ----------------------------------------------------------------------------

module roc_clock_buf (
  input  logic clk_in,
  output logic clk_out
);

  sg13g2_buf_4 u_cell (
    .X (clk_out),
    .A (clk_in)
  );

endmodule
