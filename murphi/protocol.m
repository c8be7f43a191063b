-- Laterite-MDC miss, fill and writeback protocol

-- Check words, parent words and root words are held as the versions of the
-- writes they encode, so a word "matches" its data exactly when the versions
-- are equal. Write k of a run stores version k.

const
  REQUESTS: 4;
  TRK_DEPTH: 2;
  WAIT_DEPTH: 2;
  WB_DEPTH: 1;
  L2_WAYS: 1;
  DROPS: 1;
  QUEUE_DEPTH: 3;
  L1_WAYS: 1;
  PARENTS: 2;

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
  DataLine: 0..3;
  CheckLine: 0..2;
  ParentLine: 0..PARENTS-1;
  Word: 0..1;
  L1Set: 0..1;
  L1Way: 0..L1_WAYS-1;
  TrkIndex: 0..TRK_DEPTH-1;
  WaitIndex: 0..WAIT_DEPTH-1;
  WbIndex: 0..WB_DEPTH-1;
  L2Way: 0..L2_WAYS-1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;

  LineImage: array [Word] of Version;
  ParentImage: array [Word] of LineImage;

  ReqState: enum { R_IDLE, R_QUEUED, R_WAITING, R_EAST, R_DONE };
  Request: record
    state: ReqState;
    write: boolean;
    line: DataLine;
    expect: Version;
    cw: Version;
  end;

  L1Line: record
    valid: boolean;
    line: CheckLine;
    dirty: boolean;
    image: LineImage;
    reserved: boolean;
  end;

  TrkState: enum { T_FREE, T_FETCH, T_APPLIED };
  ParentState: enum { PW_NONE, PW_WAIT, PW_HAVE };
  Entry: record
    state: TrkState;
    line: CheckLine;
    way: L1Way;
    returned: boolean;
    fetched: LineImage;
    parent: ParentState;
    parentWord: LineImage;
    image: LineImage;
    dirty: boolean;
    victimDirty: boolean;
    count: 0..WAIT_DEPTH;
    waiting: array [WaitIndex] of Seq;
  end;

  -- A parent update finds its way, then read-modify-writes the parity row.
  -- lock is the field that holds the L1 way the line left. left is the same
  -- way, which only the check reads.
  UpdateState: enum { U_IDLE, U_WRITE, U_DONE };
  WbEntry: record
    valid: boolean;
    line: CheckLine;
    image: LineImage;
    written: boolean;
    update: UpdateState;
    way: L2Way;
    lock: L1Way;
    left: L1Way;
  end;

  LockInput: enum { LOCK_FREE_INPUT, LOCK_HELD_0, LOCK_HELD_1 };

  L2Line: record
    valid: boolean;
    line: ParentLine;
    dirty: boolean;
    image: ParentImage;
  end;

  L2Victim: record
    valid: boolean;
    line: ParentLine;
    image: ParentImage;
  end;

  FetchState: enum { PF_IDLE, PF_READ };
  Fetch: record
    state: FetchState;
    way: L2Way;
    lineBack: boolean;
    rootBack: boolean;
    lineData: ParentImage;
    rootData: ParentImage;
  end;

  -- one command to one DRAM address; the scheduler keeps these in order
  Command: record
    write: boolean;
    image: LineImage;
    parent: ParentImage;
  end;
  Queue: record
    count: QueueCount;
    slot: array [QueueIndex] of Command;
  end;

var
  request: array [Seq] of Request;
  accepted: Version;
  l1: array [L1Set] of array [L1Way] of L1Line;
  trk: array [TrkIndex] of Entry;
  wb: array [WbIndex] of WbEntry;
  l2: array [L2Way] of L2Line;
  l2victim: L2Victim;
  fetch: array [ParentLine] of Fetch;
  drops: 0..DROPS;

  -- CTRL.lock is free at every lookup until it is held at one value
  ctrlLock: LockInput;

  lineQueue: array [CheckLine] of Queue;
  parentQueue: array [ParentLine] of Queue;
  rootQueue: array [ParentLine] of Queue;

  dramData: array [DataLine] of Version;
  dramLine: array [CheckLine] of LineImage;
  dramParent: array [ParentLine] of ParentImage;
  dramRoot: array [ParentLine] of ParentImage;

  -- reference state
  lastWrite: array [DataLine] of Version;
  latest: array [CheckLine] of LineImage;
  lastDone: array [CheckLine] of Version;
  lastCommand: array [DataLine] of Version;

  -- a miss was allocated beside a line of its set in the writeback buffer,
  -- which is still there
  lockedFill: boolean;

