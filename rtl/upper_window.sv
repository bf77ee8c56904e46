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

  output logic                             busy
);

  // Upper positions 0 to 5 are pixels x-1 to x+4 of the line above

  function automatic logic [LABEL_BITS-1:0] follow(input logic [LABEL_BITS-1:0] root,
                                                   input logic valid,
                                                   input logic [LABEL_BITS-1:0] from,
                                                   input logic [LABEL_BITS-1:0] to);
    follow = (valid && root == from) ? to : root;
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

  logic [5:0][LABEL_BITS-1:0] label;
  logic                       have_words;

  always_comb begin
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
  logic                       all_found;
  logic                       produce;

  assign all_found = ((pending & ~owner_now) == '0);
  assign produce   = in_valid & have_words & all_found & ~skid_valid;

  always_comb begin
    logic [2:0] own;
    logic [1:0] slot_of;
    for (int j = 0; j < 6; j++) begin
      // Position holding the label of position j
      own = 3'(j);
      for (int k = 0; k <= j; k++) begin
        if (fresh[k] || (!in_first && k < 2)) begin
          own = 3'(k);
        end
      end
      slot_of = 2'd0;
      if (slot_on[1] && slot_pos[1] == own) begin
        slot_of = 2'd2;
      end else if (slot_on[0] && slot_pos[0] == own) begin
        slot_of = 2'd1;
      end

      upper_on[j] = (label[j] != '0);
      if (!in_first && own < 3'd2) begin
        upper_root[j] = follow(keep_root[own[0]], merge_valid, merge_from, merge_to);
        upper_tag[j]  = keep_tag[own[0]];
        upper_on[j]   = keep_on[own[0]] & (label[j] != '0);
      end else if (slot_of == 2'd1) begin
        upper_root[j] = follow(look_root[0], merge_valid, merge_from, merge_to);
        upper_tag[j]  = look_tag[0];
      end else if (slot_of == 2'd2) begin
        upper_root[j] = follow(look_root[1], merge_valid, merge_from, merge_to);
        upper_tag[j]  = look_tag[1];
      end else begin
        upper_root[j] = follow(stored_root[own], merge_valid, merge_from, merge_to);
        upper_tag[j]  = stored_tag[own];
      end
    end
  end

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic [3:0][2:0] contact;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 3; k++) begin
        contact[i][k] = in_flag[i] & upper_on[i+k] & (upper_tag[i+k] == in_tag[i]);
      end
    end
  end

  assign in_take  = produce;
  assign word_pop = produce & odd;

  // The pass reads the main register. The skid register takes a beat made
  // while the main one is still in use, so that production needs no
  // knowledge of the pass in its own cycle.
  logic                       skid_valid;
  logic [3:0]                 skid_flag;
  logic [3:0][TAG_BITS-1:0]   skid_tag;
  logic [3:0]                 skid_cont;
  logic [3:0]                 skid_rbnd;
  logic                       skid_last;
  logic [3:0][2:0]            skid_contact;
  logic [5:0][LABEL_BITS-1:0] skid_root;
  logic                       to_main;
  logic                       to_skid;
  logic                       skid_to_main;

  assign to_main      = produce & (~out_valid | out_take);
  assign to_skid      = produce & out_valid & ~out_take;
  assign skid_to_main = ~produce & skid_valid & out_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_valid <= 1'b0;
      odd         <= 1'b0;
      stored      <= '0;
      out_valid   <= 1'b0;
      skid_valid  <= 1'b0;
    end else if (flush) begin
      upper_valid <= 1'b0;
      odd         <= 1'b0;
      stored      <= '0;
      out_valid   <= 1'b0;
      skid_valid  <= 1'b0;
    end else begin
      if (to_main || skid_to_main) begin
        out_valid <= 1'b1;
      end else if (out_take) begin
        out_valid <= 1'b0;
      end
      if (to_skid) begin
        skid_valid <= 1'b1;
      end else if (skid_to_main) begin
        skid_valid <= 1'b0;
      end
      if (produce) begin
        odd    <= ~odd;
        stored <= '0;
        if (in_last) begin
          upper_valid <= 1'b1;
        end
      end else if (in_valid && have_words && !all_found && !skid_valid) begin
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
      out_root[j]    <= follow(out_root[j], merge_valid, merge_from, merge_to);
      skid_root[j]   <= follow(skid_root[j], merge_valid, merge_from, merge_to);
    end

    if (to_main) begin
      out_flag    <= in_flag;
      out_tag     <= in_tag;
      out_cont    <= in_cont;
      out_rbnd    <= in_rbnd;
      out_last    <= in_last;
      out_contact <= contact;
      out_root    <= upper_root;
    end else if (skid_to_main) begin
      out_flag    <= skid_flag;
      out_tag     <= skid_tag;
      out_cont    <= skid_cont;
      out_rbnd    <= skid_rbnd;
      out_last    <= skid_last;
      out_contact <= skid_contact;
      for (int j = 0; j < 6; j++) begin
        out_root[j] <= follow(skid_root[j], merge_valid, merge_from, merge_to);
      end
    end

    if (to_skid) begin
      skid_flag    <= in_flag;
      skid_tag     <= in_tag;
      skid_cont    <= in_cont;
      skid_rbnd    <= in_rbnd;
      skid_last    <= in_last;
      skid_contact <= contact;
      skid_root    <= upper_root;
    end

    if (produce) begin
      keep_on   <= upper_on[5:4];
      keep_root <= upper_root[5:4];
      keep_tag  <= upper_tag[5:4];
      if (odd) begin
        prev_last <= word0[63:56];
      end
    end else if (in_valid && have_words && !all_found && !skid_valid) begin
      for (int s = 0; s < 2; s++) begin
        if (slot_on[s]) begin
          stored_root[slot_pos[s]] <= follow(look_root[s], merge_valid, merge_from, merge_to);
          stored_tag[slot_pos[s]]  <= look_tag[s];
        end
      end
    end
  end

  assign busy = out_valid | skid_valid | (stored != '0);

endmodule
