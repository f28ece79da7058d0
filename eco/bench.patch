diff --git a/tb/tb.mk b/tb/tb.mk
index 63e633f..651fdc7 100644
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -8,7 +8,7 @@ RTL_FILES ?= rtl/usbd_pkg.sv $(filter-out rtl/usbd_pkg.sv,$(sort $(wildcard rtl/
 SIM_MODELS ?= sim/fakeram_256x64.v sim/fakeram_256x128.v tb/usbd_tb_cells.v
 TB_FILES = tb/usbd_tb_pkg.sv tb/usbd_tb_model.sv tb/usbd_tb_link.sv tb/usbd_tb_host.sv tb/usbd_tb_axi.sv \
   tb/usbd_tb_fw.sv tb/usbd_tb_ports.sv tb/usbd_tb_tests.sv tb/usbd_tb.sv
-TESTS ?= basic workload retries slots reuse gating reset_link reset_fabric reset_core commands protocol park
+TESTS ?= basic,flush_setup,owed_config,owed_rebind_halt workload retries,erdy_after_copy,erdy_after_zero_copy,retry_full,retry_behind slots,in_control_slot,out_control_slot,park_drain_class,drain_beside_waiting reuse,zero_beside_parked,drain_large_trb gating,park_zero_length,owed_several_halted reset_link reset_fabric,fabric_taken,cut_event,cut_write reset_core,core_close commands,in_ack,flush_config,flush_disable_config,owed_halt protocol,flush_config_control,flush_disable_control,park_control,owed_clear_halt,owed_setup park,park_control_alone,zero_reserve,owed_disable
 PERIOD_NS ?= 0.888
 PLUSARGS ?=
 
@@ -38,7 +38,7 @@ bench: $(TB_BUILD)/verilator/Vusbd_tb
 	  case "$$status $$verdict" in "0 BENCH PASS") state=pass ;; *) state=FAIL ;; esac; \
 	  if grep -q 'BENCH FAIL' $(TB_BUILD)/logs/$$test.log; then state=FAIL; fi; \
 	  test $$state = pass || failed=$$((failed + 1)); \
-	  printf '%-14s %-5s %6.1f s  %s\n' $$test $$state $$seconds "$$(grep -m1 -E 'BENCH FAIL|%Error|FIGURE' $(TB_BUILD)/logs/$$test.log)"; \
+	  printf '%-16s %-5s %6.1f s  %s\n' $$test $$state $$seconds "$$(grep -m1 -E 'BENCH FAIL|%Error|FIGURE' $(TB_BUILD)/logs/$$test.log)"; \
 	done; \
 	echo "$$(( $(words $(TESTS)) - failed )) passed, $$failed failed"; \
 	test $$failed -eq 0
@@ -53,7 +53,7 @@ sim:
 	  status=$$?; \
 	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(TB_BUILD)/sim/$$test.log | tail -n 1); \
 	  case "$$status $$verdict" in "0 BENCH PASS") state=pass ;; *) state=FAIL; failed=$$((failed + 1)) ;; esac; \
-	  printf '%-14s %-5s %s\n' $$test $$state "$$(grep -m1 -E 'BENCH FAIL|ERROR|[Ee]rror:' $(TB_BUILD)/sim/$$test.log)"; \
+	  printf '%-16s %-5s %s\n' $$test $$state "$$(grep -m1 -E 'BENCH FAIL|\bERROR|[Ee]rror:' $(TB_BUILD)/sim/$$test.log)"; \
 	done; \
 	echo "$$(( $(words $(TESTS)) - failed )) passed, $$failed failed"; \
 	test $$failed -eq 0
diff --git a/tb/usbd_tb.sv b/tb/usbd_tb.sv
index af81996..17c0c92 100644
--- a/tb/usbd_tb.sv
+++ b/tb/usbd_tb.sv
@@ -131,9 +131,9 @@ module usbd_tb;
     if (error_count == 0) begin
       usbd_tb_model::final_check();
     end
-    $display("summary: %0d errors, %0d events matched, %0d bytes of OUT data checked, %0d eob checks, %0d packets sent, %0d received, %0d link aborts, irq rose %0d times", error_count,
-             usbd_tb_model::matched_events, usbd_tb_model::checked_bytes, host.eob_checked, link.sent_count,
-             link.received_count, link.abort_count, fw.irq_rises);
+    $display("summary: %0d errors, %0d events matched, %0d IN completions checked against the host's ACKs, %0d bytes of OUT data checked, %0d eob checks, %0d packets sent, %0d received, %0d link aborts, irq rose %0d times", error_count,
+             usbd_tb_model::matched_events, usbd_tb_model::in_completions_checked, usbd_tb_model::checked_bytes,
+             host.eob_checked, link.sent_count, link.received_count, link.abort_count, fw.irq_rises);
     if (error_count == 0) begin
       $display("BENCH PASS");
     end else begin
diff --git a/tb/usbd_tb_axi.sv b/tb/usbd_tb_axi.sv
index 4db5faa..872255c 100644
--- a/tb/usbd_tb_axi.sv
+++ b/tb/usbd_tb_axi.sv
@@ -43,6 +43,7 @@ module usbd_tb_axi
     int beats;
     int done;
     bit error;
