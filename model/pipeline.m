-- Cycle model of one bank's pass pipeline with the crossbar's set rule and the tracker entries.

const
  CORE_COUNT: 3;
  LINE_COUNT: 3;             -- lines 0 and 1 in set 0, line 2 in set 1
  SET_COUNT: 2;
  WAY_COUNT: 2;
  POOL_SIZE: 3;              -- a waiter, an eviction's requester and a third read of the line
  TXN_COUNT: POOL_SIZE + 1;
  EVICT_TXN: POOL_SIZE;
  REQ_PLACES: 2;
  TREQ_PLACES: TXN_COUNT + 2;

  -- Places between the bank and the tracker, one held by each pass. The set rule lets at
  -- most two passes be in flight, so two credits cost no pass while the tracker keeps up.
  -- They also keep a later request of a channel out of the bank until the tracker has taken
  -- a DEFER that came after its line's final pass was queued. Three let that request in
  -- first, which LATE_DEFER_COUNTED must then hold behind the DEFER.
  MSG_CREDITS: 2;

  GRANT_MAX: 2;              -- two other cores can wait behind a reader
  BURST: 3;

  -- the line of the other set is only read, by one core, to fill issue slots
  OTHER_SET_LINE: 2;
  OTHER_SET_CORE: 2;

  -- lines below this one may be asked for with RDX
  RDX_LINES: 2;

  -- a pass reads at its issue slot, decides one slot later and writes two slots later
  WRITE_AGE: 2;

  -- false gives the literal rule: the sets of the last two passes issued, however long ago
  SET_RULE_BY_SLOT: true;

  -- true gives the replay order before L9: a bank event replays every waiter, and a replay
  -- that waits again goes to the back
  REPLAY_ALL_WAITERS: false;

  -- false lets a new read of a set take a way ahead of the set's waiters
  HOLD_NEW_READS: true;

  -- false gives the hold before ab1b57d: a read of a busy line also waits for the bank, not
  -- behind its line, while its set has waiters
  BUSY_LINE_FIRST: true;

  -- false gives the end of a transaction before the fix: its waiters are replayed when the
  -- tracker takes the final pass's DONE, and the bank meanwhile decides new requests of the
  -- line as if none waited
  MOVE_WAITERS: true;

  -- false moves the waiters to the end of the bank's list without counting them in the set
  COUNT_MOVED_WAITERS: true;

  -- false takes a head replay that finds its line busy off the bank's list, which then
  -- replays the next waiter, and leaves it uncounted behind the line's transaction
  HEAD_KEEPS_PLACE: true;

  -- true gives the grouped grant before the fix: at most one reader of each segment other
  -- than the requester's
  GRANT_BY_SEGMENT: false;

  -- false gives the grouped grant before ab1b57d: the oldest waiting readers, also those
  -- behind a waiting RDX of the line
  GRANT_STOPS_AT_WRITER: true;

  -- false gives the grouped grant of ab1b57d: an RDX that waits for the bank stops it only as
  -- a head of the line's waiters, so one whose DEFER has not reached the tracker is passed
  GRANT_STOPS_AT_BANK_WRITER: true;

  -- false gives the rule before 6cd50b8: a DEFER taken once its line's final pass is queued
  -- is not counted, and is replayed at once to wait behind the set's waiters
  LATE_DEFER_COUNTED: true;

  -- false gives the rule before 6cd50b8 for a reader that the grouped grant names and finds
  -- no way for: not counted, and replayed when the transaction is released, after the moved
  -- waiters
  NAMED_READER_PARKED: true;

  -- false takes a head replay that evicts off the bank's list at its EVICT, where it would
  -- otherwise keep the head until its EVDONE has decided it
  EVICT_HEAD_HOLDS: true;

  -- A request that waits for its eviction holds back, in the bank's list, the waiters of its
  -- line that it must go ahead of: all of them behind an RDX, the RDX behind an RDS. False
  -- lets only a head that evicts hold, as before 7de999e, and it holds the whole list.
  EVICT_HOLDS_LINE: true;

  -- false ends that hold when the tracker sends the EVDONE pass, and a request that the pass
  -- defers or tells to wait again joins the bank's list behind the waiters that it held
  EVICT_HOLD_TO_OUTCOME: true;

  -- true puts a request that its EVDONE pass defers or tells to wait again ahead of only the
  -- waiters that it held, behind every other one, as the tracker did before 52f14db
  REQUEUE_BEHIND_UNHELD: false;

  -- A new request given one of the last SPARE_ENTRIES free pool entries is answered RETRY
  -- where it would be deferred or told to wait. Three entries leave none to spare, so the
  -- model keeps none and pipeline_pool one.
  SPARE_ENTRIES: 0;

  -- false checks a grouped grant only against an older RDX of the reader's channel that does
  -- not wait for the bank
  CHECK_BANK_WRITERS: true;

  -- false checks a granted RDX only against an older RDS of its channel that did not evict at
  -- its core pass
  CHECK_CORE_EVICTS: true;

  -- the tracker's shared invalidation sets; false gives every transaction a set of its own,
  -- used as its message is taken
  SET_POOL: true;
  SET_SLOTS: 1;

  -- true frees a slot when its transaction opens, before its flits are sent
  FREE_SLOT_AT_OPEN: false;

type
  Core: 0..CORE_COUNT-1;
  Segment: 0..1;
  Line: 0..LINE_COUNT-1;
  SetIndex: 0..SET_COUNT-1;
  Way: 0..WAY_COUNT-1;
  Txn: 0..TXN_COUNT-1;
  Age: 0..WRITE_AGE;
  Slot: scalarset(SET_SLOTS);

  Op: enum {RDS, RDX, WB};
  EntryState: enum {SHARED, OWNED, BUSY_NEW, BUSY_SHARED, BUSY_OWNED};
  MsgKind: enum {M_NONE, M_MISS, M_INVAL, M_WB, M_WB_MATCH, M_DEFER, M_EVICT, M_WAIT, M_DONE};
  PassKind: enum {CORE_PASS, UPDATE_PASS, REPLAY_PASS, EVDONE_PASS};
  TreqKind: enum {T_UPDATE, T_REPLAY, T_EVDONE};
  TxnState: enum {FREE, RESERVED, OPEN, UPDATING, DEFERRED, WAITBANK, WAITEVICT, REPLAYING};
  TxnKind: enum {K_MISS, K_INVAL, K_WB, K_EVICT};
  Perm: enum {C_I, C_S, C_M};

  CoreSet: array [Core] of boolean;
  TxnSet: array [Txn] of boolean;

  Request: record
    op: Op;
    core: Core;
    line: Line;
  end;

  Entry: record
    valid: boolean;
    line: Line;
    state: EntryState;
    seg: Segment;
    pres: CoreSet;
  end;

  SetWays: array [Way] of Entry;
  Count: 0..TXN_COUNT;

  Message: record
    kind: MsgKind;
    pass: PassKind;
    txn: Txn;
    op: Op;
    core: Core;
    line: Line;
    victim: Line;
    set: CoreSet;
    recall: boolean;
    granted: TxnSet;
  end;

  Pass: record
    valid: boolean;
    kind: PassKind;
    txn: Txn;
    hasTxn: boolean;
    op: Op;
    core: Core;
    line: Line;
    grants: array [0..GRANT_MAX-1] of Txn;
    grantCount: 0..GRANT_MAX;
    listed: Count;               -- final passes: waiters of the line when it was queued
    bankStop: Count;             -- final passes: position of the first reader behind a bank RDX
    ways: SetWays;               -- read data, then the data to write
    waiting: Count;              -- the set's count of waiting requests, read and written with it
    spare: boolean;              -- core passes: the entry is one of the pool's last free ones
    refused: boolean;            -- answered RETRY for its spare entry
    message: Message;
  end;

  TrackerRequest: record
    kind: TreqKind;
    txn: Txn;
    grants: array [0..GRANT_MAX-1] of Txn;
    grantCount: 0..GRANT_MAX;
    listed: Count;               -- final passes: the line's waiters when it was queued
    bankStop: Count;             -- and the position of the first reader behind a bank RDX
  end;

  Transaction: record
    state: TxnState;
    kind: TxnKind;
    op: Op;
    core: Core;
    line: Line;
    recall: boolean;
    matched: boolean;
    writer: Core;
    waiters: array [0..TXN_COUNT-1] of Txn;
    waitCount: 0..TXN_COUNT;
    requester: Txn;
    setDue: boolean;             -- its set waits in a slot to be sent
    slot: Slot;
    named: boolean;              -- a waiter that a queued final update grants
    late: boolean;               -- a waiter whose DEFER came after the final pass was queued
  end;

  SetSlot: record
    used: boolean;
    set: CoreSet;
  end;

  CoreState: record
    perm: array [Line] of Perm;
    wbPend: array [Line] of boolean;
    recallPend: array [Line] of boolean;
    wbRetry: array [Line] of boolean;
    busy: boolean;               -- a request awaits its answer
    waited: boolean;             -- the request waited for the bank or an eviction
    evicted: boolean;            -- an RDS that evicted a victim at its core pass
    retry: boolean;
    request: Request;
  end;

