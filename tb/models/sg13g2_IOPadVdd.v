// ----------------------------------------------------------------------------
// sg13g2_IOPadVdd.v  Simulation model of the kit core supply pad
// ----------------------------------------------------------------------------

module sg13g2_IOPadVdd (
  inout iovdd,
  inout iovss,
  inout vdd,
  inout vss
);

endmodule