-- address map of the model
-- D0, D1 are words 0, 1 of C0; D2 is C1; D3 is C2.
-- With one L1 way, C0 and C1 share L1 set 0, C2 is alone in set 1, C0 and
-- C2 are words 0 and 1 of parent P0, and C1 is word 0 of P1.
-- With two L1 ways all three check lines share set 0, so each has a parent
-- of its own (Pk is the parent of Ck, word 0).
-- The parents share the single L2 set.

function CheckOf(d: DataLine): CheckLine;
begin
  if d <= 1 then return 0; elsif d = 2 then return 1; else return 2; endif;
end;

function WordOf(d: DataLine): Word;
begin
  if d = 1 then return 1; else return 0; endif;
end;

function SetOf(c: CheckLine): L1Set;
begin
  if c = 2 & L1_WAYS = 1 then return 1; else return 0; endif;
end;

function ParentOf(c: CheckLine): ParentLine;
begin
  if L1_WAYS > 1 then return c;
  elsif c = 1 then return 1; else return 0; endif;
end;

function ParentWordOf(c: CheckLine): Word;
begin
  if c = 2 & L1_WAYS = 1 then return 1; else return 0; endif;
end;

function Used(d: DataLine; c: CheckLine; w: Word): boolean;
begin
  return CheckOf(d) = c & WordOf(d) = w;
end;

-- queues

procedure Push(var q: Queue; cmd: Command);
begin
  if q.count = QUEUE_DEPTH then
    error "east queue overflow";
  endif;
  q.slot[q.count] := cmd;
  q.count := q.count + 1;
end;

procedure Pop(var q: Queue);
begin
  for i: QueueIndex do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

procedure DataReturn(s: Seq; data: Version);
begin
  alias r: request[s] do
  if r.state != R_EAST | r.write then
    error "data return that no read expects";
  endif;
  if data != r.expect then
    error "read returned data other than the last write before it";
  endif;
  if r.cw != data then
    error "read returned with a check word that does not match its data";
  endif;
  r.state := R_DONE;
  undefine r.expect;
  undefine r.cw;
  endalias;
end;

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

    -- The scheduler keeps one data line's commands in order and data lines
    -- do not interact, so every legal schedule gives the same results as
    -- executing the command now.
    if r.write then
      dramData[r.line] := s;
    else
      DataReturn(s, dramData[r.line]);
    endif;
  endalias;
end;

procedure SendLineRead(c: CheckLine);
var cmd: Command;
begin
  undefine cmd;
  cmd.write := false;
  Push(lineQueue[c], cmd);
end;

-- lookups

function CachedWay(c: CheckLine): 0..L1_WAYS;
begin
  for v: L1Way do
    if l1[SetOf(c)][v].valid & l1[SetOf(c)][v].line = c then return v; endif;
  endfor;
  return L1_WAYS;
end;

function L1Hit(c: CheckLine): boolean;
begin
  return CachedWay(c) != L1_WAYS;
end;

function FindL2(p: ParentLine): 0..L2_WAYS;
begin
  for w: L2Way do
    if l2[w].valid & l2[w].line = p then return w; endif;
  endfor;
  return L2_WAYS;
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

function FreeWb(): 0..WB_DEPTH;
begin
  for b: WbIndex do
    if !wb[b].valid then return b; endif;
  endfor;
  return WB_DEPTH;
end;

function WbHolds(c: CheckLine): boolean;
begin
  return exists b: WbIndex do wb[b].valid & wb[b].line = c endexists;
end;

function SetBusy(s: L1Set): boolean;
begin
  return exists b: WbIndex do wb[b].valid & SetOf(wb[b].line) = s endexists;
end;

