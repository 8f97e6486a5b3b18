-- Scheat-ILX release loop

-- The model is cut down to finish within the time limit, and it leaves out the following.
-- Three lanes, two ports and three slots run with XBAR_STAGES = 1, a metaframe of MF words,
-- word tags modulo TAGS, buffers of DEPTH words, a deskew window of WINDOW words and an idle
-- limit of IDLE_LIMIT cycles. Lanes stay within SKEW words of one another and write at most
-- one word a cycle in any pattern, which covers the real 0.75.
-- Lanes are always locked and enabled, so lock loss, lane enables and the disabled lane that
-- follows its released port are not modelled. Words carry no payload, since a tag and an owner
-- identify them, only the skip flag that the read register takes from the word.
-- Skip words sit at fixed metaframe positions of each lane (SkipWord), chosen so that every map
-- reads rows of skip words, rows with some skip words and rows with none. Other placements of
-- skip words are not tried.
-- The status count saturates at three, so the stale-row drop is left out. With a window of one
-- word no member can hold four words beyond the reads in flight in any case.
-- A run has at most COMMITS commits, each from a fixed set: port 0 reversed, port 0 on all three
-- lanes (refused), port 1 off, and port 1 off followed by port 0 on all three lanes. A commit is
-- checked and applied in the cycle it is taken, so the wait of a sync row on a commit in check
-- is left out.

const
  LANES: 3;
  PORTS: 2;
  SLOTS: 3;
  MF: 4;
  TAGS: 8;
  DEPTH: 6;
  WINDOW: 1;
  SKEW: 2;
  IDLE_LIMIT: 2;
  SETTLE: 3;
  COMMITS: 1;

  -- rules under test; set one false to see its counterexample
  TIMEOUT_FIRST: true;
  FLUSH_GUARD: true;
  ADDED_LANE_HUNT: true;
  SKIP_ON_ROW_BANK: true;
  SKIP_ALL_MEMBERS: true;
  SKIP_ROW_COUNTED: true;

  -- rules that no run of this model needs, kept to match the design
  COMMIT_GUARD_ANY_PORT: true;
  FLUSH_ON_JOIN: true;

  MODE_NONE: 0;
  MODE_HUNT: 1;
  MODE_RUN: 2;

  DISABLED: 0;
  HUNT: 1;
  RELEASED: 2;

  M_OFF: 0;
  M_AB: 1;
  M_BA: 2;
  M_ABC: 3;
  M_C: 4;
  M_B1: 5;
  M_C0: 6;

type
  Lane: 0..LANES-1;
  Port: 0..PORTS-1;
  Slot: 0..SLOTS-1;
  Tag: 0..TAGS-1;
  Count: 0..DEPTH;
  MapId: 0..6;
  Choice: 0..4;

  Word: record
    valid: boolean;
    tag: Tag;
    owner: Port;
    skip: boolean;
  end;

  LaneState: record
    next: Tag;
    count: Count;
    mode: 0..2;
    read: boolean;
    read_previous: boolean;
    flush: boolean;
    expect_sync: boolean;
    owner: Port;
    st_count: 0..3;
    st_hold: boolean;
    st_over_window: boolean;
    st_overflow: boolean;
    st_misaligned: boolean;
    macro: Word;
    read_register: Word;
  end;

  RowStage: record
    go: boolean;
    bank: 0..1;
  end;

  PortState: record
    state: 0..2;
    bank: 0..1;
    banks: array [0..1] of MapId;
    pending: boolean;
    row: 0..MF-1;
    idle: 0..IDLE_LIMIT;
    guard: 0..SETTLE;
    last_valid: boolean;
    last: Tag;
    aligner: RowStage;
    issue: RowStage;
    reading: RowStage;
  end;

var
  lane: array [Lane] of LaneState;
  port: array [Port] of PortState;
  queued: boolean;
  queued_port: Port;
  queued_map: MapId;
  follow: boolean;
  commits_left: 0..COMMITS;

-- port map table

function MapLength(m: MapId): 0..3;
begin
  switch m
  case M_OFF: return 0;
  case M_AB, M_BA: return 2;
  case M_ABC: return 3;
  else return 1;
  endswitch;
end;

function MapFirst(m: MapId): Slot;
begin
  switch m
  case M_C: return 2;
  case M_B1: return 1;
  else return 0;
  endswitch;
end;

function MapLane(m: MapId; k: 0..2): Lane;
begin
  switch m
  case M_BA: return 1 - k;
  case M_C, M_C0: return 2;
  case M_B1: return 1;
  else return k;
  endswitch;
