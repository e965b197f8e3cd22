-- HARQ decision and controller pipeline

const
  SEQUENCES: 16;
  HALF: 8;
  ENTRIES: 4;
  AHEAD: 3;
  GROUPS: 2;
  MEMBERS: 2;
  IDENTITIES: 5;
  RETRIES: 2;
  FIRST_DEADLINE: 1;
  LONGEST_DEADLINE: 4;
  RECOVERY_CYCLES: 1;

type
  sequence: 0..SEQUENCES - 1;
  distance: 0..SEQUENCES - 1;
  table_index: 0..ENTRIES - 1;
  group_number: 0..GROUPS - 1;
  member_number: 0..MEMBERS - 1;
  identity: 0..IDENTITIES - 1;
  data_value: 0..15;
  retry_count: 0..RETRIES;
  deadline_count: 0..LONGEST_DEADLINE;
  range_count: 0..HALF;

  scenario_kind: enum { COLLIDE, CORRUPT, EGRESS, OUTAGE };
  entry_state: enum { MISSING, STORED, ARRIVING, RECEIVED, RECOVERED, LOST };
  fate_kind: enum { GOOD, ERRORED, CORRUPTED, TRUNCATED };
  packet_kind: enum { MEDIA, FEC };

  entry: record
    number: sequence;
    state: entry_state;
    owed: boolean;
    pending: boolean;
    retries: retry_count;
    deadline: deadline_count;
  end;

  fec_group: record
    marks: array [member_number] of boolean;
    holes: 0..MEMBERS;
    parity: boolean;
    unrecoverable: boolean;
    slot: data_value;
  end;

  -- A packet between two pipeline stages
  stage: record
    valid: boolean;
    kind: packet_kind;
    number: sequence;
    fate: fate_kind;
    resent: boolean;
    accepted: boolean;
    ahead: boolean;
    replay: boolean;
    far: boolean;
    trailing: 0..1;
  end;

  network_copies: record
    original: boolean;
    resent: boolean;
  end;

var
  scenario: scenario_kind;
  network: array [identity] of network_copies;

  head: sequence;
  table: array [table_index] of entry;
  sweep_first: sequence;
  sweep_count: range_count;
  candidate_valid: boolean;
  candidate: sequence;

  groups: array [group_number] of fec_group;

  incoming: stage;
  finish: stage;

  scanner: table_index;
  expiry_valid: boolean;
  expiry_number: sequence;
  recovery_busy: boolean;
  recovery_group: group_number;
  recovery_hole: sequence;
  recovery_left: 0..RECOVERY_CYCLES;

  left: array [sequence] of boolean;

-- Stream of each scenario

function is_media (p: identity): boolean;
begin
  if scenario = OUTAGE then
    return p < 4;
  end;
  return p < 3;
end;

function is_fec (p: identity): boolean;
begin
  switch scenario
    case COLLIDE: return p >= 3;
    case OUTAGE: return false;
    else return p = 3;
  end;
end;

function sequence_of (p: identity): sequence;
begin
  if scenario = OUTAGE then
    switch p
      case 0: return 6;
      case 1: return 7;
      case 2: return 8;
      else return 3;
    end;
  end;
  return p;
end;

function group_of_fec (p: identity): group_number;
begin
  return p - 3;
end;

function expected (s: sequence): boolean;
begin
  if scenario = OUTAGE then
    return s >= 2 & s <= 8;
  end;
  return s <= 2;
end;

-- The last packet stands for the traffic that follows, so it repeats until it leaves
function is_last (p: identity): boolean;
begin
  return p = 2;
end;

function lossable (p: identity): boolean;
begin
  switch scenario
    case OUTAGE: return p = 0 | p = 3;
    else return !is_last(p);
  end;
end;

function fate_allowed (p: identity; fate: fate_kind): boolean;
begin
  switch fate
    case GOOD: return true;
    case ERRORED: return scenario = CORRUPT & p = 1;
    case CORRUPTED: return scenario = CORRUPT & p = 1;
    case TRUNCATED: return scenario = EGRESS & p = 0;
  end;
end;

-- Groups: row group 0 holds 0 and 1, column group 1 holds 1 and 2

function has_groups (s: sequence): boolean;
begin
  if scenario = OUTAGE then
    return false;
  end;
  if scenario = COLLIDE then
    return s <= 2;
  end;
  return s <= 1;
end;

function in_row (s: sequence): boolean;
begin
  return has_groups(s) & s <= 1;
