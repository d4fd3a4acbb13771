-- Link and port messages

const
  VCS: 2;
  OUTPUTS: 2;
  SLOTS: 1;
  DOWN_SLOTS: 1;
  RESETS: 1;

  -- Set false to let a receiver raise ready before the sender's stop time
  -- has run out, which the interface text does not forbid. The model then
  -- finds a sender that reloads its credits with a flit still on the wire.
  RISE_AFTER_STOP: true;

type
  vc_t: 0..VCS-1;
  out_t: 0..OUTPUTS-1;
  dest_t: 0..OUTPUTS;
  kind_t: enum {Head, Body, Tail, Single};

  -- a destination of OUTPUTS is a lookup that fails
  flit_t: record
    kind: kind_t;
    dest: dest_t;
  end;

  wire_t: record
    valid: boolean;
    vc: vc_t;
    flit: flit_t;
  end;

  fifo_t: record
    count: 0..SLOTS;
    slot: array[0..SLOTS-1] of flit_t;
  end;

  sender_t: enum {Sending, Stopping, Stopped, WaitLow, WaitRise};
  ready_t: enum {High, LowOpen, LowClosed};
  packet_t: enum {Closed, Open, Discard};
  bist_t: enum {BistOff, BistHold, BistRun};
  tx_t: enum {TxAliveLow, TxWaitRise, TxSending, TxStopping, TxStopped};

var
  resets_left: 0..RESETS;

  -- upstream sender
  up_mode: sender_t;
  up_credit: array[vc_t] of 0..SLOTS;
  up_open: array[vc_t] of boolean;
  up_wire: wire_t;

  -- input port
  core_reset: boolean;
  rx_ready: ready_t;
  rx_alive_seen: boolean;
  rx_packet: array[vc_t] of packet_t;
  rx_route: array[vc_t] of out_t;
  rx_buffer: array[vc_t] of fifo_t;
  bist: bist_t;

  -- allocator and transmit sides
  owned: array[out_t] of array[vc_t] of boolean;
  tx_mode: array[out_t] of tx_t;
  tx_credit: array[out_t] of array[vc_t] of 0..DOWN_SLOTS;
  tx_wire: array[out_t] of wire_t;

  -- downstream receivers
  dn_reset: array[out_t] of boolean;
  dn_ready: array[out_t] of ready_t;
  dn_alive_seen: array[out_t] of boolean;
  dn_open: array[out_t] of array[vc_t] of boolean;
  dn_count: array[out_t] of array[vc_t] of 0..DOWN_SLOTS;

-- Levels seen at the pins

function UpAlive(): boolean;
begin
  return up_mode != WaitLow;
end;

function TxAlive(o: out_t): boolean;
begin
  return !core_reset & tx_mode[o] != TxAliveLow;
end;

function UpMaySend(): boolean;
begin
  return up_mode = Sending | up_mode = Stopping;
end;

function TxMaySend(o: out_t): boolean;
begin
  return !core_reset & (tx_mode[o] = TxSending | tx_mode[o] = TxStopping);
end;

function RxEmpty(): boolean;
begin
  return forall v: vc_t do rx_buffer[v].count = 0 endforall;
end;

function DownEmpty(o: out_t): boolean;
begin
  return forall v: vc_t do dn_count[o][v] = 0 endforall;
end;

procedure ClearWire(var w: wire_t);
begin
  w.valid := false;
  undefine w.vc;
  undefine w.flit;
end;

-- The stop time has run out once the sender has stopped and its last
-- flit has been sampled. Both ends are modelled as closing it at once.
procedure CloseRxWindow();
begin
  if rx_ready = LowOpen & !UpMaySend() & !up_wire.valid then
    rx_ready := LowClosed;
  end;
end;

procedure CloseDownWindow(o: out_t);
begin
  if dn_ready[o] = LowOpen & !TxMaySend(o) & !tx_wire[o].valid then
    dn_ready[o] := LowClosed;
  end;
end;

