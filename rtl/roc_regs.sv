// ----------------------------------------------------------------------------
// roc_regs.sv  Register map, memory commands and BIST control
// ----------------------------------------------------------------------------

module roc_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        spi_req,
  input  logic        spi_write,
  input  logic [6:0]  spi_addr,
  input  logic [15:0] spi_wdata,
  output logic        spi_ack,
  output logic [15:0] spi_rdata,
  output logic [7:0]  spi_status,
  output logic        spi_hold,

  output logic        drain_start,
  output logic [15:0] timeout,
  output logic [3:0]  link_reset,
  input  logic        drain_active,
  input  logic [15:0] drain_cycles,
  input  logic [15:0] drain_count,
  input  logic [3:0]  lane_ready,
  input  logic        drop_overflow_valid,
  input  logic [15:0] drop_overflow_add,
  input  logic        drop_order,
  input  logic        drop_cluster,

  output logic        mem_req,
  output logic [1:0]  mem_cmd,
  output logic [2:0]  mem_sel,
  output logic [9:0]  mem_addr,
  output logic [63:0] mem_wdata,
  output logic        mem_busy,
  input  logic        mem_ack,
  input  logic [63:0] mem_rdata,

  input  logic        train_end_event,
  input  logic        shutter,
  output logic        inject,
  output logic        power_pulsing,

  input  logic        fifo_empty,
  input  logic        link_idle,

  output logic        bist_start,
  output logic        bist_allowed,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic        bist_refused,
  input  logic [9:0]  bist_fail_mask,
  input  logic [15:0] bist_cycles
);

  // ---------------------------------------------------------------------------
  // Addresses and codes
  // ---------------------------------------------------------------------------
  localparam logic [6:0] ADDR_ID            = 7'h00;
  localparam logic [6:0] ADDR_CONTROL       = 7'h01;
  localparam logic [6:0] ADDR_STATUS        = 7'h02;
  localparam logic [6:0] ADDR_TIMEOUT       = 7'h03;
  localparam logic [6:0] ADDR_DRAIN_CYCLES  = 7'h04;
  localparam logic [6:0] ADDR_DRAIN_COUNT   = 7'h05;
  localparam logic [6:0] ADDR_DROP_OVERFLOW = 7'h06;
  localparam logic [6:0] ADDR_DROP_ORDER    = 7'h07;
  localparam logic [6:0] ADDR_DROP_CLUSTER  = 7'h08;
  localparam logic [6:0] ADDR_FE_CONTROL    = 7'h09;
  localparam logic [6:0] ADDR_MEM_ADDR      = 7'h10;
  localparam logic [6:0] ADDR_MEM_DATA0     = 7'h11;
  localparam logic [6:0] ADDR_MEM_DATA1     = 7'h12;
  localparam logic [6:0] ADDR_MEM_DATA2     = 7'h13;
  localparam logic [6:0] ADDR_MEM_DATA3     = 7'h14;
  localparam logic [6:0] ADDR_MEM_COMMAND   = 7'h15;
  localparam logic [6:0] ADDR_BIST_CONTROL  = 7'h18;
  localparam logic [6:0] ADDR_BIST_STATUS   = 7'h19;
  localparam logic [6:0] ADDR_BIST_CYCLES   = 7'h1A;

  localparam logic [15:0] DIE_ID          = 16'h59A1;
  localparam logic [15:0] TIMEOUT_RESET   = 16'h0800;
  localparam logic [7:0]  STATUS_DONE     = 8'hA1;
  localparam logic [7:0]  STATUS_REFUSED  = 8'hA2;
  localparam logic [7:0]  STATUS_ERROR    = 8'hA4;

  localparam logic [1:0]  MEM_READ  = 2'd2;
  localparam logic [1:0]  MEM_FILL  = 2'd3;

  // ---------------------------------------------------------------------------
  // SPI handshake
  // ---------------------------------------------------------------------------
  logic req_synced;
  logic access_now;
  logic write_now;

  roc_sync #(
    .WIDTH (1)
  ) u_sync_spi (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_req),
    .q     (req_synced)
  );

  assign access_now = req_synced & ~spi_ack;

  // SPI port hold after reset
  // The port stays in reset for 512 cycles after the core reset ends, longer
  // than a whole 48-bit access at 10 MHz, so the rest of an access that was
  // under way when rst_n rose is ignored. Chip select is not sampled here:
  // its 50 ns SPI input budget does not fit a 10 ns crossing bound.
  logic [8:0] hold_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
      spi_hold   <= 1'b1;
    end else if (spi_hold) begin
      hold_count <= hold_count + 9'd1;
      spi_hold   <= hold_count != 9'd511;
    end
  end
  assign write_now  = access_now & spi_write;

  // ---------------------------------------------------------------------------
  // Register state
  // ---------------------------------------------------------------------------
  logic [15:0] drop_overflow_count;
  logic [15:0] drop_order_count;
  logic [15:0] drop_cluster_count;
  logic [2:0]  mem_select;
  logic [9:0]  mem_word;
  logic [15:0] mem_data [4];
  logic        bist_running;

  assign mem_sel   = mem_select;
  assign mem_addr  = mem_word;
  assign mem_wdata = {mem_data[3], mem_data[2], mem_data[1], mem_data[0]};
  assign mem_busy  = mem_req;

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------
  logic        known;
  logic        read_only;
  logic [15:0] read_value;
  logic [7:0]  status_next;
  logic        mem_target_valid;
  logic        mem_command_valid;
  logic        bist_interlock;
  logic        accept_mem_command;
  logic        send_bist_start;
  logic        take_write;

  // A fill covers the whole memory, so only a single-word command checks
  // WORD against the depth of the charge table.
  assign mem_target_valid  = (mem_select < 3'd4) || (mem_select == 3'd4 && (mem_word[9:8] == 2'b00 || spi_wdata[1:0] == MEM_FILL));
  assign mem_command_valid = (spi_wdata[15:2] == '0) && (spi_wdata[1:0] != 2'd0);
  assign bist_interlock    = ~drain_active & ~drain_start & fifo_empty & link_idle & (link_reset == 4'hF);

  always_comb begin
    known      = 1'b1;
    read_only  = 1'b0;
    read_value = '0;
    case (spi_addr)
      ADDR_ID: begin
        read_only  = 1'b1;
        read_value = DIE_ID;
      end
      ADDR_CONTROL: begin
        read_value = {12'd0, link_reset};
      end
      ADDR_STATUS: begin
        read_only  = 1'b1;
        read_value = {8'd0, bist_running, fifo_empty, shutter, drain_active, lane_ready};
      end
      ADDR_TIMEOUT: begin
        read_value = timeout;
      end
      ADDR_DRAIN_CYCLES: begin
        read_only  = 1'b1;
        read_value = drain_cycles;
      end
      ADDR_DRAIN_COUNT: begin
        read_only  = 1'b1;
        read_value = drain_count;
      end
      ADDR_DROP_OVERFLOW: begin
        read_value = drop_overflow_count;
      end
      ADDR_DROP_ORDER: begin
        read_value = drop_order_count;
      end
      ADDR_DROP_CLUSTER: begin
        read_value = drop_cluster_count;
      end
      ADDR_FE_CONTROL: begin
        read_value = {15'd0, power_pulsing};
      end
      ADDR_MEM_ADDR: begin
        read_value = {3'd0, mem_select, mem_word};
      end
      ADDR_MEM_DATA0: begin
        read_value = mem_data[0];
      end
      ADDR_MEM_DATA1: begin
        read_value = mem_data[1];
      end
      ADDR_MEM_DATA2: begin
        read_value = mem_data[2];
      end
      ADDR_MEM_DATA3: begin
        read_value = mem_data[3];
      end
      ADDR_MEM_COMMAND: begin
        read_value = '0;
      end
      ADDR_BIST_CONTROL: begin
        read_value = '0;
      end
      ADDR_BIST_STATUS: begin
        read_only  = 1'b1;
        read_value = {2'd0, bist_fail_mask, bist_refused, bist_fail, bist_done, bist_running};
      end
      ADDR_BIST_CYCLES: begin
        read_only  = 1'b1;
        read_value = bist_cycles;
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  // Status byte
  // A BIST start goes to the controller whether or not the interlock holds,
  // with the interlock as sampled for the status byte, and the controller
  // runs or sets REFUSED on that one decision. A start during a run is
  // answered as refused and does not reach the controller.
  always_comb begin
    status_next        = STATUS_DONE;
    take_write         = 1'b0;
    accept_mem_command = 1'b0;
    send_bist_start    = 1'b0;
    if (!known) begin
      status_next = STATUS_ERROR;
    end else if (spi_write && read_only) begin
      status_next = STATUS_ERROR;
    end else if (spi_write && spi_addr == ADDR_MEM_COMMAND) begin
      if (drain_active || drain_start || bist_running || mem_busy) begin
        status_next = STATUS_REFUSED;
      end else if (!mem_command_valid || !mem_target_valid) begin
        status_next = STATUS_ERROR;
      end else begin
        accept_mem_command = 1'b1;
      end
    end else if (spi_write && spi_addr == ADDR_BIST_CONTROL && spi_wdata[0]) begin
      if (bist_running) begin
        status_next = STATUS_ERROR;
      end else begin
        send_bist_start = 1'b1;
        if (!bist_interlock) begin
          status_next = STATUS_ERROR;
        end
      end
    end else begin
      take_write = spi_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_ack    <= 1'b0;
      spi_rdata  <= '0;
      spi_status <= '0;
    end else if (!req_synced) begin
      spi_ack <= 1'b0;
    end else if (access_now) begin
      spi_ack    <= 1'b1;
      spi_rdata  <= spi_write ? 16'd0 : read_value;
      spi_status <= status_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Register writes
  // ---------------------------------------------------------------------------
  logic write_reg;

  assign write_reg = write_now & take_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_reset    <= '0;
      timeout       <= TIMEOUT_RESET;
      power_pulsing <= 1'b1;
      inject        <= 1'b0;
    end else begin
      inject <= 1'b0;
      if (write_reg && spi_addr == ADDR_CONTROL) begin
        link_reset <= spi_wdata[3:0];
        inject     <= spi_wdata[9];
      end
      if (write_reg && spi_addr == ADDR_TIMEOUT) begin
        timeout <= spi_wdata;
      end
      if (write_reg && spi_addr == ADDR_FE_CONTROL) begin
        power_pulsing <= spi_wdata[0];
      end
    end
  end

  // Drain request
  // The request is held until the reader shows the drain active, and is
  // passed on only while no memory command runs, so a fill that is under
  // way holds off the start of the drain.
  logic drain_request_now;
  logic drain_pending;

  assign drain_request_now = (write_reg && spi_addr == ADDR_CONTROL && spi_wdata[8]) || train_end_event;
  assign drain_start       = drain_pending & ~mem_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_pending <= 1'b0;
    end else if (drain_active) begin
      drain_pending <= 1'b0;
    end else if (drain_request_now) begin
      drain_pending <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Drop counters
  // ---------------------------------------------------------------------------
  logic [16:0] overflow_sum;

  assign overflow_sum = {1'b0, drop_overflow_count} + {1'b0, drop_overflow_add};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_overflow_count <= '0;
      drop_order_count    <= '0;
      drop_cluster_count  <= '0;
    end else begin
      if (write_reg && spi_addr == ADDR_DROP_OVERFLOW) begin
        drop_overflow_count <= '0;
      end else if (drop_overflow_valid) begin
        drop_overflow_count <= overflow_sum[16] ? 16'hFFFF : overflow_sum[15:0];
      end

      if (write_reg && spi_addr == ADDR_DROP_ORDER) begin
        drop_order_count <= '0;
      end else if (drop_order && drop_order_count != 16'hFFFF) begin
        drop_order_count <= drop_order_count + 16'd1;
      end

      if (write_reg && spi_addr == ADDR_DROP_CLUSTER) begin
        drop_cluster_count <= '0;
      end else if (drop_cluster && drop_cluster_count != 16'hFFFF) begin
        drop_cluster_count <= drop_cluster_count + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Memory command port
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req    <= 1'b0;
      mem_cmd    <= '0;
      mem_select <= '0;
      mem_word   <= '0;
      for (int i = 0; i < 4; i++) begin
        mem_data[i] <= '0;
      end
    end else begin
      if (write_now && accept_mem_command) begin
        mem_req <= 1'b1;
        mem_cmd <= spi_wdata[1:0];
      end else if (mem_ack) begin
        mem_req <= 1'b0;
      end

      if (write_reg && spi_addr == ADDR_MEM_ADDR) begin
        mem_select <= spi_wdata[12:10];
        mem_word   <= spi_wdata[9:0];
      end else if (mem_req && mem_ack && mem_cmd != MEM_FILL) begin
        mem_word <= mem_word + 10'd1;
      end

      for (int i = 0; i < 4; i++) begin
        if (write_reg && spi_addr == ADDR_MEM_DATA0 + 7'(i)) begin
          mem_data[i] <= spi_wdata;
        end else if (mem_req && mem_ack && mem_cmd == MEM_READ) begin
          mem_data[i] <= mem_rdata[16*i +: 16];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // BIST control
  // ---------------------------------------------------------------------------
  // A single-cycle start reaches the controller, because the request wakes
  // the BIST clock gate in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start   <= 1'b0;
      bist_allowed <= 1'b0;
    end else begin
      bist_start   <= write_now && send_bist_start;
      bist_allowed <= bist_interlock;
    end
  end

  assign bist_running = bist_start | bist_busy;

endmodule
