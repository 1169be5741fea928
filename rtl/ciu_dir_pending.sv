module ciu_dir_pending #(
  parameter int PENDING_BITS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic notice_valid,
  input  logic [5:0] notice_index,
  input  logic take_valid,
  input  logic [5:0] take_index,
  output logic [PENDING_BITS-1:0] take_count,
  input  logic drain_taken,
  output logic drain_valid,
  output logic [5:0] drain_index
);

  logic [PENDING_BITS-1:0] count [64];
  logic [63:0] nearly_full;
  logic [63:0] drain_waiting;

  logic [PENDING_BITS-1:0] incremented;

  assign take_count = count[take_index];

  // one incrementer for every row, since at most one notice arrives a cycle
  assign incremented = count[notice_index] + 1'b1;

  // one gate per row, opened only for a notice or a take of that row, so a row loads without a hold path
  for (genvar row = 0; row < 64; row++) begin : g_row
    logic taken;
    logic counted;
    logic row_clk;
    logic [PENDING_BITS-1:0] row_count;

    assign taken = take_valid && take_index == 6'(row);
    assign counted = notice_valid && notice_index == 6'(row);

    ciu_clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || counted || taken),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        row_count <= '0;
      end else if (taken) begin
        row_count <= PENDING_BITS'(counted);
      end else begin
        row_count <= incremented;
      end
    end

    assign count[row] = row_count;

    // the top bit asks for the drain
    assign nearly_full[row] = row_count[PENDING_BITS-1];
  end

  // drain request, lowest row first
  // The row being drained is left out of the next request, because it clears only at the end of its drain. A drain
  // that gave its cycle to a line or a register read is asked for again.
  assign drain_waiting = nearly_full & ~({63'd0, drain_taken} << drain_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_index <= '0;
    end else begin
      drain_valid <= |drain_waiting;
      drain_index <= '0;
      for (int index = 63; index >= 0; index--) begin
        if (drain_waiting[index]) begin
          drain_index <= 6'(index);
        end
      end
    end
  end

endmodule
