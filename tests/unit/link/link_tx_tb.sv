`timescale 1ps/1ps
module link_tx_tb;
  import usbd_pkg::*;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #400 core_clk = ~core_clk;
  always #1600 link_clk = ~link_clk;
  always #625 fabric_clk = ~fabric_clk;

  // reset controller with an idle fabric partner
  logic core_srst;
  logic core_flush_link;
  logic core_flush_fabric;
  logic reset_busy;
  logic link_srst;
  logic link_close;
  logic link_flush;
  logic fabric_srst;
  logic fabric_close;
  logic fabric_flush;
  logic link_quiet;
  logic fabric_quiet = 1'b0;

  always @(posedge fabric_clk) fabric_quiet <= fabric_close;

  usbd_reset_ctrl u_rst (
    .core_clk (core_clk), .link_clk (link_clk), .fabric_clk (fabric_clk),
    .core_rst_n (core_rst_n), .link_rst_n (link_rst_n), .fabric_rst_n (fabric_rst_n),
    .test_mode (1'b0), .link_quiet (link_quiet), .fabric_quiet (fabric_quiet),
    .core_srst (core_srst), .core_flush_link (core_flush_link), .core_flush_fabric (core_flush_fabric),
    .reset_busy (reset_busy), .link_srst (link_srst), .link_close (link_close), .link_flush (link_flush),
    .fabric_srst (fabric_srst), .fabric_close (fabric_close), .fabric_flush (fabric_flush));

  // regional clock with a behavioural gate
  logic [NUM_REGIONS-1:0] region_en;
  logic [NUM_REGIONS-1:0] wake;
  logic gate_open;
  logic clk_link;
  int gate_chance = 0;

  always_latch begin
    if (!core_clk) gate_open = region_en[REG_LINK];
  end
  assign clk_link = core_clk & gate_open;

  logic txn_wants_link;

  always @(posedge core_clk) begin
    if (core_srst) begin
      region_en <= '1;
    end else begin
      for (int r = 0; r < NUM_REGIONS; r++) begin
        region_en[r] <= wake[r] | reset_busy | ($urandom_range(99, 0) >= gate_chance)
                      | (r == REG_LINK && txn_wants_link);
      end
    end
  end

  logic en_link;
  logic en_txn;
  logic en_buf;
  assign en_link = region_en[REG_LINK];
  assign en_txn = region_en[REG_TXN];
  assign en_buf = region_en[REG_BUF];

  logic link_tx_valid;
  logic link_tx_ready = 1'b0;
  logic [63:0] link_tx_data;
  logic [7:0] link_tx_keep;
  logic link_tx_last;
  logic link_tx_abort;
  logic tx_cmd_valid = 1'b0;
  logic tx_cmd_ready;
  tx_cmd_t tx_cmd;
  logic buf_rd_valid;
  logic buf_rd_ready = 1'b0;
  logic [SLOT_W-1:0] buf_rd_slot;
  logic [WORD_W-1:0] buf_rd_word;
  logic buf_rd_rvalid = 1'b0;
  logic [63:0] buf_rd_rdata;
  logic reissue_hdr_written;
  logic retry_lane_idle;
  logic [NUM_SLOTS-1:0] held_slots;

  usbd_link_tx dut (
    .link_clk (link_clk), .link_srst (link_srst), .link_close (link_close), .link_flush (link_flush),
    .link_tx_valid (link_tx_valid), .link_tx_ready (link_tx_ready), .link_tx_data (link_tx_data),
    .link_tx_keep (link_tx_keep), .link_tx_last (link_tx_last), .link_tx_abort (link_tx_abort),
    .link_quiet (link_quiet),
    .clk (clk_link), .rst (core_srst), .flush (core_flush_link), .region_en (region_en), .wake (wake),
    .tx_cmd_valid (tx_cmd_valid), .tx_cmd_ready (tx_cmd_ready), .tx_cmd (tx_cmd),
    .buf_rd_valid (buf_rd_valid), .buf_rd_ready (buf_rd_ready), .buf_rd_slot (buf_rd_slot),
    .buf_rd_word (buf_rd_word), .buf_rd_rvalid (buf_rd_rvalid), .buf_rd_rdata (buf_rd_rdata),
    .reissue_hdr_written (reissue_hdr_written), .retry_lane_idle (retry_lane_idle), .held_slots (held_slots));

  // buffer contents: a pattern of slot and word
  function automatic logic [63:0] pattern(logic [3:0] slot, logic [6:0] w);
    return {8'hA5, 4'h0, slot, 9'h0, w, 32'h600D0000 | {slot, w}};
  endfunction

  // buffer read port: data exactly four cycles after acceptance. ready is a
  // register: high after an acceptance, so a stream keeps its phase, and a
  // new request waits a random zero to read_wait_most cycles.
  logic [3:0] ret_valid = '0;
  logic [63:0] ret_data [4];
  logic read_accepted;
  int waited = 0;
  int wait_draw = 0;
  int read_wait_most = 3;

  assign read_accepted = buf_rd_valid & buf_rd_ready & en_link & en_buf;

  always @(posedge core_clk) begin
    ret_valid <= {ret_valid[2:0], read_accepted};
    ret_data[0] <= pattern(buf_rd_slot, buf_rd_word);
    for (int k = 1; k < 4; k++) ret_data[k] <= ret_data[k - 1];
    buf_rd_rvalid <= ret_valid[2];
    buf_rd_rdata <= ret_data[2];
    if (read_accepted) begin
      waited <= 0;
      wait_draw <= $urandom_range(read_wait_most, 0);
      buf_rd_ready <= 1'b1;
    end else if (buf_rd_valid) begin
      waited <= waited + 1;
      buf_rd_ready <= waited + 1 >= wait_draw;
    end else begin
      waited <= 0;
      buf_rd_ready <= wait_draw == 0;
    end
  end

  // Slots still to be read. A taken data packet with payload is counted by
  // its slot and last word until a read of that slot and word is accepted,
  // and the read until its data returns. A read ends at most one count, so
  // no count outlives every packet that it can stand for. Packets that a
  // reissue may cancel give up their count at once, and a reset or flush
  // clears every count.
  int unread [NUM_SLOTS][1 << WORD_W];
  int unread_slot [NUM_SLOTS];
  logic [3:0] flight_valid = '0;
  logic [SLOT_W-1:0] flight_slot [4];
  bit held_checking = 0;
  int held_misses = 0;

  function automatic int last_word(tx_cmd_t c);
    return (int'(c.hdr.length) + 7) / 8 - 1;
  endfunction

  function automatic void unread_add(tx_cmd_t c);
    if (c.hdr.ptype == PT_DP && c.hdr.length != 0) begin
      unread[c.slot][last_word(c)]++;
      unread_slot[c.slot]++;
    end
  endfunction

  function automatic void unread_remove(logic [SLOT_W-1:0] slot, int word);
    if (word >= 0 && unread[slot][word] > 0) begin
      unread[slot][word]--;
      unread_slot[slot]--;
    end
  endfunction

  // a slot with nothing left to read, so that its read in the second
  // request register is its only hold; slot 8 half the time
  function automatic int unread_free_slot(int avoid);
    int choice;
    if (avoid != 8 && unread_slot[8] == 0 && $urandom_range(1, 0) != 0) return 8;
    repeat (NUM_SLOTS) begin
      choice = $urandom_range(NUM_SLOTS - 1, 0);
      if (choice != avoid && unread_slot[choice] == 0) return choice;
    end
    return (avoid + 1) % NUM_SLOTS;
  endfunction

  always @(posedge core_clk) begin
    if (core_srst || core_flush_link) begin
      foreach (unread[s, w]) unread[s][w] = 0;
      foreach (unread_slot[s]) unread_slot[s] = 0;
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[2:0], read_accepted};
      flight_slot[0] <= buf_rd_slot;
      for (int k = 1; k < 4; k++) flight_slot[k] <= flight_slot[k - 1];
      if (read_accepted) unread_remove(buf_rd_slot, int'(buf_rd_word));
    end
  end

  // every slot still to be read, and the slot of the read offered, must be
  // in held_slots
  always @(negedge core_clk) begin
    logic [NUM_SLOTS-1:0] due;
    if (held_checking) begin
      due = '0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (unread_slot[s] > 0) due[s] = 1'b1;
      end
      for (int k = 0; k < 4; k++) begin
        if (flight_valid[k]) due[flight_slot[k]] = 1'b1;
      end
      if (buf_rd_valid) due[buf_rd_slot] = 1'b1;
      if ((due & ~held_slots) != '0) begin
        held_misses++;
        errors++;
        if (held_misses <= 5) begin
          $display("ERROR at %0t: slots %h still to be read are missing from held_slots %h", $time, due & ~held_slots,
                   held_slots);
        end
      end
    end
  end

  // coverage: reads loaded into the second request register, and cycles in
  // which nothing else holds their slot
  int second_loads [NUM_SLOTS];
  int second_alone [NUM_SLOTS];
  bit alone_before = 0;
  int alone_times = 0;

  always @(posedge core_clk) begin
    if (held_checking && en_link && !dut.clear) begin
      if (dut.load && dut.req_valid && !dut.req_accept) second_loads[dut.req_new.slot]++;
      if (dut.next_valid && !dut.lane_held[0][dut.req_next.slot] && !dut.lane_held[1][dut.req_next.slot]
          && !(dut.req_valid && dut.req.slot == dut.req_next.slot)) begin
        second_alone[dut.req_next.slot]++;
        if (dut.req_next.slot == 8 && !alone_before) alone_times++;
        alone_before = dut.req_next.slot == 8;
      end else begin
        alone_before = 0;
      end
    end
  end

  // commands issued, in order per lane
  typedef struct {
    int id;
    tx_cmd_t cmd;
    bit cancellable;
    int reissues_before;
  } sent_t;

  sent_t main_q[$];
  sent_t retry_q[$];
  int errors = 0;
  bit resets_on = 0;
  int packets_seen = 0;
  int retries_seen = 0;
  int aborts_seen = 0;
  int next_id = 1;
  int reissues_taken = 0;
  int reissue_headers = 0;

  function automatic tx_cmd_t make_cmd(int id, bit reissue);
    tx_cmd_t c;
    c = '0;
    c.reissue = reissue;
    c.slot = 4'($urandom);
    c.hdr.dev_addr = 7'(id);
    c.hdr.seq = 5'(id >> 7);
    c.hdr.ep_num = 4'($urandom);
    c.hdr.dir = 1'b1;
    if (!reissue && $urandom_range(2, 0) == 0) begin
      c.hdr.ptype = PT_TP;
      c.hdr.subtype = 4'($urandom_range(5, 1));
      c.hdr.rty = 1'($urandom);
      c.hdr.nump = 5'($urandom);
    end else begin
      c.hdr.ptype = PT_DP;
      c.hdr.eob = 1'($urandom);
      case ($urandom_range(5, 0))
        0: c.hdr.length = 0;
        1: c.hdr.length = 1024;
        2: c.hdr.length = LEN_W'($urandom_range(1024, 1));
        default: c.hdr.length = LEN_W'($urandom_range(48, 1));
      endcase
    end
    return c;
  endfunction

  function automatic logic [63:0] expected_word0(tx_cmd_t c);
    logic [63:0] w;
    w = '0;
    w[4:0] = c.hdr.ptype;
    w[31:25] = c.hdr.dev_addr;
    w[39] = c.hdr.dir;
    w[43:40] = c.hdr.ep_num;
    if (c.hdr.ptype == PT_DP) begin
      w[36:32] = c.hdr.seq;
      w[38] = c.hdr.eob;
      w[63:48] = 16'(c.hdr.length);
    end else begin
      w[35:32] = c.hdr.subtype;
      w[38] = c.hdr.rty;
      w[52:48] = c.hdr.nump;
      w[57:53] = c.hdr.seq;
    end
    return w;
  endfunction

  // transaction engine model
  int payload_age = -1;
  int worst_payload = 0;
  int retry_age = -1;
  int worst_retry = 0;
  bit measure_window = 0;

  // ep at 0 or above gives a full-size data packet of that endpoint; slot
  // and length at 0 or above are kept, the length making a data packet
  task automatic issue(bit reissue, int ep = -1, int slot = -1, int length = -1);
    sent_t s;
    s.id = next_id;
    next_id = next_id + 1;
    s.cmd = make_cmd(s.id, reissue);
    if (ep >= 0) begin
      s.cmd.hdr.ep_num = 4'(ep);
      s.cmd.hdr.ptype = PT_DP;
      s.cmd.hdr.length = 1024;
    end
    if (slot >= 0) s.cmd.slot = 4'(slot);
    if (length >= 0) begin
      s.cmd.hdr.ptype = PT_DP;
      s.cmd.hdr.length = LEN_W'(length);
    end
    s.cancellable = 1'b0;
    @(negedge core_clk);
    tx_cmd = s.cmd;
    tx_cmd_valid = 1'b1;
    txn_wants_link = 1'b1;
    forever begin
      @(posedge core_clk);
      if (tx_cmd_valid && tx_cmd_ready && en_txn && en_link && !core_srst && !core_flush_link) break;
      @(negedge core_clk);
    end
    unread_add(s.cmd);
    if (reissue) begin
      // the main-lane data packets of its endpoint that have not started
      // may be dropped
      foreach (main_q[k]) begin
        if (main_q[k].cmd.hdr.ptype == PT_DP && main_q[k].cmd.hdr.ep_num == s.cmd.hdr.ep_num) begin
          if (!main_q[k].cancellable) unread_remove(main_q[k].cmd.slot, last_word(main_q[k].cmd));
          main_q[k].cancellable = 1'b1;
        end
      end
      reissues_taken++;
      retry_q.push_back(s);
      if (measure_window && retry_lane_idle) begin
        retry_age = 0;
        if (s.cmd.hdr.length != 0) payload_age = 0;
      end
    end else begin
      s.reissues_before = reissues_taken;
      main_q.push_back(s);
    end
    @(negedge core_clk);
    tx_cmd_valid = 1'b0;
    txn_wants_link = 1'b0;
  endtask

  // cycles from the reissue command to its header and to its first payload
  // word in the retry lane
  logic retry_payload_written;
  assign retry_payload_written = dut.gen_lane[1].u_lane.fifo_valid & dut.gen_lane[1].u_lane.out.valid;

  always @(posedge core_clk) begin
    if (retry_age >= 0) begin
      if (reissue_hdr_written && en_link) begin
        if (retry_age > worst_retry) worst_retry = retry_age;
        retry_age = -1;
      end else begin
        retry_age++;
      end
    end
    if (payload_age >= 0) begin
      if (retry_payload_written && en_link) begin
        if (payload_age > worst_payload) worst_payload = payload_age;
        payload_age = -1;
      end else begin
        payload_age++;
      end
    end
  end

  // link layer model: collects packets and checks them whole
  logic [63:0] words[$];
  logic [7:0] last_keep;
  int link_stall = 20;

  // only cancelled packets may be passed over
  function automatic bit match(ref sent_t q[$], input logic [63:0] w0, output sent_t found);
    for (int k = 0; k < q.size(); k++) begin
      if (expected_word0(q[k].cmd) == w0) begin
        for (int j = 0; j < k; j++) begin
          if (!q[j].cancellable && !resets_on) return 0;
        end
        found = q[k];
        for (int j = 0; j <= k; j++) void'(q.pop_front());
        return 1;
      end
    end
    return 0;
  endfunction

  // headers in the order they enter the lanes, which the link must keep
  logic [63:0] header_order[$];

  always @(posedge core_clk) begin
    if (!core_srst && !core_flush_link && en_link) begin
      if (dut.gen_lane[0].u_lane.start && dut.gen_lane[1].u_lane.start) begin
        $error("both lanes wrote a header in one cycle");
        errors++;
      end
      for (int l = 1; l >= 0; l--) begin
        if (l == 1 && dut.gen_lane[1].u_lane.start) header_order.push_back(dut.gen_lane[1].u_lane.word0);
        if (l == 0 && dut.gen_lane[0].u_lane.start) header_order.push_back(dut.gen_lane[0].u_lane.word0);
      end

      // a main-lane header never goes before a reissue taken ahead of it
      if (dut.gen_lane[1].u_lane.start) reissue_headers++;
      if (dut.gen_lane[0].u_lane.start && !resets_on) begin
        foreach (main_q[k]) begin
          if (expected_word0(main_q[k].cmd) == dut.gen_lane[0].u_lane.word0
              && main_q[k].reissues_before > reissue_headers) begin
            $error("packet %0d header written before the header of a reissue taken ahead of it", main_q[k].id);
            errors++;
          end
        end
      end
    end
    if (core_srst || core_flush_link || link_srst) header_order.delete();
  end

  task automatic check_packet();
    sent_t s;
    bit is_retry;
    int payload;
    if (header_order.size() == 0 || header_order[0] != words[0]) begin
      if (!resets_on) begin
        $error("packet with word 0 %h is not the oldest header written", words[0]);
        errors++;
      end
      header_order.delete();
    end else begin
      void'(header_order.pop_front());
    end
    if (match(retry_q, words[0], s)) is_retry = 1;
    else if (match(main_q, words[0], s)) is_retry = 0;
    else begin
      $error("packet with word 0 %h not expected", words[0]);
      errors++;
      return;
    end
    packets_seen++;
    if (is_retry) retries_seen++;
    payload = (s.cmd.hdr.ptype == PT_DP) ? (int'(s.cmd.hdr.length) + 7) / 8 : 0;
    if (words.size() != payload + 2 || words[1] != '0) begin
      $error("packet %0d has %0d words, %0d expected", s.id, words.size(), payload + 2);
      errors++;
      return;
    end
    for (int i = 0; i < payload; i++) begin
      if (words[i + 2] != pattern(s.cmd.slot, 7'(i))) begin
        $error("packet %0d payload word %0d wrong", s.id, i);
        errors++;
      end
    end
    if (payload > 0 && int'(s.cmd.hdr.length) % 8 != 0
        && last_keep != 8'((1 << (int'(s.cmd.hdr.length) % 8)) - 1)) begin
      $error("packet %0d keep %h wrong", s.id, last_keep);
      errors++;
    end
    if ((payload == 0 || int'(s.cmd.hdr.length) % 8 == 0) && last_keep != 8'hff) begin
      $error("packet %0d keep %h wrong", s.id, last_keep);
      errors++;
    end
  endtask

  always @(negedge link_clk) begin
    link_tx_ready <= $urandom_range(99, 0) >= link_stall;
  end

  always @(posedge link_clk) begin
    if (link_tx_valid && link_tx_ready) begin
      if (link_tx_abort) begin
        aborts_seen++;
        if (!link_tx_last || !resets_on || words.size() == 0) begin
          $error("abort word out of place");
          errors++;
        end
        words.delete();
      end else begin
        words.push_back(link_tx_data);
        if (link_tx_keep != 8'hff && !link_tx_last) begin
          $error("keep %h on a word that is not last", link_tx_keep);
          errors++;
        end
        if (link_tx_last) begin
          last_keep = link_tx_keep;
          check_packet();
          words.delete();
        end
      end
    end
    if (link_srst) words.delete();
  end

  // everything sent but packets that a reissue cancelled
  function automatic bit settled();
    if (retry_q.size() != 0) return 0;
    foreach (main_q[k]) begin
      if (!main_q[k].cancellable) return 0;
    end
    return 1;
  endfunction

  task automatic drain();
    wait (settled());
    wait (dut.gen_lane[0].u_lane.idle && dut.gen_lane[1].u_lane.idle && !link_tx_valid);
    repeat (20) @(posedge core_clk);
    if (!settled()) begin
      $error("packets still expected after the lanes went idle");
      errors++;
    end
    main_q.delete();
  endtask

  task automatic traffic(int count, int retry_share);
    for (int n = 0; n < count; n++) begin
      issue($urandom_range(99, 0) < retry_share);
      repeat ($urandom_range(30, 0)) @(posedge core_clk);
    end
  endtask

  int seed;

  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("link_tx_tb.vcd");
      $dumpvars(0, link_tx_tb);
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    txn_wants_link = 1'b0;
    #20000;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    wait (!core_srst && !link_close && !reset_busy);
    if ($isunknown({link_tx_valid, link_tx_last, link_tx_keep, link_tx_abort, tx_cmd_ready, buf_rd_valid, wake,
                    reissue_hdr_written, retry_lane_idle, held_slots,
                    link_quiet})) begin
      $error("unknown control output after reset");
      errors++;
    end
    held_checking = 1;

    // the retry window with every region clocked
    measure_window = 1;
    traffic(150, 25);
    measure_window = 0;
    if (worst_retry > 1 || worst_payload > 11) begin
      $error("reissued header took %0d cycles and its payload %0d from the command", worst_retry,
             worst_payload);
      errors++;
    end

    // a reissue while the link is stalled and the main queue is full
    drain();
    link_stall = 100;
    repeat (20) @(posedge core_clk);
    for (int n = 0; n < 30 && dut.room[0]; n++) begin
      issue(1'b0);
      repeat (10) @(posedge core_clk);
    end
    if (dut.room[0]) begin
      $error("main queue not full with the link stalled");
      errors++;
    end
    measure_window = 1;
    worst_retry = 0;
    issue(1'b1);
    repeat (20) @(posedge core_clk);
    measure_window = 0;
    if (worst_retry == 0 || worst_retry > 1) begin
      $error("reissue behind a full main queue took %0d cycles", worst_retry);
      errors++;
    end
    link_stall = 20;
    drain();

    // a reissue behind a busy retry lane, then a packet of its endpoint on
    // the main lane, which must follow it
    link_stall = 100;
    repeat (20) @(posedge core_clk);
    issue(1'b1, 2);
    repeat (30) @(posedge core_clk);
    issue(1'b1, 3);
    issue(1'b0, 3);
    repeat (40) @(posedge core_clk);
    if (dut.gen_lane[0].u_lane.started) begin
      $error("main lane started a packet behind an unwritten reissue");
      errors++;
    end
    link_stall = 20;
    drain();

    // gated regions and a slow link
    gate_chance = 40;
    link_stall = 60;
    traffic(100, 25);
    drain();
    repeat (50) @(posedge core_clk);
    $display("packets %0d, reissues %0d, worst reissue header %0d and first payload word %0d cycles after its command",
             packets_seen, retries_seen, worst_retry, worst_payload);

    // One-word packets on one lane while the other lane streams, so that
    // their reads wait in the second request register behind the other
    // lane's. Slot 8 about half the time, and endpoints apart, so no reissue
    // cancels a packet. Buffer waits of up to six cycles, longer than the
    // buffer is seen to hold a start, keep those reads there long enough.
    gate_chance = 20;
    link_stall = 40;
    read_wait_most = 6;
    for (int n = 0; n < 200; n++) begin
      int long_slot;
      bit short_retry;
      long_slot = (8 + $urandom_range(15, 1)) % NUM_SLOTS;
      short_retry = 1'($urandom);
      issue(!short_retry, short_retry ? $urandom_range(7, 0) : $urandom_range(15, 8), long_slot,
            $urandom_range(1024, 128));
      for (int k = 0; k < 4; k++) begin
        int short_slot;
        repeat ($urandom_range(14, 4)) @(posedge core_clk);

        // while the buffer holds back a read
        for (int w = 0; w < 40 && !(buf_rd_valid && !buf_rd_ready); w++) @(negedge core_clk);
        short_slot = unread_free_slot(long_slot);
        issue(short_retry, short_retry ? $urandom_range(15, 8) : $urandom_range(7, 0), short_slot,
              $urandom_range(8, 1));
      end
    end
    gate_chance = 0;
    link_stall = 20;
    read_wait_most = 3;
    drain();
    $display("slot 8 loaded into the second request register %0d times, held by it alone %0d times (%0d cycles)",
             second_loads[8], alone_times, second_alone[8]);
    begin
      string counts;
      counts = "";
      foreach (second_alone[s]) counts = {counts, $sformatf(" %0d", second_alone[s])};
      $display("cycles held by the second request register alone, slots 0 to 15:%s", counts);
    end
    if (second_alone[8] == 0) begin
      $error("slot 8 never held by the second request register alone");
      errors++;
    end

    // resets in mid-traffic
    resets_on = 1;
    link_stall = 20;
    fork
      traffic(150, 25);
      begin
        repeat (6) begin
          #($urandom_range(400000, 20000));
          if ($urandom_range(1, 0) != 0) begin
            core_rst_n = 1'b0;
            #($urandom_range(20000, 2664));
            core_rst_n = 1'b1;
          end else begin
            link_rst_n = 1'b0;
            #($urandom_range(20000, 3000));
            link_rst_n = 1'b1;
          end
        end
      end
    join
    wait (!reset_busy && !link_close);
    repeat (3000) @(posedge core_clk);

    // first commands after the resets are sent whole
    resets_on = 0;
    main_q.delete();
    retry_q.delete();
    reissue_headers = reissues_taken;
    traffic(20, 25);
    drain();
    $display("packets %0d, reissues %0d, aborts %0d, cycles with held_slots short %0d", packets_seen, retries_seen,
             aborts_seen, held_misses);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #400000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
