// ----------------------------------------------------------------------------
// roc_hit_reader.sv  Drain control and hit-buffer frame reader
// ----------------------------------------------------------------------------

module roc_hit_reader (
  input  logic         clk,
  input  logic         clk_on,
  input  logic         rst_n,
  input  logic         drain_start,
  input  logic [15:0]  timeout,
  input  logic [3:0]   link_reset,
  input  logic         mem_busy,
  input  logic [7:0]   queue_space,
  input  logic         frame_done,
  output logic         drain_active,
  output logic         drain_end,
  output logic [15:0]  drain_cycles,
  output logic [15:0]  drain_count,
  output logic [3:0]   lane_ready,
  output logic [15:0]  drop_overflow_add,
  output logic         drop_overflow_valid,
  output logic         rd_item_valid,
  output logic [1:0]   rd_item_kind,
  output logic [1:0]   rd_item_lane,
  output logic [31:0]  rd_item_data,
  output logic [3:0]   hitbuf_men,
  output logic [35:0]  hitbuf_addr,
  input  logic [127:0] hitbuf_rdata,
  input  logic [39:0]  wptr_gray,
  input  logic [15:0]  frames_gray,
  output logic [39:0]  rptr_gray,
  output logic [3:0]   discard_req,
  output logic [15:0]  discard_frames,
  input  logic [3:0]   discard_ack,
  input  logic [3:0]   discard_kept,
  input  logic [3:0]   link_ready
);

  localparam logic [1:0] KIND_HIT   = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;

  localparam logic [1:0] TYPE_HIT     = 2'b00;
  localparam logic [1:0] TYPE_HEADER  = 2'b01;
  localparam logic [1:0] TYPE_TRAILER = 2'b10;

  localparam logic [1:0] MADE_START   = 2'd0;
  localparam logic [1:0] MADE_TIMEOUT = 2'd1;
  localparam logic [1:0] MADE_RESET   = 2'd2;

  localparam logic [1:0] READ_IDLE  = 2'd0;
  localparam logic [1:0] READ_RUN   = 2'd1;
  localparam logic [1:0] READ_CLOSE = 2'd2;

  localparam logic [1:0] DISCARD_IDLE    = 2'd0;
  localparam logic [1:0] DISCARD_ASK     = 2'd1;
  localparam logic [1:0] DISCARD_RELEASE = 2'd2;
  localparam logic [1:0] DISCARD_HELD    = 2'd3;

  // Cycles a discard request waits for a link whose clock may be stopped
  localparam logic [5:0] DISCARD_WAIT = 6'd63;

  function automatic logic [9:0] gray_to_binary(input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [3:0] count_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // ---------------------------------------------------------------------------
  // Lane status on the always-on branch
  // ---------------------------------------------------------------------------
  // LANE_READY and the frame counts follow the link sides while the drain
  // branch is stopped, so that frames completed between drains keep their
  // order.
  logic [3:0]      ready_synced;
  logic [3:0]      lane_up;
  logic [15:0]     frames_synced;

  roc_sync #(
    .WIDTH (4)
  ) u_sync_ready (
    .clk   (clk_on),
    .rst_n (rst_n),
    .d     (link_ready),
    .q     (ready_synced)
  );

  roc_sync #(
    .WIDTH (16)
  ) u_sync_frames (
    .clk   (clk_on),
    .rst_n (rst_n),
    .d     (frames_gray),
    .q     (frames_synced)
  );

  always_ff @(posedge clk_on or negedge rst_n) begin
    if (!rst_n) begin
      lane_ready <= '0;
    end else begin
      lane_ready <= ready_synced & ~link_reset;
    end
  end

  assign lane_up = lane_ready & ~link_reset;

  // ---------------------------------------------------------------------------
  // Pointers from the link sides
  // ---------------------------------------------------------------------------
  // These synchronisers stand still while the drain branch is stopped, so
  // their outputs are trusted only once a drain has settled. A lane whose
  // discard is acknowledged keeps its write pointer until the discard is
  // absorbed, because the link side goes on publishing later frames.
  logic [39:0]     wptr_synced;
  logic [3:0]      ack_synced;
  logic [3:0][9:0] write_pointer;
  logic [3:0][1:0] discard_state;

  roc_sync #(
    .WIDTH (40)
  ) u_sync_wptr (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wptr_gray),
    .q     (wptr_synced)
  );

  roc_sync #(
    .WIDTH (4)
  ) u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (discard_ack),
    .q     (ack_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      for (int f = 0; f < 4; f++) begin
        if (!lane_up[f]) begin
          write_pointer[f] <= '0;
        end else if (discard_state[f] != DISCARD_HELD) begin
          write_pointer[f] <= gray_to_binary(wptr_synced[10*f +: 10]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reader state
  // ---------------------------------------------------------------------------
  logic [3:0][9:0] read_pointer;
  logic [3:0][3:0] frames_read;
  logic [3:0][9:0] stop_pointer;
  logic [3:0]      pending;
  logic [3:0]      timed;
  logic [3:0]      complete;
  logic [3:0][5:0] discard_timer;
  logic [3:0]      discard_absorb;
  logic [3:0][3:0] frames_held;
  logic [3:0][3:0] frames_absorbed;
  logic [3:0][9:0] read_published;
  logic [3:0]      published_behind;
  logic            settled;
  logic [2:0]      settle_count;
  logic [19:0]     drain_timer;
  logic            timeout_fired;
  logic            timeout_now;
  logic [3:0]      timeout_lanes;
  logic [2:0]      frames_open;
  logic            wrap_up;
  logic            drain_finished;
  logic [9:0]      drain_number;

  logic [1:0]      read_state;
  logic [1:0]      current_lane;
  logic            current_timed;
  logic [9:0]      issue_pointer;
  logic            first_pending;
  logic            end_issued;
  logic            start_shown;
  logic            close_needs_start;

  logic            issue_valid;
  logic [1:0]      issue_lane;
  logic [9:0]      issue_address;
  logic            issue_first;
  logic            issue_made;
  logic [1:0]      issue_made_kind;
  logic            stage_valid;
  logic [1:0]      stage_lane;
  logic [9:0]      stage_address;
  logic            stage_first;
  logic            stage_made;
  logic [1:0]      stage_made_kind;
  logic            shown_valid;
  logic [1:0]      shown_lane;
  logic [9:0]      shown_address;
  logic            shown_first;
  logic            shown_made;
  logic [1:0]      shown_made_kind;

  logic [3:0]      ready_now;
  logic [3:0]      discard_waiting;
  logic [3:0]      timeout_cancel;
  logic [3:0]      ready_seen;
  logic [3:0][3:0] older;
  logic [3:0]      candidate;
  logic [3:0]      winner;
  logic [1:0]      selected_lane;
  logic            select_now;

  logic [31:0]     word;
  logic [1:0]      word_type;
  logic            shown_read;
  logic            shown_rewind;
  logic            shown_trailer;
  logic            shown_made_end;
  logic            shown_frame_end;
  logic            shown_consumed;
  logic            shown_start;
  logic [31:0]     made_data;

  logic [7:0]      issue_history;
  logic [3:0]      issued_recent;
  logic            credit_ok;
  logic            issue_read;
  logic            issue_made_now;
  logic [1:0]      issue_made_next;
  logic            issue_any;

  logic            lane_dropped;
  logic            squash;
  logic            may_issue;
  logic [9:0]      limit;
  logic            words_left;

  // Frame counts are compared in Gray code
  for (genvar f = 0; f < 4; f++) begin : g_complete
    assign complete[f] = lane_up[f] && frames_synced[4*f +: 4] != (frames_read[f] ^ (frames_read[f] >> 1));
  end

  // ---------------------------------------------------------------------------
  // Drain control
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active  <= 1'b0;
      drain_end     <= 1'b0;
      drain_count   <= '0;
      drain_number  <= '0;
      settle_count  <= '0;
      settled       <= 1'b0;
      drain_timer   <= '0;
      timeout_fired <= 1'b0;
    end else begin
      drain_end <= 1'b0;

      if (!drain_active) begin
        if (drain_start) begin
          drain_active  <= 1'b1;
          drain_number  <= drain_count[9:0];
          settle_count  <= '0;
          settled       <= 1'b0;
          drain_timer   <= '0;
          timeout_fired <= 1'b0;
        end
      end else if (drain_finished) begin
        drain_active <= 1'b0;
        drain_end    <= 1'b1;
        drain_count  <= drain_count + 16'd1;
      end else begin
        if (!settled) begin
          settle_count <= settle_count + 3'd1;
          settled      <= settle_count == 3'd4;
        end
        if (!mem_busy && drain_timer != 20'hFFFFF) begin
          drain_timer <= drain_timer + 20'd1;
        end
        if (timeout_now) begin
          timeout_fired <= 1'b1;
        end
      end
    end
  end

  // The time-out counts in units of 16 cycles. Like the reads, it is held
  // off while a memory command runs.
  assign timeout_now   = drain_active && settled && !timeout_fired && timeout != 16'd0 && drain_timer >= {timeout, 4'd0};
  assign timeout_lanes = timeout_now ? (pending & lane_up & ~complete & ~timed) : 4'd0;

  // Frames written out by the packer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_open <= '0;
    end else if (shown_frame_end && !frame_done) begin
      frames_open <= frames_open + 3'd1;
    end else if (frame_done && !shown_frame_end && frames_open != 3'd0) begin
      frames_open <= frames_open - 3'd1;
    end
  end

  assign wrap_up        = drain_active && settled && pending == 4'd0 && read_state == READ_IDLE && frames_open == 3'd0;
  assign drain_finished = wrap_up && discard_state == '0 && published_behind == '0;

  // ---------------------------------------------------------------------------
  // Frame order
  // ---------------------------------------------------------------------------
  // older[i][j] is set when lane i became ready before lane j. Lanes that
  // became ready in the same cycle go in lane order. The order is kept on
  // the always-on branch, between drains too.
  assign ready_now = lane_up & (complete | timed) & ~discard_waiting;
  assign candidate = {4{drain_active && settled}} & pending & ready_now & ready_seen;

  always_ff @(posedge clk_on or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= '0;
      older      <= '0;
    end else begin
      ready_seen <= ready_now;
      for (int j = 0; j < 4; j++) begin
        if (ready_now[j] && !ready_seen[j]) begin
          for (int i = 0; i < 4; i++) begin
            older[i][j] <= ready_seen[i];
            older[j][i] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      winner[i] = candidate[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i && candidate[j] && !(older[i][j] || (!older[j][i] && i < j))) begin
          winner[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    selected_lane = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (winner[i]) begin
        selected_lane = 2'(i);
      end
    end
  end

  assign select_now = read_state == READ_IDLE && candidate != 4'd0;

  // ---------------------------------------------------------------------------
  // Item shown to calibration
  // ---------------------------------------------------------------------------
  // The hit-buffer word is captured at the buffer's pin edge and passed on
  // without another register, so the class memory samples it one edge later.
  assign word      = hitbuf_rdata[32*shown_lane +: 32];
  assign word_type = word[31:30];

  assign shown_read      = shown_valid && !shown_made;
  assign shown_rewind    = shown_read && shown_first && word_type != TYPE_HEADER;
  assign shown_trailer   = shown_read && !shown_first && word_type == TYPE_TRAILER;
  assign shown_made_end  = shown_valid && shown_made && shown_made_kind != MADE_START;
  assign shown_frame_end = shown_trailer || shown_made_end;
  assign shown_consumed  = shown_read && !shown_rewind;
  assign shown_start     = (shown_read && shown_first) || (shown_valid && shown_made && shown_made_kind == MADE_START);

  always_comb begin
    made_data = '0;
    case (shown_made_kind)
      MADE_START: begin
        made_data[25:16] = drain_number;
      end
      MADE_TIMEOUT: begin
        made_data[24] = 1'b1;
      end
      default: begin
        made_data[23] = 1'b1;
      end
    endcase
  end

  // Fill words are never stored, and a header inside a frame is dropped
  assign rd_item_valid = shown_valid && (shown_made || shown_first || word_type == TYPE_HIT || word_type == TYPE_TRAILER);
  assign rd_item_lane  = shown_lane;

  always_comb begin
    if (shown_made) begin
      rd_item_kind = shown_made_kind == MADE_START ? KIND_START : KIND_END;
      rd_item_data = made_data;
    end else if (shown_first) begin
      rd_item_kind = KIND_START;
      rd_item_data = {6'd0, drain_number, word_type == TYPE_HEADER ? word[15:0] : 16'd0};
    end else if (word_type == TYPE_TRAILER) begin
      rd_item_kind = KIND_END;
      rd_item_data = {6'd0, word[29], 4'd0, word[28], 4'd0, word[29] ? word[15:0] : 16'd0};
    end else begin
      rd_item_kind = KIND_HIT;
      rd_item_data = word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_overflow_valid <= 1'b0;
      drop_overflow_add   <= '0;
    end else begin
      drop_overflow_valid <= shown_trailer && word[29];
      if (shown_trailer) begin
        drop_overflow_add <= word[15:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Credit against the hit queue
  // ---------------------------------------------------------------------------
  // Items issued in the last eight cycles are still on their way to the
  // queue, so an item is issued only while their count is below the free
  // space minus one.
  assign credit_ok = ({4'd0, issued_recent} + 8'd1) < queue_space;
  assign issue_any = issue_read || issue_made_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_history <= '0;
      issued_recent <= '0;
    end else begin
      issue_history <= {issue_history[6:0], issue_any};
      issued_recent <= issued_recent + {3'd0, issue_any} - {3'd0, issue_history[7]};
    end
  end

  // ---------------------------------------------------------------------------
  // Frame reader
  // ---------------------------------------------------------------------------
  assign lane_dropped = read_state != READ_IDLE && !lane_up[current_lane];
  assign squash       = shown_rewind || shown_frame_end || (read_state == READ_RUN && lane_dropped);
  assign limit        = current_timed ? stop_pointer[current_lane] : write_pointer[current_lane];
  assign words_left   = issue_pointer != limit;
  assign may_issue    = credit_ok && !mem_busy && !squash;

  always_comb begin
    issue_read      = 1'b0;
    issue_made_now  = 1'b0;
    issue_made_next = MADE_START;
    if (read_state == READ_RUN && may_issue) begin
      if (words_left && !end_issued) begin
        issue_read = 1'b1;
      end else if (!words_left && current_timed && first_pending) begin
        issue_made_now  = 1'b1;
        issue_made_next = MADE_START;
      end else if (!words_left && current_timed && !end_issued) begin
        issue_made_now  = 1'b1;
        issue_made_next = MADE_TIMEOUT;
      end
    end else if (read_state == READ_CLOSE && credit_ok && !end_issued) begin
      issue_made_now  = 1'b1;
      issue_made_next = close_needs_start ? MADE_START : MADE_RESET;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state        <= READ_IDLE;
      current_lane      <= '0;
      current_timed     <= 1'b0;
      issue_pointer     <= '0;
      first_pending     <= 1'b0;
      end_issued        <= 1'b0;
      start_shown       <= 1'b0;
      close_needs_start <= 1'b0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (select_now) begin
            read_state    <= READ_RUN;
            current_lane  <= selected_lane;
            current_timed <= timed[selected_lane];
            issue_pointer <= read_pointer[selected_lane];
            first_pending <= 1'b1;
            end_issued    <= 1'b0;
            start_shown   <= 1'b0;
          end
        end

        READ_RUN: begin
          if (shown_start) begin
            start_shown <= 1'b1;
          end
          if (shown_frame_end) begin
            read_state <= READ_IDLE;
          end else if (lane_dropped) begin
            read_state        <= READ_CLOSE;
            end_issued        <= 1'b0;
            close_needs_start <= !(start_shown || shown_start);
          end else if (shown_rewind) begin
            issue_pointer <= shown_address;
            first_pending <= 1'b0;
            end_issued    <= 1'b0;
          end else if (issue_read) begin
            issue_pointer <= issue_pointer + 10'd1;
            first_pending <= 1'b0;
          end else if (issue_made_now) begin
            first_pending <= 1'b0;
            end_issued    <= issue_made_next == MADE_TIMEOUT;
          end
        end

        READ_CLOSE: begin
          if (shown_frame_end) begin
            read_state <= READ_IDLE;
          end else if (issue_made_now && close_needs_start) begin
            close_needs_start <= 1'b0;
          end else if (issue_made_now) begin
            end_issued <= 1'b1;
          end
        end

        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------
  // Issue register, buffer sampling and capture, in step with the hit
  // buffer. A squash removes the two items behind a frame end or a first
  // word that is not a header.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      stage_valid <= 1'b0;
      shown_valid <= 1'b0;
      hitbuf_men  <= '0;
    end else begin
      issue_valid <= issue_any;
      stage_valid <= issue_valid && !squash;
      shown_valid <= stage_valid && !squash;
      for (int f = 0; f < 4; f++) begin
        hitbuf_men[f] <= issue_read && current_lane == 2'(f);
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_lane      <= current_lane;
    issue_address   <= issue_pointer;
    issue_first     <= first_pending;
    issue_made      <= issue_made_now;
    issue_made_kind <= issue_made_next;
    stage_lane      <= issue_lane;
    stage_address   <= issue_address;
    stage_first     <= issue_first;
    stage_made      <= issue_made;
    stage_made_kind <= issue_made_kind;
    shown_lane      <= stage_lane;
    shown_address   <= stage_address;
    shown_first     <= stage_first;
    shown_made      <= stage_made;
    shown_made_kind <= stage_made_kind;
    for (int f = 0; f < 4; f++) begin
      if (issue_read && current_lane == 2'(f)) begin
        hitbuf_addr[9*f +: 9] <= issue_pointer[8:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane pointers, pending frames and time-out
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      frames_read  <= '0;
      stop_pointer <= '0;
      pending      <= '0;
      timed        <= '0;
    end else begin
      for (int f = 0; f < 4; f++) begin
        if (!lane_up[f]) begin
          read_pointer[f] <= '0;
          frames_read[f]  <= '0;
          pending[f]      <= 1'b0;
          timed[f]        <= 1'b0;
        end else begin
          if (discard_absorb[f]) begin
            read_pointer[f] <= write_pointer[f];
            frames_read[f]  <= frames_absorbed[f];
          end else if (shown_consumed && shown_lane == 2'(f)) begin
            read_pointer[f] <= shown_address + 10'd1;
          end
          if (shown_trailer && shown_lane == 2'(f)) begin
            frames_read[f] <= frames_read[f] + 4'd1;
          end

          if (!drain_active && drain_start) begin
            pending[f] <= 1'b1;
            timed[f]   <= 1'b0;
          end else if (shown_frame_end && shown_lane == 2'(f)) begin
            pending[f] <= 1'b0;
            timed[f]   <= 1'b0;
          end else if (timeout_lanes[f]) begin
            timed[f]        <= 1'b1;
            stop_pointer[f] <= write_pointer[f];
          end else if (timeout_cancel[f]) begin
            timed[f] <= 1'b0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Published read pointers
  // ---------------------------------------------------------------------------
  // The read pointer jumps when a discard is absorbed, and its Gray code
  // must move by one step per cycle into the link domain, so the published
  // copy follows it one word per cycle. The link side sees less room
  // meanwhile. A lane reset clears both at once while the link side is held
  // in reset.
  logic [3:0][9:0] published_next;

  for (genvar f = 0; f < 4; f++) begin : g_published
    assign published_behind[f] = read_published[f] != read_pointer[f];
    assign published_next[f]   = !lane_up[f]         ? 10'd0 :
                                 published_behind[f] ? read_published[f] + 10'd1 : read_published[f];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_published <= '0;
      rptr_gray      <= '0;
    end else begin
      for (int f = 0; f < 4; f++) begin
        read_published[f]     <= published_next[f];
        rptr_gray[10*f +: 10] <= published_next[f] ^ (published_next[f] >> 1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Discard handshake
  // ---------------------------------------------------------------------------
  // A timed-out lane asks its link side to drop the rest of the frame, and
  // sends its count of frames read, which names that frame. The lane is not
  // read until the link side answers. If the frame had already ended there,
  // nothing is discarded and the time-out is cancelled, so the frame is read
  // whole once its count arrives. Otherwise the request is held to the end of
  // the drain, so a frame that starts late is dropped too. At the
  // acknowledge the lane's write pointer and frame count are kept, and every
  // word up to them is skipped when the drain ends.
  //
  // A link whose clock is stopped never answers. After a wait in which a
  // running link would have answered, the lane is read: whole if its frame
  // count has arrived meanwhile, and closed at the time-out otherwise. In the
  // second case the request stands to the end of the drain and is then
  // withdrawn. The clock stopped at least eight periods after the last frame
  // ended, so the pointers it published are settled, and every word up to
  // them is skipped too.
  logic [3:0] ack_taken;
  logic [3:0] kept_taken;

  // The answer is held while the acknowledge stands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_taken  <= '0;
      kept_taken <= '0;
    end else begin
      ack_taken  <= ack_synced;
      kept_taken <= ack_synced & discard_kept;
    end
  end

  for (genvar f = 0; f < 4; f++) begin : g_waiting
    assign discard_waiting[f] = discard_state[f] == DISCARD_ASK && discard_timer[f] != DISCARD_WAIT;
    assign timeout_cancel[f]  = discard_state[f] == DISCARD_ASK &&
                                (ack_taken[f] ? kept_taken[f]
                                              : discard_timer[f] == DISCARD_WAIT - 6'd1 && complete[f]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_state  <= '0;
      discard_timer  <= '0;
      discard_req    <= '0;
      discard_frames <= '0;
      frames_held    <= '0;
    end else begin
      for (int f = 0; f < 4; f++) begin
        if (!lane_up[f]) begin
          discard_state[f] <= DISCARD_IDLE;
          discard_req[f]   <= 1'b0;
        end else begin
          case (discard_state[f])
            DISCARD_IDLE: begin
              if (timeout_lanes[f]) begin
                discard_state[f]         <= DISCARD_ASK;
                discard_timer[f]         <= '0;
                discard_req[f]           <= 1'b1;
                discard_frames[4*f +: 4] <= frames_read[f] ^ (frames_read[f] >> 1);
              end
            end
            DISCARD_ASK: begin
              if (discard_timer[f] != DISCARD_WAIT) begin
                discard_timer[f] <= discard_timer[f] + 6'd1;
              end
              if (timeout_cancel[f]) begin
                discard_state[f] <= DISCARD_RELEASE;
                discard_timer[f] <= '0;
                discard_req[f]   <= 1'b0;
              end else if (ack_taken[f]) begin
                discard_state[f] <= DISCARD_HELD;
                frames_held[f]   <= count_to_binary(frames_synced[4*f +: 4]);
              end else if (wrap_up && discard_timer[f] == DISCARD_WAIT) begin
                discard_state[f] <= DISCARD_IDLE;
                discard_req[f]   <= 1'b0;
              end
            end
            DISCARD_HELD: begin
              if (wrap_up) begin
                discard_state[f] <= DISCARD_RELEASE;
                discard_timer[f] <= '0;
                discard_req[f]   <= 1'b0;
              end
            end
            DISCARD_RELEASE: begin
              discard_timer[f] <= discard_timer[f] + 6'd1;
              if (!ack_synced[f] || discard_timer[f] == DISCARD_WAIT) begin
                discard_state[f] <= DISCARD_IDLE;
              end
            end
            default: begin
              discard_state[f] <= DISCARD_IDLE;
            end
          endcase
        end
      end
    end
  end

  // Absorbed at the end of the drain, after an acknowledge or a withdrawal
  for (genvar f = 0; f < 4; f++) begin : g_absorb
    assign discard_absorb[f]  = wrap_up && (discard_state[f] == DISCARD_HELD ||
                                            (discard_state[f] == DISCARD_ASK && !ack_taken[f] &&
                                             discard_timer[f] == DISCARD_WAIT));
    assign frames_absorbed[f] = discard_state[f] == DISCARD_HELD ? frames_held[f]
                                                                 : count_to_binary(frames_synced[4*f +: 4]);
  end

  // ---------------------------------------------------------------------------
  // Drain cycle count
  // ---------------------------------------------------------------------------
  // Counts from the first hit-buffer read of a drain to its last, both
  // included, saturating. The issue register is counted, one cycle after
  // the decision, to keep the counter off the read decision path.
  logic        count_running;
  logic        read_issued;
  logic [15:0] cycle_count;
  logic [15:0] cycle_count_next;
  logic [15:0] last_read;

  assign read_issued      = hitbuf_men != 4'd0;
  assign cycle_count_next = cycle_count == 16'hFFFF ? cycle_count : cycle_count + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_running <= 1'b0;
      cycle_count   <= '0;
      last_read     <= '0;
      drain_cycles  <= '0;
    end else begin
      if (!drain_active && drain_start) begin
        count_running <= 1'b0;
        cycle_count   <= '0;
        last_read     <= '0;
      end else if (read_issued && !count_running) begin
        count_running <= 1'b1;
        cycle_count   <= 16'd1;
        last_read     <= 16'd1;
      end else if (count_running) begin
        cycle_count <= cycle_count_next;
        if (read_issued) begin
          last_read <= cycle_count_next;
        end
      end
      if (drain_finished) begin
        drain_cycles <= last_read;
      end
    end
  end

endmodule
