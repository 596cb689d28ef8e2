// ----------------------------------------------------------------------------
// roc_crc16.sv  CRC-16/CCITT-FALSE update over one word
// ----------------------------------------------------------------------------
module roc_crc16 (
  input  logic [15:0] crc_in,
  input  logic [31:0] data,
  output logic [15:0] crc_out
);

  // Bits enter most significant first, which equals the byte order on the link
  always_comb begin
    logic [15:0] crc;
    logic        feedback;
    crc = crc_in;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      feedback = crc[15] ^ data[bit_index];
      crc      = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    crc_out = crc;
  end

endmodule
