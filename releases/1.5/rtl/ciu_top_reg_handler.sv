module ciu_top_reg_handler
  import ciu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  input  logic access_write,
  input  logic [15:2] access_addr,
  input  logic [31:0] access_wdata,
  output logic core_ack,
  output logic [31:0] core_rdata,
  output logic class_write,
  output logic [2:0] class_index,
  output logic [1:0] class_select,
  output logic [19:0] class_data,
  input  logic [15:0] way_mask [CLASSES],
  input  logic [19:0] occ_limit [CLASSES],
  input  logic [15:0] meter_rate [CLASSES],
  input  logic [15:0] meter_burst [CLASSES],
  input  logic init_done,
  input  logic [BANKS-1:0] victim_overflow,
  output logic [LANES:0] cfg_req,
  output logic cfg_write,
  output logic [CFG_ADDR_BITS-1:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [LANES:0] cfg_ack,
  input  logic [31:0] cfg_rdata [LANES+1]
);

  localparam int DIRECTORY = LANES;
  localparam logic [31:0] ID_VALUE = 32'h4A43_0001;

  // clk cycles, more than three reg_clk periods
  localparam int RESTART_HOLD = 32;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    FORWARD,
    WAIT,
    FINISH,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic request_sync;
  logic [5:0] hold_count;
  logic abandoned;
  logic write;
  logic [15:2] addr;
  logic copy_space;
  logic [31:0] wdata;
  logic [LANES:0] ack_in;
  logic [31:0] returned;
  logic [LANES:0] outstanding;
  logic top_space;
  logic lane_space;
  logic directory_space;
  logic class_space;
  logic [2:0] lane_index;
  logic [2:0] target_class;
  logic [1:0] target_select;
  logic [31:0] top_read;
  logic forward_occ_limit;
  logic forward_meter;

  ciu_sync u_request_sync (
    .clk(clk),
    .async_in(request),
    .sync_out(request_sync)
  );

  // access decode
  assign top_space = addr[15:12] == 4'h0;
  assign lane_space = addr[15:12] >= 4'h1 && addr[15:12] <= 4'h4;
  assign directory_space = addr[15:12] == 4'h5;
  assign class_space = addr[15:7] == 9'h002;
  assign lane_index = 3'(addr[15:12] - 4'h1);
  assign target_class = addr[6:4];
  assign target_select = addr[3:2];
  // the partitions' copies of class registers are read-only from the register port
  assign copy_space = (lane_space && addr[11:8] == 4'h5) || (directory_space && addr[11:5] == 7'h40);
  assign forward_occ_limit = write && class_space && target_select == 2'd1;
  assign forward_meter = write && class_space && target_select[1];

  always_comb begin
    top_read = '0;
    if (addr[11:2] == 10'h000) begin
      top_read = ID_VALUE;
    end else if (addr[11:2] == 10'h001) begin
      top_read = {27'd0, victim_overflow, init_done};
    end else if (class_space) begin
      case (target_select)
        2'd0: top_read = {16'd0, way_mask[target_class]};
        2'd1: top_read = {12'd0, occ_limit[target_class]};
        2'd2: top_read = {16'd0, meter_rate[target_class]};
        default: top_read = {16'd0, meter_burst[target_class]};
      endcase
    end
  end

  // partition returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_in <= '0;
    end else begin
      ack_in <= cfg_ack;
    end
  end

  always_comb begin
    returned = '0;
    for (int p = 0; p <= LANES; p++) begin
      returned = returned | (cfg_rdata[p] & {32{cfg_ack[p]}});
    end
  end

  // hold off the first access after a core reset, because the front end may still be
  // capturing core_rdata for an acknowledge that the reset cut short
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (hold_count != 6'(RESTART_HOLD)) begin
      hold_count <= hold_count + 1'b1;
    end
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      abandoned <= 1'b0;
      core_ack <= 1'b0;
      cfg_req <= '0;
      class_write <= 1'b0;
      outstanding <= '0;
    end else begin
      cfg_req <= '0;
      class_write <= 1'b0;
      if (state != IDLE && state != ACKNOWLEDGE && !request_sync) begin
        abandoned <= 1'b1;
      end
      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (request_sync && hold_count == 6'(RESTART_HOLD)) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (lane_space) begin
            cfg_req[lane_index] <= 1'b1;
            outstanding <= '0;
            outstanding[lane_index] <= 1'b1;
            state <= WAIT;
          end else if (directory_space) begin
            cfg_req[DIRECTORY] <= 1'b1;
            outstanding <= '0;
            outstanding[DIRECTORY] <= 1'b1;
            state <= WAIT;
          end else if (top_space && write && class_space) begin
            class_write <= 1'b1;
            state <= (forward_occ_limit || forward_meter) ? FORWARD : FINISH;
          end else begin
            state <= FINISH;
          end
        end
        FORWARD: begin
          if (forward_occ_limit) begin
            cfg_req[DIRECTORY] <= 1'b1;
            outstanding <= (LANES+1)'(1) << DIRECTORY;
          end else begin
            cfg_req[LANES-1:0] <= '1;
            outstanding <= {1'b0, {LANES{1'b1}}};
          end
          state <= WAIT;
        end
        WAIT: begin
          outstanding <= outstanding & ~ack_in;
          if ((outstanding & ~ack_in) == '0) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (request_sync && !abandoned) begin
            core_ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end else begin
            state <= IDLE;
          end
        end
        ACKNOWLEDGE: begin
          if (!request_sync) begin
            core_ack <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // access registers, loaded as the access starts
  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync) begin
      write <= access_write;
      addr <= access_addr;
      wdata <= access_wdata;
    end
  end

  // configuration bus
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      cfg_write <= write && !copy_space;
      cfg_addr <= {addr[11:2], 2'b00};
    end else if (state == FORWARD) begin
      cfg_write <= 1'b1;
      cfg_addr <= forward_occ_limit ? {7'h40, target_class, 2'b00} : {6'h14, target_class, target_select[0], 2'b00};
    end
  end

  assign cfg_wdata = wdata;

  assign class_index = target_class;
  assign class_select = target_select;
  assign class_data = wdata[19:0];

  // read data takes no reset, so that a core reset cannot clear it under an acknowledge in flight
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      core_rdata <= (top_space && !write) ? top_read : '0;
    end else if (state == WAIT && !write) begin
      core_rdata <= core_rdata | returned;
    end
  end

endmodule
