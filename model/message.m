const
  LANES: 2;
  ENTRIES: 2;
  LINES: 2;
  BANKS: 2;
  CREDITS: 2;
  OCC_LIMIT: 2;
  OCC_MAX: 4;
  NOTICE_DEPTH: 2;
  HOLD_DEPTH: 4;
  VALUES: 2;
  ACCESS_IDS: 3;
  CORE_RESETS: 1;
  PORT_RESETS: 1;

  -- which parts run
  TRAFFIC: true;
  REGISTERS: false;

  -- Outside the mesh stop's rules, a line evicted dirty again while its writeback is pending keeps
  -- a second copy in the spare entry (R4-5). One such duplicate is taken with one lane only, because
  -- two lanes would run past the time limit.
  DUPLICATES: (LANES = 1) ? 1 : 0;

  -- rules under test
  ALL_BANK_NOTICES: true;
  PARK_YOUNGEST: true;
  RESET_HOLDOFF: true;
  HOLD_DECIDED_LINES: true;
  RDATA_KEPT: true;
  RESTART_ON_FALL: true;
  PORT_WAIT_LOW: true;
  PORT_CLOCK_SLOW: true;
  WRITEBACK_FREES_BOTH: true;

type
  Lane: scalarset(LANES);
  EntryId: scalarset(ENTRIES);
  Line: scalarset(LINES);
  Bank: scalarset(BANKS);
  Credit: 0..CREDITS;
  Occupancy: 0..OCC_MAX;
  NoticeCount: 0..NOTICE_DEPTH;
  Value: 0..VALUES-1;
  AccessId: 0..ACCESS_IDS-1;

  -- HELD waits in the bank's hold buffer, QUEUE_HELD in the arbiter's queue and ASIDE_HELD in the
  -- arbiter's aside register, which ASIDE_READY leaves on its own bank's channel only
  EntryState: enum { FREE, PARKED, HELD, READY, QUEUE_HELD, ASIDE_HELD, ASIDE_READY, ISSUED };
  NoticeKind: enum { CLEAN, DIRTY, WRITEBACK_DONE };

  HazardEntry: record
    state: EntryState;
    line: Line;
    bank: Bank;
    allocate: boolean;
    parent: EntryId;
    channel: Bank;
    older: array [EntryId] of boolean;
  end;

  CacheLine: record
    resident: boolean;
    slice: Bank;
    counted: boolean;
    writeback: boolean;
    victim_seen: boolean;
    forgotten: boolean;
  end;

  Notice: record
    kind: NoticeKind;
    line: Line;
    slice: Bank;
    counted: boolean;
    again: boolean;
  end;

  SpareEntry: record
    valid: boolean;
    line: Line;
  end;

  FrontState: enum { FE_IDLE, FE_WAIT_ACK, FE_WAIT_LOW, FE_RESET };
  CoreState: enum { C_IDLE, C_BUSY, C_DONE, C_ACKED };

var
  hazard: array [Lane] of array [EntryId] of HazardEntry;
  cache: array [Line] of CacheLine;
  notices: array [0..NOTICE_DEPTH-1] of Notice;
  notice_count: NoticeCount;
  credits: array [Bank] of Credit;
  owed: array [Bank] of Credit;
  occupancy: array [Bank] of Occupancy;
  victim: array [Bank] of array [Line] of boolean;
  spare: SpareEntry;
  in_reset: boolean;
  holdoff: boolean;
  core_resets_left: 0..CORE_RESETS;
  duplicates_left: 0..DUPLICATES;
  port_resets_left: 0..PORT_RESETS;

  front_state: FrontState;
  front_req: boolean;
  front_ack: boolean;
  front_write: boolean;
  front_wdata: Value;
  front_id: AccessId;
  core_state: CoreState;
  core_req: boolean;
  core_fell: boolean;
  core_ack: boolean;
  core_rdata: Value;
  core_ack_id: AccessId;
  core_ack_expect: Value;
  register_value: Value;

function quiet(): boolean;
begin
  return !in_reset & !holdoff & notice_count = 0
    & (forall l: Lane do forall n: EntryId do hazard[l][n].state = FREE end end);
end;

function core_settled_low(): boolean;
begin
  return !core_req & !core_ack;
end;

function in_flight(c: Bank): Credit;
var count: Credit;
begin
  count := 0;
  for l: Lane do
    for n: EntryId do
      if hazard[l][n].state = ISSUED & hazard[l][n].channel = c then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function resident_in(b: Bank): Occupancy;
