-- sizes
const
  CONTEXTS: 2;
  NUM_SLOTS: 3;
  TRBS: 2;
  WINDOW: 2;
  ERRORS: 1;
  MAX_PACKETS: 2;

  -- packets of each TRB, 0 for a zero-length TRB (one packet of 0 bytes)
  LENGTH_0_0: 2;
  LENGTH_0_1: 0;
  LENGTH_1_0: 1;
  LENGTH_1_1: 2;

  -- cases that report the position at the ring's disable
  CONFIG_OVER_LIVE: false;
  CONTEXT_ZERO: false;

  -- fault switches
  WALK_UNACKED: false;
  ONE_EVENT_PER_FLUSH: false;
  DISABLE_USES_PROGRESS: false;
  STATUS_PER_CONTEXT: false;

  CHECK_LIVENESS: false;

type
  Ctx: 0..CONTEXTS-1;
  Slot: scalarset(NUM_SLOTS);
  TrbIndex: 0..TRBS-1;
  Position: 0..TRBS;
  PacketIndex: 0..MAX_PACKETS-1;
  Packets: 0..MAX_PACKETS;

  Status: enum { COMPLETE, DMA_ERROR, DISABLED, DROPPED };
  Owner: enum { FREE, HELD, ORPHAN };
  TxnState: enum { IN_DMA, READY, SENT };
  Command: enum { NONE, RING_DISABLE, TXN_CONFIG };

  Entry: record
    slot: Slot;
    state: TxnState;
  end;

  TxnContext: record
    window: array [0..WINDOW-1] of Entry;
    count: 0..WINDOW;
    live: boolean;
    halted: boolean;
  end;

  PacketRecord: record
    listed: boolean;
    ctx: Ctx;
    trb: TrbIndex;
    before: PacketIndex;
    last: boolean;
    acked: boolean;
    dropped: boolean;
    status: Status;
  end;

  Ring: record
    enabled: boolean;
    deq: Position;
    progress: PacketIndex;
    disable_pending: boolean;
    holding: boolean;
    flush_code: Status;
    latest_code: Status;
  end;

  Walk: record
    list: array [0..NUM_SLOTS-1] of Slot;
    length: 0..NUM_SLOTS;
    broken: boolean;
    broken_trb: TrbIndex;
    broken_before: PacketIndex;
    after_drop: boolean;
  end;

  Answer: record
    ctx: Ctx;
    slot: Slot;
    no_trb: boolean;
  end;

var
  owner: array [Slot] of Owner;
  owner_ctx: array [Slot] of Ctx;
  data_trb: array [Slot] of TrbIndex;
  data_packet: array [Slot] of PacketIndex;

  txn: array [Ctx] of TxnContext;
  pf_valid: boolean;
  pf_ctx: Ctx;
  pf_slot: Slot;

  records: array [Slot] of PacketRecord;
  walk: array [Ctx] of Walk;
  ring: array [Ctx] of Ring;
  command: array [Ctx] of Command;

  answers: array [0..NUM_SLOTS-1] of Answer;
  answer_count: 0..NUM_SLOTS;

  -- the host's acknowledgements and the events, for the checks
  acked: array [Ctx] of array [TrbIndex] of array [PacketIndex] of boolean;
  read: array [Ctx] of array [TrbIndex] of array [PacketIndex] of boolean;
  ended: array [Ctx] of array [TrbIndex] of boolean;
  reported: array [Ctx] of array [TrbIndex] of Packets;
  completed: array [Ctx] of array [TrbIndex] of boolean;
  last_trb: array [Ctx] of Position;
  disable_trb: array [Ctx] of Position;

  halt_used: boolean;
  clear_used: boolean;
  disable_used: boolean;
  reset_used: boolean;
  config_used: boolean;
  errors_used: 0..ERRORS;

-- ring layout

function trb_length(c: Ctx; t: TrbIndex): Packets;
begin
  if c = 0 then
    return (t = 0 ? LENGTH_0_0 : LENGTH_0_1);
  end;
  return (t = 0 ? LENGTH_1_0 : LENGTH_1_1);
