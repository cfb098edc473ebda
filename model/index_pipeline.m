-- SIZES
const
  ENTRIES: 2;
  COMMANDS: 3;         -- live commands
  SLOTS: 4;
  LBAS: 3;
  BLOCK: 2;            -- sectors per overflow block
  BLOCKS: 2;
  MAX_COUNT: 2;
  SERVE_LIMIT: 1;      -- sectors queued or active
  SERVE_DEPTH: 1;
  MAX_QUERIES: 1;      -- queries in the pipeline at once
  LATENCY: 5;          -- query edge to answer edge
  SHAPES: 5;           -- ranges of 1 or 2 sectors in 3 LBAs

-- TYPES
type
  pos_t: -SLOTS..SLOTS;         -- negative once freed
  index_t: 0..ENTRIES-1;
  cmd_t: 0..COMMANDS-1;
  seq_t: -1..COMMANDS-1;        -- -1 once the command has left the ring
  lba_t: 0..LBAS;
  count_t: 0..MAX_COUNT;
  block_t: 0..BLOCKS-1;
  code_t: enum {MISS, SERVE, STALL};
  shape_t: 0..SHAPES;           -- SHAPES stands for none
  num_t: -2*SLOTS..2*SLOTS;

  entry_t: record
    valid: boolean;
    committed: boolean;
    lba: lba_t;                 -- current range
    count: count_t;
    first: pos_t;
    orig_lba: lba_t;            -- original range
    orig_count: count_t;
    seq: seq_t;
  end;

  command_t: record
    lba: lba_t;
    count: count_t;
    first: pos_t;
    entry: index_t;
    committed: boolean;
    discard: boolean;
    done: boolean;              -- last sector sent or last slot skipped
    counted: boolean;           -- held in the overflow filter
  end;

  stage_t: record
    valid: boolean;
    lba: lba_t;
    count: count_t;
    found: boolean;
    entry: index_t;
    snap: entry_t;              -- winner as seen by the compare
    overflow: boolean;
    seen: 0..COMMANDS;          -- commands live at the compare
    age: 0..LATENCY;
  end;

  serve_t: record
    pos: pos_t;                 -- next slot to read
    count: count_t;
    cmd: cmd_t;                 -- expected owner of that slot
    sector: count_t;
  end;

-- STATE
-- Ring positions count from the tail and command numbers from the oldest live
-- command, and both are renumbered on every free. The command number stands
-- in for the sequence number, which is only ever compared for equality.
var
  entry: array [index_t] of entry_t;
  alloc_next: index_t;
  overflow: array [block_t] of 0..COMMANDS;

  cmd: array [cmd_t] of command_t;
  live: 0..COMMANDS;
  used: 0..SLOTS;
  sent: 0..SLOTS;

  query_reg: stage_t;
  compare_reg: stage_t;
  reduce_1: stage_t;
  reduce_2: stage_t;

  serve: array [0..SERVE_DEPTH-1] of serve_t;
  serve_fill: 0..SERVE_DEPTH;

  -- inputs allowed next cycle, derived from the state above
  may_commit: boolean;
  may_send: boolean;
  may_discard: boolean;
  may_query: boolean;

-- HELPERS
function shape_lba(s: shape_t): lba_t;
begin
  if s < LBAS then return s; else return s - LBAS; endif;
end;

function shape_count(s: shape_t): count_t;
begin
  if s < LBAS then return 1; else return 2; endif;
end;

function min(a: num_t; b: num_t): num_t;
begin
  if a < b then return a; else return b; endif;
end;

function max(a: num_t; b: num_t): num_t;
begin
  if a > b then return a; else return b; endif;
end;

function overlap(l1: lba_t; n1: count_t; l2: lba_t; n2: count_t): boolean;
begin
  return n1 > 0 & n2 > 0 & max(l1, l2) < min(l1 + n1, l2 + n2);
end;

function block_hit(b: block_t; l: lba_t; n: count_t): boolean;
begin
  return l / BLOCK = b | (l + n - 1) / BLOCK = b;
end;

function owner(p: pos_t): seq_t;
begin
  for c: cmd_t do
    if c < live & cmd[c].first <= p & p < cmd[c].first + cmd[c].count then
      return c;
    endif;
  endfor;
  return -1;
end;

-- sectors of c not yet sent at the start of this cycle
function unsent_lba(c: cmd_t): lba_t;
begin
  return cmd[c].lba + min(cmd[c].count, max(0, sent - cmd[c].first));
end;

function serve_queued(): lba_t;
var n: lba_t;
begin
  n := 0;
  for e := 0 to SERVE_DEPTH-1 do
    if e < serve_fill then n := n + serve[e].count; endif;
  endfor;
  return n;
