// ----------------------------------------------------------------------------
// scan_cells.v  Clock gate and lockup latch models for shift simulation
// ----------------------------------------------------------------------------

// The latches update with nonblocking assignments, so that a flop clocked on
// the edge that opens a latch takes the latch's old value, as in silicon.

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  SCE,
  input  CLK
);

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable <= GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

module sg13g2_dllrq_1 (
  output reg Q,
  input      D,
  input      RESET_B,
  input      GATE_N
);

  always @(D or RESET_B or GATE_N)
    if (!RESET_B)
      Q <= 1'b0;
    else if (!GATE_N)
      Q <= D;

endmodule
