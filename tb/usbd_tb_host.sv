`timescale 1ns/1ps

module usbd_tb_host
  import usbd_tb_pkg::*;
  import usbd_tb_model_pkg::*;
(
  input logic link_clk
);

  typedef struct {
    bytes_t data;
    int corrupt;
    int truncate;
    bit bad_sent;
  } out_item_t;

  bit [6:0] dev_addr = '0;
  realtime response_timeout = 5000.0;

  // Retry bound, counted on link_tx from the edge that takes the ACK's first
  // word to the edge that takes the reissue's first word.
  // A reissue follows every packet whose header was written before its own.
  // With the retry lane idle, those are the main lane's 16 entries and the
  // rest of the packet being read into it (130 words), and one word can go
  // out on each of the 6 edges before the header is written. Every earlier
  // reissue whose last word is still to go when the ACK is taken adds its own
  // 130 words and the main packets written behind it, again 16 + 130.
  // The device offers nothing only while the reissue is on its way: the ACK
  // reaches the receive FIFO output one link and three core cycles after it
  // is taken, and the header enters the retry lane 13 core edges later
  // (17.4 ns in all). The next link edge, two synchronizer stages, the lane
  // output register and the port register put the word on link_tx after the
  // tenth edge. Both bounds hold only when nothing waits ahead of the ACK in
  // the receive FIFO, so check_reissue treats an ACK taken behind a data
  // packet apart. Edges held by the link layer count in neither bound.
  int retry_words_ahead = 16 + 130 + 6;
  int retry_words_per_reissue = 130 + 16 + 130;
  int retry_idle_edges = 10;

  bit quiet = 0;
  bit trace = 0;
  bit aborts_allowed = 0;
  int aborts_seen = 0;
  int stale_seen = 0;
  int seen_resets = 0;
  int next_tag = 1;

  // packets from the device by direction and endpoint
  packet_t inbox [2][16][$];

  // endpoints of the IN ERDYs in the order the host took them
  int in_erdy_order[$];

  // data packets of endpoints that a test checks on its own
  bit in_capture [16] = '{default: 0};
  packet_t captured[$];

  // OUT endpoints
  out_item_t out_queue [16][$];
  bit [4:0] out_base_seq [16] = '{default: 0};
  int out_next [16] = '{default: 0};
  int out_window [16] = '{default: 0};
  int out_initial_window = 1;
  bit out_paused [16] = '{default: 0};
  bit out_refused [16] = '{default: 0};
  bit out_stalled [16] = '{default: 0};
  bit out_expect_stall [16] = '{default: 0};
  bit out_after_reset [16] = '{default: 0};
  int out_ignore [16] = '{default: 0};
  bit out_abandoned [16] = '{default: 0};
  realtime out_paused_at [16] = '{default: 0.0};
  int out_probes [16] = '{default: 0};
  bit out_can_accept [16] = '{default: 0};
  realtime out_can_accept_at [16] = '{default: 0.0};
  // After an ACK with nump 0 the ERDY is due once the endpoint can take a
  // packet again. It can wait behind one packet on the link and a full main
  // lane, about 520 core cycles at the full link rate, so the bound allows
  // about four link packet times (461 core cycles each) and the exit from U2.
  realtime erdy_bound = 2000.0;
  int out_acks [16] = '{default: 0};
  int out_retries [16] = '{default: 0};
  int out_nrdys [16] = '{default: 0};
  int out_erdys [16] = '{default: 0};
  int out_zero_nump [16] = '{default: 0};
  int out_max_nump [16] = '{default: 0};
  realtime out_last_response [16] = '{default: 0.0};
  bit out_timed_out [16] = '{default: 0};

  // IN endpoints
  int in_target [16] = '{default: 0};
  bit [4:0] in_seq [16] = '{default: 0};
  bit in_open [16] = '{default: 0};
  int in_window [16] = '{default: 0};
  bit in_waiting_erdy [16] = '{default: 0};
  int in_burst [16] = '{default: 0};
  bit in_sliding [16] = '{default: 0};
  bit in_withhold [16] = '{default: 0};
  int in_unacked [16] = '{default: 0};
  int in_corrupt [16][$];
  int in_received [16] = '{default: 0};
  int in_retries [16] = '{default: 0};
  int in_nrdys [16] = '{default: 0};
  int in_erdys [16] = '{default: 0};
  int in_discarded [16] = '{default: 0};
  bit in_recovering [16] = '{default: 0};
  bit in_rty_next [16] = '{default: 0};
  bit in_stalled [16] = '{default: 0};
  bit in_expect_stall [16] = '{default: 0};
  bit in_ignore [16] = '{default: 0};
  int in_ignored [16] = '{default: 0};
  bit in_retry_in_burst [16] = '{default: 0};
  int in_retry_tag [16] = '{default: 0};
  realtime in_last_response [16] = '{default: 0.0};
  bit in_timed_out [16] = '{default: 0};

  // reissues seen, by the time of their ACK and of their last word
  typedef struct {
    realtime acked;
    realtime done;
  } reissue_t;
  reissue_t reissues[$];

  // reissues whose ACK was taken right behind an OUT data packet
  int retries_behind_packet = 0;
  int eob_checked = 0;

  // control endpoint
  bit control_active = 0;

  function automatic int seq_distance(bit [4:0] later, bit [4:0] earlier);
    return int'(5'(later - earlier));
  endfunction

  function automatic void reset_state();
    for (int ep = 0; ep < 16; ep++) begin
      out_queue[ep].delete();
      out_base_seq[ep] = 0;
      out_next[ep] = 0;
      out_window[ep] = out_initial_window;
      out_paused[ep] = 0;
      out_refused[ep] = 0;
      out_stalled[ep] = 0;
      out_after_reset[ep] = 0;
      out_ignore[ep] = 0;
      out_abandoned[ep] = 0;
      in_target[ep] = 0;
      in_seq[ep] = 0;
      in_open[ep] = 0;
      in_window[ep] = 0;
      in_waiting_erdy[ep] = 0;
      in_unacked[ep] = 0;
      in_corrupt[ep].delete();
      in_recovering[ep] = 0;
      in_rty_next[ep] = 0;
      in_stalled[ep] = 0;
      in_withhold[ep] = 0;
      in_ignore[ep] = 0;
      out_expect_stall[ep] = 0;
      in_expect_stall[ep] = 0;
      inbox[0][ep].delete();
      inbox[1][ep].delete();
    end
  endfunction

  function automatic void send_tp(int ep, bit dir, bit [3:0] subtype, bit rty, bit [4:0] nump,
                                  bit [4:0] seq, int tag = 0);
    packet_t p;
    p = empty_packet();
    p.word0 = tp_word0(dev_addr, subtype, rty, dir, 4'(ep), nump, seq);
    p.word1 = {$urandom(), 32'h0};
    p.tag = tag;
    usbd_tb.link.send_tp(p);
  endfunction

  // dispatch what the device sends
  always @(posedge link_clk) begin
    while (usbd_tb.link.received.size() > 0) begin
      packet_t p;
      p = usbd_tb.link.received.pop_front();
      if (trace) begin
        note($sformatf("device -> host %s", describe(p)));
      end
      if (quiet) begin
        stale_seen++;
        fail($sformatf("device sent %s while nothing was asked of it", describe(p)));
      end else if (p.abort) begin
        aborts_seen++;
        if (!aborts_allowed) begin
          fail($sformatf("device aborted %s outside a reset", describe(p)));
        end
      end else if (p.ptype != TYPE_TP && p.ptype != TYPE_DP) begin
        fail($sformatf("device sent packet type %0d", p.ptype));
      end else if (p.route != 0 || p.dev_addr != dev_addr) begin
        fail($sformatf("device sent %s with route %h and address %0d, expected address %0d",
                       describe(p), p.route, p.dev_addr, dev_addr));
      end else if (p.ptype == TYPE_DP && (!p.dir || p.setup)) begin
        fail($sformatf("device sent %s", describe(p)));
      end else if (p.ptype == TYPE_DP && p.data.size() != p.length) begin
        fail($sformatf("device sent %s with %0d payload bytes", describe(p), p.data.size()));
      end else if (p.ptype == TYPE_TP && p.subtype == SUB_STATUS) begin
        fail("device sent a STATUS transaction packet");
      end else if (p.ptype == TYPE_DP && in_capture[p.ep]) begin
        captured.push_back(p);
      end else begin
        inbox[p.dir][p.ep].push_back(p);
      end
    end
  end

  function automatic string out_state(int ep);
    if (!out_paused[ep]) begin
      return "not waiting";
    end
    return out_refused[ep] ? "waits for ERDY after NRDY" : "waits for ERDY after an ACK with nump 0";
  endfunction

  function automatic string in_state(int ep);
    if (in_open[ep]) begin
      return "request open";
    end
    return in_waiting_erdy[ep] ? "waits for ERDY after NRDY" : "idle";
  endfunction

  // OUT endpoints
  task automatic out_packets(int ep, int count, int length, int stream, int first_index = 0);
    for (int i = 0; i < count; i++) begin
      out_item_t item;
      item.data = pattern(stream, first_index + i, length);
      item.corrupt = 0;
      item.truncate = 0;
      item.bad_sent = 0;
      out_queue[ep].push_back(item);
    end
  endtask

  task automatic out_packet(int ep, bytes_t data, int corrupt = 0, int truncate = 0);
    out_item_t item;
    item.data = data;
    item.corrupt = corrupt;
    item.truncate = truncate;
    item.bad_sent = 0;
    out_queue[ep].push_back(item);
  endtask

  function automatic bit out_idle(int ep);
    return out_queue[ep].size() == 0;
  endfunction

  function automatic void out_response(int ep, packet_t p);
    out_last_response[ep] = $realtime;
    // answers to packets sent behind one that was refused or retried
    if (out_ignore[ep] > 0 && p.ptype == TYPE_TP && (p.subtype == SUB_NRDY || p.subtype == SUB_ACK && p.rty)) begin
      out_ignore[ep]--;
      if (p.subtype == SUB_ACK && p.seq != out_base_seq[ep]) begin
        fail($sformatf("%s answers a packet behind seq %0d", describe(p), out_base_seq[ep]));
      end
      // The host has already dropped these packets and sends them again, so
      // the nump of their answers is stale and asks for no ERDY.
      return;
    end
    if (p.ptype == TYPE_TP && p.subtype == SUB_ACK) begin
      out_ignore[ep] = 0;
    end
    if (p.ptype != TYPE_TP) begin
      fail($sformatf("OUT endpoint %0d got %s", ep, describe(p)));
      return;
    end
    case (p.subtype)
      SUB_ACK: begin
        int distance = 0;
        distance = seq_distance(p.seq, out_base_seq[ep]);
        if (p.nump > usbd_tb_model::burst_of(ep, 1'b0)) begin
          fail($sformatf("%s offers more than the burst of %0d", describe(p), usbd_tb_model::burst_of(ep, 1'b0)));
        end
        if (p.rty && distance != 0 && out_after_reset[ep] && distance <= out_next[ep]) begin
          for (int i = 0; i < distance; i++) begin
            out_item_t item;
            item = out_queue[ep].pop_front();
            usbd_tb_model::out_delivered(ep, item.data);
            out_base_seq[ep]++;
            out_next[ep]--;
          end
          distance = 0;
        end
        if (p.rty) begin
          if (distance != 0 || out_queue[ep].size() == 0) begin
            fail($sformatf("%s, oldest unacknowledged seq %0d", describe(p), out_base_seq[ep]));
            return;
          end
          if (!out_queue[ep][0].bad_sent && !out_refused[ep] && !out_after_reset[ep]) begin
            fail($sformatf("%s for a packet sent without error", describe(p)));
          end
          out_queue[ep][0].bad_sent = 0;
          out_retries[ep]++;
          out_ignore[ep] = out_next[ep] - 1;
          out_next[ep] = 0;
          out_window[ep] = p.nump;
          out_refused[ep] = 0;
          out_paused[ep] = (p.nump == 0);
          out_paused_at[ep] = $realtime;
          return;
        end
        if (distance != 1 || out_next[ep] == 0) begin
          fail($sformatf("%s, oldest unacknowledged seq %0d, %0d sent", describe(p), out_base_seq[ep],
                         out_next[ep]));
          return;
        end
        if (out_queue[ep][0].bad_sent) begin
          fail($sformatf("%s acknowledges a packet sent with an error", describe(p)));
        end
        begin
          out_item_t item;
          item = out_queue[ep].pop_front();
          usbd_tb_model::out_delivered(ep, item.data);
        end
        out_acks[ep]++;
        out_base_seq[ep]++;
        out_next[ep]--;
        out_window[ep] = p.nump;
        out_after_reset[ep] = 0;
        if (p.nump > out_max_nump[ep]) begin
          out_max_nump[ep] = p.nump;
        end
        // an ERDY is owed after nump 0, even when a later ACK offers more
        if (p.nump == 0) begin
          out_zero_nump[ep]++;
          out_paused[ep] = 1;
          out_paused_at[ep] = $realtime;
        end
      end
      SUB_NRDY: begin
        out_nrdys[ep]++;
        out_paused[ep] = 1;
        out_refused[ep] = 1;
        out_ignore[ep] = out_next[ep] > 0 ? out_next[ep] - 1 : 0;
        out_next[ep] = 0;
      end
      SUB_ERDY: begin
        out_erdys[ep]++;
        out_paused[ep] = 0;
        out_refused[ep] = 0;
        out_window[ep] = (p.nump > 0) ? p.nump : usbd_tb_model::burst_of(ep, 1'b0);
      end
      SUB_STALL: begin
        if (!out_expect_stall[ep] && !usbd_tb_model::stall_allowed(usbd_tb_model::ctx_of(ep, 1'b0))) begin
          fail($sformatf("unexpected %s", describe(p)));
        end
        out_stalled[ep] = 1;
      end
      default: fail($sformatf("OUT endpoint %0d got %s", ep, describe(p)));
    endcase
  endfunction

  // ERDY after an ACK with nump 0. Once the failure is reported the host
  // offers its next packet, so that a run kept going with +errors shows what
  // follows.
  function automatic void out_erdy_due(int ep);
    if (!out_paused[ep] || out_refused[ep] || out_can_accept_at[ep] < out_paused_at[ep]) begin
      out_can_accept[ep] = 0;
    end
    if (!out_paused[ep] || out_refused[ep]) begin
      return;
    end
    if (!out_can_accept[ep] && usbd_tb_model::out_can_accept(usbd_tb_model::ctx_of(ep, 1'b0))) begin
      out_can_accept[ep] = 1;
      out_can_accept_at[ep] = $realtime;
    end
    if (out_can_accept[ep] && $realtime - out_can_accept_at[ep] > erdy_bound) begin
      fail($sformatf("OUT endpoint %0d: no ERDY %0.0f ns after it could take a packet again (ACK with nump 0 at %0.3f ns)",
                     ep, erdy_bound, out_paused_at[ep]));
      out_paused[ep] = 0;
      out_can_accept[ep] = 0;
      out_probes[ep]++;
      out_window[ep] = out_next[ep] + 1;
    end
  endfunction

  function automatic void out_step(int ep);
    if (out_abandoned[ep]) begin
      inbox[0][ep].delete();
      out_last_response[ep] = $realtime;
      return;
    end
    if (out_queue[ep].size() == 0 && out_next[ep] == 0) begin
      if (inbox[0][ep].size() > 0 && !(ep == 0 && control_active)) begin
        packet_t p;
        p = inbox[0][ep].pop_front();
        if (p.ptype == TYPE_TP && p.subtype == SUB_ERDY && out_paused[ep]) begin
          out_erdys[ep]++;
          out_paused[ep] = 0;
          out_refused[ep] = 0;
          out_window[ep] = (p.nump > 0) ? p.nump : usbd_tb_model::burst_of(ep, 1'b0);
        end else if (!(p.subtype == SUB_STALL && (out_expect_stall[ep] ||
                       usbd_tb_model::stall_allowed(usbd_tb_model::ctx_of(ep, 1'b0)))) &&
                     !(p.subtype == SUB_NRDY && out_refused[ep])) begin
          fail($sformatf("idle OUT endpoint %0d got %s", ep, describe(p)));
        end
      end
      out_erdy_due(ep);
      out_last_response[ep] = $realtime;
      return;
    end
    while (inbox[0][ep].size() > 0) begin
      out_response(ep, inbox[0][ep].pop_front());
    end
    out_erdy_due(ep);
    while (!out_paused[ep] && !out_stalled[ep] && out_next[ep] < out_queue[ep].size() &&
           out_next[ep] < out_window[ep] && usbd_tb.link.dp_queue.size() < 2) begin
      packet_t p;
      out_item_t item;
      item = out_queue[ep][out_next[ep]];
      if ((item.corrupt > 0 || item.truncate > 0) && out_next[ep] != 0) begin
        break;
      end
      p = empty_packet();
      p.word0 = dp_word0(dev_addr, out_base_seq[ep] + 5'(out_next[ep]), 1'b0, 1'b0, 4'(ep), 1'b0,
                         16'(item.data.size()));
      p.word1 = {$urandom(), $urandom()};
      p.data = item.data;
      p.error = (item.corrupt > 0);
      p.truncate = (item.corrupt == 0 && item.truncate > 0);
      out_queue[ep][out_next[ep]].bad_sent = p.error || p.truncate;
      if (p.error) begin
        out_queue[ep][out_next[ep]].corrupt--;
      end else if (p.truncate) begin
        out_queue[ep][out_next[ep]].truncate--;
      end
      usbd_tb.link.send_dp(p);
      out_next[ep]++;
      if (out_next[ep] == 1) begin
        out_last_response[ep] = $realtime;
      end
    end
    if ($realtime - out_last_response[ep] > response_timeout && !out_stalled[ep] && out_next[ep] > 0) begin
      // after the failure is reported the host probes with its next packet,
      // so that a run kept going with +errors shows what follows
      if (!out_timed_out[ep]) begin
        fail($sformatf("OUT endpoint %0d: no answer for %0.0f ns (%0d queued, %0d sent, %s)", ep,
                       response_timeout, out_queue[ep].size(), out_next[ep], out_state(ep)));
      end
      out_timed_out[ep] = 1;
      out_paused[ep] = 0;
      out_refused[ep] = 0;
      out_window[ep] = out_next[ep] + 1;
      out_last_response[ep] = $realtime;
    end
  endfunction

  // IN endpoints
  task automatic in_read(int ep, int count, int burst = 4, bit sliding = 0);
    in_target[ep] += count;
    in_burst[ep] = burst;
    in_sliding[ep] = sliding;
  endtask

  function automatic bit in_idle(int ep);
    return in_target[ep] == 0 && in_unacked[ep] == 0;
  endfunction

  function automatic void in_acknowledge(int ep, bit [4:0] nump);
    send_tp(ep, 1'b1, SUB_ACK, 1'b0, nump, in_seq[ep]);
    in_unacked[ep] = 0;
  endfunction

  task automatic in_release(int ep);
    int nump = 0;
    in_withhold[ep] = 0;
    nump = in_target[ep] < in_burst[ep] ? in_target[ep] : in_burst[ep];
    in_window[ep] = nump;
    in_open[ep] = (nump > 0);
    in_acknowledge(ep, 5'(nump));
  endtask

  function automatic void check_reissue(int ep, packet_t p, int tag);
    realtime acked = usbd_tb.link.sent_time[tag];
    tx_count_t mark = usbd_tb.link.sent_mark[tag];
    bit behind = usbd_tb.link.sent_behind_dp[tag];
    string ack_place = "";
    int earlier = 0;
    int words = 0;
    int held = 0;
    int idle = 0;
    int words_bound = 0;
    foreach (reissues[i]) begin
      if (reissues[i].acked < acked && reissues[i].done >= acked) begin
        earlier++;
      end
    end
    words = p.tx_mark.words - mark.words;
    held = p.tx_mark.held - mark.held;
    idle = p.tx_mark.idle - mark.idle;
    words_bound = retry_words_ahead + earlier * retry_words_per_reissue;
    if (behind) begin
      retries_behind_packet++;
      ack_place = " taken behind an OUT packet";
    end
    note($sformatf("retry on IN endpoint %0d reissued %0.1f ns after the ACK%s: %0d words ahead, %0d edges held, %0d idle, %0d earlier reissues",
                   ep, p.t_first - acked, ack_place, words, held, idle, earlier));

    // The counts start at the ACK's arrival. Behind a data packet the ACK
    // also waits in the receive FIFO for that packet's completion, which the
    // link cannot see, so a count over the bounds is left to retry_window_12,
    // which times the reissue from the ACK leaving the FIFO.
    if (behind && (words > words_bound || idle > retry_idle_edges)) begin
      note($sformatf("retry on IN endpoint %0d: over the link bounds counted from an ACK that waited behind an OUT packet",
                     ep));
    end else if (words > words_bound) begin
      fail($sformatf("retry on IN endpoint %0d: %0d words went out ahead of the reissue, bound %0d with %0d earlier reissues",
                     ep, words, words_bound, earlier));
    end else if (idle > retry_idle_edges) begin
      fail($sformatf("retry on IN endpoint %0d: link_tx_valid low on %0d edges between the ACK and the reissue, bound %0d",
                     ep, idle, retry_idle_edges));
    end
    reissues.push_back('{acked: acked, done: p.t_last});
    if (reissues.size() > 16) begin
      void'(reissues.pop_front());
    end
  endfunction

  function automatic void in_response(int ep, packet_t p);
    in_last_response[ep] = $realtime;
    if (p.ptype == TYPE_DP) begin
      int distance = 0;
      in_packet_t want;
      distance = seq_distance(p.seq, in_seq[ep]);
      if (distance != 0) begin
        if (in_recovering[ep] || in_withhold[ep] && distance >= 32 - 16) begin
          in_discarded[ep]++;
        end else begin
          fail($sformatf("IN endpoint %0d got %s, expected seq %0d", ep, describe(p), in_seq[ep]));
        end
        return;
      end
      if (!in_open[ep] && !in_recovering[ep] && !in_withhold[ep]) begin
        fail($sformatf("IN endpoint %0d got %s without a request", ep, describe(p)));
      end
      if (in_target[ep] == 0 || in_window[ep] <= 0) begin
        fail($sformatf("IN endpoint %0d got %s beyond the packets granted", ep, describe(p)));
        return;
      end
      if (!usbd_tb_model::in_peek(ep, 0, want)) begin
        fail($sformatf("IN endpoint %0d got %s with no data posted", ep, describe(p)));
        return;
      end
      if (p.data.size() != want.data.size()) begin
        fail($sformatf("IN endpoint %0d: %s, expected %0d bytes (TRB %0d)", ep, describe(p),
                       want.data.size(), want.trb_index));
        return;
      end
      foreach (want.data[i]) begin
        if (p.data[i] != want.data[i]) begin
          fail($sformatf("IN endpoint %0d: %s byte %0d is %h, expected %h", ep, describe(p), i,
                         p.data[i], want.data[i]));
          return;
        end
      end
      if (in_retry_tag[ep] != 0) begin
        if (usbd_tb.link.sent_time.exists(in_retry_tag[ep])) begin
          check_reissue(ep, p, in_retry_tag[ep]);
        end
        in_retry_tag[ep] = 0;
      end
      if (in_corrupt[ep].size() > 0 && in_corrupt[ep][0] == in_received[ep]) begin
        void'(in_corrupt[ep].pop_front());
        in_retries[ep]++;
        in_recovering[ep] = 1;
        in_retry_in_burst[ep] = 1;
        in_retry_tag[ep] = next_tag++;
        send_tp(ep, 1'b1, SUB_ACK, 1'b1, 5'(in_window[ep]), p.seq, in_retry_tag[ep]);
        return;
      end
      in_received[ep]++;
      usbd_tb_model::in_pop(ep);
      in_seq[ep]++;
      in_window[ep]--;
      in_target[ep]--;
      in_unacked[ep]++;
      in_recovering[ep] = 0;
      if (!in_sliding[ep] && in_window[ep] == 0 && !in_retry_in_burst[ep] && !in_withhold[ep]) begin
        eob_checked++;
        if (!p.eob) begin
          fail($sformatf("IN endpoint %0d: %s ends the burst without eob", ep, describe(p)));
        end
      end
      if (in_withhold[ep]) begin
        return;
      end
      if (in_target[ep] == 0) begin
        in_open[ep] = 0;
        in_acknowledge(ep, 5'd0);
      end else begin
        if (in_sliding[ep] || in_window[ep] == 0) begin
          in_window[ep] = in_target[ep] < in_burst[ep] ? in_target[ep] : in_burst[ep];
          in_retry_in_burst[ep] = 0;
        end
        in_acknowledge(ep, 5'(in_window[ep]));
      end
      return;
    end
    case (p.subtype)
      SUB_NRDY: begin
        in_nrdys[ep]++;
        in_open[ep] = 0;
        in_waiting_erdy[ep] = 1;
      end
      SUB_ERDY: begin
        in_erdys[ep]++;
        in_erdy_order.push_back(ep);
        in_waiting_erdy[ep] = 0;
      end
      SUB_STALL: begin
        if (!in_expect_stall[ep] && !usbd_tb_model::stall_allowed(usbd_tb_model::ctx_of(ep, 1'b1))) begin
          fail($sformatf("unexpected %s", describe(p)));
        end
        in_stalled[ep] = 1;
        in_open[ep] = 0;
        in_waiting_erdy[ep] = 0;
      end
      default: fail($sformatf("IN endpoint %0d got %s", ep, describe(p)));
    endcase
  endfunction

  function automatic void in_step(int ep);
    if (in_ignore[ep]) begin
      in_ignored[ep] += inbox[1][ep].size();
      inbox[1][ep].delete();
      in_last_response[ep] = $realtime;
      return;
    end
    if (in_target[ep] == 0 && !in_open[ep] && !in_waiting_erdy[ep] && !in_withhold[ep]) begin
      if (inbox[1][ep].size() > 0 && !(ep == 0 && control_active)) begin
        packet_t p;
        p = inbox[1][ep].pop_front();
        if (p.ptype == TYPE_DP || p.subtype != SUB_ERDY &&
            !(p.subtype == SUB_STALL && (in_expect_stall[ep] ||
              usbd_tb_model::stall_allowed(usbd_tb_model::ctx_of(ep, 1'b1))))) begin
          fail($sformatf("idle IN endpoint %0d got %s", ep, describe(p)));
        end
      end
      in_last_response[ep] = $realtime;
      return;
    end
    while (inbox[1][ep].size() > 0) begin
      in_response(ep, inbox[1][ep].pop_front());
    end
    if (in_target[ep] > 0 && !in_open[ep] && !in_waiting_erdy[ep] && !in_stalled[ep] &&
        !(in_withhold[ep] && in_unacked[ep] > 0)) begin
      int nump = 0;
      nump = in_target[ep] < in_burst[ep] ? in_target[ep] : in_burst[ep];
      in_window[ep] = nump;
      in_open[ep] = 1;
      in_retry_in_burst[ep] = 0;
      send_tp(ep, 1'b1, SUB_ACK, in_rty_next[ep], 5'(nump), in_seq[ep]);
      if (in_rty_next[ep]) begin
        in_recovering[ep] = 1;
      end
      in_rty_next[ep] = 0;
      in_last_response[ep] = $realtime;
    end
    if ($realtime - in_last_response[ep] > response_timeout && !in_timed_out[ep] && !in_stalled[ep] &&
        !in_withhold[ep] && in_open[ep]) begin
      in_timed_out[ep] = 1;
      fail($sformatf("IN endpoint %0d: no answer for %0.0f ns (%0d to read, open %0d, waiting %0d)", ep,
                     response_timeout, in_target[ep], in_open[ep], in_waiting_erdy[ep]));
    end
  endfunction

  // the engines run on every link clock
  always @(posedge link_clk) begin
    if (usbd_tb.link.reset_count != seen_resets) begin
      seen_resets = usbd_tb.link.reset_count;
      for (int ep = 0; ep < 16; ep++) begin
        out_next[ep] = 0;
        out_paused[ep] = 0;
        out_refused[ep] = 0;
        out_window[ep] = out_initial_window;
        out_after_reset[ep] = 1;
        out_ignore[ep] = 0;
        for (int i = 0; i < out_queue[ep].size(); i++) begin
          out_queue[ep][i].bad_sent = 0;
        end
        if (in_target[ep] > 0 || in_open[ep] || in_waiting_erdy[ep]) begin
          in_open[ep] = 0;
          in_waiting_erdy[ep] = 0;
          in_rty_next[ep] = 1;
        end
      end
    end
    for (int ep = 0; ep < 16; ep++) begin
      out_step(ep);
      in_step(ep);
    end
  end

  // control transfers
  task automatic wait_control(int dir, output packet_t p, input realtime limit);
    realtime start = 0.0;
    start = $realtime;
    while (inbox[0][0].size() == 0 && inbox[1][0].size() == 0 && $realtime - start < limit) begin
      @(posedge link_clk);
    end
    if (inbox[0][0].size() > 0) begin
      p = inbox[0][0].pop_front();
    end else if (inbox[1][0].size() > 0) begin
      p = inbox[1][0].pop_front();
    end else begin
      p = empty_packet();
      fail("control endpoint: no answer");
    end
  endtask

  task automatic setup(bytes_t data, output bit stalled);
    packet_t p;
    packet_t answer;
    int attempts = 0;
    control_active = 1;
    stalled = 0;
    p = empty_packet();
    p.word0 = dp_word0(dev_addr, 5'd0, 1'b0, 1'b0, 4'd0, 1'b1, 16'd8);
    p.word1 = {$urandom(), $urandom()};
    p.data = data;
    for (attempts = 0; attempts < 8; attempts++) begin
      usbd_tb.link.send_dp(p);
      wait_control(0, answer, response_timeout);
      if (answer.ptype == TYPE_TP && answer.subtype == SUB_NRDY) begin
        wait_control(0, answer, response_timeout);
        if (answer.ptype != TYPE_TP || answer.subtype != SUB_ERDY) begin
          fail($sformatf("SETUP refused, then %s", describe(answer)));
          break;
        end
        continue;
      end
      if (answer.ptype == TYPE_TP && answer.subtype == SUB_ACK && !answer.rty) begin
        if (answer.seq != 5'd1 || answer.dir != 1'b0) begin
          fail($sformatf("SETUP answered by %s, expected ACK seq 1", describe(answer)));
        end
        usbd_tb_model::setup_delivered(data);
        break;
      end
      if (answer.ptype == TYPE_TP && answer.subtype == SUB_STALL) begin
        stalled = 1;
        break;
      end
      fail($sformatf("SETUP answered by %s", describe(answer)));
      break;
    end
    out_base_seq[0] = 0;
    in_seq[0] = 0;
    control_active = 0;
  endtask

  task automatic status_stage(bit dir, output bit [3:0] outcome);
    packet_t answer;
    control_active = 1;
    outcome = 0;
    for (int attempts = 0; attempts < 8; attempts++) begin
      send_tp(0, dir, SUB_STATUS, 1'b0, 5'd0, 5'd0);
      wait_control(dir, answer, response_timeout);
      if (answer.ptype == TYPE_TP && answer.subtype == SUB_NRDY) begin
        wait_control(dir, answer, response_timeout);
        if (answer.ptype != TYPE_TP || answer.subtype != SUB_ERDY) begin
          fail($sformatf("status stage refused, then %s", describe(answer)));
          break;
        end
        continue;
      end
      if (answer.ptype == TYPE_TP && (answer.subtype == SUB_ACK || answer.subtype == SUB_STALL)) begin
        outcome = answer.subtype;
        break;
      end
      fail($sformatf("status stage answered by %s", describe(answer)));
      break;
    end
    control_active = 0;
  endtask

  task automatic wait_out(int ep, realtime limit, string what);
    realtime start = 0.0;
    start = $realtime;
    while (out_queue[ep].size() > 0 && !out_stalled[ep] && $realtime - start < limit && !stop_requested) begin
      @(posedge link_clk);
    end
    if (out_queue[ep].size() > 0 && !out_stalled[ep] && !stop_requested) begin
      fail($sformatf("%s: OUT endpoint %0d still has %0d packets after %0.0f ns (%s)", what, ep,
                     out_queue[ep].size(), limit, out_state(ep)));
    end
  endtask

  task automatic wait_in(int ep, realtime limit, string what);
    realtime start = 0.0;
    start = $realtime;
    while (in_target[ep] > 0 && !in_stalled[ep] && $realtime - start < limit && !stop_requested) begin
      @(posedge link_clk);
    end
    if (in_target[ep] > 0 && !in_stalled[ep] && !stop_requested) begin
      fail($sformatf("%s: IN endpoint %0d still has %0d packets to read after %0.0f ns (open %0d, waiting %0d)",
                     what, ep, in_target[ep], limit, in_open[ep], in_waiting_erdy[ep]));
    end
  endtask

  function automatic void in_cancel(int ep);
    in_target[ep] = 0;
    in_open[ep] = 0;
    in_waiting_erdy[ep] = 0;
    in_unacked[ep] = 0;
    in_withhold[ep] = 0;
    in_corrupt[ep].delete();
    in_ignore[ep] = 1;
  endfunction

  // the host's side of clearing a halt: both ends start again from sequence 0
  function automatic void clear_halt(int ep, bit dir, bit ignore);
    if (dir) begin
      in_seq[ep] = 0;
      in_stalled[ep] = 0;
      in_open[ep] = 0;
      in_waiting_erdy[ep] = 0;
      in_recovering[ep] = 0;
      in_rty_next[ep] = 0;
      in_unacked[ep] = 0;
      in_window[ep] = 0;
      in_retry_in_burst[ep] = 0;
      in_retry_tag[ep] = 0;
      in_ignore[ep] = in_ignore[ep] | ignore;
    end else begin
      out_base_seq[ep] = 0;
      out_next[ep] = 0;
      out_paused[ep] = 0;
      out_refused[ep] = 0;
      out_stalled[ep] = 0;
      out_ignore[ep] = 0;
      for (int i = 0; i < out_queue[ep].size(); i++) begin
        out_queue[ep][i].bad_sent = 0;
      end
      if (ignore) begin
        out_abandon(ep);
      end
    end
  endfunction

  // answers still on their way for an endpoint that the test gave up
  function automatic void out_abandon(int ep);
    out_cancel(ep);
    out_abandoned[ep] = 1;
  endfunction

  function automatic void out_cancel(int ep);
    out_queue[ep].delete();
    out_next[ep] = 0;
    out_paused[ep] = 0;
    out_refused[ep] = 0;
    inbox[0][ep].delete();
  endfunction

  task automatic wait_idle(realtime limit, string what);
    realtime start = 0.0;
    bit busy = 0;
    start = $realtime;
    do begin
      @(posedge link_clk);
      busy = 0;
      for (int ep = 0; ep < 16; ep++) begin
        if (out_queue[ep].size() > 0 && !out_stalled[ep] || in_target[ep] > 0 && !in_stalled[ep]) begin
          busy = 1;
        end
      end
    end while (busy && $realtime - start < limit && !stop_requested);
    if (busy && !stop_requested) begin
      for (int ep = 0; ep < 16; ep++) begin
        if (out_queue[ep].size() > 0 || in_target[ep] > 0) begin
          fail($sformatf("%s: endpoint %0d still has %0d OUT and %0d IN packets after %0.0f ns (OUT %s, IN %s)",
                         what, ep, out_queue[ep].size(), in_target[ep], limit, out_state(ep), in_state(ep)));
        end
      end
    end
  endtask

  initial begin
    reset_state();
  end

endmodule
