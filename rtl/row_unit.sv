// ============================================================================
// row_unit.sv
// Running maximum or minimum along one structuring row
// ============================================================================

module row_unit
  import hessian_bdet_pkg::*;
#(
  parameter int MAX_RADIUS = 31,
  parameter bit IS_MAX     = 1'b1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  step,
  input  logic [WIDTH_BITS-1:0] radius,
  input  logic [31:0]           in_data,
  input  logic                  in_first,
  output logic [31:0]           out_data,
  output logic [31:0]           tail_data
);

  // Pixel x = 4q+i with radius r = 4s+t takes a suffix of beats q-s-1 and
  // q-s, the whole beats q-s+1 to q+s-1 and a prefix of beats q+s and
  // q+s+1. Beat q is at history age CENTRE when the pieces are formed, and
  // beats of another line count as neutral. Both line ends are handled by
  // the line markers, so a line needs no extra beats. The tree sizes below
  // hold for MAX_RADIUS from 4 to 67.

  localparam int SPAN      = MAX_RADIUS / 4;
  localparam int CENTRE    = SPAN + 1;
  localparam int DEPTH     = 2 * SPAN + 3;
  localparam int MIDDLE    = 2 * SPAN - 1;
  localparam int LEVEL1    = (MIDDLE + 1) / 2;
  localparam int LEVEL2    = (LEVEL1 + 1) / 2;
  localparam int LEVEL3    = (LEVEL2 + 1) / 2;
  localparam int LEVEL4    = (LEVEL3 + 1) / 2;
  localparam int LEVEL5    = (LEVEL4 + 1) / 2;
  localparam int SPAN_BITS = WIDTH_BITS - 2;

  localparam logic [7:0]  NEUTRAL      = IS_MAX ? 8'h00 : 8'hFF;
  localparam logic [31:0] NEUTRAL_BEAT = {4{NEUTRAL}};

  function automatic logic [7:0] pick(input logic [7:0] a, input logic [7:0] b);
    if (IS_MAX) begin
      pick = (a > b) ? a : b;
    end else begin
      pick = (a < b) ? a : b;
    end
  endfunction

  // ------------------------------------------------------------------------
  // Radius decode
  // ------------------------------------------------------------------------
  // Widths change only while the line delays hold zeros, so the decode is
  // registered without a step enable.

  logic [SPAN_BITS-1:0] span;
  logic [SPAN:0]        span_next;
  logic [3:0]           offset_next;
  logic [MIDDLE-1:0]    middle_next;
  logic [SPAN:0]        span_select;
  logic [3:0]           offset_select;
  logic [MIDDLE-1:0]    middle_select;
  logic                 radius_zero;
  logic                 radius_one;
  logic                 join_near;
  logic                 join_far;
  logic                 narrow;

  assign span   = radius[WIDTH_BITS-1:2];
  assign narrow = (span == '0);

  always_comb begin
    for (int s = 0; s <= SPAN; s++) begin
      span_next[s] = (span == SPAN_BITS'(s));
    end
    for (int t = 0; t < 4; t++) begin
      offset_next[t] = (radius[1:0] == 2'(t));
    end
    for (int m = 0; m < MIDDLE; m++) begin
      middle_next[m] = (span > SPAN_BITS'((m < SPAN - 1) ? (SPAN - 1 - m) : (m + 1 - SPAN)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_select   <= '0;
      offset_select <= '0;
      middle_select <= '0;
      radius_zero   <= 1'b0;
      radius_one    <= 1'b0;
      join_near     <= 1'b0;
      join_far      <= 1'b0;
    end else begin
      span_select   <= span_next;
      offset_select <= offset_next;
      middle_select <= middle_next;
      radius_zero   <= (radius == '0);
      radius_one    <= (radius == WIDTH_BITS'(1));
      join_near     <= !narrow || (radius[1:0] == 2'd3);
      join_far      <= !narrow;
    end
  end

  // ------------------------------------------------------------------------
  // Beat history
  // ------------------------------------------------------------------------

  logic [DEPTH-1:0][31:0] history;
  logic [DEPTH-2:0]       history_first;
  logic [DEPTH-2:1][7:0]  beat_peak;
  logic [7:0]             newest_peak;

  assign newest_peak = pick(pick(history[0][7:0], history[0][15:8]), pick(history[0][23:16], history[0][31:24]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history       <= '0;
      history_first <= '0;
      beat_peak     <= '0;
    end else if (step) begin
      history       <= {history[DEPTH-2:0], in_data};
      history_first <= {history_first[DEPTH-3:0], in_first};
      beat_peak     <= {beat_peak[DEPTH-3:1], newest_peak};
    end
  end

  assign tail_data = history[DEPTH-1];

  // ------------------------------------------------------------------------
  // Line boundaries
  // ------------------------------------------------------------------------
  // Ages below CENTRE hold later beats, ages above it earlier ones. A beat
  // is outside when a line starts between it and beat q.

  logic [DEPTH-1:0] outside;

  always_comb begin
    outside = '0;
    for (int age = CENTRE - 1; age >= 0; age--) begin
      outside[age] = outside[age + 1] | history_first[age];
    end
    for (int age = CENTRE + 1; age < DEPTH; age++) begin
      outside[age] = outside[age - 1] | history_first[age - 1];
    end
  end

  // ------------------------------------------------------------------------
  // Edge beats at the programmed span
  // ------------------------------------------------------------------------

  logic [31:8]  far_left_raw;
  logic [31:8]  near_left_raw;
  logic [23:0]  near_right_raw;
  logic [23:0]  far_right_raw;
  logic [7:0]   near_left_peak_raw;
  logic [7:0]   near_right_peak_raw;
  logic         far_left_cut;
  logic         near_left_cut;
  logic         near_right_cut;
  logic         far_right_cut;

  always_comb begin
    far_left_raw        = '0;
    near_left_raw       = '0;
    near_right_raw      = '0;
    far_right_raw       = '0;
    near_left_peak_raw  = '0;
    near_right_peak_raw = '0;
    far_left_cut        = 1'b0;
    near_left_cut       = 1'b0;
    near_right_cut      = 1'b0;
    far_right_cut       = 1'b0;
    for (int s = 0; s <= SPAN; s++) begin
      far_left_raw        |= {24{span_select[s]}} & history[CENTRE + s + 1][31:8];
      near_left_raw       |= {24{span_select[s]}} & history[CENTRE + s][31:8];
      near_right_raw      |= {24{span_select[s]}} & history[CENTRE - s][23:0];
      far_right_raw       |= {24{span_select[s]}} & history[CENTRE - s - 1][23:0];
      near_left_peak_raw  |= {8{span_select[s]}} & beat_peak[CENTRE + s];
      near_right_peak_raw |= {8{span_select[s]}} & beat_peak[CENTRE - s];
      far_left_cut        |= span_select[s] & outside[CENTRE + s + 1];
      near_left_cut       |= span_select[s] & outside[CENTRE + s];
      near_right_cut      |= span_select[s] & outside[CENTRE - s];
      far_right_cut       |= span_select[s] & outside[CENTRE - s - 1];
    end
  end

  logic [31:8] far_left;
  logic [31:8] near_left;
  logic [23:0] near_right;
  logic [23:0] far_right;
  logic [7:0]  near_left_peak;
  logic [7:0]  near_right_peak;

  assign far_left        = far_left_cut ? NEUTRAL_BEAT[31:8] : far_left_raw;
  assign near_left       = near_left_cut ? NEUTRAL_BEAT[31:8] : near_left_raw;
  assign near_right      = near_right_cut ? NEUTRAL_BEAT[23:0] : near_right_raw;
  assign far_right       = far_right_cut ? NEUTRAL_BEAT[23:0] : far_right_raw;
  assign near_left_peak  = near_left_cut ? NEUTRAL : near_left_peak_raw;
  assign near_right_peak = near_right_cut ? NEUTRAL : near_right_peak_raw;

  // ------------------------------------------------------------------------
  // Left pieces, indexed by the first pixel within the beat pair
  // ------------------------------------------------------------------------
  // Beat q-s joins the suffix of beat q-s-1 only when s is not zero; below
  // a span of one beat, beat q itself is joined from the right.

  logic [7:1][7:0] left_piece;
  logic [7:0]      left_join;
  logic [7:0]      far_left_suffix2;
  logic [7:0]      near_left_suffix2;

  assign left_join         = span_select[0] ? NEUTRAL : near_left_peak;
  assign far_left_suffix2  = pick(far_left[23:16], far_left[31:24]);
  assign near_left_suffix2 = pick(near_left[23:16], near_left[31:24]);

  assign left_piece[1] = pick(pick(far_left[15:8], left_join), far_left_suffix2);
  assign left_piece[2] = pick(far_left_suffix2, left_join);
  assign left_piece[3] = pick(far_left[31:24], left_join);
  assign left_piece[4] = near_left_peak;
  assign left_piece[5] = pick(near_left[15:8], near_left_suffix2);
  assign left_piece[6] = near_left_suffix2;
  assign left_piece[7] = near_left[31:24];

  // ------------------------------------------------------------------------
  // Right pieces, indexed by the last pixel within the beat pair
  // ------------------------------------------------------------------------

  logic [6:0][7:0] right_piece;
  logic [7:0]      right_join_near;
  logic [7:0]      right_join_far;
  logic [7:0]      near_right_prefix1;
  logic [7:0]      far_right_prefix1;

  assign right_join_near    = join_near ? near_right_peak : NEUTRAL;
  assign right_join_far     = join_far ? near_right_peak : NEUTRAL;
  assign near_right_prefix1 = pick(near_right[7:0], near_right[15:8]);
  assign far_right_prefix1  = pick(far_right[7:0], far_right[15:8]);

  assign right_piece[0] = near_right[7:0];
  assign right_piece[1] = near_right_prefix1;
  assign right_piece[2] = pick(near_right_prefix1, near_right[23:16]);
  assign right_piece[3] = near_right_peak;
  assign right_piece[4] = pick(far_right[7:0], right_join_near);
  assign right_piece[5] = pick(far_right_prefix1, right_join_near);
  assign right_piece[6] = pick(pick(far_right[23:16], right_join_far), far_right_prefix1);

  // ------------------------------------------------------------------------
  // Pieces for each output pixel
  // ------------------------------------------------------------------------
  // Radius one keeps pixels 1 and 2 inside beat q, so one side is dropped.
  // The two sides meet at the third level.

  logic [3:0][7:0] left_next;
  logic [3:0][7:0] right_next;
  logic [3:0][7:0] edge_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      left_next[i]  = '0;
      right_next[i] = '0;
      for (int t = 0; t < 4; t++) begin
        left_next[i]  |= {8{offset_select[t]}} & left_piece[i - t + 4];
        right_next[i] |= {8{offset_select[t]}} & right_piece[i + t];
      end
    end
    if (radius_one) begin
      left_next[1]  = NEUTRAL;
      right_next[2] = NEUTRAL;
    end
    for (int i = 0; i < 4; i++) begin
      edge_next[i] = pick(left_next[i], right_next[i]);
    end
  end

  // ------------------------------------------------------------------------
  // Whole beats between the edges
  // ------------------------------------------------------------------------
  // Entry m is the peak of the beat at age m+2, used when its distance from
  // beat q is below the span. The tree is cut after three levels.

  logic [MIDDLE-1:0][7:0] middle_level0;
  logic [LEVEL1-1:0][7:0] middle_level1;
  logic [LEVEL2-1:0][7:0] middle_level2;
  logic [LEVEL3-1:0][7:0] middle_level3;
  logic [LEVEL3-1:0][7:0] middle_part;
  logic [LEVEL4-1:0][7:0] middle_level4;
  logic [LEVEL5-1:0][7:0] middle_level5;

  always_comb begin
    for (int m = 0; m < MIDDLE; m++) begin
      middle_level0[m] = (middle_select[m] && !outside[m + 2]) ? beat_peak[m + 2] : NEUTRAL;
    end
  end

  for (genvar j = 0; j < LEVEL1; j++) begin : g_level1
    if (2 * j + 1 < MIDDLE) begin : g_pair
      assign middle_level1[j] = pick(middle_level0[2 * j], middle_level0[2 * j + 1]);
    end else begin : g_single
      assign middle_level1[j] = middle_level0[2 * j];
    end
  end

  for (genvar j = 0; j < LEVEL2; j++) begin : g_level2
    if (2 * j + 1 < LEVEL1) begin : g_pair
      assign middle_level2[j] = pick(middle_level1[2 * j], middle_level1[2 * j + 1]);
    end else begin : g_single
      assign middle_level2[j] = middle_level1[2 * j];
    end
  end

  for (genvar j = 0; j < LEVEL3; j++) begin : g_level3
    if (2 * j + 1 < LEVEL2) begin : g_pair
      assign middle_level3[j] = pick(middle_level2[2 * j], middle_level2[2 * j + 1]);
    end else begin : g_single
      assign middle_level3[j] = middle_level2[2 * j];
    end
  end

  for (genvar j = 0; j < LEVEL4; j++) begin : g_level4
    if (2 * j + 1 < LEVEL3) begin : g_pair
      assign middle_level4[j] = pick(middle_part[2 * j], middle_part[2 * j + 1]);
    end else begin : g_single
      assign middle_level4[j] = middle_part[2 * j];
    end
  end

  for (genvar j = 0; j < LEVEL5; j++) begin : g_level5
    if (2 * j + 1 < LEVEL4) begin : g_pair
      assign middle_level5[j] = pick(middle_level4[2 * j], middle_level4[2 * j + 1]);
    end else begin : g_single
      assign middle_level5[j] = middle_level4[2 * j];
    end
  end

  // ------------------------------------------------------------------------
  // Pipeline
  // ------------------------------------------------------------------------
  // At the second stage beat q has moved to age CENTRE+1, where radius zero
  // takes it unchanged.

  logic [3:0][7:0] edge_part;
  logic [3:0][7:0] result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_part   <= '0;
      middle_part <= '0;
    end else if (step) begin
      edge_part   <= edge_next;
      middle_part <= middle_level3;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      result[i] = pick(edge_part[i], middle_level5[0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (step) begin
      out_data <= radius_zero ? history[CENTRE + 1] : result;
    end
  end

endmodule
