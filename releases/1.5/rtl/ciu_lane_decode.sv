module ciu_lane_decode
  import ciu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic head_valid,
  input  logic [ADDR_BITS-1:0] head_address,
  input  logic [11:0] head_count,
  input  logic head_th,
  input  logic [1:0] head_ph,
  input  logic [7:0] head_tag,
  input  logic [2:0] head_attr,
  output logic head_take,
  input  logic [7:0] default_tag,
  input  logic sweep_active,
  input  logic [7:0] sweep_address,
  input  logic map_access,
  input  logic map_write,
  input  logic [7:0] map_address,
  input  logic [31:0] map_wdata,
  output logic sram_enable,
  output logic sram_write,
  output logic [7:0] sram_address,
  output logic [31:0] sram_wdata,
  input  logic [31:0] sram_rdata,
  output logic write_valid,
  output logic [LINE_BITS-1:0] write_line,
  output logic [5:0] write_offset,
  output logic [12:0] write_bytes,
  output logic [4:0] write_slice,
  output logic [2:0] write_class,
  output logic write_allocate,
  output logic [2:0] write_attr,
  input  logic write_take
);

  logic [1:0] write_ph;
  logic map_held;
  logic [8:0] held_map;
  logic [8:0] read_map;
  logic [7:0] tag;

  // sram port, sweep first, then register accesses, then lookups
  assign tag = head_th ? head_tag : default_tag;
  assign head_take = head_valid & (!write_valid | write_take) & !sweep_active & !map_access;

  always_comb begin
    sram_enable = 1'b1;
    sram_write = 1'b1;
    sram_address = sweep_address;
    sram_wdata = '0;
    if (!sweep_active && map_access) begin
      sram_write = map_write;
      sram_address = map_address;
      sram_wdata = map_wdata;
    end else if (!sweep_active) begin
      sram_enable = head_take;
      sram_write = 1'b0;
      sram_address = tag;
    end
  end

  // decoded write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (head_take) begin
      write_valid <= 1'b1;
    end else if (write_take) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      write_line <= head_address[ADDR_BITS-1:6];
      write_offset <= head_address[5:0];
      write_bytes <= {head_count == 12'd0, head_count};
      write_ph <= head_ph;
      write_attr <= head_attr;
    end
  end

  // the macro's output is only good in the cycle after the read, so keep it if the write waits
  assign read_map = {sram_rdata[5'd8 + 5'(write_ph)], sram_rdata[7:5], sram_rdata[4:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_held <= 1'b0;
    end else if (head_take) begin
      map_held <= 1'b0;
    end else if (write_valid) begin
      map_held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid && !map_held) begin
      held_map <= read_map;
    end
  end

  assign {write_allocate, write_class, write_slice} = map_held ? held_map : read_map;

endmodule
