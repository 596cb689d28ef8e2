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
  // handled in blocks of four, with a log-depth scan across the blocks.
  localparam int BLOCK  = 4;
  localparam int BLOCKS = ROWS / BLOCK;
  localparam int LEVELS = $clog2(BLOCKS);

  logic [WIDTH-1:0] row_value  [ROWS];
  logic             row_valid  [ROWS];
  logic             row_join   [ROWS];

  logic [WIDTH-1:0] level_value [LEVELS+1][BLOCKS];
  logic             level_valid [LEVELS+1][BLOCKS];
  logic             level_join  [LEVELS+1][BLOCKS];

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

  // Scan of block totals
  always_comb begin
    for (int block = 0; block < BLOCKS; block++) begin
      level_value[0][block] = row_value[block*BLOCK + BLOCK - 1];
      level_valid[0][block] = row_valid[block*BLOCK + BLOCK - 1];
      level_join[0][block]  = row_join[block*BLOCK + BLOCK - 1];
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int block = 0; block < BLOCKS; block++) begin
        if (block >= (1 << level)) begin
          level_value[level+1][block] = level_valid[level][block] ? level_value[level][block]
                                                                  : level_value[level][block - (1 << level)];
          level_valid[level+1][block] = level_valid[level][block]
                                      | (level_join[level][block] & level_valid[level][block - (1 << level)]);
          level_join[level+1][block]  = level_join[level][block] & level_join[level][block - (1 << level)];
        end else begin
          level_value[level+1][block] = level_value[level][block];
          level_valid[level+1][block] = level_valid[level][block];
          level_join[level+1][block]  = level_join[level][block];
        end
      end
    end
  end

  // Carry from the blocks below into every row
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      if (row < BLOCK) begin
        value_out[row*WIDTH +: WIDTH] = row_value[row];
        valid_out[row]                = row_valid[row];
      end else begin
        value_out[row*WIDTH +: WIDTH] = row_valid[row] ? row_value[row]
                                                       : level_value[LEVELS][row/BLOCK - 1];
        valid_out[row] = row_valid[row] | (row_join[row] & level_valid[LEVELS][row/BLOCK - 1]);
      end
    end
  end

endmodule
