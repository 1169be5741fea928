module ciu_top_cmd_queue
  import ciu_pkg::*;
#(
  parameter int DEPTH = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  bank_line_t push_data,
  input  logic pop,
  input  logic notice_dirty,
  input  logic notice_done,
  input  logic [LINE_BITS-1:0] notice_line,
  input  logic previous_dirty,
  input  logic [LINE_BITS-1:0] previous_line,
  input  logic aside_free,
  output logic not_empty,
  output logic head_ready,
  output logic head_held,
  output logic head_blocked,
  output bank_line_t head
);

  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] full_entry;
  logic [DEPTH-1:0] blocked;
  logic [DEPTH-1:0] blocked_next;
  logic [DEPTH-1:0] full_next;
  logic [DEPTH-1:0] ready_entry;
  logic [DEPTH-1:0] held_entry;
  logic [DEPTH-1:0] choice [2];
  logic [DEPTH-1:0] oldest;
  logic [DEPTH-1:0] free_next;
  logic [DEPTH-1:0] write_select_next;
  logic [DEPTH-1:0] notice_match;
  logic [DEPTH-1:0][DEPTH-1:0] older;
  logic [DEPTH-1:0][DEPTH-1:0] older_next;
  bank_line_t entry [DEPTH];
  logic push_notice_match;
  logic push_previous_match;
  logic push_blocked;

  // Entries are written into the lowest free slot and leave in any order, so an age matrix keeps their order.
  // older[i][j] with i < j says that entry i was written before entry j, and a write sets its own row and column.
  assign full_next = (full_entry | (write_select & {DEPTH{push}})) & ~(read_select & {DEPTH{pop}});
  assign free_next = ~full_next;

  always_comb begin
    write_select_next = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (free_next[i]) begin
        write_select_next = '0;
        write_select_next[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      full_entry <= '0;
    end else begin
      write_select <= write_select_next;
      full_entry <= full_next;
    end
  end

  always_comb begin
    older_next = older;
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = i + 1; j < DEPTH; j++) begin
        if (push && write_select[j]) begin
          older_next[i][j] = 1'b1;
        end else if (push && write_select[i]) begin
          older_next[i][j] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = i + 1; j < DEPTH; j++) begin
        older[i][j] <= older_next[i][j];
      end
    end
  end

  // one gated entry each, so the data flops need no load enable
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    bank_line_t data;

    ciu_clock_gate u_gate (
      .clk(clk),
      .enable((push && write_select[i]) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[i] = data;
    assign notice_match[i] = (notice_dirty || notice_done) && entry[i].body.line == notice_line;
  end

  // A line arriving from the bank is also compared with the dirty eviction of the cycle before, because
  // the bank only holds lines that it issues two cycles or more after the notice reaches it. The newer
  // notice wins, so a writeback done right behind its eviction leaves the line free.
  assign push_notice_match = (notice_dirty || notice_done) && push_data.body.line == notice_line;
  assign push_previous_match = previous_dirty && push_data.body.line == previous_line;
  assign push_blocked = push_notice_match ? notice_dirty : push_previous_match;

  // victim hold per entry
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_select[i]) begin
        blocked_next[i] = push_blocked;
      end else if (notice_match[i]) begin
        blocked_next[i] = notice_dirty;
      end else begin
        blocked_next[i] = blocked[i];
      end
    end
  end

  // The head is the oldest entry that no victim blocks. While the aside register is free, the oldest held entry
  // is shown instead for one cycle, so that the arbiter moves it aside. The choice is made a cycle ahead and kept
  // in the one-hot read_select, with its readiness in flops of their own, so that the channel choice starts from
  // flops. The aside register's state is taken from its flop, so a queue may show a held entry in the cycle after
  // the register was taken, and loses that cycle.
  // The pop, the push and the notice compares all come late in the cycle, so the search runs on the entries held
  // before this cycle and their victim state from the flops, once as if the shown entry stays and once as if it
  // leaves, and the pop picks one. A line pushed in this cycle is the youngest and counts as free, so it is chosen
  // only when nothing older is. The compares only decide whether the chosen line is shown ready or held, so a
  // notice of this cycle changes the choice one cycle later.
  function automatic logic [DEPTH-1:0] oldest_of(input logic [DEPTH-1:0] candidates,
                                                 input logic [DEPTH-1:0][DEPTH-1:0] order);
    logic [DEPTH-1:0] found;
    for (int i = 0; i < DEPTH; i++) begin
      found[i] = candidates[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j < i && candidates[j] && order[j][i]) begin
          found[i] = 1'b0;
        end
        if (j > i && candidates[j] && !order[i][j]) begin
          found[i] = 1'b0;
        end
      end
    end
    return found;
  endfunction

  assign ready_entry = full_entry & ~blocked;
  assign held_entry = full_entry & blocked;

  for (genvar popped = 0; popped < 2; popped++) begin : g_search
    logic [DEPTH-1:0] ready_left;
    logic [DEPTH-1:0] held_left;
    logic take_held;

    assign ready_left = ready_entry & ~(read_select & {DEPTH{popped == 1}});
    assign held_left = held_entry & ~(read_select & {DEPTH{popped == 1}});
    assign take_held = |held_left && (aside_free || !(|ready_left || push));
    assign choice[popped] = take_held ? oldest_of(held_left, older)
                          : |ready_left ? oldest_of(ready_left, older)
                          : write_select & {DEPTH{push}};
  end

  assign oldest = pop ? choice[1] : choice[0];
  assign head_blocked = |(blocked_next & read_select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked <= '0;
      read_select <= '0;
      head_ready <= 1'b0;
      head_held <= 1'b0;
    end else begin
      blocked <= blocked_next;
      read_select <= oldest;
      head_ready <= |(oldest & ~blocked_next);
      head_held <= |(oldest & blocked_next);
    end
  end

  // head as an and-or of the one-hot read pointer
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entry[i] & {BANK_REC_BITS{read_select[i]}});
    end
  end

  assign not_empty = |full_entry;

endmodule
