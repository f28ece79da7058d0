diff --git a/rtl/usbd.sv b/rtl/usbd.sv
index 76bff9b..dd7d2ec 100644
--- a/rtl/usbd.sv
+++ b/rtl/usbd.sv
@@ -330,6 +330,7 @@ module usbd
   logic in_pkt_valid;
   logic in_pkt_ready;
   in_pkt_t in_pkt;
+  in_note_t in_note;
   logic out_pkt_valid;
   logic out_pkt_ready;
   out_pkt_t out_pkt;
@@ -388,6 +389,7 @@ module usbd
     .in_pkt_valid     (in_pkt_valid),
     .in_pkt_ready     (in_pkt_ready),
     .in_pkt           (in_pkt),
+    .in_note          (in_note),
     .out_pkt_valid    (out_pkt_valid),
     .out_pkt_ready    (out_pkt_ready),
     .out_pkt          (out_pkt),
@@ -428,6 +430,7 @@ module usbd
     .in_pkt_valid    (in_pkt_valid),
     .in_pkt_ready    (in_pkt_ready),
     .in_pkt          (in_pkt),
+    .in_note         (in_note),
     .out_pkt_valid   (out_pkt_valid),
     .out_pkt_ready   (out_pkt_ready),
     .out_pkt         (out_pkt),
diff --git a/rtl/usbd_pkg.sv b/rtl/usbd_pkg.sv
index dab1759..4c42ed4 100644
--- a/rtl/usbd_pkg.sv
+++ b/rtl/usbd_pkg.sv
@@ -47,6 +47,7 @@ package usbd_pkg;
   localparam logic [3:0] EST_DMA_ERROR = 4'd2;
   localparam logic [3:0] EST_CUT_OFF = 4'd3;
   localparam logic [3:0] EST_DISABLED = 4'd4;
+  localparam logic [3:0] EST_DROPPED = 4'd5;
 
   // endpoint configuration operations
   localparam logic [2:0] EPOP_CONFIG = 3'd0;
@@ -110,6 +111,15 @@ package usbd_pkg;
     logic cut;
   } in_pkt_t;
 
