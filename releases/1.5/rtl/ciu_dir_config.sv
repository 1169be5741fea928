module ciu_dir_config
  import ciu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_req,
  input  logic cfg_write,
  // only the word address and the limit bits of the write data are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic [CLASSES-1:0][19:0] occ_limit,
  output logic [BANKS-1:0] read_start,
  output logic [5:0] read_index,
  input  logic [BANKS-1:0] read_done,
  input  logic [BANKS-1:0][19:0] read_occupancy,
  input  logic [BANKS-1:0][ADDR_BITS-1:0] read_bytes,
  input  logic [BANKS-1:0] victim_overflow,
  input  logic [BANKS-1:0][7:0] overflow_count,
  output logic busy
);

  // address decode
  logic table_access;
  logic limit_access;
  logic status_access;
  logic count_access;
  logic [1:0] access_bank;
  logic [2:0] access_class;
  logic [1:0] count_bank;

  assign table_access = !cfg_addr[11];
  assign limit_access = cfg_addr[11:5] == 7'b100_0000;
  assign status_access = cfg_addr[11:2] == 10'h210;
  assign count_access = cfg_addr[11:2] >= 10'h211 && cfg_addr[11:2] <= 10'h214;
  assign access_bank = cfg_addr[7:6];
  assign access_class = cfg_addr[4:2];
  assign count_bank = cfg_addr[3:2] - 2'd1;

  // table reads wait for their bank
  logic waiting;
  logic waiting_high;
  logic [1:0] waiting_bank;
  logic [19:0] done_occupancy;
  logic [ADDR_BITS-1:0] done_bytes;

  assign done_occupancy = read_occupancy[waiting_bank];
  assign done_bytes = read_bytes[waiting_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      read_start <= '0;
      cfg_ack <= 1'b0;
    end else begin
      read_start <= '0;
      cfg_ack <= 1'b0;
      if (cfg_req && table_access && !cfg_write) begin
        waiting <= 1'b1;
        read_start[access_bank] <= 1'b1;
      end else if (cfg_req) begin
        cfg_ack <= 1'b1;
      end else if (waiting && read_done[waiting_bank]) begin
        waiting <= 1'b0;
        cfg_ack <= 1'b1;
      end
    end
  end

  // class limits
  logic limit_write;
  logic limit_clk;

  assign limit_write = cfg_req && limit_access && cfg_write;

  ciu_clock_gate u_limit_gate (
    .clk(clk),
    .enable(limit_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk(limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    if (!rst_n) begin
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        occ_limit[class_index] <= 20'hF_FFFF;
      end
    end else begin
      occ_limit[access_class] <= cfg_wdata[19:0];
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req) begin
      waiting_high <= cfg_addr[2];
      waiting_bank <= access_bank;
      read_index <= {cfg_addr[10:8], cfg_addr[5:3]};
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (cfg_req) begin
      cfg_rdata <= '0;
      if (limit_access) begin
        cfg_rdata <= {12'd0, occ_limit[access_class]};
      end
      if (status_access) begin
        cfg_rdata <= {28'd0, victim_overflow};
      end
      if (count_access) begin
        cfg_rdata <= {24'd0, overflow_count[count_bank]};
      end
    end else if (waiting && read_done[waiting_bank]) begin
      cfg_rdata <= waiting_high ? done_bytes[31:0] : {done_bytes[43:32], done_occupancy};
    end
  end

  assign busy = waiting || cfg_ack || (|read_start);

endmodule