function Locked(s: L1Set; v: L1Way; on: boolean): boolean;
begin
  return LOCK = 1 & VARIANT != 12 & (VARIANT != 14 | on) & exists b: WbIndex do
    wb[b].valid & SetOf(wb[b].line) = s & wb[b].lock = v
  endexists;
end;

-- A free CTRL.lock changes only the lookup of a request in a set with a line
-- in the writeback buffer. At most one request is queued at a time.
function BitMatters(): boolean;
begin
  return ctrlLock = LOCK_FREE_INPUT & exists s: Seq do
    request[s].state = R_QUEUED & SetBusy(SetOf(CheckOf(request[s].line)))
  endexists;
end;

-- Victim select takes a way that is neither reserved nor locked, an
-- invalid one first. Any such way may be taken, which stands for every
-- PLRU state.
function Free(s: L1Set; v: L1Way; on: boolean): boolean;
begin
  return !l1[s][v].reserved & !Locked(s, v, on);
end;

function VictimAllowed(s: L1Set; v: L1Way; on: boolean): boolean;
begin
  return Free(s, v, on)
    & (!l1[s][v].valid
       | !exists u: L1Way do Free(s, u, on) & !l1[s][u].valid endexists);
end;

function UpdatePending(p: ParentLine): boolean;
begin
  return exists b: WbIndex do
    wb[b].valid & wb[b].update != U_DONE & ParentOf(wb[b].line) = p
  endexists;
end;

-- The L2 victim way is reserved when the fetch starts: an invalid way, else
-- a way whose line has no pending child update, never one reserved by
-- another fetch.
function FetchWay(): 0..L2_WAYS;
var reserved: boolean;
begin
  for pass: 0..1 do
    for w: L2Way do
      reserved := exists p: ParentLine do
        fetch[p].state = PF_READ & fetch[p].way = w
      endexists;
      if !reserved
         & ((pass = 0 & !l2[w].valid)
            | (pass = 1 & l2[w].valid
               & (VARIANT = 4 | !UpdatePending(l2[w].line)))) then
        return w;
      endif;
    endfor;
  endfor;
  return L2_WAYS;
end;

procedure SendParentReads(p: ParentLine);
var cmd: Command;
begin
  undefine cmd;
  cmd.write := false;
  Push(parentQueue[p], cmd);
  Push(rootQueue[p], cmd);
end;

procedure StartFetch(p: ParentLine);
begin
  fetch[p].way := FetchWay();
  fetch[p].state := PF_READ;
  fetch[p].lineBack := false;
  fetch[p].rootBack := false;
  SendParentReads(p);
end;

function WaitingReadOf(t: TrkIndex; d: DataLine): boolean;
begin
  return exists i: WaitIndex do
    i < trk[t].count & !request[trk[t].waiting[i]].write
      & request[trk[t].waiting[i]].line = d
  endexists;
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
      r.state := R_DONE;
      undefine r.expect;
    else
      r.cw := image[WordOf(r.line)];
      r.state := R_EAST;
      SendData(s);
    endif;
  endalias;
end;

procedure Attach(t: TrkIndex; s: Seq);
begin
  trk[t].waiting[trk[t].count] := s;
  trk[t].count := trk[t].count + 1;
  request[s].state := R_WAITING;
  if request[s].write then
    SendData(s);
  endif;
end;

function Quiescent(): boolean;
begin
  return accepted = REQUESTS
    & (forall s: Seq do request[s].state = R_DONE endforall)
    & (forall t: TrkIndex do trk[t].state = T_FREE endforall)
    & (forall b: WbIndex do !wb[b].valid endforall)
    & !l2victim.valid
    & (forall p: ParentLine do fetch[p].state = PF_IDLE endforall)
    & (forall c: CheckLine do lineQueue[c].count = 0 endforall)
    & (forall p: ParentLine do
         parentQueue[p].count = 0 & rootQueue[p].count = 0
       endforall);
end;

