// ----------------------------------------------------------------------------
// sg13g2_IOPadOut30mA.v  Simulation model of the kit 30 mA output pad
// ----------------------------------------------------------------------------

module sg13g2_IOPadOut30mA (
  inout  iovdd,
  inout  iovss,
  inout  vdd,
  inout  vss,
  output pad,
  input  c2p
);

  assign pad = c2p;

endmodule
