-- Allocation pipeline

const
  INPUTS: 2;
  OUTPUTS: 2;
  VCS: 2;
  SLOTS: 2;
  QUEUE_DEPTH: 1;
  DOWN_SLOTS: 1;

  -- The upstream starts no packet while the router and the downstream
  -- hold this many flits, but always finishes an open one.
  FLITS_HELD: 2;

  -- Set false to use the availability register exactly as registered,
  -- one commit late. The model then finds a grant without a downstream
  -- credit, and with two downstream slots an output VC taken twice.
  MASK_LAST_GRANT: true;

type
  in_t: 0..INPUTS-1;
  out_t: 0..OUTPUTS-1;
  vc_t: 0..VCS-1;
  owner_t: 0..INPUTS;
  kind_t: enum {Head, Body, Tail, Single};
  mode_t: enum {Lockstep, AloneA};

  -- input, VC, and one of four kinds and routes
  arrival_t: 1..INPUTS * VCS * 4;
  -- none, or flip grant (input 0, output 0) or (input 1, output 0) of copy A
  fault_t: 0..2;

  entry_t: record
    kind: kind_t;
    port: out_t;
  end;

  desc_t: record
    valid: boolean;
    vc: vc_t;
    kind: kind_t;
    port: out_t;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    entry: array[0..QUEUE_DEPTH-1] of desc_t;
  end;

  flit_t: record
    valid: boolean;
    vc: vc_t;
    kind: kind_t;
    port: out_t;
  end;

  grant_t: record
    valid: boolean;
    vc: vc_t;
    desc: desc_t;
  end;

  -- round-robin state of one allocator copy
  priority_t: record
    vc_last: array[in_t] of vc_t;
    input_last: array[out_t] of in_t;
  end;

  choice_t: record
    valid: boolean;
    vc: vc_t;
    port: out_t;
  end;

  match_t: array[in_t] of choice_t;

var
  mode: mode_t;

  -- partition: link, ingress, buffer and slot store, descriptor sender
  up_credit: array[in_t] of array[vc_t] of 0..SLOTS;
  up_open: array[in_t] of array[vc_t] of boolean;
  in_reg: array[in_t] of flit_t;
  open: array[in_t] of array[vc_t] of boolean;
  route: array[in_t] of array[vc_t] of out_t;
  store: array[in_t] of array[vc_t] of array[0..SLOTS-1] of entry_t;
  used: array[in_t] of array[vc_t] of 0..SLOTS;
  unsent: array[in_t] of array[vc_t] of 0..SLOTS;
  queue_credit: array[in_t] of array[vc_t] of 0..QUEUE_DEPTH;
  desc_reg: array[in_t] of desc_t;
  desc_turn: array[in_t] of vc_t;

  -- top: queues, ownership, credits, allocators
  queue: array[in_t] of array[vc_t] of queue_t;
  queue_pop: array[in_t] of array[vc_t] of boolean;
  owner: array[out_t] of array[vc_t] of owner_t;
  credit: array[out_t] of array[vc_t] of 0..DOWN_SLOTS;
  avail_owner: array[out_t] of array[vc_t] of owner_t;
  avail_credit: array[out_t] of array[vc_t] of 0..DOWN_SLOTS;
  priority_a: priority_t;
  priority_b: priority_t;
  grant: array[in_t] of grant_t;

  -- downstream
  down_used: array[out_t] of array[vc_t] of 0..DOWN_SLOTS;

-- Requests

function IsHead(k: kind_t): boolean;
begin
  return k = Head | k = Single;
end;

function IsTail(k: kind_t): boolean;
begin
  return k = Tail | k = Single;
end;

-- The availability register holds ownership and credit as they were one
-- cycle ago. With the mask, a grant committed at the last edge also
-- counts, taken from the grant register.
function Available(i: in_t; v: vc_t; o: out_t; k: kind_t): boolean;
var
  taken: boolean;
  spent: boolean;