end;

function InMap(m: MapId; l: Lane): boolean;
begin
  switch m
  case M_OFF: return false;
  case M_AB, M_BA: return l != 2;
  case M_ABC: return true;
  case M_B1: return l = 1;
  else return l = 2;
  endswitch;
end;

function SlotInMap(m: MapId; s: Slot): boolean;
begin
  return MapLength(m) > 0 & s >= MapFirst(m) & s < MapFirst(m) + MapLength(m);
end;

function Overlap(a: MapId; b: MapId): boolean;
begin
  return (exists l: Lane do InMap(a, l) & InMap(b, l) endexists)
       | (exists s: Slot do SlotInMap(a, s) & SlotInMap(b, s) endexists);
end;

-- choice 4 turns port 1 off and then gives its lane and slot to port 0
function CommitPort(c: Choice): Port;
begin
  if c >= 3 then return 1; else return 0; endif;
end;

function CommitMap(c: Choice): MapId;
begin
  switch c
  case 1: return M_BA;
  case 2: return M_ABC;
  else return M_OFF;
  endswitch;
end;

-- lane streams: the sync word at position 0, a skip word on every lane at position 1 and on two
-- lanes at positions 2 and 3
function SkipWord(l: Lane; t: Tag): boolean;
begin
  switch t % MF
  case 1: return true;
  case 2: return l != 1;
  case 3: return l != 2;
  else return false;
  endswitch;
end;

-- lane functions

function Head(l: Lane): Tag;
begin
  return (lane[l].next + TAGS - lane[l].count) % TAGS;
end;

function Distance(a: Tag; b: Tag): -4..3;
var d: 0..TAGS-1;
begin
  d := (a + TAGS - b) % TAGS;
  if d >= 4 then return d - TAGS; else return d; endif;
end;

function Member(p: Port; l: Lane): boolean;
begin
  return port[p].state != DISABLED & InMap(port[p].banks[port[p].bank], l);
end;

function Available(l: Lane): boolean;
var in_flight: 0..2;
begin
  in_flight := 0;
  if lane[l].read then in_flight := in_flight + 1; endif;
  if lane[l].read_previous then in_flight := in_flight + 1; endif;
  return lane[l].st_count >= in_flight + 1;
end;

function AllAvailable(m: MapId): boolean;
begin
  return forall l: Lane do !InMap(m, l) | Available(l) endforall;
end;

function SkipFlag(l: Lane): boolean;
begin
  if lane[l].read_register.valid then return lane[l].read_register.skip; endif;
  return false;
end;

function BankBusy(p: Port; b: 0..1): boolean;
begin
  return (port[p].aligner.go & port[p].aligner.bank = b)
       | (port[p].issue.go & port[p].issue.bank = b)
       | (port[p].reading.go & port[p].reading.bank = b);
end;

-- slot stage with XBAR_STAGES = 1: every read word leaves on exactly one slot of its port,
-- unless its row is dropped as a row of skip words

procedure SlotStage();
var
  driven: array [Slot] of boolean;
  taken: array [Lane] of boolean;
  m: MapId;
  judged: MapId;
  l: Lane;
  s: Slot;
  row_tag: Tag;
  drop: boolean;
  skip_row: boolean;
begin
  for s2: Slot do driven[s2] := false; endfor;
  for l2: Lane do taken[l2] := false; endfor;
  for p: Port do
    if port[p].reading.go then
      m := port[p].banks[port[p].reading.bank];
      if MapLength(m) = 0 then error "row issued under a disabled map"; endif;

      -- reduce the registered skip flags over the members of the row's bank
      if SKIP_ON_ROW_BANK then judged := m; else judged := port[p].banks[port[p].bank]; endif;
      if SKIP_ALL_MEMBERS then
        drop := forall l2: Lane do !InMap(judged, l2) | SkipFlag(l2) endforall;
      else
        drop := exists l2: Lane do InMap(judged, l2) & SkipFlag(l2) endexists;
      endif;

      skip_row := true;
      for k: 0..2 do
        if k < MapLength(m) then
          l := MapLane(m, k);
          s := MapFirst(m) + k;
          if !lane[l].read_register.valid then error "row word missing"; endif;
          if lane[l].read_register.owner != p then error "word of another port on the slot"; endif;
          if driven[s] then error "slot driven twice"; endif;
          if taken[l] then error "lane word on two slots"; endif;
          if !drop then driven[s] := true; endif;
          taken[l] := true;
          skip_row := skip_row & SkipWord(l, lane[l].read_register.tag);
          if k = 0 then
            row_tag := lane[l].read_register.tag;
          elsif lane[l].read_register.tag != row_tag then
            error "row words torn apart";
          endif;
        endif;
      endfor;

      -- shown and dropped rows together follow the lanes' order
      if drop & !skip_row then error "row dropped that holds a word other than a skip word"; endif;
      if !drop & skip_row then error "row of skip words shown"; endif;
      if port[p].last_valid & row_tag != (port[p].last + 1) % TAGS then
        error "rows out of order or a word lost";
      endif;
      port[p].last_valid := true;
      port[p].last := row_tag;
    endif;
  endfor;
  for l2: Lane do
    if lane[l2].read_register.valid & !taken[l2] then error "read word never left a slot"; endif;
  endfor;
