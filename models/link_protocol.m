-- sizes
const
  NUM_SLOTS: 6;
  PACKETS: 2;
  WINDOW: 2;
  BURST: 2;
  ERRORS: 1;
  DOWN_DEPTH: 6;
  HOST_SENDS_MAX: 2;
  MAIN_DEPTH: 1;
  RETRY_DEPTH: 2;

  -- slot classes, scaled from 16 slots (6 + 6 + 4 reserved)
  DIRECTION_MAX: 4;
  OUT_NO_TRB_MAX: 1;
  IN_AHEAD_MAX: 2;
  IN_AHEAD_ENDPOINT_MAX: 1;

  -- endpoints
  CONTROL: 0;
  IN_A: 1;
  IN_B: 2;
  OUT_C: 3;

  -- fault switches
  RETRY_LANE_FIRST: false;
  NO_RESERVE: false;
  HARD_DIRECTION_LIMIT: false;
  DISABLE_FREES_AT_ONCE: false;

  -- the liveness check runs on a cut-down configuration
  CHECK_LIVENESS: false;
  DISABLE: true;

type
  Slot: scalarset(NUM_SLOTS);
  Endpoint: 0..3;
  InEndpoint: 1..2;
  Seq: 0..PACKETS;
  Count: 0..NUM_SLOTS;

  Owner: enum { FREE, RECEIVE, IN_HELD, OUT_DMA };
  Kind: enum { ACK, NRDY, ERDY, DP };
  Lane: enum { MAIN, RETRY };

  Message: record
    kind: Kind;
    endpoint: Endpoint;
    seq: Seq;
    nump: 0..BURST;
    retry: boolean;
    good: boolean;
    data: Seq;
    slot: Slot;
    lane: Lane;
  end;

  SlotEntry: record
    owner: Owner;
    endpoint: Endpoint;
    data: Seq;
  end;

  DeviceIn: record
    window: array [0..WINDOW-1] of Slot;
    base: Seq;
    count: 0..WINDOW;
    next: Seq;
    limit: Seq;
    nrdy: boolean;
    flow: boolean;
    disabled: boolean;
  end;

  HostInState: enum { H_IDLE, H_READ, H_RETRY, H_FLOW, H_DONE };
  HostIn: record
    state: HostInState;
    expect: Seq;
  end;

  DeviceOutState: enum { D_OPEN, D_RETRY, D_FLOW, D_FLOWED };
  HostOutState: enum { O_SEND, O_FLOW, O_DONE };

  Queue: record
    entries: array [0..DOWN_DEPTH-1] of Message;
    length: 0..DOWN_DEPTH;
  end;

var
  slots: array [Slot] of SlotEntry;

  down: Queue;
  up: Queue;

  receiving: boolean;
  receive_slot: Slot;
  receive_message: Message;

  device_in: array [InEndpoint] of DeviceIn;
  host_in: array [InEndpoint] of HostIn;

  device_out_state: DeviceOutState;
  device_out_expect: Seq;
  dma_queue: array [0..PACKETS-1] of Slot;
  dma_length: 0..PACKETS;
  trbs: 0..PACKETS;
  trbs_posted: 0..PACKETS;
  memory_next: Seq;

  host_out_state: HostOutState;
  host_out_next: Seq;
  host_out_acked: Seq;
  host_out_limit: 0..PACKETS+BURST;

  setup_sent: boolean;
  setup_done: boolean;
  disable_used: boolean;
  errors_used: 0..ERRORS;

-- queues

procedure push(var q: Queue; m: Message; depth: 0..DOWN_DEPTH);
begin
  assert q.length < depth "queue overflow";
  q.entries[q.length] := m;
  q.length := q.length + 1;
end;

procedure pop_at(var q: Queue; at: 0..DOWN_DEPTH-1);
begin
  for i: 0..DOWN_DEPTH-2 do
    if i >= at & i + 1 < q.length then
      q.entries[i] := q.entries[i + 1];
    end;
  end;
  q.length := q.length - 1;
  undefine q.entries[q.length];
end;

procedure pop(var q: Queue);
begin
  pop_at(q, 0);
end;

function lane_room(lane: Lane): boolean;
var n: 0..DOWN_DEPTH;
begin
  n := 0;
  for k: 0..DOWN_DEPTH-1 do
    if k < up.length then
      if up.entries[k].lane = lane then n := n + 1; end;
    end;
  end;
  return n < (lane = MAIN ? MAIN_DEPTH : RETRY_DEPTH);