begin
  taken := false;
  spent := false;
  if MASK_LAST_GRANT then
    for j: in_t do
      if grant[j].valid & grant[j].vc = v & grant[j].desc.port = o then
        spent := true;
        if j != i & IsHead(grant[j].desc.kind) then
          taken := true;
        end;
      end;
    endfor;
  end;

  if avail_credit[o][v] = 0 | (spent & avail_credit[o][v] = 1) | taken then
    return false;
  end;
  if IsHead(k) then
    return avail_owner[o][v] = INPUTS | avail_owner[o][v] = i;
  end;
  return avail_owner[o][v] = i;
end;

function Requests(i: in_t; v: vc_t): boolean;
begin
  return queue[i][v].count > 0
    & Available(i, v, queue[i][v].entry[0].port, queue[i][v].entry[0].kind);
end;

-- One allocator copy: a VC per input, then an input per output

function Allocate(p: priority_t): match_t;
var
  pick: match_t;
  result: match_t;
  v: vc_t;
  j: in_t;
begin
  for i: in_t do
    pick[i].valid := false;
    undefine pick[i].vc;
    undefine pick[i].port;
    for step: 1..VCS do
      v := (p.vc_last[i] + step) % VCS;
      if !pick[i].valid & Requests(i, v) then
        pick[i].valid := true;
        pick[i].vc := v;
        pick[i].port := queue[i][v].entry[0].port;
      end;
    endfor;
    result[i].valid := false;
    undefine result[i].vc;
    undefine result[i].port;
  endfor;

  for o: out_t do
    for step: 1..INPUTS do
      j := (p.input_last[o] + step) % INPUTS;
      if pick[j].valid & pick[j].port = o
         & !(exists k: in_t do result[k].valid & result[k].port = o endexists) then
        result[j] := pick[j];
      end;
    endfor;
  endfor;
  return result;
end;

-- Inject a fault: invert grant (input, output) of copy A
function Flip(m: match_t; i: in_t; o: out_t; p: priority_t): match_t;
var
  result: match_t;
  v: vc_t;
begin
  result := m;
  if m[i].valid & m[i].port = o then
    result[i].valid := false;
    undefine result[i].vc;
    undefine result[i].port;
  elsif m[i].valid then
    -- a second grant for the input stands for an illegal matrix
    result[i].valid := false;
    undefine result[i].vc;
    result[i].port := o;
  else
    v := (p.vc_last[i] + 1) % VCS;
    result[i].valid := true;
    result[i].vc := v;
    result[i].port := o;
  end;
  return result;
end;

function Same(a: match_t; b: match_t): boolean;
begin
  return forall i: in_t do
    a[i].valid = b[i].valid
    & (a[i].valid -> (a[i].vc = b[i].vc & a[i].port = b[i].port))
    & (!a[i].valid -> (isundefined(a[i].port) = isundefined(b[i].port)))
  endforall;
end;

function SamePriority(a: priority_t; b: priority_t): boolean;
begin
  return (forall i: in_t do a.vc_last[i] = b.vc_last[i] endforall)
    & (forall o: out_t do a.input_last[o] = b.input_last[o] endforall);
end;

-- grants only where requested, one per input and one per output
function Legal(m: match_t): boolean;
begin
  return forall i: in_t do
    (!m[i].valid -> isundefined(m[i].port))
    & (m[i].valid ->
        (Requests(i, m[i].vc) & queue[i][m[i].vc].entry[0].port = m[i].port
         & forall j: in_t do
             (j != i & m[j].valid) -> m[j].port != m[i].port
           endforall))
  endforall;
end;

procedure ResetPriority(var p: priority_t);
begin
  for i: in_t do
    p.vc_last[i] := VCS - 1;
  endfor;
  for o: out_t do
    p.input_last[o] := INPUTS - 1;
  endfor;
end;

-- Ingress choices

function ArrivalInput(a: arrival_t): in_t;
begin
  return (a - 1) / (VCS * 4);
end;

function ArrivalVc(a: arrival_t): vc_t;
begin
  return ((a - 1) / 4) % VCS;
end;

-- choice 0 and 1 are a head or a body, 2 and 3 a single-flit packet or a
-- tail, and the low bit picks the route of a head or single
function ArrivalKind(a: arrival_t; is_open: boolean): kind_t;
var
  code: 0..3;
