// ----------------------------------------------------------------------------
// roc_mbist.sv  March C- controller for all ten macros
// ----------------------------------------------------------------------------

module roc_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_start,
  input  logic        bist_allowed,
  input  logic [9:0]  collar_fail,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [9:0]  bist_fail_mask,
  output logic        bist_refused,
  output logic [15:0] bist_cycles,
  output logic        bist_mode,
  output logic        bist_en,
  output logic        bist_clear,
  output logic        bist_valid,
  output logic        bist_write,
  output logic        bist_read,
  output logic [9:0]  bist_addr,
  output logic        bist_data
);

  localparam logic [2:0] PHASE_IDLE   = 3'd0;
  localparam logic [2:0] PHASE_ENTER  = 3'd1;
  localparam logic [2:0] PHASE_ENABLE = 3'd2;
  localparam logic [2:0] PHASE_MARCH  = 3'd3;
  localparam logic [2:0] PHASE_LEAVE  = 3'd4;
  localparam logic [2:0] PHASE_EXIT   = 3'd5;
  localparam logic [2:0] PHASE_FLUSH  = 3'd6;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // Cycles for the last read to reach the collar comparators
  localparam logic [2:0] FLUSH_CYCLES = 3'd5;

  logic [2:0] phase;
  logic [2:0] element;
  logic [9:0] address;
  logic       second;
  logic [2:0] flush_count;

  // ---------------------------------------------------------------------------
  // March C- elements
  // ---------------------------------------------------------------------------
  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: r0
  logic       two_ops;
  logic       descending;
  logic       first_data;
  logic       op_write;
  logic       op_data;
  logic       element_done;
  logic [9:0] next_start;

  assign two_ops      = element != 3'd0 && element != LAST_ELEMENT;
  assign descending   = element == 3'd3 || element == 3'd4;
  assign first_data   = element == 3'd2 || element == 3'd4;
  assign op_write     = element == 3'd0 || second;
  assign op_data      = second ? !first_data : first_data;
  assign element_done = (!two_ops || second) && address == (descending ? 10'd0 : 10'd1023);
  assign next_start   = (element == 3'd2 || element == 3'd3) ? 10'd1023 : 10'd0;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // Memory enables stay low for a cycle on each side of a BIST_EN change:
  // ENTER blocks the functional ports before BIST_EN rises, ENABLE and
  // LEAVE issue nothing, and EXIT keeps the block after BIST_EN falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase          <= PHASE_IDLE;
      element        <= '0;
      address        <= '0;
      second         <= 1'b0;
      flush_count    <= '0;
      bist_busy      <= 1'b0;
      bist_done      <= 1'b0;
      bist_fail      <= 1'b0;
      bist_fail_mask <= '0;
      bist_refused   <= 1'b0;
      bist_cycles    <= '0;
    end else begin
      if (bist_busy && bist_cycles != 16'hFFFF) begin
        bist_cycles <= bist_cycles + 16'd1;
      end

      case (phase)
        PHASE_IDLE: begin
          if (bist_start && bist_allowed) begin
            phase          <= PHASE_ENTER;
            bist_busy      <= 1'b1;
            bist_done      <= 1'b0;
            bist_fail      <= 1'b0;
            bist_fail_mask <= '0;
            bist_refused   <= 1'b0;
            bist_cycles    <= 16'd1;
          end else if (bist_start) begin
            bist_refused <= 1'b1;
          end
        end

        PHASE_ENTER: begin
          phase <= PHASE_ENABLE;
        end

        PHASE_ENABLE: begin
          phase   <= PHASE_MARCH;
          element <= '0;
          address <= '0;
          second  <= 1'b0;
        end

        PHASE_MARCH: begin
          if (two_ops && !second) begin
            second <= 1'b1;
          end else if (element_done && element == LAST_ELEMENT) begin
            phase  <= PHASE_LEAVE;
            second <= 1'b0;
          end else if (element_done) begin
            element <= element + 3'd1;
            address <= next_start;
            second  <= 1'b0;
          end else begin
            address <= descending ? address - 10'd1 : address + 10'd1;
            second  <= 1'b0;
          end
        end

        PHASE_LEAVE: begin
          phase <= PHASE_EXIT;
        end

        PHASE_EXIT: begin
          phase       <= PHASE_FLUSH;
          flush_count <= '0;
        end

        default: begin
          flush_count <= flush_count + 3'd1;
          if (flush_count == FLUSH_CYCLES) begin
            phase          <= PHASE_IDLE;
            bist_busy      <= 1'b0;
            bist_done      <= 1'b1;
            bist_fail      <= collar_fail != 10'd0;
            bist_fail_mask <= collar_fail;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Broadcast to the collars
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mode  <= 1'b0;
      bist_en    <= 1'b0;
      bist_clear <= 1'b0;
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_read  <= 1'b0;
    end else begin
      bist_mode  <= phase != PHASE_IDLE && phase != PHASE_FLUSH;
      bist_en    <= phase == PHASE_ENABLE || phase == PHASE_MARCH || phase == PHASE_LEAVE;
      bist_clear <= phase == PHASE_ENTER;
      bist_valid <= phase == PHASE_MARCH;
      bist_write <= phase == PHASE_MARCH && op_write;
      bist_read  <= phase == PHASE_MARCH && !op_write;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= address;
    bist_data <= op_data;
  end

endmodule
