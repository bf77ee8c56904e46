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
  input  logic [5:0][5:0]             in_same,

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

  // Table work, one cycle after its pass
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
  // Upper roots after the merge of the last cycle
  // --------------------------------------------------------------------------

  logic [5:0][LABEL_BITS-1:0] root;
  logic [5:0][5:0]            same;
  logic [5:0]                 on_carried;
  logic [5:0]                 moved;
  logic [5:0]                 touched_by_merge;
  logic                       carried_is_target;

  assign carried_is_target = (merge_to == seg_root);

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      moved[p]            = merge_valid & (in_root[p] == merge_from);
      touched_by_merge[p] = merge_valid & ((in_root[p] == merge_from) | (in_root[p] == merge_to));
      root[p]             = moved[p] ? merge_to : in_root[p];
      on_carried[p]       = moved[p] ? carried_is_target : (in_root[p] == seg_root);
    end
    for (int p = 0; p < 6; p++) begin
      for (int q = 0; q < 6; q++) begin
        same[p][q] = in_same[p][q] | (touched_by_merge[p] & touched_by_merge[q]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pixels still to take and the carried segment
  // --------------------------------------------------------------------------

  logic [3:0] todo;
  logic [3:0] part_a;
  logic       a_active;
  logic       a_through;

  always_comb begin
    logic run;
    for (int i = 0; i < 4; i++) begin
      todo[i] = (3'(i) >= resume);
    end
    a_active = (seg_kind != NONE);
    run      = a_active;
    for (int i = 0; i < 4; i++) begin
      if (todo[i]) begin
        part_a[i] = run & in_flag[i] & in_cont[i] & ~((seg_kind == LOST) & in_rbnd[i]);
        run       = part_a[i];
      end else begin
        part_a[i] = 1'b0;
      end
    end
    a_through = run;
  end

  // Contacts of the carried segment: a merge with another root, or the join
  // of a new label with the first root it meets
  logic [3:0] a_event;
  logic [1:0] a_at;
  logic       a_has;
  logic       a_merge;
  logic       a_join;
  logic       a_join_stop;
  logic       a_stop;
  logic [LABEL_BITS-1:0] a_root;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      a_event[i] = part_a[i] & in_contact[i][2]
                 & ((seg_kind == FRESH) | ((seg_kind == ROOT) & ~on_carried[i+2]));
    end
    a_at  = '0;
    a_has = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (a_event[i]) begin
        a_at  = 2'(i);
        a_has = 1'b1;
      end
    end
    a_merge     = a_has & (seg_kind == ROOT);
    a_join      = a_has & (seg_kind == FRESH);
    // Further contacts after a join wait for the next cycle
    a_join_stop = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (part_a[i] && in_contact[i][2] && 2'(i) > a_at) begin
        a_join_stop = a_join;
      end
    end
    a_stop = a_merge | a_join_stop;
    a_root = a_join ? root[{1'b0, a_at} + 3'd2] : seg_root;
  end

  // --------------------------------------------------------------------------
  // One new segment
  // --------------------------------------------------------------------------

  logic [3:0]            b_start_vec;
  logic [1:0]            b_start;
  logic                  b_has;
  logic [2:0]            b_first;
  logic                  b_touch;
  logic [2:0]            b_left;
  logic [2:0]            b_right;
  logic                  b_start_merge;
  logic                  b_wait;
  logic [1:0]            b_kind;
  logic [3:0]            part_b;
  logic                  b_through;
  logic [3:0]            b_event;
  logic [1:0]            b_at;
  logic                  b_has_event;
  logic                  b_merge;
  logic                  b_join;
  logic                  b_join_stop;
  logic                  b_stop;
  logic [LABEL_BITS-1:0] b_root;
  logic [3:0]            third_vec;
  logic [1:0]            third;
  logic                  third_has;

  always_comb begin
    b_start_vec = in_flag & todo & ~part_a;
    if (a_stop) begin
      b_start_vec = '0;
    end
    b_start = '0;
    b_has   = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (b_start_vec[i]) begin
        b_start = 2'(i);
        b_has   = 1'b1;
      end
    end

    // Contacts of the first pixel
    b_first = in_contact[b_start];
    b_touch = |b_first;
    if (b_first[0]) begin
      b_left = {1'b0, b_start};
    end else if (b_first[1]) begin
      b_left = {1'b0, b_start} + 3'd1;
    end else begin
      b_left = {1'b0, b_start} + 3'd2;
    end
    if (b_first[2]) begin
      b_right = {1'b0, b_start} + 3'd2;
    end else if (b_first[1]) begin
      b_right = {1'b0, b_start} + 3'd1;
    end else begin
      b_right = {1'b0, b_start};
    end
    b_start_merge = b_has & b_touch & ~same[b_left][b_right];

    // A new label is taken only when the carried segment did not join
    b_wait = 1'b0;
    b_kind = ROOT;
    if (!b_touch) begin
      if (a_join) begin
        b_wait = 1'b1;
      end else if (any_free) begin
        b_kind = FRESH;
      end else if (end_pending) begin
        b_wait = 1'b1;
      end else begin
        b_kind = LOST;
      end
    end
    if (!b_has) begin
      b_wait = 1'b0;
    end

    // Pixels of the new segment
    begin
      logic run;
      run = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (b_has && !b_wait && 2'(i) == b_start) begin
          part_b[i] = 1'b1;
        end else if (2'(i) > b_start) begin
          part_b[i] = run & in_flag[i] & in_cont[i] & ~((b_kind == LOST) & in_rbnd[i]);
        end else begin
          part_b[i] = 1'b0;
        end
        run = part_b[i];
      end
      b_through = run;
    end

    // Contacts after the first pixel
    for (int i = 0; i < 4; i++) begin
      b_event[i] = part_b[i] & (2'(i) > b_start) & in_contact[i][2]
                 & ((b_kind == FRESH) | ((b_kind == ROOT) & ~same[b_left][i+2]));
    end
    if (b_start_merge) begin
      b_event = '0;
    end
    b_at        = '0;
    b_has_event = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (b_event[i]) begin
        b_at        = 2'(i);
        b_has_event = 1'b1;
      end
    end
    b_merge     = b_start_merge | (b_has_event & (b_kind == ROOT));
    b_join      = b_has_event & (b_kind == FRESH);
    b_join_stop = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (part_b[i] && in_contact[i][2] && 2'(i) > b_at) begin
        b_join_stop = b_join;
      end
    end
    if (b_start_merge) begin
      b_at = b_start;
    end
    b_stop = b_merge | b_join_stop;

    if (b_kind == ROOT) begin
      b_root = root[b_left];
    end else if (b_join) begin
      b_root = root[{1'b0, b_at} + 3'd2];
    end else begin
      b_root = free_label;
    end

    // A third segment start waits for the next cycle
    third_vec = in_flag & todo & ~part_a & ~part_b;
    for (int i = 0; i < 4; i++) begin
      if (2'(i) <= b_start) begin
        third_vec[i] = 1'b0;
      end
    end
    if (a_stop || b_stop || b_wait || !b_has) begin
      third_vec = '0;
    end
    third     = '0;
    third_has = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (third_vec[i]) begin
        third     = 2'(i);
        third_has = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Where this cycle stops
  // --------------------------------------------------------------------------

  logic [2:0] next;
  logic [3:0] taken;
  logic       a_ends;
  logic       b_ends;
  logic       line_end;
  logic       beat_done;
  logic       go;

  always_comb begin
    if (resume == 3'd4) begin
      next = 3'd4;
    end else if (a_stop) begin
      next = {1'b0, a_at} + 3'd1;
    end else if (b_wait) begin
      next = {1'b0, b_start};
    end else if (b_stop) begin
      next = {1'b0, b_at} + 3'd1;
    end else if (third_has) begin
      next = {1'b0, third};
    end else begin
      next = 3'd4;
    end
    for (int i = 0; i < 4; i++) begin
      taken[i] = todo[i] & (3'(i) < next);
    end
  end

  // A segment ends when its last pixel lies before the end of the beat, or
  // at the end of the line
  assign line_end  = in_last & (next == 3'd4) & info_valid & end_free;
  assign beat_done = (next == 3'd4) & (~in_last | line_end);
  assign a_ends    = a_active & ~a_stop & ~(a_through & ~line_end) & (seg_kind != LOST);
  assign b_ends    = b_has & ~b_wait & ~b_stop & ~(b_through & ~line_end) & (b_kind != LOST);
  assign go        = in_valid & push_room & ~hold;

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  logic [1:0]                  ends;
  logic [1:0][LABEL_BITS-1:0]  end_root;
  logic [1:0][TAG_BITS-1:0]    end_tag;
  logic [1:0][12:0]            end_area;
  logic [2:0]                  count_a;
  logic [2:0]                  count_b;
  logic                        has_merge;
  logic [LABEL_BITS-1:0]       from_root;
  logic [LABEL_BITS-1:0]       to_root;
  logic                        entry;
  logic [LABEL_BITS-1:0]       entry_label;
  logic [LABEL_BITS-1:0]       entry_root;
  logic [TAG_BITS-1:0]         entry_tag;
  logic                        lost;
  logic [3:0][LABEL_BITS-1:0]  labels_now;
  logic                        keep_b;
  logic                        keep_a;
  logic [LABEL_BITS-1:0]       held_root;

  // The carried area plus each possible count, ready before the count is
  logic [7:0][12:0] area_plus;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      area_plus[k] = seg_area + 13'((k < 4) ? k : 4);
    end
  end

  always_comb begin
    count_a = '0;
    count_b = '0;
    for (int i = 0; i < 4; i++) begin
      count_a = count_a + {2'd0, part_a[i] & taken[i]};
      count_b = count_b + {2'd0, part_b[i] & taken[i]};
    end

    // Flushes, in line order
    ends     = '0;
    end_root = '0;
    end_tag  = '0;
    end_area = '0;
    if (a_ends) begin
      ends[0]     = 1'b1;
      end_root[0] = a_root;
      end_tag[0]  = seg_tag;
      end_area[0] = area_plus[count_a];
    end
    if (b_ends) begin
      ends[a_ends]     = 1'b1;
      end_root[a_ends] = b_root;
      end_tag[a_ends]  = in_tag[b_start];
      end_area[a_ends] = 13'(count_b);
    end

    // Merge: the root above is absorbed by the segment's root
    has_merge = a_merge | b_merge;
    if (a_merge) begin
      from_root = root[{1'b0, a_at} + 3'd2];
      to_root   = seg_root;
    end else if (b_start_merge) begin
      from_root = root[b_right];
      to_root   = root[b_left];
    end else begin
      from_root = root[{1'b0, b_at} + 3'd2];
      to_root   = root[b_left];
    end

    // Map entry of a joined or new label
    entry       = a_join | (b_has & ~b_wait & (b_kind == FRESH));
    entry_label = a_join ? seg_root : free_label;
    entry_root  = a_join ? a_root : b_root;
    entry_tag   = a_join ? seg_tag : in_tag[b_start];

    lost = b_has & ~b_wait & (b_kind == LOST);

    // Labels written for the pixels taken
    for (int i = 0; i < 4; i++) begin
      labels_now[i] = '0;
      if (part_a[i] && seg_kind != LOST) begin
        labels_now[i] = (a_join && 2'(i) >= a_at) ? a_root : seg_root;
      end
      if (part_b[i] && b_kind != LOST) begin
        if (b_kind == FRESH && !(b_join && 2'(i) >= b_at)) begin
          labels_now[i] = free_label;
        end else begin
          labels_now[i] = b_root;
        end
      end
    end

    // Segment carried into the next cycle
    keep_b = b_has & ~b_wait & (b_stop | b_through) & ~line_end;
    keep_a = ~keep_b & a_active & (a_stop | a_through) & ~line_end & ~(b_has & ~b_wait);
  end

  // --------------------------------------------------------------------------
  // Outputs and state
  // --------------------------------------------------------------------------

  assign in_take     = go & beat_done;
  assign alloc_valid = go & b_has & ~b_wait & (b_kind == FRESH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resume         <= '0;
      seg_kind       <= NONE;
      lost_tags      <= '0;
      merge_valid    <= 1'b0;
      map_write      <= 1'b0;
      push_valid     <= 1'b0;
      beat_valid     <= 1'b0;
      overflow_pulse <= 1'b0;
    end else if (flush) begin
      resume         <= '0;
      seg_kind       <= NONE;
      lost_tags      <= '0;
      merge_valid    <= 1'b0;
      map_write      <= 1'b0;
      push_valid     <= 1'b0;
      beat_valid     <= 1'b0;
      overflow_pulse <= 1'b0;
    end else begin
      merge_valid    <= go & has_merge;
      map_write      <= go & entry;
      push_valid     <= go & ((ends != 2'b00) | a_join | (b_join) | has_merge | line_end);
      beat_valid     <= go & beat_done;
      overflow_pulse <= go & lost;
      if (go) begin
        resume <= beat_done ? 3'd0 : next;
        if (keep_b) begin
          seg_kind <= b_join ? ROOT : b_kind;
        end else if (keep_a) begin
          seg_kind <= a_join ? ROOT : seg_kind;
        end else begin
          seg_kind <= NONE;
        end
        if (line_end) begin
          lost_tags <= '0;
        end else if (lost) begin
          lost_tags[in_tag[b_start]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      merge_from      <= from_root;
      merge_to        <= to_root;
      push_flush      <= ends;
      push_root       <= end_root;
      push_tag        <= end_tag;
      push_area       <= end_area;
      push_join       <= a_join | b_join;
      push_join_label <= a_join ? seg_root : free_label;
      push_merge      <= has_merge;
      push_merge_from <= from_root;
      push_merge_to   <= to_root;
      push_end        <= line_end;
      if (keep_b) begin
        seg_root <= b_root;
        seg_tag  <= in_tag[b_start];
        seg_area <= 13'(count_b);
      end else begin
        seg_root <= a_root;
        seg_area <= area_plus[count_a];
      end
      for (int i = 0; i < 4; i++) begin
        if (taken[i]) begin
          done_labels[i] <= labels_now[i];
        end
      end
    end
    if (go && entry) begin
      map_label <= entry_label;
      held_root <= entry_root;
      map_tag   <= entry_tag;
    end
    for (int i = 0; i < 4; i++) begin
      beat_labels[8*i +: 8] <= taken[i] ? labels_now[i] : done_labels[i];
    end
  end

  // The map entry is written one cycle late, so it follows the merge of its
  // own cycle. Its label is read only on the next line.
  assign map_root = (merge_valid && held_root == merge_from) ? merge_to : held_root;

  assign info_take = go & line_end;
  assign end_load  = go & line_end;
  assign end_tags  = info_tags;
  assign end_cut   = info_cut;
  assign end_lost  = lost ? (lost_tags | (TAGS'(1) << in_tag[b_start])) : lost_tags;

  assign busy = (resume != 3'd0) | (seg_kind != NONE) | (lost_tags != '0) | push_valid | beat_valid;

endmodule