var count: Occupancy;
begin
  count := 0;
  for x: Line do
    if cache[x].resident & cache[x].slice = b then
      count := count + 1;
    end;
  end;
  return count;
end;

function held_in(b: Bank): 0..HOLD_DEPTH;
var count: 0..HOLD_DEPTH;
begin
  count := 0;
  for l: Lane do
    for n: EntryId do
      if hazard[l][n].state = HELD & hazard[l][n].bank = b then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function aside_taken(): boolean;
begin
  return exists l: Lane do exists n: EntryId do
    hazard[l][n].state = ASIDE_HELD | hazard[l][n].state = ASIDE_READY
  end end;
end;

function waits_for_victim(s: EntryState): boolean;
begin
  return s = HELD | s = QUEUE_HELD | s = ASIDE_HELD;
end;

function writeback_done_queued(x: Line): boolean;
begin
  for i: 0..NOTICE_DEPTH-1 do
    if i < notice_count then
      if notices[i].kind = WRITEBACK_DONE & notices[i].line = x then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure clear_entry(l: Lane; n: EntryId);
begin
  hazard[l][n].state := FREE;
  undefine hazard[l][n].line;
  undefine hazard[l][n].bank;
  undefine hazard[l][n].allocate;
  undefine hazard[l][n].parent;
  undefine hazard[l][n].channel;
  for k: EntryId do
    hazard[l][n].older[k] := false;
  end;
end;

procedure push_eviction(kind: NoticeKind; x: Line);
begin
  notices[notice_count].kind := kind;
  notices[notice_count].line := x;
  notices[notice_count].slice := cache[x].slice;
  notices[notice_count].counted := cache[x].counted;
  notices[notice_count].again := false;
  notice_count := notice_count + 1;
end;

procedure push_writeback_done(x: Line);
begin
  notices[notice_count].kind := WRITEBACK_DONE;
  notices[notice_count].line := x;
  notices[notice_count].again := false;
  notice_count := notice_count + 1;
end;

procedure decide(l: Lane; n: EntryId);
var b: Bank;
begin
  b := hazard[l][n].bank;
  if hazard[l][n].allocate & occupancy[b] < OCC_LIMIT then
    occupancy[b] := occupancy[b] + 1;
  else
    hazard[l][n].allocate := false;
  end;
  hazard[l][n].state := READY;
end;

procedure hold(l: Lane; n: EntryId);
begin
  if held_in(hazard[l][n].bank) = HOLD_DEPTH then
    error "hold buffer overflow";
  end;
  hazard[l][n].state := HELD;
end;

-- a held line keeps the allocate decision made when its bank took it
procedure bank_takes(l: Lane; n: EntryId);
begin
  decide(l, n);
  if victim[hazard[l][n].bank][hazard[l][n].line] then
    hold(l, n);
  end;
end;

procedure decrement(b: Bank; counted: boolean);
begin
  if occupancy[b] = 0 then
    if counted then
      error "eviction of a counted line with occupancy at zero";
    end;
  else
    occupancy[b] := occupancy[b] - 1;
  end;
end;

procedure core_reset_state();
begin
  -- the mesh stop drops every command that it has not completed
  for l: Lane do
    for n: EntryId do
      clear_entry(l, n);
    end;
  end;

  for b: Bank do
    credits[b] := 0;
    owed[b] := CREDITS;
    occupancy[b] := 0;
    for x: Line do
      victim[b][x] := false;
    end;
  end;
  spare.valid := false;
  undefine spare.line;

  -- notices on the wires during the reset are lost
  for i: 0..NOTICE_DEPTH-1 do
    undefine notices[i];
  end;
  notice_count := 0;

  for x: Line do
    cache[x].counted := false;
    cache[x].victim_seen := cache[x].writeback;
    cache[x].forgotten := cache[x].writeback;
  end;

  core_state := C_IDLE;
  core_req := false;
  core_fell := false;
  core_ack := false;
  register_value := 0;
  if !RDATA_KEPT then
    core_rdata := 0;
  end;
end;

-- start

