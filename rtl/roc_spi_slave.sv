// ----------------------------------------------------------------------------
// roc_spi_slave.sv  SPI access shifter and core handshake
// ----------------------------------------------------------------------------

module roc_spi_slave (
  input  logic        spi_clk,
  input  logic        rst_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        spi_req,
  output logic        spi_write,
  output logic [6:0]  spi_addr,
  output logic [15:0] spi_wdata,
  input  logic        spi_ack,
  input  logic [15:0] spi_rdata,
  input  logic [7:0]  spi_status
);

  localparam logic [7:0] STATUS_NO_ANSWER = 8'hA8;

  // Bit counter
  logic [5:0] bit_count;

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count <= '0;
    end else if (bit_count != 6'd48) begin
      bit_count <= bit_count + 6'd1;
    end
  end

  // Command and write data
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_write <= 1'b0;
      spi_addr  <= '0;
      spi_wdata <= '0;
    end else begin
      if (bit_count == 6'd0) begin
        spi_write <= spi_mosi;
      end
      if (bit_count >= 6'd1 && bit_count <= 6'd7) begin
        spi_addr <= {spi_addr[5:0], spi_mosi};
      end
      if (spi_write && bit_count >= 6'd8 && bit_count <= 6'd23) begin
        spi_wdata <= {spi_wdata[14:0], spi_mosi};
      end
    end
  end

  // Request to the core
  // A read goes out once the address is complete, so that its data is back
  // by bit 24. A write goes out with bit 23 and stands even if the access
  // then ends, since the core takes it within a few clk cycles.
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_req <= 1'b0;
    end else if (bit_count == 6'd7 && !spi_write) begin
      spi_req <= 1'b1;
    end else if (bit_count == 6'd23 && spi_write) begin
      spi_req <= 1'b1;
    end
  end

  // Acknowledge synchroniser
  logic ack_synced;

  roc_sync #(
    .WIDTH (1)
  ) u_sync_ack (
    .clk   (spi_clk),
    .rst_n (rst_n),
    .d     (spi_ack),
    .q     (ack_synced)
  );

  // Answer capture
  // Read data must be in hand by bit 23, the status of a write by bit 39.
  logic        answered;
  logic [15:0] data_hold;
  logic [7:0]  status_hold;
  logic        capture_open;

  assign capture_open = spi_write ? (bit_count <= 6'd39) : (bit_count <= 6'd23);

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      answered    <= 1'b0;
      data_hold   <= '0;
      status_hold <= '0;
    end else if (ack_synced && !answered && capture_open) begin
      answered    <= 1'b1;
      data_hold   <= spi_rdata;
      status_hold <= spi_status;
    end
  end

  // MISO on the falling edge
  logic [7:0] status_out;
  logic [3:0] data_index;
  logic [2:0] status_index;
  logic       miso_next;

  assign status_out   = answered ? status_hold : STATUS_NO_ANSWER;
  assign data_index   = 4'(6'd39 - bit_count);
  assign status_index = 3'(6'd47 - bit_count);

  always_comb begin
    miso_next = 1'b0;
    if (bit_count >= 6'd24 && bit_count <= 6'd39) begin
      miso_next = answered & ~spi_write & data_hold[data_index];
    end else if (bit_count >= 6'd40 && bit_count <= 6'd47) begin
      miso_next = status_out[status_index];
    end
  end

  always_ff @(negedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= miso_next;
    end
  end

endmodule
