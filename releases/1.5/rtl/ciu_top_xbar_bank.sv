module ciu_top_xbar_bank
  import ciu_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [LANES-1:0] lane_valid,
  input  line_t lane_line [LANES],
  input  logic line_credit,
  output logic line_valid,
  output bank_line_t line_data,
  output logic [LANES-1:0] lane_credit,
  output logic busy
);

  localparam int CREDIT_BITS = $clog2(DIR_INPUT_DEPTH + 1);
  localparam int SLICE_LSB = $bits(line_t) - 3 - 1 - 1 - 3 - 5;
  localparam int STORED_BITS = LINE_REC_BITS - 2;

  logic [LANES-1:0] push;
  logic [LANES-1:0] pop;
  logic [LANES-1:0] buffered;
  logic [STORED_BITS-1:0] stored [LANES];
  logic [STORED_BITS-1:0] head [LANES];
  logic [STORED_BITS-1:0] selected;
  logic [LANES-1:0] grant;
  logic [1:0] priority_lane;
  logic [CREDIT_BITS-1:0] credit_count;
  logic send;
  line_t selected_line;
  logic [1:0] selected_lane;

  // buffers, without the bank bits of the slice
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      push[lane] = lane_valid[lane] && lane_line[lane].slice[1:0] == 2'(BANK);
      pop[lane] = send && grant[lane];
      stored[lane] = {lane_line[lane][LINE_REC_BITS-1:SLICE_LSB+2], lane_line[lane][SLICE_LSB-1:0]};
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ciu_top_fifo #(
      .WIDTH(STORED_BITS),
      .DEPTH(XBAR_DEPTH)
    ) u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(push[lane]),
      .push_data(stored[lane]),
      .pop(pop[lane]),
      .head_enable(grant[lane]),
      .not_empty(buffered[lane]),
      .head(head[lane])
    );
  end

  // round robin from priority_lane
  always_comb begin
    logic found;
    logic [1:0] lane;
    grant = '0;
    found = 1'b0;
    for (int step = 0; step < LANES; step++) begin
      lane = priority_lane + 2'(step);
      if (!found && buffered[lane]) begin
        grant[lane] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_comb begin
    selected = '0;
    selected_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected = selected | head[lane];
      selected_lane = selected_lane | (2'(lane) & {2{grant[lane]}});
    end
  end

  assign selected_line = {selected[STORED_BITS-1:SLICE_LSB], 2'(BANK), selected[SLICE_LSB-1:0]};

  // directory input queue credits, a returning credit usable at once
  assign send = |buffered && (credit_count != '0 || line_credit);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      credit_count <= CREDIT_BITS'(DIR_INPUT_DEPTH);
    end else if (send && !line_credit) begin
      credit_count <= credit_count - 1'b1;
    end else if (line_credit && !send) begin
      credit_count <= credit_count + 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      priority_lane <= '0;
    end else if (send) begin
      priority_lane <= selected_lane + 1'b1;
    end
  end

  // bank output register
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      lane_credit <= '0;
    end else begin
      line_valid <= send;
      lane_credit <= pop;
    end
  end

  always_ff @(posedge gated_clk) begin
    line_data <= '{lane: selected_lane, body: selected_line};
  end

  assign busy = |buffered || line_valid || |lane_credit;

endmodule
