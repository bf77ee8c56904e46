// ============================================================================
// upper_window.sv
// Roots and contacts of the labels above a beat
// ============================================================================

module upper_window
  import hessian_bdet_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             flush,

  // Masked beat
  input  logic                             in_valid,
  output logic                             in_take,
  input  logic [3:0]                       in_flag,
  input  logic [3:0][TAG_BITS-1:0]         in_tag,
  input  logic [3:0]                       in_cont,
  input  logic [3:0]                       in_rbnd,
  input  logic                             in_first,
  input  logic                             in_last,

  // Label words of the line above
  input  logic [63:0]                      word0,
  input  logic [7:0]                       word1_first,
  input  logic [1:0]                       words,
  output logic                             word_pop,

  // Merge map lookups
  output logic [1:0][LABEL_BITS-1:0]       look_label,
  input  logic [1:0][LABEL_BITS-1:0]       look_root,
  input  logic [1:0][TAG_BITS-1:0]         look_tag,

  // Merge of the last cycle
  input  logic                             merge_valid,
  input  logic [LABEL_BITS-1:0]            merge_from,
  input  logic [LABEL_BITS-1:0]            merge_to,

  // Beat for the pass
  output logic                             out_valid,
  input  logic                             out_take,
  output logic [3:0]                       out_flag,
  output logic [3:0][TAG_BITS-1:0]         out_tag,
  output logic [3:0]                       out_cont,
  output logic [3:0]                       out_rbnd,
  output logic                             out_last,
  output logic [3:0][2:0]                  out_contact,
  output logic [5:0][LABEL_BITS-1:0]       out_root,
  output logic [5:0][5:0]                  out_same,

  output logic                             busy
);

  // Upper positions 0 to 5 are pixels x-1 to x+4 of the line above. The
  // labels are looked up in one cycle and the beat is formed in the next.

  typedef struct packed {
    logic [3:0]                 flag;
    logic [3:0][TAG_BITS-1:0]   tag;
    logic [3:0]                 cont;
    logic [3:0]                 rbnd;
    logic                       last;
    logic [3:0][2:0]            contact;
    logic [5:0][LABEL_BITS-1:0] root;
    logic [5:0][5:0]            same;
  } beat_t;

  function automatic logic [LABEL_BITS-1:0] follow(input logic [LABEL_BITS-1:0] value,
                                                   input logic valid,
                                                   input logic [LABEL_BITS-1:0] from,
                                                   input logic [LABEL_BITS-1:0] to);
    follow = (valid && value == from) ? to : value;
  endfunction

  // ==========================================================================
  // Address stage
  // ==========================================================================

  logic                       upper_valid;
  logic                       odd;
  logic [LABEL_BITS-1:0]      prev_last;
  logic [5:0]                 asked;

  // Labels above
  logic [7:0][LABEL_BITS-1:0] label;
  logic                       have_words;

  always_comb begin
    label = '0;
    if (!odd) begin
      label[0] = in_first ? '0 : prev_last;
      for (int j = 1; j < 6; j++) begin
        label[j] = word0[8*(j-1) +: 8];
      end
    end else begin
      for (int j = 0; j < 5; j++) begin
        label[j] = word0[8*(j+3) +: 8];
      end
      label[5] = in_last ? '0 : word1_first;
    end
    if (!upper_valid) begin
      label = '0;
    end
  end

  assign have_words = (words != 2'd0) & (~odd | in_last | (words > 2'd1));

  // Positions 0 and 1 repeat positions 4 and 5 of the beat before, except on
  // the first beat of a line, where position 0 lies outside the line
  logic [5:0]      fresh;
  logic [5:0]      pending;
  logic [5:0]      owner_now;
  logic [1:0][2:0] slot_pos;
  logic [1:0]      slot_on;
  logic [5:0][2:0] owner;
  logic [5:0]      labelled;

  always_comb begin
    fresh = '0;
    if (in_first) begin
      fresh[1] = (label[1] != '0);
    end
    for (int j = 2; j < 6; j++) begin
      fresh[j] = (label[j] != '0) && (label[j] != label[j-1]);
    end
    pending = fresh & ~asked;

    slot_on  = '0;
    slot_pos = '0;
    for (int j = 5; j >= 0; j--) begin
      if (pending[j]) begin
        slot_pos[1] = slot_pos[0];
        slot_on[1]  = slot_on[0];
        slot_pos[0] = 3'(j);
        slot_on[0]  = 1'b1;
      end
    end

    owner_now = '0;
    for (int s = 0; s < 2; s++) begin
      if (slot_on[s]) begin
        owner_now[slot_pos[s]] = 1'b1;
      end
    end

    for (int j = 0; j < 6; j++) begin
      // Position holding the label of position j
      owner[j] = 3'(j);
      for (int k = 0; k <= j; k++) begin
        if (fresh[k] || (!in_first && k < 2)) begin
          owner[j] = 3'(k);
        end
      end
      labelled[j] = (label[j] != '0);
    end
  end

  // The map is read from registered labels. A beat with more than two new
  // labels above takes a second cycle.
  typedef struct packed {
    logic [3:0]               flag;
    logic [3:0][TAG_BITS-1:0] tag;
    logic [3:0]               cont;
    logic [3:0]               rbnd;
    logic                     first;
    logic                     last;
    logic [5:0]               labelled;
    logic [5:0][2:0]          owner;
  } record_t;

  logic                       look_on_0;
  logic                       look_on_1;
  logic [1:0][2:0]            look_pos;
  logic [1:0][LABEL_BITS-1:0] look_at;
  logic                       record_valid;
  record_t                    record;
  logic                       read_hold;
  logic                       ask;
  logic                       last_batch;
  logic                       form_free;

  assign read_hold  = record_valid & ~form_free;
  assign ask      = in_valid & have_words & ~read_hold;
  assign last_batch = ((pending & ~owner_now) == '0);
  assign in_take    = ask & last_batch;
  assign word_pop   = in_take & odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_valid  <= 1'b0;
      odd          <= 1'b0;
      asked       <= '0;
      look_on_0    <= 1'b0;
      look_on_1    <= 1'b0;
      record_valid <= 1'b0;
    end else if (flush) begin
      upper_valid  <= 1'b0;
      odd          <= 1'b0;
      asked       <= '0;
      look_on_0    <= 1'b0;
      look_on_1    <= 1'b0;
      record_valid <= 1'b0;
    end else if (!read_hold) begin
      look_on_0    <= ask & slot_on[0];
      look_on_1    <= ask & slot_on[1];
      record_valid <= in_take;
      if (in_take) begin
        odd    <= ~odd;
        asked <= '0;
        if (in_last) begin
          upper_valid <= 1'b1;
        end
      end else if (ask) begin
        asked <= asked | owner_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!read_hold) begin
      look_pos <= slot_pos;
      for (int s = 0; s < 2; s++) begin
        look_at[s] <= label[slot_pos[s]];
      end
      if (in_take) begin
        record <= '{flag: in_flag, tag: in_tag, cont: in_cont, rbnd: in_rbnd, first: in_first,
                    last: in_last, labelled: labelled, owner: owner};
      end
    end
    if (in_take && odd) begin
      prev_last <= word0[63:56];
    end
  end

  assign look_label = look_at;

  // ==========================================================================
  // Lookup stage
  // ==========================================================================

  // Roots and tags of the new labels, gathered over one or two cycles
  logic [5:0][LABEL_BITS-1:0] gathered_root;
  logic [5:0][TAG_BITS-1:0]   gathered_tag;
  logic [5:0][LABEL_BITS-1:0] fresh_root;
  logic [5:0][TAG_BITS-1:0]   fresh_tag;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      fresh_root[j] = follow(gathered_root[j], merge_valid, merge_from, merge_to);
      fresh_tag[j]  = gathered_tag[j];
      if (look_on_0 && look_pos[0] == 3'(j)) begin
        fresh_root[j] = follow(look_root[0], merge_valid, merge_from, merge_to);
        fresh_tag[j]  = look_tag[0];
      end
      if (look_on_1 && look_pos[1] == 3'(j)) begin
        fresh_root[j] = follow(look_root[1], merge_valid, merge_from, merge_to);
        fresh_tag[j]  = look_tag[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    gathered_root <= fresh_root;
    gathered_tag  <= fresh_tag;
  end

  // ==========================================================================
  // Forming stage
  // ==========================================================================

  typedef struct packed {
    logic [3:0]                 flag;
    logic [3:0][TAG_BITS-1:0]   tag;
    logic [3:0]                 cont;
    logic [3:0]                 rbnd;
    logic                       first;
    logic                       last;
    logic [5:0]                 labelled;
    logic [5:0][2:0]            owner;
    logic [5:0][LABEL_BITS-1:0] root;
    logic [5:0][TAG_BITS-1:0]   tag_above;
  } looked_t;

  logic                       form_valid;
  looked_t                    form;
  logic [1:0]                 count;
  logic                       produce;
  logic [1:0]                 keep_on;
  logic [1:0][LABEL_BITS-1:0] keep_root;
  logic [1:0][TAG_BITS-1:0]   keep_tag;

  logic form_load;

  assign produce   = form_valid & (count != 2'd2);
  assign form_free = ~form_valid | produce;
  assign form_load = record_valid & form_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      form_valid <= 1'b0;
    end else if (flush) begin
      form_valid <= 1'b0;
    end else if (form_load) begin
      form_valid <= 1'b1;
    end else if (produce) begin
      form_valid <= 1'b0;
    end
  end

  // A waiting beat's roots follow every merge
  always_ff @(posedge clk) begin
    if (form_load) begin
      form.flag      <= record.flag;
      form.tag       <= record.tag;
      form.cont      <= record.cont;
      form.rbnd      <= record.rbnd;
      form.first     <= record.first;
      form.last      <= record.last;
      form.labelled  <= record.labelled;
      form.owner     <= record.owner;
      form.root      <= fresh_root;
      form.tag_above <= fresh_tag;
    end else begin
      for (int j = 0; j < 6; j++) begin
        form.root[j] <= follow(form.root[j], merge_valid, merge_from, merge_to);
      end
    end
  end

  // Upper root and tag of every position. Roots are picked before they follow
  // the merge of the last cycle, which then only joins the equalities of the
  // two roots that it touches.
  logic [5:0]                 upper_on;
  logic [5:0][LABEL_BITS-1:0] raw_root;
  logic [5:0][LABEL_BITS-1:0] upper_root;
  logic [5:0][TAG_BITS-1:0]   upper_tag;
  logic [5:0]                 raw_moved;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      logic [2:0] own;
      own         = form.owner[j];
      upper_on[j] = form.labelled[j];
      raw_root[j] = '0;
      upper_tag[j] = '0;
      if (!form.first && own < 3'd2) begin
        raw_root[j]  = keep_root[own[0]];
        upper_tag[j] = keep_tag[own[0]];
        upper_on[j]  = keep_on[own[0]] & form.labelled[j];
      end else begin
        for (int k = 0; k < 6; k++) begin
          if (own == 3'(k)) begin
            raw_root[j]  = form.root[k];
            upper_tag[j] = form.tag_above[k];
          end
        end
      end
      upper_root[j] = follow(raw_root[j], merge_valid, merge_from, merge_to);
      raw_moved[j]  = merge_valid & ((raw_root[j] == merge_from) | (raw_root[j] == merge_to));
    end
  end

  beat_t made;

  always_comb begin
    made.flag = form.flag;
    made.tag  = form.tag;
    made.cont = form.cont;
    made.rbnd = form.rbnd;
    made.last = form.last;
    made.root = upper_root;
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 3; k++) begin
        made.contact[i][k] = form.flag[i] & upper_on[i+k] & (upper_tag[i+k] == form.tag[i]);
      end
    end
    for (int p = 0; p < 6; p++) begin
      for (int q = 0; q < 6; q++) begin
        made.same[p][q] = (raw_root[p] == raw_root[q]) | (raw_moved[p] & raw_moved[q]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      keep_root[s] <= follow(keep_root[s], merge_valid, merge_from, merge_to);
    end
    if (produce) begin
      keep_on   <= upper_on[5:4];
      keep_root <= upper_root[5:4];
      keep_tag  <= upper_tag[5:4];
    end
  end

  // ==========================================================================
  // Beats for the pass
  // ==========================================================================

  // Two beats wait, the oldest in place 0, which the pass reads directly.
  // They follow every merge while they wait.
  beat_t      beats [2];
  logic [5:0] moved_root [2];
  beat_t      held [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      held[b] = beats[b];
      for (int p = 0; p < 6; p++) begin
        moved_root[b][p] = merge_valid & ((beats[b].root[p] == merge_from)
                                        | (beats[b].root[p] == merge_to));
        held[b].root[p]  = follow(beats[b].root[p], merge_valid, merge_from, merge_to);
      end
      for (int p = 0; p < 6; p++) begin
        for (int q = 0; q < 6; q++) begin
          held[b].same[p][q] = beats[b].same[p][q] | (moved_root[b][p] & moved_root[b][q]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_take) begin
      beats[0] <= (count == 2'd2) ? held[1] : made;
      beats[1] <= made;
    end else begin
      beats[0] <= (count == 2'd0) ? made : held[0];
      beats[1] <= (count == 2'd1) ? made : held[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (flush) begin
      count <= '0;
    end else begin
      count <= count + {1'b0, produce} - {1'b0, out_take};
    end
  end

  assign out_valid   = (count != 2'd0);
  assign out_flag    = beats[0].flag;
  assign out_tag     = beats[0].tag;
  assign out_cont    = beats[0].cont;
  assign out_rbnd    = beats[0].rbnd;
  assign out_last    = beats[0].last;
  assign out_contact = beats[0].contact;
  assign out_root    = beats[0].root;
  assign out_same    = beats[0].same;

  assign busy = (asked != '0) | record_valid | form_valid | (count != 2'd0);

endmodule