end;

procedure Shift();
begin
  for l: Lane do
    lane[l].read_register := lane[l].macro;
  endfor;
  for p: Port do
    port[p].reading := port[p].issue;
    port[p].issue := port[p].aligner;
  endfor;
end;

-- buffers: pointers move on the controls the aligner registered a cycle ago

procedure Buffers(write: array [Lane] of boolean; var status: array [Lane] of LaneState);
var
  before: Count;
  sync_head: boolean;
begin
  for l: Lane do
    before := lane[l].count;
    sync_head := before > 0 & Head(l) % MF = 0;
    -- The aligner compares the count with at most three (two reads in flight), so it saturates there
    if before > 3 then status[l].st_count := 3; else status[l].st_count := before; endif;
    status[l].st_hold := lane[l].mode = MODE_HUNT & sync_head;
    status[l].st_over_window := status[l].st_hold & before >= WINDOW + 2;
    status[l].st_overflow := false;
    status[l].st_misaligned := false;
    undefine lane[l].macro;
    lane[l].macro.valid := false;

    if lane[l].read & lane[l].mode != MODE_RUN then error "read outside RUN"; endif;
    if lane[l].mode = MODE_NONE then
      lane[l].count := 0;
    elsif lane[l].flush then
      lane[l].count := 0;
    elsif lane[l].mode = MODE_HUNT then
      if before > 0 & !sync_head then lane[l].count := before - 1; endif;
    elsif lane[l].read then
      if before = 0 then error "read of an empty buffer"; endif;
      lane[l].macro.valid := true;
      lane[l].macro.tag := Head(l);
      lane[l].macro.owner := lane[l].owner;
      lane[l].macro.skip := SkipWord(l, Head(l));
      status[l].st_misaligned := sync_head != lane[l].expect_sync;
      -- Lanes stay within SKEW words of one another, well inside half a metaframe, so only a row
      -- counter out of step can expect the sync word in the wrong row.
      if status[l].st_misaligned then error "sync row out of place"; endif;
      lane[l].count := before - 1;
    endif;

    if write[l] then
      if lane[l].mode = MODE_NONE then
        -- dropped by rule
      elsif before = DEPTH & !lane[l].flush then
        status[l].st_overflow := true;
      else
        lane[l].count := lane[l].count + 1;
      endif;
      lane[l].next := (lane[l].next + 1) % TAGS;
    endif;
  endfor;
end;

-- aligners

procedure TakePending(p: Port; var flush: array [Lane] of boolean);
var old: MapId;
begin
  -- flush lanes that join the port
  old := M_OFF;
  if port[p].state != DISABLED then old := port[p].banks[port[p].bank]; endif;
  for l: Lane do
    if FLUSH_ON_JOIN & InMap(port[p].banks[1 - port[p].bank], l) & !InMap(old, l) then
      flush[l] := true;
    endif;
  endfor;

  port[p].bank := 1 - port[p].bank;
  port[p].pending := false;
  if MapLength(port[p].banks[port[p].bank]) > 0 then
    port[p].state := HUNT;
    if FLUSH_GUARD then port[p].guard := SETTLE; endif;
  else
    port[p].state := DISABLED;
    port[p].guard := 0;
    port[p].last_valid := false;
    undefine port[p].last;
  endif;
  undefine port[p].row;
  undefine port[p].idle;
end;

procedure Intake(var flush: array [Lane] of boolean);
var p: Port;
  spare: 0..1;
  refused: boolean;
