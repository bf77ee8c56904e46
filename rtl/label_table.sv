// ============================================================================
// label_table.sv
// Equivalence table moves, folds and closes
// ============================================================================

module label_table
  import hessian_bdet_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       flush,

  // Moves seen this cycle
  input  logic [2:0]                 move_valid_q,
  input  logic [2:0][LABEL_BITS-1:0] move_from_q,
  input  logic [2:0][LABEL_BITS-1:0] move_to_q,

  // Merge map port 4
  input  logic                       p4_use,
  output logic [LABEL_BITS-1:0]      table_look_label,
  input  logic [LABEL_BITS-1:0]      table_look_root,
  input  logic [TAG_BITS-1:0]        table_look_tag,

  // Absorbed roots to move
  input  logic                       move_any,
  input  logic [LABEL_BITS-1:0]      move_label,
  output logic                       move_done,
  output logic [LABEL_BITS-1:0]      move_done_label,

  // Old line areas to fold
  input  logic                       fold_any,
  input  logic [LABEL_BITS-1:0]      fold_label,
  input  logic [13:0]                fold_area,
  output logic                       fold_take,

  // Closes
  input  logic                       close_enable,
  input  logic                       closing_any,
  input  logic [LABEL_BITS-1:0]      closing_label,
  input  logic [2:0]                 close_room,
  output logic                       close_done,
  output logic [LABEL_BITS-1:0]      close_done_label,
  output logic [1:0]                 close_in_flight,
  output logic                       result_valid,
  output logic [TAG_BITS-1:0]        result_tag,
  output logic [COMP_AREA_BITS-1:0]  result_area,
  output logic                       result_sat,

  // Table memory: port A reads, port B writes
  output logic                       mem_read,
  output logic [7:0]                 mem_read_addr,
  input  logic [23:0]                mem_rdata,
  output logic                       mem_write,
  output logic [7:0]                 mem_write_addr,
  output logic [31:0]                mem_wdata,

  output logic                       sweeping,
  output logic                       busy,
  output logic                       ops_idle
);

  localparam logic [COMP_AREA_BITS-1:0] AREA_LIMIT = '1;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_INIT,
    OP_MOVE_FROM,
    OP_MOVE_TO,
    OP_FOLD,
    OP_CLOSE
  } op_kind_t;

  typedef struct packed {
    logic [7:0]          addr;
    logic [TAG_BITS-1:0] tag;
    logic [13:0]         area;
  } op_t;

  // --------------------------------------------------------------------------
  // Root lookup
  // --------------------------------------------------------------------------

  logic [LABEL_BITS-1:0] look_root;

  // Moves go before folds
  assign table_look_label = move_any ? move_label : fold_label;

  // The map takes the moves seen this cycle at the edge that ends it
  always_comb begin
    if (move_valid_q[0] && table_look_root == move_from_q[0]) begin
      look_root = move_to_q[0];
    end else if (move_valid_q[1] && table_look_root == move_from_q[1]) begin
      look_root = move_to_q[1];
    end else if (move_valid_q[2] && table_look_root == move_from_q[2]) begin
      look_root = move_to_q[2];
    end else begin
      look_root = table_look_root;
    end
  end

  // --------------------------------------------------------------------------
  // Launch
  // --------------------------------------------------------------------------

  logic [7:0]            sweep_addr;
  logic                  move_second;
  logic [LABEL_BITS-1:0] move_root;
  logic                  launch_move;
  logic                  launch_fold;
  logic                  launch_close;
  op_kind_t              launch_kind;
  op_t                   launch_op;

  // The second update of a move always follows its first, and neither a move
  // nor a fold starts while the window holds port 4
  assign launch_move  = ~sweeping & ~move_second & move_any & ~p4_use;
  assign launch_fold  = ~sweeping & ~move_second & ~move_any & fold_any & ~p4_use;
  assign launch_close = ~sweeping & ~move_second & ~launch_move & ~launch_fold
                      & close_enable & closing_any & (close_room > {1'b0, close_in_flight});

  assign move_done        = launch_move;
  assign move_done_label  = move_label;
  assign fold_take        = launch_fold;
  assign close_done       = launch_close;
  assign close_done_label = closing_label;

  always_comb begin
    launch_kind = OP_NONE;
    launch_op   = '{addr: '0, tag: '0, area: '0};
    if (sweeping) begin
      launch_kind    = OP_INIT;
      launch_op.addr = sweep_addr;
    end else if (move_second) begin
      launch_kind    = OP_MOVE_TO;
      launch_op.addr = move_root;
    end else if (launch_move) begin
      launch_kind    = OP_MOVE_FROM;
      launch_op.addr = move_label;
    end else if (launch_fold) begin
      launch_kind = OP_FOLD;
      launch_op   = '{addr: look_root, tag: table_look_tag, area: fold_area};
    end else if (launch_close) begin
      launch_kind    = OP_CLOSE;
      launch_op.addr = closing_label;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping    <= 1'b1;
      sweep_addr  <= '0;
      move_second <= 1'b0;
    end else if (flush) begin
      sweeping    <= 1'b1;
      sweep_addr  <= '0;
      move_second <= 1'b0;
    end else begin
      move_second <= launch_move;
      if (sweeping) begin
        sweep_addr <= sweep_addr + 8'd1;
        if (sweep_addr == 8'hFF) begin
          sweeping <= 1'b0;
        end
      end
    end
  end

  // The first update writes its parent in the cycle after the second starts,
  // and no move can load this register again before then
  always_ff @(posedge clk) begin
    if (launch_move) begin
      move_root <= look_root;
    end
  end

  // --------------------------------------------------------------------------
  // Read, then compare, bypass and write back
  // --------------------------------------------------------------------------

  op_kind_t                  read_kind;
  op_kind_t                  write_kind;
  op_t                       read_op;
  op_t                       write_op;
  logic [23:0]               read_data;
  logic                      newer_valid;
  logic [7:0]                newer_addr;
  logic [23:0]               newer_data;
  logic [23:0]               older_data;
  logic                      use_newer;
  logic                      use_older;
  logic [COMP_AREA_BITS-1:0] carry_area;
  logic [23:0]               entry;
  logic [COMP_AREA_BITS-1:0] area;
  logic [TAG_BITS-1:0]       tag;
  logic [COMP_AREA_BITS:0]   sum;
  logic [COMP_AREA_BITS-1:0] sum_sat;
  logic [31:0]               write_data;
  logic                      writes;
  logic                      read_writes;

  assign mem_read      = (launch_kind != OP_NONE) & (launch_kind != OP_INIT);
  assign mem_read_addr = launch_op.addr;

  assign writes      = (write_kind != OP_NONE);
  assign read_writes = (read_kind != OP_NONE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_kind   <= OP_NONE;
      write_kind  <= OP_NONE;
      newer_valid <= 1'b0;
      use_newer   <= 1'b0;
      use_older   <= 1'b0;
    end else if (flush) begin
      read_kind   <= OP_NONE;
      write_kind  <= OP_NONE;
      newer_valid <= 1'b0;
      use_newer   <= 1'b0;
      use_older   <= 1'b0;
    end else begin
      read_kind   <= launch_kind;
      write_kind  <= read_kind;
      newer_valid <= writes;
      // A read meets the write of the update before it and the write in its
      // own cycle, whose read result the macro leaves undefined
      use_newer   <= read_writes & writes & (read_op.addr == write_op.addr);
      use_older   <= read_writes & newer_valid & (read_op.addr == newer_addr);
    end
  end

  // The macro output goes straight into a flop
  always_ff @(posedge clk) begin
    read_op    <= launch_op;
    write_op   <= read_op;
    read_data  <= mem_rdata;
    newer_addr <= write_op.addr;
    newer_data <= write_data[23:0];
    older_data <= newer_data;
    if (write_kind == OP_MOVE_FROM) begin
      carry_area <= area;
    end
  end

  always_comb begin
    if (use_newer) begin
      entry = newer_data;
    end else if (use_older) begin
      entry = older_data;
    end else begin
      entry = read_data;
    end
  end

  assign area = entry[COMP_AREA_BITS-1:0];
  assign tag  = entry[COMP_AREA_BITS +: TAG_BITS];

  always_comb begin
    if (write_kind == OP_MOVE_TO) begin
      sum = {1'b0, area} + {1'b0, carry_area};
    end else begin
      sum = {1'b0, area} + (COMP_AREA_BITS+1)'(write_op.area);
    end
    sum_sat = sum[COMP_AREA_BITS] ? AREA_LIMIT : sum[COMP_AREA_BITS-1:0];
  end

  // Entry is {parent, tag, area}. The parent records each merge, and lookups
  // use the merge map instead.
  always_comb begin
    case (write_kind)
      OP_MOVE_FROM: write_data = {move_root, tag, {COMP_AREA_BITS{1'b0}}};
      OP_MOVE_TO:   write_data = {write_op.addr, tag, sum_sat};
      OP_FOLD:      write_data = {write_op.addr, write_op.tag, sum_sat};
      default:      write_data = '0;
    endcase
  end

  assign mem_write      = writes;
  assign mem_write_addr = write_op.addr;
  assign mem_wdata      = write_data;

  // Close results
  assign result_valid = (write_kind == OP_CLOSE);
  assign result_tag   = tag;
  assign result_area  = area;
  assign result_sat   = (area == AREA_LIMIT);

  assign close_in_flight = {1'b0, read_kind == OP_CLOSE} + {1'b0, write_kind == OP_CLOSE};

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic updates_in_flight;

  assign updates_in_flight = (read_kind == OP_MOVE_FROM) | (read_kind == OP_MOVE_TO) | (read_kind == OP_FOLD)
                           | (write_kind == OP_MOVE_FROM) | (write_kind == OP_MOVE_TO) | (write_kind == OP_FOLD);

  assign ops_idle = ~move_second & ~updates_in_flight;
  assign busy     = sweeping | move_second | read_writes | writes;

endmodule
