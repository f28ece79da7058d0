-- sizes
const
  CONTEXTS: 2;
  NUM_SLOTS: 3;
  TRBS: 2;
  WINDOW: 2;
  ERRORS: 1;

  -- packets of each TRB, 0 for a zero-length TRB (one packet of 0 bytes)
  LENGTH_0_0: 2;
  LENGTH_0_1: 0;
  LENGTH_1_0: 1;
  LENGTH_1_1: 2;

  -- cases left out of the passing run
  RESUME_AFTER_LOSS: false;
  FLUSH_AND_DISABLE: false;
  CONFIG_OVER_LIVE: false;
  CONTEXT_ZERO: false;

  -- fault switch
  WALK_UNACKED: false;

  CHECK_LIVENESS: false;

type
  Ctx: 0..CONTEXTS-1;
  Slot: scalarset(NUM_SLOTS);
  TrbIndex: 0..TRBS-1;
  Position: 0..TRBS;
  PacketIndex: 0..1;
  Packets: 0..2;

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
    flush_status: Status;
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
  end;

  Walk: record
    list: array [0..NUM_SLOTS-1] of Slot;
    length: 0..NUM_SLOTS;
    after_drop: boolean;
    broken: boolean;
    broken_trb: TrbIndex;
  end;

  Answer: record
    ctx: Ctx;
    slot: Slot;
    no_trb: boolean;
  end;

  Report: record
    count: 0..TRBS+2;
    trb: Position;
    packets: Packets;
    status: Status;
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
  reported_missing: array [Ctx] of array [TrbIndex] of array [PacketIndex] of boolean;
  dropped_packet: array [Ctx] of array [TrbIndex] of array [PacketIndex] of boolean;
  ended: array [Ctx] of array [TrbIndex] of boolean;
  completed: array [Ctx] of array [TrbIndex] of boolean;
  report: array [Ctx] of Report;
  lost: array [Ctx] of boolean;
  lost_in_round: array [Ctx] of boolean;
  flushed_in_round: array [Ctx] of boolean;
  disabling: array [Ctx] of boolean;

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

-- events

procedure write_event(c: Ctx; status: Status; t: Position; packets: Packets);
begin
  alias r: report[c] do
    if r.count > 0 then
      if t < r.trb then error "events of one context out of TRB order"; end;
      if t = r.trb & (packets != r.packets | status = COMPLETE) then
        error "two events for one TRB that disagree";
      end;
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
      if status = COMPLETE then
        if packets != trb_packets(c, t) then
          error "TRB_COMPLETE before the last packet was acknowledged";
        end;
        completed[c][t] := true;
      else
        if packets >= trb_packets(c, t) then error "flush event names a TRB acknowledged in full"; end;
        reported_missing[c][t][packets] := true;
        ended[c][t] := true;
      end;
    elsif packets != 0 then
      error "event names bytes past the end of the ring";
    end;

    if r.count < TRBS + 2 then r.count := r.count + 1; end;
    r.trb := t;
    r.packets := packets;
    r.status := status;
  end;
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
  if records[s].listed & !records[s].acked then
    if !records[s].dropped then
      records[s].dropped := true;
      records[s].status := status;
      dropped_packet[records[s].ctx][records[s].trb][records[s].before] := true;
      lost[records[s].ctx] := true;
      lost_in_round[records[s].ctx] := true;
    end;
  end;
end;

function walk_may_take(c: Ctx): boolean;
var s: Slot;
begin
  if walk[c].length = 0 then return false; end;
  s := walk[c].list[0];
  return records[s].acked
       | records[s].dropped & records[s].status != DISABLED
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

procedure flush(c: Ctx; status: Status);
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
    x.flush_status := status;
  end;
  lost[c] := false;
  flushed_in_round[c] := true;
  for s: Slot do
    if records[s].listed then
      if records[s].ctx = c then drop_record(s, status); end;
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
    txn[c].flush_status := DROPPED;
    undefine walk[c].list;
    walk[c].length := 0;
    walk[c].after_drop := false;
    walk[c].broken := false;
    undefine walk[c].broken_trb;
    ring[c].enabled := true;
    ring[c].deq := 0;
    ring[c].progress := 0;
    ring[c].disable_pending := false;
    command[c] := NONE;
    undefine report[c];
    report[c].count := 0;
    lost[c] := false;
    lost_in_round[c] := false;
    flushed_in_round[c] := false;
    disabling[c] := false;
    for t: TrbIndex do
      ended[c][t] := false;
      completed[c][t] := false;
      for k: PacketIndex do
        acked[c][t][k] := false;
        read[c][t][k] := false;
        reported_missing[c][t][k] := false;
        dropped_packet[c][t][k] := false;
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
       & (!ring_has_trb(c) | !txn[c].live | txn[c].halted
          | !RESUME_AFTER_LOSS & lost_in_round[c]);