ruleset resets: 0..CORE_RESETS; port: 0..PORT_RESETS do
  startstate "power on"
  begin
    for x: Line do
      cache[x].resident := false;
      undefine cache[x].slice;
      cache[x].writeback := false;
    end;
    core_reset_state();
    for b: Bank do
      owed[b] := 0;
      credits[b] := CREDITS;
    end;
    in_reset := false;
    holdoff := false;
    core_resets_left := resets;
    duplicates_left := DUPLICATES;
    port_resets_left := port;

    front_state := FE_IDLE;
    front_req := false;
    front_ack := false;
    undefine front_write;
    undefine front_wdata;
    undefine front_id;
    undefine core_rdata;
    undefine core_ack_id;
    undefine core_ack_expect;
  end;
end;

-- lane

ruleset l: Lane; n: EntryId; x: Line; b: Bank; allocate: boolean do
  rule "take header"
    TRAFFIC & !in_reset & !holdoff & hazard[l][n].state = FREE
  ==>
  var found: boolean;
      parent: EntryId;
  begin
    for k: EntryId do
      hazard[l][n].older[k] := hazard[l][k].state != FREE;
    end;
    hazard[l][n].line := x;
    hazard[l][n].bank := b;
    hazard[l][n].allocate := allocate;

    -- chain on the youngest matching entry
    found := false;
    for k: EntryId do
      if k != n & hazard[l][k].state != FREE & hazard[l][k].line = x then
        if !found then
          parent := k;
          found := true;
        elsif PARK_YOUNGEST & hazard[l][k].older[parent] then
          parent := k;
        elsif !PARK_YOUNGEST & hazard[l][parent].older[k] then
          parent := k;
        end;
      end;
    end;

    if found then
      hazard[l][n].state := PARKED;
      hazard[l][n].parent := parent;
    else
      bank_takes(l, n);
    end;
  end;
end;

-- arbiter

ruleset l: Lane; n: EntryId do
  rule "set line aside"
    hazard[l][n].state = QUEUE_HELD & !in_reset & !aside_taken()
  ==>
  begin
    hazard[l][n].state := ASIDE_HELD;
  end;
end;

ruleset l: Lane; n: EntryId; c: Bank do
  rule "issue command"
    !in_reset & credits[c] > 0
    & ((hazard[l][n].state = READY & (c = hazard[l][n].bank | credits[hazard[l][n].bank] = 0))
       | (hazard[l][n].state = ASIDE_READY & c = hazard[l][n].bank))
  ==>
  begin
    if cache[hazard[l][n].line].victim_seen then
      error "command to a line between its dirty eviction and its writeback done";
    end;
    credits[c] := credits[c] - 1;
    hazard[l][n].state := ISSUED;
    hazard[l][n].channel := c;
  end;
end;

-- mesh stop

-- the write and its completion are taken as one step
ruleset l: Lane; n: EntryId do
  rule "mesh completes command"
    hazard[l][n].state = ISSUED & !in_reset
    & (!hazard[l][n].allocate | !cache[hazard[l][n].line].resident | notice_count < NOTICE_DEPTH)
  ==>
  var x: Line;
      c: Bank;
  begin
    x := hazard[l][n].line;

    -- write order per lane and line
    for k: EntryId do
      if hazard[l][n].older[k] & hazard[l][k].state != FREE & hazard[l][k].line = x then
        error "write overtakes an earlier write to its line from its lane";
      end;
    end;

    -- an allocating hit reports the old copy as a clean eviction
    if hazard[l][n].allocate then
      if cache[x].resident then
        push_eviction(CLEAN, x);
      end;
      cache[x].resident := true;
      cache[x].slice := hazard[l][n].bank;
      cache[x].counted := true;
    end;

    c := hazard[l][n].channel;
    owed[c] := owed[c] + 1;

    clear_entry(l, n);
    for k: EntryId do
      hazard[l][k].older[n] := false;
    end;
    for k: EntryId do
      if hazard[l][k].state = PARKED & hazard[l][k].parent = n then
        undefine hazard[l][k].parent;
        bank_takes(l, k);
      end;
    end;
  end;
end;

ruleset c: Bank do
  rule "credit pulse"
    owed[c] > 0 & !in_reset
  ==>
  begin
    if credits[c] = CREDITS then
      error "credit returned to a full counter";
    end;
    credits[c] := credits[c] + 1;
    owed[c] := owed[c] - 1;
  end;
end;

ruleset x: Line; dirty: boolean do
  rule "mesh evicts line"
    cache[x].resident & !in_reset & notice_count < NOTICE_DEPTH
    & !(dirty & cache[x].writeback)
  ==>
  begin
    if dirty then
      push_eviction(DIRTY, x);
      cache[x].writeback := true;
    else
      push_eviction(CLEAN, x);
    end;
    cache[x].resident := false;
    undefine cache[x].slice;
    cache[x].counted := false;
  end;
