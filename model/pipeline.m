const
  ENTRIES: 5;
  LANE_LINES: 2;
  BANK_LINES: 3;
  OCC_LIMIT: 5;
  OCC_MAX: 7;
  PENDING_MAX: 3;
  NEARLY_FULL: 1;
  HOLD_DEPTH: 3;

  -- which part runs
  LANE_PART: true;
  BANK_PART: false;

  -- rules under test
  PARK_YOUNGEST: true;
  COMPARE_AHEAD: true;
  COMPLETION_WINDOW: true;
  NOTICE_WINDOW: true;
  FORWARD_LANDED: true;

type
  Entry: 0..ENTRIES-1;
  LaneLine: 0..LANE_LINES-1;
  BankLine: 0..BANK_LINES-1;
  Occupancy: 0..OCC_MAX;
  Pending: 0..PENDING_MAX;

  -- lane

  -- RESERVED is taken by the line in the compare or park stage
  SlotState: enum { SLOT_FREE, RESERVED, PARKED, OUTSTANDING };

  Slot: record
    state: SlotState;
    line: LaneLine;
    parent: Entry;
    older: array [Entry] of boolean;
  end;

  CompareStage: record
    valid: boolean;
    line: LaneLine;
    slot: Entry;
  end;

  ParkStage: record
    valid: boolean;
    line: LaneLine;
    slot: Entry;
    match: boolean;
    parent: Entry;
    parent_freed: boolean;
  end;

  -- bank

  OpKind: enum { LINE_OP, DRAIN_OP };
  NoticeKind: enum { NO_NOTICE, CLEAN, DIRTY, WRITEBACK_DONE };

  ReadStage: record
    valid: boolean;
    kind: OpKind;
    line: BankLine;
  end;

  DecideStage: record
    valid: boolean;
    kind: OpKind;
    line: BankLine;
    must_hold: boolean;
    victim_read: boolean;
    window: NoticeKind;
    occupancy_read: Occupancy;
  end;

  WriteStage: record
    valid: boolean;
    value: Occupancy;
  end;

  HoldEntry: record
    valid: boolean;
    line: BankLine;
    allocate: boolean;
  end;

var
  slots: array [Entry] of Slot;
  compare_stage: CompareStage;
  park_stage: ParkStage;
  completion_reg: array [Entry] of boolean;

  read_stage: ReadStage;
  decide_stage: DecideStage;
  write_stage: WriteStage;
  landed: WriteStage;
  occupancy_sram: Occupancy;
  pending: Pending;
  victim: array [BankLine] of boolean;
  hold_buffer: array [0..HOLD_DEPTH-1] of HoldEntry;

  -- reference values
  logical_occupancy: Occupancy;
  true_occupancy: Occupancy;
  resident: Occupancy;
  writeback_pending: array [BankLine] of boolean;

-- lane procedures

procedure issue_slot(e: Entry);
begin
  for k: Entry do
    if k != e & slots[e].older[k] & slots[k].line = slots[e].line
       & (slots[k].state = PARKED | slots[k].state = OUTSTANDING) then
      error "write issued while an earlier write to its line is outstanding";
    end;
  end;
  slots[e].state := OUTSTANDING;
  undefine slots[e].parent;
end;

procedure free_slot(e: Entry);
begin
  slots[e].state := SLOT_FREE;
  undefine slots[e].line;
  undefine slots[e].parent;
  for k: Entry do
    slots[e].older[k] := false;
    slots[k].older[e] := false;
  end;
end;

-- bank procedures

