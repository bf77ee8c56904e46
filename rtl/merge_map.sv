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

  // Label 0 is never given out, so its entry is a constant
  logic [LABEL_BITS-1:0] roots [LABELS];
  logic [TAG_BITS-1:0]   tags  [LABELS];

  assign roots[0] = '0;
  assign tags[0]  = '0;

  // The entries need no reset: a label is written before its first lookup
  for (genvar label = 1; label < LABELS; label++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write_valid && (write_label == LABEL_BITS'(label))) begin
        roots[label] <= write_root;
        tags[label]  <= write_tag;
      end else if (merge_valid && (roots[label] == merge_from)) begin
        roots[label] <= merge_to;
      end
    end
  end

  // Lookups
  for (genvar port = 0; port < 2; port++) begin : g_look
    assign look_root[port] = roots[look_label[port]];
    assign look_tag[port]  = tags[look_label[port]];
  end

endmodule
