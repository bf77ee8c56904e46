// ============================================================================
// xcheck_tb.sv
// Four-state check of the outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_NS  = 7.692;
  localparam real PIX_NS   = 10.0;
  localparam real HCLK_NS  = 20.0;
  localparam real RESET_NS = 100.0;
  localparam real SKEW_NS  = 0.2;

  // Checks start this many cycles of the slowest clock after the release
  localparam int  CONTROL_CYCLES = 4;
  localparam int  ALL_CYCLES     = 16;
  localparam int  RUN_CYCLES     = 64;

  // --------------------------------------------------------------------------
  // Block
  // --------------------------------------------------------------------------

  logic        core_clk;
  logic        pix_clk;
  logic        hclk;
  logic        pix_rst_n;
  logic        core_rst_n;
  logic        ahb_hresetn;
  logic [31:0] cam_pix_data;
  logic        cam_pix_valid;
  logic        cam_pix_ready;
  logic [31:0] cam_run_data;
  logic        cam_run_valid;
  logic        cam_run_ready;
  logic [63:0] rec_data;
  logic        rec_valid;
  logic        rec_ready;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        scan_mode;
  logic        scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  hessian_bdet dut (.*);

  // --------------------------------------------------------------------------
  // Clocks at random phases
  // --------------------------------------------------------------------------

  real core_phase;
  real pix_phase;
  real hclk_phase;

  initial begin
    core_phase = ($urandom % 1000) * CORE_NS / 1000.0;
    pix_phase  = ($urandom % 1000) * PIX_NS / 1000.0;
    hclk_phase = ($urandom % 1000) * HCLK_NS / 1000.0;
  end

  initial begin
    #(core_phase);
    core_clk = 1'b0;
    forever #(CORE_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(pix_phase);
    pix_clk = 1'b0;
    forever #(PIX_NS / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    #(hclk_phase);
    hclk = 1'b0;
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // In a netlist scan_out comes from the last flop of each chain, which
  // need not have a reset, and the interface leaves it undefined outside
  // shift mode.
  bit  scan_out_free = $test$plusargs("netlist");

  int  failures;
  int  samples;
  bit  in_reset;
  bit  control_armed;
  bit  all_armed;

  task automatic expect_known(string name, logic [63:0] value, int width, string phase);
    logic [63:0] mask;
    mask = (width == 64) ? '1 : ((64'd1 << width) - 64'd1);
    samples++;
    if ($isunknown(value & mask)) begin
      failures++;
      if (failures <= 20) begin
        if (width == 1) begin
          $display("XCHECK FAIL: %s is %b at %0.1f ns, %s", name, value[0], $realtime, phase);
        end else begin
          $display("XCHECK FAIL: %s is %h at %0.1f ns, %s", name, value & mask, $realtime, phase);
        end
      end
    end
  endtask

  // Control outputs at every edge of their clock, from the third edge of the
  // reset on and again from a few cycles after the release
  int core_edges;
  int pix_edges;
  int hclk_edges;

  always @(posedge core_clk) begin
    core_edges++;
    if (in_reset && core_edges > 2) begin
      expect_known("rec_valid", rec_valid, 1, "in reset");
    end
    if (control_armed) begin
      expect_known("rec_valid", rec_valid, 1, "after reset");
    end
    if (all_armed) begin
      expect_known("rec_data", rec_data, 64, "after reset");
    end
  end

  always @(posedge pix_clk) begin
    pix_edges++;
    if (in_reset && pix_edges > 2) begin
      expect_known("cam_pix_ready", cam_pix_ready, 1, "in reset");
      expect_known("cam_run_ready", cam_run_ready, 1, "in reset");
    end
    if (control_armed) begin
      expect_known("cam_pix_ready", cam_pix_ready, 1, "after reset");
      expect_known("cam_run_ready", cam_run_ready, 1, "after reset");
    end
  end

  always @(posedge hclk) begin
    hclk_edges++;
    if (in_reset && hclk_edges > 2) begin
      expect_known("ahb_hreadyout", ahb_hreadyout, 1, "in reset");
      expect_known("ahb_hresp", ahb_hresp, 1, "in reset");
    end
    if (control_armed) begin
      expect_known("ahb_hreadyout", ahb_hreadyout, 1, "after reset");
      expect_known("ahb_hresp", ahb_hresp, 1, "after reset");
    end
    if (all_armed) begin
      expect_known("ahb_hrdata", ahb_hrdata, 32, "after reset");
      if (!scan_out_free) begin
        expect_known("scan_out", scan_out, 32, "after reset");
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reset sequence
  // --------------------------------------------------------------------------

  real release_ns;

  initial begin
    failures      = 0;
    samples       = 0;
    in_reset      = 1'b0;
    control_armed = 1'b0;
    all_armed     = 1'b0;
    core_edges    = 0;
    pix_edges     = 0;
    hclk_edges    = 0;

    // Every input and every register starts unknown
    #1;

    // Resets asserted, inputs idle
    core_rst_n    = 1'b0;
    pix_rst_n     = 1'b0;
    ahb_hresetn   = 1'b0;
    cam_pix_data  = '0;
    cam_pix_valid = 1'b0;
    cam_run_data  = '0;
    cam_run_valid = 1'b0;
    rec_ready     = 1'b1;
    ahb_hsel      = 1'b0;
    ahb_haddr     = '0;
    ahb_htrans    = 2'b00;
    ahb_hwrite    = 1'b0;
    ahb_hsize     = 3'd2;
    ahb_hwdata    = '0;
    ahb_hready    = 1'b1;
    scan_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    core_edges    = 0;
    pix_edges     = 0;
    hclk_edges    = 0;
    in_reset      = 1'b1;

    // The shortest reset that the interface allows. ahb_hresetn is released
    // just after an hclk edge, as a bus does.
    #(RESET_NS);
    in_reset   = 1'b0;
    core_rst_n = 1'b1;
    pix_rst_n  = 1'b1;
    @(posedge hclk);
    #(SKEW_NS);
    ahb_hresetn = 1'b1;
    release_ns  = $realtime;

    repeat (CONTROL_CYCLES) @(posedge hclk);
    control_armed = 1'b1;
    repeat (ALL_CYCLES - CONTROL_CYCLES) @(posedge hclk);
    all_armed = 1'b1;
    repeat (RUN_CYCLES - ALL_CYCLES) @(posedge hclk);

    $display("xcheck: resets released by %0.1f ns, %0d samples up to %0.1f ns", release_ns, samples, $realtime);
    $display("xcheck: cam_pix_ready %b, cam_run_ready %b, rec_valid %b, ahb_hreadyout %b, ahb_hresp %b",
             cam_pix_ready, cam_run_ready, rec_valid, ahb_hreadyout, ahb_hresp);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d unknown samples", failures);
    end
    $finish;
  end

endmodule
