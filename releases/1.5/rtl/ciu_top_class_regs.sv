module ciu_top_class_regs
  import ciu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic write,
  input  logic [2:0] write_class,
  input  logic [1:0] write_select,
  input  logic [19:0] write_data,
  output logic [15:0] way_mask [CLASSES],
  output logic [19:0] occ_limit [CLASSES],
  output logic [15:0] meter_rate [CLASSES],
  output logic [15:0] meter_burst [CLASSES]
);

  localparam logic [1:0] SELECT_WAY_MASK = 2'd0;
  localparam logic [1:0] SELECT_OCC_LIMIT = 2'd1;
  localparam logic [1:0] SELECT_METER_RATE = 2'd2;
  localparam logic [1:0] SELECT_METER_BURST = 2'd3;

  logic [15:0] way_mask_load;
  logic [19:0] occ_limit_load;
  logic [15:0] meter_rate_load;
  logic [15:0] meter_burst_load;

  // reset values, shared by all classes
  assign way_mask_load = rst_n ? write_data[15:0] : 16'hFFFF;
  assign occ_limit_load = rst_n ? write_data : 20'hFFFFF;
  assign meter_rate_load = rst_n ? write_data[15:0] : 16'h0100;
  assign meter_burst_load = rst_n ? write_data[15:0] : 16'h0040;

  // one gate per register, open while in reset
  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    logic [3:0] load;
    logic [3:0] register_clk;

    for (genvar r = 0; r < 4; r++) begin : g_register
      assign load[r] = (write && write_class == 3'(c) && write_select == 2'(r)) || !rst_n;

      ciu_clock_gate u_gate (
        .clk(clk),
        .enable(load[r]),
        .test_enable(scan_en),
        .gated_clk(register_clk[r])
      );
    end

    logic [15:0] way_mask_value;

    always_ff @(posedge register_clk[SELECT_WAY_MASK]) begin
      way_mask_value <= way_mask_load;
    end

    assign way_mask[c] = way_mask_value;

    logic [19:0] occ_limit_value;

    always_ff @(posedge register_clk[SELECT_OCC_LIMIT]) begin
      occ_limit_value <= occ_limit_load;
    end

    assign occ_limit[c] = occ_limit_value;

    logic [15:0] meter_rate_value;

    always_ff @(posedge register_clk[SELECT_METER_RATE]) begin
      meter_rate_value <= meter_rate_load;
    end

    assign meter_rate[c] = meter_rate_value;

    logic [15:0] meter_burst_value;

    always_ff @(posedge register_clk[SELECT_METER_BURST]) begin
      meter_burst_value <= meter_burst_load;
    end

    assign meter_burst[c] = meter_burst_value;
  end

endmodule