startstate
begin
  undefine request;
  for s: Seq do request[s].state := R_IDLE; endfor;
  accepted := 0;
  undefine l1;
  for i: L1Set do
    for v: L1Way do
      l1[i][v].valid := false;
      l1[i][v].reserved := false;
    endfor;
  endfor;
  undefine trk;
  for t: TrkIndex do trk[t].state := T_FREE; endfor;
  undefine wb;
  for b: WbIndex do wb[b].valid := false; endfor;
  undefine l2;
  for w: L2Way do l2[w].valid := false; endfor;
  undefine l2victim;
  l2victim.valid := false;
  undefine fetch;
  for p: ParentLine do fetch[p].state := PF_IDLE; endfor;
  drops := 0;
  if LOCK_FREE = 1 then
    ctrlLock := LOCK_FREE_INPUT;
  else
    ctrlLock := LOCK_HELD_1;
  endif;
  lockedFill := false;

  undefine lineQueue;
  undefine parentQueue;
  undefine rootQueue;
  for c: CheckLine do lineQueue[c].count := 0; endfor;
  for p: ParentLine do
    parentQueue[p].count := 0;
    rootQueue[p].count := 0;
  endfor;

  -- all-zero DRAM is consistent at every level
  for d: DataLine do dramData[d] := 0; lastWrite[d] := 0; lastCommand[d] := 0; endfor;
  for c: CheckLine do
    for w: Word do dramLine[c][w] := 0; latest[c][w] := 0; endfor;
    lastDone[c] := 0;
  endfor;
  for p: ParentLine do
    for w: Word do for v: Word do
      dramParent[p][w][v] := 0;
      dramRoot[p][w][v] := 0;
    endfor; endfor;
  endfor;
  if WARM != 0 then
    for v: L1Way do
      l1[0][v].valid := true;
      l1[0][v].line := v;
      l1[0][v].dirty := WARM = 2 & v = 0;
      l1[0][v].image := dramLine[v];
    endfor;
  endif;
end;

-- request channel

ruleset d: DataLine; write: boolean do
  -- A request is taken when the one before it has left the queue. Taking it
  -- earlier adds interleavings but no behaviour, because the tag stage
  -- serves the queue in order.
  rule "accept request"
    accepted < REQUESTS
    & (forall o: Seq do request[o].state != R_QUEUED endforall)
  ==>
  var s: Seq;
  begin
    s := accepted + 1;
    accepted := s;
    request[s].state := R_QUEUED;
    request[s].write := write;
    request[s].line := d;
    if write then
      lastWrite[d] := s;
    else
      request[s].expect := lastWrite[d];
    endif;
  endrule;
endruleset;

-- tag stage

-- Requests pass the tag stage in acceptance order, and a replayed request
-- goes back ahead of every younger one, so only the oldest queued request
-- is offered. v is the victim way, if the request allocates, and lockOff
-- is 1 when a free CTRL.lock reads 0 at the lookup.
ruleset s: Seq; v: L1Way; lockOff: 0..LOCK_FREE do
  rule "tag stage"
    request[s].state = R_QUEUED
    & (forall o: Seq do o < s -> request[o].state != R_QUEUED endforall)
    & (lockOff != 0 -> BitMatters())
  ==>
  var c: CheckLine; set: L1Set; t: 0..TRK_DEPTH; on: boolean; stall: boolean;
  begin
    alias r: request[s] do
    c := CheckOf(r.line);
    set := SetOf(c);
    t := EntryOf(c);

    -- With the lock off, lk_wb_set holds the allocation back
    on := lockOff = 0 & ctrlLock != LOCK_HELD_0;
    if VARIANT = 15 then
      stall := LOCK = 1 & !on;
    else
      stall := LOCK = 1 & !on & VARIANT != 14 & SetBusy(set);
    endif;

    if LOCK = 0 & VARIANT != 1 & VARIANT != 3 & SetBusy(set) then
      -- set stall: eviction or parent update in flight
    elsif VARIANT != 2 & VARIANT != 3 & WbHolds(c) then
      -- pending writeback of this check line
    elsif L1Hit(c) then
      if t != TRK_DEPTH then
        error "hit on a line that has a tracker entry";
      endif;
      if r.write then
        SendData(s);
        l1[set][CachedWay(c)].dirty := true;
      endif;
      Complete(s, l1[set][CachedWay(c)].image);

    elsif t != TRK_DEPTH then
      if VARIANT != 5 & trk[t].state = T_APPLIED then
        -- the entry has applied its waiters: replay until the fill is in
      elsif VARIANT != 7 & r.write & WaitingReadOf(t, r.line) then
        -- write behind a waiting read of its data line: replay
      elsif trk[t].count = WAIT_DEPTH then
        -- entry full: replay
      else
        Attach(t, s);
      endif;

    else
      if stall then
        -- set stall with the lock off: replay
      elsif FreeEntry() != TRK_DEPTH & VictimAllowed(set, v, on) then
        if LOCK_FREE = 1 & SetBusy(set) then
          lockedFill := true;
        endif;
        t := FreeEntry();
        trk[t].state := T_FETCH;
        trk[t].line := c;
        trk[t].way := v;
        trk[t].returned := false;
        trk[t].parent := PW_NONE;
        trk[t].dirty := false;
        trk[t].count := 0;
        l1[set][v].reserved := true;
        if VARIANT = 10 then
          trk[t].victimDirty := l1[set][v].valid & l1[set][v].dirty;
        endif;
        SendLineRead(c);
        Attach(t, s);
      endif;
    endif;
    endalias;
  endrule;