begin
  if queued then
    p := queued_port;
    refused := false;
    for q: Port do
      if q != p & port[q].state != DISABLED then
        if Overlap(queued_map, port[q].banks[port[q].bank]) then refused := true; endif;
        if port[q].pending & Overlap(queued_map, port[q].banks[1 - port[q].bank]) then refused := true; endif;
      endif;
    endfor;
    spare := 1 - port[p].bank;
    if COMMIT_GUARD_ANY_PORT & (exists q: Port do BankBusy(q, 1 - port[q].bank) endexists) then
      -- hold unchecked while any bank that left service still has rows in flight
    elsif refused then
      queued := false;
    elsif !BankBusy(p, spare) then
      queued := false;
      port[p].banks[spare] := queued_map;
      port[p].pending := true;
      if port[p].state != RELEASED then TakePending(p, flush); endif;
    endif;
    if !queued then
      undefine queued_port;
      undefine queued_map;
    endif;

    -- queue the second commit of a pair
    if !queued & follow then
      queued := true;
      queued_port := 0;
      queued_map := M_ABC;
      follow := false;
    endif;
  endif;
end;

procedure Flush(p: Port; var flush: array [Lane] of boolean);
begin
  for l: Lane do
    if InMap(port[p].banks[port[p].bank], l) then flush[l] := true; endif;
  endfor;
  port[p].state := HUNT;
  undefine port[p].row;
  undefine port[p].idle;
  port[p].last_valid := false;
  undefine port[p].last;
  if FLUSH_GUARD then port[p].guard := SETTLE; endif;
end;

procedure ReadRow(p: Port; m: MapId; var read: array [Lane] of boolean;
                  var expect: array [Lane] of boolean);
begin
  for l: Lane do
    if InMap(m, l) then
      read[l] := true;
      expect[l] := port[p].row = 0;
      lane[l].owner := p;
    endif;
  endfor;
  port[p].aligner.go := true;
  port[p].aligner.bank := port[p].bank;
  -- Turned off, this stands for an aligner that spots skip rows at the buffer heads and does
  -- not count them.
  if SKIP_ROW_COUNTED | !(forall l: Lane do !InMap(m, l) | SkipWord(l, Head(l)) endforall) then
    port[p].row := (port[p].row + 1) % MF;
  endif;
  port[p].idle := 0;
end;

procedure Aligners();
var
  read: array [Lane] of boolean;
  flush: array [Lane] of boolean;
  expect: array [Lane] of boolean;
  m: MapId;
  new_map: MapId;
  all_hold: boolean;
  stop: boolean;
  added: boolean;
begin
  for l: Lane do read[l] := false; flush[l] := false; expect[l] := false; endfor;
  for p: Port do
    port[p].aligner.go := false;
    undefine port[p].aligner.bank;
  endfor;
  Intake(flush);

  for p: Port do
    m := port[p].banks[port[p].bank];
    if port[p].state = DISABLED then
      -- nothing to do
    elsif port[p].guard > 0 then
      port[p].guard := port[p].guard - 1;
    elsif port[p].state = HUNT then
      all_hold := forall l: Lane do !InMap(m, l) | lane[l].st_hold endforall;
      if (exists l: Lane do InMap(m, l) & lane[l].st_overflow endexists)
         | ((exists l: Lane do InMap(m, l) & lane[l].st_over_window endexists)
            & (TIMEOUT_FIRST | !all_hold)) then
        Flush(p, flush);
      elsif all_hold & AllAvailable(m) then
        port[p].state := RELEASED;
        port[p].row := 0;
        ReadRow(p, m, read, expect);
      endif;
    else
      stop := exists l: Lane do InMap(m, l) & (lane[l].st_misaligned | lane[l].st_overflow) endexists;
      if stop | port[p].idle = IDLE_LIMIT then
        Flush(p, flush);
        if port[p].pending then TakePending(p, flush); endif;
      else
        new_map := m;
        added := false;
        if port[p].pending & port[p].row = 0 then
          new_map := port[p].banks[1 - port[p].bank];
          added := exists l: Lane do InMap(new_map, l) & !InMap(m, l) endexists;
        endif;
        if new_map != m & (MapLength(new_map) = 0 | added & ADDED_LANE_HUNT) then
          TakePending(p, flush);
        elsif AllAvailable(new_map) then
          if new_map != m then
            port[p].bank := 1 - port[p].bank;
            port[p].pending := false;
          endif;
          ReadRow(p, new_map, read, expect);
        else
          port[p].idle := port[p].idle + 1;
        endif;
      endif;
    endif;
  endfor;

  -- lane controls
  for l: Lane do
    lane[l].read_previous := lane[l].read;
    lane[l].read := read[l];
    lane[l].flush := flush[l];
    lane[l].expect_sync := expect[l];
    if !read[l] then undefine lane[l].expect_sync; undefine lane[l].owner; endif;
    lane[l].mode := MODE_NONE;
    for p: Port do
      if Member(p, l) then
        if lane[l].mode != MODE_NONE then error "lane in two ports"; endif;
        if port[p].state = RELEASED then lane[l].mode := MODE_RUN; else lane[l].mode := MODE_HUNT; endif;
      endif;
    endfor;
  endfor;

  -- spare bank no longer needed
  for p: Port do
    if !port[p].pending & !BankBusy(p, 1 - port[p].bank) then
      undefine port[p].banks[1 - port[p].bank];
    endif;
  endfor;