end;

function trb_packets(c: Ctx; t: TrbIndex): Packets;
begin
  if trb_length(c, t) = 0 then return 1; end;
  return trb_length(c, t);
end;

function ring_has_trb(c: Ctx): boolean;
begin
  return ring[c].enabled & ring[c].deq < TRBS;
end;

-- packets of a TRB that the host acknowledged before its first gap
function acked_prefix(c: Ctx; t: TrbIndex): Packets;
var n: Packets;
var gap: boolean;
begin
  n := 0;
  gap := false;
  for k: PacketIndex do
    if k < trb_packets(c, t) & !gap then
      if acked[c][t][k] then n := n + 1; else gap := true; end;
    end;
  end;
  return n;
end;

-- events

procedure write_event(c: Ctx; status: Status; t: Position; packets: Packets);
begin
  if !isundefined(disable_trb[c]) then error "event after the disable event"; end;
  if !isundefined(last_trb[c]) then
    if t < last_trb[c] then error "events of one context out of TRB order"; end;
  end;

  for u: TrbIndex do
    if u < t & !completed[c][u] & !ended[c][u]
       & exists k: PacketIndex do k < trb_packets(c, u) & !acked[c][u][k] end then
      error "event passes a TRB that lost packets without naming it";
    end;
  end;

  if t < TRBS then
    for k: PacketIndex do
      if k < packets & !acked[c][t][k] then
        error "event reports a packet that the host did not acknowledge";
      end;
    end;
    if completed[c][t] then error "event after the TRB_COMPLETE of its TRB"; end;
    if status = COMPLETE then
      if ended[c][t] then error "TRB_COMPLETE for a TRB that an event already ended"; end;
      if packets != trb_packets(c, t) then
        error "TRB_COMPLETE before the last packet was acknowledged";
      end;
      completed[c][t] := true;
    else
      if packets >= trb_packets(c, t) then error "flush event names a TRB acknowledged in full"; end;

      -- only the disable event may name a TRB again, and with the same bytes
      if ended[c][t] then
        if status != DISABLED then error "TRB reported twice"; end;
        if packets != reported[c][t] then error "two events for one TRB that disagree"; end;
      end;
      ended[c][t] := true;
      reported[c][t] := packets;
    end;
  elsif packets != 0 then
    error "event names bytes past the end of the ring";
  end;

  last_trb[c] := t;
  if status = DISABLED then disable_trb[c] := t; end;
end;

-- acknowledgement records

procedure list_pop(c: Ctx);
begin
  alias w: walk[c] do
    for i: 0..NUM_SLOTS-2 do
      if i + 1 < w.length then w.list[i] := w.list[i + 1]; end;
    end;
    w.length := w.length - 1;
    undefine w.list[w.length];
  end;
end;

procedure forget(s: Slot);
begin
  undefine records[s];
  records[s].listed := false;
end;

procedure drop_record(s: Slot; status: Status);
begin
  if records[s].listed & !records[s].acked & !records[s].dropped then
    if status = COMPLETE then error "dropped record takes status 0"; end;
    records[s].dropped := true;
    records[s].status := status;
  end;
end;

procedure walk_clear(c: Ctx);
begin
  walk[c].broken := false;
  undefine walk[c].broken_trb;
  undefine walk[c].broken_before;
  walk[c].after_drop := false;
end;

-- The old rule read the status from the context at the walk, so a later flush
-- overwrote it.
function walk_status(c: Ctx; s: Slot): Status;
begin
  if STATUS_PER_CONTEXT then return ring[c].latest_code; end;
  return records[s].status;
end;

function walk_may_take(c: Ctx): boolean;
var s: Slot;
begin
  if walk[c].length = 0 then return false; end;
  s := walk[c].list[0];
  return walk[c].broken
       | records[s].acked
       | records[s].dropped & walk_status(c, s) != DISABLED
       | WALK_UNACKED;
