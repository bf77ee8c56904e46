// ============================================================================
// labeler.sv
// Single-pass labelling of the flagged pixels
// ============================================================================

module labeler
  import hessian_bdet_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      flush,

  // Blemish FIFO write side
  input  logic                      fifo_wr_valid,
  input  logic [3:0]                fifo_wr_flags,
  input  logic                      fifo_wr_first,
  input  logic                      fifo_wr_retire,
  output logic [7:0]                fifo_free,
  output logic                      fifo_empty,

  // Run queue read side
  output logic                      rq_pop,
  input  logic                      rq_empty,
  input  logic                      rq_valid,
  input  logic [31:0]               rq_data,

  // To the accumulators
  output logic                      close_valid,
  output logic [TAG_BITS-1:0]       close_tag,
  output logic [COMP_AREA_BITS-1:0] close_area,
  output logic                      close_comp,
  output logic                      close_sat,
  output logic                      close_ovf,
  input  logic                      close_ready,
  output logic                      line_valid,
  output logic [TAGS-1:0]           line_tags,
  output logic                      line_cut,
  output logic                      line_flush,
  input  logic                      line_ready,

  output logic                      label_busy,
  output logic                      line_done_pulse,
  output logic                      label_overflow_pulse
);

  // --------------------------------------------------------------------------
  // Blemish FIFO
  // --------------------------------------------------------------------------

  logic       beat_valid;
  logic [3:0] beat_flags;
  logic       beat_retire;
  logic       beat_pop;

  blemish_fifo u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .wr_valid  (fifo_wr_valid),
    .wr_flags  (fifo_wr_flags),
    .wr_retire (fifo_wr_retire),
    .free      (fifo_free),
    .empty     (fifo_empty),
    .rd_valid  (beat_valid),
    .rd_flags  (beat_flags),
    .rd_retire (beat_retire),
    .rd_pop    (beat_pop)
  );

  // Lines are counted, so the first-beat mark only checks the producer
  first_beat_not_retire : assert property (@(posedge clk)
    fifo_wr_valid |-> !(fifo_wr_first && fifo_wr_retire));

  // --------------------------------------------------------------------------
  // Run walker
  // --------------------------------------------------------------------------

  logic                     masked_valid;
  logic                     masked_take;
  logic [3:0]               masked_flag;
  logic [3:0][TAG_BITS-1:0] masked_tag;
  logic [3:0]               masked_cont;
  logic [3:0]               masked_rbnd;
  logic                     masked_first;
  logic                     masked_last;
  logic                     info_valid;
  logic [TAGS-1:0]          info_tags;
  logic                     info_cut;
  logic                     info_take;
  logic                     walker_busy;

  run_walker u_walker (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (flush),
    .in_valid   (beat_valid),
    .in_flags   (beat_flags),
    .in_retire  (beat_retire),
    .in_pop     (beat_pop),
    .rq_pop     (rq_pop),
    .rq_empty   (rq_empty),
    .rq_valid   (rq_valid),
    .rq_data    (rq_data),
    .out_valid  (masked_valid),
    .out_take   (masked_take),
    .out_flag   (masked_flag),
    .out_tag    (masked_tag),
    .out_cont   (masked_cont),
    .out_rbnd   (masked_rbnd),
    .out_first  (masked_first),
    .out_last   (masked_last),
    .info_valid (info_valid),
    .info_tags  (info_tags),
    .info_cut   (info_cut),
    .info_take  (info_take),
    .busy       (walker_busy)
  );

  // --------------------------------------------------------------------------
  // Label line
  // --------------------------------------------------------------------------

  logic        line_mem_en;
  logic        line_mem_we;
  logic [8:0]  line_mem_addr;
  logic [63:0] line_mem_wdata;
  logic [63:0] line_mem_rdata;
  logic [63:0] upper_word0;
  logic [7:0]  upper_word1_first;
  logic [1:0]  upper_words;
  logic        upper_pop;
  logic        labels_valid;
  logic [31:0] labels;
  logic        line_port_busy;

  label_line_port u_line_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .mem_en      (line_mem_en),
    .mem_we      (line_mem_we),
    .mem_addr    (line_mem_addr),
    .mem_wdata   (line_mem_wdata),
    .mem_rdata   (line_mem_rdata),
    .word0       (upper_word0),
    .word1_first (upper_word1_first),
    .words       (upper_words),
    .word_pop    (upper_pop),
    .beat_valid  (labels_valid),
    .beat_labels (labels),
    .busy        (line_port_busy)
  );

  sram_line u_label_line (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (line_mem_en),
    .we      (line_mem_we),
    .addr    (line_mem_addr),
    .wdata   (line_mem_wdata),
    .rdata   (line_mem_rdata)
  );

  // --------------------------------------------------------------------------
  // Upper window and merge map
  // --------------------------------------------------------------------------

  logic [3:0][LABEL_BITS-1:0]  look_label;
  logic [3:0][LABEL_BITS-1:0]  look_root;
  logic [3:0][TAG_BITS-1:0]    look_tag;
  logic                        p4_use;
  logic [LABEL_BITS-1:0]       p4_label;
  logic [LABEL_BITS-1:0]       table_look_label;
  logic [4:0][LABEL_BITS-1:0]  map_look_label;
  logic [4:0][LABEL_BITS-1:0]  map_look_root;
  logic [4:0][TAG_BITS-1:0]    map_look_tag;
  logic [3:0]                  alloc_valid_q;
  logic [3:0][LABEL_BITS-1:0]  alloc_label_q;
  logic [3:0][TAG_BITS-1:0]    alloc_tag_q;
  logic [2:0]                  move_valid_q;
  logic [2:0][LABEL_BITS-1:0]  move_from_q;
  logic [2:0][LABEL_BITS-1:0]  move_to_q;
  logic                        pass_valid;
  logic                        pass_take;
  logic [3:0]                  pass_flag;
  logic [3:0][TAG_BITS-1:0]    pass_tag;
  logic [3:0]                  pass_cont;
  logic [3:0]                  pass_rbnd;
  logic                        pass_first_unused;
  logic                        pass_last;
  logic [3:0][2:0]             pass_contact;
  logic [5:0][LABEL_BITS-1:0]  pass_root;
  logic [5:0][5:0]             pass_same;
  logic                        window_busy;

  upper_window u_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .in_valid     (masked_valid),
    .in_take      (masked_take),
    .in_flag      (masked_flag),
    .in_tag       (masked_tag),
    .in_cont      (masked_cont),
    .in_rbnd      (masked_rbnd),
    .in_first     (masked_first),
    .in_last      (masked_last),
    .word0        (upper_word0),
    .word1_first  (upper_word1_first),
    .words        (upper_words),
    .word_pop     (upper_pop),
    .look_label   (look_label),
    .look_root    (look_root),
    .look_tag     (look_tag),
    .p4_use       (p4_use),
    .p4_label     (p4_label),
    .p4_root      (map_look_root[4]),
    .p4_tag       (map_look_tag[4]),
    .move_valid_q (move_valid_q),
    .move_from_q  (move_from_q),
    .move_to_q    (move_to_q),
    .out_valid    (pass_valid),
    .out_take     (pass_take),
    .out_flag     (pass_flag),
    .out_tag      (pass_tag),
    .out_cont     (pass_cont),
    .out_rbnd     (pass_rbnd),
    .out_first    (pass_first_unused),
    .out_last     (pass_last),
    .out_contact  (pass_contact),
    .out_root     (pass_root),
    .out_same     (pass_same),
    .busy         (window_busy)
  );

  // The fifth port serves the first beat of a line, and the table otherwise
  always_comb begin
    map_look_label[3:0] = look_label;
    map_look_label[4]   = p4_use ? p4_label : table_look_label;
    look_root           = map_look_root[3:0];
    look_tag            = map_look_tag[3:0];
  end

  merge_map u_map (
    .clk           (clk),
    .look_label    (map_look_label),
    .look_root     (map_look_root),
    .look_tag      (map_look_tag),
    .alloc_valid_q (alloc_valid_q),
    .alloc_label_q (alloc_label_q),
    .alloc_tag_q   (alloc_tag_q),
    .move_valid_q  (move_valid_q),
    .move_from_q   (move_from_q),
    .move_to_q     (move_to_q)
  );

  // --------------------------------------------------------------------------
  // Label pass
  // --------------------------------------------------------------------------

  logic                        sweeping;
  logic [3:0]                  offer_valid;
  logic [3:0][LABEL_BITS-1:0]  offer_label;
  logic [3:0]                  free_at_least;
  logic [3:0]                  take_now;
  logic [3:0]                  pix_valid_q;
  logic [3:0][LABEL_BITS-1:0]  pix_label_q;
  logic [3:0]                  absorb_valid_q;
  logic [3:0][LABEL_BITS-1:0]  absorb_label_q;
  logic [3:0]                  absorb_move_q;
  logic                        end_ok;
  logic                        end_free;
  logic                        line_end_now;
  logic                        line_end_q;
  logic                        end_load;
  logic [TAGS-1:0]             end_tags;
  logic                        end_cut;
  logic [TAGS-1:0]             end_lost;
  logic                        overflow_pulse;
  logic                        pass_busy;

  label_pass u_pass (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .hold           (sweeping),
    .in_valid       (pass_valid),
    .in_take        (pass_take),
    .in_flag        (pass_flag),
    .in_tag         (pass_tag),
    .in_cont        (pass_cont),
    .in_rbnd        (pass_rbnd),
    .in_last        (pass_last),
    .in_contact     (pass_contact),
    .in_root        (pass_root),
    .in_same        (pass_same),
    .beat_valid     (labels_valid),
    .beat_labels    (labels),
    .offer_valid    (offer_valid),
    .offer_label    (offer_label),
    .free_at_least  (free_at_least),
    .take_now       (take_now),
    .alloc_valid_q  (alloc_valid_q),
    .alloc_label_q  (alloc_label_q),
    .alloc_tag_q    (alloc_tag_q),
    .move_valid_q   (move_valid_q),
    .move_from_q    (move_from_q),
    .move_to_q      (move_to_q),
    .pix_valid_q    (pix_valid_q),
    .pix_label_q    (pix_label_q),
    .absorb_valid_q (absorb_valid_q),
    .absorb_label_q (absorb_label_q),
    .absorb_move_q  (absorb_move_q),
    .end_ok         (end_ok),
    .info_valid     (info_valid),
    .info_tags      (info_tags),
    .info_cut       (info_cut),
    .info_take      (info_take),
    .end_free       (end_free),
    .line_end_now   (line_end_now),
    .line_end_q     (line_end_q),
    .end_load       (end_load),
    .end_tags       (end_tags),
    .end_cut        (end_cut),
    .end_lost       (end_lost),
    .overflow_pulse (overflow_pulse),
    .busy           (pass_busy)
  );

  // --------------------------------------------------------------------------
  // Label states and line areas
  // --------------------------------------------------------------------------

  logic                  close_done;
  logic [LABEL_BITS-1:0] close_done_label;
  logic                  move_done;
  logic [LABEL_BITS-1:0] move_done_label;
  logic                  closing_any;
  logic [LABEL_BITS-1:0] closing_label;
  logic                  move_any;
  logic [LABEL_BITS-1:0] move_label;
  logic [LABEL_BITS-1:0] returning_count_unused;
  logic                  any_open;
  logic                  marks_any;
  logic                  stepped;

  label_state u_state (
    .clk              (clk),
    .rst_n            (rst_n),
    .flush            (flush),
    .offer_valid      (offer_valid),
    .offer_label      (offer_label),
    .free_at_least    (free_at_least),
    .take_now         (take_now),
    .alloc_valid_q    (alloc_valid_q),
    .alloc_label_q    (alloc_label_q),
    .pix_valid_q      (pix_valid_q),
    .pix_label_q      (pix_label_q),
    .absorb_valid_q   (absorb_valid_q),
    .absorb_label_q   (absorb_label_q),
    .absorb_move_q    (absorb_move_q),
    .line_end_now     (line_end_now),
    .line_end_q       (line_end_q),
    .close_done       (close_done),
    .close_done_label (close_done_label),
    .move_done        (move_done),
    .move_done_label  (move_done_label),
    .closing_any      (closing_any),
    .closing_label    (closing_label),
    .move_any         (move_any),
    .move_label       (move_label),
    .returning_count  (returning_count_unused),
    .any_open         (any_open),
    .marks_any        (marks_any),
    .stepped          (stepped)
  );

  logic                  fold_any;
  logic [LABEL_BITS-1:0] fold_label;
  logic [13:0]           fold_area;
  logic                  fold_take;
  logic                  old_any;
  logic                  dirty_any;

  line_area u_areas (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .pix_valid_q   (pix_valid_q),
    .pix_label_q   (pix_label_q),
    .alloc_valid_q (alloc_valid_q),
    .alloc_label_q (alloc_label_q),
    .line_end_q    (line_end_q),
    .fold_any      (fold_any),
    .fold_label    (fold_label),
    .fold_area     (fold_area),
    .fold_take     (fold_take),
    .old_any       (old_any),
    .dirty_any     (dirty_any)
  );

  // --------------------------------------------------------------------------
  // Equivalence table
  // --------------------------------------------------------------------------

  logic                      close_enable;
  logic [2:0]                close_room;
  logic [1:0]                close_in_flight;
  logic                      result_valid;
  logic [TAG_BITS-1:0]       result_tag;
  logic [COMP_AREA_BITS-1:0] result_area;
  logic                      result_sat;
  logic                      table_read;
  logic [7:0]                table_read_addr;
  logic [31:0]               table_rdata;
  logic                      table_write;
  logic [7:0]                table_write_addr;
  logic [31:0]               table_wdata;
  logic                      table_busy;
  logic                      table_idle;

  label_table u_table (
    .clk              (clk),
    .rst_n            (rst_n),
    .flush            (flush),
    .move_valid_q     (move_valid_q),
    .move_from_q      (move_from_q),
    .move_to_q        (move_to_q),
    .p4_use           (p4_use),
    .table_look_label (table_look_label),
    .table_look_root  (map_look_root[4]),
    .table_look_tag   (map_look_tag[4]),
    .move_any         (move_any),
    .move_label       (move_label),
    .move_done        (move_done),
    .move_done_label  (move_done_label),
    .fold_any         (fold_any),
    .fold_label       (fold_label),
    .fold_area        (fold_area),
    .fold_take        (fold_take),
    .close_enable     (close_enable),
    .closing_any      (closing_any),
    .closing_label    (closing_label),
    .close_room       (close_room),
    .close_done       (close_done),
    .close_done_label (close_done_label),
    .close_in_flight  (close_in_flight),
    .result_valid     (result_valid),
    .result_tag       (result_tag),
    .result_area      (result_area),
    .result_sat       (result_sat),
    .mem_read         (table_read),
    .mem_read_addr    (table_read_addr),
    .mem_rdata        (table_rdata[23:0]),
    .mem_write        (table_write),
    .mem_write_addr   (table_write_addr),
    .mem_wdata        (table_wdata),
    .sweeping         (sweeping),
    .busy             (table_busy),
    .ops_idle         (table_idle)
  );

  logic [31:0] port_b_rdata_unused;
  logic [7:0]  parent_unused;

  // Lookups use the merge map, so the parent field is written but not read
  assign parent_unused = table_rdata[31:24];

  sram_table u_equiv_table (
    .clka    (clk),
    .clkb    (clk),
    .scan_en (scan_en),
    .a_en    (table_read),
    .a_we    (1'b0),
    .a_addr  (table_read_addr),
    .a_wdata (32'd0),
    .a_rdata (table_rdata),
    .b_en    (table_write),
    .b_we    (1'b1),
    .b_addr  (table_write_addr),
    .b_wdata (table_wdata),
    .b_rdata (port_b_rdata_unused)
  );

  // A line ends once the work of the line before is done, so that closed and
  // absorbed labels return on their schedule
  assign end_ok = ~old_any & ~move_any & ~closing_any & (close_in_flight == 2'd0) & table_idle;

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  logic events_busy;

  event_out u_events (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (flush),
    .end_load        (end_load),
    .end_tags        (end_tags),
    .end_cut         (end_cut),
    .end_lost        (end_lost),
    .end_free        (end_free),
    .stepped         (stepped),
    .closing_any     (closing_any),
    .close_in_flight (close_in_flight),
    .close_enable    (close_enable),
    .close_room      (close_room),
    .result_valid    (result_valid),
    .result_tag      (result_tag),
    .result_area     (result_area),
    .result_sat      (result_sat),
    .close_valid     (close_valid),
    .close_tag       (close_tag),
    .close_area      (close_area),
    .close_comp      (close_comp),
    .close_sat       (close_sat),
    .close_ovf       (close_ovf),
    .close_ready     (close_ready),
    .line_valid      (line_valid),
    .line_tags       (line_tags),
    .line_cut        (line_cut),
    .line_flush      (line_flush),
    .line_ready      (line_ready),
    .line_done_pulse (line_done_pulse),
    .busy            (events_busy)
  );

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label_busy <= 1'b0;
    end else begin
      label_busy <= walker_busy | window_busy | pass_busy | table_busy | events_busy
                  | line_port_busy | any_open | closing_any | marks_any | dirty_any | old_any;
    end
  end

  assign label_overflow_pulse = overflow_pulse;

endmodule
