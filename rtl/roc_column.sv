// ----------------------------------------------------------------------------
// roc_column.sv  Hit queue and column labelling step
// ----------------------------------------------------------------------------
module roc_column #(
  parameter int ACC_COUNT    = 16,
  parameter int RECORD_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_test_enable,
  // calibrated items
  input  logic        cal_item_valid,
  input  logic [1:0]  cal_item_kind,
  input  logic [1:0]  cal_item_lane,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cal_item_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] cal_item_charge,
  output logic [7:0]  queue_space,
  // output side
  input  logic [9:0]  fifo_space,
  input  logic        frame_done,
  input  logic        record_free,
  output logic        drop_order,
  output logic        drop_cluster,
  // accumulator stream
  output logic        acc_hit_valid,
  output logic [4:0]  acc_hit_index,
  output logic [6:0]  acc_hit_row,
  output logic [6:0]  acc_hit_column,
  output logic [15:0] acc_hit_charge,
  output logic [9:0]  acc_hit_time,
  output logic        acc_op_valid,
  output logic [1:0]  acc_op_kind,
  output logic [4:0]  acc_op_source,
  output logic [4:0]  acc_op_target,
  output logic [27:0] acc_op_info
);

  localparam int ROWS        = 128;
  localparam int QUEUE_DEPTH = 144;
  localparam int SLOTS       = 4;
  localparam int PAIRS       = ROWS / 2;

  // Row codes in the label registers
  localparam logic [4:0] CODE_DROPPED  = 5'd29;

  localparam logic [1:0] KIND_HIT   = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;

  localparam logic [1:0] OP_FOLD  = 2'd0;
  localparam logic [1:0] OP_CLOSE = 2'd1;
  localparam logic [1:0] OP_START = 2'd2;
  localparam logic [1:0] OP_END   = 2'd3;

  // Words that items already taken from the queue can still write: a record
  // for every accumulator and every record credit, eight skip records and a
  // header, trailer, padding and CRC word for each of two frames in flight,
  // plus four words written but not yet counted in fifo_space.
  localparam int RESERVE = (3 * (ACC_COUNT + RECORD_DEPTH + 16) + 1) / 2 + 8 + 4;

  // Lowest set bit of an accumulator mask
  function automatic logic [4:0] lowest_index(input logic [ACC_COUNT-1:0] mask);
    logic [4:0] index;
    index = 5'd0;
    for (int bit_index = ACC_COUNT - 1; bit_index >= 0; bit_index--) begin
      if (mask[bit_index]) begin
        index = 5'(bit_index);
      end
    end
    return index;
  endfunction

  // One-hot accumulator mask of an index
  function automatic logic [ACC_COUNT-1:0] acc_bit(input logic [4:0] index);
    logic [ACC_COUNT-1:0] mask;
    mask = '0;
    for (int bit_index = 0; bit_index < ACC_COUNT; bit_index++) begin
      if (index == 5'(bit_index)) begin
        mask[bit_index] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic logic [7:0] queue_next(input logic [7:0] pointer);
    return (pointer == 8'(QUEUE_DEPTH - 1)) ? 8'd0 : pointer + 8'd1;
  endfunction

  // Pointers stay below the depth; the bound only keeps reads inside the array
  function automatic logic [7:0] queue_index(input logic [7:0] pointer);
    return (pointer < 8'(QUEUE_DEPTH)) ? pointer : 8'd0;
  endfunction

  // ===========================================================================
  // Hit queue
  // ===========================================================================

  // Queue word: tag, row, charge and time. The tag tells a column's first
  // hit, and whether its column follows the last one. A frame marker has
  // its kind in the row field and its lane and fields in the low 28 bits.
  // The column is not stored: the builder counts it or takes it from the
  // column store, and the take stage reads it from the label register.
  localparam logic [1:0] TAG_HIT    = 2'd0;
  localparam logic [1:0] TAG_NEXT   = 2'd1;
  localparam logic [1:0] TAG_GAP    = 2'd2;
  localparam logic [1:0] TAG_MARKER = 2'd3;
  localparam logic       MARK_START = 1'b1;
  localparam logic       MARK_END   = 1'b0;

  logic [8:0]  queue_head [QUEUE_DEPTH];
  logic [25:0] queue_data [QUEUE_DEPTH];
  logic [7:0]  write_pointer;
  logic [7:0]  build_pointer;
  logic [7:0]  take_pointer;
  logic [7:0]  queue_count;
  logic [7:0]  build_count;

  logic        write_enable;
  logic [34:0] write_word;
  logic        build_advance;
  logic        take_advance;

  // Order check on the way in
  logic [6:0] write_column;
  logic       write_has_column;
  logic [7:0] write_column_hits;
  logic       order_flag;
  logic [6:0] item_column;
  logic       order_violation;
  logic       column_full;
  logic       item_dropped;

  assign item_column     = cal_item_data[27:21];
  assign order_violation = cal_item_valid && (cal_item_kind == KIND_HIT)
                        && write_has_column && (item_column < write_column);

  logic       item_first;
  logic       item_gap;
  logic [1:0] item_tag;

  assign item_first = !write_has_column || (item_column != write_column);
  assign item_gap   = !write_has_column || (item_column != write_column + 7'd1);
  assign item_tag   = !item_first ? TAG_HIT : (item_gap ? TAG_GAP : TAG_NEXT);

  // The queue must hold a whole column and the next column's first hit, so
  // a column's hits beyond 128, which only repeated pixels give, are dropped
  assign column_full  = cal_item_valid && (cal_item_kind == KIND_HIT) && !order_violation
                     && !item_first && (write_column_hits == 8'(ROWS));
  assign item_dropped = order_violation || column_full;

  always_comb begin
    write_enable   = 1'b0;
    write_word     = '0;
    if (cal_item_valid) begin
      case (cal_item_kind)
        KIND_HIT: begin
          write_enable   = !item_dropped;
          write_word     = {item_tag, cal_item_data[20:14], cal_item_charge, cal_item_data[9:0]};
        end
        KIND_START: begin
          write_enable   = 1'b1;
          write_word     = {TAG_MARKER, MARK_START, 4'd0, cal_item_lane, cal_item_data[25:0]};
        end
        KIND_END: begin
          write_enable   = 1'b1;
          write_word     = {TAG_MARKER, MARK_END, 4'd0, cal_item_lane, cal_item_data[25:23], 1'b0,
                            order_flag || item_dropped, cal_item_data[20], 20'd0};
        end
        default: begin
          write_enable = 1'b0;
        end
      endcase
    end
  end

  // Each word has a clock gate of its own and takes the clock only in the
  // cycle in which the queue writes it. The words are registers of their
  // generate blocks, since an array written on 144 clocks would be read as
  // one memory with as many write clocks.
  logic [QUEUE_DEPTH-1:0] word_write;
  logic [QUEUE_DEPTH-1:0] word_clk;

  for (genvar word = 0; word < QUEUE_DEPTH; word++) begin : g_queue_word
    assign word_write[word] = write_enable && (write_pointer == 8'(word));

    roc_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_write[word]),
      .test_enable (gate_test_enable),
      .gated_clk   (word_clk[word])
    );

    logic [34:0] entry;

    always_ff @(posedge word_clk[word]) begin
      entry <= write_word;
    end

    assign queue_head[word] = entry[34:26];
    assign queue_data[word] = entry[25:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer     <= 8'd0;
      write_column      <= 7'd0;
      write_has_column  <= 1'b0;
      write_column_hits <= 8'd0;
      order_flag        <= 1'b0;
      drop_order        <= 1'b0;
    end else begin
      drop_order <= item_dropped;
      if (write_enable) begin
        write_pointer <= queue_next(write_pointer);
      end
      if (cal_item_valid && cal_item_kind == KIND_START) begin
        write_has_column <= 1'b0;
        order_flag       <= 1'b0;
      end else if (write_enable && cal_item_kind == KIND_HIT) begin
        write_has_column  <= 1'b1;
        write_column      <= item_column;
        write_column_hits <= item_first ? 8'd1 : write_column_hits + 8'd1;
      end
      if (item_dropped) begin
        order_flag <= 1'b1;
      end
    end
  end

  // Column of each first hit after a gap, for the builder. The reader sees
  // the smaller of the queue's and this store's free entries, and free
  // entries are counted from the accumulators' pointer.
  localparam int COLUMN_DEPTH = 32;

  logic [6:0]  column_store [COLUMN_DEPTH];
  logic [4:0]  column_write;
  logic [4:0]  column_read;
  logic [7:0]  column_count;
  logic        column_push;
  logic        column_pop;

  assign column_push = write_enable && (cal_item_kind == KIND_HIT) && item_first && item_gap;

  always_ff @(posedge clk) begin
    if (column_push) begin
      column_store[column_write] <= item_column;
    end
  end

  logic [7:0] queue_count_next;
  logic [7:0] column_count_next;
  logic [7:0] queue_free;
  logic [7:0] column_free;

  assign queue_count_next  = queue_count + {7'd0, write_enable} - {7'd0, take_advance};
  assign column_count_next = column_count + {7'd0, column_push} - {7'd0, column_pop};
  assign queue_free        = 8'(QUEUE_DEPTH) - queue_count_next;
  assign column_free       = 8'(COLUMN_DEPTH) - column_count_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count  <= 8'd0;
      build_count  <= 8'd0;
      column_count <= 8'd0;
      column_write <= 5'd0;
      column_read  <= 5'd0;
      queue_space  <= 8'(COLUMN_DEPTH);
    end else begin
      queue_count  <= queue_count_next;
      build_count  <= build_count + {7'd0, write_enable} - {7'd0, build_advance};
      column_count <= column_count_next;
      queue_space  <= (column_free < queue_free) ? column_free : queue_free;
      if (column_push) begin
        column_write <= column_write + 5'd1;
      end
      if (column_pop) begin
        column_read <= column_read + 5'd1;
      end
    end
  end

  // ===========================================================================
  // Label registers
  // ===========================================================================

  // Four label slots rotate between the step and the accumulators. The step
  // writes a column's number and codes: dropped or the accumulator index.
  // Two occupied neighbouring rows lie in one run and share a label, so a
  // code is kept for each pair of rows and holds the label of its occupied
  // rows.
  logic [4:0]      slot_label    [SLOTS][PAIRS];
  logic [6:0]      slot_column   [SLOTS];

  // Four occupancy registers rotate between the builder and the plan, each
  // with its column's number and gap flag. A column holds one from its
  // first hit to its plan, and its label slot from its step to its last
  // hit taken, so one-hit columns pass at one per cycle.
  logic [ROWS-1:0] column_occupied [SLOTS];
  logic [6:0]      column_number   [SLOTS];

  logic [2:0] allocate_count;
  logic [2:0] complete_count;
  logic [2:0] step_count;
  logic [2:0] release_count;
  logic [SLOTS-1:0] slot_gap;
  logic             plan_valid;

  // ===========================================================================
  // Occupancy builder
  // ===========================================================================

  // The builder reads the queue through its own pointer, ahead of the
  // accumulators. It waits for an occupancy register, and the step waits
  // for a label slot: a busy column followed by sparse columns can want a
  // fifth slot while the accumulators still label the busy column. Free
  // entries are counted from the accumulators' pointer, so the reader's
  // credit already covers the entries that the builder holds back.
  localparam logic [1:0] EVENT_START  = 2'd1;
  localparam logic [1:0] EVENT_COLUMN = 2'd2;
  localparam logic [1:0] EVENT_END    = 2'd3;

  logic [8:0]  build_entry;
  logic [1:0]  build_tag;
  logic [1:0]  build_kind;
  logic [6:0]  build_column;
  logic [6:0]  build_row;
  logic        build_valid;

  logic        build_in_column;
  logic [6:0]  build_current;
  logic        occupancy_free;
  logic        slot_free;
  logic [2:0]  slots_used;

  logic [1:0]  event_store [8];
  logic [3:0]  event_write;
  logic [3:0]  event_read;
  logic        event_space;
  logic        event_push;
  logic [1:0]  event_push_kind;
  logic        event_ready;
  logic [1:0]  event_kind;

  logic        build_allocate;
  logic        build_set;
  logic        build_gap;
  logic        build_leave;

  assign build_entry  = queue_head[queue_index(build_pointer)];
  assign build_tag    = build_entry[8:7];
  assign build_kind   = (build_tag != TAG_MARKER) ? KIND_HIT
                      : (build_entry[6] == MARK_START) ? KIND_START : KIND_END;
  assign build_column = (build_tag == TAG_GAP) ? column_store[column_read] : build_current + 7'd1;
  assign build_row    = build_entry[6:0];
  assign column_pop   = build_allocate && (build_tag == TAG_GAP);
  assign build_valid  = (build_count != 8'd0);

  // Three columns at most wait for their plan, so that the step can still
  // read the number of the column in the plan
  assign occupancy_free = ((allocate_count - step_count - {2'd0, plan_valid}) != 3'd3);
  assign slots_used     = step_count - release_count;
  assign slot_free      = (slots_used != 3'd4);
  assign event_space = ((event_write - event_read) != 4'd8);

  always_comb begin
    build_advance   = 1'b0;
    build_allocate  = 1'b0;
    build_set       = 1'b0;
    build_gap       = 1'b0;
    build_leave     = 1'b0;
    event_push      = 1'b0;
    event_push_kind = EVENT_COLUMN;
    if (build_valid) begin
      case (build_kind)
        KIND_START: begin
          if (event_space) begin
            event_push      = 1'b1;
            event_push_kind = EVENT_START;
            build_advance   = 1'b1;
          end
        end
        KIND_END: begin
          // The last column is handed over first, the frame end a cycle later
          if (event_space) begin
            event_push = 1'b1;
            if (build_in_column) begin
              event_push_kind = EVENT_COLUMN;
              build_leave     = 1'b1;
            end else begin
              event_push_kind = EVENT_END;
              build_advance   = 1'b1;
            end
          end
        end
        default: begin
          if (build_tag == TAG_HIT) begin
            build_set     = 1'b1;
            build_advance = 1'b1;
          end else if (occupancy_free && (!build_in_column || event_space)) begin
            event_push     = build_in_column;
            build_allocate = 1'b1;
            build_gap      = (build_tag == TAG_GAP);
            build_advance  = 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_pointer   <= 8'd0;
      build_in_column <= 1'b0;
      build_current   <= 7'd0;
      allocate_count  <= 3'd0;
      complete_count  <= 3'd0;
      slot_gap        <= '0;
      event_write     <= 4'd0;
    end else begin
      if (build_advance) begin
        build_pointer <= queue_next(build_pointer);
      end
      if (build_leave || (build_advance && build_kind == KIND_START)) begin
        build_in_column <= 1'b0;
      end
      if (build_allocate) begin
        build_in_column                    <= 1'b1;
        build_current                      <= build_column;
        allocate_count                     <= allocate_count + 3'd1;
        slot_gap[allocate_count[1:0]]      <= build_gap;
      end
      if (event_push) begin
        event_write <= event_write + 4'd1;
      end
      if (event_push && event_push_kind == EVENT_COLUMN) begin
        complete_count <= complete_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_push) begin
      event_store[event_write[2:0]] <= event_push_kind;
    end
  end

  assign event_ready = (event_write != event_read);
  assign event_kind  = event_store[event_read[2:0]];

  // ===========================================================================
  // Column step: plan
  // ===========================================================================

  logic [1:0]       step_slot;
  logic [2:0]       plan_index;
  logic             plan_load;
  logic [1:0]       plan_slot;
  logic             plan_gap_next;
  logic [ROWS-1:0]  plan_occupied_next;
  logic [ROWS-1:0]  plan_previous_next;
  logic [ROWS-1:0]  plan_window_next;
  logic [ROWS-1:0]  plan_touched_next;
  logic [ROWS-1:0]  plan_link_next;
  logic [PAIRS-1:0] plan_attached_next;
  logic [PAIRS-1:0] plan_new_start_next;

  logic             step_column;
  logic             step_marker;
  logic             step_gap;
  logic [ROWS-1:0]  current_occupied;
  logic [ROWS-1:0]  touched;
  logic [ROWS-1:0]  link;
  logic [PAIRS-1:0] zone_touched;
  logic [PAIRS-1:0] new_start;

  assign step_slot = step_count[1:0];

  // Plan: a column's runs, touch window and zones are registered a cycle
  // ahead of its step. They depend on occupancy alone. The previous
  // column's occupancy is still in the plan register then.
  assign plan_index    = plan_valid ? step_count + 3'd1 : step_count;
  assign plan_load     = (!plan_valid || step_column) && (complete_count != plan_index);
  assign plan_slot     = plan_index[1:0];
  assign plan_gap_next = slot_gap[plan_slot];

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      plan_occupied_next[row] = column_occupied[plan_slot][row];
      plan_previous_next[row] = current_occupied[row] && !plan_gap_next;
    end
    for (int row = 0; row < ROWS; row++) begin
      plan_window_next[row]  = plan_occupied_next[row]
                             | ((row > 0) ? plan_occupied_next[(row > 0) ? row - 1 : 0] : 1'b0)
                             | ((row < ROWS - 1) ? plan_occupied_next[(row < ROWS - 1) ? row + 1 : 0] : 1'b0);
      plan_touched_next[row] = plan_previous_next[row] && plan_window_next[row];
    end
    // A window row between two runs one row apart joins them only if occupied
    for (int row = 0; row < ROWS - 1; row++) begin
      plan_link_next[row] = plan_occupied_next[row]
                          | (plan_occupied_next[row+1]
                             & (((row == 0) || !plan_occupied_next[(row > 0) ? row - 1 : 0])
                                | plan_previous_next[row]));
    end
    plan_link_next[ROWS-1] = 1'b0;
  end

  // Runs that touch the previous column at all, one flag per pair of rows.
  // The scans step over pairs as the inheritance scans do.
  logic [PAIRS-1:0] attach_up_in;
  logic [PAIRS-1:0] attach_up_join;
  logic [PAIRS-1:0] attach_down_in;
  logic [PAIRS-1:0] attach_down_join;
  logic [PAIRS-1:0] attach_up;
  logic [PAIRS-1:0] attach_down;
  logic [ROWS-1:0]  attach_row;

  // The attach scans use the flag channel alone
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PAIRS-1:0] attach_up_value;
  logic [PAIRS-1:0] attach_down_value;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      attach_up_in[pair]               = plan_touched_next[2*pair+1]
                                       | (plan_link_next[2*pair] & plan_touched_next[2*pair]);
      attach_up_join[pair]             = (pair > 0) && plan_link_next[2*pair]
                                      && plan_link_next[(pair > 0) ? 2*pair-1 : 0];
      attach_down_in[PAIRS-1-pair]     = plan_touched_next[2*pair]
                                       | (plan_link_next[2*pair] & plan_touched_next[2*pair+1]);
      attach_down_join[PAIRS-1-pair]   = plan_link_next[2*pair] & plan_link_next[2*pair+1];
    end
  end

  roc_segment_scan #(
    .ROWS  (PAIRS),
    .WIDTH (1)
  ) u_attach_up (
    .value_in  ('0),
    .valid_in  (attach_up_in),
    .join_in   (attach_up_join),
    .value_out (attach_up_value),
    .valid_out (attach_up)
  );

  roc_segment_scan #(
    .ROWS  (PAIRS),
    .WIDTH (1)
  ) u_attach_down (
    .value_in  ('0),
    .valid_in  (attach_down_in),
    .join_in   (attach_down_join),
    .value_out (attach_down_value),
    .valid_out (attach_down)
  );

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      attach_row[2*pair]   = attach_down[PAIRS-1-pair]
                           | ((pair > 0) && plan_link_next[(pair > 0) ? 2*pair-1 : 0]
                              && attach_up[(pair > 0) ? pair-1 : 0]);
      attach_row[2*pair+1] = attach_up[pair]
                           | ((pair < PAIRS - 1) && plan_link_next[2*pair+1]
                              && attach_down[(pair < PAIRS - 1) ? PAIRS-2-pair : 0]);
      plan_attached_next[pair] = plan_occupied_next[2*pair] ? attach_row[2*pair] : attach_row[2*pair+1];
    end
  end

  // A run starts in a pair when its lowest row lies there; two runs never
  // start in one pair. A new run touches nothing of the previous column.
  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      plan_new_start_next[pair] = !plan_attached_next[pair]
        && ((plan_occupied_next[2*pair] && ((pair == 0) || !plan_occupied_next[(pair > 0) ? 2*pair-1 : 0]))
            || (plan_occupied_next[2*pair+1] && !plan_occupied_next[2*pair]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_valid       <= 1'b0;
      step_gap         <= 1'b1;
      current_occupied <= '0;
      touched          <= '0;
      link             <= '0;
      zone_touched     <= '0;
      new_start        <= '0;
    end else begin
      if (plan_load) begin
        plan_valid       <= 1'b1;
        step_gap         <= plan_gap_next;
        current_occupied <= plan_occupied_next;
        touched          <= plan_touched_next;
        link             <= plan_link_next;
        zone_touched     <= plan_attached_next;
        new_start        <= plan_new_start_next;
      end else if (step_column) begin
        plan_valid <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Column step: labelling stage
  // ===========================================================================

  // The previous column's codes, one for each pair of rows. Each merge
  // leaves a component map of the labels merged away there. The codes are
  // written through the last two maps, so that they name no cluster merged
  // away before the merge that runs beside the labelling. A flag beside
  // each code tells whether it is real.
  logic [4:0]       window_code   [PAIRS];
  logic [4:0]       window_next   [PAIRS];
  logic [PAIRS-1:0] window_real;
  logic [4:0]       component_map [ACC_COUNT];
  logic [4:0]       previous_map  [ACC_COUNT];
  logic [4:0]       map_next      [ACC_COUNT];
  logic [4:0]       previous_next [ACC_COUNT];
  logic [4:0]       both_maps     [ACC_COUNT];
  logic [ROWS-1:0]  source_real;
  logic [ROWS-1:0]  link_real;
  logic [ROWS-1:0]  run_start;

  function automatic logic [4:0] map_code(input logic [4:0] code, input logic [4:0] map [ACC_COUNT]);
    logic [4:0] mapped;
    mapped = code;
    for (int index = 0; index < ACC_COUNT; index++) begin
      if (code == 5'(index)) begin
        mapped = map[index];
      end
    end
    return mapped;
  endfunction

  // Real sources and links. A link through an empty row of the column
  // holds only where the previous column's code there is real.
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      source_real[row] = touched[row] && window_real[row/2];
      link_real[row]   = link[row] && (current_occupied[row] || window_real[row/2]);
      run_start[row]   = current_occupied[row]
                       && ((row == 0) || !current_occupied[(row > 0) ? row - 1 : 0]);
    end
  end

  // Inheritance scans, forward and backward along each zone of touching rows.
  // Both rows of a pair carry one code, so the scans step over pairs: the
  // forward scan gives the result at each pair's upper row and the backward
  // scan at its lower row. Only real labels travel, so the scans carry the
  // index bits alone.
  localparam int LABEL_BITS = $clog2(ACC_COUNT);
  localparam int SCAN_BITS  = PAIRS * LABEL_BITS;

  logic [SCAN_BITS-1:0] forward_value_in;
  logic [SCAN_BITS-1:0] backward_value_in;
  logic [PAIRS-1:0]     forward_valid_in;
  logic [PAIRS-1:0]     backward_valid_in;
  logic [PAIRS-1:0]     forward_join_in;
  logic [PAIRS-1:0]     backward_join_in;
  logic [SCAN_BITS-1:0] forward_value;
  logic [SCAN_BITS-1:0] backward_value;
  logic [PAIRS-1:0]     forward_valid;
  logic [PAIRS-1:0]     backward_valid;
  logic [PAIRS-1:0]     pair_up_valid;
  logic [PAIRS-1:0]     pair_down_valid;

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_up_valid[pair]   = source_real[2*pair+1] | (link_real[2*pair] & source_real[2*pair]);
      pair_down_valid[pair] = source_real[2*pair] | (link_real[2*pair] & source_real[2*pair+1]);
      forward_value_in[pair*LABEL_BITS +: LABEL_BITS]            = window_code[pair][LABEL_BITS-1:0];
      forward_valid_in[pair]                                     = pair_up_valid[pair];
      forward_join_in[pair]                                      = (pair > 0) && link_real[2*pair]
                                                                && link_real[(pair > 0) ? 2*pair-1 : 0];
      backward_value_in[(PAIRS-1-pair)*LABEL_BITS +: LABEL_BITS] = window_code[pair][LABEL_BITS-1:0];
      backward_valid_in[PAIRS-1-pair]                            = pair_down_valid[pair];
      backward_join_in[PAIRS-1-pair]                             = link_real[2*pair] & link_real[2*pair+1];
    end
  end

  roc_segment_scan #(
    .ROWS  (PAIRS),
    .WIDTH (LABEL_BITS)
  ) u_scan_forward (
    .value_in  (forward_value_in),
    .valid_in  (forward_valid_in),
    .join_in   (forward_join_in),
    .value_out (forward_value),
    .valid_out (forward_valid)
  );

  roc_segment_scan #(
    .ROWS  (PAIRS),
    .WIDTH (LABEL_BITS)
  ) u_scan_backward (
    .value_in  (backward_value_in),
    .valid_in  (backward_valid_in),
    .join_in   (backward_join_in),
    .value_out (backward_value),
    .valid_out (backward_valid)
  );

  // Zone results per row. A row takes its own scan's result, or the other
  // scan's from the neighbouring pair. Where a zone holds two labels the
  // results are not used, so either side may win.
  logic [LABEL_BITS-1:0] up_label   [PAIRS];
  logic [LABEL_BITS-1:0] down_label [PAIRS];
  logic [PAIRS-1:0]      up_real;
  logic [PAIRS-1:0]      down_real;
  logic [4:0]            zone_label [ROWS];
  logic [ROWS-1:0]       zone_real;

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      up_label[pair]   = forward_value[pair*LABEL_BITS +: LABEL_BITS];
      up_real[pair]    = forward_valid[pair];
      down_label[pair] = backward_value[(PAIRS-1-pair)*LABEL_BITS +: LABEL_BITS];
      down_real[pair]  = backward_valid[PAIRS-1-pair];
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (pair == 0) begin
        zone_real[0]  = down_real[0];
        zone_label[0] = 5'(down_label[0]);
      end else begin
        zone_real[2*pair]  = down_real[pair] | (link_real[2*pair-1] & up_real[pair-1]);
        zone_label[2*pair] = 5'(down_real[pair] ? down_label[pair] : up_label[pair-1]);
      end
      if (pair == PAIRS - 1) begin
        zone_real[2*pair+1]  = up_real[pair];
        zone_label[2*pair+1] = 5'(up_label[pair]);
      end else begin
        zone_real[2*pair+1]  = up_real[pair] | (link_real[2*pair+1] & down_real[pair+1]);
        zone_label[2*pair+1] = 5'(up_real[pair] ? up_label[pair] : down_label[pair+1]);
      end
    end
  end

  // Label sets of the zones: each pair's scan result holds the labels of
  // the zone through its upper row seen so far, and the next pair's lower
  // row is added where the zone ends there. Partial sets are subsets of
  // their zone's set, so every pair's set may join its labels.
  logic [ACC_COUNT-1:0]       label_bit     [PAIRS];
  logic [PAIRS*ACC_COUNT-1:0] set_value_in;
  logic [PAIRS-1:0]           set_join_in;
  logic [PAIRS*ACC_COUNT-1:0] set_value;
  logic [ACC_COUNT-1:0]       zone_set      [PAIRS];
  logic [ACC_COUNT-1:0]       touched_labels;
  logic [ACC_COUNT-1:0]       adjacency     [ACC_COUNT];

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      label_bit[pair] = '0;
      for (int index = 0; index < ACC_COUNT; index++) begin
        label_bit[pair][index] = (window_code[pair] == 5'(index));
      end
      set_value_in[pair*ACC_COUNT +: ACC_COUNT] =
        (source_real[2*pair+1] || (link_real[2*pair] && source_real[2*pair])) ? label_bit[pair] : '0;
      set_join_in[pair] = (pair > 0) && link_real[2*pair] && link_real[(pair > 0) ? 2*pair-1 : 0];
    end
  end

  roc_segment_or #(
    .ROWS  (PAIRS),
    .WIDTH (ACC_COUNT)
  ) u_zone_sets (
    .value_in  (set_value_in),
    .join_in   (set_join_in),
    .value_out (set_value)
  );

  always_comb begin
    touched_labels = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      zone_set[pair] = set_value[pair*ACC_COUNT +: ACC_COUNT];
      if (pair < PAIRS - 1) begin
        if (link_real[2*pair+1] && source_real[(pair < PAIRS - 1) ? 2*pair+2 : 0]) begin
          zone_set[pair] = zone_set[pair] | label_bit[(pair < PAIRS - 1) ? pair+1 : 0];
        end
      end
      if (source_real[2*pair] || source_real[2*pair+1]) begin
        touched_labels = touched_labels | label_bit[pair];
      end
    end
    for (int row = 0; row < ACC_COUNT; row++) begin
      for (int column = 0; column < ACC_COUNT; column++) begin
        adjacency[row][column] = 1'b0;
        if (row < column) begin
          for (int pair = 0; pair < PAIRS; pair++) begin
            adjacency[row][column] = adjacency[row][column] | (zone_set[pair][row] & zone_set[pair][column]);
          end
        end
      end
    end
  end

  // New runs: zones that touch no pixel of the previous column
  logic [ROWS-1:0]  dropped_rows;
  logic [PAIRS-1:0] dropped_starts;
  logic [7:0]       dropped_runs;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      dropped_rows[row] = current_occupied[row] & zone_touched[row/2] & ~zone_real[row];
    end
  end

  // Runs inside zones that touch only dropped pixels, counted a cycle later.
  // Two runs never start on neighbouring rows, so starts are kept in pairs.
  logic [ROWS-1:0] dropped_first;

  assign dropped_first = run_start & dropped_rows;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_starts <= '0;
    end else begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        dropped_starts[pair] <= step_column && (dropped_first[2*pair] || dropped_first[2*pair+1]);
      end
    end
  end

  always_comb begin
    dropped_runs = 8'd0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      dropped_runs = dropped_runs + {7'd0, dropped_starts[pair]};
    end
  end

  // Free accumulators. After a gap every accumulator is free. While the
  // merging stage handles the previous column, the free set comes from that
  // column's touched labels, read through the two maps before its merge,
  // and its new runs. Otherwise it comes from the open and merged-away sets.
  localparam int COUNT_BITS = 5;
  localparam int START_BITS = $clog2(PAIRS) + 1;

  logic                  merge_valid;
  logic [ACC_COUNT-1:0]  merge_touched;
  logic [ACC_COUNT-1:0]  merge_alloc;
  logic [ACC_COUNT-1:0]  open_set;
  logic [ACC_COUNT-1:0]  merged_set;
  logic [ACC_COUNT-1:0]  touched_seen;
  logic [ACC_COUNT-1:0]  free_set;

  always_comb begin
    touched_seen = '0;
    for (int index = 0; index < ACC_COUNT; index++) begin
      for (int target = 0; target < ACC_COUNT; target++) begin
        if (merge_touched[index] && both_maps[index] == 5'(target)) begin
          touched_seen[target] = 1'b1;
        end
      end
    end
    if (step_gap) begin
      free_set = '1;
    end else if (merge_valid) begin
      free_set = ~(touched_seen | merge_alloc);
    end else begin
      free_set = ~(open_set | merged_set);
    end
  end

  // The new run of rank k takes the k-th free accumulator
  logic [ACC_COUNT*COUNT_BITS-1:0] free_count_value;
  logic [PAIRS*START_BITS-1:0]     start_count_value;
  logic [COUNT_BITS-1:0]           free_total;
  logic [START_BITS-1:0]           new_total;
  logic [4:0]                      free_label [ACC_COUNT+1];
  logic [ACC_COUNT-1:0]            alloc_set;
  logic [START_BITS-1:0]           drop_new_count;
  logic [4:0]                      new_code   [PAIRS];

  roc_prefix_count #(
    .WIDTH      (ACC_COUNT),
    .COUNT_BITS (COUNT_BITS)
  ) u_free_count (
    .flags  (free_set),
    .counts (free_count_value)
  );

  roc_prefix_count #(
    .WIDTH      (PAIRS),
    .COUNT_BITS (START_BITS)
  ) u_start_count (
    .flags  (new_start),
    .counts (start_count_value)
  );

  assign free_total = free_count_value[(ACC_COUNT-1)*COUNT_BITS +: COUNT_BITS];
  assign new_total  = start_count_value[(PAIRS-1)*START_BITS +: START_BITS];

  always_comb begin
    // Free label by its 1-based rank among the free accumulators
    for (int rank = 0; rank <= ACC_COUNT; rank++) begin
      free_label[rank] = CODE_DROPPED;
    end
    for (int index = 0; index < ACC_COUNT; index++) begin
      for (int rank = 1; rank <= ACC_COUNT; rank++) begin
        if (free_set[index] && free_count_value[index*COUNT_BITS +: COUNT_BITS] == COUNT_BITS'(rank)) begin
          free_label[rank] = 5'(index);
        end
      end
    end
    for (int index = 0; index < ACC_COUNT; index++) begin
      alloc_set[index] = free_set[index] && (START_BITS'(free_count_value[index*COUNT_BITS +: COUNT_BITS]) <= new_total);
    end
    drop_new_count = (new_total > START_BITS'(free_total)) ? new_total - START_BITS'(free_total) : '0;
    // A pair inside a new run counts the starts up to its own run's start
    for (int pair = 0; pair < PAIRS; pair++) begin
      new_code[pair] = CODE_DROPPED;
      for (int rank = 1; rank <= ACC_COUNT; rank++) begin
        if (start_count_value[pair*START_BITS +: START_BITS] == START_BITS'(rank)) begin
          new_code[pair] = free_label[rank];
        end
      end
    end
  end

  // Labels of the column: a member of the zone's labels, dropped, or the
  // new run's accumulator. A pair takes its lower row's result if that row
  // is occupied. The code of an empty pair is never read.
  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      logic       pair_zone_real;
      logic [4:0] pair_zone_label;
      if (current_occupied[2*pair]) begin
        pair_zone_real  = zone_real[2*pair];
        pair_zone_label = zone_label[2*pair];
      end else begin
        pair_zone_real  = zone_real[2*pair+1];
        pair_zone_label = zone_label[2*pair+1];
      end
      if (pair_zone_real) begin
        window_next[pair] = pair_zone_label;
      end else if (zone_touched[pair]) begin
        window_next[pair] = CODE_DROPPED;
      end else begin
        window_next[pair] = new_code[pair];
      end
    end
  end

  // Step conditions: a column needs its plan, a label slot and a record
  // entry; a frame marker needs a record entry
  localparam int RECORDS = 4;

  logic [2:0] record_write;
  logic [2:0] record_read;
  logic       record_space;

  assign record_space = ((record_write - record_read) != 3'(RECORDS));
  assign step_column  = event_ready && (event_kind == EVENT_COLUMN) && record_space && plan_valid && slot_free;
  assign step_marker  = event_ready && (event_kind != EVENT_COLUMN) && record_space;

  // Handed to the merging stage
  logic [1:0]           merge_kind;
  logic                 merge_gap;
  logic [1:0]           merge_entry;
  logic [1:0]           merge_slot;
  logic                 merge_dropped;
  logic [ACC_COUNT-1:0] merge_adjacency [ACC_COUNT];
  logic [9:0]           drop_backlog;

  localparam logic [1:0] MERGE_COLUMN = 2'd0;
  localparam logic [1:0] MERGE_START  = 2'd1;
  localparam logic [1:0] MERGE_END    = 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid   <= 1'b0;
      merge_kind    <= MERGE_COLUMN;
      merge_gap     <= 1'b0;
      merge_entry   <= 2'd0;
      merge_slot    <= 2'd0;
      merge_dropped <= 1'b0;
      merge_touched <= '0;
      merge_alloc   <= '0;
      for (int row = 0; row < ACC_COUNT; row++) begin
        merge_adjacency[row] <= '0;
      end
      step_count    <= 3'd0;
      event_read    <= 4'd0;
      record_write  <= 3'd0;
      drop_backlog  <= 10'd0;
      drop_cluster  <= 1'b0;
    end else begin
      merge_valid <= step_column || step_marker;
      if (step_column || step_marker) begin
        event_read   <= event_read + 4'd1;
        record_write <= record_write + 3'd1;
        merge_entry  <= record_write[1:0];
        merge_slot   <= step_slot;
        merge_kind   <= step_marker ? ((event_kind == EVENT_START) ? MERGE_START : MERGE_END) : MERGE_COLUMN;
      end
      merge_dropped <= step_column && (drop_new_count != '0);
      merge_gap     <= step_column && step_gap;
      merge_touched <= step_column ? touched_labels : '0;
      merge_alloc   <= step_column ? alloc_set : '0;
      for (int row = 0; row < ACC_COUNT; row++) begin
        merge_adjacency[row] <= step_column ? adjacency[row] : '0;
      end
      if (step_column) begin
        step_count <= step_count + 3'd1;
      end

      // dropped runs, counted a cycle later and sent one pulse per cycle
      drop_backlog <= drop_backlog
                    + {2'd0, dropped_runs}
                    + (step_column ? 10'(drop_new_count) : 10'd0)
                    - {9'd0, drop_backlog != 10'd0};
      drop_cluster <= (drop_backlog != 10'd0);
    end
  end

  // ===========================================================================
  // Column step: merging stage
  // ===========================================================================

  // The adjacency joined with the last map, closed over the labels. Each
  // label merged away in the last merge is linked to its lowest label, so a
  // stale code of the previous column still reaches its cluster.
  logic [ACC_COUNT*ACC_COUNT-1:0] graph;
  logic [ACC_COUNT*5-1:0]         lowest_value;
  logic [ACC_COUNT-1:0]           lowest_flag;
  logic [ACC_COUNT-1:0]           component_touched;

  always_comb begin
    for (int row = 0; row < ACC_COUNT; row++) begin
      for (int column = 0; column < ACC_COUNT; column++) begin
        graph[row*ACC_COUNT + column] = (row == column)
                                      || ((row < column) ? merge_adjacency[row][column] : merge_adjacency[column][row])
                                      || (component_map[row] == 5'(column))
                                      || (component_map[column] == 5'(row))
                                      || (previous_map[row] == 5'(column))
                                      || (previous_map[column] == 5'(row));
      end
    end
  end

  roc_label_closure #(
    .ACC_COUNT (ACC_COUNT)
  ) u_closure (
    .graph             (graph),
    .touched           (merge_touched),
    .lowest_label      (lowest_value),
    .lowest            (lowest_flag),
    .component_touched (component_touched)
  );

  // Closes, folds and the open set after the column
  logic [ACC_COUNT-1:0] close_set;
  logic [ACC_COUNT-1:0] fold_set;
  logic [ACC_COUNT-1:0] open_next;
  logic                 frame_cluster_flag;

  always_comb begin
    close_set = '0;
    fold_set  = '0;
    open_next = open_set;
    if (merge_valid) begin
      if (merge_kind == MERGE_COLUMN) begin
        close_set = open_set & ~component_touched;
        fold_set  = open_set & component_touched & ~lowest_flag;
        open_next = (open_set & component_touched & lowest_flag) | merge_alloc;
      end else begin
        close_set = (merge_kind == MERGE_END) ? open_set : '0;
        open_next = '0;
      end
    end
  end

  // After a gap or a frame marker no code names an earlier cluster
  always_comb begin
    for (int index = 0; index < ACC_COUNT; index++) begin
      map_next[index]      = component_map[index];
      previous_next[index] = previous_map[index];
      if (merge_valid) begin
        map_next[index]      = fold_set[index] ? lowest_value[index*5 +: 5] : 5'(index);
        previous_next[index] = (merge_kind != MERGE_COLUMN || merge_gap) ? 5'(index) : component_map[index];
      end
    end
  end

  // Inherited codes go through the last two maps. The accumulators that
  // the column before took for its new runs pass unchanged, because after
  // a gap they can be labels that those maps still send elsewhere. A new
  // run's code is never mapped.
  logic [4:0] write_map [ACC_COUNT];

  always_comb begin
    for (int index = 0; index < ACC_COUNT; index++) begin
      write_map[index] = merge_alloc[index] ? 5'(index) : both_maps[index];
    end
  end

  always_ff @(posedge clk) begin
    if (step_column) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        window_code[pair] <= zone_touched[pair] ? map_code(window_next[pair], write_map) : window_next[pair];
        window_real[pair] <= (window_next[pair] != CODE_DROPPED);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_set           <= '0;
      merged_set         <= '0;
      frame_cluster_flag <= 1'b0;
      for (int index = 0; index < ACC_COUNT; index++) begin
        component_map[index] <= 5'(index);
        previous_map[index]  <= 5'(index);
        both_maps[index]     <= 5'(index);
      end
    end else begin
      // The composition of the two maps is registered with them, so that
      // the codes written for the next column pass one map only
      for (int index = 0; index < ACC_COUNT; index++) begin
        both_maps[index] <= map_code(previous_next[index], map_next);
      end
      if (merge_valid) begin
        open_set      <= open_next;
        merged_set    <= fold_set;
        component_map <= map_next;
        previous_map  <= previous_next;
      end
      if (merge_valid && merge_kind == MERGE_START) begin
        frame_cluster_flag <= 1'b0;
      end else if ((merge_valid && merge_dropped) || dropped_starts != '0) begin
        frame_cluster_flag <= 1'b1;
      end
    end
  end

  // Occupancy from the builder
  logic [ROWS-1:0] build_row_select;

  always_comb begin
    build_row_select = '0;
    build_row_select[build_row] = 1'b1;
  end

  // Label slot of the column: its codes in the cycle of its merge, and the
  // map of that merge a cycle later. The take stage reads a code through the
  // slot's map, or through the latest map in the cycle the slot's map is
  // written.
  logic       pending_valid;
  logic [1:0] pending_slot;
  logic [4:0] slot_map [SLOTS][ACC_COUNT];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_slot  <= 2'd0;
    end else begin
      pending_valid <= merge_valid && (merge_kind == MERGE_COLUMN);
      pending_slot  <= merge_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (build_allocate && allocate_count[1:0] == 2'(slot)) begin
        column_occupied[slot] <= build_row_select;
        column_number[slot]   <= build_column;
      end else if (build_set && allocate_count[1:0] - 2'd1 == 2'(slot)) begin
        column_occupied[slot] <= column_occupied[slot] | build_row_select;
      end
      if (step_column && step_slot == 2'(slot)) begin
        slot_column[slot] <= column_number[slot];
      end
      if (pending_valid && pending_slot == 2'(slot)) begin
        slot_map[slot] <= both_maps;
      end
    end
  end

  // The codes of each slot have a clock gate of their own
  logic [SLOTS-1:0] label_write;
  logic [SLOTS-1:0] label_clk;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_label
    assign label_write[slot] = merge_valid && (merge_kind == MERGE_COLUMN) && (merge_slot == 2'(slot));

    roc_clock_gate u_gate (
      .clk         (clk),
      .enable      (label_write[slot]),
      .test_enable (gate_test_enable),
      .gated_clk   (label_clk[slot])
    );

    logic [4:0] code [PAIRS];

    always_ff @(posedge label_clk[slot]) begin
      code <= window_code;
    end

    assign slot_label[slot] = code;
  end

  // Records toward the accumulator stream: written by the merging stage,
  // and visible to the take stage from the cycle of the slot's second write
  logic [1:0]           record_kind   [RECORDS];
  logic [ACC_COUNT-1:0] record_close  [RECORDS];
  logic [ACC_COUNT-1:0] record_fold   [RECORDS];
  logic [4:0]           record_target [RECORDS][ACC_COUNT];
  logic                 record_flag   [RECORDS];
  logic [27:0]          record_info   [RECORDS];
  logic [2:0]           record_ready;
  logic [2:0]           record_token;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_ready <= 3'd0;
    end else if (merge_valid) begin
      record_ready <= record_ready + 3'd1;
    end
  end

  // ===========================================================================
  // Accumulator stream
  // ===========================================================================

  // Take stage: one queue item per cycle. Each column's closes and folds
  // are released as its first hit passes, behind the previous column's last
  // hit. A hit waits only while its accumulator has a released close or fold
  // of an earlier cluster that has not issued.
  logic [34:0] take_entry;
  logic [1:0]  take_tag;
  logic [1:0]  take_kind;
  logic        take_valid;
  logic        take_in_column;
  logic        take_new_column;
  logic        take_needs_token;
  logic        take_release;
  logic        take_ready;
  logic        reserve_ok;
  logic [1:0]  frames_open;
  logic        token_push;
  logic [27:0] token_info;
  logic [1:0]  take_slot;

  assign take_entry       = {queue_head[queue_index(take_pointer)], queue_data[queue_index(take_pointer)]};
  assign take_tag         = take_entry[34:33];
  assign take_kind        = (take_tag != TAG_MARKER) ? KIND_HIT
                          : (take_entry[32] == MARK_START) ? KIND_START : KIND_END;
  assign take_valid       = (queue_count != build_count);
  assign take_new_column  = (take_tag == TAG_NEXT) || (take_tag == TAG_GAP);
  assign take_needs_token = (take_kind != KIND_HIT) || take_new_column;
  assign take_release     = take_in_column && (take_kind == KIND_END || take_new_column);
  assign take_slot        = release_count[1:0] + {1'b0, take_release};

  // Label stage
  logic        label_valid;
  logic [1:0]  label_slot;
  logic [6:0]  label_row;
  logic [15:0] label_charge;
  logic [9:0]  label_time;
  logic [4:0]  label_code;
  logic        label_go;
  logic        label_busy;

  logic [ACC_COUNT-1:0] busy_mask;

  assign label_busy = (label_code != CODE_DROPPED) && ((busy_mask & acc_bit(label_code)) != '0);
  assign label_go   = !label_busy;

  assign take_ready = take_valid && reserve_ok
                   && (!label_valid || label_go)
                   && (!take_needs_token || (record_ready != record_token))
                   && !(take_kind == KIND_START && frames_open == 2'd2);

  assign take_advance = take_ready;
  assign token_push   = take_ready && take_needs_token;
  // A close record carries the last column of its clusters, which is the
  // column that the take stage leaves: every open cluster has hits in it
  logic [6:0] leave_column;

  assign leave_column = take_in_column ? slot_column[release_count[1:0]] : 7'd0;
  assign token_info   = (take_kind == KIND_START) ? take_entry[27:0] : {take_entry[27:7], leave_column};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_pointer   <= 8'd0;
      take_in_column <= 1'b0;
      release_count  <= 3'd0;
      record_token   <= 3'd0;
      reserve_ok     <= 1'b0;
      frames_open    <= 2'd0;
      label_valid    <= 1'b0;
    end else begin
      reserve_ok  <= (fifo_space >= 10'(RESERVE));
      frames_open <= frames_open + {1'b0, token_push && take_kind == KIND_START} - {1'b0, frame_done};
      if (take_advance) begin
        take_pointer <= queue_next(take_pointer);
      end
      if (take_release && take_advance) begin
        release_count <= release_count + 3'd1;
      end
      if (token_push) begin
        record_token <= record_token + 3'd1;
      end
      if (take_advance) begin
        if (take_kind == KIND_HIT) begin
          take_in_column <= 1'b1;
        end else begin
          take_in_column <= 1'b0;
        end
      end
      if (take_advance) begin
        label_valid <= (take_kind == KIND_HIT);
      end else if (label_go) begin
        label_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_advance) begin
      label_slot   <= take_slot;
      label_row    <= take_entry[32:26];
      label_code   <= map_code(slot_label[take_slot][take_entry[32:27]],
                               (pending_valid && pending_slot == take_slot) ? both_maps : slot_map[take_slot]);
      label_charge <= take_entry[25:10];
      label_time   <= take_entry[9:0];
    end
  end

  // Hit port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_hit_valid <= 1'b0;
    end else begin
      acc_hit_valid <= label_valid && label_go && (label_code != CODE_DROPPED);
    end
  end

  always_ff @(posedge clk) begin
    acc_hit_index  <= label_code;
    acc_hit_row    <= label_row;
    acc_hit_column <= slot_column[label_slot];
    acc_hit_charge <= label_charge;
    acc_hit_time   <= label_time;
  end

  // Operation port: folds in ascending source order, then closes, then the
  // marker. A fold has its own adders in the accumulators and costs no hit
  // cycle. An operation that makes a record waits a cycle after another,
  // because the packer's divider takes a record's two sums one after the
  // other.
  logic                 head_released;
  logic [1:0]           head_slot;
  logic [1:0]           head_kind;
  logic [ACC_COUNT-1:0] head_fold;
  logic [ACC_COUNT-1:0] head_close;
  logic [4:0]           head_fold_index;
  logic [4:0]           head_close_index;
  logic [4:0]           head_fold_target;
  logic [3:0]           credit;
  logic                 credit_ready;
  logic                 credit_take;
  logic                 record_gap;
  logic                 op_issue;
  logic [1:0]           op_kind;
  logic                 op_pop;

  logic [2:0]           released_count;

  assign released_count   = record_token - record_read;
  assign head_slot        = record_read[1:0];
  assign head_released    = (record_token != record_read);
  assign head_kind        = record_kind[head_slot];
  assign head_fold        = record_fold[head_slot];
  assign head_close       = record_close[head_slot];
  assign head_fold_index  = lowest_index(head_fold);
  assign head_close_index = lowest_index(head_close);

  always_comb begin
    head_fold_target = 5'd0;
    for (int index = 0; index < ACC_COUNT; index++) begin
      if (head_fold_index == 5'(index)) begin
        head_fold_target = record_target[head_slot][index];
      end
    end
  end

  assign credit_ready = (credit != 4'd0) && !record_gap;

  always_comb begin
    op_issue    = 1'b0;
    op_kind     = OP_CLOSE;
    op_pop      = 1'b0;
    credit_take = 1'b0;
    if (head_released) begin
      if (head_kind == KIND_START) begin
        if (credit_ready) begin
          op_issue    = 1'b1;
          op_kind     = OP_START;
          op_pop      = 1'b1;
          credit_take = 1'b1;
        end
      end else if (head_fold != '0) begin
        op_issue = 1'b1;
        op_kind  = OP_FOLD;
      end else if (head_close != '0) begin
        if (credit_ready) begin
          op_issue    = 1'b1;
          op_kind     = OP_CLOSE;
          credit_take = 1'b1;
        end
      end else if (head_kind == KIND_END) begin
        if (credit_ready) begin
          op_issue    = 1'b1;
          op_kind     = OP_END;
          op_pop      = 1'b1;
          credit_take = 1'b1;
        end
      end else begin
        op_pop = 1'b1;
      end
    end
  end

  // Busy accumulators: every close and fold released and not yet issued.
  // Released entries belong to steps up to the column being taken, so a hit
  // never waits for an operation of a later step on its accumulator.
  always_comb begin
    busy_mask = '0;
    for (int entry = 0; entry < RECORDS; entry++) begin
      if ({1'b0, 2'(entry) - record_read[1:0]} < released_count) begin
        busy_mask = busy_mask | record_close[entry] | record_fold[entry];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_op_valid  <= 1'b0;
      acc_op_kind   <= OP_CLOSE;
      acc_op_source <= 5'd0;
      acc_op_target <= 5'd0;
      acc_op_info   <= 28'd0;
      record_read   <= 3'd0;
      credit        <= 4'(RECORD_DEPTH);
      record_gap    <= 1'b0;
    end else begin
      record_gap    <= credit_take;
      acc_op_valid  <= op_issue;
      acc_op_kind   <= op_kind;
      acc_op_source <= (op_kind == OP_FOLD) ? head_fold_index : head_close_index;
      acc_op_target <= head_fold_target;
      acc_op_info   <= record_info[head_slot] | {5'd0, (op_kind == OP_END) && record_flag[head_slot], 22'd0};
      credit        <= credit + {3'd0, record_free} - {3'd0, credit_take};
      if (op_pop) begin
        record_read <= record_read + 3'd1;
      end
    end
  end

  // Record fields: masks and targets from the merging stage, markers'
  // fields from the take stage, and bits cleared as operations issue
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < RECORDS; entry++) begin
      if (merge_valid && merge_entry == 2'(entry)) begin
        record_kind[entry]  <= (merge_kind == MERGE_START) ? KIND_START
                             : (merge_kind == MERGE_END)   ? KIND_END
                                                           : KIND_HIT;
        record_close[entry] <= close_set;
        record_fold[entry]  <= fold_set;
        record_flag[entry]  <= frame_cluster_flag || merge_dropped || (dropped_starts != '0);
        for (int index = 0; index < ACC_COUNT; index++) begin
          record_target[entry][index] <= lowest_value[index*5 +: 5];
        end
      end else if (op_issue && head_slot == 2'(entry)) begin
        if (op_kind == OP_FOLD) begin
          record_fold[entry] <= record_fold[entry] & ~acc_bit(head_fold_index);
        end
        if (op_kind == OP_CLOSE) begin
          record_close[entry] <= record_close[entry] & ~acc_bit(head_close_index);
        end
      end
      if (token_push && record_token[1:0] == 2'(entry)) begin
        record_info[entry] <= token_info;
      end
    end
  end

endmodule
