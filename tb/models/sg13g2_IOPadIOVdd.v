// ----------------------------------------------------------------------------
// sg13g2_IOPadIOVdd.v  Simulation model of the kit I/O supply pad
// ----------------------------------------------------------------------------

module sg13g2_IOPadIOVdd (
  inout iovdd,
  inout iovss,
  inout vdd,
  inout vss
);

endmodule
