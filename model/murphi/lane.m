-- SIZES
-- Three keys on two entries a bank make candidate pairs collide under every
-- mapping. The SUM slot is 2-bit signed, and a model value v stands for
-- v * 2^70, so overflow falls where it does at 72 bits. The victim buffer holds
-- 6 records (the least that admits at full rate under the admission rule), 2
-- or 1 (so that three updates fill it), chosen at start in place of 8.
-- Left out: the hash stages, the COUNT, MIN and MAX slots, the overflow flags
-- and the drain's pace of one record in 14 cycles (any cycle may drain one).
const
  ENTRIES: 2;                  -- per bank
  UPDATES: 3;                  -- per scan
  ABORT_UPDATES: 2;            -- in the first scan, the only one that may abort
  VICTIMS: 6;                  -- largest victim buffer
  SLOT_MIN: -2;
  SLOT_MAX: 1;

type
  Key: scalarset(3);
  Bank: 0..1;
  Index: 0..ENTRIES - 1;
  Value: SLOT_MIN..SLOT_MAX;
  Sequence: 0..UPDATES;        -- per-key update number, ghost
  Total: -4 * UPDATES..4 * UPDATES;
  Depth: 0..VICTIMS;
  Capacity: 1..VICTIMS;
  Slot: 0..VICTIMS - 1;
  Reason: enum { EVICT, OVERFLOW, FLUSH, END_OF_SCAN };
  Action: enum { HIT, FILL, REPLACE };
  Phase: enum { MAPPING, CLEARING, SCANNING, FLUSHING, CLOSING, WAITING, FINISHED };

  -- last is ghost: the sequence number of the newest update folded in
  Entry: record
    valid: boolean;
    key: Key;
    value: Value;
    last: Sequence;
  end;

  KeyHalf: record
    valid: boolean;
    key: Key;
  end;

  Victim: record
    reason: Reason;
    key: Key;
    value: Value;
    last: Sequence;
  end;

  -- STAGE REGISTERS
  Read: record
    full: boolean;
    key: Key;
    value: Value;
    sequence: Sequence;
  end;

  -- S2 FETCH and S3 MATCH
  Match: record
    full: boolean;
    key: Key;
    value: Value;
    sequence: Sequence;
    data: array [Bank] of Entry;             -- RAM read, old data on a same-edge write
  end;

  Alu: record
    full: boolean;
    key: Key;
    value: Value;
    sequence: Sequence;
    bank: Bank;
    action: Action;
    old_key: Key;                            -- REPLACE only
    pre_value: Value;                        -- value half pre-selected in S3
    pre_last: Sequence;
  end;

  Write: record
    full: boolean;
    bank: Bank;
    entry: Entry;
    spill: boolean;
    victim: Victim;
  end;

  Behind: record
    full: boolean;
    bank: Bank;
    entry: Entry;
  end;

var
  direct: boolean;                           -- direct index mode
  home: array [Key] of Bank;                 -- direct mode only
  candidate: array [Key] of array [Bank] of Index;
  ram: array [Bank] of array [Index] of Entry;
  replace_bit: Bank;

  s1: Read;
  s2: Match;
  s3: Match;
  s4: Alu;
  s5: Write;
  s6: Behind;
  s7: Behind;

  buffer: array [Slot] of Victim;
  fill: Depth;
  capacity: Capacity;

  phase: Phase;
  cursor: Index;
  cursor_bank: Bank;

  first_scan: boolean;

  -- GHOST
  admitted: array [Key] of Sequence;
  outstanding: array [Key] of Total;         -- folded in S4 minus drained
  drained_last: array [Key] of Sequence;

-- FUNCTIONS
function same_place(k1: Key; b1: Bank; k2: Key; b2: Bank): boolean;
begin
  return b1 = b2 & candidate[k1][b1] = candidate[k2][b2];
end;

function admitted_total(): 0..3 * UPDATES;
var count: 0..3 * UPDATES;
begin
  count := 0;
  for k: Key do count := count + admitted[k]; end;
  return count;
