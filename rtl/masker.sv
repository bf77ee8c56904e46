// ============================================================================
// masker.sv
// Run-list checks, run queue writes and pixel masking
// ============================================================================

module masker
  import hessian_bdet_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run_enable,

  // Run FIFO
  input  logic        run_valid,
  input  logic [31:0] run_data,
  output logic        run_pop,

  // Pixel FIFO
  input  logic        pix_valid,
  input  logic [31:0] pix_data,
  output logic        pix_pop,

  // Run queue
  output logic        wr_valid,
  output logic [31:0] wr_data,
  input  logic        wr_ready,

  // Sleep control
  output logic        list_done,
  output logic        list_empty,
  input  logic        list_drop,
  input  logic        list_sleep,
  input  logic        feed_ok,
  output logic        wake_request,
  output logic        first_loaded,
  output logic        sleep_accepted,
  input  logic        widths_load,

  // Morphology
  output logic        in_valid,
  output logic [31:0] in_data,
  output logic        in_first,
  input  logic        in_ready,

  // Status
  output logic        line_start_pulse,
  output logic        lists_cut_pulse,
  output logic        invalid_run_pulse
);

  localparam int                   BUFFER_DEPTH = RUN_LIST_MAX;
  localparam int                   BUFFER_BITS  = 6;
  localparam logic [X_BITS-1:0]    NO_RUN_FIRST = '1;
  localparam logic [BEAT_BITS-1:0] LAST_BEAT    = BEAT_BITS'(BEATS_PER_LINE - 1);

  // ==========================================================================
  // List words
  // ==========================================================================

  logic        word_valid;
  logic [31:0] word;

  logic              held_valid;
  logic [X_BITS-1:0] held_first;
  logic [X_BITS-1:0] held_last;
  logic [5:0]        held_tag;
  logic              list_ending;
  logic              list_cut;
  logic [6:0]        kept_runs;

  logic [X_BITS-1:0] word_first;
  logic [X_BITS-1:0] word_last;
  logic              word_end;
  logic              word_legal;
  logic              word_invalid;
  logic              word_keep;
  logic              word_over;
  logic              word_take;

  logic              emit_run;
  logic              queue_needed;
  logic              queue_free;
  logic [31:0]       queue_word;
  logic              entry_write;
  logic              buffer_room;

  // Rule checks
  assign word_first   = word[11:0];
  assign word_last    = word[23:12];
  assign word_end     = word[31] | word[30];
  assign word_legal   = ~word[31]
                      & (word_first <= word_last)
                      & (~held_valid | (word_first > held_last));
  assign word_invalid = ~word[31] & ~word_legal;
  assign word_keep    = word_legal & (kept_runs != 7'(RUN_LIST_MAX));
  assign word_over    = word_legal & (kept_runs == 7'(RUN_LIST_MAX));

  // The newest kept run waits in the held register until the next word shows
  // whether it closes the list. A list end writes one more entry: the held
  // run flagged as last, or the empty-list marker.
  assign emit_run     = word_valid & ~list_ending & word_keep & held_valid;
  assign queue_needed = emit_run | (list_ending & (held_valid | ~list_drop));
  assign queue_free   = ~wr_valid | wr_ready;
  assign entry_write  = (emit_run | list_ending)
                      & buffer_room
                      & (queue_free | ~queue_needed);
  assign word_take    = word_valid & ~list_ending & (~emit_run | entry_write);
  assign run_pop      = run_enable & run_valid & (~word_valid | word_take);

  assign list_done    = entry_write & list_ending;
  assign list_empty   = ~held_valid;

  // Queue word
  always_comb begin
    if (held_valid) begin
      queue_word = {list_ending & list_cut, list_ending, held_tag, held_last, held_first};
    end else begin
      queue_word = {1'b0, 1'b1, 6'd0, 12'd0, NO_RUN_FIRST};
    end
  end

  // The queue write leaves from flops, because it fans out to every word of
  // the queue's flop half.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_data  <= '0;
    end else if (entry_write && queue_needed) begin
      wr_valid <= 1'b1;
      wr_data  <= queue_word;
    end else if (wr_ready) begin
      wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word       <= '0;
    end else if (run_pop) begin
      word_valid <= 1'b1;
      word       <= run_data;
    end else if (word_take) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid  <= 1'b0;
      held_first  <= '0;
      held_last   <= '0;
      held_tag    <= '0;
      list_ending <= 1'b0;
      list_cut    <= 1'b0;
      kept_runs   <= '0;
    end else if (list_done) begin
      held_valid  <= 1'b0;
      list_ending <= 1'b0;
      list_cut    <= 1'b0;
      kept_runs   <= '0;
    end else if (word_take) begin
      if (word_keep) begin
        held_valid <= 1'b1;
        held_first <= word_first;
        held_last  <= word_last;
        held_tag   <= word[29:24];
        kept_runs  <= kept_runs + 7'd1;
      end
      if (word_over) begin
        list_cut <= 1'b1;
      end
      if (word_end) begin
        list_ending <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Run buffer for masking
  // ==========================================================================

  // Each entry holds {last of list, last, first}. A marker entry has first
  // at 0xFFF and its flags in last (bit 0 drop, bit 1 sleep), so that it
  // keeps every pixel out.
  // Entries pass a stage register on the way in, so that the write enables
  // of the array start at flops. Each entry has its own clock gate, because
  // the array sits on the ungated control branch and would otherwise take
  // most of the block's clock power while the belt is empty.
  logic [BUFFER_DEPTH-1:0][24:0] buffer;
  logic [BUFFER_BITS:0] buffer_wr;
  logic [BUFFER_BITS:0] buffer_stored;
  logic [BUFFER_BITS:0] buffer_rd;
  logic                 buffer_filled;
  logic                 stage_valid;
  logic [24:0]          stage_entry;
  logic [X_BITS-1:0]    entry_first;
  logic [X_BITS-1:0]    entry_last;

  logic              cur_valid;
  logic [X_BITS-1:0] cur_first;
  logic [X_BITS-1:0] cur_last;
  logic              cur_final;
  logic              cur_pop;
  logic              cur_load;

  assign buffer_room   = (buffer_wr[BUFFER_BITS-1:0] != buffer_rd[BUFFER_BITS-1:0])
                       | (buffer_wr[BUFFER_BITS] == buffer_rd[BUFFER_BITS]);
  assign buffer_filled = buffer_stored != buffer_rd;
  assign entry_first   = held_valid ? held_first : NO_RUN_FIRST;
  assign entry_last    = held_valid ? held_last : {10'd0, list_sleep, list_drop};
  assign cur_load      = buffer_filled & (~cur_valid | cur_pop);

  logic [BUFFER_DEPTH-1:0] entry_enable;
  logic [BUFFER_DEPTH-1:0] entry_clk;

  always_comb begin
    entry_enable = '0;
    entry_enable[buffer_stored[BUFFER_BITS-1:0]] = stage_valid;
  end

  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : u_entry
    logic [24:0] stored;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      stored <= stage_entry;
    end

    assign buffer[entry] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid   <= 1'b0;
      stage_entry   <= '0;
      buffer_wr     <= '0;
      buffer_stored <= '0;
      buffer_rd     <= '0;
      cur_valid     <= 1'b0;
      cur_first     <= '0;
      cur_last      <= '0;
      cur_final     <= 1'b0;
    end else begin
      stage_valid <= entry_write;
      if (entry_write) begin
        stage_entry <= {list_ending, entry_last, entry_first};
        buffer_wr   <= buffer_wr + 1'b1;
      end
      if (stage_valid) begin
        buffer_stored <= buffer_stored + 1'b1;
      end
      if (cur_load) begin
        buffer_rd <= buffer_rd + 1'b1;
        cur_valid <= 1'b1;
        {cur_final, cur_last, cur_first} <= buffer[buffer_rd[BUFFER_BITS-1:0]];
      end else if (cur_pop) begin
        cur_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Line walker
  // ==========================================================================

  logic [BEAT_BITS-1:0] beat;
  logic [3:0]           partial;
  logic                 out_sleep_end;

  logic       cur_marker;
  logic       cur_drop;
  logic       cur_sleep;
  logic       at_start;
  logic       at_end;
  logic       fed_go;
  logic       drop_go;
  logic       run_ends;
  logic       step_run;
  logic       step_beat;
  logic       out_free;
  logic [3:0] hit;
  logic [3:0] covered;
  logic [31:0] masked;

  assign cur_marker = (cur_first == NO_RUN_FIRST) & (cur_last != NO_RUN_FIRST);
  assign cur_drop   = cur_marker & cur_last[0];
  assign cur_sleep  = cur_marker & cur_last[1];
  assign at_start   = beat == '0;
  assign at_end     = beat == LAST_BEAT;
  assign out_free   = ~in_valid | in_ready;

  // A new line waits while a width load is under way, and while the last
  // beat of a line that puts morphology to sleep is still on offer.
  assign fed_go = cur_valid
                & ~cur_drop
                & feed_ok
                & ~(at_start & (widths_load | (in_valid & out_sleep_end)));

  assign drop_go      = cur_valid & cur_drop & pix_valid;
  assign wake_request = cur_valid & ~cur_drop & at_start & ~feed_ok;

  // Pixels of this beat inside the current run
  always_comb begin
    for (int i = 0; i < BEAT_PIXELS; i++) begin
      hit[i] = ({beat, 2'(i)} >= cur_first) & ({beat, 2'(i)} <= cur_last);
    end
  end

  assign covered = partial | hit;

  always_comb begin
    for (int i = 0; i < BEAT_PIXELS; i++) begin
      masked[8*i +: 8] = covered[i] ? pix_data[8*i +: 8] : 8'd0;
    end
  end

  // A run that ends inside this beat is replaced by the next one, and the
  // beat is taken again with it, so each run costs at most one extra cycle.
  assign run_ends  = ~cur_final & (cur_last[X_BITS-1:2] <= beat);
  assign step_run  = fed_go & run_ends;
  assign step_beat = fed_go & ~run_ends & pix_valid & out_free;
  assign pix_pop   = step_beat | drop_go;
  assign cur_pop   = step_run | (pix_pop & at_end);

  assign first_loaded   = step_beat & at_start;
  assign sleep_accepted = in_valid & in_ready & out_sleep_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat    <= '0;
      partial <= '0;
    end else begin
      if (pix_pop) begin
        beat    <= beat + 1'b1;
        partial <= '0;
      end else if (step_run) begin
        partial <= covered;
      end
    end
  end

  // Beat to morphology
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid      <= 1'b0;
      in_data       <= '0;
      in_first      <= 1'b0;
      out_sleep_end <= 1'b0;
    end else if (step_beat) begin
      in_valid      <= 1'b1;
      in_data       <= masked;
      in_first      <= at_start;
      out_sleep_end <= at_end & cur_sleep;
    end else if (in_ready) begin
      in_valid      <= 1'b0;
    end
  end

  // ==========================================================================
  // Status pulses
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start_pulse  <= 1'b0;
      lists_cut_pulse   <= 1'b0;
      invalid_run_pulse <= 1'b0;
    end else begin
      line_start_pulse  <= pix_pop & at_start;
      lists_cut_pulse   <= list_done & list_cut;
      invalid_run_pulse <= word_take & word_invalid;
    end
  end

endmodule
