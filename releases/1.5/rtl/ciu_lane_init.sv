module ciu_lane_init
  import ciu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic sweep_active,
  output logic [7:0] sweep_address,
  output logic quiet_done
);

  localparam int COUNT_BITS = $clog2(RESET_QUIET);

  logic [COUNT_BITS-1:0] elapsed;

  // the sweep also writes entry 0 during reset, which is harmless
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elapsed <= '0;
    end else if (!quiet_done) begin
      elapsed <= elapsed + 1'b1;
    end
  end

  assign quiet_done = elapsed == COUNT_BITS'(RESET_QUIET - 1);
  assign sweep_active = elapsed < COUNT_BITS'(256);
  assign sweep_address = elapsed[7:0];

endmodule