var
  core: array [Core] of CoreState;
  reqq: array [Segment] of record items: array [0..REQ_PLACES-1] of Request; count: 0..REQ_PLACES; end;

  -- BANK
  sram: array [SetIndex] of SetWays;
  sramWaiting: array [SetIndex] of Count;
  marked: TxnSet;                -- entries that the bank told to wait for it
  deferred: array [Txn] of record valid: boolean; line: Line; end;   -- until the next pass
  evictBusy: boolean;
  pipe: array [Age] of Pass;     -- pipe[a] was issued a slots ago
  lastSet: array [0..1] of record valid: boolean; set: SetIndex; end;

  -- TRACKER
  txn: array [Txn] of Transaction;
  bankWait: record items: array [0..TXN_COUNT-1] of Txn; count: 0..TXN_COUNT; end;
  bankWriters: array [Txn] of TxnSet;   -- RDX of the bank's list older than a waiting RDS
  treq: record items: array [0..TREQ_PLACES-1] of TrackerRequest; count: 0..TREQ_PLACES; end;
  relay: record items: array [0..MSG_CREDITS-1] of Message; count: 0..MSG_CREDITS; end;
  slots: array [Slot] of SetSlot;

  -- CROSSBAR
  credits: 0..MSG_CREDITS;

  budget: 0..BURST;

  -- unanswered reads of each line from each channel, in the order that the bank took them
  arrival: array [Segment] of array [Line] of record items: array [0..1] of Core; count: 0..2; end;

-- COMMON PROCEDURES

function SegOf(c: Core): Segment;
begin
  if c = 2 then return 1; else return 0; endif;
end;

function SetOf(l: Line): SetIndex;
begin
  if l = 2 then return 1; else return 0; endif;
end;

function IsBusy(st: EntryState): boolean;
begin
  return st = BUSY_NEW | st = BUSY_SHARED | st = BUSY_OWNED;
end;

procedure PushRequest(c: Core; op: Op; l: Line);
var ch: Segment;
begin
  ch := SegOf(c);
  assert reqq[ch].count < REQ_PLACES "request channel overflow";
  reqq[ch].items[reqq[ch].count].op := op;
  reqq[ch].items[reqq[ch].count].core := c;
  reqq[ch].items[reqq[ch].count].line := l;
  reqq[ch].count := reqq[ch].count + 1;
end;

procedure PopRequest(ch: Segment);
begin
  for i: 0..REQ_PLACES-2 do
    reqq[ch].items[i] := reqq[ch].items[i+1];
  endfor;
  undefine reqq[ch].items[REQ_PLACES-1];
  reqq[ch].count := reqq[ch].count - 1;
end;

procedure PushTreq(kind: TreqKind; t: Txn);
begin
  assert treq.count < TREQ_PLACES "tracker queue overflow";
  undefine treq.items[treq.count];
  treq.items[treq.count].kind := kind;
  treq.items[treq.count].txn := t;
  treq.items[treq.count].grantCount := 0;
  treq.items[treq.count].listed := 0;
  treq.items[treq.count].bankStop := 0;
  treq.count := treq.count + 1;
end;

procedure PopTreq();
begin
  for i: 0..TREQ_PLACES-2 do
    treq.items[i] := treq.items[i+1];
  endfor;
  undefine treq.items[TREQ_PLACES-1];
  treq.count := treq.count - 1;
end;

procedure ClearBankWriters(t: Txn);
begin
  for u: Txn do bankWriters[t][u] := false; endfor;
end;

procedure FreeTxn(t: Txn);
begin
  undefine txn[t];
  txn[t].state := FREE;
  txn[t].waitCount := 0;
  txn[t].named := false;
  txn[t].late := false;
  ClearBankWriters(t);
end;

procedure ClearEntry(var e: Entry);
begin
  undefine e;
  e.valid := false;
end;

function IsBankWaiter(t: Txn): boolean;
begin
  return exists i: 0..TXN_COUNT-1 do i < bankWait.count & bankWait.items[i] = t endexists;
end;

-- a waiter of a line that also heads the bank's list is replayed from the list, so the final
-- pass neither grants nor moves it
function KeptHead(t: Txn): boolean;
begin
  return HEAD_KEEPS_PLACE & !REPLAY_ALL_WAITERS & IsBankWaiter(t);
end;

-- A waiting RDX that heads the bank's list joined it before the line became busy, so it is
-- older than every other waiter of the line and no reader is granted ahead of it.
function HeadWriterWaits(t: Txn; count: Count): boolean;
begin
  return exists i: 0..TXN_COUNT-1 do
    i < count & KeptHead(txn[t].waiters[i]) & txn[txn[t].waiters[i]].op = RDX endexists;
end;

-- An RDS deferred behind its line takes every RDX of the bank's list as older, and an RDX
-- that leaves the list is taken off again, so one that joins later is younger.
function BankWriterAhead(t: Txn): boolean;
begin
  return exists u: Txn do bankWriters[t][u] endexists;
end;

function FreeEntries(): Count;
var n: Count;
begin
  n := 0;
  for t: Txn do
    if t != EVICT_TXN & txn[t].state = FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function PoolFree(): boolean;
begin
  return FreeEntries() > 0;
end;

-- RESPONSES, TAKEN BY THE CORES AT ONCE

procedure RemoveArrival(c: Core; l: Line);
var ch: Segment;
begin
  ch := SegOf(c);
  if arrival[ch][l].count = 2 & arrival[ch][l].items[0] = c then
    arrival[ch][l].items[0] := arrival[ch][l].items[1];
    undefine arrival[ch][l].items[1];
    arrival[ch][l].count := 1;
  elsif arrival[ch][l].count = 1 & arrival[ch][l].items[0] = c then
    undefine arrival[ch][l].items[0];
    arrival[ch][l].count := 0;
  elsif arrival[ch][l].count = 2 & arrival[ch][l].items[1] = c then
    undefine arrival[ch][l].items[1];
    arrival[ch][l].count := 1;
  endif;
end;

-- an RDX that takes its line, or joins its waiting list by the old hold, must not pass an
-- older RDX of its channel that waits for the bank or an eviction
procedure CheckNotAhead(c: Core; l: Line);
var ahead: boolean;
begin
  ahead := true;
  alias a: arrival[SegOf(c)][l] do
    for i: 0..1 do
      if i < a.count then
        if a.items[i] = c then ahead := false; endif;
        if ahead & core[a.items[i]].request.op = RDX then
          assert !core[a.items[i]].waited "RDX taken ahead of an older RDX that waits for the bank";
        endif;
      endif;
    endfor;
  endalias;
end;

-- an older RDS that evicted at its core pass is not checked without CHECK_CORE_EVICTS
function OrderExempt(d: Core): boolean;
begin
  return core[d].evicted & !CHECK_CORE_EVICTS;
end;

-- No read is granted while an older RDX of its line and channel is unanswered, and no RDX
-- while an older RDS is, unless OrderExempt holds for that RDS. Readers of one channel may
-- pass each other.
procedure CheckGrantOrder(c: Core; l: Line; grouped: boolean);
var ahead: boolean;
begin
  ahead := true;
  alias a: arrival[SegOf(c)][l] do
    assert exists i: 0..1 do i < a.count & a.items[i] = c endexists "granted read not in arrival order";
    for i: 0..1 do
      if i < a.count then
        if a.items[i] = c then ahead := false; endif;
        if ahead & core[a.items[i]].request.op = RDX &
           !(grouped & core[a.items[i]].waited & !CHECK_BANK_WRITERS) then
          if core[c].request.op = RDX then
            error "RDX granted ahead of an older RDX of its channel";
          else
            error "RDS granted ahead of an older RDX of its channel";
          endif;
        endif;
        if ahead & core[a.items[i]].request.op = RDS & core[c].request.op = RDX &
           !OrderExempt(a.items[i]) then
          error "RDX granted ahead of an older RDS of its channel";
        endif;
      endif;
    endfor;
  endalias;
