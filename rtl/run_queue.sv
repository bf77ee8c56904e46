// ============================================================================
// run_queue.sv
// Circular queue of run words between masker and labeler
// ============================================================================

module run_queue
  import hessian_bdet_pkg::*;
(
  input  logic        wr_clk,
  input  logic        rd_clk,
  input  logic        rd_clk_en,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,

  // Write side (ungated core clock)
  input  logic        wr_valid,
  input  logic [31:0] wr_data,
  output logic        wr_ready,

  // Read side (label clock)
  input  logic        rd_pop,
  output logic        rd_empty,
  output logic        rd_valid,
  output logic [31:0] rd_data,

  output logic        empty
);

  localparam int HALF_WORDS = RUN_QUEUE_WORDS / 2;

  // Pointers carry one wrap bit above the word address. Address bit 8
  // selects the half: 0 is the macro, 1 the flop array.
  logic [RUN_QUEUE_BITS:0] write_ptr;
  logic [RUN_QUEUE_BITS:0] read_ptr;
  logic                    flush_pending;
  logic                    full;
  logic                    write_fire;
  logic                    read_fire;

  assign full       = (write_ptr[RUN_QUEUE_BITS-1:0] == read_ptr[RUN_QUEUE_BITS-1:0])
                    & (write_ptr[RUN_QUEUE_BITS] != read_ptr[RUN_QUEUE_BITS]);
  assign empty      = (write_ptr == read_ptr) & ~flush_pending & ~wr_valid;
  assign wr_ready   = ~full & ~flush_pending & rd_clk_en;
  assign write_fire = wr_valid & wr_ready;
  assign rd_empty   = (write_ptr == read_ptr) | flush_pending;
  assign read_fire  = rd_pop & ~rd_empty;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  // A flush moves the read pointer to the write pointer at the next read
  // clock edge. The label clock runs while the queue holds words, so the
  // flush cannot be missed.
  always_ff @(posedge wr_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr     <= '0;
      flush_pending <= 1'b0;
    end else begin
      if (write_fire) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (flush) begin
        flush_pending <= 1'b1;
      end else if (write_ptr == read_ptr) begin
        flush_pending <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Flop half
  // --------------------------------------------------------------------------

  // Words are written in pairs through one clock gate a pair, so no flop
  // needs a hold multiplexer. An even word waits in even_word until its odd
  // partner arrives. The enables decode registers alone (wr_valid, both
  // pointers, flush_pending and rd_clk_en), so they settle early in the
  // cycle, and each gate's latch holds its enable while the label clock is
  // high. wr_data and even_word are register outputs, stable all cycle.
  localparam int PAIRS = HALF_WORDS / 2;

  logic             upper_write;
  logic             even_write;
  logic             odd_write;
  logic [7:0]       pair_row;
  logic [15:0]      pair_column;
  logic [PAIRS-1:0] pair_write;
  logic [PAIRS-1:0] pair_clk;
  logic             even_clk;
  logic [31:0]      even_word;

  logic [HALF_WORDS-1:0][31:0] upper;

  assign upper_write = write_fire & write_ptr[RUN_QUEUE_BITS-1];
  assign even_write  = upper_write & ~write_ptr[0];
  assign odd_write   = upper_write & write_ptr[0];

  // Pair address decode
  always_comb begin
    pair_row    = '0;
    pair_column = '0;
    pair_row[write_ptr[7:5]]    = odd_write;
    pair_column[write_ptr[4:1]] = 1'b1;
  end

  // Even word staging
  clock_gate u_even_gate (
    .clk       (rd_clk),
    .enable    (even_write),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_word <= wr_data;
  end

  // Pair gates and words
  for (genvar pair = 0; pair < PAIRS; pair++) begin : u_pair
    logic [31:0] even_stored;
    logic [31:0] odd_stored;

    assign pair_write[pair] = pair_row[pair / 16] & pair_column[pair % 16];

    clock_gate u_gate (
      .clk       (rd_clk),
      .enable    (pair_write[pair]),
      .scan_en   (scan_en),
      .gated_clk (pair_clk[pair])
    );

    always_ff @(posedge pair_clk[pair]) begin
      even_stored <= even_word;
      odd_stored  <= wr_data;
    end

    assign upper[2 * pair]     = even_stored;
    assign upper[2 * pair + 1] = odd_stored;
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic                      read_pending;
  logic                      read_upper;
  logic [RUN_QUEUE_BITS-2:0] read_address;
  logic                      read_staged;
  logic [31:0]               upper_data;
  logic [31:0]               macro_data;

  always_ff @(posedge rd_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr     <= '0;
      read_pending <= 1'b0;
      read_upper   <= 1'b0;
    end else begin
      if (flush_pending) begin
        read_ptr <= write_ptr;
      end else if (read_fire) begin
        read_ptr <= read_ptr + 1'b1;
      end
      read_pending <= read_fire;
      if (read_fire) begin
        read_upper <= read_ptr[RUN_QUEUE_BITS-1];
      end
    end
  end

  // The flop half registers only the word address, as the macro does, and
  // selects the word after the edge, straight into the labeler's run register.
  always_ff @(posedge rd_clk) begin
    read_address <= read_ptr[RUN_QUEUE_BITS-2:0];
  end

  // An even word whose odd partner is not yet written is read from even_word
  assign read_staged = ~read_address[0]
                     & (write_ptr[RUN_QUEUE_BITS-1:0] == {1'b1, read_address[7:1], 1'b1});
  assign upper_data  = read_staged ? even_word : upper[read_address];

  // A word read just before a flush is held back
  assign rd_valid = read_pending & ~flush_pending;
  assign rd_data  = read_upper ? upper_data : macro_data;

  // --------------------------------------------------------------------------
  // Macro half
  // --------------------------------------------------------------------------

  logic [31:0] port_a_rdata_unused;

  sram_table u_run_queue_ram (
    .clka    (wr_clk),
    .clkb    (rd_clk),
    .scan_en (scan_en),
    .a_en    (write_fire & ~write_ptr[RUN_QUEUE_BITS-1]),
    .a_we    (1'b1),
    .a_addr  (write_ptr[RUN_QUEUE_BITS-2:0]),
    .a_wdata (wr_data),
    .a_rdata (port_a_rdata_unused),
    .b_en    (read_fire & ~read_ptr[RUN_QUEUE_BITS-1]),
    .b_we    (1'b0),
    .b_addr  (read_ptr[RUN_QUEUE_BITS-2:0]),
    .b_wdata (32'd0),
    .b_rdata (macro_data)
  );

endmodule
