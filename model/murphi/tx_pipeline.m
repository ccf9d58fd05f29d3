const
  ROWS: 4;           -- retry rows of one PHY word, pointer of 2 bits
  SEQS: 4;           -- SEQ of 2 bits
  HOST_GRANT: 3;     -- host tokens for our responses, in flits
  IN_GRANT: 2;       -- our tokens for host requests, in flits
  RTC_MAX: 1;        -- tokens we return in one packet
  ERRORS: 1;         -- corrupted flits, either way

type
  Ptr: 0..ROWS-1;
  Seq: 0..SEQS-1;
  Rows: 1..2;        -- a packet of 1 or 3 flits takes 1 or 2 rows
  HostTokens: 0..HOST_GRANT;
  InTokens: 0..IN_GRANT;
  Rtc: 0..RTC_MAX;
  Flag: enum { START_RETRY, CLEAR_ABORT };
  Mode: enum { BETWEEN, BODY, RUN };     -- framer: between packets, second row, second IRTRY flit
  WordKind: enum { W_NULL, W_PACKET, W_IRTRY };
  Pick: enum { P_IDLE, P_RESPONSE, P_TRET, P_REPLAY, P_START_RETRY, P_CLEAR };
  Control: enum { C_NONE, C_START_RETRY, C_START_RETRY_BAD, C_BAD, C_CLEAR };

  Row: record
    head: boolean;
    rows: Rows;
    tret: boolean;
    seq: Seq;
    rtc: Rtc;
    lap: boolean;    -- names the packet for the order check
  end;

  Word: record
    kind: WordKind;
    last: boolean;
    row: Ptr;        -- first row of the packet
    rows: Rows;
    tret: boolean;
    seq: Seq;
    rtc: Rtc;
    lap: boolean;
    flag: Flag;
  end;

var
  -- FRAMER
  mode: Mode;
  current: Word;             -- packet or run in progress
  response: 0..2;            -- rows of the response waiting at the framer, 0 none
  port: Word;                -- flit pair registered at the port

  -- POINTER AND SEQ REGISTERS
  nextPtr: Ptr;
  seq: Seq;
  lap: boolean;

  -- ACK TABLE
  ackPtr: Ptr;
  freeRows: 0..ROWS-1;
  rows: array[Ptr] of Row;
  tokens: HostTokens;

  -- RETRY CONTROL
  replaying: boolean;
  replayPtr: Ptr;
  clearDue: boolean;
  replayFrom: Ptr;
  startRetryDue: boolean;
  timerArmed: boolean;

  -- OUR RECEIVER, ABSTRACT
  rxAbort: boolean;
  rxOwed: InTokens;

  -- HOST
  hostExpSeq: Seq;
  hostLastFrp: Ptr;
  hostAbort: boolean;
  hostInPacket: boolean;
  hostPacketBad: boolean;
  hostRunFlag: Flag;
  hostRunCount: 0..2;
  hostOccupancy: HostTokens;
  hostTokens: InTokens;
  hostStartRetry: boolean;   -- StartRetry run on its way to us
  hostStartRetryFrp: Ptr;
  hostClear: boolean;        -- ClearErrorAbort run on its way to us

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

function flits(r: Rows): HostTokens;
begin
  return 2 * r - 1;
end;

function heldRows(): 0..ROWS;
var n: 0..ROWS;
begin
  n := 0;
  for i: Ptr do
    if !isundefined(rows[i].head) then n := n + 1; end;
  end;
  return n;
end;


-- An acknowledgement names the end of a packet that the host has taken
function ackable(p: Ptr): boolean;
var q: Ptr;
begin
  if p = ackPtr | !within(ackPtr, p, hostLastFrp) then
    return false;
  end;
  q := ackPtr;
  while q != p & q != hostLastFrp do
    q := (q + rows[q].rows) % ROWS;
  end;
  return q = p;
end;


-- ACCOUNTING