end;

procedure Grant(c: Core; l: Line; exclusive: boolean; grouped: boolean);
begin
  assert core[c].busy & core[c].request.line = l "grant without a request";
  if core[c].request.op = RDX then CheckNotAhead(c, l); endif;
  CheckGrantOrder(c, l, grouped);
  RemoveArrival(c, l);
  if exclusive then
    assert forall d: Core do d = c | core[d].perm[l] = C_I endforall "second owner";
    core[c].perm[l] := C_M;
  else
    assert forall d: Core do core[d].perm[l] != C_M endforall "reader beside an owner";
    core[c].perm[l] := C_S;
  endif;
  core[c].busy := false;
  core[c].waited := false;
  core[c].evicted := false;
  undefine core[c].request;
end;

procedure Retry(c: Core; op: Op; l: Line);
begin
  if op = WB then
    core[c].wbRetry[l] := true;
  else
    RemoveArrival(c, l);
    core[c].waited := false;
    core[c].evicted := false;
    core[c].retry := true;
  endif;
end;

-- BANK DECISION ON THE READ DATA

function LinePresent(var w: SetWays; l: Line): boolean;
begin
  return exists i: Way do w[i].valid & w[i].line = l endexists;
end;

function LineBusy(var w: SetWays; l: Line): boolean;
begin
  return exists i: Way do w[i].valid & w[i].line = l & IsBusy(w[i].state) endexists;
end;

function LineOwned(var w: SetWays; l: Line): boolean;
begin
  return exists i: Way do w[i].valid & w[i].line = l & w[i].state = OWNED endexists;
end;

function Listed(var w: SetWays; l: Line; c: Core): boolean;
begin
  return exists i: Way do w[i].valid & w[i].line = l & w[i].pres[c] endexists;
end;

function HasSegEntry(var w: SetWays; l: Line; s: Segment): boolean;
begin
  return exists i: Way do w[i].valid & w[i].line = l & w[i].seg = s endexists;
end;

function HasFreeWay(var w: SetWays): boolean;
begin
  return exists i: Way do !w[i].valid endexists;
end;

procedure AllocEntry(var w: SetWays; l: Line; st: EntryState; s: Segment; c: Core; setBit: boolean);
var found: boolean;
begin
  found := false;
  for i: Way do
    if !found & !w[i].valid then
      w[i].valid := true;
      w[i].line := l;
      w[i].state := st;
      w[i].seg := s;
      for d: Core do w[i].pres[d] := false; endfor;
      if setBit then w[i].pres[c] := true; endif;
      found := true;
    endif;
  endfor;
  assert found "no free way";
end;

procedure MarkBusy(var w: SetWays; l: Line);
begin
  for i: Way do
    if w[i].valid & w[i].line = l then
      switch w[i].state
      case SHARED: w[i].state := BUSY_SHARED;
      case OWNED: w[i].state := BUSY_OWNED;
      else error "line already busy";
      endswitch;
    endif;
  endfor;
end;

procedure FreeLine(var w: SetWays; l: Line);
begin
  for i: Way do
    if w[i].valid & w[i].line = l then ClearEntry(w[i]); endif;
  endfor;
end;

procedure SetMessage(var p: Pass; kind: MsgKind);
begin
  p.message.kind := kind;
  p.message.pass := p.kind;
  p.message.txn := p.txn;
  p.message.op := p.op;
  p.message.core := p.core;
  p.message.line := p.line;
  p.message.recall := false;
  for c: Core do p.message.set[c] := false; endfor;
  for t: Txn do p.message.granted[t] := false; endfor;
end;

procedure TellWait(var p: Pass);
begin
  SetMessage(p, M_WAIT);
  p.waiting := p.waiting + 1;
end;

-- a new request that would only wait is answered RETRY when it holds no entry or a spare one
function OnlyRetry(var p: Pass): boolean;
begin
  return p.kind = CORE_PASS & (!p.hasTxn | p.spare);
end;

procedure Refuse(var p: Pass);
begin
  p.refused := p.spare;
  Retry(p.core, p.op, p.line);
end;

-- a request decided on the read data of its pass
procedure Decide(var p: Pass);
var
  s: Segment;
  needTxn: boolean;
  haveVictim: boolean;
  victim: Line;
begin
  s := SegOf(p.core);

  -- a read of a set with waiters waits behind them, unless it is one of them or the
  -- request of an EVDONE, or its line is busy
  if HOLD_NEW_READS & p.waiting > 0 & p.op != WB &
     !(BUSY_LINE_FIRST & LineBusy(p.ways, p.line)) &
     (p.kind = CORE_PASS | (p.kind = REPLAY_PASS & !marked[p.txn])) then
    if OnlyRetry(p) then
      Refuse(p);
    else
      TellWait(p);
    endif;
    return;
  endif;

  if LineBusy(p.ways, p.line) then
    if p.op = WB then
      assert p.kind = CORE_PASS "writeback replayed";
      SetMessage(p, M_WB_MATCH);
    elsif OnlyRetry(p) then
      Refuse(p);
    else
      SetMessage(p, M_DEFER);
    endif;
    return;
  endif;

  needTxn := false;
  switch p.op
  case WB:
    needTxn := true;
  case RDS:
    if !LinePresent(p.ways, p.line) | LineOwned(p.ways, p.line) then
      needTxn := true;
    elsif !HasSegEntry(p.ways, p.line, s) & !HasFreeWay(p.ways) then
      needTxn := true;
    else
      if HasSegEntry(p.ways, p.line, s) then
        for i: Way do
          if p.ways[i].valid & p.ways[i].line = p.line & p.ways[i].seg = s then p.ways[i].pres[p.core] := true; endif;
        endfor;
      else
        AllocEntry(p.ways, p.line, SHARED, s, p.core, true);
      endif;
      Grant(p.core, p.line, false, false);
    endif;
  case RDX:
    if !LinePresent(p.ways, p.line) | LineOwned(p.ways, p.line) |
       exists c: Core do c != p.core & Listed(p.ways, p.line, c) endexists then
      needTxn := true;
    else
      for i: Way do
        if p.ways[i].valid & p.ways[i].line = p.line then p.ways[i].state := OWNED; endif;
      endfor;
      Grant(p.core, p.line, true, false);
    endif;
  endswitch;

  if !needTxn then
    if p.kind != CORE_PASS then SetMessage(p, M_DONE); endif;
    return;
  endif;
  if p.kind = CORE_PASS & !p.hasTxn then
    Retry(p.core, p.op, p.line);
    return;
  endif;

  -- the listed owner's entry stays, busy, until its write has completed
  if p.op = WB then
    if LineOwned(p.ways, p.line) & Listed(p.ways, p.line, p.core) then MarkBusy(p.ways, p.line); endif;
    SetMessage(p, M_WB);
    return;
  endif;

  if p.op = RDX & LinePresent(p.ways, p.line) then
    SetMessage(p, M_INVAL);
    for c: Core do p.message.set[c] := c != p.core & Listed(p.ways, p.line, c); endfor;
    p.message.recall := LineOwned(p.ways, p.line);
    MarkBusy(p.ways, p.line);
    return;
  endif;

  if HasSegEntry(p.ways, p.line, s) | HasFreeWay(p.ways) then
    if LinePresent(p.ways, p.line) then
      SetMessage(p, M_INVAL);
      for c: Core do p.message.set[c] := Listed(p.ways, p.line, c); endfor;
      p.message.recall := true;
      MarkBusy(p.ways, p.line);
      if !HasSegEntry(p.ways, p.line, s) then AllocEntry(p.ways, p.line, BUSY_NEW, s, p.core, false); endif;
    else
      SetMessage(p, M_MISS);
      AllocEntry(p.ways, p.line, BUSY_NEW, s, p.core, false);
    endif;
    return;
  endif;

  haveVictim := false;
  for i: Way do
    if p.ways[i].valid & p.ways[i].line != p.line & !IsBusy(p.ways[i].state) then
      haveVictim := true;
      victim := p.ways[i].line;
    endif;
  endfor;
  if evictBusy | !haveVictim then
    if OnlyRetry(p) then
      Refuse(p);
    else
      TellWait(p);
    endif;
    return;
  endif;
  SetMessage(p, M_EVICT);
  p.waiting := p.waiting + 1;
  p.message.victim := victim;
  for c: Core do p.message.set[c] := Listed(p.ways, victim, c); endfor;
  p.message.recall := LineOwned(p.ways, victim);
  MarkBusy(p.ways, victim);
  evictBusy := true;