end;

-- transaction engine

procedure free_slot(s: Slot);
begin
  owner[s] := FREE;
  undefine owner_ctx[s];
  undefine data_trb[s];
  undefine data_packet[s];
end;

procedure window_shift(c: Ctx; n: 0..WINDOW);
begin
  alias x: txn[c] do
    for i: 0..WINDOW-1 do
      if i + n < x.count then
        x.window[i] := x.window[i + n];
      else
        undefine x.window[i];
      end;
    end;
    x.count := x.count - n;
  end;
end;

function has_orphan(c: Ctx): boolean;
begin
  return exists s: Slot do owner[s] = ORPHAN & owner_ctx[s] = c end;
end;

-- A disable's code holds until the ring is configured again, so the records
-- that later flushes drop wait for the disable event too. The code is kept
-- only while an orphan slot may still need it.
procedure flush(c: Ctx; status: Status);
var code: Status;
begin
  alias x: txn[c] do
    for i: 0..WINDOW-1 do
      if i < x.count then
        if x.window[i].state = IN_DMA then
          owner[x.window[i].slot] := ORPHAN;
        else
          free_slot(x.window[i].slot);
        end;
      end;
    end;
    undefine x.window;
    x.count := 0;
  end;

  if ring[c].holding then
    code := DISABLED;
  else
    code := status;
  end;
  if status = DISABLED then ring[c].holding := true; end;
  if has_orphan(c) then
    ring[c].flush_code := code;
  else
    undefine ring[c].flush_code;
  end;
  if STATUS_PER_CONTEXT then ring[c].latest_code := status; end;
  for s: Slot do
    if records[s].listed then
      if records[s].ctx = c then drop_record(s, code); end;
    end;
  end;
end;

-- round start and end

procedure start_round();
begin
  for s: Slot do
    free_slot(s);
    forget(s);
  end;
  for c: Ctx do
    undefine txn[c].window;
    txn[c].count := 0;
    txn[c].live := true;
    txn[c].halted := false;
    undefine walk[c].list;
    walk[c].length := 0;
    walk_clear(c);
    ring[c].enabled := true;
    ring[c].deq := 0;
    ring[c].progress := 0;
    ring[c].disable_pending := false;
    ring[c].holding := false;
    undefine ring[c].flush_code;
    ring[c].latest_code := COMPLETE;
    command[c] := NONE;
    undefine last_trb[c];
    undefine disable_trb[c];
    for t: TrbIndex do
      ended[c][t] := false;
      undefine reported[c][t];
      completed[c][t] := false;
      for k: PacketIndex do
        acked[c][t][k] := false;
        read[c][t][k] := false;
      end;
    end;
  end;
  pf_valid := false;
  undefine pf_ctx;
  undefine pf_slot;
  undefine answers;
  answer_count := 0;
  halt_used := false;
  clear_used := false;
  disable_used := false;
  reset_used := false;
  config_used := false;
  errors_used := 0;
end;

function context_idle(c: Ctx): boolean;
begin
  return txn[c].count = 0 & walk[c].length = 0 & !ring[c].disable_pending
       & command[c] = NONE
       & (!ring_has_trb(c) | !txn[c].live | txn[c].halted);
end;

function round_complete(): boolean;
begin
  return !pf_valid & answer_count = 0
       & (forall s: Slot do owner[s] = FREE end)
       & (forall c: Ctx do context_idle(c) end);
end;

-- Every TRB that lost a packet has an event with the bytes that the host
-- acknowledged before its first gap. The TRBs behind a disable event's
-- position are left to firmware, which configures the ring anew from it.
procedure check_context(c: Ctx);
var lost: boolean;
var behind_disable: boolean;
begin
  for t: TrbIndex do
    if !ended[c][t] & !completed[c][t]
       & (forall k: PacketIndex do k >= trb_packets(c, t) | acked[c][t][k] end) then
      error "TRB acknowledged in full without TRB_COMPLETE";
    end;

    lost := exists k: PacketIndex do read[c][t][k] & !acked[c][t][k] end;
    behind_disable := false;
    if !isundefined(disable_trb[c]) then behind_disable := t > disable_trb[c]; end;
    if lost & !behind_disable then
      if !ended[c][t] then error "TRB lost packets without an event naming it"; end;
      if reported[c][t] != acked_prefix(c, t) then
        error "event does not name the bytes that the host acknowledged";
      end;
    end;

    if behind_disable & exists k: PacketIndex do acked[c][t][k] end then
      error "packet behind the disable event's position acknowledged";
    end;
  end;
