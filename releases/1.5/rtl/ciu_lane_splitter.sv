module ciu_lane_splitter
  import ciu_pkg::*;
#(
  parameter int COPIES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic write_valid,
  input  logic [LINE_BITS-1:0] write_line,
  input  logic [5:0] write_offset,
  input  logic [12:0] write_bytes,
  input  logic [4:0] write_slice,
  input  logic [2:0] write_class,
  input  logic write_allocate,
  input  logic [2:0] write_attr,
  output logic write_take,
  output logic split_valid,
  output line_t split_line,
  output logic [COPIES-1:0][LINE_BITS-1:0] split_copies,
  input  logic split_take,
  output logic busy
);

  logic active;
  logic [LINE_BITS-1:0] next_line;
  logic [12:0] remaining;
  logic [4:0] slice;
  logic [2:0] cls;
  logic allocate;
  logic [2:0] attr;
  logic output_free;
  logic advance;
  logic [LINE_BITS-1:0] current_line;
  logic [5:0] current_offset;
  logic [12:0] current_bytes;
  logic [6:0] room;
  logic last;
  logic [6:0] count;
  logic [COPIES-1:0][LINE_BITS-1:0] out_line;
  logic [5:0] out_offset;
  logic [6:0] out_count;
  logic [4:0] out_slice;
  logic [2:0] out_class;
  logic out_allocate;
  logic [2:0] out_attr;

  // current line, from the decoded write or from the rest of the one in progress
  assign current_line = active ? next_line : write_line;
  assign current_offset = active ? 6'd0 : write_offset;
  assign current_bytes = active ? remaining : write_bytes;
  assign room = 7'd64 - 7'(current_offset);
  assign last = current_bytes <= 13'(room);
  assign count = last ? current_bytes[6:0] : room;

  assign output_free = !split_valid | split_take;
  assign advance = (active | write_valid) & output_free;
  assign write_take = !active & write_valid & output_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      split_valid <= 1'b0;
    end else begin
      if (advance) begin
        active <= !last;
        split_valid <= 1'b1;
      end else if (split_take) begin
        split_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      next_line <= current_line + 1'b1;
      remaining <= current_bytes - 13'(count);
      for (int k = 0; k < COPIES; k++) begin
        out_line[k] <= current_line;
      end
      out_offset <= current_offset;
      out_count <= count;
    end
    if (write_take) begin
      slice <= write_slice;
      cls <= write_class;
      allocate <= write_allocate;
      attr <= write_attr;
    end
    if (advance && active) begin
      out_slice <= slice;
      out_class <= cls;
      out_allocate <= allocate;
      out_attr <= attr;
    end
    if (write_take) begin
      out_slice <= write_slice;
      out_class <= write_class;
      out_allocate <= write_allocate;
      out_attr <= write_attr;
    end
  end

  always_comb begin
    split_line = '0;
    split_line.line = out_line[0];
    split_line.offset = out_offset;
    split_line.count = out_count;
    split_line.slice = out_slice;
    split_line.cls = out_class;
    split_line.allocate = out_allocate;
    split_line.attr = out_attr;
  end

  // copies of the line address split the fanout of the hazard compare
  assign split_copies = out_line;

  assign busy = active | split_valid;

endmodule