end;

procedure to_lane(m: Message; lane: Lane);
var w: Message;
begin
  w := m;
  w.lane := lane;
  push(up, w, DOWN_DEPTH);
end;

-- The link side takes the next packet at a packet boundary, either the oldest
-- written to either lane or the retry lane's first.
function next_up(): 0..DOWN_DEPTH-1;
begin
  if RETRY_LANE_FIRST then
    for k: 0..DOWN_DEPTH-1 do
      if k < up.length then
        if up.entries[k].lane = RETRY then return k; end;
      end;
    end;
  end;
  return 0;
end;

procedure device_tp(kind: Kind; endpoint: Endpoint; seq: Seq; nump: 0..BURST; retry: boolean);
var m: Message;
begin
  undefine m;
  m.kind := kind;
  m.endpoint := endpoint;
  m.seq := seq;
  m.nump := nump;
  m.retry := retry;
  m.good := true;
  to_lane(m, MAIN);
end;

procedure send_tp(var q: Queue; kind: Kind; endpoint: Endpoint; seq: Seq; nump: 0..BURST; retry: boolean; depth: 0..DOWN_DEPTH);
var m: Message;
begin
  undefine m;
  m.kind := kind;
  m.endpoint := endpoint;
  m.seq := seq;
  m.nump := nump;
  m.retry := retry;
  m.good := true;
  push(q, m, depth);
end;

-- slot accounting

function held(owner: Owner; endpoint: Endpoint): Count;
var n: Count;
begin
  n := 0;
  for s: Slot do
    if slots[s].owner = owner & slots[s].endpoint = endpoint then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_slots(): Count;
var n: Count;
begin
  n := 0;
  for s: Slot do
    if slots[s].owner = FREE then n := n + 1; end;
  end;
  return n;
end;

-- Packets below this sequence number are owed to the host. After an NRDY the
-- next packet counts as owed until the host asks again, so that the endpoint can
-- always fetch the packet that its ERDY announces.
function requested(i: InEndpoint): 0..PACKETS+1;
begin
  alias d: device_in[i] do
    if d.flow & d.limit <= d.next then return d.next + 1; end;
    return d.limit;
  end;
end;

function being_read(i: InEndpoint): boolean;
begin
  return device_in[i].base + device_in[i].count < requested(i);
end;

function in_ahead(i: InEndpoint): Count;
begin
  alias d: device_in[i] do
    if d.base + d.count <= requested(i) then return 0; end;
    if requested(i) <= d.base then return d.count; end;
    return d.base + d.count - requested(i);
  end;
end;

function in_total(): Count;
begin
  return held(IN_HELD, IN_A) + held(IN_HELD, IN_B);
end;

function out_total(): Count;
begin
  return held(RECEIVE, CONTROL) + held(RECEIVE, OUT_C) + held(OUT_DMA, OUT_C);
end;

function out_without_trb(): Count;
var n: Count;
begin
  n := dma_length;
  if receiving then
    if receive_message.endpoint = OUT_C then n := n + 1; end;
  end;
  if n > trbs then return n - trbs; end;
  return 0;
end;

function in_draining(): Count;
var n: Count;
begin
  n := 0;
  for i: InEndpoint do
    n := n + device_in[i].count - in_ahead(i);
  end;
  return n;
end;

function out_draining(): Count;
begin
  return out_total() - held(RECEIVE, CONTROL) - out_without_trb();
end;

-- A request may take a slot only while the free list still covers one slot for
-- every reserved class other than its own that holds none.
function reserve_owed(class: 0..3): Count;
var n: Count;
begin
  n := 0;
  if NO_RESERVE then return 0; end;
  if class != 0 & held(RECEIVE, CONTROL) = 0 then n := n + 1; end;
  if class != 1 & out_draining() = 0 then n := n + 1; end;
  if class != 2 & in_draining() = 0 then n := n + 1; end;
  return n;
end;

-- A reserved class that holds none may take one slot past its direction's
-- limit, so a direction holds at most DIRECTION_MAX + 1.
function direction_allows(total: Count; reserved_held: Count): boolean;
begin
  return total < DIRECTION_MAX | (!HARD_DIRECTION_LIMIT & reserved_held = 0);
end;

function may_allocate_control(): boolean;
begin
  return free_slots() >= 1 + reserve_owed(0)
       & direction_allows(out_total(), held(RECEIVE, CONTROL));
end;

