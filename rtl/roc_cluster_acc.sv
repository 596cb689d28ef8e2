// ----------------------------------------------------------------------------
// roc_cluster_acc.sv  Open-cluster accumulators
// ----------------------------------------------------------------------------
module roc_cluster_acc #(
  parameter int ACC_COUNT = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  // labelled hits
  input  logic        acc_hit_valid,
  input  logic [4:0]  acc_hit_index,
  input  logic [6:0]  acc_hit_row,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]  acc_hit_column,
  /* verilator lint_on UNUSEDSIGNAL */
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
  logic        product_parity;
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
    product_parity  <= acc_hit_column[0];
    product_time    <= acc_hit_time;
    product_op_kind <= acc_op_kind;
    product_source  <= acc_op_source;
    product_target  <= acc_op_target;
    product_info    <= acc_op_info;
  end

  // ---------------------------------------------------------------------------
  // Accumulator registers
  // ---------------------------------------------------------------------------

  logic [24:0] sum_charge [ACC_COUNT];
  logic [31:0] sum_row    [ACC_COUNT];
  logic [31:0] sum_column [ACC_COUNT];
  logic        last_parity[ACC_COUNT];
  logic [3:0]  hit_count  [ACC_COUNT];
  logic [15:0] max_charge [ACC_COUNT];
  logic [9:0]  max_time   [ACC_COUNT];
  logic [ACC_COUNT-1:0] live;

  logic fold_now;
  logic close_now;
  logic update_now;
  logic clear_now;
  logic [4:0] update_index;

  assign fold_now     = product_op && (product_op_kind == OP_FOLD);
  assign close_now    = product_op && (product_op_kind == OP_CLOSE);
  assign update_now   = product_hit || fold_now;
  assign clear_now    = fold_now || close_now;
  assign update_index = fold_now ? product_target : product_index;

  // Read ports: the updated accumulator and the folded or closed one. A
  // closed accumulator only loses its live bit; it reads as empty after that.
  // The last column of a closed cluster comes with the close.
  logic        base_live;
  logic [24:0] base_charge;
  logic [31:0] base_row;
  logic [31:0] base_column;
  logic        base_parity;
  logic [3:0]  base_count;
  logic [15:0] base_max;
  logic [9:0]  base_time;

  logic [24:0] source_charge;
  logic [31:0] source_row;
  logic [31:0] source_column;
  logic [3:0]  source_count;
  logic [15:0] source_max;
  logic [9:0]  source_time;

  always_comb begin
    base_live     = 1'b0;
    base_charge   = '0;
    base_row      = '0;
    base_column   = '0;
    base_parity   = 1'b0;
    base_count    = '0;
    base_max      = '0;
    base_time     = '0;
    source_charge = '0;
    source_row    = '0;
    source_column = '0;
    source_count  = '0;
    source_max    = '0;
    source_time   = '0;
    for (int index = 0; index < ACC_COUNT; index++) begin
      if (update_index == 5'(index)) begin
        base_live   = live[index];
        base_charge = sum_charge[index];
        base_row    = sum_row[index];
        base_column = sum_column[index];
        base_parity = last_parity[index];
        base_count  = hit_count[index];
        base_max    = max_charge[index];
        base_time   = max_time[index];
      end
      if (product_source == 5'(index)) begin
        source_charge = sum_charge[index];
        source_row    = sum_row[index];
        source_column = sum_column[index];
        source_count  = hit_count[index];
        source_max    = max_charge[index];
        source_time   = max_time[index];
      end
    end
  end

  // The column sum holds the sum of charge x (last column - column). A
  // cluster's hits come in its last column or the next one, and both sides
  // of a fold share the last column, so a hit in the next column adds the
  // charge so far and the low bit of the last column suffices.
  logic advance;

  assign advance = base_live && (product_parity != base_parity);

  // Addend: one hit, or a whole cluster in a fold
  logic [24:0] add_charge;
  logic [31:0] add_row;
  logic [31:0] add_column;
  logic [3:0]  add_count;
  logic [15:0] add_max;
  logic [9:0]  add_time;

  assign add_charge = fold_now ? source_charge : {9'd0, product_charge};
  assign add_row    = fold_now ? source_row    : {9'd0, product_row};
  assign add_column = fold_now ? source_column : (advance ? {7'd0, base_charge} : 32'd0);
  assign add_count  = fold_now ? source_count  : 4'd1;
  assign add_max    = fold_now ? source_max    : product_charge;
  assign add_time   = fold_now ? source_time   : product_time;

  // An equal charge never replaces the kept largest hit; in a fold the kept
  // one belongs to the lower index, which is always the target.
  logic [4:0]  count_sum;
  logic        take_max;
  logic [24:0] new_charge;
  logic [31:0] new_row;
  logic [31:0] new_column;
  logic [3:0]  new_count;
  logic [15:0] new_max;
  logic [9:0]  new_time;

  logic [24:0] kept_charge;
  logic [31:0] kept_row;
  logic [31:0] kept_column;
  logic [3:0]  kept_count;

  assign kept_charge = base_live ? base_charge : '0;
  assign kept_row    = base_live ? base_row    : '0;
  assign kept_column = base_live ? base_column : '0;
  assign kept_count  = base_live ? base_count  : '0;

  assign count_sum  = {1'b0, kept_count} + {1'b0, add_count};
  assign take_max   = !base_live || (add_max > base_max);
  assign new_charge = kept_charge + add_charge;
  assign new_row    = kept_row + add_row;
  assign new_column = kept_column + add_column;
  assign new_count  = count_sum[4] ? 4'd15 : count_sum[3:0];
  assign new_max    = take_max ? add_max : base_max;
  assign new_time   = take_max ? add_time : base_time;

  // A hit never meets a fold, and never an accumulator that closes in the
  // same cycle, so the update and the clear name different accumulators.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      for (int index = 0; index < ACC_COUNT; index++) begin
        if (update_now && update_index == 5'(index)) begin
          live[index] <= 1'b1;
        end else if (clear_now && product_source == 5'(index)) begin
          live[index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < ACC_COUNT; index++) begin
      if (update_now && update_index == 5'(index)) begin
        sum_charge[index]  <= new_charge;
        sum_row[index]     <= new_row;
        sum_column[index]  <= new_column;
        last_parity[index] <= fold_now ? base_parity : product_parity;
        hit_count[index]   <= new_count;
        max_charge[index]  <= new_max;
        max_time[index]    <= new_time;
      end
    end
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
