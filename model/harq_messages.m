-- HARQ message protocol

const
  COLUMNS: 2;
  ROWS: 2;
  MEDIA: 4;
  WINDOW: 4;
  RETRIES: 2;
  COPIES: 2;

type
  sequence: 0..MEDIA;
  media_number: 0..MEDIA - 1;
  head_number: -1..MEDIA;
  group_number: 0..ROWS + COLUMNS - 1;
  data_value: 0..15;
  retry_count: 0..RETRIES;
  copy_count: 0..COPIES;

  entry_state: enum { AHEAD, MISSING, RECEIVED, RECOVERED, LOST };

  entry: record
    state: entry_state;
    retries: retry_count;
  end;

  fec_group: record
    parity: boolean;
    unrecoverable: boolean;
    slot: data_value;
  end;

var
  media_copies: array [sequence] of copy_count;
  fec_in_flight: array [group_number] of boolean;

  head: head_number;
  entries: array [media_number] of entry;
  groups: array [group_number] of fec_group;

  left: array [media_number] of boolean;
  cascaded: boolean;

-- Stream layout

function data_of (s: media_number): data_value;
begin
  return 1 << s;
end;

function row_of (s: media_number): group_number;
begin
  return s / COLUMNS;
end;

function column_of (s: media_number): group_number;
begin
  return ROWS + s % COLUMNS;
end;

function is_member (s: media_number; g: group_number): boolean;
begin
  return row_of(s) = g | column_of(s) = g;
end;

function parity_of (g: group_number): data_value;
var
  parity: data_value;
begin
  parity := 0;
  for s: media_number do
    if is_member(s, g) then
      parity := parity ^ data_of(s);
    end;
  end;
  return parity;
end;

function is_present (s: media_number): boolean;
begin
  return entries[s].state = RECEIVED | entries[s].state = RECOVERED;
end;

function holes (g: group_number): 0..MEDIA;
var
  count: 0..MEDIA;
begin
  count := 0;
  for s: media_number do
    if is_member(s, g) & !is_present(s) then
      count := count + 1;
    end;
  end;
  return count;
end;

function hole_of (g: group_number): media_number;
var
  hole: media_number;
begin
  for s: media_number do
    if is_member(s, g) & !is_present(s) then
      hole := s;
    end;
  end;
  return hole;
end;

function can_recover (g: group_number): boolean;
begin
  return groups[g].parity
       & !groups[g].unrecoverable
       & holes(g) = 1
       & hole_of(g) <= head
       & entries[hole_of(g)].state = MISSING;
end;

function in_window (s: media_number): boolean;
begin
  return s <= head & s > head - WINDOW;
end;

-- Output to the sink

procedure emit (s: media_number; outcome: entry_state; value: data_value);
begin
  assert !left[s] "a sequence number leaves twice";
  assert outcome = LOST | s > head - WINDOW "a packet leaves behind the window";
  assert outcome != RECOVERED | value = data_of(s) "recovered data is wrong";
  left[s] := true;
end;

-- Group bookkeeping

procedure add_to_group (g: group_number; value: data_value);
begin
  if !groups[g].unrecoverable then
    groups[g].slot := groups[g].slot ^ value;
  end;
  if holes(g) = 0 & groups[g].parity then
    undefine groups[g].slot;
  end;
end;

procedure spoil_group (g: group_number);
begin
  groups[g].unrecoverable := true;
  undefine groups[g].slot;
end;

-- Window head

procedure write_fresh (s: media_number);
begin
  entries[s].state := MISSING;
  entries[s].retries := 0;
end;

-- A NACK and the retransmission that answers it travel as one message

procedure request (s: media_number);
begin
  if media_copies[s] < COPIES then
    media_copies[s] := media_copies[s] + 1;
  end;
end;

procedure declare_lost (s: media_number);
begin
  entries[s].state := LOST;
  undefine entries[s].retries;
  emit(s, LOST, 0);
end;

procedure advance_head (s: sequence);
begin
  -- Write every passed entry fresh
  for t: media_number do
    if t > head & t < s then
      assert entries[t].state = AHEAD "the head passes an entry that already has a state";
      write_fresh(t);
    end;
  end;

  -- Declare lost what leaves the window
  for t: media_number do
    if t > head - WINDOW & t <= s - WINDOW & entries[t].state = MISSING then
      declare_lost(t);
    end;
  end;

  head := s;
end;

-- Receiver

procedure accept (s: media_number);
begin
  entries[s].state := RECEIVED;
  undefine entries[s].retries;
  emit(s, RECEIVED, data_of(s));
  add_to_group(row_of(s), data_of(s));
  add_to_group(column_of(s), data_of(s));
end;