endruleset;

-- tracker

ruleset t: TrkIndex do
  rule "parent lookup"
    trk[t].state = T_FETCH & trk[t].parent = PW_NONE
  ==>
  var p: ParentLine; w: 0..L2_WAYS;
  begin
    p := ParentOf(trk[t].line);
    w := FindL2(p);
    if w != L2_WAYS then
      trk[t].parentWord := l2[w].image[ParentWordOf(trk[t].line)];
      trk[t].parent := PW_HAVE;
    elsif fetch[p].state = PF_READ then
      if VARIANT = 6 then
        SendParentReads(p);
      endif;
      trk[t].parent := PW_WAIT;
    elsif (VARIANT = 8 | !(l2victim.valid & l2victim.line = p))
          & FetchWay() != L2_WAYS then
      StartFetch(p);
      trk[t].parent := PW_WAIT;
    endif;
  endrule;

  rule "verify and apply"
    trk[t].state = T_FETCH & trk[t].returned & trk[t].parent = PW_HAVE
  ==>
  begin
    alias e: trk[t] do
    if e.fetched != e.parentWord then
      error "check line verified against a stale parent word";
    endif;
    e.image := e.fetched;
    for i: WaitIndex do
      if i < e.count then
        if request[e.waiting[i]].write then e.dirty := true; endif;
        Complete(e.waiting[i], e.image);
      endif;
    endfor;
    e.state := T_APPLIED;
    undefine e.fetched;
    undefine e.parentWord;
    endalias;
  endrule;

  -- the fill passes the tag stage and writes the reserved way
  rule "fill"
    trk[t].state = T_APPLIED
  ==>
  var set: L1Set; b: 0..WB_DEPTH; victimDirty: boolean;
  begin
    alias e: trk[t] do
    set := SetOf(e.line);
    alias way: l1[set][e.way] do
    if !way.reserved then
      error "fill into a way that is not reserved";
    endif;
    for i: WaitIndex do
      if i < e.count & request[e.waiting[i]].state = R_WAITING then
        error "fill leaves a waiting request unapplied";
      endif;
    endfor;
    if VARIANT = 10 then
      victimDirty := e.victimDirty;
    else
      victimDirty := way.valid & way.dirty;
    endif;
    b := FreeWb();
    if victimDirty & b = WB_DEPTH then
      -- writeback buffer full: replay
    else
      if victimDirty then
        wb[b].valid := true;
        wb[b].line := way.line;
        wb[b].image := way.image;
        wb[b].written := false;
        wb[b].update := U_IDLE;
        if LOCK = 1 then
          if VARIANT = 13 then
            wb[b].lock := 0;
          else
            wb[b].lock := e.way;
          endif;
          wb[b].left := e.way;
        endif;
      endif;
      way.valid := true;
      way.line := e.line;
      way.dirty := e.dirty;
      way.image := e.image;
      way.reserved := false;
      undefine e;
      e.state := T_FREE;
    endif;
    endalias;
    endalias;
  endrule;
endruleset;

-- writeback buffer

