module ciu_lane_hazard
  import ciu_pkg::*;
#(
  parameter int ENTRIES = OUTSTANDING,
  parameter int COPIES = 4
) (
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] cpl_valid,
  input  logic [4*ENTRY_BITS-1:0] cpl_entry,
  input  logic split_valid,
  input  line_t split_line,
  input  logic [COPIES-1:0][LINE_BITS-1:0] split_copies,
  output logic split_take,
  input  logic [CLASSES-1:0] meter_token,
  output logic charge_valid,
  output logic [2:0] charge_class,
  output logic new_valid,
  output line_t new_line,
  input  logic new_grant,
  output logic release_valid,
  output line_t release_line,
  input  logic release_grant,
  output logic busy
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  typedef struct packed {
    logic [2:0] attr;
    logic metered;
    logic allocate;
    logic [2:0] cls;
    logic [4:0] slice;
    logic [6:0] count;
    logic [5:0] offset;
    logic [LINE_BITS-1:0] line;
  } record_t;

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] vector);
    lowest = vector & (~vector + 1'b1);
  endfunction

  function automatic logic [INDEX_BITS-1:0] encode(input logic [ENTRIES-1:0] onehot);
    encode = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (onehot[i]) begin
        encode = encode | INDEX_BITS'(i);
      end
    end
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic record_t strip(input line_t line);
    strip.attr = line.attr;
    strip.metered = line.metered;
    strip.allocate = line.allocate;
    strip.cls = line.cls;
    strip.slice = line.slice;
    strip.count = line.count;
    strip.offset = line.offset;
    strip.line = line.line;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic line_t dress(input record_t record, input logic [INDEX_BITS-1:0] entry);
    dress.attr = record.attr;
    dress.metered = record.metered;
    dress.allocate = record.allocate;
    dress.cls = record.cls;
    dress.slice = record.slice;
    dress.entry = ENTRY_BITS'(entry);
    dress.count = record.count;
    dress.offset = record.offset;
    dress.line = record.line;
  endfunction

  logic [3:0] done_valid;
  logic [3:0][ENTRY_BITS-1:0] done_entry;

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] tail;
  logic [ENTRIES-1:0] parked;
  logic [ENTRIES-1:0] ready;
  record_t stored [ENTRIES];
  logic [INDEX_BITS-1:0] parent [ENTRIES];

  logic [ENTRIES-1:0] freed;
  logic [ENTRIES-1:0] parent_freed;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] unlink;
  logic [ENTRIES-1:0] wake;
  logic [ENTRIES-1:0] after_last;
  logic [ENTRIES-1:0] pick;

  logic compare_valid;
  record_t compare_record;
  logic [INDEX_BITS-1:0] compare_entry;
  logic compare_hit;
  logic [INDEX_BITS-1:0] compare_parent;
  record_t compare_final;
  logic compare_parent_freed;
  logic park;
  logic leave;
  logic ahead;
  logic table_hit;
  logic free_any;
  logic [INDEX_BITS-1:0] free_index;

  logic release_load;
  record_t release_record;
  record_t picked;
  logic [INDEX_BITS-1:0] release_entry;
  logic [INDEX_BITS-1:0] last_pick;

  // completion landing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= '0;
    end else begin
      done_valid <= cpl_valid;
    end
  end

  // entry numbers are read only beside their valid bits
  logic done_clk;

  ciu_clock_gate u_done_gate (
    .clk(clk),
    .enable((|cpl_valid) | !rst_n),
    .test_enable(scan_en),
    .gated_clk(done_clk)
  );

  always_ff @(posedge done_clk) begin
    done_entry <= cpl_entry;
  end

  always_comb begin
    compare_parent_freed = 1'b0;
    for (int s = 0; s < 4; s++) begin
      compare_parent_freed |= done_valid[s] && done_entry[s] == ENTRY_BITS'(compare_parent);
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      freed[i] = 1'b0;
      parent_freed[i] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        freed[i] |= done_valid[s] && done_entry[s] == ENTRY_BITS'(i);
        parent_freed[i] |= done_valid[s] && done_entry[s] == ENTRY_BITS'(parent[i]);
      end
    end
  end

  // compare against the youngest line of every chain and the line one stage ahead
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = valid[i] && tail[i] && !freed[i] && stored[i].line == split_copies[i * COPIES / ENTRIES];
    end
  end

  assign table_hit = |match;
  assign ahead = compare_valid && compare_record.line == split_line.line;

  // free entry, keeping the one reserved by the compare stage
  // An entry whose completion lands in this cycle is offered again at once. A parked line holds
  // its entry for two round trips, and the table has only one entry of slack over one round trip.
  always_comb begin
    free = ~valid | freed;
    if (compare_valid) begin
      free[compare_entry] = 1'b0;
    end
  end

  assign free_any = |free;
  assign free_index = encode(lowest(free));

  // a completion in the compare-to-park window cancels the park
  assign park = compare_hit & !compare_parent_freed;
  assign leave = compare_valid & (park | new_grant);
  assign split_take = split_valid & free_any & (!compare_valid | leave);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_hit <= 1'b0;
    end else if (split_take) begin
      compare_valid <= 1'b1;
      compare_hit <= ahead | table_hit;
    end else begin
      compare_valid <= compare_valid & !leave;
      compare_hit <= park;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (split_take) begin
      compare_record <= strip(split_line);
      compare_entry <= free_index;
      compare_parent <= ahead ? compare_entry : encode(match);
    end
  end

  // meter decision
  always_comb begin
    compare_final = compare_record;
    compare_final.allocate = compare_record.allocate & meter_token[compare_record.cls];
    compare_final.metered = compare_record.allocate & !meter_token[compare_record.cls];
  end

  assign charge_valid = leave & compare_final.allocate;
  assign charge_class = compare_record.cls;
  assign new_valid = compare_valid & !park;
  assign new_line = dress(compare_final, compare_entry);

  // entry state
  always_comb begin
    allocate = '0;
    unlink = '0;
    if (leave) begin
      allocate[compare_entry] = 1'b1;
    end
    if (leave && compare_hit) begin
      unlink[compare_parent] = 1'b1;
    end
  end

  assign wake = parked & parent_freed;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid <= '0;
      tail <= '0;
      parked <= '0;
      ready <= '0;
    end else begin
      valid <= (valid & ~freed) | allocate;
      tail <= (tail & ~freed & ~unlink) | allocate;
      parked <= (parked & ~wake) | (allocate & {ENTRIES{park}});
      ready <= (ready & ~(release_load ? pick : '0)) | wake;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;
    record_t entry_record;
    logic [INDEX_BITS-1:0] entry_parent;

    ciu_clock_gate u_gate (
      .clk(gated_clk),
      .enable(allocate[i] | !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_record <= compare_final;
      entry_parent <= compare_parent;
    end

    assign stored[i] = entry_record;
    assign parent[i] = entry_parent;
  end

  // released lines, round robin from the last one taken
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      after_last[i] = INDEX_BITS'(i) > last_pick;
    end
  end

  assign pick = |(ready & after_last) ? lowest(ready & after_last) : lowest(ready);
  assign release_load = !release_valid | release_grant;

  always_comb begin
    picked = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      picked = picked | (stored[i] & {$bits(record_t){pick[i]}});
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      last_pick <= '0;
    end else if (release_load) begin
      release_valid <= |ready;
      if (|ready) begin
        last_pick <= encode(pick);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (release_load) begin
      release_entry <= encode(pick);
      release_record <= picked;
    end
  end

  assign release_line = dress(release_record, release_entry);

  assign busy = (|valid) | compare_valid | release_valid | (|done_valid);

endmodule
