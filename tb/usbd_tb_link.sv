`timescale 1ns/1ps

module usbd_tb_link
  import usbd_tb_pkg::*;
  import usbd_tb_model_pkg::*;
(
  input  logic        link_clk,
  input  logic        link_rst_n,
  output logic        link_rx_valid,
  input  logic        link_rx_ready,
  output logic [63:0] link_rx_data,
  output logic [7:0]  link_rx_keep,
  output logic        link_rx_last,
  output logic        link_rx_error,
  input  logic        link_tx_valid,
  output logic        link_tx_ready,
  input  logic [63:0] link_tx_data,
  input  logic [7:0]  link_tx_keep,
  input  logic        link_tx_last,
  input  logic        link_tx_abort,
  output logic [1:0]  link_ustate
);

  // packets toward the device: transaction packets go first at a boundary
  packet_t tp_queue[$];
  packet_t dp_queue[$];
  packet_t sending;
  bit sending_active = 0;
  bit [63:0] words[$];
  bit [7:0] last_keep = '0;
  int word_index = 0;

  // settings that tests change
  int rx_gap_percent = 0;
  int tx_ready_percent = 100;
  bit tx_hold = 0;
  bit drop_on_reset = 1'b1;
  bit [1:0] ustate = '0;

  // counters
  int reset_count = 0;
  int sent_count = 0;
  int received_count = 0;
  int abort_count = 0;
  int rx_handshakes = 0;
  realtime last_rx_word_time = 0.0;
  realtime last_tx_word_time = 0.0;
  realtime sent_time [int] = '{default: 0.0};
  tx_count_t sent_mark [int];

  // A packet whose first word is taken on the edge after the last word of a
  // data packet finds that word still in the receive FIFO ahead of it.
  realtime packet_end_time = -1000.0;
  bit packet_end_dp = 0;
  bit sent_behind_dp [int];
  tx_count_t tx_count = '{default: 0};

  // packets from the device
  packet_t received[$];
  packet_t aborted[$];
  packet_t collecting;
  bit collecting_active = 0;
  int collect_words = 0;
  bit [7:0] collect_keep = '0;

  assign link_ustate = ustate;

  function automatic void build_words(packet_t p);
    int count = 0;
    words.delete();
    words.push_back(p.word0);
    words.push_back(p.word1);
    last_keep = 8'hff;
    count = p.data.size();
    for (int i = 0; i < count; i += 8) begin
      bit [63:0] word = '0;
      int take = 0;
      word = '0;
      take = (count - i < 8) ? count - i : 8;
      for (int b = 0; b < take; b++) begin
        word[8*b +: 8] = p.data[i + b];
      end
      words.push_back(word);
      last_keep = 8'((16'h1 << take) - 1);
    end
    if (p.truncate && words.size() > 3) begin
      void'(words.pop_back());
      last_keep = 8'hff;
    end
  endfunction

  function automatic void send_tp(packet_t p);
    tp_queue.push_back(p);
  endfunction

  function automatic void send_dp(packet_t p);
    dp_queue.push_back(p);
  endfunction

  function automatic int pending();
    return tp_queue.size() + dp_queue.size() + (sending_active ? 1 : 0);
  endfunction

  function automatic void flush_queues();
    tp_queue.delete();
    dp_queue.delete();
  endfunction

  // link state: leave U1 or U2 when either side has a packet
  int exit_delay_cycles = 40;
  int exit_count = 0;
  int exits = 0;

  always @(posedge link_clk) begin
    if (ustate == 2'd1 || ustate == 2'd2) begin
      if (link_tx_valid || tp_queue.size() > 0 || dp_queue.size() > 0 || sending_active) begin
        exit_count++;
        if (exit_count >= exit_delay_cycles) begin
          ustate = 2'd0;
          exits++;
          exit_count = 0;
        end
      end
    end else begin
      exit_count = 0;
    end
  end

  // the link layer's own reset loses whatever it was sending
  always @(negedge link_rst_n) begin
    reset_count++;
    if (drop_on_reset) begin
      sending_active = 1'b0;
      flush_queues();
    end
  end

  // transmit toward the device
  always @(posedge link_clk) begin
    if (!link_rst_n) begin
      link_rx_valid <= 1'b0;
      link_rx_last <= 1'b0;
      link_rx_error <= 1'b0;
    end else begin
      if (link_rx_valid && link_rx_ready) begin
        rx_handshakes++;
        last_rx_word_time = $realtime;
        if (word_index == 0) begin
          sending.t_first = $realtime;
          sending.tx_mark = tx_count;
          if (sending.tag != 0) begin
            sent_behind_dp[sending.tag] = packet_end_dp && $realtime - packet_end_time < 1.5 * usbd_tb.link_period;
          end
        end
        word_index++;
        if (word_index == words.size()) begin
          if (usbd_tb.host.trace) begin
            packet_t shown;
            shown = sending;
            decode_header(shown);
            shown.length = shown.ptype == TYPE_DP ? 16'(sending.data.size()) : 16'h0;
            note($sformatf("host -> device %s%s", describe(shown), sending.error ? " with error" : ""));
          end
          sending_active = 1'b0;
          sent_count++;
          packet_end_time = $realtime;
          packet_end_dp = words[0][4:0] == TYPE_DP;
          if (sending.tag != 0) begin
            sent_time[sending.tag] = sending.t_first;
            sent_mark[sending.tag] = sending.tx_mark;
          end
        end
      end
      if (!sending_active) begin
        if (tp_queue.size() > 0) begin
          sending = tp_queue.pop_front();
          sending_active = 1'b1;
        end else if (dp_queue.size() > 0) begin
          sending = dp_queue.pop_front();
          sending_active = 1'b1;
        end
        if (sending_active) begin
          build_words(sending);
          word_index = 0;
        end
      end
      if (sending_active && (link_rx_valid && !link_rx_ready ||
                             ustate == 2'd0 && (rx_gap_percent == 0 || $urandom_range(99) >= rx_gap_percent))) begin
        link_rx_valid <= 1'b1;
        link_rx_data <= words[word_index];
        link_rx_last <= (word_index == words.size() - 1);
        link_rx_keep <= (word_index == words.size() - 1) ? last_keep : 8'hff;
        link_rx_error <= (word_index == words.size() - 1) && sending.error;
      end else begin
        link_rx_valid <= 1'b0;
        link_rx_last <= 1'b0;
        link_rx_error <= 1'b0;
        link_rx_keep <= 8'h00;
      end
    end
  end

  // a receive port that holds a waiting word for long stalls every endpoint
  realtime stall_limit = 3000.0;
  realtime stall_since = 0.0;
  bit stall_reported = 0;

  always @(posedge link_clk) begin
    if (link_rx_valid && !link_rx_ready && link_rst_n && usbd_tb.core_rst_n && ustate == 2'd0) begin
      if ($realtime - stall_since > stall_limit && !stall_reported) begin
        fail($sformatf("link_rx_ready low for %0.0f ns with a word waiting", stall_limit));
        stall_reported = 1'b1;
      end
    end else begin
      stall_since = $realtime;
      stall_reported = 1'b0;
    end
  end

  // Every link_tx edge is counted as a word taken, a word held by the link
  // layer or an edge with nothing offered. The count moves by nonblocking
  // assignment, so a mark taken at an edge covers the edges before it.
  always @(posedge link_clk) begin
    if (link_rst_n) begin
      if (link_tx_valid && link_tx_ready) begin
        tx_count.words <= tx_count.words + 1;
      end else if (link_tx_valid) begin
        tx_count.held <= tx_count.held + 1;
      end else begin
        tx_count.idle <= tx_count.idle + 1;
      end
    end
  end

  // receive from the device
  always @(posedge link_clk) begin
    if (!link_rst_n) begin
      if (collecting_active) begin
        collecting_active = 1'b0;
      end
      link_tx_ready <= 1'b0;
    end else begin
      if (link_tx_valid && link_tx_ready && usbd_tb.ports.armed) begin
        last_tx_word_time = $realtime;
        if (!collecting_active) begin
          collecting = empty_packet();
          collecting.t_first = $realtime;
          collecting.tx_mark = tx_count;
          collecting_active = 1'b1;
          collect_words = 0;
        end
        if (collect_words == 0) begin
          collecting.word0 = link_tx_data;
        end else if (collect_words == 1) begin
          collecting.word1 = link_tx_data;
        end
        if (collect_words < 2 && link_tx_keep != 8'hff && !link_tx_abort) begin
          fail($sformatf("link_tx_keep %h on header word %0d", link_tx_keep, collect_words));
        end
        if (collect_words >= 2) begin
          if (!link_tx_last && link_tx_keep != 8'hff) begin
            fail($sformatf("link_tx_keep %h before the last word", link_tx_keep));
          end
          if (link_tx_keep == 8'h00 || ((link_tx_keep + 8'h01) & link_tx_keep) != 8'h00) begin
            if (!link_tx_abort) begin
              fail($sformatf("link_tx_keep %h is not contiguous from byte 0", link_tx_keep));
            end
          end
          for (int b = 0; b < 8; b++) begin
            if (link_tx_keep[b]) begin
              collecting.data.push_back(link_tx_data[8*b +: 8]);
            end
          end
        end
        collect_words++;
        if (link_tx_abort && !link_tx_last) begin
          fail("link_tx_abort without link_tx_last");
        end
        if (link_tx_last) begin
          collecting.t_last = $realtime;
          collecting.abort = link_tx_abort;
          collecting_active = 1'b0;
          if (collect_words < 2 && !link_tx_abort) begin
            fail("device packet shorter than its header");
          end
          decode_header(collecting);
          if (!link_tx_abort && collecting.word1 != 64'h0) begin
            fail($sformatf("header word 1 %h is not zero", collecting.word1));
          end
          if (link_tx_abort) begin
            abort_count++;
            aborted.push_back(collecting);
          end
          received_count++;
          received.push_back(collecting);
        end
      end
      link_tx_ready <= !tx_hold && ustate == 2'd0 && (tx_ready_percent >= 100 || $urandom_range(99) < tx_ready_percent);
    end
  end

  initial begin
    link_rx_valid = 1'b0;
    link_rx_data = '0;
    link_rx_keep = '0;
    link_rx_last = 1'b0;
    link_rx_error = 1'b0;
    link_tx_ready = 1'b0;
    ustate = 2'd0;
  end

endmodule
