const
  ROWS: 3;           -- retry rows of one flit
  SEQS: 2;           -- fewer SEQ values than packets outstanding, as on the link
  GRANT: 2;          -- receive buffer in flits
  RTC_MAX: 1;        -- tokens returned in one packet
  DEPTH: 1;          -- flits in flight on one channel
  ERRORS: 1;         -- corrupted flits in the whole run
  OUR_LEN: 2;        -- longest response
  HOST_LEN: 1;       -- longest request

type
  Side: 0..1;        -- 0 our link, 1 the host
  Ptr: 0..ROWS-1;
  Seq: 0..SEQS-1;
  Len: 1..2;
  Tokens: 0..GRANT;
  Rtc: 0..RTC_MAX;
  Slot: 0..DEPTH-1;
  Kind: enum { DATA, TRET, PRET, IRTRY };
  Flag: enum { START_RETRY, CLEAR_ABORT };

  -- An IRTRY message stands for a run of two flits. A corrupted run is
  -- received as one bad flit, so the run has no effect.
  Message: record
    bad: boolean;
    kind: Kind;
    len: Len;
    seq: Seq;
    frp: Ptr;
    rrp: Ptr;
    rtc: Rtc;
    flag: Flag;
    lap: boolean;    -- with the row, names the packet for the order check
  end;

  Row: record
    head: boolean;   -- first row of a packet, holds the packet
    kind: Kind;
    len: Len;
    seq: Seq;
    rtc: Rtc;
    lap: boolean;
  end;

  Transmitter: record
    nextPtr: Ptr;
    ackPtr: Ptr;
    held: 0..ROWS;
    rows: array[Ptr] of Row;
    seq: Seq;
    lap: boolean;
    tokens: Tokens;
    rrpSent: Ptr;
    startRetryDue: boolean;
    timerArmed: boolean;
    clearDue: boolean;
    replayFrom: Ptr;
    replaying: boolean;
    replayPtr: Ptr;
  end;

  Receiver: record
    expSeq: Seq;
    lastFrp: Ptr;
    abort: boolean;
    occupancy: Tokens;
    owed: Tokens;
  end;

  Channel: record
    count: 0..DEPTH;
    flits: array[Slot] of Message;
  end;

var
  tx: array[Side] of Transmitter;
  rx: array[Side] of Receiver;
  ch: array[Side] of Channel;     -- ch[e] carries flits sent by end e
  errorsLeft: 0..ERRORS;


-- POINTERS

function dist(a: Ptr; b: Ptr): 0..ROWS-1;
begin
  return (b + ROWS - a) % ROWS;
end;

function within(a: Ptr; p: Ptr; b: Ptr): boolean;
begin
  return dist(a, p) <= dist(a, b);
end;

function busy(e: Side): boolean;
begin
  return tx[e].startRetryDue | tx[e].clearDue | tx[e].replaying;
end;


-- ACCOUNTING

-- Flits sent by end e and not yet taken by the peer
function unacceptedFlits(e: Side): 0..2*ROWS;
var p: Ptr; n: 0..2*ROWS;
begin
  p := rx[1-e].lastFrp;
  n := 0;
  while p != tx[e].nextPtr do
    assert tx[e].rows[p].head "peer pointer inside a packet";
    if tx[e].rows[p].kind = DATA then
      n := n + tx[e].rows[p].len;
    end;
    p := (p + tx[e].rows[p].len) % ROWS;
  end;
  return n;
end;

-- Tokens carried by packets of end e not yet taken by the peer
function unacceptedRtc(e: Side): 0..RTC_MAX*ROWS;
var p: Ptr; n: 0..RTC_MAX*ROWS;
begin
  p := rx[1-e].lastFrp;
  n := 0;
  while p != tx[e].nextPtr do
    n := n + tx[e].rows[p].rtc;
    p := (p + tx[e].rows[p].len) % ROWS;
  end;
  return n;
end;


-- CHANNEL

procedure send(e: Side; m: Message);
begin
  assert ch[e].count < DEPTH "channel overflow";
  ch[e].flits[ch[e].count] := m;
  ch[e].count := ch[e].count + 1;
  tx[e].rrpSent := m.rrp;
end;

procedure pop(e: Side);
var i: 0..DEPTH;
begin
  i := 1;
  while i < DEPTH do
    ch[e].flits[i-1] := ch[e].flits[i];
    i := i + 1;
  end;
  undefine ch[e].flits[DEPTH-1];
  ch[e].count := ch[e].count - 1;
end;

procedure sendRun(e: Side; f: Flag);
var m: Message;
begin
  undefine m;
  m.bad := false;
  m.kind := IRTRY;
  m.flag := f;
  m.frp := rx[e].lastFrp;
  m.rrp := rx[e].lastFrp;
  m.rtc := 0;
  send(e, m);
end;


-- TRANSMIT SIDE