end;

function in_flight(): 0..5;
var count: 0..5;
begin
  count := 0;
  if s1.full then count := count + 1; end;
  if s2.full then count := count + 1; end;
  if s3.full then count := count + 1; end;
  if s4.full then count := count + 1; end;
  if s5.full then count := count + 1; end;
  return count;
end;

function update_limit(): Sequence;
begin
  if first_scan then return ABORT_UPDATES; end;
  return UPDATES;
end;

function admissible(): boolean;
begin
  return capacity - fill >= in_flight() + 1;
end;

function pipeline_empty(): boolean;
begin
  return !s1.full & !s2.full & !s3.full & !s4.full & !s5.full;
end;

procedure empty_pipeline();
begin
  undefine s1; s1.full := false;
  undefine s2; s2.full := false;
  undefine s3; s3.full := false;
  undefine s4; s4.full := false;
  undefine s5; s5.full := false;
  undefine s6; s6.full := false;
  undefine s7; s7.full := false;
end;

procedure invalidate(b: Bank; i: Index);
begin
  undefine ram[b][i];
  ram[b][i].valid := false;
end;

procedure push(reason: Reason; entry: Entry);
begin
  assert fill < capacity "victim buffer overrun";
  buffer[fill].reason := reason;
  if reason = END_OF_SCAN then
    undefine buffer[fill].key;
    undefine buffer[fill].value;
    undefine buffer[fill].last;
  else
    buffer[fill].key := entry.key;
    buffer[fill].value := entry.value;
    buffer[fill].last := entry.last;
  end;
  fill := fill + 1;
end;

procedure new_scan();
begin
  empty_pipeline();
  undefine buffer;
  fill := 0;
  phase := CLEARING;
  cursor := 0;
  undefine cursor_bank;
  replace_bit := 0;
  for k: Key do
    admitted[k] := 0;
    outstanding[k] := 0;
    drained_last[k] := 0;
  end;
end;

-- CYCLE
procedure clock(drain: boolean);
var
  half: array [Bank] of KeyHalf;
  target: Bank;
  pre: Entry;
  old: Entry;
  sum: Total;
  next2: Match;
  next3: Match;
  next4: Alu;
  next5: Write;
  next6: Behind;
  head: Victim;
  start_fill: Depth;
  flush_ready: boolean;
  found: boolean;
