// ----------------------------------------------------------------------------
// roc_prefix_count.sv  Running count of set flags, saturating
// ----------------------------------------------------------------------------
module roc_prefix_count #(
  parameter int WIDTH      = 64,
  parameter int COUNT_BITS = 7
) (
  input  logic [WIDTH-1:0]            flags,
  output logic [WIDTH*COUNT_BITS-1:0] counts
);

  // Count of set flags at or below each position, by Sklansky's structure
  localparam int LEVELS = $clog2(WIDTH);
  localparam logic [COUNT_BITS-1:0] FULL = '1;

  logic [COUNT_BITS-1:0] count [WIDTH];

  always_comb begin
    for (int position = 0; position < WIDTH; position++) begin
      count[position] = COUNT_BITS'(flags[position]);
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int position = 0; position < WIDTH; position++) begin
        if (((position >> level) & 1) == 1) begin
          logic [COUNT_BITS:0] sum;
          sum = {1'b0, count[position]} + {1'b0, count[((position >> (level + 1)) << (level + 1)) + (1 << level) - 1]};
          count[position] = sum[COUNT_BITS] ? FULL : sum[COUNT_BITS-1:0];
        end
      end
    end
    for (int position = 0; position < WIDTH; position++) begin
      counts[position*COUNT_BITS +: COUNT_BITS] = count[position];
    end
  end

endmodule
