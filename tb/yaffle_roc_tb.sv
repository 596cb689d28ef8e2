// ----------------------------------------------------------------------------
// yaffle_roc_tb.sv  Self-checking top-level testbench of Yaffle-ROC
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module yaffle_roc_tb;

  import roc_model::*;
  import roc_tb_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [6:0] REG_ID            = 7'h00;
  localparam logic [6:0] REG_CONTROL       = 7'h01;
  localparam logic [6:0] REG_STATUS        = 7'h02;
  localparam logic [6:0] REG_TIMEOUT       = 7'h03;
  localparam logic [6:0] REG_DRAIN_CYCLES  = 7'h04;
  localparam logic [6:0] REG_DRAIN_COUNT   = 7'h05;
  localparam logic [6:0] REG_DROP_OVERFLOW = 7'h06;
  localparam logic [6:0] REG_DROP_ORDER    = 7'h07;
  localparam logic [6:0] REG_DROP_CLUSTER  = 7'h08;
  localparam logic [6:0] REG_FE_CONTROL    = 7'h09;
  localparam logic [6:0] REG_MEM_ADDR      = 7'h10;
  localparam logic [6:0] REG_MEM_DATA0     = 7'h11;
  localparam logic [6:0] REG_MEM_COMMAND   = 7'h15;
  localparam logic [6:0] REG_BIST_CONTROL  = 7'h18;
  localparam logic [6:0] REG_BIST_STATUS   = 7'h19;
  localparam logic [6:0] REG_BIST_CYCLES   = 7'h1A;

  localparam logic [7:0] DONE     = 8'hA1;
  localparam logic [7:0] REFUSED  = 8'hA2;
  localparam logic [7:0] ERROR    = 8'hA4;
  localparam logic [7:0] IN_RESET = 8'h00;

  localparam int unsigned ANALOG     = 0;
  localparam int unsigned DIGITAL    = 1;
  localparam int unsigned SHUTTER    = 2;
  localparam int unsigned TIME_RESET = 3;
  localparam int unsigned DRAIN      = 4;
  localparam int unsigned FE_INJECT  = 5;

  // Calibration patterns: even rows class 10 and odd rows class 5 by the
  // fill, classes 3 and 12 in the words written one by one.
  localparam logic [63:0] CLASS_FILL  = 64'h5A5A_5A5A_5A5A_5A5A;
  localparam logic [63:0] CLASS_WORD  = 64'h3CC3_3CC3_3CC3_3CC3;
  localparam logic [63:0] CHARGE_FILL = {16'd1111, 16'd777, 16'd555, 16'd333};

  // ==========================================================================
  // Die and its surroundings
  // ==========================================================================

  logic       clk         = 1'b0;
  logic       rst_n       = 1'b1;
  logic       train_pre   = 1'b0;
  logic       train_start = 1'b0;
  logic       train_end   = 1'b0;
  logic       spi_sclk;
  logic       spi_cs_n;
  logic       spi_mosi;
  logic       spi_miso;
  logic       test_mode   = 1'b0;
  logic       scan_en     = 1'b0;
  logic [3:0] scan_in     = 4'h0;
  logic [3:0] scan_out;
  logic       link0_clk;
  logic       link0_frame;
  logic [3:0] link0_data;
  logic       link1_clk;
  logic       link1_frame;
  logic [3:0] link1_data;
  logic       link2_clk;
  logic       link2_frame;
  logic [3:0] link2_data;
  logic       link3_clk;
  logic       link3_frame;
  logic [3:0] link3_data;
  logic       olink_clk;
  logic       olink_frame;
  logic [7:0] olink_data;
  logic       fe_pwr_analog;
  logic       fe_pwr_digital;
  logic       fe_shutter;
  logic       fe_time_reset;
  logic       fe_drain;
  logic       fe_inject;

  yaffle_roc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .train_pre      (train_pre),
    .train_start    (train_start),
    .train_end      (train_end),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .link0_clk      (link0_clk),
    .link0_frame    (link0_frame),
    .link0_data     (link0_data),
    .link1_clk      (link1_clk),
    .link1_frame    (link1_frame),
    .link1_data     (link1_data),
    .link2_clk      (link2_clk),
    .link2_frame    (link2_frame),
    .link2_data     (link2_data),
    .link3_clk      (link3_clk),
    .link3_frame    (link3_frame),
    .link3_data     (link3_data),
    .olink_clk      (olink_clk),
    .olink_frame    (olink_frame),
    .olink_data     (olink_data),
    .fe_pwr_analog  (fe_pwr_analog),
    .fe_pwr_digital (fe_pwr_digital),
    .fe_shutter     (fe_shutter),
    .fe_time_reset  (fe_time_reset),
    .fe_drain       (fe_drain),
    .fe_inject      (fe_inject)
  );

  roc_tb_link u_link0 (.link_clk(link0_clk), .link_frame(link0_frame), .link_data(link0_data));
  roc_tb_link u_link1 (.link_clk(link1_clk), .link_frame(link1_frame), .link_data(link1_data));
  roc_tb_link u_link2 (.link_clk(link2_clk), .link_frame(link2_frame), .link_data(link2_data));
  roc_tb_link u_link3 (.link_clk(link3_clk), .link_frame(link3_frame), .link_data(link3_data));

  roc_tb_spi u_spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  roc_tb_olink u_olink (
    .clk         (clk),
    .rst_n       (rst_n),
    .olink_clk   (olink_clk),
    .olink_frame (olink_frame),
    .olink_data  (olink_data)
  );

  roc_tb_fe_monitor u_fe (
    .clk      (clk),
    .rst_n    (rst_n),
    .launch   (scan_out[2]),
    .controls ({fe_inject, fe_drain, fe_time_reset, fe_shutter, fe_pwr_digital, fe_pwr_analog})
  );

  // ==========================================================================
  // Run settings and bench state
  // ==========================================================================

  real             period      = 10.0;
  bit              clock_on    = 0;
  string           test_name   = "workload";
  int unsigned     seed        = 1;
  real             watchdog_us = 2000.0;
  roc_tb_random    random;
  roc_memories     memories;

  // Shadows of the die's registers
  int unsigned     drains_done;
  logic [3:0]      link_reset;
  logic [15:0]     timeout_value;
  logic [15:0]     mem_address;
  logic [15:0]     mem_data [4];
  int unsigned     expected_drop_order;
  int unsigned     expected_drop_overflow;
  bit              cluster_drops;

  // Accumulator count from the probe drain
  int unsigned     accumulators = 12;

  // Drain timing
  realtime         drain_start_time;
  realtime         drain_end_time;
  real             drain_limit_ns = 200000.0;

  // ==========================================================================
  // Clocks and static checks
  // ==========================================================================

  always begin
    wait (clock_on);
    #(period / 2.0);
    clk = ~clk;
  end

  bit checks_on = 0;

  always @(posedge clk)
    if (checks_on && rst_n && scan_out[3] !== 1'b0)
      fail($sformatf("scan_out[3] is %b in functional mode", scan_out[3]));

  // ==========================================================================
  // Link tasks
  // ==========================================================================

  task automatic link_send(int unsigned lane, logic [31:0] words [$], int stall_at = -1,
                           realtime stall_until = 0, int stray = 0);
    case (lane)
      0: u_link0.send(words, stall_at, stall_until, stray);
      1: u_link1.send(words, stall_at, stall_until, stray);
      2: u_link2.send(words, stall_at, stall_until, stray);
      default: u_link3.send(words, stall_at, stall_until, stray);
    endcase
  endtask

  function automatic bit links_busy();
    return u_link0.busy || u_link1.busy || u_link2.busy || u_link3.busy;
  endfunction

  function automatic realtime link_frame_end(int unsigned lane);
    case (lane)
      0: return u_link0.frame_end;
      1: return u_link1.frame_end;
      2: return u_link2.frame_end;
      default: return u_link3.frame_end;
    endcase
  endfunction

  function automatic realtime link_frame_start(int unsigned lane);
    case (lane)
      0: return u_link0.frame_start;
      1: return u_link1.frame_start;
      2: return u_link2.frame_start;
      default: return u_link3.frame_start;
    endcase
  endfunction

  function automatic void link_clock(int unsigned lane, bit run);
    case (lane)
      0: u_link0.running = run;
      1: u_link1.running = run;
      2: u_link2.running = run;
      default: u_link3.running = run;
    endcase
  endfunction

  function automatic void link_clocks(bit run);
    u_link0.running = run;
    u_link1.running = run;
    u_link2.running = run;
    u_link3.running = run;
  endfunction

  function automatic void link_abort();
    u_link0.stop_frame();
    u_link1.stop_frame();
    u_link2.stop_frame();
    u_link3.stop_frame();
  endfunction

  // Each source has a phase and a frequency error of its own
  function automatic void link_setup();
    u_link0.half_period = 10.0;
    u_link1.half_period = 9.999;
    u_link2.half_period = 10.0015;
    u_link3.half_period = 10.0005;
    u_link0.phase = 0.1 * random.below(200);
    u_link1.phase = 0.1 * random.below(200);
    u_link2.phase = 0.1 * random.below(200);
    u_link3.phase = 0.1 * random.below(200);
  endfunction

  // ==========================================================================
  // SPI and registers
  // ==========================================================================

  task automatic spi_transfer(bit write, logic [6:0] address, logic [15:0] data,
                              int unsigned bits, output logic [15:0] read_data,
                              output logic [7:0] status, output logic [47:0] sampled);
    u_spi.access({write, address, data, 24'h000000}, bits, sampled);
    if (rst_n && sampled[47:24] !== 24'h000000)
      fail($sformatf("spi_miso high in bits 0 to 23 of an access to %02h: %06h", address,
                     sampled[47:24]));
    if (rst_n && write && sampled[23:8] !== 16'h0000)
      fail($sformatf("spi_miso high in bits 24 to 39 of a write to %02h: %04h", address,
                     sampled[23:8]));
    read_data = sampled[23:8];
    status    = sampled[7:0];
  endtask

  function automatic void shadow_write(logic [6:0] address, logic [15:0] data);
    case (address)
      REG_CONTROL:       link_reset             = data[3:0];
      REG_TIMEOUT:       timeout_value          = data;
      REG_FE_CONTROL:    u_fe.power_pulsing     = data[0];
      REG_MEM_ADDR:      mem_address            = data & 16'h1FFF;
      REG_DROP_ORDER:    expected_drop_order    = 0;
      REG_DROP_OVERFLOW: expected_drop_overflow = 0;
      REG_DROP_CLUSTER: begin
        cluster_drops = 0;
        u_olink.clear_cluster_count();
      end
      default:
        if (address >= REG_MEM_DATA0 && address < REG_MEM_DATA0 + 4)
          mem_data[address - REG_MEM_DATA0] = data;
    endcase
  endfunction

  task automatic reg_write(logic [6:0] address, logic [15:0] data,
                           logic [7:0] expected_status = DONE);
    logic [15:0] read_data;
    logic [7:0]  status;
    logic [47:0] sampled;
    spi_transfer(1, address, data, 48, read_data, status, sampled);
    if (status !== expected_status)
      fail($sformatf("write %04h to %02h: status %02h, expected %02h", data, address, status,
                     expected_status));
    if (read_data !== 16'h0000)
      fail($sformatf("write to %02h returned read data %04h", address, read_data));
    if (status === DONE)
      shadow_write(address, data);
  endtask

  task automatic reg_read(logic [6:0] address, output logic [15:0] data,
                          input logic [7:0] expected_status = DONE);
    logic [7:0]  status;
    logic [47:0] sampled;
    spi_transfer(0, address, 16'h0000, 48, data, status, sampled);
    if (status !== expected_status)
      fail($sformatf("read of %02h: status %02h, expected %02h", address, status,
                     expected_status));
  endtask

  task automatic reg_expect(logic [6:0] address, logic [15:0] value, logic [15:0] mask = 16'hFFFF,
                            string name = "");
    logic [15:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %02h %s reads %04h, expected %04h under mask %04h", address, name,
                     data, value, mask));
  endtask

  task automatic control_write(logic [3:0] lanes, bit drain_start = 0, bit inject = 0,
                               logic [7:0] expected_status = DONE);
    reg_write(REG_CONTROL, {6'b0, inject, drain_start, 4'b0, lanes}, expected_status);
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  function automatic void reset_shadows();
    drains_done            = 0;
    link_reset             = 4'h0;
    timeout_value          = 16'h0800;
    mem_address            = 16'h0000;
    expected_drop_order    = 0;
    expected_drop_overflow = 0;
    cluster_drops          = 0;
    u_fe.power_pulsing     = 1;
    u_olink.clear_cluster_count();
    foreach (mem_data[i])
      mem_data[i] = 16'h0000;
  endfunction

  task automatic assert_reset();
    rst_n = 1'b0;
    link_abort();
    u_olink.clear_expected();
    u_fe.clear();
    reset_shadows();
  endtask

  // The first access starts 6 us after the rise of rst_n, the earliest time
  // that the interface allows.
  task automatic release_reset(bit first_access = 1);
    #(0.01 * random.below(100 * int'(period)));
    rst_n = 1'b1;
    #(6000.0);
    if (first_access)
      reg_expect(REG_ID, 16'h59A1, 16'hFFFF, "ID");
  endtask

  // rst_n falls just after time 0: the reset is asynchronous, and an RTL
  // simulation only sees it act on the falling edge where the clock of a
  // register is gated off during reset.
  task automatic power_on();
    #(1.0);
    rst_n = 1'b0;
    reset_shadows();
    u_olink.period = period;
    u_fe.period    = period;
    link_setup();
    link_clocks(1);
    #(30 * period);
    // Gate-level runs start from random state: judge nothing before here
    checks_on     = 1;
    u_spi.check   = 1;
    u_olink.check = 1;
    u_fe.check    = 1;
    #(20 * period);
    release_reset();
    fe_expect_all_low();
  endtask

  task automatic fe_expect_all_low();
    if ({fe_inject, fe_drain, fe_time_reset, fe_shutter, fe_pwr_digital, fe_pwr_analog} !== 6'b0)
      fail($sformatf("front-end controls %b after reset",
                     {fe_inject, fe_drain, fe_time_reset, fe_shutter, fe_pwr_digital,
                      fe_pwr_analog}));
  endtask

  // ==========================================================================
  // Memories
  // ==========================================================================

  function automatic logic [63:0] charge_word(int unsigned pixel_class, int unsigned tot);
    logic [63:0] value;
    for (int f = 0; f < 4; f++)
      value[16 * f +: 16] = 16'(60 + 40 * tot + 23 * pixel_class + 150 * f);
    return value;
  endfunction

  task automatic mem_select(int unsigned select, int unsigned word);
    logic [15:0] value;
    value = {3'b000, 3'(select), 10'(word)};
    if (value != mem_address)
      reg_write(REG_MEM_ADDR, value);
  endtask

  task automatic mem_load_data(logic [63:0] value);
    for (int i = 0; i < 4; i++)
      if (value[16 * i +: 16] != mem_data[i])
        reg_write(REG_MEM_DATA0 + 7'(i), value[16 * i +: 16]);
  endtask

  task automatic mem_write(int unsigned select, int unsigned word, logic [63:0] value);
    mem_select(select, word);
    mem_load_data(value);
    reg_write(REG_MEM_COMMAND, 16'd1);
    memories.write(select, word, value);
    mem_address[9:0] = mem_address[9:0] + 10'd1;
  endtask

  // A fill runs for 1,024 core cycles (256 for the charge table) from the
  // command. The next access waits for its end, because the effect of a
  // register write during a fill is not specified.
  task automatic mem_fill(int unsigned select, logic [63:0] value);
    realtime fill_end;
    mem_select(select, select == 4 && mem_address[9:0] > 255 ? 0 : mem_address[9:0]);
    mem_load_data(value);
    reg_write(REG_MEM_COMMAND, 16'd3);
    fill_end = u_spi.bit23_time + (select == 4 ? 256 : 1024) * period + 40 * period;
    memories.fill(select, value);
    if ($realtime < fill_end)
      #(fill_end - $realtime);
  endtask

  task automatic mem_read_check(int unsigned select, int unsigned word);
    logic [63:0] value;
    mem_select(select, word);
    reg_write(REG_MEM_COMMAND, 16'd2);
    mem_address[9:0] = mem_address[9:0] + 10'd1;
    value = memories.read(select, word);
    for (int i = 0; i < 4; i++) begin
      reg_expect(REG_MEM_DATA0 + 7'(i), value[16 * i +: 16], 16'hFFFF,
                 $sformatf("memory %0d word %0d", select, word));
      mem_data[i] = value[16 * i +: 16];
    end
  endtask

  task automatic load_memories(int unsigned charge_words, logic [9:0] class_addresses [$]);
    for (int f = 0; f < 4; f++)
      mem_fill(f, CLASS_FILL);
    mem_fill(4, CHARGE_FILL);
    foreach (class_addresses[i])
      mem_write(i % 4, class_addresses[i], CLASS_WORD);
    // Class 5 first, then class 3
    for (int i = 0; i < int'(charge_words); i++)
      mem_write(4, {i < 16 ? 4'd5 : 4'd3, 4'(i % 16)}, charge_word(i < 16 ? 5 : 3, i % 16));
  endtask

  task automatic load_memories_light();
    logic [9:0] addresses [$];
    addresses = '{{7'd10, 3'd0}, {7'd20, 3'd5}, {7'd60, 3'd0}, {7'd5, 3'd7}};
    load_memories(6, addresses);
  endtask

  // ==========================================================================
  // Drains and expected frames
  // ==========================================================================

  // Frames whose run of the model drops clusters are compared against every
  // allowed accumulator count, because the bench does not know the die's.
  function automatic void expect_frame(int unsigned lane, roc_link_frame frame, string name,
                                       bit lane_reset = 0);
    roc_tb_expect    item;
    roc_frame_result result;
    item            = new();
    item.name       = name;
    item.lane_reset = lane_reset;
    frame.lane      = lane;
    result          = model_frame(frame, drains_done, memories, 12);
    if (result.drop_cluster == 0) begin
      item.alternatives.push_back(result);
    end else begin
      for (int unsigned acc = 12; acc <= 24; acc++)
        item.alternatives.push_back(model_frame(frame, drains_done, memories, acc));
      cluster_drops = 1;
    end
    if (!lane_reset) begin
      expected_drop_order    += result.drop_order;
      expected_drop_overflow += result.drop_overflow;
      if (expected_drop_overflow > 65535)
        expected_drop_overflow = 65535;
    end
    u_olink.push(lane, item);
  endfunction

  function automatic roc_link_frame link_frame(int unsigned lane, logic [31:0] words [$],
                                               int timeout_words = -1);
    roc_link_frame frame;
    frame               = new(lane);
    frame.words         = words;
    frame.timeout_words = timeout_words;
    return frame;
  endfunction

  // fe_drain must rise within the window of the access or train input
  task automatic drain_started(real within_ns);
    realtime limit;
    limit = $realtime + within_ns;
    while (fe_drain !== 1'b1 && $realtime < limit)
      @(posedge clk);
    if (fe_drain !== 1'b1)
      fail("fe_drain did not rise for the drain");
    drain_start_time = u_fe.last_rise[DRAIN];
    u_fe.expect_level(DRAIN, 0, drain_limit_ns);
  endtask

  task automatic start_drain_spi();
    u_fe.expect_level(DRAIN, 1, 6000.0);
    control_write(link_reset, 1);
    drain_started(20 * period);
  endtask

  task automatic wait_drain_end(real limit_ns = 0);
    realtime limit;
    limit = $realtime + (limit_ns > 0 ? limit_ns : drain_limit_ns);
    while (fe_drain !== 1'b0 && $realtime < limit)
      @(posedge clk);
    if (fe_drain !== 1'b0) begin
      fail("fe_drain did not fall: the drain did not end");
      return;
    end
    drain_end_time = u_fe.last_fall[DRAIN];
    drains_done++;
  endtask

  // The drain ends once the last frame is in the output FIFO, which the
  // link empties in at most 512 x 4 core cycles.
  task automatic wait_output(real limit_ns = 0);
    realtime limit;
    limit = $realtime + (limit_ns > 0 ? limit_ns : 2200 * period);
    while (u_olink.pending() != 0 && $realtime < limit)
      @(posedge clk);
    if (u_olink.pending() != 0)
      for (int f = 0; f < 4; f++)
        foreach (u_olink.expected[f][i])
          fail($sformatf("output frame %s of front end %0d never arrived",
                         u_olink.expected[f][i].name, f));
    u_olink.clear_expected();
    #(10 * period);
    if (u_olink.in_frame)
      fail("output frame left unfinished");
  endtask

  task automatic wait_links_idle(real limit_ns = 100000.0);
    realtime limit;
    limit = $realtime + limit_ns;
    while (links_busy() && $realtime < limit)
      #(100.0);
    if (links_busy())
      fail("link driver still busy");
  endtask

  task automatic check_counters();
    reg_expect(REG_DRAIN_COUNT, 16'(drains_done), 16'hFFFF, "DRAIN_COUNT");
    reg_expect(REG_DROP_ORDER, 16'(expected_drop_order), 16'hFFFF, "DROP_ORDER");
    reg_expect(REG_DROP_OVERFLOW, 16'(expected_drop_overflow), 16'hFFFF, "DROP_OVERFLOW");
    if (!cluster_drops) begin
      reg_expect(REG_DROP_CLUSTER, 16'h0000, 16'hFFFF, "DROP_CLUSTER");
    end else if (!u_olink.cluster_unknown) begin
      logic [15:0] value;
      reg_read(REG_DROP_CLUSTER, value);
      if (value < u_olink.cluster_low || value > u_olink.cluster_high)
        fail($sformatf("DROP_CLUSTER %0d, expected %0d to %0d from the frames' records", value,
                       u_olink.cluster_low, u_olink.cluster_high));
    end
  endtask

  // With every frame complete before the drain and too few records to fill
  // the output FIFO, the reader takes one word per cycle, with a few cycles
  // at each change of lane.
  task automatic print_drain_cycles(string name, int unsigned words_read, bit full_rate = 0);
    logic [15:0] cycles;
    reg_read(REG_DRAIN_CYCLES, cycles);
    note($sformatf("drain %s: DRAIN_CYCLES %0d for %0d words", name, cycles, words_read));
    if (cycles + 1 < words_read)
      fail($sformatf("DRAIN_CYCLES %0d is below %0d words read less one", cycles, words_read));
    if (full_rate && cycles > words_read + 16)
      fail($sformatf("DRAIN_CYCLES %0d for %0d words read at full rate", cycles, words_read));
  endtask

  // ==========================================================================
  // Train inputs
  // ==========================================================================

  real     train_latency   = 0;
  realtime train_rise_time = 0;

  task automatic train_pulse(int unsigned which);
    #(0.01 * random.below(1000));
    train_rise_time = $realtime;
    case (which)
      0: train_pre = 1'b1;
      1: train_start = 1'b1;
      default: train_end = 1'b1;
    endcase
    #(100.0);
    train_pre   = 1'b0;
    train_start = 1'b0;
    train_end   = 1'b0;
  endtask

  // No latency is specified for the train inputs. The bench allows 20 core
  // cycles: synchroniser, edge detect and the fe_clk phase.
  task automatic train_pre_event();
    train_latency = 20 * period;
    if (!fe_pwr_analog)
      u_fe.expect_level(ANALOG, 1, train_latency + 100.0 + 10.0);
    if (!fe_pwr_digital)
      u_fe.expect_level(DIGITAL, 1, train_latency + 100.0 + 10.0);
    train_pulse(0);
  endtask

  task automatic train_start_event();
    train_latency = 20 * period;
    u_fe.expect_level(SHUTTER, 1, train_latency + 110.0);
    u_fe.expect_pulse(TIME_RESET, train_latency + 110.0);
    train_pulse(1);
  endtask

  task automatic train_end_event(bit drain_expected = 1);
    train_latency = 20 * period;
    if (fe_shutter)
      u_fe.expect_level(SHUTTER, 0, train_latency + 110.0);
    if (drain_expected) begin
      u_fe.expect_level(DRAIN, 1, train_latency + 110.0);
      if (u_fe.power_pulsing && fe_pwr_analog)
        u_fe.expect_level(ANALOG, 0, train_latency + 110.0);
    end
    train_pulse(2);
    if (drain_expected)
      drain_started(train_latency);
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0] case_words [0:8191];

  task automatic read_cases(string file, output roc_tb_case_frame frames [$],
                            output int unsigned drains);
    int unsigned index;
    int unsigned drain;
    foreach (case_words[i])
      case_words[i] = 32'hEEEE_EEEE;
    $readmemh(file, case_words);
    frames.delete();
    index = 0;
    drain = 0;
    while (index < $size(case_words) && case_words[index] != 32'hEEEE_EEEE) begin
      if (case_words[index] == 32'hDDDD_DDDD) begin
        drain++;
        index++;
      end else if (case_words[index][31:26] == 6'b110100) begin
        roc_tb_case_frame frame;
        int unsigned      count;
        frame         = new();
        frame.drain   = drain;
        frame.lane    = case_words[index][25:24];
        frame.mode    = case_words[index][23:16];
        count         = case_words[index][15:0];
        frame.stall   = case_words[index + 1][15:0];
        frame.nibbles = case_words[index + 1][19:16];
        for (int i = 0; i < int'(count); i++)
          frame.words.push_back(case_words[index + 2 + i]);
        frames.push_back(frame);
        index += 2 + count;
      end else begin
        fail($sformatf("%s: word %08h at %0d is no descriptor", file, case_words[index], index));
        break;
      end
    end
    drains = drain + 1;
    if (frames.size() == 0)
      fail($sformatf("%s holds no frames", file));
    note($sformatf("%s: %0d frames in %0d drains", file, frames.size(), drains));
  endtask

  // Runs one drain of a case file. Frames that follow a late or stalled
  // frame are kept in stored[] and read by the next drain.
  task automatic case_drain(string file, roc_tb_case_frame frames [$], int unsigned drain,
                            inout roc_link_frame stored [4], output int unsigned words_read,
                            output bit stored_before, output int unsigned output_words);
    roc_link_frame reading [4];
    real           timeout_ns;
    realtime       late_time;

    timeout_ns    = real'(timeout_value) * 16.0 * period;
    words_read    = 0;
    output_words  = 0;
    stored_before = 1;
    foreach (reading[f]) begin
      reading[f] = stored[f];
      stored[f]  = null;
      if (reading[f] == null)
        foreach (frames[i])
          if (frames[i].drain == drain && frames[i].lane == f && frames[i].mode != MODE_FOLLOW &&
              reading[f] == null)
            reading[f] = link_frame(f, frames[i].words,
                                    frames[i].mode == MODE_LATE  ? 0 :
                                    frames[i].mode == MODE_STALL ? int'(frames[i].stall) : -1);
      if (reading[f] != null && !link_reset[f]) begin
        logic [31:0] stored_words [$];
        bit          complete;
        expect_frame(f, reading[f], $sformatf("%s drain %0d lane %0d", file, drain, f));
        receive(reading[f], stored_words, complete);
        words_read   += stored_words.size();
        output_words += u_olink.expected[f][u_olink.expected[f].size() - 1].alternatives[0].words.size();
      end
    end

    // Frames that wait in their buffers for the drain
    foreach (frames[i])
      if (frames[i].drain == drain && frames[i].mode == MODE_EARLY)
        fork
          automatic int unsigned lane = frames[i].lane;
          automatic int unsigned index = i;
          link_send(lane, frames[index].words);
        join_none
    #(1.0);
    wait_links_idle();
    foreach (frames[i])
      if (frames[i].drain == drain && frames[i].mode inside {MODE_NORMAL, MODE_LATE, MODE_STALL})
        stored_before = 0;

    start_drain_spi();
    late_time = drain_start_time + timeout_ns + 3000.0;
    foreach (frames[i])
      if (frames[i].drain == drain && frames[i].mode == MODE_FOLLOW)
        stored[frames[i].lane] = link_frame(frames[i].lane, frames[i].words);

    for (int f = 0; f < 4; f++)
      fork
        automatic int unsigned lane = f;
        begin
          foreach (frames[i])
            if (frames[i].drain == drain && frames[i].lane == lane &&
                frames[i].mode != MODE_EARLY) begin
              case (frames[i].mode)
                MODE_LATE: begin
                  if ($realtime < late_time)
                    #(late_time - $realtime);
                  link_send(lane, frames[i].words);
                end
                MODE_STALL:
                  link_send(lane, frames[i].words, frames[i].stall, late_time, frames[i].nibbles);
                default: begin
                  #(0.1 * random.below(1000));
                  link_send(lane, frames[i].words, -1, 0, frames[i].nibbles);
                end
              endcase
            end
        end
      join_none

    wait_drain_end();
    wait_output();
    wait_links_idle(timeout_ns + 200000.0);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Workload: one whole train cycle with four full frames
  // --------------------------------------------------------------------------

  task automatic test_workload();
    roc_tb_frame_shape shape;
    logic [31:0]       words [3][4][$];
    roc_link_frame     frames [4];
    logic [9:0]        addresses [$];
    realtime           idle_start [3];
    realtime           idle_end [3];
    realtime           sent [3];
    realtime           drained [3];
    logic [15:0]       cycles;
    int unsigned       largest;

    power_on();

    // Frames first, so that the class words written one by one are hit
    shape = new(510);
    for (int t = 0; t < 3; t++)
      for (int f = 0; f < 4; f++) begin
        roc_frame_result result;
        for (int attempt = 0; attempt < 10; attempt++) begin
          cluster_frame(random, shape, 16'(16'h1000 + 16 * t + f), words[t][f]);
          result = model_frame(link_frame(f, words[t][f]), 0, memories, 12);
          if (result.max_open <= 12 && result.hit_count == 510)
            break;
        end
        if (result.max_open > 12 || result.hit_count != 510)
          fail($sformatf("workload frame %0d: %0d hits, %0d clusters open at once", f,
                         result.hit_count, result.max_open));
        note($sformatf("workload train %0d frame %0d: %0d records, at most %0d clusters open",
                       t, f, result.records.size(), result.max_open));
      end
    for (int k = 0; k < 2; k++)
      for (int f = 0; f < 4; f++) begin
        logic [31:0] hit;
        hit = words[0][f][1 + 200 * k];
        addresses.push_back({hit[27:21], hit[20:18]});
      end
    load_memories(32, addresses);
    mem_read_check(4, {4'd5, 4'd7});
    mem_read_check(1, addresses[1]);
    fe_expect_all_low();

    largest = 0;
    for (int t = 0; t < 3; t++) begin
      // Train: the front ends stop their link clocks inside it
      train_pre_event();
      #(1000.0);
      link_clocks(0);
      train_start_event();
      idle_start[t] = train_rise_time;
      #(5000.0);
      for (int f = 0; f < 4; f++) begin
        frames[f] = link_frame(f, words[t][f]);
        expect_frame(f, frames[f], $sformatf("workload train %0d lane %0d", t, f));
      end
      fork
        train_end_event();
        begin
          wait (train_end === 1'b1);
          link_clocks(1);
        end
      join
      idle_end[t] = train_rise_time;

      // Every front end sends once it sees fe_drain
      for (int f = 0; f < 4; f++)
        fork
          automatic int unsigned lane = f;
          begin
            #(0.1 * random.below(500));
            link_send(lane, words[t][lane]);
          end
        join_none
      #(100.0);
      wait_links_idle();
      sent[t] = 0;
      for (int f = 0; f < 4; f++)
        if (link_frame_end(f) > sent[t])
          sent[t] = link_frame_end(f);
      wait_drain_end();
      drained[t] = drain_end_time;
      wait_output();

      reg_read(REG_DRAIN_CYCLES, cycles);
      note($sformatf("train %0d: DRAIN_CYCLES %0d", t, cycles));
      if (cycles < 2047)
        fail($sformatf("DRAIN_CYCLES %0d below the 2,048 words read", cycles));
      if (cycles >= 2600)
        fail($sformatf("DRAIN_CYCLES %0d: four full frames must be read in under 2,600 cycles",
                       cycles));
      if (cycles > largest)
        largest = cycles;
      check_counters();
      reg_expect(REG_STATUS, 16'h004F, 16'h00FF, "STATUS after the drain");
    end

    // Windows of the second train for the power figures
    $display("FIGURE drain_cycles %0d", largest);
    $display("FIGURE idle_start_ns %0d", longint'(idle_start[1]));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end[1]));
    $display("FIGURE drain_start_ns %0d", longint'(sent[1]));
    $display("FIGURE drain_end_ns %0d", longint'(drained[1]));
  endtask

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------

  task automatic small_frames(int unsigned hits, int unsigned ident, output roc_link_frame frames [4]);
    roc_tb_frame_shape shape;
    logic [31:0]       words [$];
    shape = new(hits);
    for (int f = 0; f < 4; f++) begin
      cluster_frame(random, shape, 16'(ident + f), words);
      frames[f] = link_frame(f, words);
    end
  endtask

  task automatic send_frames(roc_link_frame frames [4]);
    for (int f = 0; f < 4; f++)
      if (frames[f] != null)
        fork
          automatic int unsigned lane = f;
          begin
            #(0.1 * random.below(1000));
            link_send(lane, frames[lane].words);
          end
        join_none
  endtask

  task automatic test_mbist();
    real           leads [$] = '{35.0, 25.0, 15.0};
    roc_link_frame frames [4];
    realtime       start_time;
    realtime       done_time;
    logic [15:0]   cycles;
    realtime       limit;

    power_on();
    control_write(4'hF);
    #(500.0);
    reg_expect(REG_STATUS, 16'h0040, 16'h00FF, "STATUS with every lane in reset");
    reg_expect(REG_BIST_STATUS, 16'h0000, 16'hFFFF, "BIST_STATUS after reset");

    // Complete run
    reg_write(REG_BIST_CONTROL, 16'h0001);
    start_time = u_spi.bit23_time;
    reg_expect(REG_BIST_STATUS, 16'h0001, 16'h000F, "BIST_STATUS while busy");
    reg_expect(REG_STATUS, 16'h0080, 16'h0080, "STATUS.BIST_BUSY");
    reg_write(REG_MEM_COMMAND, 16'd2, REFUSED);
    limit = $realtime + 600000.0;
    while (scan_out[0] !== 1'b1 && $realtime < limit)
      @(posedge clk);
    done_time = $realtime;
    if (scan_out[0] !== 1'b1)
      fail("BIST done never showed on scan_out[0]");
    if (scan_out[1] !== 1'b0)
      fail("BIST fail shows on scan_out[1]");
    reg_expect(REG_BIST_STATUS, 16'h0002, 16'hFFFF, "BIST_STATUS after the run");
    reg_read(REG_BIST_CYCLES, cycles);
    $display("FIGURE mbist_cycles %0d", cycles);
    if (cycles == 0 || real'(cycles) > (done_time - start_time) / period + 2)
      fail($sformatf("BIST_CYCLES %0d against %.0f cycles from start to done", cycles,
                     (done_time - start_time) / period));
    reg_expect(REG_STATUS, 16'h0040, 16'h00C0, "STATUS: output FIFO empty after BIST");

    // Refused with a lane out of reset
    control_write(4'hE);
    reg_write(REG_BIST_CONTROL, 16'h0001, ERROR);
    reg_expect(REG_BIST_STATUS, 16'h0008, 16'h0009, "BIST_STATUS.REFUSED");

    // Memories loaded again, then a drain with a refused start inside
    control_write(4'h0);
    load_memories_light();
    small_frames(120, 16'h2000, frames);
    foreach (frames[f])
      expect_frame(f, frames[f], $sformatf("after BIST lane %0d", f));
    start_drain_spi();
    send_frames(frames);
    reg_write(REG_BIST_CONTROL, 16'h0001, ERROR);
    reg_expect(REG_BIST_STATUS, 16'h0008, 16'h0009, "BIST_STATUS.REFUSED in a drain");
    wait_drain_end();
    wait_output();
    wait_links_idle();
    check_counters();
    bist_start_at_output_end(leads);
  endtask

  // Changes of scan_out[0] count BIST runs that clear and set DONE
  int unsigned bist_done_changes = 0;

  always @(scan_out[0])
    if (checks_on && rst_n)
      bist_done_changes++;

  // BIST starts whose bit 23 is sampled just before the last byte of a
  // drain's output is sampled. The last word is then still on the output
  // link, so a start must be refused with REFUSED set and no run, unless
  // the die answers A1 and runs. A run leaves the memories undefined, and
  // only lane 0 drains after it, so its class memory and the charge table
  // are filled again.
  task automatic bist_start_at_output_end(real leads [$]);
    roc_tb_frame_shape shape;
    logic [31:0]       words [$];
    roc_link_frame     frame;
    logic [15:0]       cycles_before;
    logic [15:0]       value;

    shape         = new(300);
    shape.largest = 1;
    reg_read(REG_BIST_CYCLES, cycles_before);

    foreach (leads[i]) begin
      int unsigned last_word;
      int unsigned count;
      int unsigned changes;
      realtime     edge_time;
      realtime     last_byte;
      realtime     limit;
      logic [15:0] read_data;
      logic [7:0]  status;
      logic [47:0] sampled;
      bit          ran;

      // Lane 0 alone, with a frame stored before the drain
      control_write(4'hE);
      #(500.0);
      for (int attempt = 0; attempt < 10; attempt++) begin
        cluster_frame(random, shape, 16'(16'h2100 + i), words);
        frame = link_frame(0, words);
        if (model_frame(frame, 0, memories, 12).drop_cluster == 0)
          break;
      end
      expect_frame(0, frame, $sformatf("output before a BIST start %.0f ns ahead", leads[i]));
      last_word = u_olink.words_total + u_olink.expected[0][0].alternatives[0].words.size();
      link_send(0, words);
      start_drain_spi();
      wait_drain_end();
      control_write(4'hF);

      // Words leave back to back, four bytes each, so the last byte is
      // timed from the word count; bit 23 comes 47 SCLK half periods after
      // chip select falls.
      limit = $realtime + 30000.0;
      while (u_olink.words_total + 80 < last_word && $realtime < limit)
        @(posedge olink_clk);
      count     = u_olink.words_total;
      edge_time = $realtime;
      while (u_olink.words_total == count && $realtime < limit) begin
        @(posedge olink_clk);
        edge_time = $realtime;
        #(1.0);
      end
      last_byte = edge_time + 4 * period * (last_word - u_olink.words_total);
      if (last_byte - leads[i] - 47 * u_spi.half_period > $realtime)
        #(last_byte - leads[i] - 47 * u_spi.half_period - $realtime);
      if (scan_out[0] !== 1'b1)
        fail("scan_out[0] low before a BIST start at the end of the output");
      changes = bist_done_changes;
      spi_transfer(1, REG_BIST_CONTROL, 16'h0001, 48, read_data, status, sampled);
      wait_output();
      note($sformatf("BIST start with bit 23 %.1f ns before the last output byte: status %02h",
                     u_olink.last_frame_time - u_spi.bit23_time, status));

      // Refused and nothing run, or accepted and run
      if (status === ERROR) begin
        reg_expect(REG_BIST_STATUS, 16'h0008, 16'h0009, "BIST_STATUS after a refused start");
        reg_expect(REG_BIST_CYCLES, cycles_before, 16'hFFFF, "BIST_CYCLES after a refused start");
        ran = bist_done_changes != changes;
        if (ran)
          fail("a BIST start answered A4 ran: scan_out[0] changed");
      end else begin
        if (status !== DONE)
          fail($sformatf("BIST start at the end of the output: status %02h", status));
        ran = status === DONE || bist_done_changes != changes;
      end
      if (ran) begin
        limit = $realtime + 600000.0;
        while (!(bist_done_changes >= changes + 2 && scan_out[0] === 1'b1) && $realtime < limit)
          @(posedge clk);
        if (scan_out[0] !== 1'b1 || bist_done_changes < changes + 2)
          fail("BIST done did not clear and return on scan_out[0] after an accepted start");
        reg_expect(REG_BIST_STATUS, 16'h0002, 16'h000F, "BIST_STATUS after an accepted start");
        reg_read(REG_BIST_CYCLES, value);
        note($sformatf("BIST run after the start: BIST_CYCLES %0d", value));
        if (value == 0)
          fail("BIST_CYCLES 0 after a run");
        cycles_before = value;
        if (i + 1 < leads.size()) begin
          mem_fill(0, CLASS_FILL);
          mem_fill(4, CHARGE_FILL);
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Die reset and SPI port reset
  // --------------------------------------------------------------------------

  task automatic test_resets();
    roc_link_frame frames [4];
    logic [15:0]   read_data;
    logic [7:0]    status;
    logic [47:0]   sampled;

    power_on();
    load_memories_light();

    // rst_n in the middle of a drain, then an access straight after
    small_frames(200, 16'h3000, frames);
    foreach (frames[f])
      expect_frame(f, frames[f], "cut by reset");
    start_drain_spi();
    send_frames(frames);
    #(8000.0);
    assert_reset();
    #(300.0);
    fe_expect_all_low();
    release_reset();
    reg_expect(REG_DRAIN_COUNT, 16'h0000, 16'hFFFF, "DRAIN_COUNT after reset");
    reg_expect(REG_CONTROL, 16'h0000, 16'hFFFF, "CONTROL after reset");
    reg_expect(REG_TIMEOUT, 16'h0800, 16'hFFFF, "TIMEOUT after reset");
    reg_expect(REG_STATUS, 16'h004F, 16'h00FF, "STATUS after reset");
    fe_expect_all_low();
    wait_links_idle();

    // An access under way while rst_n rises is ignored up to its end
    assert_reset();
    #(200.0);
    fork
      spi_transfer(1, REG_TIMEOUT, 16'h1234, 48, read_data, status, sampled);
      begin
        #(1000.0);
        rst_n = 1'b1;
      end
    join
    if (sampled !== 48'h0)
      fail($sformatf("access across the rise of rst_n returned %012h", sampled));
    #(2500.0);
    reg_expect(REG_TIMEOUT, 16'h0800, 16'hFFFF, "TIMEOUT after an ignored write");

    // An access while rst_n is low
    assert_reset();
    #(200.0);
    spi_transfer(0, REG_ID, 16'h0000, 48, read_data, status, sampled);
    if (sampled !== 48'h0 || status !== IN_RESET)
      fail($sformatf("access during reset returned %012h, status %02h", sampled, status));
    release_reset();

    // Frames start on every link as soon as LANE_READY shows on MISO. They
    // wait in the hit buffers for the drain below.
    small_frames(60, 16'h3100, frames);
    begin
      bit ready;
      ready = 0;
      fork
        begin
          wait (u_spi.bits_sampled == 40);
          ready = u_spi.miso_bits[11:8] == 4'hF;
          if (ready)
            for (int f = 0; f < 4; f++)
              fork
                automatic int unsigned lane = f;
                link_send(lane, frames[lane].words);
              join_none
        end
        reg_read(REG_STATUS, read_data);
      join
      if (!ready) begin
        fail($sformatf("STATUS %04h after reset: lanes not ready", read_data));
        send_frames(frames);
      end
    end

    // Accesses cut short, each followed at once by a full access
    spi_transfer(1, REG_TIMEOUT, 16'h0123, 23, read_data, status, sampled);
    reg_expect(REG_TIMEOUT, 16'h0800, 16'hFFFF, "TIMEOUT after a write cut before bit 23");
    spi_transfer(1, REG_TIMEOUT, 16'h0456, 24, read_data, status, sampled);
    shadow_write(REG_TIMEOUT, 16'h0456);
    reg_expect(REG_TIMEOUT, 16'h0456, 16'hFFFF, "TIMEOUT after a write cut after bit 23");
    spi_transfer(1, REG_TIMEOUT, 16'h0789, 30, read_data, status, sampled);
    shadow_write(REG_TIMEOUT, 16'h0789);
    reg_expect(REG_TIMEOUT, 16'h0789, 16'hFFFF, "TIMEOUT after a write cut at bit 30");
    spi_transfer(0, REG_DRAIN_COUNT, 16'h0000, 30, read_data, status, sampled);
    reg_expect(REG_ID, 16'h59A1, 16'hFFFF, "ID after a read cut at bit 30");
    spi_transfer(1, REG_TIMEOUT, 16'h0ABC, 4, read_data, status, sampled);
    reg_expect(REG_TIMEOUT, 16'h0789, 16'hFFFF, "TIMEOUT after an access cut at bit 4");
    reg_write(REG_TIMEOUT, 16'h0800);

    // The die works after all that
    load_memories_light();
    wait_links_idle();
    foreach (frames[f])
      expect_frame(f, frames[f], $sformatf("after resets lane %0d", f));
    start_drain_spi();
    wait_drain_end();
    wait_output();
    wait_links_idle();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Lane resets
  // --------------------------------------------------------------------------

  task automatic test_lane_resets();
    roc_link_frame     stored [4];
    roc_link_frame     frames [4];
    roc_tb_frame_shape shape;
    logic [31:0]       words [$];
    logic [15:0]       status_value;

    power_on();
    load_memories_light();
    shape = new(510);

    for (int f = 0; f <= 4; f++) begin
      roc_link_frame sending [4];
      small_frames(40, 16'h4000 + 16 * f, frames);
      foreach (frames[l]) begin
        sending[l] = null;
        if (stored[l] != null) begin
          frames[l] = stored[l];
          stored[l] = null;
        end else begin
          if (l == f)
            for (int attempt = 0; attempt < 10; attempt++) begin
              cluster_frame(random, shape, 16'(16'h4800 + f), words);
              frames[l] = link_frame(l, words);
              if (model_frame(frames[l], 0, memories, 12).drop_cluster == 0)
                break;
            end
          sending[l] = frames[l];
        end
        expect_frame(l, frames[l], $sformatf("lane reset %0d, lane %0d", f, l), l == f);
      end
      start_drain_spi();
      for (int l = 0; l < 4; l++)
        if (l != f && sending[l] != null)
          fork
            automatic int unsigned lane = l;
            begin
              #(0.1 * random.below(1000));
              link_send(lane, sending[lane].words);
            end
          join_none

      if (f < 4) begin
        // The long frame completes last and is read for about 5 us; the
        // reset lands in the middle of that.
        link_send(f, sending[f].words);
        #(150.0);
        control_write(4'(1 << f));
        wait_drain_end();
        wait_output();
        reg_expect(REG_STATUS, 16'h0000, 16'(1 << f), "LANE_READY in lane reset");

        // Release; a frame starts as soon as LANE_READY shows on MISO
        control_write(4'h0);
        cluster_frame(random, shape, 16'(16'h4900 + f), words);
        words = words[0:40];
        words.push_back(trailer_word(random));
        stored[f] = link_frame(f, words);
        begin
          bit ready;
          ready = 0;
          for (int attempt = 0; attempt < 4 && !ready; attempt++)
            fork
              begin
                wait (u_spi.bits_sampled == 40 - f);
                ready = u_spi.miso_bits[8 + f];
                if (ready)
                  fork
                    link_send(f, words);
                  join_none
              end
              reg_read(REG_STATUS, status_value);
            join
          if (!ready)
            fail($sformatf("LANE_READY %0d did not rise", f));
        end
        wait_links_idle();
      end else begin
        wait_drain_end();
        wait_output();
      end
    end
    wait_links_idle();
    check_counters();

    // Release with the link clock stopped: one rising edge is not enough
    // for the link side to leave reset
    for (int f = 0; f < 4; f++) begin
      control_write(4'(1 << f));
      link_clock(f, 0);
      #(100.0);
      control_write(4'h0);
      #(300.0);
      reg_expect(REG_STATUS, 16'h0000, 16'(1 << f), "LANE_READY with the link clock stopped");
      case (f)
        0: u_link0.clock_level(1);
        1: u_link1.clock_level(1);
        2: u_link2.clock_level(1);
        default: u_link3.clock_level(1);
      endcase
      #(300.0);
      reg_expect(REG_STATUS, 16'h0000, 16'(1 << f), "LANE_READY after one link clock edge");
      case (f)
        0: u_link0.clock_level(0);
        1: u_link1.clock_level(0);
        2: u_link2.clock_level(0);
        default: u_link3.clock_level(0);
      endcase
      link_clock(f, 1);
      #(500.0);
      reg_expect(REG_STATUS, 16'(1 << f), 16'(1 << f), "LANE_READY with the link clock running");
    end
  endtask

  // --------------------------------------------------------------------------
  // Directed cases from a file
  // --------------------------------------------------------------------------

  // Some frames of columns.hex drop clusters at every allowed accumulator
  // count, so DROP_CLUSTER may not stay 0 there. The frames of closure.hex
  // drop only below 16 accumulators.
  task automatic test_cases(string file, bit drops_at_every_count = 1);
    roc_tb_case_frame frames [$];
    int unsigned      drains;
    roc_link_frame    stored [4];
    int unsigned      words_read;
    bit               stored_before;
    int unsigned      output_words;
    logic [15:0]      value;

    power_on();
    load_memories_light();
    read_cases(file, frames, drains);
    for (int d = 0; d < int'(drains); d++) begin
      case_drain(file, frames, d, stored, words_read, stored_before, output_words);
      print_drain_cycles($sformatf("%s %0d", file, d), words_read,
                         stored_before && output_words <= 400);
      check_counters();
    end
    if (cluster_drops) begin
      reg_read(REG_DROP_CLUSTER, value);
      note($sformatf("DROP_CLUSTER %0d", value));
      if (value == 0 && drops_at_every_count)
        fail("DROP_CLUSTER is 0 after a frame with more clusters than accumulators");
      reg_write(REG_DROP_CLUSTER, 16'h5555);
      reg_expect(REG_DROP_CLUSTER, 16'h0000, 16'hFFFF, "DROP_CLUSTER after a write");
    end
    if (expected_drop_order != 0) begin
      reg_write(REG_DROP_ORDER, 16'h0001);
      reg_expect(REG_DROP_ORDER, 16'h0000, 16'hFFFF, "DROP_ORDER after a write");
    end
  endtask

  // --------------------------------------------------------------------------
  // Overflow, silent and stalled front ends
  // --------------------------------------------------------------------------

  task automatic test_overflow();
    roc_tb_case_frame frames [$];
    int unsigned      drains;
    roc_link_frame    stored [4];
    int unsigned      words_read;
    bit               stored_before;
    int unsigned      output_words;
    real              timeout_ns;

    power_on();
    load_memories_light();
    read_cases("tests/cases/overflow.hex", frames, drains);

    // A time-out long enough for 522 words on a link, 42 us
    reg_write(REG_TIMEOUT, 16'h0140);
    timeout_ns = 16'h0140 * 16 * period;
    case_drain("overflow", frames, 0, stored, words_read, stored_before, output_words);
    note($sformatf("drain with time-out: %.0f ns from fe_drain rise to fall",
                   drain_end_time - drain_start_time));
    if (drain_end_time - drain_start_time < timeout_ns - 4 * period)
      fail("the drain ended before the time-out closed the silent front end");
    // Closed frames may wait behind a full output FIFO
    if (drain_end_time - drain_start_time > timeout_ns + (4 * u_olink.words_total + 300) * period)
      fail("the drain went on long after the time-out");
    check_counters();

    reg_write(REG_TIMEOUT, 16'h0800);
    for (int d = 1; d < int'(drains); d++) begin
      case_drain("overflow", frames, d, stored, words_read, stored_before, output_words);
      check_counters();
    end
    reg_write(REG_DROP_OVERFLOW, 16'h0000);
    reg_expect(REG_DROP_OVERFLOW, 16'h0000, 16'hFFFF, "DROP_OVERFLOW after a write");
  endtask

  // --------------------------------------------------------------------------
  // Registers, memory commands and the pulse controller
  // --------------------------------------------------------------------------

  task automatic test_memory();
    roc_tb_case_frame frames [$];
    int unsigned      drains;
    roc_link_frame    reading [4];
    realtime          fill_start;
    logic [15:0]      value;
    logic [7:0]       status;
    logic [47:0]      sampled;

    power_on();

    // Reset values
    reg_expect(REG_CONTROL, 16'h0000, 16'hFFFF, "CONTROL");
    reg_expect(REG_STATUS, 16'h004F, 16'hFFFF, "STATUS");
    reg_expect(REG_TIMEOUT, 16'h0800, 16'hFFFF, "TIMEOUT");
    reg_expect(REG_DRAIN_CYCLES, 16'h0000, 16'hFFFF, "DRAIN_CYCLES");
    reg_expect(REG_DRAIN_COUNT, 16'h0000, 16'hFFFF, "DRAIN_COUNT");
    reg_expect(REG_DROP_OVERFLOW, 16'h0000, 16'hFFFF, "DROP_OVERFLOW");
    reg_expect(REG_DROP_ORDER, 16'h0000, 16'hFFFF, "DROP_ORDER");
    reg_expect(REG_DROP_CLUSTER, 16'h0000, 16'hFFFF, "DROP_CLUSTER");
    reg_expect(REG_FE_CONTROL, 16'h0001, 16'hFFFF, "FE_CONTROL");
    reg_expect(REG_MEM_ADDR, 16'h0000, 16'hFFFF, "MEM_ADDR");
    for (int i = 0; i < 4; i++)
      reg_expect(REG_MEM_DATA0 + 7'(i), 16'h0000, 16'hFFFF, "MEM_DATA");
    reg_expect(REG_BIST_STATUS, 16'h0000, 16'hFFFF, "BIST_STATUS");
    reg_expect(REG_BIST_CYCLES, 16'h0000, 16'hFFFF, "BIST_CYCLES");

    // Errors and unused bits
    reg_read(7'h0A, value, ERROR);
    reg_read(7'h7F, value, ERROR);
    reg_write(REG_ID, 16'h1234, ERROR);
    reg_write(REG_STATUS, 16'h0001, ERROR);
    reg_write(REG_DRAIN_COUNT, 16'h0001, ERROR);
    reg_write(REG_BIST_CYCLES, 16'h0001, ERROR);
    reg_expect(REG_ID, 16'h59A1, 16'hFFFF, "ID after a refused write");
    reg_write(REG_FE_CONTROL, 16'hFFFF);
    reg_expect(REG_FE_CONTROL, 16'h0001, 16'hFFFF, "FE_CONTROL unused bits");
    reg_write(REG_MEM_ADDR, 16'hFFFF);
    reg_expect(REG_MEM_ADDR, 16'h1FFF, 16'hFFFF, "MEM_ADDR unused bits");
    reg_write(REG_CONTROL, 16'hFC0F);
    reg_expect(REG_CONTROL, 16'h000F, 16'hFFFF, "CONTROL unused bits");
    control_write(4'h0);
    #(500.0);

    // Memory commands
    load_memories_light();
    mem_read_check(4, {4'd5, 4'd2});
    mem_read_check(4, {4'd5, 4'd3});
    mem_read_check(0, {7'd10, 3'd0});
    mem_read_check(2, {7'd60, 3'd0});
    mem_read_check(3, 10'd999);
    reg_expect(REG_MEM_ADDR, {3'b000, 3'd3, 10'd1000}, 16'hFFFF, "MEM_ADDR after a read");
    mem_select(5, 0);
    reg_write(REG_MEM_COMMAND, 16'd1, ERROR);
    mem_select(4, 300);
    reg_write(REG_MEM_COMMAND, 16'd2, ERROR);
    reg_expect(REG_MEM_ADDR, {3'b000, 3'd4, 10'd300}, 16'hFFFF, "MEM_ADDR after an error");

    // A memory write whose spi_cs_n rises 100 ns after bit 23
    mem_select(2, 77);
    mem_load_data(64'h0123_4567_89AB_CDEF);
    spi_transfer(1, REG_MEM_COMMAND, 16'd1, 24, value, status, sampled);
    memories.write(2, 77, 64'h0123_4567_89AB_CDEF);
    mem_address[9:0] = mem_address[9:0] + 10'd1;
    mem_read_check(2, 77);

    read_cases("tests/cases/memory.hex", frames, drains);

    // Drain 0 from the train inputs, with requests that must be refused or
    // ignored while it runs
    for (int f = 0; f < 4; f++) begin
      reading[f] = link_frame(f, frames[f].words);
      expect_frame(f, reading[f], $sformatf("memory drain 0 lane %0d", f));
    end
    mem_select(0, {7'd10, 3'd0});
    mem_load_data(64'h1111_2222_3333_4444);
    train_pre_event();
    train_start_event();
    reg_expect(REG_STATUS, 16'h0060, 16'h0070, "STATUS.SHUTTER in the train");
    train_end_event();
    // Front end 3 sends only after the requests, to keep the drain open
    for (int f = 0; f < 3; f++)
      fork
        automatic int unsigned lane = f;
        link_send(lane, reading[lane].words);
      join_none
    reg_write(REG_MEM_COMMAND, 16'd1, REFUSED);
    reg_write(REG_MEM_COMMAND, 16'd2, REFUSED);
    reg_write(REG_MEM_COMMAND, 16'd3, REFUSED);
    reg_expect(REG_STATUS, 16'h0010, 16'h0010, "STATUS.DRAIN_ACTIVE");
    train_pulse(2);
    control_write(link_reset, 1);
    link_send(3, reading[3].words);
    wait_drain_end();
    wait_output();
    wait_links_idle();
    reg_expect(REG_MEM_ADDR, {3'b000, 3'd0, 7'd10, 3'd0}, 16'hFFFF,
               "MEM_ADDR after a refused command");
    mem_read_check(0, {7'd10, 3'd0});
    check_counters();

    // Drain 1 from train_end, held off by a fill that runs
    for (int f = 0; f < 4; f++)
      reading[f] = link_frame(f, frames[4 + f].words);
    mem_select(0, 0);
    mem_load_data(64'hC3C3_C3C3_3C3C_3C3C);
    memories.fill(0, 64'hC3C3_C3C3_3C3C_3C3C);
    for (int f = 0; f < 4; f++)
      expect_frame(f, reading[f], $sformatf("memory drain 1 lane %0d", f));
    reg_write(REG_MEM_COMMAND, 16'd3);
    fill_start = u_spi.bit23_time;
    u_fe.expect_level(DRAIN, 1, 1100 * period + 1000.0);
    train_pulse(2);
    drain_started(1100 * period);
    if (drain_start_time < fill_start + 1024 * period)
      fail($sformatf("fe_drain rose %.0f ns after the fill command, before the fill ended",
                     drain_start_time - fill_start));
    send_frames(reading);
    wait_drain_end();
    wait_output();
    wait_links_idle();
    check_counters();

    // Drain 2 without power pulsing, then an injection pulse
    reg_write(REG_FE_CONTROL, 16'h0000);
    for (int f = 0; f < 4; f++) begin
      reading[f] = link_frame(f, frames[8 + f].words);
      expect_frame(f, reading[f], $sformatf("memory drain 2 lane %0d", f));
    end
    train_pre_event();
    train_start_event();
    #(300.0);
    train_end_event();
    send_frames(reading);
    wait_drain_end();
    wait_output();
    wait_links_idle();
    #(500.0);
    if (fe_pwr_analog !== 1'b1 || fe_pwr_digital !== 1'b1)
      fail("power enables fell with POWER_PULSING at 0");
    train_pre_event();
    #(500.0);
    u_fe.expect_pulse(FE_INJECT, 6000.0);
    control_write(link_reset, 0, 1);
    #(500.0);
    if (u_fe.pulses[FE_INJECT] != 1)
      fail($sformatf("%0d fe_inject pulses for one INJECT", u_fe.pulses[FE_INJECT]));
    if (u_fe.pulses[TIME_RESET] != 2)
      fail($sformatf("%0d fe_time_reset pulses for two train starts", u_fe.pulses[TIME_RESET]));
    reg_expect(REG_CONTROL, 16'h0000, 16'hFFFF, "CONTROL pulse bits");
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Random frames
  // --------------------------------------------------------------------------

  // Dense frames are drawn again while the model needs more accumulators
  // than the smallest allowed count, so that their records do not depend on
  // the die's count.
  task automatic dense_drain_frame(int unsigned lane, output logic [31:0] words [$]);
    roc_frame_result result;
    int unsigned     hits;
    hits = random.range(300, 510);
    for (int attempt = 0; attempt < 20; attempt++) begin
      dense_frame(random, 16'(random.below(65536)), hits, words);
      result = model_frame(link_frame(lane, words), 0, memories, 12);
      if (result.drop_cluster == 0)
        break;
    end
    note($sformatf("dense frame of lane %0d: %0d hits, %0d records, at most %0d clusters open",
                   lane, result.hit_count, result.records.size(), result.max_open));
  endtask

  task automatic test_random();
    roc_tb_frame_shape shape;
    logic [31:0]       words [$];
    roc_link_frame     frames [4];
    bit                early [4];
    int unsigned       words_read;

    power_on();
    load_memories_light();
    shape                = new(0);
    shape.largest        = 9;
    shape.span           = 3;
    shape.separate       = 0;
    shape.repeat_percent = 4;

    // Clusters of up to nine pixels, then two drains of dense bands
    for (int d = 0; d < 5; d++) begin
      words_read = 0;
      for (int f = 0; f < 4; f++) begin
        if (d < 3) begin
          shape.hits = random.range(0, 300);
          cluster_frame(random, shape, 16'(random.below(65536)), words);
        end else begin
          dense_drain_frame(f, words);
        end
        frames[f] = link_frame(f, words);
        early[f]  = random.below(3) == 0;
        words_read += words.size();
        expect_frame(f, frames[f], $sformatf("%s drain %0d lane %0d", d < 3 ? "random" : "dense",
                                             d, f));
      end
      // Frames that complete before the drain wait in their buffers
      for (int f = 0; f < 4; f++)
        if (early[f])
          fork
            automatic int unsigned lane = f;
            link_send(lane, frames[lane].words);
          join_none
      wait_links_idle();
      if (d == 1) begin
        train_pre_event();
        train_start_event();
        #(200.0);
        train_end_event();
      end else begin
        start_drain_spi();
      end
      for (int f = 0; f < 4; f++)
        if (!early[f])
          fork
            automatic int unsigned lane = f;
            begin
              #(0.1 * random.below(2000));
              link_send(lane, frames[lane].words);
            end
          join_none
      wait_drain_end();
      wait_output();
      wait_links_idle();
      print_drain_cycles($sformatf("random %0d", d), words_read);
      check_counters();
    end
  endtask

  // --------------------------------------------------------------------------
  // Merges and new runs in every column, read at full rate
  // --------------------------------------------------------------------------

  // Stored frames are read back to back, words_read - 1 cycles from the
  // first read to the last. The slack covers three changes of lane and the
  // credit, which holds no read while the step keeps pace with the hits.
  localparam int unsigned MERGE_SLACK = 16;

  task automatic test_merges();
    roc_tb_case_frame frames [$];
    int unsigned      drains;
    roc_link_frame    stored [4];
    int unsigned      words_read;
    bit               stored_before;
    int unsigned      output_words;
    logic [15:0]      cycles;

    power_on();
    load_memories_light();
    read_cases("tests/cases/merges.hex", frames, drains);
    case_drain("merges", frames, 0, stored, words_read, stored_before, output_words);
    if (!stored_before)
      fail("the merge frames were not all stored before the drain");

    reg_read(REG_DRAIN_CYCLES, cycles);
    $display("FIGURE merge_cycles %0d", cycles);
    note($sformatf("merges: DRAIN_CYCLES %0d for %0d words, %0d output words, bound %0d", cycles,
                   words_read, output_words, words_read + MERGE_SLACK));
    if (cycles + 1 < words_read)
      fail($sformatf("DRAIN_CYCLES %0d is below %0d words read less one", cycles, words_read));
    if (cycles > words_read + MERGE_SLACK)
      fail($sformatf("merge_cycles %0d over the bound of %0d for %0d words read",
                     cycles, words_read + MERGE_SLACK, words_read));
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Tall, split, comb and dropped runs over all rows
  // --------------------------------------------------------------------------

  // Each shape takes two columns, sources then runs, and an empty column
  // after them, so that its clusters close before the next shape.
  task automatic shape_place(inout roc_tb_pixel_frame frame, inout roc_tb_pixel_frame frames [$],
                             input int unsigned hits, output int unsigned column);
    if (frame.next_column + 2 > 127 || frame.hits + hits > 500) begin
      frames.push_back(frame);
      frame = new();
    end
    column            = frame.next_column;
    frame.next_column = frame.next_column + 3;
  endtask

  task automatic shape_drains(roc_tb_pixel_frame frames [$], string name);
    roc_link_frame     drain_frames [4];
    roc_tb_pixel_frame empty;
    logic [31:0]       words [$];
    empty = new();
    // Every lane sends, with no hits where the shapes have run out
    for (int first = 0; first < frames.size(); first += 4) begin
      for (int f = 0; f < 4; f++) begin
        if (first + f < frames.size())
          frames[first + f].link_words(random, 16'(16'h6000 + first + f), words);
        else
          empty.link_words(random, 16'(16'h6000 + first + f), words);
        drain_frames[f] = link_frame(f, words);
        expect_frame(f, drain_frames[f], $sformatf("%s %0d", name, first + f));
      end
      start_drain_spi();
      send_frames(drain_frames);
      wait_drain_end();
      wait_output();
      wait_links_idle();
      check_counters();
    end
  endtask

  task automatic test_shapes();
    roc_tb_pixel_frame frames [$];
    roc_tb_pixel_frame frame;
    int unsigned       column;
    int                lengths [4] = '{24, 40, 72, 128};
    int                steps [4]   = '{5, 7, 9, 1};

    power_on();
    load_memories_light();
    frame = new();

    // Two runs split by one to three empty rows, at every row. The lower
    // run's source is at its bottom and the upper run's at its top, so
    // that both labels travel the whole run.
    for (int gap = 1; gap <= 3; gap++)
      for (int top = 0; top + gap + 1 <= 127; top++) begin
        int lower_bottom;
        int upper_bottom;
        int upper_top;
        lower_bottom = top - 15 < 0 ? 0 : top - 15;
        upper_bottom = top + gap + 1;
        upper_top    = upper_bottom + 15 > 127 ? 127 : upper_bottom + 15;
        shape_place(frame, frames, top - lower_bottom + upper_top - upper_bottom + 4, column);
        frame.run(column, lower_bottom, lower_bottom);
        frame.run(column, upper_top, upper_top);
        frame.run(column + 1, lower_bottom, top);
        frame.run(column + 1, upper_bottom, upper_top);
      end

    // Tall runs with one source at either end
    foreach (lengths[k])
      for (int bottom = 0; bottom + lengths[k] <= 128; bottom += steps[k])
        for (int end_row = 0; end_row < 2; end_row++) begin
          int source;
          source = end_row == 0 ? bottom : bottom + lengths[k] - 1;
          shape_place(frame, frames, lengths[k] + 1, column);
          frame.run(column, source, source);
          frame.run(column + 1, bottom, bottom + lengths[k] - 1);
        end

    // Combs: up to eleven sources merged by one run, and U shapes whose
    // arms close into one run
    for (int spacing = 3; spacing <= 15; spacing += 2) begin
      int bottom;
      bottom = int'(random.below(128 - 10 * spacing > 0 ? 128 - 10 * spacing : 1));
      shape_place(frame, frames, 11 + 10 * spacing + 1, column);
      for (int k = 0; k <= 10; k++)
        frame.run(column, bottom + k * spacing, bottom + k * spacing);
      frame.run(column + 1, bottom, bottom + 10 * spacing);
    end
    for (int k = 0; k < 24; k++) begin
      int low;
      int high;
      low  = int'(random.below(100));
      high = low + 3 + int'(random.below(128 - low - 3));
      shape_place(frame, frames, 2 * (high - low + 1) + 4, column);
      frame.run(column, low, low + 1);
      frame.run(column, high - 1, high);
      frame.run(column + 1, low, high);
    end

    // Dense random columns: runs of one to thirty rows with gaps of one to
    // four, sources scattered over them
    for (int k = 0; k < 40; k++) begin
      roc_tb_pixel_frame sketch;
      int                row;
      int                sources;
      sketch  = new();
      row     = int'(random.below(4));
      sources = 0;
      while (row < 128) begin
        int length;
        length = 1 + int'(random.below(30));
        sketch.run(1, row, row + length - 1);
        if (sources < 10) begin
          int source;
          source = row + int'(random.below(length));
          sketch.run(0, source, source);
          sources++;
        end
        row += length + 1 + int'(random.below(4));
      end
      for (int r = 0; r < 128; r++)
        if (sketch.pixels[1][r] && random.below(8) == 0 && sources < 10) begin
          sketch.pixels[0][r] = 1;
          sources++;
        end
      shape_place(frame, frames, 128 + sources, column);
      for (int r = 0; r < 128; r++) begin
        if (sketch.pixels[0][r])
          frame.run(column, r, r);
        if (sketch.pixels[1][r])
          frame.run(column + 1, r, r);
      end
    end
    frames.push_back(frame);
    note($sformatf("shapes: %0d frames", frames.size()));
    shape_drains(frames, "shapes");

    // More runs than accumulators: the runs above row 50 are dropped, and
    // the runs of the next column that touch only them start at every row
    // from 51 to 126 over the four offsets.
    frames.delete();
    frame = new();
    for (int offset = 0; offset < 4; offset++) begin
      shape_place(frame, frames, 101, column);
      for (int k = 0; k < 25; k++)
        frame.run(column, 2 * k, 2 * k);
      for (int r = 52 + offset; r <= 126; r += 4) begin
        frame.run(column, r, r);
        frame.run(column + 1, r - 1, r + 1);
      end
    end
    frames.push_back(frame);
    shape_drains(frames, "dropped runs");
    if (!cluster_drops)
      fail("no frame of the dropped-run drain dropped a cluster");
  endtask

  // --------------------------------------------------------------------------
  // Time-out while a frame is still arriving
  // --------------------------------------------------------------------------

  // The words stored before the time-out are known to a few words only, so
  // every count near the estimate is an alternative.
  function automatic void expect_timed_out(int unsigned lane, roc_link_frame frame, string name,
                                           int estimate);
    roc_tb_expect  item;
    roc_link_frame cut;
    item      = new();
    item.name = name;
    for (int k = estimate - 4; k <= estimate + 4; k++)
      if (k >= 0) begin
        cut               = link_frame(lane, frame.words, k);
        cut.lane          = lane;
        item.alternatives.push_back(model_frame(cut, drains_done, memories, 12));
      end
    u_olink.push(lane, item);
  endfunction

  // A front end that stops its clock does so eight periods after the frame
  // ends
  task automatic send_through_timeout(int unsigned lane, roc_link_frame frame, int round,
                                      real delay, real timeout_ns, bit stop_clock);
    realtime timeout_time;
    #(delay);
    fork
      link_send(lane, frame.words);
    join_none
    #(50.0);
    timeout_time = drain_start_time + timeout_ns;
    expect_timed_out(lane, frame, $sformatf("time-out round %0d lane %0d", round, lane),
                     int'((timeout_time - link_frame_start(lane)) / 80.0));
    if (stop_clock) begin
      while (link_frame_end(lane) <= drain_start_time)
        #(100.0);
      #(160.0);
      link_clock(lane, 0);
    end
  endtask

  function automatic real cut_delay(int round, int unsigned lane);
    return round < 2 ? 40.0 * round + 17.0 * (lane % 2) : 40.0 * (round % 2) + 17.0 * lane;
  endfunction

  // Rounds 0 and 1 cut two lanes each, whose front ends stop their clocks
  // long before the drain ends, so that a lane may acknowledge the discard
  // and then go silent. Single pixels on the other two lanes hold the drain
  // open. In rounds 2 and 3 every lane is cut and its clock runs on, so the
  // discard is released while the rest of the frame still arrives. Their
  // send times differ by half a word, so that each lane has a word written
  // between the time-out and the discard in one of the two.
  task automatic test_timeouts();
    real               margins [$] = '{52.0, 62.0, 72.0, 82.0};
    roc_tb_frame_shape shape;
    logic [31:0]       words [$];
    roc_link_frame     frames [4];
    real               timeout_ns;

    power_on();
    load_memories_light();
    timeout_ns = 16'h0020 * 16 * period;

    for (int round = 0; round < 4; round++) begin
      bit stopping;
      bit cut [4];
      stopping = round < 2;
      foreach (cut[f])
        cut[f] = !stopping || f / 2 == round;
      reg_write(REG_TIMEOUT, 16'h0020);

      // Single pixels, stored before the drain. Their records keep the
      // output link busy long after the time-out.
      shape         = new(510);
      shape.largest = 1;
      for (int f = 0; f < 4; f++)
        if (!cut[f]) begin
          cluster_frame(random, shape, 16'(16'h5000 + 16 * round + f), words);
          frames[f] = link_frame(f, words);
          expect_frame(f, frames[f], $sformatf("time-out round %0d lane %0d", round, f));
          fork
            automatic int unsigned lane = f;
            link_send(lane, frames[lane].words);
          join_none
        end
      #(1.0);
      wait_links_idle();

      // Frames that are still arriving at the time-out
      shape = new(200);
      for (int f = 0; f < 4; f++)
        if (cut[f]) begin
          cluster_frame(random, shape, 16'(16'h5100 + 16 * round + f), words);
          frames[f] = link_frame(f, words);
        end
      // One call for each lane, not a loop of forks: the simulator gives
      // such calls one set of arguments, and these use theirs after a delay
      start_drain_spi();
      fork
        if (cut[0])
          send_through_timeout(0, frames[0], round, cut_delay(round, 0), timeout_ns, stopping);
        if (cut[1])
          send_through_timeout(1, frames[1], round, cut_delay(round, 1), timeout_ns, stopping);
        if (cut[2])
          send_through_timeout(2, frames[2], round, cut_delay(round, 2), timeout_ns, stopping);
        if (cut[3])
          send_through_timeout(3, frames[3], round, cut_delay(round, 3), timeout_ns, stopping);
      join_none
      wait_drain_end();
      wait_output();
      note($sformatf("drain with time-out: %.0f ns", drain_end_time - drain_start_time));
      if (drain_end_time - drain_start_time < timeout_ns)
        fail("the drain ended before the time-out");
      check_counters();

      // The next frames of every lane are read whole
      link_clocks(1);
      wait_links_idle();
      reg_write(REG_TIMEOUT, 16'h0800);
      small_frames(80, 16'h5200 + 16 * round, frames);
      foreach (frames[f])
        expect_frame(f, frames[f], $sformatf("after time-out round %0d lane %0d", round, f));
      start_drain_spi();
      send_frames(frames);
      wait_drain_end();
      wait_output();
      wait_links_idle();
      check_counters();
    end
    trailer_before_timeout(margins);
    frame_after_withdrawal(82.0);
    frame_after_withdrawal(0.0, 1);
    frame_after_timed_out_end('{5.0, 15.0, 25.0, 45.0, 65.0, 85.0, -20.0, -45.0});
  endtask

  // A trailer stored just before the time-out, while the reader has not
  // yet seen it. The front end stops its clock eight periods after the
  // frame, so the discard must not depend on link clock edges after the
  // frame's end. The trailer must never reach an output frame, and the
  // next frame on the link must be read whole in the next drain. The
  // window is a few tens of ns wide, so the frame is placed at several
  // margins before the time-out, with lane 0 reset between them.
  task automatic trailer_before_timeout(real margins [$]);
    roc_tb_frame_shape shape;
    logic [31:0]       words [$];
    roc_link_frame     frame;
    real               timeout_ns;
    realtime           clock_start;
    realtime           trailer_time;
    int unsigned       landed;

    timeout_ns = 20 * 16 * period;
    landed     = 0;
    shape      = new(12);
    control_write(4'hE);
    u_link0.phase = 0.0;

    foreach (margins[m]) begin
      bit timed_out;

      // The clock starts 1,310 ns before the last trailer nibble is sampled
      link_clock(0, 0);
      reg_write(REG_TIMEOUT, 16'd20);
      cluster_frame(random, shape, 16'(16'h5300 + m), words);
      frame = link_frame(0, words);
      u_olink.last_trailer[0] = 32'h0;
      train_end_event();
      expect_timed_out(0, frame, $sformatf("trailer %.0f ns before the time-out", margins[m]), 13);
      clock_start = drain_start_time + timeout_ns - margins[m] - 1310.0;
      if (clock_start > $realtime)
        #(clock_start - $realtime);
      link_clock(0, 1);
      #(1.0);
      link_send(0, words);
      trailer_time = link_frame_end(0) - u_link0.data_delay;
      #(link_frame_end(0) + 16 * u_link0.half_period - $realtime);
      link_clock(0, 0);
      wait_drain_end();
      wait_output();
      timed_out = u_olink.last_trailer[0][24];
      if (timed_out && trailer_time < drain_start_time + timeout_ns)
        landed++;
      note($sformatf("trailer sampled %.1f ns before the time-out, frame %s",
                     drain_start_time + timeout_ns - trailer_time,
                     timed_out ? "timed out" : "complete"));

      // Next frame, in a drain with the normal time-out
      link_clock(0, 1);
      reg_write(REG_TIMEOUT, 16'h0800);
      words.delete();
      words.push_back(header_word(random, 16'(16'h0210 + m)));
      words.push_back(hit_word(random, 64, 64));
      words.push_back(trailer_word(random));
      frame = link_frame(0, words);
      expect_frame(0, frame, $sformatf("after the trailer %.0f ns before the time-out", margins[m]));
      start_drain_spi();
      link_send(0, words);
      wait_drain_end();
      wait_output();
      check_counters();

      // Lane 0 reset, so that a stale word cannot reach the next margin
      control_write(4'hF);
      control_write(4'hE);
    end
    note($sformatf("%0d of %0d frames timed out with their trailer already sampled", landed,
                   margins.size()));
  endtask

  // A discard that lane 0 never acknowledges is withdrawn at the end of the
  // drain and leaves the lane idle. At the end of a later drain nothing of
  // the lane may be skipped: its second frame, stored after the first was
  // read while a late frame on lane 1 holds the drain open, must be read
  // whole by the drain after. A frame whose trailer is sampled before the
  // time-out is read whole once its count arrives, and its request is then
  // dropped before the end of the drain, so the silent round, in which lane
  // 0 sends nothing and its clock stays stopped, is the one whose request
  // stands to the end of the drain.
  task automatic frame_after_withdrawal(real margin, bit silent = 0);
    roc_tb_frame_shape shape;
    logic [31:0]       words [$];
    roc_link_frame     frame;
    roc_link_frame     first;
    roc_link_frame     second;
    roc_link_frame     late;
    real               timeout_ns;
    realtime           clock_start;

    timeout_ns = 20 * 16 * period;
    shape      = new(12);

    // Withdrawn discard, timed as in the trailer margins, or on a silent lane
    link_clock(0, 0);
    reg_write(REG_TIMEOUT, 16'd20);
    cluster_frame(random, shape, 16'h5380, words);
    frame = link_frame(0, words);
    if (silent) begin
      words.delete();
      frame = link_frame(0, words, 0);
      train_end_event();
      expect_frame(0, frame, "silent lane before the withdrawn discard");
    end else begin
      train_end_event();
      expect_timed_out(0, frame, "trailer before the withdrawn discard", 13);
      clock_start = drain_start_time + timeout_ns - margin - 1310.0;
      if (clock_start > $realtime)
        #(clock_start - $realtime);
      link_clock(0, 1);
      #(1.0);
      link_send(0, words);
      #(link_frame_end(0) + 16 * u_link0.half_period - $realtime);
      link_clock(0, 0);
    end
    wait_drain_end();
    wait_output();
    check_counters();

    // Two frames on lane 0 while lane 1 holds the drain open
    link_clock(0, 1);
    control_write(4'hC);
    reg_write(REG_TIMEOUT, 16'h0800);
    cluster_frame(random, shape, 16'h5390, words);
    first = link_frame(0, words);
    cluster_frame(random, shape, 16'h5391, words);
    second = link_frame(0, words);
    cluster_frame(random, shape, 16'h5392, words);
    late = link_frame(1, words);
    expect_frame(0, first, "first frame after the withdrawn discard");
    expect_frame(1, late, "late frame on lane 1 after the withdrawn discard");
    start_drain_spi();
    link_send(0, first.words);
    #(1000.0);
    link_send(0, second.words);
    #(1000.0);
    link_send(1, late.words);
    wait_drain_end();
    wait_output();
    wait_links_idle();
    check_counters();

    // Second frame, stored before the drain. The time-out is short, so that
    // a lost frame ends the drain well within the drain limit.
    reg_write(REG_TIMEOUT, 16'h0040);
    cluster_frame(random, shape, 16'h5393, words);
    late = link_frame(1, words);
    expect_frame(0, second, "second frame after the withdrawn discard");
    expect_frame(1, late, "lane 1 frame beside the second frame");
    start_drain_spi();
    link_send(1, late.words);
    wait_drain_end();
    wait_output();
    check_counters();
    control_write(4'hE);
    reg_write(REG_TIMEOUT, 16'h0800);
  endtask

  // A time-out that meets the end of a frame on lane 0, with the link clock
  // running on. Frame B follows frame A with the shortest gap, and a long
  // frame on lane 1 holds the drain open well past the time-out. A's last
  // nibble is sampled at several margins around the time-out, where the
  // reader may not yet have counted the frame. A must come out in the first
  // drain, whole where it ended before the time-out, and B whole in the
  // next drain. That drain holds B alone, which takes less time than an SPI
  // write, so it is started from train_end.
  task automatic frame_after_timed_out_end(real margins [$]);
    roc_tb_frame_shape shape;
    logic [31:0]       words [$];
    roc_link_frame     hold;
    roc_link_frame     first;
    roc_link_frame     second;
    real               timeout_ns;
    realtime           clock_start;
    realtime           trailer_time;
    string             name;
    string             outcome;

    timeout_ns    = 20 * 16 * period;
    shape         = new(480);
    shape.largest = 1;
    u_link0.phase = 0.0;

    foreach (margins[m]) begin
      name = $sformatf("frame end %.0f ns before the time-out", margins[m]);
      control_write(4'hF);
      control_write(4'hC);
      reg_write(REG_TIMEOUT, 16'd20);
      link_clock(0, 0);

      // Single pixels on lane 1, stored before the drain
      cluster_frame(random, shape, 16'(16'h5400 + m), words);
      hold = link_frame(1, words);
      expect_frame(1, hold, {"lane 1 beside the ", name});
      link_send(1, hold.words);

      // Frame A in column 5, frame B right behind it
      words.delete();
      words.push_back(header_word(random, 16'h010D));
      for (int row = 10; row <= 21; row++)
        words.push_back(fixed_hit(5, row, 6, random.below(1024)));
      words.push_back(trailer_word(random));
      first = link_frame(0, words);
      words.delete();
      words.push_back(header_word(random, 16'h030D));
      words.push_back(fixed_hit(50, 50, 6, random.below(1024)));
      words.push_back(trailer_word(random));
      second = link_frame(0, words);

      train_end_event();
      if (margins[m] > 0.0)
        expect_frame(0, first, name);
      else
        expect_timed_out(0, first, name, 14);
      clock_start = drain_start_time + timeout_ns - margins[m] - 1310.0;
      if (clock_start > $realtime)
        #(clock_start - $realtime);
      link_clock(0, 1);
      #(1.0);
      link_send(0, first.words);
      trailer_time = link_frame_end(0) - u_link0.data_delay;
      link_send(0, second.words);
      wait_drain_end();
      wait_output();
      outcome = u_olink.last_trailer[0][24] ? "timed out" : "whole";
      note($sformatf("frame A's last nibble sampled %.1f ns before the time-out, frame %s",
                     drain_start_time + timeout_ns - trailer_time, outcome));
      check_counters();

      // B in the next drain, lane 0 alone
      control_write(4'hE);
      reg_write(REG_TIMEOUT, 16'h0800);
      expect_frame(0, second, {"frame after the ", name});
      train_end_event();
      wait_drain_end();
      wait_output();
      check_counters();
    end
  endtask

  // --------------------------------------------------------------------------
  // Frames sized to the die's accumulator count
  // --------------------------------------------------------------------------

  // Model at the die's count alone
  function automatic void expect_sized(int unsigned lane, roc_link_frame frame, string name,
                                       output roc_frame_result result);
    roc_tb_expect item;
    item       = new();
    item.name  = name;
    frame.lane = lane;
    result     = model_frame(frame, drains_done, memories, accumulators);
    item.alternatives.push_back(result);
    if (result.drop_cluster != 0)
      cluster_drops = 1;
    expected_drop_order    += result.drop_order;
    expected_drop_overflow += result.drop_overflow;
    if (expected_drop_overflow > 65535)
      expected_drop_overflow = 65535;
    u_olink.push(lane, item);
  endfunction

  // Each case ends with an empty column, which closes its clusters and
  // frees every accumulator for the next case.
  task automatic sized_place(inout roc_tb_pixel_frame frame, inout roc_tb_pixel_frame frames [$],
                             input int unsigned hits, input int unsigned width,
                             output int unsigned column);
    if (frame.next_column + width > 128 || frame.hits + hits > 500) begin
      frames.push_back(frame);
      frame = new();
    end
    column            = frame.next_column;
    frame.next_column = frame.next_column + width;
  endtask

  task automatic sized_drains(roc_tb_pixel_frame frames [$], string name, logic [15:0] ident);
    roc_link_frame     drain_frames [4];
    roc_tb_pixel_frame empty;
    roc_frame_result   result;
    logic [31:0]       words [$];
    empty = new();
    for (int first = 0; first < frames.size(); first += 4) begin
      for (int f = 0; f < 4; f++) begin
        if (first + f < frames.size())
          frames[first + f].link_words(random, ident + 16'(first + f), words);
        else
          empty.link_words(random, ident + 16'(first + f), words);
        drain_frames[f] = link_frame(f, words);
        expect_sized(f, drain_frames[f], $sformatf("%s %0d", name, first + f), result);
      end
      start_drain_spi();
      send_frames(drain_frames);
      wait_drain_end();
      wait_output();
      wait_links_idle();
      check_counters();
    end
  endtask

  // Each probe opens more one-row clusters than 24 accumulators hold, so
  // its records match the model at one count alone. The lanes must agree,
  // and DROP_CLUSTER must then equal the model's drops at that count.
  task automatic probe_accumulators();
    roc_tb_pixel_frame probes [4];
    roc_link_frame     frames [4];
    logic [31:0]       words [$];

    foreach (probes[f])
      probes[f] = new();
    for (int k = 0; k < 32; k++)
      probes[0].run(0, 4 * k, 4 * k);
    for (int k = 0; k < 26; k++) begin
      probes[1].run(10, 1 + 5 * k, 1 + 5 * k);
      probes[1].run(11, 1 + 5 * k, 1 + 5 * k);
    end
    for (int k = 0; k < 13; k++) begin
      probes[2].run(0, 8 * k, 8 * k);
      probes[2].run(1, 8 * k, 8 * k);
      probes[2].run(1, 8 * k + 4, 8 * k + 4);
    end
    for (int k = 0; k < 25; k++)
      probes[3].run(127, 2 + 5 * k, 2 + 5 * k);

    for (int f = 0; f < 4; f++) begin
      probes[f].link_words(random, 16'(16'h0900 + f), words);
      frames[f] = link_frame(f, words);
      u_olink.matched_count[f] = 0;
      expect_frame(f, frames[f], $sformatf("accumulator probe %0d", f));
    end
    start_drain_spi();
    send_frames(frames);
    wait_drain_end();
    wait_output();
    wait_links_idle();
    check_counters();

    // Count agreed by all lanes
    accumulators = u_olink.matched_count[0];
    for (int f = 0; f < 4; f++)
      if (u_olink.matched_count[f] != accumulators || u_olink.matched_alternatives[f] != 1)
        fail($sformatf("accumulator probe %0d matches %0d counts, the first %0d, against %0d on lane 0",
                       f, u_olink.matched_alternatives[f], u_olink.matched_count[f], accumulators));
    if (accumulators < 12 || accumulators > 24) begin
      fail($sformatf("no accumulator count from the probe drain (%0d)", accumulators));
      accumulators = 12;
    end
    note($sformatf("the die has %0d accumulators", accumulators));
  endtask

  // Pool edges, one frame per lane. The planned drops and records are
  // checked against the model, the trailers and DROP_CLUSTER.
  task automatic pool_edges();
    roc_tb_pixel_frame cases [4];
    roc_link_frame     frames [4];
    roc_frame_result   result;
    logic [31:0]       words [$];
    int                row [24];
    int                count;
    int                closing;
    int unsigned       records [4];
    int unsigned       drops [4];

    count   = accumulators;
    closing = count / 3;
    for (int k = 0; k < count; k++)
      row[k] = 2 + 4 * k;
    foreach (cases[f])
      cases[f] = new();

    // Full pool and one more run
    for (int c = 0; c < 3; c++)
      for (int k = 0; k < count; k++)
        cases[0].run(c, row[k], row[k]);
    cases[0].run(1, row[count / 2] + 2, row[count / 2] + 2);
    records[0] = count;
    drops[0]   = 1;

    // A closed accumulator taken again two columns later, then two new
    // runs for the last free accumulator
    for (int k = 0; k < count; k++)
      for (int c = 0; c < 5; c++)
        if (k != closing || c != 1)
          cases[1].run(c, row[k], row[k]);
    cases[1].run(3, row[count - 2] + 2, row[count - 2] + 2);
    for (int k = 0; k < count - 1; k++)
      for (int c = 6; c < 9; c++)
        cases[1].run(c, row[k], row[k]);
    cases[1].run(7, row[1] + 2, row[1] + 2);
    cases[1].run(7, row[count - 3] + 2, row[count - 3] + 2);
    cases[1].run(8, row[1] + 2, row[1] + 2);
    records[1] = 2 * count + 1;
    drops[1]   = 2;

    // Accumulator held for a column after its merge
    for (int c = 0; c < 5; c++)
      for (int k = 2; k < count; k++)
        cases[2].run(c, row[k], row[k]);
    cases[2].run(0, row[0], row[0]);
    cases[2].run(0, row[1], row[1]);
    cases[2].run(1, row[0], row[1]);
    for (int c = 2; c < 5; c++)
      cases[2].run(c, row[0], row[0]);
    cases[2].run(1, row[5] + 2, row[5] + 2);
    cases[2].run(2, row[7] + 2, row[7] + 2);
    cases[2].run(3, row[9] + 2, row[9] + 2);
    cases[2].run(4, row[9] + 2, row[9] + 2);
    records[2] = count;
    drops[2]   = 2;

    // Full pool alone
    for (int c = 0; c < 3; c++)
      for (int k = 0; k < count; k++)
        cases[3].run(c, row[k], row[k]);
    records[3] = count;
    drops[3]   = 0;

    // Expected frames
    reg_write(REG_DROP_CLUSTER, 16'h0000);
    for (int f = 0; f < 4; f++) begin
      cases[f].link_words(random, 16'(16'h0910 + f), words);
      frames[f] = link_frame(f, words);
      expect_sized(f, frames[f], $sformatf("pool edge %0d", f), result);
      if (result.drop_cluster != drops[f] || result.records.size() != records[f] ||
          result.trailer[22] != (drops[f] != 0))
        fail($sformatf("pool edge %0d: the model gives %0d records, %0d drops, flag %b",
                       f, result.records.size(), result.drop_cluster, result.trailer[22]));
      u_olink.last_trailer[f] = 32'h0;
    end
    // Drain and trailers
    start_drain_spi();
    send_frames(frames);
    wait_drain_end();
    wait_output();
    wait_links_idle();
    for (int f = 0; f < 4; f++)
      if (u_olink.last_trailer[f][31:28] != 4'b1110 ||
          u_olink.last_trailer[f][22] != (drops[f] != 0) ||
          u_olink.last_trailer[f][15:0] != 16'(records[f]))
        fail($sformatf("pool edge %0d: trailer %08h for %0d records and %0d drops", f,
                       u_olink.last_trailer[f], records[f], drops[f]));
    reg_expect(REG_DROP_CLUSTER, 16'(drops[0] + drops[1] + drops[2] + drops[3]), 16'hFFFF,
               "DROP_CLUSTER after the pool edges");
    check_counters();
  endtask

  // Every pair of labels merged once while all labels are open, one round
  // of a round-robin per case. The labels open in as few columns as keep
  // each column's new labels in row order. Each merged cluster goes on at
  // the row of the label merged away, so that its code must be mapped.
  task automatic all_pairs(inout roc_tb_pixel_frame frame, inout roc_tb_pixel_frame frames [$]);
    int players;
    players = accumulators + accumulators % 2;
    for (int round = 0; round < players - 1; round++) begin
      int          first [$];
      int          second [$];
      int          row [24];
      int          opened [24];
      int          bottoms [$];
      int          merged_rows [$];
      int          alone;
      int          base;
      int          columns;
      int          hits;
      int unsigned column;

      // Pairs of the round
      first.push_back(players - 1);
      second.push_back(round);
      for (int step = 1; step < players / 2; step++) begin
        first.push_back((round + step) % (players - 1));
        second.push_back((round + players - 1 - step) % (players - 1));
      end

      // Pair i at rows base + 8i and base + 8i + 4, the lower row drawn
      base  = int'(random.below(128 - 8 * (players / 2 - 1) - 4));
      alone = -1;
      foreach (first[i]) begin
        int below;
        int above;
        below = random.below(2) ? first[i] : second[i];
        above = below == first[i] ? second[i] : first[i];
        if (above >= int'(accumulators)) begin
          row[below] = base + 8 * i;
          alone      = row[below];
        end else if (below >= int'(accumulators)) begin
          row[above] = base + 8 * i;
          alone      = row[above];
        end else begin
          row[below] = base + 8 * i;
          row[above] = base + 8 * i + 4;
          bottoms.push_back(base + 8 * i);
          merged_rows.push_back(row[below > above ? below : above]);
        end
      end

      // Opening column of each label
      opened[0] = 0;
      for (int label = 1; label < int'(accumulators); label++)
        opened[label] = opened[label - 1] + (row[label] < row[label - 1] ? 1 : 0);
      columns = opened[accumulators - 1] + 1;
      hits    = 7 * bottoms.size() + (alone >= 0 ? 5 : 0);
      for (int label = 0; label < int'(accumulators); label++)
        hits += columns - opened[label];

      // Opening, merge and carry columns
      sized_place(frame, frames, hits, columns + 6, column);
      for (int c = 0; c < columns; c++)
        for (int label = 0; label < int'(accumulators); label++)
          if (opened[label] <= c)
            frame.run(column + c, row[label], row[label]);
      foreach (bottoms[i])
        frame.run(column + columns, bottoms[i] + 1, bottoms[i] + 3);
      for (int c = columns; c < columns + 5; c++) begin
        if (alone >= 0)
          frame.run(column + c, alone, alone);
        if (c > columns)
          foreach (merged_rows[i])
            frame.run(column + c, merged_rows[i], merged_rows[i]);
      end
    end
  endtask

  // The highest label and each other label, held by pair p alone. The
  // other label's filler closes, so that the new runs at rows 2p - 2 and
  // 2p + 1 take the two labels.
  task automatic highest_pairs(inout roc_tb_pixel_frame frame, inout roc_tb_pixel_frame frames [$]);
    int          highest;
    int          pairs [2] = '{56, 7};
    int unsigned column;
    highest = accumulators - 1;
    foreach (pairs[p])
      for (int other = 0; other < highest; other++) begin
        int top;
        top = 2 * pairs[p] + 1;
        sized_place(frame, frames, 3 * highest + 2, 5, column);
        for (int k = 0; k < highest; k++) begin
          frame.run(column, 30 + 3 * k, 30 + 3 * k);
          if (k != other) begin
            frame.run(column + 1, 30 + 3 * k, 30 + 3 * k);
            frame.run(column + 2, 30 + 3 * k, 30 + 3 * k);
          end
        end
        frame.run(column + 2, top - 3, top - 3);
        frame.run(column + 2, top, top);
        frame.run(column + 3, top - 2, top - 1);
      end
  endtask

  // Label 7 and the highest label across nodes of the zone sets' OR scan,
  // where pair t of an upper half takes pair b, the last of its lower half.
  // The label opens at the upper row of pair b, and pair t alone holds it
  // with the label of the cluster at its upper row.
  task automatic scan_nodes(inout roc_tb_pixel_frame frame, inout roc_tb_pixel_frame frames [$]);
    int          labels [2];
    int          bottoms [6] = '{47, 47, 15, 31, 3, 7};
    int          tops [6]    = '{60, 58, 28, 60, 4, 12};
    int unsigned column;
    labels = '{7, accumulators - 1};
    foreach (labels[l])
      foreach (bottoms[n]) begin
        int low;
        int high;
        int fillers [$];
        low  = 2 * bottoms[n] + 1;
        high = 2 * tops[n] + 1;
        for (int r = 0; r < 128 && fillers.size() < labels[l] - 1; r += 3)
          if (r < low - 2 || r > high + 2)
            fillers.push_back(r);
        sized_place(frame, frames, 3 * labels[l] + high - low - 1, 4, column);
        foreach (fillers[k])
          for (int c = 0; c < 3; c++)
            frame.run(column + c, fillers[k], fillers[k]);
        frame.run(column, high, high);
        frame.run(column + 1, high, high);
        frame.run(column + 1, low, low);
        frame.run(column + 2, low + 1, high - 1);
      end
  endtask

  // Each label merged away at row 2p into the cluster at row 2p - 4, then
  // carried on by pair p alone for six columns, longer than the two maps
  // that its code passes.
  task automatic carried_labels(inout roc_tb_pixel_frame frame, inout roc_tb_pixel_frame frames [$]);
    int          pairs [2] = '{61, 2};
    int unsigned column;
    foreach (pairs[p])
      for (int label = 1; label < int'(accumulators); label++) begin
        int lower;
        int fillers [$];
        lower = 2 * pairs[p];
        for (int r = 0; r < 128 && fillers.size() < label - 1; r += 4)
          if (r < lower - 6 || r > lower + 2)
            fillers.push_back(r);
        sized_place(frame, frames, 2 * label + 11, 10, column);
        foreach (fillers[k]) begin
          frame.run(column, fillers[k], fillers[k]);
          frame.run(column + 1, fillers[k], fillers[k]);
        end
        frame.run(column, lower - 4, lower - 4);
        frame.run(column + 1, lower - 4, lower - 4);
        frame.run(column + 1, lower, lower);
        frame.run(column + 2, lower - 3, lower);
        for (int c = 3; c < 9; c++)
          frame.run(column + c, lower + 1, lower + 1);
      end
  endtask

  // Link hit with a given ToT and arrival time
  function automatic logic [31:0] fixed_hit(int unsigned column, int unsigned row,
                                            int unsigned tot, int unsigned arrival);
    return {4'b0000, 7'(column), 7'(row), 4'(tot), 10'(arrival)};
  endfunction

  // Runs that touch dropped pixels. Lanes 0 and 2 open one-pixel clusters
  // at every second row of column 30 until the pool is spent, so the run
  // above them is dropped. In column 31 one run joins the highest cluster
  // and also touches the dropped pixel, and the run above it touches the
  // dropped pixel alone. Lanes 1 and 3 hold N clusters for two columns and
  // a dropped run between the lowest two, which two runs of the next column
  // touch from either side. Class 0 gives charges of 100, 1,000 and 4,095
  // at ToT 5, 6 and 7, so a wrongly joined hit shows in every field.
  task automatic dropped_neighbours();
    int unsigned     bases [4] = '{0, 0, 64, 32};
    int unsigned     records [4];
    int unsigned     drops [4];
    roc_link_frame   frames [4];
    roc_frame_result result;
    logic [31:0]     words [$];
    int unsigned     count;

    count = accumulators;
    for (int f = 0; f < 4; f++)
      mem_fill(f, 64'h0);
    mem_write(4, 5, {4{16'd100}});
    mem_write(4, 6, {4{16'd1000}});
    mem_write(4, 7, {4{16'd4095}});

    for (int f = 0; f < 4; f++) begin
      int unsigned base;
      base = bases[f];
      words.delete();
      words.push_back(header_word(random, 16'(16'h0940 + f)));
      if (f % 2 == 0) begin
        // Pool spent in column 30, runs over the dropped pixel in column 31
        for (int k = 0; k <= int'(count); k++)
          words.push_back(fixed_hit(30, base + 2 * k, 5, 100 + k));
        words.push_back(fixed_hit(31, base + 2 * count - 2, 6, 700));
        words.push_back(fixed_hit(31, base + 2 * count - 1, 6, 701));
        words.push_back(fixed_hit(31, base + 2 * count + 1, 7, 702));
        // One skip record ahead of column 30
        records[f] = count + 1;
        drops[f]   = 2;
      end else begin
        // Dropped run between clusters 0 and 1, touched from both sides
        for (int c = 40; c < 42; c++)
          for (int k = 0; k < int'(count); k++)
            words.push_back(fixed_hit(c, base + 3 + 4 * k, 5, 200 + 16 * (c - 40) + k));
        words.push_back(fixed_hit(41, base + 5, 7, 300));
        words.push_back(fixed_hit(42, base + 4, 6, 400));
        words.push_back(fixed_hit(42, base + 6, 6, 401));
        // Two skip records ahead of column 40
        records[f] = count + 2;
        drops[f]   = 1;
      end
      words.push_back(trailer_word(random));
      frames[f] = link_frame(f, words);
    end

    // Expected frames
    reg_write(REG_DROP_CLUSTER, 16'h0000);
    for (int f = 0; f < 4; f++) begin
      expect_sized(f, frames[f], $sformatf("dropped neighbours %0d", f), result);
      if (result.drop_cluster != drops[f] || result.records.size() != records[f] ||
          result.trailer[22] != 1'b1)
        fail($sformatf("dropped neighbours %0d: the model gives %0d records, %0d drops, flag %b",
                       f, result.records.size(), result.drop_cluster, result.trailer[22]));
    end

    // Drain
    start_drain_spi();
    send_frames(frames);
    wait_drain_end();
    wait_output();
    wait_links_idle();
    reg_expect(REG_DROP_CLUSTER, 16'(drops[0] + drops[1] + drops[2] + drops[3]), 16'hFFFF,
               "DROP_CLUSTER after the dropped neighbours");
    check_counters();
  endtask

  task automatic test_closure();
    roc_tb_pixel_frame frames [$];
    roc_tb_pixel_frame frame;

    test_cases("tests/cases/closure.hex", 0);
    probe_accumulators();
    pool_edges();

    frame = new();
    all_pairs(frame, frames);
    carried_labels(frame, frames);
    scan_nodes(frame, frames);
    highest_pairs(frame, frames);
    frames.push_back(frame);
    note($sformatf("closure: %0d frames for %0d accumulators", frames.size(), accumulators));
    sized_drains(frames, "sized", 16'h0920);
    dropped_neighbours();
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic finish_run();
    #(20 * period);
    if (u_olink.pending() != 0)
      fail($sformatf("%0d expected output frames never arrived", u_olink.pending()));
    if (u_olink.in_frame)
      fail("output frame left unfinished at the end of the run");
    for (int i = 0; i < 6; i++)
      if (!u_fe.idle(i) && i != DRAIN)
        fail($sformatf("front-end control %0d still awaits a change", i));
    note($sformatf("%0d output frames, %0d records, %0d words checked", u_olink.frames_total,
                   u_olink.records_total, u_olink.words_total));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", error_count);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period) == 0)
      period = 10.0;
    random   = new(seed);
    memories = new();
    case (test_name)
      "workload":    watchdog_us = 3000.0;
      "mbist":       watchdog_us = 2000.0;
      "shapes":      watchdog_us = 3000.0;
      "timeouts":    watchdog_us = 3000.0;
      "closure":     watchdog_us = 5000.0;
      default:       watchdog_us = 2000.0;
    endcase
    note($sformatf("test %s, seed %0d, clk period %.3f ns", test_name, seed, period));
    clock_on = 1;
    case (test_name)
      "workload":    test_workload();
      "mbist":       test_mbist();
      "resets":      test_resets();
      "lane_resets": test_lane_resets();
      "columns":     test_cases("tests/cases/columns.hex");
      "closure":     test_closure();
      "merges":      test_merges();
      "overflow":    test_overflow();
      "memory":      test_memory();
      "random":      test_random();
      "shapes":      test_shapes();
      "timeouts":    test_timeouts();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    wait (clock_on);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %.0f us", test_name, watchdog_us));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