end;

function in_column (s: sequence): boolean;
begin
  return has_groups(s) & s >= 1 & scenario = COLLIDE;
end;

function member_of (s: sequence; g: group_number): member_number;
begin
  if g = 0 then
    return s;
  end;
  return s - 1;
end;

function sequence_of_member (g: group_number; m: member_number): sequence;
begin
  return g + m;
end;

function data_of (s: sequence): data_value;
begin
  return 1 << (s % 4);
end;

function parity_of (g: group_number): data_value;
begin
  return data_of(g) ^ data_of(g + 1);
end;

-- Window arithmetic

function ahead_by (s: sequence): distance;
begin
  return (s + SEQUENCES - head) % SEQUENCES;
end;

function behind_by (s: sequence): distance;
begin
  return (head + SEQUENCES - s) % SEQUENCES;
end;

function in_window (s: sequence): boolean;
begin
  return behind_by(s) < ENTRIES;
end;

function is_swept (s: sequence): boolean;
begin
  return sweep_count = 0 | (s + SEQUENCES - sweep_first) % SEQUENCES >= sweep_count;
end;

-- A stored entry was received and XORed but not delivered
function is_open (i: table_index): boolean;
begin
  return table[i].state = MISSING | table[i].state = STORED;
end;

function holds (s: sequence): boolean;
begin
  return table[s % ENTRIES].number = s;
end;

function in_flight (s: sequence; k: packet_kind): boolean;
begin
  return finish.valid & finish.accepted & finish.kind = k & finish.number = s;
end;

-- Output to the sink

procedure emit (s: sequence; outcome: entry_state; value: data_value);
begin
  assert !left[s] "a sequence number leaves twice";
  assert outcome != RECOVERED | value = data_of(s) "recovered data is wrong";
  left[s] := true;
end;

-- Group bookkeeping

procedure mark (s: sequence);
begin
  if in_row(s) then
    groups[0].marks[member_of(s, 0)] := true;
  end;
  if in_column(s) then
    groups[1].marks[member_of(s, 1)] := true;
  end;
end;

procedure count_member (g: group_number; value: data_value);
begin
  assert groups[g].holes > 0 "a packet is counted into its group twice";
  groups[g].holes := groups[g].holes - 1;
  if groups[g].unrecoverable then
    return;
  end;
  if groups[g].holes = 0 & !(recovery_busy & recovery_group = g) then
    undefine groups[g].slot;
  else
    groups[g].slot := groups[g].slot ^ value;
  end;
end;

procedure spoil_groups (s: sequence);
begin
  for g: group_number do
    if (g = 0 & in_row(s)) | (g = 1 & in_column(s)) then
      groups[g].unrecoverable := true;
      undefine groups[g].slot;
    end;
  end;
end;

procedure count_packet (s: sequence);
begin
  if in_row(s) then
    count_member(0, data_of(s));
  end;
  if in_column(s) then
    count_member(1, data_of(s));
  end;
end;

-- Sequence table writes

procedure write_fresh (s: sequence);
var
  i: table_index;
begin
  i := s % ENTRIES;
  table[i].number := s;
  table[i].owed := false;
  if in_flight(s, MEDIA) then
    table[i].state := ARRIVING;
  else
    table[i].state := MISSING;
  end;
  table[i].pending := false;
  table[i].retries := 0;
  table[i].deadline := FIRST_DEADLINE;
end;

procedure settle (i: table_index; state: entry_state);
begin
  table[i].state := state;
  undefine table[i].pending;
  undefine table[i].retries;
  undefine table[i].deadline;
end;

procedure declare_lost (s: sequence);
begin
  emit(s, LOST, 0);
  mark(s);
  if holds(s) then
    settle(s % ENTRIES, LOST);
  end;
end;

-- Free an entry for a new number, declaring its old one lost, and the number that the old one still owes
procedure evict (s: sequence);
var
  i: table_index;
begin
  i := s % ENTRIES;
  if table[i].number != s & table[i].owed then
    declare_lost((table[i].number + SEQUENCES - ENTRIES) % SEQUENCES);
  end;
  if table[i].number != s & is_open(i) then
    declare_lost(table[i].number);
  end;
end;

-- Free an unswept entry for a new number. An open number a window below is left to the sweep, which declares it when
-- it passes the new number, so the sweep is the only writer that declares the numbers the head passes.
procedure replace_unswept (s: sequence);
var
  i: table_index;
  owes: boolean;
