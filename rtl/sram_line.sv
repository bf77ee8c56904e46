// ============================================================================
// sram_line.sv
// Single-port 512x64 line memory wrapper
// ============================================================================

module sram_line (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic access;
  logic read;

  // No access while the scan chains shift
  assign access = en & ~scan_en;

  // A write never reads, so the output keeps the last read word
  assign read = ~we;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (access),
    .A_WEN       (we),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