function hold_count(): 0..HOLD_DEPTH;
var count: 0..HOLD_DEPTH;
begin
  count := 0;
  for i: 0..HOLD_DEPTH-1 do
    if hold_buffer[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure issue_line(allocate: boolean);
begin
  if allocate then
    resident := resident + 1;
  end;
end;

startstate
begin
  for e: Entry do
    slots[e].state := SLOT_FREE;
    undefine slots[e].line;
    undefine slots[e].parent;
    for k: Entry do
      slots[e].older[k] := false;
    end;
    completion_reg[e] := false;
  end;
  compare_stage.valid := false;
  undefine compare_stage.line;
  undefine compare_stage.slot;
  park_stage.valid := false;
  undefine park_stage.line;
  undefine park_stage.slot;
  undefine park_stage.match;
  undefine park_stage.parent;
  undefine park_stage.parent_freed;

  read_stage.valid := false;
  undefine read_stage.kind;
  undefine read_stage.line;
  decide_stage.valid := false;
  undefine decide_stage.kind;
  undefine decide_stage.line;
  undefine decide_stage.must_hold;
  undefine decide_stage.victim_read;
  undefine decide_stage.window;
  undefine decide_stage.occupancy_read;
  write_stage.valid := false;
  undefine write_stage.value;
  landed.valid := false;
  undefine landed.value;
  occupancy_sram := 0;
  pending := 0;
  for x: BankLine do
    victim[x] := false;
    writeback_pending[x] := false;
  end;
  for i: 0..HOLD_DEPTH-1 do
    hold_buffer[i].valid := false;
    undefine hold_buffer[i].line;
    undefine hold_buffer[i].allocate;
  end;

  logical_occupancy := 0;
  true_occupancy := 0;
  resident := 0;
end;

-- one rule is one clock cycle of the lane, and its inputs are the header line (LANE_LINES for
-- none), the free slot that it takes and the completions at the pins.

ruleset new_line: 0..LANE_LINES; new_slot: Entry; completions: 0..(1 << ENTRIES) - 1 do
  rule "lane cycle"
    LANE_PART
    & (new_line = LANE_LINES | slots[new_slot].state = SLOT_FREE)
    & (new_line < LANE_LINES | new_slot = 0)
    & (forall e: Entry do
         ((completions >> e) & 1) = 0 | (slots[e].state = OUTSTANDING & !completion_reg[e])
       end)
  ==>
  var freed: array [Entry] of boolean;
      before: array [Entry] of Slot;
      next_park: ParkStage;
      found: boolean;
      parent: Entry;
  begin
    before := slots;

    -- completions sampled last cycle
    for e: Entry do
      freed[e] := completion_reg[e];
      if freed[e] then
        free_slot(e);
      end;
    end;
    for e: Entry do
      if freed[e] then
        for k: Entry do
          if slots[k].state = PARKED & slots[k].parent = e then
            issue_slot(k);
          end;
        end;
      end;
    end;

    -- compare stage, against the table as it stood at the start of the cycle
    next_park.valid := compare_stage.valid;
    if compare_stage.valid then
      found := false;
      for k: Entry do
        if (before[k].state = PARKED | before[k].state = OUTSTANDING)
           & before[k].line = compare_stage.line then
          if !found then
            found := true;
            parent := k;
          elsif PARK_YOUNGEST & before[k].older[parent] then
            parent := k;
          elsif !PARK_YOUNGEST & before[parent].older[k] then
            parent := k;
          end;
        end;
      end;

      -- the line one stage ahead is younger than every table entry
      if COMPARE_AHEAD & park_stage.valid & park_stage.line = compare_stage.line then
        found := true;
        parent := park_stage.slot;
      end;

      next_park.line := compare_stage.line;
      next_park.slot := compare_stage.slot;
      next_park.match := found;
      if found then
        next_park.parent := parent;
        next_park.parent_freed := freed[parent];
      else
        undefine next_park.parent;
        undefine next_park.parent_freed;
      end;
    else
      undefine next_park.line;
      undefine next_park.slot;
      undefine next_park.match;
      undefine next_park.parent;
      undefine next_park.parent_freed;
    end;

    -- park stage
    if park_stage.valid then
      if park_stage.match
         & !(COMPLETION_WINDOW & (park_stage.parent_freed | freed[park_stage.parent])) then
        slots[park_stage.slot].state := PARKED;
        slots[park_stage.slot].parent := park_stage.parent;
      else
        issue_slot(park_stage.slot);
      end;
    end;

    park_stage := next_park;

    -- new line
    if new_line < LANE_LINES then
      compare_stage.valid := true;
      compare_stage.line := new_line;
      compare_stage.slot := new_slot;
      for k: Entry do
        slots[new_slot].older[k] := slots[k].state != SLOT_FREE;
        slots[k].older[new_slot] := false;
      end;
      slots[new_slot].state := RESERVED;
      slots[new_slot].line := new_line;
    else
      compare_stage.valid := false;
      undefine compare_stage.line;
      undefine compare_stage.slot;
    end;

    for e: Entry do
      completion_reg[e] := ((completions >> e) & 1) = 1;
    end;
  end;
end;

-- one rule is one clock cycle of a bank, and its inputs are the line that the bank takes (BANK_LINES
-- for none) and the notice that reaches the bank.

ruleset new_line: 0..BANK_LINES; notice: NoticeKind; notice_line: BankLine do
  rule "bank cycle"
    BANK_PART
    & (notice != NO_NOTICE | notice_line = 0)
    & (notice != CLEAN | (resident > 0 & notice_line = 0))
    & (notice != DIRTY | (resident > 0 & !writeback_pending[notice_line]))
    & (notice != WRITEBACK_DONE | writeback_pending[notice_line])
  ==>
  var old: Occupancy;
      value: 0..OCC_MAX + 1;
      folded: Pending;
      allocate: boolean;
      hold: boolean;
      must_hold: boolean;
      placed: boolean;
      in_flight: 0..2;
      next_decide: DecideStage;
      next_write: WriteStage;
  begin
    -- decide stage, with every result that had not landed when the line read the SRAM
    folded := 0;
    next_write.valid := decide_stage.valid;
    if decide_stage.valid then
      old := decide_stage.occupancy_read;
      if FORWARD_LANDED & landed.valid then
        old := landed.value;
      end;
      if write_stage.valid then
        old := write_stage.value;
      end;
      if old != logical_occupancy then
        error "occupancy read misses an earlier update";
      end;

      -- fold the pending decrements before the limit compare
      folded := pending;
      if folded > old then
        error "occupancy below zero";
      end;
      value := old - folded;
      allocate := false;
      if decide_stage.kind = LINE_OP & value < OCC_LIMIT then
        allocate := true;
        value := value + 1;
        true_occupancy := true_occupancy + 1;
      end;
      logical_occupancy := value;
      next_write.value := value;

      if decide_stage.kind = LINE_OP then
        -- notices applied since the table read, and the one arriving now
        hold := decide_stage.victim_read;
        if NOTICE_WINDOW then
          if decide_stage.window = DIRTY then
            hold := true;
          elsif decide_stage.window = WRITEBACK_DONE then
            hold := false;
          end;
          if notice = DIRTY & notice_line = decide_stage.line then
            hold := true;
          elsif notice = WRITEBACK_DONE & notice_line = decide_stage.line then
            hold := false;
          end;
        end;
        must_hold := decide_stage.must_hold
                     & !(notice = WRITEBACK_DONE & notice_line = decide_stage.line);

        if hold then
          placed := false;
          for i: 0..HOLD_DEPTH-1 do
            if !placed & !hold_buffer[i].valid then
              hold_buffer[i].valid := true;
              hold_buffer[i].line := decide_stage.line;
              hold_buffer[i].allocate := allocate;
              placed := true;
            end;
          end;
          if !placed then
            error "hold buffer overflow";
          end;
        elsif must_hold then
          error "line passes its victim";
        else
          issue_line(allocate);
        end;
      end;
    else
      undefine next_write.value;
    end;

    -- read stage, against the SRAM and victim table as they stood at the start of the cycle
    next_decide.valid := read_stage.valid;
    if read_stage.valid then
      next_decide.kind := read_stage.kind;
      next_decide.occupancy_read := occupancy_sram;
      if read_stage.kind = LINE_OP then
        next_decide.line := read_stage.line;
        next_decide.victim_read := victim[read_stage.line];
        next_decide.must_hold := writeback_pending[read_stage.line]
                                 & !(notice = WRITEBACK_DONE & notice_line = read_stage.line);
        if notice_line = read_stage.line & (notice = DIRTY | notice = WRITEBACK_DONE) then
          next_decide.window := notice;
        else
          next_decide.window := NO_NOTICE;
        end;
      else
        undefine next_decide.line;
        undefine next_decide.victim_read;
        undefine next_decide.must_hold;
        undefine next_decide.window;
      end;
    else
      undefine next_decide;
      next_decide.valid := false;
    end;

    -- the write stage lands at the end of the cycle, and landed keeps it for one more cycle
    if write_stage.valid then
      occupancy_sram := write_stage.value;
    end;
    landed := write_stage;
    write_stage := next_write;
    decide_stage := next_decide;

    -- a nearly full pending count takes the next slot for a drain
    in_flight := 0;
    if read_stage.valid & read_stage.kind = LINE_OP then
      in_flight := in_flight + 1;
    end;
    if decide_stage.valid & decide_stage.kind = LINE_OP then
      in_flight := in_flight + 1;
    end;
    if pending - folded >= NEARLY_FULL & !(read_stage.valid & read_stage.kind = DRAIN_OP) then
      read_stage.valid := true;
      read_stage.kind := DRAIN_OP;
      undefine read_stage.line;
    elsif new_line < BANK_LINES & hold_count() + in_flight < HOLD_DEPTH then
      read_stage.valid := true;
      read_stage.kind := LINE_OP;
      read_stage.line := new_line;
    else
      undefine read_stage;
      read_stage.valid := false;
    end;

    -- notice
    if notice = CLEAN | notice = DIRTY then
      if pending - folded = PENDING_MAX then
        error "pending decrement lost";
      end;
      pending := pending - folded + 1;
      true_occupancy := true_occupancy - 1;
      resident := resident - 1;
    else
      pending := pending - folded;
    end;
    if notice = DIRTY then
      victim[notice_line] := true;
      writeback_pending[notice_line] := true;
    elsif notice = WRITEBACK_DONE then
      victim[notice_line] := false;
      writeback_pending[notice_line] := false;
      for i: 0..HOLD_DEPTH-1 do
        if hold_buffer[i].valid & hold_buffer[i].line = notice_line then
          issue_line(hold_buffer[i].allocate);
          hold_buffer[i].valid := false;
          undefine hold_buffer[i].line;
          undefine hold_buffer[i].allocate;
        end;
      end;
    end;
  end;
end;

-- properties

invariant "parked lines wait on a live older write to their line"
  forall e: Entry do
    slots[e].state != PARKED
    | ((slots[slots[e].parent].state = PARKED | slots[slots[e].parent].state = OUTSTANDING)
       & slots[slots[e].parent].line = slots[e].line
       & slots[e].older[slots[e].parent])
  end;

invariant "held lines wait on a pending writeback"
  forall i: 0..HOLD_DEPTH-1 do
    !hold_buffer[i].valid | (victim[hold_buffer[i].line] & writeback_pending[hold_buffer[i].line])
  end;

invariant "occupancy exact when the bank is empty"
  read_stage.valid | decide_stage.valid | write_stage.valid
  | occupancy_sram = true_occupancy + pending;