end;

ruleset x: Line do
  rule "writeback completes"
    cache[x].writeback & !in_reset & notice_count < NOTICE_DEPTH
  ==>
  begin
    push_writeback_done(x);
    cache[x].writeback := false;
  end;
end;

-- the duplicate's slice and its count of the occupancy are left out
ruleset x: Line do
  rule "mesh evicts line dirty again"
    duplicates_left > 0 & cache[x].writeback & !in_reset
    & notice_count < NOTICE_DEPTH
  ==>
  begin
    notices[notice_count].kind := DIRTY;
    notices[notice_count].line := x;
    notices[notice_count].again := true;
    notice_count := notice_count + 1;
    duplicates_left := duplicates_left - 1;
  end;
end;

-- notices

rule "take notice"
  notice_count > 0 & !in_reset
==>
var x: Line;
    s: Bank;
    found: boolean;
    spare_match: boolean;
begin
  x := notices[0].line;
  switch notices[0].kind
  case CLEAN:
    decrement(notices[0].slice, notices[0].counted);

  case DIRTY:
    if notices[0].again then
      spare.valid := true;
      spare.line := x;
    else
      s := notices[0].slice;
      decrement(s, notices[0].counted);
      for b: Bank do
        if ALL_BANK_NOTICES | b = s then
          victim[b][x] := true;
        end;
      end;
    end;
    cache[x].victim_seen := true;

    -- a line that passed its bank but has not left on a channel waits in the arbiter, in its queue
    -- or in the aside register, because it can wait for a credit for as long as the writeback takes
    if HOLD_DECIDED_LINES then
      for l: Lane do
        for n: EntryId do
          if (hazard[l][n].state = READY | hazard[l][n].state = ASIDE_READY)
             & hazard[l][n].line = x & victim[hazard[l][n].bank][x] then
            if hazard[l][n].state = READY then
              hazard[l][n].state := QUEUE_HELD;
            else
              hazard[l][n].state := ASIDE_HELD;
            end;
          end;
        end;
      end;
    end;

  -- the spare entry is compared first, and its match also clears the table's copies
  case WRITEBACK_DONE:
    spare_match := spare.valid & spare.line = x;
    found := spare_match;
    if spare_match then
      spare.valid := false;
      undefine spare.line;
    end;
    for b: Bank do
      if victim[b][x] & (!spare_match | WRITEBACK_FREES_BOTH) then
        found := true;
        victim[b][x] := false;
      end;
    end;
    if !found & !cache[x].forgotten & ALL_BANK_NOTICES then
      error "writeback done for a line with no pending victim";
    end;
    cache[x].forgotten := false;
    cache[x].victim_seen := false;

    -- release held lines
    for l: Lane do
      for n: EntryId do
        if waits_for_victim(hazard[l][n].state) & hazard[l][n].line = x then
          if hazard[l][n].state = ASIDE_HELD then
            hazard[l][n].state := ASIDE_READY;
          else
            hazard[l][n].state := READY;
          end;
        end;
      end;
    end;
  end;

  for i: 0..NOTICE_DEPTH-2 do
    if i + 1 < notice_count then
      notices[i] := notices[i + 1];
    end;
  end;
  undefine notices[notice_count - 1];
  notice_count := notice_count - 1;
end;

-- core reset

rule "core reset asserted"
  !in_reset & core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  core_reset_state();
  in_reset := true;
  holdoff := RESET_HOLDOFF;
end;

-- credits may return only after CREDIT_START, which the model takes as the release itself
rule "core reset released"
  in_reset
==>
begin
  in_reset := false;
end;

-- headers wait until the mesh stop has flushed the lines and finished every writeback
rule "header hold-off ends"
  holdoff & !in_reset & notice_count = 0
  & (forall x: Line do !cache[x].resident & !cache[x].writeback end)
==>
begin
  holdoff := false;
end;

-- register front end

ruleset write: boolean; data: Value do
  rule "host access"
    REGISTERS & front_state = FE_IDLE & !front_ack
  ==>
  begin
    front_write := write;
    if write then
      front_wdata := data;
    else
      undefine front_wdata;
    end;
    if isundefined(front_id) then
      front_id := 0;
    else
      front_id := (front_id + 1) % ACCESS_IDS;
    end;
    front_req := true;
    front_state := FE_WAIT_ACK;
  end;
