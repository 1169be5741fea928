module ciu_dir_pending #(
  parameter int PENDING_BITS = 5
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic notice_valid,
  input  logic [5:0] notice_index,
  input  logic take_possible,
  input  logic take_valid,
  input  logic [5:0] take_index,
  output logic [PENDING_BITS-1:0] take_count,
  output logic drain_valid,
  output logic [5:0] drain_index
);

  // A drain is requested at two below the largest count, because the request is registered
  // and a notice can land in that cycle as well as in the drain's own cycle.
  localparam logic [PENDING_BITS-1:0] DRAIN_LEVEL = PENDING_BITS'((1 << PENDING_BITS) - 3);

  logic [PENDING_BITS-1:0] count [64];
  logic [63:0] nearly_full;
  logic [63:0] drain_waiting;
  logic [7:0] group_enable;
  logic [7:0] group_clk;

  logic [PENDING_BITS-1:0] incremented;

  assign take_count = count[take_index];

  // one incrementer for every row, since at most one notice arrives a cycle
  assign incremented = count[notice_index] + 1'b1;

  // one gate per slice of eight classes, opened for any slot that might be taken because the
  // take decision settles too late for the gate
  for (genvar group = 0; group < 8; group++) begin : g_group
    assign group_enable[group] = !rst_n
                                 || (notice_valid && notice_index[5:3] == 3'(group))
                                 || (take_possible && take_index[5:3] == 3'(group));

    ciu_clock_gate u_gate (
      .clk(clk),
      .enable(group_enable[group]),
      .test_enable(scan_en),
      .gated_clk(group_clk[group])
    );

    for (genvar row = 0; row < 8; row++) begin : g_row
      localparam logic [5:0] INDEX = 6'(8 * group + row);
      logic taken;
      logic counted;
      logic [PENDING_BITS-1:0] row_count;

      assign taken = take_valid && take_index == INDEX;
      assign counted = notice_valid && notice_index == INDEX;

      always_ff @(posedge group_clk[group]) begin
        if (!rst_n) begin
          row_count <= '0;
        end else begin
          if (taken) begin
            row_count <= PENDING_BITS'(counted);
          end else if (counted) begin
            row_count <= incremented;
          end
        end
      end

      assign count[INDEX] = row_count;

      assign nearly_full[INDEX] = row_count >= DRAIN_LEVEL;
    end
  end

  // drain request, lowest row first
  // The row being drained is left out of the next request, because it clears only at the end of its drain, so drains
  // follow each other at the notice rate and no waiting row passes its largest count.
  assign drain_waiting = nearly_full & ~({63'd0, drain_valid} << drain_index);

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
