`timescale 1ns/1ps

module jawfish_ciu_tb;

  import ciu_pkg::*;
  import ciu_ref_model::*;
  import ciu_mesh_stop::*;

  localparam int VICTIM_GRACE = 2;
  // cycles after RESET_QUIET within which hdr_ready must rise
  localparam int READY_SLACK = 64;
  localparam int REG_TIMEOUT = 60;
  localparam int LOOKUP_WINDOW = 8;
  // A victim status read may return the state of up to this many cycles before its request, because notices reach
  // the counter through the input registers and the notice queue.
  localparam int VICTIM_LAG = 16;
  // The reset reaches every register through the synchronizer and the fan-out and partition input
  // registers, which together must fit before CREDIT_START, so outputs are judged only after that.
  localparam int RESET_REACH = CREDIT_START - 1;

  // clocks and resets
  real period_ns;
  int clock_offset_ps = 0;
  bit clock_stop = 0;
  bit clock_stopped = 0;
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;

  // clk stops low after a falling edge while clock_stop is set, and starts again with its time-0 phase
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    void'($value$plusargs("clk_offset_ps=%d", clock_offset_ps));
    forever begin
      if (clock_offset_ps > 0) #(clock_offset_ps / 1000.0);
      do begin
        #(period_ns / 2.0) clk = 1;
        #(period_ns / 2.0) clk = 0;
      end while (!clock_stop);
      clock_stopped = 1;
      wait (!clock_stop);
      clock_stopped = 0;
    end
  end

  // reg_clk's edges fall 3.37 ns after each multiple of 5 ns. At 1.0 ns with no clk offset they fall 370 ps after clk's
  // edges. At 0.962 ns, whose 481 ps half period has no factor in common with 5 ns, they line up every 2,405 ns for
  // any offset on the 1 ps grid.
  localparam real REG_CLK_START_NS = 3.37;

  initial begin
    #(REG_CLK_START_NS);
    forever #5.0 reg_clk = ~reg_clk;
  end

  // ports
  logic [3:0] hdr_valid = 0;
  logic [3:0] hdr_ready;
  logic [159:0] hdr_data [4];
  logic [3:0] cmd_valid;
  logic [135:0] cmd_data [4];
  logic [3:0] cmd_credit = 0;
  logic [3:0] cpl_valid = 0;
  logic [7:0] cpl_lane = 0;
  logic [27:0] cpl_entry = 0;
  logic [1:0] evict_kind = 0;
  logic [4:0] evict_slice = 0;
  logic [2:0] evict_class = 0;
  logic [37:0] evict_line = 0;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 0;
  logic [24:0] scan_in = 0;
  logic [24:0] scan_out;

  initial for (int lane = 0; lane < LANES; lane++) hdr_data[lane] = 0;

  jawfish_ciu dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .hdr0_valid(hdr_valid[0]),
    .hdr0_ready(hdr_ready[0]),
    .hdr0_data(hdr_data[0]),
    .hdr1_valid(hdr_valid[1]),
    .hdr1_ready(hdr_ready[1]),
    .hdr1_data(hdr_data[1]),
    .hdr2_valid(hdr_valid[2]),
    .hdr2_ready(hdr_ready[2]),
    .hdr2_data(hdr_data[2]),
    .hdr3_valid(hdr_valid[3]),
    .hdr3_ready(hdr_ready[3]),
    .hdr3_data(hdr_data[3]),
    .cmd0_valid(cmd_valid[0]),
    .cmd0_data(cmd_data[0]),
    .cmd0_credit(cmd_credit[0]),
    .cmd1_valid(cmd_valid[1]),
    .cmd1_data(cmd_data[1]),
    .cmd1_credit(cmd_credit[1]),
    .cmd2_valid(cmd_valid[2]),
    .cmd2_data(cmd_data[2]),
    .cmd2_credit(cmd_credit[2]),
    .cmd3_valid(cmd_valid[3]),
    .cmd3_data(cmd_data[3]),
    .cmd3_credit(cmd_credit[3]),
    .cpl_valid(cpl_valid),
    .cpl_lane(cpl_lane),
    .cpl_entry(cpl_entry),
    .evict_kind(evict_kind),
    .evict_slice(evict_slice),
    .evict_class(evict_class),
    .evict_line(evict_line),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  string test_name;
  int seed;
  ciu_ref_model model;
  mesh_stop mesh;
  ciu_random random;

  longint cycle = 0;
  int error_count = 0;
  bit trace = 0;
  bit finished = 0;

  bit core_in_reset = 1;
  bit core_started = 0;
  longint reset_fall_cycle;
  longint first_edge;
  longint ready_seen_cycle [LANES];
  int core_resets = 0;

  int credits_given [BANKS];
  int credits_used [BANKS];

  bit entry_busy [LANES][OUTSTANDING];
  logic [37:0] entry_line [LANES][OUTSTANDING];
  bit line_busy [LANES][logic [37:0]];
  longint completion_cycle [LANES][logic [37:0]];
  longint victim_open [logic [37:0]];
  longint victim_dirty [logic [37:0]];
  longint victim_closed [logic [37:0]];
  longint command_cycle_of [logic [37:0]];
  logic [15:0] way_mask_of [logic [37:0]];
  longint take_cycle_of [logic [37:0]];

  // header sources
  logic [159:0] header_queue [LANES][$];
  longint header_not_before [LANES][$];
  int header_gap_percent = 0;
  int headers_taken [LANES];
  longint last_take_cycle [LANES];
  longint first_take_cycle [LANES];

  // measurement
  realtime window_start_ns;
  realtime window_stop_ns;
  longint window_start = -1;
  longint window_stop = -1;
  int window_lines [LANES];
  int header_waits [LANES];
  int latency_max = 0;
  int latency_samples = 0;
  bit latency_on = 0;
  int commands_seen = 0;
  int metered_seen = 0;
  int channel_order [$];
  bit channel_order_on = 0;
  int metered_by_class [CLASSES];
  int unmetered_by_class [CLASSES];
  int metered_by_lane [LANES][CLASSES];
  int unmetered_by_lane [LANES][CLASSES];
  longint meter_mark = 0;
  longint class_first [LANES][CLASSES];
  longint class_last [LANES][CLASSES];

  // clean and dirty evictions of one slice and class sampled from count_first to count_last
  int count_slice = -1;
  int count_class = -1;
  longint count_first = 0;
  longint count_last = -1;
  int counted_clean = 0;
  int counted_dirty = 0;

  // errors and finish

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 30) $display("ERROR %0d: cycle %0d: %s", error_count, cycle, text);
  endfunction

  function automatic void not_reached(string text);
    error_count++;
    $error("case not reached: %s", text);
  endfunction

  function automatic void drain_model_errors();
    while (model.errors.size() > 0) fail(model.errors.pop_front());
  endfunction

  task automatic finish_run();
    drain_model_errors();
    if (finished) return;
    finished = 1;
    $display("summary: test %s, %0d cycles, %0d commands, %0d metered, %0d core resets", test_name, cycle,
             commands_seen, metered_seen, core_resets);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // watchdog
  longint watchdog_cycles = 60_000;

  initial begin
    #(1.0);
    wait (cycle >= watchdog_cycles);
    fail("watchdog: run did not finish");
    finish_run();
  end

  // reg_clk monitor

  bit access_open = 0;
  int ack_count = 0;
  logic [31:0] ack_data;
  longint ack_cycle;
  bit ack_previous = 0;
  int reg_reset_edges = 0;
  int release_edges = 0;
  bit [7:1] request_edges = 0;

  // request_edges[k] is set when reg_req was high at the k-th rising edge after reg_rst_n rose
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_reset_edges++;
      release_edges = 0;
      request_edges = 0;
      if (reg_reset_edges > 3 && reg_ack === 1'b1) fail("reg_ack high during register-port reset");
    end else begin
      reg_reset_edges = 0;
      if (release_edges < 7) release_edges++;
      if (reg_req === 1'b1) request_edges[release_edges] = 1;
      if (reg_ack === 1'b1) begin
        if (ack_previous) fail("reg_ack high for more than one reg_clk cycle");
        if (!access_open) begin
          fail("reg_ack with no access in progress");
        end else begin
          access_open = 0;
          ack_data = reg_rdata;
          ack_cycle = cycle;
          ack_count++;
        end
      end
      ack_previous = (reg_ack === 1'b1);
    end
  end

  // register access

  bit host_busy = 0;
  bit quiet_reads = 0;
  int abandon_serial = 0;

  task automatic register_access(input bit write, input int address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit acked, input bit check = 1,
                                 input int retries = 0);
    longint request_cycle;
    int request_resets;
    int start_count;
    int waited;
    int my_abandon;
    bit [31:0] options[$];
    bit dynamic;
    bit match;
    logic [31:0] expected;

    while (host_busy) @(posedge reg_clk);
    host_busy = 1;
    acked = 0;
    read_data = 0;
    my_abandon = abandon_serial;
    for (int attempt = 0; attempt <= retries && !acked; attempt++) begin
      @(negedge reg_clk);
      if (my_abandon != abandon_serial || !reg_rst_n) break;
      reg_req = 1;
      reg_write = write;
      reg_addr = 16'(address);
      reg_wdata = data;
      request_cycle = cycle;
      request_resets = core_resets;
      start_count = ack_count;
      access_open = 1;
      if (write && attempt == 0) model.write_begin(address & 16'hFFFC, data, cycle);
      @(negedge reg_clk);
      reg_req = 0;
      reg_write = random.chance(50);
      reg_addr = 16'(random.next());
      reg_wdata = 32'(random.next());
      waited = 0;
      while (ack_count == start_count && waited < REG_TIMEOUT && my_abandon == abandon_serial) begin
        @(posedge reg_clk);
        waited++;
      end
      if (ack_count != start_count) acked = 1;
      if (trace) $display("trace: cycle %0d register %s %h data %h: %s %h", cycle, write ? "write" : "read", address, data,
                          acked ? "ack" : "no ack", ack_data);
    end
    if (my_abandon != abandon_serial) begin
      host_busy = 0;
      return;
    end
    if (!acked) begin
      fail($sformatf("register %s of %h got no acknowledge", write ? "write" : "read", address));
      access_open = 0;
      if (write) model.write_abandon();
      host_busy = 0;
      return;
    end
    read_data = ack_data;
    if (write) begin
      model.write_end(ack_cycle);
    end else if (check) begin
      dynamic = model.read_options(address, request_cycle, ack_cycle, options);
      if (!dynamic) begin
        match = 0;
        foreach (options[i]) if (options[i] == read_data) match = 1;
        if (!match) fail($sformatf("read of %h gave %h, expected one of %p", address, read_data, options));
      end else if (model.victim_register(address)) begin
        check_victim_read(address, read_data, request_cycle, ack_cycle,
                          ready_seen_cycle[0] > first_edge && ready_seen_cycle[0] < request_cycle && core_resets == request_resets);
      end else if (quiet_reads) begin
        expected = model.dynamic_value(address);
        if (read_data != expected) begin
          fail($sformatf("read of %h gave %h, model has %h", address, read_data, expected));
        end
      end
    end
    host_busy = 0;
  endtask

  function automatic void check_victim_read(int address, logic [31:0] data, longint request_cycle, longint ack_cycle,
                                           bit init_done);
    bit [8:0] states[$];
    bit [31:0] expected;
    bit [31:0] options[$];
    bit match;
    model.victims.states_between(request_cycle - VICTIM_LAG, ack_cycle, states);
    match = 0;
    foreach (states[i]) begin
      expected = model.victim_word(address, states[i]);
      options.push_back(expected);
      if ((address & 16'hFFFC) == ADDR_STATUS) begin
        if (data[31:1] == expected[31:1] && (!init_done || data[0] === 1'b1)) match = 1;
      end else if (data == expected) begin
        match = 1;
      end
    end
    if (!match) fail($sformatf("read of %h gave %h, model had %p", address, data, options));
  endfunction

  task automatic write_register(input int address, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    register_access(1, address, data, unused, acked);
  endtask

  task automatic read_register(input int address, output logic [31:0] data);
    bit acked;
    register_access(0, address, 0, data, acked);
  endtask

  task automatic check_register(input int address);
    logic [31:0] data;
    read_register(address, data);
  endtask

  // core clock: monitor then drive

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!finished) begin
      monitor_outputs();
      drive_inputs();
      drain_model_errors();
    end
  end

  function automatic void monitor_outputs();
    if (core_in_reset) begin
      if (core_started && cycle > reset_fall_cycle + RESET_REACH) begin
        if (hdr_ready !== 4'b0) fail("hdr_ready high during core reset");
        if (cmd_valid !== 4'b0) fail("command during core reset");
      end
      if (evict_kind == EVICT_WRITEBACK_DONE) begin
        victim_open.delete(evict_line);
        victim_closed[evict_line] = cycle;
      end
      return;
    end
    for (int ch = 0; ch < BANKS; ch++) if (cmd_valid[ch] === 1'b1) take_command(ch, cmd_data[ch]);
    if ($isunknown(cmd_valid)) fail("cmd_valid unknown");
    if (cycle == first_edge + FLUSH_LIMIT && (mesh.flushing || mesh.writebacks.size() > 0))
      fail("bench mesh stop did not finish its flush within RESET_QUIET - 96 cycles");
    for (int ch = 0; ch < BANKS; ch++) begin
      if (cmd_credit[ch]) begin
        if (cycle < first_edge + CREDIT_START - 1) fail("bench sent a credit before CREDIT_START");
        credits_given[ch]++;
        if (credits_given[ch] - credits_used[ch] > CHANNEL_CREDITS) fail($sformatf("channel %0d over 16 credits", ch));
      end
    end
    for (int slot = 0; slot < 4; slot++) if (cpl_valid[slot]) take_completion(int'(cpl_lane[2 * slot +: 2]), int'(cpl_entry[7 * slot +: 7]));
    if (evict_kind != EVICT_NONE) take_notice();
    for (int lane = 0; lane < LANES; lane++) check_header(lane);
  endfunction

  function automatic void take_command(int channel, logic [135:0] data);
    command_t command;
    expected_line expected;
    int lane;
    int bank;
    int latency;
    bit unlimited;
    bit [31:0] rates[$];
    bit [31:0] bursts[$];
    expected_line passed[$];

    command = command_t'(data[CMD_USED_BITS-1:0]);
    lane = int'(command.lane);
    bank = int'(command.slice[1:0]);
    commands_seen++;
    if ($isunknown(data[CMD_USED_BITS-1:0])) fail($sformatf("channel %0d command has unknown bits", channel));
    if (data[CMD_BITS-1:CMD_USED_BITS] != 0) fail($sformatf("channel %0d reserved command bits set", channel));

    // credits and channel
    if (credits_given[channel] - credits_used[channel] <= 0)
      fail($sformatf("command on channel %0d without a credit (%0d given, %0d used)", channel,
                     credits_given[channel], credits_used[channel]));
    credits_used[channel]++;
    if (channel_order_on) channel_order.push_back(channel);
    if (channel != bank && credits_given[bank] - credits_used[bank] >= 4)
      fail($sformatf("bank %0d line left on channel %0d while its own channel had %0d credits", bank, channel,
                     credits_given[bank] - credits_used[bank]));

    // hazard entry and per-line order
    if (command.entry >= OUTSTANDING) fail($sformatf("entry %0d out of range", command.entry));
    else if (entry_busy[lane][command.entry])
      fail($sformatf("lane %0d entry %0d reused before its completion", lane, command.entry));
    if (line_busy[lane].exists(command.line))
      fail($sformatf("lane %0d line %h issued before the earlier write to it completed", lane, command.line));

    // dirty victim hold
    if (victim_open.exists(command.line) && cycle > victim_open[command.line] + VICTIM_GRACE)
      fail($sformatf("line %h issued %0d cycles after its dirty eviction, before the writeback done", command.line,
                     cycle - victim_open[command.line]));
    else if (!victim_open.exists(command.line) && victim_closed.exists(command.line)
             && victim_dirty[command.line] + VICTIM_GRACE < cycle && cycle < victim_closed[command.line] + VICTIM_RELEASE)
      fail($sformatf("line %h issued %0d cycles after its writeback done", command.line,
                     cycle - victim_closed[command.line]));

    // reference model
    model.values_between(meter_rate_address(int'(command.cls)), model.reset_cycle, cycle, rates);
    model.values_between(meter_burst_address(int'(command.cls)), model.reset_cycle, cycle, bursts);
    unlimited = 1;
    foreach (rates[i]) if (rates[i] < 256) unlimited = 0;
    foreach (bursts[i]) if (bursts[i] == 0) unlimited = 0;
    expected = model.take_command(channel, command, cycle, unlimited);
    if (command.metered) begin
      metered_seen++;
      metered_by_class[command.cls]++;
      metered_by_lane[lane][command.cls]++;
    end else if (command.allocate) begin
      unmetered_by_class[command.cls]++;
      unmetered_by_lane[lane][command.cls]++;
    end
    if (class_last[lane][command.cls] < meter_mark) class_first[lane][command.cls] = cycle;
    class_last[lane][command.cls] = cycle;
    if (expected != null) begin
      model.overtaken(expected, bank, cycle, passed);
      if (passed.size() > 0)
        fail($sformatf("lane %0d line %h overtook line %h of the same lane and bank", lane, command.line,
                       passed[0].piece.line));
      latency = int'(cycle - expected.take_cycle);
      if (latency_on && expected.index == 0) begin
        latency_samples++;
        if (latency > latency_max) latency_max = latency;
      end
    end
    if (cycle >= window_start && cycle < window_stop) window_lines[lane]++;

    if (command.entry < OUTSTANDING) begin
      entry_busy[lane][command.entry] = 1;
      entry_line[lane][command.entry] = command.line;
    end
    line_busy[lane][command.line] = 1;
    command_cycle_of[command.line] = cycle;
    way_mask_of[command.line] = command.way_mask;
    mesh.take_command(channel, command, cycle);
  endfunction

  function automatic void take_completion(int lane, int entry);
    if (!entry_busy[lane][entry]) begin
      fail($sformatf("bench completed lane %0d entry %0d that is not outstanding", lane, entry));
      return;
    end
    entry_busy[lane][entry] = 0;
    line_busy[lane].delete(entry_line[lane][entry]);
    model.complete(lane, entry_line[lane][entry]);
    completion_cycle[lane][entry_line[lane][entry]] = cycle;
  endfunction

  function automatic void take_notice();
    model.notice(evict_kind, int'(evict_slice), int'(evict_class), evict_line, cycle);
    if (int'(evict_slice) == count_slice && int'(evict_class) == count_class && cycle >= count_first && cycle <= count_last) begin
      if (evict_kind == EVICT_CLEAN) counted_clean++;
      if (evict_kind == EVICT_DIRTY) counted_dirty++;
    end
    if (evict_kind == EVICT_DIRTY) begin
      victim_open[evict_line] = cycle;
      victim_dirty[evict_line] = cycle;
    end
    if (evict_kind == EVICT_WRITEBACK_DONE) begin
      victim_open.delete(evict_line);
      victim_closed[evict_line] = cycle;
    end
  endfunction

  function automatic void check_header(int lane);
    if (hdr_ready[lane] === 1'b1 && ready_seen_cycle[lane] < first_edge) begin
      ready_seen_cycle[lane] = cycle;
      if (cycle - first_edge + 1 < RESET_QUIET)
        fail($sformatf("hdr%0d_ready high %0d cycles after reset, before RESET_QUIET", lane, cycle - first_edge + 1));
    end
    if ($isunknown(hdr_ready[lane])) fail($sformatf("hdr%0d_ready unknown", lane));
    if (ready_seen_cycle[lane] < first_edge && cycle - first_edge + 1 == RESET_QUIET + READY_SLACK)
      fail($sformatf("hdr%0d_ready still low %0d cycles after reset", lane, RESET_QUIET + READY_SLACK));
    if (hdr_valid[lane] && hdr_ready[lane] !== 1'b1 && cycle >= window_start && cycle < window_stop) header_waits[lane]++;
    if (hdr_valid[lane] && hdr_ready[lane] === 1'b1) begin
      model.header_taken(lane, hdr_data[lane], cycle, LOOKUP_WINDOW);
      take_cycle_of[hdr_data[lane][HDR_ADDR_LSB + 6 +: LINE_BITS]] = cycle;
      void'(header_queue[lane].pop_front());
      void'(header_not_before[lane].pop_front());
      headers_taken[lane]++;
      if (last_take_cycle[lane] < first_edge) first_take_cycle[lane] = cycle;
      last_take_cycle[lane] = cycle;
    end
  endfunction

  function automatic void drive_inputs();
    logic [3:0] next_valid;
    mesh.step(cycle);
    cmd_credit <= mesh.credit;
    cpl_valid <= mesh.cpl_valid;
    cpl_lane <= mesh.cpl_lane;
    cpl_entry <= mesh.cpl_entry;
    evict_kind <= mesh.notice.kind;
    evict_slice <= mesh.notice.slice;
    evict_class <= mesh.notice.cls;
    evict_line <= mesh.notice.line;

    // a header stays valid until it is taken; between headers the data lines carry noise
    next_valid = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (header_queue[lane].size() > 0 && header_not_before[lane][0] <= cycle + 1) begin
        if (hdr_valid[lane] && !(hdr_ready[lane] === 1'b1)) next_valid[lane] = 1;
        else if (!random.chance(header_gap_percent)) next_valid[lane] = 1;
      end
      if (next_valid[lane]) hdr_data[lane] <= header_queue[lane][0];
      else hdr_data[lane] <= {5{random.next()[31:0]}};
    end
    hdr_valid <= next_valid;
  endfunction

  // resets

  task automatic core_reset_pulse(int length);
    bit replay;
    int replay_address;
    bit [31:0] replay_data;
    @(negedge clk);
    rst_n = 0;
    core_in_reset = 1;
    core_started = 1;
    core_resets++;
    reset_fall_cycle = cycle;
    mesh.reset_assert();
    replay = access_open && model.write_pending;
    if (replay) begin
      replay_address = model.pending_write_address;
      replay_data = model.spans[replay_address][$].value;
    end
    model.reset(cycle);
    if (replay) model.replay_write(replay_address, replay_data, cycle);
    for (int ch = 0; ch < BANKS; ch++) begin
      credits_given[ch] = 0;
      credits_used[ch] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int e = 0; e < OUTSTANDING; e++) entry_busy[lane][e] = 0;
      line_busy[lane].delete();
      completion_cycle[lane].delete();
    end
    repeat (length) @(negedge clk);
    rst_n = 1;
    core_in_reset = 0;
    first_edge = cycle + 1;
    mesh.reset_release(first_edge, 1);
  endtask

  task automatic register_reset_pulse(int length, real offset = 2.1, int early_address = -1);
    @(posedge reg_clk);
    #(offset);
    reg_rst_n = 0;
    abandon_serial++;
    if (access_open) begin
      access_open = 0;
      if (model.write_pending) model.write_abandon();
    end
    reg_req = 0;
    repeat (length) @(posedge reg_clk);
    #(4.3);
    reg_rst_n = 1;

    // The front end is still in reset at the 2nd edge, so a read raised one cycle early must be ignored. The caller's
    // next access starts at the following falling edge and is sampled at the 3rd edge, the first that may take it.
    @(posedge reg_clk);
    if (early_address >= 0) begin
      @(negedge reg_clk);
      reg_req = 1;
      reg_write = 0;
      reg_addr = 16'(early_address);
    end
    @(posedge reg_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!(hdr_ready === 4'hF) && waited < RESET_QUIET + 2 * READY_SLACK) begin
      @(posedge clk);
      waited++;
    end
    if (hdr_ready !== 4'hF) fail("hdr_ready did not rise on every lane after reset");
  endtask

  task automatic power_on();
    reg_rst_n = 0;
    rst_n = 0;
    core_started = 0;
    repeat (6) @(posedge reg_clk);
    #(1.7);
    reg_rst_n = 1;
    core_reset_pulse(12);
    repeat (4) @(posedge reg_clk);
  endtask

  // traffic tasks

  function automatic logic [159:0] make_header(logic [43:0] address, int bytes, bit th, int ph, int tag, int attr);
    logic [159:0] header;
    bit [63:0] high;
    bit [63:0] middle;
    bit [63:0] low;

    // one draw a statement, because the order in which one expression's operands are evaluated is left to the simulator
    high = random.next();
    middle = random.next();
    low = random.next();
    header = {high, middle, low};
    header[HDR_ADDR_LSB +: ADDR_BITS] = address;
    header[HDR_COUNT_LSB +: 12] = 12'(bytes);
    header[HDR_TH] = th;
    header[HDR_PH_LSB +: 2] = 2'(ph);
    header[HDR_TAG_LSB +: 8] = 8'(tag);
    header[HDR_ATTR_LSB +: 3] = 3'(attr);
    return header;
  endfunction

  function automatic void offer(int lane, logic [159:0] header, longint not_before = 0);
    header_queue[lane].push_back(header);
    header_not_before[lane].push_back(not_before);
  endfunction

  function automatic bit [31:0] map_word(int slice, int class_index, int allocate_bits);
    bit [31:0] word;
    word = 32'(random.next()) & 32'hFFFF_F000;
    word[4:0] = 5'(slice);
    word[7:5] = 3'(class_index);
    word[11:8] = 4'(allocate_bits);
    return word;
  endfunction

  task automatic wait_headers_taken(int limit);
    int waited;
    waited = 0;
    while ((header_queue[0].size() + header_queue[1].size() + header_queue[2].size() + header_queue[3].size()) > 0
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail("headers still waiting to be taken");
  endtask

  task automatic drain(int limit);
    int waited;
    wait_headers_taken(limit);

    // evictions stop for good, so that the counts read afterwards stand still
    mesh.evict_percent = 0;
    waited = 0;
    while ((model.lines_pending() > 0 || !mesh.idle()) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (model.lines_pending() > 0) fail($sformatf("%0d lines never issued", model.lines_pending()));
    if (!mesh.idle()) fail("mesh stop did not go idle");
    wait_cycles(40);
  endtask

  task automatic check_occupancy(int slice, int class_index);
    logic [31:0] data;
    quiet_reads = 1;
    read_register(occupancy_address(slice, class_index), data);
    if (int'(data[19:0]) != mesh.resident_count[slice][class_index])
      fail($sformatf("OCCUPANCY slice %0d class %0d reads %0d, %0d lines resident", slice, class_index, data[19:0],
                     mesh.resident_count[slice][class_index]));
    quiet_reads = 0;
  endtask

  task automatic check_injected(int slice, int class_index);
    logic [31:0] data;
    quiet_reads = 1;
    read_register(injected_address(slice, class_index), data);
    quiet_reads = 0;
  endtask

  task automatic check_quiet_status();
    logic [31:0] data;
    quiet_reads = 1;
    read_register(ADDR_STATUS, data);
    read_register(ADDR_DIRECTORY + DIR_VICTIM_STATUS, data);
    for (int bank = 0; bank < BANKS; bank++) read_register(ADDR_DIRECTORY + DIR_OVERFLOW_COUNT + 4 * bank, data);
    quiet_reads = 0;
  endtask

  // occupancy of every entry that a lane's tag map can reach, read once each
  task automatic check_entries(ref bit used [SLICES][CLASSES]);
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < CLASSES; c++) begin
        if (used[s][c] || mesh.resident_count[s][c] != 0 || model.occupancy[s][c] != 0) begin
          check_occupancy(s, c);
          check_injected(s, c);
        end
      end
    end
  endtask

  function automatic void start_window(int length);
    window_start = cycle + 1;
    window_stop = cycle + 1 + length;
    for (int lane = 0; lane < LANES; lane++) begin
      window_lines[lane] = 0;
      header_waits[lane] = 0;
    end
  endfunction

  function automatic int lane_rate(int lane);
    return int'((longint'(window_lines[lane]) * 1000) / (window_stop - window_start));
  endfunction

  // stimulus shared by several runs

  task automatic program_map(int lane, int tag, bit [31:0] word, ref bit used [SLICES][CLASSES]);
    write_register(tag_map_address(lane, tag), word);
    used[word[4:0]][word[7:5]] = 1;
  endtask

  function automatic void offer_stream(int lane, logic [43:0] base, int lines, int tags, int tag_first = 0);
    logic [43:0] address;
    int bytes;
    int total;
    int pick;
    bit th;
    int ph;
    int tag;
    int attr;
    address = base;
    total = 0;
    while (total < lines) begin
      pick = random.range(0, 9);
      if (pick < 6) bytes = 4096;
      else if (pick < 8) bytes = 2048;
      else bytes = 4096 - random.range(0, 63);
      if (pick == 9) address = address + 44'(random.range(1, 63));
      th = random.chance(90);
      ph = random.range(0, 3);
      tag = tag_first + random.range(0, tags - 1);
      attr = random.range(0, 7);
      offer(lane, make_header(address, bytes % 4096, th, ph, tag, attr));
      total += (bytes + 63) / 64;
      address = address + 44'(bytes);
    end
  endfunction

  task automatic wait_command(logic [37:0] line, longint after, int limit, output longint seen);
    int waited;
    waited = 0;
    while (!(command_cycle_of.exists(line) && command_cycle_of[line] > after) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    seen = (command_cycle_of.exists(line) && command_cycle_of[line] > after) ? command_cycle_of[line] : -1;
  endtask

  function automatic logic [159:0] line_header(logic [37:0] line, int tag, int attr = 0);
    int offset;
    offset = random.range(0, 63);
    return make_header({line, 6'(offset)}, random.range(1, 64 - offset), 1, 0, tag, attr);
  endfunction

  // A 4 KB write spends every channel's credits with the mesh stop's slots frozen, so the two lines offered next
  // wait in the arbiter's queue of their bank, past the bank's own victim check. The first is evicted dirty there,
  // and one slot of the bank's channel is then freed. The line behind it can only take that credit if the held line
  // was moved out of the queue's head.
  task automatic hold_in_arbiter(int lane, int tag, int bank, logic [43:0] spend_address, logic [37:0] first,
                                 logic [37:0] behind, int writeback, output bit passed);
    int start_count;
    int credits;
    longint seen;
    mesh.credit_freeze = 1;
    start_count = commands_seen;
    offer(lane, make_header(spend_address, 0, 1, 0, tag, 0));
    wait_cycles(100);
    if (commands_seen - start_count != 4 * CHANNEL_CREDITS)
      not_reached($sformatf("%0d commands spent the credits of every channel, expected %0d", commands_seen - start_count,
                            4 * CHANNEL_CREDITS));
    offer(lane, line_header(first, tag, 1));
    offer(lane, line_header(behind, tag, 2));
    wait_cycles(40);

    credits = 0;
    for (int ch = 0; ch < BANKS; ch++) credits += credits_given[ch] - credits_used[ch];
    if (!take_cycle_of.exists(first) || !take_cycle_of.exists(behind) || command_cycle_of.exists(first)
        || command_cycle_of.exists(behind) || credits != 0)
      not_reached($sformatf("lines %h and %h are not both waiting for a credit (%0d credits held)", first, behind, credits));
    mesh.dirty_directed(31, 7, first, cycle, writeback);
    wait_cycles(10);
    mesh.grant_credit(bank, cycle);
    wait_command(behind, take_cycle_of[behind], 20, seen);
    passed = seen >= 0 && !command_cycle_of.exists(first) && victim_open.exists(first);
    if (!passed)
      not_reached($sformatf("line %h did not pass line %h held for its victim in the arbiter of bank %0d", behind, first, bank));
  endtask

  // every channel's credits spent by one 4 KB write, with the mesh stop's slots frozen
  task automatic spend_credits(int lane, int tag, logic [43:0] address);
    int start_count;
    mesh.credit_freeze = 1;
    start_count = commands_seen;
    offer(lane, make_header(address, 0, 1, 0, tag, 0));
    wait_cycles(100);
    if (commands_seen - start_count != 4 * CHANNEL_CREDITS)
      not_reached($sformatf("%0d commands spent the credits of every channel, expected %0d", commands_seen - start_count,
                            4 * CHANNEL_CREDITS));
  endtask

  function automatic void check_waiting(logic [37:0] lines [$]);
    int credits;
    credits = 0;
    for (int ch = 0; ch < BANKS; ch++) credits += credits_given[ch] - credits_used[ch];
    foreach (lines[i]) begin
      if (!take_cycle_of.exists(lines[i]) || command_cycle_of.exists(lines[i]) || credits != 0) begin
        not_reached($sformatf("line %h is not waiting for a credit in the arbiter (%0d credits held)", lines[i], credits));
        return;
      end
    end
  endfunction

  // last command of the lines, or -1 if one of them has not left after cycle after
  task automatic wait_lines(logic [37:0] lines [$], longint after, int limit, output longint last);
    bit all_left;
    int waited;
    waited = 0;
    do begin
      all_left = 1;
      last = -1;
      foreach (lines[i]) begin
        if (!command_cycle_of.exists(lines[i]) || command_cycle_of[lines[i]] <= after) all_left = 0;
        else if (command_cycle_of[lines[i]] > last) last = command_cycle_of[lines[i]];
      end
      if (!all_left) begin
        @(posedge clk);
        waited++;
      end
    end while (!all_left && waited < limit);
    if (!all_left) last = -1;
  endtask

  // Lines that no victim holds must leave while held lines of their bank wait, before the first writeback done.
  function automatic void check_passed(string name, logic [37:0] lines [$], longint last, logic [37:0] held [$]);
    longint first_done;
    first_done = -1;
    foreach (held[i]) begin
      if (!victim_open.exists(held[i]) && !victim_closed.exists(held[i])) begin
        not_reached($sformatf("%s: line %h was never evicted dirty", name, held[i]));
        return;
      end
      if (victim_closed.exists(held[i]) && (first_done < 0 || victim_closed[held[i]] < first_done))
        first_done = victim_closed[held[i]];
    end
    if (last < 0) begin
      fail($sformatf("%s: a line of the bank did not leave while line %h waited for its victim", name, held[$]));
    end else if (first_done >= 0 && last > first_done) begin
      fail($sformatf("%s: line of the bank left at cycle %0d, after the writeback done at %0d, so held line %h stopped its bank",
                     name, last, first_done, held[$]));
    end else begin
      foreach (held[i]) begin
        if (command_cycle_of.exists(held[i]) && command_cycle_of[held[i]] <= last)
          not_reached($sformatf("%s: held line %h left at cycle %0d, before the lines behind it", name, held[i],
                                command_cycle_of[held[i]]));
      end
    end
  endfunction

  // each held line leaves on its own writeback done
  task automatic check_released(string name, logic [37:0] held [$]);
    longint seen;
    foreach (held[i]) begin
      wait_command(held[i], victim_dirty[held[i]], 1200, seen);
      if (seen < 0 || !victim_closed.exists(held[i]))
        fail($sformatf("%s: held line %h never left", name, held[i]));
      else if (seen > victim_closed[held[i]] + 40)
        fail($sformatf("%s: held line %h left %0d cycles after its writeback done", name, held[i], seen - victim_closed[held[i]]));
    end
  endtask

  // lines of a write, in address order
  function automatic void write_lines(logic [43:0] address, int bytes, ref logic [37:0] lines [$]);
    for (int i = 0; i < bytes / 64; i++) lines.push_back(address[43:6] + 38'(i));
  endfunction

  // sustained workload, each lane on a bank of its own

  task automatic workload_draw(bit slow, output int least);
    bit used [SLICES][CLASSES];
    mesh.round_trip = OUTSTANDING - 14;
    mesh.evict_percent = 70;
    mesh.dirty_percent = 10;
    mesh.writeback_min = 50;
    mesh.writeback_max = 400;
    mesh.resident_floor = 300;
    void'($value$plusargs("round_trip=%d", mesh.round_trip));
    void'($value$plusargs("evict_percent=%d", mesh.evict_percent));
    void'($value$plusargs("dirty_percent=%d", mesh.dirty_percent));

    // A slow draw puts the round trip two cycles past the workload's bound. Its lanes lose about 2% of their lines,
    // which fails the draw but leaves the mean of eight draws above 985.
    if (slow) mesh.round_trip = OUTSTANDING - 12;

    power_on();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int tag = 0; tag < 4; tag++) program_map(lane, tag, map_word(4 * tag + lane, tag, 4'b0111), used);
      write_register(default_tag_address(lane), 1);
    end
    wait_ready();
    for (int lane = 0; lane < LANES; lane++) offer_stream(lane, {2'(lane), 42'h0_1000_0000} + 44'(lane * 4096 * 7), 3300, 4);
    wait_cycles(500);
    start_window(2500);
    window_start_ns = $realtime;
    wait_cycles(2500);
    window_stop_ns = $realtime;
    least = 1000000;
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: %0d lines in %0d cycles, a header waited in %0d of them", lane, window_lines[lane],
               window_stop - window_start, header_waits[lane]);
      if (lane_rate(lane) < least) least = lane_rate(lane);
    end
    drain(4000);
    check_entries(used);
    check_quiet_status();
  endtask

  // The next draw starts from a state that a run of its own seed would have at time 0. reg_clk repeats its phase every
  // 10 ns but clk does so only where 10 ns is a whole number of its periods, so clk is stopped, and started again at a
  // multiple of 10 ns with its time-0 phase. The draw then matches that run cycle for cycle at any period.
  task automatic restart_bench(int draw_seed);
    clock_stop = 1;
    wait (clock_stopped);

    // The restart is timed from reg_clk, which rises 5 ns + REG_CLK_START_NS after a multiple of 10 ns, because the
    // simulator reads $realtime in whole ns inside an expression.
    @(posedge reg_clk);
    #(5.0 - REG_CLK_START_NS);

    // inputs as at time 0
    rst_n = 0;
    reg_rst_n = 0;
    hdr_valid = 0;
    for (int lane = 0; lane < LANES; lane++) hdr_data[lane] = 0;
    cmd_credit = 0;
    cpl_valid = 0;
    cpl_lane = 0;
    cpl_entry = 0;
    evict_kind = 0;
    evict_slice = 0;
    evict_class = 0;
    evict_line = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;

    random = new(64'(draw_seed) * 64'd7919 + 64'd17);
    model = new();
    mesh = new(64'(draw_seed) * 64'd104729 + 64'd3);
    core_in_reset = 1;
    core_started = 0;
    first_edge = 0;
    victim_open.delete();
    victim_dirty.delete();
    victim_closed.delete();
    command_cycle_of.delete();
    take_cycle_of.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      header_queue[lane].delete();
      header_not_before[lane].delete();
      ready_seen_cycle[lane] = -1;
      last_take_cycle[lane] = -1;
      first_take_cycle[lane] = -1;
    end
    clock_stop = 0;
  endtask

  // Draws take the seeds from +seed on, and each must reach 985 on its own, so the least of them is the figure.
  task automatic test_workload();
    int draws;
    int slow_seed;
    int rate;
    int least;
    longint first_start_ns;
    longint first_stop_ns;
    draws = 1;
    slow_seed = -1;
    void'($value$plusargs("draws=%d", draws));
    void'($value$plusargs("slow_seed=%d", slow_seed));
    if (draws * 20_000 > watchdog_cycles) watchdog_cycles = draws * 20_000;

    least = 1000000;
    for (int draw = 0; draw < draws; draw++) begin
      if (draw > 0) restart_bench(seed + draw);
      workload_draw(seed + draw == slow_seed, rate);
      $display("draw %0d, seed %0d: least lane %0d lines per 1,000 cycles", draw, seed + draw, rate);
      if (rate < 985) fail($sformatf("sustained rate %0d lines per 1,000 cycles with seed %0d is below 985", rate, seed + draw));
      if (rate < least) least = rate;
      if (draw == 0) begin
        first_start_ns = longint'(window_start_ns);
        first_stop_ns = longint'(window_stop_ns);
      end
    end

    // the first draw's window is the one that power is measured in
    $display("FIGURE window_start_ns %0d", first_start_ns);
    $display("FIGURE window_stop_ns %0d", first_stop_ns);
    $display("FIGURE lane_lines_per_kcycle %0d", least);
  endtask

  // uncontended header-to-command latency

  task automatic test_latency();
    bit used [SLICES][CLASSES];
    logic [37:0] line;
    mesh.round_trip = 30;
    power_on();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) program_map(lane, bank, map_word(4 * lane + bank, bank, 4'b1111), used);
      write_register(default_tag_address(lane), 2);
    end
    wait_ready();
    latency_on = 1;
    for (int round = 0; round < 2; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          line = {2'(lane), 4'(bank), 8'(round), 24'h123456};
          offer(lane, line_header(line, bank, random.range(0, 7)));
          wait_cycles(40);
        end
        offer(lane, make_header({2'(lane), 42'h3_0000_0000} + 44'(round * 8192 + 7), 3000, 0, 1, 0, 5));
        wait_cycles(120);
      end
    end
    latency_on = 0;
    drain(2000);
    check_entries(used);
    $display("FIGURE header_to_command_cycles %0d", latency_max);
    $display("latency samples %0d", latency_samples);
    if (latency_samples < 40) fail("too few latency samples");
    if (latency_max > 14) fail($sformatf("header-to-command latency %0d cycles exceeds 14", latency_max));
  endtask

  // random steering, then random traffic with register changes during lookups

  task automatic random_registers(int accesses, ref bit used [SLICES][CLASSES]);
    int pick;
    int lane;
    int address;
    int tag;
    int slice;
    int class_index;
    int allocate_bits;
    logic [31:0] data;
    int unlisted [8] = '{16'h0008, 16'h0180, 16'h1404, 16'h1540, 16'h5844, 16'h6000, 16'hFFFC, 16'h2408};
    for (int i = 0; i < accesses; i++) begin
      pick = random.range(0, 9);
      lane = random.range(0, 3);
      case (pick)
        0, 1: begin
          tag = random.range(0, 7);
          slice = random.range(0, 31);
          class_index = random.range(0, 7);
          allocate_bits = random.range(0, 15);
          program_map(lane, tag, map_word(slice, class_index, allocate_bits), used);
        end
        2: begin
          class_index = random.range(0, 7);
          data = 32'(random.next());
          write_register(way_mask_address(class_index), data);
        end
        3: write_register(default_tag_address(lane), random.range(0, 7));
        4: check_register(tag_map_address(lane, random.range(0, 7)));
        5: check_register(unlisted[random.range(0, 7)]);
        6: check_register(ADDR_LANE_BASE + 16'h1000 * lane + LANE_METER_COPY + 4 * random.range(0, 15));
        7: check_register(ADDR_DIRECTORY + DIR_LIMIT_COPY + 4 * random.range(0, 7));
        8: check_register(way_mask_address(random.range(0, 7)));
        default: begin
          address = ADDR_ID;
          if (!random.chance(50)) begin
            slice = random.range(0, 31);
            class_index = random.range(0, 7);
            address = occupancy_address(slice, class_index);
          end
          data = 32'(random.next());
          write_register(address, data);
          check_register(ADDR_ID);
        end
      endcase
    end
  endtask

  function automatic void offer_random(int lane, int headers, int tags);
    logic [43:0] address;
    int bytes;
    int line;
    int offset;
    int step;
    bit th;
    int ph;
    int tag;
    int attr;
    for (int i = 0; i < headers; i++) begin
      line = random.range(0, 3);
      offset = random.range(0, 63);
      step = random.range(0, 40);
      address = {30'h2A5, 8'(line), 6'(offset)} + 44'(64 * step);
      if (random.chance(15)) address = {2'(lane), 42'(random.next())};
      bytes = random.chance(70) ? random.range(1, 256) : random.range(1, 4096);
      th = random.chance(80);
      ph = random.range(0, 3);
      tag = random.range(0, tags - 1);
      attr = random.range(0, 7);
      offer(lane, make_header(address, bytes % 4096, th, ph, tag, attr));
    end
  endfunction

  task automatic test_random();
    bit used [SLICES][CLASSES];
    int total;
    int slice;
    int class_index;
    int allocate_bits;
    mesh.round_trip = 40;
    mesh.round_trip_spread = 40;
    mesh.slot_hold_min = 1;
    mesh.slot_hold_max = 4;
    mesh.evict_percent = 0;
    mesh.dirty_percent = 30;
    mesh.writeback_min = 20;
    mesh.writeback_max = 500;
    mesh.resident_floor = 40;
    power_on();
    // every bank behind two tags of each lane, so that a random tag is a random bank
    for (int lane = 0; lane < LANES; lane++) begin
      for (int tag = 0; tag < 8; tag++) begin
        slice = 4 * random.range(0, 7) + tag % 4;
        class_index = random.range(0, 7);
        allocate_bits = random.range(1, 15);
        program_map(lane, tag, map_word(slice, class_index, allocate_bits), used);
      end
      write_register(default_tag_address(lane), random.range(0, 7));
    end
    wait_ready();

    // random steering
    for (int lane = 0; lane < LANES; lane++) offer_stream(lane, {2'(lane), 42'h0_2000_0000}, 1600, 8);
    wait_cycles(300);
    start_window(1200);
    wait_cycles(1200);
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: %0d lines in %0d cycles", lane, window_lines[lane], window_stop - window_start);
      total += lane_rate(lane);
    end
    $display("FIGURE shared_lines_per_kcycle %0d", total / LANES);
    wait_headers_taken(4000);

    // random traffic with evictions
    mesh.evict_percent = 40;
    header_gap_percent = 30;
    for (int lane = 0; lane < LANES; lane++) offer_random(lane, 60, 8);
    random_registers(24, used);
    drain(6000);
    header_gap_percent = 0;
    check_entries(used);
    check_quiet_status();
  endtask

  // core reset during register accesses, then in mid-traffic

  task automatic test_core_reset();
    bit used [SLICES][CLASSES];
    logic [31:0] data;
    bit acked;
    logic [37:0] victims [$];
    logic [37:0] victim;
    longint start_cycle;
    longint seen;
    int delay;
    logic [37:0] aside_line;
    logic [37:0] passing_line;
    bit reached;
    bit reached_again;
    logic [37:0] held_lines [$];
    logic [37:0] behind_lines [$];
    longint thaw_cycle;
    longint last;
    power_on();
    wait_cycles(300);

    // a core reset in each phase of the register handshake
    for (int phase = 0; phase < 16; phase++) begin
      delay = 3 + 8 * phase;
      fork
        begin
          if (phase % 2 == 0) begin
            register_access(0, ADDR_ID, 0, data, acked, 1, 0);
          end else begin
            register_access(1, way_mask_address(2), 32'h0000_1000 + phase, data, acked, 1, 0);
            check_register(way_mask_address(2));
          end
        end
        begin
          wait_cycles(delay);
          core_reset_pulse(phase % 2 == 0 ? 4 : 6);
        end
      join
      wait_cycles(100);
    end

    // a core reset while every partition is idle must still sweep the tag maps and hold off headers
    wait_ready();
    for (int lane = 0; lane < LANES; lane++) program_map(lane, 5, map_word(4 * lane + 1, 7, 4'b1111), used);
    victim = {2'd2, 36'h0_3800_0000};
    make_resident(victim, 1, 5);
    wait_cycles(300);
    core_reset_pulse(6);
    wait_ready();
    for (int lane = 0; lane < LANES; lane++) check_register(tag_map_address(lane, 5));

    // a writeback done that arrives during a core reset, then a write to its line
    program_map(1, 5, map_word(5, 7, 4'b1111), used);
    make_resident(victim, 1, 5);
    void'(mesh.evict_directed(victim, 1, cycle, 30));
    wait_cycles(8);
    core_reset_pulse(60);
    if (!victim_closed.exists(victim)) fail("bench writeback done did not fall within the core reset");
    wait_ready();
    start_cycle = cycle;
    offer(1, line_header(victim, 5, 1));
    wait_command(victim, start_cycle, 200, seen);
    if (seen < 0) fail("write held by a victim whose writeback finished during a core reset");
    drain(2000);

    // writebacks of victims from before a core reset find no entry next to new victims of a full set
    mesh.notice_directed(EVICT_DIRTY, 31, 7, stale_line(0, 40));
    mesh.notice_directed(EVICT_DIRTY, 31, 7, stale_line(1, 40));
    mesh.notice_directed(EVICT_DIRTY, 31, 7, stale_line(2, 80));
    wait_cycles(10);
    core_reset_pulse(6);
    wait_cycles(CREDIT_START + 4);
    mesh.notice_directed(EVICT_DIRTY, 31, 7, stale_line(3, 40));
    mesh.notice_directed(EVICT_DIRTY, 31, 7, stale_line(4, 40));
    wait_cycles(10);
    mesh.notice_directed(EVICT_WRITEBACK_DONE, 0, 0, stale_line(0, 40));
    mesh.notice_directed(EVICT_DIRTY, 31, 7, stale_line(5, 40));
    wait_cycles(10);
    mesh.notice_directed(EVICT_WRITEBACK_DONE, 0, 0, stale_line(1, 40));
    mesh.notice_directed(EVICT_WRITEBACK_DONE, 0, 0, stale_line(2, 80));
    wait_cycles(10);
    check_quiet_status();

    // the same pairs with the count exact again
    mesh.notice_directed(EVICT_DIRTY, 31, 7, stale_line(6, 40));
    wait_cycles(10);
    mesh.notice_directed(EVICT_WRITEBACK_DONE, 0, 0, stale_line(6, 40));
    mesh.notice_directed(EVICT_DIRTY, 31, 7, stale_line(7, 40));
    wait_cycles(10);
    for (int k = 8; k < 11; k++) mesh.notice_directed(EVICT_DIRTY, 31, 7, stale_line(k, 90));
    wait_cycles(10);
    for (int k = 8; k < 10; k++) mesh.notice_directed(EVICT_WRITEBACK_DONE, 0, 0, stale_line(k, 90));
    wait_cycles(10);
    mesh.notice_directed(EVICT_WRITEBACK_DONE, 0, 0, stale_line(7, 40));
    mesh.notice_directed(EVICT_WRITEBACK_DONE, 0, 0, stale_line(10, 90));
    wait_cycles(10);
    check_quiet_status();
    for (int k = 3; k < 6; k++) mesh.notice_directed(EVICT_WRITEBACK_DONE, 0, 0, stale_line(k, 40));
    wait_cycles(20);
    check_quiet_status();

    // every way of every victim set valid at a core reset, half the sets at a time to stay within 128 pending
    // writebacks, whose dones all fall within the reset; afterwards no old line waits and two new victims fit each set
    for (int half = 0; half < 2; half++) begin
      for (int k = 0; k < 128; k++) mesh.dirty_directed(31, 7, reset_victim(half, k, 0), cycle, 150);
      wait_cycles(140);
      core_reset_pulse(160);
      if (mesh.writebacks.size() > 0) fail("bench writebacks did not all fall within the core reset");
      wait_ready();
      for (int k = 0; k < 128; k++) mesh.dirty_directed(31, 7, reset_victim(half, k, 1), cycle, 400);
      for (int k = 0; k < 128; k++) offer(k % LANES, line_header(reset_victim(half, k, 0), k % 8, 1));
      wait_cycles(200);
      check_register(ADDR_DIRECTORY + DIR_OVERFLOW_COUNT + 4 * half);
      drain(2000);
      for (int k = 0; k < 128; k++)
        if (!command_cycle_of.exists(reset_victim(half, k, 0)))
          fail($sformatf("line %h held by its victim from before the core reset", reset_victim(half, k, 0)));
    end
    check_quiet_status();

    // A core reset while a line of bank 1 is set aside in the arbiter, its writeback done falling within the reset.
    // Only the reset can empty the register, so the line must never leave, a new write to it is not held, and the
    // next held line is set aside again.
    program_map(0, 6, map_word(5, 1, 4'b1111), used);
    aside_line = {2'd2, 36'h0_6600_0001};
    passing_line = {2'd2, 36'h0_6600_0002};
    hold_in_arbiter(0, 6, 1, {2'd0, 42'h0_C100_0000}, aside_line, passing_line, 50, reached);
    mesh.thaw_credits(cycle);
    wait_cycles(10);
    if (command_cycle_of.exists(aside_line) || !victim_open.exists(aside_line))
      not_reached($sformatf("line %h is not held aside at the core reset", aside_line));
    core_reset_pulse(60);
    if (!victim_closed.exists(aside_line) || victim_closed[aside_line] < reset_fall_cycle)
      fail($sformatf("bench writeback done of line %h did not fall within the core reset", aside_line));
    wait_cycles(400);
    if (command_cycle_of.exists(aside_line) && command_cycle_of[aside_line] >= first_edge)
      fail($sformatf("line %h set aside at the core reset issued after it", aside_line));
    check_quiet_status();
    wait_ready();
    program_map(0, 6, map_word(5, 1, 4'b1111), used);
    start_cycle = cycle;
    offer(0, line_header(aside_line, 6, 3));
    wait_command(aside_line, start_cycle, 100, seen);
    if (seen < 0 || seen > take_cycle_of[aside_line] + 14)
      fail($sformatf("write to line %h, set aside at the core reset, held afterwards", aside_line));
    hold_in_arbiter(0, 6, 1, {2'd0, 42'h0_C200_0000}, {2'd2, 36'h0_6600_0003}, {2'd2, 36'h0_6600_0004}, 100, reached_again);
    mesh.thaw_credits(cycle);
    if (reached && reached_again && seen >= 0)
      $display("core reset with line %h set aside: its write left %0d cycles after its header afterwards, and a new held line was set aside",
               aside_line, seen - take_cycle_of[aside_line]);
    drain(2000);
    check_quiet_status();

    // A core reset while a line of bank 1 is set aside and a second held line waits in the bank's queue, with the line
    // behind them gone and both writebacks done within the reset. Neither held line may leave afterwards, new writes to
    // both are not held, and two new held lines again let the bank go on.
    held_lines = '{{2'd2, 36'h0_6600_0011}, {2'd2, 36'h0_6600_0012}};
    behind_lines = '{{2'd2, 36'h0_6600_0013}};
    spend_credits(0, 6, {2'd0, 42'h0_C300_0000});
    foreach (held_lines[i]) offer(0, line_header(held_lines[i], 6, 1));
    offer(0, line_header(behind_lines[0], 6, 2));
    wait_cycles(40);
    check_waiting({held_lines, behind_lines});
    mesh.dirty_directed(31, 7, held_lines[0], cycle, 70);
    mesh.dirty_directed(31, 7, held_lines[1], cycle, 60);
    wait_cycles(10);
    thaw_cycle = cycle;
    mesh.thaw_credits(cycle);
    wait_lines(behind_lines, thaw_cycle, 20, last);
    check_passed("core reset with two held lines", behind_lines, last, held_lines);
    foreach (held_lines[i])
      if (command_cycle_of.exists(held_lines[i]) || !victim_open.exists(held_lines[i]))
        not_reached($sformatf("line %h is not held at the core reset", held_lines[i]));
    core_reset_pulse(60);
    foreach (held_lines[i])
      if (!victim_closed.exists(held_lines[i]) || victim_closed[held_lines[i]] < reset_fall_cycle)
        fail($sformatf("bench writeback done of line %h did not fall within the core reset", held_lines[i]));
    wait_cycles(400);
    foreach (held_lines[i])
      if (command_cycle_of.exists(held_lines[i]) && command_cycle_of[held_lines[i]] >= first_edge)
        fail($sformatf("line %h held at the core reset issued after it", held_lines[i]));
    wait_ready();
    program_map(0, 6, map_word(5, 1, 4'b1111), used);
    foreach (held_lines[i]) begin
      start_cycle = cycle;
      offer(0, line_header(held_lines[i], 6, 3));
      wait_command(held_lines[i], start_cycle, 100, seen);
      if (seen < 0 || seen > take_cycle_of[held_lines[i]] + 14)
        fail($sformatf("write to line %h, held at the core reset, held afterwards", held_lines[i]));
    end
    held_lines = '{{2'd2, 36'h0_6600_0021}, {2'd2, 36'h0_6600_0022}};
    behind_lines = '{{2'd2, 36'h0_6600_0023}, {2'd2, 36'h0_6600_0024}};
    spend_credits(0, 6, {2'd0, 42'h0_C400_0000});
    foreach (held_lines[i]) offer(0, line_header(held_lines[i], 6, 1));
    foreach (behind_lines[i]) offer(0, line_header(behind_lines[i], 6, 2));
    wait_cycles(40);
    check_waiting({held_lines, behind_lines});
    mesh.dirty_directed(31, 7, held_lines[0], cycle, 150);
    mesh.dirty_directed(31, 7, held_lines[1], cycle, 100);
    wait_cycles(10);
    thaw_cycle = cycle;
    mesh.thaw_credits(cycle);
    wait_lines(behind_lines, thaw_cycle, 40, last);
    check_passed("two held lines after the core reset", behind_lines, last, held_lines);
    check_released("two held lines after the core reset", held_lines);
    drain(2000);
    check_quiet_status();

    // traffic with resident lines and pending victims
    mesh.round_trip = 60;
    mesh.evict_percent = 50;
    mesh.dirty_percent = 40;
    mesh.writeback_min = 300;
    mesh.writeback_max = 800;
    mesh.resident_floor = 20;
    for (int lane = 0; lane < LANES; lane++)
      for (int tag = 0; tag < 4; tag++) program_map(lane, tag, map_word(random.range(0, 31), tag, 4'b1111), used);
    write_register(way_mask_address(0), 32'h0000_00F0);
    wait_ready();
    for (int lane = 0; lane < LANES; lane++) offer_stream(lane, {2'(lane), 42'h0_3000_0000}, 1200, 4);
    wait_cycles(1500);
    foreach (victim_open[line]) victims.push_back(line);
    $display("core reset with %0d resident lines, %0d pending victims, %0d lines in flight", mesh.resident_lines.size(),
             victims.size(), model.lines_pending());
    if (victims.size() == 0) fail("no pending victim at the core reset");
    for (int lane = 0; lane < LANES; lane++) begin
      header_queue[lane].delete();
      header_not_before[lane].delete();
    end
    for (int i = 0; i < victims.size() && i < 40; i++) offer(i % LANES, line_header(victims[i], i % 4));
    for (int lane = 0; lane < LANES; lane++) offer(lane, line_header({2'(lane), 36'h0_4000_0000}, 3));
    fork
      core_reset_pulse(60);
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        register_access(1, tag_map_address(0, 3), map_word(9, 6, 4'b1111), data, acked);
        check_register(way_mask_address(0));
        check_register(tag_map_address(0, 3));
      end
    join
    wait_ready();
    wait_cycles(4);
    for (int lane = 0; lane < LANES; lane++) begin
      if (first_take_cycle[lane] != ready_seen_cycle[lane])
        fail($sformatf("lane %0d first took a header at cycle %0d, its hdr_ready rose at %0d", lane,
                       first_take_cycle[lane], ready_seen_cycle[lane]));
    end
    used[0][0] = 1;
    used[9][6] = 1;
    for (int lane = 0; lane < LANES; lane++) offer(lane, line_header({2'(lane), 36'h0_5000_0000}, 3));
    drain(6000);
    check_entries(used);
    check_quiet_status();
  endtask

  // lines of one victim set, apart from their tag
  function automatic logic [37:0] stale_line(int index, int set_index);
    return {2'd3, 22'h1_2340, 7'(index), 7'(set_index ^ index)};
  endfunction

  // two lines for each set of one half of the table, one generation before the core reset and one after
  function automatic logic [37:0] reset_victim(int half, int index, int generation);
    return {2'd3, 21'h0_9C00, 1'(generation), 7'(index), 7'(64 * half + index / 2) ^ 7'(index)};
  endfunction

  // register-port reset in each phase of the handshake

  task automatic test_reg_reset();
    logic [31:0] data;
    bit acked;
    bit early;
    bit used [SLICES][CLASSES];
    mesh.round_trip = 30;
    power_on();
    wait_cycles(300);
    write_register(way_mask_address(1), 32'h0000_1234);
    write_register(way_mask_address(3), 32'h0000_5678);
    program_map(0, 0, map_word(3, 1, 4'b1111), used);
    // Half the phases also raise a read one cycle before the first allowed one. It reads the other class's way mask,
    // so that its data would show if the front end took it.
    for (int phase = 0; phase < 64; phase++) begin
      early = phase % 4 == 1 || phase % 4 == 2;
      offer(0, line_header({2'd0, 36'h0_6000_0000} + 38'(phase), 0));
      fork
        begin
          if (phase % 3 == 2) register_access(1, way_mask_address(7), 32'(random.next()), data, acked, 1, 0);
          else register_access(0, ADDR_ID, 0, data, acked, 1, 0);
        end
        begin
          repeat (phase / 4) @(posedge reg_clk);
          register_reset_pulse(phase % 2 == 0 ? 4 : 5, 0.6 + 1.0 * (phase % 4),
                               early ? way_mask_address(phase % 2 == 0 ? 3 : 1) : -1);
        end
      join

      register_access(0, way_mask_address(phase % 2 == 0 ? 1 : 3), 0, data, acked, 1, 0);
      if (request_edges[3:1] != {1'b1, early, 1'b0})
        fail($sformatf("register-port reset in phase %0d: reg_req seen at edges %b after the release, not at the 3rd alone",
                       phase, request_edges[3:1]));
      if (!acked) fail($sformatf("no access completed after register-port reset in phase %0d", phase));
      else if (data[15:0] != (phase % 2 == 0 ? 16'h1234 : 16'h5678))
        fail($sformatf("access after register-port reset in phase %0d returned %h", phase, data));
    end
    drain(2000);

    // a register-port reset while a tag-map read waits for the sweep after a core reset
    for (int phase = 0; phase < 4; phase++) begin
      core_reset_pulse(6);
      fork
        register_access(0, tag_map_address(phase, 0), 0, data, acked, 1, 0);
        begin
          repeat (6 + 3 * phase) @(posedge reg_clk);
          register_reset_pulse(4, 1.3);
        end
      join
      register_access(0, tag_map_address(phase, 0), 0, data, acked, 1, 0);
      if (request_edges[3:1] != 3'b100)
        fail($sformatf("tag-map read after a register-port reset in phase %0d seen at edges %b, not at the 3rd", phase,
                       request_edges[3:1]));
      if (!acked) fail($sformatf("no tag-map read completed after a register-port reset during the sweep, phase %0d", phase));
      wait_ready();
    end
    check_entries(used);
  endtask

  // hazard chain: back-to-back writes to one line, completions delayed and moved across the park window

  task automatic test_hazard();
    bit used [SLICES][CLASSES];
    logic [37:0] line;
    longint take;
    longint first_seen;
    longint second_seen;
    longint release_cycle;
    int spacing;
    mesh.round_trip = 30;
    mesh.round_trip_spread = 60;
    power_on();
    for (int lane = 0; lane < LANES; lane++) begin
      program_map(lane, 0, map_word(4 * lane + 1, 1, 4'b1111), used);
      program_map(lane, 1, map_word(4 * lane + 6, 2, 4'b1111), used);
    end
    wait_ready();

    // chains of four with every spacing, and overlapping multi-line writes, on every lane
    for (int round = 0; round < 48; round++) begin
      spacing = round % 4;
      line = {2'd0, 36'h0_7000_0000} + 38'(16 * round);
      take = cycle + 4;
      for (int lane = 0; lane < LANES; lane++) begin
        offer(lane, line_header(line, 0, 1), take);
        offer(lane, line_header(line, round % 2, 2), take + 1 + spacing);
        offer(lane, line_header(line, 0, 3), take + 2 + 2 * spacing);
        offer(lane, line_header(line, 1, 4), take + 3 + 3 * spacing);
        offer(lane, make_header({line + 38'd1, 6'd0}, 256, 1, 0, round % 2, 5), take + 4 + 3 * spacing);
        offer(lane, make_header({line + 38'd3, 6'd8}, 64, 1, 0, 0, 6), take + 5 + 3 * spacing);
        offer(lane, make_header({line + 38'd4, 6'd0}, 1, 1, 0, 1, 7), take + 6 + 3 * spacing);
      end
      wait_cycles(30);
    end
    drain(3000);

    // a completion moved across the compare-to-park window of the next write to its line
    mesh.round_trip_spread = 0;
    for (int step = -3; step <= 16; step++) begin
      line = {2'd0, 36'h0_7100_0000} + 38'(4 * (step + 3));
      mesh.hold_completion(line);
      offer(0, line_header(line, 0, 1));
      wait_command(line, 0, 200, first_seen);
      if (first_seen < 0) begin
        fail($sformatf("first write of step %0d never issued", step));
        continue;
      end
      take = cycle + 6;
      offer(0, line_header(line, step % 2, 2), take);
      if (!mesh.release_completion(line, take + step - 1)) fail("held completion not found");
      wait_command(line, first_seen, 300, second_seen);
      if (second_seen < 0) fail($sformatf("second write never issued with its completion %0d cycles after its take", step));
      else if (second_seen > (take + step > take ? take + step : take) + 40)
        fail($sformatf("second write issued %0d cycles late with the completion at step %0d", second_seen - take, step));
      wait_cycles(50);
    end
    drain(2000);

    // a released line takes turns with a stream of new lines to its bank
    for (int lane = 0; lane < LANES; lane++) begin
      line = {2'(lane), 36'h0_7200_0000};
      mesh.hold_completion(line);
      offer(lane, line_header(line, 0, 1));
      wait_command(line, 0, 200, first_seen);
      if (first_seen < 0) begin
        fail($sformatf("lane %0d first write of the stream case never issued", lane));
        continue;
      end
      offer(lane, line_header(line, 0, 2));
      offer(lane, make_header({line + 38'd1, 6'd0}, 0, 1, 0, 0, 3));
      offer(lane, make_header({line + 38'd65, 6'd0}, 0, 1, 0, 0, 4));
      wait_cycles(40);
      release_cycle = cycle + 1;
      if (!mesh.release_completion(line, cycle)) fail("held completion not found");
      wait_command(line, first_seen, 400, second_seen);
      if (second_seen < 0) fail($sformatf("lane %0d released line never issued", lane));
      else if (second_seen > release_cycle + 40)
        fail($sformatf("lane %0d released line waited %0d cycles behind new lines", lane, second_seen - release_cycle));
      drain(2000);
    end

    // tag-map reads of another tag, and occupancy reads of another entry of bank 2, while lane 0 takes a one-line
    // header for bank 2 every cycle
    program_map(0, 12, map_word(31, 7, 4'b0000), used);
    program_map(0, 13, map_word(2, 1, 4'b1111), used);
    used[6][1] = 1;
    for (int i = 0; i < 1000; i++) offer(0, line_header({2'd0, 36'h0_9F00_0000} + 38'(i), 13));
    for (int i = 0; i < 8; i++) begin
      check_register(tag_map_address(0, 12));
      check_register(occupancy_address(6, 1));
    end
    drain(3000);
    check_entries(used);
  endtask

  // dirty victims: another bank before the writeback, and notices moved across the bank's window

  task automatic make_resident(logic [37:0] line, int lane, int tag);
    longint seen;
    longint start_cycle;
    start_cycle = cycle;
    offer(lane, line_header(line, tag, 0));
    wait_command(line, start_cycle, 200, seen);
    wait_cycles(mesh.round_trip + 10);
    if (!mesh.resident.exists(line)) fail($sformatf("line %h did not become resident", line));
  endtask

  task automatic test_victim();
    bit used [SLICES][CLASSES];
    logic [37:0] line;
    longint take;
    longint seen;
    longint start_cycle;
    int first_passed;
    logic [37:0] set_lines [$];
    logic [37:0] held [7];
    int writeback_delay [7];
    logic [37:0] bound_lines [$];
    logic [37:0] bound_line;
    logic [37:0] set_victims [$];
    logic [37:0] way_lines [3];
    int resident_wait;
    logic [37:0] spare_lines [4];
    int spare_steps [7] = '{-150, -2, -1, 0, 1, 2, 20};
    int round;
    int taken_before;
    int taken_after;
    int release_min;
    int release_max;
    int after_max;
    logic [37:0] mark_lines [5];
    logic [37:0] stream_lines [26];
    logic [37:0] mark_held [2];
    logic [37:0] age_held [4];
    logic [37:0] age_set [4];
    longint first_close;
    longint thaw_cycle;
    int start_count;
    bit spill_zero;
    logic [37:0] first_held;
    logic [37:0] second_held;
    logic [37:0] other_line;
    logic [37:0] shared_line;
    logic [37:0] held_lines [$];
    logic [37:0] behind_lines [$];
    logic [37:0] write_stream [$];
    longint mask_cycle;
    longint last;
    longint stream_first;
    logic [37:0] storm_lines [$];
    longint storm_start;
    int storm_dones;
    watchdog_cycles = 110_000;
    mesh.round_trip = 30;
    power_on();
    program_map(0, 0, map_word(5, 2, 4'b1111), used);
    program_map(1, 0, map_word(6, 2, 4'b1111), used);
    program_map(2, 0, map_word(8, 3, 4'b1111), used);
    program_map(3, 0, map_word(11, 2, 4'b1111), used);
    wait_ready();

    // second write to a victim's line through another bank
    for (int round = 0; round < 9; round++) begin
      line = {2'd1, 36'h0_8000_0000} + 38'(round);
      make_resident(line, 0, 0);
      start_cycle = cycle;
      void'(mesh.evict_directed(line, 1, cycle, 300));
      wait_cycles(20 + 5 * round);
      offer(1 + round % 3, line_header(line, 0, 1));
      if (round % 4 == 3) offer(0, line_header(line, 0, 2));
      wait_command(line, start_cycle, 600, seen);
      if (seen < 0) fail($sformatf("write to victim line %h never issued", line));
      else if (!victim_closed.exists(line) || seen <= victim_closed[line])
        fail($sformatf("write to victim line %h passed its writeback", line));
      else if (seen > victim_closed[line] + 40) fail($sformatf("write to line %h released late", line));
      wait_cycles(60);
    end

    // dirty eviction moved across the window, one cycle at a time, then again with every step in bank 3
    for (int sweep = 0; sweep < 2; sweep++) begin
      first_passed = -100;
      for (int step = -4; step <= 20; step++) begin
        line = {2'd1, 36'h0_8100_0000} + 38'(256 * sweep + 8 * (step + 4));
        make_resident(line, 0, 0);
        start_cycle = cycle;
        take = cycle + 8;
        offer(sweep == 1 ? 3 : step % 2 == 0 ? 0 : 1, line_header(line, 0, 3), take);
        mesh.schedule_eviction(line, 1, take + step - 1, 150);
        wait_command(line, start_cycle, 400, seen);
        if (seen < 0) begin
          fail($sformatf("write at dirty step %0d never issued", step));
        end else if (victim_closed.exists(line) && seen > victim_closed[line]) begin
          if (seen > victim_closed[line] + 40) fail($sformatf("write at dirty step %0d released late", step));
          if (first_passed > -100) fail($sformatf("held at dirty step %0d after passing at step %0d", step, first_passed));
        end else begin
          if (first_passed == -100) first_passed = step;
        end
        wait_cycles(200);
      end
      $display("dirty eviction window, sweep %0d: lines pass from step %0d", sweep, first_passed);
    end

    // writeback done moved across the window
    for (int step = -4; step <= 20; step++) begin
      line = {2'd1, 36'h0_8200_0000} + 38'(8 * (step + 4));
      make_resident(line, 0, 0);
      start_cycle = cycle;
      take = cycle + 30;
      void'(mesh.evict_directed(line, 1, cycle, int'(take + step - 1 - cycle)));
      offer((step + 4) % 4, line_header(line, 0, 3), take);
      wait_command(line, start_cycle, 400, seen);
      if (seen < 0) fail($sformatf("write at writeback step %0d never issued", step));
      else if (seen > take + step + 40) fail($sformatf("write at writeback step %0d released late", step));
      wait_cycles(40);
    end
    drain(2000);

    // four victims in one two-way set overflow it, and another line of the set waits for the count to fall
    for (int k = 0; k < 24; k++) set_lines.push_back({2'd1, 22'h2_9A00, 7'(k), 7'(37 ^ k)});
    for (int i = 0; i < 4; i++) make_resident(set_lines[i], 0, 0);
    for (int i = 0; i < 4; i++) void'(mesh.evict_directed(set_lines[i], 1, cycle, 700 + 20 * i));
    wait_cycles(20);
    check_quiet_status();
    start_cycle = cycle;
    offer(0, line_header(set_lines[4], 0, 4));
    wait_command(set_lines[4], start_cycle, 800, seen);
    if (seen < 0) fail("line of an overflowed set never issued");
    else if (!victim_closed.exists(set_lines[3]) || seen <= victim_closed[set_lines[3]])
      fail("line of an overflowed set issued before the overflow count returned to zero");
    else if (seen > victim_closed[set_lines[3]] + 40) fail("line of an overflowed set released late");
    drain(2000);
    check_quiet_status();

    // sixteen overflows in one set, and a line of the set held until every one has been counted down
    for (int i = 5; i < 23; i++) make_resident(set_lines[i], 0, 0);
    for (int i = 5; i < 23; i++) void'(mesh.evict_directed(set_lines[i], 1, cycle, 500 + 10 * i));
    wait_cycles(40);
    check_quiet_status();
    start_cycle = cycle;
    offer(0, line_header(set_lines[23], 0, 5));
    wait_command(set_lines[23], start_cycle, 1200, seen);
    if (seen < 0) fail("line of a set with sixteen overflows never issued");
    else if (!victim_closed.exists(set_lines[22]) || seen <= victim_closed[set_lines[22]])
      fail("line of a set with sixteen overflows issued before the count returned to zero");
    drain(2000);

    // Four lines of bank 1 wait for their own victims, so the next one held, the own line of a victim spilled from a
    // full set, waits in hold-buffer entry 4 for the mark. It must stay there past an age step until that victim's
    // writeback done.
    for (int i = 0; i < 4; i++) begin
      age_held[i] = {2'd1, 36'h0_8A00_0000} + 38'(8 * i);
      age_set[i] = {2'd1, 22'h2_9C00, 7'(i), 7'(21) ^ 7'(i)};
      mesh.dirty_directed(31, 7, age_held[i], cycle, 1150);
    end
    for (int i = 0; i < 4; i++) mesh.dirty_directed(31, 7, age_set[i], cycle, 1000 - 5 * i);
    wait_cycles(20);
    foreach (age_held[i]) offer(0, line_header(age_held[i], 0, 1));
    offer(0, line_header(age_set[3], 0, 2));
    wait_cycles(1100);
    if (!command_cycle_of.exists(age_set[3]) || !victim_closed.exists(age_set[3])
        || command_cycle_of[age_set[3]] <= victim_closed[age_set[3]])
      fail($sformatf("line %h held for a mark did not leave after its own spilled victim's writeback done", age_set[3]));
    drain(2000);

    // four held lines in each bank, released in another order than they were held
    // seven in one bank, one more than the hold buffer, so the last waits for a free entry
    writeback_delay = '{420, 260, 340, 180, 380, 220, 300};
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 7; i++) begin
        held[i] = {2'd1, 36'h0_8300_0000} + 38'(64 * lane + 8 * i);
        make_resident(held[i], lane, 0);
      end
      for (int i = 0; i < 7; i++) void'(mesh.evict_directed(held[i], 1, cycle, writeback_delay[i]));
      wait_cycles(20);
      for (int i = 0; i < 7; i++) offer(lane, line_header(held[i], 0, 1));
      offer(lane, line_header({2'd1, 36'h0_8300_0000} + 38'(64 * lane + 56), 0, 2));
      wait_cycles(520);
      for (int i = 0; i < 7; i++) begin
        if (!victim_closed.exists(held[i]) || !command_cycle_of.exists(held[i]) || command_cycle_of[held[i]] <= victim_closed[held[i]])
          fail($sformatf("held line %h of lane %0d did not leave after its writeback", held[i], lane));
        else if (command_cycle_of[held[i]] > victim_closed[held[i]] + 40)
          fail($sformatf("held line %h of lane %0d released late", held[i], lane));
      end
      drain(2000);
    end

    // one dirty victim in each of the 128 sets, and a write to every victim line held until its writeback
    for (int k = 0; k < 128; k++) set_victims.push_back({2'd1, 22'h2_D000, 7'(k), 7'd0});
    foreach (set_victims[k]) offer(0, line_header(set_victims[k], 0, 0));
    resident_wait = 0;
    while (!mesh.resident.exists(set_victims[127]) && resident_wait < 2000) begin
      wait_cycles(1);
      resident_wait++;
    end
    wait_cycles(mesh.round_trip + 10);
    foreach (set_victims[k])
      if (!mesh.evict_directed(set_victims[k], 1, cycle, 600 + 2 * k)) fail($sformatf("line %h not resident", set_victims[k]));
    wait_cycles(40);
    foreach (set_victims[k]) offer(k % 4, line_header(set_victims[k], 0, 1));
    wait_cycles(1200);
    foreach (set_victims[k])
      if (!victim_closed.exists(set_victims[k]) || !command_cycle_of.exists(set_victims[k])
          || command_cycle_of[set_victims[k]] <= victim_closed[set_victims[k]])
        fail($sformatf("write to victim line %h of set %0d did not wait for its writeback", set_victims[k], k));
    drain(2000);

    // a victim written into way 0 beside a live way 1, then a write to the way 1 line through every bank
    way_lines = '{{2'd1, 22'h2_E000, 7'd0, 7'd0}, {2'd1, 22'h2_E000, 7'd2, 7'd2}, {2'd1, 22'h2_E800, 7'd1, 7'd1}};
    foreach (way_lines[i]) make_resident(way_lines[i], 0, 0);
    void'(mesh.evict_directed(way_lines[0], 1, cycle, 60));
    wait_cycles(20);
    void'(mesh.evict_directed(way_lines[1], 1, cycle, 600));
    wait_cycles(120);
    void'(mesh.evict_directed(way_lines[2], 1, cycle, 400));
    wait_cycles(20);
    for (int lane = 0; lane < LANES; lane++) begin
      start_cycle = cycle;
      offer(lane, line_header(way_lines[1], 0, 1));
      wait_cycles(60);
      if (command_cycle_of.exists(way_lines[1]) && command_cycle_of[way_lines[1]] > start_cycle)
        fail($sformatf("write to the way 1 victim through lane %0d issued before its writeback", lane));
    end
    wait_cycles(600);
    drain(2000);

    // The third victim of a full set takes the spare entry. Its own line is written through every lane, so through
    // every bank, with the take moved across the writeback done, and another line of the set must not wait.
    for (int lane = 0; lane < LANES; lane++) begin
      taken_before = 0;
      taken_after = 0;
      release_min = 1000;
      release_max = 0;
      after_max = 0;
      foreach (spare_steps[step]) begin
        round = 7 * lane + step;
        for (int i = 0; i < 4; i++) spare_lines[i] = {2'd1, 22'h2_B000, 7'(i), 7'(40 + round) ^ 7'(i)};
        start_cycle = cycle;
        mesh.dirty_directed(31, 7, spare_lines[0], cycle, 300);
        mesh.dirty_directed(31, 7, spare_lines[1], cycle, 300);
        mesh.dirty_directed(31, 7, spare_lines[2], cycle, 200);
        offer(lane, line_header(spare_lines[3], 0, 5), start_cycle + 30);
        offer(lane, line_header(spare_lines[2], 0, 6), start_cycle + 201 + spare_steps[step]);
        wait_cycles(30);
        if (step == 0) check_register(ADDR_DIRECTORY + DIR_OVERFLOW_COUNT + 4 * lane);
        wait_command(spare_lines[2], start_cycle, 600, seen);

        // a held write may take no longer after the writeback done than a header taken in that cycle, 14 cycles
        if (seen < 0 || !victim_closed.exists(spare_lines[2])) begin
          fail($sformatf("lane %0d write to the spare entry's line %h never issued after its writeback", lane, spare_lines[2]));
        end else if (take_cycle_of[spare_lines[2]] <= victim_closed[spare_lines[2]]) begin
          taken_before++;
          if (seen - victim_closed[spare_lines[2]] < release_min) release_min = int'(seen - victim_closed[spare_lines[2]]);
          if (seen - victim_closed[spare_lines[2]] > release_max) release_max = int'(seen - victim_closed[spare_lines[2]]);
          if (seen > victim_closed[spare_lines[2]] + 14)
            fail($sformatf("lane %0d write to the spare entry's line left %0d cycles after its writeback done", lane,
                           seen - victim_closed[spare_lines[2]]));
        end else begin
          taken_after++;
          if (seen - take_cycle_of[spare_lines[2]] > after_max) after_max = int'(seen - take_cycle_of[spare_lines[2]]);
          if (seen > take_cycle_of[spare_lines[2]] + 14)
            fail($sformatf("lane %0d write to the spare entry's line taken after its writeback done waited %0d cycles", lane,
                           seen - take_cycle_of[spare_lines[2]]));
        end
        if (!command_cycle_of.exists(spare_lines[3]) || command_cycle_of[spare_lines[3]] > take_cycle_of[spare_lines[3]] + 14)
          fail($sformatf("lane %0d line %h of the spare entry's set waited for the spare", lane, spare_lines[3]));
        if (step == 0) check_register(ADDR_DIRECTORY + DIR_OVERFLOW_COUNT + 4 * lane);
        wait_cycles(60);
      end
      $display("spare entry, lane %0d: %0d writes held, left %0d to %0d cycles after the writeback done; %0d taken later, left within %0d",
               lane, taken_before, release_min, release_max, taken_after, after_max);
      if (taken_before == 0 || taken_after == 0) fail($sformatf("lane %0d spare writes all fell on one side of the writeback done", lane));
    end
    drain(2000);
    check_quiet_status();

    // A line of a marked set waits for the mark, and its own dirty eviction then takes a way freed by a writeback.
    // It must stay held after the marks clear until its own writeback done, in every bank.
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 5; i++) mark_lines[i] = {2'd1, 22'h2_A100 + 22'(lane), 7'(i), 7'(50 + lane) ^ 7'(i)};
      start_cycle = cycle;
      mesh.dirty_directed(31, 7, mark_lines[0], cycle, 150);
      mesh.dirty_directed(31, 7, mark_lines[1], cycle, 700);
      mesh.dirty_directed(31, 7, mark_lines[2], cycle, 250);
      mesh.dirty_directed(31, 7, mark_lines[3], cycle, 300);
      offer(lane, line_header(mark_lines[4], 0, 7), start_cycle + 30);
      wait_cycles(170);
      if (!victim_closed.exists(mark_lines[0])) fail($sformatf("lane %0d no way of the marked set was freed", lane));
      mesh.dirty_directed(31, 7, mark_lines[4], cycle, 450);
      wait_cycles(230);
      if (model.victims.spill_count != 0 || !victim_open.exists(mark_lines[4]))
        fail($sformatf("lane %0d marks not cleared ahead of the held line's own writeback done", lane));
      wait_command(mark_lines[4], start_cycle, 800, seen);
      if (seen < 0)
        fail($sformatf("lane %0d line %h held for a mark and then its victim never issued", lane, mark_lines[4]));
      else if (!victim_closed.exists(mark_lines[4]) || seen <= victim_closed[mark_lines[4]])
        fail($sformatf("lane %0d line %h held for a mark left before its own writeback done", lane, mark_lines[4]));
      else if (seen > victim_closed[mark_lines[4]] + 40)
        fail($sformatf("lane %0d line %h held for a mark and then its victim released late", lane, mark_lines[4]));
      drain(2000);
    end
    check_quiet_status();

    // A line released by its writeback done waits in bank 1's hold buffer behind a full arbiter queue, because every
    // channel has spent its credits. Its line is evicted dirty again, moved across the credits' return.
    first_passed = -100;
    for (int step = -3; step <= 15; step++) begin
      line = {2'd1, 36'h0_8700_0000} + 38'(8 * (step + 3));
      start_cycle = cycle;
      mesh.dirty_directed(31, 7, line, cycle, 150);
      mesh.credit_freeze = 1;
      start_count = commands_seen;
      for (int l = 0; l < LANES; l++)
        offer(l, make_header({2'(l), 42'h0_B900_0000} + 44'(4096 * (step + 3)), 1024, 1, 0, 0, 0));
      wait_cycles(80);
      if (commands_seen - start_count != 4 * CHANNEL_CREDITS)
        fail($sformatf("%0d commands on a full set of credits, expected %0d", commands_seen - start_count, 4 * CHANNEL_CREDITS));

      // lines behind it fill the bank's queue
      offer(0, line_header(line, 0, 1));
      offer(0, make_header({2'd0, 42'h0_BA00_0000} + 44'(4096 * (step + 3)), 512, 1, 0, 0, 0));
      wait_cycles(int'(start_cycle + 200 - cycle));
      if (!victim_closed.exists(line) || command_cycle_of.exists(line))
        fail($sformatf("credit step %0d line %h not released to wait for a credit", step, line));
      first_close = victim_closed.exists(line) ? victim_closed[line] : cycle;
      if (step < 0) begin
        mesh.dirty_directed(31, 7, line, cycle, 200);
        wait_cycles(-step);
        thaw_cycle = cycle;
        mesh.thaw_credits(cycle);
      end else begin
        thaw_cycle = cycle;
        mesh.thaw_credits(cycle);
        wait_cycles(step);
        mesh.dirty_directed(31, 7, line, cycle, 200);
      end
      wait_command(line, start_cycle, 600, seen);
      drain(2000);
      if (seen < 0) begin
        fail($sformatf("write at credit step %0d never issued", step));
      end else if (victim_closed[line] > first_close && seen > victim_closed[line]) begin
        if (seen > victim_closed[line] + 40) fail($sformatf("write at credit step %0d released late", step));
        if (first_passed > -100) fail($sformatf("held at credit step %0d after passing at step %0d", step, first_passed));
      end else begin
        if (first_passed == -100) first_passed = step;
      end
    end
    $display("dirty eviction after a released line's credit wait: lines pass from step %0d", first_passed);
    if (first_passed > -100 && first_passed <= 0) fail("a released line waiting for a credit passed a dirty eviction that came first");
    check_quiet_status();

    // Two lines of lane 0, alone on bank 1, wait in the bank's arbiter queue and are evicted dirty on consecutive
    // cycles, so one is set aside and the other stays queued. Bank 1 goes on with the lines behind them and a 2 KB
    // write, and bank 2 with a line of lane 1. Each held line leaves on its own writeback done, the first one's coming
    // first. WAY_MASK is written while both wait, and every line issued after that carries the new mask.
    first_held = {2'd1, 36'h0_8800_0001};
    second_held = {2'd1, 36'h0_8800_0003};
    other_line = {2'd1, 36'h0_8800_0005};
    held_lines = '{first_held, second_held};
    behind_lines = '{{2'd1, 36'h0_8800_0010}, {2'd1, 36'h0_8800_0011}, {2'd1, 36'h0_8800_0012}};
    write_stream.delete();
    write_lines({2'd0, 42'h0_BD00_0000}, 2048, write_stream);
    spend_credits(0, 0, {2'd0, 42'h0_BC00_0000});
    offer(0, line_header(first_held, 0, 1));
    offer(0, line_header(second_held, 0, 3));
    foreach (behind_lines[i]) offer(0, line_header(behind_lines[i], 0, 4));
    wait_cycles(40);
    check_waiting({held_lines, behind_lines});
    mesh.dirty_directed(31, 7, first_held, cycle, 250);
    mesh.dirty_directed(31, 7, second_held, cycle, 400);
    wait_cycles(10);
    thaw_cycle = cycle;
    mesh.thaw_credits(cycle);
    offer(0, make_header({2'd0, 42'h0_BD00_0000}, 2048, 1, 0, 0, 4));
    offer(1, line_header(other_line, 0, 5));
    write_register(way_mask_address(2), 32'h0000_3C5A);
    mask_cycle = ack_cycle;
    wait_lines({behind_lines, write_stream}, thaw_cycle, 300, last);
    check_passed("two held lines of one lane", {behind_lines, write_stream}, last, held_lines);

    // the write's lines at five in six cycles or better, one queue entry being held
    stream_first = -1;
    foreach (write_stream[i])
      if (command_cycle_of.exists(write_stream[i]) && (stream_first < 0 || command_cycle_of[write_stream[i]] < stream_first))
        stream_first = command_cycle_of[write_stream[i]];
    if (last >= 0 && stream_first >= 0 && (last - stream_first) * 5 > 6 * (write_stream.size() - 1) + 10)
      fail($sformatf("bank 1 issued %0d lines in %0d cycles with one held line queued", write_stream.size(),
                     last - stream_first + 1));
    check_released("two held lines of one lane", held_lines);
    if (command_cycle_of.exists(first_held) && victim_closed.exists(second_held)
        && command_cycle_of[first_held] > victim_closed[second_held])
      fail($sformatf("line %h waited for the writeback done of line %h", first_held, second_held));
    if (!command_cycle_of.exists(other_line) || command_cycle_of[other_line] > take_cycle_of[other_line] + 14)
      fail($sformatf("line %h of bank 2 waited while bank 1 held two lines", other_line));
    foreach (held_lines[i]) begin
      if (command_cycle_of.exists(held_lines[i]) && command_cycle_of[held_lines[i]] > mask_cycle
          && way_mask_of[held_lines[i]] != 16'h3C5A)
        fail($sformatf("line %h issued at cycle %0d with way mask %h, WAY_MASK of class 2 was 3c5a from cycle %0d",
                       held_lines[i], command_cycle_of[held_lines[i]], way_mask_of[held_lines[i]], mask_cycle));
    end
    if (last >= 0 && stream_first >= 0 && command_cycle_of.exists(second_held))
      $display("two held lines: bank 1 issued %0d lines in %0d cycles from cycle %0d, the held lines left at %0d and %0d",
               write_stream.size(), last - stream_first + 1, stream_first - thaw_cycle,
               command_cycle_of[first_held] - thaw_cycle, command_cycle_of[second_held] - thaw_cycle);
    write_register(way_mask_address(2), 32'h0000_FFFF);
    drain(2000);
    check_quiet_status();

    // Lanes 0 and 1 write one line through bank 1, and both writes wait in its arbiter queue when the line is evicted
    // dirty, so one is set aside and one stays queued. A 1 KB write of lane 2 through bank 1 must not wait for them.
    shared_line = {2'd1, 36'h0_8800_0020};
    program_map(1, 1, map_word(5, 2, 4'b1111), used);
    program_map(2, 1, map_word(9, 2, 4'b1111), used);
    write_stream.delete();
    write_lines({2'd2, 42'h0_BE00_0000}, 1024, write_stream);
    spend_credits(0, 0, {2'd0, 42'h0_BE00_0000});
    offer(0, line_header(shared_line, 0, 1));
    offer(1, line_header(shared_line, 1, 2));
    wait_cycles(40);
    check_waiting({shared_line});
    mesh.dirty_directed(31, 7, shared_line, cycle, 300);
    wait_cycles(10);
    thaw_cycle = cycle;
    mesh.thaw_credits(cycle);
    offer(2, make_header({2'd2, 42'h0_BE00_0000}, 1024, 1, 0, 1, 6));
    wait_lines(write_stream, thaw_cycle, 300, last);
    check_passed("one line of two lanes", write_stream, last, '{shared_line});
    check_released("one line of two lanes", '{shared_line});
    drain(2000);
    check_quiet_status();

    // A line of bank 1 is set aside, and a line of bank 2 is held in that bank's queue while the register is taken.
    // Bank 2 goes on with the lines behind it and a 1 KB write of lane 1.
    first_held = {2'd1, 36'h0_8800_0030};
    second_held = {2'd1, 36'h0_8800_0031};
    held_lines = '{first_held, second_held};
    behind_lines = '{{2'd1, 36'h0_8800_0032}, {2'd1, 36'h0_8800_0033}, {2'd1, 36'h0_8800_0034}};
    write_stream.delete();
    write_lines({2'd1, 42'h0_BF00_0000}, 1024, write_stream);
    spend_credits(0, 0, {2'd0, 42'h0_BF00_0000});
    offer(0, line_header(first_held, 0, 1));
    offer(1, line_header(second_held, 0, 2));
    foreach (behind_lines[i]) offer(1, line_header(behind_lines[i], 0, 3));
    wait_cycles(40);
    check_waiting({held_lines, behind_lines});
    mesh.dirty_directed(31, 7, first_held, cycle, 300);
    wait_cycles(5);
    mesh.dirty_directed(31, 7, second_held, cycle, 250);
    wait_cycles(10);
    thaw_cycle = cycle;
    mesh.thaw_credits(cycle);
    offer(1, make_header({2'd1, 42'h0_BF00_0000}, 1024, 1, 0, 0, 5));
    wait_lines({behind_lines, write_stream}, thaw_cycle, 300, last);
    check_passed("held lines of two banks", {behind_lines, write_stream}, last, held_lines);
    check_released("held lines of two banks", held_lines);
    drain(2000);
    check_quiet_status();

    // Spills into one set overlap for good, so the spilled count never returns to 0 and only the ageing of the marks
    // frees two lines held for them, in banks 1 and 3.
    for (int k = 0; k < 26; k++) stream_lines[k] = {2'd1, 22'h2_A600, 7'(k), 7'(77) ^ 7'(k)};
    mark_held[0] = {2'd1, 22'h2_A600, 7'd100, 7'(77) ^ 7'd100};
    mark_held[1] = {2'd1, 22'h2_A600, 7'd101, 7'(77) ^ 7'd101};
    spill_zero = 0;
    for (int k = 0; k < 26; k++) begin
      mesh.dirty_directed(31, 7, stream_lines[k], cycle, 650);
      if (k == 3) begin
        offer(0, line_header(mark_held[0], 0, 2), cycle + 20);
        offer(3, line_header(mark_held[1], 0, 2), cycle + 20);
      end
      for (int t = 0; t < 100; t++) begin
        wait_cycles(1);
        if (k >= 4 && model.victims.spill_count == 0) spill_zero = 1;
      end
    end
    if (spill_zero) fail("the spills into one set did not overlap");
    foreach (mark_held[i]) begin
      if (!command_cycle_of.exists(mark_held[i]) || !take_cycle_of.exists(mark_held[i]))
        fail($sformatf("line %h held for overlapping spills never issued", mark_held[i]));
      else if (command_cycle_of[mark_held[i]] > take_cycle_of[mark_held[i]] + 2048 + 14)
        fail($sformatf("line %h held for overlapping spills left %0d cycles after its header was taken", mark_held[i],
                       command_cycle_of[mark_held[i]] - take_cycle_of[mark_held[i]]));
      else $display("overlapping spills: line %h left %0d cycles after its header was taken", mark_held[i],
                    command_cycle_of[mark_held[i]] - take_cycle_of[mark_held[i]]);
    end
    drain(3000);
    check_quiet_status();

    // Writeback dones arrive every cycle while the lines of banks 1 to 3 read their victim sets and those of bank 0
    // find no victim in theirs. Bank 0's table port is free for the notices, so lane 2, alone on bank 0, keeps one
    // line a cycle.
    program_map(0, 2, map_word(5, 2, 4'b0000), used);
    program_map(1, 2, map_word(6, 2, 4'b0000), used);
    program_map(2, 2, map_word(8, 3, 4'b0000), used);
    program_map(3, 2, map_word(11, 2, 4'b0000), used);
    storm_start = cycle;
    for (int way = 0; way < 2; way++)
      for (int s = 0; s < 64; s++) storm_lines.push_back({2'd1, 22'h2_F800, 7'(way + 2), 7'(s) ^ 7'(way + 2)});
    foreach (storm_lines[i]) mesh.dirty_directed(31, 7, storm_lines[i], cycle, 600);
    for (int lane = 0; lane < LANES; lane++)
      for (int n = 0; n < 12; n++)
        offer(lane, make_header({2'(lane), 22'h3_0000, 7'(n), lane == 2, 12'd0}, 0, 1, 0, 2, 0), storm_start + 450);
    wait_cycles(int'(storm_start + 603 - cycle));
    start_window(128);
    wait_cycles(128);
    storm_dones = 0;
    foreach (storm_lines[i])
      if (victim_closed.exists(storm_lines[i]) && victim_closed[storm_lines[i]] >= window_start
          && victim_closed[storm_lines[i]] < window_stop) storm_dones++;
    if (storm_dones < 120) not_reached($sformatf("%0d writeback dones in the 128 cycles of the window", storm_dones));
    $display("writeback dones every cycle: %0d of them, lanes took %0d, %0d, %0d and %0d lines in 128 cycles", storm_dones,
             window_lines[0], window_lines[1], window_lines[2], window_lines[3]);
    if (lane_rate(2) < 985)
      fail($sformatf("lane 2, alone on bank 0 whose lines read no victim set, took %0d lines in 128 cycles of writeback dones",
                     window_lines[2]));
    drain(3000);
    check_quiet_status();

    // a mesh stop past its bound: 131 dirty victims in one set raise VICTIM_OVERFLOW
    for (int k = 0; k < 131; k++) bound_lines.push_back({2'd1, 22'h2_C400 + 22'(k / 128), 7'(k % 128), 7'(11 ^ (k % 128))});
    foreach (bound_lines[k]) offer(0, line_header(bound_lines[k], 0, 0));
    resident_wait = 0;
    while (!mesh.resident.exists(bound_lines[130]) && resident_wait < 2000) begin
      wait_cycles(1);
      resident_wait++;
    end
    foreach (bound_lines[k]) if (!mesh.evict_directed(bound_lines[k], 1, cycle, 800)) fail($sformatf("line %h not resident", bound_lines[k]));
    wait_cycles(160);
    check_quiet_status();
    if (!model.victims.sticky) fail("bench did not overflow the victim counter");
    bound_line = {2'd1, 22'h2_C500, 7'd5, 7'(11 ^ 5)};
    start_cycle = cycle;
    offer(2, line_header(bound_line, 0, 3));
    wait_cycles(1200);
    if (command_cycle_of.exists(bound_line)) fail("line of an overflowed set issued after VICTIM_OVERFLOW");
    check_quiet_status();
    core_reset_pulse(8);
    wait_ready();
    check_quiet_status();
    start_cycle = cycle;
    offer(2, line_header(bound_line, 0, 3));
    wait_command(bound_line, start_cycle, 300, seen);
    if (seen < 0) fail("line of a formerly overflowed set held after the core reset");
    drain(2000);
    check_entries(used);
    check_quiet_status();
  endtask

  // A duplicate dirty eviction, which the mesh stop's rules forbid, leaves two copies of one line in the victim table:
  // in a way and the spare entry, in the spare entry and a way, in both ways, and in a way and the spare entry while
  // VICTIM_OVERFLOW is raised. The line's one writeback done ends both copies, so the held write and every later write
  // to the line leave within 14 cycles, and the next victims of the set find the spare entry and the ways free.
  task automatic test_duplicate_victim();
    bit used [SLICES][CLASSES];
    logic [37:0] set_lines [6];
    logic [37:0] bound_lines [$];
    logic [37:0] line;
    string name;
    longint start_cycle;
    longint seen;
    int lane;
    int set_index;
    int ways_held;
    bit in_spare;
    watchdog_cycles = cycle + 40_000;
    mesh.round_trip = 30;
    power_on();
    program_map(0, 0, map_word(5, 2, 4'b1111), used);
    program_map(1, 0, map_word(6, 2, 4'b1111), used);
    program_map(2, 0, map_word(8, 3, 4'b1111), used);
    program_map(3, 0, map_word(11, 2, 4'b1111), used);
    wait_ready();

    for (int order = 0; order < 4; order++) begin
      for (int k = 0; k < 6; k++) set_lines[k] = {2'd1, 22'h2_F000, 7'(k), 7'(60 + order) ^ 7'(k)};
      line = set_lines[0];
      set_index = victim_set(line);

      // a mesh stop past its bound: 131 victims in one set, the third in the spare entry, which its writeback frees
      if (order == 3) begin
        for (int k = 0; k < 131; k++) bound_lines.push_back({2'd1, 22'h2_F100 + 22'(k / 128), 7'(k % 128), 7'(90 ^ (k % 128))});
        foreach (bound_lines[k]) mesh.dirty_directed(31, 7, bound_lines[k], cycle, k == 2 ? 200 : 900);
        wait_cycles(220);
        if (!model.victims.sticky || model.victims.spare_valid)
          not_reached("VICTIM_OVERFLOW not raised, or the spare entry not freed after it");
        check_quiet_status();
      end
      start_cycle = cycle;

      // way first, then the copy into the spare entry of the full set
      if (order == 0 || order == 3) begin
        name = order == 0 ? "way, then spare" : "way, then spare, with VICTIM_OVERFLOW";
        mesh.dirty_directed(31, 7, line, cycle, 300);
        mesh.dirty_directed(31, 7, set_lines[1], cycle, order == 0 ? 700 : 600);
        mesh.notice_directed(EVICT_DIRTY, 31, 7, line);
        wait_cycles(20);
      end

      // spare entry first, then the copy into a way that a writeback done has freed
      if (order == 1) begin
        name = "spare, then way";
        mesh.dirty_directed(31, 7, set_lines[1], cycle, 150);
        mesh.dirty_directed(31, 7, set_lines[2], cycle, 700);
        mesh.dirty_directed(31, 7, line, cycle, 300);
        wait_cycles(170);
        if (!victim_closed.exists(set_lines[1])) not_reached($sformatf("duplicate %s: no way of set %0d was freed", name, set_index));
        mesh.notice_directed(EVICT_DIRTY, 31, 7, line);
        wait_cycles(20);
      end

      // both copies in the two ways of the set
      if (order == 2) begin
        name = "both ways";
        mesh.dirty_directed(31, 7, line, cycle, 300);
        mesh.notice_directed(EVICT_DIRTY, 31, 7, line);
        wait_cycles(20);
      end

      ways_held = 0;
      for (int way = 0; way < 2; way++)
        if (model.victims.valid[set_index][way] && model.victims.tag[set_index][way] == line[37:7]) ways_held++;
      in_spare = model.victims.spare_valid && model.victims.spare_line == line;
      if (ways_held + int'(in_spare) != 2 || (order == 2) == in_spare)
        not_reached($sformatf("duplicate %s: line %h is in %0d ways and %0d spare entry", name, line, ways_held, in_spare));
      check_register(ADDR_DIRECTORY + DIR_OVERFLOW_COUNT + 4 * order);

      // a write held for the victim
      offer(order, line_header(line, 0, 1));
      wait_command(line, start_cycle, 600, seen);
      if (seen < 0 || !victim_closed.exists(line))
        fail($sformatf("duplicate %s: held write to line %h never left after the writeback done", name, line));
      else if (seen > victim_closed[line] + 14)
        fail($sformatf("duplicate %s: held write to line %h left %0d cycles after the writeback done", name, line,
                       seen - victim_closed[line]));
      wait_cycles(20);

      // writes taken after the writeback done, through the other three banks
      for (int step = 1; step < LANES; step++) begin
        lane = (order + step) % LANES;
        start_cycle = cycle;
        offer(lane, line_header(line, 0, 2));
        wait_command(line, start_cycle, 200, seen);
        if (seen < 0)
          fail($sformatf("duplicate %s: write to line %h through lane %0d, taken after the writeback done, never issued",
                         name, line, lane));
        else if (seen > take_cycle_of[line] + 14)
          fail($sformatf("duplicate %s: write to line %h through lane %0d, taken after the writeback done, waited %0d cycles",
                         name, line, lane, seen - take_cycle_of[line]));
        wait_cycles(20);
      end
      check_register(ADDR_DIRECTORY + DIR_OVERFLOW_COUNT + 4 * order);

      // two more victims take what the copies left free, so another line of the set is not held
      mesh.dirty_directed(31, 7, set_lines[3], cycle, 200);
      mesh.dirty_directed(31, 7, set_lines[4], cycle, 250);
      wait_cycles(20);
      start_cycle = cycle;
      offer((2 + order) % 4, line_header(set_lines[5], 0, 3));
      wait_command(set_lines[5], start_cycle, 600, seen);
      if (seen < 0)
        fail($sformatf("duplicate %s: line %h of the set never issued", name, set_lines[5]));
      else if (seen > take_cycle_of[set_lines[5]] + 14)
        fail($sformatf("duplicate %s: line %h of the set waited %0d cycles, held for a spill", name, set_lines[5],
                       seen - take_cycle_of[set_lines[5]]));
      check_register(ADDR_DIRECTORY + DIR_OVERFLOW_COUNT + 4 * order);

      // only a core reset ends VICTIM_OVERFLOW and the lines held for its set
      if (order == 3) begin
        wait_cycles(700);
        core_reset_pulse(8);
        wait_ready();
      end
      drain(2000);
      check_quiet_status();
    end
    check_entries(used);
  endtask

  // Three victims fill set P and its spare entry, a2 spills into set A and its writeback done brings the spilled count
  // back to 0, and b2 spills into set B at spill_edge, so that the count's return to 0 and the new spill meet at every
  // alignment. Edge e is sampled at cycle start + e. The header of another line of set A is taken at header_edge.
  task automatic spill_case(int variant, int spill_edge, int header_edge, output longint left);
    logic [37:0] p [3];
    logic [37:0] a [3];
    logic [37:0] b [3];
    logic [37:0] a_line;
    logic [37:0] b_line;
    logic [37:0] done_lines [8];
    logic [37:0] b_writes [$];
    logic [37:0] victims [$];
    int dirty_edges [$];
    longint start;
    longint a2_done;
    longint b2_done;
    longint release_limit;
    longint seen;
    longint b_last;
    int lane;
    string name;

    for (int k = 0; k < 3; k++) begin
      p[k] = spill_line(variant, 17, k);
      a[k] = spill_line(variant, 18, k);
      b[k] = spill_line(variant, 19, k);
    end
    a_line = spill_line(variant, 18, 3);
    b_line = spill_line(variant, 19, 3);
    name = $sformatf("spill at edge %0d, %s header at edge %0d", spill_edge, header_edge == 20 ? "a3" : "a4", header_edge);
    lane = variant % LANES;
    start = cycle + 4;

    // notices
    victims = '{p[0], p[1], p[2], a[0], a[1], a[2], b[0], b[1], b[2]};
    dirty_edges = '{0, 1, 2, 3, 4, 5, 6, 7, spill_edge};
    foreach (victims[k]) mesh.notice_at(EVICT_DIRTY, 31, 7, victims[k], start + dirty_edges[k] - 1);
    mesh.notice_at(EVICT_WRITEBACK_DONE, 0, 0, a[2], start + 50 - 1);
    done_lines = '{p[0], p[1], p[2], a[0], b[2], a[1], b[0], b[1]};
    foreach (done_lines[k]) mesh.notice_at(EVICT_WRITEBACK_DONE, 0, 0, done_lines[k], start + 300 + k - 1);

    // writes
    offer(lane, line_header(a_line, 0, 1), start + header_edge);
    b_writes = '{b[2], b_line};
    foreach (b_writes[k]) offer((lane + 1 + k) % LANES, line_header(b_writes[k], 0, 2), start + 100);

    // only set B marked once both spills are in
    wait_cycles(int'(start + 60 - cycle));
    if (model.victims.spill_count != 1 || !model.victims.overflowed[19] || model.victims.overflowed[18]
        || !model.victims.spare_valid || model.victims.spare_line != p[2])
      not_reached($sformatf("%s: spilled count %0d, set A marked %0d, set B marked %0d, spare entry %0d", name,
                            model.victims.spill_count, model.victims.overflowed[18], model.victims.overflowed[19],
                            model.victims.spare_valid));
    check_register(ADDR_DIRECTORY + DIR_OVERFLOW_COUNT + 4 * (variant % BANKS));

    wait_command(a_line, start, int'(start + 400 - cycle), seen);
    wait_lines(b_writes, start, int'(start + 400 - cycle), b_last);
    foreach (victims[k])
      if (!victim_dirty.exists(victims[k]) || victim_dirty[victims[k]] != start + dirty_edges[k])
        not_reached($sformatf("%s: dirty eviction of line %h not at edge %0d", name, victims[k], dirty_edges[k]));
    foreach (done_lines[k])
      if (!victim_closed.exists(done_lines[k]) || victim_closed[done_lines[k]] != start + 300 + k)
        not_reached($sformatf("%s: writeback done of line %h not at edge %0d", name, done_lines[k], 300 + k));
    if (!victim_closed.exists(a[2]) || victim_closed[a[2]] != start + 50 || mesh.timed_late != 0)
      not_reached($sformatf("%s: writeback done of a2 not at edge 50", name));
    if (!take_cycle_of.exists(a_line) || take_cycle_of[a_line] != start + header_edge)
      not_reached($sformatf("%s: header not taken at its edge", name));
    left = seen < 0 ? -1 : seen - start;

    // A line looked up while set A was marked is released by a2's writeback done. One taken later is not held.
    a2_done = victim_closed[a[2]];
    release_limit = (take_cycle_of[a_line] > a2_done ? take_cycle_of[a_line] : a2_done) + 14;
    if (seen < 0)
      fail($sformatf("%s: write to line %h of set A never left", name, a_line));
    else if (header_edge == 20 && seen <= a2_done)
      fail($sformatf("%s: write to line %h of marked set A left at edge %0d, before a2's writeback done", name, a_line,
                     seen - start));
    else if (seen > release_limit)
      fail($sformatf("%s: write to line %h of set A left at edge %0d, %0d cycles after a2's writeback done and %0d after its header",
                     name, a_line, seen - start, seen - a2_done, seen - take_cycle_of[a_line]));

    // b2 and another line of set B wait for b2's writeback done, since set B stays marked
    b2_done = victim_closed[b[2]];
    foreach (b_writes[k]) begin
      if (!command_cycle_of.exists(b_writes[k]) || command_cycle_of[b_writes[k]] <= start)
        fail($sformatf("%s: write to line %h of set B never left", name, b_writes[k]));
      else if (command_cycle_of[b_writes[k]] <= b2_done)
        fail($sformatf("%s: write to line %h of marked set B left at edge %0d, before b2's writeback done", name,
                       b_writes[k], command_cycle_of[b_writes[k]] - start));
      else if (command_cycle_of[b_writes[k]] > b2_done + 14)
        fail($sformatf("%s: write to line %h of set B left %0d cycles after b2's writeback done", name, b_writes[k],
                       command_cycle_of[b_writes[k]] - b2_done));
    end
    drain(1000);
  endtask

  function automatic logic [37:0] spill_line(int variant, int set_index, int index);
    return {2'd1, 22'h2_C800 + 22'(variant), 7'(index), 7'(set_index) ^ 7'(index)};
  endfunction

  // The spilled count returns to 0 at a2's writeback done in the cycle before, or a few cycles before, b2 spills. Every
  // mark must be cleared then, so a line of set A held for its mark leaves and a later one is not held, while b2 keeps
  // set B marked.
  task automatic test_spill_clear();
    bit used [SLICES][CLASSES];
    int header_edges [12] = '{46, 47, 48, 49, 50, 51, 52, 53, 54, 55, 56, 70};
    int variant;
    longint left;
    string a4_edges;
    watchdog_cycles = cycle + 60_000;
    mesh.round_trip = 20;
    mesh.round_trip_spread = 0;
    mesh.slot_hold_min = 1;
    mesh.slot_hold_max = 1;
    mesh.evict_percent = 0;
    mesh.credit_freeze = 0;
    power_on();
    program_map(0, 0, map_word(5, 2, 4'b1111), used);
    program_map(1, 0, map_word(6, 2, 4'b1111), used);
    program_map(2, 0, map_word(8, 3, 4'b1111), used);
    program_map(3, 0, map_word(11, 2, 4'b1111), used);
    wait_ready();

    variant = 0;
    for (int spill_edge = 51; spill_edge <= 56; spill_edge++) begin
      spill_case(variant, spill_edge, 20, left);
      $display("spilled count, spill at edge %0d: a3 from edge 20 left at edge %0d", spill_edge, left);
      variant++;
      a4_edges = "";
      foreach (header_edges[i]) begin
        spill_case(variant, spill_edge, header_edges[i], left);
        a4_edges = {a4_edges, $sformatf(" %0d:%0d", header_edges[i], left)};
        variant++;
      end
      $display("spilled count, spill at edge %0d: a4 header and command edges%s", spill_edge, a4_edges);
    end
    check_quiet_status();
    check_entries(used);
  endtask

  // idle partitions, notices into an idle directory, meter refill

  task automatic idle_access(int address, logic [31:0] data, bit write);
    wait_cycles(300);
    if (write) write_register(address, data);
    else check_register(address);
  endtask

  task automatic meter_burst(int lines, output int allocated, output int metered);
    int before_allocated;
    int before_metered;
    before_allocated = unmetered_by_class[6];
    before_metered = metered_by_class[6];
    for (int done = 0; done < lines; done += 40)
      offer(2, make_header({2'd2, 36'h0_9000_0000, 6'd0} + 44'(64 * (random.range(0, 1000) * 128 + done)),
                           64 * ((lines - done) < 40 ? (lines - done) : 40), 1, 0, 9, 0));
    drain(2000);
    allocated = unmetered_by_class[6] - before_allocated;
    metered = metered_by_class[6] - before_metered;
  endtask

  task automatic meter_every_class(int lines, int round, output int allocated [LANES][CLASSES]);
    int earlier [LANES][CLASSES];
    meter_mark = cycle + 1;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int c = 0; c < CLASSES; c++) begin
        earlier[lane][c] = unmetered_by_lane[lane][c];
        offer(lane, make_header({2'(lane), 36'h0_9400_0000, 6'd0} + 44'(64 * (1024 * round + 64 * c)), 64 * lines, 1, 0, 16 + c, 0));
      end
    end
    drain(3000);
    for (int lane = 0; lane < LANES; lane++)
      for (int c = 0; c < CLASSES; c++) allocated[lane][c] = unmetered_by_lane[lane][c] - earlier[lane][c];
  endtask

  task automatic test_idle();
    bit used [SLICES][CLASSES];
    logic [37:0] line;
    longint seen;
    int allocated;
    int metered;
    int counts [LANES][CLASSES];
    int refill;
    int earlier_allocated;
    mesh.round_trip = 30;
    power_on();
    wait_ready();

    // register accesses to each partition while all are idle
    for (int lane = 0; lane < LANES; lane++) begin
      idle_access(tag_map_address(lane, 9), map_word(lane == 2 ? 7 : 3, lane == 2 ? 6 : 4, 4'b1111), 1);
      used[lane == 2 ? 7 : 3][lane == 2 ? 6 : 4] = 1;
      idle_access(tag_map_address(lane, 9), 0, 0);
      idle_access(ADDR_LANE_BASE + 16'h1000 * lane + LANE_METER_COPY + 8 * lane, 0, 0);
    end
    idle_access(occ_limit_address(5), 32'h0000_0ABC, 1);
    idle_access(ADDR_DIRECTORY + DIR_LIMIT_COPY + 4 * 5, 0, 0);
    idle_access(ADDR_DIRECTORY + DIR_LIMIT_COPY + 4 * 4, 0, 0);
    idle_access(ADDR_ID, 0, 0);

    // notices into an idle directory
    line = {2'd0, 36'h0_9100_0000};
    make_resident(line, 0, 9);
    wait_cycles(400);
    void'(mesh.evict_directed(line, 0, cycle, 0));
    wait_cycles(400);
    check_occupancy(3, 4);
    line = line + 38'd1;
    make_resident(line, 0, 9);
    wait_cycles(400);
    void'(mesh.evict_directed(line, 1, cycle, 400));
    wait_cycles(100);
    offer(1, line_header(line, 9, 1));
    wait_command(line, cycle, 800, seen);
    if (seen < 0 || !victim_closed.exists(line) || seen <= victim_closed[line])
      fail("write held by a notice to an idle directory was not held until its writeback");

    // meter refill after a long idle time
    write_register(meter_rate_address(6), 1);
    write_register(meter_burst_address(6), 8);
    check_register(ADDR_LANE_BASE + 16'h3000 + LANE_METER_COPY + 8 * 6);
    check_register(ADDR_LANE_BASE + 16'h3000 + LANE_METER_COPY + 8 * 6 + 4);
    meter_burst(80, allocated, metered);
    $display("meter: %0d allocated, %0d metered while emptying the bucket", allocated, metered);
    if (metered == 0) fail("class meter never cleared allocate");
    meter_burst(10, allocated, metered);
    if (allocated > 1) fail($sformatf("meter allowed %0d lines with an empty bucket", allocated));
    wait_cycles(10000);
    meter_burst(24, allocated, metered);
    $display("meter after 10,000 idle cycles: %0d allocated, %0d metered", allocated, metered);
    if (allocated < 8 || allocated > 9) fail($sformatf("bucket refilled to %0d lines, expected 8", allocated));

    // every class of every lane, refilled far past its burst size
    for (int lane = 0; lane < LANES; lane++)
      for (int c = 0; c < CLASSES; c++) program_map(lane, 16 + c, map_word(4 * c + lane, c, 4'b1111), used);
    for (int c = 0; c < CLASSES; c++) begin
      write_register(meter_rate_address(c), 2);
      write_register(meter_burst_address(c), 4);
    end
    meter_every_class(10, 0, counts);
    wait_cycles(3000);
    meter_every_class(12, 1, counts);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int c = 0; c < CLASSES; c++) begin
        // the refill during the burst itself, 2/256 line a cycle, is allowed for with the latency bound as margin
        refill = int'((class_last[lane][c] - class_first[lane][c] + 14) * 2 / 256);
        if (counts[lane][c] < 4 || counts[lane][c] > 4 + refill)
          fail($sformatf("lane %0d class %0d bucket of 4 lines gave %0d allocated lines after 3,000 idle cycles", lane, c,
                         counts[lane][c]));
      end
    end

    // every lane into bank 1 at once with the buckets nearly empty
    for (int lane = 0; lane < LANES; lane++)
      for (int c = 0; c < CLASSES; c++) program_map(lane, 24 + c, map_word(4 * c + 1, c, 4'b1111), used);
    for (int lane = 0; lane < LANES; lane++)
      for (int c = 0; c < CLASSES; c++)
        offer(lane, make_header({2'(lane), 36'h0_9800_0000, 6'd0} + 44'(64 * 64 * c), 64 * 12, 1, 0, 24 + c, 0));
    drain(3000);

    // metered lines that wait in bank 1's input queue behind spent credits
    for (int c = 0; c < CLASSES; c++) write_register(meter_rate_address(c), 0);
    mesh.credit_freeze = 1;
    for (int i = 0; i < 2; i++) offer(0, make_header({2'd0, 36'h0_9D00_0000, 6'd0} + 44'(4096 * i), 0, 1, 0, 24, 0));
    wait_cycles(200);
    mesh.thaw_credits(cycle);
    drain(3000);

    // One rate bit from 8 to 15 in each class refills a bucket of one line at one line a cycle or more, so no line
    // is metered.
    for (int c = 0; c < CLASSES; c++) begin
      write_register(meter_rate_address(c), 32'h0000_0100 << c);
      write_register(meter_burst_address(c), 1);
    end
    meter_every_class(12, 2, counts);
    for (int lane = 0; lane < LANES; lane++)
      for (int c = 0; c < CLASSES; c++)
        if (counts[lane][c] != 12)
          fail($sformatf("lane %0d class %0d at METER_RATE %h allocated %0d of 12 lines", lane, c, 32'h0000_0100 << c,
                         counts[lane][c]));

    // A bucket of 65,535 lines filled at 64 lines a cycle, from 1 line, is full after 1,024 cycles and must stay
    // there, where the fill reaches the top of the bucket's 24 bits. The rate is then set to 0, and 4,032 lines of
    // class 4 from lane 0 must all be allocated.
    write_register(meter_rate_address(4), 0);
    write_register(meter_burst_address(4), 32'h0000_FFFF);
    write_register(meter_rate_address(4), 32'h0000_4000);
    wait_cycles(1000);
    write_register(meter_rate_address(4), 0);
    earlier_allocated = unmetered_by_lane[0][4];
    for (int i = 0; i < 63; i++) offer(0, make_header({2'd0, 36'h0_9C00_0000, 6'd0} + 44'(4096 * i), 0, 1, 0, 20, 0));
    drain(6000);
    if (unmetered_by_lane[0][4] - earlier_allocated != 63 * 64)
      fail($sformatf("lane 0 class 4 allocated %0d of %0d lines from a bucket of 65,535 lines", unmetered_by_lane[0][4] -
                     earlier_allocated, 63 * 64));

    check_entries(used);
  endtask

  // occupancy limits, hits and decrements at zero

  task automatic allocate_line(logic [37:0] line, int tag, output bit allocated);
    longint seen;
    int start_count;
    start_count = unmetered_by_class[0] + unmetered_by_class[3] + unmetered_by_class[4] + unmetered_by_class[5];
    offer(0, line_header(line, tag, 0));
    wait_command(line, cycle, 200, seen);
    wait_cycles(40);
    allocated = (unmetered_by_class[0] + unmetered_by_class[3] + unmetered_by_class[4] + unmetered_by_class[5]) != start_count;
  endtask

  task automatic test_occupancy();
    bit used [SLICES][CLASSES];
    logic [37:0] lines [8];
    logic [37:0] drain_lines [$];
    int drain_runs [2] = '{80, 129};
    int drain_levels [2] = '{29, 125};
    logic [37:0] entry_base;
    bit allocated;
    watchdog_cycles = 200_000;
    mesh.round_trip = 30;
    power_on();
    program_map(0, 1, map_word(2, 3, 4'b1111), used);
    program_map(0, 2, map_word(2, 4, 4'b1111), used);
    program_map(0, 3, map_word(10, 5, 4'b1111), used);
    write_register(occ_limit_address(3), 4);
    write_register(occ_limit_address(5), 20);
    wait_ready();

    // limit reached
    for (int i = 0; i < 8; i++) lines[i] = {2'd0, 36'h0_A000_0000} + 38'(3 * i);
    for (int i = 0; i < 6; i++) begin
      allocate_line(lines[i], 1, allocated);
      if (allocated != (i < 4)) fail($sformatf("line %0d at limit 4: allocate %0d", i, allocated));
    end
    check_occupancy(2, 3);
    void'(mesh.evict_directed(lines[1], 0, cycle, 0));
    wait_cycles(20);
    allocate_line(lines[6], 1, allocated);
    if (!allocated) fail("line not allocated after an eviction made room");
    allocate_line(lines[4], 1, allocated);
    if (allocated) fail("line allocated over the limit");
    check_occupancy(2, 3);

    // hits reported as clean evictions
    write_register(occ_limit_address(3), 8);
    allocate_line(lines[0], 1, allocated);
    allocate_line(lines[2], 2, allocated);
    wait_cycles(40);
    check_occupancy(2, 3);
    check_occupancy(2, 4);
    void'(mesh.evict_directed(lines[3], 1, cycle, 60));
    wait_cycles(100);
    check_occupancy(2, 3);
    check_injected(2, 3);
    check_injected(2, 4);

    // decrement at zero
    mesh.notice_directed(EVICT_CLEAN, 9, 1, {2'd0, 36'h0_A100_0000});
    mesh.notice_directed(EVICT_DIRTY, 9, 1, {2'd0, 36'h0_A100_0001});
    mesh.notice_directed(EVICT_WRITEBACK_DONE, 0, 0, {2'd0, 36'h0_A100_0001});
    wait_cycles(20);
    check_occupancy(9, 1);

    // Evictions on consecutive cycles into an idle bank, one entry, in a run past the 31 decrements that a 5-bit
    // pending entry holds and in one past the 127 of a 7-bit entry. The second run's 129 include the line allocated
    // after the first.
    program_map(0, 4, map_word(2, 0, 4'b1111), used);
    for (int run = 0; run < 2; run++) begin
      if (run == 0) begin
        offer(0, make_header({2'd0, 36'h0_A300_0000, 6'd0}, 0, 1, 0, 4, 0));
        offer(0, make_header({2'd0, 36'h0_A300_0040, 6'd0}, 16 * 64, 1, 0, 4, 0));
      end else begin
        offer(0, make_header({2'd0, 36'h0_A300_0080, 6'd0}, 0, 1, 0, 4, 0));
        offer(0, make_header({2'd0, 36'h0_A300_00C0, 6'd0}, 0, 1, 0, 4, 0));
      end
      drain(2000);
      check_occupancy(2, 0);
      wait_cycles(20);
      drain_lines.delete();
      for (int i = 0; i < mesh.resident_lines.size(); i++) begin
        if (mesh.resident[mesh.resident_lines[i]] == {3'd0, 5'd2}) drain_lines.push_back(mesh.resident_lines[i]);
      end
      if (drain_lines.size() != drain_runs[run])
        not_reached($sformatf("%0d lines of slice 2 class 0 resident, %0d wanted", drain_lines.size(), drain_runs[run]));
      foreach (drain_lines[i]) void'(mesh.evict_directed(drain_lines[i], 0, cycle, 0));
      wait_cycles(20 + drain_lines.size());
      check_occupancy(2, 0);
      allocate_line({2'd0, 36'h0_A400_0000} + 38'(run), 4, allocated);
      check_occupancy(2, 0);
    end

    // a stream of lines into one entry stops at the limit
    offer(0, make_header({2'd0, 36'h0_A200_0000, 6'd0}, 40 * 64, 1, 0, 3, 0));
    drain(2000);
    if (mesh.resident_count[10][5] != 20)
      fail($sformatf("stream allocated %0d lines at limit 20", mesh.resident_count[10][5]));
    check_occupancy(10, 5);
    check_injected(10, 5);

    // An OCCUPANCY read of bank 0 meets a drain of another entry of the bank, one that holds no lines. The decrement
    // that forces the drain, the 29th of a 5-bit pending entry or the 125th of a 7-bit one, is moved one cycle at a
    // time from the read's request, so that one drain falls in the cycle after the read reaches the bank, and the read
    // must wait for it rather than be lost. In the longer run a read of the entry first applies what it holds.
    foreach (drain_levels[run]) begin
      for (int step = 0; step < 32; step++) begin
        if (run > 0) check_register(occupancy_address(28, 6));
        for (int i = 0; i < drain_levels[run] - 1; i++)
          mesh.notice_directed(EVICT_CLEAN, 28, 6, {2'd0, 36'h0_A700_0000} + 38'(i));
        wait_cycles(drain_levels[run] + 11);
        fork
          check_register(occupancy_address(24, 1));
          begin
            while (reg_req !== 1'b1) @(posedge clk);
            repeat (step) @(posedge clk);
            mesh.notice_directed(EVICT_CLEAN, 28, 6, {2'd0, 36'h0_A700_0000} + 38'(drain_levels[run] - 1));
          end
        join
        wait_cycles(20);
      end
    end
    check_occupancy(28, 6);
    check_occupancy(24, 1);

    // every entry of every bank with a decrement pending, read in one order and then in the other
    write_register(occ_limit_address(3), 32'h000F_FFFF);
    write_register(occ_limit_address(5), 32'h000F_FFFF);
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 64; k++) program_map(lane, 64 + k, map_word(8 * lane + k / 8, k % 8, 4'b1111), used);
    entry_base = {2'd0, 36'h0_A500_0000};
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 64; k++) offer(lane, make_header({entry_base + 38'(256 * lane + 4 * k), 6'd0}, 192, 1, 0, 64 + k, 0));
    drain(3000);
    for (int step = 0; step < 2; step++) begin
      for (int lane = 0; lane < LANES; lane++)
        for (int k = 0; k < 64; k++)
          if (!mesh.evict_directed(entry_base + 38'(256 * lane + 4 * k + step), 0, cycle, 0))
            fail($sformatf("line of lane %0d tag %0d not resident", lane, 64 + k));
      wait_cycles(300);
      for (int s = 0; s < SLICES; s++)
        for (int c = 0; c < CLASSES; c++) check_occupancy(step == 0 ? s : SLICES - 1 - s, step == 0 ? c : CLASSES - 1 - c);
    end

    // two more lines in every entry, then both evicted for half the classes of each slice
    entry_base = {2'd0, 36'h0_A600_0000};
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 64; k++) offer(lane, make_header({entry_base + 38'(256 * lane + 4 * k), 6'd0}, 128, 1, 0, 64 + k, 0));
    drain(3000);
    for (int half = 0; half < 2; half++) begin
      for (int lane = 0; lane < LANES; lane++)
        for (int k = 0; k < 64; k++)
          if ((k % 8) / 4 == half)
            for (int i = 0; i < 2; i++)
              if (!mesh.evict_directed(entry_base + 38'(256 * lane + 4 * k + i), 0, cycle, 0))
                fail($sformatf("second line of lane %0d tag %0d not resident", lane, 64 + k));
      wait_cycles(300);
      for (int s = 0; s < SLICES; s++)
        for (int c = 0; c < CLASSES; c++) check_occupancy(s, c);
    end
    check_entries(used);
    check_quiet_status();
  endtask

  // Lane (bank + 1) % 4, alone on its bank, writes 4 KB of slice bank, class 0 back to back while the mesh stop sends
  // one notice a cycle from t0 - 50 on. Mode 0 evicts resident lines of slice bank + 4, class 1 clean. Mode 1 evicts
  // lines of slice bank + 8, class 2 dirty, each set holding at most two of them, with each writeback done 201 cycles
  // later in between. Mode 2 evicts lines of the lane's own slice and class, which its lines apply every cycle.
  task automatic rate_case(int bank, int mode, output int commands);
    logic [43:0] base;
    logic [37:0] first_line;
    logic [37:0] victims [$];
    int lane;
    int slice;
    int class_index;
    int other_slice;
    int other_class;
    int writes;
    int wanted;
    int evictions;
    int bound;
    int lag;
    longint t0;
    string name;
    lane = (bank + 1) % LANES;
    slice = bank;
    class_index = 0;
    other_slice = mode == 2 ? slice : bank + 4 * (mode + 1);
    other_class = mode == 2 ? class_index : mode + 1;
    name = $sformatf("bank %0d, %s evictions of slice %0d class %0d", bank, mode == 1 ? "dirty" : "clean", other_slice,
                     other_class);
    base = {2'd3, 42'h0_D000_0000} + (44'(bank) << 24) + (44'(mode) << 20);

    // resident lines to evict
    wanted = mode == 1 ? 1025 : 2050;
    if (mode < 2) begin
      writes = (wanted + 63) / 64 + 1;
      for (int i = 0; i < writes; i++) offer(lane, make_header(base + 44'(4096 * i), 0, 1, 0, 32 * other_class + other_slice, 0));
      drain(8000);
      first_line = base[43:6];
      for (int i = 0; i < 64 * writes; i++) if (mesh.resident.exists(first_line + 38'(i))) victims.push_back(first_line + 38'(i));
    end else begin
      foreach (mesh.resident_lines[i])
        if (mesh.resident[mesh.resident_lines[i]] == {3'(class_index), 5'(slice)}) victims.push_back(mesh.resident_lines[i]);
    end
    if (victims.size() < wanted)
      not_reached($sformatf("%s: %0d lines resident, %0d wanted", name, victims.size(), wanted));

    // writes and notices
    for (int i = 0; i < 40; i++) offer(lane, make_header(base + 44'h8_0000 + 44'(4096 * i), 0, 1, 0, 32 * class_index + slice, 0));
    t0 = cycle + 300;
    lag = 100;
    for (int j = 0; j < wanted && j < victims.size(); j++) begin
      if (mode == 1) begin
        void'(mesh.evict_at(victims[j], 1, t0 - 51 + 2 * j));
        mesh.notice_at(EVICT_WRITEBACK_DONE, 0, 0, victims[j], t0 - 50 + 2 * (j + lag));
      end else begin
        void'(mesh.evict_at(victims[j], 0, t0 - 51 + j));
      end
    end
    count_slice = other_slice;
    count_class = other_class;
    count_first = t0 - 50;
    count_last = t0 + 1999;
    counted_clean = 0;
    counted_dirty = 0;
    window_start = t0;
    window_stop = t0 + 2000;
    for (int l = 0; l < LANES; l++) window_lines[l] = 0;
    wait_cycles(int'(t0 + 2000 - cycle));
    commands = window_lines[lane];
    evictions = mode == 1 ? counted_dirty : counted_clean;
    drain(4000);
    count_slice = -1;
    if (evictions != wanted || mesh.timed_late != 0)
      not_reached($sformatf("%s: %0d evictions sampled from t0 - 50 to t0 + 1,999, %0d late", name, evictions, mesh.timed_late));
    if (mode == 1 && model.overflow_cycle >= 0) not_reached($sformatf("%s: a victim set filled", name));

    // A bank gives up at most one line cycle for every 125 evictions that no line or register read applies in between.
    bound = mode == 2 ? 2000 : 2000 - evictions / 125;
    if (bound < 1970) bound = 1970;
    $display("eviction rate, %s: lane %0d issued %0d commands in 2,000 cycles with %0d evictions, at least %0d expected",
             name, lane, commands, evictions, bound);
    if (commands < bound)
      fail($sformatf("%s: lane %0d issued %0d commands from t0 to t0 + 1,999, fewer than %0d (%0d evictions)", name, lane,
                     commands, bound, evictions));

    // counts exact across the drains
    check_occupancy(other_slice, other_class);
    check_injected(other_slice, other_class);
    if (mode < 2) begin
      check_occupancy(slice, class_index);
      check_injected(slice, class_index);
    end
  endtask

  task automatic test_eviction_rate();
    bit used [SLICES][CLASSES];
    int commands;
    watchdog_cycles = cycle + 300_000;
    mesh.round_trip = OUTSTANDING - 14;
    mesh.round_trip_spread = 0;
    mesh.slot_hold_min = 1;
    mesh.slot_hold_max = 1;
    mesh.evict_percent = 0;
    mesh.credit_freeze = 0;
    power_on();
    for (int lane = 0; lane < LANES; lane++)
      for (int tag = 0; tag < 256; tag++) program_map(lane, tag, map_word(tag % 32, tag / 32, 4'b1111), used);
    wait_ready();
    for (int bank = 0; bank < BANKS; bank++)
      for (int mode = 0; mode < 3; mode++) rate_case(bank, mode, commands);
    check_quiet_status();
  endtask

  // Bank 0's entries 0 to lower - 1 (slices 0 and 4) and entry 63 (slice 28, class 7) are brought to level pending
  // decrements by clean evictions one a cycle, entry after entry. Each then takes one more in turn, with one of entry
  // 63 beside every lower entry's, so that drain requests meet while entry 63 keeps counting. Level 127 is one below
  // the drain of an 8-bit pending entry, 124 one below that of a 7-bit one and 28 one below that of a 5-bit one.
  task automatic drain_order_case(int number, int level, int lower, bit top_first, ref bit used [SLICES][CLASSES]);
    int entries [$];
    int order [$];
    logic [37:0] lines [64][$];
    logic [37:0] base;
    logic [37:0] extra_line;
    logic [7:0] place;
    int wanted [64];
    int entry;
    int count;
    int late_before;
    int allocated_before;
    bit allocated;
    bit expected;
    longint t;
    longint seen;
    string name;
    name = $sformatf("%0d lower entries at %0d, entry 63 %s", lower, level, top_first ? "first" : "second");
    for (int e = 0; e < lower; e++) entries.push_back(e);
    entries.push_back(63);
    base = {2'd1, 8'(number), 28'd0};

    // A count that the unit lost stays lost, so every case starts from its own power-on.
    power_on();
    foreach (entries[i]) program_map(0, 128 + entries[i], map_word(4 * (entries[i] / 8), entries[i] % 8, 4'b1111), used);
    wait_ready();

    // Each lower entry holds level + 4 lines and entry 63 level + lower. At level 28 entry 63 keeps 36 more, so that
    // a count that lost 32 also refuses the line at the limit of 64.
    foreach (entries[i]) begin
      entry = entries[i];
      wanted[entry] = entry == 63 ? level + lower + (level < 64 ? 36 : 0) : level + 4;
      for (int k = 0; k < wanted[entry]; k += 64) begin
        count = wanted[entry] - k < 64 ? wanted[entry] - k : 64;
        offer(0, make_header({base + 38'(4096 * i + k), 6'd0}, (64 * count) % 4096, 1, 0, 128 + entry, 0));
      end
    end
    drain(8000);
    foreach (mesh.resident_lines[i]) begin
      place = mesh.resident[mesh.resident_lines[i]];
      entry = 8 * int'(place[4:2]) + int'(place[7:5]);
      if (place[1:0] == 2'd0 && (entry < lower || entry == 63)) lines[entry].push_back(mesh.resident_lines[i]);
    end
    foreach (entries[i]) begin
      entry = entries[i];
      if (lines[entry].size() != wanted[entry])
        not_reached($sformatf("%s: entry %0d holds %0d lines, %0d wanted", name, entry, lines[entry].size(), wanted[entry]));
      check_occupancy(4 * (entry / 8), entry % 8);
    end

    // evictions up to the level, then in turn
    late_before = mesh.timed_late;
    t = cycle + 20;
    foreach (entries[i])
      for (int k = 0; k < level; k++) begin
        void'(mesh.evict_at(lines[entries[i]].pop_front(), 0, t));
        t++;
      end
    t += 5;
    for (int e = 0; e < lower; e++) begin
      if (top_first) order.push_back(63);
      order.push_back(e);
      if (!top_first) order.push_back(63);
    end
    foreach (order[k]) begin
      void'(mesh.evict_at(lines[order[k]].pop_front(), 0, t));
      t++;
    end
    wait_cycles(int'(t - cycle) + 30);
    if (mesh.timed_late != late_before) not_reached($sformatf("%s: %0d evictions late", name, mesh.timed_late - late_before));

    // one line of entry 63 at a limit of 64
    write_register(occ_limit_address(7), 64);
    expected = mesh.resident_count[28][7] < 64;
    allocated_before = unmetered_by_class[7];
    extra_line = base + 38'(4096 * entries.size());
    offer(0, line_header(extra_line, 128 + 63));
    wait_command(extra_line, cycle, 300, seen);
    wait_cycles(40);
    allocated = unmetered_by_class[7] != allocated_before;
    if (seen < 0) fail($sformatf("%s: line %h of slice 28 class 7 not issued", name, extra_line));
    else if (allocated != expected)
      fail($sformatf("%s: line of slice 28 class 7 allocate %0d with %0d lines resident and limit 64", name, allocated,
                     mesh.resident_count[28][7] - allocated));
    write_register(occ_limit_address(7), 32'h000F_FFFF);
    foreach (entries[i]) check_occupancy(4 * (entries[i] / 8), entries[i] % 8);
  endtask

  task automatic test_drain_order();
    bit used [SLICES][CLASSES];
    int levels [3] = '{127, 124, 28};
    int lowers [3] = '{4, 8, 16};
    int number;
    int left;
    watchdog_cycles = cycle + 300_000;
    mesh.round_trip = 30;
    mesh.round_trip_spread = 0;
    mesh.slot_hold_min = 1;
    mesh.slot_hold_max = 1;
    mesh.evict_percent = 0;
    mesh.credit_freeze = 0;

    // An earlier test of the run can leave more lines than the mesh stop may flush after a core reset, so they are
    // evicted before the first one.
    left = mesh.resident_lines.size();
    if (left > 0) begin
      while (mesh.resident_lines.size() > 0) void'(mesh.evict_directed(mesh.resident_lines[$], 0, cycle, 0));
      drain(left + 2000);
    end

    number = 0;
    foreach (levels[l])
      foreach (lowers[n])
        for (int top_first = 0; top_first < 2; top_first++) begin
          drain_order_case(number, levels[l], lowers[n], top_first, used);
          number++;
        end
    check_entries(used);
    check_quiet_status();
  endtask

  // Every pending entry of every bank takes 260 clean evictions with no line or register read of its slice and class
  // in between, so an entry that never drains wraps its 8-bit count and its OCCUPANCY read is wrong. Lane b sends
  // 262 lines to each entry of bank b under tag k, entry k of the bank, and the evictions go round the 256 entries
  // one a cycle.
  task automatic test_drain_every();
    bit used [SLICES][CLASSES];
    logic [37:0] lines [256][$];
    logic [37:0] base;
    logic [37:0] entry_base;
    logic [37:0] line;
    logic [7:0] place;
    int evictions = 260;
    int wanted = 262;
    int count;
    int index;
    int left;
    int late_before;
    longint t;
    watchdog_cycles = cycle + 300_000;
    mesh.round_trip = 30;
    mesh.round_trip_spread = 0;
    mesh.slot_hold_min = 1;
    mesh.slot_hold_max = 1;
    mesh.evict_percent = 0;
    mesh.credit_freeze = 0;

    // lines left by an earlier test of the run
    left = mesh.resident_lines.size();
    if (left > 0) begin
      while (mesh.resident_lines.size() > 0) void'(mesh.evict_directed(mesh.resident_lines[$], 0, cycle, 0));
      drain(left + 2000);
    end

    power_on();
    for (int bank = 0; bank < BANKS; bank++)
      for (int k = 0; k < 64; k++) program_map(bank, k, map_word(4 * (k / 8) + bank, k % 8, 4'b1111), used);
    wait_ready();

    // resident lines
    base = {2'd2, 36'h0_B000_0000};
    for (int bank = 0; bank < BANKS; bank++)
      for (int k = 0; k < 64; k++) begin
        entry_base = base + 38'(512 * (64 * bank + k));
        for (int i = 0; i < wanted; i += 64) begin
          count = wanted - i < 64 ? wanted - i : 64;
          offer(bank, make_header({entry_base + 38'(i), 6'd0}, (64 * count) % 4096, 1, 0, k, 0));
        end
      end
    drain(30_000);
    foreach (mesh.resident_lines[i]) begin
      line = mesh.resident_lines[i];
      if (line >= base && line < base + 38'(512 * 256)) begin
        index = int'((line - base) / 512);
        place = mesh.resident[line];
        if (place != {3'(index % 8), 5'(4 * ((index % 64) / 8) + index / 64)})
          fail($sformatf("line %h resident in slice %0d class %0d", line, place[4:0], place[7:5]));
        else
          lines[index].push_back(line);
      end
    end
    foreach (lines[i])
      if (lines[i].size() != wanted)
        not_reached($sformatf("bank %0d entry %0d holds %0d lines, %0d wanted", i / 64, i % 64, lines[i].size(), wanted));

    // evictions round the entries
    late_before = mesh.timed_late;
    t = cycle + 20;
    for (int n = 0; n < evictions; n++)
      foreach (lines[i]) begin
        if (lines[i].size() > 0) void'(mesh.evict_at(lines[i].pop_front(), 0, t));
        t++;
      end
    wait_cycles(int'(t - cycle) + 40);
    if (mesh.timed_late != late_before) not_reached($sformatf("%0d evictions late", mesh.timed_late - late_before));

    for (int s = 0; s < SLICES; s++)
      for (int c = 0; c < CLASSES; c++) check_occupancy(s, c);
    check_quiet_status();
  endtask

  // drains against lines and register reads

  // Entry e of a bank is slice 4 (e / 8) + bank, class e % 8, and tag 32 class + slice steers to it.
  int drain_bank = 1;

  logic [37:0] drain_lines_of [64][$];
  int drain_wanted [64];

  function automatic int entry_slice(int entry);
    return 4 * (entry / 8) + drain_bank;
  endfunction

  function automatic int entry_tag(int entry);
    return 32 * (entry % 8) + entry_slice(entry);
  endfunction

  // a clean eviction sampled at the given edge
  function automatic void evict_at_edge(int entry, longint notice_edge);
    if (drain_lines_of[entry].size() == 0) not_reached($sformatf("entry %0d has no resident line left to evict", entry));
    else void'(mesh.evict_at(drain_lines_of[entry].pop_front(), 0, notice_edge - 1));
  endfunction

  // lines left by an earlier test or case, evicted so that the flush after the next core reset stays short
  task automatic evict_leftovers();
    int left;
    left = mesh.resident_lines.size();
    if (left > 0) begin
      while (mesh.resident_lines.size() > 0) void'(mesh.evict_directed(mesh.resident_lines[$], 0, cycle, 0));
      drain(left + 2000);
    end
  endtask

  // Every case starts from its own power-on, with drain_wanted[e] lines resident in entry e of the bank.
  task automatic drain_load(logic [37:0] base, ref bit used [SLICES][CLASSES]);
    logic [7:0] place;
    logic [37:0] line;
    int count;
    int entry;
    evict_leftovers();
    power_on();
    for (int e = 0; e < 64; e++) program_map(0, entry_tag(e), map_word(entry_slice(e), e % 8, 4'b1111), used);
    wait_ready();

    for (int e = 0; e < 64; e++)
      for (int k = 0; k < drain_wanted[e]; k += 64) begin
        count = drain_wanted[e] - k < 64 ? drain_wanted[e] - k : 64;
        offer(0, make_header({base + 38'(4096 * e + k), 6'd0}, (64 * count) % 4096, 1, 0, entry_tag(e), 0));
      end
    drain(20_000);

    for (int e = 0; e < 64; e++) drain_lines_of[e].delete();
    foreach (mesh.resident_lines[i]) begin
      line = mesh.resident_lines[i];
      place = mesh.resident[line];
      entry = 8 * int'(place[4:2]) + int'(place[7:5]);
      if (line >= base && line < base + 38'(4096 * 64) && place[1:0] == 2'(drain_bank)) drain_lines_of[entry].push_back(line);
    end
    for (int e = 0; e < 64; e++)
      if (drain_lines_of[e].size() != drain_wanted[e])
        not_reached($sformatf("entry %0d holds %0d lines, %0d wanted", e, drain_lines_of[e].size(), drain_wanted[e]));
  endtask

  // level clean evictions of each entry of the list, round the list one a cycle from edge first
  function automatic longint evict_round(int entries [$], int level, longint first);
    longint notice_edge;
    notice_edge = first;
    for (int k = 0; k < level; k++)
      foreach (entries[i]) begin
        evict_at_edge(entries[i], notice_edge);
        notice_edge++;
      end
    return notice_edge;
  endfunction

  // The loaded entries stand one eviction below level and reach it at edges t, t + 1 and so on, in entry order. A
  // 64-byte write to target is taken at edge t + offset, and its command must leave within 14 cycles.
  task automatic drain_line_case(int number, int level, int entries [$], int target, int offset,
                                 ref bit used [SLICES][CLASSES], output int latency);
    logic [37:0] base;
    logic [37:0] line;
    longint t;
    longint seen;
    int late_before;
    string name;
    name = $sformatf("%0d entries to %0d, header at t%s%0d", entries.size(), level, offset < 0 ? "" : "+", offset);
    base = {2'd2, 9'(number), 27'd0};
    line = base + 38'(4096 * 64);
    for (int e = 0; e < 64; e++) drain_wanted[e] = 0;
    foreach (entries[i]) drain_wanted[entries[i]] = level + 1;
    drain_load(base, used);

    late_before = mesh.timed_late;
    t = evict_round(entries, level - 1, cycle + 30) + 5;
    foreach (entries[i]) evict_at_edge(entries[i], t + i);
    offer(0, make_header({line, 6'd0}, 64, 1, 0, entry_tag(target), 0), t + offset);
    wait_command(line, 0, int'(t + offset - cycle) + 200, seen);
    latency = -1;
    if (!take_cycle_of.exists(line) || take_cycle_of[line] != t + offset) begin
      not_reached($sformatf("%s: header not taken at edge t%s%0d", name, offset < 0 ? "" : "+", offset));
    end else if (seen < 0) begin
      fail($sformatf("%s: command of line %h never left", name, line));
    end else begin
      latency = int'(seen - take_cycle_of[line]);
      if (latency > 14)
        fail($sformatf("%s: command left at cycle %0d, %0d cycles after its header was taken at %0d", name, seen, latency,
                       take_cycle_of[line]));
    end
    wait_cycles(int'(t + entries.size() - cycle) + 40);
    if (mesh.timed_late != late_before) not_reached($sformatf("%s: %0d evictions late", name, mesh.timed_late - late_before));

    foreach (entries[i]) check_occupancy(entry_slice(entries[i]), entries[i] % 8);
    check_occupancy(entry_slice(target), target % 8);
  endtask

  task automatic drain_settings();
    watchdog_cycles = cycle + 20_000_000;
    mesh.round_trip = 30;
    mesh.round_trip_spread = 0;
    mesh.slot_hold_min = 1;
    mesh.slot_hold_max = 1;
    mesh.evict_percent = 0;
    mesh.credit_freeze = 0;
  endtask

  // Eight classes of one slice, then 32 and 63 entries of the bank, reach the drain level on consecutive cycles while
  // one line passes through the bank. Release 1.5 drains at 125 and the 8-bit pending table at 128, so both levels
  // are run.
  task automatic test_drain_line();
    bit used [SLICES][CLASSES];
    int entries [$];
    int levels [2] = '{125, 128};
    int counts [3] = '{8, 32, 63};
    string latencies;
    int target;
    int latency;
    int worst;
    int worst_offset;
    int number;
    drain_settings();
    number = 0;
    foreach (levels[l])
    foreach (counts[v]) begin
      entries.delete();
      if (counts[v] == 8) for (int c = 0; c < 8; c++) entries.push_back(24 + c);
      else for (int e = 0; e < counts[v]; e++) entries.push_back(e);
      target = counts[v] == 63 ? 63 : 48;
      worst = -1;
      worst_offset = 0;
      latencies = "";
      // every offset of the 8-entry burst, and for the longer ones every offset to their third drain, then every 8th
      // to their end, to keep the gate-level runs within their time limit
      for (int offset = -8; offset <= counts[v] + 10; offset += counts[v] == 8 || offset < 2 ? 1 : 8) begin
        drain_line_case(number, levels[l], entries, target, offset, used, latency);
        latencies = {latencies, $sformatf(" %0d", latency)};
        if (latency > worst) begin
          worst = latency;
          worst_offset = offset;
        end
        number++;
      end
      $display("drain_line: %0d entries to %0d, header offsets -8 to %0d, longest header to command %0d cycles at offset %0d",
               counts[v], levels[l], counts[v] + 10, worst, worst_offset);
      $display("drain_line: cycles by offset:%s", latencies);
    end
    evict_leftovers();
    check_quiet_status();
  endtask

  // Entries 0 to 31 of the bank reach level at edges t to t + 31 while an OCCUPANCY read of entry 40 reaches the
  // bank. The read's request edge is stepped over the window one clk cycle at a time, by moving t against reg_clk.
  // Entry 40 has two evictions pending that the read must apply.
  task automatic drain_register_case(int number, int level, int phase, int step, ref bit used [SLICES][CLASSES],
                                     output int edges, output int request_edge);
    logic [37:0] base;
    int entries [$];
    longint t;
    longint first;
    longint request_cycle;
    int late_before;
    string name;
    base = {2'd3, 9'(number), 27'd0};
    for (int e = 0; e < 64; e++) drain_wanted[e] = 0;
    for (int e = 0; e < 32; e++) begin
      entries.push_back(e);
      drain_wanted[e] = level + 1;
    end
    drain_wanted[40] = 5;
    drain_load(base, used);

    late_before = mesh.timed_late;
    @(posedge reg_clk);
    repeat (phase) @(posedge clk);
    first = cycle + 30;
    evict_at_edge(40, first);
    evict_at_edge(40, first + 1);
    t = evict_round(entries, level - 1, first + 2) + 5;
    foreach (entries[i]) evict_at_edge(entries[i], t + i);

    while (cycle < t + 10 * step - 12) @(posedge clk);
    edges = -1;
    request_cycle = -1;
    fork
      check_occupancy(entry_slice(40), 0);
      begin
        @(posedge reg_clk iff reg_req === 1'b1);
        request_cycle = cycle;
        edges = 0;
        do begin
          @(posedge reg_clk);
          edges++;
        end while (reg_ack !== 1'b1 && edges < 40);
      end
    join
    request_edge = int'(request_cycle - t);
    name = $sformatf("level %0d, request sampled at t%s%0d", level, request_edge < 0 ? "" : "+", request_edge);
    if (edges < 5 || edges > 6)
      fail($sformatf("%s (cycle %0d): reg_ack sampled high at reg_clk edge %0d after the request", name, request_cycle,
                     edges));
    wait_cycles(int'(t + 32 - cycle) + 40);
    if (mesh.timed_late != late_before) not_reached($sformatf("%s: %0d evictions late", name, mesh.timed_late - late_before));
    foreach (entries[i]) check_occupancy(entry_slice(entries[i]), entries[i] % 8);
  endtask

  task automatic test_drain_register();
    bit used [SLICES][CLASSES];
    int levels [2] = '{125, 128};
    string acks;
    int edges;
    int request_edge;
    int worst;
    int worst_edge;
    int number;
    drain_settings();
    worst = -1;
    worst_edge = 0;
    number = 0;
    foreach (levels[l]) begin
      acks = "";
      for (int step = -2; step <= 2; step++)
        for (int phase = 0; phase < 10; phase++) begin
          drain_register_case(number, levels[l], phase, step, used, edges, request_edge);
          acks = {acks, $sformatf(" %0d:%0d", request_edge, edges)};
          if (edges > worst) begin
            worst = edges;
            worst_edge = request_edge;
          end
          number++;
        end
      $display("drain_register: level %0d, request edge from t and reg_clk edge of reg_ack:%s", levels[l], acks);
    end
    $display("drain_register: %0d reads, latest reg_ack at reg_clk edge %0d, request sampled at t%s%0d", number, worst,
             worst_edge < 0 ? "" : "+", worst_edge);
    evict_leftovers();
    check_quiet_status();
  endtask

  // Entry 0 stands one eviction below level while an OCCUPANCY read of entry 40, which has two evictions pending, is
  // requested. The eviction that takes entry 0 to level is sampled offset clk edges after the edge that samples the
  // request, so that at one offset the read becomes pending at the bank in the first cycle of the drain.
  task automatic drain_read_case(int number, int level, int offset, ref bit used [SLICES][CLASSES], output int edges);
    logic [37:0] base;
    int entries [$];
    longint first;
    longint last;
    longint request_cycle;
    int late_before;
    string name;
    name = $sformatf("bank %0d, level %0d, eviction at request edge + %0d", drain_bank, level, offset);
    base = {2'd2, 1'b1, 8'(number), 27'd0};
    for (int e = 0; e < 64; e++) drain_wanted[e] = 0;
    drain_wanted[0] = level + 1;
    drain_wanted[40] = 5;
    entries.push_back(0);
    drain_load(base, used);

    late_before = mesh.timed_late;
    first = cycle + 30;
    evict_at_edge(40, first);
    evict_at_edge(40, first + 1);
    last = evict_round(entries, level - 1, first + 2);
    while (cycle < last + 10) @(posedge clk);

    edges = -1;
    request_cycle = -1;
    @(posedge reg_clk);
    fork
      check_occupancy(entry_slice(40), 0);
      begin
        @(posedge reg_clk iff reg_req === 1'b1);
        request_cycle = cycle;
        evict_at_edge(0, request_cycle + offset);
        edges = 0;
        do begin
          @(posedge reg_clk);
          edges++;
        end while (reg_ack !== 1'b1 && edges < 40);
      end
    join
    if (edges < 5 || edges > 6)
      fail($sformatf("%s (cycle %0d): reg_ack sampled high at reg_clk edge %0d after the request", name, request_cycle,
                     edges));
    wait_cycles(40);
    if (mesh.timed_late != late_before) not_reached($sformatf("%s: %0d evictions late", name, mesh.timed_late - late_before));
    check_occupancy(entry_slice(0), 0);
    check_occupancy(entry_slice(40), 0);
  endtask

  // The read reaches the bank only after its request has crossed a two-stage synchronizer and the configuration bus,
  // and its core side must end before the 3rd reg_clk edge after the request edge, 30 cycles later, for reg_ack at the
  // 6th. The drain follows its eviction by the notice's input registers once the directory's clock runs, so evictions
  // 2 to 32 cycles after the request edge take the drain's first cycle across that span with a margin at both ends. An
  // earlier eviction leaves the idle directory stopped, and its drain then takes the cycle in which the read arrives.
  task automatic test_drain_read();
    bit used [SLICES][CLASSES];
    int levels [2] = '{125, 128};
    int edges;
    int earliest;
    int latest;
    int number;
    drain_settings();
    earliest = 40;
    latest = -1;
    number = 0;
    // level 125 on bank 1, and level 128, where the 8-bit table drains, on every bank, since each bank has its own slot
    foreach (levels[l])
      for (int bank = 0; bank < 4; bank++) begin
        if (levels[l] == 125 && bank != 1) continue;
        drain_bank = bank;
        for (int offset = 2; offset <= 32; offset++) begin
          drain_read_case(number, levels[l], offset, used, edges);
          if (edges < earliest) earliest = edges;
          if (edges > latest) latest = edges;
          number++;
        end
      end
    drain_bank = 1;
    $display("drain_read: %0d reads, level 125 on bank 1 and 128 on every bank, eviction 2 to 32 cycles after the request edge, reg_ack at reg_clk edge %0d to %0d",
             number, earliest, latest);
    evict_leftovers();
    check_quiet_status();
  endtask

  // Lane 0 sends a line of entry 0 every other cycle while entries 1 to 63 are brought one eviction below level and
  // then reach it in entry order, so that the highest entries drain last. Every later eviction goes to entry 63, then
  // 62, 61 and 60, for as long as their lines last, so the entries that wait longest keep counting until they drain.
  // Register reads take further cycles of the bank.
  task automatic drain_share_case(int number, int level, ref bit used [SLICES][CLASSES]);
    logic [37:0] base;
    logic [37:0] line_base;
    int entries [$];
    longint first;
    longint t;
    longint notice_edge;
    longint stop;
    int late_before;
    int lines;
    base = {2'd1, 8'(2 * number), 28'd0};
    line_base = {2'd1, 8'(2 * number + 1), 28'd0};
    for (int e = 0; e < 64; e++) drain_wanted[e] = e == 0 ? 0 : e < 60 ? level + 1 : level + 75;
    for (int e = 1; e < 64; e++) entries.push_back(e);
    drain_load(base, used);

    late_before = mesh.timed_late;
    first = cycle + 100;
    t = evict_round(entries, level - 1, first) + 5;
    foreach (entries[i]) evict_at_edge(entries[i], t + i);
    notice_edge = t + entries.size();
    for (int e = 63; e >= 60; e--)
      while (drain_lines_of[e].size() > 0) begin
        evict_at_edge(e, notice_edge);
        notice_edge++;
      end

    // lines of entry 0 from before the first eviction until after the last
    stop = notice_edge + 40;
    lines = 0;
    for (longint c = first - 40; c < stop; c += 2) begin
      offer(0, make_header({line_base + 38'(lines), 6'd0}, 64, 1, 0, entry_tag(0), 0), c);
      lines++;
    end
    // register reads of entry 0 back to back while the drains wait, each taking one more of the bank's cycles
    fork
      wait_cycles(int'(stop - cycle) + 20);
      begin
        while (cycle < t) @(posedge clk);
        while (cycle < notice_edge) check_register(occupancy_address(entry_slice(0), 0));
      end
    join
    if (mesh.timed_late != late_before) not_reached($sformatf("%0d evictions late", mesh.timed_late - late_before));
    drain(4000);
    $display("drain_share: level %0d, %0d lines of entry 0 from cycle %0d, entries 1 to 63 at the level from %0d, last eviction at %0d",
             level, lines, first - 40, t, notice_edge - 1);
    for (int e = 0; e < 64; e++) check_occupancy(entry_slice(e), e % 8);
  endtask

  // levels at which a pending table of 7 or 8 bits asks for its drain
  task automatic test_drain_share();
    bit used [SLICES][CLASSES];
    int levels [3] = '{64, 125, 128};
    drain_settings();
    foreach (levels[l]) drain_share_case(l, levels[l], used);
    evict_leftovers();
    check_quiet_status();
  endtask

  // credits from CREDIT_START, none lost; register and tag-map writes during lookups

  task automatic test_credits();
    bit used [SLICES][CLASSES];
    logic [43:0] address;
    logic [37:0] line;
    longint start_cycle;
    longint seen;
    int start_count;
    int bytes;
    int ph;
    int tag;
    int attr;
    int lane;
    int slice;
    int class_index;
    int allocate_bits;
    logic [31:0] data;
    bit acked;
    mesh.round_trip = 30;
    mesh.credit_freeze = 1;
    power_on();
    program_map(0, 0, map_word(0, 0, 4'b1111), used);
    program_map(1, 0, map_word(4, 0, 4'b1111), used);
    program_map(1, 1, map_word(1, 0, 4'b1111), used);
    for (int lane = 0; lane < LANES; lane++) begin
      program_map(lane, 2, map_word(4 * lane + 2, 1, 4'b0101), used);
      program_map(lane, 3, map_word(4 * lane + 3, 2, 4'b1010), used);
      for (int bank = 0; bank < BANKS; bank++) program_map(lane, 4 + bank, map_word(4 * lane + bank, 3, 4'b1111), used);
    end
    wait_ready();
    start_count = commands_seen;
    channel_order_on = 1;
    for (int i = 0; i < 5; i++) offer(0, make_header({2'd0, 42'h0_B000_0000} + 44'(i * 1024), 1024, 1, 0, 0, 0));
    wait_cycles(400);
    channel_order_on = 0;
    for (int ch = 0; ch < BANKS; ch++) $display("channel %0d: %0d commands on the first credits", ch, credits_used[ch]);
    if (commands_seen - start_count != 4 * CHANNEL_CREDITS)
      fail($sformatf("%0d commands on the first credits, expected %0d", commands_seen - start_count, 4 * CHANNEL_CREDITS));

    // bank 0 alone spends its own channel first, then borrows the lowest channel with credit
    for (int i = 1; i < channel_order.size(); i++) begin
      if (channel_order[i] < channel_order[i - 1]) begin
        fail($sformatf("bank 0 went back from channel %0d to channel %0d", channel_order[i - 1], channel_order[i]));
        break;
      end
    end

    // a line that has passed its bank and waits for a channel when its line is evicted dirty
    address = {2'd0, 42'h0_B000_0000};
    line = address[43:6];
    start_cycle = cycle;
    offer(1, line_header(line, 1, 2));
    wait_cycles(30);
    if (!mesh.evict_directed(line, 1, cycle, 70)) fail("line for the arbiter case is not resident");
    wait_cycles(20);
    mesh.grant_credit(1, cycle);
    wait_cycles(100);
    mesh.thaw_credits(cycle);
    wait_command(line, start_cycle, 400, seen);
    if (seen < 0) fail("write waiting in the arbiter never issued");
    else if (!victim_closed.exists(line) || seen < victim_closed[line] + VICTIM_RELEASE)
      fail("write waiting in the arbiter passed its victim");
    drain(2000);

    // every bank backed up behind frozen credits, with short writes at odd offsets
    mesh.credit_freeze = 1;
    for (int i = 0; i < 40; i++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        address = {2'(lane), 42'h0_B080_0000} + 44'(4096 * i + random.range(0, 63));
        bytes = random.range(1, 64 - int'(address[5:0]));
        ph = random.range(0, 3);
        attr = random.range(0, 7);
        offer(lane, make_header(address, bytes, 1, ph, 4 + (i + lane) % 4, attr));
      end
    end
    wait_cycles(600);
    mesh.thaw_credits(cycle);
    drain(3000);

    // a line held in the arbiter for its victim at every depth of every bank's queue, with lines pushed behind it
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int ahead = 0; ahead < CMD_QUEUE_DEPTH; ahead++) begin
        line = {2'd0, 36'h0_B200_0000} + 38'(256 * bank + 16 * ahead);
        make_resident(line, 0, 4 + bank);

        // spend every channel credit
        start_count = commands_seen;
        mesh.credit_freeze = 1;
        for (int lane = 0; lane < LANES; lane++)
          offer(lane, make_header({2'(lane), 42'h0_B300_0000} + 44'(65536 * bank + 4096 * ahead), 1024, 1, 0, 4 + lane, 0));
        wait_cycles(80);
        if (commands_seen - start_count != 4 * CHANNEL_CREDITS)
          fail($sformatf("%0d commands on a full set of credits, expected %0d", commands_seen - start_count, 4 * CHANNEL_CREDITS));

        start_cycle = cycle;
        for (int i = 0; i < ahead; i++) offer(0, line_header(line + 38'(1 + i), 4 + bank, 0));
        offer(0, line_header(line, 4 + bank, 1));
        wait_cycles(40);
        void'(mesh.evict_directed(line, 1, cycle, 150));
        wait_cycles(10);
        for (int i = 0; i < 3; i++) offer(0, line_header(line + 38'(8 + i), 4 + bank, 2));
        wait_cycles(20);
        mesh.thaw_credits(cycle);
        wait_command(line, start_cycle, 400, seen);
        if (seen < 0) fail($sformatf("bank %0d line with %0d ahead in the arbiter never issued", bank, ahead));
        else if (!victim_closed.exists(line) || seen < victim_closed[line] + VICTIM_RELEASE)
          fail($sformatf("bank %0d line with %0d ahead in the arbiter passed its victim", bank, ahead));
        drain(2000);
      end
    end

    // slow credit returns stall every bank again and again, with short writes at every offset
    mesh.slot_hold_min = 20;
    mesh.slot_hold_max = 90;
    for (int i = 0; i < 60; i++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        address = {2'(lane), 42'h0_B400_0000} + 44'(4096 * i + random.range(0, 63));
        bytes = random.range(1, 64 - int'(address[5:0]));
        ph = random.range(0, 3);
        tag = 4 + random.range(0, 3);
        attr = random.range(0, 7);
        offer(lane, make_header(address, bytes, 1, ph, tag, attr));
      end
    end
    drain(4000);
    mesh.slot_hold_min = 1;

    // register and tag-map writes while the lanes look up the same tags
    mesh.slot_hold_max = 3;
    for (int lane = 0; lane < LANES; lane++) offer_stream(lane, {2'(lane), 42'h0_B100_0000}, 900, 4);
    for (int i = 0; i < 10; i++) begin
      lane = random.range(0, 3);
      tag = random.range(0, 3);
      slice = random.range(0, 31);
      class_index = random.range(0, 7);
      allocate_bits = random.range(0, 15);
      program_map(lane, tag, map_word(slice, class_index, allocate_bits), used);
      class_index = random.range(0, 7);
      data = 32'(random.next());
      write_register(way_mask_address(class_index), data);
      for (int bank = 0; bank < BANKS; bank++) begin
        slice = 4 * random.range(0, 7) + bank;
        class_index = random.range(0, 7);
        check_register(occupancy_address(slice, class_index));
        slice = 4 * random.range(0, 7) + bank;
        class_index = random.range(0, 7);
        check_register(injected_address(slice, class_index));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      check_register(default_tag_address(lane));
      check_register(ADDR_LANE_BASE + 16'h1000 * lane + LANE_METER_COPY + 4 * lane);
    end
    check_register(16'h0008);
    check_register(16'h6000);
    check_register(16'h5844);
    drain(6000);

    // every class register written with a value of its own, then all read back
    for (int c = 0; c < CLASSES; c++) begin
      write_register(way_mask_address(c), 32'h0000_A500 + 32'(c));
      write_register(occ_limit_address(c), 32'h0008_0000 + 32'(16 * c + 1));
      write_register(meter_rate_address(c), 32'h0000_0300 + 32'(c));
      write_register(meter_burst_address(c), 32'h0000_0050 + 32'(c));
    end
    for (int c = 0; c < CLASSES; c++) begin
      check_register(way_mask_address(c));
      check_register(occ_limit_address(c));
      check_register(meter_rate_address(c));
      check_register(meter_burst_address(c));
      check_register(ADDR_DIRECTORY + DIR_LIMIT_COPY + 4 * c);
      check_register(ADDR_LANE_BASE + 16'h1000 * (c % 4) + LANE_METER_COPY + 8 * c);
      check_register(ADDR_LANE_BASE + 16'h1000 * (c % 4) + LANE_METER_COPY + 8 * c + 4);
    end

    // writes to read-only registers change nothing
    write_register(ADDR_ID, 32'hFFFF_FFFF);
    check_register(ADDR_ID);
    write_register(ADDR_LANE_BASE + LANE_METER_COPY, 32'h0000_0003);
    check_register(ADDR_LANE_BASE + LANE_METER_COPY);
    write_register(ADDR_DIRECTORY + DIR_LIMIT_COPY, 32'h0000_0003);
    check_register(ADDR_DIRECTORY + DIR_LIMIT_COPY);
    write_register(occupancy_address(0, 0), 32'h0000_0005);
    check_entries(used);
    check_quiet_status();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "hazard": test_hazard();
      "victim": test_victim();
      "duplicate_victim": test_duplicate_victim();
      "spill_clear": test_spill_clear();
      "idle": test_idle();
      "occupancy": test_occupancy();
      "eviction_rate": test_eviction_rate();
      "drain_order": test_drain_order();
      "drain_every": test_drain_every();
      "drain_line": test_drain_line();
      "drain_register": test_drain_register();
      "drain_read": test_drain_read();
      "drain_share": test_drain_share();
      "credits": test_credits();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Tests named in one run, separated by commas, follow each other, each from its own power-on, because the sign-off
  // bench takes at most twelve runs.
  task automatic run_tests();
    int start;
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        run_test(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    random = new(64'(seed) * 64'd7919 + 64'd17);
    model = new();
    mesh = new(64'(seed) * 64'd104729 + 64'd3);
    for (int lane = 0; lane < LANES; lane++) begin
      ready_seen_cycle[lane] = -1;
      headers_taken[lane] = 0;
      last_take_cycle[lane] = -1;
      first_take_cycle[lane] = -1;
      window_lines[lane] = 0;
      header_waits[lane] = 0;
      for (int entry = 0; entry < OUTSTANDING; entry++) entry_busy[lane][entry] = 0;
    end
    for (int c = 0; c < CLASSES; c++) begin
      metered_by_class[c] = 0;
      unmetered_by_class[c] = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        metered_by_lane[lane][c] = 0;
        unmetered_by_lane[lane][c] = 0;
        class_first[lane][c] = -1;
        class_last[lane][c] = -1;
      end
    end
    for (int ch = 0; ch < BANKS; ch++) begin
      credits_given[ch] = 0;
      credits_used[ch] = 0;
    end
    first_edge = 0;
    run_tests();
    finish_run();
  end

endmodule