ruleset b: WbIndex do
  rule "check-line writeback"
    wb[b].valid & !wb[b].written
  ==>
  var cmd: Command;
  begin
    undefine cmd;
    cmd.write := true;
    cmd.image := wb[b].image;
    Push(lineQueue[wb[b].line], cmd);
    wb[b].written := true;
  endrule;

  rule "parent update lookup"
    wb[b].valid & wb[b].update = U_IDLE
    & FindL2(ParentOf(wb[b].line)) != L2_WAYS
  ==>
  begin
    wb[b].way := FindL2(ParentOf(wb[b].line));
    wb[b].update := U_WRITE;
  endrule;

  rule "parent update write"
    wb[b].valid & wb[b].update = U_WRITE
  ==>
  begin
    l2[wb[b].way].image[ParentWordOf(wb[b].line)] := wb[b].image;
    l2[wb[b].way].dirty := true;
    wb[b].update := U_DONE;
    undefine wb[b].way;
  endrule;

  -- the buffer fetches a missing parent itself, without a tracker entry
  rule "parent fetch for writeback"
    wb[b].valid & wb[b].update = U_IDLE
    & FindL2(ParentOf(wb[b].line)) = L2_WAYS
    & fetch[ParentOf(wb[b].line)].state = PF_IDLE
    & (VARIANT = 8
       | !(l2victim.valid & l2victim.line = ParentOf(wb[b].line)))
    & FetchWay() != L2_WAYS
  ==>
  begin
    StartFetch(ParentOf(wb[b].line));
  endrule;

  rule "writeback done"
    wb[b].valid & wb[b].written & wb[b].update = U_DONE
  ==>
  begin
    undefine wb[b];
    wb[b].valid := false;
    if !exists o: WbIndex do wb[o].valid endexists then
      lockedFill := false;
    endif;
  endrule;
endruleset;

-- L2

ruleset p: ParentLine do
  rule "parent install"
    fetch[p].state = PF_READ & fetch[p].lineBack & fetch[p].rootBack
    & !(l2[fetch[p].way].valid & l2[fetch[p].way].dirty
        & (l2victim.valid | (VARIANT = 11 & FreeWb() = WB_DEPTH)))
    -- an update that has found the victim way writes it first
    & (VARIANT = 4 | !exists b: WbIndex do
         wb[b].valid & wb[b].update = U_WRITE & wb[b].way = fetch[p].way
       endexists)
  ==>
  var w: L2Way;
  begin
    w := fetch[p].way;
    if fetch[p].lineData != fetch[p].rootData then
      error "parent line verified against a stale root word";
    endif;
    if FindL2(p) != L2_WAYS then
      error "second copy of a parent line installed";
    endif;

    if l2[w].valid & l2[w].dirty then
      l2victim.valid := true;
      l2victim.line := l2[w].line;
      l2victim.image := l2[w].image;
    endif;
    l2[w].valid := true;
    l2[w].line := p;
    l2[w].dirty := false;
    l2[w].image := fetch[p].lineData;

    for t: TrkIndex do
      if trk[t].state = T_FETCH & trk[t].parent = PW_WAIT
         & ParentOf(trk[t].line) = p then
        trk[t].parentWord := fetch[p].lineData[ParentWordOf(trk[t].line)];
        trk[t].parent := PW_HAVE;
      endif;
    endfor;
    undefine fetch[p];
    fetch[p].state := PF_IDLE;
  endrule;
endruleset;

rule "L2 writeback"
  l2victim.valid
==>
var cmd: Command;
begin
  undefine cmd;
  cmd.write := true;
  cmd.parent := l2victim.image;
  Push(parentQueue[l2victim.line], cmd);
  Push(rootQueue[l2victim.line], cmd);
  undefine l2victim;
  l2victim.valid := false;
endrule;

-- parity drops of clean lines

ruleset set: L1Set; v: L1Way do
  rule "L1 parity drop"
    drops < DROPS & l1[set][v].valid & !l1[set][v].dirty
  ==>
  begin
    drops := drops + 1;
    l1[set][v].valid := false;
    undefine l1[set][v].line;
    undefine l1[set][v].image;
    undefine l1[set][v].dirty;
  endrule;
endruleset;

