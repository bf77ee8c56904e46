// ============================================================================
// label_state.sv
// Life cycle of every label and the label supply
// ============================================================================

module label_state
  import hessian_bdet_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       flush,

  // Label supply
  output logic [3:0]                 offer_valid,
  output logic [3:0][LABEL_BITS-1:0] offer_label,
  output logic [3:0]                 free_at_least,
  input  logic [3:0]                 take_now,

  // Pass events of the last pass cycle
  input  logic [3:0]                 alloc_valid_q,
  input  logic [3:0][LABEL_BITS-1:0] alloc_label_q,
  input  logic [3:0]                 pix_valid_q,
  input  logic [3:0][LABEL_BITS-1:0] pix_label_q,
  input  logic [3:0]                 absorb_valid_q,
  input  logic [3:0][LABEL_BITS-1:0] absorb_label_q,
  input  logic [3:0]                 absorb_move_q,

  // Line end of the pass
  input  logic                       line_end_now,
  input  logic                       line_end_q,

  // Table
  input  logic                       close_done,
  input  logic [LABEL_BITS-1:0]      close_done_label,
  input  logic                       move_done,
  input  logic [LABEL_BITS-1:0]      move_done_label,
  output logic                       closing_any,
  output logic [LABEL_BITS-1:0]      closing_label,
  output logic                       move_any,
  output logic [LABEL_BITS-1:0]      move_label,

  // Status
  output logic [LABEL_BITS-1:0]      returning_count,
  output logic                       any_open,
  output logic                       marks_any,
  output logic                       stepped
);

  localparam int HALF_BITS = LABEL_BITS / 2;
  localparam int HALF_WAYS = 1 << HALF_BITS;

  // States, coded so that FREE, free or returning, and open each take one
  // gate to decode
  localparam logic [2:0] FREE      = 3'b000;
  localparam logic [2:0] RETURNING = 3'b001;
  localparam logic [2:0] CLOSING   = 3'b010;
  localparam logic [2:0] ABSORBED  = 3'b011;
  localparam logic [2:0] IDLE      = 3'b100;
  localparam logic [2:0] TOUCHED   = 3'b110;

  // Lowest set bit of a label vector as {found, index}, by a tree of halves
  function automatic logic [LABEL_BITS:0] lowest(input logic [LABELS-1:0] vec);
    logic [LABELS-1:0]                 found;
    logic [LABELS-1:0][LABEL_BITS-1:0] index;
    found = vec;
    index = '0;
    for (int level = 0; level < LABEL_BITS; level++) begin
      for (int node = 0; node < (LABELS >> (level + 1)); node++) begin
        if (found[2*node]) begin
          index[node] = index[2*node];
        end else begin
          index[node] = index[2*node+1] | LABEL_BITS'(1 << level);
        end
        found[node] = found[2*node] | found[2*node+1];
      end
    end
    lowest = {found[0], index[0]};
  endfunction

  // ==========================================================================
  // Event decodes
  // ==========================================================================

  // Labels are decoded in two halves, so that each label needs one gate per
  // event port
  logic [3:0][HALF_WAYS-1:0] alloc_high;
  logic [3:0][HALF_WAYS-1:0] alloc_low;
  logic [3:0][HALF_WAYS-1:0] touch_high;
  logic [3:0][HALF_WAYS-1:0] touch_low;
  logic [3:0][HALF_WAYS-1:0] absorb_high;
  logic [3:0][HALF_WAYS-1:0] mark_high;
  logic [3:0][HALF_WAYS-1:0] absorb_low;
  logic [HALF_WAYS-1:0]      close_high;
  logic [HALF_WAYS-1:0]      close_low;
  logic [HALF_WAYS-1:0]      move_high;
  logic [HALF_WAYS-1:0]      move_low;

  always_comb begin
    for (int n = 0; n < HALF_WAYS; n++) begin
      for (int k = 0; k < 4; k++) begin
        alloc_high[k][n]  = alloc_valid_q[k] & (alloc_label_q[k][LABEL_BITS-1:HALF_BITS] == HALF_BITS'(n));
        alloc_low[k][n]   = (alloc_label_q[k][HALF_BITS-1:0] == HALF_BITS'(n));
        touch_high[k][n]  = pix_valid_q[k] & (pix_label_q[k][LABEL_BITS-1:HALF_BITS] == HALF_BITS'(n));
        touch_low[k][n]   = (pix_label_q[k][HALF_BITS-1:0] == HALF_BITS'(n));
        absorb_high[k][n] = absorb_valid_q[k] & (absorb_label_q[k][LABEL_BITS-1:HALF_BITS] == HALF_BITS'(n));
        mark_high[k][n]   = absorb_high[k][n] & absorb_move_q[k];
        absorb_low[k][n]  = (absorb_label_q[k][HALF_BITS-1:0] == HALF_BITS'(n));
      end
      close_high[n] = close_done & (close_done_label[LABEL_BITS-1:HALF_BITS] == HALF_BITS'(n));
      close_low[n]  = (close_done_label[HALF_BITS-1:0] == HALF_BITS'(n));
      move_high[n]  = move_done & (move_done_label[LABEL_BITS-1:HALF_BITS] == HALF_BITS'(n));
      move_low[n]   = (move_done_label[HALF_BITS-1:0] == HALF_BITS'(n));
    end
  end

  // ==========================================================================
  // Label states
  // ==========================================================================

  logic [LABELS-1:0] allocated;
  logic [LABELS-1:0] free_now;
  logic [LABELS-1:0] open_now;
  logic [LABELS-1:0] closing_now;
  logic [LABELS-1:0] old_now;
  logic [LABELS-1:0] mark_now;
  logic [LABELS-1:0] closing_next;
  logic [LABELS-1:0] old_next;

  assign free_now[0]     = 1'b0;
  assign allocated[0]    = 1'b0;
  assign open_now[0]     = 1'b0;
  assign closing_now[0]  = 1'b0;
  assign old_now[0]      = 1'b0;
  assign mark_now[0]     = 1'b0;
  assign closing_next[0] = 1'b0;
  assign old_next[0]     = 1'b0;

  // The registered events of the last pass cycle act first and the line end
  // step after them, so that the last beat's touches and absorbs count for
  // the line that it ends. A label given out at the step belongs to the next
  // line and ends TOUCHED.
  for (genvar label = 1; label < LABELS; label++) begin : g_label
    localparam int HIGH = label / HALF_WAYS;
    localparam int LOW  = label % HALF_WAYS;

    logic [2:0] state;
    logic       mark;
    logic       old;
    logic       touched;
    logic       given;
    logic       absorbed;
    logic       marked;
    logic       closed;
    logic       moved;
    logic [2:0] after_events;
    logic [2:0] after_step;
    logic       mark_new;

    always_comb begin
      touched  = 1'b0;
      given    = 1'b0;
      absorbed = 1'b0;
      marked   = 1'b0;
      for (int k = 0; k < 4; k++) begin
        given    = given    | (alloc_high[k][HIGH] & alloc_low[k][LOW]);
        touched  = touched  | (touch_high[k][HIGH] & touch_low[k][LOW]);
        absorbed = absorbed | (absorb_high[k][HIGH] & absorb_low[k][LOW]);
        marked   = marked   | (mark_high[k][HIGH] & absorb_low[k][LOW]);
      end
      closed = close_high[HIGH] & close_low[LOW];
      moved  = move_high[HIGH] & move_low[LOW];

      // Events
      after_events = state;
      if (absorbed) begin
        after_events = ABSORBED;
      end else if (given) begin
        after_events = TOUCHED;
      end else if (touched && state == IDLE) begin
        after_events = TOUCHED;
      end else if (closed && state == CLOSING) begin
        after_events = RETURNING;
      end

      // Line end step
      after_step = after_events;
      if (line_end_q) begin
        case (after_events)
          TOUCHED:   after_step = IDLE;
          IDLE:      after_step = CLOSING;
          ABSORBED:  after_step = RETURNING;
          RETURNING: after_step = FREE;
          default:   after_step = after_events;
        endcase
      end
    end

    // Move marks become old at the step and clear when the table moves them
    assign mark_new            = mark | marked;
    assign closing_next[label] = (after_step == CLOSING);
    assign old_next[label]     = ~moved & (old | (line_end_q & mark_new));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= FREE;
        mark  <= 1'b0;
        old   <= 1'b0;
      end else if (flush) begin
        state <= FREE;
        mark  <= 1'b0;
        old   <= 1'b0;
      end else begin
        state <= after_step;
        mark  <= ~moved & ~line_end_q & mark_new;
        old   <= old_next[label];
      end
    end

    assign allocated[label]   = given;
    assign free_now[label]    = (state == FREE);
    assign open_now[label]    = state[2];
    assign closing_now[label] = (state == CLOSING);
    assign old_now[label]     = old;
    assign mark_now[label]    = mark;
  end

  assign any_open  = |open_now;
  assign marks_any = |mark_now;

  // ==========================================================================
  // Returning count
  // ==========================================================================

  // Absorbed labels turn RETURNING at the step and closed ones when the
  // table reads them, and every RETURNING label is free after the step
  logic [LABEL_BITS-1:0] absorbed_count;
  logic [LABEL_BITS-1:0] absorbed_total;

  assign absorbed_total = absorbed_count + LABEL_BITS'(absorb_valid_q[0]) + LABEL_BITS'(absorb_valid_q[1])
                        + LABEL_BITS'(absorb_valid_q[2]) + LABEL_BITS'(absorb_valid_q[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      absorbed_count  <= '0;
      returning_count <= '0;
    end else if (flush) begin
      absorbed_count  <= '0;
      returning_count <= '0;
    end else if (line_end_q) begin
      absorbed_count  <= '0;
      returning_count <= absorbed_total;
    end else begin
      absorbed_count  <= absorbed_total;
      returning_count <= returning_count + LABEL_BITS'(close_done);
    end
  end

  // ==========================================================================
  // Label supply
  // ==========================================================================

  label_supply u_supply (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (flush),
    .free_labels     (free_now),
    .returning_count (returning_count),
    .take_now        (take_now),
    .allocated       (allocated),
    .line_end_q      (line_end_q),
    .offer_valid     (offer_valid),
    .offer_label     (offer_label),
    .free_at_least   (free_at_least)
  );

  // ==========================================================================
  // Table work and step
  // ==========================================================================

  // The lowest CLOSING and old-marked labels are registered from the next
  // states, so that a label that the table has just taken is never shown
  // again
  logic                  closing_found;
  logic [LABEL_BITS-1:0] closing_lowest;
  logic                  move_found;
  logic [LABEL_BITS-1:0] move_lowest;

  assign {closing_found, closing_lowest} = lowest(closing_next);
  assign {move_found, move_lowest}       = lowest(old_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing_any   <= 1'b0;
      closing_label <= '0;
      move_any      <= 1'b0;
      move_label    <= '0;
      stepped       <= 1'b0;
    end else if (flush) begin
      closing_any   <= 1'b0;
      closing_label <= '0;
      move_any      <= 1'b0;
      move_label    <= '0;
      stepped       <= 1'b0;
    end else begin
      closing_any   <= closing_found;
      closing_label <= closing_lowest;
      move_any      <= move_found;
      move_label    <= move_lowest;
      stepped       <= line_end_q;
    end
  end

  // ==========================================================================
  // Event rules
  // ==========================================================================

  // Touches and absorbs name roots, closes name CLOSING labels, moves name
  // old marks, and the pass ends no line while a close or move is due or in
  // the cycle of the step
  function automatic logic events_legal(input logic [3:0]                 touch_valid,
                                        input logic [3:0][LABEL_BITS-1:0] touch_label,
                                        input logic [3:0]                 absorb_valid,
                                        input logic [3:0][LABEL_BITS-1:0] absorb_label,
                                        input logic [LABELS-1:0]          open_labels);
    events_legal = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (touch_valid[k] && !open_labels[touch_label[k]]) begin
        events_legal = 1'b0;
      end
      if (absorb_valid[k] && !open_labels[absorb_label[k]]) begin
        events_legal = 1'b0;
      end
      for (int n = 0; n < k; n++) begin
        if (absorb_valid[k] && absorb_valid[n] && absorb_label[k] == absorb_label[n]) begin
          events_legal = 1'b0;
        end
      end
    end
  endfunction

  events_on_roots : assert property (@(posedge clk) disable iff (!rst_n || flush)
    events_legal(pix_valid_q, pix_label_q, absorb_valid_q, absorb_label_q, open_now | allocated));

  close_of_closing : assert property (@(posedge clk) disable iff (!rst_n || flush)
    close_done |-> closing_now[close_done_label]);

  move_of_old_mark : assert property (@(posedge clk) disable iff (!rst_n || flush)
    move_done |-> old_now[move_done_label]);

  line_end_after_work : assert property (@(posedge clk) disable iff (!rst_n || flush)
    line_end_now |-> !closing_any && !move_any && !line_end_q);

endmodule
