// ============================================================================
// reset_sync.sv
// Reset synchronizer with asynchronous assertion
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic [1:0] stage;

  // Two-flop release
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // The tester drives the reset port directly in scan mode
  assign rst_out_n = scan_mode ? rst_in_n : stage[1];

endmodule