ruleset w: L2Way do
  rule "L2 parity drop"
    drops < DROPS & l2[w].valid & !l2[w].dirty
  ==>
  begin
    drops := drops + 1;
    undefine l2[w];
    l2[w].valid := false;

    -- an update that has found this way starts again from its lookup
    if VARIANT != 9 then
      for b: WbIndex do
        if wb[b].valid & wb[b].update = U_WRITE & wb[b].way = w then
          wb[b].update := U_IDLE;
          undefine wb[b].way;
        endif;
      endfor;
    endif;
  endrule;
endruleset;

-- returns

-- The PHY can return reads in any order, and the scheduler can take
-- commands to different addresses in any order, so a read's return is
-- delivered when DRAM executes it.

procedure LineReturn(c: CheckLine; image: LineImage);
var t: 0..TRK_DEPTH;
begin
  t := EntryOf(c);
  if t = TRK_DEPTH then
    error "check-line return that no entry expects";
  elsif trk[t].state != T_FETCH | trk[t].returned then
    error "check-line return that no entry expects";
  endif;
  trk[t].fetched := image;
  trk[t].returned := true;
end;

procedure ParentReturn(p: ParentLine; image: ParentImage);
begin
  if fetch[p].state != PF_READ | fetch[p].lineBack then
    error "parent-line return that no fetch expects";
  endif;
  fetch[p].lineData := image;
  fetch[p].lineBack := true;
end;

procedure RootReturn(p: ParentLine; image: ParentImage);
begin
  if fetch[p].state != PF_READ | fetch[p].rootBack then
    error "root return that no fetch expects";
  endif;
  fetch[p].rootData := image;
  fetch[p].rootBack := true;
end;

-- DRAM scheduler

ruleset c: CheckLine do
  rule "DRAM check line"
    lineQueue[c].count > 0
  ==>
  begin
    alias cmd: lineQueue[c].slot[0] do
    if cmd.write then
      dramLine[c] := cmd.image;
    else
      LineReturn(c, dramLine[c]);
    endif;
    endalias;
    Pop(lineQueue[c]);
  endrule;
endruleset;

ruleset p: ParentLine do
  rule "DRAM parent line"
    parentQueue[p].count > 0
  ==>
  begin
    alias cmd: parentQueue[p].slot[0] do
    if cmd.write then
      dramParent[p] := cmd.parent;
    else
      ParentReturn(p, dramParent[p]);
    endif;
    endalias;
    Pop(parentQueue[p]);
  endrule;

  rule "DRAM root word"
    rootQueue[p].count > 0
  ==>
  begin
    alias cmd: rootQueue[p].slot[0] do
    if cmd.write then
      dramRoot[p] := cmd.parent;
    else
      RootReturn(p, dramRoot[p]);
    endif;
    endalias;
    Pop(rootQueue[p]);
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

invariant "one L1 copy and one owner of each check line"
  forall c: CheckLine do
    (L1Hit(c) -> !WbHolds(c) & EntryOf(c) = TRK_DEPTH)
    & (WbHolds(c) -> EntryOf(c) = TRK_DEPTH)
  endforall;

invariant "cached check line holds the latest check words"
  forall set: L1Set do forall v: L1Way do
    l1[set][v].valid -> l1[set][v].image = latest[l1[set][v].line]
  endforall endforall;

invariant "one L1 way for each check line"
  forall set: L1Set do forall v: L1Way do forall u: L1Way do
    (v != u & l1[set][v].valid & l1[set][u].valid)
      -> l1[set][v].line != l1[set][u].line
  endforall endforall endforall;

invariant "no miss takes a way whose line is being written back"
  LOCK = 0
  | forall b: WbIndex do
      wb[b].valid -> !l1[SetOf(wb[b].line)][wb[b].left].reserved
    endforall;

invariant "writeback buffer holds the latest check words"
  forall b: WbIndex do
    wb[b].valid -> wb[b].image = latest[wb[b].line]
  endforall;

invariant "applied fill holds the latest check words"
  forall t: TrkIndex do
    trk[t].state = T_APPLIED -> trk[t].image = latest[trk[t].line]
  endforall;

invariant "one copy of each parent line"
  forall p: ParentLine do
    (forall w: L2Way do forall o: L2Way do
       (w != o & l2[w].valid & l2[o].valid) -> l2[w].line != l2[o].line
     endforall endforall)
    & !(l2victim.valid & FindL2(l2victim.line) != L2_WAYS
        & l2victim.line = p)
  endforall;