begin
  code := (a - 1) % 4;
  if code < 2 then
    if is_open then
      return Body;
    end;
    return Head;
  end;
  if is_open & code = 3 then
    return Tail;
  end;
  return Single;
end;

function ArrivalPort(a: arrival_t): out_t;
begin
  return (a - 1) % 2;
end;

function FlitsHeld(): 0..INPUTS * (VCS * SLOTS + 1) + OUTPUTS * VCS * DOWN_SLOTS;
var
  count: 0..INPUTS * (VCS * SLOTS + 1) + OUTPUTS * VCS * DOWN_SLOTS;
begin
  count := 0;
  for i: in_t do
    if in_reg[i].valid then
      count := count + 1;
    end;
    for v: vc_t do
      count := count + used[i][v];
    endfor;
  endfor;
  for o: out_t do
    for v: vc_t do
      count := count + down_used[o][v];
    endfor;
  endfor;
  return count;
end;

-- Link and downstream

-- The link and the downstream act between two edges. A flit placed in
-- the IN register is sampled at the next edge. Packets carry no body
-- flits, and input 1 sends on VC 0 with its heads to output 0, to keep the
-- state count down.
ruleset arrival: arrival_t do
  rule "upstream sends a flit"
    !in_reg[ArrivalInput(arrival)].valid
    & up_credit[ArrivalInput(arrival)][ArrivalVc(arrival)] > 0
    & (FlitsHeld() < FLITS_HELD
       | up_open[ArrivalInput(arrival)][ArrivalVc(arrival)])
    & (ArrivalInput(arrival) = 1 -> ArrivalVc(arrival) = 0)
    & ((ArrivalInput(arrival) = 1
        & IsHead(ArrivalKind(arrival, up_open[ArrivalInput(arrival)][ArrivalVc(arrival)])))
       -> ArrivalPort(arrival) = 0)
    & ArrivalKind(arrival, up_open[ArrivalInput(arrival)][ArrivalVc(arrival)]) != Body
  ==>
  var
    a: in_t;
    v: vc_t;
  begin
    a := ArrivalInput(arrival);
    v := ArrivalVc(arrival);
    in_reg[a].valid := true;
    in_reg[a].vc := v;
    in_reg[a].kind := ArrivalKind(arrival, up_open[a][v]);
    if IsHead(in_reg[a].kind) then
      in_reg[a].port := ArrivalPort(arrival);
    end;
    up_credit[a][v] := up_credit[a][v] - 1;
    up_open[a][v] := in_reg[a].kind = Head | in_reg[a].kind = Body;
  end;
end;

ruleset o: out_t; v: vc_t do
  rule "downstream frees a slot"
    down_used[o][v] > 0
  ==>
  begin
    down_used[o][v] := down_used[o][v] - 1;
    if credit[o][v] = DOWN_SLOTS then
      error "credit count past the downstream buffer size";
    end;
    credit[o][v] := credit[o][v] + 1;
  end;
end;

-- One clock cycle

