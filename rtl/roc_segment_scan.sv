// ----------------------------------------------------------------------------
// roc_segment_scan.sv  Segmented last-label scan across column rows
// ----------------------------------------------------------------------------
module roc_segment_scan #(
  parameter int ROWS  = 128,
  parameter int WIDTH = 5
) (
  input  logic [ROWS*WIDTH-1:0] value_in,
  input  logic [ROWS-1:0]       valid_in,
  input  logic [ROWS-1:0]       join_in,
  output logic [ROWS*WIDTH-1:0] value_out,
  output logic [ROWS-1:0]       valid_out
);

  // Each row carries the last valid value of its segment seen so far. A row
  // continues the segment of the row before it where join_in is set. Rows are
  // handled in blocks of eight, with a Brent-Kung scan across the blocks.
  localparam int BLOCK  = 8;
  localparam int BLOCKS = ROWS / BLOCK;
  localparam int LEVELS = $clog2(BLOCKS);

  logic [WIDTH-1:0] row_value   [ROWS];
  logic             row_valid   [ROWS];
  logic             row_join    [ROWS];

  logic [WIDTH-1:0] block_value [BLOCKS];
  logic             block_valid [BLOCKS];
  logic             block_join  [BLOCKS];

  // Prefix inside each block
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      if (row % BLOCK == 0) begin
        row_value[row] = value_in[row*WIDTH +: WIDTH];
        row_valid[row] = valid_in[row];
        row_join[row]  = join_in[row];
      end else begin
        row_value[row] = valid_in[row] ? value_in[row*WIDTH +: WIDTH] : row_value[row-1];
        row_valid[row] = valid_in[row] | (join_in[row] & row_valid[row-1]);
        row_join[row]  = join_in[row] & row_join[row-1];
      end
    end
  end

  // Scan of block totals: up the tree, then back down
  always_comb begin
    for (int block = 0; block < BLOCKS; block++) begin
      block_value[block] = row_value[block*BLOCK + BLOCK - 1];
      block_valid[block] = row_valid[block*BLOCK + BLOCK - 1];
      block_join[block]  = row_join[block*BLOCK + BLOCK - 1];
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int block = (2 << level) - 1; block < BLOCKS; block += (2 << level)) begin
        block_value[block] = block_valid[block] ? block_value[block] : block_value[block - (1 << level)];
        block_valid[block] = block_valid[block] | (block_join[block] & block_valid[block - (1 << level)]);
        block_join[block]  = block_join[block] & block_join[block - (1 << level)];
      end
    end
    for (int level = LEVELS - 2; level >= 0; level--) begin
      for (int block = (3 << level) - 1; block < BLOCKS; block += (2 << level)) begin
        block_value[block] = block_valid[block] ? block_value[block] : block_value[block - (1 << level)];
        block_valid[block] = block_valid[block] | (block_join[block] & block_valid[block - (1 << level)]);
        block_join[block]  = block_join[block] & block_join[block - (1 << level)];
      end
    end
  end

  // Carry from the blocks below into every row
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      if (row < BLOCK) begin
        value_out[row*WIDTH +: WIDTH] = row_value[row];
        valid_out[row]                = row_valid[row];
      end else if (row % BLOCK == BLOCK - 1) begin
        value_out[row*WIDTH +: WIDTH] = block_value[row/BLOCK];
        valid_out[row]                = block_valid[row/BLOCK];
      end else begin
        value_out[row*WIDTH +: WIDTH] = row_valid[row] ? row_value[row] : block_value[row/BLOCK - 1];
        valid_out[row] = row_valid[row] | (row_join[row] & block_valid[row/BLOCK - 1]);
      end
    end
  end

endmodule
