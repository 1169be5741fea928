module ciu_top_reg_frontend (
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic request,
  output logic access_write,
  output logic [15:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic core_ack,
  input  logic [31:0] core_rdata
);

  logic ack_sync;
  logic pending;
  logic take;
  logic done;

  ciu_sync u_ack_sync (
    .clk(reg_clk),
    .async_in(core_ack),
    .sync_out(ack_sync)
  );

  assign take = reg_req && !pending;
  assign done = request && ack_sync;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= done;
      if (take) begin
        pending <= 1'b1;
      end else if (done) begin
        pending <= 1'b0;
      end
      // a new request waits for the last acknowledge to fall, also one cut off by a reset
      if (done) begin
        request <= 1'b0;
      end else if (pending && !ack_sync) begin
        request <= 1'b1;
      end
    end
  end

  // access and read data registers take no reset
  always_ff @(posedge reg_clk) begin
    if (take) begin
      access_write <= reg_write;
      access_addr <= reg_addr[15:2];
      access_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (done) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