end;

startstate "reset"
  start_round();
end;

-- transaction engine: prefetch, send, read completions, ACKs

ruleset c: Ctx; s: Slot do
  rule "prefetch"
    !pf_valid & txn[c].live & !txn[c].halted & ring_has_trb(c)
    & txn[c].count < WINDOW & owner[s] = FREE
  ==>
    owner[s] := HELD;
    owner_ctx[s] := c;
    txn[c].window[txn[c].count].slot := s;
    txn[c].window[txn[c].count].state := IN_DMA;
    txn[c].count := txn[c].count + 1;
    pf_valid := true;
    pf_ctx := c;
    pf_slot := s;
  end;
end;

-- The fetcher takes a prefetch only once the slot's last record has left.
rule "fetcher takes prefetch"
  pf_valid & !records[pf_slot].listed & answer_count < NUM_SLOTS
==>
  alias c: pf_ctx; s: pf_slot do
    answers[answer_count].ctx := c;
    answers[answer_count].slot := s;
    answers[answer_count].no_trb := !ring_has_trb(c);
    answer_count := answer_count + 1;
    if ring_has_trb(c) then
      alias q: ring[c]; n: records[s] do
        n.listed := true;
        n.ctx := c;
        n.trb := q.deq;
        n.before := q.progress;
        n.last := q.progress + 1 = trb_packets(c, q.deq);
        n.acked := false;
        n.dropped := false;
        undefine n.status;
        walk[c].list[walk[c].length] := s;
        walk[c].length := walk[c].length + 1;
        data_trb[s] := q.deq;
        data_packet[s] := q.progress;
        read[c][q.deq][q.progress] := true;
        if n.last then
          q.deq := q.deq + 1;
          q.progress := 0;
        else
          q.progress := q.progress + 1;
        end;
      end;
    end;
  end;
  pf_valid := false;
  undefine pf_ctx;
  undefine pf_slot;
end;

ruleset bad: boolean do
  rule "packet read completes"
    answer_count > 0
    & (!bad | errors_used < ERRORS & !answers[0].no_trb)
  ==>
  var a: Answer;
  begin
    a := answers[0];
    for i: 0..NUM_SLOTS-2 do
      if i + 1 < answer_count then answers[i] := answers[i + 1]; end;
    end;
    answer_count := answer_count - 1;
    undefine answers[answer_count];
    if bad then errors_used := errors_used + 1; end;

    if owner[a.slot] = ORPHAN then
      if records[a.slot].listed then
        if !records[a.slot].acked & !records[a.slot].dropped then
          drop_record(a.slot, ring[a.ctx].flush_code);
        end;
      end;
      free_slot(a.slot);
      if !has_orphan(a.ctx) then undefine ring[a.ctx].flush_code; end;
    elsif bad | a.no_trb then
      -- the failed packet's slot is freed, the others in DMA become orphans
      alias x: txn[a.ctx] do
        for i: 0..WINDOW-1 do
          if i < x.count then
            if x.window[i].slot = a.slot then x.window[i].state := READY; end;
          end;
        end;
      end;
      flush(a.ctx, DMA_ERROR);
      txn[a.ctx].halted := true;
    else
      if owner[a.slot] != HELD | owner_ctx[a.slot] != a.ctx then
        error "read completes into a slot that its context does not hold";
      end;
      alias x: txn[a.ctx] do
        for i: 0..WINDOW-1 do
          if i < x.count then
            if x.window[i].slot = a.slot then
              if x.window[i].state != IN_DMA then error "read completes for a packet not in DMA"; end;
              x.window[i].state := READY;
            end;
          end;
        end;
      end;
    end;
  end;
