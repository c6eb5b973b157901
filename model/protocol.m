-- Message model of the directory slice: three cores in two segments, two lines of one set.

const
  CORE_COUNT: 3;
  LINE_COUNT: 2;
  WAY_COUNT: 2;              -- one line shared by both segments fills the set
  POOL_SIZE: 2;              -- crossbar entries of the bank
  TXN_COUNT: 3;              -- pool entries and the eviction entry
  EVICT_TXN: 2;
  REQ_PLACES: 3;
  RSP_PLACES: 3;
  MSG_PLACES: 4;
  TREQ_PLACES: 6;
  FREQ_PLACES: 3;
  FRSP_PLACES: 4;
  GRANT_MAX: 3;
  EGRESS_PLACES: 3;          -- each response channel's queue inside the slice

  -- the second line is only read, by one core of the other segment
  SECOND_LINE_CORE: 2;

  -- set true to let a core request a line again before its WB_ACK
  REQUEST_DURING_WB: false;

  -- set true to answer a matched WB when its write completes, before its writer's ack
  WB_ACK_AT_WRITE: false;

  -- set true to make a writeback that meets a busy line take a pool entry
  WB_MATCH_NEEDS_ENTRY: false;

  -- fabric WRITEs answered with the error bit, and core resets of the slice, in a whole run;
  -- the variants protocol_errors and protocol_reset of model/model.mk set one of them to 1
  WRITE_ERRORS: 0;
  CORE_RESETS: 0;

  -- the tracker's shared invalidation sets; false gives every transaction a set of its own,
  -- sent as its message is taken
  SET_POOL: true;
  SET_SLOTS: 1;

  -- new requests between two quiet points, fewer in the variants to stay in five minutes
  BURST: 4 - WRITE_ERRORS - CORE_RESETS - (SET_SLOTS - 1);

  -- true gives the rules before L1 and L2: a plain WB frees its writer's entry at its pass,
  -- and an eviction in error frees its victim
  WB_UNLISTS_WRITER: false;

  -- false gives the rule before L3: a fabric reset inside the core reset leaves out the FLUSH
  FLUSH_AFTER_EVERY_RESET: true;

  -- false gives the core rule before L4: a WB not answered is not sent again on FLUSH
  RESEND_ON_FLUSH: true;

  -- false gives the order before the writeback fence: a matched writer's WB_ACK follows the
  -- final pass in the tracker's queue
  WB_ACK_FIRST: true;

  -- false lets a grant leave the slice ahead of an older WB answer of the other channel
  GRANT_FENCE: true;

  -- false sends FLUSH as soon as the slice has been reset, without the quiet window
  QUIET_WINDOW: true;

  -- false takes a core's requests after a core reset before its FLUSH_OPEN
  OPEN_GATE: true;

  -- false lets a core keep the invalidations that it holds across FLUSH
  DROP_HELD_INVALIDATIONS: true;

  -- false gives the core rule before FLUSH_OPEN: an RDS, RDX or EVS not answered is not sent
  -- again on FLUSH
  RESEND_REQUESTS_ON_FLUSH: true;

  -- true gives the replay order before L9: every bank waiter is replayed at once, a replay
  -- that waits again goes to the back, and new reads are not held behind the waiters
  REPLAY_ALL_WAITERS: false;

  -- true frees a slot when its transaction opens, before its flits are sent
  FREE_SLOT_AT_OPEN: false;

  -- false gives the hold before ab1b57d: a read of a busy line also waits for the bank, not
  -- behind its line, while its set has waiters
  BUSY_LINE_FIRST: true;

  -- false gives the grouped grant before ab1b57d: the oldest waiting readers, also those
  -- behind a waiting RDX of the line
  GRANT_STOPS_AT_WRITER: true;

  -- A new request given one of the last SPARE_ENTRIES free pool entries is answered RETRY
  -- where it would be deferred or told to wait; 0 keeps no spare entry.
  SPARE_ENTRIES: 1;

type
  Core: 0..CORE_COUNT-1;
  Segment: 0..1;
  Line: 0..LINE_COUNT-1;
  Way: 0..WAY_COUNT-1;
  Txn: 0..TXN_COUNT-1;
  Value: scalarset(2);
  Slot: scalarset(SET_SLOTS);

  Op: enum {RDS, RDX, WB, EVS, FLUSH_OPEN};
  RspType: enum {GNT_S, GNT_X, WB_ACK, EVS_ACK, RETRY, ERR};
  InvType: enum {INV, RECALL_S, RECALL_I};
  EntryState: enum {SHARED, OWNED, BUSY_NEW, BUSY_SHARED, BUSY_OWNED};
  MsgKind: enum {M_MISS, M_INVAL, M_WB, M_WB_MATCH, M_DEFER, M_EVICT, M_WAIT, M_DONE};
  PassKind: enum {CORE_PASS, UPDATE_PASS, REPLAY_PASS, EVDONE_PASS};
  TreqKind: enum {T_UPDATE, T_REPLAY, T_EVDONE, T_RSP};
  TxnState: enum {FREE, PENDING, OPEN, UPDATING, DEFERRED, WAITBANK, WAITEVICT, REPLAYING};
  TxnKind: enum {K_MISS, K_INVAL, K_WB, K_EVICT};
  Perm: enum {C_I, C_S, C_M};
  FabricOp: enum {READ, WRITE};

  CoreSet: array [Core] of boolean;
  TxnSet: array [Txn] of boolean;

  -- CHANNEL RECORDS
  Request: record
    op: Op;
    core: Core;
    line: Line;
    data: Value;                 -- WB only
  end;

  Response: record
    kind: RspType;
    line: Line;
    data: Value;                 -- grants only
    op: Op;                      -- RETRY and ERR only, which request it answers
  end;

  InvSlot: record
    full: boolean;
    kind: InvType;
    txn: Txn;
    old: boolean;                -- of the epoch before a core reset
  end;

  EgressItem: record
    core: Core;
    response: Response;
    fence: 0..EGRESS_PLACES;     -- grants: WB answers of the other channel still ahead of it
  end;

  AckSlot: record
    full: boolean;
    txn: Txn;
    flag: boolean;
    old: boolean;
  end;

  Message: record
    kind: MsgKind;
    pass: PassKind;
    txn: Txn;
    op: Op;
    core: Core;
    line: Line;
    data: Value;                 -- WB and WB_MATCH
    victim: Line;                -- EVICT
    set: CoreSet;                -- INVAL and EVICT
    recall: boolean;
    granted: TxnSet;             -- DONE after an UPDATE
  end;

  TrackerRequest: record
    kind: TreqKind;
    txn: Txn;
    grants: array [0..GRANT_MAX-1] of Txn;
    grantCount: 0..GRANT_MAX;
    core: Core;                  -- RSP
    line: Line;                  -- RSP
    err: boolean;                -- RSP: ERR in place of WB_ACK
  end;

  FabricRequest: record
    op: FabricOp;
    txn: Txn;
    line: Line;
    data: Value;
  end;

  FabricResponse: record
    full: boolean;
    op: FabricOp;
    txn: Txn;
    data: Value;
    failed: boolean;
  end;

  -- DIRECTORY AND TRACKER
  Entry: record
    valid: boolean;
    line: Line;
    state: EntryState;
    seg: Segment;
    pres: CoreSet;
  end;

  Transaction: record
    state: TxnState;
    kind: TxnKind;
    op: Op;
    core: Core;
    line: Line;
    data: Value;
    acks: 0..CORE_COUNT;
    flagged: boolean;
    matched: boolean;
    writer: Core;
    wbData: Value;
    wrSent: boolean;
    wrDone: boolean;
    rdNeed: boolean;
    rdSent: boolean;
    rdDone: boolean;
    rdData: Value;
    waiters: array [0..TXN_COUNT-1] of Txn;
    waitCount: 0..TXN_COUNT;
    requester: Txn;              -- eviction: the request waiting for it
    failed: boolean;             -- an error response came back
    listed: boolean;             -- a WB whose writer's entry the bank holds busy
    setDue: boolean;             -- its set waits in a slot to be sent
    slot: Slot;
    invKind: InvType;
  end;

  SetSlot: record
    used: boolean;
    other: boolean;              -- another bank's set
    set: CoreSet;
  end;

  CoreLine: record
    perm: Perm;
    pend: enum {P_NONE, P_RDS, P_RDX, P_EVS};
    retry: boolean;
    wbPend: boolean;
    wbRetry: boolean;
    useOnce: boolean;
    data: Value;
  end;