end;

-- Each of the oldest GRANT_MAX waiting readers of the line that are older than every one of
-- its waiting RDX, and than every RDX of the bank's list, must be granted, unless it finds no
-- entry of its segment and no free way. Without MOVE_WAITERS a DEFER can still join the list
-- after the pass was queued, too late for its grants. The bank's list changes while the pass
-- is queued, so the pass carries the tracker's stop for it, as it carries the listed count.
procedure CheckGroupedGrant(var p: Pass);
var
  n: 0..TXN_COUNT;
  w: Txn;
  writer: boolean;
begin
  n := 0;
  writer := GRANT_STOPS_AT_WRITER & HeadWriterWaits(p.txn, p.listed);
  alias x: txn[p.txn] do
    for i: 0..TXN_COUNT-1 do
      if i < x.waitCount & i < p.listed & i < p.bankStop & !writer then
        w := x.waiters[i];
        writer := GRANT_STOPS_AT_WRITER & txn[w].op = RDX;
        if txn[w].op = RDS & !KeptHead(w) & n < GRANT_MAX then
          n := n + 1;
          assert p.message.granted[w] |
            (!HasSegEntry(p.ways, p.line, SegOf(txn[w].core)) & !HasFreeWay(p.ways))
            "a waiting reader left out of the grouped grant";
        endif;
      endif;
    endfor;
  endalias;
end;

-- The final pass of transaction h ends the waiting of line l. It counts, in its own write, the
-- waiters that go to the bank's list and every request deferred behind the line that the
-- tracker neither moved nor granted, and marks them all as waiters of the bank.
procedure CountMoved(var p: Pass; h: Txn; l: Line);
var
  n: Count;
  w: Txn;
  moved: TxnSet;
begin
  for t: Txn do moved[t] := false; endfor;
  n := 0;

  -- waiters taken when the pass was queued
  if MOVE_WAITERS then
    for i: 0..TXN_COUNT-1 do
      if i < p.listed then
        w := txn[h].waiters[i];
        if !KeptHead(w) & (NAMED_READER_PARKED | !txn[w].named) then
          moved[w] := true;
          if COUNT_MOVED_WAITERS & !p.message.granted[w] then
            n := n + 1;
            marked[w] := true;
          endif;
        endif;
      endif;
    endfor;
  endif;

  -- late deferrals
  if MOVE_WAITERS & LATE_DEFER_COUNTED then
    for t: Txn do
      if deferred[t].valid & deferred[t].line = l & !moved[t] & !txn[t].named then
        n := n + 1;
        marked[t] := true;
      endif;
    endfor;
  endif;

  for t: Txn do
    if deferred[t].valid & deferred[t].line = l then
      deferred[t].valid := false;
      undefine deferred[t].line;
    endif;
  endfor;
  assert p.waiting + n <= TXN_COUNT "set count overflow";
  p.waiting := p.waiting + n;
end;

procedure DecideUpdate(var p: Pass);
var
  first: Way;
  found: boolean;
  g: Txn;
  gc: Core;
  s: Segment;
begin
  SetMessage(p, M_DONE);
  if txn[p.txn].matched & txn[p.txn].kind != K_WB then
    core[txn[p.txn].writer].wbPend[p.line] := false;
  endif;
  switch txn[p.txn].kind
  case K_WB:
    core[p.core].wbPend[p.line] := false;
    FreeLine(p.ways, p.line);
  case K_MISS, K_INVAL:
    if p.op = RDS then
      for i: Way do
        if p.ways[i].valid & p.ways[i].line = p.line then
          p.ways[i].state := SHARED;
          if p.ways[i].seg = SegOf(p.core) then p.ways[i].pres[p.core] := true; endif;
        endif;
      endfor;
      assert Listed(p.ways, p.line, p.core) "reader has no entry";
      Grant(p.core, p.line, false, false);

      -- grouped grants
      for i: 0..GRANT_MAX-1 do
        if i < p.grantCount then
          g := p.grants[i];
          gc := txn[g].core;
          s := SegOf(gc);
          if HasSegEntry(p.ways, p.line, s) then
            for w: Way do
              if p.ways[w].valid & p.ways[w].line = p.line & p.ways[w].seg = s then p.ways[w].pres[gc] := true; endif;
            endfor;
            p.message.granted[g] := true;
          elsif HasFreeWay(p.ways) then
            AllocEntry(p.ways, p.line, SHARED, s, gc, true);
            p.message.granted[g] := true;
          endif;
          if p.message.granted[g] then Grant(gc, p.line, false, true); endif;
        endif;
      endfor;
      CheckGroupedGrant(p);
    else
      found := false;
      for w: Way do
        if p.ways[w].valid & p.ways[w].line = p.line then
          if !found then first := w; found := true; endif;
          ClearEntry(p.ways[w]);
        endif;
      endfor;
      assert found "writer has no entry";
      AllocEntry(p.ways, p.line, OWNED, SegOf(p.core), p.core, true);
      Grant(p.core, p.line, true, false);
    endif;
  else
    error "update of an eviction";
  endswitch;
  CountMoved(p, p.txn, p.line);
end;

procedure DecidePass(var p: Pass);
var
  waiter: boolean;
  head: boolean;
begin
  -- a replay of a request that the bank told to wait, and every EVDONE, lowers the count
  waiter := p.kind = REPLAY_PASS & marked[p.txn];
  head := waiter;
  if waiter | p.kind = EVDONE_PASS then
    if p.waiting > 0 then p.waiting := p.waiting - 1; endif;
  endif;
  switch p.kind
  case CORE_PASS, REPLAY_PASS:
    Decide(p);
  case UPDATE_PASS:
    DecideUpdate(p);
  case EVDONE_PASS:
    if txn[EVICT_TXN].matched then
      core[txn[EVICT_TXN].writer].wbPend[txn[EVICT_TXN].line] := false;
    endif;
    FreeLine(p.ways, txn[EVICT_TXN].line);
    evictBusy := false;
    Decide(p);
    CountMoved(p, EVICT_TXN, txn[EVICT_TXN].line);
  endswitch;

  -- a head replay deferred behind a busy line stays counted, as one told to wait again
  head := head & HEAD_KEEPS_PLACE & !REPLAY_ALL_WAITERS & p.message.kind = M_DEFER;
  if head then
    assert p.waiting < TXN_COUNT "set count overflow";
    p.waiting := p.waiting + 1;
  endif;

  if p.kind != UPDATE_PASS & p.hasTxn then
    marked[p.txn] := p.message.kind = M_WAIT | head;
  endif;

  -- the bank keeps a request deferred behind a busy line until its next pass
  if p.kind != UPDATE_PASS & p.hasTxn & LATE_DEFER_COUNTED then
    undefine deferred[p.txn].line;
    deferred[p.txn].valid := p.message.kind = M_DEFER & !waiter;
    if deferred[p.txn].valid then deferred[p.txn].line := p.line; endif;
  endif;
  -- With BUSY_LINE_FIRST an RDX of a busy line is deferred even while an older RDX of its
  -- channel waits for the bank. It joins the bank's list behind that one when the line's
  -- transaction ends, so its order is only checked when it is granted.
  if p.kind != UPDATE_PASS & p.op = RDX then
    if p.message.kind = M_MISS | p.message.kind = M_INVAL | p.message.kind = M_EVICT |
       (p.message.kind = M_DEFER & !BUSY_LINE_FIRST) then
      CheckNotAhead(p.core, p.line);
    endif;
    core[p.core].waited := p.message.kind = M_WAIT | p.message.kind = M_EVICT | head;
  endif;
  if p.kind = CORE_PASS & p.message.kind = M_EVICT then core[p.core].evicted := true; endif;
  if p.kind = CORE_PASS & p.hasTxn & (p.message.kind = M_NONE | p.message.kind = M_WB_MATCH) then
    FreeTxn(p.txn);
  endif;
end;

-- TRACKER

