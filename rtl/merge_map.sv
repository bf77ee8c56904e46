// ============================================================================
// merge_map.sv
// Root and tag of every label, in flops
// ============================================================================

module merge_map
  import hessian_bdet_pkg::*;
(
  input  logic                             clk,

  // Five lookups a cycle
  input  logic [4:0][LABEL_BITS-1:0]       look_label,
  output logic [4:0][LABEL_BITS-1:0]       look_root,
  output logic [4:0][TAG_BITS-1:0]         look_tag,

  // New entries of the last pass cycle
  input  logic [3:0]                       alloc_valid_q,
  input  logic [3:0][LABEL_BITS-1:0]       alloc_label_q,
  input  logic [3:0][TAG_BITS-1:0]         alloc_tag_q,

  // Two merges and a join of the last pass cycle
  input  logic [2:0]                       move_valid_q,
  input  logic [2:0][LABEL_BITS-1:0]       move_from_q,
  input  logic [2:0][LABEL_BITS-1:0]       move_to_q
);

  localparam int HALF_BITS = LABEL_BITS / 2;
  localparam int HALF_WAYS = 1 << HALF_BITS;

  // ==========================================================================
  // Entry selects
  // ==========================================================================

  // Labels are decoded in two halves, so that each entry needs one gate per
  // write port
  logic [3:0][HALF_WAYS-1:0] alloc_high;
  logic [3:0][HALF_WAYS-1:0] alloc_low;
  logic [HALF_WAYS-1:0]      join_high;
  logic [HALF_WAYS-1:0]      join_low;

  always_comb begin
    for (int n = 0; n < HALF_WAYS; n++) begin
      for (int k = 0; k < 4; k++) begin
        alloc_high[k][n] = alloc_valid_q[k] & (alloc_label_q[k][LABEL_BITS-1:HALF_BITS] == HALF_BITS'(n));
        alloc_low[k][n]  = (alloc_label_q[k][HALF_BITS-1:0] == HALF_BITS'(n));
      end
      join_high[n] = move_valid_q[2] & (move_from_q[2][LABEL_BITS-1:HALF_BITS] == HALF_BITS'(n));
      join_low[n]  = (move_from_q[2][HALF_BITS-1:0] == HALF_BITS'(n));
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  // Label 0 is never given out, so its entry is a constant
  logic [LABEL_BITS-1:0] roots [LABELS];
  logic [TAG_BITS-1:0]   tags  [LABELS];

  assign roots[0] = '0;
  assign tags[0]  = '0;

  // The entries need no reset: a label is written before its first lookup.
  // A label given out can still hold the root of its earlier life, which a
  // merge of the same cycle may name, so the new entry takes precedence.
  for (genvar label = 1; label < LABELS; label++) begin : g_entry
    localparam int HIGH = label / HALF_WAYS;
    localparam int LOW  = label % HALF_WAYS;

    logic [3:0] given;
    logic       renew;
    logic       joined;
    logic [1:0] merged;
    logic       keep;

    // Under the move rules below at most one move hits an entry, so the
    // roots are simply ORed
    always_comb begin
      for (int k = 0; k < 4; k++) begin
        given[k] = alloc_high[k][HIGH] & alloc_low[k][LOW];
      end
      renew  = (given != '0);
      joined = join_high[HIGH] & join_low[LOW] & ~renew;
      for (int m = 0; m < 2; m++) begin
        merged[m] = move_valid_q[m] & (roots[label] == move_from_q[m]) & ~renew;
      end
      keep = ~(renew | joined | merged[0] | merged[1]);
    end

    always_ff @(posedge clk) begin
      roots[label] <= ({LABEL_BITS{renew}} & LABEL_BITS'(label))
                    | ({LABEL_BITS{joined}} & move_to_q[2])
                    | ({LABEL_BITS{merged[0]}} & move_to_q[0])
                    | ({LABEL_BITS{merged[1]}} & move_to_q[1])
                    | ({LABEL_BITS{keep}} & roots[label]);
      tags[label]  <= ({TAG_BITS{given[0]}} & alloc_tag_q[0])
                    | ({TAG_BITS{given[1]}} & alloc_tag_q[1])
                    | ({TAG_BITS{given[2]}} & alloc_tag_q[2])
                    | ({TAG_BITS{given[3]}} & alloc_tag_q[3])
                    | ({TAG_BITS{~renew}} & tags[label]);
    end
  end

  // ==========================================================================
  // Lookups
  // ==========================================================================

  for (genvar port = 0; port < 5; port++) begin : g_look
    assign look_root[port] = roots[look_label[port]];
    assign look_tag[port]  = tags[look_label[port]];
  end

  // ==========================================================================
  // Move rules
  // ==========================================================================

  // Entries and the roots held outside follow each move on its own, which
  // is exact only when no label is moved twice in one cycle
  function automatic logic moves_legal(input logic [2:0]                 valid,
                                       input logic [2:0][LABEL_BITS-1:0] from,
                                       input logic [2:0][LABEL_BITS-1:0] to);
    moves_legal = 1'b1;
    for (int m = 0; m < 3; m++) begin
      if (valid[m] && (from[m] == '0 || to[m] == '0 || from[m] == to[m])) begin
        moves_legal = 1'b0;
      end
      for (int n = 0; n < 3; n++) begin
        if (valid[m] && valid[n] && m != n && from[m] == from[n]) begin
          moves_legal = 1'b0;
        end
        if (valid[m] && valid[n] && to[m] == from[n]) begin
          moves_legal = 1'b0;
        end
      end
    end
  endfunction

  moves_distinct : assert property (@(posedge clk)
    moves_legal(move_valid_q, move_from_q, move_to_q));

endmodule
