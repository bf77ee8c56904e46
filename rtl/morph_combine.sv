// ============================================================================
// morph_combine.sv
// Maximum or minimum of the seven row results
// ============================================================================

module morph_combine
  import hessian_bdet_pkg::*;
#(
  parameter bit IS_MAX = 1'b1
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          step,
  input  logic [ELEMENT_ROWS-1:0][31:0] rows,
  output logic [31:0]                   out_data
);

  function automatic logic [7:0] pick(input logic [7:0] a, input logic [7:0] b);
    if (IS_MAX) begin
      pick = (a > b) ? a : b;
    end else begin
      pick = (a < b) ? a : b;
    end
  endfunction

  logic [3:0][7:0] result;

  // Three levels per pixel
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      result[i] = pick(pick(pick(rows[0][8*i +: 8], rows[1][8*i +: 8]),
                            pick(rows[2][8*i +: 8], rows[3][8*i +: 8])),
                       pick(pick(rows[4][8*i +: 8], rows[5][8*i +: 8]),
                            rows[6][8*i +: 8]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (step) begin
      out_data <= result;
    end
  end

endmodule
