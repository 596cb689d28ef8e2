// ----------------------------------------------------------------------------
// roc_sync.sv  Two-flop synchroniser
// ----------------------------------------------------------------------------

module roc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_dfrbpq_1 u_stage1 (
      .Q       (stage1[i]),
      .CLK     (clk),
      .D       (d[i]),
      .RESET_B (rst_n)
    );

    sg13g2_dfrbpq_1 u_stage2 (
      .Q       (q[i]),
      .CLK     (clk),
      .D       (stage1[i]),
      .RESET_B (rst_n)
    );
  end

endmodule