procedure sendNew(e: Side; k: Kind; n: Len);
var m: Message; r: Tokens;
begin
  r := rx[e].owed;
  if r > RTC_MAX then r := RTC_MAX; end;
  rx[e].owed := rx[e].owed - r;
  if k = DATA then
    tx[e].tokens := tx[e].tokens - n;
  end;

  alias row: tx[e].rows[tx[e].nextPtr] do
    assert isundefined(row.head) "row written while held";
    row.head := true;
    row.kind := k;
    row.len := n;
    row.seq := tx[e].seq;
    row.rtc := r;
    row.lap := tx[e].lap;
  end;
  if n = 2 then
    alias row: tx[e].rows[(tx[e].nextPtr + 1) % ROWS] do
      assert isundefined(row.head) "row written while held";
      row.head := false;
    end;
  end;

  undefine m;
  m.bad := false;
  m.kind := k;
  m.len := n;
  m.seq := tx[e].seq;
  m.frp := (tx[e].nextPtr + n) % ROWS;
  m.rrp := rx[e].lastFrp;
  m.rtc := r;
  m.lap := tx[e].lap;
  send(e, m);

  tx[e].held := tx[e].held + n;
  if tx[e].nextPtr + n >= ROWS then
    tx[e].lap := !tx[e].lap;
  end;
  tx[e].nextPtr := (tx[e].nextPtr + n) % ROWS;
  tx[e].seq := (tx[e].seq + 1) % SEQS;
end;

procedure stopReplay(e: Side);
begin
  tx[e].replaying := false;
  undefine tx[e].replayPtr;
end;


-- RECEIVE SIDE

-- The packet is the oldest one of end e that the peer has not taken
function isOldest(e: Side; m: Message): boolean;
var p: Ptr;
begin
  p := rx[1-e].lastFrp;
  return p != tx[e].nextPtr
    & tx[e].rows[p].head
    & (p + m.len) % ROWS = m.frp
    & tx[e].rows[p].len = m.len
    & tx[e].rows[p].lap = m.lap;
end;

-- An acknowledgement frees rows and moves a replay past them
procedure takeAck(r: Side; p: Ptr);
var old: Ptr;
begin
  alias t: tx[r] do
    if !within(t.ackPtr, p, t.nextPtr) then
      error "acknowledgement outside the outstanding rows";
    end;
    assert within(t.ackPtr, p, rx[1-r].lastFrp) "row freed before the peer took it";

    old := t.ackPtr;
    while t.ackPtr != p do
      undefine t.rows[t.ackPtr];
      t.ackPtr := (t.ackPtr + 1) % ROWS;
      t.held := t.held - 1;
    end;

    if t.clearDue then
      if dist(old, t.replayFrom) < dist(old, p) then
        t.replayFrom := p;
      end;
    end;
    if t.replaying then
      if dist(old, t.replayPtr) < dist(old, p) then
        t.replayPtr := p;
      end;
      if t.replayPtr = t.nextPtr then
        stopReplay(r);
      end;
    end;
  end;
end;

procedure takeRun(r: Side; m: Message);
begin
  takeAck(r, m.rrp);
  if m.flag = START_RETRY then
    tx[r].clearDue := true;
    tx[r].replayFrom := m.frp;
  elsif rx[r].abort then
    rx[r].abort := false;
    tx[r].timerArmed := false;
  end;
end;

procedure receive(r: Side; m: Message);
begin
  if m.bad then
    if !rx[r].abort then
      rx[r].abort := true;
      tx[r].startRetryDue := true;
    end;

  elsif rx[r].abort then
    if m.kind = IRTRY then
      takeRun(r, m);
    end;

  else
    switch m.kind
    case DATA, TRET:
      if m.seq != rx[r].expSeq | m.frp != (rx[r].lastFrp + m.len) % ROWS then
        rx[r].abort := true;
        tx[r].startRetryDue := true;
      else
        assert isOldest(1-r, m) "packet lost, repeated or out of order";
        rx[r].expSeq := (rx[r].expSeq + 1) % SEQS;
        rx[r].lastFrp := m.frp;
        takeAck(r, m.rrp);
        assert tx[r].tokens + m.rtc <= GRANT "tokens above the grant";
        tx[r].tokens := tx[r].tokens + m.rtc;
        if m.kind = DATA then
          assert rx[r].occupancy + m.len <= GRANT "receive buffer overflow";
          rx[r].occupancy := rx[r].occupancy + m.len;
        end;
      end;
    case PRET:
      takeAck(r, m.rrp);
    case IRTRY:
      takeRun(r, m);
    else
      error "unexpected flit";
    end;
  end;
end;


-- RULES

ruleset e: Side; n: Len do
  rule "send data"
    n <= (e = 0 ? OUR_LEN : HOST_LEN) & !busy(e) & tx[e].tokens >= n & tx[e].held + n <= ROWS - 1 & ch[e].count < DEPTH
  ==>
  begin
    sendNew(e, DATA, n);
  end;
end;