procedure FindLineTxn(l: Line; var found: boolean; var h: Txn);
begin
  found := false;
  for t: Txn do
    if (txn[t].state = OPEN | txn[t].state = UPDATING) & txn[t].line = l then
      assert !found "two transactions hold one line";
      found := true;
      h := t;
    endif;
  endfor;
end;

procedure Replay(t: Txn);
begin
  txn[t].state := REPLAYING;
  txn[t].named := false;
  txn[t].late := false;
  PushTreq(T_REPLAY, t);
end;

-- The request that waits for the eviction holds until the tracker takes the outcome of its
-- EVDONE pass, so no waiter that it holds reaches the bank between the pass and its outcome.
function EvictionHolds(): boolean;
begin
  return EVICT_HOLDS_LINE &
    (txn[EVICT_TXN].state = OPEN | (EVICT_HOLD_TO_OUTCOME & txn[EVICT_TXN].state = UPDATING));
end;

function HeldByEviction(w: Txn): boolean;
var r: Txn;
begin
  if !EvictionHolds() then return false; endif;
  r := txn[EVICT_TXN].requester;
  return w != r & txn[w].line = txn[r].line & !(txn[w].op = RDS & txn[r].op = RDS);
end;

-- A head that waits for its eviction keeps its place but lets the next waiter go. Once its
-- EVDONE pass has been sent it stops the list again until its outcome is taken.
function EvictingHead(): boolean;
begin
  return EVICT_HOLDS_LINE & txn[EVICT_TXN].state = OPEN &
    bankWait.count > 0 & bankWait.items[0] = txn[EVICT_TXN].requester;
end;

-- only the oldest waiter is replayed; it leaves the list when its replay does not wait again
procedure ReplayBankWaiters();
var next: Txn;
begin
  if REPLAY_ALL_WAITERS then
    for i: 0..TXN_COUNT-1 do
      if i < bankWait.count then Replay(bankWait.items[i]); endif;
    endfor;
    for u: Txn do ClearBankWriters(u); endfor;
    undefine bankWait;
    bankWait.count := 0;
  elsif bankWait.count > 0 then
    next := bankWait.items[0];
    if EvictingHead() & bankWait.count > 1 then next := bankWait.items[1]; endif;
    if txn[next].state = WAITBANK & !HeldByEviction(next) then Replay(next); endif;
  endif;
end;

-- the waiter behind a head that evicts may leave ahead of it
procedure LeaveBankWaiters(t: Txn);
var found: boolean;
begin
  assert bankWait.items[0] = t |
    (EVICT_HOLDS_LINE & bankWait.count > 1 & bankWait.items[1] = t &
     txn[EVICT_TXN].state != FREE & txn[EVICT_TXN].requester = bankWait.items[0])
    "a later waiter was decided first";
  for u: Txn do bankWriters[u][t] := false; endfor;
  found := false;
  for i: 0..TXN_COUNT-2 do
    if i < bankWait.count then
      if bankWait.items[i] = t then found := true; endif;
    endif;
    if found & i + 1 < bankWait.count then bankWait.items[i] := bankWait.items[i+1]; endif;
  endfor;
  undefine bankWait.items[bankWait.count-1];
  bankWait.count := bankWait.count - 1;
end;

-- a waiter that the eviction does not hold is behind one that it holds
function UnheldBehindHeld(): boolean;
begin
  return exists i: 0..TXN_COUNT-1 do exists j: 0..TXN_COUNT-1 do
    i < j & j < bankWait.count & HeldByEviction(bankWait.items[i]) &
    !HeldByEviction(bankWait.items[j])
  endexists endexists;
end;

-- A request that its EVDONE pass defers or tells to wait again takes the place of the oldest
-- waiter that it held, or the end of the bank's list if it held none, and is kept there as a
-- deferred head is. Placed ahead of only the waiters that it held, it would be younger than a
-- waiter behind one of them that it did not hold, and the RTL's age matrix would then have a
-- cycle, which one list cannot hold.
procedure RequeueAhead(t: Txn);
var
  place: Count;
  found: boolean;
begin
  assert bankWait.count < TXN_COUNT "bank list overflow";
  assert !(REQUEUE_BEHIND_UNHELD & UnheldBehindHeld())
    "a waiter that the request did not hold is behind one that it held";
  found := false;
  place := bankWait.count;
  for i: 0..TXN_COUNT-1 do
    if i < bankWait.count & !found & HeldByEviction(bankWait.items[i]) then
      place := i;
      found := true;
    endif;
  endfor;

  for i := TXN_COUNT-1 to 1 by -1 do
    if i > place & i <= bankWait.count then bankWait.items[i] := bankWait.items[i-1]; endif;
  endfor;
  bankWait.items[place] := t;
  bankWait.count := bankWait.count + 1;
end;

procedure ParkForBank(w: Txn);
begin
  txn[w].state := WAITBANK;
  txn[w].named := false;
  txn[w].late := false;
  if txn[w].op = RDX then core[txn[w].core].waited := true; endif;
  bankWait.items[bankWait.count] := w;
  bankWait.count := bankWait.count + 1;
end;

-- A named reader left waiting by the grant is handed on at the release, after the moved
-- waiters, unless NAMED_READER_PARKED parks it ahead of them.
function HandedOn(w: Txn): boolean;
begin
  return MOVE_WAITERS & !NAMED_READER_PARKED & txn[w].named;
end;

-- At the end of a transaction its waiters are replayed at once, or, with MOVE_WAITERS, go to
-- the end of the bank's list, which the final pass has counted: the named readers that found
-- no way, the other waiters, then the late DEFERs. A head of the list stays where it is and is
-- replayed first.
procedure ReplayWaiters(h: Txn; var granted: TxnSet);
var w: Txn;
begin
  -- granted, kept and named
  for i: 0..TXN_COUNT-1 do
    if i < txn[h].waitCount then
      w := txn[h].waiters[i];
      ClearBankWriters(w);
      if granted[w] then
        FreeTxn(w);
      elsif KeptHead(w) then
        txn[w].state := WAITBANK;
      elsif MOVE_WAITERS & NAMED_READER_PARKED & txn[w].named then
        ParkForBank(w);
      endif;
    endif;
  endfor;

  -- moved
  for i: 0..TXN_COUNT-1 do
    if i < txn[h].waitCount then
      w := txn[h].waiters[i];
      if txn[w].state = DEFERRED & !txn[w].late & !HandedOn(w) then
        if MOVE_WAITERS then
          ParkForBank(w);
        else
          Replay(w);
        endif;
      endif;
    endif;
  endfor;

  -- late
  for i: 0..TXN_COUNT-1 do
    if i < txn[h].waitCount then
      w := txn[h].waiters[i];
      if txn[w].state = DEFERRED & txn[w].late then ParkForBank(w); endif;
    endif;
  endfor;
end;

procedure HandOnNamed(h: Txn);
var w: Txn;
begin
  for i: 0..TXN_COUNT-1 do
    if i < txn[h].waitCount then
      w := txn[h].waiters[i];
      if txn[w].state = DEFERRED & HandedOn(w) then Replay(w); endif;
    endif;
  endfor;
end;

procedure Hold(t: Txn; st: TxnState; var m: Message);
begin
  undefine txn[t];
  ClearBankWriters(t);
  txn[t].state := st;
  txn[t].op := m.op;
  txn[t].core := m.core;
  txn[t].line := m.line;
  txn[t].waitCount := 0;
  txn[t].named := false;
  txn[t].late := false;
end;

procedure Open(t: Txn; kind: TxnKind; var m: Message);
begin
  Hold(t, OPEN, m);
  txn[t].kind := kind;
  txn[t].recall := false;
  txn[t].matched := false;
  txn[t].setDue := false;
end;

-- sharers drop their copies, an owner is asked for its writeback
procedure Invalidate(t: Txn; l: Line; var set: CoreSet);
begin
  for c: Core do
    if set[c] then
      if core[c].perm[l] = C_M then
        core[c].recallPend[l] := true;
        txn[t].recall := true;
      elsif core[c].wbPend[l] then
        txn[t].recall := true;
      else
        core[c].perm[l] := C_I;
      endif;
    endif;
  endfor;
end;

-- SET POOL

function SlotFree(): boolean;
begin
  return exists s: Slot do !slots[s].used endexists;
end;

function CarriesSet(var m: Message): boolean;
begin
  return m.kind = M_INVAL | m.kind = M_EVICT;
end;

procedure FreeSlot(s: Slot);
begin
  slots[s].used := false;
  for c: Core do slots[s].set[c] := false; endfor;
