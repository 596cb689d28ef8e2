// ----------------------------------------------------------------------------
// roc_calib.sv  Class and charge lookup, memory command port
// ----------------------------------------------------------------------------

module roc_calib (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rd_item_valid,
  input  logic [1:0]   rd_item_kind,
  input  logic [1:0]   rd_item_lane,
  input  logic [31:0]  rd_item_data,
  output logic         cal_item_valid,
  output logic [1:0]   cal_item_kind,
  output logic [1:0]   cal_item_lane,
  output logic [31:0]  cal_item_data,
  output logic [15:0]  cal_item_charge,
  input  logic         mem_req,
  input  logic [1:0]   mem_cmd,
  input  logic [2:0]   mem_sel,
  input  logic [9:0]   mem_addr,
  input  logic [63:0]  mem_wdata,
  output logic         mem_ack,
  output logic [63:0]  mem_rdata,
  output logic [3:0]   classmem_men,
  output logic         classmem_wen,
  output logic [9:0]   classmem_addr,
  output logic [63:0]  classmem_wdata,
  input  logic [255:0] classmem_rdata,
  output logic         table_men,
  output logic         table_wen,
  output logic [7:0]   table_addr,
  output logic [63:0]  table_wdata,
  input  logic [63:0]  table_rdata
);

  localparam logic [1:0] KIND_HIT = 2'd0;

  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_READ  = 2'd2;
  localparam logic [1:0] COMMAND_FILL  = 2'd3;

  localparam logic [2:0] STEP_IDLE   = 3'd0;
  localparam logic [2:0] STEP_ACCESS = 3'd1;
  localparam logic [2:0] STEP_WAIT   = 3'd2;
  localparam logic [2:0] STEP_TAKE   = 3'd3;
  localparam logic [2:0] STEP_FILL   = 3'd4;

  localparam logic [2:0] SELECT_TABLE = 3'd4;

  // ---------------------------------------------------------------------------
  // Item pipeline
  // ---------------------------------------------------------------------------
  // Stage n holds the item after edge n of the lookup, counted from the edge
  // at which the hit buffer samples its read address.
  logic        stage2_valid;
  logic [1:0]  stage2_kind;
  logic [1:0]  stage2_lane;
  logic [31:0] stage2_data;
  logic        stage3_valid;
  logic [1:0]  stage3_kind;
  logic [1:0]  stage3_lane;
  logic [31:0] stage3_data;
  logic        stage4_valid;
  logic [1:0]  stage4_kind;
  logic [1:0]  stage4_lane;
  logic [31:0] stage4_data;
  logic        stage5_valid;
  logic [1:0]  stage5_kind;
  logic [1:0]  stage5_lane;
  logic [31:0] stage5_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid   <= 1'b0;
      stage3_valid   <= 1'b0;
      stage4_valid   <= 1'b0;
      stage5_valid   <= 1'b0;
      cal_item_valid <= 1'b0;
    end else begin
      stage2_valid   <= rd_item_valid;
      stage3_valid   <= stage2_valid;
      stage4_valid   <= stage3_valid;
      stage5_valid   <= stage4_valid;
      cal_item_valid <= stage5_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_kind   <= rd_item_kind;
    stage2_lane   <= rd_item_lane;
    stage2_data   <= rd_item_data;
    stage3_kind   <= stage2_kind;
    stage3_lane   <= stage2_lane;
    stage3_data   <= stage2_data;
    stage4_kind   <= stage3_kind;
    stage4_lane   <= stage3_lane;
    stage4_data   <= stage3_data;
    stage5_kind   <= stage4_kind;
    stage5_lane   <= stage4_lane;
    stage5_data   <= stage4_data;
    cal_item_kind <= stage5_kind;
    cal_item_lane <= stage5_lane;
    cal_item_data <= stage5_data;
  end

  // ---------------------------------------------------------------------------
  // Class lookup, one per lane
  // ---------------------------------------------------------------------------
  // The class memory samples {column, row[6:4]} at edge 2 and its word is
  // captured at edge 3. Each lane picks the nibble of row[3:0] beside its
  // memory and registers it at edge 4.
  logic [3:0]      lookup_men;
  logic [3:0][3:0] lane_class;
  logic [3:0]      class_value;
  logic            lookup_table_men;

  for (genvar f = 0; f < 4; f++) begin : g_lane
    assign lookup_men[f] = rd_item_valid && rd_item_kind == KIND_HIT && rd_item_lane == 2'(f);

    always_ff @(posedge clk) begin
      if (stage3_valid && stage3_kind == KIND_HIT && stage3_lane == 2'(f)) begin
        lane_class[f] <= classmem_rdata[64*f + 4*stage3_data[17:14] +: 4];
      end
    end
  end

  assign class_value = lane_class[stage4_lane];

  // ---------------------------------------------------------------------------
  // Charge lookup
  // ---------------------------------------------------------------------------
  // The table samples {class, ToT} at edge 5 and its word is captured at
  // edge 6. The charge of the item's front end is selected on the way into
  // the hit queue, which writes it at edge 7.
  assign cal_item_charge = table_rdata[16*cal_item_lane +: 16];

  // ---------------------------------------------------------------------------
  // Memory command port
  // ---------------------------------------------------------------------------
  logic        command_active;
  logic [2:0]  step;
  logic        request_seen;
  logic [1:0]  command;
  logic [2:0]  command_select;
  logic [9:0]  command_addr;
  logic [63:0] command_data;
  logic        command_men;
  logic        command_wen;
  logic [9:0]  fill_last;

  assign command_active = step != STEP_IDLE;
  assign fill_last      = command_select == SELECT_TABLE ? 10'd255 : 10'd1023;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step           <= STEP_IDLE;
      request_seen   <= 1'b0;
      command        <= '0;
      command_select <= '0;
      command_addr   <= '0;
      command_men    <= 1'b0;
      command_wen    <= 1'b0;
      mem_ack        <= 1'b0;
    end else begin
      request_seen <= mem_req;
      mem_ack      <= 1'b0;

      case (step)
        STEP_IDLE: begin
          if (mem_req && !request_seen) begin
            command        <= mem_cmd;
            command_select <= mem_sel;
            if (mem_sel > SELECT_TABLE || mem_cmd == 2'd0) begin
              mem_ack <= 1'b1;
            end else begin
              command_men  <= 1'b1;
              command_wen  <= mem_cmd != COMMAND_READ;
              command_addr <= mem_cmd == COMMAND_FILL ? 10'd0 : mem_addr;
              step         <= mem_cmd == COMMAND_FILL ? STEP_FILL : STEP_ACCESS;
            end
          end
        end

        STEP_ACCESS: begin
          command_men <= 1'b0;
          if (command == COMMAND_WRITE) begin
            command_wen <= 1'b0;
            mem_ack     <= 1'b1;
            step        <= STEP_IDLE;
          end else begin
            step <= STEP_WAIT;
          end
        end

        STEP_WAIT: begin
          step <= STEP_TAKE;
        end

        STEP_TAKE: begin
          mem_ack <= 1'b1;
          step    <= STEP_IDLE;
        end

        default: begin
          if (command_addr == fill_last) begin
            command_men <= 1'b0;
            command_wen <= 1'b0;
            mem_ack     <= 1'b1;
            step        <= STEP_IDLE;
          end else begin
            command_addr <= command_addr + 10'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_IDLE && mem_req && !request_seen) begin
      command_data <= mem_wdata;
    end
    if (step == STEP_TAKE) begin
      mem_rdata <= command_select == SELECT_TABLE ? table_rdata : classmem_rdata[64*command_select[1:0] +: 64];
    end
  end

  // ---------------------------------------------------------------------------
  // Memory ports
  // ---------------------------------------------------------------------------
  // Lookups and commands never overlap, because commands are refused during
  // a drain and the reader waits for a command to finish.
  for (genvar f = 0; f < 4; f++) begin : g_port
    assign classmem_men[f] = command_active ? (command_men && command_select == 3'(f)) : lookup_men[f];
  end

  assign classmem_wen   = command_active && command_wen;
  assign classmem_addr  = command_active ? command_addr : {rd_item_data[27:21], rd_item_data[20:18]};
  assign classmem_wdata = command_data;

  assign lookup_table_men = stage4_valid && stage4_kind == KIND_HIT;

  assign table_men   = command_active ? (command_men && command_select == SELECT_TABLE) : lookup_table_men;
  assign table_wen   = command_active && command_wen;
  assign table_addr  = command_active ? command_addr[7:0] : {class_value, stage4_data[13:10]};
  assign table_wdata = command_data;

endmodule