var
  -- CORES AND MESH
  cache: array [Core] of array [Line] of CoreLine;
  reqq: array [Segment] of record items: array [0..REQ_PLACES-1] of Request; count: 0..REQ_PLACES; end;
  rspq: array [Core] of record items: array [0..RSP_PLACES-1] of Response; count: 0..RSP_PLACES; end;
  egress: array [Segment] of record items: array [0..EGRESS_PLACES-1] of EgressItem; count: 0..EGRESS_PLACES; end;
  inv: array [Core] of array [Line] of InvSlot;
  ack: array [Core] of array [Line] of AckSlot;

  -- BANK
  dir: array [Way] of Entry;
  evictBusy: boolean;
  setWaiting: 0..TXN_COUNT;      -- requests of the set waiting for the bank or an eviction
  marked: TxnSet;                -- entries that the bank told to wait for it
  msgq: record items: array [0..MSG_PLACES-1] of Message; count: 0..MSG_PLACES; end;

  -- TRACKER
  txn: array [Txn] of Transaction;
  bankWait: record items: array [0..TXN_COUNT-1] of Txn; count: 0..TXN_COUNT; end;
  treq: record items: array [0..TREQ_PLACES-1] of TrackerRequest; count: 0..TREQ_PLACES; end;
  slots: array [Slot] of SetSlot;

  -- MEMORY SIDE
  freq: record items: array [0..FREQ_PLACES-1] of FabricRequest; count: 0..FREQ_PLACES; end;
  frsp: array [0..FRSP_PLACES-1] of FabricResponse;
  memory: array [Line] of Value;

  -- new requests left before the slice must go quiet
  budget: 0..BURST;

  -- last value written to each line
  lastWrite: array [Line] of Value;

  -- FABRIC ERRORS, RESETS AND THE FLUSH
  errorsLeft: 0..WRITE_ERRORS;
  resetsLeft: 0..CORE_RESETS;
  flushActive: boolean;
  flushPend: array [Core] of boolean;      -- a FLUSH flit is on its way to the core
  flushAckDue: array [Core] of boolean;    -- the core owes its FLUSH ack
  flushAcks: 0..CORE_COUNT;
  flushSent: boolean;                      -- the quiet window is over
  oldResponses: array [Core] of 0..RSP_PLACES;  -- responses on the mesh at the core reset
  gateOpen: array [Core] of boolean;       -- the ingress takes the core's requests

-- COMMON PROCEDURES

function SegOf(c: Core): Segment;
begin
  if c = 2 then return 1; else return 0; endif;
end;

function ChannelOf(c: Core): Segment;
begin
  return SegOf(c);
end;

procedure PushRequest(ch: Segment; op: Op; c: Core; l: Line);
begin
  assert reqq[ch].count < REQ_PLACES "request channel overflow";
  alias r: reqq[ch].items[reqq[ch].count] do
    r.op := op;
    r.core := c;
    r.line := l;
  endalias;
  reqq[ch].count := reqq[ch].count + 1;
end;

procedure PushWriteback(ch: Segment; c: Core; l: Line; d: Value);
begin
  PushRequest(ch, WB, c, l);
  reqq[ch].items[reqq[ch].count-1].data := d;
end;

procedure PopRequest(ch: Segment);
begin
  for i: 0..REQ_PLACES-2 do
    reqq[ch].items[i] := reqq[ch].items[i+1];
  endfor;
  undefine reqq[ch].items[REQ_PLACES-1];
  reqq[ch].count := reqq[ch].count - 1;
end;

function IsGrant(var r: Response): boolean;
begin
  return r.kind = GNT_S | r.kind = GNT_X;
end;

function IsWritebackAnswer(var r: Response): boolean;
begin
  return r.kind = WB_ACK | (r.kind = ERR & r.op = WB);
end;

function WritebackAnswers(ch: Segment): 0..EGRESS_PLACES;
var n: 0..EGRESS_PLACES;
begin
  n := 0;
  for i: 0..EGRESS_PLACES-1 do
    if i < egress[ch].count then
      if IsWritebackAnswer(egress[ch].items[i].response) then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- Only the variant with core resets keeps the slice's response queues apart from the mesh,
-- because only a reset can tell them apart.
procedure SendResponse(c: Core; var r: Response);
var ch: Segment;
begin
  if CORE_RESETS = 0 then
    assert rspq[c].count < RSP_PLACES "response channel overflow";
    rspq[c].items[rspq[c].count] := r;
    rspq[c].count := rspq[c].count + 1;
  else
    ch := ChannelOf(c);
    assert egress[ch].count < EGRESS_PLACES "response queue overflow";
    alias e: egress[ch].items[egress[ch].count] do
      e.core := c;
      e.response := r;
      e.fence := 0;
      if IsGrant(r) then e.fence := WritebackAnswers(1 - ch); endif;
    endalias;
    egress[ch].count := egress[ch].count + 1;
  endif;
end;

procedure Respond(c: Core; kind: RspType; l: Line; op: Op);
var r: Response;
begin
  undefine r;
  r.kind := kind;
  r.line := l;
  if kind = RETRY | kind = ERR then r.op := op; endif;
  SendResponse(c, r);
end;

procedure RespondData(c: Core; kind: RspType; l: Line; d: Value);
var r: Response;
begin
  assert d = lastWrite[l] "grant carries a stale version";
  undefine r;
  r.kind := kind;
  r.line := l;
  r.data := d;
  SendResponse(c, r);
end;

procedure PopResponse(c: Core);
begin
  for i: 0..RSP_PLACES-2 do
    rspq[c].items[i] := rspq[c].items[i+1];
  endfor;
  undefine rspq[c].items[RSP_PLACES-1];
  rspq[c].count := rspq[c].count - 1;
  if oldResponses[c] > 0 then oldResponses[c] := oldResponses[c] - 1; endif;
end;

procedure PushMessage(var m: Message);
begin
  assert msgq.count < MSG_PLACES "message queue overflow";
  msgq.items[msgq.count] := m;
  msgq.count := msgq.count + 1;
end;

procedure PopMessage();
begin
  for i: 0..MSG_PLACES-2 do
    msgq.items[i] := msgq.items[i+1];
  endfor;
  undefine msgq.items[MSG_PLACES-1];
  msgq.count := msgq.count - 1;
end;

procedure PushTreq(kind: TreqKind; t: Txn);
begin
  assert treq.count < TREQ_PLACES "tracker queue overflow";
  undefine treq.items[treq.count];
  treq.items[treq.count].kind := kind;
  treq.items[treq.count].txn := t;
  treq.items[treq.count].grantCount := 0;
  treq.count := treq.count + 1;
end;

procedure PushTreqResponse(c: Core; l: Line; t: Txn; err: boolean);
begin
  assert treq.count < TREQ_PLACES "tracker queue overflow";
  undefine treq.items[treq.count];
  treq.items[treq.count].kind := T_RSP;
  treq.items[treq.count].txn := t;
  treq.items[treq.count].grantCount := 0;
  treq.items[treq.count].core := c;
  treq.items[treq.count].line := l;
  treq.items[treq.count].err := err;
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

procedure PushFabric(op: FabricOp; t: Txn; l: Line);
begin
  assert freq.count < FREQ_PLACES "fabric request overflow";
  undefine freq.items[freq.count];
  freq.items[freq.count].op := op;
  freq.items[freq.count].txn := t;
  freq.items[freq.count].line := l;
  freq.count := freq.count + 1;
end;

procedure FreeTxn(t: Txn);
begin
  undefine txn[t];
  txn[t].state := FREE;
  txn[t].waitCount := 0;
end;

procedure AddBankWaiter(t: Txn);
begin
  assert bankWait.count < TXN_COUNT "bank wait list overflow";
  bankWait.items[bankWait.count] := t;
  bankWait.count := bankWait.count + 1;
end;

-- DIRECTORY VIEW

function LinePresent(l: Line): boolean;
begin
  return exists w: Way do dir[w].valid & dir[w].line = l endexists;
