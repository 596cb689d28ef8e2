// ----------------------------------------------------------------------------
// roc_centroid_divider.sv  Pipelined weighted position division
// ----------------------------------------------------------------------------
module roc_centroid_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [24:0] in_charge,
  input  logic [31:0] in_sum,
  output logic        out_valid,
  output logic [9:0]  out_quotient,
  output logic        out_inexact
);

  // floor(8 x sum / charge) by restoring division, two quotient bits per
  // stage. The quotient of a weighted position is below 1024, so the
  // remainder starts as sum / 128 and ten dividend bits are shifted in.
  localparam int STAGES = 5;

  // Packed, so that synthesis and the RTL check name each bit alike
  logic [STAGES:0]       stage_valid;
  logic [STAGES:0][24:0] stage_divisor;
  logic [STAGES:0][25:0] stage_rest;
  logic [STAGES:0][9:0]  stage_bits;
  logic [25:0] final_rest;
  logic        final_inexact;

  always_comb begin
    stage_valid[0]   = in_valid;
    stage_divisor[0] = in_charge;
    stage_rest[0]    = {1'b0, in_sum[31:7]};
    stage_bits[0]    = {in_sum[6:0], 3'b000};
  end

  // Two restoring steps on one remainder
  function automatic logic [27:0] divide_two(input logic [25:0] rest,
                                             input logic [9:0]  bits,
                                             input logic [24:0] divisor);
    logic [26:0] trial;
    logic [25:0] value;
    logic [1:0]  quotient;
    value = rest;
    for (int step = 0; step < 2; step++) begin
      trial = {value, bits[9 - step]} - {2'b00, divisor};
      if (!trial[26]) begin
        value              = trial[25:0];
        quotient[1 - step] = 1'b1;
      end else begin
        value              = {value[24:0], bits[9 - step]};
        quotient[1 - step] = 1'b0;
      end
    end
    return {value, quotient};
  endfunction

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [27:0] step_result;

    assign step_result = divide_two(stage_rest[stage], stage_bits[stage], stage_divisor[stage]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[stage+1] <= 1'b0;
      end else begin
        stage_valid[stage+1] <= stage_valid[stage];
      end
    end

    if (stage == STAGES - 1) begin : g_last
      assign final_rest = step_result[27:2];
    end

    always_ff @(posedge clk) begin
      stage_divisor[stage+1] <= stage_divisor[stage];
      stage_rest[stage+1]    <= step_result[27:2];
      stage_bits[stage+1]    <= {stage_bits[stage][7:0], step_result[1:0]};
    end
  end

  // Only whether the last remainder is zero leaves the divider
  always_ff @(posedge clk) begin
    final_inexact <= (final_rest != '0);
  end

  assign out_valid    = stage_valid[STAGES];
  assign out_quotient = stage_bits[STAGES];
  assign out_inexact  = final_inexact;

endmodule
