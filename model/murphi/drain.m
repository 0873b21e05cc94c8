const
  LINK_COUNT: 2;
  DATA_COUNT: 2;        -- eviction and flush records per link, END excluded
  CAPACITY: 3;          -- log slots
  FRAME_RECORDS: 2;     -- records in a full frame, 18 on the card
  FRAME_SLOTS: 2;       -- drain frames in the network at once
  ACK_SLOTS: 2;         -- acknowledgements in the network at once
  RECORD_LIMIT: LINK_COUNT * (DATA_COUNT + 1);
  END_ITEM: DATA_COUNT;

type
  Link: scalarset(LINK_COUNT);
  Item: 0..END_ITEM;
  Sequence: 0..RECORD_LIMIT;
  Position: 0..RECORD_LIMIT - 1;
  Slot: 0..CAPACITY - 1;
  Count: 1..FRAME_RECORDS;
  Offset: 0..FRAME_RECORDS - 1;
  FrameSlot: scalarset(FRAME_SLOTS);
  AckSlot: scalarset(ACK_SLOTS);

  LinkState: enum { ACTIVE, FLUSHING, DRAINING, DONE, ABORTED };

  Entry: record
    link: Link;
    item: Item;
    sequence: Position;   -- record_sequence
  end;

  Frame: record
    present: boolean;
    first: Position;      -- first_record
    count: Count;
    records: array [Offset] of Entry;
  end;

  Acknowledgement: record
    present: boolean;
    next: Sequence;       -- next_record
  end;

  LinkStatus: record
    state: LinkState;
    written: 0..DATA_COUNT;
    end_record: Position;
  end;

var
  -- CARD
  write: Sequence;
  acked: Sequence;
  send: Sequence;
  high: Sequence;
  log: array [Slot] of Entry;
  links: array [Link] of LinkStatus;

  -- NETWORK
  frames: array [FrameSlot] of Frame;
  acks: array [AckSlot] of Acknowledgement;

  -- HOST
  expected: Sequence;
  held: array [Link] of array [Item] of boolean;

  -- RECORDS AS WRITTEN
  history: array [Position] of Entry;

-- FUNCTIONS

function HeldCount(): Sequence;
var total: Sequence;
begin
  total := 0;
  for l: Link do
    for i: Item do
      if held[l][i] then total := total + 1; end;
    end;
  end;
  return total;
end;

function Finished(): boolean;
begin
  return acked = write
       & forall l: Link do links[l].state = DONE | links[l].state = ABORTED endforall;
end;

procedure PutFrame(frame: Frame);
var placed: boolean;
begin
  placed := false;
  for i: FrameSlot do
    if !placed & !frames[i].present then
      frames[i] := frame;
      placed := true;
    end;
  end;
  -- A frame that finds the network full is lost on the way.
end;

procedure PutAck(next: Sequence);
var placed: boolean;
begin
  placed := false;
  for i: AckSlot do
    if !placed & !acks[i].present then
      acks[i].present := true;
      acks[i].next := next;
      placed := true;
    end;
  end;
end;

-- CARD

procedure WriteRecord(l: Link; item: Item);
var slot: Slot;
begin
  slot := write % CAPACITY;
  assert isundefined(log[slot].sequence) "log slot overwritten before its acknowledgement";
  log[slot].link := l;
  log[slot].item := item;
  log[slot].sequence := write;
  history[write] := log[slot];
  write := write + 1;
end;

procedure SendFrame(count: Count);
var frame: Frame;
begin
  undefine frame;
  frame.present := true;
  frame.first := send;
  frame.count := count;
  for r := 0 to count - 1 do
    frame.records[r] := log[(send + r) % CAPACITY];
  end;

  send := send + count;
  if send > high then high := send; end;
  PutFrame(frame);
end;

procedure CardReceive(next: Sequence);
begin
  cover next > high "acknowledgement above H ignored";
  cover next <= acked "late or repeated acknowledgement ignored";
  if next > acked & next <= high then
    cover send < next "acknowledgement raises S";
    for r := acked to next - 1 do
      undefine log[r % CAPACITY];
    end;
    acked := next;
    if send < acked then send := acked; end;
  end;
end;

ruleset l: Link do

  rule "eviction or flush record"
    (links[l].state = ACTIVE | links[l].state = FLUSHING)
    & links[l].written < DATA_COUNT
    & write - acked < CAPACITY
  ==>
  begin
    WriteRecord(l, links[l].written);
    links[l].written := links[l].written + 1;
  end;

  rule "end-of-scan page"
    links[l].state = ACTIVE
  ==>
  begin
    links[l].state := FLUSHING;
  end;

  rule "END record"
    links[l].state = FLUSHING
    & write - acked < CAPACITY
  ==>
  begin
    links[l].end_record := write;
    WriteRecord(l, END_ITEM);
    links[l].state := DRAINING;
  end;

  rule "link abort"
    links[l].state = ACTIVE | links[l].state = FLUSHING
  ==>
  begin
    links[l].state := ABORTED;
  end;

  rule "link done"
    links[l].state = DRAINING & acked > links[l].end_record
  ==>
  begin
    links[l].state := DONE;
  end;

end;

rule "full frame"
  write - send >= FRAME_RECORDS
==>
begin
  SendFrame(FRAME_RECORDS);
end;

-- The idle timer may expire between any two writes, so a short frame is
-- allowed whenever fewer than a full frame's records wait.
rule "short frame after idle"
  write > send & write - send < FRAME_RECORDS
==>
begin
  SendFrame(write - send);
end;