+  // IN packets acknowledged by the host or dropped, and flushed contexts
+  typedef struct packed {
+    logic [NUM_SLOTS-1:0] ack;
+    logic [NUM_SLOTS-1:0] drop;
+    logic flush;
+    logic [CTX_W-1:0] ctx;
+    logic [3:0] status;
+  } in_note_t;
+
   typedef struct packed {
     logic [CTX_W-1:0] ctx;
     logic [SLOT_W-1:0] slot;
diff --git a/rtl/usbd_trb.sv b/rtl/usbd_trb.sv
index 3b4481f..61c9b4a 100644
--- a/rtl/usbd_trb.sv
+++ b/rtl/usbd_trb.sv
@@ -12,6 +12,7 @@ module usbd_trb
   output logic                   in_pkt_valid,
   input  logic                   in_pkt_ready,
   output in_pkt_t                in_pkt,
+  input  in_note_t               in_note,
   input  logic                   out_pkt_valid,
   output logic                   out_pkt_ready,
   input  out_pkt_t               out_pkt,
@@ -86,7 +87,9 @@ module usbd_trb
   logic                out_accept;
   logic                ring_accept;
 
-  assign pf_accept = pf_cmd_valid & ~pf_full & txn_on;
+  logic slot_held;
+
+  assign pf_accept = pf_cmd_valid & ~pf_full & ~slot_held & txn_on;
   assign out_accept = out_pkt_valid & out_pkt_ready & txn_on;
   assign ring_accept = ring_cfg_valid & ring_ready_q & txn_on;
 
@@ -115,7 +118,9 @@ module usbd_trb
     end
   end
 
-  assign pf_cmd_ready = ~pf_full;
+  // a slot comes back for a prefetch only once its last packet's record has
+  // left the acknowledgement lists
+  assign pf_cmd_ready = ~pf_full & ~slot_held;
   assign ring_cfg_ready = ring_ready_q;
 
   logic              park_valid;
@@ -310,8 +315,10 @@ module usbd_trb
   assign ring_pop = seq_decide & (seq_op == OP_RING)
                   & ((ring_cfg.op != RINGOP_CONFIG) | ring_config_now);
 
+  logic ack_ctx_busy;
+
   assign seq_event_req = seq_decide & (seq_op == OP_EVENT)
-                       & (read_disable_pending | read_error_pending);
+                       & ((read_disable_pending & ~ack_ctx_busy) | read_error_pending);
   // a packet or TRB read leaves in the cycle that it takes the dma port
   assign io_dma = ~seq_no_trb & (calc_len != '0);
   assign seq_dma_want = ((seq_state == SEQ_WRITE) & io_op & io_dma)
@@ -736,9 +743,9 @@ module usbd_trb
     .push_len     (seq_no_trb ? '0 : calc_len),
     .push_dma     (io_dma),
     .push_error   (seq_no_trb),
-    .push_last    (~seq_no_trb & calc_last),
-    .push_ioc     (trb_ioc),
-    .push_partial (calc_partial),
+    .push_last    (1'b0),
+    .push_ioc     (1'b0),
+    .push_partial (1'b0),
     .push_index   (read_deq),
     .push_bytes   (calc_progress),
     .push_room    (in_push_room),
@@ -754,18 +761,60 @@ module usbd_trb
     .ans_len      (in_pkt.len),
     .ans_error    (in_ans_error),
     .ans_cut      (in_pkt.cut),
+    .evt_valid    (),
+    .evt_grant    (1'b0),
+    .evt_ctx      (),
+    .evt_status   (),
+    .evt_index    (),
+    .evt_bytes    (),
+    .inflight     (in_inflight),
+    .busy         (in_busy)
+  );
+
+  assign in_pkt.error = in_ans_error;
+
+  // IN TRB completions follow the host's acknowledgements
+  logic       ack_listed;
+  logic [11:0] ack_index;
+  logic [13:0] ack_before;
+  logic       ack_broken;
+  logic [13:0] ack_broken_before;
+  logic       ack_busy;
+
+  usbd_trb_ack u_ack (
+    .clk          (clk),
+    .rst          (rst),
+    .push_valid   (io_write && seq_op == OP_IN),
+    .push_ctx     (seq_ctx),
+    .push_slot    (seq_slot),
+    .push_len     (calc_len),
+    .push_last    (calc_last),
+    .push_ioc     (trb_ioc),
+    .push_index   (read_deq),
+    .push_before  (read_progress[23:10]),
+    .note         (in_note),
+    .config_valid (ring_config_now),
+    .config_ctx   (seq_ctx),
+    .remove_valid (seq_event_grant && read_disable_pending),
+    .remove_ctx   (seq_ctx),
+    .slot_probe   (pf_cmd.slot),
+    .slot_held    (slot_held),
+    .ctx_probe    (seq_ctx),
+    .ctx_busy     (ack_ctx_busy),
+    .ctx_listed   (ack_listed),
+    .ctx_index    (ack_index),
+    .ctx_before   (ack_before),
+    .ctx_broken   (ack_broken),
+    .ctx_broken_before (ack_broken_before),
     .evt_valid    (in_evt_valid),
     .evt_grant    (in_evt_grant),
     .evt_ctx      (in_evt_ctx),
     .evt_status   (in_evt_status),
     .evt_index    (in_evt_index),
     .evt_bytes    (in_evt_bytes),
-    .inflight     (in_inflight),
-    .busy         (in_busy)
+    .busy         (ack_busy)
   );
 
-  assign in_pkt.error = in_ans_error;
-
   usbd_trb_queue u_out_queue (
     .clk          (clk),
     .rst          (rst),
@@ -879,8 +928,14 @@ module usbd_trb
         if (read_disable_pending) begin
           own_type <= EVT_TRB_COMPLETE;
           own_status <= EST_DISABLED;
-          own_index <= read_deq;
-          own_bytes <= read_progress;
+          own_index <= ack_listed ? ack_index : read_deq;
+          if (ack_broken) begin
+            own_bytes <= {ack_broken_before, 10'd0};
+          end else if (ack_listed) begin
+            own_bytes <= {ack_before, 10'd0};
+          end else begin
+            own_bytes <= read_progress;
+          end
         end else begin
           own_type <= EVT_EP_ERROR;
           own_status <= EST_DMA_ERROR;
@@ -1036,7 +1091,7 @@ module usbd_trb
   assign work = pf_full | park_busy | ring_cfg_valid | (seq_state != SEQ_IDLE)
               | in_busy | out_busy | load_busy | own_valid | evt_busy
               | (fetch_need != '0) | (disable_pending != '0) | (error_pending != '0)
-              | cpl_valid_q | dma_valid_q;
+              | cpl_valid_q | dma_valid_q | ack_busy;
 
   always_comb begin
     wake = '0;
diff --git a/rtl/usbd_trb_ack.sv b/rtl/usbd_trb_ack.sv
new file mode 100644
index 0000000..e984e16
--- /dev/null
+++ b/rtl/usbd_trb_ack.sv
@@ -0,0 +1,263 @@
+module usbd_trb_ack
+  import usbd_pkg::*;
+(
+  input  logic                 clk,
+  input  logic                 rst,
+
+  input  logic                 push_valid,
+  input  logic [CTX_W-1:0]     push_ctx,
+  input  logic [SLOT_W-1:0]    push_slot,
+  input  logic [LEN_W-1:0]     push_len,
+  input  logic                 push_last,
+  input  logic                 push_ioc,
+  input  logic [11:0]          push_index,
+  input  logic [13:0]          push_before,
+
+  input  in_note_t             note,
+
+  // a new ring forgets the context's flush state
+  input  logic                 config_valid,
+  input  logic [CTX_W-1:0]     config_ctx,
+  input  logic                 remove_valid,
+  input  logic [CTX_W-1:0]     remove_ctx,
+
+  input  logic [SLOT_W-1:0]    slot_probe,
+  output logic                 slot_held,
+  input  logic [CTX_W-1:0]     ctx_probe,
+  output logic                 ctx_busy,
+  output logic                 ctx_listed,
+  output logic [11:0]          ctx_index,
+  output logic [13:0]          ctx_before,
+  output logic                 ctx_broken,
+  output logic [13:0]          ctx_broken_before,
+
+  output logic                 evt_valid,
+  input  logic                 evt_grant,
+  output logic [CTX_W-1:0]     evt_ctx,
+  output logic [3:0]           evt_status,
+  output logic [11:0]          evt_index,
+  output logic [23:0]          evt_bytes,
+
+  output logic                 busy
+);
+
+  // records, one per slot
+  logic [NUM_SLOTS-1:0] listed;
+  logic [NUM_SLOTS-1:0] acked;
+  logic [NUM_SLOTS-1:0] dropped;
+  logic [NUM_SLOTS-1:0] rec_last;
+  logic [NUM_SLOTS-1:0] rec_ioc;
+  logic [2:0]           rec_status [NUM_SLOTS];
+  logic [CTX_W-1:0]     rec_ctx    [NUM_SLOTS];
+  logic [SLOT_W-1:0]    rec_next   [NUM_SLOTS];
+  logic [LEN_W-1:0]     rec_len    [NUM_SLOTS];
+  logic [11:0]          rec_index  [NUM_SLOTS];
+  logic [13:0]          rec_before [NUM_SLOTS];
+
+  // lists, one per context
+  logic [NUM_EP-1:0]    nonempty;
+  logic [NUM_EP-1:0]    broken;
+  logic [SLOT_W-1:0]    head       [NUM_EP];
+  logic [SLOT_W-1:0]    tail       [NUM_EP];
+  logic [2:0]           flush_code [NUM_EP];
+  logic [13:0]          broken_before [NUM_EP];
+  logic [NUM_EP-1:0]    holding;
+
+  // walker
+  logic                 walk_busy;
+  logic [CTX_W-1:0]     walk_ctx;
+  logic [SLOT_W-1:0]    walk_slot;
+  logic [CTX_W-1:0]     walk_last;
+
+  logic [NUM_EP-1:0]    ready;
+  logic [NUM_EP-1:0]    ready_above;
+  logic [NUM_EP-1:0]    ready_choice;
+  logic [CTX_W-1:0]     ready_pick;
+
+  // A disable holds its dropped records until its own event removes them.
+  // The rest of a TRB that lost a packet goes as if dropped, because the
+  // event of the dropped packet has already ended that TRB.
+  always_comb begin
+    for (int c = 0; c < NUM_EP; c++) begin
+      holding[c] = {1'b0, flush_code[c]} == EST_DISABLED;
+      ready[c] = nonempty[c]
+               & (broken[c] | acked[head[c]]
+                  | (dropped[head[c]] & ({1'b0, rec_status[head[c]]} != EST_DISABLED)));
+    end
+  end
+
+  assign ready_above = ready & ~((NUM_EP'(2) << walk_last) - NUM_EP'(1));
+  assign ready_choice = (ready_above != '0) ? ready_above : ready;
+
+  always_comb begin
+    ready_pick = '0;
+    for (int c = NUM_EP - 1; c >= 0; c--) begin
+      if (ready_choice[c]) begin
+        ready_pick = CTX_W'(c);
+      end
+    end
+  end
+
+  // the record in hand
+  logic walk_acked;
+  logic walk_ends;
+  logic walk_event;
+  logic walk_pop;
+
+  assign walk_acked = acked[walk_slot] & ~broken[walk_ctx];
+  assign walk_ends = rec_last[walk_slot];
+  assign walk_event = walk_acked ? (walk_ends & rec_ioc[walk_slot]) : ~broken[walk_ctx];
+  assign walk_pop = walk_busy & (~walk_event | evt_grant);
+
+  assign evt_valid = walk_busy & walk_event;
+  assign evt_ctx = walk_ctx;
+  assign evt_index = rec_index[walk_slot];
+  assign evt_status = walk_acked ? EST_SUCCESS : {1'b0, rec_status[walk_slot]};
+  assign evt_bytes = {rec_before[walk_slot], 10'd0}
+                   + (walk_acked ? {13'd0, rec_len[walk_slot]} : 24'd0);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      walk_busy <= 1'b0;
+      walk_ctx <= '0;
+      walk_slot <= '0;
+      walk_last <= CTX_W'(NUM_EP - 1);
+    end else if (walk_busy) begin
+      if (walk_pop) begin
+        walk_busy <= 1'b0;
+      end
+    end else if (ready != '0) begin
+      walk_busy <= 1'b1;
+      walk_ctx <= ready_pick;
+      walk_slot <= head[ready_pick];
+      walk_last <= ready_pick;
+    end
+  end
+
+  // record fields
+  always_ff @(posedge clk) begin
+    if (push_valid) begin
+      rec_ctx[push_slot] <= push_ctx;
+      rec_len[push_slot] <= push_len;
+      rec_index[push_slot] <= push_index;
+      rec_before[push_slot] <= push_before;
+      rec_last[push_slot] <= push_last;
+      rec_ioc[push_slot] <= push_ioc;
+    end
+    if (push_valid && nonempty[push_ctx] && !(walk_pop && walk_ctx == push_ctx && tail[walk_ctx] == walk_slot)) begin
+      rec_next[tail[push_ctx]] <= push_slot;
+    end
+  end
+
+  // record states
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      listed <= '0;
+      acked <= '0;
+      dropped <= '0;
+      for (int s = 0; s < NUM_SLOTS; s++) begin
+        rec_status[s] <= '0;
+      end
+    end else begin
+      for (int s = 0; s < NUM_SLOTS; s++) begin
+        if (push_valid && push_slot == SLOT_W'(s)) begin
+          listed[s] <= 1'b1;
+          acked[s] <= 1'b0;
+          dropped[s] <= 1'b0;
+        end else begin
+          if ((walk_pop && walk_slot == SLOT_W'(s))
+              || (remove_valid && rec_ctx[s] == remove_ctx)) begin
+            listed[s] <= 1'b0;
+          end
+          if (listed[s] && note.ack[s]) begin
+            acked[s] <= 1'b1;
+          end
+          // a record keeps the status of the flush that dropped it first
+          if (listed[s] && !acked[s] && !dropped[s]) begin
+            if (note.drop[s]) begin
+              dropped[s] <= 1'b1;
+              rec_status[s] <= flush_code[rec_ctx[s]];
+            end else if (note.flush && rec_ctx[s] == note.ctx) begin
+              dropped[s] <= 1'b1;
+              rec_status[s] <= holding[rec_ctx[s]] ? EST_DISABLED[2:0] : note.status[2:0];
+            end
+          end
+        end
+      end
+    end
+  end
+
+  // list heads and tails, and each context's flush state
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      nonempty <= '0;
+      broken <= '0;
+      for (int c = 0; c < NUM_EP; c++) begin
+        head[c] <= '0;
+        tail[c] <= '0;
+        flush_code[c] <= '0;
+        broken_before[c] <= '0;
+      end
+    end else begin
+      for (int c = 0; c < NUM_EP; c++) begin
+        logic pop_here;
+        logic push_here;
+        pop_here = walk_pop && walk_ctx == CTX_W'(c);
+        push_here = push_valid && push_ctx == CTX_W'(c);
+
+        if (remove_valid && remove_ctx == CTX_W'(c)) begin
+          nonempty[c] <= 1'b0;
+        end else if (push_here) begin
+          tail[c] <= push_slot;
+          if (!nonempty[c] || (pop_here && tail[c] == walk_slot)) begin
+            head[c] <= push_slot;
+          end else if (pop_here) begin
+            head[c] <= rec_next[walk_slot];
+          end
+          nonempty[c] <= 1'b1;
+        end else if (pop_here) begin
+          head[c] <= rec_next[walk_slot];
+          if (tail[c] == walk_slot) begin
+            nonempty[c] <= 1'b0;
+          end
+        end
+
+        if ((config_valid && config_ctx == CTX_W'(c)) || (remove_valid && remove_ctx == CTX_W'(c))) begin
+          broken[c] <= 1'b0;
+        end else if (pop_here) begin
+          if (walk_ends) begin
+            broken[c] <= 1'b0;
+          end else if (!walk_acked && !broken[c]) begin
+            broken[c] <= 1'b1;
+            broken_before[c] <= rec_before[walk_slot];
+          end
+        end
+
+        // a disable's code stays until the ring is configured again
+        if (config_valid && config_ctx == CTX_W'(c)) begin
+          flush_code[c] <= '0;
+        end else if (note.flush && note.ctx == CTX_W'(c) && !holding[c]) begin
+          flush_code[c] <= note.status[2:0];
+        end
+      end
+    end
+  end
+
+  // probes for the prefetch port and the disable event
+  assign slot_held = listed[slot_probe];
+  assign ctx_busy = ready[ctx_probe] | (walk_busy & (walk_ctx == ctx_probe));
+  assign ctx_listed = nonempty[ctx_probe];
+  assign ctx_index = rec_index[head[ctx_probe]];
+  assign ctx_before = rec_before[head[ctx_probe]];
+  assign ctx_broken = broken[ctx_probe];
+  assign ctx_broken_before = broken_before[ctx_probe];
+
+  assign busy = walk_busy | (ready != '0);
+
+  walk_head_listed: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+    walk_busy |-> listed[walk_slot] && rec_ctx[walk_slot] == walk_ctx);
+
+  push_slot_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+    push_valid |-> !listed[push_slot] || (walk_pop && walk_slot == push_slot));
+
+endmodule
diff --git a/rtl/usbd_txn.sv b/rtl/usbd_txn.sv
index e0244b9..f285fe2 100644
--- a/rtl/usbd_txn.sv
+++ b/rtl/usbd_txn.sv
@@ -37,6 +37,7 @@ module usbd_txn
   input  logic                    in_pkt_valid,
   output logic                    in_pkt_ready,
   input  in_pkt_t                 in_pkt,
+  output in_note_t                in_note,
   output logic                    out_pkt_valid,
   input  logic                    out_pkt_ready,
   output out_pkt_t                out_pkt,
@@ -725,6 +726,10 @@ module usbd_txn
   logic drop;
   logic retry_new;
   logic order_pop;
+  logic [NUM_SLOTS-1:0] note_ack;
+  logic [NUM_SLOTS-1:0] note_drop;
+  logic note_flush;
+  logic [3:0] note_status;
 
   always_comb begin
     logic [3:0] ep;
@@ -766,6 +771,10 @@ module usbd_txn
     drop = 1'b0;
     retry_new = 1'b0;
     order_pop = 1'b0;
+    note_ack = '0;
+    note_drop = '0;
+    note_flush = 1'b0;
+    note_status = EST_DROPPED;
     flush = 1'b0;
     out_ack = 1'b0;
 
@@ -798,6 +807,7 @@ module usbd_txn
               end else begin
                 // acknowledge, then reissue or send
                 release_mask = acked_mask;
+                note_ack = acked_mask;
                 nxt.ack_seq = s2_hdr.seq;
                 nxt.wanted = s2_hdr.nump != '0;
                 if (all_acked) begin
@@ -942,6 +952,7 @@ module usbd_txn
                   evt_new_valid = 1'b1;
                   evt_new_type = EVT_SETUP;
                   flush = 1'b1;
+                  note_flush = 1'b1;
                   nxt = cleared(cur, 1'b0);
                   nxt.ctrl_in = s2_data0[7] & (s2_data0[63:48] != '0);
                 end
@@ -976,6 +987,8 @@ module usbd_txn
               EPOP_CONFIG, EPOP_DISABLE, EPOP_HALT, EPOP_CLEAR_HALT: begin
                 if (s2_op != EPOP_CONFIG || s2_idx != '0) begin
                   flush = 1'b1;
+                  note_flush = 1'b1;
+                  note_status = (s2_op == EPOP_DISABLE) ? EST_DISABLED : EST_DROPPED;
                   pend_retarget = 1'b1;
                   nxt = cleared(cur, s2_op == EPOP_HALT);
                 end
@@ -996,6 +1009,7 @@ module usbd_txn
           if (!s2_has_ctx || orphan[s2_slot]) begin
             release_mask = slot_bit(s2_slot);
             orphan_clear = slot_bit(s2_slot);
+            note_drop = slot_bit(s2_slot);
           end else if (s2_error) begin
             release_mask = slot_bit(s2_slot) | fresh_mask;
             park_mask = sent_mask | linked_mask;
@@ -1004,12 +1018,15 @@ module usbd_txn
             evt_new_valid = 1'b1;
             evt_new_type = EVT_EP_ERROR;
             evt_new_status = s2_cut ? EST_CUT_OFF : EST_DMA_ERROR;
+            note_flush = 1'b1;
+            note_status = s2_cut ? EST_CUT_OFF : EST_DMA_ERROR;
           end else if (cur.ready_seq != cur.alloc_seq
                        && cur.ring[cur.ready_seq[2:0]] == s2_slot) begin
             len_write = 1'b1;
             nxt.ready_seq = cur.ready_seq + 1'b1;
           end else begin
             release_mask = slot_bit(s2_slot);
+            note_drop = slot_bit(s2_slot);
           end
         end
 
@@ -1068,6 +1085,7 @@ module usbd_txn
           release_mask = sent_mask | unsent_mask;
           orphan_set = dma_mask;
           nxt = cleared(cur, cur.halted);
+          note_flush = 1'b1;
         end
 
         default: begin
@@ -1188,6 +1206,19 @@ module usbd_txn
     end
   end
 
+  // acknowledgements and flushes toward the TRB completions
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      in_note <= '0;
+    end else begin
+      in_note.ack <= note_ack;
+      in_note.drop <= note_drop;
+      in_note.flush <= note_flush;
+      in_note.ctx <= s2_idx;
+      in_note.status <= note_status;
+    end
+  end
+
   // slot accounting and the free list ports
   logic [NUM_SLOTS-1:0] release_all;
   logic take_now;
