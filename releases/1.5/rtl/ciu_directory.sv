module ciu_directory
  import ciu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out,
  input  logic [3:0] line_valid,
  input  logic [4*BANK_REC_BITS-1:0] line_data,
  output logic [3:0] line_credit,
  output logic [3:0] cmd_valid,
  output logic [4*BANK_REC_BITS-1:0] cmd_data,
  input  logic [3:0] cmd_credit,
  input  logic [1:0] evict_kind,
  input  logic [4:0] evict_slice,
  input  logic [2:0] evict_class,
  input  logic [LINE_BITS-1:0] evict_line,
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic [3:0] victim_overflow
);

  // chains are stitched after placement
  assign scan_out = '0;

  // input registers on the free-running clock
  logic [3:0] line_valid_q;
  logic [4*BANK_REC_BITS-1:0] line_data_q;
  logic [3:0] cmd_credit_q;
  logic [1:0] evict_kind_q;
  logic [4:0] evict_slice_q;
  logic [2:0] evict_class_q;
  logic [LINE_BITS-1:0] evict_line_q;
  logic cfg_req_q;
  logic cfg_write_q;
  logic [CFG_ADDR_BITS-1:0] cfg_addr_q;
  logic [31:0] cfg_wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid_q <= '0;
      cmd_credit_q <= '0;
      evict_kind_q <= EVICT_NONE;
      cfg_req_q <= 1'b0;
    end else begin
      line_valid_q <= line_valid;
      cmd_credit_q <= cmd_credit;
      evict_kind_q <= evict_kind;
      cfg_req_q <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    line_data_q <= line_data;
    evict_slice_q <= evict_slice;
    evict_class_q <= evict_class;
    evict_line_q <= evict_line;
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // registered reset for the gated logic, to keep its fan-out off the port
  logic core_rst_n;
  logic core_clk;
  logic [BANKS-1:0] bank_busy;
  logic config_busy;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // configuration
  logic [CLASSES-1:0][19:0] occ_limit;
  logic [BANKS-1:0] read_start;
  logic [5:0] read_index;
  logic [BANKS-1:0] read_done;
  logic [BANKS-1:0][19:0] read_occupancy;
  logic [BANKS-1:0][ADDR_BITS-1:0] read_bytes;
  logic [7:0] overflow_count;
  logic overflow_sticky;
  logic marks_clear;
  logic mark_swap;

  ciu_dir_config u_config (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cfg_req(cfg_req_q),
    .cfg_write(cfg_write_q),
    .cfg_addr(cfg_addr_q),
    .cfg_wdata(cfg_wdata_q),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .occ_limit(occ_limit),
    .read_start(read_start),
    .read_index(read_index),
    .read_done(read_done),
    .read_occupancy(read_occupancy),
    .read_bytes(read_bytes),
    .victim_overflow(victim_overflow),
    .overflow_count({BANKS{overflow_count}}),
    .busy(config_busy)
  );

  // victim bookkeeping, shared by the four tables because every notice reaches all of them
  logic [BANKS-1:0][LINE_BITS-1:0] lookup_line;
  logic [BANKS-1:0] line_read;
  logic [BANKS-1:0][63:0] victim_data;
  logic notice_priority;
  logic [BANKS-1:0] notice_read;
  logic [6:0] notice_set;
  logic victim_write;
  logic [6:0] victim_write_set;
  logic [63:0] victim_write_data;
  logic [63:0] victim_write_mask;
  logic [BANKS-1:0] lookup_needs_read;
  logic [BANKS-1:0][1:0] lookup_ways;
  logic [BANKS-1:0] lookup_matched;
  logic [BANKS-1:0] lookup_dirty;
  logic [BANKS-1:0] lookup_overflow;
  logic victims_busy;

  ciu_dir_victims u_victims (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .notice_kind(evict_kind_q),
    .notice_line(evict_line_q),
    .lookup_line(lookup_line),
    .line_read(line_read),
    .read_data(victim_data),
    .notice_priority(notice_priority),
    .notice_read(notice_read),
    .notice_set(notice_set),
    .write_enable(victim_write),
    .write_set(victim_write_set),
    .write_data(victim_write_data),
    .write_mask(victim_write_mask),
    .lookup_needs_read(lookup_needs_read),
    .lookup_ways(lookup_ways),
    .lookup_matched(lookup_matched),
    .lookup_dirty(lookup_dirty),
    .lookup_overflow(lookup_overflow),
    .overflow_sticky(overflow_sticky),
    .overflow_count(overflow_count),
    .marks_clear(marks_clear),
    .mark_swap(mark_swap),
    .busy(victims_busy)
  );

  assign victim_overflow = {BANKS{overflow_sticky}};

  // root clock gate
  logic root_enable;

  assign root_enable = !core_rst_n
                       || (|line_valid_q)
                       || (|cmd_credit_q)
                       || evict_kind_q != EVICT_NONE
                       || cfg_req_q
                       || (|bank_busy)
                       || victims_busy
                       || config_busy;

  ciu_clock_gate u_root_gate (
    .clk(clk),
    .enable(root_enable),
    .test_enable(scan_en),
    .gated_clk(core_clk)
  );

  // banks by slice[1:0]
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    bank_line_t bank_cmd;

    ciu_dir_bank #(
      .BANK(bank)
    ) u_bank (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .line_valid(line_valid_q[bank]),
      .line_data(line_data_q[BANK_REC_BITS*bank +: BANK_REC_BITS]),
      .line_credit(line_credit[bank]),
      .cmd_valid(cmd_valid[bank]),
      .cmd_data(bank_cmd),
      .cmd_credit(cmd_credit_q[bank]),
      .notice_kind(evict_kind_q),
      .notice_slice(evict_slice_q),
      .notice_class(evict_class_q),
      .notice_line(evict_line_q),
      .occ_limit(occ_limit),
      .cfg_read(read_start[bank]),
      .cfg_index(read_index),
      .cfg_done(read_done[bank]),
      .cfg_occupancy(read_occupancy[bank]),
      .cfg_bytes(read_bytes[bank]),
      .lookup_line(lookup_line[bank]),
      .line_read(line_read[bank]),
      .victim_data(victim_data[bank]),
      .notice_priority(notice_priority && bank == 0),
      .notice_read(notice_read[bank]),
      .notice_set(notice_set),
      .victim_write(victim_write),
      .victim_write_set(victim_write_set),
      .victim_write_data(victim_write_data),
      .victim_write_mask(victim_write_mask),
      .lookup_needs_read(lookup_needs_read[bank]),
      .lookup_ways(lookup_ways[bank]),
      .lookup_matched(lookup_matched[bank]),
      .lookup_dirty(lookup_dirty[bank]),
      .lookup_overflow(lookup_overflow[bank]),
      .overflow_clear(marks_clear),
      .mark_swap(mark_swap),
      .busy(bank_busy[bank])
    );

    assign cmd_data[BANK_REC_BITS*bank +: BANK_REC_BITS] = bank_cmd;
  end

endmodule
