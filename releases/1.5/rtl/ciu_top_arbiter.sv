module ciu_top_arbiter
  import ciu_pkg::*;
#(
  parameter int CHANNEL_CREDITS = 16
) (
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [BANKS-1:0] cmd_valid_in,
  input  bank_line_t cmd_data_in [BANKS],
  output logic [BANKS-1:0] cmd_credit,
  input  logic [BANKS-1:0] channel_credit_in,
  input  logic [1:0] notice_kind,
  input  logic [LINE_BITS-1:0] notice_line,
  input  logic [15:0] way_mask [CLASSES],
  output logic [BANKS-1:0] channel_valid,
  output command_t channel_command [BANKS],
  output logic wake
);

  localparam int CREDIT_BITS = $clog2(CHANNEL_CREDITS + 1);

  logic [BANKS-1:0] channel_credit;
  logic [BANKS-1:0] queued;
  logic [BANKS-1:0] waiting;
  logic [BANKS-1:0] held;
  logic [BANKS-1:0] head_blocked;
  logic [BANKS-1:0] pop;
  logic [BANKS-1:0] set_aside;
  logic [BANKS-1:0] aside_turn;
  logic [BANKS-1:0] aside_go;
  logic notice_dirty;
  logic notice_done;
  logic aside_valid;
  logic previous_dirty;
  logic [LINE_BITS-1:0] previous_line;
  bank_line_t head [BANKS];
  logic [15:0] head_mask [BANKS];
  logic [15:0] aside_mask;
  logic [CREDIT_BITS-1:0] credit_count [BANKS];
  logic [BANKS-1:0] credit_nonzero;
  logic [BANKS-1:0] credit_available;
  logic [BANKS-1:0] issue;
  logic [BANKS-1:0] channel_used;
  logic [BANKS-1:0] channel_source [BANKS];
  bank_line_t selected [BANKS];
  logic [15:0] selected_mask [BANKS];

  // credit pulses from the mesh stop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_credit <= '0;
    end else begin
      channel_credit <= channel_credit_in;
    end
  end

  // victim notices from the pin registers
  assign notice_dirty = notice_kind == EVICT_DIRTY;
  assign notice_done = notice_kind == EVICT_WRITEBACK_DONE;

  // dirty eviction of the cycle before
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_dirty <= 1'b0;
    end else begin
      previous_dirty <= notice_dirty;
    end
  end

  always_ff @(posedge clk) begin
    previous_line <= notice_line;
  end

  // bank queues, written straight from the directory outputs
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_queue
    ciu_top_cmd_queue #(
      .DEPTH(CMD_QUEUE_DEPTH)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(cmd_valid_in[bank]),
      .push_data(cmd_data_in[bank]),
      .pop(pop[bank]),
      .notice_dirty(notice_dirty),
      .notice_done(notice_done),
      .notice_line(notice_line),
      .previous_dirty(previous_dirty),
      .previous_line(previous_line),
      .aside_free(!aside_valid),
      .not_empty(queued[bank]),
      .head_ready(waiting[bank]),
      .head_held(held[bank]),
      .head_blocked(head_blocked[bank]),
      .head(head[bank])
    );
  end

  // Each queue issues its oldest line that no victim blocks, so a held line stops no other. A held line is
  // still moved into the aside register while that is free, so that its queue entry and credit go back to
  // the bank. Further held lines wait in their queues, where each keeps one entry.
  logic aside_clk;
  logic aside_blocked;
  logic aside_match;
  logic aside_leaves;
  logic aside_valid_next;
  logic aside_blocked_next;
  logic [1:0] aside_bank;
  logic [1:0] aside_bank_next;
  logic [BANKS-1:0] aside_turn_next;
  bank_line_t aside;
  bank_line_t aside_source;

  always_comb begin
    set_aside = '0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (held[bank] && !aside_valid) begin
        set_aside = '0;
        set_aside[bank] = 1'b1;
      end
    end
  end

  always_comb begin
    aside_source = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      aside_source = aside_source | (head[bank] & {BANK_REC_BITS{set_aside[bank]}});
    end
  end

  ciu_clock_gate u_aside_gate (
    .clk(clk),
    .enable(|set_aside || !rst_n),
    .test_enable(scan_en),
    .gated_clk(aside_clk)
  );

  always_ff @(posedge aside_clk) begin
    aside <= aside_source;
  end

  // the aside line follows every notice, as a queue entry does
  assign aside_match = aside_valid && (notice_dirty || notice_done) && aside.body.line == notice_line;
  assign aside_valid_next = |set_aside || (aside_valid && !aside_leaves);
  assign aside_blocked_next = |set_aside ? |(head_blocked & set_aside)
                            : aside_match ? notice_dirty
                            : aside_blocked;
  assign aside_bank_next = |set_aside ? 2'(set_aside[1] || set_aside[3]) | {set_aside[2] || set_aside[3], 1'b0}
                         : aside_bank;

  always_comb begin
    aside_turn_next = '0;
    aside_turn_next[aside_bank_next] = aside_valid_next && !aside_blocked_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aside_valid <= 1'b0;
      aside_blocked <= 1'b0;
      aside_bank <= '0;
      aside_turn <= '0;
    end else begin
      aside_valid <= aside_valid_next;
      aside_blocked <= aside_blocked_next;
      aside_bank <= aside_bank_next;
      aside_turn <= aside_turn_next;
    end
  end

  // A released aside line takes its own channel ahead of its bank's queue, whose head then waits a
  // cycle, because a bank may only borrow a channel while its own has no credit.
  assign aside_go = aside_turn & credit_available;
  assign aside_leaves = |aside_go;
  assign pop = issue | set_aside;

  // channel credits, a returning credit usable at once
  always_comb begin
    for (int channel = 0; channel < BANKS; channel++) begin
      credit_available[channel] = credit_nonzero[channel] || channel_credit[channel];
    end
  end

  // own channel first, then the lowest free channel, banks in order
  always_comb begin
    logic [BANKS-1:0] free;
    issue = '0;
    channel_used = aside_go;
    for (int channel = 0; channel < BANKS; channel++) begin
      channel_source[channel] = '0;
      if (waiting[channel] && credit_available[channel] && !aside_go[channel]) begin
        issue[channel] = 1'b1;
        channel_used[channel] = 1'b1;
        channel_source[channel][channel] = 1'b1;
      end
    end
    free = credit_available & ~waiting & ~aside_go;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (waiting[bank] && !credit_available[bank]) begin
        for (int channel = 0; channel < BANKS; channel++) begin
          if (!issue[bank] && free[channel]) begin
            issue[bank] = 1'b1;
            channel_used[channel] = 1'b1;
            channel_source[channel][bank] = 1'b1;
            free[channel] = 1'b0;
          end
        end
      end
    end
  end

  // A nonzero flag is kept beside each counter so that the channel choice does not wait for a
  // compare of the count.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      credit_nonzero <= '0;
      for (int channel = 0; channel < BANKS; channel++) begin
        credit_count[channel] <= '0;
      end
    end else begin
      for (int channel = 0; channel < BANKS; channel++) begin
        if (channel_used[channel] && !channel_credit[channel]) begin
          credit_count[channel] <= credit_count[channel] - 1'b1;
          credit_nonzero[channel] <= credit_count[channel] > CREDIT_BITS'(1);
        end else if (channel_credit[channel] && !channel_used[channel]) begin
          credit_count[channel] <= credit_count[channel] + 1'b1;
          credit_nonzero[channel] <= 1'b1;
        end
      end
    end
  end

  // channel output registers
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      head_mask[bank] = way_mask[head[bank].body.cls];
    end
    aside_mask = way_mask[aside.body.cls];
    for (int channel = 0; channel < BANKS; channel++) begin
      selected[channel] = aside & {BANK_REC_BITS{aside_go[channel]}};
      selected_mask[channel] = aside_mask & {16{aside_go[channel]}};
      for (int bank = 0; bank < BANKS; bank++) begin
        selected[channel] = selected[channel] | (head[bank] & {BANK_REC_BITS{channel_source[channel][bank]}});
        selected_mask[channel] = selected_mask[channel] | (head_mask[bank] & {16{channel_source[channel][bank]}});
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      channel_valid <= '0;
      cmd_credit <= '0;
    end else begin
      channel_valid <= channel_used;
      cmd_credit <= pop;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int channel = 0; channel < BANKS; channel++) begin
      channel_command[channel].metered <= selected[channel].body.metered;
      channel_command[channel].attr <= selected[channel].body.attr;
      channel_command[channel].entry <= selected[channel].body.entry;
      channel_command[channel].lane <= selected[channel].lane;
      channel_command[channel].way_mask <= selected_mask[channel];
      channel_command[channel].allocate <= selected[channel].body.allocate;
      channel_command[channel].cls <= selected[channel].body.cls;
      channel_command[channel].slice <= selected[channel].body.slice;
      channel_command[channel].count <= selected[channel].body.count;
      channel_command[channel].offset <= selected[channel].body.offset;
      channel_command[channel].line <= selected[channel].body.line;
    end
  end

  assign wake = |channel_credit || |queued || |channel_valid || |cmd_credit || aside_valid;

endmodule
