// ----------------------------------------------------------------------------
// roc_sram_1p_1024x64.sv  Class memory macro with capture row and collar
// ----------------------------------------------------------------------------

module roc_sram_1p_1024x64 (
  input  logic        clk,
  input  logic        bist_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        men,
  input  logic        wen,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_mode,
  input  logic        bist_en,
  input  logic        bist_clear,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_fail
);

  logic        macro_block;
  logic        macro_bist_en;
  logic        macro_write;
  logic        macro_read;
  logic [9:0]  macro_addr;
  logic        macro_data;
  logic        men_gated;
  logic [63:0] dout;
  logic [63:0] bypass;
  logic        read_pending;

  // ---------------------------------------------------------------------------
  // BIST collar
  // ---------------------------------------------------------------------------
  roc_mbist_collar #(
    .ADDR_WIDTH (10),
    .DATA_WIDTH (64),
    .DEPTH      (1024)
  ) u_collar (
    .clk           (bist_clk),
    .rst_n         (rst_n),
    .bist_mode     (bist_mode),
    .bist_en       (bist_en),
    .bist_clear    (bist_clear),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .read_data     (rdata),
    .macro_block   (macro_block),
    .macro_bist_en (macro_bist_en),
    .macro_write   (macro_write),
    .macro_read    (macro_read),
    .macro_addr    (macro_addr),
    .macro_data    (macro_data),
    .fail          (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------
  // A_CLK and A_BIST_CLK share one net, so BIST reads are timed from the
  // functional clock.
  assign men_gated = men && !macro_block;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_gated),
    .A_WEN       (wen),
    .A_REN       (!wen),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_write || macro_read),
    .A_BIST_WEN  (macro_write),
    .A_BIST_REN  (macro_read),
    .A_BIST_ADDR (macro_addr),
    .A_BIST_DIN  ({64{macro_data}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // ---------------------------------------------------------------------------
  // Read-data capture row
  // ---------------------------------------------------------------------------
  // In test mode the row takes a function of the macro inputs instead of
  // DOUT, so the logic on both sides of the macro is observable.
  assign bypass = wdata ^ {macro_bist_en, macro_write, macro_read, macro_data, macro_addr, 38'd0, men_gated, wen, addr};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= macro_bist_en ? macro_read : (men_gated && !wen);
    end
  end

  always_ff @(posedge clk) begin
    if (test_mode || read_pending) begin
      rdata <= test_mode ? bypass : dout;
    end
  end

endmodule
