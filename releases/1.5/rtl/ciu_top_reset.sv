module ciu_top_reset
  import ciu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic [LANES-1:0] lane_ready,
  output logic core_rst_n,
  output logic [LANES-1:0] lane_rst_n,
  output logic directory_rst_n,
  output logic frontend_rst_n,
  output logic init_done
);

  logic core_sync_rst_n;
  logic [LANES-1:0] lane_seen;

  ciu_reset_sync u_core_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .sync_rst_n(core_sync_rst_n)
  );

  ciu_reset_sync u_frontend_sync (
    .clk(reg_clk),
    .async_rst_n(reg_rst_n),
    .sync_rst_n(frontend_rst_n)
  );

  // one plain stage per destination to pipeline the fan-out
  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_rst_n;
    lane_rst_n <= {LANES{core_sync_rst_n}};
    directory_rst_n <= core_sync_rst_n;
  end

  // each lane raises hdr_ready once its sweep and the quiet time have ended
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lane_seen <= '0;
      init_done <= 1'b0;
    end else begin
      lane_seen <= lane_seen | lane_ready;
      init_done <= &lane_seen;
    end
  end

endmodule