end;

function round_complete(): boolean;
begin
  return !pf_valid & answer_count = 0
       & (forall s: Slot do owner[s] = FREE end)
       & (forall c: Ctx do context_idle(c) end);
end;

-- A context whose last flush lost packets ends with an event that names the
-- first packet not acknowledged. Every packet read before that point is
-- acknowledged, except in a TRB that an earlier event ended, and none after
-- it is, except the rest of the TRB that the event ends.
procedure check_context(c: Ctx);
var end_trb: Position;
var end_packet: Packets;
var before_end: boolean;
begin
  for t: TrbIndex do
    if !ended[c][t] & !completed[c][t]
       & (forall k: PacketIndex do k >= trb_packets(c, t) | acked[c][t][k] end) then
      error "TRB acknowledged in full without TRB_COMPLETE";
    end;
  end;

  if !lost[c] | ring_has_trb(c) & txn[c].live & !txn[c].halted then return; end;
  if report[c].count = 0 then error "packets lost without an event"; end;

  if report[c].status = COMPLETE then
    end_trb := report[c].trb + 1;
    end_packet := 0;
  else
    end_trb := report[c].trb;
    end_packet := report[c].packets;
  end;

  for t: TrbIndex do
    for k: PacketIndex do
      if read[c][t][k] then
        before_end := t < end_trb | t = end_trb & k < end_packet;
        if before_end & !acked[c][t][k] & !ended[c][t] then
          error "packet before the ending event not acknowledged";
        end;
        if !before_end & acked[c][t][k] & !(t = end_trb & ended[c][t]) then
          error "packet after the ending event acknowledged";
        end;
      end;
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
    & (RESUME_AFTER_LOSS | !lost_in_round[c])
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
    & (!bad | errors_used < ERRORS & !answers[0].no_trb
              & (FLUSH_AND_DISABLE | !disabling[answers[0].ctx]))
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
      drop_record(a.slot, txn[a.ctx].flush_status);
      free_slot(a.slot);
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
          if reported_missing[c][t][k] then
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
  begin
    s := walk[c].list[0];
    alias n: records[s]; w: walk[c] do
      if w.broken & w.broken_trb = n.trb then
        if n.acked & !ended[c][n.trb] then
          error "TRB goes on after a lost packet without an event naming it";
        end;
        if n.last then
          w.broken := false;
          undefine w.broken_trb;
        end;
        w.after_drop := !n.acked;
      elsif n.acked | WALK_UNACKED & !n.dropped then
        if exists k: PacketIndex do k < n.before & dropped_packet[c][n.trb][k] end then
          error "TRB goes on after a lost packet without an event naming it";
        end;
        if n.last then write_event(c, COMPLETE, n.trb, n.before + 1); end;
        w.after_drop := false;
      else
        if !w.after_drop then write_event(c, n.status, n.trb, n.before); end;
        w.after_drop := true;
        if !n.last then
          w.broken := true;
          w.broken_trb := n.trb;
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
    else
      write_event(c, DISABLED, ring[c].deq, ring[c].progress);
    end;
    lost[c] := true;
    for i: 0..NUM_SLOTS-1 do
      if i < walk[c].length then forget(walk[c].list[i]); end;
    end;
    undefine walk[c].list;
    walk[c].length := 0;
    walk[c].after_drop := false;
    walk[c].broken := false;
    undefine walk[c].broken_trb;
    ring[c].disable_pending := false;
    if command[c] = TXN_CONFIG then
      ring[c].enabled := true;
      ring[c].deq := TRBS;
      ring[c].progress := 0;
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
    & (FLUSH_AND_DISABLE | !disabling[c])
  ==>
    halt_used := true;
    flush(c, DROPPED);
    txn[c].halted := true;
  end;

  -- also stands for a SETUP on context 0, which flushes without a halt
  rule "EP_CLEAR_HALT"
    !clear_used & txn[c].live & command[c] = NONE
    & (FLUSH_AND_DISABLE | !disabling[c])
  ==>
    clear_used := true;
    flush(c, DROPPED);
    txn[c].halted := false;
  end;

  rule "EP_DISABLE"
    !disable_used & txn[c].live & ring[c].enabled & command[c] = NONE
    & (FLUSH_AND_DISABLE | !lost_in_round[c] & !(CONTEXT_ZERO & c = 0 & flushed_in_round[c]))
  ==>
    disable_used := true;
    disabling[c] := true;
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
    & command[c] = NONE & (FLUSH_AND_DISABLE | !lost_in_round[c])
  ==>
    config_used := true;
    disable_used := true;
    disabling[c] := true;
    ring[c].enabled := false;
    ring[c].disable_pending := true;
    command[c] := TXN_CONFIG;
  end;
end;

rule "link reset"
  !reset_used & (FLUSH_AND_DISABLE | !disable_used)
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
