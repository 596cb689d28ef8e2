// ----------------------------------------------------------------------------
// roc_sram_2p_512x32.sv  Two-port buffer macro with capture row and collar
// ----------------------------------------------------------------------------

module roc_sram_2p_512x32 #(
  parameter bit PORT_A_CORE = 1'b0
) (
  input  logic        a_clk,
  input  logic        a_bist_clk,
  input  logic        b_clk,
  input  logic        bist_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        a_men,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic        b_men,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_rdata,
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
  logic [8:0]  macro_addr;
  logic        macro_data;
  logic        a_men_gated;
  logic        b_men_gated;
  logic [31:0] b_dout;
  logic [31:0] bypass_a;
  logic [31:0] bypass;
  logic        read_pending;

  // ---------------------------------------------------------------------------
  // BIST collar
  // ---------------------------------------------------------------------------
  // Writes go through port A and reads through port B, so every BIST read
  // is timed from the core-clocked B_CLK.
  roc_mbist_collar #(
    .ADDR_WIDTH (9),
    .DATA_WIDTH (32),
    .DEPTH      (512)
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
    .read_data     (b_rdata),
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
  // A port A on a link clock is not blocked from the core domain. Its link
  // is held in reset for a BIST run.
  assign a_men_gated = PORT_A_CORE ? (a_men && !macro_block) : a_men;
  assign b_men_gated = b_men && !macro_block;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_men_gated),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (a_bist_clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_write),
    .A_BIST_WEN  (1'b1),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (macro_addr),
    .A_BIST_DIN  ({32{macro_data}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (b_clk),
    .B_MEN       (b_men_gated),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (b_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (b_clk),
    .B_BIST_EN   (macro_bist_en),
    .B_BIST_MEN  (macro_read),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b1),
    .B_BIST_ADDR (macro_addr),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   ({32{1'b1}})
  );

  // ---------------------------------------------------------------------------
  // Read-data capture row
  // ---------------------------------------------------------------------------
  // In test mode the row takes a function of the macro's core-clocked
  // inputs instead of DOUT. Port A counts only where it is core-clocked.
  assign bypass_a = PORT_A_CORE ? (a_wdata ^ {a_men_gated, 22'd0, a_addr}) : 32'd0;
  assign bypass   = bypass_a ^ {6'd0, macro_bist_en, macro_write, macro_read, macro_data, b_men_gated, 3'd0, macro_addr, b_addr};

  always_ff @(posedge b_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= macro_bist_en ? macro_read : b_men_gated;
    end
  end

  always_ff @(posedge b_clk) begin
    if (test_mode || read_pending) begin
      b_rdata <= test_mode ? bypass : b_dout;
    end
  end

endmodule