function may_allocate_out(): boolean;
begin
  if trbs > dma_length then
    return free_slots() >= 1 + reserve_owed(1)
         & direction_allows(out_total(), out_draining());
  end;
  return out_total() < DIRECTION_MAX
       & out_without_trb() < OUT_NO_TRB_MAX & free_slots() >= 1 + reserve_owed(3);
end;

function may_allocate_in(i: InEndpoint): boolean;
begin
  if being_read(i) then
    return free_slots() >= 1 + reserve_owed(2)
         & direction_allows(in_total(), in_draining());
  end;
  return in_total() < DIRECTION_MAX
       & in_ahead(i) < IN_AHEAD_ENDPOINT_MAX
       & in_ahead(IN_A) + in_ahead(IN_B) < IN_AHEAD_MAX
       & free_slots() >= 1 + reserve_owed(3);
end;

procedure release(s: Slot);
begin
  slots[s].owner := FREE;
  undefine slots[s].endpoint;
  undefine slots[s].data;
end;

function in_lane(s: Slot): boolean;
begin
  for k: 0..DOWN_DEPTH-1 do
    if k < up.length then
      if up.entries[k].kind = DP then
        if up.entries[k].slot = s then return true; end;
      end;
    end;
  end;
  return false;
end;

-- host side

procedure host_ack(i: InEndpoint; retry: boolean);
var want: 0..PACKETS;
begin
  want := PACKETS - host_in[i].expect;
  if want > BURST then want := BURST; end;
  send_tp(down, ACK, i, host_in[i].expect, want, retry, DOWN_DEPTH);
end;

procedure host_take_in(i: InEndpoint; m: Message);
begin
  alias h: host_in[i] do
    if h.state = H_DONE | h.state = H_IDLE then
      error "data packet for an IN endpoint that the host is not reading";
    end;
    if h.state = H_FLOW then
      error "data packet after NRDY";
    end;

    if m.seq = h.expect & m.good then
      if m.data != h.expect then error "IN data out of order or repeated"; end;
      h.expect := h.expect + 1;
      h.state := (h.expect = PACKETS ? H_DONE : H_READ);
      host_ack(i, false);
    elsif h.state = H_READ | m.seq = h.expect then
      h.state := H_RETRY;
      host_ack(i, true);
    end;
  end;
end;

procedure host_take(m: Message);
begin
  if m.endpoint = IN_A | m.endpoint = IN_B then
    if device_in[m.endpoint].disabled then
      -- the host stopped reading this endpoint when it was disabled
      return;
    end;
    switch m.kind
    case DP:
      host_take_in(m.endpoint, m);
    case NRDY:
      if host_in[m.endpoint].state != H_READ then error "unexpected NRDY on IN"; end;
      host_in[m.endpoint].state := H_FLOW;
    case ERDY:
      if host_in[m.endpoint].state != H_FLOW then error "unexpected ERDY on IN"; end;
      host_in[m.endpoint].state := H_READ;
      host_ack(m.endpoint, false);
    else
      error "unexpected packet kind on IN";
    end;

  elsif m.endpoint = OUT_C then
    switch m.kind
    case ACK:
      if host_out_state = O_DONE then error "ACK after OUT transfer complete"; end;
      if m.seq < host_out_acked | m.seq > host_out_next then error "OUT ACK outside the window"; end;
      host_out_acked := m.seq;
      host_out_limit := m.seq + m.nump;
      if m.retry then host_out_next := m.seq; end;
      if host_out_acked = PACKETS then host_out_state := O_DONE; end;
    case NRDY:
      if host_out_state != O_SEND then error "unexpected NRDY on OUT"; end;
      host_out_state := O_FLOW;
    case ERDY:
      if host_out_state != O_FLOW then error "unexpected ERDY on OUT"; end;
      host_out_state := O_SEND;
      host_out_next := host_out_acked;
      host_out_limit := host_out_acked + BURST;
    else
      error "unexpected packet kind on OUT";
    end;

  else
    if m.kind != ACK | !setup_sent | setup_done then error "unexpected packet on control"; end;
    if m.retry then
      setup_sent := false;
    else
      setup_done := true;
    end;
  end;
end;

-- device side, IN endpoints