-- The card also requires that A has not moved for a while. Leaving that out
-- only adds resends.
rule "resend timeout"
  acked < high
==>
begin
  cover send > acked "resend from A";
  send := acked;
end;

-- HOST

procedure Accept(entry: Entry);
begin
  assert entry.sequence = HeldCount() "record accepted out of sequence";
  assert entry.link = history[entry.sequence].link
       & entry.item = history[entry.sequence].item "accepted record differs from the one written";
  assert !held[entry.link][entry.item] "record accepted twice";
  assert !held[entry.link][END_ITEM] "record accepted after its link's END";
  held[entry.link][entry.item] := true;
  expected := expected + 1;
end;

procedure HostReceive(frame: Frame);
begin
  for r := 0 to frame.count - 1 do
    assert frame.records[r].sequence = frame.first + r "frame record differs from its record_sequence";
  end;

  -- A frame above the next expected record is dropped, and records below it
  -- are duplicates. Every frame is acknowledged, so a lost acknowledgement
  -- is replaced by the one for the resend.
  cover frame.first > expected "frame above the next expected record dropped";
  cover frame.first + frame.count <= expected "frame of duplicates";
  cover frame.first < expected & frame.first + frame.count > expected "frame partly duplicate";
  if frame.first <= expected then
    for r := 0 to frame.count - 1 do
      if frame.first + r = expected then
        Accept(frame.records[r]);
      end;
    end;
  end;
  PutAck(expected);
end;

-- NETWORK

ruleset i: FrameSlot do

  rule "frame delivered"
    frames[i].present
  ==>
  var frame: Frame;
  begin
    frame := frames[i];
    undefine frames[i];
    frames[i].present := false;
    HostReceive(frame);
  end;

  rule "frame lost"
    frames[i].present
  ==>
  begin
    undefine frames[i];
    frames[i].present := false;
  end;

  rule "frame repeated"
    frames[i].present
    & exists j: FrameSlot do !frames[j].present endexists
  ==>
  begin
    PutFrame(frames[i]);
  end;

end;

ruleset i: AckSlot do

  rule "acknowledgement delivered"
    acks[i].present
  ==>
  var next: Sequence;
  begin
    next := acks[i].next;
    undefine acks[i];
    acks[i].present := false;
    CardReceive(next);
  end;

  rule "acknowledgement lost"
    acks[i].present
  ==>
  begin
    undefine acks[i];
    acks[i].present := false;
  end;

  -- A value above H at arrival did not come from this host session. It is
  -- delivered at once, because one that waits until H passes it cannot be
  -- told from a real acknowledgement. Tying it to an acknowledgement in
  -- flight keeps the rule from hiding a stuck state.
  rule "acknowledgement arrives above H"
    acks[i].present & high < RECORD_LIMIT
  ==>
  begin
    undefine acks[i];
    acks[i].present := false;
    CardReceive(high + 1);
  end;

  rule "acknowledgement repeated"
    acks[i].present
    & exists j: AckSlot do !acks[j].present endexists
  ==>
  begin
    PutAck(acks[i].next);
  end;

end;

-- Lets the stuck-state search tell a finished scan from a deadlock.
rule "scan finished"
  Finished()
==>
begin
end;

startstate "START with both links up"
begin
  undefine log;
  undefine history;
  write := 0;
  acked := 0;
  send := 0;
  high := 0;
  for l: Link do
    undefine links[l];
    links[l].state := ACTIVE;
    links[l].written := 0;
  end;

  for i: FrameSlot do
    undefine frames[i];
    frames[i].present := false;
  end;
  for i: AckSlot do
    undefine acks[i];
    acks[i].present := false;
  end;

  expected := 0;
  for l: Link do
    for i: Item do
      held[l][i] := false;
    end;
  end;
end;

-- OWNERSHIP

invariant "pointers in order"
  acked <= send & send <= high & high <= write & write - acked <= CAPACITY;

invariant "log holds every unacknowledged record"
  forall r: Position do
    (r >= acked & r < write)
    -> (!isundefined(log[r % CAPACITY].sequence) & log[r % CAPACITY].sequence = r)
  endforall;

invariant "log frees only records the host holds"
  acked <= expected;

invariant "host holds only records sent"
  expected <= high & HeldCount() = expected;

invariant "network carries only records sent"
  forall i: FrameSlot do
    frames[i].present -> frames[i].first + frames[i].count <= high
  endforall;

-- DATA

invariant "DONE only after the host holds every record of the link"
  forall l: Link do
    links[l].state = DONE
    -> (held[l][END_ITEM]
        & forall i: Item do i < links[l].written -> held[l][i] endforall)
  endforall;

-- The host drops an ABORTED link's records, so only DONE links are compared.
invariant "finished scan leaves the host exactly the records of each DONE link"
  Finished()
  -> forall l: Link do
       links[l].state = DONE
       -> forall i: Item do
            held[l][i] = (i = END_ITEM | i < links[l].written)
          endforall
     endforall;

-- REACHED

cover "log full while a link has a record to write"
  write - acked = CAPACITY
  & exists l: Link do
      links[l].state = FLUSHING
      | (links[l].state = ACTIVE & links[l].written < DATA_COUNT)
    endexists;

cover "two frames in flight"
  forall i: FrameSlot do frames[i].present endforall;

cover "one link done and the other aborted with records written"
  exists l: Link do
    links[l].state = DONE
    & exists m: Link do links[m].state = ABORTED & links[m].written > 0 endexists
  endexists;

cover "link done while the other link's records wait"
  acked < write & exists l: Link do links[l].state = DONE endexists;

-- PROGRESS

liveness "scan can finish"
  Finished();
