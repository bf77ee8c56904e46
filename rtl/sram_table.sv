// ============================================================================
// sram_table.sv
// Two-port 256x32 table memory wrapper
// ============================================================================

module sram_table (
  input  logic        clka,
  input  logic        clkb,
  input  logic        scan_en,

  // Port A
  input  logic        a_en,
  input  logic        a_we,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,

  // Port B
  input  logic        b_en,
  input  logic        b_we,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata
);

  logic a_access;
  logic b_access;

  // No access while the scan chains shift
  assign a_access = a_en & ~scan_en;
  assign b_access = b_en & ~scan_en;

  // A write never reads, so each output keeps its last read word
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clka),
    .A_MEN       (a_access),
    .A_WEN       (a_we),
    .A_REN       (~a_we),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clkb),
    .B_MEN       (b_access),
    .B_WEN       (b_we),
    .B_REN       (~b_we),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