procedure device_in_ack(i: InEndpoint; m: Message);
var r: Message;
begin
  alias d: device_in[i] do
    if m.kind != ACK then error "unexpected packet on an IN endpoint"; end;
    if m.seq < d.base | m.seq > d.next then error "IN ACK outside the window"; end;

    while d.base < m.seq do
      release(d.window[0]);
      for k: 0..WINDOW-2 do
        if k + 1 < d.count then d.window[k] := d.window[k + 1]; else undefine d.window[k]; end;
      end;
      undefine d.window[WINDOW-1];
      d.base := d.base + 1;
      d.count := d.count - 1;
    end;

    if m.retry & m.seq < d.next then
      undefine r;
      r.kind := DP;
      r.endpoint := i;
      r.seq := m.seq;
      r.good := true;
      r.slot := d.window[0];
      r.data := slots[d.window[0]].data;
      to_lane(r, RETRY);
      d.next := m.seq + 1;
    end;

    d.flow := false;
    d.limit := m.seq + m.nump;
    if d.limit < d.next then d.limit := d.next; end;
    if m.nump > 0 & d.next = m.seq & d.next = d.base + d.count then
      device_tp(NRDY, i, 0, 0, false);
      d.nrdy := true;
      d.flow := true;
      d.limit := d.next;
    end;
  end;
end;

function out_nump(): 0..BURST;
begin
  if PACKETS - device_out_expect > BURST then return BURST; end;
  return PACKETS - device_out_expect;
end;

-- references held on each slot, for the ownership check
function references(s: Slot; owner: Owner): Count;
var n: Count;
begin
  n := 0;
  if owner = IN_HELD then
    for i: InEndpoint do
      for k: 0..WINDOW-1 do
        if k < device_in[i].count then
          if device_in[i].window[k] = s then n := n + 1; end;
        end;
      end;
    end;
  elsif owner = RECEIVE then
    if receiving then
      if receive_slot = s then n := n + 1; end;
    end;
  elsif owner = OUT_DMA then
    for k: 0..PACKETS-1 do
      if k < dma_length then
        if dma_queue[k] = s then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

-- header errors are repaired by the link layer, so only payloads go bad
function next_to_host_is_data(): boolean;
begin
  return up.entries[next_up()].kind = DP;
end;

procedure start_round();
begin
  for s: Slot do release(s); end;
  undefine down;
  down.length := 0;
  undefine up;
  up.length := 0;
  receiving := false;
  undefine receive_slot;
  undefine receive_message;
  for i: InEndpoint do
    undefine device_in[i].window;
    device_in[i].base := 0;
    device_in[i].count := 0;
    device_in[i].next := 0;
    device_in[i].limit := 0;
    device_in[i].nrdy := false;
    device_in[i].flow := false;
    device_in[i].disabled := false;
    host_in[i].state := H_IDLE;
    host_in[i].expect := 0;
  end;
  device_out_state := D_OPEN;
  device_out_expect := 0;
  undefine dma_queue;
  dma_length := 0;
  trbs := 0;
  trbs_posted := 0;
  memory_next := 0;
  host_out_state := O_SEND;
  host_out_next := 0;
  host_out_acked := 0;
  host_out_limit := BURST;
  setup_sent := false;
  setup_done := false;
  disable_used := false;
  errors_used := 0;
end;

function round_complete(): boolean;
begin
  for i: InEndpoint do
    if !(host_in[i].state = H_DONE | device_in[i].disabled) then return false; end;
  end;
  return memory_next = PACKETS & setup_done & host_out_state = O_DONE
       & free_slots() = NUM_SLOTS & !receiving
       & down.length = 0 & up.length = 0;
end;

startstate "reset"
  start_round();
end;

-- host

ruleset i: InEndpoint do
  rule "host opens IN burst"
    host_in[i].state = H_IDLE & !device_in[i].disabled & down.length < HOST_SENDS_MAX
  ==>
    host_in[i].state := H_READ;
    host_ack(i, false);
  end;
end;

ruleset bad: boolean do
  rule "host sends OUT packet"
    host_out_state = O_SEND & host_out_next < PACKETS & host_out_next < host_out_limit
    & down.length < HOST_SENDS_MAX & (!bad | errors_used < ERRORS)
  ==>
  var m: Message;
  begin
    undefine m;
    m.kind := DP;
    m.endpoint := OUT_C;
    m.seq := host_out_next;
    m.data := host_out_next;
    m.good := !bad;
    if bad then errors_used := errors_used + 1; end;
    push(down, m, DOWN_DEPTH);
    host_out_next := host_out_next + 1;
  end;

  rule "host sends SETUP"
    !setup_sent & !setup_done & down.length < HOST_SENDS_MAX & (!bad | errors_used < ERRORS)
  ==>
  var m: Message;
  begin
    undefine m;
    m.kind := DP;
    m.endpoint := CONTROL;
    m.seq := 0;
    m.data := 0;
    m.good := !bad;
    if bad then errors_used := errors_used + 1; end;
    push(down, m, DOWN_DEPTH);
    setup_sent := true;
  end;

  -- the link takes the retry lane first at every packet boundary
  rule "link sends to host"
    up.length > 0
    & (!bad | errors_used < ERRORS & next_to_host_is_data())
  ==>
  var m: Message;
  begin
    m := up.entries[next_up()];
    pop_at(up, next_up());
    undefine m.lane;
    if m.kind = DP then
      if slots[m.slot].owner != IN_HELD | slots[m.slot].endpoint != m.endpoint then
        error "IN packet read from a slot that its endpoint does not hold";
      end;
      if bad then
        m.good := false;
        errors_used := errors_used + 1;
      end;
    end;
    host_take(m);
  end;