end;

ruleset c: Ctx do
  rule "send packet"
    txn[c].live & !txn[c].halted
    & exists i: 0..WINDOW-1 do i < txn[c].count & txn[c].window[i].state = READY end
  ==>
  var done: boolean;
  begin
    done := false;
    for i: 0..WINDOW-1 do
      if !done & i < txn[c].count then
        if txn[c].window[i].state = READY then
          txn[c].window[i].state := SENT;
          done := true;
        end;
      end;
    end;
  end;
end;

function sent_count(c: Ctx): 0..WINDOW;
var n: 0..WINDOW;
begin
  n := 0;
  for i: 0..WINDOW-1 do
    if i < txn[c].count then
      if txn[c].window[i].state = SENT then n := n + 1; end;
    end;
  end;
  return n;
end;

-- An ACK acknowledges the first n packets sent, and with retry sends the
-- rest again.
ruleset c: Ctx; n: 0..WINDOW; retry: boolean do
  rule "host ACK"
    txn[c].live & !txn[c].halted & n <= sent_count(c) & (n > 0 | retry)
    & (!retry | n < sent_count(c))
  ==>
  var s: Slot;
  begin
    for i: 0..WINDOW-1 do
      if i < n then
        s := txn[c].window[i].slot;
        if owner[s] != HELD | owner_ctx[s] != c then
          error "ACK frees a slot that its context does not hold";
        end;
        alias t: data_trb[s]; k: data_packet[s] do
          if ended[c][t] & reported[c][t] = k then
            error "host acknowledged a packet that an event reported as not acknowledged";
          end;
          acked[c][t][k] := true;
        end;
        if records[s].listed then
          if records[s].dropped then error "ACK for a dropped record"; end;
          records[s].acked := true;
        end;
        free_slot(s);
      end;
    end;
    window_shift(c, n);
    if retry then
      for i: 0..WINDOW-1 do
        if i < txn[c].count then
          if txn[c].window[i].state = SENT then txn[c].window[i].state := READY; end;
        end;
      end;
    end;
  end;
end;

-- acknowledgement walker and the disable event

ruleset c: Ctx do
  rule "walker takes head record"
    walk_may_take(c)
  ==>
  var s: Slot;
  var status: Status;
  begin
    s := walk[c].list[0];
    alias n: records[s]; w: walk[c] do
      if w.broken then
        if n.trb != w.broken_trb then error "walk of an ended TRB reaches another TRB"; end;
        if n.last then walk_clear(c); end;
      elsif n.acked | WALK_UNACKED & !n.dropped then
        if n.last then write_event(c, COMPLETE, n.trb, n.before + 1); end;
        w.after_drop := false;
      else
        status := walk_status(c, s);
        if status != n.status then
          error "event status is not that of the flush that dropped the packet";
        end;
        if !(ONE_EVENT_PER_FLUSH & w.after_drop) then
          write_event(c, status, n.trb, n.before);
        end;
        if ONE_EVENT_PER_FLUSH then w.after_drop := true; end;
        if !n.last then
          w.broken := true;
          w.broken_trb := n.trb;
          w.broken_before := n.before;
        end;
      end;
    end;
    forget(s);
    list_pop(c);
  end;

  rule "disable event"
    ring[c].disable_pending & !walk_may_take(c)
    & !exists i: 0..NUM_SLOTS-1 do i < answer_count & answers[i].ctx = c end
  ==>
    if walk[c].length > 0 then
      write_event(c, DISABLED, records[walk[c].list[0]].trb, records[walk[c].list[0]].before);
    elsif walk[c].broken & !DISABLE_USES_PROGRESS then
      if ring[c].deq != walk[c].broken_trb then error "ring left a TRB that a dropped record ended"; end;
      write_event(c, DISABLED, ring[c].deq, walk[c].broken_before);
    else
      write_event(c, DISABLED, ring[c].deq, ring[c].progress);
    end;
    for i: 0..NUM_SLOTS-1 do
      if i < walk[c].length then forget(walk[c].list[i]); end;
    end;
    undefine walk[c].list;
    walk[c].length := 0;
    walk_clear(c);
    ring[c].disable_pending := false;
    if command[c] = TXN_CONFIG then
      ring[c].enabled := true;
      ring[c].deq := TRBS;
      ring[c].progress := 0;
      ring[c].holding := false;
      if has_orphan(c) then ring[c].flush_code := COMPLETE; end;
      ring[c].latest_code := COMPLETE;
    end;
  end;

  rule "fetcher disables ring"
    command[c] = RING_DISABLE
  ==>
    ring[c].enabled := false;
    ring[c].disable_pending := true;
    command[c] := NONE;
  end;

  rule "transaction engine takes EP_CONFIG"
    command[c] = TXN_CONFIG & !ring[c].disable_pending
  ==>
    flush(c, DROPPED);
    command[c] := NONE;
  end;
