// ============================================================================
// async_fifo.sv
// Sixteen-entry clock-crossing FIFO with Gray pointers
// ============================================================================

module async_fifo #(
  parameter int WIDTH = 32
) (
  // Write side
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic [4:0]       wr_level,

  // Read side
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_pop,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 16;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [4:0] wr_bin;
  logic [4:0] wr_gray;
  logic [4:0] wr_bin_next;
  logic [4:0] rd_gray_at_wr;
  logic [4:0] rd_bin_at_wr;

  logic [4:0] rd_bin;
  logic [4:0] rd_gray;
  logic [4:0] rd_bin_next;
  logic [4:0] wr_gray_at_rd;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  assign wr_bin_next = wr_bin + 5'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_en) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // The slot under the write pointer is written in every cycle and becomes
  // visible when the pointer moves past it, so the write enable never fans
  // out to the storage. The writer must keep that slot free (at most 15
  // entries in use). Entries have no reset, because a word is read only
  // after it is written.
  always_ff @(posedge wr_clk) begin
    storage[wr_bin[3:0]] <= wr_data;
  end

  sync_bits #(.WIDTH(5)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .in    (rd_gray),
    .out   (rd_gray_at_wr)
  );

  // Gray to binary
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      rd_bin_at_wr[i] = ^(rd_gray_at_wr >> i);
    end
  end

  assign wr_level = wr_bin - rd_bin_at_wr;

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  sync_bits #(.WIDTH(5)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .in    (wr_gray),
    .out   (wr_gray_at_rd)
  );

  assign rd_valid    = rd_gray != wr_gray_at_rd;
  assign rd_data     = storage[rd_bin[3:0]];
  assign rd_bin_next = rd_bin + 5'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_pop && rd_valid) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