end;

function LineBusy(l: Line): boolean;
begin
  return exists w: Way do dir[w].valid & dir[w].line = l &
    (dir[w].state = BUSY_NEW | dir[w].state = BUSY_SHARED | dir[w].state = BUSY_OWNED) endexists;
end;

function LineOwned(l: Line): boolean;
begin
  return exists w: Way do dir[w].valid & dir[w].line = l & dir[w].state = OWNED endexists;
end;

function Listed(l: Line; c: Core): boolean;
begin
  return exists w: Way do dir[w].valid & dir[w].line = l & dir[w].pres[c] endexists;
end;

function HasSegEntry(l: Line; s: Segment): boolean;
begin
  return exists w: Way do dir[w].valid & dir[w].line = l & dir[w].seg = s endexists;
end;

function HasFreeWay(): boolean;
begin
  return exists w: Way do !dir[w].valid endexists;
end;

function PresenceEmpty(w: Way): boolean;
begin
  return forall c: Core do !dir[w].pres[c] endforall;
end;

procedure ClearWay(w: Way);
begin
  undefine dir[w];
  dir[w].valid := false;
end;

procedure WriteEntry(w: Way; l: Line; st: EntryState; s: Segment);
begin
  dir[w].valid := true;
  dir[w].line := l;
  dir[w].state := st;
  dir[w].seg := s;
  for c: Core do dir[w].pres[c] := false; endfor;
end;

procedure AllocEntry(l: Line; st: EntryState; s: Segment; c: Core; setBit: boolean);
var found: boolean;
begin
  found := false;
  for w: Way do
    if !found & !dir[w].valid then
      WriteEntry(w, l, st, s);
      if setBit then dir[w].pres[c] := true; endif;
      found := true;
    endif;
  endfor;
  assert found "no free way";
end;

procedure MarkBusy(l: Line);
begin
  for w: Way do
    if dir[w].valid & dir[w].line = l then
      switch dir[w].state
      case SHARED: dir[w].state := BUSY_SHARED;
      case OWNED: dir[w].state := BUSY_OWNED;
      else error "line already busy";
      endswitch;
    endif;
  endfor;
end;

procedure FreeLine(l: Line);
begin
  for w: Way do
    if dir[w].valid & dir[w].line = l then ClearWay(w); endif;
  endfor;
end;

procedure LineSet(l: Line; var set: CoreSet);
begin
  for c: Core do set[c] := Listed(l, c); endfor;
end;

-- BANK PASS OUTCOMES

procedure NewMessage(var m: Message; kind: MsgKind; pass: PassKind; t: Txn; var r: Request);
begin
  undefine m;
  m.kind := kind;
  m.pass := pass;
  m.txn := t;
  m.op := r.op;
  m.core := r.core;
  m.line := r.line;
  m.recall := false;
  for c: Core do m.set[c] := false; endfor;
  for i: Txn do m.granted[i] := false; endfor;
end;

procedure TellWait(pass: PassKind; t: Txn; var r: Request);
var m: Message;
begin
  NewMessage(m, M_WAIT, pass, t, r);
  PushMessage(m);
  marked[t] := true;
  setWaiting := setWaiting + 1;
end;

-- a request decided in the bank: at its first pass, a replay, or after its eviction
procedure Decide(pass: PassKind; t: Txn; hasTxn: boolean; spare: boolean; var r: Request);
var
  m: Message;
  needTxn: boolean;
  victim: Line;
  haveVictim: boolean;
  s: Segment;
  others: CoreSet;
  anyOther: boolean;
  owner: Core;
  listed: boolean;
  waiter: boolean;
begin
  s := SegOf(r.core);

  -- the set's count falls at each replay of a request that the bank told to wait and at
  -- each EVDONE, whose request was counted at its EVICT
  waiter := pass = REPLAY_PASS & marked[t];
  if waiter | pass = EVDONE_PASS then
    if setWaiting > 0 then setWaiting := setWaiting - 1; endif;
  endif;
  if hasTxn then marked[t] := false; endif;

  -- a read of a set with waiters waits behind them, unless it is one of them or the
  -- request of an EVDONE, or its line is busy
  if !REPLAY_ALL_WAITERS & setWaiting > 0 & (r.op = RDS | r.op = RDX) &
     !(BUSY_LINE_FIRST & LineBusy(r.line)) &
     (pass = CORE_PASS | (pass = REPLAY_PASS & !waiter)) then
    if pass = CORE_PASS & (!hasTxn | spare) then
      Respond(r.core, RETRY, r.line, r.op);
    else
      if pass = CORE_PASS then txn[t].state := PENDING; endif;
      TellWait(pass, t, r);
    endif;
    return;
  endif;

  -- busy line
  if LineBusy(r.line) then
    switch r.op
    case EVS:
      Respond(r.core, EVS_ACK, r.line, r.op);
      if pass = CORE_PASS then
        if hasTxn then FreeTxn(t); endif;
      else
        NewMessage(m, M_DONE, pass, t, r);
        PushMessage(m);
      endif;
    case WB:
      -- the writer and version ride in the transaction's own entry
      assert pass = CORE_PASS "writeback replayed";
      if WB_MATCH_NEEDS_ENTRY & !hasTxn then
        Respond(r.core, RETRY, r.line, r.op);
        return;
      endif;
      if hasTxn then FreeTxn(t); endif;
      NewMessage(m, M_WB_MATCH, pass, t, r);
      m.data := r.data;
      PushMessage(m);
    else
      if pass = CORE_PASS & (!hasTxn | spare) then
        Respond(r.core, RETRY, r.line, r.op);
      else
        NewMessage(m, M_DEFER, pass, t, r);
        PushMessage(m);
        if pass = CORE_PASS then txn[t].state := PENDING; endif;
      endif;
    endswitch;
    return;
  endif;

  -- requests that complete in this pass
  needTxn := false;
  switch r.op
  case EVS:
    for w: Way do
      if dir[w].valid & dir[w].line = r.line & dir[w].seg = s then
        dir[w].pres[r.core] := false;
        if PresenceEmpty(w) then ClearWay(w); endif;
      endif;
    endfor;
    Respond(r.core, EVS_ACK, r.line, r.op);
  case WB:
    needTxn := true;
  case RDS:
    if !LinePresent(r.line) then
      needTxn := true;
    elsif LineOwned(r.line) then
      assert !Listed(r.line, r.core) "request from the listed owner";
      needTxn := true;
    elsif !HasSegEntry(r.line, s) & !HasFreeWay() then
      needTxn := true;
    else
      if HasSegEntry(r.line, s) then
        for w: Way do
          if dir[w].valid & dir[w].line = r.line & dir[w].seg = s then dir[w].pres[r.core] := true; endif;
        endfor;
      else
        AllocEntry(r.line, SHARED, s, r.core, true);
      endif;
      RespondData(r.core, GNT_S, r.line, memory[r.line]);
    endif;
  case RDX:
    if !LinePresent(r.line) then
      needTxn := true;
    elsif LineOwned(r.line) then
      assert !Listed(r.line, r.core) "request from the listed owner";
      needTxn := true;
    else
      anyOther := exists c: Core do c != r.core & Listed(r.line, c) endexists;
      if anyOther then
        needTxn := true;
      else
        for w: Way do
          if dir[w].valid & dir[w].line = r.line then
            assert dir[w].seg = s "lone sharer outside its segment";
            dir[w].state := OWNED;
          endif;
        endfor;
        RespondData(r.core, GNT_X, r.line, memory[r.line]);
      endif;
    endif;
  endswitch;

  -- a CORE pass gives its entry back, a tracker pass reports DONE
  if !needTxn then
    if pass = CORE_PASS then
      if hasTxn then FreeTxn(t); endif;
    else
      NewMessage(m, M_DONE, pass, t, r);
      PushMessage(m);
    endif;
    return;
  endif;

  if pass = CORE_PASS & !hasTxn then
    Respond(r.core, RETRY, r.line, r.op);
    return;
  endif;
  if pass = CORE_PASS then txn[t].state := PENDING; endif;

  -- writeback to a line that is not busy: the listed owner's entry stays, busy, until the
  -- write has completed
  if r.op = WB then
    listed := false;
    for w: Way do
      if dir[w].valid & dir[w].line = r.line & dir[w].state = OWNED & dir[w].pres[r.core] then
        listed := true;
        if WB_UNLISTS_WRITER then ClearWay(w); else dir[w].state := BUSY_OWNED; endif;
      endif;
    endfor;
    NewMessage(m, M_WB, pass, t, r);
    m.data := r.data;
    m.recall := listed & !WB_UNLISTS_WRITER;
    PushMessage(m);
    return;
  endif;

  -- RDX that invalidates sharers or recalls the owner: no new entry
  if r.op = RDX & LinePresent(r.line) then
    NewMessage(m, M_INVAL, pass, t, r);
    LineSet(r.line, m.set);
    m.set[r.core] := false;
    m.recall := LineOwned(r.line);
    MarkBusy(r.line);
    PushMessage(m);
    return;
  endif;

  -- the rest needs an entry in the requester's segment
  if HasSegEntry(r.line, s) | HasFreeWay() then
    if LinePresent(r.line) then
      -- RDS recall of an owner
      NewMessage(m, M_INVAL, pass, t, r);
      LineSet(r.line, m.set);
      m.recall := true;
      MarkBusy(r.line);
      if !HasSegEntry(r.line, s) then AllocEntry(r.line, BUSY_NEW, s, r.core, false); endif;
    else
      NewMessage(m, M_MISS, pass, t, r);
      AllocEntry(r.line, BUSY_NEW, s, r.core, false);
    endif;
    PushMessage(m);
    return;
  endif;

  -- no free way: evict a victim chain or wait for the bank
  haveVictim := false;
  for w: Way do
    if dir[w].valid & dir[w].line != r.line &
       !(dir[w].state = BUSY_NEW | dir[w].state = BUSY_SHARED | dir[w].state = BUSY_OWNED) then
      haveVictim := true;
      victim := dir[w].line;
    endif;
  endfor;
  if evictBusy | !haveVictim then
    if pass = CORE_PASS & spare then
      FreeTxn(t);
      Respond(r.core, RETRY, r.line, r.op);
    else
      TellWait(pass, t, r);
    endif;
    return;
  endif;
  setWaiting := setWaiting + 1;
  NewMessage(m, M_EVICT, pass, t, r);
  m.victim := victim;
  LineSet(victim, m.set);
  m.recall := LineOwned(victim);
  MarkBusy(victim);
  evictBusy := true;
  PushMessage(m);
