module ciu_dir_input_queue
  import ciu_pkg::*;
#(
  parameter int DEPTH = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  bank_line_t in_line,
  output logic out_valid,
  output bank_line_t out_line,
  input  logic out_take,
  output logic empty
);

  // the head register holds one of the DEPTH lines and the queue the rest
  localparam int QUEUE_DEPTH = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(QUEUE_DEPTH - 1);

  logic head_valid;
  bank_line_t head;
  bank_line_t entries [QUEUE_DEPTH];
  bank_line_t oldest;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0] count;
  logic queued;
  logic push;
  logic pop;
  logic load_head;

  // an arriving line goes straight to the bank while nothing waits
  assign out_valid = head_valid || in_valid;
  assign out_line = head_valid ? head : in_line;
  assign empty = !head_valid;

  assign queued = count != '0;
  assign pop = head_valid && out_take && queued;
  assign push = in_valid && head_valid && !(out_take && !queued);
  assign load_head = head_valid ? (out_take && (queued || in_valid)) : (in_valid && !out_take);

  always_comb begin
    oldest = entries[0];
    for (int entry = 1; entry < QUEUE_DEPTH; entry++) begin
      if (read_pointer == POINTER_BITS'(entry)) begin
        oldest = entries[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      head <= queued ? oldest : in_line;
    end
  end

  // one gate an entry, opened under the write pointer on any arrival because that slot is free then
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic entry_clk;
    bank_line_t stored;

    ciu_clock_gate u_gate (
      .clk(clk),
      .enable((in_valid && head_valid && write_pointer == POINTER_BITS'(entry)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_line;
    end

    assign entries[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (head_valid) begin
        head_valid <= !out_take || queued || in_valid;
      end else begin
        head_valid <= in_valid && !out_take;
      end
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

endmodule
