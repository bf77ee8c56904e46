// ============================================================================
// cdc_handshake.sv
// Four-phase request and acknowledge between clocks
// ============================================================================

module cdc_handshake (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_start,
  output logic src_ready,
  output logic src_active,

  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pending,
  input  logic dst_take
);

  logic       req_q;
  logic       ack_q;
  logic       req_seen;
  logic       ack_seen;
  logic [1:0] settle;

  // --------------------------------------------------------------------------
  // Source side
  // --------------------------------------------------------------------------

  sync_bits #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .in    (ack_q),
    .out   (ack_seen)
  );

  // The acknowledge synchronizer holds its reset value for two cycles, so
  // a new request waits until it shows the far side again.
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      req_q <= 1'b0;
    end else if (ack_seen) begin
      req_q <= 1'b0;
    end else if (src_start && src_ready) begin
      req_q <= 1'b1;
    end
  end

  assign src_active = req_q | ack_seen;
  assign src_ready  = settle[1] & ~src_active;

  // --------------------------------------------------------------------------
  // Destination side
  // --------------------------------------------------------------------------

  sync_bits #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .in    (req_q),
    .out   (req_seen)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      ack_q <= 1'b0;
    end else if (!req_seen) begin
      ack_q <= 1'b0;
    end else if (dst_take) begin
      ack_q <= 1'b1;
    end
  end

  assign dst_pending = req_seen & ~ack_q;

endmodule
