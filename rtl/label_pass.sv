// ============================================================================
// label_pass.sv
// Segment labelling of one beat a cycle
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

  // Labels of the finished beat
  output logic                        beat_valid,
  output logic [31:0]                 beat_labels,

  // Free labels
  input  logic [LABEL_BITS-1:0]       free_label,
  input  logic                        any_free,
  input  logic                        end_pending,
  output logic                        alloc_valid,

  // Merge map
  output logic                        map_write,
  output logic [LABEL_BITS-1:0]       map_label,
  output logic [LABEL_BITS-1:0]       map_root,
  output logic [TAG_BITS-1:0]         map_tag,
  output logic                        merge_valid,
  output logic [LABEL_BITS-1:0]       merge_from,
  output logic [LABEL_BITS-1:0]       merge_to,

  // Table work
  input  logic                        push_room,
  output logic                        push_valid,
  output logic [1:0]                  push_flush,
  output logic [1:0][LABEL_BITS-1:0]  push_root,
  output logic [1:0][TAG_BITS-1:0]    push_tag,
  output logic [1:0][12:0]            push_area,
  output logic                        push_join,
  output logic [LABEL_BITS-1:0]       push_join_label,
  output logic                        push_merge,
  output logic [LABEL_BITS-1:0]       push_merge_from,
  output logic [LABEL_BITS-1:0]       push_merge_to,
  output logic                        push_end,

  // Line end
  input  logic                        info_valid,
  input  logic [TAGS-1:0]             info_tags,
  input  logic                        info_cut,
  output logic                        info_take,
  input  logic                        end_free,
  output logic                        end_load,
  output logic [TAGS-1:0]             end_tags,
  output logic                        end_cut,
  output logic [TAGS-1:0]             end_lost,

  output logic                        overflow_pulse,
  output logic                        busy
);

  // Segment kinds
  localparam logic [1:0] NONE  = 2'd0;
  localparam logic [1:0] ROOT  = 2'd1;
  localparam logic [1:0] FRESH = 2'd2;
  localparam logic [1:0] LOST  = 2'd3;

  // Sources of a label value: upper positions 0 to 5, the carried segment
  // root, and the free label
  localparam logic [2:0] SRC_CARRIED = 3'd6;
  localparam logic [2:0] SRC_FREE    = 3'd7;

  // --------------------------------------------------------------------------
  // Carried state
  // --------------------------------------------------------------------------

  logic [2:0]            resume;
  logic [1:0]            seg_kind;
  logic [LABEL_BITS-1:0] seg_root;
  logic [TAG_BITS-1:0]   seg_tag;
  logic [12:0]           seg_area;
  logic [3:0][7:0]       done_labels;
  logic [TAGS-1:0]       lost_tags;

  // --------------------------------------------------------------------------
  // Label values and their equalities
  // --------------------------------------------------------------------------

  logic [6:0][LABEL_BITS-1:0] value;
  logic [6:0][6:0]            equal;

  // Upper roots follow the merge of the last cycle
  always_comb begin
    for (int j = 0; j < 6; j++) begin
      if (merge_valid && in_root[j] == merge_from) begin
        value[j] = merge_to;
      end else begin
        value[j] = in_root[j];
      end
    end
    value[6] = seg_root;
    for (int a = 0; a < 7; a++) begin
      for (int b = 0; b < 7; b++) begin
        equal[a][b] = (value[a] == value[b]);
      end
    end
  end

  function automatic logic same(input logic [2:0] a, input logic [2:0] b,
                                input logic [6:0][6:0] eq);
    if (a == b) begin
      same = 1'b1;
    end else if (a == SRC_FREE || b == SRC_FREE) begin
      same = 1'b0;
    end else begin
      same = eq[a][b];
    end
  endfunction

  function automatic logic [LABEL_BITS-1:0] pick(input logic [2:0] src,
                                                 input logic [6:0][LABEL_BITS-1:0] val,
                                                 input logic [LABEL_BITS-1:0] fresh);
    if (src == SRC_FREE) begin
      pick = fresh;
    end else begin
      pick = val[src];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Pixels, left to right
  // --------------------------------------------------------------------------

  logic                  go;
  logic [1:0]            kind;
  logic [2:0]            src;
  logic [TAG_BITS-1:0]   tag;
  logic                  carried;
  logic [2:0]            count;
  logic                  stop;
  logic [2:0]            next;
  logic [3:0][2:0]       label_src;
  logic [3:0]            label_on;
  logic [1:0]            ends;
  logic [1:0][2:0]       end_src;
  logic [1:0][TAG_BITS-1:0] end_tag;
  logic [1:0]            end_carried;
  logic [1:0][2:0]       end_count;
  logic                  entry_used;
  logic [2:0]            entry_label_src;
  logic [2:0]            entry_root_src;
  logic [TAG_BITS-1:0]   entry_tag;
  logic                  alloc;
  logic                  joined;
  logic                  merge;
  logic [2:0]            merge_from_src;
  logic [2:0]            merge_to_src;
  logic                  lost;
  logic [TAG_BITS-1:0]   lost_tag;
  logic                  line_end;
  logic                  beat_done;

  assign go = in_valid & push_room & ~hold;

  always_comb begin
    kind            = seg_kind;
    src             = SRC_CARRIED;
    tag             = seg_tag;
    carried         = 1'b1;
    count           = '0;
    stop            = 1'b0;
    next            = resume;
    label_src       = '0;
    label_on        = '0;
    ends            = '0;
    end_src         = '0;
    end_tag         = '0;
    end_carried     = '0;
    end_count       = '0;
    entry_used      = 1'b0;
    entry_label_src = '0;
    entry_root_src  = '0;
    entry_tag       = '0;
    alloc           = 1'b0;
    joined            = 1'b0;
    merge           = 1'b0;
    merge_from_src  = '0;
    merge_to_src    = '0;
    lost            = 1'b0;
    lost_tag        = '0;
    line_end        = 1'b0;

    for (int i = 0; i < 4; i++) begin
      logic       active;
      logic       continues;
      logic       closes;
      logic       starts;
      logic       touches;
      logic       new_label;
      logic       blocked;
      logic [2:0] left;
      logic [2:0] right;

      active    = (kind != NONE);
      // A dropped segment ends with its run
      continues = in_flag[i] & in_cont[i] & active & ~((kind == LOST) & in_rbnd[i]);
      closes    = active & ~continues;
      starts    = in_flag[i] & ~continues;
      touches   = |in_contact[i];
      new_label = starts & ~touches;

      left  = 3'(i);
      right = 3'(i);
      for (int k = 2; k >= 0; k--) begin
        if (in_contact[i][k]) begin
          left = 3'(i + k);
        end
      end
      for (int k = 0; k < 3; k++) begin
        if (in_contact[i][k]) begin
          right = 3'(i + k);
        end
      end

      // A pixel waits for the next cycle when this one has used what it needs
      blocked = 1'b0;
      if (closes && kind != LOST && ends == 2'b11) begin
        blocked = 1'b1;
      end
      if (new_label) begin
        if (any_free) begin
          blocked = blocked | entry_used;
        end else if (end_pending) begin
          blocked = 1'b1;
        end else begin
          blocked = blocked | lost;
        end
      end
      if (continues && kind == FRESH && in_contact[i][2] && entry_used && src != SRC_FREE) begin
        blocked = 1'b1;
      end

      if (!stop && 3'(i) >= resume) begin
        if (blocked) begin
          stop = 1'b1;
        end else begin
          next = 3'(i + 1);

          // Segment to the left ends
          if (closes && kind != LOST) begin
            if (ends[0]) begin
              ends[1]        = 1'b1;
              end_src[1]     = src;
              end_tag[1]     = tag;
              end_carried[1] = carried;
              end_count[1]   = count;
            end else begin
              ends[0]        = 1'b1;
              end_src[0]     = src;
              end_tag[0]     = tag;
              end_carried[0] = carried;
              end_count[0]   = count;
            end
          end
          if (closes) begin
            kind = NONE;
          end

          if (continues) begin
            count = count + 3'd1;
            if (in_contact[i][2]) begin
              if (kind == ROOT && !same(src, 3'(i + 2), equal)) begin
                merge          = 1'b1;
                merge_from_src = 3'(i + 2);
                merge_to_src   = src;
                stop           = 1'b1;
              end else if (kind == FRESH) begin
                // The new label of this segment joins the component above
                joined            = 1'b1;
                entry_used      = 1'b1;
                entry_label_src = src;
                entry_root_src  = 3'(i + 2);
                entry_tag       = tag;
                kind            = ROOT;
                src             = 3'(i + 2);
              end
            end
          end else if (starts) begin
            carried = 1'b0;
            count   = 3'd1;
            tag     = in_tag[i];
            if (touches) begin
              kind = ROOT;
              src  = left;
              if (!same(left, right, equal)) begin
                merge          = 1'b1;
                merge_from_src = right;
                merge_to_src   = left;
                stop           = 1'b1;
              end
            end else if (any_free) begin
              kind            = FRESH;
              src             = SRC_FREE;
              alloc           = 1'b1;
              entry_used      = 1'b1;
              entry_label_src = SRC_FREE;
              entry_root_src  = SRC_FREE;
              entry_tag       = in_tag[i];
            end else begin
              kind     = LOST;
              lost     = 1'b1;
              lost_tag = in_tag[i];
            end
          end

          label_src[i] = src;
          label_on[i]  = in_flag[i] & (kind == ROOT || kind == FRESH);
        end
      end
    end

    // The last beat ends its segment and the line
    if (in_last && next == 3'd4 && info_valid && end_free
        && !(kind != NONE && kind != LOST && ends == 2'b11)) begin
      line_end = 1'b1;
      if (kind != NONE && kind != LOST) begin
        if (ends[0]) begin
          ends[1]        = 1'b1;
          end_src[1]     = src;
          end_tag[1]     = tag;
          end_carried[1] = carried;
          end_count[1]   = count;
        end else begin
          ends[0]        = 1'b1;
          end_src[0]     = src;
          end_tag[0]     = tag;
          end_carried[0] = carried;
          end_count[0]   = count;
        end
      end
      kind = NONE;
    end

    beat_done = (next == 3'd4) & (~in_last | line_end);
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign in_take     = go & beat_done;
  assign alloc_valid = go & alloc;

  // The map entry is written one cycle late, following the merge of its own
  // pass. Its label is read only on the next line.
  logic [LABEL_BITS-1:0] write_label;
  logic [LABEL_BITS-1:0] write_root;
  logic [LABEL_BITS-1:0] held_root;
  logic [TAG_BITS-1:0]   held_tag;

  assign write_label = pick(entry_label_src, value, free_label);
  assign write_root  = pick(entry_root_src, value, free_label);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_write <= 1'b0;
    end else if (flush) begin
      map_write <= 1'b0;
    end else begin
      map_write <= go & entry_used;
    end
  end

  always_ff @(posedge clk) begin
    if (go && entry_used) begin
      map_label <= write_label;
      held_root <= write_root;
      held_tag  <= entry_tag;
    end
  end

  assign map_root = (merge_valid && held_root == merge_from) ? merge_to : held_root;
  assign map_tag  = held_tag;

  assign push_valid      = go & ((ends != 2'b00) | joined | merge | line_end);
  assign push_flush      = ends;
  assign push_join       = joined;
  assign push_join_label = write_label;
  assign push_merge      = merge;
  assign push_merge_from = pick(merge_from_src, value, free_label);
  assign push_merge_to   = pick(merge_to_src, value, free_label);
  assign push_end        = line_end;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      push_root[e] = pick(end_src[e], value, free_label);
      push_tag[e]  = end_tag[e];
      push_area[e] = (end_carried[e] ? seg_area : 13'd0) + 13'(end_count[e]);
    end
  end

  assign info_take = go & line_end;
  assign end_load  = go & line_end;
  assign end_tags  = info_tags;
  assign end_cut   = info_cut;
  assign end_lost  = lost_tags | ({{(TAGS-1){1'b0}}, lost} << lost_tag);

  // Labels of the whole beat
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < resume) begin
        beat_labels[8*i +: 8] = done_labels[i];
      end else if (label_on[i]) begin
        beat_labels[8*i +: 8] = pick(label_src[i], value, free_label);
      end else begin
        beat_labels[8*i +: 8] = '0;
      end
    end
  end

  assign beat_valid = go & beat_done;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resume         <= '0;
      seg_kind       <= NONE;
      lost_tags      <= '0;
      merge_valid    <= 1'b0;
      overflow_pulse <= 1'b0;
    end else if (flush) begin
      resume         <= '0;
      seg_kind       <= NONE;
      lost_tags      <= '0;
      merge_valid    <= 1'b0;
      overflow_pulse <= 1'b0;
    end else begin
      merge_valid    <= go & merge;
      overflow_pulse <= go & lost;
      if (go) begin
        resume   <= beat_done ? 3'd0 : next;
        seg_kind <= kind;
        if (line_end) begin
          lost_tags <= '0;
        end else if (lost) begin
          lost_tags[lost_tag] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      merge_from <= push_merge_from;
      merge_to   <= push_merge_to;
      seg_root   <= pick(src, value, free_label);
      seg_tag    <= tag;
      seg_area   <= (carried ? seg_area : 13'd0) + 13'(count);
      for (int i = 0; i < 4; i++) begin
        if (3'(i) >= resume) begin
          done_labels[i] <= beat_labels[8*i +: 8];
        end
      end
    end
  end

  assign busy = (resume != 3'd0) | (seg_kind != NONE) | (lost_tags != '0);

endmodule
