// ----------------------------------------------------------------------------
// roc_mbist_collar.sv  BIST register stage and comparator at a macro
// ----------------------------------------------------------------------------

module roc_mbist_collar #(
  parameter int ADDR_WIDTH = 10,
  parameter int DATA_WIDTH = 64,
  parameter int DEPTH      = 1024
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_mode,
  input  logic                  bist_en,
  input  logic                  bist_clear,
  input  logic                  bist_valid,
  input  logic                  bist_write,
  input  logic                  bist_read,
  input  logic [9:0]            bist_addr,
  input  logic                  bist_data,
  input  logic [DATA_WIDTH-1:0] read_data,
  output logic                  macro_block,
  output logic                  macro_bist_en,
  output logic                  macro_write,
  output logic                  macro_read,
  output logic [ADDR_WIDTH-1:0] macro_addr,
  output logic                  macro_data,
  output logic                  fail
);

  logic       in_range;
  logic [1:0] check;
  logic [1:0] expect_data;

  // Addresses beyond this macro's depth are not accessed
  assign in_range = {1'b0, bist_addr} < 11'(DEPTH);

  // ---------------------------------------------------------------------------
  // Command register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_block   <= 1'b0;
      macro_bist_en <= 1'b0;
      macro_write   <= 1'b0;
      macro_read    <= 1'b0;
    end else begin
      macro_block   <= bist_mode;
      macro_bist_en <= bist_en;
      macro_write   <= bist_valid && bist_write && in_range;
      macro_read    <= bist_valid && bist_read && in_range;
    end
  end

  always_ff @(posedge clk) begin
    macro_addr <= bist_addr[ADDR_WIDTH-1:0];
    macro_data <= bist_data;
  end

  // ---------------------------------------------------------------------------
  // Comparator
  // ---------------------------------------------------------------------------
  // The macro samples the read one edge after this register and the wrapper
  // captures the word one edge later, so the expected value waits two
  // edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check       <= '0;
      expect_data <= '0;
      fail        <= 1'b0;
    end else begin
      check       <= {check[0], macro_read};
      expect_data <= {expect_data[0], macro_data};
      if (bist_clear) begin
        fail <= 1'b0;
      end else if (check[1] && read_data != {DATA_WIDTH{expect_data[1]}}) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