end;

-- the set goes to a free slot and is sent by a rule of its own; a set with no core frees its
-- slot at once
procedure OpenSet(t: Txn; l: Line; var set: CoreSet);
var found: boolean;
begin
  if !SET_POOL then
    Invalidate(t, l, set);
    return;
  endif;
  if !(exists c: Core do set[c] endexists) then return; endif;
  found := false;
  for s: Slot do
    if !found & !slots[s].used then
      slots[s].used := !FREE_SLOT_AT_OPEN;
      slots[s].set := set;
      txn[t].slot := s;
      found := true;
    endif;
  endfor;
  assert found "set taken with no free slot";
  txn[t].setDue := true;
end;

-- a transaction whose line has another transaction in the tracker is held behind it
function LineHeld(t: Txn): boolean;
begin
  return exists u: Txn do u != t & (txn[u].state = OPEN | txn[u].state = UPDATING) &
    txn[u].line = txn[t].line endexists;
end;

procedure TakeMessage(var m: Message);
var
  h: Txn;
  found: boolean;
  none: TxnSet;
  waiter: boolean;
  leaves: boolean;
  requeue: boolean;
begin
  if m.kind = M_NONE then return; endif;
  for i: Txn do none[i] := false; endfor;

  -- A waiter's replay that neither waits again nor is deferred takes it off the list and
  -- replays the next. A head replay that evicts keeps its place until its EVDONE has decided
  -- it, and the next waiter goes on unless the eviction holds it.
  waiter := !REPLAY_ALL_WAITERS & IsBankWaiter(m.txn) &
    (m.pass = REPLAY_PASS | (EVICT_HEAD_HOLDS & m.pass = EVDONE_PASS));
  leaves := waiter & m.kind != M_WAIT & !(HEAD_KEEPS_PLACE & m.kind = M_DEFER) &
    !(EVICT_HEAD_HOLDS & m.kind = M_EVICT);
  if leaves then
    LeaveBankWaiters(m.txn);
  endif;

  -- The RTL moves the victim's waiters to the bank's list when it sends the EVDONE pass, so
  -- they are there before a request that the pass sends back. A deferred request goes back
  -- only where the list keeps deferred heads. Otherwise the line's DONE would move it to the
  -- list a second time.
  if m.pass = EVDONE_PASS then
    requeue := EvictionHolds() & !IsBankWaiter(m.txn) &
      (m.kind = M_WAIT | (m.kind = M_DEFER & HEAD_KEEPS_PLACE & !REPLAY_ALL_WAITERS));
    ReplayWaiters(EVICT_TXN, none);
    cover "an EVDONE pass sends its request back with an unheld waiter behind a held one"
      POOL_SIZE < 4 | SPARE_ENTRIES > 0 | (requeue & UnheldBehindHeld());
    if requeue then RequeueAhead(m.txn); endif;
    FreeTxn(EVICT_TXN);
    ReplayBankWaiters();
  endif;

  switch m.kind
  case M_MISS:
    Open(m.txn, K_MISS, m);
  case M_INVAL:
    Open(m.txn, K_INVAL, m);
    OpenSet(m.txn, m.line, m.set);
  case M_WB:
    FindLineTxn(m.line, found, h);
    assert !found "writeback beside a busy line";
    Open(m.txn, K_WB, m);
  case M_WB_MATCH:
    FindLineTxn(m.line, found, h);
    assert found "writeback matched to no transaction";
    assert txn[h].state = OPEN "writeback matched after its transaction ended";
    assert !txn[h].matched "second writeback matched";
    txn[h].matched := true;
    txn[h].writer := m.core;
  case M_DEFER:
    -- A DEFER that comes after the final pass was queued was counted by that pass, and waits
    -- to join the bank's list behind the moved waiters. A waiter of the list is replayed at
    -- once if the list lets it go, and every such DEFER without LATE_DEFER_COUNTED is
    -- replayed at once, uncounted.
    FindLineTxn(m.line, found, h);
    Hold(m.txn, DEFERRED, m);
    if found & (txn[h].state = OPEN | !MOVE_WAITERS) then
      txn[h].waiters[txn[h].waitCount] := m.txn;
      txn[h].waitCount := txn[h].waitCount + 1;
      if m.op = RDS & !IsBankWaiter(m.txn) then
        for u: Txn do bankWriters[m.txn][u] := IsBankWaiter(u) & txn[u].op = RDX; endfor;
      endif;
    elsif found & LATE_DEFER_COUNTED & !IsBankWaiter(m.txn) then
      txn[m.txn].late := true;
      txn[h].waiters[txn[h].waitCount] := m.txn;
      txn[h].waitCount := txn[h].waitCount + 1;
    elsif IsBankWaiter(m.txn) then
      txn[m.txn].state := WAITBANK;
      ReplayBankWaiters();
    else
      Replay(m.txn);
    endif;
  case M_EVICT:
    assert txn[EVICT_TXN].state = FREE "eviction entry taken twice";
    Hold(m.txn, WAITEVICT, m);
    undefine txn[EVICT_TXN];
    txn[EVICT_TXN].state := OPEN;
    txn[EVICT_TXN].kind := K_EVICT;
    txn[EVICT_TXN].line := m.victim;
    txn[EVICT_TXN].recall := false;
    txn[EVICT_TXN].matched := false;
    txn[EVICT_TXN].waitCount := 0;
    txn[EVICT_TXN].requester := m.txn;
    txn[EVICT_TXN].setDue := false;
    OpenSet(EVICT_TXN, m.victim, m.set);
  case M_WAIT:
    Hold(m.txn, WAITBANK, m);
    if !IsBankWaiter(m.txn) then
      bankWait.items[bankWait.count] := m.txn;
      bankWait.count := bankWait.count + 1;
    endif;
  case M_DONE:
    if m.pass = UPDATE_PASS then
      ReplayWaiters(m.txn, m.granted);
      ReplayBankWaiters();
      HandOnNamed(m.txn);
      FreeTxn(m.txn);
    else
      FreeTxn(m.txn);
    endif;
  endswitch;

  if leaves | (EVICT_HOLDS_LINE & waiter & m.kind = M_EVICT) then
    ReplayBankWaiters();
  endif;
end;

-- CROSSBAR

function SetAllowed(s: SetIndex): boolean;
begin
  return forall i: 0..1 do !(lastSet[i].valid & lastSet[i].set = s) endforall;
end;

function TreqLine(var q: TrackerRequest): Line;
begin
  if q.kind = T_EVDONE then
    return txn[txn[EVICT_TXN].requester].line;
  else
    return txn[q.txn].line;
  endif;
end;

function CanIssueTreq(): boolean;
begin
  return credits > 0 & treq.count > 0 & SetAllowed(SetOf(TreqLine(treq.items[0])));
end;

function CanIssueCore(ch: Segment): boolean;
begin
  return credits > 0 & reqq[ch].count > 0 & SetAllowed(SetOf(reqq[ch].items[0].line));
end;

procedure ReadSet(var p: Pass);
begin
  -- every earlier pass to this set has written
  for a: Age do
    if a > 0 & pipe[a].valid then
      assert SetOf(pipe[a].line) != SetOf(p.line) "pass reads a set before an earlier pass has written it";
    endif;
  endfor;
  p.ways := sram[SetOf(p.line)];
  p.waiting := sramWaiting[SetOf(p.line)];
  p.message.kind := M_NONE;
end;

procedure IssueTreq(var p: Pass);
var q: TrackerRequest;
begin
  q := treq.items[0];
  PopTreq();
  undefine p;
  p.valid := true;
  p.txn := q.txn;
  p.hasTxn := true;
  p.grantCount := 0;
  p.listed := q.listed;
  p.bankStop := q.bankStop;
  p.spare := false;
  p.refused := false;
  switch q.kind
  case T_UPDATE:
    p.kind := UPDATE_PASS;
    p.grantCount := q.grantCount;
    for i: 0..GRANT_MAX-1 do
      if i < q.grantCount then p.grants[i] := q.grants[i]; endif;
    endfor;
  case T_REPLAY:
    p.kind := REPLAY_PASS;
  case T_EVDONE:
    p.kind := EVDONE_PASS;
    p.txn := txn[EVICT_TXN].requester;
  endswitch;
  p.op := txn[p.txn].op;
  p.core := txn[p.txn].core;
  p.line := txn[p.txn].line;
  ReadSet(p);
