module ciu_top_completion
  import ciu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] cpl_valid,
  input  logic [7:0] cpl_lane,
  input  logic [27:0] cpl_entry,
  input  logic [1:0] evict_kind,
  input  logic [4:0] evict_slice,
  input  logic [2:0] evict_class,
  input  logic [LINE_BITS-1:0] evict_line,
  output logic [3:0] lane_cpl_valid [LANES],
  output logic [27:0] lane_cpl_entry,
  output logic [1:0] notice_kind,
  output logic [4:0] notice_slice,
  output logic [2:0] notice_class,
  output logic [LINE_BITS-1:0] notice_line
);

  logic [3:0] slot_valid;
  logic [7:0] slot_lane;
  logic [27:0] slot_entry;
  logic [3:0] lane_match [LANES];

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      notice_kind <= EVICT_NONE;
    end else begin
      slot_valid <= cpl_valid;
      notice_kind <= evict_kind;
    end
  end

  always_ff @(posedge clk) begin
    slot_lane <= cpl_lane;
    slot_entry <= cpl_entry;
    notice_slice <= evict_slice;
    notice_class <= evict_class;
    notice_line <= evict_line;
  end

  // per-lane filter
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < 4; slot++) begin
        lane_match[lane][slot] = slot_valid[slot] && slot_lane[2*slot +: 2] == 2'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_cpl_valid[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_cpl_valid[lane] <= lane_match[lane];
      end
    end
  end

  // entry register shared by the lanes
  logic entry_clk;

  ciu_clock_gate u_entry_gate (
    .clk(clk),
    .enable(|slot_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    lane_cpl_entry <= slot_entry;
  end

endmodule
