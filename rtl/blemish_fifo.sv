// ============================================================================
// blemish_fifo.sv
// Flag beat FIFO in front of the labeler
// ============================================================================

module blemish_fifo (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flush,

  // Write side, kept from overflow by credit
  input  logic       wr_valid,
  input  logic [3:0] wr_flags,
  input  logic       wr_retire,
  output logic [7:0] free,
  output logic       empty,

  // Read side
  output logic       rd_valid,
  output logic [3:0] rd_flags,
  output logic       rd_retire,
  input  logic       rd_pop
);

  localparam int DEPTH = 128;

  logic [4:0] entries [DEPTH];
  logic [6:0] write_ptr;
  logic [6:0] read_ptr;
  logic [7:0] free_q;
  logic       empty_q;
  logic       push;
  logic       pop;
  logic [7:0] free_next;

  assign push = wr_valid;
  assign pop  = rd_pop & ~empty_q;

  always_comb begin
    free_next = free_q;
    if (push && !pop) begin
      free_next = free_q - 8'd1;
    end else if (pop && !push) begin
      free_next = free_q + 8'd1;
    end
  end

  // Pointers and level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      free_q    <= 8'(DEPTH);
      empty_q   <= 1'b1;
    end else if (flush) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      free_q    <= 8'(DEPTH);
      empty_q   <= 1'b1;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 7'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 7'd1;
      end
      free_q  <= free_next;
      empty_q <= (free_next == 8'(DEPTH));
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_ptr] <= {wr_retire, wr_flags};
    end
  end

  assign free      = free_q;
  assign empty     = empty_q;
  assign rd_valid  = ~empty_q;
  assign rd_flags  = entries[read_ptr][3:0];
  assign rd_retire = entries[read_ptr][4];

endmodule