function unacceptedFlits(): 0..2*ROWS;
var p: Ptr; n: 0..2*ROWS;
begin
  p := hostLastFrp;
  n := 0;
  while p != nextPtr do
    assert rows[p].head "host pointer inside a packet";
    if !rows[p].tret then n := n + flits(rows[p].rows); end;
    p := (p + rows[p].rows) % ROWS;
  end;
  return n;
end;

function unacceptedRtc(): 0..ROWS*RTC_MAX;
var p: Ptr; n: 0..ROWS*RTC_MAX;
begin
  p := hostLastFrp;
  n := 0;
  while p != nextPtr do
    n := n + rows[p].rtc;
    p := (p + rows[p].rows) % ROWS;
  end;
  return n;
end;


-- FRAMER

function startAllowed(): boolean;
begin
  return !startRetryDue & !clearDue & !replaying;
end;

function pickAllowed(p: Pick): boolean;
begin
  if mode != BETWEEN then
    return p = P_IDLE;
  end;
  switch p
  case P_IDLE:
    return startAllowed();
  case P_RESPONSE:
    return startAllowed() & response > 0 & freeRows >= response & tokens >= flits(response);
  case P_TRET:
    return startAllowed() & (response = 0 | freeRows < response | tokens < flits(response))
           & rxOwed > 0 & freeRows >= 1;
  case P_REPLAY:
    return replaying & !clearDue;
  case P_START_RETRY:
    return startRetryDue | timerArmed & rxAbort;
  case P_CLEAR:
    return clearDue;
  end;
  return false;
end;

function irtry(f: Flag): Word;
var w: Word;
begin
  undefine w;
  w.kind := W_IRTRY;
  w.flag := f;
  return w;
end;

function packetWord(r: Ptr; last: boolean): Word;
var w: Word;
begin
  undefine w;
  w.kind := W_PACKET;
  w.last := last;
  w.row := r;
  w.rows := rows[r].rows;
  w.tret := rows[r].tret;
  w.seq := rows[r].seq;
  w.rtc := rows[r].rtc;
  w.lap := rows[r].lap;
  return w;
end;

-- New packet: pointer and SEQ assigned in the cycle it starts
procedure startPacket(n: Rows; tret: boolean);
var r: Rtc;
begin
  r := 0;
  if rxOwed > 0 then r := RTC_MAX; end;
  rxOwed := rxOwed - r;
  if !tret then
    tokens := tokens - flits(n);
    response := 0;
  end;

  assert isundefined(rows[nextPtr].head) "row written while held";
  rows[nextPtr].head := true;
  rows[nextPtr].rows := n;
  rows[nextPtr].tret := tret;
  rows[nextPtr].seq := seq;
  rows[nextPtr].rtc := r;
  rows[nextPtr].lap := lap;
  if n = 2 then
    assert isundefined(rows[(nextPtr + 1) % ROWS].head) "row written while held";
    rows[(nextPtr + 1) % ROWS].head := false;
  end;
end;


-- HOST RECEIVER

procedure hostBad();
begin
  hostAbort := true;
end;