begin
  i := s % ENTRIES;
  owes := !table[i].owed & is_open(i) & table[i].number = (s + SEQUENCES - ENTRIES) % SEQUENCES;
  if !owes then
    evict(s);
  end;
  write_fresh(s);
  table[i].owed := owes;
end;

-- Window head

-- A head advance must not pass numbers that the sweep has not written yet
function can_commit (s: sequence): boolean;
begin
  return sweep_count = 0
       | (sweep_first + SEQUENCES - ((s + SEQUENCES - ENTRIES + 1) % SEQUENCES)) % SEQUENCES < HALF;
end;

procedure commit_head (s: sequence; dropped: boolean);
var
  step: distance;
begin
  step := ahead_by(s);

  -- Send one marker for the numbers that never enter the window
  if step > ENTRIES then
    for k: distance do
      if k >= 1 & k <= step - ENTRIES then
        emit((head + k) % SEQUENCES, LOST, 0);
      end;
    end;
  end;

  -- Extend the pending range to the new head
  if sweep_count = 0 then
    if step > ENTRIES then
      sweep_first := (s + SEQUENCES - ENTRIES + 1) % SEQUENCES;
    else
      sweep_first := (head + 1) % SEQUENCES;
    end;
  end;
  sweep_count := (s + SEQUENCES - sweep_first) % SEQUENCES;
  if dropped then
    sweep_count := sweep_count + 1;
  end;
  if sweep_count = 0 then
    undefine sweep_first;
  end;
  head := s;
end;

-- Decision stage

procedure decide_media (var decide: stage);
var
  s: sequence;
  i: table_index;
begin
  s := decide.number;
  i := s % ENTRIES;
  decide.accepted := false;
  decide.ahead := false;
  decide.replay := false;
  decide.far := false;

  if in_flight(s, MEDIA) then
    -- Drop a copy of a packet still in the delay line
  elsif in_window(s) then
    if !is_swept(s) & !holds(s) then
      replace_unswept(s);
    end;
    assert holds(s) "an entry inside the window holds another sequence number";
    if is_open(i) then
      decide.replay := table[i].state = STORED;
      table[i].state := ARRIVING;
      decide.accepted := true;
      if !decide.replay then
        mark(s);
      end;
    end;
  elsif ahead_by(s) <= AHEAD then
    -- Leave the entry alone, because it still holds an older number inside the window
    decide.accepted := true;
    decide.ahead := true;
    mark(s);
  else
    -- Drop a far packet, and keep its number until its end for a jump
    decide.far := true;
  end;
end;

procedure decide_fec (var decide: stage);
var
  g: group_number;
begin
  g := decide.number;
  decide.accepted := !groups[g].parity & !in_flight(g, FEC);
end;

-- Packet end

function confirms (s: sequence): boolean;
begin
  return candidate_valid & (s + SEQUENCES - candidate) % SEQUENCES <= AHEAD;
end;

procedure discard_candidate ();
begin
  candidate_valid := false;
  undefine candidate;
end;

-- Commit a jump that a second far packet confirms, or hold this one as the candidate
procedure judge_jump (s: sequence);
begin
  if confirms(s) & can_commit(s) then
    assert finish.fate != CORRUPTED "head moved by a corrupted sequence number";
    commit_head(s, true);
    discard_candidate();
  elsif ahead_by(s) < HALF then
    candidate_valid := true;
    candidate := s;
  else
    discard_candidate();
  end;
end;

procedure finish_media ();
var
  s: sequence;
  i: table_index;
  good: boolean;
  step: distance;