end;

-- final update of a transaction
procedure Update(var q: TrackerRequest);
var
  m: Message;
  r: Request;
  d: Value;
  first: Way;
  found: boolean;
  g: Txn;
  gc: Core;
  s: Segment;
begin
  alias x: txn[q.txn] do
    undefine r;
    r.op := x.op;
    r.core := x.core;
    r.line := x.line;
    NewMessage(m, M_DONE, UPDATE_PASS, q.txn, r);

    if x.kind = K_WB then
      if x.listed then
        for w: Way do
          if dir[w].valid & dir[w].line = x.line then
            if x.failed then dir[w].state := OWNED; else ClearWay(w); endif;
          endif;
        endfor;
      endif;
      if x.failed then Respond(x.core, ERR, x.line, x.op); else Respond(x.core, WB_ACK, x.line, x.op); endif;
    elsif x.failed then
      -- the requester is not added and the line is written back without the busy state
      for w: Way do
        if dir[w].valid & dir[w].line = x.line then
          dir[w].pres[x.core] := false;
          if dir[w].state = BUSY_NEW | PresenceEmpty(w) then
            ClearWay(w);
          elsif dir[w].state = BUSY_SHARED then
            dir[w].state := SHARED;
          elsif dir[w].state = BUSY_OWNED then
            dir[w].state := OWNED;
          endif;
        endif;
      endfor;
      Respond(x.core, ERR, x.line, x.op);
    else
      if x.rdNeed then d := x.rdData; else d := memory[x.line]; endif;
      if x.op = RDS then
        for w: Way do
          if dir[w].valid & dir[w].line = x.line then
            dir[w].state := SHARED;
            if dir[w].seg = SegOf(x.core) then dir[w].pres[x.core] := true; endif;
          endif;
        endfor;
        assert Listed(x.line, x.core) "reader has no entry";
        RespondData(x.core, GNT_S, x.line, d);

        -- grouped grants
        for i: 0..GRANT_MAX-1 do
          if i < q.grantCount then
            g := q.grants[i];
            gc := txn[g].core;
            s := SegOf(gc);
            if HasSegEntry(x.line, s) then
              for w: Way do
                if dir[w].valid & dir[w].line = x.line & dir[w].seg = s then dir[w].pres[gc] := true; endif;
              endfor;
              m.granted[g] := true;
            elsif HasFreeWay() then
              AllocEntry(x.line, SHARED, s, gc, true);
              m.granted[g] := true;
            endif;
            if m.granted[g] then RespondData(gc, GNT_S, x.line, d); endif;
          endif;
        endfor;
      else
        found := false;
        for w: Way do
          if dir[w].valid & dir[w].line = x.line then
            if !found then first := w; found := true; endif;
            ClearWay(w);
          endif;
        endfor;
        assert found "writer has no entry";
        WriteEntry(first, x.line, OWNED, SegOf(x.core));
        dir[first].pres[x.core] := true;
        RespondData(x.core, GNT_X, x.line, d);
      endif;
    endif;
    PushMessage(m);
  endalias;
end;

-- TRACKER

procedure SendInvalidations(t: Txn; l: Line; var set: CoreSet; kind: InvType);
var n: 0..CORE_COUNT;
begin
  n := 0;
  for c: Core do
    if set[c] then
      assert !inv[c][l].full "second invalidation of one line in flight";
      inv[c][l].full := true;
      inv[c][l].kind := kind;
      inv[c][l].txn := t;
      inv[c][l].old := false;
      n := n + 1;
    endif;
  endfor;
  txn[t].acks := n;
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
  slots[s].other := false;
  for c: Core do slots[s].set[c] := false; endfor;
end;

-- the set goes to a free slot, and is sent by a rule of its own; a set with no core frees
-- its slot at once
procedure OpenSet(t: Txn; var set: CoreSet; kind: InvType);
var found: boolean;
begin
  txn[t].setDue := false;
  if !SET_POOL then
    SendInvalidations(t, txn[t].line, set, kind);
    return;
  endif;
  if !(exists c: Core do set[c] endexists) then return; endif;
  found := false;
  for s: Slot do
    if !found & !slots[s].used then
      slots[s].used := !FREE_SLOT_AT_OPEN;
      slots[s].other := false;
      slots[s].set := set;
      txn[t].slot := s;
      found := true;
    endif;
  endfor;
  assert found "set taken with no free slot";
  txn[t].setDue := true;
  txn[t].invKind := kind;
end;

-- a transaction whose line has another transaction in the tracker is held behind it
function LineHeld(t: Txn): boolean;
begin
  return exists u: Txn do u != t & (txn[u].state = OPEN | txn[u].state = UPDATING) &
    txn[u].line = txn[t].line endexists;
end;

function InvKindOf(var m: Message): InvType;
begin
  if !m.recall then return INV; endif;
  if m.kind = M_INVAL & m.op = RDS then return RECALL_S; endif;
  return RECALL_I;
end;

procedure OpenTxn(t: Txn; kind: TxnKind; var m: Message);
begin
  undefine txn[t];
  txn[t].state := OPEN;
  txn[t].kind := kind;
  txn[t].op := m.op;
  txn[t].core := m.core;
  txn[t].line := m.line;
  txn[t].acks := 0;
  txn[t].flagged := false;
  txn[t].matched := false;
  txn[t].wrSent := false;
  txn[t].wrDone := false;
  txn[t].rdNeed := false;
  txn[t].rdSent := false;
  txn[t].rdDone := false;
  txn[t].waitCount := 0;
  txn[t].failed := false;
  txn[t].listed := false;
  txn[t].setDue := false;
end;

-- a waiting request keeps its request in its own entry
procedure HoldRequest(t: Txn; st: TxnState; var m: Message);
begin
  undefine txn[t];
  txn[t].state := st;
  txn[t].op := m.op;
  txn[t].core := m.core;
  txn[t].line := m.line;
  txn[t].waitCount := 0;
