module ciu_top_fifo #(
  parameter int WIDTH = 71,
  parameter int DEPTH = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  input  logic head_enable,
  output logic not_empty,
  output logic [WIDTH-1:0] head
);

  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] full_entry;
  logic [WIDTH-1:0] entry [DEPTH];

  // one-hot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      full_entry <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      full_entry <= (full_entry | (write_select & {DEPTH{push}})) & ~(read_select & {DEPTH{pop}});
    end
  end

  // one gated entry each, so the data flops need no load enable
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] data;

    ciu_clock_gate u_gate (
      .clk(clk),
      .enable((push && write_select[i]) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  // head as an and-or of the one-hot read pointer
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entry[i] & {WIDTH{read_select[i] && head_enable}});
    end
  end

  assign not_empty = |full_entry;

endmodule