end;

-- tail slot still to be read by a serve
function hold_at_tail(): boolean;
begin
  for e := 0 to SERVE_DEPTH-1 do
    if e < serve_fill & serve[e].pos = 0 then return true; endif;
  endfor;
  return false;
end;

function queries(): 0..4;
var n: 0..4;
begin
  n := 0;
  if query_reg.valid then n := n + 1; endif;
  if compare_reg.valid then n := n + 1; endif;
  if reduce_1.valid then n := n + 1; endif;
  if reduce_2.valid then n := n + 1; endif;
  return n;
end;

function counted(b: block_t): 0..COMMANDS;
var n: 0..COMMANDS;
begin
  n := 0;
  for c: cmd_t do
    if c < live & cmd[c].counted & block_hit(b, cmd[c].lba, cmd[c].count) then n := n + 1; endif;
  endfor;
  return n;
end;

function commit_target(): seq_t;
begin
  for c: cmd_t do
    if c < live & !cmd[c].committed & !cmd[c].discard then return c; endif;
  endfor;
  return -1;
end;

function newest_open(): boolean;
begin
  return live > 0 & !cmd[live-1].committed & !cmd[live-1].discard;
end;

procedure allow();
begin
  may_commit := commit_target() >= 0;
  may_discard := newest_open();
  may_send := sent < used & (cmd[owner(sent)].committed | cmd[owner(sent)].discard);
  may_query := queries() - (reduce_2.valid ? 1 : 0) < MAX_QUERIES;
end;

-- COMPARE
-- Registered query against every valid entry, newest match by ring distance
-- from the send pointer. The winner's fields are captured here.
function compare(q: stage_t): stage_t;
var r: stage_t; best: pos_t;
begin
  r := q;
  r.found := false;
  undefine r.entry;
  undefine r.snap;
  best := 0;
  if q.valid then
    for e: index_t do
      if entry[e].valid & overlap(q.lba, q.count, entry[e].lba, entry[e].count) then
        if !r.found | entry[e].first - sent > best then
          r.found := true;
          r.entry := e;
          r.snap := entry[e];
          best := entry[e].first - sent;
        endif;
      endif;
    endfor;
    r.overflow := false;
    for b: block_t do
      if overflow[b] > 0 & block_hit(b, q.lba, q.count) then r.overflow := true; endif;
    endfor;
    r.seen := live;
    r.age := q.age + 1;
  endif;
  return r;
end;

function advance(q: stage_t): stage_t;
var r: stage_t;
begin
  r := q;
  if q.valid then r.age := q.age + 1; endif;
  return r;
end;

-- ANSWER
-- The winner's entry is compared with its snapshot, and any change since
-- the compare (rewrite, shrink, commit or clear) gives stall. The rs register
-- is written at the next edge, which the port samples one edge later.
procedure answer(q: stage_t; var fresh: boolean; var made: serve_t);
var code: code_t; e: index_t; low: lba_t; high: lba_t; n: lba_t; p: pos_t;
    t: seq_t;
begin
  assert q.age + 2 = LATENCY "answer latency";
  fresh := false;
  code := MISS;
  if !q.found then
    if q.overflow then code := STALL; endif;
  else
    e := q.entry;
    code := SERVE;
    if !entry[e].valid then
      code := STALL;
    elsif entry[e].seq != q.snap.seq then
      code := STALL;
    elsif entry[e].first != q.snap.first | entry[e].committed != q.snap.committed then
      code := STALL;
    elsif !q.snap.committed | serve_queued() >= SERVE_LIMIT then
      code := STALL;
    endif;
  endif;

  -- miss: nothing seen at the compare may still be unsent in the range
  if code = MISS then
    for c: cmd_t do
      if c < q.seen & !cmd[c].discard
         & overlap(q.lba, q.count, unsent_lba(c), cmd[c].lba + cmd[c].count - unsent_lba(c)) then
        error "miss while an overlapping command is open";
      endif;
    endfor;
  endif;

  -- serve: clipped to room, each sector from the newest command seen
  if code = SERVE then
    low := max(q.lba, q.snap.lba);
    high := min(q.lba + q.count, q.snap.lba + q.snap.count);
    n := min(high - low, SERVE_LIMIT - serve_queued());
    p := q.snap.first + low - q.snap.lba;
    for i := 0 to MAX_COUNT-1 do
      if i < n then
        t := -1;
        for c: cmd_t do
          if c < q.seen & !cmd[c].discard
             & cmd[c].lba <= low + i & low + i < cmd[c].lba + cmd[c].count then
            t := c;
          endif;
        endfor;
        if t < 0 then
          error "serve with no command seen in the range";
        elsif owner(p + i) != t | !cmd[t].committed then
          error "serve of a sector that is not the newest committed one";
        elsif p + i < sent then
          error "serve of a sector already sent";
        endif;
      endif;
    endfor;
    fresh := true;
    made.pos := p;
    made.count := n;
    made.cmd := owner(p);
    made.sector := p - cmd[owner(p)].first;
  endif;
