-- SIZES
const
  SLOTS: 4;
  BANKS: 2;
  MAX_COUNT: 2;        -- sectors per command
  LBAS: 2;
  SERVE_LIMIT: 2;      -- sectors queued or active
  SERVE_DEPTH: 2;      -- serves queued or active
  WRITE_DEPTH: 2;      -- write skid per bank

-- TYPES
type
  pos_t: 0..SLOTS-1;                -- distance from the tail
  first_t: 1-MAX_COUNT..SLOTS-1;    -- sector 0 may already be freed
  fill_t: 0..2*SLOTS;
  bank_t: 0..BANKS-1;
  cmd_t: 0..SLOTS-1;                -- 0 is the oldest live command
  sector_t: 0..MAX_COUNT-1;
  count_t: 0..MAX_COUNT;
  lba_t: 0..LBAS-1;

  token_t: record
    cmd: cmd_t;
    sector: sector_t;
  end;

  slot_state_t: enum {FREE, ALLOCATED, WRITTEN, LANDED, COMMITTED, SENT};

  slot_rec_t: record
    state: slot_state_t;
    owner: token_t;
  end;

  cmd_state_t: enum {OPEN, CLOSED, RECORDED};

  cmd_rec_t: record
    state: cmd_state_t;
    discard: boolean;
    lba: lba_t;
    count: count_t;    -- original count
    first: first_t;
    taken: count_t;    -- slots taken
    written: count_t;  -- sectors handed to a bank
    landed: count_t;   -- CRC reports seen by commit
    sent: count_t;     -- sectors sent or skipped
  end;

  serve_t: record
    expect: token_t;   -- first sector still to read
    count: count_t;    -- sectors still to read
  end;

-- STATE
-- Ring positions count from the tail and command numbers from the oldest live
-- command, and both are renumbered on every free. Absolute pointers would
-- repeat every state once per rotation of the ring.
var
  tail_bank: bank_t;
  used: 0..SLOTS;
  sent: 0..SLOTS;                   -- distance from tail to send pointer
  slot: array [pos_t] of slot_rec_t;
  memory: array [pos_t] of token_t;
  cmd: array [cmd_t] of cmd_rec_t;
  live: 0..SLOTS;

  in_busy: boolean;
  in_partial: boolean;              -- current sector has its slot but no last beat

  write_fifo: array [bank_t] of array [0..WRITE_DEPTH-1] of token_t;
  write_fill: array [bank_t] of 0..WRITE_DEPTH;

  commit_next: 0..SLOTS;
  drain_next: 0..SLOTS;             -- next commit record to read
  drain_busy: boolean;
  drain_cmd: cmd_t;

  serve: array [0..SERVE_DEPTH-1] of serve_t;
  serve_fill: 0..SERVE_DEPTH;

-- HELPERS
function min(a: fill_t; b: fill_t): fill_t;
begin
  if a < b then return a; else return b; endif;
end;

function max(a: fill_t; b: fill_t): fill_t;
begin
  if a > b then return a; else return b; endif;
end;

function pos_of(t: token_t): pos_t;
begin
  return cmd[t.cmd].first + t.sector;
end;

function bank_of(p: pos_t): bank_t;
begin
  return (tail_bank + p) % BANKS;
end;

function serve_queued(): fill_t;
var n: fill_t;
begin
  n := 0;
  for e := 0 to SERVE_DEPTH-1 do
    if e < serve_fill then n := n + serve[e].count; endif;
  endfor;
  return n;
end;

function held(p: pos_t): boolean;
begin
  for e := 0 to SERVE_DEPTH-1 do
    if e < serve_fill then
      for i := 0 to MAX_COUNT-1 do
        if i < serve[e].count
           & serve[e].expect.cmd < live
           & cmd[serve[e].expect.cmd].first + serve[e].expect.sector + i = p then
          return true;
        endif;
      endfor;
    endif;
  endfor;
  return false;
end;

function in_flight(c: cmd_t): boolean;
begin
  for b: bank_t do
    for i := 0 to WRITE_DEPTH-1 do
      if i < write_fill[b] & write_fifo[b][i].cmd = c then return true; endif;
    endfor;
  endfor;
  return false;
end;

-- ALLOCATE
procedure allocate(c: cmd_t);
begin
  assert slot[used].state = FREE "allocate on an owned slot";
  slot[used].state := ALLOCATED;
  slot[used].owner.cmd := c;
  slot[used].owner.sector := cmd[c].taken;
  used := used + 1;
  cmd[c].taken := cmd[c].taken + 1;
  in_partial := true;
end;

-- INGRESS
ruleset l: lba_t; n: 1..MAX_COUNT do
  rule "first beat"
    !in_busy & l + n <= LBAS & used < SLOTS
  ==>
  begin
    assert live < SLOTS "more commands than slots";
    in_busy := true;
    cmd[live].state := OPEN;
    cmd[live].discard := false;
    cmd[live].lba := l;
    cmd[live].count := n;
    cmd[live].first := used;
    cmd[live].taken := 0;
    cmd[live].written := 0;
    cmd[live].landed := 0;
    cmd[live].sent := 0;
    live := live + 1;
    allocate(live - 1);
  end;
