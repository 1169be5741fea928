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
  logic [DEPTH-1:0] read_select_next;
  logic [DEPTH-1:0] full_with_push;
  logic [DEPTH-1:0] ready_entry;
  logic [DEPTH-1:0] held_entry;
  logic [DEPTH-1:0] notice_match;
  bank_line_t entry [DEPTH];
  logic push_notice_match;
  logic push_previous_match;
  logic push_blocked;

  // one-hot pointers
  assign read_select_next = {read_select[DEPTH-2:0], read_select[DEPTH-1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      full_entry <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= read_select_next;
      end
      full_entry <= (full_entry | (write_select & {DEPTH{push}})) & ~(read_select & {DEPTH{pop}});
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

  // The head's readiness is kept in a flop of its own, chosen by the pop, so that the channel choice
  // starts from one flop and not from the pointers and their fan-out.
  assign full_with_push = full_entry | (write_select & {DEPTH{push}});
  assign ready_entry = full_with_push & ~blocked_next;
  assign held_entry = full_with_push & blocked_next;
  assign head_blocked = |(blocked_next & read_select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked <= '0;
      head_ready <= 1'b0;
      head_held <= 1'b0;
    end else begin
      blocked <= blocked_next;
      head_ready <= pop ? |(ready_entry & read_select_next) : |(ready_entry & read_select);
      head_held <= pop ? |(held_entry & read_select_next) : |(held_entry & read_select);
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
