// ----------------------------------------------------------------------------
// roc_olink_tx.sv  Output FIFO control and byte serialiser
// ----------------------------------------------------------------------------

module roc_olink_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_clear,

  input  logic        fifo_wr_valid,
  input  logic [31:0] fifo_wr_data,
  input  logic        fifo_wr_last,
  output logic [9:0]  fifo_space,
  output logic        fifo_empty,
  output logic        link_idle,

  output logic        fifo_write_enable,
  output logic [8:0]  fifo_write_addr,
  output logic [31:0] fifo_write_data,
  output logic        fifo_read_enable,
  output logic [8:0]  fifo_read_addr,
  input  logic [31:0] fifo_read_data,

  output logic        olink_clk,
  output logic        olink_frame,
  output logic [7:0]  olink_data
);

  localparam int END_DEPTH = 8;
  localparam int END_LIMIT = 4;

  // Forwarded clock
  roc_clock_buf u_clock_buf (
    .clk_in  (clk),
    .clk_out (olink_clk)
  );

  // Write side
  // The packer sits on the drain branch, whose gate stays open for some
  // cycles after the last request, so its valid has fallen before the
  // branch stops and a valid never stands on a stopped clock.
  logic [9:0] write_pointer;
  logic [9:0] read_pointer;

  assign fifo_write_enable = fifo_wr_valid;
  assign fifo_write_addr   = write_pointer[8:0];
  assign fifo_write_data   = fifo_wr_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (fifo_clear) begin
      write_pointer <= '0;
    end else if (fifo_wr_valid) begin
      write_pointer <= write_pointer + 10'd1;
    end
  end

  // End-of-frame addresses
  // Each entry holds the address of a CRC word still in the FIFO. Space is
  // reported as zero once half the entries are taken, which leaves room for
  // the frame ends of items already past the hit queue.
  logic [8:0] end_address [END_DEPTH];
  logic [2:0] end_write_index;
  logic [2:0] end_read_index;
  logic [3:0] end_count;
  logic       end_push;
  logic       end_pop;
  logic       end_match;

  assign end_push  = fifo_wr_valid & fifo_wr_last;
  assign end_match = (end_count != 4'd0) && (end_address[end_read_index] == read_pointer[8:0]);

  always_ff @(posedge clk) begin
    if (end_push) begin
      end_address[end_write_index] <= write_pointer[8:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_write_index <= '0;
      end_read_index  <= '0;
      end_count       <= '0;
    end else if (fifo_clear) begin
      end_write_index <= '0;
      end_read_index  <= '0;
      end_count       <= '0;
    end else begin
      if (end_push) begin
        end_write_index <= end_write_index + 3'd1;
      end
      if (end_pop) begin
        end_read_index <= end_read_index + 3'd1;
      end
      if (end_push && !end_pop) begin
        end_count <= end_count + 4'd1;
      end else if (end_pop && !end_push) begin
        end_count <= end_count - 4'd1;
      end
    end
  end

  // Fill level
  logic [9:0] write_pointer_next;
  logic [9:0] read_pointer_next;
  logic [9:0] used_next;
  logic [9:0] end_count_next;

  assign write_pointer_next = write_pointer + {9'd0, fifo_wr_valid};
  assign read_pointer_next  = read_pointer + {9'd0, fifo_read_enable};
  assign used_next          = write_pointer_next - read_pointer_next;
  assign end_count_next     = {6'd0, end_count} + {9'd0, end_push} - {9'd0, end_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_space <= 10'd512;
    end else if (fifo_clear) begin
      fifo_space <= 10'd512;
    end else if (end_count_next >= 10'(END_LIMIT)) begin
      fifo_space <= '0;
    end else begin
      fifo_space <= 10'd512 - used_next;
    end
  end

  assign fifo_empty = (write_pointer == read_pointer);

  // Read side
  // A word read at edge 0 is in the wrapper's capture register after edge 1
  // and is loaded into the serialiser at edge 2 or later. A new read is
  // issued no earlier than the edge that loads the previous word.
  logic       read_in_flight;
  logic       word_ready;
  logic       flight_header;
  logic       flight_crc;
  logic       ready_header;
  logic       ready_crc;
  logic       next_is_header;
  logic       sending;
  logic [1:0] byte_index;
  logic [23:0] byte_shift;
  logic       word_header;
  logic       word_crc;
  logic       load_word;

  assign load_word        = word_ready & (~sending | (byte_index == 2'd3));
  assign fifo_read_enable = ~fifo_empty & ~read_in_flight & (~word_ready | load_word);
  assign fifo_read_addr   = read_pointer[8:0];
  assign end_pop          = fifo_read_enable & end_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer   <= '0;
      next_is_header <= 1'b1;
    end else if (fifo_clear) begin
      read_pointer   <= '0;
      next_is_header <= 1'b1;
    end else if (fifo_read_enable) begin
      read_pointer   <= read_pointer + 10'd1;
      next_is_header <= end_match;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_in_flight <= 1'b0;
      flight_header  <= 1'b0;
      flight_crc     <= 1'b0;
      word_ready     <= 1'b0;
      ready_header   <= 1'b0;
      ready_crc      <= 1'b0;
    end else begin
      read_in_flight <= fifo_read_enable;
      if (fifo_read_enable) begin
        flight_header <= next_is_header;
        flight_crc    <= end_match;
      end
      if (read_in_flight) begin
        word_ready   <= 1'b1;
        ready_header <= flight_header;
        ready_crc    <= flight_crc;
      end else if (load_word) begin
        word_ready <= 1'b0;
      end
    end
  end

  // Serialiser
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending     <= 1'b0;
      byte_index  <= '0;
      byte_shift  <= '0;
      word_header <= 1'b0;
      word_crc    <= 1'b0;
      olink_frame <= 1'b0;
      olink_data  <= '0;
    end else if (load_word) begin
      sending     <= 1'b1;
      byte_index  <= 2'd0;
      byte_shift  <= fifo_read_data[23:0];
      word_header <= ready_header;
      word_crc    <= ready_crc;
      olink_frame <= 1'b1;
      olink_data  <= fifo_read_data[31:24];
    end else if (sending && byte_index != 2'd3) begin
      byte_index <= byte_index + 2'd1;
      byte_shift <= {byte_shift[15:0], 8'd0};
      olink_data <= byte_shift[23:16];
      case (byte_index)
        2'd0:    olink_frame <= word_header;
        2'd1:    olink_frame <= word_crc;
        default: olink_frame <= 1'b0;
      endcase
    end else begin
      sending     <= 1'b0;
      byte_index  <= '0;
      olink_frame <= 1'b0;
      olink_data  <= '0;
    end
  end

  assign link_idle = ~sending & ~word_ready & ~read_in_flight;

endmodule
