module ciu_dir_bank
  import ciu_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic line_valid,
  input  bank_line_t line_data,
  output logic line_credit,
  output logic cmd_valid,
  output bank_line_t cmd_data,
  input  logic cmd_credit,
  input  logic [1:0] notice_kind,
  input  logic [4:0] notice_slice,
  input  logic [2:0] notice_class,
  input  logic [LINE_BITS-1:0] notice_line,
  input  logic [CLASSES-1:0][19:0] occ_limit,
  input  logic cfg_read,
  input  logic [5:0] cfg_index,
  output logic cfg_done,
  output logic [19:0] cfg_occupancy,
  output logic [ADDR_BITS-1:0] cfg_bytes,
  output logic [LINE_BITS-1:0] lookup_line,
  output logic line_read,
  output logic [63:0] victim_data,
  input  logic notice_priority,
  input  logic notice_read,
  input  logic [6:0] notice_set,
  input  logic victim_write,
  input  logic [6:0] victim_write_set,
  input  logic [63:0] victim_write_data,
  input  logic [63:0] victim_write_mask,
  input  logic lookup_needs_read,
  input  logic [1:0] lookup_ways,
  input  logic lookup_matched,
  input  logic lookup_dirty,
  input  logic lookup_overflow,
  input  logic overflow_clear,
  input  logic mark_swap,
  output logic busy
);

  // Lines held for an overflowed set can wait hundreds of cycles, and every line in flight
  // reserves an entry, so four entries leave room for two held lines at full rate.
  localparam int HOLD_ENTRIES = 6;
  // An entry asks for its drain at 128, and the seven bits below take the evictions that can reach it while drains
  // share the bank with lines and register reads.
  localparam int PENDING_BITS = 8;
  localparam logic [1:0] BANK_ID = 2'(BANK);

  // input queue
  logic candidate_valid;
  bank_line_t candidate;
  logic take_line;
  logic input_empty;

  ciu_dir_input_queue #(
    .DEPTH(DIR_INPUT_DEPTH)
  ) u_input_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(line_valid),
    .in_line(line_data),
    .out_valid(candidate_valid),
    .out_line(candidate),
    .out_take(take_line),
    .empty(input_empty)
  );

  // pending decrements
  logic notice_decrement;
  logic op_take;
  logic op_possible;
  logic [5:0] op_index;
  logic [PENDING_BITS-1:0] pending_count;
  logic drain_valid;
  logic [5:0] drain_index;

  assign notice_decrement = (notice_kind == EVICT_CLEAN || notice_kind == EVICT_DIRTY)
                            && notice_slice[1:0] == BANK_ID;

  ciu_dir_pending #(
    .PENDING_BITS(PENDING_BITS)
  ) u_pending (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .notice_valid(notice_decrement),
    .notice_index({notice_slice[4:2], notice_class}),
    .take_valid(op_take),
    .take_index(op_index),
    .take_count(pending_count),
    .drain_taken(drain_go),
    .drain_valid(drain_valid),
    .drain_index(drain_index)
  );

  // dirty victims, a replica of every other bank's table
  assign lookup_line = candidate.body.line;
  assign line_read = take_line && lookup_needs_read;

  ciu_regfile_128x64 u_victims (
    .clk(clk),
    .read_enable(notice_read || line_read),
    .read_address(notice_read ? notice_set : candidate.body.line[6:0] ^ candidate.body.line[13:7]),
    .read_data(victim_data),
    .write_enable(victim_write),
    .write_address(victim_write_set),
    .write_data(victim_write_data),
    .write_mask(victim_write_mask)
  );

  // pipeline registers
  logic s1_valid;
  logic s1_line;
  logic s1_cfg;
  bank_line_t s1_record;
  logic [5:0] s1_index;
  logic s1_from_young;
  logic s1_from_old;
  logic s1_from_table;
  logic [PENDING_BITS-1:0] s1_pending;
  logic [20:0] s1_limit;
  logic s1_limit_nonzero;
  logic [1:0] s1_ways;
  logic s1_matched;
  logic s1_dirty;
  logic s1_overflow;

  logic s2_valid;
  logic s2_line;
  logic s2_cfg;
  bank_line_t s2_record;
  logic [5:0] s2_index;
  logic [19:0] s2_occupancy;
  logic [ADDR_BITS-1:0] s2_bytes;
  logic s2_table_hit;
  logic s2_matched;
  logic s2_dirty;
  logic s2_overflow;

  logic [19:0] s3_occupancy;
  logic [ADDR_BITS-1:0] s3_bytes;

  // issue resources
  logic [3:0] credit_count;
  logic [1:0] lines_in_flight;
  logic [2:0] hold_free;
  logic hold_ready;
  logic hold_blocked;
  bank_line_t hold_record;
  logic cfg_pending;
  logic [5:0] cfg_pending_index;
  logic drain_go;
  logic drain_yield;
  logic cfg_go;
  logic line_room;
  logic [3:0] credit_available;

  assign lines_in_flight = 2'(s1_valid && s1_line) + 2'(s2_valid && s2_line);

  // slot choice, drain first
  // A drain never takes the slot right after a drain or a register read while a line or a register read waits, so
  // either waits for one drain at most, and drains still get every other slot.
  assign drain_go = drain_valid && !(drain_yield && (cfg_pending || candidate_valid));
  assign cfg_go = !drain_go && cfg_pending;
  // count a credit while it is still in the input register to keep the loop at CMD_QUEUE_DEPTH
  assign credit_available = credit_count + 4'(cmd_credit);
  assign line_room = 4'(lines_in_flight) < credit_available
                     && 3'(lines_in_flight) < hold_free
                     && !hold_ready;
  // a notice that has waited for a table port takes the slot of any line, table reader or not,
  // to keep the table lookup out of the take decision
  assign take_line = candidate_valid && !drain_go && !cfg_go && line_room && !notice_priority;
  assign op_take = drain_go || cfg_go || take_line;
  assign op_possible = drain_valid || cfg_pending || candidate_valid;
  assign op_index = drain_go ? drain_index
                  : cfg_go ? cfg_pending_index
                  : {candidate.body.slice[4:2], candidate.body.cls};

  // occupancy table
  logic [63:0] entry_valid;
  logic [63:0] occupancy_data;
  logic [19:0] class_limit;

  assign class_limit = occ_limit[candidate.body.cls];

  ciu_regfile_64x64 u_occupancy (
    .clk(clk),
    .read_enable(op_take),
    .read_address(op_index),
    .read_data(occupancy_data),
    .write_enable(s2_valid),
    .write_address(s2_index),
    .write_data({s2_bytes, s2_occupancy})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (s2_valid) begin
      entry_valid[s2_index] <= 1'b1;
    end
  end

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      drain_yield <= 1'b0;
    end else begin
      s1_valid <= op_take;
      drain_yield <= drain_go || cfg_go;
    end
  end

  // forwarding selects and limit sums are set up here to leave only the add behind the read
  // the stage loads for any slot that might be taken because s1_valid qualifies it
  logic read_stage_clk;

  ciu_clock_gate u_read_stage_gate (
    .clk(clk),
    .enable(op_possible || !rst_n),
    .test_enable(scan_en),
    .gated_clk(read_stage_clk)
  );

  always_ff @(posedge read_stage_clk) begin
    s1_line <= take_line;
    s1_cfg <= cfg_go;
    s1_record <= candidate;
    s1_index <= op_index;
    s1_from_young <= s1_valid && s1_index == op_index;
    s1_from_old <= !(s1_valid && s1_index == op_index) && s2_valid && s2_index == op_index;
    s1_from_table <= !(s1_valid && s1_index == op_index) && !(s2_valid && s2_index == op_index)
                     && entry_valid[op_index];
    s1_pending <= pending_count;
    s1_limit <= {1'b0, class_limit} + 21'(pending_count);
    s1_limit_nonzero <= class_limit != '0;
    s1_ways <= lookup_ways;
    s1_matched <= lookup_matched;
    s1_dirty <= lookup_dirty;
    s1_overflow <= lookup_overflow;
  end

  // update stage
  logic [19:0] occupancy_in;
  logic [ADDR_BITS-1:0] bytes_in;
  logic allocate;
  logic [PENDING_BITS:0] low_less;
  logic [PENDING_BITS+1:0] low_more;
  logic [19-PENDING_BITS:0] upper;
  logic [19-PENDING_BITS:0] upper_down;
  logic [19-PENDING_BITS:0] upper_up;
  logic occupancy_negative;
  logic [19:0] occupancy_less;
  logic [19:0] occupancy_more;
  logic [19:0] occupancy_out;
  logic [7:0] bytes_low;
  logic [ADDR_BITS-8:0] bytes_up;
  logic [ADDR_BITS-1:0] bytes_out;
  logic [1:0] tag_hit;
  logic notice_victim;
  logic notice_dirty;
  logic s1_notice_match;

  assign occupancy_in = ({20{s1_from_young}} & s2_occupancy)
                      | ({20{s1_from_old}} & s3_occupancy)
                      | ({20{s1_from_table}} & occupancy_data[19:0]);
  assign bytes_in = ({ADDR_BITS{s1_from_young}} & s2_bytes)
                  | ({ADDR_BITS{s1_from_old}} & s3_bytes)
                  | ({ADDR_BITS{s1_from_table}} & occupancy_data[63:20]);

  assign allocate = s1_line && s1_record.body.allocate && s1_limit_nonzero
                    && {1'b0, occupancy_in} < s1_limit;
  // subtract in the low bits only and pick the upper bits from three precomputed values,
  // because the pending count fits the low bits and the loop must stay short
  assign low_less = {1'b0, occupancy_in[PENDING_BITS-1:0]} - {1'b0, s1_pending};
  assign low_more = {2'b00, occupancy_in[PENDING_BITS-1:0]} + 1'b1 - {2'b00, s1_pending};
  assign upper = occupancy_in[19:PENDING_BITS];
  assign upper_down = upper - 1'b1;
  assign upper_up = upper + 1'b1;
  assign occupancy_negative = low_less[PENDING_BITS] && upper == '0;
  assign occupancy_less = {low_less[PENDING_BITS] ? upper_down : upper, low_less[PENDING_BITS-1:0]};
  assign occupancy_more = {low_more[PENDING_BITS+1] ? upper_down : low_more[PENDING_BITS] ? upper_up : upper,
                           low_more[PENDING_BITS-1:0]};

  // byte count
  assign bytes_low = {1'b0, bytes_in[6:0]} + {1'b0, s1_record.body.count};
  assign bytes_up = bytes_in[ADDR_BITS-1:7] + 1'b1;

  // decrements stop at zero
  always_comb begin
    if (allocate) begin
      occupancy_out = occupancy_negative ? 20'd1 : occupancy_more;
      bytes_out = {bytes_low[7] ? bytes_up : bytes_in[ADDR_BITS-1:7], bytes_low[6:0]};
    end else begin
      occupancy_out = occupancy_negative ? 20'd0 : occupancy_less;
      bytes_out = bytes_in;
    end
  end

  assign tag_hit[0] = s1_ways[0] && victim_data[30:0] == s1_record.body.line[LINE_BITS-1:7];
  assign tag_hit[1] = s1_ways[1] && victim_data[62:32] == s1_record.body.line[LINE_BITS-1:7];

  assign notice_victim = notice_kind == EVICT_DIRTY || notice_kind == EVICT_WRITEBACK_DONE;
  assign notice_dirty = notice_kind == EVICT_DIRTY;
  assign s1_notice_match = notice_victim && notice_line == s1_record.body.line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  logic update_stage_clk;

  ciu_clock_gate u_update_stage_gate (
    .clk(clk),
    .enable(s1_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(update_stage_clk)
  );

  always_ff @(posedge update_stage_clk) begin
    s2_line <= s1_line;
    s2_cfg <= s1_cfg;
    s2_record <= s1_record;
    s2_record.body.allocate <= allocate;
    s2_index <= s1_index;
    s2_occupancy <= occupancy_out;
    s2_bytes <= bytes_out;
    s2_table_hit <= |tag_hit;
    s2_matched <= s1_matched || s1_notice_match;
    s2_dirty <= s1_notice_match ? notice_dirty : s1_dirty;
    s2_overflow <= s1_overflow && !overflow_clear;
  end

  always_ff @(posedge clk) begin
    s3_occupancy <= s2_occupancy;
    s3_bytes <= s2_bytes;
  end

  // decision stage
  logic s2_notice_match;
  logic victim_hold;
  logic hold_line;
  logic issue_line;
  logic issue_held;
  logic hold_busy;

  assign s2_notice_match = notice_victim && notice_line == s2_record.body.line;
  assign victim_hold = s2_notice_match ? notice_dirty
                     : s2_matched ? s2_dirty
                     : s2_table_hit;
  assign hold_line = s2_valid && s2_line && (victim_hold || s2_overflow);
  assign issue_line = s2_valid && s2_line && !hold_line;
  assign issue_held = hold_ready && !hold_blocked && !issue_line && 4'(lines_in_flight) < credit_available;

  ciu_dir_hold_buffer #(
    .ENTRIES(HOLD_ENTRIES)
  ) u_hold_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .insert_possible(s2_valid && s2_line),
    .insert(hold_line),
    .insert_record(s2_record),
    .insert_victim(victim_hold),
    .insert_overflow(s2_overflow),
    .notice_dirty(notice_dirty),
    .notice_done(notice_kind == EVICT_WRITEBACK_DONE),
    .notice_line(notice_line),
    .overflow_clear(overflow_clear),
    .mark_swap(mark_swap),
    .issue(issue_held),
    .free_count(hold_free),
    .ready(hold_ready),
    .ready_blocked(hold_blocked),
    .ready_record(hold_record),
    .busy(hold_busy)
  );

  // command output and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      line_credit <= 1'b0;
      credit_count <= 4'(CMD_QUEUE_DEPTH);
    end else begin
      cmd_valid <= issue_line || issue_held;
      line_credit <= take_line;
      credit_count <= credit_count + 4'(cmd_credit) - 4'(issue_line || issue_held);
    end
  end

  logic output_clk;

  ciu_clock_gate u_output_gate (
    .clk(clk),
    .enable(issue_line || issue_held || !rst_n),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    cmd_data <= issue_line ? s2_record : hold_record;
  end

  // register reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_pending <= 1'b0;
    end else if (cfg_read) begin
      cfg_pending <= 1'b1;
    end else if (cfg_go) begin
      cfg_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_read) begin
      cfg_pending_index <= cfg_index;
    end
  end

  assign cfg_done = s2_valid && s2_cfg;
  assign cfg_occupancy = s2_occupancy;
  assign cfg_bytes = s2_bytes;

  assign busy = !input_empty || s1_valid || s2_valid || cmd_valid || line_credit
                || cfg_pending || drain_valid || hold_ready || hold_busy;

endmodule
