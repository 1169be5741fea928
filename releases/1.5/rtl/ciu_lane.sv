module ciu_lane
  import ciu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out,
  input  logic hdr_valid,
  output logic hdr_ready,
  input  logic [HDR_BITS-1:0] hdr_data,
  output logic line_valid,
  output logic [LINE_REC_BITS-1:0] line_data,
  input  logic [BANKS-1:0] bank_credit,
  input  logic [3:0] cpl_valid,
  input  logic [4*ENTRY_BITS-1:0] cpl_entry,
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata
);

  localparam logic [15:0] RATE_RESET = 16'h0100;
  localparam logic [15:0] BURST_RESET = 16'h0040;
  localparam int COMPARE_COPIES = 4;

  logic gated_clk;
  logic root_enable;

  logic sweep_active;
  logic [7:0] sweep_address;
  logic quiet_done;

  logic head_valid;
  logic [ADDR_BITS-1:0] head_address;
  logic [11:0] head_count;
  logic head_th;
  logic [1:0] head_ph;
  logic [7:0] head_tag;
  logic [2:0] head_attr;
  logic head_take;

  logic map_access;
  logic map_write;
  logic [7:0] map_address;
  logic [31:0] map_wdata;
  logic [7:0] default_tag;
  logic [CLASSES-1:0][15:0] meter_rate;
  logic [CLASSES-1:0][15:0] meter_burst;

  logic sram_enable;
  logic sram_write;
  logic [7:0] sram_address;
  logic [31:0] sram_wdata;
  logic [31:0] sram_rdata;

  logic write_valid;
  logic [LINE_BITS-1:0] write_line;
  logic [5:0] write_offset;
  logic [12:0] write_bytes;
  logic [4:0] write_slice;
  logic [2:0] write_class;
  logic write_allocate;
  logic [2:0] write_attr;
  logic write_take;

  logic split_valid;
  line_t split_line;
  logic [COMPARE_COPIES-1:0][LINE_BITS-1:0] split_copies;
  logic split_take;

  logic [CLASSES-1:0] meter_token;
  logic charge_valid;
  logic [2:0] charge_class;

  logic new_valid;
  line_t new_line;
  logic new_grant;
  logic release_valid;
  line_t release_line;
  logic release_grant;
  line_t egress_data;

  logic config_busy;
  logic split_busy;
  logic hazard_busy;
  logic meter_busy;
  logic egress_busy;
  logic core_rst_n;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // registered reset, to keep its fan-out off the port
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // root gate, open in reset, initialization and whenever work is held anywhere
  assign root_enable = !core_rst_n | !quiet_done | head_valid | write_valid | split_busy | hazard_busy | meter_busy | config_busy | egress_busy;

  ciu_clock_gate u_root_gate (
    .clk(clk),
    .enable(root_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  ciu_lane_init u_init (
    .clk(gated_clk),
    .rst_n(core_rst_n),
    .sweep_active(sweep_active),
    .sweep_address(sweep_address),
    .quiet_done(quiet_done)
  );

  ciu_lane_input u_input (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .open(quiet_done),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_data(hdr_data),
    .head_valid(head_valid),
    .head_address(head_address),
    .head_count(head_count),
    .head_th(head_th),
    .head_ph(head_ph),
    .head_tag(head_tag),
    .head_attr(head_attr),
    .head_take(head_take)
  );

  ciu_lane_config #(
    .RATE_RESET(RATE_RESET),
    .BURST_RESET(BURST_RESET)
  ) u_config (
    .clk(clk),
    .gated_clk(gated_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .sweep_active(sweep_active),
    .map_access(map_access),
    .map_write(map_write),
    .map_address(map_address),
    .map_wdata(map_wdata),
    .map_rdata(sram_rdata),
    .default_tag(default_tag),
    .meter_rate(meter_rate),
    .meter_burst(meter_burst),
    .busy(config_busy)
  );

  ciu_lane_decode u_decode (
    .clk(gated_clk),
    .rst_n(core_rst_n),
    .head_valid(head_valid),
    .head_address(head_address),
    .head_count(head_count),
    .head_th(head_th),
    .head_ph(head_ph),
    .head_tag(head_tag),
    .head_attr(head_attr),
    .head_take(head_take),
    .default_tag(default_tag),
    .sweep_active(sweep_active),
    .sweep_address(sweep_address),
    .map_access(map_access),
    .map_write(map_write),
    .map_address(map_address),
    .map_wdata(map_wdata),
    .sram_enable(sram_enable),
    .sram_write(sram_write),
    .sram_address(sram_address),
    .sram_wdata(sram_wdata),
    .sram_rdata(sram_rdata),
    .write_valid(write_valid),
    .write_line(write_line),
    .write_offset(write_offset),
    .write_bytes(write_bytes),
    .write_slice(write_slice),
    .write_class(write_class),
    .write_allocate(write_allocate),
    .write_attr(write_attr),
    .write_take(write_take)
  );

  ciu_sram_256x32 u_tag_map (
    .clk(gated_clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_wdata),
    .read_data(sram_rdata)
  );

  ciu_lane_splitter #(
    .COPIES(COMPARE_COPIES)
  ) u_splitter (
    .clk(gated_clk),
    .rst_n(core_rst_n),
    .write_valid(write_valid),
    .write_line(write_line),
    .write_offset(write_offset),
    .write_bytes(write_bytes),
    .write_slice(write_slice),
    .write_class(write_class),
    .write_allocate(write_allocate),
    .write_attr(write_attr),
    .write_take(write_take),
    .split_valid(split_valid),
    .split_line(split_line),
    .split_copies(split_copies),
    .split_take(split_take),
    .busy(split_busy)
  );

  ciu_lane_hazard #(
    .COPIES(COMPARE_COPIES)
  ) u_hazard (
    .clk(clk),
    .gated_clk(gated_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cpl_valid(cpl_valid),
    .cpl_entry(cpl_entry),
    .split_valid(split_valid),
    .split_line(split_line),
    .split_copies(split_copies),
    .split_take(split_take),
    .meter_token(meter_token),
    .charge_valid(charge_valid),
    .charge_class(charge_class),
    .new_valid(new_valid),
    .new_line(new_line),
    .new_grant(new_grant),
    .release_valid(release_valid),
    .release_line(release_line),
    .release_grant(release_grant),
    .busy(hazard_busy)
  );

  ciu_lane_meter #(
    .BURST_RESET(BURST_RESET)
  ) u_meter (
    .clk(gated_clk),
    .rst_n(core_rst_n),
    .meter_rate(meter_rate),
    .meter_burst(meter_burst),
    .charge_valid(charge_valid),
    .charge_class(charge_class),
    .token(meter_token),
    .busy(meter_busy)
  );

  ciu_lane_egress u_egress (
    .clk(clk),
    .gated_clk(gated_clk),
    .rst_n(core_rst_n),
    .bank_credit(bank_credit),
    .new_valid(new_valid),
    .new_line(new_line),
    .new_grant(new_grant),
    .release_valid(release_valid),
    .release_line(release_line),
    .release_grant(release_grant),
    .line_valid(line_valid),
    .line_data(egress_data),
    .busy(egress_busy)
  );

  assign line_data = egress_data;

endmodule