end;

-- INDEX UPDATES
-- A done pulse whose sequence no longer owns the entry belongs to an evicted
-- command, and its original range is released from the overflow filter.
procedure done(c: cmd_t);
var e: index_t;
begin
  e := cmd[c].entry;
  if entry[e].valid & entry[e].seq = c then
    undefine entry[e];
    entry[e].valid := false;
  else
    for b: block_t do
      if block_hit(b, cmd[c].lba, cmd[c].count) then
        if overflow[b] = 0 then error "overflow counter below zero"; endif;
        overflow[b] := overflow[b] - 1;
      endif;
    endfor;
  endif;
  cmd[c].done := true;
  cmd[c].counted := false;
end;

procedure shrink(c: cmd_t);
var e: index_t;
begin
  e := cmd[c].entry;
  if entry[e].valid & entry[e].seq = c then
    entry[e].lba := entry[e].lba + 1;
    entry[e].count := entry[e].count - 1;
    entry[e].first := entry[e].first + 1;
  endif;
end;

procedure commit(c: cmd_t);
var e: index_t;
begin
  cmd[c].committed := true;
  e := cmd[c].entry;
  if entry[e].valid & entry[e].seq = c then
    entry[e].committed := true;
  endif;
end;

-- Eviction looks at the entry after this cycle's done, so a command whose
-- last sector leaves in the same cycle is never counted.
procedure alloc(l: lba_t; n: count_t);
var e: index_t; old: cmd_t;
begin
  e := alloc_next;
  if entry[e].valid then
    old := entry[e].seq;
    for b: block_t do
      if block_hit(b, entry[e].orig_lba, entry[e].orig_count) then
        overflow[b] := overflow[b] + 1;
      endif;
    endfor;
    cmd[old].counted := true;
  endif;

  cmd[live].lba := l;
  cmd[live].count := n;
  cmd[live].first := used;
  cmd[live].entry := e;
  cmd[live].committed := false;
  cmd[live].discard := false;
  cmd[live].done := false;
  cmd[live].counted := false;

  entry[e].valid := true;
  entry[e].committed := false;
  entry[e].lba := l;
  entry[e].count := n;
  entry[e].first := used;
  entry[e].orig_lba := l;
  entry[e].orig_count := n;
  entry[e].seq := live;

  live := live + 1;
  used := used + n;
  alloc_next := (alloc_next + 1) % ENTRIES;
end;

-- RING FREE
procedure shift_stage(var q: stage_t; gone: boolean);
begin
  if q.valid then
    if q.found & q.snap.seq >= 0 then
      q.snap.first := q.snap.first - 1;
    endif;
    if gone then
      if q.seen > 0 then q.seen := q.seen - 1; endif;
      if q.found & q.snap.seq >= 0 then
        q.snap.seq := q.snap.seq - 1;
        if q.snap.seq < 0 then
          undefine q.snap;
          q.snap.seq := -1;
        endif;
      endif;
    endif;
  endif;
end;

procedure free();
var gone: boolean;
begin
  gone := cmd[0].first + cmd[0].count = 1;
  used := used - 1;
  sent := sent - 1;
  for c: cmd_t do
    if c < live then cmd[c].first := cmd[c].first - 1; endif;
  endfor;
  for e: index_t do
    if entry[e].valid then entry[e].first := entry[e].first - 1; endif;
  endfor;
  for e := 0 to SERVE_DEPTH-1 do
    if e < serve_fill then
      if serve[e].pos = 0 then
        error "slot freed while a serve still has to read it";
      endif;
      serve[e].pos := serve[e].pos - 1;
    endif;
  endfor;

  if gone then
    assert cmd[0].done "command left the ring before its done";
    for e: index_t do
      if entry[e].valid then
        assert entry[e].seq != 0 "valid entry of a command that left the ring";
        entry[e].seq := entry[e].seq - 1;
      endif;
    endfor;
    for c: cmd_t do
      if c + 1 < live then cmd[c] := cmd[c+1]; else undefine cmd[c]; endif;
    endfor;
    live := live - 1;
    for e := 0 to SERVE_DEPTH-1 do
      if e < serve_fill then serve[e].cmd := serve[e].cmd - 1; endif;
    endfor;
  endif;
  shift_stage(compare_reg, gone);
  shift_stage(reduce_1, gone);
  shift_stage(reduce_2, gone);
end;