end;

-- the transaction that holds a busy line, if any
procedure FindLineTxn(l: Line; var found: boolean; var h: Txn);
begin
  found := false;
  for t: Txn do
    if (txn[t].state = OPEN | txn[t].state = UPDATING) & (txn[t].kind != K_WB | txn[t].listed) &
       txn[t].line = l then
      assert !found "two transactions hold one line";
      found := true;
      h := t;
    endif;
  endfor;
end;

procedure Replay(t: Txn);
begin
  txn[t].state := REPLAYING;
  PushTreq(T_REPLAY, t);
end;

-- only the oldest waiter is replayed; it leaves the list when its replay does not wait again
procedure ReplayBankWaiters();
begin
  if REPLAY_ALL_WAITERS then
    for i: 0..TXN_COUNT-1 do
      if i < bankWait.count then Replay(bankWait.items[i]); endif;
    endfor;
    undefine bankWait;
    bankWait.count := 0;
  elsif bankWait.count > 0 & txn[bankWait.items[0]].state = WAITBANK then
    Replay(bankWait.items[0]);
  endif;
end;

function IsBankWaiter(t: Txn): boolean;
begin
  return exists i: 0..TXN_COUNT-1 do i < bankWait.count & bankWait.items[i] = t endexists;
end;

procedure LeaveBankWaiters(t: Txn);
begin
  assert bankWait.items[0] = t "a later waiter was decided first";
  for i: 0..TXN_COUNT-2 do
    if i + 1 < bankWait.count then bankWait.items[i] := bankWait.items[i+1]; endif;
  endfor;
  undefine bankWait.items[bankWait.count-1];
  bankWait.count := bankWait.count - 1;
end;

procedure ReplayWaiters(h: Txn; var granted: TxnSet);
begin
  for i: 0..TXN_COUNT-1 do
    if i < txn[h].waitCount then
      if granted[txn[h].waiters[i]] then
        FreeTxn(txn[h].waiters[i]);
      else
        Replay(txn[h].waiters[i]);
      endif;
    endif;
  endfor;
end;

procedure TakeMessage(var m: Message);
var
  h: Txn;
  found: boolean;
  none: TxnSet;
  waiter: boolean;
begin
  for i: Txn do none[i] := false; endfor;

  -- a waiter's replay that does not wait again takes it off the list and replays the next
  waiter := !REPLAY_ALL_WAITERS & m.pass = REPLAY_PASS & IsBankWaiter(m.txn);
  if waiter & m.kind != M_WAIT then
    LeaveBankWaiters(m.txn);
  endif;

  -- the eviction ends with the pass that decides its waiting request
  if m.pass = EVDONE_PASS then
    ReplayWaiters(EVICT_TXN, none);
    FreeTxn(EVICT_TXN);
    ReplayBankWaiters();
  endif;

  switch m.kind
  case M_MISS:
    OpenTxn(m.txn, K_MISS, m);
    txn[m.txn].rdNeed := true;
  case M_INVAL:
    OpenTxn(m.txn, K_INVAL, m);
    OpenSet(m.txn, m.set, InvKindOf(m));
  case M_WB:
    FindLineTxn(m.line, found, h);
    assert !found "writeback beside a busy line";
    OpenTxn(m.txn, K_WB, m);
    txn[m.txn].matched := true;
    txn[m.txn].writer := m.core;
    txn[m.txn].wbData := m.data;
    txn[m.txn].listed := m.recall;
  case M_WB_MATCH:
    FindLineTxn(m.line, found, h);
    assert found "writeback matched to no transaction";
    assert txn[h].state = OPEN "writeback matched after its transaction ended";
    assert !txn[h].matched "second writeback matched";
    assert !txn[h].rdSent "writeback matched after the fabric read";
    txn[h].matched := true;
    txn[h].writer := m.core;
    txn[h].wbData := m.data;
  case M_DEFER:
    FindLineTxn(m.line, found, h);
    if !found then
      HoldRequest(m.txn, DEFERRED, m);
      Replay(m.txn);
    else
      HoldRequest(m.txn, DEFERRED, m);
      txn[h].waiters[txn[h].waitCount] := m.txn;
      txn[h].waitCount := txn[h].waitCount + 1;
    endif;
  case M_EVICT:
    assert txn[EVICT_TXN].state = FREE "eviction entry taken twice";
    HoldRequest(m.txn, WAITEVICT, m);
    undefine txn[EVICT_TXN];
    txn[EVICT_TXN].state := OPEN;
    txn[EVICT_TXN].kind := K_EVICT;
    txn[EVICT_TXN].line := m.victim;
    txn[EVICT_TXN].acks := 0;
    txn[EVICT_TXN].flagged := false;
    txn[EVICT_TXN].matched := false;
    txn[EVICT_TXN].wrSent := false;
    txn[EVICT_TXN].wrDone := false;
    txn[EVICT_TXN].rdNeed := false;
    txn[EVICT_TXN].rdSent := false;
    txn[EVICT_TXN].rdDone := false;
    txn[EVICT_TXN].waitCount := 0;
    txn[EVICT_TXN].requester := m.txn;
    txn[EVICT_TXN].failed := false;
    txn[EVICT_TXN].listed := false;
    OpenSet(EVICT_TXN, m.set, InvKindOf(m));
  case M_WAIT:
    HoldRequest(m.txn, WAITBANK, m);
    if !waiter then AddBankWaiter(m.txn); endif;
  case M_DONE:
    if m.pass = UPDATE_PASS then
      ReplayWaiters(m.txn, m.granted);
      FreeTxn(m.txn);
      ReplayBankWaiters();
    else
      FreeTxn(m.txn);
    endif;
  endswitch;

  if waiter & m.kind != M_WAIT then
    ReplayBankWaiters();
  endif;
end;

function FreeEntries(): 0..POOL_SIZE;
var n: 0..POOL_SIZE;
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

-- STARTSTATE

ruleset v: Value do
  startstate "empty directory"
    undefine cache;
    for c: Core do
      for l: Line do
        cache[c][l].perm := C_I;
        cache[c][l].pend := P_NONE;
        cache[c][l].retry := false;
        cache[c][l].wbPend := false;
        cache[c][l].wbRetry := false;
        cache[c][l].useOnce := false;
        undefine inv[c][l];
        inv[c][l].full := false;
        undefine ack[c][l];
        ack[c][l].full := false;
      endfor;
    endfor;
    undefine reqq;
    for s: Segment do reqq[s].count := 0; endfor;
    undefine rspq;
    for c: Core do rspq[c].count := 0; endfor;
    undefine egress;
    for ch: Segment do egress[ch].count := 0; endfor;
    for w: Way do ClearWay(w); endfor;
    evictBusy := false;
    undefine msgq;
    msgq.count := 0;
    for t: Txn do FreeTxn(t); endfor;
    undefine bankWait;
    bankWait.count := 0;
    undefine treq;
    treq.count := 0;
    undefine freq;
    freq.count := 0;
    for i: 0..FRSP_PLACES-1 do
      undefine frsp[i];
      frsp[i].full := false;
    endfor;
    for l: Line do
      memory[l] := v;
      lastWrite[l] := v;
    endfor;
    budget := BURST;
    for s: Slot do FreeSlot(s); endfor;
    setWaiting := 0;
    for t: Txn do marked[t] := false; endfor;
    errorsLeft := WRITE_ERRORS;
    resetsLeft := CORE_RESETS;
    flushActive := false;
    flushSent := false;
    flushAcks := 0;
    for c: Core do
      flushPend[c] := false;
      flushAckDue[c] := false;
      oldResponses[c] := 0;
      gateOpen[c] := true;
    endfor;
  endstartstate;
endruleset;

-- CORE RULES