end;

-- device receive

ruleset s: Slot do
  rule "device grants slot to OUT packet"
    !receiving & down.length > 0 & down.entries[0].kind = DP & down.entries[0].endpoint = OUT_C
    & device_out_state != D_FLOW & down.entries[0].seq = device_out_expect
    & may_allocate_out() & slots[s].owner = FREE
  ==>
    receiving := true;
    receive_slot := s;
    receive_message := down.entries[0];
    slots[s].owner := RECEIVE;
    slots[s].endpoint := OUT_C;
    pop(down);
  end;

  rule "device grants slot to SETUP"
    !receiving & down.length > 0 & down.entries[0].endpoint = CONTROL
    & may_allocate_control() & slots[s].owner = FREE
  ==>
    receiving := true;
    receive_slot := s;
    receive_message := down.entries[0];
    slots[s].owner := RECEIVE;
    slots[s].endpoint := CONTROL;
    pop(down);
  end;

  rule "prefetch IN packet"
    exists i: InEndpoint do
      !device_in[i].disabled & device_in[i].base + device_in[i].count < PACKETS
      & device_in[i].count < WINDOW & may_allocate_in(i)
    end
    & slots[s].owner = FREE
  ==>
    -- lowest endpoint first, so the rule stays one per slot
    for i: InEndpoint do
      if slots[s].owner = FREE & !device_in[i].disabled
         & device_in[i].base + device_in[i].count < PACKETS
         & device_in[i].count < WINDOW & may_allocate_in(i) then
        slots[s].owner := IN_HELD;
        slots[s].endpoint := i;
        slots[s].data := device_in[i].base + device_in[i].count;
        device_in[i].window[device_in[i].count] := s;
        device_in[i].count := device_in[i].count + 1;
      end;
    end;
  end;
end;

rule "device refuses SETUP"
  !receiving & down.length > 0 & down.entries[0].endpoint = CONTROL & !may_allocate_control()
==>
  error "SETUP found no slot";
end;

rule "device answers OUT packet"
  !receiving & down.length > 0 & down.entries[0].kind = DP & down.entries[0].endpoint = OUT_C
  & !(device_out_state != D_FLOW & down.entries[0].seq = device_out_expect & may_allocate_out())
  & lane_room(MAIN)
==>
  alias m: down.entries[0] do
    if m.seq = device_out_expect then
      if device_out_state = D_FLOW then error "OUT packet resent before ERDY"; end;
      device_tp(NRDY, OUT_C, 0, 0, false);
      device_out_state := D_FLOW;
    elsif device_out_state = D_OPEN then
      error "OUT packet out of order";
    end;
  end;
  pop(down);
end;

rule "device takes ACK"
  !receiving & down.length > 0 & down.entries[0].endpoint != OUT_C & down.entries[0].endpoint != CONTROL
  & (down.entries[0].retry & down.entries[0].seq < device_in[down.entries[0].endpoint].next
     ? lane_room(RETRY) : lane_room(MAIN))
==>
  if !device_in[down.entries[0].endpoint].disabled then
    device_in_ack(down.entries[0].endpoint, down.entries[0]);
  end;
  pop(down);
end;

rule "receive done"
  receiving & lane_room(MAIN)
==>
  alias m: receive_message do
    if m.endpoint = CONTROL then
      release(receive_slot);
      device_tp(ACK, CONTROL, (m.good ? 1 : 0), 1, !m.good);
    elsif !m.good then
      release(receive_slot);
      device_tp(ACK, OUT_C, device_out_expect, out_nump(), true);
      device_out_state := D_RETRY;
    else
      slots[receive_slot].owner := OUT_DMA;
      slots[receive_slot].data := m.data;
      dma_queue[dma_length] := receive_slot;
      dma_length := dma_length + 1;
      device_out_expect := device_out_expect + 1;
      device_out_state := D_OPEN;
      device_tp(ACK, OUT_C, device_out_expect, out_nump(), false);
    end;
  end;
  receiving := false;
  undefine receive_slot;
  undefine receive_message;