procedure hostTake(w: Word; corrupt: boolean);
var bad: boolean;
begin
  bad := corrupt;
  -- framing: a packet leaves without gaps
  if hostInPacket then
    if w.kind != W_PACKET | w.last != true then
      error "gap inside a packet";
    end;
  end;

  if w.kind = W_IRTRY & !corrupt then
    if hostRunCount > 0 & hostRunFlag = w.flag then
      if hostRunCount = 1 then
        hostRunCount := 2;
        if w.flag = START_RETRY then
          hostClear := true;
        elsif hostAbort then
          hostAbort := false;
        end;
      end;
    else
      hostRunFlag := w.flag;
      hostRunCount := 1;
    end;
    return;
  end;

  hostRunCount := 0;
  undefine hostRunFlag;
  if w.kind = W_NULL then
    return;
  end;
  if w.kind = W_IRTRY then
    hostBad();
    return;
  end;

  -- packet words
  if !w.last then
    hostInPacket := true;
    hostPacketBad := corrupt;
    return;
  end;
  if hostInPacket then
    bad := bad | hostPacketBad;
    hostInPacket := false;
    undefine hostPacketBad;
  end;
  if hostAbort then
    return;
  end;
  if bad | w.seq != hostExpSeq | (w.row + w.rows) % ROWS != (hostLastFrp + w.rows) % ROWS then
    hostBad();
    return;
  end;

  assert w.row = hostLastFrp & rows[w.row].head & rows[w.row].lap = w.lap
    "packet lost, repeated or out of order";
  hostExpSeq := (hostExpSeq + 1) % SEQS;
  hostLastFrp := (w.row + w.rows) % ROWS;
  hostTokens := hostTokens + w.rtc;
  if !w.tret then
    hostOccupancy := hostOccupancy + flits(w.rows);
  end;
end;


-- CLOCK

ruleset pick: Pick; ack: 0..ROWS; control: Control;
        corrupt: boolean do
  rule "cycle"
    pickAllowed(pick)
    & (ack = ROWS | ackable(ack) & (!hostStartRetry | within(ackPtr, ack, hostStartRetryFrp)))
    & (control != C_START_RETRY | hostStartRetry)
    & (control != C_START_RETRY_BAD | hostStartRetry & errorsLeft > 0)
    & (control != C_BAD | errorsLeft > 0)
    & (control != C_CLEAR | hostClear)
    & (!corrupt | errorsLeft > (control = C_BAD | control = C_START_RETRY_BAD ? 1 : 0)
                  & port.kind != W_NULL)
  ==>
  var oldAck: Ptr; freed: 0..ROWS-1; used: 0..2; out: Word; endOfRun: boolean;
  begin
    -- host takes the word at the port
    if corrupt then errorsLeft := errorsLeft - 1; end;
    hostTake(port, corrupt);

    -- framer
    used := 0;
    endOfRun := false;
    undefine out;
    switch mode
    case BODY:
      out := current;
      out.last := true;
      mode := BETWEEN;
      undefine current;
    case RUN:
      out := current;
      if current.flag = START_RETRY then
        timerArmed := true;
      else
        endOfRun := true;
      end;
      mode := BETWEEN;
      undefine current;
    case BETWEEN:
      switch pick
      case P_IDLE:
        out.kind := W_NULL;
      case P_RESPONSE, P_TRET:
        used := (pick = P_TRET ? 1 : response);
        startPacket(used, pick = P_TRET);
        out := packetWord(nextPtr, used = 1);
        nextPtr := (nextPtr + used) % ROWS;
        if nextPtr < used then lap := !lap; end;
        seq := (seq + 1) % SEQS;
      case P_REPLAY:
        assert !isundefined(rows[replayPtr].head) & rows[replayPtr].head "replay of a free row";
        out := packetWord(replayPtr, rows[replayPtr].rows = 1);
        replayPtr := (replayPtr + rows[replayPtr].rows) % ROWS;
        if replayPtr = nextPtr then
          replaying := false;
          undefine replayPtr;
        end;
      case P_START_RETRY:
        startRetryDue := false;
        out := irtry(START_RETRY);
      case P_CLEAR:
        clearDue := false;
        replaying := false;
        undefine replayPtr;
        out := irtry(CLEAR_ABORT);
      end;
      if out.kind = W_IRTRY | out.kind = W_PACKET & !out.last then
        current := out;
        mode := (out.kind = W_IRTRY ? RUN : BODY);
      end;
    end;
    port := out;

    -- replay starts when the ClearErrorAbort run ends
    if endOfRun & !clearDue then
      if within(ackPtr, replayFrom, nextPtr) & replayFrom != nextPtr then
        replaying := true;
        replayPtr := replayFrom;
      end;
      undefine replayFrom;
    end;

    -- acknowledgement, in the same cycle as any start
    oldAck := ackPtr;
    freed := 0;
    if ack != ROWS then
      while ackPtr != ack do
        undefine rows[ackPtr];
        ackPtr := (ackPtr + 1) % ROWS;
        freed := freed + 1;
      end;
      if !isundefined(replayFrom) then
        if dist(oldAck, replayFrom) < dist(oldAck, ack) then
          replayFrom := ack;
        end;
      end;
      if replaying then
        if dist(oldAck, replayPtr) < dist(oldAck, ack) then
          replayPtr := ack;
        end;
        if replayPtr = nextPtr then
          replaying := false;
          undefine replayPtr;
        end;
      end;
    end;
    freeRows := freeRows + freed - used;

    -- retry control from our receiver
    switch control
    case C_START_RETRY:
      hostStartRetry := false;
      clearDue := true;
      replayFrom := hostStartRetryFrp;
      undefine hostStartRetryFrp;
    case C_START_RETRY_BAD, C_BAD:
      if control = C_START_RETRY_BAD then
        hostStartRetry := false;
        undefine hostStartRetryFrp;
      end;
      errorsLeft := errorsLeft - 1;
      if !rxAbort then
        rxAbort := true;
        startRetryDue := true;
      end;
    case C_CLEAR:
      hostClear := false;
      if rxAbort then
        rxAbort := false;
        timerArmed := false;
      end;
    end;
  end;
