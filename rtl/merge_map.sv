// ============================================================================
// merge_map.sv
// Root and tag of every label, in flops
// ============================================================================

module merge_map
  import hessian_bdet_pkg::*;
(
  input  logic                                  clk,

  // Two lookups a cycle
  input  logic [1:0][LABEL_BITS-1:0]            look_label,
  output logic [1:0][LABEL_BITS-1:0]            look_root,
  output logic [1:0][TAG_BITS-1:0]              look_tag,

  // Entry write for a new or joined label
  input  logic                                  write_valid,
  input  logic [LABEL_BITS-1:0]                 write_label,
  input  logic [LABEL_BITS-1:0]                 write_root,
  input  logic [TAG_BITS-1:0]                   write_tag,

  // Every entry on root merge_from moves to merge_to
  input  logic                                  merge_valid,
  input  logic [LABEL_BITS-1:0]                 merge_from,
  input  logic [LABEL_BITS-1:0]                 merge_to
);

  // Label 0 is never given out, so it has no entry
  logic [LABEL_BITS-1:0] roots [1:LABELS-1];
  logic [TAG_BITS-1:0]   tags  [1:LABELS-1];

  // The entries need no reset: a label is written before its first lookup
  always_ff @(posedge clk) begin
    for (int label = 1; label < LABELS; label++) begin
      if (write_valid && (write_label == LABEL_BITS'(label))) begin
        roots[label] <= write_root;
        tags[label]  <= write_tag;
      end else if (merge_valid && (roots[label] == merge_from)) begin
        roots[label] <= merge_to;
      end
    end
  end

  // Lookups
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      look_root[port] = '0;
      look_tag[port]  = '0;
      for (int label = 1; label < LABELS; label++) begin
        if (look_label[port] == LABEL_BITS'(label)) begin
          look_root[port] = roots[label];
          look_tag[port]  = tags[label];
        end
      end
    end
  end

endmodule
