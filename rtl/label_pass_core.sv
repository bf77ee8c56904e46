// ============================================================================
// label_pass_core.sv
// Segments, classes and merges of one beat
// ============================================================================

module label_pass_core
  import hessian_bdet_pkg::*;
(
  // Pixels of this cycle
  input  logic [3:0]                  active,
  input  logic [3:0]                  flag,
  input  logic [3:0][TAG_BITS-1:0]    tag,
  input  logic [3:0]                  cont,
  input  logic [3:0]                  rbnd,
  input  logic [3:0][2:0]             contact,

  // Upper positions after the moves of the last cycle
  input  logic [5:0]                  labelled,
  input  logic [5:0][LABEL_BITS-1:0]  root,
  input  logic [5:0][5:0]             same,
  input  logic [5:0]                  on_carried,

  // Carried segment
  input  logic [1:0]                  carried_kind,
  input  logic [LABEL_BITS-1:0]       carried_label,

  // Label supply
  input  logic [3:0]                  offer_valid,
  input  logic [3:0][LABEL_BITS-1:0]  offer_label,
  input  logic [3:0]                  free_at_least,

  // Results
  output logic                        wait_label,
  output logic [3:0]                  take,
  output logic [3:0][TAG_BITS-1:0]    take_tag,
  output logic [3:0]                  pixel_valid,
  output logic [3:0][LABEL_BITS-1:0]  pixel_label,
  output logic [2:0]                  merge_count,
  output logic [3:0]                  merge_valid,
  output logic [3:0][LABEL_BITS-1:0]  merge_from,
  output logic [3:0][LABEL_BITS-1:0]  merge_to,
  output logic                        join_valid,
  output logic [LABEL_BITS-1:0]       join_from,
  output logic [LABEL_BITS-1:0]       join_to,
  output logic [3:0]                  absorb_valid,
  output logic [3:0][LABEL_BITS-1:0]  absorb_label,
  output logic [3:0]                  absorb_move,
  output logic [2:0]                  drop_count,
  output logic [TAGS-1:0]             drop_tags,
  output logic [1:0]                  next_kind,
  output logic [LABEL_BITS-1:0]       next_label
);

  // Segment kinds
  localparam logic [1:0] NONE  = 2'd0;
  localparam logic [1:0] ROOT  = 2'd1;
  localparam logic [1:0] FRESH = 2'd2;
  localparam logic [1:0] LOST  = 2'd3;

  // Node 6 of the classes is the carried segment
  localparam int CARRIED = 6;

  // ==========================================================================
  // Segments and dropped segments
  // ==========================================================================

  // Segment 0 is the carried one; segment i+1 starts at pixel i
  logic [3:0][2:0]            member;
  logic [4:0][1:0]            seg_kind;
  logic [4:0][LABEL_BITS-1:0] seg_new;
  logic [4:0][1:0]            seg_slot;
  logic [4:0][5:0]            touch;
  logic [2:0]                 last_seg;
  logic                       last_on;

  always_comb begin
    logic [1:0] kind_now;
    logic [2:0] seg_now;
    logic [2:0] needed;

    member     = '0;
    seg_kind   = '0;
    seg_new    = '0;
    seg_slot   = '0;
    take       = '0;
    take_tag   = '0;
    wait_label = 1'b0;
    drop_count = '0;
    drop_tags  = '0;
    kind_now   = carried_kind;
    seg_now    = '0;
    needed     = '0;
    seg_kind[0] = carried_kind;
    seg_new[0]  = carried_label;

    for (int i = 0; i < 4; i++) begin
      if (!active[i]) begin
        member[i] = '0;
      end else if (!flag[i]) begin
        member[i] = '0;
        kind_now  = NONE;
      end else if (cont[i] && kind_now != NONE && !(rbnd[i] && kind_now == LOST)) begin
        member[i] = seg_now;
      end else begin
        seg_now   = 3'(i + 1);
        member[i] = seg_now;
        if (contact[i] != 3'b000) begin
          kind_now = ROOT;
        end else if (needed < 3'd4 && free_at_least[needed[1:0]]) begin
          if (offer_valid[needed[1:0]]) begin
            kind_now               = FRESH;
            seg_new[i+1]           = offer_label[needed[1:0]];
            seg_slot[i+1]          = needed[1:0];
            take[needed[1:0]]      = 1'b1;
            take_tag[needed[1:0]]  = tag[i];
          end else begin
            // A returned label not yet offered
            kind_now   = LOST;
            wait_label = 1'b1;
          end
          needed = needed + 3'd1;
        end else begin
          kind_now        = LOST;
          drop_count      = drop_count + 3'd1;
          drop_tags[tag[i]] = 1'b1;
        end
        seg_kind[i+1] = kind_now;
      end
    end
    last_seg = seg_now;
    last_on  = (kind_now != NONE);
  end

  // Upper positions that each segment touches. A dropped or lost segment
  // connects nothing.
  always_comb begin
    touch = '0;
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 3; k++) begin
        for (int s = 0; s < 5; s++) begin
          if (active[i] && flag[i] && member[i] == 3'(s) && seg_kind[s] != LOST
              && seg_kind[s] != NONE && contact[i][k]) begin
            touch[s][i+k] = 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Classes
  // ==========================================================================

  logic [6:0][6:0] link;
  logic [6:0][6:0] step1;
  logic [6:0][6:0] step2;
  logic [6:0][6:0] closed;
  logic            carried_root;
  logic            carried_fresh;

  assign carried_root  = (carried_kind == ROOT);
  assign carried_fresh = (carried_kind == FRESH);

  always_comb begin
    link = '0;
    for (int p = 0; p < 6; p++) begin
      for (int q = 0; q < 6; q++) begin
        link[p][q] = same[p][q] & labelled[p] & labelled[q];
        for (int s = 0; s < 5; s++) begin
          link[p][q] = link[p][q] | (touch[s][p] & touch[s][q]);
        end
      end
      link[p][p]       = labelled[p];
      link[p][CARRIED] = touch[0][p] | (carried_root & on_carried[p]);
      link[CARRIED][p] = link[p][CARRIED];
    end
    link[CARRIED][CARRIED] = 1'b1;
  end

  function automatic logic [6:0][6:0] square(input logic [6:0][6:0] m);
    for (int a = 0; a < 7; a++) begin
      for (int b = 0; b < 7; b++) begin
        square[a][b] = m[a][b];
        for (int c = 0; c < 7; c++) begin
          square[a][b] = square[a][b] | (m[a][c] & m[c][b]);
        end
      end
    end
  endfunction

  assign step1  = square(link);
  assign step2  = square(step1);
  assign closed = square(step2);

  // ==========================================================================
  // Survivors and merges
  // ==========================================================================

  logic [5:0]                 with_carried;
  logic [5:0][LABEL_BITS-1:0] survivor;
  logic [5:0]                 first_of_root;
  logic [5:0]                 is_survivor;
  logic [5:0]                 merging;

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      logic [LABEL_BITS-1:0] leftmost;
      logic                  found;
      logic                  same_as_left;
      with_carried[p] = closed[p][CARRIED] & carried_root;
      leftmost        = root[p];
      found           = 1'b0;
      same_as_left    = 1'b1;
      for (int q = 0; q < 6; q++) begin
        if (!found && labelled[q] && closed[p][q]) begin
          leftmost     = root[q];
          same_as_left = same[p][q];
          found        = 1'b1;
        end
      end
      survivor[p]      = with_carried[p] ? carried_label : leftmost;
      is_survivor[p]   = with_carried[p] ? on_carried[p] : same_as_left;
      first_of_root[p] = 1'b1;
      for (int q = 0; q < p; q++) begin
        if (labelled[q] && same[q][p]) begin
          first_of_root[p] = 1'b0;
        end
      end
      merging[p] = labelled[p] & first_of_root[p] & ~is_survivor[p];
    end
  end

  // Merges in position order, four at most
  always_comb begin
    merge_count = '0;
    merge_valid = '0;
    merge_from  = '0;
    merge_to    = '0;
    for (int p = 0; p < 6; p++) begin
      if (merging[p] && merge_count < 3'd4) begin
        merge_valid[merge_count[1:0]] = 1'b1;
        merge_from[merge_count[1:0]]  = root[p];
        merge_to[merge_count[1:0]]    = survivor[p];
      end
      if (merging[p]) begin
        merge_count = merge_count + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Labels of the segments
  // ==========================================================================

  logic [4:0]                 seg_touched;
  logic [4:0][LABEL_BITS-1:0] seg_label;
  logic [4:0]                 seg_joined;

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      logic [LABEL_BITS-1:0] class_root;
      class_root = '0;
      for (int p = 5; p >= 0; p--) begin
        if (touch[s][p]) begin
          class_root = survivor[p];
        end
      end
      seg_touched[s] = (touch[s] != '0);
      seg_joined[s]  = seg_touched[s] & (seg_kind[s] == FRESH);
      if (s == 0 && carried_root) begin
        seg_label[s] = carried_label;
      end else if (seg_touched[s]) begin
        seg_label[s] = class_root;
      end else begin
        seg_label[s] = seg_new[s];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pixel_valid[i] = 1'b0;
      pixel_label[i] = '0;
      for (int s = 0; s < 5; s++) begin
        if (active[i] && flag[i] && member[i] == 3'(s)
            && seg_kind[s] != LOST && seg_kind[s] != NONE) begin
          pixel_valid[i] = 1'b1;
          pixel_label[i] = seg_label[s];
        end
      end
    end
  end

  // The carried new label joins through the map. A label given out and
  // joined in its own beat was never written, so it needs no map entry.
  assign join_valid = seg_joined[0];
  assign join_from  = carried_label;
  assign join_to    = seg_label[0];

  // Absorbed labels in fixed slots: the two merges, then the joins. A beat
  // holds at most two joins, one of the carried segment or of a segment
  // from pixel 0, and one of a segment from pixel 1 or 2, since a join in
  // its own beat needs two pixels.
  always_comb begin
    absorb_valid[0] = merge_valid[0];
    absorb_label[0] = merge_from[0];
    absorb_move[0]  = 1'b1;
    absorb_valid[1] = merge_valid[1];
    absorb_label[1] = merge_from[1];
    absorb_move[1]  = 1'b1;
    absorb_valid[2] = seg_joined[0] | seg_joined[1];
    absorb_label[2] = seg_joined[0] ? seg_new[0] : seg_new[1];
    absorb_move[2]  = 1'b0;
    absorb_valid[3] = seg_joined[2] | seg_joined[3];
    absorb_label[3] = seg_joined[2] ? seg_new[2] : seg_new[3];
    absorb_move[3]  = 1'b0;
  end

  // Segment carried into the next cycle
  always_comb begin
    next_kind  = NONE;
    next_label = '0;
    for (int s = 0; s < 5; s++) begin
      if (last_on && last_seg == 3'(s)) begin
        if (seg_kind[s] == LOST) begin
          next_kind = LOST;
        end else if (seg_kind[s] == ROOT || seg_touched[s]) begin
          next_kind  = ROOT;
          next_label = seg_label[s];
        end else begin
          next_kind  = FRESH;
          next_label = seg_new[s];
        end
      end
    end
  end

endmodule
