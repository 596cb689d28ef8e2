// ----------------------------------------------------------------------------
// roc_segment_or.sv  Segmented OR scan of label sets across rows
// ----------------------------------------------------------------------------
module roc_segment_or #(
  parameter int ROWS  = 64,
  parameter int WIDTH = 16
) (
  input  logic [ROWS*WIDTH-1:0] value_in,
  input  logic [ROWS-1:0]       join_in,
  output logic [ROWS*WIDTH-1:0] value_out
);

  // Each row carries the OR of its segment up to itself. A row continues
  // the segment of the row before it where join_in is set. Sklansky's
  // structure: at each level the upper half of a block takes the last row
  // of its lower half.
  localparam int LEVELS = $clog2(ROWS);

  logic [WIDTH-1:0] row_value [ROWS];
  logic             row_join  [ROWS];

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      row_value[row] = value_in[row*WIDTH +: WIDTH];
      row_join[row]  = join_in[row];
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int row = 0; row < ROWS; row++) begin
        if (((row >> level) & 1) == 1) begin
          if (row_join[row]) begin
            row_value[row] = row_value[row] | row_value[((row >> (level + 1)) << (level + 1)) + (1 << level) - 1];
          end
          row_join[row] = row_join[row] & row_join[((row >> (level + 1)) << (level + 1)) + (1 << level) - 1];
        end
      end
    end
    for (int row = 0; row < ROWS; row++) begin
      value_out[row*WIDTH +: WIDTH] = row_value[row];
    end
  end

endmodule