procedure receive_media (s: sequence);
begin
  if s <= head - WINDOW then
    -- Drop a late copy
  elsif s > head then
    advance_head(s);
    if s < MEDIA then
      write_fresh(s);
      accept(s);
    end;
  else
    switch entries[s].state
      case MISSING:
        accept(s);
      case RECEIVED, RECOVERED, LOST:
        -- Drop a duplicate
      else
        error "media packet in a state that expects none";
    end;
  end;
end;

procedure receive_errored_media (s: media_number);
begin
  -- Keep the head, because the sequence number itself is suspect
  if s > head | (in_window(s) & entries[s].state = MISSING) then
    spoil_group(row_of(s));
    spoil_group(column_of(s));
  end;
end;

procedure receive_fec (g: group_number);
var
  stale: boolean;
begin
  stale := true;
  for s: media_number do
    if is_member(s, g) & s > head - WINDOW then
      stale := false;
    end;
  end;

  if !stale then
    assert !groups[g].parity "second parity packet for one group";
    groups[g].parity := true;
    add_to_group(g, parity_of(g));
  end;
end;

-- Network

-- Every packet is in flight from the start, because the network may hold any of them for any time

-- Deliver or lose media packets

ruleset s: sequence do
  rule "deliver media packet"
    media_copies[s] > 0
  ==>
  begin
    media_copies[s] := media_copies[s] - 1;
    receive_media(s);
  end;
end;

-- One packet that can end in error is enough to spoil a row and a column
function may_fail (s: media_number): boolean;
begin
  return s = 1;
end;

ruleset s: media_number do
  rule "deliver errored media packet"
    media_copies[s] > 0 & may_fail(s)
  ==>
  begin
    media_copies[s] := media_copies[s] - 1;
    receive_errored_media(s);
  end;

  -- The last packet stands for the traffic that follows and is never lost
  rule "lose media packet"
    media_copies[s] > 0
  ==>
  begin
    media_copies[s] := media_copies[s] - 1;
  end;
end;

-- Deliver or lose FEC packets

ruleset g: group_number do
  rule "deliver FEC packet"
    fec_in_flight[g]
  ==>
  begin
    fec_in_flight[g] := false;
    receive_fec(g);
  end;

  rule "lose FEC packet"
    fec_in_flight[g]
  ==>
  begin
    fec_in_flight[g] := false;
  end;
end;

-- Recovery

ruleset g: group_number do
  rule "recover single hole"
    can_recover(g)
  ==>
  var
    hole: media_number;
    other: group_number;
    value: data_value;
  begin
    hole := hole_of(g);
    value := groups[g].slot;
    for s: media_number do
      if is_member(s, g) & s != hole & entries[s].state = RECOVERED then
        cascaded := true;
      end;
    end;
    entries[hole].state := RECOVERED;
    undefine entries[hole].retries;
    emit(hole, RECOVERED, value);
    undefine groups[g].slot;

    -- Feed the recovered packet into its other group
    if row_of(hole) = g then
      other := column_of(hole);
    else
      other := row_of(hole);
    end;
    add_to_group(other, value);
  end;
end;

-- Deadline of a missing entry

ruleset s: media_number do
  rule "deadline passes"
    in_window(s)
    & entries[s].state = MISSING
    & !can_recover(row_of(s))
    & !can_recover(column_of(s))
  ==>
  begin
    if entries[s].retries = RETRIES then
      declare_lost(s);
    else
      -- Request this entry and every following one not yet requested
      for t: media_number do
        if t > s & in_window(t) & entries[t].state = MISSING & entries[t].retries = 0 then
          entries[t].retries := 1;
          request(t);
        end;
      end;
      entries[s].retries := entries[s].retries + 1;
      request(s);
    end;
  end;
end;

-- End of the stream

rule "stream complete"
  forall s: media_number do left[s] end
==>
begin
end;

startstate
begin
  head := -1;
  cascaded := false;
  for s: sequence do
    media_copies[s] := 1;
  end;
  for s: media_number do
    entries[s].state := AHEAD;
    undefine entries[s].retries;
    left[s] := false;
  end;
  for g: group_number do
    fec_in_flight[g] := true;
    groups[g].parity := false;
    groups[g].unrecoverable := false;
    groups[g].slot := 0;
  end;
end;

-- Properties

invariant "passed entries have left"
  forall s: media_number do
    s <= head - WINDOW -> left[s]
  end;

invariant "resolved entries have left"
  forall s: media_number do
    (entries[s].state = RECEIVED | entries[s].state = RECOVERED | entries[s].state = LOST) -> left[s]
  end;

liveness "every sequence number leaves"
  forall s: media_number do left[s] end;

cover "recovery from a recovered packet"
  cascaded;

cover "late copy of a lost packet"
  exists s: media_number do entries[s].state = LOST & media_copies[s] > 0 end;
