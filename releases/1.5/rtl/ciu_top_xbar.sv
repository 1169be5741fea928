module ciu_top_xbar
  import ciu_pkg::*;
(
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [LANES-1:0] lane_valid,
  input  line_t lane_line [LANES],
  output logic [BANKS-1:0] lane_credit [LANES],
  input  logic [BANKS-1:0] line_credit_in,
  output logic [BANKS-1:0] line_valid,
  output bank_line_t line_data [BANKS],
  output logic wake
);

  logic [BANKS-1:0] line_credit;
  logic [LANES-1:0] bank_lane_credit [BANKS];
  logic [BANKS-1:0] bank_busy;

  // credit pulses from the directory
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_credit <= '0;
    end else begin
      line_credit <= line_credit_in;
    end
  end

  // banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    ciu_top_xbar_bank #(
      .BANK(bank)
    ) u_bank (
      .clk(clk),
      .gated_clk(gated_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .lane_valid(lane_valid),
      .lane_line(lane_line),
      .line_credit(line_credit[bank]),
      .line_valid(line_valid[bank]),
      .line_data(line_data[bank]),
      .lane_credit(bank_lane_credit[bank]),
      .busy(bank_busy[bank])
    );
  end

  // credits back to each lane, one bit a bank
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        lane_credit[lane][bank] = bank_lane_credit[bank][lane];
      end
    end
  end

  assign wake = |line_credit || |bank_busy;

endmodule