end;

-- firmware and link

ruleset c: Ctx do
  rule "EP_HALT"
    !halt_used & txn[c].live & !txn[c].halted & command[c] = NONE
  ==>
    halt_used := true;
    flush(c, DROPPED);
    txn[c].halted := true;
  end;

  -- also stands for a SETUP on context 0, which flushes without a halt
  rule "EP_CLEAR_HALT"
    !clear_used & txn[c].live & command[c] = NONE
  ==>
    clear_used := true;
    flush(c, DROPPED);
    txn[c].halted := false;
  end;

  rule "EP_DISABLE"
    !disable_used & txn[c].live & ring[c].enabled & command[c] = NONE
  ==>
    disable_used := true;
    if CONTEXT_ZERO & c = 0 then
      ring[c].enabled := false;
      ring[c].disable_pending := true;
    else
      flush(c, DISABLED);
      txn[c].live := false;
      command[c] := RING_DISABLE;
    end;
  end;

  rule "EP_CONFIG on a live context"
    CONFIG_OVER_LIVE & !config_used & !disable_used & txn[c].live & ring[c].enabled
    & command[c] = NONE
  ==>
    config_used := true;
    disable_used := true;
    ring[c].enabled := false;
    ring[c].disable_pending := true;
    command[c] := TXN_CONFIG;
  end;
end;

rule "link reset"
  !reset_used
==>
  reset_used := true;
  for c: Ctx do
    flush(c, DROPPED);
  end;
end;

rule "round complete"
  round_complete()
==>
  for c: Ctx do check_context(c); end;
  start_round();
end;

-- checks

invariant "a record not yet acknowledged or dropped lies in a slot that its context holds"
  forall s: Slot do
    records[s].listed & !records[s].acked & !records[s].dropped
      -> owner[s] = ORPHAN | owner[s] = HELD & owner_ctx[s] = records[s].ctx
  end;

invariant "each context's list holds its own records once"
  forall c: Ctx do
    forall i: 0..NUM_SLOTS-1 do
      i < walk[c].length
        -> records[walk[c].list[i]].listed & records[walk[c].list[i]].ctx = c
           & forall j: 0..NUM_SLOTS-1 do
               j < walk[c].length & j != i -> walk[c].list[j] != walk[c].list[i]
             end
    end
  end;

invariant "every record is on its context's list"
  forall s: Slot do
    records[s].listed -> exists i: 0..NUM_SLOTS-1 do
      i < walk[records[s].ctx].length & walk[records[s].ctx].list[i] = s end
  end;

invariant "every held slot is in its context's window"
  forall s: Slot do
    owner[s] = HELD -> exists i: 0..WINDOW-1 do
      i < txn[owner_ctx[s]].count & txn[owner_ctx[s]].window[i].slot = s end
  end;

liveness "every round completes"
  CHECK_LIVENESS -> round_complete();
