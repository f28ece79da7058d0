`timescale 1ns/1ps

module txn_tb;
  import usbd_pkg::*;

  parameter int CONTEXTS = 16;

  localparam int LINK = REG_LINK;
  localparam int BUF = REG_BUF;
  localparam int TXN = REG_TXN;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic link_reset = 1'b0;
  logic [NUM_REGIONS-1:0] region_en = '1;
  logic [NUM_REGIONS-1:0] en_latch = '1;
  logic clk_txn;
  int cycle = 0;
  bit gating = 0;
  bit random_ready = 0;
  int errors = 0;

  always #0.4 clk = ~clk;

  always @(negedge clk) begin
    en_latch <= region_en;
  end

  assign clk_txn = clk & en_latch[TXN];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // dut ports
  logic [NUM_REGIONS-1:0] wake;
  logic rx_hdr_valid = 1'b0;
  logic rx_hdr_ready;
  link_hdr_t rx_hdr = '0;
  logic rx_grant_valid;
  logic rx_grant_ready = 1'b0;
  rx_grant_t rx_grant;
  logic rx_done_valid = 1'b0;
  logic rx_done_ready;
  rx_done_t rx_done = '0;
  logic tx_cmd_valid;
  logic tx_cmd_ready;
  tx_cmd_t tx_cmd;
  logic alloc_valid;
  logic alloc_ready = 1'b0;
  logic [SLOT_W-1:0] alloc_slot = '0;
  logic free_valid;
  logic free_ready = 1'b1;
  logic [SLOT_W-1:0] free_slot;
  logic pf_cmd_valid;
  logic pf_cmd_ready = 1'b1;
  pf_cmd_t pf_cmd;
  logic in_pkt_valid = 1'b0;
  logic in_pkt_ready;
  in_pkt_t in_pkt = '0;
  logic out_pkt_valid;
  logic out_pkt_ready = 1'b1;
  out_pkt_t out_pkt;
  logic out_done_valid = 1'b0;
  logic out_done_ready;
  out_done_t out_done = '0;
  logic [CONTEXTS-1:0] trb_avail = '0;
  logic [CONTEXTS-1:0][4:0] trb_cached = '0;
  logic [CONTEXTS-1:0][5:0] trb_room = '0;
  logic evt_valid;
  logic evt_ready = 1'b1;
  evt_t evt;
  logic ep_cfg_valid = 1'b0;
  logic ep_cfg_ready;
  ep_cfg_t ep_cfg = '0;
  logic [6:0] dev_addr = 7'd5;
  logic [1:0] link_ustate = 2'd0;
  logic retry_accepted;
  logic [15:0] drop_count;

  usbd_txn #(
    .NUM_CONTEXTS (CONTEXTS)
  ) dut (
    .clk            (clk_txn),
    .rst            (rst),
    .link_reset     (link_reset),
    .region_en      (region_en),
    .wake           (wake),
    .rx_hdr_valid   (rx_hdr_valid),
    .rx_hdr_ready   (rx_hdr_ready),
    .rx_hdr         (rx_hdr),
    .rx_grant_valid (rx_grant_valid),
    .rx_grant_ready (rx_grant_ready),
    .rx_grant       (rx_grant),
    .rx_done_valid  (rx_done_valid),
    .rx_done_ready  (rx_done_ready),
    .rx_done        (rx_done),
    .tx_cmd_valid   (tx_cmd_valid),
    .tx_cmd_ready   (tx_cmd_ready),
    .tx_cmd         (tx_cmd),
    .tx_held_slots  ('0),
    .alloc_valid    (alloc_valid),
    .alloc_ready    (alloc_ready),
    .alloc_slot     (alloc_slot),
    .free_valid     (free_valid),
    .free_ready     (free_ready),
    .free_slot      (free_slot),
    .pf_cmd_valid   (pf_cmd_valid),
    .pf_cmd_ready   (pf_cmd_ready),
    .pf_cmd         (pf_cmd),
    .in_pkt_valid   (in_pkt_valid),
    .in_pkt_ready   (in_pkt_ready),
    .in_pkt         (in_pkt),
    .out_pkt_valid  (out_pkt_valid),
    .out_pkt_ready  (out_pkt_ready),
    .out_pkt        (out_pkt),
    .out_done_valid (out_done_valid),
    .out_done_ready (out_done_ready),
    .out_done       (out_done),
    .trb_avail      (trb_avail),
    .trb_cached     (trb_cached),
    .trb_room       (trb_room),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt            (evt),
    .ep_cfg_valid   (ep_cfg_valid),
    .ep_cfg_ready   (ep_cfg_ready),
    .ep_cfg         (ep_cfg),
    .dev_addr       (dev_addr),
    .link_ustate    (link_ustate),
    .retry_accepted (retry_accepted),
    .drop_count     (drop_count)
  );

  task automatic fail(input string what);
    $error("cycle %0d: %s", cycle, what);
    errors++;
  endtask

  // region enables: the dut's wake, the models' own requests, and random
  // extra cycles when gating is on
  logic [NUM_REGIONS-1:0] model_wake;

  always @(posedge clk) begin
    if (rst || link_reset || !gating) begin
      region_en <= '1;
    end else begin
      region_en <= wake | model_wake | NUM_REGIONS'($urandom_range(0, 15) & $urandom_range(0, 15));
    end
  end

  // link receive model: headers, grants and payload completions
  typedef struct {
    link_hdr_t hdr;
    bit        error;
    logic [63:0] data0;
  } rx_item_t;

  rx_item_t host_q[$];
  rx_done_t done_q[$];
  int done_delay[$];
  int hdr_cycle[$];
  rx_grant_t grant_log[$];
  int rx_state = 0;
  int payload_wait = 0;
  rx_item_t current;

  function automatic bit has_payload(input link_hdr_t h);
    return h.ptype == PT_DP && (h.setup || h.length != 0);
  endfunction

  always @(posedge clk) begin
    if (rst || link_reset) begin
      rx_hdr_valid <= 1'b0;
      rx_done_valid <= 1'b0;
      rx_grant_ready <= 1'b0;
      rx_state <= 0;
      done_q.delete();
      done_delay.delete();
    end else begin
      case (rx_state)
        0: begin
          if (rx_hdr_valid && rx_hdr_ready && region_en[LINK] && region_en[TXN]) begin
            rx_hdr_valid <= 1'b0;
            hdr_cycle.push_back(cycle);
            if (has_payload(current.hdr)) begin
              rx_state <= 1;
              rx_grant_ready <= 1'b1;
            end else if (host_q.size() != 0 && $urandom_range(0, 1) == 1) begin
              current = host_q.pop_front();
              rx_hdr <= current.hdr;
              rx_hdr_valid <= 1'b1;
            end
          end else if (!rx_hdr_valid && host_q.size() != 0) begin
            current = host_q.pop_front();
            rx_hdr <= current.hdr;
            rx_hdr_valid <= 1'b1;
          end
        end
        1: begin
          if (rx_grant_valid && rx_grant_ready && region_en[LINK] && region_en[TXN]) begin
            rx_done_t d;
            grant_log.push_back(rx_grant);
            rx_grant_ready <= 1'b0;
            d.slot = rx_grant.slot;
            d.error = current.error;
            d.data0 = current.data0;
            payload_wait <= $urandom_range(0, 3);
            done_q.push_back(d);
            done_delay.push_back($urandom_range(0, 3));
            rx_state <= 2;
          end
        end
        default: begin
          if (payload_wait == 0) begin
            rx_state <= 0;
          end else begin
            payload_wait <= payload_wait - 1;
          end
        end
      endcase
      if (rx_done_valid && rx_done_ready && region_en[LINK] && region_en[TXN]) begin
        rx_done_valid <= 1'b0;
      end else if (!rx_done_valid && done_q.size() != 0) begin
        if (done_delay[0] == 0) begin
          rx_done <= done_q.pop_front();
          void'(done_delay.pop_front());
          rx_done_valid <= 1'b1;
        end else begin
          done_delay[0] = done_delay[0] - 1;
        end
      end
    end
  end

  // link transmit model: ready follows the lane of the offered command, and
  // the main lane can be held full
  typedef struct {
    tx_cmd_t cmd;
    int      cycle;
  } tx_item_t;

  tx_item_t tx_log[$];
  logic main_ready = 1'b1;
  logic retry_ready = 1'b1;
  bit main_blocked = 0;

  assign tx_cmd_ready = tx_cmd.reissue ? retry_ready : main_ready;

  always @(posedge clk) begin
    if (tx_cmd_valid && tx_cmd_ready && region_en[LINK] && region_en[TXN]) begin
      tx_item_t t;
      t.cmd = tx_cmd;
      t.cycle = cycle;
      tx_log.push_back(t);
    end
    main_ready <= !main_blocked && (random_ready ? ($urandom_range(0, 3) != 0) : 1'b1);
    retry_ready <= random_ready ? ($urandom_range(0, 3) != 0) : 1'b1;
  end

  // free list model, with ownership checks
  int free_list[$];
  bit slot_out[NUM_SLOTS];

  always @(posedge clk) begin
    if (rst) begin
      free_list.delete();
      for (int s = 0; s < NUM_SLOTS; s++) begin
        free_list.push_back(s);
        slot_out[s] = 1'b0;
      end
      alloc_ready <= 1'b0;
    end else begin
      if (alloc_valid && alloc_ready && region_en[TXN] && region_en[BUF]) begin
        if (slot_out[alloc_slot]) begin
          fail("slot handed out twice");
        end
        slot_out[alloc_slot] = 1'b1;
        void'(free_list.pop_front());
      end
      if (free_valid && free_ready && region_en[TXN] && region_en[BUF]) begin
        if (!slot_out[free_slot]) begin
          fail($sformatf("slot %0d freed while free", free_slot));
        end
        slot_out[free_slot] = 1'b0;
        free_list.push_back(free_slot);
      end
      alloc_ready <= free_list.size() != 0;
      if (free_list.size() != 0) begin
        alloc_slot <= SLOT_W'(free_list[0]);
      end
      free_ready <= random_ready ? ($urandom_range(0, 3) != 0) : 1'b1;
    end
  end

  // TRB fetcher model: prefetches in order, OUT packets held until a TRB is
  // posted, and a tag in each slot to check what is sent from it
  int avail[CONTEXTS];
  bit out_trb[CONTEXTS];
  int out_trbs[CONTEXTS];
  bit fail_next[CONTEXTS];
  int pf_number[CONTEXTS];
  int pkt_len[CONTEXTS];
  int slot_tag_ctx[NUM_SLOTS];
  int slot_tag_seq[NUM_SLOTS];
  typedef struct {
    in_pkt_t pkt;
    int      seq;
    int      ready_at;
  } pf_item_t;
  pf_item_t pf_q[$];
  typedef struct {
    out_pkt_t pkt;
    int       ready_at;
  } out_item_t;
  out_item_t opk_q[$];
  out_pkt_t out_log[$];
  bit pf_in_hand;
  int in_count = 0;
  bit park_by_context = 0;
  int out_next;

  // the oldest OUT packet that may be written: in arrival order, or with
  // park_by_context the oldest of a context with a TRB, as u_trb parks them
  function automatic int out_pick();
    bit seen[CONTEXTS];
    foreach (opk_q[i]) begin
      int c;
      c = opk_q[i].pkt.ctx;
      if (!park_by_context && i > 0) begin
        return -1;
      end
      if (!seen[c]) begin
        seen[c] = 1'b1;
        if (opk_q[i].ready_at <= cycle && (out_trb[c] || out_trbs[c] > 0)) begin
          return i;
        end
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        avail[c] = 0;
        out_trb[c] = 1'b0;
        out_trbs[c] = 0;
        fail_next[c] = 1'b0;
        pf_number[c] = 0;
        pkt_len[c] = 1024;
      end
      pf_q.delete();
      opk_q.delete();
      in_pkt_valid <= 1'b0;
      out_done_valid <= 1'b0;
      trb_avail <= '0;
      trb_cached <= '0;
      trb_room <= '0;
    end else begin
      if (pf_cmd_valid && pf_cmd_ready && region_en[TXN]) begin
        pf_item_t p;
        p.pkt.ctx = pf_cmd.ctx;
        p.pkt.slot = pf_cmd.slot;
        p.pkt.len = LEN_W'(pkt_len[pf_cmd.ctx]);
        p.pkt.error = fail_next[pf_cmd.ctx] | (avail[pf_cmd.ctx] == 0);
        fail_next[pf_cmd.ctx] = 1'b0;
        p.seq = pf_number[pf_cmd.ctx];
        p.ready_at = cycle + $urandom_range(4, 30);
        pf_number[pf_cmd.ctx] = pf_number[pf_cmd.ctx] + 1;
        if (avail[pf_cmd.ctx] > 0) begin
          avail[pf_cmd.ctx] = avail[pf_cmd.ctx] - 1;
        end
        pf_q.push_back(p);
      end
      if (in_pkt_valid && in_pkt_ready && region_en[TXN]) begin
        in_pkt_valid <= 1'b0;
        in_count++;
      end else if (!in_pkt_valid && pf_q.size() != 0 && pf_q[0].ready_at <= cycle) begin
        pf_item_t p;
        p = pf_q.pop_front();
        slot_tag_ctx[p.pkt.slot] = p.pkt.ctx;
        slot_tag_seq[p.pkt.slot] = p.seq;
        in_pkt <= p.pkt;
        in_pkt_valid <= 1'b1;
      end
      // a flush marker is no packet and gets no answer
      if (out_pkt_valid && out_pkt_ready && region_en[TXN] && !out_pkt.flush) begin
        out_item_t o;
        o.pkt = out_pkt;
        o.ready_at = cycle + $urandom_range(4, 30);
        opk_q.push_back(o);
        out_log.push_back(out_pkt);
      end
      if (out_done_valid && out_done_ready && region_en[TXN]) begin
        out_done_valid <= 1'b0;
      end else if (!out_done_valid && opk_q.size() != 0 && out_pick() >= 0) begin
        out_item_t o;
        out_next = out_pick();
        o = opk_q[out_next];
        opk_q.delete(out_next);
        if (!out_trb[o.pkt.ctx]) begin
          out_trbs[o.pkt.ctx] = out_trbs[o.pkt.ctx] - 1;
        end
        out_done.ctx <= o.pkt.ctx;
        out_done.slot <= o.pkt.slot;
        out_done.error <= 1'b0;
        out_done.empty <= o.pkt.len == '0;
        out_done_valid <= 1'b1;
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        trb_avail[c] <= (avail[c] > 0 || out_trb[c] || out_trbs[c] > 0)
                      && !(pf_cmd_valid && pf_cmd_ready && region_en[TXN] && pf_cmd.ctx == CTX_W'(c));
        trb_cached[c] <= out_trb[c] ? 5'd16 : 5'((out_trbs[c] + avail[c] > 16) ? 16 : out_trbs[c] + avail[c]);
        // the modelled TRBs take one packet each
        trb_room[c] <= out_trb[c] ? 6'd16 : 6'((out_trbs[c] + avail[c] > 16) ? 16 : out_trbs[c] + avail[c]);
      end
      pf_cmd_ready <= random_ready ? ($urandom_range(0, 3) != 0) : 1'b1;
      out_pkt_ready <= random_ready ? ($urandom_range(0, 3) != 0) : 1'b1;
    end
  end

  // configuration model
  ep_cfg_t cfg_q[$];

  always @(posedge clk) begin
    if (rst) begin
      ep_cfg_valid <= 1'b0;
    end else if (ep_cfg_valid && ep_cfg_ready && region_en[TXN]) begin
      ep_cfg_valid <= 1'b0;
    end else if (!ep_cfg_valid && cfg_q.size() != 0) begin
      ep_cfg <= cfg_q.pop_front();
      ep_cfg_valid <= 1'b1;
    end
  end

  // event model
  evt_t evt_log[$];

  always @(posedge clk) begin
    if (evt_valid && evt_ready && region_en[TXN]) begin
      evt_log.push_back(evt);
    end
    evt_ready <= random_ready ? ($urandom_range(0, 3) != 0) : 1'b1;
  end

  always_comb begin
    model_wake = '0;
    model_wake[LINK] = rx_hdr_valid | rx_done_valid | (host_q.size() != 0) | (done_q.size() != 0);
    model_wake[TXN] = rx_hdr_valid | rx_done_valid | in_pkt_valid | out_done_valid | ep_cfg_valid
                    | (host_q.size() != 0) | (done_q.size() != 0) | (cfg_q.size() != 0)
                    | (pf_q.size() != 0) | (opk_q.size() != 0) | (trb_avail != '0);
  end

  // retry window: a reissue leaves within three cycles of its ACK's transfer
  always @(posedge clk) begin
    if (!rst && !gating && !random_ready && retry_accepted && !(tx_cmd_valid && tx_cmd.reissue)) begin
      fail("retry_accepted without a reissue on tx_cmd");
    end
  end

  // every decision sees the result of the one before it on the same context
  typedef logic [$bits(dut.cur)-1:0] state_bits_t;
  state_bits_t shadow[CONTEXTS];

  always @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        shadow[c] = '0;
      end
    end else if (en_latch[TXN] && dut.s2_valid && dut.s2_has_ctx) begin
      if (state_bits_t'(dut.cur) != shadow[dut.s2_idx]) begin
        fail($sformatf("context %0d read stale in the decide stage", dut.s2_idx));
      end
      shadow[dut.s2_idx] = state_bits_t'(dut.nxt);
    end
  end

  // trace of decided events
  bit trace;

  always @(posedge clk) begin
    if (trace && en_latch[TXN] && dut.s2_valid) begin
      $display("%0d s2 kind %b idx %0d ack %0d send %0d ready %0d alloc %0d credit %0d nrdy %0d hdr sub %0d seq %0d nump %0d rty %0d tx %0d",
               cycle, dut.s2_kind, dut.s2_idx, dut.cur.ack_seq, dut.cur.send_seq, dut.cur.ready_seq,
               dut.cur.alloc_seq, dut.cur.credit, dut.cur.nrdy, dut.s2_hdr.subtype, dut.s2_hdr.seq,
               dut.s2_hdr.nump, dut.s2_hdr.rty, dut.tx_new_valid);
    end
  end

  // test tasks
  function automatic link_hdr_t tp(input logic [3:0] subtype, input logic [3:0] ep,
                                   input logic dir, input logic rty, input int seq,
                                   input int nump);
    link_hdr_t h;
    h = '0;
    h.ptype = PT_TP;
    h.subtype = subtype;
    h.dev_addr = dev_addr;
    h.ep_num = ep;
    h.dir = dir;
    h.rty = rty;
    h.seq = SEQ_W'(seq);
    h.nump = 5'(nump);
    return h;
  endfunction

  function automatic link_hdr_t dp(input logic [3:0] ep, input int seq, input int len,
                                   input logic setup);
    link_hdr_t h;
    h = '0;
    h.ptype = PT_DP;
    h.dev_addr = dev_addr;
    h.ep_num = ep;
    h.dir = 1'b0;
    h.setup = setup;
    h.seq = SEQ_W'(seq);
    h.length = LEN_W'(len);
    return h;
  endfunction

  task automatic host(input link_hdr_t h, input bit error = 0, input logic [63:0] data0 = '0);
    rx_item_t item;
    item.hdr = h;
    item.error = error;
    item.data0 = data0;
    host_q.push_back(item);
  endtask

  task automatic configure(input logic [2:0] op, input int ctx, input int ep = 0,
                           input logic dir = 0, input int burst = 1);
    ep_cfg_t c;
    c = '0;
    c.op = op;
    c.ctx = CTX_W'(ctx);
    c.ep_num = 4'(ep);
    c.dir = dir;
    c.ep_type = 2'd2;
    c.max_burst = 5'(burst - 1);
    cfg_q.push_back(c);
  endtask

  task automatic idle(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if (host_q.size() == 0 && cfg_q.size() == 0 && !rx_hdr_valid && !rx_done_valid
          && done_q.size() == 0 && rx_state == 0 && !ep_cfg_valid && pf_q.size() == 0
          && !in_pkt_valid && (wake[TXN] == 1'b0 || dut.ack_wait != '0)) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic expect_tx(input string what, input logic [4:0] ptype, input logic [3:0] subtype,
                           input logic [3:0] ep, input bit rty, input int seq, input int nump,
                           input bit eob, input bit reissue);
    tx_cmd_t c;
    int waited;
    waited = 0;
    while (tx_log.size() == 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (tx_log.size() == 0) begin
      fail($sformatf("%s: nothing sent", what));
      return;
    end
    c = tx_log.pop_front().cmd;
    if (c.hdr.ptype != ptype || c.hdr.ep_num != ep || c.reissue != reissue
        || (ptype == PT_TP && (c.hdr.subtype != subtype || c.hdr.rty != rty
                               || (subtype == TP_ACK && c.hdr.seq != SEQ_W'(seq))
                               || (nump >= 0 && c.hdr.nump != 5'(nump))))
        || (ptype == PT_DP && (c.hdr.seq != SEQ_W'(seq) || c.hdr.eob != eob))) begin
      fail($sformatf("%s: got type %0h sub %0d ep %0d rty %0d seq %0d nump %0d eob %0d re %0d",
                     what, c.hdr.ptype, c.hdr.subtype, c.hdr.ep_num, c.hdr.rty, c.hdr.seq,
                     c.hdr.nump, c.hdr.eob, c.reissue));
    end
  endtask

  task automatic expect_ack(input string what, input int ep, input bit rty, input int seq,
                            input int nump = -1);
    expect_tx(what, PT_TP, TP_ACK, 4'(ep), rty, seq, nump, 0, 0);
  endtask

  task automatic expect_tp(input string what, input logic [3:0] subtype, input int ep);
    expect_tx(what, PT_TP, subtype, 4'(ep), 0, 0, -1, 0, 0);
  endtask

  task automatic expect_dp(input string what, input int ep, input int ctx, input int seq,
                           input bit eob, input bit reissue = 0);
    tx_cmd_t c;
    if (tx_log.size() != 0) begin
      c = tx_log[0].cmd;
      if (c.hdr.ptype == PT_DP && (slot_tag_ctx[c.slot] != ctx || slot_tag_seq[c.slot] != seq)) begin
        fail($sformatf("%s: slot %0d holds ctx %0d packet %0d", what, c.slot,
                       slot_tag_ctx[c.slot], slot_tag_seq[c.slot]));
      end
    end
    expect_tx(what, PT_DP, 4'd0, 4'(ep), 0, seq, -1, eob, reissue);
  endtask

  task automatic expect_quiet(input string what);
    idle(20);
    if (tx_log.size() != 0) begin
      fail($sformatf("%s: unexpected send of type %0h sub %0d seq %0d", what,
                     tx_log[0].cmd.hdr.ptype, tx_log[0].cmd.hdr.subtype, tx_log[0].cmd.hdr.seq));
      tx_log.delete();
    end
  endtask

  // all sixteen slots accounted: the free list and the engine's own stock
  task automatic expect_all_free(input string what);
    int waited;
    waited = 0;
    while (waited < 200 && (free_list.size() + dut.u_slots.stock_count != NUM_SLOTS)) begin
      @(posedge clk);
      waited++;
    end
    if (free_list.size() + dut.u_slots.stock_count != NUM_SLOTS) begin
      fail($sformatf("%s: %0d slots on the free list and %0d in stock", what, free_list.size(),
                     dut.u_slots.stock_count));
    end
  endtask

  task automatic reset_dut();
    rst = 1'b1;
    idle(4);
    rst = 1'b0;
    idle(4);
  endtask

  // tests

  task automatic test_out();
    configure(EPOP_CONFIG, 1, 1, 0, 4);
    out_trb[1] = 1'b1;
    idle(10);
    for (int s = 0; s < 4; s++) begin
      host(dp(1, s, 1024, 0));
      expect_ack("out accept", 1, 0, s + 1);
    end
    host(dp(1, 7, 1024, 0));
    expect_ack("out sequence error", 1, 1, 4);
    host(dp(1, 3, 1024, 0));
    expect_ack("out duplicate", 1, 1, 4);
    host(dp(1, 4, 512, 0), 1);
    expect_ack("out bad payload", 1, 1, 4);
    host(dp(1, 4, 0, 0));
    expect_ack("out zero length", 1, 0, 5);
    host(dp(1, 5, 100, 0));
    expect_ack("out short", 1, 0, 6);
    settle();
    if (out_log.size() != 6) begin
      fail($sformatf("out: %0d packets to memory, 6 expected", out_log.size()));
    end
    expect_all_free("out");
  endtask

  task automatic test_out_nrdy();
    configure(EPOP_CONFIG, 3, 3, 0, 8);
    idle(10);
    // no TRB: six held, the seventh is refused
    for (int s = 0; s < 6; s++) begin
      host(dp(3, s, 1024, 0));
      expect_ack("no-trb accept", 3, 0, s + 1);
    end
    host(dp(3, 6, 1024, 0));
    expect_tp("no-trb nrdy", TP_NRDY, 3);
    expect_quiet("no erdy while full");
    out_trb[3] = 1'b1;
    expect_tp("erdy once drained", TP_ERDY, 3);
    host(dp(3, 6, 1024, 0));
    expect_ack("accept after erdy", 3, 0, 7);
    settle();
    expect_all_free("out nrdy");
  endtask

  task automatic test_in();
    configure(EPOP_CONFIG, 2, 2, 1, 4);
    idle(10);
    // nothing ready: NRDY, then ERDY once a packet is in
    host(tp(TP_ACK, 2, 1, 0, 0, 4));
    expect_tp("in nrdy", TP_NRDY, 2);
    avail[2] = 6;
    expect_tp("in erdy", TP_ERDY, 2);
    idle(60);
    host(tp(TP_ACK, 2, 1, 0, 0, 4));
    expect_dp("in 0", 2, 2, 0, 0);
    expect_dp("in 1", 2, 2, 1, 0);
    expect_dp("in 2", 2, 2, 2, 0);
    expect_dp("in 3", 2, 2, 3, 1);
    // retry of packet 1 acknowledges packet 0 and sends 2 and 3 again
    host(tp(TP_ACK, 2, 1, 1, 1, 3));
    expect_dp("in reissue", 2, 2, 1, 0, 1);
    expect_dp("in 2 again", 2, 2, 2, 0);
    expect_dp("in 3 again", 2, 2, 3, 1);
    idle(60);
    host(tp(TP_ACK, 2, 1, 0, 4, 2));
    expect_dp("in 4", 2, 2, 4, 0);
    expect_dp("in 5", 2, 2, 5, 1);
    host(tp(TP_ACK, 2, 1, 0, 6, 1));
    expect_tp("in nrdy at end", TP_NRDY, 2);
    settle();
    expect_all_free("in");
  endtask

  task automatic test_retry_window();
    int sent_at;
    configure(EPOP_CONFIG, 4, 6, 1, 2);
    avail[4] = 2;
    idle(80);
    host(tp(TP_ACK, 6, 1, 0, 0, 2));
    expect_dp("window 0", 6, 4, 0, 0);
    expect_dp("window 1", 6, 4, 1, 1);
    idle(5);
    hdr_cycle.delete();
    host(tp(TP_ACK, 6, 1, 1, 0, 2));
    wait (tx_log.size() != 0);
    sent_at = tx_log[0].cycle;
    expect_dp("window reissue", 6, 4, 0, 0, 1);
    expect_dp("window 1 again", 6, 4, 1, 1);
    if (!gating && (hdr_cycle.size() == 0 || sent_at - hdr_cycle[0] > 3)) begin
      fail($sformatf("reissue %0d cycles after its ACK", sent_at - hdr_cycle[0]));
    end
    host(tp(TP_ACK, 6, 1, 0, 2, 0));
    settle();
    expect_all_free("retry window");
  endtask

  task automatic test_control();
    // setup, data IN stage, status
    host(dp(0, 0, 8, 1), 0, 64'h0040_0000_0100_0680);
    expect_ack("setup ack", 0, 0, 1, 1);
    wait (evt_log.size() != 0);
    if (evt_log[0][7:0] != EVT_SETUP || evt_log[0][127:64] != 64'h0040_0000_0100_0680) begin
      fail("setup event");
    end
    evt_log.delete();
    host(tp(TP_ACK, 0, 1, 0, 0, 1));
    expect_tp("control nrdy", TP_NRDY, 0);
    pkt_len[0] = 64;
    avail[0] = 1;
    expect_tp("control erdy", TP_ERDY, 0);
    host(tp(TP_ACK, 0, 1, 0, 0, 1));
    expect_dp("control data", 0, 0, 0, 1);
    host(tp(TP_ACK, 0, 1, 0, 1, 0));
    host(tp(TP_STATUS, 0, 0, 0, 0, 0));
    expect_tp("status drops_at_start firmware", TP_NRDY, 0);
    configure(EPOP_CTRL_STATUS, 0);
    expect_tp("status erdy", TP_ERDY, 0);
    host(tp(TP_STATUS, 0, 0, 0, 0, 0));
    expect_ack("status ack", 0, 0, 0, 0);
    // bad setup payload is retried
    host(dp(0, 0, 8, 1), 1);
    expect_ack("setup retry", 0, 1, 0, 1);
    settle();
    expect_all_free("control");
  endtask

  task automatic test_halt_disable();
    configure(EPOP_CONFIG, 5, 7, 1, 4);
    avail[5] = 8;
    idle(100);
    host(tp(TP_ACK, 7, 1, 0, 0, 2));
    expect_dp("halt 0", 7, 5, 0, 0);
    expect_dp("halt 1", 7, 5, 1, 1);
    avail[5] = 0;
    idle(60);
    configure(EPOP_HALT, 5);
    idle(10);
    host(tp(TP_ACK, 7, 1, 0, 2, 2));
    expect_tp("halted", TP_STALL, 7);
    expect_all_free("halt");
    configure(EPOP_CLEAR_HALT, 5);
    idle(10);
    pf_number[5] = 0;
    avail[5] = 2;
    idle(80);
    host(tp(TP_ACK, 7, 1, 0, 0, 1));
    expect_dp("after clear halt", 7, 5, 0, 1);
    avail[5] = 0;
    idle(60);
    configure(EPOP_DISABLE, 5);
    idle(10);
    host(tp(TP_ACK, 7, 1, 0, 1, 1));
    expect_quiet("disabled endpoint");
    expect_all_free("disable");
    // halted OUT endpoint answers STALL and drops the payload
    configure(EPOP_CONFIG, 6, 8, 0, 1);
    configure(EPOP_HALT, 6);
    idle(10);
    host(dp(8, 0, 256, 0));
    expect_tp("out halted", TP_STALL, 8);
    settle();
    expect_all_free("halt out");
  endtask

  task automatic test_link_reset();
    configure(EPOP_CONFIG, 7, 9, 1, 4);
    configure(EPOP_CONFIG, 8, 10, 0, 4);
    out_trb[8] = 1'b1;
    avail[7] = 4;
    idle(100);
    host(tp(TP_ACK, 9, 1, 0, 0, 2));
    expect_dp("lr 0", 9, 7, 0, 0);
    expect_dp("lr 1", 9, 7, 1, 1);
    avail[7] = 0;
    // a packet being received when the reset comes
    grant_log.delete();
    host(dp(10, 0, 1024, 0));
    wait (grant_log.size() != 0);
    link_reset = 1'b1;
    idle(6);
    link_reset = 1'b0;
    grant_log.delete();
    tx_log.delete();
    idle(40);
    expect_all_free("link reset");
    pf_number[7] = 0;
    avail[7] = 1;
    idle(80);
    host(tp(TP_ACK, 9, 1, 0, 0, 1));
    expect_dp("after link reset", 9, 7, 0, 1);
    host(dp(10, 0, 64, 0));
    expect_ack("out after link reset", 10, 0, 1);
    host(tp(TP_ACK, 9, 1, 0, 1, 0));
    settle();
    expect_all_free("link reset end");
  endtask

  task automatic test_classes();
    // two IN endpoints read by nobody and an OUT endpoint without a TRB
    configure(EPOP_CONFIG, 9, 11, 1, 4);
    configure(EPOP_CONFIG, 10, 12, 1, 4);
    configure(EPOP_CONFIG, 11, 13, 0, 8);
    pf_number[4] = 0;
    configure(EPOP_CONFIG, 4, 14, 1, 4);
    avail[9] = 8;
    avail[10] = 8;
    idle(150);
    if (free_list.size() + dut.u_slots.stock_count != 10) begin
      fail($sformatf("ahead prefetch: %0d slots left", free_list.size() + dut.u_slots.stock_count));
    end
    for (int s = 0; s < 6; s++) begin
      host(dp(13, s, 1024, 0));
      expect_ack("class out", 13, 0, s + 1);
    end
    host(dp(13, 6, 1024, 0));
    expect_tp("class out cap", TP_NRDY, 13);
    // the control endpoint still gets a slot for its data stage
    host(dp(0, 0, 8, 1), 0, 64'h0008_0000_0000_0009);
    expect_ack("class setup", 0, 0, 1, 1);
    host(dp(0, 0, 8, 0));
    expect_ack("class control out", 0, 0, 1);
    // an IN endpoint that the host reads still gets a slot
    host(tp(TP_ACK, 14, 1, 0, 0, 1));
    expect_tp("class in nrdy", TP_NRDY, 14);
    avail[4] = 1;
    expect_tp("class in erdy", TP_ERDY, 14);
    host(tp(TP_ACK, 14, 1, 0, 0, 1));
    expect_dp("class in data", 14, 4, 0, 1);
    host(tp(TP_ACK, 14, 1, 0, 1, 0));
    avail[9] = 0;
    avail[10] = 0;
    out_trb[0] = 1'b1;
    out_trb[11] = 1'b1;
    idle(60);
    evt_log.delete();
    configure(EPOP_DISABLE, 9);
    configure(EPOP_DISABLE, 10);
    configure(EPOP_DISABLE, 11);
    configure(EPOP_DISABLE, 4);
    settle();
    tx_log.delete();
    expect_all_free("classes");
  endtask

  task automatic test_filter();
    int drops_at_start;
    drops_at_start = drop_count;
    configure(EPOP_CONFIG, 6, 15, 0, 1);
    out_trb[6] = 1'b1;
    idle(10);
    begin
      link_hdr_t h;
      h = dp(15, 0, 64, 0);
      h.dev_addr = 7'd9;
      host(h);
    end
    expect_quiet("other address");
    host(dp(14, 0, 64, 0));
    host(tp(TP_ACK, 15, 1, 0, 0, 1));
    host(tp(TP_ERDY, 15, 0, 0, 0, 1));
    expect_quiet("unexpected packets");
    settle();
    if (drop_count != 16'(drops_at_start + 3)) begin
      fail($sformatf("drop count %0d, %0d expected", drop_count, drops_at_start + 3));
    end
    expect_all_free("filter");
  endtask

  // a host that reads an IN endpoint: asks for a burst, acknowledges each
  // packet as it arrives, asks for a retry of a packet it finds corrupt and
  // ignores packets out of order, and asks again after an NRDY once ERDY comes
  task automatic read_endpoint(input string what, input int ep, input int ctx, input int first,
                               input int count, input int burst, input int corrupt_one_in = 0);
    int next;
    int waited;
    int retries;
    next = first;
    retries = 0;
    host(tp(TP_ACK, 4'(ep), 1, 0, next, burst));
    waited = 0;
    while (next < count && waited < 6000) begin
      tx_cmd_t c;
      @(posedge clk);
      waited++;
      if (tx_log.size() == 0) begin
        continue;
      end
      c = tx_log.pop_front().cmd;
      if (c.hdr.ep_num != 4'(ep)) begin
        fail($sformatf("%s: packet for endpoint %0d", what, c.hdr.ep_num));
      end else if (c.hdr.ptype == PT_DP) begin
        if (c.hdr.seq != SEQ_W'(next)) begin
          continue;
        end
        if (slot_tag_ctx[c.slot] != ctx || slot_tag_seq[c.slot] != next) begin
          fail($sformatf("%s: packet %0d sent from a slot of packet %0d", what, next,
                         slot_tag_seq[c.slot]));
        end
        if (corrupt_one_in != 0 && $urandom_range(1, corrupt_one_in) == 1) begin
          retries++;
          host(tp(TP_ACK, 4'(ep), 1, 1, next, burst));
        end else begin
          next++;
          host(tp(TP_ACK, 4'(ep), 1, 0, next, (next == count) ? 0 : burst));
        end
      end else if (c.hdr.ptype == PT_TP && c.hdr.subtype == TP_ERDY) begin
        host(tp(TP_ACK, 4'(ep), 1, 0, next, burst));
      end else if (!(c.hdr.ptype == PT_TP && c.hdr.subtype == TP_NRDY)) begin
        fail($sformatf("%s: unexpected type %0h sub %0d", what, c.hdr.ptype, c.hdr.subtype));
      end
    end
    if (next < count) begin
      fail($sformatf("%s: %0d of %0d packets read", what, next - first, count - first));
    end
    if (corrupt_one_in != 0 && retries == 0) begin
      fail($sformatf("%s: no retry was asked for", what));
    end
  endtask

  task automatic test_back_to_back();
    // ACKs, prefetches and sends on one endpoint in consecutive cycles
    pf_number[1] = 0;
    out_trb[1] = 1'b0;
    configure(EPOP_CONFIG, 1, 5, 1, 8);
    idle(10);
    avail[1] = 24;
    read_endpoint("b2b", 5, 1, 0, 24, 8);
    settle();
    tx_log.delete();
    avail[1] = 40;
    pf_number[1] = 24;
    read_endpoint("b2b with retries", 5, 1, 24, 64, 8, 5);
    settle();
    expect_quiet("b2b end");
    configure(EPOP_DISABLE, 1);
    settle();
    expect_all_free("back to back");
  endtask

  task automatic test_reconfigure();
    // configuration of an endpoint with packets sent, ready and in DMA
    out_trb[3] = 1'b0;
    configure(EPOP_CONFIG, 3, 4, 1, 4);
    avail[3] = 8;
    pf_number[3] = 0;
    idle(100);
    host(tp(TP_ACK, 4, 1, 0, 0, 2));
    expect_dp("reconfig 0", 4, 3, 0, 0);
    expect_dp("reconfig 1", 4, 3, 1, 1);
    idle(3);
    avail[3] = 0;
    idle(4);
    configure(EPOP_CONFIG, 3, 4, 1, 4);
    wait (pf_q.size() == 0 && !in_pkt_valid);
    expect_all_free("reconfigure");
    pf_number[3] = 0;
    avail[3] = 4;
    read_endpoint("after reconfigure", 4, 3, 0, 4, 2);
    settle();
    configure(EPOP_DISABLE, 3);
    settle();
    tx_log.delete();
    expect_all_free("reconfigure end");
  endtask

  // commands sent within a number of cycles, in order
  task automatic collect(input int cycles, output tx_cmd_t got[$]);
    got.delete();
    repeat (cycles) begin
      @(posedge clk);
      while (tx_log.size() != 0) begin
        got.push_back(tx_log.pop_front().cmd);
      end
    end
  endtask

  function automatic int count_tp(input tx_cmd_t got[$], input logic [3:0] subtype, input int ep);
    int n;
    n = 0;
    foreach (got[i]) begin
      if (got[i].hdr.ptype == PT_TP && got[i].hdr.subtype == subtype && got[i].hdr.ep_num == 4'(ep)) begin
        n++;
      end
    end
    return n;
  endfunction

  // contexts that a test binds anew, with no TRB left from an earlier test
  task automatic fresh(input int ctx);
    out_trb[ctx] = 1'b0;
    out_trbs[ctx] = 0;
    avail[ctx] = 0;
    pf_number[ctx] = 0;
    pkt_len[ctx] = 1024;
  endtask

  task automatic test_control_slot();
    // IN ahead full on two endpoints that nobody reads, and IN drain full on
    // an endpoint whose reader went away: the control read still gets a slot
    tx_cmd_t got[$];
    fresh(0);
    fresh(9);
    fresh(10);
    fresh(11);
    configure(EPOP_CONFIG, 9, 4, 1, 4);
    configure(EPOP_CONFIG, 10, 5, 1, 4);
    configure(EPOP_CONFIG, 11, 6, 1, 8);
    avail[9] = 4;
    avail[10] = 2;
    idle(100);
    host(tp(TP_ACK, 6, 1, 0, 0, 8));
    expect_tp("drain nrdy", TP_NRDY, 6);
    avail[11] = 8;
    expect_tp("drain erdy", TP_ERDY, 6);
    idle(100);
    if (free_list.size() + dut.u_slots.stock_count != 4) begin
      fail($sformatf("control slot: %0d slots free, 4 expected", free_list.size() + dut.u_slots.stock_count));
    end
    pkt_len[0] = 2;
    avail[0] = 1;
    host(dp(0, 0, 8, 1), 0, 64'h0002_0000_0000_0680);
    expect_ack("control slot setup", 0, 0, 1, 1);
    wait (evt_log.size() != 0);
    evt_log.delete();
    idle(80);
    host(tp(TP_ACK, 0, 1, 0, 0, 1));
    expect_dp("control slot data", 0, 0, 0, 1);
    host(tp(TP_ACK, 0, 1, 0, 1, 0));
    avail[9] = 0;
    avail[10] = 0;
    avail[11] = 0;
    idle(40);
    configure(EPOP_DISABLE, 9);
    configure(EPOP_DISABLE, 10);
    configure(EPOP_DISABLE, 11);
    settle();
    collect(10, got);
    expect_all_free("control slot");
  endtask

  task automatic test_sequence_erdy();
    // sequence errors answered with nump 0 owe an ERDY like any ACK with
    // nump 0: one on a payload packet and one on a zero-length packet
    tx_cmd_t got[$];
    fresh(9);
    fresh(10);
    fresh(11);
    fresh(5);
    configure(EPOP_CONFIG, 9, 11, 0, 8);
    configure(EPOP_CONFIG, 10, 12, 0, 2);
    configure(EPOP_CONFIG, 11, 13, 0, 1);
    configure(EPOP_CONFIG, 5, 14, 0, 1);
    idle(10);
    for (int s = 0; s < 5; s++) begin
      host(dp(11, s, 1024, 0));
      expect_ack("no-trb fill", 11, 0, s + 1);
    end
    host(dp(12, 0, 1024, 0));
    expect_ack("class full", 12, 0, 1, 0);
    out_trbs[9] = 1;
    expect_tx("erdy for one slot", PT_TP, TP_ERDY, 12, 0, 0, 1, 0, 0);
    host(dp(13, 0, 1024, 0));
    expect_ack("slot taken", 13, 0, 1, 0);
    host(dp(12, 0, 1024, 0));
    expect_ack("copy of an acknowledged packet", 12, 1, 1, 0);
    host(dp(14, 1, 0, 0));
    expect_ack("zero-length sequence error", 14, 1, 0, 0);
    out_trbs[9] = 1;
    collect(200, got);
    if (count_tp(got, TP_ERDY, 12) != 1 || count_tp(got, TP_ERDY, 13) != 1
        || count_tp(got, TP_ERDY, 14) != 1 || got.size() != 3) begin
      fail($sformatf("sequence erdy: %0d commands, ERDY on 12 %0d, 13 %0d, 14 %0d", got.size(),
                     count_tp(got, TP_ERDY, 12), count_tp(got, TP_ERDY, 13), count_tp(got, TP_ERDY, 14)));
    end
    out_trb[9] = 1'b1;
    out_trb[10] = 1'b1;
    out_trb[11] = 1'b1;
    settle();
    configure(EPOP_DISABLE, 9);
    configure(EPOP_DISABLE, 10);
    configure(EPOP_DISABLE, 11);
    configure(EPOP_DISABLE, 5);
    settle();
    out_trb[9] = 1'b0;
    out_trb[10] = 1'b0;
    out_trb[11] = 1'b0;
    collect(10, got);
    expect_all_free("sequence erdy");
  endtask

  task automatic test_retry_main_full();
    // with the main lane held full, a retry ACK behind a header that waits
    // for the main queue is still reissued at once, and ACKs that find no
    // room get their answers once the lane moves
    tx_cmd_t got[$];
    int sent_at;
    fresh(9);
    fresh(10);
    fresh(11);
    fresh(5);
    fresh(3);
    configure(EPOP_CONFIG, 9, 4, 1, 2);
    configure(EPOP_CONFIG, 10, 5, 1, 8);
    configure(EPOP_CONFIG, 11, 6, 0, 1);
    configure(EPOP_CONFIG, 5, 7, 1, 1);
    configure(EPOP_CONFIG, 3, 3, 1, 1);
    configure(EPOP_HALT, 3);
    out_trb[11] = 1'b1;
    avail[9] = 2;
    avail[10] = 8;
    idle(120);
    host(tp(TP_ACK, 4, 1, 0, 0, 2));
    expect_dp("main full 0", 4, 9, 0, 0);
    expect_dp("main full 1", 4, 9, 1, 1);
    main_blocked = 1;
    host(tp(TP_ACK, 5, 1, 0, 0, 4));
    idle(40);
    hdr_cycle.delete();
    host(dp(6, 0, 0, 0));
    host(tp(TP_ACK, 4, 1, 1, 0, 2));
    for (int waited = 0; waited < 200 && tx_log.size() == 0; waited++) begin
      @(posedge clk);
    end
    if (tx_log.size() == 0) begin
      fail("no reissue while the main lane is full");
      main_blocked = 0;
    end else begin
      sent_at = tx_log[0].cycle;
      if (!gating && (hdr_cycle.size() < 2 || sent_at - hdr_cycle[1] > 3)) begin
        fail($sformatf("reissue %0d cycles after its ACK", sent_at - hdr_cycle[hdr_cycle.size() - 1]));
      end
    end
    expect_dp("reissue past a full main lane", 4, 9, 0, 0, 1);
    // answers owed to ACKs: NRDY with nothing ready, STALL when halted
    host(tp(TP_ACK, 7, 1, 0, 0, 1));
    host(tp(TP_ACK, 3, 1, 0, 0, 1));
    idle(40);
    if (tx_log.size() != 0) begin
      fail("main lane command sent while the lane is full");
    end
    main_blocked = 0;
    collect(600, got);
    if (got.size() != 8 || count_tp(got, TP_ACK, 6) != 1 || count_tp(got, TP_NRDY, 7) != 1
        || count_tp(got, TP_STALL, 3) != 1) begin
      fail($sformatf("main full: %0d commands, ACK on 6 %0d, NRDY on 7 %0d, STALL on 3 %0d", got.size(),
                     count_tp(got, TP_ACK, 6), count_tp(got, TP_NRDY, 7), count_tp(got, TP_STALL, 3)));
    end
    host(tp(TP_ACK, 4, 1, 0, 2, 0));
    host(tp(TP_ACK, 5, 1, 0, 4, 0));
    avail[9] = 0;
    avail[10] = 0;
    idle(60);
    configure(EPOP_DISABLE, 9);
    configure(EPOP_DISABLE, 10);
    configure(EPOP_DISABLE, 11);
    configure(EPOP_DISABLE, 5);
    configure(EPOP_DISABLE, 3);
    settle();
    out_trb[11] = 1'b0;
    collect(10, got);
    expect_all_free("retry main full");
  endtask


  function automatic int find_tp(input tx_cmd_t got[$], input logic [3:0] subtype, input int ep);
    foreach (got[i]) begin
      if (got[i].hdr.ptype == PT_TP && got[i].hdr.subtype == subtype && got[i].hdr.ep_num == 4'(ep)) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic test_flush_owed();
    // ACKs whose answers wait for room in a full main lane, then a flush of
    // each context before the lane moves: every ACK still gets its answer
    tx_cmd_t got[$];
    fresh(9);
    fresh(10);
    fresh(11);
    fresh(1);
    fresh(2);
    fresh(3);
    fresh(0);
    configure(EPOP_CONFIG, 9, 5, 1, 8);
    configure(EPOP_CONFIG, 10, 7, 1, 1);
    configure(EPOP_CONFIG, 11, 3, 1, 1);
    configure(EPOP_HALT, 11);
    configure(EPOP_CONFIG, 1, 6, 1, 1);
    configure(EPOP_CONFIG, 2, 11, 1, 1);
    configure(EPOP_CONFIG, 3, 13, 1, 1);
    avail[9] = 8;
    idle(120);
    main_blocked = 1;
    host(tp(TP_ACK, 5, 1, 0, 0, 8));
    idle(60);
    host(tp(TP_ACK, 7, 1, 0, 0, 1));
    host(tp(TP_ACK, 3, 1, 0, 0, 1));
    host(tp(TP_ACK, 6, 1, 0, 0, 1));
    host(tp(TP_ACK, 11, 1, 0, 0, 1));
    host(tp(TP_ACK, 13, 1, 0, 0, 1));
    idle(60);
    configure(EPOP_HALT, 10);
    configure(EPOP_CLEAR_HALT, 11);
    configure(EPOP_DISABLE, 1);
    configure(EPOP_CONFIG, 2, 12, 1, 1);
    configure(EPOP_CLEAR_HALT, 3);
    idle(60);
    if (tx_log.size() != 0) begin
      fail("main lane command sent while the lane is full");
    end
    main_blocked = 0;
    collect(800, got);
    if (count_tp(got, TP_STALL, 7) != 1 || count_tp(got, TP_STALL, 3) != 1 || count_tp(got, TP_NRDY, 6) != 1
        || count_tp(got, TP_NRDY, 11) != 1 || count_tp(got, TP_NRDY, 13) != 1 || got.size() != 13) begin
      fail($sformatf("flush owed: %0d commands, STALL on 7 %0d and 3 %0d, NRDY on 6 %0d, 11 %0d and 13 %0d",
                     got.size(), count_tp(got, TP_STALL, 7), count_tp(got, TP_STALL, 3),
                     count_tp(got, TP_NRDY, 6), count_tp(got, TP_NRDY, 11), count_tp(got, TP_NRDY, 13)));
    end
    // endpoint 0: an ACK of a control read owed NRDY when a setup packet comes
    host(dp(0, 0, 8, 1), 0, 64'h0040_0000_0100_0680);
    expect_ack("owed setup ack", 0, 0, 1, 1);
    wait (evt_log.size() != 0);
    evt_log.delete();
    avail[9] = 8;
    main_blocked = 1;
    host(tp(TP_ACK, 5, 1, 0, 8, 8));
    idle(60);
    host(tp(TP_ACK, 0, 1, 0, 0, 1));
    idle(40);
    host(dp(0, 0, 8, 1), 0, 64'h0040_0000_0100_0680);
    idle(40);
    main_blocked = 0;
    collect(800, got);
    if (find_tp(got, TP_NRDY, 0) < 0 || find_tp(got, TP_NRDY, 0) > find_tp(got, TP_ACK, 0)) begin
      fail($sformatf("flush owed: NRDY on endpoint 0 at %0d, setup ACK at %0d", find_tp(got, TP_NRDY, 0),
                     find_tp(got, TP_ACK, 0)));
    end
    wait (evt_log.size() != 0);
    evt_log.delete();
    host(tp(TP_ACK, 5, 1, 0, 16, 0));
    avail[9] = 0;
    idle(60);
    configure(EPOP_DISABLE, 9);
    configure(EPOP_DISABLE, 10);
    configure(EPOP_DISABLE, 11);
    configure(EPOP_DISABLE, 2);
    configure(EPOP_DISABLE, 3);
    settle();
    collect(10, got);
    expect_all_free("flush owed");
  endtask

  task automatic test_drain_class();
    // packets that wait for a TRB fill the OUT no-TRB class, and packets of
    // endpoints with one TRB arrive in pairs, the second decided while the
    // first still counts the TRB: an endpoint with TRBs still gets a slot
    tx_cmd_t got[$];
    for (int c = 0; c < 8; c++) begin
      fresh(c);
    end
    park_by_context = 1;
    configure(EPOP_CONFIG, 1, 2, 0, 8);
    for (int c = 2; c < 7; c++) begin
      configure(EPOP_CONFIG, c, c + 1, 0, 8);
    end
    configure(EPOP_CONFIG, 7, 9, 0, 4);
    idle(20);
    for (int s = 0; s < 6; s++) begin
      host(dp(2, s, 1024, 0));
      expect_ack("drain no-trb fill", 2, 0, s + 1);
    end
    host(dp(0, 0, 8, 1), 0, 64'h0400_0000_0000_0040);
    expect_ack("drain setup", 0, 0, 1, 1);
    wait (evt_log.size() != 0);
    evt_log.delete();
    host(dp(0, 0, 1024, 0));
    expect_ack("drain control out", 0, 0, 1);
    for (int c = 2; c < 7; c++) begin
      out_trbs[c] = 1;
      idle(4);
      host(dp(4'(c + 1), 0, 1024, 0));
      host(dp(4'(c + 1), 1, 1024, 0));
      idle(200);
    end
    collect(10, got);
    out_trb[7] = 1'b1;
    idle(4);
    for (int s = 0; s < 4; s++) begin
      host(dp(9, s, 1024, 0));
      expect_ack("drain endpoint with a TRB", 9, 0, s + 1);
    end
    out_trb[0] = 1'b1;
    out_trb[1] = 1'b1;
    for (int c = 2; c < 7; c++) begin
      out_trb[c] = 1'b1;
    end
    settle();
    collect(400, got);
    for (int c = 1; c < 8; c++) begin
      configure(EPOP_DISABLE, c);
    end
    settle();
    collect(10, got);
    for (int c = 0; c < 8; c++) begin
      out_trb[c] = 1'b0;
    end
    park_by_context = 0;
    expect_all_free("drain class");
  endtask

  string test_name;
  int seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    gating = $test$plusargs("gate");
    trace = $test$plusargs("trace");
    random_ready = $test$plusargs("gate");
    reset_dut();
    if ($isunknown({rx_hdr_ready, rx_grant_valid, rx_done_ready, tx_cmd_valid, alloc_valid,
                    free_valid, pf_cmd_valid, in_pkt_ready, out_pkt_valid, out_done_ready,
                    evt_valid, ep_cfg_ready, wake, retry_accepted, drop_count})) begin
      fail("control output unknown after reset");
    end
    if (test_name == "all" || test_name == "out") test_out();
    if (test_name == "all" || test_name == "out_nrdy") test_out_nrdy();
    if (test_name == "all" || test_name == "in") test_in();
    if (test_name == "all" || test_name == "retry") test_retry_window();
    if (test_name == "all" || test_name == "control") test_control();
    if (test_name == "all" || test_name == "halt") test_halt_disable();
    if (test_name == "all" || test_name == "link_reset") test_link_reset();
    if (test_name == "all" || test_name == "classes") test_classes();
    if (test_name == "all" || test_name == "filter") test_filter();
    if (test_name == "all" || test_name == "b2b") test_back_to_back();
    if (test_name == "all" || test_name == "reconfig") test_reconfigure();
    if (test_name == "all" || test_name == "control_slot") test_control_slot();
    if (test_name == "all" || test_name == "sequence_erdy") test_sequence_erdy();
    if (test_name == "all" || test_name == "retry_main_full") test_retry_main_full();
    if (test_name == "all" || test_name == "flush_owed") test_flush_owed();
    if (test_name == "all" || test_name == "drain_class") test_drain_class();
    idle(10);
    if (errors == 0) begin
      $display("txn unit: %s passed at cycle %0d, %0d packets to memory, %0d events", test_name, cycle, out_log.size(), in_count);
      $display("1 passed, 0 failed");
    end else begin
      $display("txn unit: %s failed with %0d errors", test_name, errors);
      $display("0 passed, 1 failed");
      $fatal(1, "txn unit bench failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "watchdog");
  end

endmodule