end;

procedure IssueCore(var p: Pass; ch: Segment);
var free: Count;
begin
  undefine p;
  p.valid := true;
  p.kind := CORE_PASS;
  p.op := reqq[ch].items[0].op;
  p.core := reqq[ch].items[0].core;
  p.line := reqq[ch].items[0].line;
  p.grantCount := 0;
  PopRequest(ch);
  if p.op != WB then
    alias a: arrival[SegOf(p.core)][p.line] do
      a.items[a.count] := p.core;
      a.count := a.count + 1;
    endalias;
  endif;
  free := FreeEntries();
  p.hasTxn := false;
  for t: Txn do
    if !p.hasTxn & t != EVICT_TXN & txn[t].state = FREE then
      p.txn := t;
      p.hasTxn := true;
      txn[t].state := RESERVED;
    endif;
  endfor;
  if !p.hasTxn then p.txn := 0; endif;
  p.spare := p.hasTxn & free <= SPARE_ENTRIES;
  p.refused := false;
  ReadSet(p);
end;

function PipeBusy(): boolean;
begin
  return exists a: Age do pipe[a].valid endexists;
end;

-- STARTSTATE

startstate "empty bank"
  undefine core;
  for c: Core do
    for l: Line do
      core[c].perm[l] := C_I;
      core[c].wbPend[l] := false;
      core[c].recallPend[l] := false;
      core[c].wbRetry[l] := false;
    endfor;
    core[c].busy := false;
    core[c].waited := false;
    core[c].evicted := false;
    core[c].retry := false;
  endfor;
  undefine reqq;
  for s: Segment do reqq[s].count := 0; endfor;
  for s: SetIndex do
    for w: Way do ClearEntry(sram[s][w]); endfor;
    sramWaiting[s] := 0;
  endfor;
  for t: Txn do
    marked[t] := false;
    undefine deferred[t];
    deferred[t].valid := false;
  endfor;
  undefine arrival;
  for ch: Segment do
    for l: Line do arrival[ch][l].count := 0; endfor;
  endfor;
  evictBusy := false;
  for a: Age do
    undefine pipe[a];
    pipe[a].valid := false;
  endfor;
  for i: 0..1 do
    undefine lastSet[i];
    lastSet[i].valid := false;
  endfor;
  for t: Txn do FreeTxn(t); endfor;
  undefine bankWait;
  bankWait.count := 0;
  undefine treq;
  treq.count := 0;
  undefine relay;
  relay.count := 0;
  for s: Slot do FreeSlot(s); endfor;
  credits := MSG_CREDITS;
  budget := BURST;
endstartstate;

-- CORES

ruleset c: Core; l: Line; op: Op do
  rule "core sends a request"
    !core[c].busy & budget > 0 & reqq[SegOf(c)].count < REQ_PLACES &
    (l != OTHER_SET_LINE | (c = OTHER_SET_CORE & op = RDS)) &
    (op != RDX | l < RDX_LINES) &
    !core[c].recallPend[l] & !core[c].wbPend[l] & !core[c].wbRetry[l] &
    ((op = RDS & core[c].perm[l] = C_I) | (op = RDX & core[c].perm[l] != C_M) | (op = WB & core[c].perm[l] = C_M))
  ==>
    budget := budget - 1;
    PushRequest(c, op, l);
    if op = WB then
      core[c].perm[l] := C_I;
      core[c].wbPend[l] := true;
    else
      core[c].busy := true;
      core[c].request.op := op;
      core[c].request.core := c;
      core[c].request.line := l;
    endif;
  endrule;
endruleset;

ruleset c: Core; l: Line do
  rule "owner answers a recall"
    core[c].recallPend[l] & reqq[SegOf(c)].count < REQ_PLACES
  ==>
    PushRequest(c, WB, l);
    core[c].perm[l] := C_I;
    core[c].wbPend[l] := true;
    core[c].recallPend[l] := false;
  endrule;
endruleset;

ruleset c: Core; l: Line do
  rule "core sends WB again"
    core[c].wbRetry[l] & reqq[SegOf(c)].count < REQ_PLACES &
    (PoolFree() | LineBusy(sram[SetOf(l)], l))
  ==>
    PushRequest(c, WB, l);
    core[c].wbRetry[l] := false;
  endrule;
endruleset;

ruleset c: Core do
  -- a request is sent again once the crossbar has an entry to give that is not a spare one
  rule "core sends a request again"
    core[c].retry & reqq[SegOf(c)].count < REQ_PLACES & FreeEntries() > SPARE_ENTRIES
  ==>
    PushRequest(c, core[c].request.op, core[c].request.line);
    core[c].retry := false;
  endrule;
endruleset;

-- TRACKER

-- acks and fabric accesses are not modeled: an open transaction may end at any time once its
-- recalled owner's writeback has been matched and, for a miss, no writeback of the line is open
ruleset t: Txn do
  rule "transaction ends"
    txn[t].state = OPEN & !txn[t].setDue & (!txn[t].recall | txn[t].matched) &
    !(txn[t].kind = K_MISS &
      exists u: Txn do (txn[u].state = OPEN | txn[u].state = UPDATING) &
        txn[u].kind = K_WB & txn[u].line = txn[t].line endexists)
  ==>
  var
    n: 0..GRANT_MAX;
    used: array [Segment] of boolean;
    g: Txn;
    writer: boolean;
    bankStop: Count;
  begin
    txn[t].state := UPDATING;
    if t = EVICT_TXN then
      PushTreq(T_EVDONE, t);
    else
      PushTreq(T_UPDATE, t);
      if txn[t].op = RDS & txn[t].kind != K_WB then
        bankStop := txn[t].waitCount;
        if GRANT_STOPS_AT_BANK_WRITER then
          for i := TXN_COUNT-1 to 0 by -1 do
            if i < txn[t].waitCount then
              g := txn[t].waiters[i];
              if txn[g].op = RDS & BankWriterAhead(g) then bankStop := i; endif;
            endif;
          endfor;
        endif;
        treq.items[treq.count-1].bankStop := bankStop;

        n := 0;
        for s: Segment do used[s] := false; endfor;
        used[SegOf(txn[t].core)] := true;
        writer := GRANT_STOPS_AT_WRITER & HeadWriterWaits(t, txn[t].waitCount);
        for i: 0..TXN_COUNT-1 do
          if i < bankStop & n < GRANT_MAX & !writer then
            g := txn[t].waiters[i];
            writer := GRANT_STOPS_AT_WRITER & txn[g].op = RDX;
            if txn[g].op = RDS & !KeptHead(g) & !(GRANT_BY_SEGMENT & used[SegOf(txn[g].core)]) then
              treq.items[treq.count-1].grants[n] := g;
              txn[g].named := true;
              n := n + 1;
              used[SegOf(txn[g].core)] := true;
            endif;
          endif;
        endfor;
        treq.items[treq.count-1].grantCount := n;
      endif;
    endif;
    treq.items[treq.count-1].listed := txn[t].waitCount;
  endrule;
endruleset;

ruleset t: Txn do
  rule "tracker sends a set"
    txn[t].state = OPEN & txn[t].setDue & !LineHeld(t)
  ==>
    Invalidate(t, txn[t].line, slots[txn[t].slot].set);
    txn[t].setDue := false;
    if !FREE_SLOT_AT_OPEN then FreeSlot(txn[t].slot); endif;
  endrule;
endruleset;

-- CLOCK

function Quiet(): boolean;
begin
  return !PipeBusy() & treq.count = 0 & relay.count = 0 &
    (forall s: Segment do reqq[s].count = 0 endforall) &
    (forall t: Txn do txn[t].state = FREE endforall) &
    (forall c: Core do !core[c].busy &
       forall l: Line do !core[c].wbPend[l] & !core[c].recallPend[l] & !core[c].wbRetry[l] endforall endforall);
end;

