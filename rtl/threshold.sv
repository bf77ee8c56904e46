// ============================================================================
// threshold.sv
// Top-hat residue against the closing, one flag a pixel
// ============================================================================

module threshold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step,
  input  logic [31:0] closing,
  input  logic [31:0] centre,
  input  logic        in_first,
  input  logic [7:0]  ratio,
  output logic [3:0]  flags
);

  // residue * 256 > ratio * closing holds exactly when the residue exceeds
  // the upper byte of ratio * closing, so only that byte is kept.

  logic [7:0]       port_ratio;
  logic [7:0]       line_ratio;
  logic [7:0]       held_ratio;
  logic [3:0][7:0]  residue_next;
  logic [3:0][7:0]  limit_next;
  logic [3:0][7:0]  residue;
  logic [3:0][7:0]  limit;

  function automatic logic [7:0] upper_product(input logic [7:0] a, input logic [7:0] b);
    upper_product = 8'((16'(a) * 16'(b)) >> 8);
  endfunction

  // Ratio taken at the first beat of each closing line. The port is
  // registered first, so the products start from a local flop.
  assign line_ratio = in_first ? port_ratio : held_ratio;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_ratio <= '0;
    end else begin
      port_ratio <= ratio;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_ratio <= '0;
    end else if (step) begin
      held_ratio <= line_ratio;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      residue_next[i] = (closing[8*i +: 8] > centre[8*i +: 8]) ? closing[8*i +: 8] - centre[8*i +: 8] : 8'd0;
      limit_next[i]   = upper_product(line_ratio, closing[8*i +: 8]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residue <= '0;
      limit   <= '0;
    end else if (step) begin
      for (int i = 0; i < 4; i++) begin
        residue[i] <= residue_next[i];
        limit[i]   <= limit_next[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      flags[i] = (residue[i] > limit[i]);
    end
  end

endmodule