begin
  s := finish.number;
  i := s % ENTRIES;
  good := finish.fate = GOOD | finish.fate = TRUNCATED;

  -- End a far packet, which carries nothing but its number
  if finish.far then
    if good then
      judge_jump(s);
    else
      discard_candidate();
    end;
    return;
  end;

  -- Drop the candidate at any other good end, which moves the head as usual
  if good then
    discard_candidate();
  end;

  -- Commit a head advance at a good end
  step := ahead_by(s);
  if good & step >= 1 & step < HALF then
    if !can_commit(s) then
      -- End it with err, because the sweep has not written the entries it would push out
      spoil_groups(s);
      return;
    end;
    assert finish.fate != CORRUPTED "head moved by a corrupted sequence number";
    commit_head(s, false);
  end;

  -- End a packet that fell behind the window in the delay line
  if !in_window(s) & ahead_by(s) >= HALF then
    if good & !finish.replay then
      count_packet(s);
    elsif !finish.replay then
      spoil_groups(s);
    end;

    -- A packet decided ahead is in the jump's marker already, so it ends with err
    if finish.ahead then
      return;
    end;
    if finish.fate = GOOD then
      emit(s, RECEIVED, data_of(s));
    else
      declare_lost(s);
    end;
    return;
  end;

  -- Send an errored packet's entry back to its state before the packet, due at once
  if !good then
    if !finish.replay then
      spoil_groups(s);
    end;
    if holds(s) then
      if finish.replay then
        table[i].state := STORED;
      else
        table[i].state := MISSING;
      end;
      table[i].deadline := 0;
    end;
    return;
  end;

  -- Count the packet into its groups once, and deliver it unless the egress truncated it
  if !finish.replay then
    count_packet(s);
  end;
  if finish.fate != TRUNCATED then
    emit(s, RECEIVED, data_of(s));
  end;

  if in_window(s) then
    if !holds(s) & !is_swept(s) then
      replace_unswept(s);
    elsif !holds(s) then
      evict(s);
      table[i].number := s;
      table[i].owed := false;
      table[i].pending := false;
      table[i].retries := 0;
    end;
    if finish.fate = TRUNCATED then
      table[i].state := STORED;
      table[i].deadline := 0;
    else
      settle(i, RECEIVED);
    end;
  end;
end;

procedure finish_fec ();
var
  g: group_number;
begin
  g := finish.number;
  if finish.fate = GOOD then
    groups[g].parity := true;
    if !groups[g].unrecoverable & groups[g].holes > 0 then
      groups[g].slot := groups[g].slot ^ parity_of(g);
    end;
  else
    groups[g].unrecoverable := true;
    undefine groups[g].slot;
  end;
end;

-- Controller

function hole_of (g: group_number): sequence;
var
  hole: sequence;
begin
  for m: member_number do
    if !groups[g].marks[m] then
      hole := sequence_of_member(g, m);
    end;
  end;
  return hole;
end;

function can_recover (g: group_number): boolean;
var
  open: 0..MEMBERS;
begin
  if scenario = OUTAGE | (g = 1 & scenario != COLLIDE) then
    return false;
  end;
  open := 0;
  for m: member_number do
    if !groups[g].marks[m] then
      open := open + 1;
    end;
  end;
  return groups[g].parity
       & !groups[g].unrecoverable
       & groups[g].holes = 1
       & open = 1
       & in_window(hole_of(g))
       & is_swept(hole_of(g));
end;

procedure start_recovery (g: group_number);
var
  hole: sequence;
begin
  hole := hole_of(g);
  recovery_busy := true;
  recovery_group := g;
  recovery_hole := hole;
  recovery_left := RECOVERY_CYCLES;
  mark(hole);

  -- Write the recovered flag so that a copy decided later is dropped
  assert holds(hole) "recovery of a number the table does not hold";
  settle(hole % ENTRIES, RECOVERED);
end;

procedure finish_recovery ();
var
  g: group_number;
  hole: sequence;
  value: data_value;
begin
  g := recovery_group;
  hole := recovery_hole;
  value := groups[g].slot;
  emit(hole, RECOVERED, value);

  groups[g].holes := 0;
  undefine groups[g].slot;
  if in_row(hole) & g != 0 then
    count_member(0, value);
  end;
  if in_column(hole) & g != 1 then
    count_member(1, value);
  end;

  recovery_busy := false;
  undefine recovery_group;
  undefine recovery_hole;
  undefine recovery_left;
end;

procedure request (s: sequence);
var
  i: table_index;
begin
  i := s % ENTRIES;
  table[i].pending := true;
  table[i].retries := table[i].retries + 1;
  table[i].deadline := FIRST_DEADLINE << table[i].retries;
  for q: identity do
    if is_media(q) & sequence_of(q) = s then
      network[q].resent := true;
    end;
  end;
end;

function can_request (s: sequence): boolean;
var
  i: table_index;
begin
  i := s % ENTRIES;
  return in_window(s)
       & is_swept(s)
       & holds(s)
       & is_open(i)
       & table[i].retries < RETRIES;
end;

procedure handle_expiry (s: sequence);
var
  t: sequence;
