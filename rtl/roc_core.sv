// ----------------------------------------------------------------------------
// roc_core.sv  Core of the die inside the pad ring
// ----------------------------------------------------------------------------

module roc_core #(
  parameter int ACC_COUNT = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic [3:0]  link_clk,
  input  logic [3:0]  link_frame,
  input  logic [15:0] link_data,

  input  logic        train_pre,
  input  logic        train_start,
  input  logic        train_end,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        olink_clk,
  output logic        olink_frame,
  output logic [7:0]  olink_data,

  output logic        fe_pwr_analog,
  output logic        fe_pwr_digital,
  output logic        fe_shutter,
  output logic        fe_time_reset,
  output logic        fe_drain,
  output logic        fe_inject
);

  localparam int RECORD_DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic       clk_on;
  logic       clk_drain;
  logic       clk_bist;
  logic       fe_clk;
  logic       fe_phase;
  logic [3:0] lane_clk;
  logic [3:0] capture_clk;
  logic       spi_clk;
  logic       rst_core_n;
  logic [3:0] rst_link_n;
  logic       rst_spi_n;
  logic       spi_hold;

  // Register and status nets
  logic        drain_start;
  logic        drain_active;
  logic        drain_end;
  logic [15:0] drain_cycles;
  logic [15:0] drain_count;
  logic [15:0] timeout;
  logic [3:0]  link_reset;
  logic [3:0]  lane_ready;
  logic        drop_overflow_valid;
  logic [15:0] drop_overflow_add;
  logic        drop_order;
  logic        drop_cluster;
  logic        mem_req;
  logic [1:0]  mem_cmd;
  logic [2:0]  mem_sel;
  logic [9:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic        mem_busy;
  logic        mem_ack;
  logic [63:0] mem_rdata;
  logic        bist_start;
  logic        bist_allowed;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;
  logic        bist_refused;
  logic [9:0]  bist_fail_mask;
  logic [15:0] bist_cycles;

  roc_clk_rst u_clk_rst (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .link_clk     (link_clk),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_hold     (spi_hold),
    .drain_start  (drain_start),
    .drain_active (drain_active),
    .mem_req      (mem_req),
    .mem_busy     (mem_busy),
    .bist_start   (bist_start),
    .bist_busy    (bist_busy),
    .link_reset   (link_reset),
    .clk_on       (clk_on),
    .clk_drain    (clk_drain),
    .clk_bist     (clk_bist),
    .fe_clk       (fe_clk),
    .fe_phase     (fe_phase),
    .lane_clk     (lane_clk),
    .capture_clk  (capture_clk),
    .spi_clk      (spi_clk),
    .rst_core_n   (rst_core_n),
    .rst_link_n   (rst_link_n),
    .rst_spi_n    (rst_spi_n)
  );

  // ---------------------------------------------------------------------------
  // MBIST broadcast
  // ---------------------------------------------------------------------------
  logic       bist_mode;
  logic       bist_en;
  logic       bist_clear;
  logic       bist_valid;
  logic       bist_write;
  logic       bist_read;
  logic [9:0] bist_addr;
  logic       bist_data;
  logic [9:0] collar_fail;
  logic       fifo_empty;
  logic       link_idle;

  roc_mbist u_mbist (
    .clk            (clk_bist),
    .rst_n          (rst_core_n),
    .bist_start     (bist_start),
    .bist_allowed   (bist_allowed),
    .collar_fail    (collar_fail),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_mask (bist_fail_mask),
    .bist_refused   (bist_refused),
    .bist_cycles    (bist_cycles),
    .bist_mode      (bist_mode),
    .bist_en        (bist_en),
    .bist_clear     (bist_clear),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data)
  );

  // ---------------------------------------------------------------------------
  // Link receivers and hit buffers
  // ---------------------------------------------------------------------------
  logic [3:0]   link_men;
  logic [35:0]  link_addr;
  logic [127:0] link_wdata;
  logic [39:0]  wptr_gray;
  logic [15:0]  frames_gray;
  logic [39:0]  rptr_gray;
  logic [3:0]   discard_req;
  logic [15:0]  discard_frames;
  logic [3:0]   discard_ack;
  logic [3:0]   discard_kept;
  logic [3:0]   link_ready;
  logic [3:0]   hitbuf_men;
  logic [35:0]  hitbuf_addr;
  logic [127:0] hitbuf_rdata;

  roc_link_rx u_link_rx0 (
    .link_clk       (lane_clk[0]),
    .capture_clk    (capture_clk[0]),
    .rst_n          (rst_link_n[0]),
    .link_frame     (link_frame[0]),
    .link_data      (link_data[3:0]),
    .hitbuf_men     (link_men[0]),
    .hitbuf_addr    (link_addr[8:0]),
    .hitbuf_wdata   (link_wdata[31:0]),
    .wptr_gray      (wptr_gray[9:0]),
    .frames_gray    (frames_gray[3:0]),
    .rptr_gray      (rptr_gray[9:0]),
    .discard_req    (discard_req[0]),
    .discard_frames (discard_frames[3:0]),
    .discard_ack    (discard_ack[0]),
    .discard_kept   (discard_kept[0]),
    .link_ready     (link_ready[0])
  );

  roc_link_rx u_link_rx1 (
    .link_clk       (lane_clk[1]),
    .capture_clk    (capture_clk[1]),
    .rst_n          (rst_link_n[1]),
    .link_frame     (link_frame[1]),
    .link_data      (link_data[7:4]),
    .hitbuf_men     (link_men[1]),
    .hitbuf_addr    (link_addr[17:9]),
    .hitbuf_wdata   (link_wdata[63:32]),
    .wptr_gray      (wptr_gray[19:10]),
    .frames_gray    (frames_gray[7:4]),
    .rptr_gray      (rptr_gray[19:10]),
    .discard_req    (discard_req[1]),
    .discard_frames (discard_frames[7:4]),
    .discard_ack    (discard_ack[1]),
    .discard_kept   (discard_kept[1]),
    .link_ready     (link_ready[1])
  );

  roc_link_rx u_link_rx2 (
    .link_clk       (lane_clk[2]),
    .capture_clk    (capture_clk[2]),
    .rst_n          (rst_link_n[2]),
    .link_frame     (link_frame[2]),
    .link_data      (link_data[11:8]),
    .hitbuf_men     (link_men[2]),
    .hitbuf_addr    (link_addr[26:18]),
    .hitbuf_wdata   (link_wdata[95:64]),
    .wptr_gray      (wptr_gray[29:20]),
    .frames_gray    (frames_gray[11:8]),
    .rptr_gray      (rptr_gray[29:20]),
    .discard_req    (discard_req[2]),
    .discard_frames (discard_frames[11:8]),
    .discard_ack    (discard_ack[2]),
    .discard_kept   (discard_kept[2]),
    .link_ready     (link_ready[2])
  );

  roc_link_rx u_link_rx3 (
    .link_clk       (lane_clk[3]),
    .capture_clk    (capture_clk[3]),
    .rst_n          (rst_link_n[3]),
    .link_frame     (link_frame[3]),
    .link_data      (link_data[15:12]),
    .hitbuf_men     (link_men[3]),
    .hitbuf_addr    (link_addr[35:27]),
    .hitbuf_wdata   (link_wdata[127:96]),
    .wptr_gray      (wptr_gray[39:30]),
    .frames_gray    (frames_gray[15:12]),
    .rptr_gray      (rptr_gray[39:30]),
    .discard_req    (discard_req[3]),
    .discard_frames (discard_frames[15:12]),
    .discard_ack    (discard_ack[3]),
    .discard_kept   (discard_kept[3]),
    .link_ready     (link_ready[3])
  );

  // Port A writes on the link clock, port B reads on the drain branch
  roc_sram_2p_512x32 #(
    .PORT_A_CORE (1'b0)
  ) u_hitbuf0 (
    .a_clk      (lane_clk[0]),
    .a_bist_clk (clk_drain),
    .b_clk      (clk_drain),
    .bist_clk   (clk_bist),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .a_men      (link_men[0]),
    .a_addr     (link_addr[8:0]),
    .a_wdata    (link_wdata[31:0]),
    .b_men      (hitbuf_men[0]),
    .b_addr     (hitbuf_addr[8:0]),
    .b_rdata    (hitbuf_rdata[31:0]),
    .bist_mode  (bist_mode),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (collar_fail[0])
  );

  roc_sram_2p_512x32 #(
    .PORT_A_CORE (1'b0)
  ) u_hitbuf1 (
    .a_clk      (lane_clk[1]),
    .a_bist_clk (clk_drain),
    .b_clk      (clk_drain),
    .bist_clk   (clk_bist),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .a_men      (link_men[1]),
    .a_addr     (link_addr[17:9]),
    .a_wdata    (link_wdata[63:32]),
    .b_men      (hitbuf_men[1]),
    .b_addr     (hitbuf_addr[17:9]),
    .b_rdata    (hitbuf_rdata[63:32]),
    .bist_mode  (bist_mode),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (collar_fail[1])
  );

  roc_sram_2p_512x32 #(
    .PORT_A_CORE (1'b0)
  ) u_hitbuf2 (
    .a_clk      (lane_clk[2]),
    .a_bist_clk (clk_drain),
    .b_clk      (clk_drain),
    .bist_clk   (clk_bist),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .a_men      (link_men[2]),
    .a_addr     (link_addr[26:18]),
    .a_wdata    (link_wdata[95:64]),
    .b_men      (hitbuf_men[2]),
    .b_addr     (hitbuf_addr[26:18]),
    .b_rdata    (hitbuf_rdata[95:64]),
    .bist_mode  (bist_mode),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (collar_fail[2])
  );

  roc_sram_2p_512x32 #(
    .PORT_A_CORE (1'b0)
  ) u_hitbuf3 (
    .a_clk      (lane_clk[3]),
    .a_bist_clk (clk_drain),
    .b_clk      (clk_drain),
    .bist_clk   (clk_bist),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .a_men      (link_men[3]),
    .a_addr     (link_addr[35:27]),
    .a_wdata    (link_wdata[127:96]),
    .b_men      (hitbuf_men[3]),
    .b_addr     (hitbuf_addr[35:27]),
    .b_rdata    (hitbuf_rdata[127:96]),
    .bist_mode  (bist_mode),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (collar_fail[3])
  );

  // ---------------------------------------------------------------------------
  // Hit reader and calibration
  // ---------------------------------------------------------------------------
  logic        rd_item_valid;
  logic [1:0]  rd_item_kind;
  logic [1:0]  rd_item_lane;
  logic [31:0] rd_item_data;
  logic        cal_item_valid;
  logic [1:0]  cal_item_kind;
  logic [1:0]  cal_item_lane;
  logic [31:0] cal_item_data;
  logic [15:0] cal_item_charge;
  logic [7:0]  queue_space;
  logic        frame_done;

  roc_hit_reader u_hit_reader (
    .clk                 (clk_drain),
    .clk_on              (clk_on),
    .rst_n               (rst_core_n),
    .drain_start         (drain_start),
    .timeout             (timeout),
    .link_reset          (link_reset),
    .mem_busy            (mem_busy),
    .queue_space         (queue_space),
    .frame_done          (frame_done),
    .drain_active        (drain_active),
    .drain_end           (drain_end),
    .drain_cycles        (drain_cycles),
    .drain_count         (drain_count),
    .lane_ready          (lane_ready),
    .drop_overflow_add   (drop_overflow_add),
    .drop_overflow_valid (drop_overflow_valid),
    .rd_item_valid       (rd_item_valid),
    .rd_item_kind        (rd_item_kind),
    .rd_item_lane        (rd_item_lane),
    .rd_item_data        (rd_item_data),
    .hitbuf_men          (hitbuf_men),
    .hitbuf_addr         (hitbuf_addr),
    .hitbuf_rdata        (hitbuf_rdata),
    .wptr_gray           (wptr_gray),
    .frames_gray         (frames_gray),
    .rptr_gray           (rptr_gray),
    .discard_req         (discard_req),
    .discard_frames      (discard_frames),
    .discard_ack         (discard_ack),
    .discard_kept        (discard_kept),
    .link_ready          (link_ready)
  );

  logic [3:0]   classmem_men;
  logic         classmem_wen;
  logic [9:0]   classmem_addr;
  logic [63:0]  classmem_wdata;
  logic [255:0] classmem_rdata;
  logic         table_men;
  logic         table_wen;
  logic [7:0]   table_addr;
  logic [63:0]  table_wdata;
  logic [63:0]  table_rdata;

  roc_calib u_calib (
    .clk             (clk_drain),
    .rst_n           (rst_core_n),
    .rd_item_valid   (rd_item_valid),
    .rd_item_kind    (rd_item_kind),
    .rd_item_lane    (rd_item_lane),
    .rd_item_data    (rd_item_data),
    .cal_item_valid  (cal_item_valid),
    .cal_item_kind   (cal_item_kind),
    .cal_item_lane   (cal_item_lane),
    .cal_item_data   (cal_item_data),
    .cal_item_charge (cal_item_charge),
    .mem_req         (mem_req),
    .mem_cmd         (mem_cmd),
    .mem_sel         (mem_sel),
    .mem_addr        (mem_addr),
    .mem_wdata       (mem_wdata),
    .mem_ack         (mem_ack),
    .mem_rdata       (mem_rdata),
    .classmem_men    (classmem_men),
    .classmem_wen    (classmem_wen),
    .classmem_addr   (classmem_addr),
    .classmem_wdata  (classmem_wdata),
    .classmem_rdata  (classmem_rdata),
    .table_men       (table_men),
    .table_wen       (table_wen),
    .table_addr      (table_addr),
    .table_wdata     (table_wdata),
    .table_rdata     (table_rdata)
  );

  // ---------------------------------------------------------------------------
  // Class memories and charge table
  // ---------------------------------------------------------------------------
  roc_sram_1p_1024x64 u_classmem0 (
    .clk        (clk_drain),
    .bist_clk   (clk_bist),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .men        (classmem_men[0]),
    .wen        (classmem_wen),
    .addr       (classmem_addr),
    .wdata      (classmem_wdata),
    .rdata      (classmem_rdata[63:0]),
    .bist_mode  (bist_mode),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (collar_fail[4])
  );

  roc_sram_1p_1024x64 u_classmem1 (
    .clk        (clk_drain),
    .bist_clk   (clk_bist),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .men        (classmem_men[1]),
    .wen        (classmem_wen),
    .addr       (classmem_addr),
    .wdata      (classmem_wdata),
    .rdata      (classmem_rdata[127:64]),
    .bist_mode  (bist_mode),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (collar_fail[5])
  );

  roc_sram_1p_1024x64 u_classmem2 (
    .clk        (clk_drain),
    .bist_clk   (clk_bist),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .men        (classmem_men[2]),
    .wen        (classmem_wen),
    .addr       (classmem_addr),
    .wdata      (classmem_wdata),
    .rdata      (classmem_rdata[191:128]),
    .bist_mode  (bist_mode),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (collar_fail[6])
  );

  roc_sram_1p_1024x64 u_classmem3 (
    .clk        (clk_drain),
    .bist_clk   (clk_bist),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .men        (classmem_men[3]),
    .wen        (classmem_wen),
    .addr       (classmem_addr),
    .wdata      (classmem_wdata),
    .rdata      (classmem_rdata[255:192]),
    .bist_mode  (bist_mode),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (collar_fail[7])
  );

  roc_sram_1p_256x64 u_table (
    .clk        (clk_drain),
    .bist_clk   (clk_bist),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .men        (table_men),
    .wen        (table_wen),
    .addr       (table_addr),
    .wdata      (table_wdata),
    .rdata      (table_rdata),
    .bist_mode  (bist_mode),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (collar_fail[8])
  );

  // ---------------------------------------------------------------------------
  // Column stage, accumulators and packer
  // ---------------------------------------------------------------------------
  logic [9:0]  fifo_space;
  logic        record_free;
  logic        acc_hit_valid;
  logic [4:0]  acc_hit_index;
  logic [6:0]  acc_hit_row;
  logic [6:0]  acc_hit_column;
  logic [15:0] acc_hit_charge;
  logic [9:0]  acc_hit_time;
  logic        acc_op_valid;
  logic [1:0]  acc_op_kind;
  logic [4:0]  acc_op_source;
  logic [4:0]  acc_op_target;
  logic [27:0] acc_op_info;
  logic        rec_valid;
  logic [1:0]  rec_kind;
  logic [24:0] rec_charge;
  logic [31:0] rec_row_sum;
  logic [31:0] rec_column_sum;
  logic [3:0]  rec_size;
  logic [6:0]  rec_last_column;
  logic [9:0]  rec_time;
  logic [27:0] rec_info;
  logic        fifo_wr_valid;
  logic [31:0] fifo_wr_data;
  logic        fifo_wr_last;

  // Register clock gates open in scan shift, and follow their enables in
  // capture so that scan reaches the enable logic
  logic gate_test_enable;

  assign gate_test_enable = test_mode && scan_en;

  roc_column #(
    .ACC_COUNT    (ACC_COUNT),
    .RECORD_DEPTH (RECORD_DEPTH)
  ) u_column (
    .clk             (clk_drain),
    .rst_n           (rst_core_n),
    .gate_test_enable (gate_test_enable),
    .cal_item_valid  (cal_item_valid),
    .cal_item_kind   (cal_item_kind),
    .cal_item_lane   (cal_item_lane),
    .cal_item_data   (cal_item_data),
    .cal_item_charge (cal_item_charge),
    .queue_space     (queue_space),
    .fifo_space      (fifo_space),
    .frame_done      (frame_done),
    .record_free     (record_free),
    .drop_order      (drop_order),
    .drop_cluster    (drop_cluster),
    .acc_hit_valid   (acc_hit_valid),
    .acc_hit_index   (acc_hit_index),
    .acc_hit_row     (acc_hit_row),
    .acc_hit_column  (acc_hit_column),
    .acc_hit_charge  (acc_hit_charge),
    .acc_hit_time    (acc_hit_time),
    .acc_op_valid    (acc_op_valid),
    .acc_op_kind     (acc_op_kind),
    .acc_op_source   (acc_op_source),
    .acc_op_target   (acc_op_target),
    .acc_op_info     (acc_op_info)
  );

  roc_cluster_acc #(
    .ACC_COUNT (ACC_COUNT)
  ) u_cluster_acc (
    .clk             (clk_drain),
    .rst_n           (rst_core_n),
    .gate_test_enable (gate_test_enable),
    .acc_hit_valid   (acc_hit_valid),
    .acc_hit_index   (acc_hit_index),
    .acc_hit_row     (acc_hit_row),
    .acc_hit_column  (acc_hit_column),
    .acc_hit_charge  (acc_hit_charge),
    .acc_hit_time    (acc_hit_time),
    .acc_op_valid    (acc_op_valid),
    .acc_op_kind     (acc_op_kind),
    .acc_op_source   (acc_op_source),
    .acc_op_target   (acc_op_target),
    .acc_op_info     (acc_op_info),
    .rec_valid       (rec_valid),
    .rec_kind        (rec_kind),
    .rec_charge      (rec_charge),
    .rec_row_sum     (rec_row_sum),
    .rec_column_sum  (rec_column_sum),
    .rec_size        (rec_size),
    .rec_last_column (rec_last_column),
    .rec_time        (rec_time),
    .rec_info        (rec_info)
  );

  roc_packer #(
    .RECORD_DEPTH (RECORD_DEPTH)
  ) u_packer (
    .clk             (clk_drain),
    .rst_n           (rst_core_n),
    .rec_valid       (rec_valid),
    .rec_kind        (rec_kind),
    .rec_charge      (rec_charge),
    .rec_row_sum     (rec_row_sum),
    .rec_column_sum  (rec_column_sum),
    .rec_size        (rec_size),
    .rec_last_column (rec_last_column),
    .rec_time        (rec_time),
    .rec_info        (rec_info),
    .record_free     (record_free),
    .fifo_wr_valid   (fifo_wr_valid),
    .fifo_wr_data    (fifo_wr_data),
    .fifo_wr_last    (fifo_wr_last),
    .frame_done      (frame_done)
  );

  // ---------------------------------------------------------------------------
  // Output FIFO and link
  // ---------------------------------------------------------------------------
  logic        fifo_write_enable;
  logic [8:0]  fifo_write_addr;
  logic [31:0] fifo_write_data;
  logic        fifo_read_enable;
  logic [8:0]  fifo_read_addr;
  logic [31:0] fifo_read_data;

  roc_olink_tx u_olink_tx (
    .clk               (clk_on),
    .rst_n             (rst_core_n),
    .fifo_clear        (bist_busy),
    .fifo_wr_valid     (fifo_wr_valid),
    .fifo_wr_data      (fifo_wr_data),
    .fifo_wr_last      (fifo_wr_last),
    .fifo_space        (fifo_space),
    .fifo_empty        (fifo_empty),
    .link_idle         (link_idle),
    .fifo_write_enable (fifo_write_enable),
    .fifo_write_addr   (fifo_write_addr),
    .fifo_write_data   (fifo_write_data),
    .fifo_read_enable  (fifo_read_enable),
    .fifo_read_addr    (fifo_read_addr),
    .fifo_read_data    (fifo_read_data),
    .olink_clk         (olink_clk),
    .olink_frame       (olink_frame),
    .olink_data        (olink_data)
  );

  // Port A writes on the drain branch, port B reads on the always-on branch
  roc_sram_2p_512x32 #(
    .PORT_A_CORE (1'b1)
  ) u_outfifo (
    .a_clk      (clk_drain),
    .a_bist_clk (clk_drain),
    .b_clk      (clk_on),
    .bist_clk   (clk_bist),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .a_men      (fifo_write_enable),
    .a_addr     (fifo_write_addr),
    .a_wdata    (fifo_write_data),
    .b_men      (fifo_read_enable),
    .b_addr     (fifo_read_addr),
    .b_rdata    (fifo_read_data),
    .bist_mode  (bist_mode),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (collar_fail[9])
  );

  // ---------------------------------------------------------------------------
  // SPI, registers and pulse controller
  // ---------------------------------------------------------------------------
  logic        spi_req;
  logic        spi_write;
  logic [6:0]  spi_addr;
  logic [15:0] spi_wdata;
  logic        spi_ack;
  logic [15:0] spi_rdata;
  logic [7:0]  spi_status;
  logic        train_end_event;
  logic        shutter;
  logic        inject;
  logic        power_pulsing;

  roc_spi_slave u_spi_slave (
    .spi_clk    (spi_clk),
    .rst_n      (rst_spi_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .spi_req    (spi_req),
    .spi_write  (spi_write),
    .spi_addr   (spi_addr),
    .spi_wdata  (spi_wdata),
    .spi_ack    (spi_ack),
    .spi_rdata  (spi_rdata),
    .spi_status (spi_status)
  );

  roc_regs u_regs (
    .clk                 (clk_on),
    .rst_n               (rst_core_n),
    .spi_req             (spi_req),
    .spi_write           (spi_write),
    .spi_addr            (spi_addr),
    .spi_wdata           (spi_wdata),
    .spi_ack             (spi_ack),
    .spi_rdata           (spi_rdata),
    .spi_status          (spi_status),
    .spi_hold            (spi_hold),
    .drain_start         (drain_start),
    .timeout             (timeout),
    .link_reset          (link_reset),
    .drain_active        (drain_active),
    .drain_cycles        (drain_cycles),
    .drain_count         (drain_count),
    .lane_ready          (lane_ready),
    .drop_overflow_valid (drop_overflow_valid),
    .drop_overflow_add   (drop_overflow_add),
    .drop_order          (drop_order),
    .drop_cluster        (drop_cluster),
    .mem_req             (mem_req),
    .mem_cmd             (mem_cmd),
    .mem_sel             (mem_sel),
    .mem_addr            (mem_addr),
    .mem_wdata           (mem_wdata),
    .mem_busy            (mem_busy),
    .mem_ack             (mem_ack),
    .mem_rdata           (mem_rdata),
    .train_end_event     (train_end_event),
    .shutter             (shutter),
    .inject              (inject),
    .power_pulsing       (power_pulsing),
    .fifo_empty          (fifo_empty),
    .link_idle           (link_idle),
    .bist_start          (bist_start),
    .bist_allowed        (bist_allowed),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .bist_refused        (bist_refused),
    .bist_fail_mask      (bist_fail_mask),
    .bist_cycles         (bist_cycles)
  );

  roc_pulse_ctrl u_pulse_ctrl (
    .clk             (clk_on),
    .rst_n           (rst_core_n),
    .fe_clk          (fe_clk),
    .fe_enable       (fe_phase),
    .train_pre       (train_pre),
    .train_start     (train_start),
    .train_end       (train_end),
    .power_pulsing   (power_pulsing),
    .inject          (inject),
    .drain_active    (drain_active),
    .drain_end       (drain_end),
    .train_end_event (train_end_event),
    .shutter         (shutter),
    .fe_pwr_analog   (fe_pwr_analog),
    .fe_pwr_digital  (fe_pwr_digital),
    .fe_shutter      (fe_shutter),
    .fe_time_reset   (fe_time_reset),
    .fe_drain        (fe_drain),
    .fe_inject       (fe_inject)
  );

  // ---------------------------------------------------------------------------
  // Scan ports
  // ---------------------------------------------------------------------------
  // Scan insertion puts the four chains between scan_in and scan_out and
  // takes scan_en as the shift enable. Until then each scan output carries
  // its scan input in test mode and a status bit otherwise.
  logic [3:0] status_out;

  assign status_out = {1'b0, fe_phase, bist_fail, bist_done};
  assign scan_out   = test_mode ? scan_in : status_out;

endmodule
