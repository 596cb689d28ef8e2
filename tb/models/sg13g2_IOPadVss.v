// ----------------------------------------------------------------------------
// sg13g2_IOPadVss.v  Simulation model of the kit core ground pad
// ----------------------------------------------------------------------------

module sg13g2_IOPadVss (
  inout iovdd,
  inout iovss,
  inout vdd,
  inout vss
);

endmodule
