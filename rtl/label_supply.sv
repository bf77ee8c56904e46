// ============================================================================
// label_supply.sv
// Free labels offered to the label pass
// ============================================================================

module label_supply
  import hessian_bdet_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       flush,

  // Label states
  input  logic [LABELS-1:0]          free_labels,
  input  logic [LABEL_BITS-1:0]      returning_count,

  // Pass
  input  logic [3:0]                 take_now,
  input  logic [LABELS-1:0]          allocated,
  input  logic                       line_end_q,
  output logic [3:0]                 offer_valid,
  output logic [3:0][LABEL_BITS-1:0] offer_label,
  output logic [3:0]                 free_at_least
);

  localparam int QUEUE     = 8;
  localparam int WINDOW    = 32;
  localparam int WINDOWS   = LABELS / WINDOW;

  // ==========================================================================
  // Scan of the free labels
  // ==========================================================================

  // Labels leave the states only during a line and return at its end, so one
  // sweep over the free labels from the lowest window finds every free label
  // of a line. The sweep starts again after each line end step. Labels moved
  // into the queue are reserved, so that the sweep passes them over.
  logic [3:0]               window;
  logic                     sweep_done;
  logic [LABELS-1:0]        reserved;
  logic [WINDOW-1:0]        candidates;
  logic [3:0]               found_valid;
  logic [3:0][4:0]          found_index;
  logic [2:0]               found_count;
  logic [3:0]               queue_count;
  logic [3:0]               space;
  logic [2:0]               append;
  logic                     window_empty;

  assign sweep_done = window[3];

  always_comb begin
    candidates = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      if (window[2:0] == 3'(w)) begin
        candidates = free_labels[WINDOW*w +: WINDOW] & ~reserved[WINDOW*w +: WINDOW];
      end
    end
    if (sweep_done) begin
      candidates = '0;
    end
  end

  // Four lowest candidates, and whether the window holds more, by a tree:
  // each nibble forms a list of up to four, and each level joins two lists,
  // shifting the right one past the left one's count. Counts saturate at 5.
  typedef struct packed {
    logic [2:0]      count;
    logic [3:0][4:0] index;
  } list_t;

  function automatic list_t join_lists(input list_t left, input list_t right);
    logic [3:0] total;
    total            = {1'b0, left.count} + {1'b0, right.count};
    join_lists.count = (total > 4'd5) ? 3'd5 : total[2:0];
    for (int slot = 0; slot < 4; slot++) begin
      join_lists.index[slot] = left.index[slot];
      for (int shift = 0; shift <= slot; shift++) begin
        if (left.count == 3'(shift)) begin
          join_lists.index[slot] = right.index[slot-shift];
        end
      end
    end
  endfunction

  list_t [7:0] nibble_list;
  list_t [3:0] byte_list;
  list_t [1:0] half_list;
  list_t       window_list;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      logic [2:0] filled;
      filled         = '0;
      nibble_list[n] = '0;
      for (int j = 0; j < 4; j++) begin
        if (candidates[4*n+j]) begin
          nibble_list[n].index[filled[1:0]] = 5'(4 * n + j);
          filled = filled + 3'd1;
        end
      end
      nibble_list[n].count = filled;
    end
    for (int n = 0; n < 4; n++) begin
      byte_list[n] = join_lists(nibble_list[2*n], nibble_list[2*n+1]);
    end
    for (int n = 0; n < 2; n++) begin
      half_list[n] = join_lists(byte_list[2*n], byte_list[2*n+1]);
    end
    window_list = join_lists(half_list[0], half_list[1]);
    found_count = window_list.count;
    found_index = window_list.index;
    for (int k = 0; k < 4; k++) begin
      found_valid[k] = (found_count > 3'(k));
    end
  end

  assign space        = 4'(QUEUE) - queue_count;
  assign append       = (found_count > 3'd4) ? ((space < 4'd4) ? space[2:0] : 3'd4)
                      : ((space < 4'(found_count)) ? space[2:0] : found_count);
  assign window_empty = (found_count <= append);

  // ==========================================================================
  // Queue of free labels
  // ==========================================================================

  // take_now comes late from the pass, so the labels taken in one cycle stay
  // in the queue register for one more cycle and are skipped by the offers.
  logic [QUEUE-1:0][LABEL_BITS-1:0] queue;
  logic [2:0]                       pending;
  logic [3:0][LABEL_BITS-1:0]       found_label;
  logic [QUEUE+3:0][LABEL_BITS-1:0] joined;
  logic [2:0]                       take_count;
  logic [3:0]                       held;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      found_label[k] = {window[2:0], found_index[k]};
    end
    for (int slot = 0; slot < QUEUE + 4; slot++) begin
      joined[slot] = '0;
      if (slot < QUEUE && 4'(slot) < queue_count) begin
        joined[slot] = queue[slot];
      end else begin
        for (int k = 0; k < 4; k++) begin
          if (4'(slot) == queue_count + 4'(k)) begin
            joined[slot] = found_label[k];
          end
        end
      end
    end
  end

  assign take_count = 3'(take_now[0]) + 3'(take_now[1]) + 3'(take_now[2]) + 3'(take_now[3]);
  assign held       = queue_count - 4'(pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      pending     <= '0;
      window      <= '0;
    end else if (flush) begin
      queue_count <= '0;
      pending     <= '0;
      window      <= '0;
    end else begin
      queue_count <= queue_count + 4'(append) - 4'(pending);
      pending     <= take_count;
      if (line_end_q) begin
        window <= '0;
      end else if (!sweep_done && window_empty) begin
        window <= window + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE; slot++) begin
      queue[slot] <= joined[slot + 32'(pending)];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      offer_valid[k] = (4'(k) < held);
      offer_label[k] = queue[k + 32'(pending)];
    end
  end

  // Reserved labels: set when they enter the queue, and cleared when the
  // label states take them, one cycle after the pass
  logic [LABELS-1:0] reserve;

  always_comb begin
    reserve = '0;
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < append) begin
        reserve[found_label[k]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (flush) begin
      reserved <= '0;
    end else begin
      reserved <= (reserved | reserve) & ~allocated;
    end
  end

  // ==========================================================================
  // Free count
  // ==========================================================================

  // The register counts the labels free before the takes of the last cycle
  // (pending), which it subtracts one cycle late, and the labels returned at
  // a line end from the step on. The pass reads only whether one to four
  // labels are free, which is registered for each pending count, so that the
  // pass sees a register and a select.
  logic [LABEL_BITS:0]     free_count;
  logic [LABEL_BITS:0]     free_now;
  logic [LABEL_BITS:0]     count_next;
  logic [4:0][3:0]         enough;

  assign free_now   = free_count - (LABEL_BITS + 1)'(pending);
  assign count_next = line_end_q ? free_now + {1'b0, returning_count} : free_now;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      free_at_least[k] = enough[pending][k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= (LABEL_BITS + 1)'(LABELS - 1);
      enough     <= '1;
    end else if (flush) begin
      free_count <= (LABEL_BITS + 1)'(LABELS - 1);
      enough     <= '1;
    end else begin
      free_count <= count_next;
      for (int taken = 0; taken < 5; taken++) begin
        for (int k = 0; k < 4; k++) begin
          enough[taken][k] <= (count_next > (LABEL_BITS + 1)'(taken + k));
        end
      end
    end
  end

  // ==========================================================================
  // Pass rules
  // ==========================================================================

  takes_in_order : assert property (@(posedge clk) disable iff (!rst_n || flush)
    (take_now == 4'b0000) || (take_now == 4'b0001) || (take_now == 4'b0011)
    || (take_now == 4'b0111) || (take_now == 4'b1111));

  takes_offered : assert property (@(posedge clk) disable iff (!rst_n || flush)
    (take_now & ~offer_valid) == 4'b0000);

  takes_counted : assert property (@(posedge clk) disable iff (!rst_n || flush)
    {6'd0, take_count} <= free_now);

endmodule
