package ciu_ref_model;

  import ciu_pkg::*;

  localparam longint FOREVER = 64'sh3fff_ffff_ffff_ffff;

  // interface numbers
  localparam int CREDIT_START = 8;
  localparam int CHANNEL_CREDITS = 16;
  localparam int WRITEBACK_MAX = 1000;
  localparam int PENDING_WRITEBACKS = 128;
  localparam int FLUSH_LIMIT = RESET_QUIET - 96;
  localparam int VICTIM_SETS = 128;
  localparam int OVERFLOW_MAX = 128;
  localparam int VICTIM_RELEASE = 3;

  // register addresses
  localparam int ADDR_ID = 16'h0000;
  localparam int ADDR_STATUS = 16'h0004;
  localparam int ADDR_CLASS_BASE = 16'h0100;
  localparam int ADDR_LANE_BASE = 16'h1000;
  localparam int ADDR_DIRECTORY = 16'h5000;
  localparam int LANE_DEFAULT_TAG = 12'h400;
  localparam int LANE_METER_COPY = 12'h500;
  localparam int DIR_LIMIT_COPY = 12'h800;
  localparam int DIR_VICTIM_STATUS = 12'h840;
  localparam int DIR_OVERFLOW_COUNT = 12'h844;
  localparam logic [31:0] ID_VALUE = 32'h4A43_0001;

  typedef struct packed {
    logic [37:0] line;
    logic [5:0] offset;
    logic [6:0] count;
  } line_piece_t;

  function automatic int way_mask_address(int class_index);
    return ADDR_CLASS_BASE + 16 * class_index;
  endfunction

  function automatic int occ_limit_address(int class_index);
    return ADDR_CLASS_BASE + 16 * class_index + 4;
  endfunction

  function automatic int meter_rate_address(int class_index);
    return ADDR_CLASS_BASE + 16 * class_index + 8;
  endfunction

  function automatic int meter_burst_address(int class_index);
    return ADDR_CLASS_BASE + 16 * class_index + 12;
  endfunction

  function automatic int tag_map_address(int lane, int tag);
    return ADDR_LANE_BASE + 16'h1000 * lane + 4 * tag;
  endfunction

  function automatic int default_tag_address(int lane);
    return ADDR_LANE_BASE + 16'h1000 * lane + LANE_DEFAULT_TAG;
  endfunction

  function automatic int occupancy_address(int slice, int class_index);
    return ADDR_DIRECTORY + 8 * (8 * slice + class_index);
  endfunction

  function automatic int injected_address(int slice, int class_index);
    return ADDR_DIRECTORY + 8 * (8 * slice + class_index) + 4;
  endfunction

  function automatic int victim_set(logic [37:0] line);
    return int'(line[6:0] ^ line[13:7]);
  endfunction

  // lines of one write, in address order
  function automatic void split_write(input logic [43:0] address, input logic [11:0] count_field,
                                      ref line_piece_t pieces[$]);
    logic [43:0] last_byte;
    logic [37:0] first_line;
    logic [37:0] last_line;
    logic [37:0] lines;
    int bytes;
    line_piece_t piece;
    int first_offset;
    int last_offset;

    bytes = (count_field == 0) ? 4096 : int'(count_field);
    last_byte = address + 44'(bytes - 1);
    first_line = address[43:6];
    last_line = last_byte[43:6];
    lines = last_line - first_line + 38'd1;
    pieces.delete();
    for (int i = 0; i < int'(lines); i++) begin
      first_offset = (i == 0) ? int'(address[5:0]) : 0;
      last_offset = (i == int'(lines) - 1) ? int'(last_byte[5:0]) : 63;
      piece.line = first_line + 38'(i);
      piece.offset = 6'(first_offset);
      piece.count = 7'(last_offset - first_offset + 1);
      pieces.push_back(piece);
    end
  endfunction

  class ciu_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int range(int low, int high);
      bit [63:0] span;
      span = 64'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  class value_span;
    bit [31:0] value;
    longint start;
    longint stop;

    function new(bit [31:0] value, longint start);
      this.value = value;
      this.start = start;
      this.stop = FOREVER;
    endfunction
  endclass

  // the tag map entry that a write's lines took, once the first of them is seen
  class write_record;
    bit decided;
    bit [4:0] slice;
    bit [2:0] cls;

    function new();
      decided = 0;
    endfunction
  endclass

  class expected_line;
    line_piece_t piece;
    int lane;
    bit [2:0] attr;
    bit [1:0] ph;
    bit th;
    int tag;
    longint take_cycle;
    int write_id;
    int index;
    write_record write;
    int serial;
    bit parked;
    bit [31:0] early_options[$];
  endclass

  class victim_table;
    bit valid[VICTIM_SETS][2];
    bit [30:0] tag[VICTIM_SETS][2];
    bit overflowed[VICTIM_SETS];
    bit spare_valid;
    logic [37:0] spare_line;
    int overflow_count;
    int spill_count;
    bit sticky;

    // sticky bit and count as they stood from each cycle on
    longint since[$];
    bit [8:0] state[$];

    function void clear();
      for (int s = 0; s < VICTIM_SETS; s++) begin
        valid[s][0] = 0;
        valid[s][1] = 0;
        overflowed[s] = 0;
      end
      spare_valid = 0;
      overflow_count = 0;
      spill_count = 0;
      sticky = 0;
    endfunction

    function void dirty(logic [37:0] line);
      int set_index;
      set_index = victim_set(line);
      for (int way = 0; way < 2; way++) begin
        if (!valid[set_index][way]) begin
          valid[set_index][way] = 1;
          tag[set_index][way] = line[37:7];
          return;
        end
      end
      if (spare_valid) begin
        overflowed[set_index] = 1;
        if (!sticky && overflow_count < OVERFLOW_MAX) spill_count++;
      end else begin
        spare_valid = 1;
        spare_line = line;
      end
      if (overflow_count == OVERFLOW_MAX) sticky = 1;
      else overflow_count++;
    endfunction

    // A duplicate dirty eviction, against the mesh stop's rules, can leave the line in both ways or in a way and the
    // spare entry. Its one writeback done ends every copy, and counts the spare's copy down once.
    function void writeback_done(logic [37:0] line);
      int set_index;
      bit found;
      set_index = victim_set(line);
      found = 0;
      for (int way = 0; way < 2; way++) begin
        if (valid[set_index][way] && tag[set_index][way] == line[37:7]) begin
          valid[set_index][way] = 0;
          found = 1;
        end
      end
      if (spare_valid && spare_line == line) begin
        spare_valid = 0;
        if (!sticky && overflow_count > 0) overflow_count--;
        return;
      end
      if (found || sticky) return;
      if (overflow_count > 0) overflow_count--;
      // marks follow the spilled victims alone, and also age out in the design within 2,048 cycles
      if (spill_count == 0) return;
      spill_count--;
      if (spill_count == 0) begin
        for (int s = 0; s < VICTIM_SETS; s++) overflowed[s] = 0;
      end
    endfunction

    function void record(longint now);
      bit [8:0] current;
      current = {sticky, 8'(overflow_count)};
      if (state.size() > 0 && state[$] == current) return;
      since.push_back(now);
      state.push_back(current);
      while (since.size() > 2 && since[1] < now - 4000) begin
        void'(since.pop_front());
        void'(state.pop_front());
      end
    endfunction

    // every state held in some cycle from first to last
    function void states_between(longint first, longint last, ref bit [8:0] states[$]);
      states.delete();
      foreach (since[i]) begin
        if (since[i] <= last && (i == since.size() - 1 || since[i + 1] > first)) states.push_back(state[i]);
      end
    endfunction
  endclass

  class ciu_ref_model;
    value_span spans[int][$];
    int pending_write_address;
    bit write_pending;

    expected_line pending[LANES][logic [37:0]][$];
    expected_line order[LANES][$];
    bit issued[LANES][logic [37:0]];
    int pending_count[LANES];
    int write_serial;
    int line_serial;

    int occupancy[SLICES][CLASSES];
    bit [43:0] injected[SLICES][CLASSES];
    longint notice_cycles[SLICES][CLASSES][$];
    longint allocate_cycles[SLICES][CLASSES][$];
    int in_flight[SLICES][CLASSES];
    victim_table victims;
    longint dirty_cycle[logic [37:0]];
    longint done_cycle[logic [37:0]];
    longint overflow_cycle;

    longint reset_cycle;
    string errors[$];

    function new();
      victims = new();
      write_pending = 0;
      pending_write_address = 0;
      write_serial = 0;
      line_serial = 0;
      reset(0);
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    // registers

    function bit [31:0] field_mask(int address);
      int offset;
      if (address >= ADDR_CLASS_BASE && address < ADDR_CLASS_BASE + 16 * CLASSES) begin
        offset = address & 12'hC;
        if (offset == 4) return 32'h000F_FFFF;
        return 32'h0000_FFFF;
      end
      if (address >= ADDR_LANE_BASE && address < ADDR_DIRECTORY) begin
        offset = address & 12'hFFF;
        if (offset < 12'h400) return 32'hFFFF_FFFF;
        if (offset == LANE_DEFAULT_TAG) return 32'h0000_00FF;
      end
      return 32'h0;
    endfunction

    function bit writable(int address);
      return (address & 3) == 0 && field_mask(address) != 0;
    endfunction

    function bit [31:0] reset_value(int address);
      int offset;
      if (address >= ADDR_CLASS_BASE && address < ADDR_CLASS_BASE + 16 * CLASSES) begin
        offset = address & 12'hC;
        case (offset)
          0: return 32'h0000_FFFF;
          4: return 32'h000F_FFFF;
          8: return 32'h0000_0100;
          default: return 32'h0000_0040;
        endcase
      end
      return 0;
    endfunction

    // read-only copies follow the class register that they mirror
    function int source_address(int address);
      int offset;
      int class_index;
      if (address >= ADDR_LANE_BASE && address < ADDR_DIRECTORY) begin
        offset = address & 12'hFFF;
        if (offset >= LANE_METER_COPY && offset < LANE_METER_COPY + 8 * CLASSES) begin
          class_index = (offset - LANE_METER_COPY) / 8;
          return ((offset & 4) != 0) ? meter_burst_address(class_index) : meter_rate_address(class_index);
        end
      end
      if (address >= ADDR_DIRECTORY + DIR_LIMIT_COPY && address < ADDR_DIRECTORY + DIR_LIMIT_COPY + 4 * CLASSES) begin
        class_index = (address - ADDR_DIRECTORY - DIR_LIMIT_COPY) / 4;
        return occ_limit_address(class_index);
      end
      return address;
    endfunction

    function void write_begin(int address, bit [31:0] data, longint now);
      value_span span;
      if (!writable(address)) return;
      if (!spans.exists(address)) begin
        span = new(reset_value(address), reset_cycle);
        spans[address].push_back(span);
      end
      span = new(data & field_mask(address), now);
      spans[address].push_back(span);
      pending_write_address = address;
      write_pending = 1;
    endfunction

    function void write_end(longint now);
      int count;
      if (!write_pending) return;
      write_pending = 0;
      count = spans[pending_write_address].size();
      for (int i = 0; i < count - 1; i++) begin
        if (spans[pending_write_address][i].stop > now) spans[pending_write_address][i].stop = now;
      end
      while (spans[pending_write_address].size() > 6) void'(spans[pending_write_address].pop_front());
    endfunction

    // an abandoned write may or may not land, so the old value stays possible until the next write
    function void write_abandon();
      write_pending = 0;
    endfunction

    function void values_between(int address, longint first, longint last, ref bit [31:0] values[$]);
      int source;
      source = source_address(address);
      values.delete();
      if (!spans.exists(source)) begin
        values.push_back(reset_value(source));
        return;
      end
      foreach (spans[source][i]) begin
        if (spans[source][i].start <= last && spans[source][i].stop >= first) values.push_back(spans[source][i].value);
      end
      if (values.size() == 0) values.push_back(spans[source][$].value);
    endfunction

    function bit [31:0] current_value(int address);
      int source;
      source = source_address(address);
      if (!spans.exists(source)) return reset_value(source);
      return spans[source][$].value;
    endfunction

    // 0: value given in options, 1: dynamic register, checked by the caller
    function bit read_options(int address, longint first, longint last, ref bit [31:0] options[$]);
      int word;
      int offset;
      word = address & 16'hFFFC;
      options.delete();
      if (word == ADDR_ID) begin
        options.push_back(ID_VALUE);
        return 0;
      end
      if (word == ADDR_STATUS) return 1;
      if (word >= ADDR_DIRECTORY && word < ADDR_DIRECTORY + 12'h800) return 1;
      if (word == ADDR_DIRECTORY + DIR_VICTIM_STATUS) return 1;
      if (word >= ADDR_DIRECTORY + DIR_OVERFLOW_COUNT && word < ADDR_DIRECTORY + DIR_OVERFLOW_COUNT + 4 * BANKS) return 1;
      if (word >= ADDR_LANE_BASE && word < ADDR_DIRECTORY) begin
        offset = word & 12'hFFF;
        if (offset < 12'h400 || offset == LANE_DEFAULT_TAG
            || (offset >= LANE_METER_COPY && offset < LANE_METER_COPY + 8 * CLASSES)) begin
          values_between(word, first, last, options);
          return 0;
        end
      end
      if ((word >= ADDR_CLASS_BASE && word < ADDR_CLASS_BASE + 16 * CLASSES)
          || (word >= ADDR_DIRECTORY + DIR_LIMIT_COPY && word < ADDR_DIRECTORY + DIR_LIMIT_COPY + 4 * CLASSES)) begin
        values_between(word, first, last, options);
        return 0;
      end
      options.push_back(0);
      return 0;
    endfunction

    function bit victim_register(int address);
      int word;
      word = address & 16'hFFFC;
      return word == ADDR_STATUS || word == ADDR_DIRECTORY + DIR_VICTIM_STATUS
             || (word >= ADDR_DIRECTORY + DIR_OVERFLOW_COUNT && word < ADDR_DIRECTORY + DIR_OVERFLOW_COUNT + 4 * BANKS);
    endfunction

    // STATUS with initialization done, VICTIM_STATUS or OVERFLOW_COUNT for one state of the victim table
    function bit [31:0] victim_word(int address, bit [8:0] state);
      int word;
      word = address & 16'hFFFC;
      if (word == ADDR_STATUS) return {27'd0, {4{state[8]}}, 1'b1};
      if (word == ADDR_DIRECTORY + DIR_VICTIM_STATUS) return {28'd0, {4{state[8]}}};
      return {24'd0, state[7:0]};
    endfunction

    function bit [31:0] dynamic_value(int address);
      int word;
      int entry;
      int slice;
      int class_index;
      word = address & 16'hFFFC;
      if (victim_register(address)) return victim_word(address, {victims.sticky, 8'(victims.overflow_count)});
      entry = (word - ADDR_DIRECTORY) / 8;
      slice = entry / 8;
      class_index = entry % 8;
      if ((word & 4) != 0) return injected[slice][class_index][31:0];
      return {injected[slice][class_index][43:32], 20'(occupancy[slice][class_index])};
    endfunction

    // core reset

    function void reset(longint now);
      reset_cycle = now;
      foreach (spans[address]) begin
        value_span cleared;
        cleared = new(reset_value(address), now);
        foreach (spans[address][i]) if (spans[address][i].stop > now) spans[address][i].stop = now;
        spans[address].push_back(cleared);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        pending[lane].delete();
        order[lane].delete();
        issued[lane].delete();
        pending_count[lane] = 0;
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int c = 0; c < CLASSES; c++) begin
          occupancy[s][c] = 0;
          injected[s][c] = 0;
          notice_cycles[s][c].delete();
          allocate_cycles[s][c].delete();
          in_flight[s][c] = 0;
        end
      end
      victims.clear();
      victims.record(now);
      dirty_cycle.delete();
      done_cycle.delete();
      overflow_cycle = -1;
    endfunction

    // the write in flight over a core reset is carried out again afterwards, unless the core had finished it
    // before the reset, so both values stay possible until the next write
    function void replay_write(int address, bit [31:0] data, longint now);
      write_begin(address, data, now);
      write_pending = 0;
    endfunction

    // headers

    function void header_taken(int lane, logic [159:0] header, longint now, int lookup_window);
      line_piece_t pieces[$];
      bit [31:0] tags[$];
      bit [31:0] words[$];
      bit [31:0] options[$];
      expected_line expected;
      write_record record;
      bit seen;

      split_write(header[HDR_ADDR_LSB +: ADDR_BITS], header[HDR_COUNT_LSB +: 12], pieces);
      if (header[HDR_TH]) begin
        tags.push_back(32'(header[HDR_TAG_LSB +: 8]));
      end else begin
        values_between(default_tag_address(lane), now, now + lookup_window, tags);
      end
      foreach (tags[t]) begin
        values_between(tag_map_address(lane, int'(tags[t][7:0])), now, now + lookup_window, words);
        foreach (words[w]) begin
          seen = 0;
          foreach (options[o]) if (options[o] == words[w]) seen = 1;
          if (!seen) options.push_back(words[w]);
        end
      end
      write_serial++;
      record = new();
      foreach (pieces[i]) begin
        expected = new();
        expected.th = header[HDR_TH];
        expected.tag = int'(header[HDR_TAG_LSB +: 8]);
        expected.write = record;
        line_serial++;
        expected.serial = line_serial;
        expected.piece = pieces[i];
        expected.lane = lane;
        expected.attr = header[HDR_ATTR_LSB +: 3];
        expected.ph = header[HDR_PH_LSB +: 2];
        expected.take_cycle = now;
        expected.write_id = write_serial;
        expected.index = i;
        expected.early_options = options;
        expected.parked = issued[lane].exists(pieces[i].line)
                          || (pending[lane].exists(pieces[i].line) && pending[lane][pieces[i].line].size() > 0);
        pending[lane][pieces[i].line].push_back(expected);
        order[lane].push_back(expected);
        pending_count[lane]++;
        foreach (options[o]) begin
          if (options[o][8 + expected.ph]) in_flight[options[o][4:0]][options[o][7:5]]++;
        end
      end
    endfunction

    function void map_options(expected_line expected, longint now, ref bit [31:0] options[$]);
      bit [31:0] tags[$];
      bit [31:0] words[$];
      bit seen;
      options.delete();
      if (expected.th) tags.push_back(32'(expected.tag));
      else values_between(default_tag_address(expected.lane), expected.take_cycle, now, tags);
      foreach (tags[t]) begin
        values_between(tag_map_address(expected.lane, int'(tags[t][7:0])), expected.take_cycle, now, words);
        foreach (words[w]) begin
          seen = 0;
          foreach (options[o]) if (options[o] == words[w]) seen = 1;
          if (!seen) options.push_back(words[w]);
        end
      end
    endfunction

    // notices, counted as they reach the pins

    function void notice(logic [1:0] kind, int slice, int class_index, logic [37:0] line, longint now);
      if (kind == EVICT_CLEAN || kind == EVICT_DIRTY) begin
        if (occupancy[slice][class_index] > 0) occupancy[slice][class_index]--;
        notice_cycles[slice][class_index].push_back(now);
        while (notice_cycles[slice][class_index].size() > 0 && notice_cycles[slice][class_index][0] < now - 4000)
          void'(notice_cycles[slice][class_index].pop_front());
      end
      if (kind == EVICT_DIRTY) begin
        victims.dirty(line);
        dirty_cycle[line] = now;
        done_cycle.delete(line);
      end
      if (kind == EVICT_WRITEBACK_DONE) begin
        victims.writeback_done(line);
        if (dirty_cycle.exists(line)) done_cycle[line] = now;
      end
      if (victims.overflow_count > 0 || victims.sticky) overflow_cycle = now;
      victims.record(now);
    endfunction

    function int count_between(ref longint cycles[$], input longint first, input longint last);
      int count;
      count = 0;
      foreach (cycles[i]) if (cycles[i] > first && cycles[i] <= last) count++;
      return count;
    endfunction

    // commands: returns the matched expectation, or null
    function expected_line take_command(int channel, command_t command, longint now, bit meter_unlimited);
      expected_line expected;
      bit [31:0] limits[$];
      bit [31:0] way_masks[$];
      bit [31:0] options[$];
      bit field_match;
      bit allocate_allowed;
      bit allocate_certain;
      bit allocate_required;
      bit allocate_possible;
      int slice;
      int class_index;
      int low;
      int high;
      bit [31:0] limit_low;
      bit [31:0] limit_high;
      bit mask_match;
      string where;

      slice = int'(command.slice);
      class_index = int'(command.cls);
      where = $sformatf("channel %0d lane %0d line %h entry %0d", channel, command.lane, command.line, command.entry);
      if (!pending[command.lane].exists(command.line) || pending[command.lane][command.line].size() == 0) begin
        error($sformatf("command with no write behind it: %s", where));
        return null;
      end
      expected = pending[command.lane][command.line].pop_front();
      if (pending[command.lane][command.line].size() == 0) pending[command.lane].delete(command.line);
      pending_count[command.lane]--;
      issued[command.lane][command.line] = 1;
      foreach (expected.early_options[o]) begin
        if (expected.early_options[o][8 + expected.ph]) begin
          if (in_flight[expected.early_options[o][4:0]][expected.early_options[o][7:5]] > 0)
            in_flight[expected.early_options[o][4:0]][expected.early_options[o][7:5]]--;
        end
      end

      // line set and attributes
      if (command.offset != expected.piece.offset || command.count != expected.piece.count)
        error($sformatf("%s: offset %0d count %0d, expected offset %0d count %0d (write %0d line %0d)", where,
                        command.offset, command.count, expected.piece.offset, expected.piece.count,
                        expected.write_id, expected.index));
      if (command.attr != expected.attr)
        error($sformatf("%s: attributes %0d, expected %0d", where, command.attr, expected.attr));

      // tag map as it stood at some cycle between the take and now, the same entry for every line of a write
      map_options(expected, now, options);
      field_match = 0;
      allocate_allowed = 0;
      allocate_certain = 1;
      foreach (options[o]) begin
        if (options[o][4:0] == command.slice && options[o][7:5] == command.cls) begin
          field_match = 1;
          if (options[o][8 + expected.ph]) allocate_allowed = 1;
          else allocate_certain = 0;
        end
      end
      if (!field_match) begin
        error($sformatf("%s: slice %0d class %0d not from the tag map (%p)", where, command.slice, command.cls, options));
        return expected;
      end
      if (expected.write.decided && (expected.write.slice != command.slice || expected.write.cls != command.cls))
        error($sformatf("%s: slice %0d class %0d, earlier lines of the write had slice %0d class %0d", where,
                        command.slice, command.cls, expected.write.slice, expected.write.cls));
      expected.write.decided = 1;
      expected.write.slice = command.slice;
      expected.write.cls = command.cls;

      // meter
      if (command.metered && command.allocate)
        error($sformatf("%s: metered line issued with allocate set", where));
      if (command.metered && meter_unlimited)
        error($sformatf("%s: metered while the class meter cannot run dry", where));
      if (command.allocate && !allocate_allowed)
        error($sformatf("%s: allocate set against the tag map's bit for PH %0d", where, expected.ph));

      // occupancy limit, with every event whose order against this line is free taken both ways
      low = occupancy[slice][class_index] - count_between(allocate_cycles[slice][class_index], expected.take_cycle, now);
      if (low < 0) low = 0;
      high = occupancy[slice][class_index] + count_between(notice_cycles[slice][class_index], longint'(expected.take_cycle - 1), now)
             + in_flight[slice][class_index];
      values_between(occ_limit_address(class_index), expected.take_cycle, now, limits);
      limit_low = limits[0];
      limit_high = limits[0];
      foreach (limits[i]) begin
        if (limits[i] < limit_low) limit_low = limits[i];
        if (limits[i] > limit_high) limit_high = limits[i];
      end
      allocate_required = allocate_certain && !command.metered && (32'(high) < limit_low);
      allocate_possible = allocate_allowed && !command.metered && (32'(low) < limit_high);
      if (command.allocate && !allocate_possible)
        error($sformatf("%s: allocated with occupancy %0d..%0d at limit %0d..%0d", where, low, high, limit_low, limit_high));
      if (!command.allocate && allocate_required)
        error($sformatf("%s: not allocated with occupancy %0d..%0d below limit %0d (metered %0d)", where, low, high,
                        limit_low, command.metered));

      // way mask of the class at some cycle from the take to the issue
      values_between(way_mask_address(class_index), expected.take_cycle, now, way_masks);
      mask_match = 0;
      foreach (way_masks[i]) if (way_masks[i][15:0] == command.way_mask) mask_match = 1;
      if (!mask_match)
        error($sformatf("%s: way mask %h, class %0d had %p", where, command.way_mask, class_index, way_masks));

      // counts
      if (command.allocate) begin
        occupancy[slice][class_index]++;
        injected[slice][class_index] += 44'(command.count);
        allocate_cycles[slice][class_index].push_back(now);
        while (allocate_cycles[slice][class_index].size() > 0 && allocate_cycles[slice][class_index][0] < now - 4000)
          void'(allocate_cycles[slice][class_index].pop_front());
      end
      return expected;
    endfunction

    function void complete(int lane, logic [37:0] line);
      issued[lane].delete(line);
    endfunction

    // the bank that a waiting line will take, or -1 while a tag map change leaves it open
    function int bank_of(expected_line waiting, longint now);
      bit [31:0] options[$];
      map_options(waiting, now, options);
      foreach (options[o]) if (options[o][1:0] != options[0][1:0]) return -1;
      return int'(options[0][1:0]);
    endfunction

    // A line may have been held for a victim or an overflowed set since its header was taken when the dirty eviction
    // came before now and its writeback done, if any, came no earlier than VICTIM_RELEASE cycles before the take.
    function bit victim_held(expected_line waiting, longint now);
      logic [37:0] line;
      line = waiting.piece.line;
      if (overflow_cycle >= waiting.take_cycle) return 1;
      if (!dirty_cycle.exists(line) || dirty_cycle[line] >= now) return 0;
      if (!done_cycle.exists(line)) return 1;
      return done_cycle[line] + VICTIM_RELEASE >= waiting.take_cycle;
    endfunction

    // Each bank issues the oldest line of its queue that no victim holds, so a command may pass an earlier line of its
    // lane and bank only while that line is parked or held. The earlier lines that it passed otherwise are returned.
    function void overtaken(expected_line taken, int bank, longint now, ref expected_line passed[$]);
      int index;
      int lane;
      expected_line waiting;
      passed.delete();
      lane = taken.lane;
      index = -1;
      for (int i = 0; i < order[lane].size() && index < 0; i++) begin
        waiting = order[lane][i];
        if (waiting.serial == taken.serial) index = i;
        else if (!waiting.parked && !victim_held(waiting, now) && bank_of(waiting, now) == bank) passed.push_back(waiting);
      end
      if (index >= 0) order[lane].delete(index);
    endfunction

    function int lines_pending();
      int total;
      total = 0;
      for (int lane = 0; lane < LANES; lane++) total += pending_count[lane];
      return total;
    endfunction
  endclass

endpackage
