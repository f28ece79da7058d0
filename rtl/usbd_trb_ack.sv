module usbd_trb_ack
  import usbd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 push_valid,
  input  logic [CTX_W-1:0]     push_ctx,
  input  logic [SLOT_W-1:0]    push_slot,
  input  logic [LEN_W-1:0]     push_len,
  input  logic                 push_last,
  input  logic                 push_ioc,
  input  logic [11:0]          push_index,
  input  logic [13:0]          push_before,

  input  in_note_t             note,

  // a new ring forgets the context's flush state
  input  logic                 config_valid,
  input  logic [CTX_W-1:0]     config_ctx,
  input  logic                 remove_valid,
  input  logic [CTX_W-1:0]     remove_ctx,

  input  logic [SLOT_W-1:0]    slot_probe,
  output logic                 slot_held,
  input  logic [CTX_W-1:0]     ctx_probe,
  output logic                 ctx_busy,
  output logic                 ctx_listed,
  output logic [11:0]          ctx_index,
  output logic [13:0]          ctx_before,
  output logic                 ctx_broken,
  output logic [13:0]          ctx_broken_before,

  output logic                 evt_valid,
  input  logic                 evt_grant,
  output logic [CTX_W-1:0]     evt_ctx,
  output logic [3:0]           evt_status,
  output logic [11:0]          evt_index,
  output logic [23:0]          evt_bytes,

  output logic                 busy
);

  // records, one per slot
  logic [NUM_SLOTS-1:0] listed;
  logic [NUM_SLOTS-1:0] acked;
  logic [NUM_SLOTS-1:0] dropped;
  logic [NUM_SLOTS-1:0] rec_last;
  logic [NUM_SLOTS-1:0] rec_ioc;
  logic [2:0]           rec_status [NUM_SLOTS];
  logic [CTX_W-1:0]     rec_ctx    [NUM_SLOTS];
  logic [SLOT_W-1:0]    rec_next   [NUM_SLOTS];
  logic [LEN_W-1:0]     rec_len    [NUM_SLOTS];
  logic [11:0]          rec_index  [NUM_SLOTS];
  logic [13:0]          rec_before [NUM_SLOTS];

  // lists, one per context
  logic [NUM_EP-1:0]    nonempty;
  logic [NUM_EP-1:0]    broken;
  logic [SLOT_W-1:0]    head       [NUM_EP];
  logic [SLOT_W-1:0]    tail       [NUM_EP];
  logic [2:0]           flush_code [NUM_EP];
  logic [13:0]          broken_before [NUM_EP];
  logic [NUM_EP-1:0]    holding;

  // walker
  logic                 walk_busy;
  logic [CTX_W-1:0]     walk_ctx;
  logic [SLOT_W-1:0]    walk_slot;
  logic [CTX_W-1:0]     walk_last;

  logic [NUM_EP-1:0]    ready;
  logic [NUM_EP-1:0]    ready_above;
  logic [NUM_EP-1:0]    ready_choice;
  logic [CTX_W-1:0]     ready_pick;

  // A disable holds its dropped records until its own event removes them.
  // The rest of a TRB that lost a packet goes as if dropped, because the
  // event of the dropped packet has already ended that TRB.
  always_comb begin
    for (int c = 0; c < NUM_EP; c++) begin
      holding[c] = {1'b0, flush_code[c]} == EST_DISABLED;
      ready[c] = nonempty[c]
               & (broken[c] | acked[head[c]]
                  | (dropped[head[c]] & ({1'b0, rec_status[head[c]]} != EST_DISABLED)));
    end
  end

  assign ready_above = ready & ~((NUM_EP'(2) << walk_last) - NUM_EP'(1));
  assign ready_choice = (ready_above != '0) ? ready_above : ready;

  always_comb begin
    ready_pick = '0;
    for (int c = NUM_EP - 1; c >= 0; c--) begin
      if (ready_choice[c]) begin
        ready_pick = CTX_W'(c);
      end
    end
  end

  // the record in hand
  logic walk_acked;
  logic walk_ends;
  logic walk_event;
  logic walk_pop;

  assign walk_acked = acked[walk_slot] & ~broken[walk_ctx];
  assign walk_ends = rec_last[walk_slot];
  assign walk_event = walk_acked ? (walk_ends & rec_ioc[walk_slot]) : ~broken[walk_ctx];
  assign walk_pop = walk_busy & (~walk_event | evt_grant);

  assign evt_valid = walk_busy & walk_event;
  assign evt_ctx = walk_ctx;
  assign evt_index = rec_index[walk_slot];
  assign evt_status = walk_acked ? EST_SUCCESS : {1'b0, rec_status[walk_slot]};
  assign evt_bytes = {rec_before[walk_slot], 10'd0}
                   + (walk_acked ? {13'd0, rec_len[walk_slot]} : 24'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_busy <= 1'b0;
      walk_ctx <= '0;
      walk_slot <= '0;
      walk_last <= CTX_W'(NUM_EP - 1);
    end else if (walk_busy) begin
      if (walk_pop) begin
        walk_busy <= 1'b0;
      end
    end else if (ready != '0) begin
      walk_busy <= 1'b1;
      walk_ctx <= ready_pick;
      walk_slot <= head[ready_pick];
      walk_last <= ready_pick;
    end
  end

  // record fields
  always_ff @(posedge clk) begin
    if (push_valid) begin
      rec_ctx[push_slot] <= push_ctx;
      rec_len[push_slot] <= push_len;
      rec_index[push_slot] <= push_index;
      rec_before[push_slot] <= push_before;
      rec_last[push_slot] <= push_last;
      rec_ioc[push_slot] <= push_ioc;
    end
    if (push_valid && nonempty[push_ctx] && !(walk_pop && walk_ctx == push_ctx && tail[walk_ctx] == walk_slot)) begin
      rec_next[tail[push_ctx]] <= push_slot;
    end
  end

  // record states
  always_ff @(posedge clk) begin
    if (rst) begin
      listed <= '0;
      acked <= '0;
      dropped <= '0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        rec_status[s] <= '0;
      end
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (push_valid && push_slot == SLOT_W'(s)) begin
          listed[s] <= 1'b1;
          acked[s] <= 1'b0;
          dropped[s] <= 1'b0;
        end else begin
          if ((walk_pop && walk_slot == SLOT_W'(s))
              || (remove_valid && rec_ctx[s] == remove_ctx)) begin
            listed[s] <= 1'b0;
          end
          if (listed[s] && note.ack[s]) begin
            acked[s] <= 1'b1;
          end
          // a record keeps the status of the flush that dropped it first
          if (listed[s] && !acked[s] && !dropped[s]) begin
            if (note.drop[s]) begin
              dropped[s] <= 1'b1;
              rec_status[s] <= flush_code[rec_ctx[s]];
            end else if (note.flush && rec_ctx[s] == note.ctx) begin
              dropped[s] <= 1'b1;
              rec_status[s] <= holding[rec_ctx[s]] ? EST_DISABLED[2:0] : note.status[2:0];
            end
          end
        end
      end
    end
  end

  // list heads and tails, and each context's flush state
  always_ff @(posedge clk) begin
    if (rst) begin
      nonempty <= '0;
      broken <= '0;
      for (int c = 0; c < NUM_EP; c++) begin
        head[c] <= '0;
        tail[c] <= '0;
        flush_code[c] <= '0;
        broken_before[c] <= '0;
      end
    end else begin
      for (int c = 0; c < NUM_EP; c++) begin
        logic pop_here;
        logic push_here;
        pop_here = walk_pop && walk_ctx == CTX_W'(c);
        push_here = push_valid && push_ctx == CTX_W'(c);

        if (remove_valid && remove_ctx == CTX_W'(c)) begin
          nonempty[c] <= 1'b0;
        end else if (push_here) begin
          tail[c] <= push_slot;
          if (!nonempty[c] || (pop_here && tail[c] == walk_slot)) begin
            head[c] <= push_slot;
          end else if (pop_here) begin
            head[c] <= rec_next[walk_slot];
          end
          nonempty[c] <= 1'b1;
        end else if (pop_here) begin
          head[c] <= rec_next[walk_slot];
          if (tail[c] == walk_slot) begin
            nonempty[c] <= 1'b0;
          end
        end

        if ((config_valid && config_ctx == CTX_W'(c)) || (remove_valid && remove_ctx == CTX_W'(c))) begin
          broken[c] <= 1'b0;
        end else if (pop_here) begin
          if (walk_ends) begin
            broken[c] <= 1'b0;
          end else if (!walk_acked && !broken[c]) begin
            broken[c] <= 1'b1;
            broken_before[c] <= rec_before[walk_slot];
          end
        end

        // a disable's code stays until the ring is configured again
        if (config_valid && config_ctx == CTX_W'(c)) begin
          flush_code[c] <= '0;
        end else if (note.flush && note.ctx == CTX_W'(c) && !holding[c]) begin
          flush_code[c] <= note.status[2:0];
        end
      end
    end
  end

  // probes for the prefetch port and the disable event
  assign slot_held = listed[slot_probe];
  assign ctx_busy = ready[ctx_probe] | (walk_busy & (walk_ctx == ctx_probe));
  assign ctx_listed = nonempty[ctx_probe];
  assign ctx_index = rec_index[head[ctx_probe]];
  assign ctx_before = rec_before[head[ctx_probe]];
  assign ctx_broken = broken[ctx_probe];
  assign ctx_broken_before = broken_before[ctx_probe];

  assign busy = walk_busy | (ready != '0);

  walk_head_listed: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    walk_busy |-> listed[walk_slot] && rec_ctx[walk_slot] == walk_ctx);

  push_slot_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    push_valid |-> !listed[push_slot] || (walk_pop && walk_slot == push_slot));

endmodule
