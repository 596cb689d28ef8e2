// ----------------------------------------------------------------------------
// roc_cluster_acc.sv  Open-cluster accumulators
// ----------------------------------------------------------------------------
module roc_cluster_acc #(
  parameter int ACC_COUNT = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_test_enable,
  // labelled hits
  input  logic        acc_hit_valid,
  input  logic [4:0]  acc_hit_index,
  input  logic [6:0]  acc_hit_row,
  input  logic [6:0]  acc_hit_column,
  input  logic [15:0] acc_hit_charge,
  input  logic [9:0]  acc_hit_time,
  // folds, closes and frame markers
  input  logic        acc_op_valid,
  input  logic [1:0]  acc_op_kind,
  input  logic [4:0]  acc_op_source,
  input  logic [4:0]  acc_op_target,
  input  logic [27:0] acc_op_info,
  // records to the packer
  output logic        rec_valid,
  output logic [1:0]  rec_kind,
  output logic [24:0] rec_charge,
  output logic [31:0] rec_row_sum,
  output logic [31:0] rec_column_sum,
  output logic [3:0]  rec_size,
  output logic [6:0]  rec_last_column,
  output logic [9:0]  rec_time,
  output logic [27:0] rec_info
);

  localparam logic [1:0] OP_FOLD  = 2'd0;
  localparam logic [1:0] OP_CLOSE = 2'd1;
  localparam logic [1:0] OP_START = 2'd2;
  localparam logic [1:0] OP_END   = 2'd3;

  localparam logic [1:0] REC_CLUSTER = 2'd0;
  localparam logic [1:0] REC_HEADER  = 2'd1;
  localparam logic [1:0] REC_TRAILER = 2'd2;

  // ---------------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------------

  logic        product_hit;
  logic [4:0]  product_index;
  logic [15:0] product_charge;
  logic [22:0] product_row;
  logic [6:0]  product_column;
  logic [9:0]  product_time;
  logic        product_op;
  logic [1:0]  product_op_kind;
  logic [4:0]  product_source;
  logic [4:0]  product_target;
  logic [27:0] product_info;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_hit <= 1'b0;
      product_op  <= 1'b0;
    end else begin
      product_hit <= acc_hit_valid;
      product_op  <= acc_op_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_index   <= acc_hit_index;
    product_charge  <= acc_hit_charge;
    product_row     <= acc_hit_charge * acc_hit_row;
    product_column  <= acc_hit_column;
    product_time    <= acc_hit_time;
    product_op_kind <= acc_op_kind;
    product_source  <= acc_op_source;
    product_target  <= acc_op_target;
    product_info    <= acc_op_info;
  end

  // ---------------------------------------------------------------------------
  // Accumulator registers
  // ---------------------------------------------------------------------------

  logic [24:0] sum_charge  [ACC_COUNT];
  logic [31:0] sum_row     [ACC_COUNT];
  logic [31:0] sum_column  [ACC_COUNT];
  logic [6:0]  last_column [ACC_COUNT];
  logic [3:0]  hit_count   [ACC_COUNT];
  logic [15:0] max_charge  [ACC_COUNT];
  logic [9:0]  max_time    [ACC_COUNT];
  logic [6:0]  max_column  [ACC_COUNT];
  logic [ACC_COUNT-1:0] live;

  logic fold_now;
  logic close_now;

  assign fold_now  = product_op && (product_op_kind == OP_FOLD);
  assign close_now = product_op && (product_op_kind == OP_CLOSE);

  // Read ports: the fold target, the folded or closed accumulator, and the
  // accumulator of the hit
  logic [24:0] target_charge;
  logic [31:0] target_row;
  logic [31:0] target_column;
  logic [6:0]  target_last;
  logic [3:0]  target_count;
  logic [15:0] target_max;
  logic [9:0]  target_time;
  logic [6:0]  target_max_column;

  logic [24:0] source_charge;
  logic [31:0] source_row;
  logic [31:0] source_column;
  logic [6:0]  source_last;
  logic [3:0]  source_count;
  logic [15:0] source_max;
  logic [9:0]  source_time;
  logic [6:0]  source_max_column;

  logic        hit_live;
  logic [24:0] hit_charge;
  logic [31:0] hit_row;
  logic [31:0] hit_column;
  logic [6:0]  hit_last;
  logic [3:0]  hit_count_read;
  logic [15:0] hit_max;
  logic [9:0]  hit_time;
  logic [6:0]  hit_max_column;

  always_comb begin
    target_charge     = '0;
    target_row        = '0;
    target_column     = '0;
    target_last       = '0;
    target_count      = '0;
    target_max        = '0;
    target_time       = '0;
    target_max_column = '0;
    source_charge     = '0;
    source_row        = '0;
    source_column     = '0;
    source_last       = '0;
    source_count      = '0;
    source_max        = '0;
    source_time       = '0;
    source_max_column = '0;
    hit_live          = 1'b0;
    hit_charge        = '0;
    hit_row           = '0;
    hit_column        = '0;
    hit_last          = '0;
    hit_count_read    = '0;
    hit_max           = '0;
    hit_time          = '0;
    hit_max_column    = '0;
    for (int index = 0; index < ACC_COUNT; index++) begin
      if (product_target == 5'(index)) begin
        target_charge     = sum_charge[index];
        target_row        = sum_row[index];
        target_column     = sum_column[index];
        target_last       = last_column[index];
        target_count      = hit_count[index];
        target_max        = max_charge[index];
        target_time       = max_time[index];
        target_max_column = max_column[index];
      end
      if (product_source == 5'(index)) begin
        source_charge     = sum_charge[index];
        source_row        = sum_row[index];
        source_column     = sum_column[index];
        source_last       = last_column[index];
        source_count      = hit_count[index];
        source_max        = max_charge[index];
        source_time       = max_time[index];
        source_max_column = max_column[index];
      end
      if (product_index == 5'(index)) begin
        hit_live          = live[index];
        hit_charge        = sum_charge[index];
        hit_row           = sum_row[index];
        hit_column        = sum_column[index];
        hit_last          = last_column[index];
        hit_count_read    = hit_count[index];
        hit_max           = max_charge[index];
        hit_time          = max_time[index];
        hit_max_column    = max_column[index];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fold
  // ---------------------------------------------------------------------------

  // The column sum holds the sum of charge x (last column - column). The
  // fold can reach the target after hits of later columns, since folds wait
  // behind closes on the operation port while the target's hits go on. The
  // source's sum is then moved to the target's last column, and the source's
  // largest hit wins a tie against one that the target took in a column
  // after the source's last.
  logic [6:0]  fold_distance;
  logic [31:0] fold_shift;
  logic [4:0]  fold_count_sum;
  logic        fold_take_max;

  logic [24:0] fold_charge;
  logic [31:0] fold_row;
  logic [31:0] fold_column;
  logic [3:0]  fold_count;
  logic [15:0] fold_max;
  logic [9:0]  fold_time;
  logic [6:0]  fold_max_column;

  assign fold_distance   = target_last - source_last;
  assign fold_shift      = 32'(source_charge) * 32'(fold_distance);
  assign fold_count_sum  = {1'b0, target_count} + {1'b0, source_count};
  assign fold_take_max   = (source_max > target_max)
                        || ((source_max == target_max) && (target_max_column > source_last));

  assign fold_charge     = target_charge + source_charge;
  assign fold_row        = target_row + source_row;
  assign fold_column     = target_column + source_column + fold_shift;
  assign fold_count      = fold_count_sum[4] ? 4'd15 : fold_count_sum[3:0];
  assign fold_max        = fold_take_max ? source_max : target_max;
  assign fold_time       = fold_take_max ? source_time : target_time;
  assign fold_max_column = fold_take_max ? source_max_column : target_max_column;

  // ---------------------------------------------------------------------------
  // Hit
  // ---------------------------------------------------------------------------

  // A hit into the fold target of the same cycle counts after the fold
  logic        hit_on_target;
  logic        base_live;
  logic [24:0] base_charge;
  logic [31:0] base_row;
  logic [31:0] base_column;
  logic [6:0]  base_last;
  logic [3:0]  base_count;
  logic [15:0] base_max;
  logic [9:0]  base_time;
  logic [6:0]  base_max_column;

  assign hit_on_target   = fold_now && (product_index == product_target);
  assign base_live       = hit_on_target ? 1'b1            : hit_live;
  assign base_charge     = hit_on_target ? fold_charge     : hit_charge;
  assign base_row        = hit_on_target ? fold_row        : hit_row;
  assign base_column     = hit_on_target ? fold_column     : hit_column;
  assign base_last       = hit_on_target ? target_last     : hit_last;
  assign base_count      = hit_on_target ? fold_count      : hit_count_read;
  assign base_max        = hit_on_target ? fold_max        : hit_max;
  assign base_time       = hit_on_target ? fold_time       : hit_time;
  assign base_max_column = hit_on_target ? fold_max_column : hit_max_column;

  // A cluster's hits come in its last column or the next one, so a hit in
  // the next column adds the charge so far to the column sum
  logic        advance;
  logic [4:0]  count_sum;
  logic        take_max;
  logic [24:0] new_charge;
  logic [31:0] new_row;
  logic [31:0] new_column;
  logic [3:0]  new_count;
  logic [15:0] new_max;
  logic [9:0]  new_time;
  logic [6:0]  new_max_column;

  assign advance        = base_live && (product_column != base_last);
  assign count_sum      = {1'b0, base_live ? base_count : 4'd0} + 5'd1;
  assign take_max       = !base_live || (product_charge > base_max);
  assign new_charge     = (base_live ? base_charge : 25'd0) + {9'd0, product_charge};
  assign new_row        = (base_live ? base_row : 32'd0) + {9'd0, product_row};
  assign new_column     = (base_live ? base_column : 32'd0) + (advance ? {7'd0, base_charge} : 32'd0);
  assign new_count      = count_sum[4] ? 4'd15 : count_sum[3:0];
  assign new_max        = take_max ? product_charge : base_max;
  assign new_time       = take_max ? product_time : base_time;
  assign new_max_column = take_max ? product_column : base_max_column;

  // ---------------------------------------------------------------------------
  // Register update
  // ---------------------------------------------------------------------------

  // A hit never names the folded or the closed accumulator of its cycle,
  // because the column stage holds such a hit until the operation has issued
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      for (int index = 0; index < ACC_COUNT; index++) begin
        if (product_hit && product_index == 5'(index)) begin
          live[index] <= 1'b1;
        end else if ((fold_now || close_now) && product_source == 5'(index)) begin
          live[index] <= 1'b0;
        end
      end
    end
  end

  // Each accumulator has a clock gate of its own, open in the cycles in
  // which a hit or a fold writes it. The hit takes priority, as it carries
  // the fold of its own cycle. The fields are registers of the generate
  // block, since arrays written on twelve clocks would be read as memories.
  logic [ACC_COUNT-1:0] acc_hit;
  logic [ACC_COUNT-1:0] acc_fold;
  logic [ACC_COUNT-1:0] acc_clk;

  for (genvar index = 0; index < ACC_COUNT; index++) begin : g_accumulator
    assign acc_hit[index]  = product_hit && (product_index == 5'(index));
    assign acc_fold[index] = fold_now && (product_target == 5'(index));

    roc_clock_gate u_gate (
      .clk         (clk),
      .enable      (acc_hit[index] || acc_fold[index]),
      .test_enable (gate_test_enable),
      .gated_clk   (acc_clk[index])
    );

    logic [24:0] stored_charge;
    logic [31:0] stored_row;
    logic [31:0] stored_column;
    logic [6:0]  stored_last;
    logic [3:0]  stored_count;
    logic [15:0] stored_max;
    logic [9:0]  stored_time;
    logic [6:0]  stored_max_column;

    always_ff @(posedge acc_clk[index]) begin
      if (acc_hit[index]) begin
        stored_charge     <= new_charge;
        stored_row        <= new_row;
        stored_column     <= new_column;
        stored_last       <= product_column;
        stored_count      <= new_count;
        stored_max        <= new_max;
        stored_time       <= new_time;
        stored_max_column <= new_max_column;
      end else begin
        stored_charge     <= fold_charge;
        stored_row        <= fold_row;
        stored_column     <= fold_column;
        stored_count      <= fold_count;
        stored_max        <= fold_max;
        stored_time       <= fold_time;
        stored_max_column <= fold_max_column;
      end
    end

    assign sum_charge[index]  = stored_charge;
    assign sum_row[index]     = stored_row;
    assign sum_column[index]  = stored_column;
    assign last_column[index] = stored_last;
    assign hit_count[index]   = stored_count;
    assign max_charge[index]  = stored_max;
    assign max_time[index]    = stored_time;
    assign max_column[index]  = stored_max_column;
  end

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_kind  <= REC_CLUSTER;
    end else begin
      rec_valid <= close_now || (product_op && (product_op_kind == OP_START || product_op_kind == OP_END));
      rec_kind  <= (product_op_kind == OP_START) ? REC_HEADER
                 : (product_op_kind == OP_END)   ? REC_TRAILER
                                                 : REC_CLUSTER;
    end
  end

  always_ff @(posedge clk) begin
    rec_charge      <= source_charge;
    rec_row_sum     <= source_row;
    rec_column_sum  <= source_column;
    rec_size        <= source_count;
    rec_last_column <= product_info[6:0];
    rec_time        <= source_time;
    rec_info        <= product_info;
  end

endmodule