ruleset e: Side do
  rule "send TRET"
    !busy(e) & rx[e].owed > 0 & tx[e].held + 1 <= ROWS - 1 & ch[e].count < DEPTH
  ==>
  begin
    sendNew(e, TRET, 1);
  end;

  rule "send PRET"
    tx[e].rrpSent != rx[e].lastFrp & ch[e].count < DEPTH
  ==>
  var m: Message;
  begin
    undefine m;
    m.bad := false;
    m.kind := PRET;
    m.rrp := rx[e].lastFrp;
    m.rtc := 0;
    send(e, m);
  end;

  -- first run after an error, or a repeat after the time-out
  rule "send StartRetry run"
    (tx[e].startRetryDue | tx[e].timerArmed & rx[e].abort) & ch[e].count < DEPTH
  ==>
  begin
    tx[e].startRetryDue := false;
    tx[e].timerArmed := true;
    sendRun(e, START_RETRY);
  end;

  rule "send ClearErrorAbort run"
    tx[e].clearDue & ch[e].count < DEPTH
  ==>
  begin
    tx[e].clearDue := false;
    sendRun(e, CLEAR_ABORT);
    if tx[e].replaying then
      stopReplay(e);
    end;
    if within(tx[e].ackPtr, tx[e].replayFrom, tx[e].nextPtr) & tx[e].replayFrom != tx[e].nextPtr then
      tx[e].replaying := true;
      tx[e].replayPtr := tx[e].replayFrom;
    end;
    undefine tx[e].replayFrom;
  end;

  rule "replay"
    tx[e].replaying & !tx[e].clearDue & ch[e].count < DEPTH
  ==>
  var m: Message;
  begin
    alias row: tx[e].rows[tx[e].replayPtr] do
      assert row.head "replay inside a packet";
      undefine m;
      m.bad := false;
      m.kind := row.kind;
      m.len := row.len;
      m.seq := row.seq;
      m.frp := (tx[e].replayPtr + row.len) % ROWS;
      m.rrp := rx[e].lastFrp;
      m.rtc := row.rtc;
      m.lap := row.lap;
    end;
    send(e, m);
    tx[e].replayPtr := m.frp;
    if tx[e].replayPtr = tx[e].nextPtr then
      stopReplay(e);
    end;
  end;

  rule "receive"
    ch[e].count > 0
  ==>
  var m: Message;
  begin
    m := ch[e].flits[0];
    pop(e);
    receive(1-e, m);
  end;

  rule "receive corrupted"
    ch[e].count > 0 & errorsLeft > 0
  ==>
  var m: Message;
  begin
    errorsLeft := errorsLeft - 1;
    pop(e);
    undefine m;
    m.bad := true;
    receive(1-e, m);
  end;

  rule "consume"
    rx[e].occupancy > 0
  ==>
  begin
    rx[e].owed := rx[e].owed + rx[e].occupancy;
    rx[e].occupancy := 0;
  end;
end;


-- START

startstate "link up"
begin
  undefine tx;
  undefine rx;
  undefine ch;
  for e: Side do
    tx[e].nextPtr := 0;
    tx[e].ackPtr := 0;
    tx[e].held := 0;
    tx[e].seq := 0;
    tx[e].lap := false;
    tx[e].rrpSent := 0;
    tx[e].startRetryDue := false;
    tx[e].timerArmed := false;
    tx[e].clearDue := false;
    tx[e].replaying := false;
    rx[e].expSeq := 0;
    rx[e].lastFrp := 0;
    rx[e].abort := false;
    rx[e].occupancy := 0;
    ch[e].count := 0;
  end;

  -- the host assumes our grant, ours comes in its TRETs
  tx[0].tokens := 0;
  rx[1].owed := GRANT;
  tx[1].tokens := GRANT;
  rx[0].owed := 0;
  errorsLeft := ERRORS;
end;


-- PROPERTIES

invariant "at most rows-1 outstanding"
  forall e: Side do
    tx[e].held <= ROWS - 1 & tx[e].held = dist(tx[e].ackPtr, tx[e].nextPtr)
  end;

invariant "peer pointer within the held rows"
  forall e: Side do
    within(tx[e].ackPtr, rx[1-e].lastFrp, tx[e].nextPtr)
  end;

invariant "peer expects the oldest packet it has not taken"
  forall e: Side do
    rx[1-e].lastFrp = tx[e].nextPtr
      ? rx[1-e].expSeq = tx[e].seq
      : rx[1-e].expSeq = tx[e].rows[rx[1-e].lastFrp].seq
  end;

invariant "token conservation"
  forall e: Side do
    tx[e].tokens + unacceptedFlits(e) + rx[1-e].occupancy + rx[1-e].owed
      + unacceptedRtc(1-e) = GRANT
  end;

liveness "link can drain"
  forall e: Side do
    ch[e].count = 0 & tx[e].held = 0 & !busy(e) & !rx[e].abort
    & rx[e].occupancy = 0 & rx[e].owed = 0 & tx[e].tokens = GRANT
  end;
