module ciu_lane_input
  import ciu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic open,
  input  logic hdr_valid,
  output logic hdr_ready,
  input  logic [HDR_BITS-1:0] hdr_data,
  output logic head_valid,
  output logic [ADDR_BITS-1:0] head_address,
  output logic [11:0] head_count,
  output logic head_th,
  output logic [1:0] head_ph,
  output logic [7:0] head_tag,
  output logic [2:0] head_attr,
  input  logic head_take
);

  localparam int FIELD_BITS = ADDR_BITS + 12 + 1 + 2 + 8 + 3;

  logic [FIELD_BITS-1:0] arriving;
  logic main_valid;
  logic [FIELD_BITS-1:0] main_fields;
  logic spare_valid;
  logic [FIELD_BITS-1:0] spare_fields;
  logic accept;
  logic main_free;
  logic spare_valid_next;
  logic fields_clk;

  // requester id and reserved bits are dropped here
  assign arriving = {hdr_data[HDR_ATTR_LSB +: 3],
                     hdr_data[HDR_TAG_LSB +: 8],
                     hdr_data[HDR_PH_LSB +: 2],
                     hdr_data[HDR_TH],
                     hdr_data[HDR_COUNT_LSB +: 12],
                     hdr_data[HDR_ADDR_LSB +: ADDR_BITS]};

  assign accept = hdr_valid & hdr_ready;
  assign main_free = !main_valid | head_take;

  // skid buffer
  always_comb begin
    spare_valid_next = spare_valid;
    if (spare_valid) begin
      spare_valid_next = !head_take;
    end else if (accept && !main_free) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      hdr_ready <= 1'b0;
    end else begin
      if (spare_valid) begin
        main_valid <= 1'b1;
      end else if (accept) begin
        main_valid <= 1'b1;
      end else if (head_take) begin
        main_valid <= 1'b0;
      end
      spare_valid <= spare_valid_next;
      hdr_ready <= open & !spare_valid_next;
    end
  end

  // field registers, clocked only while a header is offered or the spare is full
  ciu_clock_gate u_fields_gate (
    .clk(clk),
    .enable(hdr_valid | spare_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk(fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    if (spare_valid && head_take) begin
      main_fields <= spare_fields;
    end else if (!spare_valid && accept && main_free) begin
      main_fields <= arriving;
    end
    if (!spare_valid && accept && !main_free) begin
      spare_fields <= arriving;
    end
  end

  assign head_valid = main_valid;
  assign {head_attr, head_tag, head_ph, head_th, head_count, head_address} = main_fields;

endmodule