-- Credit pulses

-- A pulse counts only while ready is high at the sender's pins.
procedure CreditUp(v: vc_t);
begin
  if rx_ready = High & up_mode = Sending then
    if up_credit[v] = SLOTS then
      error "upstream credit past the buffer size";
    end;
    up_credit[v] := up_credit[v] + 1;
  end;
end;

procedure CreditDown(o: out_t; v: vc_t);
begin
  if dn_ready[o] = High & !core_reset & tx_mode[o] = TxSending then
    if tx_credit[o][v] = DOWN_SLOTS then
      error "transmit credit past the downstream buffer size";
    end;
    tx_credit[o][v] := tx_credit[o][v] + 1;
  end;
end;

-- Ready changes

procedure LowerRx();
begin
  if rx_ready = High then
    rx_ready := LowOpen;
  end;
  if up_mode = Sending then
    up_mode := Stopping;
  end;
  CloseRxWindow();
end;

procedure LowerDown(o: out_t);
begin
  if dn_ready[o] = High then
    dn_ready[o] := LowOpen;
  end;
  if !core_reset & tx_mode[o] = TxSending then
    tx_mode[o] := TxStopping;
  end;
  CloseDownWindow(o);
end;

-- Input port ingress

procedure Buffer(v: vc_t; kind: kind_t; route: out_t);
var
  index: 0..SLOTS-1;
begin
  index := rx_buffer[v].count;
  rx_buffer[v].slot[index].kind := kind;
  rx_buffer[v].slot[index].dest := route;
  rx_buffer[v].count := rx_buffer[v].count + 1;
end;

procedure Ingress(v: vc_t; f: flit_t);
begin
  if core_reset then
    return;
  end;

  if rx_ready = LowClosed then
    error "flit after the sender's stop time";
  end;
  if rx_buffer[v].count = SLOTS then
    error "flit into a full VC";
  end;

  -- bodies and tails follow the open packet
  if f.kind = Body | f.kind = Tail then
    if rx_packet[v] = Open then
      Buffer(v, f.kind, rx_route[v]);
    else
      CreditUp(v);
    end;
    if f.kind = Tail then
      rx_packet[v] := Closed;
      undefine rx_route[v];
    end;
    return;
  end;

  -- a head closes any open packet
  rx_packet[v] := Closed;
  undefine rx_route[v];
  if f.dest = OUTPUTS then
    CreditUp(v);
    if f.kind = Head then
      rx_packet[v] := Discard;
    end;
  else
    Buffer(v, f.kind, f.dest);
    if f.kind = Head then
      rx_packet[v] := Open;
      rx_route[v] := f.dest;
    end;
  end;
end;

-- Downstream ingress

procedure Egress(o: out_t; v: vc_t; kind: kind_t);
begin
  if dn_reset[o] then
    return;
  end;

  if dn_ready[o] = LowClosed then
    error "downstream flit after the router's stop time";
  end;
  if dn_count[o][v] = DOWN_SLOTS then
    error "flit into a full downstream VC";
  end;

  if kind = Body | kind = Tail then
    if dn_open[o][v] then
      dn_count[o][v] := dn_count[o][v] + 1;
    else
      CreditDown(o, v);
    end;
    if kind = Tail then
      dn_open[o][v] := false;
    end;
  else
    dn_open[o][v] := kind = Head;
    dn_count[o][v] := dn_count[o][v] + 1;
  end;
end;

-- Upstream sender

ruleset v: vc_t; k: kind_t; d: dest_t do
  rule "upstream sends a flit"
    UpMaySend() & up_credit[v] > 0 & !up_wire.valid
    & (up_open[v] -> ((k = Body | k = Tail) & d = 0))
    & (!up_open[v] -> (k = Head | k = Single))
  ==>
  begin
    up_credit[v] := up_credit[v] - 1;
    up_wire.valid := true;
    up_wire.vc := v;
    up_wire.flit.kind := k;
    up_wire.flit.dest := d;
    up_open[v] := k = Head | k = Body;
  end;