end;

-- device transmit

ruleset i: InEndpoint do
  rule "device sends IN packet"
    !device_in[i].disabled & !device_in[i].nrdy
    & device_in[i].next < device_in[i].limit
    & device_in[i].next < device_in[i].base + device_in[i].count
    & lane_room(MAIN)
  ==>
  var m: Message;
  begin
    alias d: device_in[i] do
      undefine m;
      m.kind := DP;
      m.endpoint := i;
      m.seq := d.next;
      m.good := true;
      m.slot := d.window[d.next - d.base];
      m.data := slots[m.slot].data;
      to_lane(m, MAIN);
      d.next := d.next + 1;
    end;
  end;

  rule "device sends ERDY on IN"
    !device_in[i].disabled & device_in[i].nrdy
    & device_in[i].next < device_in[i].base + device_in[i].count
    & lane_room(MAIN)
  ==>
    device_tp(ERDY, i, 0, 0, false);
    device_in[i].nrdy := false;
  end;
end;

rule "device sends ERDY on OUT"
  device_out_state = D_FLOW & may_allocate_out() & lane_room(MAIN)
==>
  device_tp(ERDY, OUT_C, 0, 0, false);
  device_out_state := D_FLOWED;
end;

-- firmware and DMA

rule "firmware posts OUT TRB"
  trbs_posted < PACKETS
==>
  trbs := trbs + 1;
  trbs_posted := trbs_posted + 1;
end;

rule "DMA writes OUT packet to memory"
  dma_length > 0 & trbs > 0
==>
  if slots[dma_queue[0]].data != memory_next then error "OUT data out of order or repeated"; end;
  release(dma_queue[0]);
  for k: 0..PACKETS-2 do
    if k + 1 < dma_length then dma_queue[k] := dma_queue[k + 1]; else undefine dma_queue[k]; end;
  end;
  undefine dma_queue[PACKETS-1];
  dma_length := dma_length - 1;
  trbs := trbs - 1;
  memory_next := memory_next + 1;
end;

-- Disable frees the window once the lanes no longer hold a packet read from it,
-- because the transmit side may still be reading that slot.
rule "firmware disables IN B"
  DISABLE & !disable_used & host_in[IN_B].state != H_DONE
==>
  disable_used := true;
  device_in[IN_B].disabled := true;
end;

rule "disabled endpoint frees its slots"
  device_in[IN_B].disabled & device_in[IN_B].count > 0
  & (DISABLE_FREES_AT_ONCE | forall k: 0..WINDOW-1 do
       k >= device_in[IN_B].count | !in_lane(device_in[IN_B].window[k]) end)
==>
  for k: 0..WINDOW-1 do
    if k < device_in[IN_B].count then release(device_in[IN_B].window[k]); end;
  end;
  undefine device_in[IN_B].window;
  device_in[IN_B].base := device_in[IN_B].base + device_in[IN_B].count;
  device_in[IN_B].count := 0;
  device_in[IN_B].next := device_in[IN_B].base;
  device_in[IN_B].limit := device_in[IN_B].base;
  device_in[IN_B].nrdy := false;
  device_in[IN_B].flow := false;
end;

rule "round complete"
  round_complete()
==>
  start_round();
end;

-- checks

invariant "every slot has exactly its one owner"
  forall s: Slot do
    slots[s].owner = FREE
      ? references(s, IN_HELD) + references(s, RECEIVE) + references(s, OUT_DMA) = 0
      : references(s, slots[s].owner) = 1
        & references(s, IN_HELD) + references(s, RECEIVE) + references(s, OUT_DMA) = 1
  end;

invariant "packets in the lanes read held slots"
  forall s: Slot do
    in_lane(s) -> slots[s].owner = IN_HELD
  end;

invariant "direction caps"
  in_total() <= DIRECTION_MAX + 1 & out_total() <= DIRECTION_MAX + 1;

invariant "host never ahead of the device"
  forall i: InEndpoint do
    device_in[i].disabled | host_in[i].expect <= device_in[i].next
  end;

liveness "every round completes"
  CHECK_LIVENESS -> round_complete();
