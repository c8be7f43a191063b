-- Laterite-MDC L1 tag and data pipeline, one rule firing per clock cycle

-- Words are held as the versions of the writes they encode, as in
-- protocol.m. Below the tracker the model keeps only a check-line store
-- and a parent word per check line; protocol.m covers L2 and DRAM.

const
  REQUESTS: 4;
  WAYS: 1;
  CHECK_LINES: 2;
  TRK_DEPTH: 2;
  WAIT_DEPTH: 2;
  REPLAY_DEPTH: 3;
  DROPS: 1;
  SCRUBS: 0;
  WB_DEPTH: 1;

  -- 1 gives the victim-lock revision: no set stall, and victim select skips
  -- the ways that lines in the writeback buffer left
  LOCK: 0;

  -- 1 (with LOCK) makes CTRL.lock a free input: at 0 the set stall holds
  -- back an allocation into a set with a line in the writeback buffer
  LOCK_FREE: 0;

  -- 1 starts with check lines 0 and 1 cached clean in ways 0 and 1, and 2
  -- with line 0 dirty (its data equal to DRAM's)
  WARM: 0;

  -- 0 is the design. Every other value removes one rule (see run.sh).
  VARIANT: 0;

type
  Seq: 1..REQUESTS;
  Version: 0..REQUESTS;
  DataLine: 0..CHECK_LINES;
  CheckLine: 0..CHECK_LINES-1;
  Word: 0..1;
  Way: 0..WAYS-1;
  TrkIndex: 0..TRK_DEPTH-1;
  WaitIndex: 0..WAIT_DEPTH-1;
  ReplayIndex: 0..REPLAY_DEPTH-1;
  WbIndex: 0..WB_DEPTH-1;
  Stage: 1..5;

  LineImage: array [Word] of Version;

  ReqState: enum { R_IDLE, R_OFFER, R_PIPE, R_REPLAY, R_WAITING, R_DONE };
  Request: record
    state: ReqState;
    write: boolean;
    line: DataLine;
    expect: Version;
    cw: Version;
    merged: boolean;
    sent: boolean;
  end;

  -- OP_LATE is the head slot of a write whose second beat did not follow
  -- its first. The tag stage drops it with no effect.
  OpKind: enum { OP_NONE, OP_REQ, OP_FILL, OP_SCRUB, OP_REPAIR, OP_LATE };

  -- The checks that need only the address are made in the head cycle and
  -- registered with the operation (match, open, setMatch, setBusy, wbMatch,
  -- orderHold). fresh marks a request that came from the front end.
  Op: record
    kind: OpKind;
    seq: Seq;
    fresh: boolean;
    orderHold: boolean;
    dropSeen: boolean;
    entry: TrkIndex;
    way: Way;
    hit: boolean;
    victim: boolean;
    tags: array [Way] of CheckLine;
    match: 0..TRK_DEPTH;
    open: boolean;
    setMatch: boolean;
    setBusy: boolean;
    wbMatch: boolean;
    locked: array [Way] of boolean;
    row: LineImage;
  end;

  TrkState: enum { T_FREE, T_FETCH, T_APPLIED, T_PIPE };
  Entry: record
    state: TrkState;
    line: CheckLine;
    way: Way;
    dirty: boolean;
    image: LineImage;
    count: 0..WAIT_DEPTH;
    waiting: array [WaitIndex] of Seq;
  end;

  -- way is the lock field, written with the capture. left is the way that
  -- the line left, which only the check reads.
  WbEntry: record
    valid: boolean;
    line: CheckLine;
    captured: boolean;
    image: LineImage;
    way: Way;
    left: Way;
  end;

  LockInput: enum { LOCK_FREE_INPUT, LOCK_HELD_0, LOCK_HELD_1 };

  Tables: record
    tag: array [Way] of CheckLine;
    data: array [Way] of LineImage;
    valid: array [Way] of boolean;
    dirty: array [Way] of boolean;
    reserved: array [Way] of boolean;
    lru: Way;
  end;

  Commands: record
    count: 0..TRK_DEPTH * WAIT_DEPTH + 1;
    seq: array [0..TRK_DEPTH * WAIT_DEPTH] of Seq;
  end;

var
  request: array [Seq] of Request;
  accepted: Version;
  offer: 0..REQUESTS;
  pipe: array [Stage] of Op;
  replay: array [ReplayIndex] of Seq;
  replays: 0..REPLAY_DEPTH;
  l1: Tables;
  trk: array [TrkIndex] of Entry;
  wb: array [WbIndex] of WbEntry;
  scrubWay: 0..WAYS;
  drops: 0..DROPS;
  scrubs: 0..SCRUBS;

  -- CTRL.lock is free in every cycle until it is held at one value
  ctrlLock: LockInput;

  store: array [CheckLine] of LineImage;
  parentWord: array [CheckLine] of LineImage;
  dramData: array [DataLine] of Version;

  -- reference state
  lastWrite: array [DataLine] of Version;
  latest: array [CheckLine] of LineImage;
  lastDone: array [CheckLine] of Version;
  lastCommand: array [DataLine] of Version;

  -- a miss was allocated beside a line in the writeback buffer, which is
  -- still there
  lockedFill: boolean;

-- D0 and D1 are words 0 and 1 of check line C0, every further data line
-- is word 0 of the next check line, and all check lines sit in the model's
-- single set.

function CheckOf(d: DataLine): CheckLine;
begin
  if d <= 1 then return 0; else return d - 1; endif;
end;

function WordOf(d: DataLine): Word;
begin
  if d = 1 then return 1; else return 0; endif;
end;

function EntryOf(c: CheckLine): 0..TRK_DEPTH;
begin
  for t: TrkIndex do
    if trk[t].state != T_FREE & trk[t].line = c then return t; endif;
  endfor;
  return TRK_DEPTH;
end;

function FreeEntry(): 0..TRK_DEPTH;
begin
  for t: TrkIndex do
    if trk[t].state = T_FREE then return t; endif;
  endfor;
  return TRK_DEPTH;
end;

function HitWay(var op: Op; c: CheckLine; var tables: Tables): 0..WAYS;
begin
  for w: Way do
    if tables.valid[w] & !isundefined(op.tags[w]) & op.tags[w] = c then
      return w;
    endif;
  endfor;
  return WAYS;
end;

function CachedWay(c: CheckLine): 0..WAYS;
begin
  for w: Way do
    if l1.valid[w] & l1.tag[w] = c then return w; endif;
  endfor;
  return WAYS;
end;

function WbHolds(c: CheckLine): boolean;
begin
  return exists b: WbIndex do wb[b].valid & wb[b].line = c endexists;
end;

function WbCount(var buffer: array [WbIndex] of WbEntry): 0..WB_DEPTH;
var n: 0..WB_DEPTH;
begin
  n := 0;
  for b: WbIndex do
    if buffer[b].valid then n := n + 1; endif;
  endfor;
  return n;
end;

-- A free CTRL.lock changes only the lookup of a request in the head while a
-- line is in the writeback buffer.
function BitMatters(): boolean;
begin
  return ctrlLock = LOCK_FREE_INPUT & pipe[1].kind = OP_REQ & WbCount(wb) > 0;
end;

-- an invalid unreserved way, else the LRU way, never a reserved one
function Victim(var tables: Tables): 0..WAYS;
begin
  for w: Way do
    if !tables.valid[w] & !tables.reserved[w] then return w; endif;
  endfor;
  if !tables.reserved[tables.lru] then return tables.lru; endif;
  for w: Way do
    if !tables.reserved[w] then return w; endif;
  endfor;
  return WAYS;
end;

-- In the lock run the victim is any way from pick on that is neither
-- reserved nor locked, an invalid one first, which stands for every PLRU
-- state.
function LockVictim(var tables: Tables; var op: Op; pick: Way): 0..WAYS;
var w: Way;
begin
  for v: Way do
    if !tables.valid[v] & !tables.reserved[v]
       & (VARIANT = 13 | !op.locked[v]) then
      return v;
    endif;
  endfor;
  for i: Way do
    w := (pick + i) % WAYS;
    if !tables.reserved[w] & (VARIANT = 13 | !op.locked[w]) then
      return w;
    endif;
  endfor;
  return WAYS;
end;

procedure Touch(w: Way);
begin
  if WAYS > 1 & LOCK = 0 then
    l1.lru := (w + 1) % WAYS;
  endif;
end;

function WaitingReadOf(var e: Entry; d: DataLine): boolean;
begin
  return exists i: WaitIndex do
    i < e.count & !request[e.waiting[i]].write
      & request[e.waiting[i]].line = d
  endexists;
end;

-- The replay buffer returns requests in acceptance order. A request
-- replayed twice can otherwise fall behind a younger one that a drop
-- replayed with it.
procedure PushReplay(s: Seq);
var at: 0..REPLAY_DEPTH;
begin
  if replays = REPLAY_DEPTH then
    error "replay buffer overflow";
  endif;
  at := replays;
  if VARIANT != 10 then
    for i: ReplayIndex do
      if i < replays & at = replays & replay[i] > s then at := i; endif;
    endfor;
  endif;
  for i: ReplayIndex do
    if REPLAY_DEPTH - 1 - i > at & REPLAY_DEPTH - 1 - i <= replays then
      replay[REPLAY_DEPTH - 1 - i] := replay[REPLAY_DEPTH - 2 - i];
    endif;
  endfor;
  replay[at] := s;
  replays := replays + 1;
  request[s].state := R_REPLAY;
end;

-- An entry may re-enter while no older entry for its check line is in the
-- buffer. The RTL takes such entries in turn, and the model the oldest,
-- since entries that may go at the same time are for other check lines.
function FirstReady(): 0..REPLAY_DEPTH;
begin
  for i: ReplayIndex do
    if i < replays
       & (VARIANT = 10 | !exists j: ReplayIndex do
            j < i & CheckOf(request[replay[j]].line) = CheckOf(request[replay[i]].line)
          endexists) then
      return i;
    endif;
  endfor;
  return REPLAY_DEPTH;
end;

procedure PopReplay(at: ReplayIndex);
begin
  for i: ReplayIndex do
    if i >= at & i + 1 < replays then replay[i] := replay[i + 1]; endif;
  endfor;
  replays := replays - 1;
  undefine replay[replays];
end;

procedure AddCommand(var list: Commands; s: Seq);
begin
  list.seq[list.count] := s;
  list.count := list.count + 1;
end;

-- completion of a request at its check line

procedure Complete(s: Seq; var image: LineImage);
begin
  alias r: request[s] do
    if lastDone[CheckOf(r.line)] > s then
      error "requests to one check line completed out of acceptance order";
    endif;
    lastDone[CheckOf(r.line)] := s;
    if r.write then
      image[WordOf(r.line)] := s;
      latest[CheckOf(r.line)][WordOf(r.line)] := s;
      r.merged := true;
      if r.sent then r.state := R_DONE; endif;
    else
      r.cw := image[WordOf(r.line)];
    endif;
  endalias;
end;

-- a data command reaches the scheduler; one data line's commands stay in
-- order there, so it is executed at once
procedure SendData(s: Seq);
begin
  alias r: request[s] do
    if !r.write & isundefined(r.cw) then
      error "data read sent east before its check word is on chip";
    endif;
    if lastCommand[r.line] > s then
      error "data commands to one data line out of acceptance order";
    endif;
    lastCommand[r.line] := s;
    if r.write then
      dramData[r.line] := s;
      r.sent := true;
      if r.merged then r.state := R_DONE; endif;
    else
      if dramData[r.line] != r.expect then
        error "read returned data other than the last write before it";
      endif;
      if r.cw != dramData[r.line] then
        error "read returned with a check word that does not match its data";
      endif;
      r.state := R_DONE;
      undefine r.expect;
      undefine r.cw;
    endif;
  endalias;
end;

-- req_ready of this cycle, low while a fill, a replay or a scrub read wants
-- the head or is in it, while a fill is in the tag stage and while the front
-- end holds a request. It is taken from this cycle's state, one cycle sooner
-- than the RTL's register.
function ReqReady(): boolean;
begin
  return offer = 0 & replays = 0 & scrubWay = 0 & pipe[1].kind = OP_NONE
    & pipe[2].kind != OP_FILL
    & forall t: TrkIndex do trk[t].state != T_APPLIED endforall;
end;

function PipeEmpty(): boolean;
begin
  return forall k: Stage do pipe[k].kind = OP_NONE endforall;
end;

function Quiescent(): boolean;
begin
  return accepted = REQUESTS & offer = 0 & replays = 0 & scrubWay = 0
    & PipeEmpty() & (forall b: WbIndex do !wb[b].valid endforall)
    & (forall s: Seq do request[s].state = R_DONE endforall)
    & (forall t: TrkIndex do trk[t].state = T_FREE endforall);
end;

startstate
begin
  undefine request;
  for s: Seq do request[s].state := R_IDLE; endfor;
  accepted := 0;
  offer := 0;
  undefine pipe;
  for k: Stage do pipe[k].kind := OP_NONE; endfor;
  undefine replay;
  replays := 0;
  undefine l1;
  for w: Way do
    l1.valid[w] := false;
    l1.dirty[w] := false;
    l1.reserved[w] := false;
  endfor;
  l1.lru := 0;
  undefine trk;
  for t: TrkIndex do trk[t].state := T_FREE; endfor;
  undefine wb;
  for b: WbIndex do wb[b].valid := false; endfor;
  scrubWay := 0;
  drops := 0;
  scrubs := 0;
  if LOCK_FREE = 1 then
    ctrlLock := LOCK_FREE_INPUT;
  else
    ctrlLock := LOCK_HELD_1;
  endif;
  lockedFill := false;
  for c: CheckLine do
    lastDone[c] := 0;
    for w: Word do
      store[c][w] := 0;
      parentWord[c][w] := 0;
      latest[c][w] := 0;
    endfor;
  endfor;
  for d: DataLine do
    dramData[d] := 0;
    lastWrite[d] := 0;
    lastCommand[d] := 0;
  endfor;
  if WARM != 0 then
    for w: Way do
      l1.valid[w] := true;
      l1.tag[w] := w;
      l1.dirty[w] := WARM = 2 & w = 0;
      l1.data[w] := store[w];
    endfor;
  endif;
end;

-- One firing is one clock cycle. The parameters are what the environment
-- does in the cycle: a request taken at the pins (a read or write of each
-- data line, or a write whose second beat comes late), a tracker entry
-- whose check line has been verified, a writeback that completes, a parity
-- error in cycle 4, an uncorrectable tag in the tag stage, a scrub read
-- becoming due, and which of two data commands queued east in one cycle
-- goes first. In the lock run pick is the victim way of a request in the tag
-- stage. With a free CTRL.lock, pick 1 is also the bit reading 0 at the
-- lookup of a request in the head, which never holds an operation in the
-- same cycle as the tag stage. A second parameter would double the rules
-- and the liveness proof's time.

ruleset arrive: 0..3 * CHECK_LINES + 3; apply: 0..TRK_DEPTH; wbDone: boolean;
        drop: boolean; tagFault: 0..WAYS; scrub: 0..WAYS * SCRUBS;
        trackerFirst: boolean; pick: 0..(WAYS - 1) * LOCK do
rule "clock"
  (arrive != 0 -> accepted < REQUESTS & ReqReady())
  & (apply != 0 -> trk[apply - 1].state = T_FETCH)
  & (wbDone -> wb[0].valid & wb[0].captured)
  & (drop -> drops < DROPS
       & ((pipe[4].kind = OP_REQ & pipe[4].hit) | pipe[4].kind = OP_SCRUB)
       & !l1.dirty[pipe[4].way])
  & (tagFault != 0 -> drops < DROPS & !drop & pipe[2].kind != OP_NONE
       & pipe[2].kind != OP_LATE
       & l1.valid[tagFault - 1] & !l1.dirty[tagFault - 1])
  & (scrub != 0 -> scrubs < SCRUBS & scrubWay = 0)
  & (trackerFirst -> VARIANT = 9 & apply != 0 & pipe[5].kind = OP_REQ)
  & (pick != 0 -> pipe[2].kind = OP_REQ | BitMatters())
==>
var
  pre: Tables;
  preTrk: array [TrkIndex] of Entry;
  preWb: array [WbIndex] of WbEntry;
  next: array [Stage] of Op;
  east: Commands;
  trackerEast: Commands;
  preReplay: array [ReplayIndex] of Seq;
  preReplays: 0..REPLAY_DEPTH;
  replayTag: boolean;
  dropped: boolean;
  dropWay: Way;
  open: boolean;
  pickAt: 0..REPLAY_DEPTH;
  c: CheckLine;
  w: 0..WAYS;
  t: 0..TRK_DEPTH;
  s: Seq;
  lockOn: boolean;
  ready: boolean;
  late: boolean;
begin
  ready := ReqReady();
  late := arrive > 2 * CHECK_LINES + 2;
  pre := l1;
  preTrk := trk;
  preWb := wb;
  preReplay := replay;
  preReplays := replays;
  undefine next;
  for k: Stage do next[k].kind := OP_NONE; endfor;
  undefine east;
  east.count := 0;
  undefine trackerEast;
  trackerEast.count := 0;
  replayTag := false;
  dropped := false;
  dropWay := 0;
  lockOn := !(pick != 0 & BitMatters()) & ctrlLock != LOCK_HELD_0;

  if pipe[3].kind != OP_NONE & pipe[4].kind != OP_NONE then
    error "two operations own the data arrays in one cycle";
  endif;
  if VARIANT != 11
     & ((pipe[4].kind = OP_FILL & pipe[1].kind != OP_NONE)
        | (pipe[4].kind = OP_REPAIR & pipe[1].kind != OP_NONE
           & pipe[1].kind != OP_LATE & !(pipe[1].kind = OP_REQ & pipe[1].fresh))) then
    error "tag macro read and written in one cycle";
  endif;

  -- cycle 5: data command east
  if pipe[5].kind = OP_REQ then
    AddCommand(east, pipe[5].seq);
  endif;

  -- cycle 4: word select, parity compare, array write
  alias op: pipe[4] do
  switch op.kind
  case OP_REQ:
    alias r: request[op.seq] do
    if !op.hit then
      -- write miss, command only
      next[5] := op;
    elsif drop then
      -- parity error in a clean line: drop it, and the request replays
      drops := drops + 1;
      l1.valid[op.way] := false;
      dropped := true;
      dropWay := op.way;
      PushReplay(op.seq);
    elsif r.write then
      Complete(op.seq, op.row);
      l1.data[op.way] := op.row;
      next[5] := op;
    else
      Complete(op.seq, op.row);
      next[5] := op;
    endif;
    endalias;
  case OP_FILL:
    alias e: trk[op.entry] do
    l1.data[op.way] := e.image;
    l1.tag[op.way] := e.line;
    l1.valid[op.way] := true;
    l1.dirty[op.way] := e.dirty;
    l1.reserved[op.way] := false;
    Touch(op.way);
    for i: WaitIndex do
      if i < e.count & request[e.waiting[i]].state = R_WAITING
         & !(request[e.waiting[i]].write & request[e.waiting[i]].merged) then
        error "fill leaves a waiting request unapplied";
      endif;
    endfor;
    undefine e;
    e.state := T_FREE;
    endalias;
  case OP_SCRUB:
    if drop then
      drops := drops + 1;
      l1.valid[op.way] := false;
      dropped := true;
      dropWay := op.way;
    endif;
  case OP_REPAIR:
    -- uncorrectable tag: the way is invalidated
    l1.valid[op.way] := false;
  else
  endswitch;
  endalias;

  -- cycle 3: data read (victim row into the writeback buffer for a fill)
  alias op: pipe[3] do
  switch op.kind
  case OP_REQ:
    if op.hit then
      op.row := pre.data[op.way];
    endif;
    next[4] := op;
  case OP_FILL:
    if op.victim then
      for b: WbIndex do
        if wb[b].valid & !wb[b].captured then
          wb[b].image := pre.data[op.way];
          wb[b].captured := true;
          if VARIANT = 14 then
            wb[b].way := 0;
          else
            wb[b].way := op.way;
          endif;
        endif;
      endfor;
    endif;
    next[4] := op;
  case OP_SCRUB, OP_REPAIR:
    next[4] := op;
  else
  endswitch;
  endalias;

  -- cycle 2: tag stage
  alias op: pipe[2] do
  replayTag := dropped & VARIANT != 4;
  if op.kind != OP_NONE & op.kind != OP_LATE & VARIANT != 5 then
    replayTag := replayTag | op.setMatch;
  endif;

  -- A drop in the set, in this cycle or while the request was in the head,
  -- sends it back unless it hits a way other than the dropped one.
  if op.kind = OP_REQ then
    w := HitWay(op, CheckOf(request[op.seq].line), pre);
    if dropped & !op.setMatch & w != WAYS & (w != dropWay | VARIANT = 18) then
      replayTag := false;
      op.dropSeen := true;
    endif;
    if op.dropSeen & w = WAYS then
      replayTag := true;
    endif;
  endif;

  -- An operation that replays for a set match read its tags before a
  -- fill's tag write, so it repairs nothing.
  if tagFault != 0 & (VARIANT = 12 | !replayTag) then
    -- the operation replays and becomes a tag repair in cycles 3 and 4
    drops := drops + 1;
    switch op.kind
    case OP_REQ:
      PushReplay(op.seq);
    case OP_FILL:
      trk[op.entry].state := T_APPLIED;
    else
    endswitch;
    next[3].kind := OP_REPAIR;
    next[3].way := tagFault - 1;
  else

  switch op.kind
  case OP_REQ:
    alias r: request[op.seq] do
    c := CheckOf(r.line);
    w := HitWay(op, c, pre);
    if replayTag then
      PushReplay(op.seq);
    elsif VARIANT != 17 & op.orderHold then
      -- an older request for its check line is replaying
      PushReplay(op.seq);
    elsif LOCK = 0 & VARIANT != 1 & VARIANT != 3 & op.setBusy then
      -- set busy: eviction or parent update in flight
      PushReplay(op.seq);
    elsif VARIANT != 2 & VARIANT != 3 & op.wbMatch then
      -- pending writeback of this check line
      PushReplay(op.seq);
    elsif w != WAYS then
      if EntryOf(c) != TRK_DEPTH then
        error "hit on a line that has a tracker entry";
      endif;
      op.hit := true;
      op.way := w;
      Touch(w);
      if r.write then l1.dirty[w] := true; endif;
      next[3] := op;
    elsif op.match != TRK_DEPTH then
      t := op.match;
      -- The entry must still be open in this cycle: an apply in cycle 1 or
      -- 2 of the request would miss the attach.
      if VARIANT = 6 then
        open := true;
      elsif VARIANT = 7 then
        open := op.open;
      else
        open := preTrk[t].state = T_FETCH & apply != t + 1;
      endif;
      if !open then
        PushReplay(op.seq);
      elsif r.write & WaitingReadOf(preTrk[t], r.line) then
        PushReplay(op.seq);
      elsif preTrk[t].count = WAIT_DEPTH then
        PushReplay(op.seq);
      else
        trk[t].waiting[trk[t].count] := op.seq;
        trk[t].count := trk[t].count + 1;
        r.state := R_WAITING;
        if r.write then
          op.hit := false;
          next[3] := op;
        endif;
      endif;
    else
      t := FreeEntry();
      if LOCK = 1 then
        w := LockVictim(pre, op, pick);
      else
        w := Victim(pre);
      endif;
      if t = TRK_DEPTH | w = WAYS | (LOCK = 1 & op.setBusy) then
        PushReplay(op.seq);
      else
        if LOCK_FREE = 1 & WbCount(preWb) > 0 then
          lockedFill := true;
        endif;
        trk[t].state := T_FETCH;
        trk[t].line := c;
        trk[t].way := w;
        trk[t].dirty := false;
        trk[t].count := 1;
        trk[t].waiting[0] := op.seq;
        l1.reserved[w] := true;
        r.state := R_WAITING;
        if r.write then
          op.hit := false;
          next[3] := op;
        endif;
      endif;
    endif;
    endalias;

  case OP_FILL:
    alias e: trk[op.entry] do
    op.victim := pre.valid[e.way] & pre.dirty[e.way];
    if replayTag | (op.victim & WbCount(preWb) = WB_DEPTH) then
      e.state := T_APPLIED;
    else
      if op.victim then
        alias entry: wb[WbCount(preWb)] do
        entry.valid := true;
        entry.line := op.tags[e.way];
        entry.captured := false;
        entry.left := e.way;
        endalias;
      endif;
      op.way := e.way;
      next[3] := op;
    endif;
    endalias;

  case OP_SCRUB:
    -- an invalid row is skipped, and a scrub that meets a replay is dropped
    if !replayTag & pre.valid[op.way] then
      next[3] := op;
    endif;
  else
  endswitch;
  endif;
  endalias;

  -- cycle 1: head; tag macros and address checks see the state before
  -- this edge
  alias op: pipe[1] do
  if op.kind = OP_LATE then
    next[2] := op;
  elsif op.kind != OP_NONE then
    op.tags := pre.tag;
    op.setMatch := false;
    for k: Stage do
      if (k = 2 | k = 3) & (pipe[k].kind = OP_FILL | pipe[k].kind = OP_SCRUB
                            | pipe[k].kind = OP_REPAIR) then
        op.setMatch := true;
      endif;
    endfor;
    if op.kind = OP_REQ then
      c := CheckOf(request[op.seq].line);
      -- With the lock off, lk_wb_set holds the allocation back. The rule in
      -- force at the head cycle is registered with the lookup.
      if LOCK = 0 then
        op.setBusy := preWb[0].valid;
      elsif VARIANT = 16 then
        op.setBusy := !lockOn;
      else
        op.setBusy := !lockOn & VARIANT != 15 & WbCount(preWb) > 0;
      endif;
      op.wbMatch := exists b: WbIndex do
        preWb[b].valid & preWb[b].line = c
      endexists;
      for v: Way do
        op.locked[v] := LOCK = 1 & (VARIANT != 15 | lockOn)
                        & exists b: WbIndex do
          preWb[b].valid & preWb[b].captured & preWb[b].way = v
        endexists;
      endfor;
      op.match := EntryOf(c);
      op.open := op.match != TRK_DEPTH & preTrk[op.match].state = T_FETCH;
      -- The RTL compares in the head cycle, before a line dropped in this
      -- cycle's cycle 4 is replayed. The request read its set before the
      -- drop, so it replays in the tag stage unless it hits another way.
      op.orderHold := op.fresh & exists i: ReplayIndex do
        i < preReplays & CheckOf(request[preReplay[i]].line) = c
      endexists;
      op.dropSeen := dropped & VARIANT != 8;
    endif;
    next[2] := op;
  endif;
  endalias;

  -- tracker: verify the returned check line and apply the waiting requests
  if apply != 0 then
    alias e: trk[apply - 1] do
    if store[e.line] != parentWord[e.line] then
      error "check line verified against a stale parent word";
    endif;
    e.image := store[e.line];
    for i: WaitIndex do
      if i < preTrk[apply - 1].count then
        s := e.waiting[i];
        if request[s].write then e.dirty := true; endif;
        Complete(s, e.image);
        if !request[s].write then
          AddCommand(trackerEast, s);
        endif;
      endif;
    endfor;
    e.state := T_APPLIED;
    endalias;
  endif;

  -- data commands east in this cycle, the pipeline's first
  if trackerFirst then
    for i: 0..TRK_DEPTH * WAIT_DEPTH do
      if i < trackerEast.count then SendData(trackerEast.seq[i]); endif;
    endfor;
  endif;
  for i: 0..TRK_DEPTH * WAIT_DEPTH do
    if i < east.count then SendData(east.seq[i]); endif;
  endfor;
  if !trackerFirst then
    for i: 0..TRK_DEPTH * WAIT_DEPTH do
      if i < trackerEast.count then SendData(trackerEast.seq[i]); endif;
    endfor;
  endif;

  -- writeback of the oldest line: check line to DRAM and parent word into L2
  if wbDone then
    store[wb[0].line] := wb[0].image;
    parentWord[wb[0].line] := wb[0].image;
    for b: WbIndex do
      if b + 1 < WB_DEPTH then
        wb[b] := wb[b + 1];
      endif;
    endfor;
    undefine wb[WB_DEPTH - 1];
    wb[WB_DEPTH - 1].valid := false;
    if !wb[0].valid then
      lockedFill := false;
    endif;
  endif;

  -- request taken at the pins
  if arrive != 0 then
    s := accepted + 1;
    accepted := s;
    offer := s;
    request[s].state := R_OFFER;
    if late then
      request[s].write := true;
      request[s].line := arrive - 2 * CHECK_LINES - 3;
    else
      request[s].write := (arrive % 2 = 0);
      request[s].line := (arrive - 1) / 2;
    endif;
    request[s].merged := false;
    request[s].sent := false;
    if request[s].write then
      lastWrite[request[s].line] := s;
    else
      request[s].expect := lastWrite[request[s].line];
    endif;
  endif;
  if scrub != 0 then
    scrubs := scrubs + 1;
    scrubWay := scrub;
  endif;

  -- head arbitration for the next cycle: the front end's request, which
  -- goes ahead of the replays because it was taken before they could be
  -- known, then a fill, a replay, a scrub read. A fill or scrub read
  -- starts only in a cycle with req_ready low, so that a request taken in a
  -- cycle with req_ready high finds the head free. Entries are two cycles
  -- apart, and the head is empty while a fill writes its tag macro. In a
  -- tag repair's cycle 4 it takes only the front end's request, and the
  -- repair's tag write moves a cycle later.
  if next[2].kind = OP_NONE & (VARIANT = 11 | next[4].kind != OP_FILL) then
    t := TRK_DEPTH;
    for u: TrkIndex do
      if t = TRK_DEPTH & trk[u].state = T_APPLIED then t := u; endif;
    endfor;
    if offer != 0 then
      -- A write comes with its first beat only while no other operation
      -- wants the head, since req_ready must let its second beat in.
      if late & t = TRK_DEPTH & scrubWay = 0 then
        next[1].kind := OP_LATE;
      else
        next[1].kind := OP_REQ;
        next[1].seq := offer;
        next[1].fresh := true;
        request[offer].state := R_PIPE;
        offer := 0;
      endif;
    elsif next[4].kind = OP_REPAIR & VARIANT != 11 then
      -- no other operation in a repair's cycle 4
    elsif t != TRK_DEPTH & !ready then
      next[1].kind := OP_FILL;
      next[1].entry := t;
      trk[t].state := T_PIPE;
    elsif FirstReady() != REPLAY_DEPTH then
      pickAt := FirstReady();
      next[1].kind := OP_REQ;
      next[1].seq := replay[pickAt];
      next[1].fresh := false;
      request[replay[pickAt]].state := R_PIPE;
      PopReplay(pickAt);
    elsif scrubWay != 0 & !ready then
      next[1].kind := OP_SCRUB;
      next[1].way := scrubWay - 1;
      scrubWay := 0;
    endif;
  endif;

  -- only the fields a later stage uses are kept
  for k: Stage do
    if k >= 2 then
      undefine next[k].fresh;
    endif;
    if k >= 3 then
      undefine next[k].orderHold;
      undefine next[k].tags;
      undefine next[k].match;
      undefine next[k].open;
      undefine next[k].setMatch;
      undefine next[k].setBusy;
      undefine next[k].wbMatch;
      undefine next[k].locked;
    endif;
  endfor;
  pipe := next;
endrule;
endruleset;

-- Holding CTRL.lock at one value lets the liveness check find a run that
-- cannot finish with the bit left at 0 or at 1. Up to the next lookup that
-- the bit can change, every run is the same with the bit free or held, so
-- it is held only at such a lookup.
ruleset value: boolean do
rule "CTRL.lock held"
  BitMatters()
==>
begin
  if value then ctrlLock := LOCK_HELD_1; else ctrlLock := LOCK_HELD_0; endif;
endrule;
endruleset;

rule "quiescent"
  Quiescent()
==>
begin
endrule;

-- ownership

invariant "one copy and one owner of each check line"
  forall c: CheckLine do
    (forall v: Way do forall u: Way do
       (v != u & l1.valid[v] & l1.valid[u]) -> l1.tag[v] != l1.tag[u]
     endforall endforall)
    & ((CachedWay(c) != WAYS & WbHolds(c))
       -> exists k: Stage do
            (k = 3 | k = 4) & pipe[k].kind = OP_FILL & pipe[k].victim
          endexists)
    & (CachedWay(c) != WAYS -> EntryOf(c) = TRK_DEPTH
       | trk[EntryOf(c)].state = T_FREE)
    & (WbHolds(c) -> EntryOf(c) = TRK_DEPTH)
  endforall;

invariant "cached check line holds the latest check words"
  forall v: Way do
    l1.valid[v] -> l1.data[v] = latest[l1.tag[v]]
  endforall;

invariant "writeback buffer holds the latest check words"
  forall b: WbIndex do
    (wb[b].valid & wb[b].captured) -> wb[b].image = latest[wb[b].line]
  endforall;

-- The way a line left stays reserved by its fill up to the fill's cycle 4
-- and is locked after that, so no later miss reserves it.
invariant "no miss takes a way whose line is being written back"
  LOCK = 0
  | forall b: WbIndex do
      (wb[b].valid & l1.reserved[wb[b].left])
        -> exists k: Stage do
             (k = 3 | k = 4) & pipe[k].kind = OP_FILL & pipe[k].victim
             & pipe[k].way = wb[b].left
           endexists
    endforall;

invariant "applied fill holds the latest check words"
  forall t: TrkIndex do
    (trk[t].state = T_APPLIED | trk[t].state = T_PIPE)
      -> trk[t].image = latest[trk[t].line]
  endforall;

-- data: once quiet, the cached lines, the store and the parent words agree

invariant "quiet state is consistent"
  Quiescent() ->
  (forall d: DataLine do
     (CachedWay(CheckOf(d)) != WAYS
        -> l1.data[CachedWay(CheckOf(d))][WordOf(d)] = dramData[d])
     & (CachedWay(CheckOf(d)) = WAYS
        -> store[CheckOf(d)][WordOf(d)] = dramData[d])
   endforall)
  & (forall c: CheckLine do
       (CachedWay(c) = WAYS | !l1.dirty[CachedWay(c)])
         -> parentWord[c] = store[c]
     endforall);

-- With the bit free, a run must reach a lookup where the bit can be held.
liveness "every run can finish" Quiescent() | BitMatters();

cover "fill with a dirty victim" pipe[3].kind = OP_FILL & pipe[3].victim;
cover "request replayed behind a fill"
  pipe[2].kind = OP_REQ & (pipe[4].kind = OP_FILL | pipe[3].kind = OP_FILL);
cover "request dropped in cycle 4" drops = DROPS & replays > 0;
cover "tag repair in cycle 4" pipe[4].kind = OP_REPAIR;
cover "scrub read in cycle 4" SCRUBS = 0 | pipe[4].kind = OP_SCRUB;
cover "two requests waiting on one entry"
  exists t: TrkIndex do trk[t].state != T_FREE & trk[t].count = 2 endexists;
cover "miss meets a pending writeback in the tag stage"
  WAYS > 1 | pipe[2].kind = OP_REQ & WbHolds(CheckOf(request[pipe[2].seq].line));
cover "victim select skips a reserved LRU way"
  WAYS = 1 | (l1.reserved[l1.lru] & exists v: Way do !l1.reserved[v] endexists
              & pipe[2].kind = OP_REQ);
cover "two requests replayed by one drop"
  replays = 1 & pipe[1].kind = OP_REQ & pipe[1].seq < replay[0];
cover "write dropped in the tag stage without its second beat"
  pipe[2].kind = OP_LATE;
cover "request taken ahead of a replay"
  pipe[1].kind = OP_REQ & pipe[1].fresh & replays > 0;
cover "request held behind a replay of its check line"
  pipe[2].kind = OP_REQ & pipe[2].orderHold;
cover "hit in another way goes on past a drop in its set"
  WAYS = 1 | WARM = 0 | (pipe[3].kind = OP_REQ & pipe[3].hit & pipe[3].dropSeen);

-- lock run
cover "hit to a locked way"
  LOCK = 0 | (pipe[3].kind = OP_REQ & pipe[3].hit
              & exists b: WbIndex do
                  wb[b].valid & wb[b].captured & wb[b].way = pipe[3].way
                endexists);
cover "locked way invalid after a drop"
  LOCK = 0 | exists b: WbIndex do
               wb[b].valid & wb[b].captured & !l1.valid[wb[b].way]
             endexists;
cover "a miss reserves a way beside a locked way"
  LOCK = 0 | exists b: WbIndex do
               wb[b].valid & wb[b].captured
               & exists v: Way do v != wb[b].way & l1.reserved[v] endexists
             endexists;
cover "every way locked or reserved"
  LOCK = 0 | forall v: Way do
               l1.reserved[v] | exists b: WbIndex do
                 wb[b].valid & wb[b].captured & wb[b].way = v
               endexists
             endforall;
cover "request two cycles behind an evicting fill"
  LOCK = 0 | (pipe[2].kind = OP_REQ & pipe[4].kind = OP_FILL & pipe[4].victim);
cover "two lines of the set in the writeback buffer"
  LOCK = 0 | WB_DEPTH = 1 | forall b: WbIndex do wb[b].valid endforall;

-- free lock bit
function MissHeld(): boolean;
begin
  return pipe[2].kind = OP_REQ & pipe[2].setBusy & !pipe[2].setMatch
    & !pipe[2].wbMatch & pipe[2].match = TRK_DEPTH
    & CachedWay(CheckOf(request[pipe[2].seq].line)) = WAYS;
end;

cover "miss held by the set stall" LOCK_FREE = 0 | MissHeld();
cover "set stall beside a miss allocated under the lock"
  LOCK_FREE = 0 | (lockedFill & MissHeld());
