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

  // Upper positions 0 to 5 are pixels x-1 to x+4 of the line above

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

  logic                          upper_valid;
  logic                          odd;
  logic [LABEL_BITS-1:0]         prev_last;
  logic [1:0]                    keep_on;
  logic [1:0][LABEL_BITS-1:0]    keep_root;
  logic [1:0][TAG_BITS-1:0]      keep_tag;
  logic [5:0]                    stored;
  logic [5:0][LABEL_BITS-1:0]    stored_root;
  logic [5:0][TAG_BITS-1:0]      stored_tag;

  // --------------------------------------------------------------------------
  // Labels above
  // --------------------------------------------------------------------------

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

  // --------------------------------------------------------------------------
  // Lookups, two a cycle
  // --------------------------------------------------------------------------

  // Positions 0 and 1 repeat positions 4 and 5 of the beat before, except on
  // the first beat of a line, where position 0 lies outside the line
  logic [5:0]      fresh;
  logic [5:0]      pending;
  logic [5:0]      owner_now;
  logic [1:0][2:0] slot_pos;
  logic [1:0]      slot_on;

  always_comb begin
    fresh = '0;
    if (in_first) begin
      fresh[1] = (label[1] != '0);
    end
    for (int j = 2; j < 6; j++) begin
      fresh[j] = (label[j] != '0) && (label[j] != label[j-1]);
    end
    pending = fresh & ~stored;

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
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      look_label[s] = label[slot_pos[s]];
    end
  end

  // --------------------------------------------------------------------------
  // Upper root and tag of every position
  // --------------------------------------------------------------------------

  logic [5:0]                 upper_on;
  logic [5:0][LABEL_BITS-1:0] upper_root;
  logic [5:0][TAG_BITS-1:0]   upper_tag;
  logic [1:0][LABEL_BITS-1:0] found_root;
  logic                       all_found;
  logic [1:0]                 count;
  logic                       produce;

  assign all_found = ((pending & ~owner_now) == '0);
  assign produce   = in_valid & have_words & all_found & (count != 2'd2);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      found_root[s] = follow(look_root[s], merge_valid, merge_from, merge_to);
    end
  end

  always_comb begin
    logic [2:0] own;
    for (int j = 0; j < 6; j++) begin
      // Position holding the label of position j
      own = 3'(j);
      for (int k = 0; k <= j; k++) begin
        if (fresh[k] || (!in_first && k < 2)) begin
          own = 3'(k);
        end
      end

      upper_on[j] = (label[j] != '0);
      if (!in_first && own < 3'd2) begin
        upper_root[j] = follow(keep_root[own[0]], merge_valid, merge_from, merge_to);
        upper_tag[j]  = keep_tag[own[0]];
        upper_on[j]   = keep_on[own[0]] & (label[j] != '0);
      end else if (slot_on[1] && slot_pos[1] == own) begin
        upper_root[j] = found_root[1];
        upper_tag[j]  = look_tag[1];
      end else if (slot_on[0] && slot_pos[0] == own) begin
        upper_root[j] = found_root[0];
        upper_tag[j]  = look_tag[0];
      end else begin
        upper_root[j] = '0;
        upper_tag[j]  = '0;
        for (int k = 0; k < 6; k++) begin
          if (own == 3'(k)) begin
            upper_root[j] = follow(stored_root[k], merge_valid, merge_from, merge_to);
            upper_tag[j]  = stored_tag[k];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat out
  // --------------------------------------------------------------------------

  beat_t made;

  always_comb begin
    made.flag = in_flag;
    made.tag  = in_tag;
    made.cont = in_cont;
    made.rbnd = in_rbnd;
    made.last = in_last;
    made.root = upper_root;
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 3; k++) begin
        made.contact[i][k] = in_flag[i] & upper_on[i+k] & (upper_tag[i+k] == in_tag[i]);
      end
    end
    for (int p = 0; p < 6; p++) begin
      for (int q = 0; q < 6; q++) begin
        made.same[p][q] = (upper_root[p] == upper_root[q]);
      end
    end
  end

  // Two beats wait for the pass, the oldest in place 0, which the pass reads
  // directly. They follow every merge while they wait.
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

  assign out_valid   = (count != 2'd0);
  assign out_flag    = beats[0].flag;
  assign out_tag     = beats[0].tag;
  assign out_cont    = beats[0].cont;
  assign out_rbnd    = beats[0].rbnd;
  assign out_last    = beats[0].last;
  assign out_contact = beats[0].contact;
  assign out_root    = beats[0].root;
  assign out_same    = beats[0].same;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  assign in_take  = produce;
  assign word_pop = produce & odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_valid <= 1'b0;
      odd         <= 1'b0;
      stored      <= '0;
      count       <= '0;
    end else if (flush) begin
      upper_valid <= 1'b0;
      odd         <= 1'b0;
      stored      <= '0;
      count       <= '0;
    end else begin
      count <= count + {1'b0, produce} - {1'b0, out_take};
      if (produce) begin
        odd        <= ~odd;
        stored     <= '0;
        if (in_last) begin
          upper_valid <= 1'b1;
        end
      end else if (in_valid && have_words && !all_found && count != 2'd2) begin
        stored <= stored | owner_now;
      end
    end
  end

  // Roots held across cycles follow every merge
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      keep_root[s] <= follow(keep_root[s], merge_valid, merge_from, merge_to);
    end
    for (int j = 0; j < 6; j++) begin
      stored_root[j] <= follow(stored_root[j], merge_valid, merge_from, merge_to);
    end

    if (produce) begin
      keep_on   <= upper_on[5:4];
      keep_root <= upper_root[5:4];
      keep_tag  <= upper_tag[5:4];
      if (odd) begin
        prev_last <= word0[63:56];
      end
    end else if (in_valid && have_words && !all_found && count != 2'd2) begin
      for (int j = 0; j < 6; j++) begin
        for (int s = 0; s < 2; s++) begin
          if (slot_on[s] && slot_pos[s] == 3'(j)) begin
            stored_root[j] <= found_root[s];
            stored_tag[j]  <= look_tag[s];
          end
        end
      end
    end
  end

  assign busy = (count != 2'd0) | (stored != '0);

endmodule