end;

rule "upstream stops within its stop time"
  up_mode = Stopping
==>
begin
  up_mode := Stopped;
  CloseRxWindow();
end;

rule "upstream raises alive after seeing ready low"
  up_mode = WaitLow & rx_ready != High & !rx_alive_seen
==>
begin
  up_mode := WaitRise;
end;

rule "upstream reset"
  resets_left > 0 & up_mode != WaitLow
==>
begin
  resets_left := resets_left - 1;
  up_mode := WaitLow;
  for v: vc_t do
    up_credit[v] := 0;
    up_open[v] := false;
  endfor;
  CloseRxWindow();
end;

-- Input port

rule "input port samples a flit"
  up_wire.valid
==>
begin
  Ingress(up_wire.vc, up_wire.flit);
  ClearWire(up_wire);
  CloseRxWindow();
end;

rule "input port sees alive change"
  !core_reset & rx_alive_seen != UpAlive()
==>
begin
  rx_alive_seen := UpAlive();
  if !rx_alive_seen then
    for v: vc_t do
      rx_packet[v] := Closed;
      undefine rx_route[v];
    endfor;
    LowerRx();
  end;
end;

rule "input port raises ready"
  !core_reset & bist = BistOff & rx_ready != High & rx_alive_seen & RxEmpty()
  & (RISE_AFTER_STOP -> rx_ready = LowClosed)
==>
begin
  rx_ready := High;
  if up_mode = Stopping | up_mode = Stopped | up_mode = WaitRise then
    up_mode := Sending;
    for v: vc_t do
      up_credit[v] := SLOTS;
    endfor;
  end;
end;

-- Allocator and transmit side

ruleset v: vc_t do
  rule "allocator grants the front flit"
    !core_reset & bist != BistRun & rx_buffer[v].count > 0
    & TxMaySend(rx_buffer[v].slot[0].dest)
    & tx_credit[rx_buffer[v].slot[0].dest][v] > 0
    & !tx_wire[rx_buffer[v].slot[0].dest].valid
  ==>
  var
    f: flit_t;
    o: out_t;
  begin
    f := rx_buffer[v].slot[0];
    o := f.dest;

    -- pop the front slot
    for index: 0..SLOTS-1 do
      if index < rx_buffer[v].count - 1 then
        rx_buffer[v].slot[index] := rx_buffer[v].slot[index + 1];
      end;
    endfor;
    undefine rx_buffer[v].slot[SLOTS-1];
    rx_buffer[v].count := rx_buffer[v].count - 1;
    CreditUp(v);

    -- update ownership
    if f.kind = Head | f.kind = Single then
      for p: out_t do
        owned[p][v] := false;
      endfor;
      owned[o][v] := f.kind = Head;
    else
      if !owned[o][v] then
        error "body or tail on an output VC that its input VC does not own";
      end;
      owned[o][v] := f.kind = Body;
    end;

    tx_credit[o][v] := tx_credit[o][v] - 1;
    tx_wire[o].valid := true;
    tx_wire[o].vc := v;
    tx_wire[o].flit.kind := f.kind;
    undefine tx_wire[o].flit.dest;
  end;
end;

ruleset o: out_t do
  rule "transmit side stops within its stop time"
    !core_reset & tx_mode[o] = TxStopping
  ==>
  begin
    tx_mode[o] := TxStopped;
    CloseDownWindow(o);
  end;

  rule "transmit side raises alive after seeing ready low"
    !core_reset & tx_mode[o] = TxAliveLow & dn_ready[o] != High
  ==>
  begin
    tx_mode[o] := TxWaitRise;
    dn_alive_seen[o] := !dn_reset[o];
  end;
end;

-- Core reset and BIST

rule "core reset"
  resets_left > 0 & !core_reset