begin
  start_fill := fill;
  flush_ready := pipeline_empty();

  -- S1 read, sampled before this edge's write lands
  undefine next2;
  next2.full := s1.full;
  if s1.full then
    next2.key := s1.key;
    next2.value := s1.value;
    next2.sequence := s1.sequence;
    for b: Bank do
      next2.data[b] := ram[b][candidate[s1.key][b]];
    end;
  end;

  -- S2 fetch through the RAM output register
  next3 := s2;

  -- S3 key half forwarding
  undefine next4;
  next4.full := s3.full;
  if s3.full then
    for b: Bank do
      if s4.full & same_place(s4.key, s4.bank, s3.key, b) then
        half[b].valid := true;
        half[b].key := s4.key;
      elsif s5.full & same_place(s5.entry.key, s5.bank, s3.key, b) then
        half[b].valid := true;
        half[b].key := s5.entry.key;
      elsif s6.full & same_place(s6.entry.key, s6.bank, s3.key, b) then
        half[b].valid := true;
        half[b].key := s6.entry.key;
      elsif s7.full & same_place(s7.entry.key, s7.bank, s3.key, b) then
        half[b].valid := true;
        half[b].key := s7.entry.key;
      else
        half[b].valid := s3.data[b].valid;
        if s3.data[b].valid then
          half[b].key := s3.data[b].key;
        else
          undefine half[b].key;
        end;
      end;
    end;

    -- S3 hit, fill or replace
    next4.key := s3.key;
    next4.value := s3.value;
    next4.sequence := s3.sequence;
    if direct then
      target := home[s3.key];
      if half[target].valid & half[target].key = s3.key then
        next4.action := HIT;
      elsif !half[target].valid then
        next4.action := FILL;
      else
        next4.action := REPLACE;
        next4.old_key := half[target].key;
      end;
    elsif half[0].valid & half[0].key = s3.key then
      assert !(half[1].valid & half[1].key = s3.key) "key resident in both banks";
      target := 0;
      next4.action := HIT;
    elsif half[1].valid & half[1].key = s3.key then
      target := 1;
      next4.action := HIT;
    elsif !half[0].valid then
      target := 0;
      next4.action := FILL;
    elsif !half[1].valid then
      target := 1;
      next4.action := FILL;
    else
      target := replace_bit;
      next4.action := REPLACE;
      next4.old_key := half[target].key;
      replace_bit := 1 - replace_bit;
    end;
    next4.bank := target;

    -- S3 value half pre-selection
    if next4.action != FILL then
      if s5.full & same_place(s5.entry.key, s5.bank, s3.key, target) then
        pre := s5.entry;
      elsif s6.full & same_place(s6.entry.key, s6.bank, s3.key, target) then
        pre := s6.entry;
      elsif s7.full & same_place(s7.entry.key, s7.bank, s3.key, target) then
        pre := s7.entry;
      else
        pre := s3.data[target];
      end;
      if !isundefined(pre.value) then
        next4.pre_value := pre.value;
        next4.pre_last := pre.last;
      end;
    end;
  end;

  -- S4 value half select
  undefine next5;
  next5.full := s4.full;
  if s4.full then
    undefine old;
    if s4.action != FILL then
      if s5.full & same_place(s5.entry.key, s5.bank, s4.key, s4.bank) then
        old.value := s5.entry.value;
        old.last := s5.entry.last;
      else
        if !isundefined(s4.pre_value) then
          old.value := s4.pre_value;
          old.last := s4.pre_last;
        end;
      end;
      assert !isundefined(old.value) "value half of the target not found";
    end;

    -- S4 operators
    next5.bank := s4.bank;
    next5.entry.valid := true;
    next5.entry.key := s4.key;
    next5.entry.last := s4.sequence;
    next5.spill := false;
    switch s4.action
    case HIT:
      assert old.last + 1 = s4.sequence "lost update";
      sum := old.value + s4.value;
      if sum < SLOT_MIN | sum > SLOT_MAX then
        next5.spill := true;
        next5.victim.reason := OVERFLOW;
        next5.victim.key := s4.key;
        next5.victim.value := old.value;
        next5.victim.last := old.last;
        next5.entry.value := s4.value;
      else
        next5.entry.value := sum;
      end;
    case FILL:
      next5.entry.value := s4.value;
    case REPLACE:
      next5.spill := true;
      next5.victim.reason := EVICT;
      next5.victim.key := s4.old_key;
      next5.victim.value := old.value;
      next5.victim.last := old.last;
      next5.entry.value := s4.value;
    end;
    outstanding[s4.key] := outstanding[s4.key] + s4.value;
  end;

  -- S6 and S7 write-behind copies
  undefine next6;
  next6.full := s5.full;
  if s5.full then
    next6.bank := s5.bank;
    next6.entry := s5.entry;
  end;

  -- drain, records present at the start of the cycle only
  if drain then
    assert fill > 0 "drain from an empty victim buffer";
    head := buffer[0];
    for j: Slot do
      if j < VICTIMS - 1 then
        buffer[j] := buffer[j + 1];
      end;
    end;
    undefine buffer[VICTIMS - 1];
    fill := fill - 1;
    if head.reason = END_OF_SCAN then
      assert fill = 0 "record after END";
      for k: Key do
        assert outstanding[k] = 0 & drained_last[k] = admitted[k] "scan total differs";
      end;
      phase := FINISHED;
    else
      assert head.last > drained_last[head.key] "records of one key out of order";
      drained_last[head.key] := head.last;
      outstanding[head.key] := outstanding[head.key] - head.value;
    end;
  end;

  -- S5 write and push, no credit for this cycle's drain
  if s5.full then
    ram[s5.bank][candidate[s5.entry.key][s5.bank]] := s5.entry;
    if s5.spill then
      assert start_fill < capacity "victim buffer overrun";
      buffer[fill] := s5.victim;
      fill := fill + 1;
    end;
  end;

  undefine s1;
  s1.full := false;
  s7 := s6;
  s2 := next2;
  s3 := next3;
  s4 := next4;
  s5 := next5;
  s6 := next6;

  -- CLEAR, FLUSH AND END
  switch phase
  case CLEARING:
    for b: Bank do invalidate(b, cursor); end;
    if cursor = ENTRIES - 1 then
      for b: Bank do
        for i: Index do
          assert !ram[b][i].valid "entry left valid by the clear";
        end;
      end;
      phase := SCANNING;
      undefine cursor;
    else
      cursor := cursor + 1;
    end;

  case FLUSHING:
    if flush_ready then
      if isundefined(cursor_bank) then
        cursor_bank := 0;
      end;
      found := ram[cursor_bank][cursor].valid;
      if found & start_fill < capacity then
        push(FLUSH, ram[cursor_bank][cursor]);
        invalidate(cursor_bank, cursor);
        found := false;
      end;
      if !found then
        if cursor_bank = 1 & cursor = ENTRIES - 1 then
          phase := CLOSING;
          undefine cursor;
          undefine cursor_bank;
        elsif cursor_bank = 1 then
          cursor_bank := 0;
          cursor := cursor + 1;
        else
          cursor_bank := 1;
        end;
      end;
    end;

  case CLOSING:
    if start_fill < capacity then
      undefine old;
      push(END_OF_SCAN, old);
      phase := WAITING;
    end;

  else
  end;
