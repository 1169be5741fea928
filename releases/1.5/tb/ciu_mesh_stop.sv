package ciu_mesh_stop;

  import ciu_pkg::*;
  import ciu_ref_model::*;

  typedef struct packed {
    logic [1:0] kind;
    logic [4:0] slice;
    logic [2:0] cls;
    logic [37:0] line;
  } notice_t;

  class pending_completion;
    int lane;
    int entry;
    logic [37:0] line;
    longint due;
  endclass

  class pending_writeback;
    logic [37:0] line;
    longint due;
  endclass

  class scheduled_eviction;
    logic [37:0] line;
    bit dirty;
    longint drive_cycle;
    int writeback_delay;
  endclass

  class timed_notice;
    notice_t notice;
    longint drive_cycle;
  endclass

  class mesh_stop;
    ciu_random random;

    // round trip and credit settings
    int round_trip;
    int round_trip_spread;
    int slot_hold_min;
    int slot_hold_max;
    bit credit_freeze;

    // cache settings
    int evict_percent;
    int dirty_percent;
    int writeback_min;
    int writeback_max;
    int resident_floor;

    // credits and completions
    longint credit_start_edge;
    bit in_reset;
    int credits_owed[BANKS];
    longint slot_release[BANKS][$];
    pending_completion completions[$];
    bit held_lines[logic [37:0]];

    // cache contents
    logic [7:0] resident[logic [37:0]];
    logic [37:0] resident_lines[$];
    int resident_index[logic [37:0]];
    int resident_count[SLICES][CLASSES];
    bit writeback_pending[logic [37:0]];
    pending_writeback writebacks[$];
    notice_t directed_notices[$];
    notice_t hit_notices[$];
    scheduled_eviction scheduled[$];
    timed_notice timed[$];
    int timed_late;
    bit flushing;

    // pins for the next cycle
    logic [3:0] credit;
    logic [3:0] cpl_valid;
    logic [7:0] cpl_lane;
    logic [27:0] cpl_entry;
    notice_t notice;

    int commands_taken;

    function new(bit [63:0] seed);
      random = new(seed);
      round_trip = 50;
      round_trip_spread = 0;
      slot_hold_min = 1;
      slot_hold_max = 1;
      evict_percent = 0;
      dirty_percent = 0;
      writeback_min = 20;
      writeback_max = 200;
      resident_floor = 0;
      credit_freeze = 0;
      flushing = 0;
      commands_taken = 0;
      timed_late = 0;
      credit_start_edge = 0;
      for (int s = 0; s < SLICES; s++) for (int c = 0; c < CLASSES; c++) resident_count[s][c] = 0;
      reset_assert();
    endfunction

    // the unit's reset drops every command in flight and every credit
    function void reset_assert();
      in_reset = 1;
      for (int ch = 0; ch < BANKS; ch++) begin
        credits_owed[ch] = 0;
        slot_release[ch].delete();
      end
      completions.delete();
      held_lines.delete();
      credit = 0;
      cpl_valid = 0;
      notice = '0;
    endfunction

    function void reset_release(longint first_edge, bit flush);
      in_reset = 0;
      credit_start_edge = first_edge + CREDIT_START - 1;
      for (int ch = 0; ch < BANKS; ch++) credits_owed[ch] = CHANNEL_CREDITS;
      flushing = flush;
    endfunction

    // cache contents

    function void add_resident(logic [37:0] line, int slice, int class_index);
      resident[line] = {3'(class_index), 5'(slice)};
      resident_index[line] = resident_lines.size();
      resident_lines.push_back(line);
      resident_count[slice][class_index]++;
    endfunction

    function void remove_resident(logic [37:0] line);
      int index;
      logic [37:0] moved;
      index = resident_index[line];
      moved = resident_lines[$];
      resident_lines[index] = moved;
      resident_index[moved] = index;
      void'(resident_lines.pop_back());
      resident_index.delete(line);
      resident_count[resident[line][4:0]][resident[line][7:5]]--;
      resident.delete(line);
    endfunction

    function notice_t evict(logic [37:0] line, bit dirty, longint now, int writeback_delay);
      notice_t made;
      pending_writeback writeback;
      made.kind = dirty ? EVICT_DIRTY : EVICT_CLEAN;
      made.slice = resident[line][4:0];
      made.cls = resident[line][7:5];
      made.line = line;
      remove_resident(line);
      if (dirty) begin
        writeback = new();
        writeback.line = line;
        writeback.due = now + ((writeback_delay < WRITEBACK_MAX - 100) ? writeback_delay : WRITEBACK_MAX - 100);
        writebacks.push_back(writeback);
        writeback_pending[line] = 1;
      end
      return made;
    endfunction

    // directed eviction of a resident line, sent in the next free notice cycle ahead of all others
    function bit evict_directed(logic [37:0] line, bit dirty, longint now, int writeback_delay);
      if (!resident.exists(line)) return 0;
      directed_notices.push_back(evict(line, dirty, now, writeback_delay));
      return 1;
    endfunction

    // a dirty or clean eviction sampled by the unit at drive_cycle + 1
    function void schedule_eviction(logic [37:0] line, bit dirty, longint drive_cycle, int writeback_delay);
      scheduled_eviction item;
      item = new();
      item.line = line;
      item.dirty = dirty;
      item.drive_cycle = drive_cycle;
      item.writeback_delay = writeback_delay;
      scheduled.push_back(item);
    endfunction

    // A notice sampled by the unit at drive_cycle + 1, ahead of every other notice. One that meets another timed
    // notice goes out late and is counted in timed_late.
    function void notice_at(logic [1:0] kind, int slice, int class_index, logic [37:0] line, longint drive_cycle);
      timed_notice item;
      int index;
      item = new();
      item.notice.kind = kind;
      item.notice.slice = 5'(slice);
      item.notice.cls = 3'(class_index);
      item.notice.line = line;
      item.drive_cycle = drive_cycle;
      index = timed.size();
      while (index > 0 && timed[index - 1].drive_cycle > drive_cycle) index--;
      timed.insert(index, item);
    endfunction

    // eviction of a resident line at a set cycle, whose writeback done, if dirty, the caller sends with notice_at
    function bit evict_at(logic [37:0] line, bit dirty, longint drive_cycle);
      logic [4:0] slice;
      logic [2:0] class_index;
      if (!resident.exists(line)) return 0;
      slice = resident[line][4:0];
      class_index = resident[line][7:5];
      remove_resident(line);
      notice_at(dirty ? EVICT_DIRTY : EVICT_CLEAN, int'(slice), int'(class_index), line, drive_cycle);
      return 1;
    endfunction

    function void notice_directed(logic [1:0] kind, int slice, int class_index, logic [37:0] line);
      notice_t made;
      made.kind = kind;
      made.slice = 5'(slice);
      made.cls = 3'(class_index);
      made.line = line;
      directed_notices.push_back(made);
    endfunction

    // a dirty eviction of a line that the unit did not place, whose writeback is done writeback_delay cycles from now
    function void dirty_directed(int slice, int class_index, logic [37:0] line, longint now, int writeback_delay);
      pending_writeback writeback;
      notice_directed(EVICT_DIRTY, slice, class_index, line);
      writeback = new();
      writeback.line = line;
      writeback.due = now + writeback_delay;
      writebacks.push_back(writeback);
      writeback_pending[line] = 1;
    endfunction

    function void hold_completion(logic [37:0] line);
      held_lines[line] = 1;
    endfunction

    function bit release_completion(logic [37:0] line, longint drive_cycle);
      bit found;
      found = 0;
      held_lines.delete(line);
      foreach (completions[i]) begin
        if (completions[i].line == line && completions[i].due == FOREVER) begin
          completions[i].due = drive_cycle;
          found = 1;
        end
      end
      return found;
    endfunction

    function bit completion_waiting(logic [37:0] line);
      foreach (completions[i]) if (completions[i].line == line) return 1;
      return 0;
    endfunction

    // a command sampled at cycle now
    function void take_command(int channel, command_t command, longint now);
      pending_completion completion;
      completion = new();
      completion.lane = int'(command.lane);
      completion.entry = int'(command.entry);
      completion.line = command.line;
      completion.due = now + round_trip - 1 + ((round_trip_spread > 0) ? random.range(0, round_trip_spread) : 0);
      if (held_lines.exists(command.line)) completion.due = FOREVER;
      completions.push_back(completion);
      slot_release[channel].push_back(credit_freeze ? FOREVER : now + random.range(slot_hold_min, slot_hold_max));
      commands_taken++;
      if (command.allocate) begin
        if (resident.exists(command.line)) begin
          hit_notices.push_back(notice_t'({EVICT_CLEAN, resident[command.line][4:0], resident[command.line][7:5], command.line}));
          remove_resident(command.line);
        end
        add_resident(command.line, int'(command.slice), int'(command.cls));
      end
    endfunction

    function void thaw_credits(longint now);
      credit_freeze = 0;
      for (int ch = 0; ch < BANKS; ch++) begin
        foreach (slot_release[ch][i]) if (slot_release[ch][i] == FOREVER) slot_release[ch][i] = now + 1;
      end
    endfunction

    // one command slot freed on a channel whose credits are frozen
    function void grant_credit(int channel, longint now);
      foreach (slot_release[channel][i]) begin
        if (slot_release[channel][i] == FOREVER) begin
          slot_release[channel][i] = now + 1;
          return;
        end
      end
    endfunction

    function bit idle();
      return completions.size() == 0 && writebacks.size() == 0 && directed_notices.size() == 0
             && hit_notices.size() == 0 && scheduled.size() == 0 && timed.size() == 0 && !flushing;
    endfunction

    // pins for the cycle after now
    function void step(longint now);
      int sent;
      int index;
      longint best;
      pending_completion chosen[$];
      bit notice_sent;
      bit dirty;
      int delay;

      credit = 0;
      cpl_valid = 0;
      cpl_lane = 0;
      cpl_entry = 0;
      notice = '0;

      // writebacks go on completing through a core reset, and the unit loses their notices
      if (in_reset) begin
        index = -1;
        for (int i = 0; i < writebacks.size(); i++) if (index < 0 && writebacks[i].due <= now) index = i;
        if (index >= 0) begin
          notice = notice_t'({EVICT_WRITEBACK_DONE, 5'd0, 3'd0, writebacks[index].line});
          writeback_pending.delete(writebacks[index].line);
          writebacks.delete(index);
        end
        return;
      end

      // credits
      for (int ch = 0; ch < BANKS; ch++) begin
        while (slot_release[ch].size() > 0 && slot_release[ch][0] <= now) begin
          void'(slot_release[ch].pop_front());
          credits_owed[ch]++;
        end
        if (credits_owed[ch] > 0 && now + 1 >= credit_start_edge) begin
          credit[ch] = 1;
          credits_owed[ch]--;
        end
      end

      // completions, earliest first, four a cycle at most
      for (int slot = 0; slot < 4; slot++) begin
        index = -1;
        best = FOREVER;
        foreach (completions[i]) begin
          if (completions[i].due <= now && completions[i].due < best) begin
            best = completions[i].due;
            index = i;
          end
        end
        if (index < 0) break;
        cpl_valid[slot] = 1;
        cpl_lane[2 * slot +: 2] = 2'(completions[index].lane);
        cpl_entry[7 * slot +: 7] = 7'(completions[index].entry);
        completions.delete(index);
      end

      // notices start only with the credits after a reset
      if (now + 1 < credit_start_edge) return;
      notice_sent = 0;
      if (timed.size() > 0 && timed[0].drive_cycle <= now) begin
        if (timed[0].drive_cycle < now) timed_late++;
        notice = timed[0].notice;
        void'(timed.pop_front());
        notice_sent = 1;
      end
      for (int i = 0; i < scheduled.size(); i++) begin
        if (scheduled[i].drive_cycle <= now) begin
          if (resident.exists(scheduled[i].line))
            directed_notices.push_front(evict(scheduled[i].line, scheduled[i].dirty, now, scheduled[i].writeback_delay));
          scheduled.delete(i);
          break;
        end
      end
      if (!notice_sent && directed_notices.size() > 0) begin
        notice = directed_notices.pop_front();
        notice_sent = 1;
      end
      if (!notice_sent) begin
        index = -1;
        for (int i = 0; i < writebacks.size(); i++) begin
          if (index < 0 && writebacks[i].due <= now) index = i;
        end
        if (index >= 0) begin
          notice = notice_t'({EVICT_WRITEBACK_DONE, 5'd0, 3'd0, writebacks[index].line});
          writeback_pending.delete(writebacks[index].line);
          writebacks.delete(index);
          notice_sent = 1;
        end
      end
      if (!notice_sent && hit_notices.size() > 0) begin
        notice = hit_notices.pop_front();
        notice_sent = 1;
      end
      if (!notice_sent && flushing) begin
        if (resident_lines.size() == 0) begin
          flushing = 0;
        end else begin
          dirty = random.chance(dirty_percent) && !writeback_pending.exists(resident_lines[$])
                  && writebacks.size() < PENDING_WRITEBACKS;
          delay = random.range(writeback_min, writeback_max);
          notice = evict(resident_lines[$], dirty, now, delay);
          notice_sent = 1;
        end
      end
      if (!notice_sent && resident_lines.size() > resident_floor && writebacks.size() < PENDING_WRITEBACKS - 4
          && random.chance(evict_percent)) begin
        index = random.range(0, resident_lines.size() - 1);
        if (!writeback_pending.exists(resident_lines[index])) begin
          dirty = random.chance(dirty_percent);
          delay = random.range(writeback_min, writeback_max);
          notice = evict(resident_lines[index], dirty, now, delay);
        end else begin
          notice = evict(resident_lines[index], 0, now, 0);
        end
      end
    endfunction
  endclass

endpackage