ruleset c: Core; l: Line do
  alias cl: cache[c][l]; ch: ChannelOf(c) do

    rule "core sends RDS"
      (l = 0 | c = SECOND_LINE_CORE) & cl.perm = C_I & cl.pend = P_NONE & !cl.wbRetry & (!cl.wbPend | REQUEST_DURING_WB) &
      reqq[ch].count < REQ_PLACES & budget > 0
    ==>
      PushRequest(ch, RDS, c, l);
      cl.pend := P_RDS;
      cl.useOnce := false;
      budget := budget - 1;
    endrule;

    rule "core sends RDX"
      l = 0 & cl.perm != C_M & cl.pend = P_NONE & !cl.wbRetry & (!cl.wbPend | REQUEST_DURING_WB) &
      reqq[ch].count < REQ_PLACES & budget > 0
    ==>
      PushRequest(ch, RDX, c, l);
      cl.pend := P_RDX;
      cl.useOnce := false;
      budget := budget - 1;
    endrule;

    rule "core sends EVS"
      cl.perm = C_S & cl.pend = P_NONE & (!cl.wbPend | REQUEST_DURING_WB) & reqq[ch].count < REQ_PLACES & budget > 0
    ==>
      PushRequest(ch, EVS, c, l);
      cl.perm := C_I;
      undefine cl.data;
      cl.pend := P_EVS;
      budget := budget - 1;
    endrule;

    rule "core sends WB"
      cl.perm = C_M & cl.pend = P_NONE & reqq[ch].count < REQ_PLACES & budget > 0
    ==>
      PushWriteback(ch, c, l, cl.data);
      cl.perm := C_I;
      cl.wbPend := true;
      budget := budget - 1;
    endrule;

    -- a request is sent again once the crossbar has an entry to give that is not a spare one
    rule "core sends a request again"
      cl.retry & reqq[ch].count < REQ_PLACES & FreeEntries() > SPARE_ENTRIES & !flushActive
    ==>
      switch cl.pend
      case P_RDS: PushRequest(ch, RDS, c, l);
      case P_RDX: PushRequest(ch, RDX, c, l);
      else error "retry without a pending request";
      endswitch;
      cl.retry := false;
    endrule;

    rule "core sends WB again"
      cl.wbRetry & reqq[ch].count < REQ_PLACES & (PoolFree() | (LineBusy(l) & !WB_MATCH_NEEDS_ENTRY))
    ==>
      PushWriteback(ch, c, l, cl.data);
      cl.wbRetry := false;
    endrule;

    rule "core takes an invalidation"
      inv[c][l].full & inv[c][l].kind = INV & !ack[c][l].full
    ==>
      assert cl.perm != C_M "INV sent to an owner";
      if cl.pend = P_RDS then cl.useOnce := true; endif;
      if cl.perm = C_S then
        cl.perm := C_I;
        if !cl.wbPend then undefine cl.data; endif;
      endif;
      ack[c][l].full := true;
      ack[c][l].txn := inv[c][l].txn;
      ack[c][l].old := inv[c][l].old;
      ack[c][l].flag := false;
      undefine inv[c][l];
      inv[c][l].full := false;
    endrule;

    -- a recall waits for the core's pending grant
    rule "core takes a recall"
      inv[c][l].full & inv[c][l].kind != INV & !ack[c][l].full &
      cl.pend != P_RDS & cl.pend != P_RDX & reqq[ch].count < REQ_PLACES
    ==>
      ack[c][l].full := true;
      ack[c][l].txn := inv[c][l].txn;
      ack[c][l].old := inv[c][l].old;
      if cl.perm = C_M then
        PushWriteback(ch, c, l, cl.data);
        cl.wbPend := true;
        ack[c][l].flag := true;
        if inv[c][l].kind = RECALL_S then cl.perm := C_S; else cl.perm := C_I; endif;
      else
        ack[c][l].flag := cl.wbPend;
        if inv[c][l].kind = RECALL_I & cl.perm = C_S then
          cl.perm := C_I;
          if !cl.wbPend then undefine cl.data; endif;
        endif;
      endif;
      undefine inv[c][l];
      inv[c][l].full := false;
    endrule;

  endalias;
endruleset;

ruleset c: Core do
  rule "core takes a response"
    rspq[c].count > 0
  ==>
    alias r: rspq[c].items[0]; cl: cache[c][r.line] do
      switch r.kind
      case GNT_S:
        assert cl.pend = P_RDS "unexpected GNT_S";
        assert !cl.wbPend "grant overtook the core's own WB_ACK";
        if cl.useOnce then
          cl.perm := C_I;
          undefine cl.data;
        else
          cl.perm := C_S;
          cl.data := r.data;
        endif;
        cl.pend := P_NONE;
        cl.useOnce := false;
      case GNT_X:
        assert cl.pend = P_RDS | cl.pend = P_RDX "unexpected GNT_X";
        assert !cl.wbPend "grant overtook the core's own WB_ACK";
        cl.perm := C_M;
        cl.pend := P_NONE;

        -- an owner writes the line as soon as it is granted
        for v: Value do
          if v != r.data then cl.data := v; endif;
        endfor;
        lastWrite[r.line] := cl.data;
        cl.useOnce := false;
      case WB_ACK:
        assert cl.wbPend & !cl.wbRetry "unexpected WB_ACK";
        cl.wbPend := false;
        if cl.perm = C_I then undefine cl.data; endif;
      case EVS_ACK:
        assert cl.pend = P_EVS "unexpected EVS_ACK";
        cl.pend := P_NONE;
      case RETRY, ERR:
        -- a WB answered ERR still owns the data and is sent again, as a request answered ERR is;
        -- a shared copy kept for RECALL_S is dropped, because the directory lists the writer as
        -- owner again and frees its entry when the WB sent again completes
        if r.op = WB then
          assert cl.wbPend & !cl.wbRetry "unexpected RETRY of a WB";
          cl.wbRetry := true;
          if r.kind = ERR & cl.perm = C_S then cl.perm := C_I; endif;
        else
          assert (r.op = RDS & cl.pend = P_RDS) | (r.op = RDX & cl.pend = P_RDX) "unexpected RETRY";
          assert !cl.retry "second RETRY";
          cl.retry := true;
        endif;
      endswitch;
    endalias;
    PopResponse(c);
  endrule;
endruleset;

-- RESPONSE QUEUES OF THE SLICE

-- a grant leaves only after every WB answer that entered the other channel's queue before it
ruleset ch: Segment do
  rule "slice sends a response"
    egress[ch].count > 0 & rspq[egress[ch].items[0].core].count < RSP_PLACES &
    (!GRANT_FENCE | egress[ch].items[0].fence = 0)
  ==>
  var e: EgressItem;
  begin
    e := egress[ch].items[0];
    for i: 0..EGRESS_PLACES-2 do
      egress[ch].items[i] := egress[ch].items[i+1];
    endfor;
    undefine egress[ch].items[EGRESS_PLACES-1];
    egress[ch].count := egress[ch].count - 1;
    if IsWritebackAnswer(e.response) then
      for i: 0..EGRESS_PLACES-1 do
        if i < egress[1 - ch].count then
          if egress[1 - ch].items[i].fence > 0 then
            egress[1 - ch].items[i].fence := egress[1 - ch].items[i].fence - 1;
          endif;
        endif;
      endfor;
    endif;
    rspq[e.core].items[rspq[e.core].count] := e.response;
    rspq[e.core].count := rspq[e.core].count + 1;
  endrule;
endruleset;

-- BANK PASSES

-- a pass answers each core at most once
function RoomForAll(): boolean;
begin
  if CORE_RESETS = 0 then
    return msgq.count < MSG_PLACES & forall c: Core do rspq[c].count < RSP_PLACES endforall;
  else
    return msgq.count < MSG_PLACES &
      forall ch: Segment do egress[ch].count + 2 - ch <= EGRESS_PLACES endforall;
  endif;
end;

ruleset ch: Segment do
  rule "bank takes a request"
    reqq[ch].count > 0 & RoomForAll()
  ==>
  var
    t: Txn;
    hasTxn: boolean;
    spare: boolean;
  begin
    -- crossbar reserves a pool entry if one is free
    spare := FreeEntries() <= SPARE_ENTRIES;
    hasTxn := false;
    for i: Txn do
      if !hasTxn & i != EVICT_TXN & txn[i].state = FREE then
        t := i;
        hasTxn := true;
      endif;
    endfor;
    if !hasTxn then t := 0; endif;
    alias r: reqq[ch].items[0] do
      -- FLUSH_OPEN opens its core's gate once FLUSH has left and is never answered. A request
      -- from a core whose gate is closed is dropped unanswered.
      if r.op = FLUSH_OPEN then
        if flushSent then gateOpen[r.core] := true; endif;
      elsif gateOpen[r.core] | !OPEN_GATE then
        -- during the flush every RDS and RDX is answered RETRY
        if flushActive & (r.op = RDS | r.op = RDX) then
          Respond(r.core, RETRY, r.line, r.op);
        else
          Decide(CORE_PASS, t, hasTxn, hasTxn & spare, r);
        endif;
      endif;
    endalias;
    PopRequest(ch);
  endrule;
