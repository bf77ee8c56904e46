// ============================================================================
// record_out.sv
// Record register with sequence number
// ============================================================================

module record_out
  import hessian_bdet_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  input  logic [47:0]         in_body,
  output logic                in_ready,

  output logic [63:0]         rec_data,
  output logic                rec_valid,
  input  logic                rec_ready,

  output logic [SEQ_BITS-1:0] seq
);

  // rec_ready is a late port input, so it only decides whether rec_valid
  // stays set. A record is loaded only into an empty register, which
  // limits the port to one record every two cycles.
  logic load;

  assign in_ready = ~rec_valid;
  assign load     = in_valid & ~rec_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (rec_valid) begin
      rec_valid <= ~rec_ready;
    end else begin
      rec_valid <= in_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_data <= '0;
      seq      <= '0;
    end else if (load) begin
      rec_data <= {seq, in_body};
      seq      <= seq + 1'b1;
    end
  end

endmodule
