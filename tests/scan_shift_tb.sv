// ============================================================================
// scan_shift_tb.sv
// Shift test of every scan chain on a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS    = 32;
  localparam int    MAX_FLOPS = 4096;
  localparam int    COMPARED  = 100;
  localparam real   PERIOD_NS = 40.0;

  // --------------------------------------------------------------------------
  // Block in shift mode
  // --------------------------------------------------------------------------

  logic        scan_clk;
  logic [31:0] scan_in;
  logic [31:0] scan_out;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        cam_pix_ready;
  logic        cam_run_ready;
  logic [63:0] rec_data;
  logic        rec_valid;

  // The tester clock drives all three clock ports, and scan_mode hands the
  // reset ports straight to the flops, so they are held inactive.
  hessian_bdet dut (
    .core_clk      (scan_clk),
    .pix_clk       (scan_clk),
    .hclk          (scan_clk),
    .pix_rst_n     (1'b1),
    .core_rst_n    (1'b1),
    .ahb_hresetn   (1'b1),
    .cam_pix_data  (32'd0),
    .cam_pix_valid (1'b0),
    .cam_pix_ready (cam_pix_ready),
    .cam_run_data  (32'd0),
    .cam_run_valid (1'b0),
    .cam_run_ready (cam_run_ready),
    .rec_data      (rec_data),
    .rec_valid     (rec_valid),
    .rec_ready     (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    scan_clk = 1'b0;
    forever #(PERIOD_NS / 2.0) scan_clk = ~scan_clk;
  end

  // --------------------------------------------------------------------------
  // Chain lengths
  // --------------------------------------------------------------------------

  // One hex length a line, chain 0 first, as the layout flow reports them
  logic [31:0] lengths [CHAINS];
  string       lengths_file;
  string       clocks [CHAINS];
  int          longest;

  initial begin
    foreach (lengths[chain]) begin
      lengths[chain] = '0;
    end
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +lengths=FILE");
    end
    $readmemh(lengths_file, lengths);
    longest = 0;
    foreach (lengths[chain]) begin
      if ($isunknown(lengths[chain]) || lengths[chain] == 0 || lengths[chain] > MAX_FLOPS) begin
        $fatal(1, "SCAN SHIFT FAIL: chain %0d has no usable length in %s", chain, lengths_file);
      end
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
      clocks[chain] = (chain < 29) ? "core_clk" : (chain < 31) ? "pix_clk" : "hclk";
    end
  end

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  // A different pseudo-random sequence on every chain, so that a chain that
  // is one flop longer or shorter, or that comes out on another port, shows
  // a mismatch within a few bits.
  function automatic logic pattern_bit(int chain, int index);
    logic [31:0] state;
    state = 32'h1234_5678 ^ (chain * 32'h9E37_79B9) ^ (index * 32'h85EB_CA6B);
    state = state ^ (state >> 16);
    state = state * 32'h7FEB_352D;
    state = state ^ (state >> 15);
    state = state * 32'h846C_A68B;
    state = state ^ (state >> 16);
    return state[0];
  endfunction

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  int matched    [CHAINS];
  int mismatched [CHAINS];
  int first_bad  [CHAINS];
  int failures;

  initial begin
    scan_in = '0;
    foreach (matched[chain]) begin
      matched[chain]    = 0;
      mismatched[chain] = 0;
      first_bad[chain]  = -1;
    end
    #1;

    // scan_in changes on the falling edge, and scan_out is read there before
    // it, so shift n has taken bit n-1 in and moved every flop once.
    for (int shift = 0; shift < longest + COMPARED; shift++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        length = lengths[chain];
        if (shift >= length && shift < length + COMPARED) begin
          if (scan_out[chain] === pattern_bit(chain, shift - length)) begin
            matched[chain]++;
          end else begin
            mismatched[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = shift;
            end
          end
        end
        scan_in[chain] = pattern_bit(chain, shift);
      end
    end

    // One line a chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatched[chain] == 0 && matched[chain] == COMPARED) begin
        $display("scan chain %2d  %-8s  %5d flops  %3d bits out after %0d shifts  pass",
                 chain, clocks[chain], lengths[chain], matched[chain], lengths[chain]);
      end else begin
        $display("scan chain %2d  %-8s  %5d flops  %3d of %0d bits wrong, first at shift %0d  FAIL",
                 chain, clocks[chain], lengths[chain], mismatched[chain], COMPARED, first_bad[chain]);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
