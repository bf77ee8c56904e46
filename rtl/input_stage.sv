// ============================================================================
// input_stage.sv
// Camera inputs, clock crossing, masking and morphology sleep
// ============================================================================

module input_stage (
  // Clocks and resets
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pix_rst_core_n,
  input  logic        core_rst_pix_n,
  input  logic        scan_en,

  // Camera
  input  logic [31:0] cam_pix_data,
  input  logic        cam_pix_valid,
  output logic        cam_pix_ready,
  input  logic [31:0] cam_run_data,
  input  logic        cam_run_valid,
  output logic        cam_run_ready,

  // Morphology
  output logic        in_valid,
  output logic [31:0] in_data,
  output logic        in_first,
  input  logic        in_ready,
  output logic        restart,
  output logic        drain,
  input  logic        drained,
  output logic        morph_awake,

  // Run queue write side
  output logic        wr_valid,
  output logic [31:0] wr_data,
  input  logic        wr_ready,

  // Flush, configuration and status
  output logic        flush,
  input  logic        widths_load,
  output logic        widths_allowed,
  output logic        line_start_pulse,
  output logic        lists_cut_pulse,
  output logic        invalid_run_pulse
);

  // --------------------------------------------------------------------------
  // FIFO resets
  // --------------------------------------------------------------------------

  // Either reset clears both sides of both FIFOs
  logic pix_side_rst_n;
  logic core_side_rst_n;
  logic core_alive;
  logic core_alive_pix;

  assign pix_side_rst_n  = pix_rst_n & core_rst_pix_n;
  assign core_side_rst_n = core_rst_n & pix_rst_core_n;

  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  sync_bits #(.WIDTH(1)) u_core_alive_sync (
    .clk   (pix_clk),
    .rst_n (pix_side_rst_n),
    .in    (core_alive),
    .out   (core_alive_pix)
  );

  // --------------------------------------------------------------------------
  // Pixel clock side
  // --------------------------------------------------------------------------

  logic        pix_wr_en;
  logic [31:0] pix_wr_data;
  logic [4:0]  pix_level;
  logic        run_wr_en;
  logic [31:0] run_wr_data;
  logic [4:0]  run_level;

  pix_receiver u_pix_receiver (
    .clk           (pix_clk),
    .rst_n         (pix_rst_n),
    .fifo_rst_n    (pix_side_rst_n),
    .core_alive    (core_alive_pix),
    .cam_pix_data  (cam_pix_data),
    .cam_pix_valid (cam_pix_valid),
    .cam_pix_ready (cam_pix_ready),
    .cam_run_data  (cam_run_data),
    .cam_run_valid (cam_run_valid),
    .cam_run_ready (cam_run_ready),
    .pix_wr_en     (pix_wr_en),
    .pix_wr_data   (pix_wr_data),
    .pix_level     (pix_level),
    .run_wr_en     (run_wr_en),
    .run_wr_data   (run_wr_data),
    .run_level     (run_level)
  );

  // --------------------------------------------------------------------------
  // Clock crossing
  // --------------------------------------------------------------------------

  logic        pix_valid;
  logic [31:0] pix_data;
  logic        pix_pop;
  logic        run_valid;
  logic [31:0] run_data;
  logic        run_pop;

  async_fifo #(.WIDTH(32)) u_pix_fifo (
    .wr_clk   (pix_clk),
    .wr_rst_n (pix_side_rst_n),
    .wr_en    (pix_wr_en),
    .wr_data  (pix_wr_data),
    .wr_level (pix_level),
    .rd_clk   (core_clk),
    .rd_rst_n (core_side_rst_n),
    .rd_pop   (pix_pop),
    .rd_valid (pix_valid),
    .rd_data  (pix_data)
  );

  async_fifo #(.WIDTH(32)) u_run_fifo (
    .wr_clk   (pix_clk),
    .wr_rst_n (pix_side_rst_n),
    .wr_en    (run_wr_en),
    .wr_data  (run_wr_data),
    .wr_level (run_level),
    .rd_clk   (core_clk),
    .rd_rst_n (core_side_rst_n),
    .rd_pop   (run_pop),
    .rd_valid (run_valid),
    .rd_data  (run_data)
  );

  // --------------------------------------------------------------------------
  // Core clock side
  // --------------------------------------------------------------------------

  logic run_enable;
  logic list_done;
  logic list_empty;
  logic list_drop;
  logic list_sleep;
  logic feed_ok;
  logic wake_request;
  logic first_loaded;
  logic sleep_accepted;

  masker u_masker (
    .clk               (core_clk),
    .rst_n             (core_side_rst_n),
    .scan_en           (scan_en),
    .run_enable        (run_enable),
    .run_valid         (run_valid),
    .run_data          (run_data),
    .run_pop           (run_pop),
    .pix_valid         (pix_valid),
    .pix_data          (pix_data),
    .pix_pop           (pix_pop),
    .wr_valid          (wr_valid),
    .wr_data           (wr_data),
    .wr_ready          (wr_ready),
    .list_done         (list_done),
    .list_empty        (list_empty),
    .list_drop         (list_drop),
    .list_sleep        (list_sleep),
    .feed_ok           (feed_ok),
    .wake_request      (wake_request),
    .first_loaded      (first_loaded),
    .sleep_accepted    (sleep_accepted),
    .widths_load       (widths_load),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_first          (in_first),
    .in_ready          (in_ready),
    .line_start_pulse  (line_start_pulse),
    .lists_cut_pulse   (lists_cut_pulse),
    .invalid_run_pulse (invalid_run_pulse)
  );

  morph_sleep u_morph_sleep (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .pix_rst_n      (pix_rst_core_n),
    .flush          (flush),
    .run_enable     (run_enable),
    .list_done      (list_done),
    .list_empty     (list_empty),
    .list_drop      (list_drop),
    .list_sleep     (list_sleep),
    .wake_request   (wake_request),
    .first_loaded   (first_loaded),
    .sleep_accepted (sleep_accepted),
    .feed_ok        (feed_ok),
    .restart        (restart),
    .drain          (drain),
    .drained        (drained),
    .morph_awake    (morph_awake),
    .widths_allowed (widths_allowed)
  );

endmodule