begin
  -- Reread the entry, because it may have changed since the scanner read it
  if !(in_window(s) & is_swept(s) & holds(s)) then
    return;
  end;
  if !is_open(s % ENTRIES) | table[s % ENTRIES].deadline != 0 then
    return;
  end;

  if table[s % ENTRIES].retries = RETRIES then
    declare_lost(s);
    return;
  end;

  -- Name the base and every following entry that is still missing
  request(s);
  for k: distance do
    t := (s + k) % SEQUENCES;
    if k >= 1 & k < ENTRIES & behind_by(t) < behind_by(s) then
      if can_request(t) then
        if !table[t % ENTRIES].pending | table[t % ENTRIES].deadline = 0 then
          request(t);
        end;
      end;
    end;
  end;
end;

procedure tick_deadlines ();
begin
  for i: table_index do
    if is_open(i) & in_window(table[i].number) then
      if table[i].deadline > 0 then
        table[i].deadline := table[i].deadline - 1;
      end;
    end;
  end;
end;

procedure scan ();
var
  s: sequence;
begin
  if expiry_valid then
    return;
  end;
  s := table[scanner].number;
  if in_window(s) & is_swept(s) & is_open(scanner) then
    if table[scanner].deadline = 0 then
      expiry_valid := true;
      expiry_number := s;
    end;
  end;
  scanner := (scanner + 1) % ENTRIES;
end;

procedure sweep ();
var
  s: sequence;
begin
  if sweep_count = 0 then
    return;
  end;
  s := sweep_first;
  assert in_window(s) "the sweep fell behind the window";
  if !holds(s) then
    evict(s);
    write_fresh(s);
  elsif table[s % ENTRIES].owed then
    declare_lost((s + SEQUENCES - ENTRIES) % SEQUENCES);
    table[s % ENTRIES].owed := false;
  end;
  sweep_first := (sweep_first + 1) % SEQUENCES;
  sweep_count := sweep_count - 1;
  if sweep_count = 0 then
    undefine sweep_first;
  end;
end;

procedure clear_stage (var word: stage);
begin
  word.valid := false;
  undefine word.kind;
  undefine word.number;
  undefine word.fate;
  undefine word.resent;
  undefine word.accepted;
  undefine word.ahead;
  undefine word.replay;
  undefine word.far;
  undefine word.trailing;
end;

-- One core clock cycle

procedure cycle (start: boolean; p: identity; resent: boolean; fate: fate_kind; flip: distance; length: 1..2);
var
  controller_busy: boolean;
  started: boolean;
begin
  controller_busy := false;

  -- End the packet in the last stage
  if finish.valid & finish.trailing = 0 then
    if finish.kind = MEDIA then
      finish_media();
    else
      finish_fec();
    end;
    clear_stage(finish);
    controller_busy := true;
  elsif finish.valid then
    finish.trailing := 0;
  end;

  -- End a recovery
  if recovery_busy & !controller_busy then
    if recovery_left > 1 then
      recovery_left := recovery_left - 1;
    else
      finish_recovery();
      controller_busy := true;
    end;
  end;

  -- Hand an expired entry to the controller
  if expiry_valid & !controller_busy then
    started := false;
    for k: group_number do
      if !started & !recovery_busy & can_recover(k) then
        if hole_of(k) = expiry_number then
          start_recovery(k);
          started := true;
        end;
      end;
    end;
    if !started then
      handle_expiry(expiry_number);
    end;
    expiry_valid := false;
    undefine expiry_number;
    controller_busy := true;
  end;

  -- Start a recovery in a free controller cycle
  if !controller_busy & !recovery_busy then
    started := false;
    for k: group_number do
      if !started & can_recover(k) then
        start_recovery(k);
        started := true;
      end;
    end;
  end;

  -- Decide the word from the parser
  if incoming.valid then
    if incoming.kind = MEDIA then
      decide_media(incoming);
    else
      decide_fec(incoming);
    end;
  end;
  if incoming.valid & (incoming.accepted | incoming.far) then
    assert !finish.valid "two packets in the delay line";
    finish := incoming;
  end;
  clear_stage(incoming);

  -- Take a new packet from the network
  if start then
    incoming.valid := true;
    incoming.fate := fate;
    incoming.resent := resent;
    incoming.accepted := false;
    incoming.ahead := false;
    incoming.replay := false;
    incoming.far := false;
    incoming.trailing := length - 1;
    if is_fec(p) then
      incoming.kind := FEC;
      incoming.number := group_of_fec(p);
    else
      incoming.kind := MEDIA;
      incoming.number := (sequence_of(p) + flip) % SEQUENCES;
    end;
    if resent then
      network[p].resent := false;
    elsif !is_last(p) then
      network[p].original := false;
    end;
  end;

  -- Run the background units
  sweep();
  scan();
  tick_deadlines();