end;


-- ENVIRONMENT BETWEEN EDGES

rule "response arrives"
  response = 0
==>
begin
  response := 1;
end;

rule "long response arrives"
  response = 0
==>
begin
  response := 2;
end;

rule "host sends StartRetry run"
  hostAbort & !hostStartRetry
==>
begin
  hostStartRetry := true;
  hostStartRetryFrp := hostLastFrp;
end;

rule "host consumes and returns tokens"
  hostOccupancy > 0
==>
begin
  tokens := tokens + hostOccupancy;
  hostOccupancy := 0;
end;

rule "host sends a request, we dispatch it"
  hostTokens > 0
==>
begin
  hostTokens := hostTokens - 1;
  rxOwed := rxOwed + 1;
end;


-- START

startstate "link up"
begin
  undefine current;
  undefine rows;
  undefine replayPtr;
  undefine replayFrom;
  undefine hostRunFlag;
  undefine hostPacketBad;
  undefine hostStartRetryFrp;
  mode := BETWEEN;
  response := 0;
  undefine port;
  port.kind := W_NULL;
  nextPtr := 0;
  seq := 0;
  lap := false;
  ackPtr := 0;
  freeRows := ROWS - 1;
  tokens := HOST_GRANT;
  replaying := false;
  clearDue := false;
  startRetryDue := false;
  timerArmed := false;
  rxAbort := false;
  rxOwed := 0;
  hostExpSeq := 0;
  hostLastFrp := 0;
  hostAbort := false;
  hostInPacket := false;
  hostRunCount := 0;
  hostOccupancy := 0;
  hostTokens := IN_GRANT;
  hostStartRetry := false;
  hostClear := false;
  errorsLeft := ERRORS;
end;


-- PROPERTIES

invariant "free-row register matches the pointers"
  freeRows = ROWS - 1 - dist(ackPtr, nextPtr)
  & heldRows() = dist(ackPtr, nextPtr);

invariant "at most rows-1 outstanding"
  heldRows() <= ROWS - 1;

invariant "host pointer within the held rows"
  within(ackPtr, hostLastFrp, nextPtr);

invariant "host expects the oldest packet it has not taken"
  hostLastFrp = nextPtr ? hostExpSeq = seq : hostExpSeq = rows[hostLastFrp].seq;

invariant "response token conservation"
  tokens + unacceptedFlits() + hostOccupancy = HOST_GRANT;

invariant "request token conservation"
  hostTokens + rxOwed + unacceptedRtc() = IN_GRANT;
