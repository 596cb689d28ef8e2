// ----------------------------------------------------------------------------
// roc_tb_spi.sv  SPI master and MISO checks for the testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module roc_tb_spi (
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  import roc_tb_pkg::*;

  real         half_period = 50.0;
  bit          check       = 0;

  // Progress of the access under way
  int unsigned bits_sampled  = 0;
  logic [47:0] miso_bits     = '0;
  realtime     cs_high_time  = -1000.0;
  realtime     access_start  = 0;
  realtime     bit23_time    = 0;
  realtime     bit40_time    = 0;

  initial begin
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  end

  // One access of up to 48 bits. MOSI changes after falling edges and MISO
  // is sampled on rising edges, at the minimum times of the SPI timing table.
  task automatic access(logic [47:0] mosi_bits, int unsigned bit_count,
                        output logic [47:0] sampled);
    if ($realtime - cs_high_time < 2 * half_period)
      #(2 * half_period - ($realtime - cs_high_time));
    bits_sampled = 0;
    miso_bits    = '0;
    access_start = $realtime;
    spi_cs_n     = 1'b0;
    spi_mosi     = mosi_bits[47];
    #(half_period);
    for (int k = 0; k < int'(bit_count); k++) begin
      miso_bits[47 - k] = spi_miso;
      spi_sclk          = 1'b1;
      bits_sampled      = k + 1;
      if (k == 23)
        bit23_time = $realtime;
      if (k == 40)
        bit40_time = $realtime;
      #(half_period);
      spi_sclk = 1'b0;
      if (k < 47)
        spi_mosi = mosi_bits[46 - k];
      #(half_period);
    end
    spi_cs_n     = 1'b1;
    spi_mosi     = 1'b0;
    cs_high_time = $realtime;
    sampled      = miso_bits;
  endtask

  // MISO changes only after a falling edge, and is low while CS is high
  always @(spi_miso) begin
    if (check && !spi_cs_n && spi_sclk)
      fail("spi_miso changed while spi_sclk was high");
    if (check && spi_cs_n && spi_miso !== 1'b0)
      fail($sformatf("spi_miso is %b while spi_cs_n is high", spi_miso));
  end

  // Host timing that the MISO register's reset relies on: SCLK is low when
  // chip select falls, and its first falling edge comes 100 ns or more after
  // that. The timing constraints give that reset release two SCLK periods.
  realtime cs_fall_time = 0;

  always @(negedge spi_cs_n) begin
    cs_fall_time = $realtime;
    if (spi_sclk !== 1'b0)
      fail("spi_sclk was high when spi_cs_n fell");
  end

  always @(negedge spi_sclk) begin
    if (!spi_cs_n && $realtime - cs_fall_time < 99.999)
      fail($sformatf("spi_sclk fell %0.3f ns after spi_cs_n fell", $realtime - cs_fall_time));
  end

  always @(posedge spi_cs_n) begin
    #(1.0);
    if (check && spi_cs_n && spi_miso !== 1'b0)
      fail($sformatf("spi_miso is %b after spi_cs_n rose", spi_miso));
  end

endmodule