+    realtime t_valid;
     realtime t_address;
     realtime t_ready;
   } burst_t;
@@ -59,6 +60,7 @@ module usbd_tb_axi
     int beats;
     bit [1:0] resp;
     bit flushed;
+    realtime t_valid;
     realtime t_address;
     realtime t_done;
   } done_t;
@@ -97,6 +99,7 @@ module usbd_tb_axi
   // held-valid checks
   bit aw_pending = 0;
   bit [80:0] aw_held = '0;
+  realtime aw_since = 0.0;
   bit w_pending = 0;
   bit [144:0] w_held = '0;
   bit ar_pending = 0;
@@ -152,7 +155,8 @@ module usbd_tb_axi
           fail($sformatf("event write of %0d beats", axi_awlen + 1));
         end
         entry = '{id: axi_awid, address: axi_awaddr, beats: axi_awlen + 1, done: 0,
-                  error: is_error(axi_awaddr), t_address: $realtime, t_ready: 0};
+                  error: is_error(axi_awaddr), t_valid: aw_pending ? aw_since : $realtime,
+                  t_address: $realtime, t_ready: 0};
         aw_queue.push_back(entry);
         usbd_tb_model::write_issued(axi_awid, axi_awaddr, axi_awlen + 1);
         aw_pending = 1'b0;
@@ -160,6 +164,9 @@ module usbd_tb_axi
         if (aw_pending && aw_held != {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst}) begin
           fail("write address changed while axi_awvalid was held");
         end
+        if (!aw_pending) begin
+          aw_since = $realtime;
+        end
         aw_pending = 1'b1;
         aw_held = {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst};
       end else if (aw_pending) begin
@@ -248,8 +255,8 @@ module usbd_tb_axi
         write_bursts++;
         last_write_time = $realtime;
         write_log.push_back('{id: entry.id, address: entry.address, beats: entry.beats,
-                              resp: entry.error ? 2'd2 : 2'd0, flushed: 1'b0, t_address: entry.t_address,
-                              t_done: $realtime});
+                              resp: entry.error ? 2'd2 : 2'd0, flushed: 1'b0, t_valid: entry.t_valid,
+                              t_address: entry.t_address, t_done: $realtime});
         usbd_tb_model::write_done(entry.address, entry.beats);
         for (int i = 0; i < entry.beats; i++) begin
           write_done_time[entry.address + 64'(i) * 16] = $realtime;
@@ -285,7 +292,7 @@ module usbd_tb_axi
         usbd_tb_model::read_issued(axi_arid, axi_araddr, axi_arlen + 1);
         latency = $urandom_range(r_latency_max, r_latency_min);
         entry = '{id: axi_arid, address: axi_araddr, beats: axi_arlen + 1, done: 0,
-                  error: is_error(axi_araddr), t_address: $realtime,
+                  error: is_error(axi_araddr), t_valid: $realtime, t_address: $realtime,
                   t_ready: $realtime + latency * 1.25 - 0.1};
         r_queue.push_back(entry);
         ar_pending = 1'b0;
@@ -325,9 +332,12 @@ module usbd_tb_axi
           burst_t entry;
           entry = r_queue.pop_front();
           read_bursts++;
+          if (entry.error && entry.id == ID_PAYLOAD_READ) begin
+            usbd_tb_model::read_failed(entry.address);
+          end
           read_log.push_back('{id: entry.id, address: entry.address, beats: entry.beats,
-                               resp: entry.error ? 2'd2 : 2'd0, flushed: 1'b0, t_address: entry.t_address,
-                               t_done: $realtime});
+                               resp: entry.error ? 2'd2 : 2'd0, flushed: 1'b0, t_valid: entry.t_valid,
+                               t_address: entry.t_address, t_done: $realtime});
         end
       end
       if ((!axi_rvalid || axi_rready) && r_queue.size() > 0 && r_queue[0].t_ready <= $realtime) begin
diff --git a/tb/usbd_tb_fw.sv b/tb/usbd_tb_fw.sv
index 0dcbac3..645bfd8 100644
--- a/tb/usbd_tb_fw.sv
+++ b/tb/usbd_tb_fw.sv
@@ -286,8 +286,15 @@ module usbd_tb_fw
       automatic bit [3:0] id = usbd_tb.axi.write_log[0].id;
       automatic bit [1:0] resp = usbd_tb.axi.write_log[0].resp;
       automatic realtime t_issued = usbd_tb.axi.write_log[0].t_address;
+      automatic realtime t_valid = usbd_tb.axi.write_log[0].t_valid;
       void'(usbd_tb.axi.write_log.pop_front());
