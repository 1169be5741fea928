module jawfish_ciu
  import ciu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,

  input  logic hdr0_valid,
  output logic hdr0_ready,
  input  logic [HDR_BITS-1:0] hdr0_data,
  input  logic hdr1_valid,
  output logic hdr1_ready,
  input  logic [HDR_BITS-1:0] hdr1_data,
  input  logic hdr2_valid,
  output logic hdr2_ready,
  input  logic [HDR_BITS-1:0] hdr2_data,
  input  logic hdr3_valid,
  output logic hdr3_ready,
  input  logic [HDR_BITS-1:0] hdr3_data,

  output logic cmd0_valid,
  output logic [CMD_BITS-1:0] cmd0_data,
  input  logic cmd0_credit,
  output logic cmd1_valid,
  output logic [CMD_BITS-1:0] cmd1_data,
  input  logic cmd1_credit,
  output logic cmd2_valid,
  output logic [CMD_BITS-1:0] cmd2_data,
  input  logic cmd2_credit,
  output logic cmd3_valid,
  output logic [CMD_BITS-1:0] cmd3_data,
  input  logic cmd3_credit,

  input  logic [3:0] cpl_valid,
  input  logic [7:0] cpl_lane,
  input  logic [27:0] cpl_entry,
  input  logic [1:0] evict_kind,
  input  logic [4:0] evict_slice,
  input  logic [2:0] evict_class,
  input  logic [LINE_BITS-1:0] evict_line,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic scan_en,
  // chains 20 to 24 are stitched after placement and unread in RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [24:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [24:0] scan_out
);

  localparam int CHANNEL_CREDITS = 16;

  logic core_rst_n;
  logic [LANES-1:0] lane_rst_n;
  logic directory_rst_n;
  logic frontend_rst_n;
  logic init_done;
  logic root_enable;
  logic root_clk;
  logic xbar_wake;
  logic arbiter_wake;

  logic [LANES-1:0] hdr_ready;
  logic [LANES-1:0] lane_line_valid;
  line_t lane_line [LANES];
  logic [BANKS-1:0] lane_bank_credit [LANES];
  logic [3:0] lane_cpl_valid [LANES];
  logic [27:0] lane_cpl_entry;

  logic [BANKS-1:0] dir_line_valid;
  bank_line_t dir_line [BANKS];
  logic [BANKS*BANK_REC_BITS-1:0] dir_line_data;
  logic [BANKS-1:0] dir_line_credit;
  logic [BANKS-1:0] dir_cmd_valid;
  logic [BANKS*BANK_REC_BITS-1:0] dir_cmd_data;
  bank_line_t dir_cmd [BANKS];
  logic [BANKS-1:0] dir_cmd_credit;
  logic [BANKS-1:0] victim_overflow_out;
  logic [BANKS-1:0] victim_overflow;

  logic [1:0] notice_kind;
  logic [4:0] notice_slice;
  logic [2:0] notice_class;
  logic [LINE_BITS-1:0] notice_line;

  logic [BANKS-1:0] channel_credit_in;
  logic [BANKS-1:0] channel_valid;
  command_t channel_command [BANKS];

  logic request;
  logic access_write;
  logic [15:2] access_addr;
  logic [31:0] access_wdata;
  logic core_ack;
  logic [31:0] core_rdata;
  logic class_write;
  logic [2:0] class_index;
  logic [1:0] class_select;
  logic [19:0] class_data;
  logic [15:0] way_mask [CLASSES];
  logic [19:0] occ_limit [CLASSES];
  logic [15:0] meter_rate [CLASSES];
  logic [15:0] meter_burst [CLASSES];
  logic [LANES:0] cfg_req;
  logic cfg_write;
  logic [CFG_ADDR_BITS-1:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [LANES:0] cfg_ack;
  logic [31:0] cfg_rdata [LANES+1];

  // resets and initialization
  ciu_top_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .lane_ready(hdr_ready),
    .core_rst_n(core_rst_n),
    .lane_rst_n(lane_rst_n),
    .directory_rst_n(directory_rst_n),
    .frontend_rst_n(frontend_rst_n),
    .init_done(init_done)
  );

  // root gate for crossbar and arbiter
  assign root_enable = xbar_wake || arbiter_wake || !core_rst_n;

  ciu_clock_gate u_root_gate (
    .clk(clk),
    .enable(root_enable),
    .test_enable(scan_en),
    .gated_clk(root_clk)
  );

  // header ready
  assign hdr0_ready = hdr_ready[0];
  assign hdr1_ready = hdr_ready[1];
  assign hdr2_ready = hdr_ready[2];
  assign hdr3_ready = hdr_ready[3];

  // lanes
  ciu_lane u_lane0 (
    .clk(clk),
    .rst_n(lane_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .hdr_valid(hdr0_valid),
    .hdr_ready(hdr_ready[0]),
    .hdr_data(hdr0_data),
    .line_valid(lane_line_valid[0]),
    .line_data(lane_line[0]),
    .bank_credit(lane_bank_credit[0]),
    .cpl_valid(lane_cpl_valid[0]),
    .cpl_entry(lane_cpl_entry),
    .cfg_req(cfg_req[0]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[0]),
    .cfg_rdata(cfg_rdata[0])
  );

  ciu_lane u_lane1 (
    .clk(clk),
    .rst_n(lane_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .hdr_valid(hdr1_valid),
    .hdr_ready(hdr_ready[1]),
    .hdr_data(hdr1_data),
    .line_valid(lane_line_valid[1]),
    .line_data(lane_line[1]),
    .bank_credit(lane_bank_credit[1]),
    .cpl_valid(lane_cpl_valid[1]),
    .cpl_entry(lane_cpl_entry),
    .cfg_req(cfg_req[1]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[1]),
    .cfg_rdata(cfg_rdata[1])
  );

  ciu_lane u_lane2 (
    .clk(clk),
    .rst_n(lane_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .hdr_valid(hdr2_valid),
    .hdr_ready(hdr_ready[2]),
    .hdr_data(hdr2_data),
    .line_valid(lane_line_valid[2]),
    .line_data(lane_line[2]),
    .bank_credit(lane_bank_credit[2]),
    .cpl_valid(lane_cpl_valid[2]),
    .cpl_entry(lane_cpl_entry),
    .cfg_req(cfg_req[2]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[2]),
    .cfg_rdata(cfg_rdata[2])
  );

  ciu_lane u_lane3 (
    .clk(clk),
    .rst_n(lane_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .hdr_valid(hdr3_valid),
    .hdr_ready(hdr_ready[3]),
    .hdr_data(hdr3_data),
    .line_valid(lane_line_valid[3]),
    .line_data(lane_line[3]),
    .bank_credit(lane_bank_credit[3]),
    .cpl_valid(lane_cpl_valid[3]),
    .cpl_entry(lane_cpl_entry),
    .cfg_req(cfg_req[3]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[3]),
    .cfg_rdata(cfg_rdata[3])
  );

  // crossbar
  ciu_top_xbar u_xbar (
    .clk(clk),
    .gated_clk(root_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .lane_valid(lane_line_valid),
    .lane_line(lane_line),
    .lane_credit(lane_bank_credit),
    .line_credit_in(dir_line_credit),
    .line_valid(dir_line_valid),
    .line_data(dir_line),
    .wake(xbar_wake)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign dir_line_data[BANK_REC_BITS*bank +: BANK_REC_BITS] = dir_line[bank];
    assign dir_cmd[bank] = dir_cmd_data[BANK_REC_BITS*bank +: BANK_REC_BITS];
  end

  // completions and notices
  ciu_top_completion u_completion (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cpl_valid(cpl_valid),
    .cpl_lane(cpl_lane),
    .cpl_entry(cpl_entry),
    .evict_kind(evict_kind),
    .evict_slice(evict_slice),
    .evict_class(evict_class),
    .evict_line(evict_line),
    .lane_cpl_valid(lane_cpl_valid),
    .lane_cpl_entry(lane_cpl_entry),
    .notice_kind(notice_kind),
    .notice_slice(notice_slice),
    .notice_class(notice_class),
    .notice_line(notice_line)
  );

  // directory
  ciu_directory u_directory (
    .clk(clk),
    .rst_n(directory_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .line_valid(dir_line_valid),
    .line_data(dir_line_data),
    .line_credit(dir_line_credit),
    .cmd_valid(dir_cmd_valid),
    .cmd_data(dir_cmd_data),
    .cmd_credit(dir_cmd_credit),
    .evict_kind(notice_kind),
    .evict_slice(notice_slice),
    .evict_class(notice_class),
    .evict_line(notice_line),
    .cfg_req(cfg_req[LANES]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[LANES]),
    .cfg_rdata(cfg_rdata[LANES]),
    .victim_overflow(victim_overflow_out)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      victim_overflow <= '0;
    end else begin
      victim_overflow <= victim_overflow_out;
    end
  end

  // command arbiter
  assign channel_credit_in = {cmd3_credit, cmd2_credit, cmd1_credit, cmd0_credit};

  ciu_top_arbiter #(
    .CHANNEL_CREDITS(CHANNEL_CREDITS)
  ) u_arbiter (
    .clk(clk),
    .gated_clk(root_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cmd_valid_in(dir_cmd_valid),
    .cmd_data_in(dir_cmd),
    .cmd_credit(dir_cmd_credit),
    .channel_credit_in(channel_credit_in),
    .notice_kind(notice_kind),
    .notice_line(notice_line),
    .way_mask(way_mask),
    .channel_valid(channel_valid),
    .channel_command(channel_command),
    .wake(arbiter_wake)
  );

  assign cmd0_valid = channel_valid[0];
  assign cmd1_valid = channel_valid[1];
  assign cmd2_valid = channel_valid[2];
  assign cmd3_valid = channel_valid[3];
  assign cmd0_data = {(CMD_BITS-CMD_USED_BITS)'(0), channel_command[0]};
  assign cmd1_data = {(CMD_BITS-CMD_USED_BITS)'(0), channel_command[1]};
  assign cmd2_data = {(CMD_BITS-CMD_USED_BITS)'(0), channel_command[2]};
  assign cmd3_data = {(CMD_BITS-CMD_USED_BITS)'(0), channel_command[3]};

  // register port
  ciu_top_reg_frontend u_reg_frontend (
    .reg_clk(reg_clk),
    .reg_rst_n(frontend_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request(request),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata)
  );

  ciu_top_reg_handler u_reg_handler (
    .clk(clk),
    .rst_n(core_rst_n),
    .request(request),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .class_write(class_write),
    .class_index(class_index),
    .class_select(class_select),
    .class_data(class_data),
    .way_mask(way_mask),
    .occ_limit(occ_limit),
    .meter_rate(meter_rate),
    .meter_burst(meter_burst),
    .init_done(init_done),
    .victim_overflow(victim_overflow),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  ciu_top_class_regs u_class_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .write(class_write),
    .write_class(class_index),
    .write_select(class_select),
    .write_data(class_data),
    .way_mask(way_mask),
    .occ_limit(occ_limit),
    .meter_rate(meter_rate),
    .meter_burst(meter_burst)
  );

  // top chains are stitched after placement
  assign scan_out[24:20] = '0;

endmodule