ruleset fault: fault_t do
  rule "clock edge"
    true
  ==>
  var
    match_a: match_t;
    match_b: match_t;
    commit: match_t;
    abort: boolean;
    same_priority: boolean;
    granted: array[in_t] of boolean;
    granted_desc: array[in_t] of desc_t;
    popped: array[in_t] of array[vc_t] of boolean;
    next_owner: array[out_t] of array[vc_t] of owner_t;
    spent: array[out_t] of array[vc_t] of 0..1;
    read_now: array[in_t] of array[vc_t] of boolean;
    used_before: 0..SLOTS;
    front: desc_t;
    entry: entry_t;
    next_desc: desc_t;
    pick: 0..VCS;
    sent_now: boolean;
    f: flit_t;
    slot: 0..SLOTS-1;
    o: out_t;
    v: vc_t;
  begin
    -- SA: both copies, fault, compare and commit
    same_priority := SamePriority(priority_a, priority_b);
    match_a := Allocate(priority_a);
    if same_priority then
      match_b := match_a;
    else
      match_b := Allocate(priority_b);
    end;
    if fault = 1 | fault = 2 then
      match_a := Flip(match_a, fault - 1, 0, priority_a);
    end;

    switch mode
    case Lockstep:
      abort := !same_priority | !Same(match_a, match_b);
      commit := match_a;
      if !abort & !Legal(commit) then
        error "lockstep commit of an illegal match";
      end;
    case AloneA:
      commit := match_a;
      abort := !Legal(match_a);
    endswitch;

    for i: in_t do
      for w: vc_t do
        popped[i][w] := false;
      endfor;
      granted[i] := !abort & commit[i].valid;
    endfor;
    next_owner := owner;
    for p: out_t do
      for w: vc_t do
        spent[p][w] := 0;
      endfor;
    endfor;

    -- SA: a head at the front of its queue frees an output VC still held
    -- by the packet before it
    for i: in_t do
      for w: vc_t do
        if queue[i][w].count > 0 & IsHead(queue[i][w].entry[0].kind) then
          for p: out_t do
            if next_owner[p][w] = i then
              next_owner[p][w] := INPUTS;
            end;
          endfor;
        end;
      endfor;
    endfor;

    -- SA: commit grants, ownership and credit
    for i: in_t do
      if granted[i] then
        v := commit[i].vc;
        front := queue[i][v].entry[0];
        o := front.port;
        if IsHead(front.kind) then
          if owner[o][v] != INPUTS & owner[o][v] != i then
            error "head takes an output VC that another input VC owns";
          end;
          next_owner[o][v] := (front.kind = Head ? i : INPUTS);
        else
          if owner[o][v] != i then
            error "body or tail granted on an output VC that its input VC does not own";
          end;
          next_owner[o][v] := (front.kind = Body ? i : INPUTS);
        end;
        if credit[o][v] = 0 then
          error "grant without a downstream credit";
        end;
        spent[o][v] := 1;
        popped[i][v] := true;
        granted_desc[i] := front;
      else
        undefine granted_desc[i];
      end;
    endfor;

    -- RD: the grant register reads the buffer, frees the slot and sends
    -- the flit on to the downstream
    -- The buffer is kept oldest first, so the read pointer is slot 0 and
    -- the write pointer is the fill count.
    for i: in_t do
      for w: vc_t do
        read_now[i][w] := false;
      endfor;
      if grant[i].valid then
        v := grant[i].vc;
        front := grant[i].desc;
        if used[i][v] = 0 then
          error "read of an empty VC";
        end;
        entry := store[i][v][0];
        if entry.kind != front.kind | entry.port != front.port then
          error "flit read does not match its descriptor";
        end;
        read_now[i][v] := true;
        for index: 0..SLOTS-1 do
          if index < used[i][v] - 1 then
            store[i][v][index] := store[i][v][index + 1];
          end;
        endfor;
        undefine store[i][v][used[i][v] - 1];
        used[i][v] := used[i][v] - 1;
        up_credit[i][v] := up_credit[i][v] + 1;

        -- XB: the flit reaches the downstream
        o := front.port;
        if down_used[o][v] = DOWN_SLOTS then
          error "flit into a full downstream VC";
        end;
        down_used[o][v] := down_used[o][v] + 1;
      end;
    endfor;

    -- registers ahead of the next cycle take the state before this edge
    avail_owner := owner;
    avail_credit := credit;
    for p: out_t do
      for w: vc_t do
        credit[p][w] := credit[p][w] - spent[p][w];
      endfor;
    endfor;
    owner := next_owner;

    -- priorities follow the committed grants, and an abort reloads both
    if abort then
      ResetPriority(priority_a);
      ResetPriority(priority_b);
    else
      for i: in_t do
        if granted[i] then
          priority_a.vc_last[i] := commit[i].vc;
          priority_a.input_last[commit[i].port] := i;
        end;
      endfor;
      priority_b := priority_a;
    end;

    -- DQ: descriptors enter the queues, granted entries leave
    for i: in_t do
      for w: vc_t do
        if popped[i][w] then
          for index: 0..QUEUE_DEPTH-1 do
            if index < queue[i][w].count - 1 then
              queue[i][w].entry[index] := queue[i][w].entry[index + 1];
            end;
          endfor;
          undefine queue[i][w].entry[queue[i][w].count - 1];
          queue[i][w].count := queue[i][w].count - 1;
        end;
      endfor;
      if desc_reg[i].valid then
        v := desc_reg[i].vc;
        if queue[i][v].count = QUEUE_DEPTH then
          error "descriptor into a full queue";
        end;
        queue[i][v].entry[queue[i][v].count] := desc_reg[i];
        queue[i][v].count := queue[i][v].count + 1;
      end;
    endfor;

    -- grant register for RD in the next cycle
    for i: in_t do
      grant[i].valid := granted[i];
      if granted[i] then
        grant[i].vc := commit[i].vc;
        grant[i].desc := granted_desc[i];
      else
        undefine grant[i].vc;
        undefine grant[i].desc;
      end;
    endfor;

    for i: in_t do
      f := in_reg[i];

      -- RC: pick the VC that loads the descriptor register, round robin.
      -- A flit at a VC with no unsent slot is its own oldest unsent slot,
      -- which is the empty-VC bypass.
      pick := VCS;
      for step: 1..VCS do
        v := (desc_turn[i] + step) % VCS;
        if pick = VCS & queue_credit[i][v] > 0
           & (unsent[i][v] > 0 | (f.valid & f.vc = v)) then
          pick := v;
        end;
      endfor;

      next_desc.valid := false;
      undefine next_desc.vc;
      undefine next_desc.kind;
      undefine next_desc.port;
      sent_now := false;
      if pick != VCS then
        v := pick;
        desc_turn[i] := v;
        queue_credit[i][v] := queue_credit[i][v] - 1;
        next_desc.valid := true;
        next_desc.vc := v;
        if unsent[i][v] > 0 then
          slot := used[i][v] - unsent[i][v];
          next_desc.kind := store[i][v][slot].kind;
          next_desc.port := store[i][v][slot].port;
          unsent[i][v] := unsent[i][v] - 1;
        else
          sent_now := true;
          next_desc.kind := f.kind;
          next_desc.port := (f.kind = Body | f.kind = Tail ? route[i][v] : f.port);
        end;
      end;
      desc_reg[i] := next_desc;

      -- RC: queue credits come back one cycle after the pop pulse
      for w: vc_t do
        if queue_pop[i][w] then
          queue_credit[i][w] := queue_credit[i][w] + 1;
        end;
        queue_pop[i][w] := popped[i][w];
      endfor;

      -- RC: write the buffer and the slot store
      if f.valid then
        v := f.vc;
        if used[i][v] = SLOTS then
          error "flit into a full VC";
        end;

        -- the two SRAM addresses meet only at an empty or a full VC
        used_before := used[i][v] + (read_now[i][v] ? 1 : 0);
        if read_now[i][v] & (used_before = 0 | used_before = SLOTS) then
          error "read and write of one slot in one cycle";
        end;
        slot := used[i][v];
        if f.kind = Body | f.kind = Tail then
          store[i][v][slot].port := route[i][v];
        else
          store[i][v][slot].port := f.port;
        end;
        store[i][v][slot].kind := f.kind;
        used[i][v] := used[i][v] + 1;
        if !sent_now then
          unsent[i][v] := unsent[i][v] + 1;
        end;

        open[i][v] := f.kind = Head | f.kind = Body;
        if f.kind = Head then
          route[i][v] := f.port;
        elsif !open[i][v] then
          undefine route[i][v];
        end;
      end;

      -- IN: the register is free for the next flit
      in_reg[i].valid := false;
      undefine in_reg[i].vc;
      undefine in_reg[i].kind;
      undefine in_reg[i].port;
    endfor;
  end;