end;

-- MAPPING
startstate "power up"
begin
  undefine direct;
  undefine home;
  undefine candidate;
  for b: Bank do
    for i: Index do invalidate(b, i); end;
  end;
  undefine replace_bit;
  undefine capacity;
  empty_pipeline();
  undefine buffer;
  fill := 0;
  phase := MAPPING;
  first_scan := true;
  undefine cursor;
  undefine cursor_bank;
  for k: Key do
    admitted[k] := 0;
    outstanding[k] := 0;
    drained_last[k] := 0;
  end;
end;

ruleset m: boolean do
  rule "mode"
    phase = MAPPING & isundefined(direct)
  ==>
  begin
    direct := m;
  end;
end;

ruleset k: Key; b: Bank; i: Index do
  rule "seeded map"
    phase = MAPPING & !isundefined(direct) & !direct & isundefined(candidate[k][b])
  ==>
  begin
    candidate[k][b] := i;
  end;

  -- Both banks are read at key[9:1], and key[0] names the one candidate.
  rule "direct map"
    phase = MAPPING & !isundefined(direct) & direct & isundefined(home[k])
  ==>
  begin
    home[k] := b;
    candidate[k][0] := i;
    candidate[k][1] := i;
  end;
end;

ruleset c: Capacity do
  rule "mapped"
    phase = MAPPING & (c = 1 | c = 2 | c = VICTIMS) & forall k: Key do forall b: Bank do !isundefined(candidate[k][b]) endforall endforall
  ==>
  begin
    capacity := c;
    new_scan();
  end;
end;

-- INPUT AND DRAIN
ruleset k: Key; v: Value; d: boolean do
  rule "update"
    phase = SCANNING & admitted_total() < update_limit() & (v = -1 | v = 1) & admissible() & (!d | fill > 0)
  ==>
  begin
    clock(d);
    admitted[k] := admitted[k] + 1;
    s1.full := true;
    s1.key := k;
    s1.value := v;
    s1.sequence := admitted[k];
  end;
end;

ruleset d: boolean do
  rule "idle"
    phase != MAPPING & (!d | fill > 0)
  ==>
  begin
    clock(d);
  end;

  rule "end of scan"
    phase = SCANNING & (!d | fill > 0)
  ==>
  begin
    clock(d);
    phase := FLUSHING;
    cursor := 0;
    undefine cursor_bank;
  end;