-- one issue slot of two cycles: decide, write, deliver the message, then issue
ruleset pick: Segment do
  rule "slot"
    (PipeBusy() | CanIssueTreq() | CanIssueCore(pick) |
     (SET_RULE_BY_SLOT & (lastSet[0].valid | lastSet[1].valid))) &
    (CanIssueTreq() | CanIssueCore(pick) | !CanIssueCore(1 - pick))
  ==>
  var
    p: Pass;
    issued: boolean;
  begin
    if pipe[1].valid then DecidePass(pipe[1]); endif;

    if pipe[WRITE_AGE].valid then
      alias p2: pipe[WRITE_AGE] do
        sram[SetOf(p2.line)] := p2.ways;
        sramWaiting[SetOf(p2.line)] := p2.waiting;
        if p2.message.kind != M_NONE then
          assert relay.count < MSG_CREDITS "message relay overflow";
          relay.items[relay.count] := p2.message;
          relay.count := relay.count + 1;
        else
          credits := credits + 1;
        endif;
      endalias;
    endif;

    for a := WRITE_AGE to 1 by -1 do
      pipe[a] := pipe[a-1];
    endfor;
    undefine pipe[0];
    pipe[0].valid := false;

    issued := false;
    undefine p;
    if CanIssueTreq() then
      IssueTreq(p);
      issued := true;
    elsif CanIssueCore(pick) then
      IssueCore(p, pick);
      issued := true;
    endif;
    if issued then
      pipe[0] := p;
      credits := credits - 1;
    endif;

    if SET_RULE_BY_SLOT | issued then
      lastSet[1] := lastSet[0];
      if issued then
        lastSet[0].valid := true;
        lastSet[0].set := SetOf(p.line);
      else
        undefine lastSet[0];
        lastSet[0].valid := false;
      endif;
    endif;
  endrule;
endruleset;

-- The tracker takes the bank's messages in order, some slots after the pass wrote. A message
-- with a set waits at the head for a free slot, and the bank's later messages wait behind it.
rule "tracker takes a bank message"
  relay.count > 0 & (!SET_POOL | !CarriesSet(relay.items[0]) | SlotFree())
==>
var m: Message;
begin
  m := relay.items[0];
  credits := credits + 1;
  for i: 0..MSG_CREDITS-2 do
    if i + 1 < relay.count then relay.items[i] := relay.items[i+1]; endif;
  endfor;
  undefine relay.items[relay.count-1];
  relay.count := relay.count - 1;
  TakeMessage(m);
endrule;

rule "slice is quiet, cores may start again"
  budget < BURST & Quiet()
==>
  budget := BURST;
endrule;

-- PROPERTIES

invariant "one entry for each line and segment"
  forall s: SetIndex do forall i: Way do forall j: Way do
    (i != j & sram[s][i].valid & sram[s][j].valid) ->
      !(sram[s][i].line = sram[s][j].line & sram[s][i].seg = sram[s][j].seg)
  endforall endforall endforall;

invariant "single writer or many readers"
  forall l: Line do forall c: Core do forall d: Core do
    (c != d & core[c].perm[l] = C_M) -> core[d].perm[l] = C_I
  endforall endforall endforall;

-- The pool is seen full with a set message at the head, and the crossbar out of credits.
-- Three credits are never all spent while a set message waits, so the second cover is for two.
cover "a set message waits for a slot"
  !SET_POOL | (relay.count > 0 & CarriesSet(relay.items[0]) & !SlotFree());

cover "every credit spent while a set message waits"
  !SET_POOL | MSG_CREDITS > 2 |
  (credits = 0 & relay.count > 0 & CarriesSet(relay.items[0]) & !SlotFree());

-- a head replay deferred behind an open transaction, one deferred after its line's transaction
-- ended, and a deferred head with an RDX of its channel behind it
cover "a deferred head waits behind an open transaction"
  bankWait.count > 0 & txn[bankWait.items[0]].state = DEFERRED &
  exists t: Txn do txn[t].state = OPEN & txn[t].line = txn[bankWait.items[0]].line endexists;

cover "a head's DEFER reaches the tracker after its line's transaction ended"
  bankWait.count > 0 & relay.count > 0 & relay.items[0].kind = M_DEFER &
  relay.items[0].pass = REPLAY_PASS & relay.items[0].txn = bankWait.items[0] &
  !(exists t: Txn do txn[t].state = OPEN & txn[t].line = relay.items[0].line endexists);

cover "a deferred head with a younger RDX of its channel behind it"
  bankWait.count > 1 & txn[bankWait.items[0]].state = DEFERRED & txn[bankWait.items[0]].op = RDX &
  txn[bankWait.items[1]].op = RDX &
  SegOf(txn[bankWait.items[0]].core) = SegOf(txn[bankWait.items[1]].core);

-- a final update queued with a reader that only an older RDX of the bank's list holds back
cover "a grouped grant stops at an older RDX of the bank's list"
  exists i: 0..TREQ_PLACES-1 do
    i < treq.count & treq.items[i].kind = T_UPDATE & txn[treq.items[i].txn].op = RDS &
    treq.items[i].bankStop < treq.items[i].listed &
    !HeadWriterWaits(treq.items[i].txn, treq.items[i].listed) &
    forall j: 0..TXN_COUNT-1 do
      j >= treq.items[i].bankStop | txn[txn[treq.items[i].txn].waiters[j]].op = RDS
    endforall
  endexists;

-- a DEFER taken after its line's final pass was queued, waiting to join the bank's list behind
-- a waiter that the pass moves
cover "a late DEFER waits behind moved waiters"
  !LATE_DEFER_COUNTED |
  exists h: Txn do txn[h].state = UPDATING &
    exists i: 0..TXN_COUNT-1 do exists j: 0..TXN_COUNT-1 do
      i < txn[h].waitCount & j < txn[h].waitCount &
      txn[txn[h].waiters[j]].late & !txn[txn[h].waiters[i]].late &
      !txn[txn[h].waiters[i]].named & !KeptHead(txn[h].waiters[i])
    endexists endexists
  endexists;

-- an update's DONE on its way with a named reader that it found no way for
cover "a named reader finds no way and waits to be parked"
  !NAMED_READER_PARKED |
  exists k: 0..MSG_CREDITS-1 do
    k < relay.count & relay.items[k].kind = M_DONE & relay.items[k].pass = UPDATE_PASS &
    exists i: 0..TXN_COUNT-1 do
      i < txn[relay.items[k].txn].waitCount &
      txn[txn[relay.items[k].txn].waiters[i]].named &
      !relay.items[k].granted[txn[relay.items[k].txn].waiters[i]]
    endexists
  endexists;

-- an evicting head ahead of a waiter, and the waiter replayed past it
cover "an evicting head keeps its place with a waiter behind it"
  !EVICT_HEAD_HOLDS |
  (bankWait.count > 1 & txn[bankWait.items[0]].state = WAITEVICT &
   txn[bankWait.items[1]].state = WAITBANK);

cover "a waiter is replayed behind an evicting head"
  !EVICT_HEAD_HOLDS | !EVICT_HOLDS_LINE |
  (bankWait.count > 1 & txn[bankWait.items[0]].state = WAITEVICT &
   txn[bankWait.items[1]].state = REPLAYING);

-- an RDS that evicted at its core pass, with a younger RDX of its line and channel held
cover "a core pass eviction holds a younger RDX of its line"
  !EVICT_HOLDS_LINE |
  (EvictionHolds() & core[txn[txn[EVICT_TXN].requester].core].evicted &
   exists i: 0..TXN_COUNT-1 do
     i < bankWait.count & txn[bankWait.items[i]].op = RDX &
     txn[bankWait.items[i]].state = WAITBANK & HeldByEviction(bankWait.items[i]) &
     arrival[SegOf(txn[bankWait.items[i]].core)][txn[bankWait.items[i]].line].count = 2 &
     arrival[SegOf(txn[bankWait.items[i]].core)][txn[bankWait.items[i]].line].items[0] =
       txn[txn[EVICT_TXN].requester].core
   endexists);

-- such an RDS sent back to the bank's list by its EVDONE pass, ahead of that RDX
cover "an EVDONE pass sends its request back ahead of a younger RDX of its line"
  !EVICT_HOLDS_LINE | !EVICT_HOLD_TO_OUTCOME |
  exists i: 0..TXN_COUNT-1 do exists j: 0..TXN_COUNT-1 do
    i < j & j < bankWait.count & core[txn[bankWait.items[i]].core].evicted &
    txn[bankWait.items[j]].op = RDX & txn[bankWait.items[j]].line = txn[bankWait.items[i]].line &
    SegOf(txn[bankWait.items[j]].core) = SegOf(txn[bankWait.items[i]].core)
  endexists endexists;

cover "a request is refused for a spare entry"
  SPARE_ENTRIES = 0 |
  exists a: Age do a > 1 & pipe[a].valid & pipe[a].refused endexists;
