// ============================================================================
// run_walker.sv
// Masks flag beats with the runs of their line
// ============================================================================

module run_walker
  import hessian_bdet_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         flush,

  // Head of the blemish FIFO
  input  logic                         in_valid,
  input  logic [3:0]                   in_flags,
  input  logic                         in_retire,
  output logic                         in_pop,

  // Run queue read side
  output logic                         rq_pop,
  input  logic                         rq_empty,
  input  logic                         rq_valid,
  input  logic [31:0]                  rq_data,

  // Masked beat
  output logic                         out_valid,
  input  logic                         out_take,
  output logic [3:0]                   out_flag,
  output logic [3:0][TAG_BITS-1:0]     out_tag,
  output logic [3:0]                   out_cont,
  output logic [3:0]                   out_rbnd,
  output logic                         out_first,
  output logic                         out_last,

  // Tags present and cut mark of a finished list
  output logic                         info_valid,
  output logic [TAGS-1:0]              info_tags,
  output logic                         info_cut,
  input  logic                         info_take,

  output logic                         busy
);

  localparam int DEPTH   = 8;
  localparam int WINDOW  = 4;
  localparam int RETIRED = 6;

  typedef enum logic [1:0] {
    WALK,
    SKIP,
    DRAIN
  } mode_t;

  // --------------------------------------------------------------------------
  // Run buffer
  // --------------------------------------------------------------------------

  // The run queue's read data is captured in word_hold before it enters the
  // buffer, because it comes late from the queue's macro and flop half. The
  // fetch looks only at registers, and counts the words in flight, so the
  // buffer never overfills.
  logic [DEPTH-1:0][31:0] words;
  logic [3:0]             word_count;
  logic                   fetch_pending;
  logic                   word_held;
  logic [31:0]            word_hold;
  logic [3:0]             word_demand;

  assign word_demand = word_count + {3'd0, fetch_pending} + {3'd0, word_held};
  assign rq_pop      = ~flush & ~rq_empty & (word_demand < 4'(DEPTH));

  always_ff @(posedge clk) begin
    word_hold <= rq_data;
  end

  // --------------------------------------------------------------------------
  // Run window
  // --------------------------------------------------------------------------

  // The four oldest words are the only ones that a beat can meet, since four
  // disjoint runs cover its four pixels. Words behind a list's end word
  // belong to the next line and are not valid here.
  logic [WINDOW-1:0][X_BITS-1:0]   run_first;
  logic [WINDOW-1:0][X_BITS-1:0]   run_last;
  logic [WINDOW-1:0][TAG_BITS-1:0] run_tag;
  logic [WINDOW-1:0]               run_end;
  logic [WINDOW-1:0]               run_cut;
  logic [WINDOW-1:0]               run_valid;
  logic [WINDOW-1:0]               run_real;
  logic [WINDOW-1:0]               tag_joins;

  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      run_first[k] = words[k][11:0];
      run_last[k]  = words[k][23:12];
      run_tag[k]   = words[k][29:24];
      run_end[k]   = words[k][30];
      run_cut[k]   = words[k][31];
      run_real[k]  = run_first[k] <= run_last[k];
    end

    for (int k = 0; k < WINDOW; k++) begin
      run_valid[k] = word_count > 4'(k);
      for (int j = 0; j < k; j++) begin
        run_valid[k] = run_valid[k] & ~run_end[j];
      end
    end

    // A run continues the tag of the run before it
    tag_joins[0] = 1'b0;
    for (int k = 1; k < WINDOW; k++) begin
      tag_joins[k] = run_tag[k] == run_tag[k-1];
    end
  end

  // --------------------------------------------------------------------------
  // Beat against the window
  // --------------------------------------------------------------------------

  mode_t                    mode;
  logic [BEAT_BITS-1:0]     beat;
  logic                     prev_flag;
  logic [TAG_BITS-1:0]      prev_tag;

  logic                     last_beat;
  logic [WINDOW-1:0]        first_before;
  logic [WINDOW-1:0]        first_here;
  logic [WINDOW-1:0]        last_after;
  logic [WINDOW-1:0]        last_here;
  logic [WINDOW-1:0][3:0]   meets;
  logic [WINDOW-1:0][3:0]   starts;
  logic [WINDOW-1:0]        reaches;
  logic [WINDOW-1:0]        leaves;
  logic                     known;
  logic [3:0]               in_run;
  logic [3:0]               flag;
  logic [3:0][TAG_BITS-1:0] tag;
  logic [3:0]               rbnd;
  logic [3:0]               same_tag;
  logic [3:0]               cont;

  assign last_beat = beat == BEAT_BITS'(BEATS_PER_LINE - 1);

  // Each run's first and last pixel are compared with the beat once, and
  // their two low bits then place them among the beat's four pixels
  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      first_before[k] = run_first[k][X_BITS-1:2] < beat;
      first_here[k]   = run_first[k][X_BITS-1:2] == beat;
      last_after[k]   = run_last[k][X_BITS-1:2] > beat;
      last_here[k]    = run_last[k][X_BITS-1:2] == beat;

      for (int i = 0; i < 4; i++) begin
        meets[k][i]  = run_valid[k]
                     & (first_before[k] | (first_here[k] & (run_first[k][1:0] <= 2'(i))))
                     & (last_after[k] | (last_here[k] & (run_last[k][1:0] >= 2'(i))));
        starts[k][i] = first_here[k] & (run_first[k][1:0] == 2'(i));
      end

      reaches[k] = run_valid[k] & (run_end[k] | last_after[k] | (last_here[k] & (run_last[k][1:0] == 2'd3)));
      leaves[k]  = run_valid[k] & (last_beat | (~run_end[k] & ~last_after[k]));
    end
  end

  // The beat is known once a run in the window reaches its last pixel or the
  // list ends there
  assign known = |reaches;

  // Pixel tags, run starts and flags inside runs
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      in_run[i] = 1'b0;
      tag[i]    = '0;
      rbnd[i]   = 1'b0;
      for (int k = 0; k < WINDOW; k++) begin
        in_run[i] = in_run[i] | meets[k][i];
        tag[i]    = tag[i] | (meets[k][i] ? run_tag[k] : '0);
        rbnd[i]   = rbnd[i] | (meets[k][i] & starts[k][i]);
      end
    end
    flag = in_flags & in_run;
  end

  // Two neighbouring pixels inside runs share a tag when they lie in one run,
  // or in two adjacent runs of one tag, which avoids a tag compare after the
  // tag select.
  always_comb begin
    same_tag[0] = 1'b0;
    for (int k = 0; k < WINDOW; k++) begin
      same_tag[0] = same_tag[0] | (meets[k][0] & (run_tag[k] == prev_tag));
    end
    for (int i = 1; i < 4; i++) begin
      same_tag[i] = 1'b0;
      for (int k = 0; k < WINDOW; k++) begin
        same_tag[i] = same_tag[i] | (meets[k][i] & meets[k][i-1]);
        if (k > 0) begin
          same_tag[i] = same_tag[i] | (meets[k][i] & meets[k-1][i-1] & tag_joins[k]);
        end
      end
    end

    cont[0] = flag[0] & prev_flag & (beat != '0) & same_tag[0];
    for (int i = 1; i < 4; i++) begin
      cont[i] = flag[i] & flag[i-1] & same_tag[i];
    end
  end

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------

  logic              handover_held;
  logic              out_free;
  logic              info_free;
  logic              emit;
  logic              start_skip;
  logic              go;
  logic [WINDOW-1:0] choose;
  logic [WINDOW-1:0] pop;
  logic              end_popped;
  logic              cut_popped;
  logic              handover;

  assign out_free  = ~out_valid | out_take;
  assign info_free = ~info_valid & ~handover_held;

  always_comb begin
    emit       = 1'b0;
    start_skip = 1'b0;
    go         = 1'b0;
    choose     = run_valid;

    case (mode)
      WALK: begin
        choose = leaves;
        if (in_valid && in_retire) begin
          start_skip = 1'b1;
        end else if (in_valid && known && out_free && (!last_beat || info_free)) begin
          emit = 1'b1;
          go   = 1'b1;
        end
      end
      SKIP: begin
        go = 1'b1;
      end
      DRAIN: begin
        go = info_free;
      end
      default: begin
      end
    endcase
  end

  // Words that leave form a prefix of the window, up to the first end word
  assign pop        = go ? choose : '0;
  assign end_popped = |(pop & run_end);
  assign cut_popped = |(pop & run_end & run_cut);
  assign handover   = end_popped & (emit | (mode == DRAIN));
  assign in_pop     = emit | start_skip;

  // --------------------------------------------------------------------------
  // Buffer update
  // --------------------------------------------------------------------------

  // Entry i takes entry i+p after p words leave, or the held word once it
  // lies past the words that stay. Whether an entry stays is decided from
  // registers for each p, so the late pop decision only steers the selects.
  logic [DEPTH-1:0][WINDOW:0] stays;
  logic [DEPTH-1:0]           kept;
  logic [DEPTH-1:0][31:0]     shifted;
  logic [DEPTH-1:0][31:0]     words_next;
  logic [WINDOW:0]            shift;
  logic [WINDOW:0][3:0]       count_after;
  logic [3:0]                 count_next;

  assign shift = {pop[3], pop[2] & ~pop[3], pop[1] & ~pop[2], pop[0] & ~pop[1], ~pop[0]};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int p = 0; p <= WINDOW; p++) begin
        stays[i][p] = 4'(i + p) < word_count;
      end
      kept[i] = |(shift & stays[i]);

      shifted[i] = words[i];
      for (int p = 1; p <= WINDOW; p++) begin
        if (pop[p-1]) begin
          shifted[i] = (i + p < DEPTH) ? words[(i+p)%DEPTH] : word_hold;
        end
      end

      words_next[i] = kept[i] ? shifted[i] : word_hold;
    end

    count_next = '0;
    for (int p = 0; p <= WINDOW; p++) begin
      count_after[p] = word_count + {3'd0, word_held} - 4'(p);
      count_next     = count_next | (shift[p] ? count_after[p] : '0);
    end
  end

  always_ff @(posedge clk) begin
    words <= words_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count    <= '0;
      fetch_pending <= 1'b0;
      word_held     <= 1'b0;
    end else if (flush) begin
      word_count    <= '0;
      fetch_pending <= 1'b0;
      word_held     <= 1'b0;
    end else begin
      word_count    <= count_next;
      fetch_pending <= rq_pop;
      word_held     <= rq_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Tags of the list
  // --------------------------------------------------------------------------

  // Tags of the runs that leave are added one cycle later. The empty-list
  // marker (first above last) carries no tag.
  logic [WINDOW-1:0]               left_on;
  logic [WINDOW-1:0][TAG_BITS-1:0] left_tag;
  logic [TAGS-1:0]                 tags_added;
  logic [TAGS-1:0]                 tags_seen;
  logic                            cut_held;

  always_comb begin
    tags_added = '0;
    for (int k = 0; k < WINDOW; k++) begin
      if (left_on[k]) begin
        tags_added[left_tag[k]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_on       <= '0;
      handover_held <= 1'b0;
    end else if (flush) begin
      left_on       <= '0;
      handover_held <= 1'b0;
    end else begin
      left_on       <= (mode != SKIP) ? (pop & run_real) : '0;
      handover_held <= handover;
    end
  end

  always_ff @(posedge clk) begin
    left_tag <= run_tag;
    if (handover) begin
      cut_held <= cut_popped;
    end
  end

  // --------------------------------------------------------------------------
  // Mode, beat and handover
  // --------------------------------------------------------------------------

  logic [2:0] skip_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode       <= WALK;
      beat       <= '0;
      prev_flag  <= 1'b0;
      tags_seen  <= '0;
      skip_left  <= '0;
      info_valid <= 1'b0;
      info_cut   <= 1'b0;
      out_valid  <= 1'b0;
    end else if (flush) begin
      mode       <= WALK;
      beat       <= '0;
      prev_flag  <= 1'b0;
      tags_seen  <= '0;
      skip_left  <= '0;
      info_valid <= 1'b0;
      info_cut   <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      if (out_take) begin
        out_valid <= 1'b0;
      end
      if (info_take) begin
        info_valid <= 1'b0;
      end

      if (handover_held) begin
        info_valid <= 1'b1;
        info_cut   <= cut_held;
        tags_seen  <= '0;
      end else begin
        tags_seen  <= tags_seen | tags_added;
      end

      // Retired lines
      if (start_skip) begin
        mode      <= SKIP;
        skip_left <= 3'(RETIRED);
      end
      if (mode == SKIP && end_popped) begin
        skip_left <= skip_left - 3'd1;
        if (skip_left == 3'd1) begin
          mode <= WALK;
        end
      end

      // A list whose end word did not leave with the last beat
      if (mode == DRAIN && handover) begin
        mode <= WALK;
      end

      if (emit) begin
        out_valid <= 1'b1;
        beat      <= beat + BEAT_BITS'(1);
        prev_flag <= flag[3];
        if (last_beat && !end_popped) begin
          mode <= DRAIN;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handover_held) begin
      info_tags <= tags_seen | tags_added;
    end
    if (emit) begin
      prev_tag  <= tag[3];
      out_flag  <= flag;
      out_tag   <= tag;
      out_cont  <= cont;
      out_rbnd  <= rbnd;
      out_first <= beat == '0;
      out_last  <= last_beat;
    end
  end

  assign busy = (mode != WALK) | (beat != '0) | out_valid | info_valid | handover_held;

endmodule
