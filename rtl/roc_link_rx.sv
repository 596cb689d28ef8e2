// ----------------------------------------------------------------------------
// roc_link_rx.sv  Input link receiver and hit-buffer writer
// ----------------------------------------------------------------------------

module roc_link_rx (
  input  logic        link_clk,
  input  logic        capture_clk,
  input  logic        rst_n,
  input  logic        link_frame,
  input  logic [3:0]  link_data,
  output logic        hitbuf_men,
  output logic [8:0]  hitbuf_addr,
  output logic [31:0] hitbuf_wdata,
  output logic [9:0]  wptr_gray,
  output logic [3:0]  frames_gray,
  input  logic [9:0]  rptr_gray,
  input  logic        discard_req,
  input  logic [3:0]  discard_frames,
  output logic        discard_ack,
  output logic        discard_kept,
  output logic        link_ready
);

  localparam logic [1:0] TYPE_HIT     = 2'b00;
  localparam logic [1:0] TYPE_HEADER  = 2'b01;
  localparam logic [1:0] TYPE_TRAILER = 2'b10;
  localparam logic [1:0] TYPE_FILL    = 2'b11;

  localparam logic [1:0] STATE_IDLE    = 2'd0;
  localparam logic [1:0] STATE_ACTIVE  = 2'd1;
  localparam logic [1:0] STATE_CLOSED  = 2'd2;
  localparam logic [1:0] STATE_DISCARD = 2'd3;

  function automatic logic [9:0] gray_to_binary(input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // ---------------------------------------------------------------------------
  // DDR capture
  // ---------------------------------------------------------------------------
  logic [3:0] rise_data;
  logic       rise_frame;
  logic [3:0] fall_data;
  logic       fall_frame;

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_frame <= 1'b0;
    end else begin
      rise_frame <= link_frame;
    end
  end

  always_ff @(posedge capture_clk) begin
    rise_data <= link_data;
  end

  always_ff @(negedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_frame <= 1'b0;
    end else begin
      fall_frame <= link_frame;
    end
  end

  always_ff @(negedge capture_clk) begin
    fall_data <= link_data;
  end

  // ---------------------------------------------------------------------------
  // Word assembly
  // ---------------------------------------------------------------------------
  // Each rising edge takes the nibble pair of the previous period, the
  // rising nibble first. A frame starts only on a rising nibble, and only
  // once the frame line has been sampled low after reset, so that the rest
  // of a frame cut by a lane reset is ignored. The capture registers hold
  // their reset value at the first edge, which does not count.
  logic        sampling;
  logic        armed;
  logic        in_frame;
  logic [1:0]  pair_count;
  logic [23:0] shift;
  logic        frame_start;
  logic        frame_end;
  logic        word_valid;
  logic [31:0] word;
  logic        starting;

  assign starting = !in_frame && armed && rise_frame;

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      sampling    <= 1'b0;
      armed       <= 1'b0;
      in_frame    <= 1'b0;
      pair_count  <= '0;
      frame_start <= 1'b0;
      frame_end   <= 1'b0;
      word_valid  <= 1'b0;
    end else begin
      frame_start <= starting;
      frame_end   <= 1'b0;
      word_valid  <= 1'b0;

      sampling <= 1'b1;
      if (sampling && (!rise_frame || !fall_frame)) begin
        armed <= 1'b1;
      end

      if (starting) begin
        in_frame   <= fall_frame;
        pair_count <= 2'd1;
        frame_end  <= !fall_frame;
      end else if (in_frame) begin
        if (!rise_frame || !fall_frame) begin
          in_frame  <= 1'b0;
          frame_end <= 1'b1;
        end else begin
          pair_count <= pair_count + 2'd1;
          word_valid <= pair_count == 2'd3;
        end
      end
    end
  end

  always_ff @(posedge link_clk) begin
    shift <= {shift[15:0], rise_data, fall_data};
    word  <= {shift, rise_data, fall_data};
  end

  // ---------------------------------------------------------------------------
  // Pointers from and to the core
  // ---------------------------------------------------------------------------
  logic [9:0] rptr_synced;
  logic [9:0] read_pointer;
  logic [9:0] write_pointer;
  logic [9:0] used;
  logic       room_for_hit;
  logic       room_for_trailer;

  roc_sync #(
    .WIDTH (10)
  ) u_sync_rptr (
    .clk   (link_clk),
    .rst_n (rst_n),
    .d     (rptr_gray),
    .q     (rptr_synced)
  );

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= gray_to_binary(rptr_synced);
    end
  end

  // The last free entry is kept for the trailer
  assign used             = write_pointer - read_pointer;
  assign room_for_hit     = used < 10'd511;
  assign room_for_trailer = used < 10'd512;

  // ---------------------------------------------------------------------------
  // Discard handshake
  // ---------------------------------------------------------------------------
  // The request carries the reader's count of the lane's frames, held while
  // the request stands, and the count is taken one cycle after the request
  // is seen. If a trailer beyond it is stored by then, the timed-out frame
  // ended here before the request arrived: nothing is discarded, and
  // discard_kept tells the reader so. Otherwise, from the next cycle on, the
  // open frame, or else the next one to start, is discarded to its end. The
  // acknowledge follows after the published pointers have settled, and the
  // reader takes its skip point from them then. Frames after the discarded
  // one are stored as usual.
  logic       discard_seen;
  logic [3:0] discard_delay;
  logic       discard_check;
  logic       discard_on;
  logic       discard_done;
  logic       trailer_stored;
  logic [3:0] frames;
  logic [3:0] frames_next;

  roc_sync #(
    .WIDTH (1)
  ) u_sync_discard (
    .clk   (link_clk),
    .rst_n (rst_n),
    .d     (discard_req),
    .q     (discard_seen)
  );

  // A trailer stored in the cycle of the check counts as stored
  assign frames_next   = frames + {3'd0, trailer_stored};
  assign discard_check = discard_seen && discard_delay[0] && !discard_delay[1];
  assign discard_on    = discard_seen && discard_delay[1] && !discard_kept && !discard_done;

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_delay <= '0;
      discard_kept  <= 1'b0;
      discard_ack   <= 1'b0;
    end else begin
      discard_delay <= {discard_delay[2:0], discard_seen};
      if (!discard_seen) begin
        discard_kept <= 1'b0;
      end else if (discard_check) begin
        discard_kept <= (frames_next ^ (frames_next >> 1)) != discard_frames;
      end
      discard_ack <= discard_delay[3] & discard_seen;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame rules
  // ---------------------------------------------------------------------------
  logic [1:0]  state;
  logic [1:0]  state_next;
  logic        overflow;
  logic [15:0] drop_count;
  logic        store_word;
  logic        store_trailer;
  logic [31:0] store_data;
  logic        drop_hit;
  logic        write_now;
  logic        discard_end;

  always_comb begin
    state_next    = state;
    store_word    = 1'b0;
    store_trailer = 1'b0;
    store_data    = word;
    drop_hit      = 1'b0;
    discard_end   = 1'b0;

    case (state)
      STATE_IDLE: begin
        if (frame_start && discard_on) begin
          state_next  = frame_end ? STATE_IDLE : STATE_DISCARD;
          discard_end = frame_end;
        end else if (frame_start && frame_end) begin
          store_trailer = 1'b1;
          store_data    = {TYPE_TRAILER, 2'b01, 28'd0};
        end else if (frame_start) begin
          state_next = STATE_ACTIVE;
        end
      end

      STATE_ACTIVE: begin
        if (discard_on) begin
          state_next  = frame_end ? STATE_IDLE : STATE_DISCARD;
          discard_end = frame_end;
        end else if (frame_end) begin
          state_next    = STATE_IDLE;
          store_trailer = 1'b1;
          store_data    = {TYPE_TRAILER, overflow, 1'b1, 12'd0, drop_count};
        end else if (word_valid) begin
          case (word[31:30])
            TYPE_TRAILER: begin
              state_next    = STATE_CLOSED;
              store_trailer = 1'b1;
              store_data    = overflow ? {TYPE_TRAILER, 2'b10, 12'd0, drop_count} : {TYPE_TRAILER, 2'b00, word[27:0]};
            end
            TYPE_HIT, TYPE_HEADER: begin
              store_word = room_for_hit;
              drop_hit   = !room_for_hit && word[31:30] == TYPE_HIT;
            end
            TYPE_FILL: begin
            end
          endcase
        end
      end

      default: begin
        if (frame_end) begin
          state_next  = STATE_IDLE;
          discard_end = 1'b1;
        end
      end
    endcase
  end

  assign trailer_stored = store_trailer && room_for_trailer;
  assign write_now      = store_word || trailer_stored;

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      overflow      <= 1'b0;
      drop_count    <= '0;
      write_pointer <= '0;
      hitbuf_men    <= 1'b0;
      discard_done  <= 1'b0;
    end else begin
      state      <= state_next;
      hitbuf_men <= write_now;

      // One frame per request
      if (!discard_seen) begin
        discard_done <= 1'b0;
      end else if (discard_end) begin
        discard_done <= 1'b1;
      end

      if (frame_start) begin
        overflow   <= 1'b0;
        drop_count <= '0;
      end else if (drop_hit) begin
        overflow <= 1'b1;
        if (drop_count != 16'hFFFF) begin
          drop_count <= drop_count + 16'd1;
        end
      end

      if (write_now) begin
        write_pointer <= write_pointer + 10'd1;
      end
    end
  end

  always_ff @(posedge link_clk) begin
    if (write_now) begin
      hitbuf_addr  <= write_pointer[8:0];
      hitbuf_wdata <= store_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Published pointers
  // ---------------------------------------------------------------------------
  // The write pointer is published at the edge that writes the word, and the
  // frame count one cycle after the pointer that covers its trailer. Both
  // move by at most one code per cycle, as their synchronisers require.
  logic [3:0] frames_delayed;

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames         <= '0;
      frames_delayed <= '0;
      frames_gray    <= '0;
      wptr_gray      <= '0;
      link_ready     <= 1'b0;
    end else begin
      frames         <= frames_next;
      frames_delayed <= frames;
      frames_gray    <= frames_delayed ^ (frames_delayed >> 1);
      wptr_gray      <= write_pointer ^ (write_pointer >> 1);
      link_ready <= 1'b1;
    end
  end

endmodule
