module ciu_dir_hold_buffer
  import ciu_pkg::*;
#(
  parameter int ENTRIES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic insert_possible,
  input  logic insert,
  input  bank_line_t insert_record,
  input  logic insert_victim,
  input  logic insert_overflow,
  input  logic notice_dirty,
  input  logic notice_done,
  input  logic [LINE_BITS-1:0] notice_line,
  input  logic overflow_clear,
  input  logic mark_swap,
  input  logic issue,
  output logic [2:0] free_count,
  output logic ready,
  output logic ready_blocked,
  output bank_line_t ready_record,
  output logic busy
);

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] waiting_victim;
  logic [ENTRIES-1:0] waiting_overflow;
  logic [ENTRIES-1:0] swapped;
  logic [ENTRIES-1:0] dirty_match;
  logic [ENTRIES-1:0] selected;
  logic [ENTRIES-1:0] released;
  logic [ENTRIES-1:0] load;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] unload;
  logic [ENTRIES-1:0] entry_clk;
  logic [ENTRIES-1:0] overflow_cleared;
  bank_line_t record [ENTRIES];

  // lowest free entry takes the line
  always_comb begin
    first_free = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!valid[entry]) begin
        first_free = '0;
        first_free[entry] = 1'b1;
      end
    end
  end

  assign load = first_free & {ENTRIES{insert}};

  // lowest released entry leaves first
  assign released = valid & ~waiting_victim & ~waiting_overflow;
  assign ready = |released;

  always_comb begin
    selected = '0;
    ready_record = record[0];
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (released[entry]) begin
        selected = '0;
        selected[entry] = 1'b1;
        ready_record = record[entry];
      end
    end
  end

  // A released line whose own dirty eviction arrives now must not leave, because the arbiter compares
  // its pushes only with the notices of that cycle and the one before.
  assign ready_blocked = |(selected & dirty_match);
  assign unload = selected & {ENTRIES{issue}};

  always_comb begin
    free_count = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free_count = free_count + 3'(!valid[entry]);
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic line_match;
    logic done_match;
    bank_line_t stored;

    assign line_match = notice_line == record[entry].body.line;
    assign done_match = notice_done && line_match;
    assign dirty_match[entry] = notice_dirty && line_match;
    assign overflow_cleared[entry] = valid[entry] && waiting_overflow[entry]
                                     && (overflow_clear || (mark_swap && swapped[entry]));

    ciu_clock_gate u_gate (
      .clk(clk),
      .enable((first_free[entry] && insert_possible) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      stored <= insert_record;
    end

    assign record[entry] = stored;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[entry] <= 1'b0;
        waiting_victim[entry] <= 1'b0;
        waiting_overflow[entry] <= 1'b0;
        swapped[entry] <= 1'b0;
      end else if (load[entry]) begin
        valid[entry] <= 1'b1;
        waiting_victim[entry] <= insert_victim;
        waiting_overflow[entry] <= insert_overflow && !overflow_clear;
        swapped[entry] <= 1'b0;
      end else begin
        if (unload[entry]) begin
          valid[entry] <= 1'b0;
        end
        if (dirty_match[entry]) begin
          waiting_victim[entry] <= 1'b1;
        end else if (done_match) begin
          waiting_victim[entry] <= 1'b0;
        end
        if (overflow_cleared[entry]) begin
          waiting_overflow[entry] <= 1'b0;
        end
        if (mark_swap) begin
          swapped[entry] <= 1'b1;
        end
      end
    end
  end

  // Every mark that held a line was set before the line was held, so the line is free once two
  // swaps have passed since. The clock runs meanwhile to keep that bound.
  assign busy = |(valid & waiting_overflow);

endmodule
