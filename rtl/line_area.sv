// ============================================================================
// line_area.sv
// Pixel count of each label since its last fold
// ============================================================================

module line_area
  import hessian_bdet_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       flush,

  // Pixels and new labels of one pass cycle
  input  logic [3:0]                 pix_valid_q,
  input  logic [3:0][LABEL_BITS-1:0] pix_label_q,
  input  logic [3:0]                 alloc_valid_q,
  input  logic [3:0][LABEL_BITS-1:0] alloc_label_q,
  input  logic                       line_end_q,

  // Folds into the table
  output logic                       fold_any,
  output logic [LABEL_BITS-1:0]      fold_label,
  output logic [13:0]                fold_area,
  input  logic                       fold_take,

  output logic                       old_any,
  output logic                       dirty_any
);

  localparam int AREA_WIDTH = 14;

  logic [AREA_WIDTH-1:0] area [1:LABELS-1];
  logic [LABELS-1:0]     dirty;
  logic [LABELS-1:0]     old;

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

  // --------------------------------------------------------------------------
  // Label decoders
  // --------------------------------------------------------------------------

  logic [3:0][LABELS-1:0] pixel_hit;
  logic [LABELS-1:0]      alloc_hit;
  logic [LABELS-1:0]      fold_select;
  logic [LABELS-1:0]      fold_hit;

  always_comb begin
    pixel_hit = '0;
    alloc_hit = '0;
    for (int k = 0; k < 4; k++) begin
      pixel_hit[k][pix_label_q[k]] = pix_valid_q[k];
      if (alloc_valid_q[k]) begin
        alloc_hit[alloc_label_q[k]] = 1'b1;
      end
    end
  end

  always_comb begin
    fold_select             = '0;
    fold_select[fold_label] = fold_any;
  end

  assign fold_hit = fold_take ? fold_select : '0;

  // Label 0 is no label
  logic alloc_none_unused;

  assign alloc_none_unused = alloc_hit[0];

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // A new label's area starts from the pixels of its own edge, and a fold
  // leaves only the pixels that arrive at the edge that takes it. The line end
  // acts after both, so those pixels are old at once.
  for (genvar label = 1; label < LABELS; label++) begin : g_entry
    logic [2:0] count;
    logic       clear;
    logic       gain;
    logic       dirty_mid;

    assign count = {2'd0, pixel_hit[0][label]}
                 + {2'd0, pixel_hit[1][label]}
                 + {2'd0, pixel_hit[2][label]}
                 + {2'd0, pixel_hit[3][label]};
    assign clear = alloc_hit[label] | fold_hit[label];
    assign gain  = (count != 3'd0);

    // No load enable, since an entry with no pixel and no clear adds zero
    always_ff @(posedge clk) begin
      area[label] <= (clear ? '0 : area[label]) + AREA_WIDTH'(count);
    end

    assign dirty_mid = (dirty[label] & ~fold_hit[label]) | gain;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        dirty[label] <= 1'b0;
        old[label]   <= 1'b0;
      end else if (flush) begin
        dirty[label] <= 1'b0;
        old[label]   <= 1'b0;
      end else begin
        dirty[label] <= dirty_mid & ~line_end_q;
        old[label]   <= (old[label] & ~fold_hit[label]) | (dirty_mid & line_end_q);
      end
    end
  end

  assign dirty[0] = 1'b0;
  assign old[0]   = 1'b0;

  assign old_any   = |old;
  assign dirty_any = |dirty;

  // --------------------------------------------------------------------------
  // Fold choice
  // --------------------------------------------------------------------------

  // The choice is registered from the old bits less the label taken at the
  // same edge, so it always names an old label. A label made old by a line
  // end is offered one cycle later.
  logic [LABEL_BITS:0] next_fold;

  assign next_fold = lowest(old & ~fold_hit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_any   <= 1'b0;
      fold_label <= '0;
    end else if (flush) begin
      fold_any   <= 1'b0;
      fold_label <= '0;
    end else begin
      fold_any   <= next_fold[LABEL_BITS];
      fold_label <= next_fold[LABEL_BITS-1:0];
    end
  end

  // Area of the offered label, by an AND-OR select on its decoded label
  always_comb begin
    fold_area = '0;
    for (int label = 1; label < LABELS; label++) begin
      fold_area = fold_area | (area[label] & {AREA_WIDTH{fold_select[label]}});
    end
  end

endmodule