endruleset;

rule "bank takes a tracker request"
  treq.count > 0 & RoomForAll()
==>
var
  r: Request;
  q: TrackerRequest;
begin
  q := treq.items[0];
  PopTreq();
  switch q.kind
  case T_RSP:
    if q.err then Respond(q.core, ERR, q.line, WB); else Respond(q.core, WB_ACK, q.line, WB); endif;
  case T_UPDATE:
    Update(q);
  case T_REPLAY:
    undefine r;
    r.op := txn[q.txn].op;
    r.core := txn[q.txn].core;
    r.line := txn[q.txn].line;
    Decide(REPLAY_PASS, q.txn, true, false, r);
  case T_EVDONE:
    -- an eviction in error keeps its victim, whose matched writer still holds the data
    if txn[EVICT_TXN].failed & !WB_UNLISTS_WRITER then
      for w: Way do
        if dir[w].valid & dir[w].line = txn[EVICT_TXN].line then
          if dir[w].state = BUSY_OWNED then dir[w].state := OWNED; else dir[w].state := SHARED; endif;
        endif;
      endfor;
    else
      FreeLine(txn[EVICT_TXN].line);
    endif;
    evictBusy := false;
    alias w: txn[EVICT_TXN].requester do
      undefine r;
      r.op := txn[w].op;
      r.core := txn[w].core;
      r.line := txn[w].line;
      Decide(EVDONE_PASS, w, true, false, r);
    endalias;
  endswitch;
endrule;

-- TRACKER RULES

-- a message with a set waits at the head of the queue for a free slot, and the bank's later
-- messages wait behind it
rule "tracker takes a bank message"
  msgq.count > 0 & (!SET_POOL | !CarriesSet(msgq.items[0]) | SlotFree())
==>
var m: Message;
begin
  m := msgq.items[0];
  PopMessage();
  TakeMessage(m);
endrule;

ruleset c: Core; l: Line do
  rule "tracker takes an ack"
    ack[c][l].full
  ==>
    -- acks of the old epoch, and every ack before FLUSH has left, are dropped
    alias x: txn[ack[c][l].txn] do
      if !ack[c][l].old & !(flushActive & !flushSent) then
        assert x.state = OPEN & x.acks > 0 "ack for a transaction with no expected acks";
        x.acks := x.acks - 1;
        if ack[c][l].flag then x.flagged := true; endif;
      endif;
    endalias;
    undefine ack[c][l];
    ack[c][l].full := false;
  endrule;
endruleset;

ruleset t: Txn do
  alias x: txn[t] do

    rule "tracker sends the fabric WRITE"
      x.state = OPEN & x.matched & !x.wrSent & freq.count < FREQ_PLACES
    ==>
      PushFabric(WRITE, t, x.line);
      freq.items[freq.count-1].data := x.wbData;
      x.wrSent := true;
    endrule;

    -- the READ follows a matched WB and any WB transaction of the line
    rule "tracker sends the fabric READ"
      x.state = OPEN & x.rdNeed & !x.rdSent & (!x.matched | x.wrDone) &
      !(exists u: Txn do (txn[u].state = OPEN | txn[u].state = UPDATING) &
          txn[u].kind = K_WB & txn[u].line = x.line endexists) &
      freq.count < FREQ_PLACES
    ==>
      PushFabric(READ, t, x.line);
      x.rdSent := true;
    endrule;

    rule "tracker sends a set"
      x.state = OPEN & x.setDue & !LineHeld(t)
    ==>
      SendInvalidations(t, x.line, slots[x.slot].set, x.invKind);
      x.setDue := false;
      if !FREE_SLOT_AT_OPEN then FreeSlot(x.slot); endif;
    endrule;

    rule "tracker ends a transaction"
      x.state = OPEN & !x.setDue & x.acks = 0 & (!x.flagged | x.matched) & (!x.matched | x.wrDone) &
      (!x.rdNeed | x.rdDone)
    ==>
    var
      n: 0..GRANT_MAX;
      writer: boolean;
    begin
      x.state := UPDATING;

      -- a matched writer's WB_ACK goes ahead of the final pass, so that it leaves the slice
      -- before the grant that follows the write
      if WB_ACK_FIRST & !WB_ACK_AT_WRITE & x.matched & x.kind != K_WB & !x.failed then
        PushTreqResponse(x.writer, x.line, t, false);
      endif;

      if t = EVICT_TXN then
        PushTreq(T_EVDONE, t);
      else
        PushTreq(T_UPDATE, t);
        if x.op = RDS & x.kind != K_WB & !x.failed then
          n := 0;
          writer := false;
          for i: 0..TXN_COUNT-1 do
            if i < x.waitCount & n < GRANT_MAX & !writer then
              writer := GRANT_STOPS_AT_WRITER & txn[x.waiters[i]].op = RDX;
              if txn[x.waiters[i]].op = RDS then
                treq.items[treq.count-1].grants[n] := x.waiters[i];
                n := n + 1;
              endif;
            endif;
          endfor;
          treq.items[treq.count-1].grantCount := n;
        endif;
      endif;

      -- ERR follows the final pass, so that the WB sent again finds the line no longer busy
      if !WB_ACK_AT_WRITE & x.matched & x.kind != K_WB & (x.failed | !WB_ACK_FIRST) then
        PushTreqResponse(x.writer, x.line, t, x.failed);
      endif;
    endrule;

  endalias;
endruleset;

-- Other banks' sets take a free slot only while this bank's head message carries a set, or
-- while one of its sets waits to be sent from a slot already marked free. Taken earlier, they
-- would only add states that differ in when the slot was filled. A take is enabled only where
-- the head could be taken as well, so the churn hides no deadlock and needs no budget.
function SetPending(): boolean;
begin
  return (msgq.count > 0 & CarriesSet(msgq.items[0])) |
    (exists t: Txn do txn[t].state = OPEN & txn[t].setDue & !slots[txn[t].slot].used endexists);
end;

ruleset s: Slot do
  rule "another bank's set takes a slot"
    SET_POOL & !slots[s].used & SetPending()
  ==>
    slots[s].used := true;
    slots[s].other := true;
    for c: Core do slots[s].set[c] := false; endfor;
  endrule;

  rule "another bank's set is sent"
    slots[s].used & slots[s].other
  ==>
    FreeSlot(s);
  endrule;
endruleset;

-- MEMORY SIDE

-- a WRITE answered with the error bit leaves memory as it was
ruleset bad: boolean do
rule "memory takes a fabric request"
  freq.count > 0 & exists i: 0..FRSP_PLACES-1 do !frsp[i].full endexists &
  (!bad | (freq.items[0].op = WRITE & errorsLeft > 0))
==>
var
  done: boolean;
begin
  done := false;
  if bad then errorsLeft := errorsLeft - 1; endif;
  for i: 0..FRSP_PLACES-1 do
    if !done & !frsp[i].full then
      alias q: freq.items[0] do
        frsp[i].full := true;
        frsp[i].op := q.op;
        frsp[i].txn := q.txn;
        frsp[i].failed := bad;
        if q.op = WRITE then
          if !bad then
            memory[q.line] := q.data;
          endif;
        else
          frsp[i].data := memory[q.line];
        endif;
      endalias;
      done := true;
    endif;
  endfor;
  for i: 0..FREQ_PLACES-2 do
    freq.items[i] := freq.items[i+1];
  endfor;
  undefine freq.items[FREQ_PLACES-1];
  freq.count := freq.count - 1;
endrule;
endruleset;

