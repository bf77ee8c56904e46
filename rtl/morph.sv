// ============================================================================
// morph.sv
// Closing, residue threshold and flag stream
// ============================================================================

module morph
  import hessian_bdet_pkg::*;
#(
  parameter int MAX_ROW_WIDTH = 63
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic [ELEMENT_ROWS-1:0][WIDTH_BITS-1:0] width,
  input  logic [7:0]                              ratio,
  input  logic                                    restart,
  input  logic                                    in_valid,
  input  logic [31:0]                             in_data,
  input  logic                                    in_first,
  output logic                                    in_ready,
  input  logic                                    drain,
  output logic                                    drained,
  output logic                                    out_valid,
  output logic [3:0]                              out_flags,
  output logic                                    out_first,
  output logic                                    out_retire,
  input  logic [7:0]                              fifo_free
);

  // ==========================================================================
  // Alignment
  // ==========================================================================
  // The datapath below the beat register moves one place per step, so its
  // latencies count in steps. While beat x of line y is in the beat
  // register, the line delays show beat x of lines y-1 to y-6. Beat x of the
  // dilation of line y-3 leaves its combine DILATE_LATENCY steps later, and
  // beat x of the closing of line y-6 CLOSING_LATENCY steps later. The
  // centre pixels of line y-6 leave the oldest dilation row after
  // TAIL_LATENCY steps and wait CENTRE_DELAY more. Row units take pixels of
  // the neighbouring lines as neutral, so lines follow back to back with no
  // extra steps, and a drain adds FLAG_LATENCY empty steps to push out the
  // last closing.

  localparam int MAX_RADIUS      = (MAX_ROW_WIDTH - 1) / 2;
  localparam int SPAN            = MAX_RADIUS / 4;
  localparam int ROW_LATENCY     = SPAN + 4;
  localparam int DILATE_LATENCY  = ROW_LATENCY + 1;
  localparam int CLOSING_LATENCY = 2 * DILATE_LATENCY;
  localparam int TAIL_LATENCY    = 2 * SPAN + 3;
  localparam int CENTRE_DELAY    = CLOSING_LATENCY - TAIL_LATENCY;
  localparam int FLAG_LATENCY    = CLOSING_LATENCY + 1;
  localparam int BUBBLE_BITS     = 6;

  // Entries that fifo_free may not yet show: up to four steps in flight
  // between its register and the labeler, plus margin.
  localparam logic [7:0] CREDIT_RESERVE = 8'd8;

  localparam logic [WIDTH_BITS-1:0] RADIUS_LIMIT = WIDTH_BITS'(MAX_RADIUS);

  // ==========================================================================
  // Radii
  // ==========================================================================

  logic [ELEMENT_ROWS-1:0][WIDTH_BITS-1:0] radius;

  always_comb begin
    for (int j = 0; j < ELEMENT_ROWS; j++) begin
      radius[j] = ((width[j] >> 1) > RADIUS_LIMIT) ? RADIUS_LIMIT : (width[j] >> 1);
    end
  end

  // ==========================================================================
  // Input, credit and drain control
  // ==========================================================================

  logic                   credit;
  logic                   draining;
  logic                   first_bubble;
  logic [BUBBLE_BITS-1:0] bubbles_left;
  logic [2:0]             lines_seen;
  logic [2:0]             lines_next;
  logic                   accept;
  logic                   bubble;
  logic                   token;
  logic                   load;
  logic                   advance;
  logic                   step;
  logic [31:0]            beat;
  logic                   beat_first;
  logic                   beat_emit;

  assign in_ready = credit & ~draining & ~drained & ~restart;
  assign accept   = in_valid & in_ready;
  assign bubble   = draining & credit & ~restart & (bubbles_left != '0);
  assign token    = draining & credit & ~restart & ~advance & ~out_retire & (bubbles_left == '0);
  assign load     = accept | bubble;

  // A restart drops a beat still in the beat register
  assign step = advance & ~restart;

  // Closings of the first six lines after a restart are not sent
  assign lines_next = (in_first && lines_seen != 3'd7) ? lines_seen + 3'd1 : lines_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= (fifo_free >= CREDIT_RESERVE);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance    <= 1'b0;
      beat       <= '0;
      beat_first <= 1'b0;
      beat_emit  <= 1'b0;
    end else begin
      advance <= load;
      if (load) begin
        beat       <= accept ? in_data : '0;
        beat_first <= accept ? in_first : first_bubble;
        beat_emit  <= accept && lines_next == 3'd7;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_seen <= '0;
    end else if (restart) begin
      lines_seen <= '0;
    end else if (accept) begin
      lines_seen <= lines_next;
    end
  end

  // Drain: empty bubbles push the last closing out, then the retire token.
  // drained follows the token by a cycle, so the clock may stop as soon as
  // it is seen with out_valid already low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining     <= 1'b0;
      drained      <= 1'b0;
      first_bubble <= 1'b0;
      bubbles_left <= '0;
    end else if (restart) begin
      draining     <= 1'b0;
      drained      <= 1'b0;
      first_bubble <= 1'b0;
      bubbles_left <= '0;
    end else if (drain && !draining && !drained) begin
      draining     <= 1'b1;
      first_bubble <= 1'b1;
      bubbles_left <= BUBBLE_BITS'(FLAG_LATENCY);
    end else if (bubble) begin
      first_bubble <= 1'b0;
      bubbles_left <= bubbles_left - 1'b1;
    end else if (out_retire) begin
      draining <= 1'b0;
      drained  <= 1'b1;
    end
  end

  // ==========================================================================
  // Line markers and send flags along the pipeline
  // ==========================================================================

  logic [FLAG_LATENCY:1] marker_pipe;
  logic [FLAG_LATENCY:1] emit_pipe;
  logic                  dilated_first;
  logic                  closing_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_pipe <= '0;
    end else if (step) begin
      marker_pipe <= {marker_pipe[FLAG_LATENCY-1:1], beat_first};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_pipe <= '0;
    end else if (restart) begin
      emit_pipe <= '0;
    end else if (step) begin
      emit_pipe <= {emit_pipe[FLAG_LATENCY-1:1], beat_emit};
    end
  end

  assign dilated_first = marker_pipe[DILATE_LATENCY];
  assign closing_first = marker_pipe[CLOSING_LATENCY];

  // ==========================================================================
  // Raw line delays
  // ==========================================================================

  logic [ELEMENT_ROWS-1:0][31:0] raw_line;

  assign raw_line[0] = beat;

  line_delay u_line_d1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .step     (step),
    .restart  (restart),
    .in_data  (raw_line[0]),
    .in_first (beat_first),
    .out_data (raw_line[1])
  );

  line_delay u_line_d2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .step     (step),
    .restart  (restart),
    .in_data  (raw_line[1]),
    .in_first (beat_first),
    .out_data (raw_line[2])
  );

  line_delay u_line_d3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .step     (step),
    .restart  (restart),
    .in_data  (raw_line[2]),
    .in_first (beat_first),
    .out_data (raw_line[3])
  );

  line_delay u_line_d4 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .step     (step),
    .restart  (restart),
    .in_data  (raw_line[3]),
    .in_first (beat_first),
    .out_data (raw_line[4])
  );

  line_delay u_line_d5 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .step     (step),
    .restart  (restart),
    .in_data  (raw_line[4]),
    .in_first (beat_first),
    .out_data (raw_line[5])
  );

  line_delay u_line_d6 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .step     (step),
    .restart  (restart),
    .in_data  (raw_line[5]),
    .in_first (beat_first),
    .out_data (raw_line[6])
  );

  // ==========================================================================
  // Dilation
  // ==========================================================================
  // Row k of the element (index k+3) takes raw line y-3+k.

  logic [ELEMENT_ROWS-1:0][31:0] dilate_row;
  logic [31:0]                   centre_tail;
  logic [31:0]                   dilated;

  for (genvar j = 0; j < ELEMENT_ROWS; j++) begin : g_dilate
    if (j == 0) begin : g_oldest
      row_unit #(
        .MAX_RADIUS (MAX_RADIUS),
        .IS_MAX     (1'b1)
      ) u_row (
        .clk       (clk),
        .rst_n     (rst_n),
        .step      (step),
        .radius    (radius[j]),
        .in_data   (raw_line[ELEMENT_ROWS-1-j]),
        .in_first  (beat_first),
        .out_data  (dilate_row[j]),
        .tail_data (centre_tail)
      );
    end else begin : g_newer
      row_unit #(
        .MAX_RADIUS (MAX_RADIUS),
        .IS_MAX     (1'b1)
      ) u_row (
        .clk       (clk),
        .rst_n     (rst_n),
        .step      (step),
        .radius    (radius[j]),
        .in_data   (raw_line[ELEMENT_ROWS-1-j]),
        .in_first  (beat_first),
        .out_data  (dilate_row[j]),
        .tail_data ()
      );
    end
  end

  morph_combine #(
    .IS_MAX (1'b1)
  ) u_dilate_combine (
    .clk      (clk),
    .rst_n    (rst_n),
    .step     (step),
    .rows     (dilate_row),
    .out_data (dilated)
  );

  // ==========================================================================
  // Dilated line delays
  // ==========================================================================

  logic [ELEMENT_ROWS-1:0][31:0] dilated_line;

  assign dilated_line[0] = dilated;

  line_delay u_line_e1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .step     (step),
    .restart  (restart),
    .in_data  (dilated_line[0]),
    .in_first (dilated_first),
    .out_data (dilated_line[1])
  );

  line_delay u_line_e2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .step     (step),
    .restart  (restart),
    .in_data  (dilated_line[1]),
    .in_first (dilated_first),
    .out_data (dilated_line[2])
  );

  line_delay u_line_e3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .step     (step),
    .restart  (restart),
    .in_data  (dilated_line[2]),
    .in_first (dilated_first),
    .out_data (dilated_line[3])
  );

  line_delay u_line_e4 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .step     (step),
    .restart  (restart),
    .in_data  (dilated_line[3]),
    .in_first (dilated_first),
    .out_data (dilated_line[4])
  );

  line_delay u_line_e5 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .step     (step),
    .restart  (restart),
    .in_data  (dilated_line[4]),
    .in_first (dilated_first),
    .out_data (dilated_line[5])
  );

  line_delay u_line_e6 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .step     (step),
    .restart  (restart),
    .in_data  (dilated_line[5]),
    .in_first (dilated_first),
    .out_data (dilated_line[6])
  );

  // ==========================================================================
  // Erosion
  // ==========================================================================
  // Row k takes dilated line y-6+k with the radius of row -k, the mirrored
  // element.

  logic [ELEMENT_ROWS-1:0][31:0] erode_row;
  logic [31:0]                   closing;

  for (genvar j = 0; j < ELEMENT_ROWS; j++) begin : g_erode
    row_unit #(
      .MAX_RADIUS (MAX_RADIUS),
      .IS_MAX     (1'b0)
    ) u_row (
      .clk       (clk),
      .rst_n     (rst_n),
      .step      (step),
      .radius    (radius[ELEMENT_ROWS-1-j]),
      .in_data   (dilated_line[ELEMENT_ROWS-1-j]),
      .in_first  (dilated_first),
      .out_data  (erode_row[j]),
      .tail_data ()
    );
  end

  morph_combine #(
    .IS_MAX (1'b0)
  ) u_erode_combine (
    .clk      (clk),
    .rst_n    (rst_n),
    .step     (step),
    .rows     (erode_row),
    .out_data (closing)
  );

  // ==========================================================================
  // Centre line and threshold
  // ==========================================================================

  logic [CENTRE_DELAY:1][31:0] centre_pipe;
  logic [3:0]                  flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_pipe <= '0;
    end else if (step) begin
      centre_pipe <= {centre_pipe[CENTRE_DELAY-1:1], centre_tail};
    end
  end

  threshold u_threshold (
    .clk      (clk),
    .rst_n    (rst_n),
    .step     (step),
    .closing  (closing),
    .centre   (centre_pipe[CENTRE_DELAY]),
    .in_first (closing_first),
    .ratio    (ratio),
    .flags    (flags)
  );

  // ==========================================================================
  // Output
  // ==========================================================================

  logic send;

  assign send = step & emit_pipe[FLAG_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_flags  <= '0;
      out_first  <= 1'b0;
      out_retire <= 1'b0;
    end else begin
      out_valid  <= send | token;
      out_flags  <= send ? flags : '0;
      out_first  <= send & marker_pipe[FLAG_LATENCY];
      out_retire <= token;
    end
  end

endmodule
