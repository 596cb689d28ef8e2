// ----------------------------------------------------------------------------
// roc_packer.sv  Cluster records, frame words and CRC
// ----------------------------------------------------------------------------
module roc_packer #(
  parameter int RECORD_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  // records from the accumulators
  input  logic        rec_valid,
  input  logic [1:0]  rec_kind,
  input  logic [24:0] rec_charge,
  input  logic [31:0] rec_row_sum,
  input  logic [31:0] rec_column_sum,
  input  logic [3:0]  rec_size,
  input  logic [6:0]  rec_last_column,
  input  logic [9:0]  rec_time,
  input  logic [27:0] rec_info,
  output logic        record_free,
  // output fifo
  output logic        fifo_wr_valid,
  output logic [31:0] fifo_wr_data,
  output logic        fifo_wr_last,
  output logic        frame_done
);

  localparam logic [1:0] REC_CLUSTER = 2'd0;
  localparam logic [1:0] REC_HEADER  = 2'd1;
  localparam logic [1:0] REC_TRAILER = 2'd2;

  localparam int POINTER = $clog2(RECORD_DEPTH);

  // ---------------------------------------------------------------------------
  // Centroid division
  // ---------------------------------------------------------------------------

  // One divider takes a record's row sum and, a cycle later, its column
  // sum. Records never arrive in consecutive cycles, so the column sum
  // waits in a register of its own.
  logic        column_waiting;
  logic [24:0] column_charge;
  logic [31:0] column_sum;
  logic        divide_in_valid;
  logic [24:0] divide_in_charge;
  logic [31:0] divide_in_sum;
  logic        divide_out_valid;
  logic [9:0]  divide_quotient;
  logic        divide_inexact;
  logic        divide_second;
  logic        divide_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_waiting <= 1'b0;
    end else begin
      column_waiting <= rec_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_valid) begin
      column_charge <= rec_charge;
      column_sum    <= rec_column_sum;
    end
  end

  assign divide_in_valid  = rec_valid || column_waiting;
  assign divide_in_charge = column_waiting ? column_charge : rec_charge;
  assign divide_in_sum    = column_waiting ? column_sum : rec_row_sum;

  roc_centroid_divider u_divider (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (divide_in_valid),
    .in_charge    (divide_in_charge),
    .in_sum       (divide_in_sum),
    .out_valid    (divide_out_valid),
    .out_quotient (divide_quotient),
    .out_inexact  (divide_inexact)
  );

  // Quotients leave in pairs, the row first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_second <= 1'b0;
    end else if (divide_out_valid) begin
      divide_second <= !divide_second;
    end
  end

  assign divide_valid = divide_out_valid && divide_second;

  // ---------------------------------------------------------------------------
  // Record queue
  // ---------------------------------------------------------------------------

  // Sized by the column unit's record credits, so it never overflows. The
  // fields that need no division are written as the record arrives, and the
  // quotients when the divider delivers them, in the same order.
  logic [11:0] charge_field;
  logic [35:0] head_in;

  assign charge_field = (rec_charge[24:16] != 9'd0) ? 12'hfff : rec_charge[15:4];

  // Markers carry their information in place of the cluster fields
  assign head_in = (rec_kind == REC_CLUSTER)
                 ? {rec_kind, (rec_charge == 25'd0), charge_field, rec_size, rec_last_column, rec_time}
                 : {rec_kind, 6'd0, rec_info};

  logic [35:0]      head_store     [RECORD_DEPTH];
  logic [9:0]       row_store      [RECORD_DEPTH];
  logic [10:0]      column_store   [RECORD_DEPTH];
  logic [POINTER:0] entry_write;
  logic [POINTER:0] entry_done;
  logic [POINTER:0] entry_read;
  logic             entry_ready;
  logic             entry_pop;

  assign entry_ready = (entry_done != entry_read);

  always_ff @(posedge clk) begin
    if (rec_valid) begin
      head_store[entry_write[POINTER-1:0]] <= head_in;
    end
    if (divide_out_valid && !divide_second) begin
      row_store[entry_done[POINTER-1:0]] <= divide_quotient;
    end
    // The column sum comes as charge x distance to the last column, so the
    // column offset is its quotient rounded up
    if (divide_valid) begin
      column_store[entry_done[POINTER-1:0]] <= {1'b0, divide_quotient} + {10'd0, divide_inexact};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_write <= '0;
      entry_done  <= '0;
      entry_read  <= '0;
      record_free <= 1'b0;
    end else begin
      record_free <= entry_pop;
      if (rec_valid) begin
        entry_write <= entry_write + 1'b1;
      end
      if (divide_valid) begin
        entry_done <= entry_done + 1'b1;
      end
      if (entry_pop) begin
        entry_read <= entry_read + 1'b1;
      end
    end
  end

  // Record fields
  logic [35:0] head;
  logic [9:0]  quotient_row;
  logic [10:0] column_offset;
  logic [1:0]  result_kind;
  logic        result_zero;
  logic [6:0]  result_last;
  logic [9:0]  row_field;
  logic [7:0]  offset_field;
  logic [52:0] entry;

  assign head            = head_store[entry_read[POINTER-1:0]];
  assign quotient_row    = row_store[entry_read[POINTER-1:0]];
  assign column_offset   = column_store[entry_read[POINTER-1:0]];
  assign result_kind     = head[35:34];
  assign result_zero     = head[33];
  assign result_last     = head[16:10];
  assign row_field       = result_zero ? 10'd1023 : quotient_row;
  assign offset_field    = (result_zero || column_offset[10:8] != 3'b000) ? 8'hff : column_offset[7:0];

  // Entry: kind, record without dcol, last column; markers keep their info
  assign entry = (result_kind == REC_CLUSTER)
               ? {result_kind, row_field, offset_field, head[32:21], head[20:17], head[9:0], result_last}
               : {result_kind, 23'd0, head[27:0]};

  // ---------------------------------------------------------------------------
  // Word sequencer
  // ---------------------------------------------------------------------------

  logic [1:0]  entry_kind;
  logic [6:0]  entry_last;
  logic [6:0]  column_delta;
  logic [47:0] record_word;
  logic [47:0] skip_word;

  logic [6:0]  reference_column;
  logic [15:0] record_count;
  logic [15:0] residual;
  logic        residual_valid;
  logic [31:0] low_word;
  logic        low_pending;
  logic [7:0]  trailer_flags;
  logic        trailer_pending;
  logic        crc_pending;
  logic [15:0] crc;
  logic [15:0] crc_next;

  assign entry_kind   = entry[52:51];
  assign entry_last   = entry[6:0];
  assign column_delta = entry_last - reference_column;
  assign record_word  = {column_delta[3:0], entry[50:7]};
  assign skip_word    = {4'hf, 44'd0};

  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic        emit_record;
  logic        emit_skip;
  logic [47:0] emit_value;

  always_comb begin
    word_valid  = 1'b0;
    word_data   = 32'd0;
    word_last   = 1'b0;
    entry_pop   = 1'b0;
    emit_record = 1'b0;
    emit_skip   = 1'b0;
    if (low_pending) begin
      word_valid = 1'b1;
      word_data  = low_word;
    end else if (crc_pending) begin
      word_valid = 1'b1;
      word_data  = {16'd0, crc};
      word_last  = 1'b1;
    end else if (trailer_pending) begin
      word_valid = 1'b1;
      word_data  = {4'b1110, trailer_flags, 4'd0, record_count};
    end else if (entry_ready) begin
      case (entry_kind)
        REC_HEADER: begin
          word_valid = 1'b1;
          word_data  = {4'b1010, entry[27:0]};
          entry_pop  = 1'b1;
        end
        REC_TRAILER: begin
          // An odd record count leaves half a word to close first
          entry_pop = 1'b1;
          if (residual_valid) begin
            word_valid = 1'b1;
            word_data  = {residual, 16'd0};
          end else begin
            word_valid = 1'b1;
            word_data  = {4'b1110, entry[27:20], 4'd0, record_count};
          end
        end
        default: begin
          word_valid = 1'b1;
          if (column_delta > 7'd15) begin
            emit_skip = 1'b1;
          end else begin
            emit_record = 1'b1;
            entry_pop   = 1'b1;
          end
        end
      endcase
    end
    emit_value = emit_skip ? skip_word : record_word;
    if (emit_record || emit_skip) begin
      word_data = residual_valid ? {residual, emit_value[47:32]} : emit_value[47:16];
    end
  end

  logic header_now;
  logic trailer_now;

  assign header_now  = !low_pending && !crc_pending && !trailer_pending && entry_ready
                    && (entry_kind == REC_HEADER);

  // A header starts the frame's CRC afresh
  roc_crc16 u_crc (
    .crc_in  (header_now ? 16'hffff : crc),
    .data    (word_data),
    .crc_out (crc_next)
  );

  assign trailer_now = !low_pending && !crc_pending && !trailer_pending && entry_ready
                    && (entry_kind == REC_TRAILER);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_column <= 7'd0;
      record_count     <= 16'd0;
      residual         <= 16'd0;
      residual_valid   <= 1'b0;
      low_word         <= 32'd0;
      low_pending      <= 1'b0;
      trailer_flags    <= 8'd0;
      trailer_pending  <= 1'b0;
      crc_pending      <= 1'b0;
      crc              <= 16'hffff;
    end else begin
      if (low_pending) begin
        low_pending <= 1'b0;
      end

      if (crc_pending) begin
        crc_pending <= 1'b0;
      end else if (trailer_pending) begin
        trailer_pending <= 1'b0;
        crc_pending     <= 1'b1;
      end

      // header opens a frame
      if (header_now) begin
        reference_column <= 7'd0;
        record_count     <= 16'd0;
        residual_valid   <= 1'b0;
      end

      // trailer, after the padding word where one is needed
      if (trailer_now) begin
        trailer_flags <= entry[27:20];
        if (residual_valid) begin
          residual_valid  <= 1'b0;
          trailer_pending <= 1'b1;
        end else begin
          crc_pending <= 1'b1;
        end
      end

      // records and skip records
      if (emit_record || emit_skip) begin
        record_count     <= record_count + 16'd1;
        reference_column <= emit_skip ? reference_column + 7'd15 : entry_last;
        if (residual_valid) begin
          residual_valid <= 1'b0;
          low_word       <= emit_value[31:0];
          low_pending    <= 1'b1;
        end else begin
          residual       <= emit_value[15:0];
          residual_valid <= 1'b1;
        end
      end

      // CRC over every word but the CRC word itself
      if (word_valid && !word_last) begin
        crc <= crc_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr_valid <= 1'b0;
      fifo_wr_data  <= 32'd0;
      fifo_wr_last  <= 1'b0;
      frame_done    <= 1'b0;
    end else begin
      fifo_wr_valid <= word_valid;
      fifo_wr_data  <= word_data;
      fifo_wr_last  <= word_last;
      frame_done    <= word_valid && word_last;
    end
  end

endmodule
