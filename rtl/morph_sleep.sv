// ============================================================================
// morph_sleep.sv
// Morphology sleep, wake and pixel-side flush control
// ============================================================================

module morph_sleep (
  input  logic clk,
  input  logic rst_n,
  input  logic pix_rst_n,

  // Pixel-side reset seen
  output logic flush,
  output logic run_enable,

  // List side
  input  logic list_done,
  input  logic list_empty,
  output logic list_drop,
  output logic list_sleep,

  // Line side
  input  logic wake_request,
  input  logic first_loaded,
  input  logic sleep_accepted,
  output logic feed_ok,

  // Morphology
  output logic restart,
  output logic drain,
  input  logic drained,
  output logic morph_awake,
  output logic widths_allowed
);

  localparam logic [3:0] LAST_EMPTY_LINE = 4'd12;
  localparam logic [1:0] WAKE_CYCLES     = 2'd2;

  typedef enum logic [1:0] {
    ASLEEP,
    WAKING,
    AWAKE,
    DRAINING
  } sleep_state_t;

  // --------------------------------------------------------------------------
  // Pixel-side reset seen
  // --------------------------------------------------------------------------

  logic pixel_up;
  logic pixel_was_down;
  logic flush_start;

  always_ff @(posedge clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pixel_up <= 1'b0;
    end else begin
      pixel_up <= 1'b1;
    end
  end

  // pixel_up falls asynchronously, so pixel_was_down can go metastable for a
  // cycle. Its output only matters once pixel_up is high again, and the pixel
  // reset lasts many cycles, so it has settled by then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_was_down <= 1'b0;
      flush          <= 1'b0;
    end else begin
      pixel_was_down <= ~pixel_up;
      flush          <= flush_start;
    end
  end

  assign flush_start = pixel_up & pixel_was_down;
  assign run_enable  = pixel_up & ~pixel_was_down & ~flush;

  // --------------------------------------------------------------------------
  // Consecutive empty lists
  // --------------------------------------------------------------------------

  logic [3:0] empty_lines;
  logic       lists_asleep;

  assign list_drop  = lists_asleep;
  assign list_sleep = ~lists_asleep & (empty_lines == LAST_EMPTY_LINE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty_lines  <= '0;
      lists_asleep <= 1'b0;
    end else if (flush_start) begin
      empty_lines  <= '0;
      lists_asleep <= 1'b0;
    end else if (list_done) begin
      if (!list_empty) begin
        empty_lines  <= '0;
        lists_asleep <= 1'b0;
      end else if (list_sleep) begin
        empty_lines  <= '0;
        lists_asleep <= 1'b1;
      end else if (!lists_asleep) begin
        empty_lines  <= empty_lines + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sleep and wake sequence
  // --------------------------------------------------------------------------

  sleep_state_t state;
  sleep_state_t state_next;
  logic [1:0]   wake_count;
  logic         restart_next;
  logic         drain_next;

  always_comb begin
    state_next   = state;
    restart_next = 1'b0;
    drain_next   = 1'b0;
    if (flush_start) begin
      state_next   = WAKING;
      restart_next = morph_awake;
    end else begin
      case (state)
        ASLEEP: begin
          if (wake_request) begin
            state_next = WAKING;
          end
        end
        WAKING: begin
          if (wake_count == WAKE_CYCLES) begin
            state_next   = AWAKE;
            restart_next = 1'b1;
          end
        end
        AWAKE: begin
          if (sleep_accepted) begin
            state_next = DRAINING;
            drain_next = 1'b1;
          end
        end
        default: begin
          if (drained && !drain) begin
            state_next = ASLEEP;
          end
        end
      endcase
    end
  end

  // A reset or a flush starts morphology as a wake does, and the next line
  // is taken whether or not its list is empty. The gate enable follows
  // morph_awake a cycle later and the gate itself adds one more, so restart
  // waits three cycles after the wake. A flush also restarts a running
  // morphology at once, in the cycle in which the labeler drops its state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= WAKING;
      wake_count  <= '0;
      restart     <= 1'b0;
      drain       <= 1'b0;
      morph_awake <= 1'b1;
    end else begin
      state       <= state_next;
      wake_count  <= (state == WAKING && !flush_start) ? wake_count + 2'd1 : 2'd0;
      restart     <= restart_next;
      drain       <= drain_next;
      morph_awake <= state_next != ASLEEP;
    end
  end

  assign feed_ok = state == AWAKE;

  // --------------------------------------------------------------------------
  // Width loads
  // --------------------------------------------------------------------------

  // Widths may change only while every line delay holds zeros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      widths_allowed <= 1'b1;
    end else if (state_next == ASLEEP || state_next == WAKING) begin
      widths_allowed <= 1'b1;
    end else if (first_loaded) begin
      widths_allowed <= 1'b0;
    end
  end

endmodule
