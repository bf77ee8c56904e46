// ============================================================================
// accum.sv
// Blemish count and area per object tag
// ============================================================================

module accum
  import hessian_bdet_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [COMP_AREA_BITS-1:0] min_area,

  input  logic                      close_valid,
  input  logic [TAG_BITS-1:0]       close_tag,
  input  logic [COMP_AREA_BITS-1:0] close_area,
  input  logic                      close_comp,
  input  logic                      close_sat,
  input  logic                      close_ovf,
  output logic                      close_ready,

  input  logic                      line_valid,
  input  logic [TAGS-1:0]           line_tags,
  input  logic                      line_cut,
  input  logic                      line_flush,
  output logic                      line_ready,

  output logic                      out_valid,
  output logic [47:0]               out_body,
  input  logic                      out_ready,

  output logic                      accum_busy
);

  localparam logic [COUNT_BITS-1:0] COUNT_MAX = '1;
  localparam logic [AREA_BITS-1:0]  AREA_MAX  = '1;

  // --------------------------------------------------------------------------
  // Object state
  // --------------------------------------------------------------------------

  logic [TAGS-1:0]                 open_q;
  logic [TAGS-1:0]                 waiting_q;
  logic [TAGS-1:0][COUNT_BITS-1:0] count_q;
  logic [TAGS-1:0][AREA_BITS-1:0]  area_q;
  logic [TAGS-1:0]                 sat_q;
  logic [TAGS-1:0]                 ovf_q;

  // --------------------------------------------------------------------------
  // Event acceptance
  // --------------------------------------------------------------------------

  // A line event goes ahead of a close offered in the same cycle, because
  // that close already belongs to the next line. Either event waits while
  // it touches a tag whose record has not left. A line that finishes
  // objects also waits for every older record, to keep records in order.
  logic [TAGS-1:0] finish;
  logic            tag_blocked;
  logic            older_records;
  logic            close_fire;
  logic            line_fire;
  logic            out_fire;

  always_comb begin
    if (line_flush) begin
      finish = open_q;
    end else if (line_cut) begin
      finish = '0;
    end else begin
      finish = open_q & ~line_tags;
    end
  end

  assign tag_blocked   = ~line_flush & |(waiting_q & line_tags);
  assign older_records = |finish & |waiting_q;

  assign line_ready  = ~tag_blocked & ~older_records;
  assign close_ready = ~line_valid & ~waiting_q[close_tag];

  assign line_fire  = line_valid & line_ready;
  assign close_fire = close_valid & close_ready;

  // --------------------------------------------------------------------------
  // Close stage
  // --------------------------------------------------------------------------

  logic                      stage_valid;
  logic [TAG_BITS-1:0]       stage_tag;
  logic                      stage_add;
  logic [COMP_AREA_BITS-1:0] stage_area;
  logic                      stage_sat;
  logic                      stage_ovf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_tag   <= '0;
      stage_add   <= 1'b0;
      stage_area  <= '0;
      stage_sat   <= 1'b0;
      stage_ovf   <= 1'b0;
    end else begin
      stage_valid <= close_fire;
      if (close_fire) begin
        stage_tag  <= close_tag;
        stage_add  <= close_comp & (close_area >= min_area);
        stage_area <= close_area;
        stage_sat  <= close_sat;
        stage_ovf  <= close_ovf;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Record selection, lowest tag first
  // --------------------------------------------------------------------------

  logic [TAG_BITS-1:0] out_tag;
  logic [TAGS-1:0]     out_onehot;

  always_comb begin
    out_tag    = '0;
    out_onehot = '0;
    for (int tag = TAGS - 1; tag >= 0; tag--) begin
      if (waiting_q[tag]) begin
        out_tag    = TAG_BITS'(tag);
        out_onehot = TAGS'(1) << tag;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shared read port
  // --------------------------------------------------------------------------

  // The close stage and the record hand-over share one read multiplexer, so
  // a record moves only in a cycle without a close in the stage.
  logic [TAG_BITS-1:0]   read_tag;
  logic [COUNT_BITS-1:0] read_count;
  logic [AREA_BITS-1:0]  read_area;

  assign read_tag   = stage_valid ? stage_tag : out_tag;
  assign read_count = count_q[read_tag];
  assign read_area  = area_q[read_tag];

  assign out_valid = |waiting_q & ~stage_valid;
  assign out_body  = {read_area, read_count, ovf_q[out_tag], sat_q[out_tag], out_tag};
  assign out_fire  = out_valid & out_ready;

  // Add and saturate
  logic [COUNT_BITS:0]     count_sum;
  logic [AREA_BITS:0]      area_sum;
  logic                    count_over;
  logic                    area_over;
  logic [COUNT_BITS-1:0]   count_new;
  logic [AREA_BITS-1:0]    area_new;
  logic                    stage_sat_new;

  assign count_sum  = {1'b0, read_count} + 1'b1;
  assign area_sum   = {1'b0, read_area} + {{(AREA_BITS - COMP_AREA_BITS + 1){1'b0}}, stage_area};
  assign count_over = count_sum[COUNT_BITS];
  assign area_over  = area_sum[AREA_BITS];

  assign count_new = count_over ? COUNT_MAX : count_sum[COUNT_BITS-1:0];
  assign area_new  = area_over ? AREA_MAX : area_sum[AREA_BITS-1:0];

  // The flag is set when a total reaches its largest value, not only when
  // it would pass it.
  assign stage_sat_new = stage_sat
                       | (stage_add & ((count_new == COUNT_MAX) | (area_new == AREA_MAX)));

  // --------------------------------------------------------------------------
  // State update
  // --------------------------------------------------------------------------

  logic [TAGS-1:0] stage_hit;
  logic [TAGS-1:0] leave;
  logic [TAGS-1:0] flush_clear;
  logic [TAGS-1:0] open_next;
  logic [TAGS-1:0] waiting_next;
  logic [TAGS-1:0] line_ovf;

  always_comb begin
    stage_hit = '0;
    if (stage_valid) begin
      stage_hit[stage_tag] = 1'b1;
    end
  end

  assign leave = out_fire ? out_onehot : '0;

  // Idle tags can hold flags from events ahead of their first line, and a
  // flush discards them.
  assign flush_clear = (line_fire & line_flush) ? ~(open_q | waiting_q) : '0;

  always_comb begin
    open_next    = open_q;
    waiting_next = waiting_q & ~leave;
    line_ovf     = '0;
    if (line_fire) begin
      if (line_flush) begin
        open_next    = '0;
        waiting_next = waiting_next | open_q;
        line_ovf     = open_q;
      end else if (line_cut) begin
        open_next = open_q | line_tags;
        line_ovf  = open_next;
      end else begin
        open_next    = line_tags;
        waiting_next = waiting_next | finish;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q    <= '0;
      waiting_q <= '0;
    end else begin
      open_q    <= open_next;
      waiting_q <= waiting_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      area_q  <= '0;
      sat_q   <= '0;
      ovf_q   <= '0;
    end else begin
      for (int tag = 0; tag < TAGS; tag++) begin
        if (leave[tag] || flush_clear[tag]) begin
          count_q[tag] <= '0;
          area_q[tag]  <= '0;
          sat_q[tag]   <= 1'b0;
          ovf_q[tag]   <= 1'b0;
        end else begin
          if (stage_hit[tag] && stage_add) begin
            count_q[tag] <= count_new;
            area_q[tag]  <= area_new;
          end
          if (stage_hit[tag]) begin
            sat_q[tag] <= sat_q[tag] | stage_sat_new;
          end
          if (stage_hit[tag] || line_ovf[tag]) begin
            ovf_q[tag] <= ovf_q[tag] | (stage_hit[tag] & stage_ovf) | line_ovf[tag];
          end
        end
      end
    end
  end

  assign accum_busy = stage_valid | |open_q | |waiting_q;

endmodule
