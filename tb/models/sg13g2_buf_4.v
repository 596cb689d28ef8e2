// ----------------------------------------------------------------------------
// sg13g2_buf_4.v  Simulation model of the kit buffer
// ----------------------------------------------------------------------------

module sg13g2_buf_4 (
  output X,
  input  A
);

  assign X = A;

endmodule
