// ----------------------------------------------------------------------------
// roc_reset_sync.sv  Reset synchroniser with test bypass
// ----------------------------------------------------------------------------

module roc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Asynchronous assertion, release on the second edge
  sg13g2_dfrbpq_1 u_stage1 (
    .Q       (stage1),
    .CLK     (clk),
    .D       (1'b1),
    .RESET_B (rst_in_n)
  );

  sg13g2_dfrbpq_1 u_stage2 (
    .Q       (stage2),
    .CLK     (clk),
    .D       (stage1),
    .RESET_B (rst_in_n)
  );

  // Scan controls the reset directly. The bypass is a kit mux, so that
  // synthesis cannot merge it into the reset cone.
  sg13g2_mux2_1 u_mux_bypass (
    .X  (rst_out_n),
    .A0 (stage2),
    .A1 (rst_in_n),
    .S  (test_mode)
  );

endmodule