end;

rule "front end samples acknowledge"
  front_state != FE_RESET & front_ack != core_ack
==>
begin
  front_ack := core_ack;
end;

rule "front end completes access"
  front_state = FE_WAIT_ACK & front_ack
==>
begin
  if core_ack_id != front_id then
    error "acknowledge completes an access that is not in progress";
  end;
  if !front_write & core_rdata != core_ack_expect then
    error "read returns data other than the register held";
  end;
  front_req := false;
  front_state := FE_WAIT_LOW;
end;

-- a reg_clk cycle is longer than the core takes to see the request fall and drop its acknowledge,
-- so a request held low for one cycle always finds both low on the core side.
rule "front end request low"
  front_state = FE_WAIT_LOW & !front_ack & (core_settled_low() | !PORT_CLOCK_SLOW)
==>
begin
  front_state := FE_IDLE;
end;

rule "port reset asserted"
  REGISTERS & front_state != FE_RESET & port_resets_left > 0
==>
begin
  port_resets_left := port_resets_left - 1;
  front_state := FE_RESET;
  front_req := false;
  front_ack := false;
end;

rule "port reset released"
  front_state = FE_RESET & (core_settled_low() | !PORT_CLOCK_SLOW)
==>
begin
  if PORT_WAIT_LOW then
    front_state := FE_WAIT_LOW;
  else
    front_state := FE_IDLE;
  end;
end;

-- register core side

rule "core samples request"
  !in_reset & core_req != front_req
==>
begin
  core_req := front_req;
  if !front_req & (core_state = C_BUSY | core_state = C_DONE) & RESTART_ON_FALL then
    core_fell := true;
  end;
end;

rule "core starts access"
  !in_reset & core_state = C_IDLE & core_req & !core_ack
==>
begin
  core_state := C_BUSY;
  core_fell := false;
end;

rule "core performs access"
  !in_reset & core_state = C_BUSY & !core_fell
==>
begin
  if front_write then
    register_value := front_wdata;
  else
    core_rdata := register_value;
  end;
  core_ack_id := front_id;
  core_ack_expect := register_value;
  core_state := C_DONE;
end;

rule "core restarts access"
  !in_reset & (core_state = C_BUSY | core_state = C_DONE) & core_fell
==>
begin
  core_state := C_IDLE;
  core_fell := false;
end;

rule "core acknowledges"
  !in_reset & core_state = C_DONE & core_req & !core_fell
==>
begin
  core_ack := true;
  core_state := C_ACKED;
end;

rule "core drops acknowledge"
  !in_reset & core_state = C_ACKED & !core_req
==>
begin
  core_ack := false;
  core_state := C_IDLE;
end;

-- properties

invariant "credits within the channel"
  forall c: Bank do in_reset | credits[c] + owed[c] + in_flight(c) = CREDITS end;

invariant "occupancy equals resident lines when quiet"
  !quiet() | forall b: Bank do occupancy[b] = resident_in(b) end;

-- waiting always has a cause that ends, so no line is stuck
invariant "parked lines wait on a live older write"
  forall l: Lane do forall n: EntryId do
    hazard[l][n].state != PARKED
    | (hazard[l][hazard[l][n].parent].state != FREE
       & hazard[l][hazard[l][n].parent].line = hazard[l][n].line
       & hazard[l][n].older[hazard[l][n].parent])
  end end;

invariant "held lines wait on a pending writeback"
  forall l: Lane do forall n: EntryId do
    !waits_for_victim(hazard[l][n].state)
    | (victim[hazard[l][n].bank][hazard[l][n].line]
       & (cache[hazard[l][n].line].writeback | writeback_done_queued(hazard[l][n].line)))
  end end;

invariant "victim copies only while their writeback is pending"
  forall x: Line do
    !((exists b: Bank do victim[b][x] end) | (spare.valid & spare.line = x))
    | cache[x].writeback | writeback_done_queued(x)
  end;

invariant "one line at most in the aside register"
  forall l: Lane do forall n: EntryId do forall k: Lane do forall m: EntryId do
    (hazard[l][n].state != ASIDE_HELD & hazard[l][n].state != ASIDE_READY)
    | (hazard[k][m].state != ASIDE_HELD & hazard[k][m].state != ASIDE_READY)
    | (l = k & n = m)
  end end end end;