end;

rule "next sector first beat"
  in_busy & !in_partial & cmd[live-1].taken < cmd[live-1].count & used < SLOTS
==>
begin
  allocate(live - 1);
end;

rule "sector last beat"
  in_busy & in_partial & write_fill[bank_of(used - 1)] < WRITE_DEPTH
==>
var b: bank_t;
begin
  b := bank_of(used - 1);
  write_fifo[b][write_fill[b]] := slot[used - 1].owner;
  write_fill[b] := write_fill[b] + 1;
  slot[used - 1].state := WRITTEN;
  cmd[live-1].written := cmd[live-1].written + 1;
  in_partial := false;
end;

rule "command end"
  in_busy & !in_partial & cmd[live-1].written = cmd[live-1].count
==>
begin
  cmd[live-1].state := CLOSED;
  in_busy := false;
end;

-- Early or late tlast. A partial sector keeps its slot without a write.
rule "framing error"
  in_busy
==>
begin
  cmd[live-1].discard := true;
  cmd[live-1].state := CLOSED;
  in_busy := false;
  in_partial := false;
end;

-- LAND AND REPORT
ruleset b: bank_t do
  rule "land"
    write_fill[b] > 0
  ==>
  var t: token_t; p: pos_t;
  begin
    t := write_fifo[b][0];
    p := pos_of(t);
    assert !held(p) "write into a held slot";
    if slot[p].state != WRITTEN | slot[p].owner != t then
      error "CRC report for a slot not being written";
    endif;
    memory[p] := t;
    slot[p].state := LANDED;
    cmd[t.cmd].landed := cmd[t.cmd].landed + 1;
    for i := 0 to WRITE_DEPTH-1 do
      if i + 1 < write_fill[b] then
        write_fifo[b][i] := write_fifo[b][i+1];
      else
        undefine write_fifo[b][i];
      endif;
    endfor;
    write_fill[b] := write_fill[b] - 1;
  end;
end;

-- COMMIT
-- A discarded command is recorded only after every sector handed to a bank
-- has reported, because a late report would otherwise land on the next owner.
rule "commit record"
  commit_next < live
  & cmd[commit_next].state = CLOSED
  & cmd[commit_next].landed = cmd[commit_next].written
==>
var c: cmd_t;
begin
  c := commit_next;
  if !cmd[c].discard then
    for i := 0 to MAX_COUNT-1 do
      if i < cmd[c].count then
        assert slot[cmd[c].first + i].state = LANDED "commit before landing";
        slot[cmd[c].first + i].state := COMMITTED;
      endif;
    endfor;
  endif;
  cmd[c].state := RECORDED;
  commit_next := commit_next + 1;
end;

-- DRAIN
rule "read commit log"
  !drain_busy & drain_next < commit_next
==>
begin
  drain_busy := true;
  drain_cmd := drain_next;
  drain_next := drain_next + 1;
  assert cmd[drain_cmd].first = sent "drain out of ring order";
end;

-- Bank read and last beat on the port in one step. dr_ready low is a
-- schedule without this rule.
rule "send"
  drain_busy & !cmd[drain_cmd].discard
==>
begin
  if slot[sent].state != COMMITTED | slot[sent].owner.cmd != drain_cmd then
    error "drain read of a slot not committed to this command";
  endif;
  if isundefined(memory[sent].cmd) | memory[sent] != slot[sent].owner then
    error "drained sector is not the one written";
  endif;
  slot[sent].state := SENT;
  sent := sent + 1;
  cmd[drain_cmd].sent := cmd[drain_cmd].sent + 1;
  if cmd[drain_cmd].sent = cmd[drain_cmd].count then
    drain_busy := false;
    undefine drain_cmd;
  endif;
end;

rule "skip discarded"
  drain_busy & cmd[drain_cmd].discard
==>
begin
  if slot[sent].owner.cmd != drain_cmd
     | (slot[sent].state != ALLOCATED & slot[sent].state != LANDED) then
    error "skip of a slot still being written or of another command";
  endif;
  slot[sent].state := SENT;
  sent := sent + 1;
  cmd[drain_cmd].sent := cmd[drain_cmd].sent + 1;
  if cmd[drain_cmd].sent = cmd[drain_cmd].taken then
    drain_busy := false;
    undefine drain_cmd;
  endif;
end;

-- RING FREE
-- Frees the tail, then renumbers positions and, when the oldest command
-- leaves, command numbers.
rule "free"
  sent > 0 & !held(0)
