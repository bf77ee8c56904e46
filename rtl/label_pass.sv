// ============================================================================
// label_pass.sv
// Labels one beat a cycle
// ============================================================================

module label_pass
  import hessian_bdet_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        flush,
  input  logic                        hold,

  // Beat with its upper neighbours
  input  logic                        in_valid,
  output logic                        in_take,
  input  logic [3:0]                  in_flag,
  input  logic [3:0][TAG_BITS-1:0]    in_tag,
  input  logic [3:0]                  in_cont,
  input  logic [3:0]                  in_rbnd,
  input  logic                        in_last,
  input  logic [3:0][2:0]             in_contact,
  input  logic [5:0][LABEL_BITS-1:0]  in_root,
  input  logic [5:0][5:0]             in_same,

  // Labels of the finished beat
  output logic                        beat_valid,
  output logic [31:0]                 beat_labels,

  // Label supply
  input  logic [3:0]                  offer_valid,
  input  logic [3:0][LABEL_BITS-1:0]  offer_label,
  input  logic [3:0]                  free_at_least,
  output logic [3:0]                  take_now,

  // New labels, moves, pixels and absorbed labels of the last cycle
  output logic [3:0]                  alloc_valid_q,
  output logic [3:0][LABEL_BITS-1:0]  alloc_label_q,
  output logic [3:0][TAG_BITS-1:0]    alloc_tag_q,
  output logic [2:0]                  move_valid_q,
  output logic [2:0][LABEL_BITS-1:0]  move_from_q,
  output logic [2:0][LABEL_BITS-1:0]  move_to_q,
  output logic [3:0]                  pix_valid_q,
  output logic [3:0][LABEL_BITS-1:0]  pix_label_q,
  output logic [3:0]                  absorb_valid_q,
  output logic [3:0][LABEL_BITS-1:0]  absorb_label_q,
  output logic [3:0]                  absorb_move_q,

  // Line end
  input  logic                        end_ok,
  input  logic                        info_valid,
  input  logic [TAGS-1:0]             info_tags,
  input  logic                        info_cut,
  output logic                        info_take,
  input  logic                        end_free,
  output logic                        line_end_now,
  output logic                        line_end_q,
  output logic                        end_load,
  output logic [TAGS-1:0]             end_tags,
  output logic                        end_cut,
  output logic [TAGS-1:0]             end_lost,

  output logic                        overflow_pulse,
  output logic                        busy
);

  localparam logic [1:0] NONE = 2'd0;
  localparam logic [1:0] ROOT = 2'd1;

  // --------------------------------------------------------------------------
  // Carried state
  // --------------------------------------------------------------------------

  logic                  resume;
  logic [1:0]            carried_kind;
  logic [LABEL_BITS-1:0] carried_label;
  logic [3:0][7:0]       done_labels;
  logic [TAGS-1:0]       lost_tags;

  // --------------------------------------------------------------------------
  // Upper roots after the moves of the last cycle
  // --------------------------------------------------------------------------

  logic [5:0]                 labelled;
  logic [5:0][LABEL_BITS-1:0] root;
  logic [5:0][5:0]            same;
  logic [5:0]                 on_carried;
  logic [5:0][2:0]            moved;
  logic [2:0][2:0]            to_equal;
  logic [2:0][5:0]            to_is_root;
  logic [2:0]                 to_is_carried;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      for (int b = 0; b < 3; b++) begin
        to_equal[a][b] = (move_to_q[a] == move_to_q[b]);
      end
      for (int p = 0; p < 6; p++) begin
        to_is_root[a][p] = (move_to_q[a] == in_root[p]);
      end
      to_is_carried[a] = (move_to_q[a] == carried_label);
    end
    for (int p = 0; p < 6; p++) begin
      labelled[p] = (in_root[p] != '0);
      root[p]     = in_root[p];
      for (int a = 0; a < 3; a++) begin
        moved[p][a] = move_valid_q[a] & (in_root[p] == move_from_q[a]);
        if (moved[p][a]) begin
          root[p] = move_to_q[a];
        end
      end
      on_carried[p] = (carried_kind == ROOT) & labelled[p]
                    & (((moved[p] == '0) & (in_root[p] == carried_label))
                       | (moved[p][0] & to_is_carried[0])
                       | (moved[p][1] & to_is_carried[1])
                       | (moved[p][2] & to_is_carried[2]));
    end
    for (int p = 0; p < 6; p++) begin
      for (int q = 0; q < 6; q++) begin
        same[p][q] = in_same[p][q];
        for (int a = 0; a < 3; a++) begin
          if (moved[p][a] && moved[q] == '0 && to_is_root[a][q] && labelled[q]) begin
            same[p][q] = 1'b1;
          end
          if (moved[q][a] && moved[p] == '0 && to_is_root[a][p] && labelled[p]) begin
            same[p][q] = 1'b1;
          end
          for (int b = 0; b < 3; b++) begin
            if (moved[p][a] && moved[q][b] && to_equal[a][b]) begin
              same[p][q] = 1'b1;
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // The beat
  // --------------------------------------------------------------------------

  // A beat of more than two merges is labelled in one cycle, and its further
  // merges are written in a second cycle, in which the pass takes no pixel
  logic [3:0] active_whole;

  assign active_whole = resume ? 4'b0000 : 4'b1111;

  logic                        whole_wait;
  logic [3:0]                  whole_take;
  logic [3:0][TAG_BITS-1:0]    whole_take_tag;
  logic [3:0]                  whole_pixel_valid;
  logic [3:0][LABEL_BITS-1:0]  whole_pixel_label;
  logic [2:0]                  whole_merge_count;
  logic [3:0]                  whole_merges;
  logic [3:0][LABEL_BITS-1:0]  whole_merges_from;
  logic [3:0][LABEL_BITS-1:0]  whole_merges_to;
  logic [1:0]                  whole_merge_valid;
  logic [1:0][LABEL_BITS-1:0]  whole_merge_from;
  logic [1:0][LABEL_BITS-1:0]  whole_merge_to;
  logic [1:0]                  whole_later_valid;
  logic [1:0][LABEL_BITS-1:0]  whole_later_from;
  logic [1:0][LABEL_BITS-1:0]  whole_later_to;
  logic                        whole_join_valid;
  logic [LABEL_BITS-1:0]       whole_join_from;
  logic [LABEL_BITS-1:0]       whole_join_to;
  logic [3:0]                  whole_absorb_valid;
  logic [3:0][LABEL_BITS-1:0]  whole_absorb_label;
  logic [3:0]                  whole_absorb_move;
  logic [2:0]                  whole_drop_count;
  logic [TAGS-1:0]             whole_drop_tags;
  logic [1:0]                  whole_next_kind;
  logic [LABEL_BITS-1:0]       whole_next_label;

  assign whole_merge_valid = whole_merges[1:0];
  assign whole_merge_from  = whole_merges_from[1:0];
  assign whole_merge_to    = whole_merges_to[1:0];
  assign whole_later_valid = whole_merges[3:2];
  assign whole_later_from  = whole_merges_from[3:2];
  assign whole_later_to    = whole_merges_to[3:2];

  label_pass_core u_whole (
    .active        (active_whole),
    .flag          (in_flag),
    .tag           (in_tag),
    .cont          (in_cont),
    .rbnd          (in_rbnd),
    .contact       (in_contact),
    .labelled      (labelled),
    .root          (root),
    .same          (same),
    .on_carried    (on_carried),
    .carried_kind  (carried_kind),
    .carried_label (carried_label),
    .offer_valid   (offer_valid),
    .offer_label   (offer_label),
    .free_at_least (free_at_least),
    .wait_label    (whole_wait),
    .take          (whole_take),
    .take_tag      (whole_take_tag),
    .pixel_valid   (whole_pixel_valid),
    .pixel_label   (whole_pixel_label),
    .merge_count   (whole_merge_count),
    .merge_valid   (whole_merges),
    .merge_from    (whole_merges_from),
    .merge_to      (whole_merges_to),
    .join_valid    (whole_join_valid),
    .join_from     (whole_join_from),
    .join_to       (whole_join_to),
    .absorb_valid  (whole_absorb_valid),
    .absorb_label  (whole_absorb_label),
    .absorb_move   (whole_absorb_move),
    .drop_count    (whole_drop_count),
    .drop_tags     (whole_drop_tags),
    .next_kind     (whole_next_kind),
    .next_label    (whole_next_label)
  );

  // --------------------------------------------------------------------------
  // Merges of this cycle
  // --------------------------------------------------------------------------

  // The map takes two merges a cycle. A beat holds at most four, two of each
  // of two tags, so the other two wait in a register for the second cycle,
  // which also takes the beat and ends the line if it is the last one. The
  // beat's absorbed labels leave with their merges.
  logic                        split;
  logic                        wait_label;
  logic                        completes;
  logic                        line_end_here;
  logic                        go;
  logic [1:0]                  later_valid;
  logic [1:0][LABEL_BITS-1:0]  later_from;
  logic [1:0][LABEL_BITS-1:0]  later_to;
  logic [1:0]                  pick_merge_valid;
  logic [1:0][LABEL_BITS-1:0]  pick_merge_from;
  logic [1:0][LABEL_BITS-1:0]  pick_merge_to;
  logic [3:0]                  pick_absorb_valid;
  logic [3:0][LABEL_BITS-1:0]  pick_absorb_label;
  logic [3:0]                  pick_absorb_move;

  // The labels returned at a line end are counted from the cycle after it,
  // so a beat that would drop a segment then waits one cycle. The last beat
  // of a line waits for the line end's conditions in both of its cycles, so
  // that whether the pass goes does not hang on the merge count.
  assign split         = ~resume & (whole_merge_count > 3'd2);
  assign wait_label    = whole_wait | (line_end_q & (whole_drop_count != 3'd0));
  assign completes     = ~split;
  assign line_end_here = in_last & completes;
  assign go            = in_valid & ~hold & ~wait_label
                       & (~in_last | (info_valid & end_ok & end_free));

  always_comb begin
    if (resume) begin
      pick_merge_valid  = later_valid;
      pick_merge_from   = later_from;
      pick_merge_to     = later_to;
      pick_absorb_valid = {2'b00, later_valid};
      pick_absorb_label = {16'd0, later_from};
      pick_absorb_move  = 4'b0011;
    end else begin
      pick_merge_valid  = whole_merge_valid;
      pick_merge_from   = whole_merge_from;
      pick_merge_to     = whole_merge_to;
      pick_absorb_valid = whole_absorb_valid;
      pick_absorb_label = whole_absorb_label;
      pick_absorb_move  = whole_absorb_move;
    end
  end

  // The third and fourth merges of a beat
  merges_fit : assert property (@(posedge clk) disable iff (!rst_n)
    (in_valid && !hold && !resume) |-> whole_merge_count <= 3'd4);

  assign take_now     = go ? whole_take : 4'b0000;
  assign line_end_now = go & line_end_here;
  assign in_take      = go & completes;
  assign info_take    = line_end_now;
  assign end_load     = line_end_now;
  assign end_tags     = info_tags;
  assign end_cut      = info_cut;
  assign end_lost     = lost_tags | whole_drop_tags;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  // Dropped segments wait in a count for their error pulses. A flush keeps
  // them, and the count saturates where the error counter does.
  logic [2:0] dropped;
  logic [7:0] lost_waiting;
  logic [8:0] lost_total;

  assign lost_total = {1'b0, lost_waiting} + {6'd0, dropped};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped        <= '0;
      lost_waiting   <= '0;
      overflow_pulse <= 1'b0;
    end else begin
      dropped        <= (go && !flush) ? whole_drop_count : 3'd0;
      overflow_pulse <= (lost_total != '0);
      if (lost_total > 9'd256) begin
        lost_waiting <= 8'hFF;
      end else if (lost_total != '0) begin
        lost_waiting <= 8'(lost_total - 9'd1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resume         <= 1'b0;
      carried_kind   <= NONE;
      lost_tags      <= '0;
      alloc_valid_q  <= '0;
      move_valid_q   <= '0;
      pix_valid_q    <= '0;
      absorb_valid_q <= '0;
      line_end_q     <= 1'b0;
      beat_valid     <= 1'b0;
      later_valid    <= '0;
    end else if (flush) begin
      resume         <= 1'b0;
      carried_kind   <= NONE;
      lost_tags      <= '0;
      alloc_valid_q  <= '0;
      move_valid_q   <= '0;
      pix_valid_q    <= '0;
      absorb_valid_q <= '0;
      line_end_q     <= 1'b0;
      beat_valid     <= 1'b0;
      later_valid    <= '0;
    end else begin
      alloc_valid_q  <= take_now;
      move_valid_q   <= go ? {whole_join_valid, pick_merge_valid} : 3'b000;
      pix_valid_q    <= go ? whole_pixel_valid : 4'b0000;
      absorb_valid_q <= go ? pick_absorb_valid : 4'b0000;
      line_end_q     <= line_end_now;
      beat_valid     <= go & completes;
      if (go) begin
        resume      <= split;
        later_valid <= split ? whole_later_valid : 2'b00;
        if (line_end_here) begin
          carried_kind <= NONE;
          lost_tags    <= '0;
        end else begin
          carried_kind <= whole_next_kind;
          lost_tags    <= lost_tags | whole_drop_tags;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    alloc_label_q <= offer_label;
    alloc_tag_q   <= whole_take_tag;
    if (go) begin
      carried_label  <= whole_next_label;
      move_from_q    <= {whole_join_from, pick_merge_from};
      move_to_q      <= {whole_join_to, pick_merge_to};
      pix_label_q    <= whole_pixel_label;
      absorb_label_q <= pick_absorb_label;
      absorb_move_q  <= pick_absorb_move;
      if (split) begin
        later_from <= whole_later_from;
        later_to   <= whole_later_to;
        for (int i = 0; i < 4; i++) begin
          done_labels[i] <= whole_pixel_valid[i] ? whole_pixel_label[i] : 8'd0;
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (resume) begin
        beat_labels[8*i +: 8] <= done_labels[i];
      end else begin
        beat_labels[8*i +: 8] <= whole_pixel_valid[i] ? whole_pixel_label[i] : 8'd0;
      end
    end
  end

  assign busy = resume | (carried_kind != NONE) | (lost_tags != '0) | (lost_waiting != '0)
              | (dropped != '0) | (alloc_valid_q != '0) | (move_valid_q != '0)
              | (pix_valid_q != '0) | (absorb_valid_q != '0) | line_end_q | beat_valid;

endmodule
