// ============================================================================
// pix_receiver.sv
// Camera handshakes, line pairing and reset discard
// ============================================================================

module pix_receiver
  import hessian_bdet_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_rst_n,
  input  logic        core_alive,

  // Camera
  input  logic [31:0] cam_pix_data,
  input  logic        cam_pix_valid,
  output logic        cam_pix_ready,
  input  logic [31:0] cam_run_data,
  input  logic        cam_run_valid,
  output logic        cam_run_ready,

  // FIFO write sides
  output logic        pix_wr_en,
  output logic [31:0] pix_wr_data,
  input  logic [4:0]  pix_level,
  output logic        run_wr_en,
  output logic [31:0] run_wr_data,
  input  logic [4:0]  run_level
);

  localparam logic [BEAT_BITS-1:0] LAST_BEAT   = BEAT_BITS'(BEATS_PER_LINE - 1);
  localparam logic [7:0]           AHEAD_LIMIT = 8'd250;

  // Counts kept through a core reset
  logic [BEAT_BITS-1:0] beat;
  logic [7:0]           lists_ahead;
  logic                 in_list;

  // Cleared by either reset
  logic [7:0]           good_lists;
  logic                 list_good;
  logic                 line_good;

  logic pix_fire;
  logic run_fire;
  logic list_end;
  logic line_start;
  logic start_good;
  logic word_good;
  logic beat_good;
  logic next_beat_zero;
  logic pix_ready_next;
  logic run_ready_next;

  assign pix_fire   = cam_pix_valid & cam_pix_ready;
  assign run_fire   = cam_run_valid & cam_run_ready;
  assign list_end   = run_fire & (cam_run_data[31] | cam_run_data[30]);
  assign line_start = pix_fire & (beat == '0);

  // Lines are paired with lists in order, so the oldest list ahead is good
  // exactly when every list ahead arrived whole after the last core reset.
  assign start_good = good_lists == lists_ahead;
  assign word_good  = ~in_list | list_good;
  assign beat_good  = (beat == '0) ? start_good : line_good;

  // --------------------------------------------------------------------------
  // Line and list counts
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat        <= '0;
      lists_ahead <= '0;
      in_list     <= 1'b0;
    end else begin
      if (pix_fire) begin
        beat <= (beat == LAST_BEAT) ? '0 : beat + 1'b1;
      end
      if (list_end && !line_start) begin
        lists_ahead <= lists_ahead + 8'd1;
      end else if (line_start && !list_end) begin
        lists_ahead <= lists_ahead - 8'd1;
      end
      if (run_fire) begin
        in_list <= ~list_end;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Good lists and lines since the last core reset
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      good_lists <= '0;
      list_good  <= 1'b0;
      line_good  <= 1'b0;
    end else begin
      if (list_end && word_good && !(line_start && start_good)) begin
        good_lists <= good_lists + 8'd1;
      end else if (line_start && start_good && !(list_end && word_good)) begin
        good_lists <= good_lists - 8'd1;
      end
      if (run_fire) begin
        list_good <= word_good & ~list_end;
      end
      if (line_start) begin
        line_good <= start_good;
      end
    end
  end

  // --------------------------------------------------------------------------
  // FIFO writes
  // --------------------------------------------------------------------------

  assign pix_wr_en   = pix_fire & beat_good;
  assign pix_wr_data = cam_pix_data;
  assign run_wr_en   = run_fire & word_good;
  assign run_wr_data = cam_run_data;

  // --------------------------------------------------------------------------
  // Ready flops
  // --------------------------------------------------------------------------

  // Ready is registered one cycle before the write that it allows, and the
  // FIFO needs its write slot free, so ready falls at 14 entries and a FIFO
  // never holds more than 15.
  assign next_beat_zero = pix_fire ? (beat == LAST_BEAT) : (beat == '0);

  assign pix_ready_next = core_alive
                        & (pix_level < 5'd14)
                        & (~next_beat_zero | (lists_ahead != '0));

  assign run_ready_next = core_alive
                        & (run_level < 5'd14)
                        & (lists_ahead < AHEAD_LIMIT);

  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      cam_pix_ready <= 1'b0;
      cam_run_ready <= 1'b0;
    end else begin
      cam_pix_ready <= pix_ready_next;
      cam_run_ready <= run_ready_next;
    end
  end

endmodule