==>
var gone: boolean;
begin
  assert slot[0].state = SENT "free of an unsent slot";
  gone := slot[0].owner.sector + 1 = cmd[0].taken;
  if gone & in_flight(0) then
    error "slots freed while a write of the command is in flight";
  endif;

  for p: pos_t do
    if p + 1 < used then
      slot[p] := slot[p+1];
      memory[p] := memory[p+1];
    else
      undefine slot[p];
      slot[p].state := FREE;
      undefine memory[p];
    endif;
  endfor;
  used := used - 1;
  sent := sent - 1;
  tail_bank := (tail_bank + 1) % BANKS;
  for c: cmd_t do
    if c < live & !(c = 0 & gone) then cmd[c].first := cmd[c].first - 1; endif;
  endfor;

  if gone then
    for c: cmd_t do
      if c + 1 < live then cmd[c] := cmd[c+1]; else undefine cmd[c]; endif;
    endfor;
    live := live - 1;
    commit_next := commit_next - 1;
    drain_next := drain_next - 1;
    if drain_busy then drain_cmd := drain_cmd - 1; endif;
    for p: pos_t do
      if p < used then slot[p].owner.cmd := slot[p].owner.cmd - 1; endif;
      if !isundefined(memory[p].cmd) then memory[p].cmd := memory[p].cmd - 1; endif;
    endfor;
    for b: bank_t do
      for i := 0 to WRITE_DEPTH-1 do
        if i < write_fill[b] then write_fifo[b][i].cmd := write_fifo[b][i].cmd - 1; endif;
      endfor;
    endfor;
    for e := 0 to SERVE_DEPTH-1 do
      if e < serve_fill then serve[e].expect.cmd := serve[e].expect.cmd - 1; endif;
    endfor;
  endif;
end;

-- READ PORT
-- The index is taken as exact here, so a query is answered in the step it
-- arrives. Its pipeline races, answer order and latency are the other model's.
ruleset ql: lba_t; qn: 1..MAX_COUNT do
  rule "query"
    ql + qn <= LBAS
  ==>
  var found: boolean; w: cmd_t; low: fill_t; high: fill_t; n: fill_t;
  begin
    -- newest live overlap
    found := false;
    w := 0;
    for c: cmd_t do
      if c < live & !cmd[c].discard & cmd[c].sent < cmd[c].count
         & max(ql, cmd[c].lba + cmd[c].sent) < min(ql + qn, cmd[c].lba + cmd[c].count) then
        w := c;
        found := true;
      endif;
    endfor;

    -- serve clipped to room, else stall or miss
    if found & cmd[w].state = RECORDED & serve_queued() < SERVE_LIMIT & serve_fill < SERVE_DEPTH then
      low := max(ql, cmd[w].lba + cmd[w].sent);
      high := min(ql + qn, cmd[w].lba + cmd[w].count);
      n := min(high - low, SERVE_LIMIT - serve_queued());
      for i := 0 to MAX_COUNT-1 do
        if i < n then
          assert slot[cmd[w].first + low - cmd[w].lba + i].state = COMMITTED
                 "serve of a slot that is not committed and unsent";
        endif;
      endfor;
      serve[serve_fill].expect.cmd := w;
      serve[serve_fill].expect.sector := low - cmd[w].lba;
      serve[serve_fill].count := n;
      serve_fill := serve_fill + 1;
    endif;
  end;
end;

-- Bank read and last beat on the serve port in one step. The hold on a slot
-- ends only here, when its data has been read.
rule "serve sector"
  serve_fill > 0
==>
var p: pos_t;
begin
  p := pos_of(serve[0].expect);
  if isundefined(memory[p].cmd) | memory[p] != serve[0].expect then
    error "served sector is not the one written";
  endif;
  serve[0].count := serve[0].count - 1;
  if serve[0].count = 0 then
    for e := 0 to SERVE_DEPTH-1 do
      if e + 1 < serve_fill then serve[e] := serve[e+1]; else undefine serve[e]; endif;
    endfor;
    serve_fill := serve_fill - 1;
  else
    serve[0].expect.sector := serve[0].expect.sector + 1;
  endif;
end;

-- RESET
startstate
begin
  tail_bank := 0;
  used := 0;
  sent := 0;
  for p: pos_t do
    slot[p].state := FREE;
  endfor;
  live := 0;
  in_busy := false;
  in_partial := false;
  for b: bank_t do
    write_fill[b] := 0;
  endfor;
  commit_next := 0;
  drain_next := 0;
  drain_busy := false;
  serve_fill := 0;
end;

-- OWNERSHIP
invariant "slot state matches the ring pointers"
  sent <= used
  & forall p: pos_t do
      (p < sent -> slot[p].state = SENT)
      & (p >= sent & p < used -> slot[p].state != SENT & slot[p].state != FREE)
      & (p >= used -> slot[p].state = FREE)
    endforall;

invariant "slot owners in ring order"
  forall p: pos_t do
    p < used -> slot[p].owner.cmd < live & pos_of(slot[p].owner) = p
  endforall;

invariant "held slots stay committed or sent"
  forall p: pos_t do held(p) -> slot[p].state = COMMITTED | slot[p].state = SENT endforall;

invariant "serve limit"
  serve_queued() <= SERVE_LIMIT;

-- PROGRESS
liveness "ring drains"
  used = 0 & !in_busy & serve_fill = 0;

liveness "holds release"
  serve_fill = 0;