-      if (id == ID_EVENT_WRITE) begin
+      // An event write whose address was offered before a core reset is held
+      // until accepted and completes after the reset, at its old index.
+      // Firmware starts the ring again from index 0 and never reads it.
+      if (id == ID_EVENT_WRITE && usbd_tb.ports.core_resets > 0 && t_valid < usbd_tb.ports.core_fall) begin
+        note($sformatf("event write offered before the core reset landed at index %0d: %s",
+                       int'((address - event_base) >> 4), describe_event(read_line(address))));
+      end else if (id == ID_EVENT_WRITE) begin
         bit [127:0] value = '0;
         int index = 0;
         index = int'((address - event_base) >> 4);
diff --git a/tb/usbd_tb_host.sv b/tb/usbd_tb_host.sv
index 4fd6ac7..6035ba1 100644
--- a/tb/usbd_tb_host.sv
+++ b/tb/usbd_tb_host.sv
@@ -570,7 +570,7 @@ module usbd_tb_host
         return;
       end
       in_received[ep]++;
-      usbd_tb_model::in_pop(ep);
+      usbd_tb_model::in_pop(ep, p.seq);
       in_seq[ep]++;
       in_window[ep]--;
       in_target[ep]--;
@@ -810,6 +810,9 @@ module usbd_tb_host
 
   // the host's side of clearing a halt: both ends start again from sequence 0
   function automatic void clear_halt(int ep, bit dir, bit ignore);
+    if (dir && usbd_tb_model::ctx_of(ep, 1'b1) >= 0) begin
+      usbd_tb_model::forget_taken(usbd_tb_model::ctx_of(ep, 1'b1));
+    end
     if (dir) begin
       in_seq[ep] = 0;
       in_stalled[ep] = 0;
diff --git a/tb/usbd_tb_link.sv b/tb/usbd_tb_link.sv
index 6571de0..e49ab07 100644
--- a/tb/usbd_tb_link.sv
+++ b/tb/usbd_tb_link.sv
@@ -129,6 +129,8 @@ module usbd_tb_link
   // the link layer's own reset loses whatever it was sending
   always @(negedge link_rst_n) begin
     reset_count++;
+    usbd_tb_model::link_reset();
+    usbd_tb_model::forget_taken(-1);
     if (drop_on_reset) begin
       sending_active = 1'b0;
       flush_queues();
@@ -148,6 +150,10 @@ module usbd_tb_link
         if (word_index == 0) begin
           sending.t_first = $realtime;
           sending.tx_mark = tx_count;
+          // the device takes a transaction packet at its header word 0
+          if (words[0][4:0] == TYPE_TP && words[0][35:32] == SUB_ACK && words[0][39]) begin
+            usbd_tb_model::ack_left(words[0][43:40], words[0][57:53]);
+          end
           if (sending.tag != 0) begin
             sent_behind_dp[sending.tag] = packet_end_dp && $realtime - packet_end_time < 1.5 * usbd_tb.link_period;
           end
diff --git a/tb/usbd_tb_model.sv b/tb/usbd_tb_model.sv
index d28f4e3..52a7c4f 100644
--- a/tb/usbd_tb_model.sv
+++ b/tb/usbd_tb_model.sv
@@ -38,6 +38,24 @@ class usbd_tb_model;
     realtime t_landed;
   } landed_t;
 
+  // an IN TRB's packets are numbered in prefetch order
+  typedef struct {
+    int ctx;
+    int index;
+    bit is_in;
+    int first_packet;
+    int packets;
+    realtime t_posted;
+    bit ended;
+    int ended_bytes;
+  } posted_trb_t;
+
+  typedef struct {
+    int ctx;
+    bit [4:0] seq;
+    int number;
+  } taken_t;
+
   typedef struct {
     bit [63:0] address;
     bit seen;
@@ -99,10 +117,38 @@ class usbd_tb_model;
   static halt_t halts_reported[$];
   static int fabric_cuts = 0;
 
-  // last read beat of each IN TRB, which its completion must follow
+  // read beats that a test watches for
   static watch_t watches[$];
   static int watch_at [bit [63:0]];
 
+  // IN packets taken by the host, and when the ACK of each left the host
+  static posted_trb_t posted_trbs[$];
+  static taken_t taken[$];
+  static realtime acked_at [int];
+  static int next_packet = 0;
+  static int in_completions_checked = 0;
+
+  // IN packets of the contexts whose flush events the model predicts, by
+  // packet number. A packet has a record in the device from its read on,
+  // and a flush drops every record not acknowledged.
+  typedef struct {
+    int ctx;
+    int trb;
+    int part;
+    bit [63:0] address;
+    int length;
+    bit read;
+    int status;
+  } in_record_t;
+
+  static bit exact_flush [16] = '{default: 0};
+  static in_record_t in_records [int];
+  static int ring_start [16] = '{default: 0};
+  static bit [3:0] flush_status [16] = '{default: 0};
+  static bit disabled [16] = '{default: 0};
+  static bit reads_stopped [16] = '{default: 0};
+  static string flush_events [16];
+
   // events: class 0 transfer completions, 1 setup and endpoint errors, 2 command answers
   static event_t expected[$];
   static landed_t landed[$];
@@ -154,6 +200,18 @@ class usbd_tb_model;
     halts_reported.delete();
     watches.delete();
     watch_at.delete();
+    posted_trbs.delete();
+    taken.delete();
+    acked_at.delete();
+    in_records.delete();
+    foreach (exact_flush[c]) begin
+      exact_flush[c] = 1'b0;
+      ring_start[c] = 0;
+      flush_status[c] = '0;
+      disabled[c] = 1'b0;
+      reads_stopped[c] = 1'b0;
+      flush_events[c] = "";
+    end
     write_low.delete();
     write_high.delete();
     read_low.delete();
@@ -180,17 +238,17 @@ class usbd_tb_model;
   endfunction
 
   static function void expect_event(int kind_class, int ctx, bit [127:0] value, bit [127:0] mask,
-                                       string what, int watch = -1, bit [63:0] check_addr = 0,
-                                       int check_length = 0);
+                                       string what, bit [63:0] check_addr = 0, int check_length = 0,
+                                       int order = -1);
     event_t entry;
     entry.value = value;
     entry.mask = mask;
     entry.what = what;
-    entry.watch = watch;
     entry.check_addr = check_addr;
     entry.check_length = check_length;
     entry.kind_class = kind_class;
     entry.ctx = ctx;
+    entry.order = order;
     expected.push_back(entry);
     if (debug) begin
       note($sformatf("expect %s: %s", what, describe_event(value)));
@@ -236,6 +294,11 @@ class usbd_tb_model;
     end
     contexts[ctx].ring_base = base;
     contexts[ctx].size_log2 = size_log2;
+    forget_records(ctx);
+    ring_start[ctx] = posted_trbs.size();
+    flush_status[ctx] = '0;
+    disabled[ctx] = 1'b0;
+    reads_stopped[ctx] = 1'b0;
     read_low.push_back(base);
     read_high.push_back(base + (64'h10 << size_log2));
   endfunction
@@ -269,6 +332,7 @@ class usbd_tb_model;
         in_failed.delete(i);
       end
     end
+    forget_taken(ctx);
     // packets not yet in memory are dropped with the context
     for (int i = memory_checks.size() - 1; i >= 0; i--) begin
       if (memory_checks[i].ctx == ctx && memory_checks[i].last_line inside {out_pending_lines[ctx]}) begin
@@ -281,41 +345,75 @@ class usbd_tb_model;
     loose[ctx] = 1'b1;
   endfunction
 
+  // the disable of an enabled ring, alone or ahead of a new configuration
+  static function void ring_disable(int ctx);
+    if (exact_flush[ctx]) begin
+      in_flush(ctx, ST_DISABLED);
+    end else begin
+      drop_context(ctx);
+    end
+  endfunction
+
   static function void command_simple(bit [3:0] opcode, int ctx);
     case (opcode)
       OP_EP_DISABLE: begin
-        drop_context(ctx);
+        ring_disable(ctx);
         if (ctx != 0) begin
           contexts[ctx].configured = 1'b0;
         end
       end
-      OP_EP_HALT: contexts[ctx].halted = 1'b1;
-      OP_EP_CLEAR_HALT: contexts[ctx].halted = 1'b0;
+      OP_EP_HALT: begin
+        contexts[ctx].halted = 1'b1;
+        in_flush(ctx, ST_DROPPED);
+        reads_stopped[ctx] = 1'b1;
+      end
+      OP_EP_CLEAR_HALT: begin
+        contexts[ctx].halted = 1'b0;
+        in_flush(ctx, ST_DROPPED);
+      end
       OP_CTRL_STATUS: status_released = 1'b1;
       default: ;
     endcase
   endfunction
 
   static function void command_doorbell(int ctx, int enq);
+    reads_stopped[ctx] = 1'b0;
   endfunction
 
   // transfer descriptors
   static function void trb_posted(int ctx, int index, bit [63:0] address, int length, bit ioc);
+    posted_trb_t posted;
+    posted = '{ctx: ctx, index: index, is_in: 1'b0, first_packet: next_packet, packets: 0, t_posted: $realtime,
+               ended: 1'b0, ended_bytes: 0};
     if (contexts[ctx].dir == 1'b0 && !(ctx == 0 && in_direction_for_control)) begin
       trb_t entry;
+      posted_trbs.push_back(posted);
       entry = '{ctx: ctx, index: index, address: address, length: length, ioc: ioc, filled: 0,
                 fails: address inside {error_buffers}};
       out_trbs.push_back(entry);
       write_low.push_back(address);
       write_high.push_back(address + 64'(length));
       assign_out(ctx);
-    end else if (address inside {error_buffers}) begin
+      return;
+    end
+    posted.is_in = 1'b1;
+    posted.packets = length == 0 ? 1 : (length + MAX_PACKET - 1) / MAX_PACKET;
+    posted_trbs.push_back(posted);
+    next_packet += posted.packets;
+    if (exact_flush[ctx] && !(address inside {error_buffers})) begin
+      for (int k = 0; k < posted.packets; k++) begin
+        in_records[posted.first_packet + k] = '{ctx: ctx, trb: posted_trbs.size() - 1, part: k,
+                                                address: address + 64'(k * MAX_PACKET),
+                                                length: (length - k * MAX_PACKET > MAX_PACKET) ? MAX_PACKET : length - k * MAX_PACKET,
+                                                read: 1'b0, status: -1};
+      end
+    end
+    if (address inside {error_buffers}) begin
       read_low.push_back(address);
       read_high.push_back(address + 64'(length) + 16);
       in_ranges.push_back('{ctx: ctx, low: address, high: address + 64'(length) + 16});
       expect_event(0, ctx, event_value(EV_TRB_COMPLETE, 4'(ctx), ST_DMA_ERROR, 16'(index), 24'h0, 64'h0),
-                   {96'h0, 16'hffff, 16'hffff}, $sformatf("IN TRB %0d failing on a read error", index),
-                   add_watch(last_beat(address, length, ctx, index)));
+                   {96'h0, 16'hffff, 16'hffff}, $sformatf("IN TRB %0d failing on a read error", index));
       expect_event(1, ctx, event_value(EV_EP_ERROR, 4'(ctx), ST_DMA_ERROR, 16'h0, 24'h0, 64'h0),
                    128'hffff, $sformatf("EP_ERROR for the read error of IN TRB %0d", index));
       in_failed.push_back('{ctx: ctx, index: index, length: length});
@@ -335,31 +433,17 @@ class usbd_tb_model;
         offset += take;
         packet.last_of_trb = (offset >= length);
         packet.ctx = ctx;
+        packet.number = posted.first_packet + (offset - take) / MAX_PACKET;
         in_packets.push_back(packet);
       end while (offset < length);
       if (ioc) begin
         expect_event(0, ctx, event_value(EV_TRB_COMPLETE, 4'(ctx), ST_SUCCESS, 16'(index), 24'(length), 64'h0),
                      {64'h0, 8'h0, 24'hff_ffff, 16'hffff, 16'hffff},
-                     $sformatf("IN completion of TRB %0d", index),
-                     add_watch(last_beat(address, length, ctx, index)));
+                     $sformatf("IN completion of TRB %0d", index), 0, 0, posted_trbs.size() - 1);
       end
     end
   endfunction
 
-  // An IN TRB completes once its last packet has been read into the buffer,
-  // so its event may follow the last read beat of that packet. A zero-length
-  // TRB reads no payload, and its event follows the read of the TRB itself.
-  static function bit [63:0] last_beat(bit [63:0] address, int length, int ctx, int index);
-    int last_offset = 0;
-    int beats = 0;
-    if (length == 0) begin
-      return contexts[ctx].ring_base + 64'(index) * 16;
-    end
-    last_offset = ((length - 1) / MAX_PACKET) * MAX_PACKET;
-    beats = (length - last_offset + 15) / 16;
-    return address + 64'(last_offset) + 64'(beats - 1) * 16;
-  endfunction
-
   static function int add_watch(bit [63:0] address);
     watch_t entry;
     entry.address = address;
@@ -430,7 +514,7 @@ class usbd_tb_model;
             expect_event(0, ctx, event_value(EV_TRB_COMPLETE, 4'(ctx), status, 16'(trb.index),
                                              24'(trb.filled), 64'h0),
                          {64'h0, 8'h0, 24'hff_ffff, 16'hffff, 16'hffff},
-                         $sformatf("OUT completion of TRB %0d", trb.index), -1, trb.address, trb.filled);
+                         $sformatf("OUT completion of TRB %0d", trb.index), trb.address, trb.filled);
           end
         end else begin
           out_trbs[trb_at] = trb;
@@ -519,17 +603,321 @@ class usbd_tb_model;
     return 1'b0;
   endfunction
 
-  static function void in_pop(int ep);
+  static function void in_pop(int ep, bit [4:0] seq);
     int ctx = 0;
     ctx = ctx_of(ep, 1'b1);
     foreach (in_packets[i]) begin
       if (ctx >= 0 && in_packets[i].ctx == ctx) begin
+        taken.push_back('{ctx: ctx, seq: seq, number: in_packets[i].number});
         in_packets.delete(i);
         return;
       end
     end
   endfunction
 
+  // An ACK whose sequence number is past a packet acknowledges it, with or
+  // without rty, once its header word 0 is taken on link_rx.
+  static function void ack_left(int ep, bit [4:0] seq);
+    int ctx = 0;
+    ctx = ctx_of(ep, 1'b1);
+    for (int i = 0; i < taken.size(); i++) begin
+      int distance = 0;
+      distance = int'(5'(seq - taken[i].seq));
+      if (taken[i].ctx == ctx && distance >= 1 && distance <= 16) begin
+        acked_at[taken[i].number] = $realtime;
+        taken.delete(i);
+        i--;
+      end
+    end
+  endfunction
+
+  // packets that the device drops are never acknowledged
+  static function void forget_taken(int ctx);
+    for (int i = taken.size() - 1; i >= 0; i--) begin
+      if (ctx < 0 || taken[i].ctx == ctx) begin
+        taken.delete(i);
+      end
+    end
+  endfunction
+
+  // the TRB that a completion names, as posted before the event was issued
+  static function int posted_at(int ctx, int index, realtime t_issued);
+    for (int i = posted_trbs.size() - 1; i >= 0; i--) begin
+      if (posted_trbs[i].ctx == ctx && posted_trbs[i].index == index && posted_trbs[i].t_posted < t_issued) begin
+        return i;
+      end
+    end
+    return -1;
+  endfunction
+
+  // Check at the ports, for every IN TRB_COMPLETE: each packet that its
+  // count covers, and for status 0 every packet of the TRB, was acknowledged
+  // by an ACK that left the host before the event's write address was issued.
+  static function void check_in_completion(bit [127:0] value, realtime t_issued);
+    int at = 0;
+    int covered = 0;
+    posted_trb_t trb;
+    at = posted_at(value[11:8], value[31:16], t_issued);
+    if (at < 0 || !posted_trbs[at].is_in) begin
+      return;
+    end
+    trb = posted_trbs[at];
+    covered = (value[15:12] == ST_SUCCESS) ? trb.packets : (int'(value[55:32]) + MAX_PACKET - 1) / MAX_PACKET;
+    if (covered > trb.packets) begin
+      fail($sformatf("IN TRB_COMPLETE %s counts more bytes than its TRB of %0d packets has", describe_event(value),
+                     trb.packets));
+      return;
+    end
+    for (int k = 0; k < covered; k++) begin
+      if (!acked_at.exists(trb.first_packet + k)) begin
+        fail($sformatf("IN TRB_COMPLETE %s issued at %0.3f ns, and packet %0d of the TRB is not acknowledged",
+                       describe_event(value), t_issued, k));
+        return;
+      end
+      if (acked_at[trb.first_packet + k] >= t_issued) begin
+        fail($sformatf("IN TRB_COMPLETE %s issued at %0.3f ns, before the ACK of packet %0d of the TRB left the host at %0.3f ns",
+                       describe_event(value), t_issued, k, acked_at[trb.first_packet + k]));
+        return;
+      end
+    end
+    in_completions_checked++;
+  endfunction
+
+  // Flushes of the contexts in exact_flush. A flush drops every record
+  // that is read and not acknowledged, and each record keeps the status of
+  // the first flush that dropped it. After a disable that status is 4 until
+  // the ring is configured again.
+  static function void in_flush(int ctx, bit [3:0] status);
+    if (!exact_flush[ctx]) begin
+      return;
+    end
+    if (status == ST_DISABLED) begin
+      disabled[ctx] = 1'b1;
+    end
+    if (disabled[ctx]) begin
+      status = ST_DISABLED;
+    end
+    flush_status[ctx] = status;
+    foreach (in_records[n]) begin
+      if (in_records[n].ctx == ctx && in_records[n].read) begin
+        drop_record(n, status);
+      end
+    end
+    loose[ctx] = 1'b0;
+    disable_allowance[ctx] = 0;
+    if (status == ST_DISABLED) begin
+      expect_disable_event(ctx);
+    end else begin
+      expect_dropped_trbs(ctx);
+    end
+  endfunction
+
+  static function void drop_record(int number, bit [3:0] status);
+    if (in_records[number].status >= 0 || acked_at.exists(number)) begin
+      return;
+    end
+    in_records[number].status = status;
+    for (int i = in_packets.size() - 1; i >= 0; i--) begin
+      if (in_packets[i].number == number) begin
+        in_packets.delete(i);
+      end
+    end
+    for (int i = taken.size() - 1; i >= 0; i--) begin
+      if (taken[i].number == number) begin
+        taken.delete(i);
+      end
+    end
+  endfunction
+
+  // a halt, link reset or failed read: every TRB with a record dropped gets
+  // one event, with the bytes before its first dropped packet, and that
+  // event ends the TRB
+  static function void expect_dropped_trbs(int ctx);
+    for (int p = ring_start[ctx]; p < posted_trbs.size(); p++) begin
+      if (posted_trbs[p].ctx == ctx && posted_trbs[p].is_in && !posted_trbs[p].ended) begin
+        for (int k = 0; k < posted_trbs[p].packets; k++) begin
+          int number = 0;
+          number = posted_trbs[p].first_packet + k;
+          if (in_records.exists(number) && in_records[number].status >= 0) begin
+            if (in_records[number].status != ST_DISABLED) begin
+              posted_trbs[p].ended = 1'b1;
+              posted_trbs[p].ended_bytes = k * MAX_PACKET;
+              forget_completion(ctx, p);
+              expect_in_order(ctx, 4'(in_records[number].status), posted_trbs[p].index, k * MAX_PACKET, p);
+            end
+            break;
+          end
+        end
+      end
+    end
+  endfunction
+
+  // The disable's own event comes after every event that the walker still
+  // writes for the context. It names the first record left, that is the
+  // first packet dropped by the disable in a TRB not yet ended, or else the
+  // place where the ring's reads stopped. A TRB ended by a dropped packet
+  // reports the bytes of that packet's event there.
+  static function void expect_disable_event(int ctx);
+    int index = 0;
+    int bytes = 0;
+    int last = 0;
+    index = -1;
+    last = -1;
+    for (int i = expected.size() - 1; i >= 0; i--) begin
+      if (expected[i].ctx == ctx && expected[i].kind_class == 0 && expected[i].order >= 0 &&
+          expected[i].value[15:12] == ST_SUCCESS && !trb_acknowledged(expected[i].order)) begin
+        expected.delete(i);
+      end
+    end
+    foreach (in_records[n]) begin
+      if (index < 0 && in_records[n].ctx == ctx && in_records[n].read && in_records[n].status == ST_DISABLED &&
+          !posted_trbs[in_records[n].trb].ended) begin
+        index = posted_trbs[in_records[n].trb].index;
+        bytes = in_records[n].part * MAX_PACKET;
+      end
+    end
+    foreach (in_records[n]) begin
+      if (index < 0 && in_records[n].ctx == ctx && !in_records[n].read) begin
+        index = posted_trbs[in_records[n].trb].index;
+        bytes = posted_trbs[in_records[n].trb].ended ? posted_trbs[in_records[n].trb].ended_bytes
+                                                    : in_records[n].part * MAX_PACKET;
+      end
+    end
+    for (int p = ring_start[ctx]; p < posted_trbs.size(); p++) begin
+      if (posted_trbs[p].ctx == ctx) begin
+        last = posted_trbs[p].index;
+      end
+    end
+    if (index < 0) begin
+      index = (last + 1) % (1 << contexts[ctx].size_log2);
+    end
+    expect_event(0, ctx, event_value(EV_TRB_COMPLETE, 4'(ctx), ST_DISABLED, 16'(index), 24'(bytes), 64'h0),
+                 {64'h0, 8'h0, 24'hff_ffff, 16'hffff, 16'hffff}, $sformatf("disable of ctx %0d", ctx));
+    log_flush_event(ctx, ST_DISABLED, index, bytes);
+    forget_records(ctx);
+    for (int i = in_packets.size() - 1; i >= 0; i--) begin
+      if (in_packets[i].ctx == ctx) begin
+        in_packets.delete(i);
+      end
+    end
+    forget_taken(ctx);
+  endfunction
+
+  static function bit trb_acknowledged(int position);
+    for (int k = 0; k < posted_trbs[position].packets; k++) begin
+      if (!acked_at.exists(posted_trbs[position].first_packet + k)) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  static function void forget_records(int ctx);
+    int numbers[$];
+    foreach (in_records[n]) begin
+      if (in_records[n].ctx == ctx) begin
+        numbers.push_back(n);
+      end
+    end
+    foreach (numbers[i]) begin
+      in_records.delete(numbers[i]);
+    end
+  endfunction
+
+  static function void forget_completion(int ctx, int position);
+    for (int i = expected.size() - 1; i >= 0; i--) begin
+      if (expected[i].ctx == ctx && expected[i].kind_class == 0 && expected[i].order == position) begin
+        expected.delete(i);
+      end
+    end
+  endfunction
+
+  // the walker writes a context's events in TRB order
+  static function void expect_in_order(int ctx, bit [3:0] status, int index, int bytes, int position);
+    event_t entry;
+    entry.value = event_value(EV_TRB_COMPLETE, 4'(ctx), status, 16'(index), 24'(bytes), 64'h0);
+    entry.mask = {64'h0, 8'h0, 24'hff_ffff, 16'hffff, 16'hffff};
+    entry.what = $sformatf("TRB %0d of ctx %0d ended by a flush", index, ctx);
+    entry.check_addr = '0;
+    entry.check_length = 0;
+    entry.kind_class = 0;
+    entry.ctx = ctx;
+    entry.order = position;
+    log_flush_event(ctx, status, index, bytes);
+    for (int i = 0; i < expected.size(); i++) begin
+      if (expected[i].ctx == ctx && expected[i].kind_class == 0 && expected[i].order > position) begin
+        expected.insert(i, entry);
+        return;
+      end
+    end
+    expected.push_back(entry);
+  endfunction
+
+  // A payload read marks its packet read. Reads are issued in prefetch
+  // order, so a zero-length packet, which has no read, counts as read once a
+  // later packet of its context is. A read that leaves after its context was
+  // halted was issued before, and its packet is dropped on arrival.
+  static function void in_read_seen(bit [63:0] address);
+    int ctx = 0;
+    int number = 0;
+    number = -1;
+    foreach (in_records[n]) begin
+      if (number < 0 && !in_records[n].read && address >= in_records[n].address &&
+          address < in_records[n].address + 64'(in_records[n].length)) begin
+        number = n;
+        ctx = in_records[n].ctx;
+      end
+    end
+    if (number < 0) begin
+      return;
+    end
+    foreach (in_records[n]) begin
+      if (n <= number && in_records[n].ctx == ctx && !in_records[n].read) begin
+        in_records[n].read = 1'b1;
+        if (reads_stopped[ctx]) begin
+          drop_record(n, flush_status[ctx]);
+        end
+      end
+    end
+    if (reads_stopped[ctx] && flush_status[ctx] != ST_DISABLED) begin
+      expect_dropped_trbs(ctx);
+    end
+  endfunction
+
+  // a failed payload read halts its context and flushes it with status 2
+  static function void read_failed(bit [63:0] address);
+    foreach (in_records[n]) begin
+      if (address >= in_records[n].address && address < in_records[n].address + 64'(in_records[n].length)) begin
+        in_flush(in_records[n].ctx, ST_DMA_ERROR);
+        reads_stopped[in_records[n].ctx] = 1'b1;
+        return;
+      end
+    end
+  endfunction
+
+  // the link-reset walk flushes every IN context with status 5
+  static function void link_reset();
+    foreach (contexts[c]) begin
+      if (contexts[c].configured && contexts[c].dir) begin
+        in_flush(c, ST_DROPPED);
+      end
+    end
+  endfunction
+
+  // the flush events predicted for a context since the last call, as
+  // status/index/bytes
+  static function void log_flush_event(int ctx, bit [3:0] status, int index, int bytes);
+    flush_events[ctx] = {flush_events[ctx], flush_events[ctx] == "" ? "" : " ",
+                         $sformatf("%0d/%0d/%0d", status, index, bytes)};
+  endfunction
+
+  static function string take_flush_events(int ctx);
+    string text;
+    text = flush_events[ctx];
+    flush_events[ctx] = "";
+    return text;
+  endfunction
+
   // setup packets
   static function void setup_delivered(bytes_t data);
     bit [63:0] bytes = '0;
@@ -585,6 +973,9 @@ class usbd_tb_model;
   static function void read_issued(bit [3:0] id, bit [63:0] address, int beats);
     bit [63:0] high_address = '0;
     high_address = address + 64'(beats) * 16;
+    if (id == ID_PAYLOAD_READ) begin
+      in_read_seen(address);
+    end
     if (id == ID_TRB_READ) begin
       if (regions_strict && !inside_any(address, high_address, read_low, read_high)) begin
         fail($sformatf("TRB read at %h of %0d beats outside every ring", address, beats));
@@ -677,6 +1068,9 @@ class usbd_tb_model;
     entry.t_issued = t_issued;
     entry.t_landed = $realtime;
     landed.push_back(entry);
+    if (value[7:0] == EV_TRB_COMPLETE) begin
+      check_in_completion(value, t_issued);
+    end
   endfunction
 
   static function bit memory_matches(bit [63:0] address, int length, string what);
@@ -754,15 +1148,6 @@ class usbd_tb_model;
       if (debug) begin
         note($sformatf("matched %s at index %0d", want.what, entry.index));
       end
-      if (want.watch >= 0) begin
-        if (!watches[want.watch].seen) begin
-          fail($sformatf("%s written before the last read beat of its TRB at %h", want.what,
-                         watches[want.watch].address));
-        end else if (watches[want.watch].t_seen >= entry.t_issued) begin
-          fail($sformatf("%s written at %0.3f ns, before the last read beat of its TRB at %0.3f ns", want.what,
-                         entry.t_issued, watches[want.watch].t_seen));
-        end
-      end
       if (want.check_length > 0) begin
         void'(memory_matches(want.check_addr, want.check_length, want.what));
       end
@@ -861,8 +1246,21 @@ class usbd_tb_model;
     end
   endfunction
 
-  static function int expected_outstanding();
-    return expected.size() + landed.size();
+  // events still due, leaving out those of one context whose packets wait
+  // for the host
+  static function int expected_outstanding(int held = -1);
+    int count = 0;
+    foreach (expected[i]) begin
+      if (expected[i].ctx != held) begin
+        count++;
+      end
+    end
+    foreach (landed[i]) begin
+      if (landed[i].value[11:8] != held) begin
+        count++;
+      end
+    end
+    return count;
   endfunction
 
   static function void final_check();
diff --git a/tb/usbd_tb_pkg.sv b/tb/usbd_tb_pkg.sv
index 74c6a53..dca34e3 100644
--- a/tb/usbd_tb_pkg.sv
+++ b/tb/usbd_tb_pkg.sv
@@ -45,6 +45,7 @@ package usbd_tb_pkg;
   localparam bit [3:0] ST_DMA_ERROR = 4'd2;
   localparam bit [3:0] ST_CUT_OFF = 4'd3;
   localparam bit [3:0] ST_DISABLED = 4'd4;
+  localparam bit [3:0] ST_DROPPED = 4'd5;
 
   // endpoint types
   localparam bit [1:0] EP_CONTROL = 2'd0;
@@ -98,6 +99,7 @@ package usbd_tb_pkg;
     bytes_t data;
     int trb_index;
     bit last_of_trb;
+    int number;
   } in_packet_t;
 
   typedef struct {
@@ -105,10 +107,10 @@ package usbd_tb_pkg;
     bit [127:0] mask;
     int kind_class;
     int ctx;
-    int watch;
     bit [63:0] check_addr;
     int check_length;
     string what;
+    int order;
   } event_t;
 
   function automatic packet_t empty_packet();
