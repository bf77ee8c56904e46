// ============================================================================
// label_line_port.sv
// Read-ahead and write-back of the label line
// ============================================================================

module label_line_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  // Memory port
  output logic        mem_en,
  output logic        mem_we,
  output logic [8:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata,

  // Words of the previous line, in order
  output logic [63:0] word0,
  output logic [7:0]  word1_first,
  output logic [1:0]  words,
  input  logic        word_pop,

  // Labels of the current line, one beat at a time
  input  logic        beat_valid,
  input  logic [31:0] beat_labels,

  output logic        busy
);

  localparam int DEPTH = 4;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  // A word is written in the cycle after it completes, and words complete at
  // most once in two beats, so a beat is never refused.
  logic        odd_beat;
  logic [31:0] low_half;
  logic        write_full;
  logic [63:0] write_word;
  logic [8:0]  write_addr;
  logic        write_now;
  logic        word_done;

  assign word_done = beat_valid & odd_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_beat   <= 1'b0;
      write_full <= 1'b0;
      write_addr <= '0;
    end else if (flush) begin
      odd_beat   <= 1'b0;
      write_full <= 1'b0;
      write_addr <= '0;
    end else begin
      if (beat_valid) begin
        odd_beat <= ~odd_beat;
      end
      if (write_now) begin
        write_addr <= write_addr + 9'd1;
      end
      if (word_done) begin
        write_full <= 1'b1;
      end else if (write_now) begin
        write_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && !odd_beat) begin
      low_half <= beat_labels;
    end
    if (word_done) begin
      write_word <= {beat_labels, low_half};
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic [8:0]  read_addr;
  logic        read_now;
  logic        requested;
  logic        captured;
  logic [63:0] read_data;
  logic [63:0] queue [DEPTH];
  logic [2:0]  count;
  logic [1:0]  in_flight;
  logic        room;

  assign in_flight = {1'b0, requested} + {1'b0, captured};
  assign room      = (count + {1'b0, in_flight}) < 3'(DEPTH);

  // Writes go first: they come at most once in two beats
  assign write_now = write_full;
  assign read_now  = ~write_full & room;

  assign mem_en    = write_now | read_now;
  assign mem_we    = write_now;
  assign mem_addr  = write_now ? write_addr : read_addr;
  assign mem_wdata = write_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= '0;
      requested    <= 1'b0;
      captured  <= 1'b0;
      count     <= '0;
    end else if (flush) begin
      read_addr <= '0;
      requested    <= 1'b0;
      captured  <= 1'b0;
      count     <= '0;
    end else begin
      if (read_now) begin
        read_addr <= read_addr + 9'd1;
      end
      requested   <= read_now;
      captured <= requested;
      count    <= count + {2'b0, captured} - {2'b0, word_pop};
    end
  end

  // The macro output goes straight into a flop
  always_ff @(posedge clk) begin
    read_data <= mem_rdata;
  end

  // Word queue, oldest at 0
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [2:0] level;
      level = count - {2'b0, word_pop};
      if (captured && (3'(i) == level)) begin
        queue[i] <= read_data;
      end else if (word_pop && i < DEPTH - 1) begin
        queue[i] <= queue[i+1];
      end
    end
  end

  assign word0 = queue[0];
  assign word1_first = queue[1][7:0];
  assign words = (count > 3'd2) ? 2'd3 : count[1:0];

  // Words read ahead wait across a stopped clock, since the macro holds its
  // output and the capture flops hold theirs
  assign busy = odd_beat | write_full;

endmodule