==>
begin
  resets_left := resets_left - 1;
  LowerRx();
  core_reset := true;
  rx_alive_seen := false;
  bist := BistOff;
  for v: vc_t do
    rx_packet[v] := Closed;
    undefine rx_route[v];
    rx_buffer[v].count := 0;
    undefine rx_buffer[v].slot;
  endfor;
  for o: out_t do
    tx_mode[o] := TxAliveLow;
    ClearWire(tx_wire[o]);
    for v: vc_t do
      owned[o][v] := false;
      tx_credit[o][v] := 0;
    endfor;

    -- the wire is empty, so the downstream may see alive fall at once
    if !dn_reset[o] then
      dn_alive_seen[o] := false;
      for v: vc_t do
        dn_open[o][v] := false;
      endfor;
      LowerDown(o);
    end;
    CloseDownWindow(o);
  endfor;
end;

rule "core reset released"
  core_reset
==>
begin
  core_reset := false;
end;

rule "BIST start accepted"
  !core_reset & bist = BistOff & RxEmpty() & !up_wire.valid
  & (forall o: out_t do !tx_wire[o].valid endforall)
==>
begin
  bist := BistHold;
  LowerRx();
end;

rule "BIST test begins"
  bist = BistHold & rx_ready = LowClosed & RxEmpty()
==>
begin
  bist := BistRun;
end;

rule "BIST test ends"
  bist = BistRun
==>
begin
  assert RxEmpty() "buffer written during BIST";
  bist := BistOff;
end;

-- Downstream receivers

ruleset o: out_t do
  rule "downstream samples a flit"
    tx_wire[o].valid
  ==>
  begin
    Egress(o, tx_wire[o].vc, tx_wire[o].flit.kind);
    ClearWire(tx_wire[o]);
    CloseDownWindow(o);
  end;

  rule "downstream raises ready"
    !dn_reset[o] & dn_ready[o] != High & dn_alive_seen[o] & DownEmpty(o)
    & (RISE_AFTER_STOP -> dn_ready[o] = LowClosed)
  ==>
  begin
    dn_ready[o] := High;
    if !core_reset & (tx_mode[o] = TxWaitRise | tx_mode[o] = TxStopping | tx_mode[o] = TxStopped) then
      tx_mode[o] := TxSending;
      for v: vc_t do
        tx_credit[o][v] := DOWN_SLOTS;
      endfor;
    end;
  end;

  rule "downstream reset"
    resets_left > 0 & !dn_reset[o]
  ==>
  begin
    resets_left := resets_left - 1;
    LowerDown(o);
    dn_reset[o] := true;
    dn_alive_seen[o] := false;
    for v: vc_t do
      dn_open[o][v] := false;
      dn_count[o][v] := 0;
    endfor;
  end;

  rule "downstream reset released"
    dn_reset[o]
  ==>
  begin
    dn_reset[o] := false;
    dn_alive_seen[o] := TxAlive(o);
  end;
end;

ruleset o: out_t; v: vc_t do
  rule "downstream frees a slot"
    !dn_reset[o] & dn_count[o][v] > 0
  ==>
  begin
    dn_count[o][v] := dn_count[o][v] - 1;
    CreditDown(o, v);
  end;
end;

-- Start from a running link, with or without resets to spend

procedure Init(budget: 0..RESETS);
begin
  resets_left := budget;
  up_mode := Sending;
  ClearWire(up_wire);
  core_reset := false;
  rx_ready := High;
  rx_alive_seen := true;
  bist := BistOff;
  for v: vc_t do
    up_credit[v] := SLOTS;
    up_open[v] := false;
    rx_packet[v] := Closed;
    undefine rx_route[v];
    rx_buffer[v].count := 0;
    undefine rx_buffer[v].slot;
  endfor;
  for o: out_t do
    tx_mode[o] := TxSending;
    ClearWire(tx_wire[o]);
    dn_reset[o] := false;
    dn_ready[o] := High;
    dn_alive_seen[o] := true;
    for v: vc_t do
      owned[o][v] := false;
      tx_credit[o][v] := DOWN_SLOTS;
      dn_open[o][v] := false;
      dn_count[o][v] := 0;
    endfor;
  endfor;