end;

-- Start empty, in each allocation mode

procedure Init(m: mode_t);
begin
  mode := m;
  for i: in_t do
    in_reg[i].valid := false;
    undefine in_reg[i].vc;
    undefine in_reg[i].kind;
    undefine in_reg[i].port;
    desc_reg[i].valid := false;
    undefine desc_reg[i].vc;
    undefine desc_reg[i].kind;
    undefine desc_reg[i].port;
    desc_turn[i] := VCS - 1;
    grant[i].valid := false;
    undefine grant[i].vc;
    undefine grant[i].desc;
    for v: vc_t do
      up_credit[i][v] := SLOTS;
      up_open[i][v] := false;
      open[i][v] := false;
      undefine route[i][v];
      undefine store[i][v];
      used[i][v] := 0;
      unsent[i][v] := 0;
      queue_credit[i][v] := QUEUE_DEPTH;
      queue[i][v].count := 0;
      undefine queue[i][v].entry;
      queue_pop[i][v] := false;
    endfor;
  endfor;
  for o: out_t do
    for v: vc_t do
      owner[o][v] := INPUTS;
      credit[o][v] := DOWN_SLOTS;
      avail_owner[o][v] := INPUTS;
      avail_credit[o][v] := DOWN_SLOTS;
      down_used[o][v] := 0;
    endfor;
  endfor;
  ResetPriority(priority_a);
  ResetPriority(priority_b);
