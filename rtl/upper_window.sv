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

  // Merge map lookups, port 4 on the first beat of a line only
  output logic [3:0][LABEL_BITS-1:0]       look_label,
  input  logic [3:0][LABEL_BITS-1:0]       look_root,
  input  logic [3:0][TAG_BITS-1:0]         look_tag,
  output logic                             p4_use,
  output logic [LABEL_BITS-1:0]            p4_label,
  input  logic [LABEL_BITS-1:0]            p4_root,
  input  logic [TAG_BITS-1:0]              p4_tag,

  // Moves of the last pass cycle
  input  logic [2:0]                       move_valid_q,
  input  logic [2:0][LABEL_BITS-1:0]       move_from_q,
  input  logic [2:0][LABEL_BITS-1:0]       move_to_q,

  // Beat for the pass
  output logic                             out_valid,
  input  logic                             out_take,
  output logic [3:0]                       out_flag,
  output logic [3:0][TAG_BITS-1:0]         out_tag,
  output logic [3:0]                       out_cont,
  output logic [3:0]                       out_rbnd,
  output logic                             out_first,
  output logic                             out_last,
  output logic [3:0][2:0]                  out_contact,
  output logic [5:0][LABEL_BITS-1:0]       out_root,
  output logic [5:0][5:0]                  out_same,

  output logic                             busy
);

  // Upper positions 0 to 5 are pixels x-1 to x+4 of the line above. Labels
  // are read in one cycle, looked up in the next and the beat is formed in
  // the third.

  typedef struct packed {
    logic [3:0]               flag;
    logic [3:0][TAG_BITS-1:0] tag;
    logic [3:0]               cont;
    logic [3:0]               rbnd;
    logic                     first;
    logic                     last;
  } pixels_t;

  typedef struct packed {
    pixels_t                    pixels;
    logic [3:0][2:0]            contact;
    logic [5:0][LABEL_BITS-1:0] root;
    logic [5:0][5:0]            same;
  } beat_t;

  // The froms of one cycle differ, and at most one of them hits a root
  function automatic logic [LABEL_BITS-1:0] follow(input logic [LABEL_BITS-1:0] root);
    logic [2:0] hit;
    for (int m = 0; m < 3; m++) begin
      hit[m] = move_valid_q[m] & (root == move_from_q[m]);
    end
    follow = ({LABEL_BITS{hit == '0}} & root)
           | ({LABEL_BITS{hit[0]}} & move_to_q[0])
           | ({LABEL_BITS{hit[1]}} & move_to_q[1])
           | ({LABEL_BITS{hit[2]}} & move_to_q[2]);
  endfunction

  // Equal roots of labelled positions. A root is 0 only where no label lies
  // above.
  function automatic logic [5:0][5:0] equal_roots(input logic [5:0][LABEL_BITS-1:0] root);
    for (int p = 0; p < 6; p++) begin
      equal_roots[p][p] = (root[p] != '0);
      for (int q = p + 1; q < 6; q++) begin
        equal_roots[p][q] = (root[p] != '0) & (root[p] == root[q]);
        equal_roots[q][p] = equal_roots[p][q];
      end
    end
  endfunction

  logic looked_free;

  // ==========================================================================
  // Read stage
  // ==========================================================================

  logic                       upper_valid;
  logic                       odd;
  logic [5:1][LABEL_BITS-1:0] label;
  logic                       have_words;

  // Labels above, with pixel x-1 left out: positions 0 and 1 come from the
  // beat before except on the first beat of a line
  always_comb begin
    if (!odd) begin
      for (int j = 1; j < 6; j++) begin
        label[j] = word0[8*(j-1) +: 8];
      end
    end else begin
      for (int j = 1; j < 5; j++) begin
        label[j] = word0[8*(j+3) +: 8];
      end
      label[5] = in_last ? '0 : word1_first;
    end
    if (!upper_valid) begin
      label = '0;
    end
  end

  assign have_words = (words != 2'd0) & (~odd | in_last | (words > 2'd1));

  logic                       read_valid;
  pixels_t                    read_pixels;
  logic [5:2][LABEL_BITS-1:0] read_label;
  logic [LABEL_BITS-1:0]      read_first_label;
  logic                       read_port4;
  logic                       advance;

  assign advance  = read_valid & looked_free;
  assign in_take  = in_valid & have_words & (~read_valid | looked_free);
  assign word_pop = in_take & odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_valid <= 1'b0;
      odd         <= 1'b0;
      read_valid  <= 1'b0;
      read_port4  <= 1'b0;
    end else if (flush) begin
      upper_valid <= 1'b0;
      odd         <= 1'b0;
      read_valid  <= 1'b0;
      read_port4  <= 1'b0;
    end else begin
      read_port4 <= in_take & in_first & (label[1] != '0);
      if (in_take) begin
        odd        <= ~odd;
        read_valid <= 1'b1;
        if (in_last) begin
          upper_valid <= 1'b1;
        end
      end else if (advance) begin
        read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_take) begin
      read_pixels      <= '{flag: in_flag, tag: in_tag, cont: in_cont, rbnd: in_rbnd,
                            first: in_first, last: in_last};
      read_label       <= label[5:2];
      read_first_label <= label[1];
    end
  end

  // ==========================================================================
  // Lookup stage
  // ==========================================================================

  // Ports 0 to 3 look up positions 2 to 5 on every beat, since a label that
  // repeats the one on its left gives the same root. Port 4 is taken for one
  // cycle on the first beat of a line, straight from a flop because it
  // selects the port's address, and its result waits here if the beat does.
  assign look_label = read_label;
  assign p4_use     = read_port4;
  assign p4_label   = read_first_label;

  logic [LABEL_BITS-1:0] first_root;
  logic [TAG_BITS-1:0]   first_tag;

  always_ff @(posedge clk) begin
    if (read_port4) begin
      first_root <= follow(p4_root);
      first_tag  <= p4_tag;
    end else if (in_take) begin
      first_root <= '0;
    end else begin
      first_root <= follow(first_root);
    end
  end

  logic                       looked_valid;
  pixels_t                    looked_pixels;
  logic [5:1][LABEL_BITS-1:0] looked_root;
  logic [5:1][TAG_BITS-1:0]   looked_tag;
  logic                       produce;
  logic [1:0]                 count;

  assign produce     = looked_valid & (count != 2'd2);
  assign looked_free = ~looked_valid | produce;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      looked_valid <= 1'b0;
    end else if (flush) begin
      looked_valid <= 1'b0;
    end else if (advance) begin
      looked_valid <= 1'b1;
    end else if (produce) begin
      looked_valid <= 1'b0;
    end
  end

  // Roots follow the moves of the cycle before they are held
  always_ff @(posedge clk) begin
    if (advance) begin
      looked_pixels  <= read_pixels;
      looked_root[1] <= read_port4 ? follow(p4_root) : follow(first_root);
      looked_tag[1]  <= read_port4 ? p4_tag : first_tag;
      for (int j = 2; j < 6; j++) begin
        looked_root[j] <= follow(look_root[j-2]);
        looked_tag[j]  <= look_tag[j-2];
      end
    end else begin
      for (int j = 1; j < 6; j++) begin
        looked_root[j] <= follow(looked_root[j]);
      end
    end
  end

  // ==========================================================================
  // Forming stage
  // ==========================================================================

  // Positions 4 and 5 of the last beat formed
  logic [1:0][LABEL_BITS-1:0] kept_root;
  logic [1:0][TAG_BITS-1:0]   kept_tag;

  logic [5:0][LABEL_BITS-1:0] held_root;
  logic [5:0][TAG_BITS-1:0]   upper_tag;
  logic [5:0]                 upper_on;
  logic [5:0][LABEL_BITS-1:0] upper_root;
  beat_t                      made;

  always_comb begin
    if (looked_pixels.first) begin
      held_root[0] = '0;
      upper_tag[0] = '0;
      held_root[1] = looked_root[1];
      upper_tag[1] = looked_tag[1];
    end else begin
      held_root[1:0] = kept_root;
      upper_tag[1:0] = kept_tag;
    end
    held_root[5:2] = looked_root[5:2];
    upper_tag[5:2] = looked_tag[5:2];

    for (int p = 0; p < 6; p++) begin
      upper_on[p]   = (held_root[p] != '0);
      upper_root[p] = follow(held_root[p]);
    end

    made.pixels = looked_pixels;
    made.root   = upper_root;
    made.same   = equal_roots(upper_root);
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 3; k++) begin
        made.contact[i][k] = looked_pixels.flag[i] & upper_on[i+k]
                           & (upper_tag[i+k] == looked_pixels.tag[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (produce) begin
      kept_root <= upper_root[5:4];
      kept_tag  <= upper_tag[5:4];
    end else begin
      for (int s = 0; s < 2; s++) begin
        kept_root[s] <= follow(kept_root[s]);
      end
    end
  end

  // ==========================================================================
  // Beats for the pass
  // ==========================================================================

  // Two beats wait, the oldest in place 0, which the pass reads directly.
  // Their roots follow every move while they wait.
  beat_t beats [2];
  beat_t waiting [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      waiting[b] = beats[b];
      for (int p = 0; p < 6; p++) begin
        waiting[b].root[p] = follow(beats[b].root[p]);
      end
      waiting[b].same = equal_roots(waiting[b].root);
    end
  end

  always_ff @(posedge clk) begin
    if (out_take) begin
      beats[0] <= (count == 2'd2) ? waiting[1] : made;
      beats[1] <= made;
    end else begin
      beats[0] <= (count == 2'd0) ? made : waiting[0];
      beats[1] <= (count == 2'd1) ? made : waiting[1];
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
  assign out_flag    = beats[0].pixels.flag;
  assign out_tag     = beats[0].pixels.tag;
  assign out_cont    = beats[0].pixels.cont;
  assign out_rbnd    = beats[0].pixels.rbnd;
  assign out_first   = beats[0].pixels.first;
  assign out_last    = beats[0].pixels.last;
  assign out_contact = beats[0].contact;
  assign out_root    = beats[0].root;
  assign out_same    = beats[0].same;

  assign busy = read_valid | looked_valid | (count != 2'd0);

endmodule
