module ciu_lane_egress
  import ciu_pkg::*;
(
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,
  input  logic [BANKS-1:0] bank_credit,
  input  logic new_valid,
  input  line_t new_line,
  output logic new_grant,
  input  logic release_valid,
  input  line_t release_line,
  output logic release_grant,
  output logic line_valid,
  output line_t line_data,
  output logic busy
);

  localparam int CREDIT_BITS = $clog2(XBAR_DEPTH + 1);

  logic [BANKS-1:0] returned;
  logic [BANKS-1:0][CREDIT_BITS-1:0] credit;
  logic [BANKS-1:0] has_credit;
  logic [BANKS-1:0] spent;
  logic [BANKS-1:0] full;
  logic new_request;
  logic release_request;
  logic prefer_release;

  // credit landing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= '0;
    end else begin
      returned <= bank_credit;
    end
  end

  // a credit that has just landed is spent in the same cycle, which keeps the loop at four
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      has_credit[b] = credit[b] != '0 || returned[b];
      full[b] = credit[b] == CREDIT_BITS'(XBAR_DEPTH);
    end
  end

  // new and released lines alternate while both wait
  assign new_request = new_valid & has_credit[new_line.slice[1:0]];
  assign release_request = release_valid & has_credit[release_line.slice[1:0]];
  assign release_grant = release_request & (!new_request | prefer_release);
  assign new_grant = new_request & !release_grant;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      spent[b] = (new_grant && new_line.slice[1:0] == b[1:0]) || (release_grant && release_line.slice[1:0] == b[1:0]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        credit[b] <= CREDIT_BITS'(XBAR_DEPTH);
      end
      prefer_release <= 1'b0;
      line_valid <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        credit[b] <= credit[b] + CREDIT_BITS'(returned[b]) - CREDIT_BITS'(spent[b]);
      end
      if (new_request && release_request) begin
        prefer_release <= !prefer_release;
      end
      line_valid <= new_grant | release_grant;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (new_grant || release_grant) begin
      line_data <= release_grant ? release_line : new_line;
    end
  end

  assign busy = line_valid | (|returned) | !(&full);

endmodule