end;

startstate "link up, no resets"
begin
  Init(0);
end;

startstate "link up, resets to spend"
begin
  Init(RESETS);
end;

-- Credits

invariant "upstream credits match free slots"
  (up_mode = Sending & rx_ready = High & !core_reset)
  -> forall v: vc_t do
       up_credit[v] + rx_buffer[v].count
       + (up_wire.valid & up_wire.vc = v ? 1 : 0) = SLOTS
     endforall;

invariant "transmit credits match free downstream slots"
  forall o: out_t do
    (!core_reset & tx_mode[o] = TxSending & dn_ready[o] = High & !dn_reset[o])
    -> forall v: vc_t do
         tx_credit[o][v] + dn_count[o][v]
         + (tx_wire[o].valid & tx_wire[o].vc = v ? 1 : 0) = DOWN_SLOTS
       endforall
  endforall;

-- Ownership

invariant "an input VC owns at most one output VC"
  forall v: vc_t do
    forall o: out_t do
      forall p: out_t do
        (owned[o][v] & owned[p][v]) -> o = p
      endforall
    endforall
  endforall;

invariant "a body or tail at the front has its output VC"
  !core_reset
  -> forall v: vc_t do
       (rx_buffer[v].count > 0
        & (rx_buffer[v].slot[0].kind = Body | rx_buffer[v].slot[0].kind = Tail))
       -> owned[rx_buffer[v].slot[0].dest][v]
     endforall;

-- Deadlock

function Quiet(): boolean;
begin
  return !core_reset & bist = BistOff & up_mode = Sending & rx_ready = High
    & !up_wire.valid & RxEmpty()
    & (forall v: vc_t do
         !up_open[v] & rx_packet[v] = Closed & up_credit[v] = SLOTS
       endforall)
    & (forall o: out_t do
         tx_mode[o] = TxSending & dn_ready[o] = High & !dn_reset[o]
         & !tx_wire[o].valid
         & forall v: vc_t do
             !dn_open[o][v] & dn_count[o][v] = 0 & tx_credit[o][v] = DOWN_SLOTS
           endforall
       endforall);
end;

function CanGrant(v: vc_t): boolean;
begin
  return !core_reset & bist != BistRun & rx_buffer[v].count > 0
    & TxMaySend(rx_buffer[v].slot[0].dest)
    & tx_credit[rx_buffer[v].slot[0].dest][v] > 0
    & !tx_wire[rx_buffer[v].slot[0].dest].valid;
end;

-- Steps that need no new traffic, no reset and no BIST start. The
-- upstream finishing an open packet, or starting one while it holds
-- credit, counts as the cooperating environment.
function CanMove(): boolean;
begin
  return up_wire.valid | up_mode = Stopping | core_reset
    | (!core_reset & rx_alive_seen != UpAlive())
    | (up_mode = WaitLow & rx_ready != High & !rx_alive_seen)
    | (!core_reset & bist = BistOff & rx_ready != High & rx_alive_seen & RxEmpty()
       & (RISE_AFTER_STOP -> rx_ready = LowClosed))
    | (bist = BistHold & rx_ready = LowClosed & RxEmpty()) | bist = BistRun
    | (exists v: vc_t do
         CanGrant(v) | (UpMaySend() & up_credit[v] > 0)
       endexists)
    | (exists o: out_t do
         tx_wire[o].valid | dn_reset[o]
         | (!core_reset & tx_mode[o] = TxStopping)
         | (!core_reset & tx_mode[o] = TxAliveLow & dn_ready[o] != High)
         | (!dn_reset[o] & dn_ready[o] != High & dn_alive_seen[o] & DownEmpty(o)
            & (RISE_AFTER_STOP -> dn_ready[o] = LowClosed))
         | exists v: vc_t do dn_count[o][v] > 0 endexists
       endexists);
end;

invariant "work pending can always move"
  Quiet() | CanMove();
