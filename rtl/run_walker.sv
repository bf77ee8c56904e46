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

  localparam logic [X_BITS-1:0] LAST_PIXEL = X_BITS'(LINE_PIXELS - 1);
  localparam int                RETIRED    = 6;

  typedef enum logic [1:0] {
    WALK,
    SKIP,
    DRAIN
  } mode_t;

  // --------------------------------------------------------------------------
  // Run prefetch
  // --------------------------------------------------------------------------

  // The run queue's read data is captured before it enters the window, and
  // the window keeps its two oldest runs in fixed places.
  logic [31:0] runs [4];
  logic [2:0]  run_count;
  logic        fetch_pending;
  logic        word_held;
  logic [31:0] word_hold;
  logic [1:0]  run_pops;
  logic [2:0]  run_level;

  assign rq_pop    = ~flush & ~rq_empty
                   & ((run_count + {2'd0, fetch_pending} + {2'd0, word_held}) < 3'd4);
  assign run_level = run_count - {1'b0, run_pops};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_count     <= '0;
      fetch_pending <= 1'b0;
      word_held     <= 1'b0;
    end else if (flush) begin
      run_count     <= '0;
      fetch_pending <= 1'b0;
      word_held     <= 1'b0;
    end else begin
      fetch_pending <= rq_pop;
      word_held     <= rq_valid;
      run_count     <= run_level + {2'd0, word_held};
    end
  end

  always_ff @(posedge clk) begin
    word_hold <= rq_data;
    for (int i = 0; i < 4; i++) begin
      if (word_held && (3'(i) == run_level)) begin
        runs[i] <= word_hold;
      end else if (run_pops == 2'd1 && i < 3) begin
        runs[i] <= runs[i+1];
      end else if (run_pops == 2'd2 && i < 2) begin
        runs[i] <= runs[i+2];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Run window
  // --------------------------------------------------------------------------

  logic [31:0]         cur_word;
  logic [31:0]         next_word;
  logic                cur_ok;
  logic                next_ok;
  logic [X_BITS-1:0]   cur_first;
  logic [X_BITS-1:0]   cur_last;
  logic [TAG_BITS-1:0] cur_tag;
  logic                cur_end;
  logic [X_BITS-1:0]   next_first;
  logic [X_BITS-1:0]   next_last;
  logic [TAG_BITS-1:0] next_tag;
  logic                next_end;

  assign cur_word   = runs[0];
  assign next_word  = runs[1];
  assign cur_ok     = (run_count != 3'd0);
  assign next_ok    = (run_count > 3'd1);
  assign cur_first  = cur_word[11:0];
  assign cur_last   = cur_word[23:12];
  assign cur_tag    = cur_word[29:24];
  assign cur_end    = cur_word[30];
  assign next_first = next_word[11:0];
  assign next_last  = next_word[23:12];
  assign next_tag   = next_word[29:24];
  assign next_end   = next_word[30];

  // --------------------------------------------------------------------------
  // Beat state
  // --------------------------------------------------------------------------

  mode_t                          mode;
  logic [BEAT_BITS-1:0]           beat;
  logic [3:0]                     done;
  logic [3:0]                     part_in;
  logic [3:0][TAG_BITS-1:0]       part_tag;
  logic [3:0]                     part_rbnd;
  logic                           prev_flag;
  logic [TAG_BITS-1:0]            prev_tag;
  logic [TAGS-1:0]                tags_seen;
  logic [2:0]                     skip_left;

  logic [X_BITS-1:0]              x_first;
  logic [X_BITS-1:0]              x_last;
  logic                           last_beat;
  logic [X_BITS-1:0]              known;
  logic [3:0]                     resolved;
  logic [3:0]                     merged_in;
  logic [3:0][TAG_BITS-1:0]       merged_tag;
  logic [3:0]                     merged_rbnd;
  logic [3:0]                     flag;
  logic [3:0]                     cont;
  logic                           complete;

  assign x_first   = {beat, 2'b00};
  assign x_last    = {beat, 2'b11};
  assign last_beat = (beat == BEAT_BITS'(BEATS_PER_LINE - 1));

  // Pixels up to this one lie in the window or in no run
  always_comb begin
    if (cur_end) begin
      known = LAST_PIXEL;
    end else if (next_ok) begin
      known = next_end ? LAST_PIXEL : next_last;
    end else begin
      known = cur_last;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [X_BITS-1:0] pixel;
      logic              in_cur;
      logic              in_next;
      pixel   = x_first + X_BITS'(i);
      in_cur  = (cur_first <= pixel) && (pixel <= cur_last);
      in_next = ~cur_end & next_ok & (next_first <= pixel) && (pixel <= next_last);
      resolved[i] = cur_ok & (pixel <= known);
      if (done[i]) begin
        merged_in[i]   = part_in[i];
        merged_tag[i]  = part_tag[i];
        merged_rbnd[i] = part_rbnd[i];
      end else begin
        merged_in[i]   = in_cur | in_next;
        merged_tag[i]  = in_cur ? cur_tag : next_tag;
        merged_rbnd[i] = in_cur ? (pixel == cur_first) : (pixel == next_first);
      end
    end
  end

  assign complete = &(done | resolved);

  // Flags inside runs, and continuity with the pixel to the left
  always_comb begin
    flag = in_flags & merged_in;
    cont[0] = flag[0] & prev_flag & (beat != '0) & (merged_tag[0] == prev_tag);
    for (int i = 1; i < 4; i++) begin
      cont[i] = flag[i] & flag[i-1] & (merged_tag[i] == merged_tag[i-1]);
    end
  end

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------

  logic            out_free;
  logic            info_free;
  logic            pop_cur;
  logic            pop_next;
  logic            end_popped;
  logic            cut_popped;
  logic            emit;
  logic            partial;
  logic            start_skip;
  logic            handover;
  logic [TAGS-1:0] tags_added;

  logic handover_held;

  assign out_free  = ~out_valid | out_take;
  assign info_free = ~info_valid & ~handover_held;

  always_comb begin
    pop_cur    = 1'b0;
    pop_next   = 1'b0;
    emit       = 1'b0;
    partial    = 1'b0;
    start_skip = 1'b0;
    handover   = 1'b0;
    in_pop     = 1'b0;

    case (mode)
      WALK: begin
        if (in_valid && in_retire) begin
          start_skip = 1'b1;
          in_pop     = 1'b1;
        end else if (in_valid && cur_ok) begin
          if (complete) begin
            // Runs that end in this beat leave the window
            pop_cur  = last_beat | (~cur_end & (cur_last <= x_last));
            pop_next = pop_cur & next_ok & ~cur_end
                     & (last_beat | (~next_end & (next_last <= x_last)));
            if (out_free && (!last_beat || info_free)) begin
              emit     = 1'b1;
              in_pop   = 1'b1;
              handover = last_beat & ((pop_cur & cur_end) | (pop_next & next_end));
            end else begin
              pop_cur  = 1'b0;
              pop_next = 1'b0;
            end
          end else begin
            // More than two runs meet this beat
            partial  = 1'b1;
            pop_cur  = 1'b1;
            pop_next = next_ok;
          end
        end
      end
      SKIP: begin
        pop_cur = cur_ok;
      end
      DRAIN: begin
        if (cur_ok && (!cur_end || info_free)) begin
          pop_cur  = 1'b1;
          handover = cur_end;
        end
      end
      default: begin
      end
    endcase
  end

  assign run_pops   = {1'b0, pop_cur} + {1'b0, pop_next};
  assign end_popped = (pop_cur & cur_end) | (pop_next & next_end);
  assign cut_popped = (pop_cur & cur_end & cur_word[31]) | (pop_next & next_end & next_word[31]);

  // Tags of the runs that leave, added one cycle later
  logic                pop_cur_tag_on;
  logic                pop_next_tag_on;
  logic [TAG_BITS-1:0] pop_cur_tag;
  logic [TAG_BITS-1:0] pop_next_tag;
  logic                cut_held;

  always_comb begin
    tags_added = '0;
    if (pop_cur_tag_on) begin
      tags_added[pop_cur_tag] = 1'b1;
    end
    if (pop_next_tag_on) begin
      tags_added[pop_next_tag] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_cur_tag_on  <= 1'b0;
      pop_next_tag_on <= 1'b0;
      handover_held   <= 1'b0;
    end else if (flush) begin
      pop_cur_tag_on  <= 1'b0;
      pop_next_tag_on <= 1'b0;
      handover_held   <= 1'b0;
    end else begin
      pop_cur_tag_on  <= (mode != SKIP) & pop_cur & (cur_first <= cur_last);
      pop_next_tag_on <= (mode != SKIP) & pop_next & (next_first <= next_last);
      handover_held   <= handover;
    end
  end

  always_ff @(posedge clk) begin
    pop_cur_tag  <= cur_tag;
    pop_next_tag <= next_tag;
    if (handover) begin
      cut_held <= cut_popped;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode       <= WALK;
      beat       <= '0;
      done       <= '0;
      prev_flag  <= 1'b0;
      tags_seen  <= '0;
      skip_left  <= '0;
      info_valid <= 1'b0;
      info_cut   <= 1'b0;
      out_valid  <= 1'b0;
    end else if (flush) begin
      mode       <= WALK;
      beat       <= '0;
      done       <= '0;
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

      if (start_skip) begin
        mode      <= SKIP;
        skip_left <= 3'(RETIRED);
      end

      if (mode == SKIP && pop_cur && cur_end) begin
        skip_left <= skip_left - 3'd1;
        if (skip_left == 3'd1) begin
          mode <= WALK;
        end
      end

      if (mode == DRAIN && handover) begin
        mode <= WALK;
      end

      if (partial) begin
        done <= done | resolved;
      end

      if (emit) begin
        out_valid <= 1'b1;
        done      <= '0;
        beat      <= beat + BEAT_BITS'(1);
        prev_flag <= flag[3];
        if (last_beat && !end_popped) begin
          mode <= DRAIN;
        end
      end
    end
  end

  // Tags of the list so far, with the runs that left last
  always_ff @(posedge clk) begin
    if (handover_held) begin
      info_tags <= tags_seen | tags_added;
    end
    if (partial) begin
      part_in   <= merged_in;
      part_tag  <= merged_tag;
      part_rbnd <= merged_rbnd;
    end
    if (emit) begin
      prev_tag  <= merged_tag[3];
      out_flag  <= flag;
      out_tag   <= merged_tag;
      out_cont  <= cont;
      out_rbnd  <= merged_rbnd;
      out_first <= (beat == '0);
      out_last  <= last_beat;
    end
  end

  assign busy = (mode != WALK) | (beat != '0) | (done != '0) | out_valid | info_valid | handover_held;

endmodule