end;

procedure Cycle(write: array [Lane] of boolean);
var status: array [Lane] of LaneState;
begin
  SlotStage();
  Shift();
  Buffers(write, status);
  Aligners();
  for l: Lane do
    lane[l].st_count := status[l].st_count;
    lane[l].st_hold := status[l].st_hold;
    lane[l].st_over_window := status[l].st_over_window;
    lane[l].st_overflow := status[l].st_overflow;
    lane[l].st_misaligned := status[l].st_misaligned;
  endfor;

  -- Shift every tag down by one metaframe so that equal states meet
  if lane[0].next >= MF then
    for l: Lane do
      lane[l].next := (lane[l].next + TAGS - MF) % TAGS;
      if lane[l].macro.valid then lane[l].macro.tag := (lane[l].macro.tag + TAGS - MF) % TAGS; endif;
      if lane[l].read_register.valid then
        lane[l].read_register.tag := (lane[l].read_register.tag + TAGS - MF) % TAGS;
      endif;
    endfor;
    for p: Port do
      if port[p].last_valid then port[p].last := (port[p].last + TAGS - MF) % TAGS; endif;
    endfor;
  endif;
end;

-- lanes keep within SKEW words of one another
function SkewAllowed(w0: boolean; w1: boolean; w2: boolean): boolean;
var next: array [Lane] of Tag;
begin
  next[0] := lane[0].next; next[1] := lane[1].next; next[2] := lane[2].next;
  if w0 then next[0] := (next[0] + 1) % TAGS; endif;
  if w1 then next[1] := (next[1] + 1) % TAGS; endif;
  if w2 then next[2] := (next[2] + 1) % TAGS; endif;
  return forall a: Lane do forall b: Lane do
    Distance(next[a], next[b]) <= SKEW & Distance(next[a], next[b]) >= -SKEW endforall endforall;
end;

ruleset w0: boolean; w1: boolean; w2: boolean; c: Choice do
  rule "cycle"
    SkewAllowed(w0, w1, w2) & (c = 0 | (!queued & commits_left > 0))
  ==>
  var write: array [Lane] of boolean;
  begin
    if c != 0 then
      queued := true;
      queued_port := CommitPort(c);
      queued_map := CommitMap(c);
      follow := c = 4;
      commits_left := commits_left - 1;
    endif;
    write[0] := w0; write[1] := w1; write[2] := w2;
    Cycle(write);
  end;
end;

startstate "reset"
begin
  for l: Lane do
    lane[l].next := 1;
    lane[l].count := 0;
    lane[l].mode := MODE_HUNT;
    lane[l].read := false;
    lane[l].read_previous := false;
    lane[l].flush := false;
    undefine lane[l].expect_sync;
    undefine lane[l].owner;
    lane[l].st_count := 0;
    lane[l].st_hold := false;
    lane[l].st_over_window := false;
    lane[l].st_overflow := false;
    lane[l].st_misaligned := false;
    undefine lane[l].macro;
    lane[l].macro.valid := false;
    undefine lane[l].read_register;
    lane[l].read_register.valid := false;
  endfor;
  for p: Port do
    port[p].state := HUNT;
    port[p].bank := 0;
    undefine port[p].banks[1];
    port[p].pending := false;
    undefine port[p].row;
    undefine port[p].idle;
    port[p].guard := 0;
    port[p].last_valid := false;
    undefine port[p].last;
    port[p].aligner.go := false;
    undefine port[p].aligner.bank;
    port[p].issue.go := false;
    undefine port[p].issue.bank;
    port[p].reading.go := false;
    undefine port[p].reading.bank;
  endfor;
  port[0].banks[0] := M_AB;
  port[1].banks[0] := M_C;
  queued := false;
  undefine queued_port;
  undefine queued_map;
  follow := false;
  commits_left := COMMITS;
end;

invariant "one owner per lane"
  forall l: Lane do !(Member(0, l) & Member(1, l)) endforall;