end;

-- Clock with the network's choice of input

rule "idle cycle"
  true
==>
begin
  cycle(false, 0, false, GOOD, 0, 1);
end;

-- The ingress is busy for a packet's second word
function ingress_free (): boolean;
begin
  return !(incoming.valid & incoming.trailing = 1);
end;

ruleset p: identity; resent: boolean; fate: fate_kind; length: 1..2 do
  rule "packet starts"
    ingress_free()
    & ((resent & network[p].resent) | (!resent & network[p].original))
    & (length = 1 | is_media(p))
    & !(is_last(p) & left[sequence_of(p)])
    & fate_allowed(p, fate)
    & fate != CORRUPTED
  ==>
  begin
    cycle(true, p, resent, fate, 0, length);
  end;
end;

ruleset p: identity; bit: 0..3 do
  rule "corrupted packet starts"
    ingress_free() & network[p].original & fate_allowed(p, CORRUPTED)
  ==>
  begin
    cycle(true, p, false, CORRUPTED, ((sequence_of(p) ^ (1 << bit)) + SEQUENCES - sequence_of(p)) % SEQUENCES, 1);
  end;
end;

ruleset p: identity do
  rule "network loses a copy"
    lossable(p) & (network[p].original | network[p].resent)
  ==>
  begin
    if network[p].original then
      network[p].original := false;
    else
      network[p].resent := false;
    end;
  end;
end;

-- Start after a stretch of received traffic

ruleset kind: scenario_kind do
  startstate
  begin
    scenario := kind;
    if kind = OUTAGE then
      head := 1;
    else
      head := 15;
    end;

    for i: table_index do
      table[i].number := (head + SEQUENCES - (head + ENTRIES - i) % ENTRIES) % SEQUENCES;
      settle(i, RECEIVED);
      table[i].owed := false;
    end;
    for s: sequence do
      left[s] := !expected(s);
    end;
    for p: identity do
      network[p].original := is_media(p) | is_fec(p);
      network[p].resent := false;
    end;
    for g: group_number do
      for m: member_number do
        groups[g].marks[m] := false;
      end;
      groups[g].holes := MEMBERS;
      groups[g].parity := false;
      groups[g].unrecoverable := false;
      groups[g].slot := 0;
    end;

    sweep_count := 0;
    undefine sweep_first;
    candidate_valid := false;
    undefine candidate;
    clear_stage(incoming);
    clear_stage(finish);
    scanner := 0;
    expiry_valid := false;
    undefine expiry_number;
    recovery_busy := false;
    undefine recovery_group;
    undefine recovery_hole;
    undefine recovery_left;
  end;
end;

-- Properties

invariant "entries inside the window hold their own numbers"
  forall s: sequence do
    (in_window(s) & is_swept(s)) -> holds(s)
  end;

invariant "numbers behind the window have left once the sweep passes their entries"
  forall s: sequence do
    (behind_by(s) >= ENTRIES & behind_by(s) < HALF & expected(s) & is_swept((s + ENTRIES) % SEQUENCES))
    -> left[s]
  end;

liveness "every sequence number leaves"
  forall s: sequence do left[s] end;

cover "two-dimensional recovery"
  recovery_busy & recovery_group = 0 & recovery_hole = 0 & table[1].state = RECOVERED;

cover "recovery through a truncated member"
  scenario = EGRESS & recovery_busy & table[0].state = STORED;

cover "copy of a stored packet"
  finish.valid & finish.replay;

cover "corrupted number accepted"
  finish.valid & finish.fate = CORRUPTED;

cover "jump candidate"
  candidate_valid;

cover "decision during a sweep"
  sweep_count > 0 & finish.valid & finish.kind = MEDIA;

cover "loss owed to the sweep"
  exists i: table_index do table[i].owed end;

-- A packet requested once gives an RTT sample, whichever copy it is
cover "RTT sample from a late original"
  finish.valid & finish.accepted & !finish.resent & finish.fate = GOOD
  & holds(finish.number) & table[finish.number % ENTRIES].state = ARRIVING
  & !isundefined(table[finish.number % ENTRIES].retries)
  & table[finish.number % ENTRIES].retries = 1;
