// ============================================================================
// event_out.sv
// Close and line events of each labelled line
// ============================================================================

module event_out
  import hessian_bdet_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      flush,

  // Line summary from the pass
  input  logic                      end_load,
  input  logic [TAGS-1:0]           end_tags,
  input  logic                      end_cut,
  input  logic [TAGS-1:0]           end_lost,
  output logic                      end_free,

  // Label states and table
  input  logic                      stepped,
  input  logic                      closing_any,
  input  logic [1:0]                close_in_flight,
  output logic                      close_enable,
  output logic [2:0]                close_room,
  input  logic                      result_valid,
  input  logic [TAG_BITS-1:0]       result_tag,
  input  logic [COMP_AREA_BITS-1:0] result_area,
  input  logic                      result_sat,

  // To the accumulators
  output logic                      close_valid,
  output logic [TAG_BITS-1:0]       close_tag,
  output logic [COMP_AREA_BITS-1:0] close_area,
  output logic                      close_comp,
  output logic                      close_sat,
  output logic                      close_ovf,
  input  logic                      close_ready,
  output logic                      line_valid,
  output logic [TAGS-1:0]           line_tags,
  output logic                      line_cut,
  output logic                      line_flush,
  input  logic                      line_ready,
  output logic                      line_done_pulse,

  output logic                      busy
);

  localparam int DEPTH = 4;

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    LOST,
    DRAIN,
    LINE,
    FLUSHED
  } step_t;

  typedef struct packed {
    logic [TAG_BITS-1:0]       tag;
    logic [COMP_AREA_BITS-1:0] area;
    logic                      comp;
    logic                      sat;
    logic                      ovf;
  } event_t;

  step_t           step;
  logic            held;
  logic            step_waiting;
  logic [TAGS-1:0] lost;

  // --------------------------------------------------------------------------
  // Event FIFO
  // --------------------------------------------------------------------------

  event_t     events [DEPTH];
  logic [1:0] event_read;
  logic [1:0] event_write;
  logic [2:0] event_count;
  logic       event_push;
  event_t     event_in;
  logic       event_pop;

  logic [TAG_BITS-1:0] lost_tag;
  logic                lost_push;

  // Lowest tag that lost a segment, by a tree of halves
  always_comb begin
    logic [TAGS-1:0]               found;
    logic [TAGS-1:0][TAG_BITS-1:0] index;
    found = lost;
    index = '0;
    for (int level = 0; level < TAG_BITS; level++) begin
      for (int node = 0; node < (TAGS >> (level + 1)); node++) begin
        if (found[2*node]) begin
          index[node] = index[2*node];
        end else begin
          index[node] = index[2*node+1] | TAG_BITS'(1 << level);
        end
        found[node] = found[2*node] | found[2*node+1];
      end
    end
    lost_tag = index[0];
  end

  assign lost_push  = (step == LOST) & (lost != '0) & (event_count < 3'(DEPTH));
  assign event_push = result_valid | lost_push;
  assign event_pop  = close_valid & close_ready;

  always_comb begin
    if (result_valid) begin
      event_in = '{tag: result_tag, area: result_area, comp: 1'b1, sat: result_sat, ovf: 1'b0};
    end else begin
      event_in = '{tag: lost_tag, area: '0, comp: 1'b0, sat: 1'b0, ovf: 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (event_push) begin
      events[event_write] <= event_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_read  <= '0;
      event_write <= '0;
      event_count <= '0;
    end else if (flush) begin
      event_read  <= '0;
      event_write <= '0;
      event_count <= '0;
    end else begin
      if (event_push) begin
        event_write <= event_write + 2'd1;
      end
      if (event_pop) begin
        event_read <= event_read + 2'd1;
      end
      event_count <= event_count + {2'd0, event_push} - {2'd0, event_pop};
    end
  end

  assign close_valid = (event_count != 3'd0);
  assign close_tag   = events[event_read].tag;
  assign close_area  = events[event_read].area;
  assign close_comp  = events[event_read].comp;
  assign close_sat   = events[event_read].sat;
  assign close_ovf   = events[event_read].ovf;
  assign close_room  = 3'(DEPTH) - event_count;

  // --------------------------------------------------------------------------
  // Line end steps
  // --------------------------------------------------------------------------

  assign close_enable = (step == SCAN);
  assign end_free     = ~held;

  // The pass can end a line while the flush line event still waits, so its
  // step is kept until the steps are idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_waiting <= 1'b0;
    end else if (flush) begin
      step_waiting <= 1'b0;
    end else begin
      step_waiting <= (step_waiting | stepped) & (step != IDLE);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step            <= IDLE;
      held            <= 1'b0;
      lost            <= '0;
      line_valid      <= 1'b0;
      line_flush      <= 1'b0;
      line_done_pulse <= 1'b0;
    end else if (flush) begin
      step            <= FLUSHED;
      held            <= 1'b0;
      lost            <= '0;
      line_valid      <= 1'b1;
      line_flush      <= 1'b1;
      line_done_pulse <= 1'b0;
    end else begin
      line_done_pulse <= 1'b0;
      if (end_load) begin
        held <= 1'b1;
        lost <= end_lost;
      end
      case (step)
        IDLE: begin
          if (stepped || step_waiting) begin
            step <= SCAN;
          end
        end
        SCAN: begin
          if (!closing_any && close_in_flight == 2'd0) begin
            step <= LOST;
          end
        end
        LOST: begin
          if (lost == '0) begin
            step <= DRAIN;
          end else if (lost_push) begin
            lost[lost_tag] <= 1'b0;
          end
        end
        DRAIN: begin
          if (event_count == 3'd0) begin
            step       <= LINE;
            line_valid <= 1'b1;
          end
        end
        LINE: begin
          if (line_ready) begin
            step            <= IDLE;
            held            <= 1'b0;
            line_valid      <= 1'b0;
            line_done_pulse <= 1'b1;
          end
        end
        FLUSHED: begin
          if (line_ready) begin
            step       <= IDLE;
            line_valid <= 1'b0;
            line_flush <= 1'b0;
          end
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  // Summary of the line being closed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_tags <= '0;
      line_cut  <= 1'b0;
    end else if (flush) begin
      line_tags <= '0;
      line_cut  <= 1'b0;
    end else if (end_load) begin
      line_tags <= end_tags;
      line_cut  <= end_cut;
    end
  end

  assign busy = (step != IDLE) | held | (event_count != 3'd0);

endmodule
