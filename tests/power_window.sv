// ============================================================================
// power_window.sv
// Testbench wrapper that ends a run at a window's end
// ============================================================================

`timescale 1ns/1ps

module power_window;

  hessian_bdet_tb bench ();

  // The activity file closes with the run, so the run ends with the window
  real window_to_ns;

  initial begin
    if ($value$plusargs("window_to_ns=%f", window_to_ns)) begin
      #(window_to_ns);
      $display("WINDOW END %0d", int'($realtime));
      $finish(0);
    end
  end

endmodule
