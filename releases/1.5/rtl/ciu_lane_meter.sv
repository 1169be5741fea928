module ciu_lane_meter
  import ciu_pkg::*;
#(
  parameter logic [15:0] BURST_RESET = 16'h0040
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [CLASSES-1:0][15:0] meter_rate,
  input  logic [CLASSES-1:0][15:0] meter_burst,
  input  logic charge_valid,
  input  logic [2:0] charge_class,
  output logic [CLASSES-1:0] token,
  output logic busy
);

  logic [CLASSES-1:0][23:0] bucket;
  logic [CLASSES-1:0][23:0] bucket_next;
  logic [CLASSES-1:0] full;

  // both outcomes and their limit tests are formed from the registers in parallel, ahead of the late charge select
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      logic [23:0] limit;
      logic [23:0] refill;
      logic [23:0] spend;
      logic refill_below;
      logic spend_below;
      limit = {meter_burst[c], 8'h00};
      refill = bucket[c] + 24'(meter_rate[c]);
      spend = bucket[c] + 24'(meter_rate[c]) - 24'd256;
      refill_below = 26'(bucket[c]) + 26'(meter_rate[c]) < 26'(limit);
      spend_below = 26'(bucket[c]) + 26'(meter_rate[c]) < 26'(limit) + 26'd256;
      if (charge_valid && charge_class == c[2:0]) begin
        bucket_next[c] = spend_below ? spend : limit;
      end else begin
        bucket_next[c] = refill_below ? refill : limit;
      end
      full[c] = bucket[c] == limit;
      token[c] = |bucket[c][23:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CLASSES; c++) begin
        bucket[c] <= {BURST_RESET, 8'h00};
      end
    end else begin
      bucket <= bucket_next;
    end
  end

  assign busy = !(&full);

endmodule
