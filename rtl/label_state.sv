// ============================================================================
// label_state.sv
// Life cycle of every label and the free list
// ============================================================================

module label_state
  import hessian_bdet_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flush,

  // The lowest free label taken by a new segment
  input  logic                  alloc_valid,

  // Events in table order
  input  logic                  touch_valid,
  input  logic                  absorb_valid,
  input  logic                  close_valid,
  input  logic [LABEL_BITS-1:0] event_label,
  input  logic                  line_end,

  // Lowest free label and lowest label waiting to close
  output logic [LABEL_BITS-1:0] free_label,
  output logic                  any_free,
  output logic [LABEL_BITS-1:0] closing_label,
  output logic                  any_closing,
  output logic                  any_open
);

  // States, as {held, absorbed, mark}
  localparam logic [2:0] FREE         = 3'b000;
  localparam logic [2:0] CLOSING      = 3'b010;
  localparam logic [2:0] ROOT_IDLE    = 3'b100;
  localparam logic [2:0] ROOT_TOUCHED = 3'b101;
  localparam logic [2:0] RETURNING    = 3'b110;
  localparam logic [2:0] ABSORBED     = 3'b111;

  logic [2:0]        state [1:LABELS-1];
  logic [LABELS-1:0] free_vec;
  logic [LABELS-1:0] closing_vec;
  logic [LABELS-1:0] open_vec;
  logic [LABELS-1:0] first_free;

  // A root that no flush touched on a line closes at its end. A closed or
  // absorbed label waits one more line end before it is free, so that its
  // label can still be read from the label line of the line that follows.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int label = 1; label < LABELS; label++) begin
        state[label] <= FREE;
      end
    end else if (flush) begin
      for (int label = 1; label < LABELS; label++) begin
        state[label] <= FREE;
      end
    end else begin
      for (int label = 1; label < LABELS; label++) begin
        logic hit;
        hit = (event_label == LABEL_BITS'(label));
        if (alloc_valid && first_free[label]) begin
          state[label] <= ROOT_TOUCHED;
        end else if (absorb_valid && hit) begin
          state[label] <= ABSORBED;
        end else if (touch_valid && hit && state[label] == ROOT_IDLE) begin
          state[label] <= ROOT_TOUCHED;
        end else if (close_valid && hit) begin
          state[label] <= RETURNING;
        end else if (line_end) begin
          case (state[label])
            ROOT_TOUCHED: state[label] <= ROOT_IDLE;
            ROOT_IDLE:    state[label] <= CLOSING;
            ABSORBED:     state[label] <= RETURNING;
            RETURNING:    state[label] <= FREE;
            default:      state[label] <= state[label];
          endcase
        end
      end
    end
  end

  // The free vector is known early in the cycle, so only the late allocation
  // decision gates the selected entry
  assign first_free = free_vec & ~(free_vec - LABELS'(1));

  always_comb begin
    free_vec    = '0;
    closing_vec = '0;
    open_vec    = '0;
    for (int label = 1; label < LABELS; label++) begin
      free_vec[label]    = (state[label] == FREE);
      closing_vec[label] = (state[label] == CLOSING);
      open_vec[label]    = (state[label] == ROOT_IDLE) || (state[label] == ROOT_TOUCHED);
    end
  end

  // Lowest set bit of a label vector
  function automatic logic [LABEL_BITS-1:0] lowest(input logic [LABELS-1:0] vec);
    lowest = '0;
    for (int label = LABELS - 1; label > 0; label--) begin
      if (vec[label]) begin
        lowest = LABEL_BITS'(label);
      end
    end
  endfunction

  assign free_label    = lowest(free_vec);
  assign any_free      = |free_vec;
  assign closing_label = lowest(closing_vec);
  assign any_closing   = |closing_vec;
  assign any_open      = |open_vec;

endmodule