end;

-- START AND ABORT
rule "start"
  phase = FINISHED
==>
begin
  new_scan();
  first_scan := false;
end;

-- An abort is allowed in the first scan only. Every state of a later scan
-- then has to finish by itself, which keeps the liveness check from passing
-- through an abort.
rule "abort"
  first_scan & phase != MAPPING & phase != FINISHED
==>
begin
  new_scan();
  first_scan := false;
end;

-- PROPERTIES
function copies(k: Key): 0..2 * ENTRIES;
var count: 0..2 * ENTRIES;
begin
  count := 0;
  for b: Bank do
    for i: Index do
      if s4.full & s4.bank = b & candidate[s4.key][b] = i then
        if s4.key = k then count := count + 1; end;
      elsif s5.full & s5.bank = b & candidate[s5.entry.key][b] = i then
        if s5.entry.key = k then count := count + 1; end;
      elsif ram[b][i].valid then
        if ram[b][i].key = k then count := count + 1; end;
      end;
    end;
  end;
  return count;
end;

function held(k: Key): Total;
var sum: Total;
begin
  sum := 0;
  for b: Bank do
    for i: Index do
      if s5.full & s5.bank = b & candidate[s5.entry.key][b] = i then
        if s5.entry.key = k then sum := sum + s5.entry.value; end;
      elsif ram[b][i].valid then
        if ram[b][i].key = k then sum := sum + ram[b][i].value; end;
      end;
    end;
  end;
  if s5.full then
    if s5.spill then
      if s5.victim.key = k then sum := sum + s5.victim.value; end;
    end;
  end;
  for j: Slot do
    if j < fill then
      if buffer[j].reason != END_OF_SCAN then
        if buffer[j].key = k then sum := sum + buffer[j].value; end;
      end;
    end;
  end;
  return sum;
end;

-- An aborted scan's entries are garbage until the clear ends.
invariant "ownership"
  phase = MAPPING | phase = CLEARING | forall k: Key do copies(k) <= 1 endforall;

invariant "data"
  phase = MAPPING | phase = CLEARING | forall k: Key do held(k) = outstanding[k] endforall;

-- An open scan with an empty pipeline is accepted as a goal, because its
-- end-of-scan successor must itself reach FINISHED. This shortens the proof.
liveness "scan completes"
  !first_scan & (phase = FINISHED | phase = SCANNING & pipeline_empty());

-- REACHED CASES
cover "overflow eviction"
  s5.full & s5.spill & s5.victim.reason = OVERFLOW;

cover "replacement eviction"
  s5.full & s5.spill & s5.victim.reason = EVICT;

cover "direct mode replacement eviction"
  phase != MAPPING & direct & s5.full & s5.spill & s5.victim.reason = EVICT;

cover "key half from S4"
  s3.full & s4.full & same_place(s4.key, s4.bank, s3.key, s4.bank);

cover "key half from S7 alone"
  s3.full & s7.full & same_place(s7.entry.key, s7.bank, s3.key, s7.bank)
  & !(s4.full & same_place(s4.key, s4.bank, s3.key, s7.bank))
  & !(s5.full & same_place(s5.entry.key, s5.bank, s3.key, s7.bank))
  & !(s6.full & same_place(s6.entry.key, s6.bank, s3.key, s7.bank));

cover "value half from S5 at S4"
  s4.full & s4.action != FILL & s5.full & same_place(s5.entry.key, s5.bank, s4.key, s4.bank);

cover "eviction in flight meets its key"
  s4.full & s4.action = REPLACE & s3.full & s3.key = s4.old_key;

cover "three back-to-back updates of one key"
  s1.full & s2.full & s3.full & s1.key = s2.key & s2.key = s3.key;

cover "victim buffer full"
  phase != MAPPING & fill = capacity;

cover "admission refused"
  phase = SCANNING & admitted_total() < update_limit() & !admissible();

cover "flush record"
  fill > 0 & buffer[0].reason = FLUSH;
