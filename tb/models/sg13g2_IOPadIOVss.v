// ----------------------------------------------------------------------------
// sg13g2_IOPadIOVss.v  Simulation model of the kit I/O ground pad
// ----------------------------------------------------------------------------

module sg13g2_IOPadIOVss (
  inout iovdd,
  inout iovss,
  inout vdd,
  inout vss
);

endmodule
