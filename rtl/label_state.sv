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

  // The free label shown in this cycle is taken by a new segment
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
  logic [LABELS-1:0] taken;
  logic [LABELS-1:0] hit;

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

  // A label taken in one cycle changes state in the next, and is kept out of
  // the free search meanwhile
  logic                  alloc_held;
  logic [LABEL_BITS-1:0] alloc_label;
  logic [LABELS-1:0]     pending;

  always_comb begin
    free_vec    = '0;
    closing_vec = '0;
    open_vec    = '0;
    for (int label = 1; label < LABELS; label++) begin
      free_vec[label]    = (state[label] == FREE);
      closing_vec[label] = (state[label] == CLOSING);
      open_vec[label]    = (state[label] == ROOT_IDLE) || (state[label] == ROOT_TOUCHED);
    end
    pending = '0;
    pending[alloc_label] = alloc_held;
  end

  logic free_found_unused;

  assign {free_found_unused, free_label} = lowest(free_vec & ~pending);
  assign {any_closing, closing_label} = lowest(closing_vec);
  assign any_open                     = |open_vec;

  // Label counts, so that the free test is a register. Absorbed and closed
  // labels return at the second line end after their event.
  logic [LABEL_BITS-1:0] free_count;
  logic [LABEL_BITS-1:0] returning_count;
  logic [LABEL_BITS-1:0] absorbed_count;

  assign any_free = (free_count != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_held      <= 1'b0;
      free_count      <= LABEL_BITS'(LABELS - 1);
      returning_count <= '0;
      absorbed_count  <= '0;
    end else if (flush) begin
      alloc_held      <= 1'b0;
      free_count      <= LABEL_BITS'(LABELS - 1);
      returning_count <= '0;
      absorbed_count  <= '0;
    end else begin
      alloc_held <= alloc_valid;
      if (line_end) begin
        free_count      <= free_count + returning_count - {7'd0, alloc_valid};
        returning_count <= absorbed_count;
        absorbed_count  <= '0;
      end else begin
        free_count      <= free_count - {7'd0, alloc_valid};
        returning_count <= returning_count + {7'd0, close_valid};
        absorbed_count  <= absorbed_count + {7'd0, absorb_valid};
      end
    end
  end

  always_ff @(posedge clk) begin
    alloc_label <= free_label;
  end

  // One-hot of the label taken and of the event's label
  always_comb begin
    taken = '0;
    hit   = '0;
    taken[alloc_label] = alloc_held;
    hit[event_label]   = touch_valid | absorb_valid | close_valid;
  end

  // A root that no flush touched on a line closes at its end. A closed or
  // absorbed label waits one more line end before it is free, so that it can
  // still be read from the label line of the line that follows.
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
        if (taken[label]) begin
          state[label] <= ROOT_TOUCHED;
        end else if (hit[label] && absorb_valid) begin
          state[label] <= ABSORBED;
        end else if (hit[label] && touch_valid && state[label] == ROOT_IDLE) begin
          state[label] <= ROOT_TOUCHED;
        end else if (hit[label] && close_valid) begin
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

endmodule
