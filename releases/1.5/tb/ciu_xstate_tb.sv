`timescale 1ns/1ps

module ciu_xstate_tb;

  localparam int RESET_CYCLES = 40;
  localparam int CHECK_CYCLES = 600;

  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic [159:0] hdr_data = 0;
  logic [3:0] hdr_ready;
  logic [3:0] cmd_valid;
  logic [135:0] cmd_data [4];
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [24:0] scan_out;
  bit checking = 0;
  int unknown_count = 0;
  int checked = 0;

  always #0.5 clk = ~clk;

  initial begin
    #3.37;
    forever #5.0 reg_clk = ~reg_clk;
  end

  jawfish_ciu dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .hdr0_valid(1'b0),
    .hdr0_ready(hdr_ready[0]),
    .hdr0_data(hdr_data),
    .hdr1_valid(1'b0),
    .hdr1_ready(hdr_ready[1]),
    .hdr1_data(hdr_data),
    .hdr2_valid(1'b0),
    .hdr2_ready(hdr_ready[2]),
    .hdr2_data(hdr_data),
    .hdr3_valid(1'b0),
    .hdr3_ready(hdr_ready[3]),
    .hdr3_data(hdr_data),
    .cmd0_valid(cmd_valid[0]),
    .cmd0_data(cmd_data[0]),
    .cmd0_credit(1'b0),
    .cmd1_valid(cmd_valid[1]),
    .cmd1_data(cmd_data[1]),
    .cmd1_credit(1'b0),
    .cmd2_valid(cmd_valid[2]),
    .cmd2_data(cmd_data[2]),
    .cmd2_credit(1'b0),
    .cmd3_valid(cmd_valid[3]),
    .cmd3_data(cmd_data[3]),
    .cmd3_credit(1'b0),
    .cpl_valid(4'b0),
    .cpl_lane(8'b0),
    .cpl_entry(28'b0),
    .evict_kind(2'b0),
    .evict_slice(5'b0),
    .evict_class(3'b0),
    .evict_line(38'b0),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(16'b0),
    .reg_wdata(32'b0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(25'b0),
    .scan_out(scan_out)
  );

  // control outputs after reset, sampled away from the clock edges
  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown(hdr_ready) || $isunknown(cmd_valid)) begin
        unknown_count++;
        if (unknown_count <= 5) $display("unknown control output at %0t: hdr_ready %b cmd_valid %b", $time, hdr_ready, cmd_valid);
      end
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      checked++;
      if ($isunknown(reg_ack)) begin
        unknown_count++;
        if (unknown_count <= 5) $display("unknown control output at %0t: reg_ack %b", $time, reg_ack);
      end
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.25;
    rst_n = 1;
    reg_rst_n = 1;
    checking = 1;
    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 0;
    if (unknown_count == 0 && checked > 0) begin
      $display("XSTATE PASS: %0d samples of hdr_ready, cmd_valid and reg_ack known after reset", checked);
    end else begin
      $display("XSTATE FAIL: %0d of %0d samples unknown after reset", unknown_count, checked);
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