ruleset i: 0..FRSP_PLACES-1 do
  rule "tracker takes a fabric response"
    frsp[i].full
  ==>
    alias x: txn[frsp[i].txn] do
      assert x.state = OPEN "fabric response for a closed transaction";
      if frsp[i].failed then x.failed := true; endif;
      if frsp[i].op = READ then
        x.rdDone := true;
        x.rdData := frsp[i].data;
      else
        x.wrDone := true;
        if WB_ACK_AT_WRITE & x.kind != K_WB then PushTreqResponse(x.writer, x.line, frsp[i].txn, frsp[i].failed); endif;
      endif;
    endalias;
    undefine frsp[i];
    frsp[i].full := false;
  endrule;
endruleset;

function Quiet(): boolean;
begin
  return msgq.count = 0 & treq.count = 0 & freq.count = 0 & !flushActive &
  (forall c: Core do !flushPend[c] & !flushAckDue[c] endforall) &
  (forall s: Segment do reqq[s].count = 0 endforall) &
  (forall c: Core do rspq[c].count = 0 endforall) &
  (forall ch: Segment do egress[ch].count = 0 endforall) &
  (forall t: Txn do txn[t].state = FREE endforall) &
  (forall s: Slot do !slots[s].used endforall) &
  (forall c: Core do forall l: Line do
     cache[c][l].pend = P_NONE & !cache[c][l].wbPend & !inv[c][l].full & !ack[c][l].full
   endforall endforall);
end;

rule "slice is quiet, cores may start again"
  budget < BURST & Quiet()
==>
  budget := BURST;
endrule;

-- CORE RESET OF THE SLICE
-- Everything inside the slice is lost: directory, entries, queues, its response queues, the
-- bridge FIFO and the fabric responses, which come back in the old epoch. What is on the mesh
-- stays there and is delivered: requests, responses, invalidations and acks. The cores keep
-- their caches and know nothing of the reset until FLUSH.

ruleset both: boolean do
  rule "core reset of the slice"
    resetsLeft > 0
  ==>
    resetsLeft := resetsLeft - 1;
    for w: Way do ClearWay(w); endfor;
    evictBusy := false;
    setWaiting := 0;
    for t: Txn do
      FreeTxn(t);
      marked[t] := false;
    endfor;
    undefine msgq;
    msgq.count := 0;
    undefine bankWait;
    bankWait.count := 0;
    undefine treq;
    treq.count := 0;
    undefine freq;
    freq.count := 0;
    for i: 0..FRSP_PLACES-1 do
      undefine frsp[i];
      frsp[i].full := false;
    endfor;
    for s: Slot do FreeSlot(s); endfor;
    undefine egress;
    for ch: Segment do egress[ch].count := 0; endfor;
    for c: Core do
      oldResponses[c] := rspq[c].count;
      gateOpen[c] := false;
    endfor;

    -- a reset of the cores alone toggles the epoch, a reset of both domains clears it
    if !both then
      for c: Core do
        for l: Line do
          if inv[c][l].full then inv[c][l].old := true; endif;
          if ack[c][l].full then ack[c][l].old := true; endif;
        endfor;
      endfor;
    endif;

    -- a fabric reset inside the core reset (both) counted as a reset of the cores before L3
    if FLUSH_AFTER_EVERY_RESET | !both then
      flushActive := true;
      flushSent := false;
      flushAcks := 0;
      for c: Core do
        flushPend[c] := false;
        flushAckDue[c] := false;
      endfor;
    endif;
  endrule;
endruleset;

-- a core holds a recall while it waits for a grant
function HeldInvalidation(c: Core; l: Line): boolean;
begin
  return inv[c][l].full & inv[c][l].kind != INV &
    (cache[c][l].pend = P_RDS | cache[c][l].pend = P_RDX);
end;

-- The quiet window stands for the mesh's delivery bound. It ends once every response of
-- before the reset has been delivered, every ack has reached the slice and every invalidation
-- has been answered, except those held.
function WindowOver(): boolean;
begin
  return forall c: Core do oldResponses[c] = 0 &
    forall l: Line do !ack[c][l].full & (!inv[c][l].full | HeldInvalidation(c, l)) endforall
  endforall;
end;

rule "tracker sends FLUSH"
  flushActive & !flushSent & (!QUIET_WINDOW | WindowOver())
==>
  flushSent := true;
  for c: Core do flushPend[c] := true; endfor;
endrule;

function FlushSends(c: Core): 0..REQ_PLACES;
var n: 0..REQ_PLACES;
begin
  n := 1;
  for l: Line do
    alias cl: cache[c][l] do
      if cl.perm = C_M | (cl.wbPend & RESEND_ON_FLUSH) |
         (cl.pend != P_NONE & !cl.retry & RESEND_REQUESTS_ON_FLUSH) then
        n := n + 1;
      endif;
    endalias;
  endfor;
  return n;
end;

-- A core drops every copy and every invalidation that it holds, opens its gate, writes back
-- what it owns and sends again every WB and then every other request not answered. Each
-- answer to a request sent before FLUSH_OPEN would have come before FLUSH, so none is lost
-- that could still come.
ruleset c: Core do
  rule "core takes FLUSH"
    flushPend[c] & reqq[ChannelOf(c)].count + FlushSends(c) <= REQ_PLACES
  ==>
    PushRequest(ChannelOf(c), FLUSH_OPEN, c, 0);
    for l: Line do
      alias cl: cache[c][l] do
        if DROP_HELD_INVALIDATIONS & inv[c][l].full then
          undefine inv[c][l];
          inv[c][l].full := false;
        endif;
        if cl.perm = C_M then
          PushWriteback(ChannelOf(c), c, l, cl.data);
          cl.wbPend := true;
          cl.perm := C_I;
        elsif cl.wbPend & RESEND_ON_FLUSH then
          PushWriteback(ChannelOf(c), c, l, cl.data);
          cl.wbRetry := false;
          cl.perm := C_I;
        elsif cl.perm = C_S then
          cl.perm := C_I;
          undefine cl.data;
        endif;
      endalias;
    endfor;
    if RESEND_REQUESTS_ON_FLUSH then
      for l: Line do
        alias cl: cache[c][l] do
          if cl.pend != P_NONE & !cl.retry then
            switch cl.pend
            case P_RDS: PushRequest(ChannelOf(c), RDS, c, l);
            case P_RDX: PushRequest(ChannelOf(c), RDX, c, l);
            case P_EVS: PushRequest(ChannelOf(c), EVS, c, l);
            endswitch;
            cl.useOnce := false;
          endif;
        endalias;
      endfor;
    endif;
    flushPend[c] := false;
    flushAckDue[c] := true;
  endrule;

  rule "core acks FLUSH"
    flushAckDue[c] & forall l: Line do !cache[c][l].wbPend endforall
  ==>
    flushAckDue[c] := false;
    flushAcks := flushAcks + 1;
    if flushAcks = CORE_COUNT then flushActive := false; endif;
  endrule;
endruleset;

-- PROPERTIES

invariant "single writer or many readers"
  forall l: Line do forall c: Core do forall d: Core do
    (c != d & cache[c][l].perm = C_M) -> cache[d][l].perm = C_I
  endforall endforall endforall;

invariant "cached data is the last written"
  forall l: Line do forall c: Core do
    cache[c][l].perm != C_I -> cache[c][l].data = lastWrite[l]
  endforall endforall;

invariant "a shared line has a current memory copy"
  forall l: Line do
    (forall c: Core do cache[c][l].perm != C_M endforall &
     !(exists c: Core do cache[c][l].wbPend endexists)) -> memory[l] = lastWrite[l]
  endforall;

-- the pool is seen full with a set message at the head and another message behind it
cover "a message waits behind a set message"
  !SET_POOL | (msgq.count > 1 & CarriesSet(msgq.items[0]) & !SlotFree());

-- a new read of a busy line meets a pool with only spare entries free, and is refused
cover "a request meets a busy line with only spare entries free"
  SPARE_ENTRIES = 0 |
  exists ch: Segment do
    reqq[ch].count > 0 & (reqq[ch].items[0].op = RDS | reqq[ch].items[0].op = RDX) &
    LineBusy(reqq[ch].items[0].line) & FreeEntries() > 0 & FreeEntries() <= SPARE_ENTRIES &
    !flushActive & gateOpen[reqq[ch].items[0].core]
  endexists;