-- data: once quiet, DRAM, L1 and L2 agree at every level

invariant "quiet state is consistent"
  Quiescent() ->
  forall d: DataLine do
    (L1Hit(CheckOf(d))
       -> l1[SetOf(CheckOf(d))][CachedWay(CheckOf(d))].image[WordOf(d)]
            = dramData[d])
    & (!L1Hit(CheckOf(d))
       -> dramLine[CheckOf(d)][WordOf(d)] = dramData[d])
  endforall
  & forall c: CheckLine do
    (!L1Hit(c) | !l1[SetOf(c)][CachedWay(c)].dirty) ->
      (FindL2(ParentOf(c)) != L2_WAYS
         -> l2[FindL2(ParentOf(c))].image[ParentWordOf(c)] = dramLine[c])
      & (FindL2(ParentOf(c)) = L2_WAYS
         -> dramParent[ParentOf(c)][ParentWordOf(c)] = dramLine[c])
  endforall
  & forall p: ParentLine do
    (FindL2(p) = L2_WAYS -> dramRoot[p] = dramParent[p])
    & (FindL2(p) != L2_WAYS & !l2[FindL2(p)].dirty
       -> dramRoot[p] = dramParent[p] & l2[FindL2(p)].image = dramParent[p])
  endforall;

-- With the bit free, a run must reach a lookup where the bit can be held.
liveness "every run can finish" Quiescent() | BitMatters();

-- the collisions the model is for must be reached

cover "dirty L1 victim written back"
  exists b: WbIndex do wb[b].valid endexists;
cover "parent fetched for a writeback"
  exists b: WbIndex do
    wb[b].valid & wb[b].update = U_IDLE & fetch[ParentOf(wb[b].line)].state = PF_READ
  endexists;
cover "dirty L2 victim written back" l2victim.valid;
cover "two misses outstanding"
  forall t: TrkIndex do trk[t].state != T_FREE endforall;
cover "two requests waiting on one entry"
  exists t: TrkIndex do trk[t].state != T_FREE & trk[t].count = 2 endexists;
cover "dirty line reserved as a victim"
  exists set: L1Set do exists v: L1Way do
    l1[set][v].reserved & l1[set][v].valid & l1[set][v].dirty
  endexists endexists;
cover "miss replayed on a pending writeback"
  exists s: Seq do
    request[s].state = R_QUEUED & WbHolds(CheckOf(request[s].line))
  endexists;

-- lock run
cover "locked way invalid after a drop"
  LOCK = 0 | exists b: WbIndex do
    wb[b].valid & !l1[SetOf(wb[b].line)][wb[b].lock].valid
  endexists;
cover "a miss reserves a way beside a locked way"
  LOCK = 0 | exists b: WbIndex do
    wb[b].valid & exists v: L1Way do
      v != wb[b].lock & l1[SetOf(wb[b].line)][v].reserved
    endexists
  endexists;
cover "two lines of one set in the writeback buffer"
  LOCK = 0 | WB_DEPTH = 1 | forall b: WbIndex do wb[b].valid endforall;

-- free lock bit
function MissHeld(): boolean;
begin
  return ctrlLock != LOCK_HELD_1 & exists s: Seq do
    request[s].state = R_QUEUED
    & (forall o: Seq do o < s -> request[o].state != R_QUEUED endforall)
    & SetBusy(SetOf(CheckOf(request[s].line)))
    & !L1Hit(CheckOf(request[s].line)) & !WbHolds(CheckOf(request[s].line))
    & EntryOf(CheckOf(request[s].line)) = TRK_DEPTH
  endexists;
end;

cover "miss held by the set stall" LOCK_FREE = 0 | MissHeld();
cover "bit held at 0 with two lines of the set in the writeback buffer"
  LOCK_FREE = 0 | WB_DEPTH = 1
  | (ctrlLock = LOCK_HELD_0 & forall b: WbIndex do wb[b].valid endforall);
cover "set stall beside a miss allocated under the lock"
  LOCK_FREE = 0 | (lockedFill & MissHeld());
