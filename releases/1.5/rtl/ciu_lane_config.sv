module ciu_lane_config
  import ciu_pkg::*;
#(
  parameter logic [15:0] RATE_RESET = 16'h0100,
  parameter logic [15:0] BURST_RESET = 16'h0040
) (
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_req,
  input  logic cfg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic sweep_active,
  output logic map_access,
  output logic map_write,
  output logic [7:0] map_address,
  output logic [31:0] map_wdata,
  input  logic [31:0] map_rdata,
  output logic [7:0] default_tag,
  output logic [CLASSES-1:0][15:0] meter_rate,
  output logic [CLASSES-1:0][15:0] meter_burst,
  output logic busy
);

  logic request;
  logic request_write;
  logic [CFG_ADDR_BITS-1:2] request_address;
  logic [31:0] request_data;
  logic waiting;
  logic active;
  logic is_map;
  logic is_default_tag;
  logic is_meter;
  logic go;
  logic finish;
  logic finish_map;
  logic settings_write;
  logic settings_clk;
  logic request_clk;
  logic [31:0] register_data;

  // landing registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  ciu_clock_gate u_request_gate (
    .clk(clk),
    .enable(cfg_req | !rst_n),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (cfg_req) begin
      request_write <= cfg_write;
      request_address <= cfg_addr[CFG_ADDR_BITS-1:2];
      request_data <= cfg_wdata;
    end
  end

  // decode
  assign is_map = request_address[11:10] == 2'b00;
  assign is_default_tag = request_address[11:2] == 10'h100;
  assign is_meter = request_address[11:6] == 6'h14;

  // tag-map accesses wait for the sweep
  assign active = request | waiting;
  assign go = active & !(is_map & sweep_active);

  assign map_access = go & is_map;
  assign map_write = request_write;
  assign map_address = request_address[9:2];
  assign map_wdata = request_data;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      finish <= 1'b0;
      finish_map <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      waiting <= active & !go;
      finish <= go;
      finish_map <= map_access & !request_write;
      cfg_ack <= finish;
    end
  end

  // lane settings
  assign settings_write = go & request_write & (is_default_tag | is_meter);

  ciu_clock_gate u_settings_gate (
    .clk(gated_clk),
    .enable(settings_write | !rst_n),
    .test_enable(scan_en),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      default_tag <= '0;
      for (int c = 0; c < CLASSES; c++) begin
        meter_rate[c] <= RATE_RESET;
        meter_burst[c] <= BURST_RESET;
      end
    end else begin
      if (is_default_tag) begin
        default_tag <= request_data[7:0];
      end
      for (int c = 0; c < CLASSES; c++) begin
        if (is_meter && request_address[5:3] == c[2:0] && !request_address[2]) begin
          meter_rate[c] <= request_data[15:0];
        end
        if (is_meter && request_address[5:3] == c[2:0] && request_address[2]) begin
          meter_burst[c] <= request_data[15:0];
        end
      end
    end
  end

  // read data
  always_comb begin
    register_data = '0;
    if (is_default_tag) begin
      register_data[7:0] = default_tag;
    end
    if (is_meter && !request_address[2]) begin
      register_data[15:0] = meter_rate[request_address[5:3]];
    end
    if (is_meter && request_address[2]) begin
      register_data[15:0] = meter_burst[request_address[5:3]];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (finish) begin
      cfg_rdata <= finish_map ? map_rdata : register_data;
    end
  end

  assign busy = active | finish | cfg_ack;

endmodule
