// ----------------------------------------------------------------------------
// sg13g2_dfrbpq_1.v  Simulation model of the kit flip-flop
// ----------------------------------------------------------------------------

module sg13g2_dfrbpq_1 (
  output reg Q,
  input      CLK,
  input      D,
  input      RESET_B
);

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= D;
    end
  end

endmodule
