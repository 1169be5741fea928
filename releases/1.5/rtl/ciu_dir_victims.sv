module ciu_dir_victims
  import ciu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] notice_kind,
  input  logic [LINE_BITS-1:0] notice_line,
  input  logic [BANKS-1:0][LINE_BITS-1:0] lookup_line,
  input  logic [BANKS-1:0] line_read,
  input  logic [BANKS-1:0][63:0] read_data,
  output logic notice_priority,
  output logic [BANKS-1:0] notice_read,
  output logic [6:0] notice_set,
  output logic write_enable,
  output logic [6:0] write_set,
  output logic [63:0] write_data,
  output logic [63:0] write_mask,
  output logic [BANKS-1:0] lookup_needs_read,
  output logic [BANKS-1:0][1:0] lookup_ways,
  output logic [BANKS-1:0] lookup_matched,
  output logic [BANKS-1:0] lookup_dirty,
  output logic [BANKS-1:0] lookup_overflow,
  output logic overflow_sticky,
  output logic [7:0] overflow_count,
  output logic marks_clear,
  output logic mark_swap,
  output logic busy
);

  // a waiting head takes a port as soon as a second notice queues behind it, which bounds
  // the queue at two
  localparam int NOTICE_DEPTH = 2;

  // the counter stops at 128, the most writebacks that can be pending
  localparam logic [7:0] OVERFLOW_LIMIT = 8'd128;

  // Marks are swapped every 1,024 cycles and dropped at the second swap, so a mark outlives its
  // victim's writeback done, which the mesh stop sends within WRITEBACK_MAX = 1,000 cycles.
  localparam int SWAP_BITS = 10;

  typedef struct packed {
    logic dirty;
    logic [LINE_BITS-1:0] line;
  } notice_t;

  function automatic logic [6:0] set_of(input logic [13:0] line);
    return line[6:0] ^ line[13:7];
  endfunction

  logic [1:0] way_valid [128];
  logic [127:0] recent_marks;
  logic [127:0] older_marks;
  logic [SWAP_BITS-1:0] swap_timer;
  logic [7:0] spill_count;
  logic [8:0] spill_sum;
  logic [7:0] next_spill;
  logic spill_drained;
  logic marks_dropped;
  logic spill_up;
  logic spill_down;

  logic spare_valid;
  logic [LINE_BITS-1:0] spare_line;
  logic head_spare_done;
  logic head_spare_write;
  logic head_spill;

  notice_t queue [NOTICE_DEPTH];
  logic [1:0] queue_count;
  logic notice_victim;

  logic head_valid;
  notice_t head;
  logic [6:0] head_set;
  logic [1:0] head_ways;
  logic head_needs_read;
  logic head_to_port;
  logic head_pop;
  logic head_way;
  logic head_overflow;
  logic head_miss;
  logic [BANKS-1:0] port_free;

  logic flight_valid;
  logic [LINE_BITS-1:0] flight_line;
  logic [6:0] flight_set;
  logic [1:0] flight_ways;
  logic [1:0] flight_bank;
  // the stored valid bits are never read back because the flops hold the live copy
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] flight_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] flight_clear;
  logic [1:0] flight_hit;
  logic flight_miss;
  logic flight_spare;

  logic [7:0] next_count;
  logic [7:0] count_up;
  logic [7:0] count_down;
  logic [7:0] count_down_twice;
  logic flight_down;
  logic head_down;
  logic next_sticky;
  logic clear_marks;

  // dirty evictions and writeback dones
  assign notice_victim = notice_kind == EVICT_DIRTY || notice_kind == EVICT_WRITEBACK_DONE;

  // queue head
  assign head_valid = queue_count != '0;
  assign head = queue[0];
  assign head_set = set_of(head.line[13:0]);
  assign head_ways = way_valid[head_set];
  assign head_needs_read = head_valid && !head.dirty && (|head_ways);
  assign head_way = head_ways[0];
  assign head_overflow = head_valid && head.dirty && (&head_ways);
  assign head_miss = head_valid && !head.dirty && (head_spare_done || !(|head_ways));

  // The first victim to find its set full is kept whole in the spare entry, so that only its
  // own line waits for it. Later ones mark their set while the spare is taken.
  assign head_spare_done = head_valid && !head.dirty && spare_valid && spare_line == head.line;
  assign head_spare_write = head_overflow && !spare_valid;
  assign head_spill = head_overflow && spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (head_spare_write) begin
      spare_valid <= 1'b1;
    end else if (head_spare_done) begin
      spare_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_spare_write) begin
      spare_line <= head.line;
    end
  end

  // A writeback done reads whichever table port no line uses, because the four tables are
  // replicas. Bank 0 gives up its line when the queue is full, and for a writeback done of the
  // spare's line whose set has a valid way, so that it frees the spare in the cycle of its read.
  // That read clears the way of a duplicate dirty eviction of the same line.
  assign notice_priority = head_needs_read && (queue_count == 2'd2 || head_spare_done);
  assign port_free = ~line_read;
  assign head_to_port = head_needs_read && (|port_free);
  assign head_pop = head_valid && (head.dirty || !head_needs_read || head_to_port);

  always_comb begin
    notice_read = '0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (port_free[bank]) begin
        notice_read = '0;
        notice_read[bank] = head_to_port;
      end
    end
  end

  assign notice_set = head_set;

  // shift queue
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < NOTICE_DEPTH; slot++) begin
      if (head_pop && slot < NOTICE_DEPTH - 1) begin
        queue[slot] <= queue[slot + 1];
      end
      if (notice_victim && 2'(slot) == queue_count - 2'(head_pop)) begin
        queue[slot] <= '{dirty: notice_kind == EVICT_DIRTY, line: notice_line};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(notice_victim) - 2'(head_pop);
    end
  end

  // dirty eviction into a free way of every table
  assign write_enable = head_valid && head.dirty && !(&head_ways);
  assign write_set = head_set;
  assign write_data = {2{1'b1, head.line[LINE_BITS-1:7]}};
  assign write_mask = head_way ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // writeback done with its set read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= head_to_port;
    end
  end

  always_ff @(posedge clk) begin
    if (head_to_port) begin
      flight_line <= head.line;
      flight_set <= head_set;
      flight_ways <= head_ways & ~((flight_set == head_set) ? flight_clear : 2'b00);
      flight_bank <= 2'(notice_read[1] || notice_read[3]) | {notice_read[2] || notice_read[3], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    flight_spare <= head_spare_done;
  end

  // ways are taken at the read, less those that the previous writeback done clears in that cycle
  assign flight_data = read_data[flight_bank];
  assign flight_hit[0] = flight_valid && flight_ways[0] && flight_data[30:0] == flight_line[LINE_BITS-1:7];
  assign flight_hit[1] = flight_valid && flight_ways[1] && flight_data[62:32] == flight_line[LINE_BITS-1:7];
  // a duplicate dirty eviction can hold the line in both ways, and one writeback done ends both
  assign flight_clear[0] = flight_hit[0];
  assign flight_clear[1] = flight_hit[1];
  assign flight_miss = flight_valid && !(|flight_hit);

  // way valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int set = 0; set < 128; set++) begin
        way_valid[set] <= 2'b00;
      end
    end else begin
      if (flight_valid) begin
        way_valid[flight_set] <= way_valid[flight_set] & ~flight_clear;
      end
      if (write_enable) begin
        way_valid[head_set][head_way] <= 1'b1;
      end
    end
  end

  // overflow counter, the spare included, the older notice counted first
  // the spare's victim was counted down at the head
  assign flight_down = !overflow_sticky && flight_miss && !flight_spare;
  assign head_down = !overflow_sticky && head_miss;
  assign count_up = overflow_count + 8'd1;
  assign count_down = overflow_count - 8'd1;
  assign count_down_twice = overflow_count - 8'd2;

  always_comb begin
    next_count = overflow_count;
    next_sticky = overflow_sticky;
    if (head_overflow) begin
      if (flight_down) begin
        next_count = (overflow_count == 8'd0) ? 8'd1 : overflow_count;
      end else if (overflow_count == OVERFLOW_LIMIT) begin
        next_sticky = 1'b1;
      end else begin
        next_count = count_up;
      end
    end else if (flight_down && head_down) begin
      next_count = (overflow_count > 8'd1) ? count_down_twice : 8'd0;
    end else if (flight_down || head_down) begin
      next_count = (overflow_count != 8'd0) ? count_down : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_count <= '0;
      overflow_sticky <= 1'b0;
    end else begin
      overflow_count <= next_count;
      overflow_sticky <= next_sticky;
    end
  end

  // spilled victims alone, so that the spare's victim keeps no set marked
  assign spill_up = head_spill && !overflow_sticky && !next_sticky;
  assign spill_down = head_down && !head_spare_done;
  // The count-downs belong to older notices than a spill of the same cycle, so they are applied first. The marks
  // are cleared when they take the count to 0, also when that spill counts it up again and keeps its own mark.
  assign spill_sum = {1'b0, spill_count} - 9'(flight_down) - 9'(spill_down);
  assign spill_drained = spill_sum[8] || spill_sum[7:0] == 8'd0;
  assign next_spill = (spill_drained ? 8'd0 : spill_sum[7:0]) + 8'(spill_up);
  assign clear_marks = spill_count != 8'd0 && spill_drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_count <= '0;
      marks_dropped <= 1'b0;
    end else begin
      spill_count <= next_spill;
      marks_dropped <= clear_marks;
    end
  end

  // lines looked up before the marks were cleared are released with the lines that wait for them
  assign marks_clear = spill_count == 8'd0 || marks_dropped;

  // mark ageing, stopped by the sticky error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_timer <= '0;
    end else begin
      swap_timer <= swap_timer + 1'b1;
    end
  end

  assign mark_swap = (&swap_timer) && !overflow_sticky;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_marks <= '0;
      older_marks <= '0;
    end else begin
      if (clear_marks) begin
        recent_marks <= '0;
        older_marks <= '0;
      end else if (mark_swap) begin
        recent_marks <= '0;
        older_marks <= recent_marks;
      end
      if (head_spill) begin
        recent_marks[head_set] <= 1'b1;
      end
    end
  end

  // each bank's line against the tables, the spare and every notice not yet in them
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_lookup
    logic [6:0] lookup_set;

    assign lookup_set = set_of(lookup_line[bank][13:0]);
    assign lookup_ways[bank] = way_valid[lookup_set];
    assign lookup_needs_read[bank] = |way_valid[lookup_set];
    assign lookup_overflow[bank] = recent_marks[lookup_set] || older_marks[lookup_set];

    always_comb begin
      lookup_matched[bank] = spare_valid && spare_line == lookup_line[bank];
      lookup_dirty[bank] = lookup_matched[bank];
      if (flight_valid && flight_line == lookup_line[bank]) begin
        lookup_matched[bank] = 1'b1;
        lookup_dirty[bank] = 1'b0;
      end
      for (int slot = 0; slot < NOTICE_DEPTH; slot++) begin
        if (2'(slot) < queue_count && queue[slot].line == lookup_line[bank]) begin
          lookup_matched[bank] = 1'b1;
          lookup_dirty[bank] = queue[slot].dirty;
        end
      end
      if (notice_victim && notice_line == lookup_line[bank]) begin
        lookup_matched[bank] = 1'b1;
        lookup_dirty[bank] = notice_kind == EVICT_DIRTY;
      end
    end
  end

  assign busy = head_valid || flight_valid;

endmodule
