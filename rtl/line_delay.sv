// ============================================================================
// line_delay.sv
// One line of delay for a stream of beats
// ============================================================================

module line_delay
  import hessian_bdet_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        step,
  input  logic        restart,
  input  logic [31:0] in_data,
  input  logic        in_first,
  output logic [31:0] out_data
);

  // One memory word holds beats 2n and 2n+1. An even beat reads word n+1
  // ahead and buffers itself; an odd beat writes word n. out_data is the
  // beat at the same position of the previous line, shown with in_data.

  logic [BEAT_BITS-1:0] next_position;
  logic [BEAT_BITS-1:0] position;
  logic                 odd_beat;
  logic [8:0]           word;
  logic [8:0]           address;
  logic [31:0]          even_beat;
  logic [63:0]          memory_data;
  logic [63:0]          read_word;
  logic [31:0]          upper_beat;
  logic [31:0]          stored_beat;
  logic                 started;
  logic                 filled;
  logic                 line_written;

  // ------------------------------------------------------------------------
  // Position in the line
  // ------------------------------------------------------------------------

  assign position = in_first ? '0 : next_position;
  assign odd_beat = position[0];
  assign word     = position[BEAT_BITS-1:1];
  assign address  = odd_beat ? word : word + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_position <= '0;
    end else if (step) begin
      next_position <= position + 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Memory
  // ------------------------------------------------------------------------

  sram_line u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (step),
    .we      (odd_beat),
    .addr    (address),
    .wdata   ({in_data, even_beat}),
    .rdata   (memory_data)
  );

  // Output register of the macro, loaded every cycle. The read data must
  // meet this flop with nothing in between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= memory_data;
    end
  end

  // Even beat waits for its write; the odd half of the read waits for its beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_beat  <= '0;
      upper_beat <= '0;
    end else if (step && !odd_beat) begin
      even_beat  <= in_data;
      upper_beat <= read_word[63:32];
    end
  end

  // ------------------------------------------------------------------------
  // Unwritten lines read as zero
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      filled  <= 1'b0;
    end else if (restart) begin
      started <= 1'b0;
      filled  <= 1'b0;
    end else if (step && in_first) begin
      started <= 1'b1;
      filled  <= started;
    end
  end

  assign line_written = filled | (in_first & started);
  assign stored_beat  = odd_beat ? upper_beat : read_word[31:0];
  assign out_data     = line_written ? stored_beat : '0;

endmodule
