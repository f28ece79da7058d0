`timescale 1ps/1ps
module link_rx_tb;
  import usbd_pkg::*;

  localparam int CORE_PERIOD = 800;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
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
  logic rx_nonempty;
  logic [1:0] nonempty_sync;
  logic gate_open;
  logic clk_link;
  int gate_chance = 0;

  always_latch begin
    if (!core_clk) gate_open = region_en[REG_LINK];
  end
  assign clk_link = core_clk & gate_open;

  always @(posedge core_clk) begin
    nonempty_sync <= {nonempty_sync[0], rx_nonempty};
    if (core_srst) begin
      region_en <= '1;
    end else begin
      for (int r = 0; r < NUM_REGIONS; r++) begin
        region_en[r] <= wake[r] | reset_busy | ($urandom_range(99, 0) >= gate_chance)
                      | (r == REG_LINK && nonempty_sync[1]);
      end
    end
  end

  // link side
  logic link_rx_valid = 1'b0;
  logic link_rx_ready;
  logic [63:0] link_rx_data;
  logic [7:0] link_rx_keep;
  logic link_rx_last;
  logic link_rx_error;
  logic [1:0] link_ustate = 2'd0;
  logic [1:0] link_ustate_q;

  // transaction engine and buffer side
  logic rx_hdr_valid;
  logic rx_hdr_ready = 1'b0;
  link_hdr_t rx_hdr;
  logic rx_grant_valid = 1'b0;
  logic rx_grant_ready;
  rx_grant_t rx_grant;
  logic rx_done_valid;
  logic rx_done_ready = 1'b0;
  rx_done_t rx_done;
  logic buf_wr_valid;
  logic buf_wr_ready = 1'b0;
  logic [SLOT_W-1:0] buf_wr_slot;
  logic [WORD_W-1:0] buf_wr_word;
  logic [63:0] buf_wr_data;
  logic ack_retry_seen;

  usbd_link_rx dut (
    .link_clk (link_clk), .link_srst (link_srst), .link_close (link_close), .link_flush (link_flush),
    .link_rx_valid (link_rx_valid), .link_rx_ready (link_rx_ready), .link_rx_data (link_rx_data),
    .link_rx_keep (link_rx_keep), .link_rx_last (link_rx_last), .link_rx_error (link_rx_error),
    .link_ustate (link_ustate), .link_ustate_q (link_ustate_q), .rx_nonempty (rx_nonempty),
    .link_quiet (link_quiet),
    .clk (clk_link), .rst (core_srst), .flush (core_flush_link), .region_en (region_en), .wake (wake),
    .rx_hdr_valid (rx_hdr_valid), .rx_hdr_ready (rx_hdr_ready), .rx_hdr (rx_hdr),
    .rx_grant_valid (rx_grant_valid), .rx_grant_ready (rx_grant_ready), .rx_grant (rx_grant),
    .rx_done_valid (rx_done_valid), .rx_done_ready (rx_done_ready), .rx_done (rx_done),
    .buf_wr_valid (buf_wr_valid), .buf_wr_ready (buf_wr_ready), .buf_wr_slot (buf_wr_slot),
    .buf_wr_word (buf_wr_word), .buf_wr_data (buf_wr_data), .ack_retry_seen (ack_retry_seen));

  // packets sent, in order
  typedef struct {
    int id;
    logic [63:0] words[$];
    logic [7:0] last_keep;
    logic error;
    bit taken;
    bit grant;
    bit bad;
    bit retry_ack;
  } packet_t;

  packet_t sent[$];
  int errors = 0;
  bit resets_on = 0;
  int headers_seen = 0;
  int dones_seen = 0;
  int words_written = 0;
  int retry_acks_expected = 0;
  int retry_acks_seen = 0;

  function automatic packet_t make_packet(int id);
    packet_t p;
    int kind = $urandom_range(99, 0);
    int length;
    int words;
    logic [63:0] w0;
    p.id = id;
    p.error = 1'b0;
    p.grant = 0;
    p.bad = 0;
    p.retry_ack = 0;
    w0 = {$urandom, $urandom};
    w0[31:25] = 7'(id);
    if (kind < 40) begin
      w0[4:0] = PT_TP;
      w0[57:53] = 5'(id >> 7);
      w0[35:32] = 4'($urandom_range(5, 1));
      p.taken = 1;
      p.retry_ack = (w0[35:32] == TP_ACK) && w0[38];
      p.words.push_back(w0);
      p.words.push_back({$urandom, $urandom});
      p.last_keep = 8'hff;
      return p;
    end
    if (kind < 45) begin
      w0[4:0] = ($urandom_range(1, 0) != 0) ? 5'h00 : 5'h0c;
      p.taken = 0;
      p.words.push_back(w0);
      p.words.push_back({$urandom, $urandom});
      p.last_keep = 8'hff;
      return p;
    end
    w0[4:0] = PT_DP;
    w0[36:32] = 5'(id >> 7);
    w0[47] = 1'b0;
    case ($urandom_range(9, 0))
      0: length = 0;
      1: length = 1024;
      2: length = $urandom_range(1024, 1);
      3: begin
        length = 8;
        w0[47] = 1'b1;
      end
      4: length = $urandom_range(2000, 1025);
      default: length = $urandom_range(40, 1);
    endcase
    w0[63:48] = 16'(length);
    p.taken = length <= 1024;
    p.grant = p.taken && (length != 0 || w0[47]);
    p.words.push_back(w0);
    p.words.push_back({$urandom, $urandom});
    words = (length + 7) / 8;
    if (length > 1024) words = 3;
    p.last_keep = 8'hff;
    if (length % 8 != 0) p.last_keep = 8'((1 << (length % 8)) - 1);
    // a wrong length in some packets
    if ($urandom_range(9, 0) == 0 && length > 0 && length <= 1024) begin
      if ($urandom_range(1, 0) != 0) words = words + 1;
      else words = words - 1;
      p.bad = 1;
    end
    if ($urandom_range(9, 0) == 0) begin
      p.error = 1'b1;
      p.bad = 1;
    end
    // payload words look like transaction packets of an unused id, so a
    // payload word taken for a header is seen at once
    for (int i = 0; i < words; i++) begin
      logic [63:0] payload = {$urandom, $urandom};
      payload[4:0] = PT_TP;
      payload[31:25] = 7'h7f;
      payload[57:53] = 5'h1f;
      p.words.push_back(payload);
    end
    if (words == 0 && p.grant) p.bad = 1;
    if (words == 0) p.last_keep = 8'hff;
    return p;
  endfunction

  int next_id = 1;
  int link_gap = 0;

  // a link reset also resets the link layer, which drops its packet
  bit link_reset_seen = 0;
  always @(negedge link_rst_n) link_reset_seen = 1;

  // inputs change at the falling edge, and a word moves at the rising edge
  // if ready was high at the falling edge before it
  task automatic send_packet(packet_t p);
    bit taken;
    link_reset_seen = 0;
    for (int i = 0; i < p.words.size(); i++) begin
      @(negedge link_clk);
      link_rx_valid = 1'b0;
      while ($urandom_range(99, 0) < link_gap) @(negedge link_clk);
      if (link_reset_seen) begin
        link_rx_valid = 1'b0;
        return;
      end
      link_rx_valid = 1'b1;
      link_rx_data = p.words[i];
      link_rx_last = i == p.words.size() - 1;
      link_rx_keep = (i == p.words.size() - 1 && i >= 2) ? p.last_keep : 8'hff;
      link_rx_error = (i == p.words.size() - 1) ? p.error : 1'b0;
      taken = 0;
      while (!taken) begin
        taken = link_rx_ready;
        @(posedge link_clk);
        if (!taken) begin
          @(negedge link_clk);
          if (link_reset_seen) begin
            link_rx_valid = 1'b0;
            return;
          end
        end
      end
    end
    @(negedge link_clk);
    link_rx_valid = 1'b0;
  endtask

  // transaction engine model
  packet_t current;
  bit have_current = 0;
  int expect_index = 0;
  int grant_delay;
  bit grant_pending = 0;
  rx_grant_t granted;
  int write_index;

  function automatic bit find_packet(int id, int start, output int at);
    for (int k = start; k < sent.size(); k++) begin
      if (sent[k].taken && sent[k].id == id) begin
        at = k;
        return 1;
      end
    end
    return 0;
  endfunction

  logic en_link;
  logic en_txn;
  logic en_buf;
  assign en_link = region_en[REG_LINK];
  assign en_txn = region_en[REG_TXN];
  assign en_buf = region_en[REG_BUF];

  always @(posedge core_clk) begin
    if (ack_retry_seen && en_link) retry_acks_seen++;
    if (core_srst || core_flush_link) begin
      have_current = 0;
      grant_pending = 0;
      rx_grant_valid <= 1'b0;
    end else begin
      if (rx_hdr_valid && rx_hdr_ready && en_link && en_txn) begin
        int id;
        int at;
        id = {rx_hdr.seq, rx_hdr.dev_addr};
        headers_seen++;
        if (have_current && current.grant) begin
          $error("header %0d taken before the data packet %0d ended", id, current.id);
          errors++;
        end
        if (!find_packet(id, expect_index, at)) begin
          $error("header %0d not among the packets sent", id);
          errors++;
        end else begin
          while (expect_index < at && !sent[expect_index].taken) expect_index++;
          if (at != expect_index && !resets_on) begin
            $error("header %0d out of order, %0d expected", id, sent[expect_index].id);
            errors++;
          end
          current = sent[at];
          expect_index = at + 1;
          have_current = 1;
          if (rx_hdr.ptype != current.words[0][4:0] || rx_hdr.ep_num != current.words[0][43:40]
              || rx_hdr.dir != current.words[0][39]) begin
            $error("header %0d fields wrong", id);
            errors++;
          end
          if (current.grant) begin
            grant_pending = 1;
            grant_delay = $urandom_range(12, 0);
            granted.accept = $urandom_range(4, 0) != 0;
            granted.slot = 4'($urandom);
            write_index = 0;
          end else begin
            have_current = 0;
          end
        end
      end
      if (rx_grant_valid && rx_grant_ready && en_txn && en_link) begin
        rx_grant_valid <= 1'b0;
      end else if (grant_pending && !rx_grant_valid) begin
        if (grant_delay == 0) begin
          rx_grant_valid <= 1'b1;
          rx_grant <= granted;
          grant_pending = 0;
        end else begin
          grant_delay--;
        end
      end
      if (buf_wr_valid && buf_wr_ready && en_link && en_buf) begin
        words_written++;
        if (!have_current || !granted.accept) begin
          $error("buffer write without an accepted grant");
          errors++;
        end else if (buf_wr_slot != granted.slot || buf_wr_word != 7'(write_index)
                     || buf_wr_data != current.words[write_index + 2]) begin
          $error("buffer write %0d of packet %0d wrong", write_index, current.id);
          errors++;
        end
        write_index++;
      end
      if (rx_done_valid && rx_done_ready && en_link && en_txn) begin
        dones_seen++;
        if (!have_current || !current.grant) begin
          $error("rx_done without a granted packet");
          errors++;
        end else begin
          if (rx_done.error != current.bad) begin
            $error("packet %0d error %0d, expected %0d", current.id, rx_done.error, current.bad);
            errors++;
          end
          if (granted.accept && !current.bad && write_index != current.words.size() - 2) begin
            $error("packet %0d wrote %0d words", current.id, write_index);
            errors++;
          end
          if (current.words.size() > 2 && rx_done.data0 != current.words[2]) begin
            $error("packet %0d data0 wrong", current.id);
            errors++;
          end
          if (rx_done.slot != granted.slot) begin
            $error("packet %0d slot wrong", current.id);
            errors++;
          end
        end
        have_current = 0;
      end
      if (rx_hdr_valid && rx_hdr_ready && en_link && en_txn && sent.size() > 0) begin
        if (rx_hdr.ptype == PT_TP && rx_hdr.subtype == TP_ACK && rx_hdr.rty) retry_acks_expected++;
      end
    end
    rx_hdr_ready <= $urandom_range(3, 0) != 0;
    rx_done_ready <= $urandom_range(3, 0) != 0;
    buf_wr_ready <= $urandom_range(4, 0) != 0;
  end

  // no transfer while the logic behind a port is in reset; the edge at which
  // a link reset first acts closes the port, so it is judged from the next
  logic link_srst_seen = 1'b0;

  always @(posedge link_clk) begin
    if (link_rx_valid && link_rx_ready && (link_srst_seen || link_flush)) begin
      $error("link_rx took a word during reset");
      errors++;
    end
    link_srst_seen <= link_srst;
  end

  task automatic traffic(int count);
    for (int n = 0; n < count; n++) begin
      packet_t p;
      p = make_packet(next_id);
      next_id = next_id + 1;
      sent.push_back(p);
      send_packet(p);
    end
  endtask

  int seed;

  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("link_rx_tb.vcd");
      $dumpvars(0, link_rx_tb);
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    #20000;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    wait (!core_srst && !link_close && !reset_busy);
    if ($isunknown({link_rx_ready, rx_hdr_valid, rx_grant_ready, rx_done_valid, buf_wr_valid, wake,
                    ack_retry_seen, rx_nonempty, link_ustate_q, link_quiet})) begin
      $error("unknown control output after reset");
      errors++;
    end

    // clean traffic, then gaps and gated regions
    traffic(150);
    link_gap = 50;
    gate_chance = 40;
    traffic(150);
    repeat (400) @(posedge core_clk);
    while (expect_index < sent.size() && !sent[expect_index].taken) expect_index++;
    if (expect_index != sent.size() || have_current) begin
      $error("%0d packets sent, %0d reached the engine", sent.size(), expect_index);
      errors++;
    end
    if (retry_acks_seen != retry_acks_expected) begin
      $error("%0d retry ACKs flagged, %0d expected", retry_acks_seen, retry_acks_expected);
      errors++;
    end
    $display("headers %0d, rx_done %0d, buffer words %0d, retry ACKs %0d", headers_seen, dones_seen,
             words_written, retry_acks_seen);

    // resets in mid-traffic
    resets_on = 1;
    fork
      traffic(200);
      begin
        repeat (6) begin
          #($urandom_range(300000, 20000));
          if ($urandom_range(1, 0) != 0) begin
            core_rst_n = 1'b0;
            #($urandom_range(20000, 3 * CORE_PERIOD));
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

    // first packet after the resets is taken whole
    resets_on = 0;
    repeat (20) @(posedge core_clk);
    expect_index = sent.size();
    traffic(20);
    repeat (400) @(posedge core_clk);
    while (expect_index < sent.size() && !sent[expect_index].taken) expect_index++;
    if (expect_index != sent.size() || have_current) begin
      $error("after the resets %0d packets sent, %0d reached the engine", sent.size(), expect_index);
      errors++;
    end
    $display("headers %0d, rx_done %0d, buffer words %0d", headers_seen, dones_seen, words_written);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #200000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