end;

-- Faults are injected into copy A only, so committing copy B alone would
-- behave as a lockstep run without faults and is not modelled.
startstate "empty router, lockstep"
begin
  Init(Lockstep);
end;

startstate "empty router, copy A alone"
begin
  Init(AloneA);
end;

-- Ownership

invariant "an input VC owns at most one output VC"
  forall i: in_t do forall v: vc_t do forall o: out_t do forall p: out_t do
    (owner[o][v] = i & owner[p][v] = i) -> o = p
  endforall endforall endforall endforall;

-- Credits

invariant "downstream credits match free downstream slots"
  forall o: out_t do forall v: vc_t do
    credit[o][v] + down_used[o][v]
    + (exists i: in_t do grant[i].valid & grant[i].vc = v & grant[i].desc.port = o endexists ? 1 : 0)
    = DOWN_SLOTS
  endforall endforall;

invariant "upstream credits match free slots"
  forall i: in_t do forall v: vc_t do
    up_credit[i][v] + used[i][v] + (in_reg[i].valid & in_reg[i].vc = v ? 1 : 0) = SLOTS
  endforall endforall;

invariant "queue credits match free queue entries"
  forall i: in_t do forall v: vc_t do
    queue_credit[i][v] + queue[i][v].count + (queue_pop[i][v] ? 1 : 0)
    + (desc_reg[i].valid & desc_reg[i].vc = v ? 1 : 0) = QUEUE_DEPTH
  endforall endforall;

-- Data: every buffered flit has exactly one descriptor somewhere

invariant "each buffered flit has one descriptor"
  forall i: in_t do forall v: vc_t do
    used[i][v] = unsent[i][v] + queue[i][v].count
      + (desc_reg[i].valid & desc_reg[i].vc = v ? 1 : 0)
      + (grant[i].valid & grant[i].vc = v ? 1 : 0)
  endforall endforall;

-- Deadlock

function Quiet(): boolean;
begin
  return forall i: in_t do
      !in_reg[i].valid & !desc_reg[i].valid & !grant[i].valid
      & forall v: vc_t do
          used[i][v] = 0 & !up_open[i][v] & !open[i][v]
        endforall
    endforall
    & forall o: out_t do forall v: vc_t do
        owner[o][v] = INPUTS & down_used[o][v] = 0
      endforall endforall;
end;

-- The next edge without a fault moves something, or the downstream or the
-- upstream can act. Once the router holds its limit of flits, the upstream
-- can no longer excuse a stall.
function CanMove(): boolean;
begin
  return (exists i: in_t do
      in_reg[i].valid | desc_reg[i].valid | grant[i].valid
      | exists v: vc_t do
          queue_pop[i][v]
          | (unsent[i][v] > 0 & queue_credit[i][v] > 0)
          | Requests(i, v)
        endexists
    endexists)
    | (exists o: out_t do exists v: vc_t do
         down_used[o][v] > 0
         | avail_owner[o][v] != owner[o][v] | avail_credit[o][v] != credit[o][v]
       endexists endexists)
    | (exists i: in_t do exists v: vc_t do
         up_credit[i][v] > 0 & (FlitsHeld() < FLITS_HELD | up_open[i][v])
       endexists endexists);
end;

invariant "work pending can always move"
  Quiet() | CanMove();
