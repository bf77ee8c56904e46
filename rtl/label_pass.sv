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
  logic [3:0]            b_span;
  logic [3:0]            third_vec;
  logic [1:0]            third;
  logic                  third_raw;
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

    // Third start, taken as if the new segment runs. It is the real one
    // whenever the carried and new segments neither stop nor wait.
    begin
      logic run;
      run = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (b_has && 2'(i) == b_start) begin
          b_span[i] = 1'b1;
        end else if (2'(i) > b_start) begin
          b_span[i] = run & in_flag[i] & in_cont[i] & ~((b_kind == LOST) & in_rbnd[i]);
        end else begin
          b_span[i] = 1'b0;
        end
        run = b_span[i];
      end
    end
    third_vec = in_flag & todo & ~part_a & ~b_span;
    for (int i = 0; i < 4; i++) begin
      if (2'(i) <= b_start) begin
        third_vec[i] = 1'b0;
      end
    end
    third     = '0;
    third_raw = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (third_vec[i]) begin
        third     = 2'(i);
        third_raw = 1'b1;
      end
    end
    third_has = third_raw & b_has & ~a_stop & ~b_stop & ~b_wait;
  end

  // --------------------------------------------------------------------------
  // Second new segment
  // --------------------------------------------------------------------------

  // The segment at the third start is taken in the same cycle when it needs
  // no merge, no join and no label beyond the one left by the others, and
  // the cycle then holds at most two segment ends. Otherwise it waits for the
  // next cycle. Each start position is decided ahead and then selected.
  logic [3:1][1:0]            at_kind;
  logic [3:1]                 at_ready;
  logic [3:1][3:0]            at_part;
  logic [3:1][2:0]            at_count;
  logic [3:1][2:0]            at_next;
  logic [3:1][LABEL_BITS-1:0] at_root;

  always_comb begin
    for (int p = 1; p < 4; p++) begin
      logic [2:0] first;
      logic [2:0] left;
      logic [2:0] right;
      logic       event_found;
      logic       run;
      first = in_contact[p];
      if (first[0]) begin
        left = 3'(p);
      end else if (first[1]) begin
        left = 3'(p + 1);
      end else begin
        left = 3'(p + 2);
      end
      if (first[2]) begin
        right = 3'(p + 2);
      end else if (first[1]) begin
        right = 3'(p + 1);
      end else begin
        right = 3'(p);
      end

      // Kind and its resources
      at_kind[p]  = ROOT;
      at_ready[p] = same[left][right];
      if (first == 3'b000) begin
        if (any_free) begin
          at_kind[p]  = FRESH;
          at_ready[p] = 1'b1;
        end else if (end_pending) begin
          at_ready[p] = 1'b0;
        end else begin
          at_kind[p]  = LOST;
          at_ready[p] = 1'b1;
        end
      end

      // Pixels, contacts after the first pixel, and the next start
      run         = 1'b0;
      event_found = 1'b0;
      at_next[p]  = 3'd4;
      for (int i = 0; i < 4; i++) begin
        if (i == p) begin
          at_part[p][i] = 1'b1;
        end else if (i > p) begin
          at_part[p][i] = run & in_flag[i] & in_cont[i] & ~((at_kind[p] == LOST) & in_rbnd[i]);
        end else begin
          at_part[p][i] = 1'b0;
        end
        run = at_part[p][i];
      end
      for (int i = 3; i > p; i--) begin
        if (at_part[p][i] && in_contact[i][2]
            && ((at_kind[p] == FRESH) || ((at_kind[p] == ROOT) && !same[left][i+2]))) begin
          event_found = 1'b1;
        end
        if (in_flag[i] && !at_part[p][i]) begin
          at_next[p] = 3'(i);
        end
      end
      if (event_found) begin
        at_ready[p] = 1'b0;
      end

      at_count[p] = '0;
      for (int i = 0; i < 4; i++) begin
        at_count[p] = at_count[p] + {2'd0, at_part[p][i]};
      end
      at_root[p] = (at_kind[p] == ROOT) ? root[left] : free_label;
    end
  end

  logic [1:0]            c_kind;
  logic [3:0]            part_c;
  logic                  c_through;
  logic [2:0]            count_c;
  logic [2:0]            c_next;
  logic [LABEL_BITS-1:0] c_root;
  logic [TAG_BITS-1:0]   c_tag;
  logic                  b_fresh;
  logic                  three_ends;
  logic                  c_fine;
  logic                  c_go;

  always_comb begin
    c_kind  = ROOT;
    part_c  = '0;
    count_c = '0;
    c_next  = 3'd4;
    c_root  = free_label;
    c_fine  = 1'b0;
    for (int p = 1; p < 4; p++) begin
      if (third == 2'(p)) begin
        c_kind  = at_kind[p];
        part_c  = at_part[p];
        count_c = at_count[p];
        c_next  = at_next[p];
        c_root  = at_root[p];
        c_fine  = at_ready[p];
      end
    end
    if (!third_raw) begin
      part_c = '0;
      c_fine = 1'b0;
    end
    c_through = part_c[3];
    c_tag     = in_tag[third];

    // One new label a cycle, and at most two segment ends
    b_fresh    = b_has & ~b_wait & (b_kind == FRESH);
    three_ends = a_active & (seg_kind != LOST) & (b_kind != LOST) & (c_kind != LOST)
               & (~c_through | in_last);
    if ((c_kind == FRESH) && (b_fresh || a_join)) begin
      c_fine = 1'b0;
    end
    if (three_ends) begin
      c_fine = 1'b0;
    end
    c_go = third_has & c_fine;
  end

  // --------------------------------------------------------------------------
  // Where this cycle stops
  // --------------------------------------------------------------------------

  logic [2:0] next;
  logic [3:0] taken;
  logic       a_ends;
  logic       b_ends;
  logic       c_ends;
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
      next = c_fine ? c_next : {1'b0, third};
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
  assign c_ends    = c_go & ~(c_through & ~line_end) & (c_kind != LOST);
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
  logic [2:0]                  span_a;
  logic [2:0]                  span_b;
  logic                        b_runs;
  logic                        c_sel;
  logic                        has_merge;
  logic [LABEL_BITS-1:0]       from_root;
  logic [LABEL_BITS-1:0]       to_root;
  logic                        entry;
  logic [LABEL_BITS-1:0]       entry_label;
  logic [LABEL_BITS-1:0]       entry_root;
  logic [TAG_BITS-1:0]         entry_tag;
  logic                        lost_b;
  logic                        lost_c;
  logic                        b_entry;
  logic                        lost_c_line;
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
    span_a  = '0;
    span_b  = '0;
    for (int i = 0; i < 4; i++) begin
      count_a = count_a + {2'd0, part_a[i] & taken[i]};
      count_b = count_b + {2'd0, part_b[i] & taken[i]};
      span_a  = span_a + {2'd0, part_a[i]};
      span_b  = span_b + {2'd0, part_b[i]};
    end

    // Flushes, in line order. A segment that ends has every pixel taken, so
    // its area needs no taken mask.
    b_runs      = b_has & ~b_wait & (b_kind != LOST);
    ends[0]     = a_ends | b_ends | c_ends;
    ends[1]     = (a_ends & (b_ends | c_ends)) | (b_ends & c_ends);
    end_root[1] = (a_ends & b_runs) ? b_root : c_root;
    end_tag[1]  = (a_ends & b_runs) ? in_tag[b_start] : c_tag;
    end_area[1] = (a_ends & b_runs) ? 13'(span_b) : 13'(count_c);
    if (a_ends) begin
      end_root[0] = a_root;
      end_tag[0]  = seg_tag;
      end_area[0] = area_plus[span_a];
    end else if (b_runs) begin
      end_root[0] = b_root;
      end_tag[0]  = in_tag[b_start];
      end_area[0] = 13'(span_b);
    end else begin
      end_root[0] = c_root;
      end_tag[0]  = c_tag;
      end_area[0] = 13'(count_c);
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
    b_entry     = b_has & ~b_wait & (b_kind == FRESH);
    entry       = a_join | b_entry | (c_go & (c_kind == FRESH));
    entry_label = a_join ? seg_root : free_label;
    if (a_join) begin
      entry_root = a_root;
      entry_tag  = seg_tag;
    end else if (b_entry) begin
      entry_root = b_root;
      entry_tag  = in_tag[b_start];
    end else begin
      entry_root = c_root;
      entry_tag  = c_tag;
    end

    lost_b = b_has & ~b_wait & (b_kind == LOST);
    lost_c = c_go & (c_kind == LOST);

    // A dropped third segment that waits is dropped in a later cycle of the
    // same line with the same tag, so the line's set of tags can take it now
    lost_c_line = third_raw & b_has & ~b_wait & (c_kind == LOST);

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
      if (part_c[i] && c_kind != LOST) begin
        labels_now[i] = c_root;
      end
    end

    // Segment carried into the next cycle
    keep_b = b_has & ~b_wait & (b_stop | b_through) & ~line_end;
    keep_a = ~keep_b & a_active & (a_stop | a_through) & ~line_end & ~(b_has & ~b_wait);

    // With keep_b clear and no line end, c_sel is exactly a carried third
    // segment. It may be set when nothing is carried, where the segment
    // registers are not read.
    c_sel = b_has & ~b_wait & c_fine & c_through;
  end

  // --------------------------------------------------------------------------
  // Outputs and state
  // --------------------------------------------------------------------------

  assign in_take     = go & beat_done;
  assign alloc_valid = go & (b_entry | (c_go & (c_kind == FRESH)));

  // Two segments can be dropped in one cycle. Drops are registered and then
  // wait in a count for their pulses. A flush keeps them, and the count
  // saturates where the error counter does.
  logic       dropped_b;
  logic       dropped_c;
  logic [7:0] lost_waiting;
  logic [8:0] lost_total;

  assign lost_total = {1'b0, lost_waiting} + {8'd0, dropped_b} + {8'd0, dropped_c};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_b      <= 1'b0;
      dropped_c      <= 1'b0;
      lost_waiting   <= '0;
      overflow_pulse <= 1'b0;
    end else begin
      dropped_b      <= go & lost_b & ~flush;
      dropped_c      <= go & lost_c & ~flush;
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
      resume         <= '0;
      seg_kind       <= NONE;
      lost_tags      <= '0;
      merge_valid    <= 1'b0;
      map_write      <= 1'b0;
      push_valid     <= 1'b0;
      beat_valid     <= 1'b0;
    end else if (flush) begin
      resume         <= '0;
      seg_kind       <= NONE;
      lost_tags      <= '0;
      merge_valid    <= 1'b0;
      map_write      <= 1'b0;
      push_valid     <= 1'b0;
      beat_valid     <= 1'b0;
    end else begin
      merge_valid    <= go & has_merge;
      map_write      <= go & entry;
      push_valid     <= go & ((ends != 2'b00) | a_join | (b_join) | has_merge | line_end);
      beat_valid     <= go & beat_done;
      if (go) begin
        resume <= beat_done ? 3'd0 : next;
        if (keep_b) begin
          seg_kind <= b_join ? ROOT : b_kind;
        end else if (c_sel && !line_end) begin
          seg_kind <= c_kind;
        end else if (keep_a) begin
          seg_kind <= a_join ? ROOT : seg_kind;
        end else begin
          seg_kind <= NONE;
        end
        if (line_end) begin
          lost_tags <= '0;
        end else begin
          if (lost_b) begin
            lost_tags[in_tag[b_start]] <= 1'b1;
          end
          if (lost_c_line) begin
            lost_tags[c_tag] <= 1'b1;
          end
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
      end else if (c_sel) begin
        seg_root <= c_root;
        seg_tag  <= c_tag;
        seg_area <= 13'(count_c);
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
  always_comb begin
    end_lost = lost_tags;
    if (lost_b) begin
      end_lost[in_tag[b_start]] = 1'b1;
    end
    if (lost_c_line) begin
      end_lost[c_tag] = 1'b1;
    end
  end

  assign busy = (resume != 3'd0) | (seg_kind != NONE) | (lost_tags != '0) | (lost_waiting != '0)
              | dropped_b | dropped_c | push_valid | beat_valid;

endmodule
