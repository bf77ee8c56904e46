// ============================================================================
// label_table.sv
// Equivalence table updates in line order
// ============================================================================

module label_table
  import hessian_bdet_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       flush,

  // Work of one pass, in order: flushes, join, merge, line end
  input  logic                       push_valid,
  input  logic [1:0]                 push_flush,
  input  logic [1:0][LABEL_BITS-1:0] push_root,
  input  logic [1:0][TAG_BITS-1:0]   push_tag,
  input  logic [1:0][12:0]           push_area,
  input  logic                       push_join,
  input  logic [LABEL_BITS-1:0]      push_join_label,
  input  logic                       push_merge,
  input  logic [LABEL_BITS-1:0]      push_merge_from,
  input  logic [LABEL_BITS-1:0]      push_merge_to,
  input  logic                       push_end,
  output logic                       push_room,
  output logic                       end_pending,
  output logic                       sweeping,

  // Line end and closes
  input  logic                       marker_ok,
  output logic                       marker,
  input  logic                       close_enable,
  input  logic                       any_closing,
  input  logic [LABEL_BITS-1:0]      closing_label,
  input  logic [2:0]                 close_room,
  output logic [1:0]                 close_in_flight,
  output logic                       result_valid,
  output logic [TAG_BITS-1:0]        result_tag,
  output logic [COMP_AREA_BITS-1:0]  result_area,
  output logic                       result_sat,

  // Label events, in table order
  output logic                       touch_valid,
  output logic                       absorb_valid,
  output logic                       close_valid,
  output logic [LABEL_BITS-1:0]      event_label,

  // Table memory: port A reads, port B writes
  output logic                       mem_read,
  output logic [7:0]                 mem_read_addr,
  input  logic [23:0]                mem_rdata,
  output logic                       mem_write,
  output logic [7:0]                 mem_write_addr,
  output logic [31:0]                mem_wdata,

  output logic                       busy
);

  localparam int                        QUEUE      = 4;
  localparam logic [COMP_AREA_BITS-1:0] AREA_LIMIT = '1;

  typedef struct packed {
    logic [3:0]                 flush;
    logic [3:0][LABEL_BITS-1:0] root;
    logic [3:0][TAG_BITS-1:0]   tag;
    logic [3:0][12:0]           area;
    logic                       joined;
    logic [LABEL_BITS-1:0]      join_label;
    logic                       merge;
    logic [LABEL_BITS-1:0]      merge_from;
    logic [LABEL_BITS-1:0]      merge_to;
    logic                       line_end;
  } work_t;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_INIT,
    OP_FLUSH,
    OP_MERGE_FROM,
    OP_MERGE_TO,
    OP_CLOSE
  } op_kind_t;

  typedef struct packed {
    logic [7:0]            addr;
    logic [LABEL_BITS-1:0] root;
    logic [TAG_BITS-1:0]   tag;
    logic [12:0]           area;
  } op_t;

  // --------------------------------------------------------------------------
  // Flush combining
  // --------------------------------------------------------------------------

  // The last two flushed roots are held back and take the areas of later
  // flushes to the same roots, so that a line of short segments of one or two
  // components costs one table update a root. A flush to a third root sends
  // the least recent one to the table. Held roots follow each merge, and the
  // line end releases both. The order of touches and areas within a line does
  // not change a result.
  logic [1:0]                 held_valid;
  logic [1:0][LABEL_BITS-1:0] held_root;
  logic [1:0][TAG_BITS-1:0]   held_tag;
  logic [1:0][12:0]           held_area;
  logic [1:0]                 next_valid;
  logic [1:0][LABEL_BITS-1:0] next_root;
  logic [1:0][TAG_BITS-1:0]   next_tag;
  logic [1:0][12:0]           next_area;
  logic [3:0]                 out_flush;
  logic [3:0][LABEL_BITS-1:0] out_root;
  logic [3:0][TAG_BITS-1:0]   out_tag;
  logic [3:0][12:0]           out_area;
  logic                       queue_push;

  // Entry 0 is the most recent
  always_comb begin
    logic [2:0]          count;
    logic [TAG_BITS-1:0] hit_tag;
    logic [12:0]         hit_area;
    next_valid = held_valid;
    next_root  = held_root;
    next_tag   = held_tag;
    next_area  = held_area;
    out_flush  = '0;
    out_root   = '0;
    out_tag    = '0;
    out_area   = '0;
    count      = '0;
    hit_tag    = '0;
    hit_area   = '0;
    for (int k = 0; k < 2; k++) begin
      if (push_flush[k]) begin
        if (next_valid[0] && next_root[0] == push_root[k]) begin
          next_area[0] = next_area[0] + push_area[k];
        end else if (next_valid[1] && next_root[1] == push_root[k]) begin
          hit_tag       = next_tag[1];
          hit_area      = next_area[1] + push_area[k];
          next_root[1]  = next_root[0];
          next_tag[1]   = next_tag[0];
          next_area[1]  = next_area[0];
          next_valid[1] = next_valid[0];
          next_root[0]  = push_root[k];
          next_tag[0]   = hit_tag;
          next_area[0]  = hit_area;
          next_valid[0] = 1'b1;
        end else begin
          if (next_valid[1]) begin
            out_flush[count[1:0]] = 1'b1;
            out_root[count[1:0]]  = next_root[1];
            out_tag[count[1:0]]   = next_tag[1];
            out_area[count[1:0]]  = next_area[1];
            count                 = count + 3'd1;
          end
          next_root[1]  = next_root[0];
          next_tag[1]   = next_tag[0];
          next_area[1]  = next_area[0];
          next_valid[1] = next_valid[0];
          next_root[0]  = push_root[k];
          next_tag[0]   = push_tag[k];
          next_area[0]  = push_area[k];
          next_valid[0] = 1'b1;
        end
      end
    end
    if (push_end) begin
      for (int e = 1; e >= 0; e--) begin
        if (next_valid[e]) begin
          out_flush[count[1:0]] = 1'b1;
          out_root[count[1:0]]  = next_root[e];
          out_tag[count[1:0]]   = next_tag[e];
          out_area[count[1:0]]  = next_area[e];
          count                 = count + 3'd1;
        end
      end
      next_valid = '0;
    end
    if (push_merge) begin
      for (int e = 0; e < 2; e++) begin
        if (next_root[e] == push_merge_from) begin
          next_root[e] = push_merge_to;
        end
      end
    end
  end

  assign queue_push = push_valid & ((out_flush != '0) | push_join | push_merge | push_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else if (flush) begin
      held_valid <= '0;
    end else if (push_valid) begin
      held_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      held_root <= next_root;
      held_tag  <= next_tag;
      held_area <= next_area;
    end
  end

  // --------------------------------------------------------------------------
  // Work queue
  // --------------------------------------------------------------------------

  work_t      queue [QUEUE];
  logic [1:0] queue_read;
  logic [1:0] queue_write;
  logic [2:0] queue_count;
  logic [2:0] part;
  logic [1:0] ends_queued;
  logic       queue_pop;
  work_t      head;
  logic [7:0] parts;

  // The pass registers its work, so one push may be on its way
  assign push_room   = ({1'b0, queue_count} + {3'd0, push_valid}) < 4'(QUEUE);
  assign end_pending = (ends_queued != 2'd0) | (push_valid & push_end);
  assign head        = queue[queue_read];

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= '{
        flush:      out_flush,
        root:       out_root,
        tag:        out_tag,
        area:       out_area,
        joined:     push_join,
        join_label: push_join_label,
        merge:      push_merge,
        merge_from: push_merge_from,
        merge_to:   push_merge_to,
        line_end:   push_end
      };
    end
  end

  // Parts of the head, in launch order
  assign parts = {head.line_end, head.merge, head.merge, head.joined, head.flush};

  // --------------------------------------------------------------------------
  // Launch
  // --------------------------------------------------------------------------

  logic [7:0] sweep_addr;
  logic [2:0] next_part;
  logic       has_part;
  logic       more_parts;
  logic       part_blocked;
  logic       launch_part;
  logic       launch_close;
  op_kind_t   launch_kind;
  op_t        launch_op;

  always_comb begin
    next_part  = 3'd0;
    has_part   = 1'b0;
    more_parts = 1'b0;
    for (int i = 7; i >= 0; i--) begin
      if (parts[i] && (3'(i) >= part)) begin
        next_part = 3'(i);
        has_part  = 1'b1;
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (parts[i] && (3'(i) > next_part)) begin
        more_parts = 1'b1;
      end
    end
  end

  assign part_blocked = (next_part == 3'd7) & ~marker_ok;
  assign launch_part   = ~sweeping & (queue_count != 3'd0) & has_part & ~part_blocked;
  assign launch_close  = ~sweeping & ~launch_part & close_enable & any_closing
                      & (close_room > {1'b0, close_in_flight});
  assign queue_pop    = launch_part & ~more_parts;
  assign marker       = launch_part & (next_part == 3'd7);

  always_comb begin
    launch_kind = OP_NONE;
    launch_op   = '{addr: '0, root: '0, tag: '0, area: '0};
    if (sweeping) begin
      launch_kind    = OP_INIT;
      launch_op.addr = sweep_addr;
    end else if (launch_part) begin
      case (next_part)
        3'd0: begin
          launch_kind = OP_FLUSH;
          launch_op   = '{addr: head.root[0], root: head.root[0], tag: head.tag[0], area: head.area[0]};
        end
        3'd1: begin
          launch_kind = OP_FLUSH;
          launch_op   = '{addr: head.root[1], root: head.root[1], tag: head.tag[1], area: head.area[1]};
        end
        3'd2: begin
          launch_kind = OP_FLUSH;
          launch_op   = '{addr: head.root[2], root: head.root[2], tag: head.tag[2], area: head.area[2]};
        end
        3'd3: begin
          launch_kind = OP_FLUSH;
          launch_op   = '{addr: head.root[3], root: head.root[3], tag: head.tag[3], area: head.area[3]};
        end
        3'd5: begin
          launch_kind = OP_MERGE_FROM;
          launch_op   = '{addr: head.merge_from, root: head.merge_to, tag: '0, area: '0};
        end
        3'd6: begin
          launch_kind = OP_MERGE_TO;
          launch_op   = '{addr: head.merge_to, root: head.merge_to, tag: '0, area: '0};
        end
        default: begin
        end
      endcase
    end else if (launch_close) begin
      launch_kind    = OP_CLOSE;
      launch_op.addr = closing_label;
    end
  end

  // Label events
  assign touch_valid  = launch_part & (next_part <= 3'd3);
  assign absorb_valid = launch_part & ((next_part == 3'd4) | (next_part == 3'd5));
  assign close_valid  = launch_close;

  always_comb begin
    if (!launch_part) begin
      event_label = closing_label;
    end else begin
      case (next_part)
        3'd0:    event_label = head.root[0];
        3'd1:    event_label = head.root[1];
        3'd2:    event_label = head.root[2];
        3'd3:    event_label = head.root[3];
        3'd4:    event_label = head.join_label;
        default: event_label = head.merge_from;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
      part        <= '0;
      ends_queued <= '0;
      sweeping    <= 1'b1;
      sweep_addr  <= '0;
    end else if (flush) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
      part        <= '0;
      ends_queued <= '0;
      sweeping    <= 1'b1;
      sweep_addr  <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
        part       <= '0;
      end else if (launch_part) begin
        part       <= next_part + 3'd1;
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
      ends_queued <= ends_queued + {1'b0, push_valid & push_end} - {1'b0, marker};
      if (sweeping) begin
        sweep_addr <= sweep_addr + 8'd1;
        if (sweep_addr == 8'hFF) begin
          sweeping <= 1'b0;
        end
      end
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
      // A read meets the write of the op before it and the write in its own
      // cycle, whose read result the macro leaves undefined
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
    if (write_kind == OP_MERGE_FROM) begin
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
    if (write_kind == OP_MERGE_TO) begin
      sum = {1'b0, area} + {1'b0, carry_area};
    end else begin
      sum = {1'b0, area} + (COMP_AREA_BITS+1)'(write_op.area);
    end
    sum_sat = sum[COMP_AREA_BITS] ? AREA_LIMIT : sum[COMP_AREA_BITS-1:0];
  end

  // Entry is {parent, tag, area}. The parent records each merge for the
  // table's reader, and lookups use the merge map instead.
  always_comb begin
    case (write_kind)
      OP_FLUSH:      write_data = {write_op.root, write_op.tag, sum_sat};
      OP_MERGE_FROM: write_data = {write_op.root, tag, {COMP_AREA_BITS{1'b0}}};
      OP_MERGE_TO:   write_data = {write_op.root, tag, sum_sat};
      default:       write_data = '0;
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

  assign busy = (queue_count != 3'd0) | (held_valid != '0) | read_writes | writes | sweeping;

endmodule