-- CYCLE
-- One firing is one clock cycle. Every update reads the registers as they
-- were at the start of the cycle and writes them at its end.
-- Inputs of one cycle: a first beat, a commit, a sent or skipped sector, a
-- discard, a served sector and a query. The ring frees a slot in the first
-- cycle it may, which is the hardest case for a serve.
ruleset alloc_shape: shape_t; query_shape: shape_t; co: boolean; se: boolean;
        di: boolean; rd: boolean do
  rule "cycle"
    (query_shape = SHAPES | may_query)
    & (alloc_shape = SHAPES | live < COMMANDS & used + shape_count(alloc_shape) <= SLOTS)
    & (!co | may_commit) & (!di | may_discard) & (!se | may_send) & (!rd | serve_fill > 0)
    & !(co & di & commit_target() = live - 1)
  ==>
  var fresh: boolean; made: serve_t; next: stage_t; c: cmd_t; k: count_t; fr: boolean;
  begin
    fr := sent > 0 & !hold_at_tail();

    -- answer and compare on the registers of this cycle
    fresh := false;
    if reduce_2.valid then answer(reduce_2, fresh, made); endif;
    next := compare(query_reg);

    -- index updates, then the entry write of a first beat
    if co then commit(commit_target()); endif;
    if di then cmd[live-1].discard := true; endif;
    if se then
      c := owner(sent);
      k := sent - cmd[c].first;
      if cmd[c].discard then
        if k + 1 = cmd[c].count then done(c); endif;
      elsif k + 1 = cmd[c].count then
        done(c);
      else
        shrink(c);
      endif;
      sent := sent + 1;
    endif;
    if alloc_shape < SHAPES then alloc(shape_lba(alloc_shape), shape_count(alloc_shape)); endif;

    -- served sector
    if rd then
      if owner(serve[0].pos) != serve[0].cmd
         | serve[0].pos - cmd[serve[0].cmd].first != serve[0].sector then
        error "served slot no longer holds the sector";
      endif;
      serve[0].count := serve[0].count - 1;
      if serve[0].count = 0 then
        for e := 0 to SERVE_DEPTH-1 do
          if e + 1 < serve_fill then serve[e] := serve[e+1]; else undefine serve[e]; endif;
        endfor;
        serve_fill := serve_fill - 1;
      else
        serve[0].pos := serve[0].pos + 1;
        serve[0].sector := serve[0].sector + 1;
      endif;
    endif;
    if fresh then
      assert serve_fill < SERVE_DEPTH "serve queue overrun";
      serve[serve_fill] := made;
      serve_fill := serve_fill + 1;
    endif;

    -- pipeline registers
    reduce_2 := advance(reduce_1);
    reduce_1 := advance(compare_reg);
    compare_reg := next;
    if query_shape < SHAPES then
      query_reg.valid := true;
      query_reg.lba := shape_lba(query_shape);
      query_reg.count := shape_count(query_shape);
      query_reg.age := 0;
    else
      undefine query_reg;
      query_reg.valid := false;
    endif;
    if !reduce_2.valid then undefine reduce_2; reduce_2.valid := false; endif;
    if !reduce_1.valid then undefine reduce_1; reduce_1.valid := false; endif;
    if !compare_reg.valid then undefine compare_reg; compare_reg.valid := false; endif;

    if fr then free(); endif;
    allow();
  end;
end;

-- RESET
startstate
begin
  for e: index_t do
    entry[e].valid := false;
  endfor;
  alloc_next := 0;
  for b: block_t do overflow[b] := 0; endfor;
  live := 0;
  used := 0;
  sent := 0;
  query_reg.valid := false;
  compare_reg.valid := false;
  reduce_1.valid := false;
  reduce_2.valid := false;
  serve_fill := 0;
  allow();
end;

-- TABLES
invariant "overflow counters match the evicted live commands"
  forall b: block_t do overflow[b] = counted(b) endforall;

invariant "evicted commands are older than every indexed one"
  forall c: cmd_t do
    forall d: cmd_t do
      (c < live & d < live & cmd[c].counted & !cmd[d].counted & !cmd[d].done) -> c < d
    endforall
  endforall;

invariant "entry fields follow the command"
  forall e: index_t do
    entry[e].valid ->
      entry[e].seq >= 0 & entry[e].seq < live & cmd[entry[e].seq].entry = e
      & !cmd[entry[e].seq].done
      & entry[e].committed = cmd[entry[e].seq].committed
      & entry[e].orig_lba = cmd[entry[e].seq].lba
      & entry[e].lba + entry[e].count = cmd[entry[e].seq].lba + cmd[entry[e].seq].count
  endforall;

invariant "serve limit"
  serve_queued() <= SERVE_LIMIT;
