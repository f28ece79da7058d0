`timescale 1ns/1ps

module usbd_tb_tests
  import usbd_tb_pkg::*;
  import usbd_tb_model_pkg::*;
();

  localparam int CONTEXTS = usbd_pkg::NUM_EP;
  localparam int CENSUS_EP = 15;
  localparam int CENSUS_IN = CONTEXTS - 2;
  localparam int CENSUS_OUT = CONTEXTS - 1;

  int census_in_base = 0;
  int census_out_base = 0;
  bit census_ready = 0;
  int census_round = 0;
  int stream_id = 100;
  bit brought_up = 0;

  // bring-up and helpers
  task automatic bring_up(bit [6:0] address = 7'd5, int event_log2 = 12);
    usbd_tb.fw.setup_event_ring(event_log2);
    usbd_tb.fw.reg_write(REG_DEVADDR, 32'(address));
    usbd_tb.host.dev_addr = address;
    usbd_tb.fw.reg_write(REG_CTRL, 32'h1);
    usbd_tb.fw.interrupts_on = 1'b1;
    usbd_tb.fw.irq_check_on = 1'b1;
    usbd_tb.fw.ep_config(0, 0, 1'b0, EP_CONTROL, 1, 6);
    brought_up = 1'b1;
  endtask

  task automatic do_configure(int ctx, int ep, bit dir, bit [1:0] kind, int burst, int ring_log2 = 8);
    if (ctx != 0 && usbd_tb_model::contexts[ctx].configured) begin
      bit was_loose = 0;
      was_loose = usbd_tb_model::loose[ctx];
      usbd_tb_model::ring_disable(ctx);
      usbd_tb_model::loose[ctx] = was_loose;
    end
    usbd_tb.fw.ep_config(ctx, ep, dir, kind, burst, ring_log2);
    usbd_tb.fw.fence();
    if (dir) begin
      usbd_tb.host.in_seq[ep] = 0;
      usbd_tb.host.in_ignore[ep] = 0;
      usbd_tb.host.in_stalled[ep] = 0;
    end else begin
      usbd_tb.host.out_base_seq[ep] = 0;
      usbd_tb.host.out_stalled[ep] = 0;
      usbd_tb.host.out_abandoned[ep] = 0;
    end
  endtask

  function automatic int packets_of(int length);
    return length == 0 ? 1 : (length + MAX_PACKET - 1) / MAX_PACKET;
  endfunction

  task automatic do_give_in(int ctx, int length, bit ioc = 1'b1, int align = 16, output bit [63:0] address);
    address = usbd_tb.fw.allocate(length + 16, align);
    write_bytes(address, pattern(stream_id, 0, length));
    stream_id++;
    usbd_tb.fw.post_trb(ctx, address, length, ioc);
  endtask

  task automatic do_give_out(int ctx, int length, bit ioc = 1'b1, int align = 16, output bit [63:0] address);
    address = usbd_tb.fw.allocate(length + 16, align);
    usbd_tb.fw.post_trb(ctx, address, length, ioc);
  endtask

  task automatic do_post_in(int ctx, int count, int length, bit ioc = 1'b1);
    bit [63:0] address = '0;
    for (int i = 0; i < count; i++) begin
      do_give_in(ctx, length, ioc, 16, address);
    end
    usbd_tb.fw.doorbell(ctx);
  endtask

  task automatic do_post_out(int ctx, int count, int length, bit ioc = 1'b1);
    bit [63:0] address = '0;
    for (int i = 0; i < count; i++) begin
      do_give_out(ctx, length, ioc, 16, address);
    end
    usbd_tb.fw.doorbell(ctx);
  endtask

  task automatic do_send_out(int ep, int count, int length);
    usbd_tb.host.out_packets(ep, count, length, stream_id);
    stream_id++;
  endtask

  task automatic wait_ns(realtime amount);
    #(amount);
  endtask

  task automatic do_wait_events(realtime limit, int held = -1);
    realtime start = 0.0;
    start = $realtime;
    while (usbd_tb_model::expected_outstanding(held) > 0 && $realtime - start < limit && !stop_requested) begin
      #20;
    end
  endtask

  task automatic do_drain(realtime limit, string what, int held = -1);
    usbd_tb.host.wait_idle(limit, what);
    do_wait_events(limit, held);
    if (usbd_tb_model::expected_outstanding(held) > 0 && !stop_requested) begin
      fail($sformatf("%s: %0d events expected and %0d waiting to be matched", what,
                     usbd_tb_model::expected.size(), usbd_tb_model::landed.size()));
      usbd_tb_model::final_check();
    end
  endtask

  function automatic int probe(string name, int index);
    case (name)
      "out_acks": return usbd_tb.host.out_acks[index];
      "in_received": return usbd_tb.host.in_received[index];
      "in_waiting_erdy": return int'(usbd_tb.host.in_waiting_erdy[index]);
      "write_beats": return usbd_tb.axi.write_beats;
      "read_beats": return usbd_tb.axi.read_beats;
      default: fail($sformatf("bench: no counter %s", name));
    endcase
    return 0;
  endfunction

  task automatic do_wait_until_quiet(string name, int index, realtime quiet, realtime limit);
    int last = 0;
    realtime changed = 0.0;
    realtime start = 0.0;
    start = $realtime;
    last = probe(name, index);
    changed = $realtime;
    while ($realtime - changed < quiet && $realtime - start < limit) begin
      #10;
      if (probe(name, index) != last) begin
        last = probe(name, index);
        changed = $realtime;
      end
    end
  endtask

  task automatic do_wait_for(string name, int index, int value, realtime limit, string what);
    realtime start = 0.0;
    start = $realtime;
    while (probe(name, index) < value && $realtime - start < limit && !stop_requested) begin
      #10;
    end
    if (probe(name, index) < value && !stop_requested) begin
      fail($sformatf("%s: %0d of %0d after %0.0f ns", what, probe(name, index), value, limit));
    end
  endtask

  // a context disturbed by a reset or a command is checked loosely until it
  // has been configured again and has settled
  task automatic do_restart_context(int ctx, int ep, bit dir, bit [1:0] kind, int burst);
    realtime start = 0.0;
    start = $realtime;
    usbd_tb_model::exact_flush[ctx] = 1'b0;
    while (!usbd_tb.fw.recovery_idle() && $realtime - start < 10000.0) begin
      #10;
    end
    if (dir) begin
      usbd_tb.host.in_cancel(ep);
    end else begin
      usbd_tb.host.out_abandon(ep);
    end
    do_configure(ctx, ep, dir, kind, burst);
    wait_ns(1500.0);
    usbd_tb_model::drain_landed();
    usbd_tb_model::loose[ctx] = 1'b0;
  endtask

  // a TRB read of an OUT context, then after some fabric cycles the
  // reconfiguration of another context, then the packet that uses the TRB
  task automatic do_fetch_beside_config(int out_ctx, int in_ctx, int delay);
    bit [63:0] address = '0;
    do_give_out(out_ctx, 1024, 1'b1, 16, address);
    usbd_tb.fw.doorbell(out_ctx);
    repeat (delay) @(posedge usbd_tb.fabric_clk);
    do_configure(in_ctx, in_ctx, 1'b1, EP_BULK, 8);
    do_send_out(out_ctx, 1, 1024);
    usbd_tb.host.wait_out(out_ctx, 10000.0, "OUT packet after a TRB read beside a reconfiguration");
  endtask

  // slot census: IN packets held unacknowledged on one endpoint, then OUT
  // packets held behind stalled AXI writes on another, counted at the ports
  task automatic do_census(output int held_in, output int held_out);
    int start_in = 0;
    int start_out = 0;
    census_round++;
    if (!census_ready) begin
      do_configure(CENSUS_IN, CENSUS_EP, 1'b1, EP_BULK, 16, 6);
      do_configure(CENSUS_OUT, CENSUS_EP, 1'b0, EP_BULK, 16, 6);
      census_ready = 1'b1;
    end
    do_post_in(CENSUS_IN, 16, 8 + census_round % 8, 1'b0);
    start_in = usbd_tb.host.in_received[CENSUS_EP];
    usbd_tb.host.in_withhold[CENSUS_EP] = 1'b1;
    usbd_tb.host.in_read(CENSUS_EP, 16, 16);
    do_wait_until_quiet("in_received", CENSUS_EP, 1000.0, 20000.0);
    held_in = usbd_tb.host.in_received[CENSUS_EP] - start_in;
    usbd_tb.axi.hold_writes = 1'b1;
    do_post_out(CENSUS_OUT, 16, 1024, 1'b0);
    wait_ns(600.0);
    start_out = usbd_tb.host.out_acks[CENSUS_EP];
    do_send_out(CENSUS_EP, 16, 8 + census_round % 8);
    do_wait_until_quiet("out_acks", CENSUS_EP, 1000.0, 20000.0);
    held_out = usbd_tb.host.out_acks[CENSUS_EP] - start_out;
    note($sformatf("slot census %0d: %0d IN and %0d OUT packets held", census_round, held_in, held_out));
    usbd_tb.axi.hold_writes = 1'b0;
    usbd_tb.host.in_release(CENSUS_EP);
    do_drain(10000.0, "slot census");
  endtask

  // +no_census leaves the slot census out, to see what a run finds beyond it
  task automatic do_census_baseline();
    if ($test$plusargs("no_census")) begin
      return;
    end
    do_census(census_in_base, census_out_base);
    if (census_in_base < 1 || census_out_base < 1 || census_in_base + census_out_base > 16 ||
        census_out_base > 12 || census_in_base > 12) begin
      fail($sformatf("fresh device holds %0d IN and %0d OUT packets at once", census_in_base, census_out_base));
    end
  endtask

  task automatic do_census_check(string what);
    int held_in = 0;
    int held_out = 0;
    if ($test$plusargs("no_census")) begin
      return;
    end
    do_census(held_in, held_out);
    // Fewer packets held than when fresh means slots that never came back.
    // How many IN packets one endpoint may hold depends on whether the
    // device counts them as prefetched ahead of the request, so more is only
    // noted.
    if (held_in < census_in_base || held_out < census_out_base) begin
      fail($sformatf("%s: device holds %0d IN and %0d OUT packets at once, %0d and %0d when fresh", what,
                     held_in, held_out, census_in_base, census_out_base));
    end else if (held_in != census_in_base || held_out != census_out_base) begin
      note($sformatf("%s: device holds %0d IN and %0d OUT packets at once, %0d and %0d when fresh", what,
                     held_in, held_out, census_in_base, census_out_base));
    end
  endtask

  // control transfers on context 0
  function automatic bytes_t setup_bytes(bit [7:0] request_type, bit [7:0] request, bit [15:0] value,
                                         bit [15:0] length);
    bytes_t data;
    data = '{request_type, request, value[7:0], value[15:8], 8'h00, 8'h00, length[7:0], length[15:8]};
    return data;
  endfunction

  task automatic do_control_write(int length);
    bit stalled = 0;
    bit [3:0] outcome = '0;
    bit [63:0] address = '0;
    usbd_tb.host.setup(setup_bytes(8'h40, 8'h01, 16'h1234, 16'(length)), stalled);
    if (length > 0) begin
      usbd_tb_model::in_direction_for_control = 1'b0;
      do_give_out(0, length, 1'b1, 16, address);
      usbd_tb.fw.doorbell(0);
      usbd_tb.host.out_packet(0, pattern(stream_id, 0, length));
      stream_id++;
      usbd_tb.host.wait_out(0, 20000.0, "control write data");
    end
    fork
      usbd_tb.host.status_stage(1'b1, outcome);
      begin
        wait_ns(400.0);
        usbd_tb.fw.simple_command(OP_CTRL_STATUS, 0);
      end
    join
    if (outcome != SUB_ACK) begin
      fail($sformatf("control write status stage ended with subtype %0d", outcome));
    end
  endtask

  task automatic do_control_read(int length);
    bit stalled = 0;
    bit [3:0] outcome = '0;
    bit [63:0] address = '0;
    usbd_tb.host.setup(setup_bytes(8'hc0, 8'h06, 16'h0100, 16'(length)), stalled);
    usbd_tb_model::in_direction_for_control = 1'b1;
    do_give_in(0, length, 1'b1, 16, address);
    usbd_tb_model::in_direction_for_control = 1'b0;
    usbd_tb.fw.doorbell(0);
    usbd_tb.host.in_read(0, packets_of(length), 1);
    usbd_tb.host.wait_in(0, 20000.0, "control read data");
    usbd_tb.fw.simple_command(OP_CTRL_STATUS, 0);
    usbd_tb.host.status_stage(1'b0, outcome);
    if (outcome != SUB_ACK) begin
      fail($sformatf("control read status stage ended with subtype %0d", outcome));
    end
  endtask

  // raw packets for the receive filter
  task automatic do_raw_tp(bit [6:0] address, bit [3:0] subtype, bit dir, int ep);
    packet_t p;
    p = empty_packet();
    p.word0 = tp_word0(address, subtype, 1'b0, dir, 4'(ep), 5'd1, 5'd0);
    usbd_tb.link.send_tp(p);
  endtask

  task automatic do_raw_dp(bit [6:0] address, bit [4:0] kind, int ep, int length);
    packet_t p;
    p = empty_packet();
    p.word0 = dp_word0(address, 5'd0, 1'b0, 1'b0, 4'(ep), 1'b0, 16'(length));
    p.word0[4:0] = kind;
    p.data = pattern(stream_id, 0, length);
    stream_id++;
    usbd_tb.link.send_dp(p);
  endtask

  // Fabric resets just after a port has taken the last word of a transfer.
  // Each pulse lasts two fabric cycles and falls 0 to 2 fabric cycles after
  // the handshake, with nothing else in flight. What was taken must be used:
  // the command executes, the write completes with status 0 and the read
  // delivers its TRB or packet.
  localparam int TAKEN_OUT = 5;
  localparam int TAKEN_IN = 6;

  task automatic settle(string what);
    realtime start = 0.0;
    start = $realtime;
    while ((usbd_tb.axi.outstanding() > 0 || usbd_tb.axi_awvalid || usbd_tb.axi_arvalid || usbd_tb.axi_wvalid ||
            usbd_tb.fw.words.size() > 0 || usbd_tb_model::expected_outstanding() > 0) &&
           $realtime - start < 10000.0 && !stop_requested) begin
      #10;
    end
    if (usbd_tb_model::expected_outstanding() > 0 && !stop_requested) begin
      fail($sformatf("%s: %0d events expected and %0d waiting to be matched", what,
                     usbd_tb_model::expected.size(), usbd_tb_model::landed.size()));
    end
  endtask

  // the handshake that ends a transfer of count bursts: 0 the last word of a
  // command, 1 a payload write response, 2 the last beat of a TRB read, 3 the
  // last beat of a payload read
  task automatic wait_taken(int kind, bit [31:0] word, int count, string what);
    bit seen = 0;
    realtime start = 0.0;
    start = $realtime;
    while (count > 0 && $realtime - start < 5000.0) begin
      @(posedge usbd_tb.fabric_clk);
      case (kind)
        0: seen = usbd_tb.cmd_tvalid && usbd_tb.cmd_tready && usbd_tb.cmd_tlast && usbd_tb.cmd_tdata == word;
        1: seen = usbd_tb.axi_bvalid && usbd_tb.axi_bready && usbd_tb.axi_bid == ID_PAYLOAD_WRITE;
        2: seen = usbd_tb.axi_rvalid && usbd_tb.axi_rready && usbd_tb.axi_rlast && usbd_tb.axi_rid == ID_TRB_READ;
        default: seen = usbd_tb.axi_rvalid && usbd_tb.axi_rready && usbd_tb.axi_rlast &&
                        usbd_tb.axi_rid == ID_PAYLOAD_READ;
      endcase
      count -= seen;
    end
    if (count > 0) begin
      fail($sformatf("%s: no handshake to time the fabric reset from", what));
    end
  endtask

  task automatic fabric_pulse_after(int cycles, realtime offset);
    repeat (cycles) @(posedge usbd_tb.fabric_clk);
    #(offset);
    usbd_tb.clear_of_edges();
    usbd_tb.fabric_rst_n = 1'b0;
    #(2 * usbd_tb.fabric_period);
    usbd_tb.clear_of_edges();
    usbd_tb.fabric_rst_n = 1'b1;
  endtask

  task automatic wait_axi_idle(realtime quiet);
    realtime since = 0.0;
    since = $realtime;
    while ($realtime - since < quiet && !stop_requested) begin
      #5;
      if (usbd_tb.axi.outstanding() > 0 || usbd_tb.axi_awvalid || usbd_tb.axi_arvalid || usbd_tb.axi_wvalid ||
          !usbd_tb.fabric_rst_n) begin
        since = $realtime;
      end
    end
  endtask

  // A buffer that lies inside one 4 KB page, or crosses a page boundary
  // halfway so that its transfer goes out as two bursts, with IN data
  // written to memory.
  task automatic give_buffer(int ctx, int length, bit ioc, bit is_in, bit split, output bit [63:0] address);
    if (split) begin
      address = usbd_tb.fw.allocate(length + 4096, 4096) + 64'(4096 - length / 2);
    end else begin
      address = usbd_tb.fw.allocate(length, 2048);
    end
    if (is_in) begin
      write_bytes(address, pattern(stream_id, 0, length));
      stream_id++;
    end
    usbd_tb.fw.post_trb(ctx, address, length, ioc);
  endtask

  // events that landed in the ring from index first on
  function automatic int ring_count(int first, bit [7:0] kind, int ctx, int status);
    int count = 0;
    int size = 0;
    size = 1 << usbd_tb.fw.event_size_log2;
    for (int i = first; i != usbd_tb.fw.event_next; i = (i + 1) % size) begin
      bit [127:0] value = '0;
      value = read_line(usbd_tb.fw.event_base + 64'(i) * 16);
      if (value[7:0] == kind && value[11:8] == 4'(ctx) && (status < 0 || value[15:12] == 4'(status))) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic taken_bring_up();
    if (!brought_up) begin
      bring_up();
    end
    if (!usbd_tb_model::contexts[TAKEN_OUT].configured) begin
      configure(TAKEN_OUT, TAKEN_OUT, 1'b0, EP_BULK, 4);
    end
    if (!usbd_tb_model::contexts[TAKEN_IN].configured) begin
      configure(TAKEN_IN, TAKEN_IN, 1'b1, EP_BULK, 4);
    end
    settle("before the fabric resets");
    usbd_tb.fw.hold_deq = 1'b1;
    usbd_tb.fw.irq_check_on = 1'b0;
  endtask

  // a REG_READ, answered by its REG_VALUE
  task automatic taken_command(int cycles);
    bit [7:0] tag = '0;
    bit [31:0] word = '0;
    tag = 8'(8'h60 + cycles);
    word = {OP_REG_READ, 4'h0, tag, 4'h0, REG_DEVADDR};
    fork
      usbd_tb.fw.reg_read(REG_DEVADDR, tag, 32'(usbd_tb_model::devaddr_register));
    join_none
    wait_taken(0, word, 1, "REG_READ");
    fabric_pulse_after(cycles, 0.313);
    wait_events(3000.0);
    if (usbd_tb_model::expected_outstanding() > 0 && !stop_requested) begin
      fail($sformatf("REG_READ whose last word was taken %0d fabric cycles before the fabric reset: no REG_VALUE",
                     cycles));
    end
  endtask

  // A payload write, in one burst or split in two, whose last response was
  // taken. Its TRB has no IOC, so status 0 writes no event and status 3
  // shows as one. The next TRB then takes the next packet and completes with
  // IOC.
  task automatic taken_write(int cycles, bit split);
    bit [63:0] address = '0;
    bit [63:0] unused = '0;
    int first = 0;
    first = usbd_tb.fw.event_next;
    give_buffer(TAKEN_OUT, 1024, 1'b0, 1'b0, split, address);
    give_out(TAKEN_OUT, 1024, 1'b1, 16, unused);
    usbd_tb.fw.doorbell(TAKEN_OUT);
    settle("TRB read before the payload write");
    send_out(TAKEN_OUT, 1, 1024);
    wait_taken(1, '0, split ? 2 : 1, "payload write");
    fabric_pulse_after(cycles, 0.313);
    usbd_tb.host.wait_out(TAKEN_OUT, 5000.0, "OUT packet whose write response was taken before a fabric reset");
    wait_axi_idle(300.0);
    if (ring_count(first, EV_TRB_COMPLETE, TAKEN_OUT, -1) > 0) begin
      fail($sformatf("payload write at %h whose response was taken %0d fabric cycles before the fabric reset: TRB_COMPLETE %s",
                     address, cycles, describe_event(read_line(usbd_tb.fw.event_base + 64'(first) * 16))));
    end
    send_out(TAKEN_OUT, 1, 1024);
    usbd_tb.host.wait_out(TAKEN_OUT, 5000.0, "OUT packet after the fabric reset");
    settle("OUT TRB after the fabric reset");
  endtask

  // a TRB read, whose TRB then takes a packet
  task automatic taken_trb_read(int cycles);
    bit [63:0] address = '0;
    int first = 0;
    first = usbd_tb.fw.event_next;
    give_out(TAKEN_OUT, 1024, 1'b1, 16, address);
    fork
      usbd_tb.fw.doorbell(TAKEN_OUT);
    join_none
    wait_taken(2, '0, 1, "TRB read");
    fabric_pulse_after(cycles, 0.313);
    wait_axi_idle(300.0);
    if (ring_count(first, EV_EP_ERROR, TAKEN_OUT, -1) > 0) begin
      fail($sformatf("TRB read whose last beat was taken %0d fabric cycles before the fabric reset: EP_ERROR %s",
                     cycles, describe_event(read_line(usbd_tb.fw.event_base + 64'(first) * 16))));
    end
    send_out(TAKEN_OUT, 1, 1024);
    usbd_tb.host.wait_out(TAKEN_OUT, 5000.0, "OUT packet into a TRB read just before a fabric reset");
    settle("OUT TRB read just before the fabric reset");
  endtask

  // a payload read, in one burst or split in two, whose packet is then sent
  // with no halt
  task automatic taken_payload_read(int cycles, bit split);
    bit [63:0] address = '0;
    int first = 0;
    int recoveries = 0;
    first = usbd_tb.fw.event_next;
    recoveries = usbd_tb.fw.recoveries;
    give_buffer(TAKEN_IN, 1024, 1'b1, 1'b1, split, address);
    fork
      usbd_tb.fw.doorbell(TAKEN_IN);
    join_none
    wait_taken(3, '0, split ? 2 : 1, "payload read");
    fabric_pulse_after(cycles, 0.313);
    wait_axi_idle(300.0);
    if (ring_count(first, EV_EP_ERROR, TAKEN_IN, -1) > 0 || usbd_tb.fw.recoveries != recoveries) begin
      fail($sformatf("payload read at %h whose last beat was taken %0d fabric cycles before the fabric reset: EP_ERROR %s",
                     address, cycles, describe_event(read_line(usbd_tb.fw.event_base + 64'(first) * 16))));
    end
    usbd_tb.host.in_read(TAKEN_IN, 1, 1);
    usbd_tb.host.wait_in(TAKEN_IN, 5000.0, "IN packet read just before a fabric reset");
    settle("IN packet read just before the fabric reset");
  endtask

  task automatic test_fabric_taken();
    taken_bring_up();
    for (int cycles = 0; cycles < 3; cycles++) begin
      taken_command(cycles);
      taken_write(cycles, 1'b0);
      taken_write(cycles, 1'b1);
      taken_trb_read(cycles);
      taken_payload_read(cycles, 1'b0);
      taken_payload_read(cycles, 1'b1);
    end
    usbd_tb.fw.hold_deq = 1'b0;
    wait_ns(500.0);
    usbd_tb.fw.irq_check_on = 1'b1;
  endtask

  // A REG_READ, then a fabric reset while its event write leaves the block.
  // Whether the write lands or is cut off, the REG_READ uses one entry, so a
  // REG_READ of EVT_ENQ once AXI is idle reads one past the index before it.
  // The reset moves one fabric cycle at a time until it first cuts the write
  // off, then in steps of 0.2 ns over the two cycles around that point, so
  // that it meets the write in every core cycle of its way out.
  localparam bit [7:0] CUT_TAG = 8'h70;
  localparam bit [7:0] ENQ_TAG = 8'h71;

  function automatic bit landed_value(bit [7:0] tag, output bit [127:0] value);
    foreach (usbd_tb_model::landed[i]) begin
      if (usbd_tb_model::landed[i].value[7:0] == EV_REG_VALUE && usbd_tb_model::landed[i].value[23:16] == tag) begin
        value = usbd_tb_model::landed[i].value;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic fabric_pulse_at(realtime delay);
    #(delay);
    usbd_tb.clear_of_edges();
    usbd_tb.fabric_rst_n = 1'b0;
    #(2 * usbd_tb.fabric_period);
    usbd_tb.clear_of_edges();
    usbd_tb.fabric_rst_n = 1'b1;
  endtask

  task automatic cut_event_trial(realtime delay, output bit cut);
    bit [31:0] command[$];
    bit [127:0] value = '0;
    int first = 0;
    int size = 0;
    realtime start = 0.0;
    size = 1 << usbd_tb.fw.event_size_log2;
    first = usbd_tb.fw.event_next;
    command = '{{OP_REG_READ, 4'h0, CUT_TAG, 4'h0, REG_DEVADDR}};
    fork
      usbd_tb.fw.send(command);
    join_none
    wait_taken(0, command[0], 1, "REG_READ ahead of the fabric reset");
    fabric_pulse_at(delay);
    wait_axi_idle(300.0);
    command = '{{OP_REG_READ, 4'h0, ENQ_TAG, 4'h0, REG_EVT_ENQ}};
    usbd_tb.fw.send(command);
    start = $realtime;
    while (!landed_value(ENQ_TAG, value) && $realtime - start < 3000.0) begin
      #5;
    end
    if (!landed_value(ENQ_TAG, value)) begin
      fail($sformatf("REG_READ of EVT_ENQ after a fabric reset %0.3f ns after a REG_READ: no REG_VALUE", delay));
      cut = 1'b0;
      return;
    end
    cut = !landed_value(CUT_TAG, value);
    if (!cut) begin
      usbd_tb_model::command_reg_read(REG_DEVADDR, CUT_TAG, 32'(usbd_tb_model::devaddr_register), 32'hffff_ffff);
    end
    void'(landed_value(ENQ_TAG, value));
    usbd_tb_model::command_reg_read(REG_EVT_ENQ, ENQ_TAG, 32'((first + 1) % size), 32'h0000_ffff);
    if (value[79:64] != 16'((first + 1) % size)) begin
      string outcome;
      outcome = "with its REG_VALUE in the ring";
      if (cut) begin
        outcome = "which left no REG_VALUE";
      end
      fail($sformatf("EVT_ENQ is %0d after one REG_READ from index %0d and a fabric reset %0.3f ns after its last word, %s",
                     value[79:64], first, delay, outcome));
    end
  endtask

  task automatic test_cut_event();
    int first_cut = 0;
    int cuts = 0;
    int trials = 0;
    bit cut = 0;
    if (!brought_up) begin
      bring_up();
    end
    settle("before the event write cut-offs");
    usbd_tb.fw.hold_deq = 1'b1;
    usbd_tb.fw.strict_index = 1'b0;
    usbd_tb.fw.irq_check_on = 1'b0;
    usbd_tb.fw.fence();
    first_cut = -1;
    for (int cycles = 3; cycles < 20 && first_cut < 0 && !stop_requested; cycles++) begin
      cut_event_trial(cycles * usbd_tb.fabric_period + 0.313, cut);
      settle("event write cut-off");
      trials++;
      if (cut) begin
        first_cut = cycles;
        cuts++;
      end
    end
    if (first_cut < 0 && !stop_requested) begin
      fail("no fabric reset within 20 fabric cycles of a REG_READ cut off its event write");
    end
    for (realtime delay = (first_cut - 1) * usbd_tb.fabric_period + 0.513;
         first_cut >= 0 && delay < (first_cut + 1) * usbd_tb.fabric_period + 0.313 && !stop_requested;
         delay += 0.2) begin
      cut_event_trial(delay, cut);
      settle("event write cut-off");
      trials++;
      cuts += cut;
    end
    note($sformatf("%0d fabric resets after a REG_READ, %0d of them cut its event write off", trials, cuts));
    usbd_tb.fw.hold_deq = 1'b0;
    wait_ns(500.0);
    usbd_tb.fw.strict_index = 1'b1;
    usbd_tb.fw.irq_check_on = 1'b1;
  endtask

  // An OUT context with two TRBs: a packet for the first, a fabric reset
  // that may cut its payload write off, then a 1,024-byte packet for the
  // second. The first TRB ends with status 3, or without IOC silently. The
  // second completes with status 0, and its event address is issued after
  // the write response of its packet. The reset moves as for the event
  // write, counted from the last word of the first packet on link_rx.
  localparam int CUT_OUT = 7;

  function automatic bit landed_completion(int ctx, int index, output usbd_tb_model::landed_t entry);
    foreach (usbd_tb_model::landed[i]) begin
      if (usbd_tb_model::landed[i].value[7:0] == EV_TRB_COMPLETE && usbd_tb_model::landed[i].value[11:8] == 4'(ctx) &&
          usbd_tb_model::landed[i].value[31:16] == 16'(index)) begin
        entry = usbd_tb_model::landed[i];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic cut_write_trial(realtime delay, output bit cut);
    bit [63:0] first_address = '0;
    bit [63:0] second_address = '0;
    bit [63:0] last_line = '0;
    int index = 0;
    realtime start = 0.0;
    usbd_tb_model::landed_t entry;
    index = usbd_tb.fw.ring_enq[CUT_OUT];
    give_out(CUT_OUT, 256, 1'b0, 16, first_address);
    give_out(CUT_OUT, 1024, 1'b1, 16, second_address);
    usbd_tb.fw.doorbell(CUT_OUT);
    settle("TRB read ahead of the payload write cut-off");

    // the first packet, and the reset timed from its last word
    send_out(CUT_OUT, 1, 256);
    start = $realtime;
    do begin
      @(posedge usbd_tb.link_clk);
    end while (!(usbd_tb.link_rx_valid && usbd_tb.link_rx_ready && usbd_tb.link_rx_last && usbd_tb.link.words.size() > 2) &&
               $realtime - start < 5000.0);
    fabric_pulse_at(delay);
    usbd_tb.host.wait_out(CUT_OUT, 5000.0, "OUT packet ahead of a fabric reset");
    wait_axi_idle(500.0);
    cut = landed_completion(CUT_OUT, index, entry);
    if (cut) begin
      if (entry.value[15:12] != ST_CUT_OFF) begin
        fail($sformatf("OUT TRB whose payload write a fabric reset %0.3f ns after its last word cut off: %s", delay,
                       describe_event(entry.value)));
      end
      usbd_tb_model::expect_event(0, CUT_OUT, entry.value, {96'h0, 16'hffff, 16'hffff},
                                  $sformatf("cut-off write of OUT TRB %0d", index));
      last_line = (first_address + 255) & ~64'hf;
      for (int i = usbd_tb_model::memory_checks.size() - 1; i >= 0; i--) begin
        if (usbd_tb_model::memory_checks[i].address == first_address) begin
          usbd_tb_model::memory_checks.delete(i);
        end
      end
      for (int i = usbd_tb_model::out_pending_lines[CUT_OUT].size() - 1; i >= 0; i--) begin
        if (usbd_tb_model::out_pending_lines[CUT_OUT][i] == last_line) begin
          usbd_tb_model::out_pending_lines[CUT_OUT].delete(i);
        end
      end
    end

    // the second packet completes its own TRB after its write response
    send_out(CUT_OUT, 1, 1024);
    usbd_tb.host.wait_out(CUT_OUT, 5000.0, "OUT packet after a fabric reset");
    last_line = second_address + 1008;
    start = $realtime;
    while (!landed_completion(CUT_OUT, index + 1, entry) && $realtime - start < 5000.0 && !stop_requested) begin
      #1;
    end
    if (!landed_completion(CUT_OUT, index + 1, entry)) begin
      fail($sformatf("OUT TRB %0d after a fabric reset %0.3f ns after the last word of a packet: no TRB_COMPLETE",
                     index + 1, delay));
    end else if (entry.value[15:12] != ST_SUCCESS) begin
      fail($sformatf("OUT TRB %0d after a fabric reset %0.3f ns after the last word of a packet (first TRB %s): %s",
                     index + 1, delay, cut ? "cut off" : "written", describe_event(entry.value)));
    end else if (!usbd_tb.axi.write_done_time.exists(last_line) || entry.t_issued <= usbd_tb.axi.write_done_time[last_line]) begin
      fail($sformatf("OUT TRB %0d after a fabric reset: its event address issued at %0.3f ns, before the write response of its packet",
                     index + 1, entry.t_issued));
    end
    settle("OUT TRB after the payload write cut-off");
  endtask

  task automatic test_cut_write();
    realtime first_cut = 0.0;
    int cuts = 0;
    int trials = 0;
    bit cut = 0;
    if (!brought_up) begin
      bring_up();
    end
    if (!usbd_tb_model::contexts[CUT_OUT].configured) begin
      configure(CUT_OUT, CUT_OUT, 1'b0, EP_BULK, 4);
    end
    settle("before the payload write cut-offs");
    usbd_tb.fw.hold_deq = 1'b1;
    usbd_tb.fw.irq_check_on = 1'b0;
    first_cut = -1.0;
    for (realtime delay = 10.113; delay < 60.0 && first_cut < 0.0 && !stop_requested;
         delay += 2 * usbd_tb.fabric_period) begin
      cut_write_trial(delay, cut);
      trials++;
      if (cut) begin
        first_cut = delay;
        cuts++;
      end
    end
    if (first_cut < 0.0 && !stop_requested) begin
      fail("no fabric reset within 60 ns of an OUT packet cut off its payload write");
    end
    for (realtime delay = first_cut - 2 * usbd_tb.fabric_period + 0.25;
         first_cut >= 0.0 && delay < first_cut + usbd_tb.fabric_period && !stop_requested; delay += 0.25) begin
      if (delay != first_cut) begin
        cut_write_trial(delay, cut);
        trials++;
        cuts += cut;
      end
    end
    note($sformatf("%0d fabric resets after an OUT packet, %0d of them cut its payload write off", trials, cuts));
    usbd_tb.fw.hold_deq = 1'b0;
    wait_ns(500.0);
    usbd_tb.fw.irq_check_on = 1'b1;
  endtask

  // A core reset of 3.6 core cycles with the command port idle, and payload
  // reads held on AXI until the first fabric edge of the reset. From the
  // next edge the command port is closed and no new AXI address appears
  // until the core is out of reset. Firmware offers a REG_WRITE of
  // EVT_BASE_LO from the release, so every word the port takes must execute.
  localparam int CLOSE_IN = 8;

  task automatic close_watch(realtime limit);
    int edges = 0;
    bit ar_held = 0;
    bit aw_held = 0;
    bit cmd_failed = 0;
    bit axi_failed = 0;
    realtime start = 0.0;
    start = $realtime;
    while (!(usbd_tb.core_rst_n && usbd_tb.cmd_tready === 1'b1) && $realtime - start < limit) begin
      @(posedge usbd_tb.fabric_clk);
      edges++;
      if (edges >= 2 && !usbd_tb.core_rst_n && usbd_tb.cmd_tready !== 1'b0 && !cmd_failed) begin
        fail($sformatf("cmd_tready high at fabric edge %0d after core_rst_n fell", edges));
        cmd_failed = 1'b1;
      end
      if (edges >= 2 && usbd_tb.axi_arvalid === 1'b1 && !ar_held && !axi_failed) begin
        fail($sformatf("new AXI read address at %h at fabric edge %0d after core_rst_n fell", usbd_tb.axi_araddr, edges));
        axi_failed = 1'b1;
      end
      if (edges >= 2 && usbd_tb.axi_awvalid === 1'b1 && !aw_held && !axi_failed) begin
        fail($sformatf("new AXI write address at %h at fabric edge %0d after core_rst_n fell", usbd_tb.axi_awaddr, edges));
        axi_failed = 1'b1;
      end
      ar_held = usbd_tb.axi_arvalid && !usbd_tb.axi_arready;
      aw_held = usbd_tb.axi_awvalid && !usbd_tb.axi_awready;
      if (edges == 1) begin
        usbd_tb.axi.hold_reads = 1'b0;
      end
    end
    note($sformatf("command port open again %0d fabric edges after core_rst_n fell", edges));
  endtask

  task automatic test_core_close();
    bit [63:0] address = '0;
    bit [63:0] base = '0;
    if (!brought_up) begin
      bring_up();
    end
    settle("before the short core reset");
    configure(CLOSE_IN, CLOSE_IN, 1'b1, EP_BULK, 8);
    for (int k = 0; k < 8; k++) begin
      give_in(CLOSE_IN, 64, 1'b0, 16, address);
    end
    fork
      usbd_tb.fw.doorbell(CLOSE_IN);
    join_none
    wait_taken(2, '0, 1, "TRB read ahead of the short core reset");
    usbd_tb.axi.hold_reads = 1'b1;
    wait_ns(300.0);
    if (usbd_tb.axi_arvalid !== 1'b1) begin
      fail("no payload read held on AXI for the short core reset");
    end

    base = usbd_tb.fw.event_base;
    usbd_tb.axi.flush_window = 1'b1;
    usbd_tb_model::regions_strict = 1'b0;
    usbd_tb.fw.irq_check_on = 1'b0;
    usbd_tb.fw.reset_state();
    off_clock_edges();
    usbd_tb.core_rst_n = 1'b0;
    usbd_tb.host.reset_state();
    usbd_tb_model::reset_all();
    census_ready = 1'b0;
    fork
      close_watch(5000.0);
      begin
        #(3.6 * usbd_tb.core_period);
        usbd_tb.clear_of_edges();
        usbd_tb.core_rst_n = 1'b1;
        usbd_tb.fw.reg_write(REG_EVT_BASE_LO, base[31:0], 1'b0);
      end
    join
    wait_ns(1000.0);
    usbd_tb.axi.flush_window = 1'b0;
    usbd_tb_model::regions_strict = 1'b1;

    // the ring as bring_up sets it, with EVT_BASE_LO left as written above
    usbd_tb.fw.event_size_log2 = 12;
    usbd_tb.fw.reg_write(REG_EVT_BASE_HI, base[63:32]);
    usbd_tb.fw.reg_write(REG_EVT_SIZE, 32'd12);
    usbd_tb.fw.reg_write(REG_EVT_DEQ, 32'h0);
    usbd_tb.fw.reg_write(REG_DEVADDR, 32'd5);
    usbd_tb.host.dev_addr = 7'd5;
    usbd_tb.fw.reg_write(REG_CTRL, 32'h1);
    usbd_tb.fw.interrupts_on = 1'b1;
    usbd_tb.fw.irq_check_on = 1'b1;
    usbd_tb.fw.ep_config(0, 0, 1'b0, EP_CONTROL, 1, 6);
    usbd_tb.fw.reg_read(REG_EVT_BASE_LO, 8'h81, base[31:0]);
    usbd_tb.fw.reg_read(REG_ERRCOUNT, 8'h82, 32'h0);
    drain(5000.0, "after the short core reset");
  endtask

  // Retries while the main transmit queue is full. Endpoint 5 holds a short
  // packet that the host took and did not acknowledge. The link layer then
  // holds link_tx_ready low with a 1,024-byte packet of endpoint 7 started,
  // and ACKs on halted endpoint 6 queue STALL answers behind it. Eleven
  // answers fill the main queue, and a twelfth waits for room in it. The
  // host then asks for the packet of endpoint 5 again, with the main queue
  // full or right behind the waiting ACK. The reissue must enter the retry
  // lane within 12 core cycles (retry_window_12), and once the link layer
  // takes words again it must leave behind no more words than the link bound
  // allows.
  localparam int RETRY_CTX = 5;
  localparam int HALTED_CTX = 6;
  localparam int BLOCK_CTX = 7;

  task automatic retry_probe(bit [4:0] seq, output int tag);
    tag = usbd_tb.host.next_tag++;
    usbd_tb.host.send_tp(RETRY_CTX, 1'b1, SUB_ACK, 1'b1, 5'd1, seq, tag);
  endtask

  // the reissue that follows a retry ACK, against the link bound
  task automatic retry_reissue_check(int tag, bit [4:0] seq, string what);
    realtime start = 0.0;
    int found = 0;
    int words = 0;
    start = $realtime;
    found = -1;
    while (found < 0 && $realtime - start < 5000.0 && !stop_requested) begin
      @(posedge usbd_tb.link_clk);
      foreach (usbd_tb.host.captured[i]) begin
        if (found < 0 && usbd_tb.link.sent_time.exists(tag) && usbd_tb.host.captured[i].seq == seq &&
            usbd_tb.host.captured[i].t_first > usbd_tb.link.sent_time[tag]) begin
          found = i;
        end
      end
    end
    if (found < 0) begin
      fail($sformatf("%s: no reissue on link_tx", what));
      return;
    end
    words = usbd_tb.host.captured[found].tx_mark.words - usbd_tb.link.sent_mark[tag].words;
    note($sformatf("%s: reissue %0.1f ns after the ACK, %0d words ahead, %0d edges held", what,
                   usbd_tb.host.captured[found].t_first - usbd_tb.link.sent_time[tag], words,
                   usbd_tb.host.captured[found].tx_mark.held - usbd_tb.link.sent_mark[tag].held));
    if (words > usbd_tb.host.retry_words_ahead) begin
      fail($sformatf("%s: %0d words went out ahead of the reissue, bound %0d", what, words,
                     usbd_tb.host.retry_words_ahead));
    end
  endtask

  task automatic retry_queue_case(int answers, string what);
    bit [4:0] seq = '0;
    int received = 0;
    int tag = 0;
    realtime start = 0.0;
    if (!brought_up) begin
      bring_up();
    end
    if (!usbd_tb_model::contexts[RETRY_CTX].configured) begin
      configure(RETRY_CTX, RETRY_CTX, 1'b1, EP_BULK, 8);
    end
    if (!usbd_tb_model::contexts[HALTED_CTX].configured) begin
      configure(HALTED_CTX, HALTED_CTX, 1'b1, EP_BULK, 4);
      usbd_tb.fw.simple_command(OP_EP_HALT, HALTED_CTX);
      usbd_tb.host.in_ignore[HALTED_CTX] = 1'b1;
      configure(BLOCK_CTX, BLOCK_CTX, 1'b1, EP_BULK, 1);
    end

    // the packet to retry, taken and not acknowledged
    post_in(RETRY_CTX, 1, 64);
    received = usbd_tb.host.in_received[RETRY_CTX];
    usbd_tb.host.in_withhold[RETRY_CTX] = 1'b1;
    usbd_tb.host.in_read(RETRY_CTX, 1, 1);
    wait_for("in_received", RETRY_CTX, received + 1, 5000.0, "packet of endpoint 5 to retry");
    seq = 5'(usbd_tb.host.in_seq[RETRY_CTX] - 1);
    usbd_tb.host.in_capture[RETRY_CTX] = 1'b1;
    usbd_tb.host.captured.delete();
    while (usbd_tb.link.pending() > 0 || usbd_tb.link.collecting_active) begin
      @(posedge usbd_tb.link_clk);
    end

    // a packet started on link_tx and held there, STALL answers behind it,
    // then the retry ACK
    post_in(BLOCK_CTX, 1, 1024);
    wait_ns(500.0);
    usbd_tb.link.tx_hold = 1'b1;
    received = usbd_tb.host.in_received[BLOCK_CTX];
    usbd_tb.host.in_read(BLOCK_CTX, 1, 1);
    wait_ns(200.0);
    for (int k = 0; k < answers; k++) begin
      raw_tp(usbd_tb.host.dev_addr, SUB_ACK, 1'b1, HALTED_CTX);
    end
    while (usbd_tb.link.pending() > 0) begin
      @(posedge usbd_tb.link_clk);
    end
    wait_ns(100.0);
    retry_probe(seq, tag);
    start = $realtime;
    while (!usbd_tb.link.sent_time.exists(tag) && $realtime - start < 1000.0) begin
      @(posedge usbd_tb.link_clk);
    end
    wait_ns(300.0);
    usbd_tb.link.tx_hold = 1'b0;
    retry_reissue_check(tag, seq, what);

    usbd_tb.host.in_capture[RETRY_CTX] = 1'b0;
    usbd_tb.host.captured.delete();
    usbd_tb.host.in_release(RETRY_CTX);
    wait_for("in_received", BLOCK_CTX, received + 1, 5000.0, "packet held on link_tx");
    drain(10000.0, what);
  endtask

  task automatic test_retry_full();
    retry_queue_case(11, "retry ACK with the main queue full");
  endtask

  task automatic test_retry_behind();
    retry_queue_case(12, "retry ACK behind an ACK waiting for the main queue");
  endtask

  // control and bulk transfers, packets of every length modulo 8, registers
  task automatic test_basic();
    bit [63:0] address = '0;
    int lengths[$];
    int total = 0;
    bring_up();
    census_baseline();

    usbd_tb.fw.reg_read(REG_DEVADDR, 8'd1, 32'd5);
    usbd_tb.fw.reg_read(REG_CTRL, 8'd2, 32'd1);
    usbd_tb.fw.reg_read(REG_EVT_BASE_LO, 8'd3, usbd_tb.fw.event_base[31:0]);
    usbd_tb.fw.reg_read(REG_EVT_BASE_HI, 8'd4, usbd_tb.fw.event_base[63:32]);
    usbd_tb.fw.reg_read(REG_EVT_SIZE, 8'd5, 32'd12, 32'hf);
    usbd_tb.fw.reg_read(REG_STATUS, 8'd6, 32'd0, 32'h0000_0103);
    usbd_tb.fw.reg_read(REG_ERRCOUNT, 8'd7, 32'd0);

    control_write(20);
    control_read(18);
    control_write(0);
    control_read(1030);

    configure(1, 1, 1'b0, EP_BULK, 4);
    lengths = '{1, 2, 3, 4, 5, 6, 7, 8, 1017, 1018, 1019, 1020, 1021, 1022, 1023, 1024, 9, 16, 511};
    foreach (lengths[i]) begin
      give_out(1, 1024, i % 2, 16, address);
    end
    give_out(1, 2048, 1'b1, 16, address);
    give_out(1, 3000, 1'b1, 16, address);
    give_out(1, 500, 1'b0, 16, address);
    usbd_tb.fw.doorbell(1);
    foreach (lengths[i]) begin
      send_out(1, 1, lengths[i]);
    end
    send_out(1, 2, 1024);
    send_out(1, 2, 1024);
    send_out(1, 1, 952);
    send_out(1, 1, 0);

    configure(2, 2, 1'b1, EP_BULK, 8);
    lengths = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 1016, 1017, 1018, 1019, 1020, 1021, 1022, 1023, 1024, 1025, 2048,
                3000, 13};
    total = 0;
    foreach (lengths[i]) begin
      give_in(2, lengths[i], i != 21, 16, address);
      total += packets_of(lengths[i]);
    end
    usbd_tb.fw.doorbell(2);
    usbd_tb.host.in_read(2, total, 4);

    configure(3, 3, 1'b0, EP_INTERRUPT, 1);
    configure(4, 3, 1'b1, EP_INTERRUPT, 1);
    post_out(3, 3, 64);
    send_out(3, 3, 64);
    post_in(4, 3, 24);
    usbd_tb.host.in_read(3, 3, 1);
    drain(60000.0, "bulk and interrupt transfers");

    // receive filter: silent drops, then counted drops
    usbd_tb.host.quiet = 1'b1;
    raw_dp(7'd9, TYPE_DP, 1, 16);
    raw_dp(7'd5, TYPE_LMP, 1, 0);
    raw_dp(7'd5, TYPE_ITP, 1, 0);
    raw_tp(7'd5, SUB_NRDY, 1'b0, 1);
    raw_tp(7'd5, SUB_ERDY, 1'b1, 2);
    raw_tp(7'd5, SUB_STALL, 1'b0, 1);
    raw_dp(7'd5, TYPE_DP, 9, 8);
    raw_tp(7'd5, SUB_ACK, 1'b1, 9);
    wait_ns(2000.0);
    usbd_tb.host.quiet = 1'b0;
    usbd_tb.fw.reg_read(REG_ERRCOUNT, 8'd8, 32'd5);

    // a new address applies to the next packets
    usbd_tb.fw.reg_write(REG_DEVADDR, 32'h33);
    usbd_tb.host.dev_addr = 7'h33;
    post_out(1, 2, 1024);
    send_out(1, 1, 1024);
    send_out(1, 1, 77);
    post_in(2, 1, 300);
    usbd_tb.host.in_read(2, 1, 4);
    usbd_tb.fw.reg_read(REG_DEVADDR, 8'd9, 32'h33);
    drain(30000.0, "after the address change");
    census_check("end of run");
  endtask

  // the context after ctx among 4, 6 and 7, in turn
  function automatic int next_of_three(int ctx);
    return ctx == 4 ? 6 : ctx == 6 ? 7 : 4;
  endfunction

  // staged burst for the throughput figure, then traffic on every endpoint
  task automatic test_workload();
    bit [63:0] out_base = '0;
    bit [63:0] in_base = '0;
    bit [63:0] address = '0;
    realtime out_times[6] = '{default: 0.0};
    realtime in_times[6] = '{default: 0.0};
    real out_mean = 0.0;
    real in_mean = 0.0;
    int figure = 0;
    bring_up();
    usbd_tb.axi.r_latency_min = 6;
    usbd_tb.axi.r_latency_max = 8;
    configure(1, 1, 1'b0, EP_BULK, 8);
    configure(2, 2, 1'b1, EP_BULK, 8);

    send_out(1, 6, 1024);
    wait_for("out_acks", 1, 6, 20000.0, "six OUT packets queued without a TRB");
    usbd_tb.host.in_read(2, 6, 6);
    wait_for("in_waiting_erdy", 2, 1, 5000.0, "NRDY for the IN burst of six");

    give_out(1, 6 * 1024, 1'b1, 4096, out_base);
    give_out(1, 10 * 1024, 1'b1, 4096, address);
    in_base = usbd_tb.fw.allocate(6 * 1024 + 16, 4096);
    write_bytes(in_base, pattern(stream_id, 0, 6 * 1024));
    stream_id++;
    usbd_tb.fw.post_trb(2, in_base, 6 * 1024, 1'b1);
    give_in(2, 10 * 1024, 1'b1, 4096, address);
    usbd_tb.fw.doorbell(1, 1'b0);
    usbd_tb.fw.doorbell(2, 1'b0);
    send_out(1, 10, 1024);
    usbd_tb.host.in_read(2, 10, 6);
    usbd_tb.host.wait_out(1, 60000.0, "OUT stream");
    usbd_tb.host.wait_in(2, 60000.0, "IN stream");
    wait_events(10000.0);

    for (int k = 0; k < 6; k++) begin
      bit [63:0] out_line = '0;
      bit [63:0] in_line = '0;
      out_line = out_base + 64'(k) * 1024 + 1008;
      in_line = in_base + 64'(k) * 1024 + 1008;
      if (!usbd_tb.axi.write_done_time.exists(out_line) || !usbd_tb.axi.read_done_time.exists(in_line)) begin
        fail($sformatf("packet %0d of the staged burst never completed at the AXI port", k));
        return;
      end
      out_times[k] = usbd_tb.axi.write_done_time[out_line];
      in_times[k] = usbd_tb.axi.read_done_time[in_line];
    end
    out_mean = (out_times[5] - out_times[0]) / 5.0 / usbd_tb.core_period;
    in_mean = (in_times[5] - in_times[0]) / 5.0 / usbd_tb.core_period;
    // a real cast to int rounds to the nearest whole number
    figure = int'(out_mean > in_mean ? out_mean : in_mean);
    note($sformatf("staged burst: OUT packets every %0.1f core cycles, IN packets every %0.1f", out_mean, in_mean));
    $display("FIGURE packet_cycles %0d", figure);
    census_baseline();

    // every endpoint at once
    configure(3, 3, 1'b0, EP_BULK, 4);
    configure(4, 4, 1'b1, EP_BULK, 4);
    configure(5, 5, 1'b0, EP_BULK, 2);
    configure(6, 6, 1'b1, EP_BULK, 2);
    configure(7, 7, 1'b0, EP_INTERRUPT, 1);
    configure(8, 8, 1'b1, EP_INTERRUPT, 1);
    configure(9, 9, 1'b0, EP_BULK, 8);
    for (int round = 0; round < 2; round++) begin
      post_out(1, 4, 1024);
      post_out(3, 4, 1024);
      post_out(5, 4, 1024);
      post_out(7, 4, 512);
      post_out(9, 4, 1024);
      post_in(2, 4, 1024);
      post_in(4, 4, 1024);
      post_in(6, 4, 1000);
      post_in(8, 4, 512);
      send_out(1, 4, 1024);
      send_out(3, 4, 1024);
      send_out(5, 4, 1024);
      send_out(7, 4, 512);
      send_out(9, 4, 1024);
      usbd_tb.host.in_read(2, 4, 8, 1'b1);
      usbd_tb.host.in_read(4, 4, 4, 1'b1);
      usbd_tb.host.in_read(6, 4, 2);
      usbd_tb.host.in_read(8, 4, 1);
      drain(80000.0, "sustained traffic");
    end

    // ERDYs owed by three IN endpoints wait together behind a full queue
    // toward the link and are then sent one at a time, each to the next
    // context in turn. The held link collects three NRDYs and the ACKs of
    // short OUT packets. A prefetch on context 8 then moves the turn past the
    // three contexts. Its TRB completes only once the host has read it, after
    // the turns.
    configure(4, 4, 1'b1, EP_BULK, 1);
    configure(6, 6, 1'b1, EP_BULK, 1);
    configure(7, 7, 1'b1, EP_BULK, 1);
    configure(8, 8, 1'b1, EP_BULK, 1);
    post_out(1, 12, 1024);
    post_out(3, 8, 1024);
    post_out(5, 6, 1024);
    post_out(9, 12, 1024);
    send_out(1, 2, 64);
    send_out(3, 2, 64);
    send_out(5, 2, 64);
    send_out(9, 2, 64);
    drain(10000.0, "OUT packets before the turns");
    usbd_tb.link.tx_hold = 1'b1;
    usbd_tb.host.in_read(4, 1, 1);
    usbd_tb.host.in_read(6, 1, 1);
    usbd_tb.host.in_read(7, 1, 1);
    send_out(1, 8, 64);
    send_out(3, 4, 64);
    send_out(5, 2, 64);
    send_out(9, 8, 64);
    wait_ns(1000.0);
    post_in(4, 1, 64);
    post_in(6, 1, 64);
    post_in(7, 1, 64);
    wait_ns(500.0);
    post_in(8, 1, 64);
    wait_ns(500.0);
    usbd_tb.host.in_erdy_order.delete();
    usbd_tb.link.tx_hold = 1'b0;
    drain(20000.0, "ERDYs in turn", 8);
    if (usbd_tb.host.in_erdy_order.size() != 3) begin
      fail($sformatf("%0d ERDYs for the three IN endpoints, expected 3", usbd_tb.host.in_erdy_order.size()));
    end else if (usbd_tb.host.in_erdy_order[1] != next_of_three(usbd_tb.host.in_erdy_order[0]) ||
                 usbd_tb.host.in_erdy_order[2] != next_of_three(usbd_tb.host.in_erdy_order[1])) begin
      fail($sformatf("ERDYs sent to endpoints %0d, %0d and %0d, not in turn", usbd_tb.host.in_erdy_order[0],
                     usbd_tb.host.in_erdy_order[1], usbd_tb.host.in_erdy_order[2]));
    end
    usbd_tb.host.in_read(8, 1, 1);
    drain(10000.0, "prefetched packet of context 8");
    census_check("end of run");
  endtask

  // retries on IN and OUT
  task automatic test_retries();
    bit [63:0] address = '0;
    int earlier = 0;
    bring_up();
    census_baseline();
    configure(1, 1, 1'b0, EP_BULK, 4);
    configure(2, 2, 1'b1, EP_BULK, 8);
    configure(3, 3, 1'b1, EP_BULK, 8);

    // retry with the link idle
    post_in(2, 1, 200);
    wait_ns(1500.0);
    usbd_tb.host.in_corrupt[2].push_back(usbd_tb.host.in_received[2]);
    usbd_tb.host.in_read(2, 1, 1);
    usbd_tb.host.wait_in(2, 10000.0, "retry with the link idle");

    // retry during a full-rate burst
    post_in(2, 8, 1024);
    usbd_tb.host.in_corrupt[2].push_back(usbd_tb.host.in_received[2] + 3);
    usbd_tb.host.in_read(2, 8, 8);
    usbd_tb.host.wait_in(2, 30000.0, "retry during a burst");

    // retries alternating between two IN endpoints
    post_in(2, 8, 1024);
    post_in(3, 8, 1024);
    usbd_tb.host.in_corrupt[2].push_back(usbd_tb.host.in_received[2] + 2);
    usbd_tb.host.in_corrupt[3].push_back(usbd_tb.host.in_received[3] + 2);
    usbd_tb.host.in_corrupt[2].push_back(usbd_tb.host.in_received[2] + 5);
    usbd_tb.host.in_corrupt[3].push_back(usbd_tb.host.in_received[3] + 5);
    usbd_tb.host.in_read(2, 8, 8, 1'b1);
    usbd_tb.host.in_read(3, 8, 8, 1'b1);
    usbd_tb.host.wait_in(2, 40000.0, "alternating retries");
    usbd_tb.host.wait_in(3, 40000.0, "alternating retries");
    if (usbd_tb.host.in_retries[2] != 4 || usbd_tb.host.in_retries[3] != 2) begin
      fail($sformatf("IN retries sent: %0d on endpoint 2 (expected 4) and %0d on 3 (expected 2)",
                     usbd_tb.host.in_retries[2], usbd_tb.host.in_retries[3]));
    end

    // A retry while later packets of its endpoint still wait in the block:
    // the link layer takes few words, so the lane and the queue ahead of it
    // are full when the ACK arrives. Packets decided before the retry must
    // not follow the reissue.
    usbd_tb.link.tx_ready_percent = 10;
    post_in(2, 8, 64);
    post_in(3, 8, 64);
    wait_ns(2000.0);
    usbd_tb.host.in_corrupt[2].push_back(usbd_tb.host.in_received[2]);
    usbd_tb.host.in_read(2, 8, 8);
    usbd_tb.host.in_read(3, 8, 8);
    usbd_tb.host.wait_in(2, 30000.0, "retry with its packets queued");
    usbd_tb.host.wait_in(3, 30000.0, "retry with its packets queued");
    usbd_tb.link.tx_ready_percent = 100;

    // Retries taken right behind OUT data packets of another endpoint, so
    // that each ACK has words of that packet ahead of it in the receive FIFO.
    // The link takes about one word in four meanwhile.
    configure(4, 4, 1'b1, EP_BULK, 8);
    post_out(1, 4, 1024);
    post_in(4, 2, 64);
    wait_ns(1000.0);
    usbd_tb.link.tx_ready_percent = 25;
    send_out(1, 4, 1024);
    wait_ns(200.0);
    usbd_tb.host.in_corrupt[4].push_back(usbd_tb.host.in_received[4]);
    usbd_tb.host.in_corrupt[4].push_back(usbd_tb.host.in_received[4] + 1);
    usbd_tb.host.in_read(4, 2, 2);
    usbd_tb.host.wait_in(4, 10000.0, "retries behind OUT packets");
    usbd_tb.host.wait_out(1, 10000.0, "OUT packets ahead of retries");
    usbd_tb.link.tx_ready_percent = 100;
    if (usbd_tb.host.retries_behind_packet == 0) begin
      fail("no retry ACK was taken right behind an OUT data packet, so none had words ahead of it in the receive FIFO");
    end

    // payload errors and truncated packets on OUT
    post_out(1, 6, 1024);
    earlier = usbd_tb.host.out_retries[1];
    send_out(1, 1, 1024);
    usbd_tb.host.out_packet(1, pattern(stream_id, 1, 1024), 1);
    send_out(1, 1, 1024);
    usbd_tb.host.out_packet(1, pattern(stream_id, 2, 1000), 0, 1);
    usbd_tb.host.out_packet(1, pattern(stream_id, 3, 333), 1);
    stream_id++;
    usbd_tb.host.wait_out(1, 30000.0, "OUT packets with errors");
    if (usbd_tb.host.out_retries[1] - earlier != 3) begin
      fail($sformatf("%0d OUT retries for 3 bad packets", usbd_tb.host.out_retries[1] - earlier));
    end

    // thirteen corrupt copies of one packet, then the good one
    post_out(1, 2, 1024);
    earlier = usbd_tb.host.out_retries[1];
    usbd_tb.host.out_packet(1, pattern(stream_id, 0, 1024), 13);
    usbd_tb.host.out_packet(1, pattern(stream_id, 1, 1024));
    stream_id++;
    usbd_tb.host.wait_out(1, 60000.0, "13 corrupt packets");
    if (usbd_tb.host.out_retries[1] - earlier != 13) begin
      fail($sformatf("%0d OUT retries for 13 corrupt packets", usbd_tb.host.out_retries[1] - earlier));
    end
    drain(30000.0, "retries");
    census_check("end of run");
  endtask

  // slot classes
  task automatic test_slots();
    bit [63:0] address = '0;
    bit stalled = 0;
    int held = 0;
    int earlier = 0;
    bring_up();
    census_baseline();
    configure(1, 1, 1'b0, EP_BULK, 4);
    configure(2, 2, 1'b1, EP_BULK, 8);
    configure(5, 5, 1'b1, EP_BULK, 8);
    configure(6, 6, 1'b1, EP_BULK, 8);
    configure(7, 7, 1'b0, EP_BULK, 8);

    // a large transfer that the host never reads, and a second unread endpoint
    give_in(5, 64 * 1024, 1'b1, 4096, address);
    usbd_tb.fw.doorbell(5);
    post_in(6, 4, 1024);
    wait_ns(4000.0);

    // an OUT endpoint without a TRB takes at most six slots
    send_out(7, 8, 512);
    wait_until_quiet("out_acks", 7, 2000.0, 20000.0);
    held = usbd_tb.host.out_acks[7];
    note($sformatf("OUT endpoint without a TRB holds %0d packets", held));
    if (held > 6 || held < 1) begin
      fail($sformatf("OUT endpoint without a TRB holds %0d packets, expected 1 to 6", held));
    end

    // context 0 still takes a setup packet, and a read endpoint still moves
    control_write(0);
    post_out(1, 2, 1024);
    usbd_tb.host.in_withhold[2] = 1'b1;
    post_in(2, 3, 1000);
    usbd_tb.host.in_read(2, 3, 4);
    wait_for("in_received", 2, usbd_tb.host.in_received[2] + 1, 10000.0, "IN packet beside held ones");

    // With 12 slots in the capped classes and one IN packet unacknowledged,
    // three slots are free. Two cover the empty control classes, and the
    // third must take an OUT packet for an endpoint with a TRB.
    earlier = usbd_tb.host.out_nrdys[1];
    send_out(1, 1, 1024);
    wait_for("out_acks", 1, usbd_tb.host.out_acks[1] + 1, 10000.0, "OUT packet on the last free slot");
    if (usbd_tb.host.out_nrdys[1] != earlier) begin
      fail("OUT packet refused with a slot free beyond the empty reserved classes");
    end
    usbd_tb.host.in_release(2);
    usbd_tb.host.wait_in(2, 20000.0, "IN endpoint read beside unread ones");
    send_out(1, 1, 1024);
    usbd_tb.host.wait_out(1, 20000.0, "OUT endpoint beside held ones");

    // the same the other way round: an OUT packet held behind a stalled
    // write, and the IN endpoint must still get the third free slot
    wait_ns(1000.0);
    usbd_tb.axi.hold_writes = 1'b1;
    post_out(1, 1, 1024);
    send_out(1, 1, 1024);
    usbd_tb.host.wait_out(1, 10000.0, "OUT packet held behind a stalled write");
    post_in(2, 1, 500);
    usbd_tb.host.in_read(2, 1, 1);
    wait_for("in_received", 2, usbd_tb.host.in_received[2] + 1, 4000.0, "IN packet on the last free slot");
    usbd_tb.axi.hold_writes = 1'b0;
    usbd_tb.host.wait_in(2, 20000.0, "IN endpoint beside a stalled write");
    control_read(64);

    // drain what was held
    post_out(7, 8, 1024);
    usbd_tb.host.wait_out(7, 30000.0, "held OUT packets");
    usbd_tb.host.in_read(6, 4, 4);
    usbd_tb.host.wait_in(6, 30000.0, "second unread endpoint");

    // a disabled endpoint returns its prefetched slots
    usbd_tb.fw.simple_command(OP_EP_DISABLE, 5);
    wait_ns(2000.0);
    drain(30000.0, "slot classes");
    census_check("after the disable");
    restart_context(5, 5, 1'b1, EP_BULK, 8);
    post_in(5, 2, 700);
    usbd_tb.host.in_read(5, 2, 4);
    drain(20000.0, "reconfigured endpoint");
  endtask

  // every slot and TRB cache row written at least twice with different data
  task automatic test_reuse();
    int contexts_used[$];
    bring_up();
    census_baseline();
    for (int ctx = 1; ctx < CONTEXTS; ctx++) begin
      if (ctx != CENSUS_IN && ctx != CENSUS_OUT) begin
        configure(ctx, ctx, ctx % 2 == 0, EP_BULK, 4, 6);
        contexts_used.push_back(ctx);
      end
    end
    for (int round = 0; round < 3; round++) begin
      foreach (contexts_used[i]) begin
        int ctx = 0;
        int ep = 0;
        ctx = contexts_used[i];
        ep = ctx;
        for (int k = 0; k < 16; k++) begin
          bit [63:0] address = '0;
          int length = 0;
          length = 1 + (ctx * 7 + round * 5 + k * 3) % 40;
          if (ctx % 2 == 0) begin
            give_in(ctx, length, k == 15, 16, address);
          end else begin
            give_out(ctx, 1024, k == 15, 16, address);
            send_out(ep, 1, length);
          end
        end
        usbd_tb.fw.doorbell(ctx);
        if (ctx % 2 == 0) begin
          usbd_tb.host.in_read(ep, 16, 4, 1'b1);
        end
      end
      control_read(16 + round);
      drain(80000.0, "reuse round");
    end
    census_check("end of run");
  endtask

  // clock gating: doorbell in U2, packets around the gating of a region
  task automatic test_gating();
    bit [63:0] address = '0;
    int start_exits = 0;
    bring_up();
    census_baseline();
    configure(1, 1, 1'b0, EP_BULK, 4);
    configure(2, 2, 1'b1, EP_BULK, 4);

    usbd_tb.host.in_read(2, 1, 1);
    wait_for("in_waiting_erdy", 2, 1, 5000.0, "NRDY on an empty IN endpoint");
    start_exits = usbd_tb.link.exits;
    usbd_tb.link.ustate = 2'd2;
    wait_ns(3000.0);
    post_in(2, 1, 100);
    usbd_tb.host.wait_in(2, 20000.0, "doorbell in U2");
    if (usbd_tb.link.exits == start_exits) begin
      fail("the link never left U2 for the ERDY");
    end
    wait_events(5000.0);

    // packets arriving in every cycle around the regions' gating
    post_out(1, 48, 1024);
    for (int delay = 0; delay < 48; delay++) begin
      usbd_tb.host.wait_out(1, 10000.0, "packet around the gating");
      wait_ns(40.0 + delay * 1.37);
      send_out(1, 1, 1 + delay);
    end
    usbd_tb.host.wait_out(1, 10000.0, "packet around the gating");

    // the same with the link in U1 between packets
    post_in(2, 12, 64);
    for (int delay = 0; delay < 12; delay++) begin
      usbd_tb.link.ustate = 2'd1;
      wait_ns(30.0 + delay * 5.3);
      usbd_tb.host.in_read(2, 1, 1);
      usbd_tb.host.wait_in(2, 10000.0, "IN packet after U1");
    end
    drain(20000.0, "gating");
    census_check("end of run");
  endtask

  // resets
  // A reset edge that falls on a clock edge would leave the outcome to the
  // simulator's ordering, so both edges of a pulse are moved off every clock.
  task automatic off_clock_edges();
    @(posedge usbd_tb.fabric_clk);
    #0.313;
    usbd_tb.clear_of_edges();
  endtask

  task automatic do_pulse_reset(int which, realtime width);
    off_clock_edges();
    case (which)
      0: usbd_tb.core_rst_n = 1'b0;
      1: usbd_tb.link_rst_n = 1'b0;
      default: usbd_tb.fabric_rst_n = 1'b0;
    endcase
    #(width);
    usbd_tb.clear_of_edges();
    case (which)
      0: usbd_tb.core_rst_n = 1'b1;
      1: usbd_tb.link_rst_n = 1'b1;
      default: usbd_tb.fabric_rst_n = 1'b1;
    endcase
  endtask

  task automatic do_wait_mid_packet(realtime limit);
    realtime start = 0.0;
    start = $realtime;
    while (!(usbd_tb.link.sending_active && usbd_tb.link.word_index > 20 && usbd_tb.link.words.size() > 60) &&
           $realtime - start < limit) begin
      #1.1;
    end
  endtask

  task automatic do_traffic_everywhere(string what);
    do_post_out(1, 3, 1024);
    do_post_in(2, 3, 900);
    do_post_out(3, 2, 1024);
    do_post_in(4, 2, 77);
    do_send_out(1, 3, 1024);
    usbd_tb.host.in_read(2, 3, 4);
    do_send_out(3, 2, 500);
    usbd_tb.host.in_read(4, 2, 4);
    do_control_read(40);
    do_drain(40000.0, what);
  endtask

  task automatic do_configure_four();
    do_configure(1, 1, 1'b0, EP_BULK, 4);
    do_configure(2, 2, 1'b1, EP_BULK, 4);
    do_configure(3, 3, 1'b0, EP_BULK, 2);
    do_configure(4, 4, 1'b1, EP_BULK, 2);
  endtask

  task automatic test_reset_link();
    int ignored = 0;
    bring_up();
    census_baseline();
    configure_four();

    // mid-traffic, with a packet in the first cycle after the reset
    post_out(1, 8, 1024);
    post_in(2, 8, 1024);
    send_out(1, 8, 1024);
    usbd_tb.host.in_read(2, 8, 4);
    wait_for("out_acks", 1, 3, 20000.0, "OUT traffic before the link reset");
    wait_mid_packet(5000.0);
    usbd_tb_model::loose[1] = 1'b1;
    usbd_tb_model::loose[2] = 1'b1;
    usbd_tb.host.aborts_allowed = 1'b1;
    usbd_tb.host.out_abandon(1);
    usbd_tb.host.in_cancel(2);
    fork
      pulse_reset(1, 17.3);
      begin
        bit stalled = 0;
        wait_ns(17.31);
        usbd_tb.host.setup(setup_bytes(8'h00, 8'h09, 16'h0001, 16'h0000), stalled);
      end
    join
    wait_ns(500.0);
    ignored = usbd_tb.host.in_ignored[2];
    wait_ns(2500.0);
    if (usbd_tb.host.in_ignored[2] != ignored) begin
      fail("IN endpoint 2 sent packets after the link reset without a request");
    end
    usbd_tb.host.aborts_allowed = 1'b0;
    restart_context(1, 1, 1'b0, EP_BULK, 4);
    restart_context(2, 2, 1'b1, EP_BULK, 4);
    census_ready = 1'b0;
    drain(30000.0, "after the link reset");
    traffic_everywhere("after the link reset");
    census_check("after the link reset");

    // every region gated
    usbd_tb.link.ustate = 2'd2;
    wait_ns(3000.0);
    usbd_tb.host.quiet = 1'b1;
    usbd_tb.axi.forbid_access = 1'b1;
    fork
      pulse_reset(1, 9.7);
      begin
        bit stalled = 0;
        wait_ns(9.71);
        usbd_tb.host.quiet = 1'b0;
        usbd_tb.host.setup(setup_bytes(8'h00, 8'h09, 16'h0001, 16'h0000), stalled);
        usbd_tb.host.quiet = 1'b1;
      end
    join
    wait_ns(3000.0);
    usbd_tb.host.quiet = 1'b0;
    usbd_tb.axi.forbid_access = 1'b0;
    usbd_tb.link.ustate = 2'd0;
    configure_four();
    census_ready = 1'b0;
    traffic_everywhere("after the gated link reset");
    census_check("after the gated link reset");
  endtask

  task automatic test_reset_fabric();
    bring_up();
    census_baseline();
    configure_four();

    // during a DMA write
    post_out(1, 8, 1024);
    send_out(1, 8, 1024);
    wait_for("write_beats", 0, usbd_tb.axi.write_beats + 20, 30000.0, "DMA writes before the fabric reset");
    usbd_tb_model::loose[1] = 1'b1;
    usbd_tb.fw.strict_index = 1'b0;
    pulse_reset(2, 11.1);
    usbd_tb.fw.reg_read(REG_DEVADDR, 8'd21, 32'd5);
    usbd_tb.host.wait_out(1, 40000.0, "OUT traffic after the fabric reset");
    wait_ns(3000.0);
    restart_context(1, 1, 1'b0, EP_BULK, 4);

    // during a DMA read
    post_in(2, 8, 1024);
    usbd_tb.host.in_read(2, 8, 4);
    wait_for("read_beats", 0, usbd_tb.axi.read_beats + 100, 30000.0, "DMA reads before the fabric reset");
    usbd_tb_model::loose[2] = 1'b1;
    pulse_reset(2, 6.2);
    usbd_tb.fw.reg_read(REG_DEVADDR, 8'd22, 32'd5);
    wait_ns(5000.0);
    restart_context(2, 2, 1'b1, EP_BULK, 4);
    drain(30000.0, "after the fabric reset");
    usbd_tb.fw.strict_index = 1'b1;
    traffic_everywhere("after the fabric reset");
    census_check("after the fabric reset");

    // every region gated
    usbd_tb.link.ustate = 2'd2;
    wait_ns(3000.0);
    usbd_tb.host.quiet = 1'b1;
    usbd_tb.axi.forbid_access = 1'b1;
    pulse_reset(2, 7.9);
    wait_ns(3000.0);
    usbd_tb.host.quiet = 1'b0;
    usbd_tb.axi.forbid_access = 1'b0;
    usbd_tb.link.ustate = 2'd0;
    usbd_tb.fw.reg_read(REG_DEVADDR, 8'd23, 32'd5);
    traffic_everywhere("after the gated fabric reset");
    census_check("after the gated fabric reset");
  endtask

  // after a core reset the device starts from nothing
  task automatic do_core_pulse(realtime width, bit cut_packet, bit hold_tx = 1'b0, bit [63:0] held_from = '0);
    packet_t cut;
    bytes_t junk;
    if (cut_packet) begin
      for (int i = 0; i < 64; i++) begin
        bit [63:0] word = '0;
        word = tp_word0(7'd0, SUB_ACK, 1'b0, 1'b1, 4'd9, 5'd1, 5'd0);
        for (int b = 0; b < 8; b++) begin
          junk.push_back(word[8*b +: 8]);
        end
      end
      cut = empty_packet();
      cut.word0 = dp_word0(usbd_tb.host.dev_addr, usbd_tb.host.out_base_seq[1], 1'b0, 1'b0, 4'd1, 1'b0, 16'd512);
      cut.data = junk;
      usbd_tb.link.send_tp(cut);
      while (!(usbd_tb.link.sending_active && usbd_tb.link.word_index > 12)) begin
        #0.7;
      end
    end
    while (usbd_tb.fw.words.size() > 0) begin
      @(posedge usbd_tb.fabric_clk);
    end
    // the link layer holds a word in the middle of an IN packet
    if (hold_tx) begin
      realtime start = 0.0;
      start = $realtime;
      while (!(usbd_tb.link.collecting_active && usbd_tb.link.collect_words > 10) && $realtime - start < 20000.0) begin
        @(posedge usbd_tb.link_clk);
      end
      if (!usbd_tb.link.collecting_active) begin
        fail("no IN packet on link_tx to hold across the core reset");
      end
      usbd_tb.link.tx_hold = 1'b1;
      usbd_tb.link.aborted.delete();
    end
    usbd_tb.axi.flush_window = 1'b1;
    usbd_tb_model::regions_strict = 1'b0;
    usbd_tb.host.aborts_allowed = 1'b1;
    usbd_tb.fw.irq_check_on = 1'b0;
    usbd_tb.fw.reset_state();
    fork
      do_pulse_reset(0, width);
      // The reset must wait for the held word, so it is still offered long
      // after the pulse, and the packet then ends with one abort word.
      if (hold_tx) begin
        wait_ns(1000.0);
        if (usbd_tb.link_tx_valid !== 1'b1) begin
          fail("word held by the link layer withdrawn during the core reset");
        end
        usbd_tb.link.tx_hold = 1'b0;
        wait_ns(200.0);
      end
      // Words taken before a port closes for the reset are lost with the
      // flush, so the first access is offered once the port has closed and is
      // taken in the first cycle in which it opens again.
      begin
        wait_ns(width + 0.01);
        while (usbd_tb.cmd_tready === 1'b1) begin
          @(posedge usbd_tb.fabric_clk);
        end
        usbd_tb.fw.reg_write(REG_EVT_BASE_LO, usbd_tb.fw.event_base[31:0], 1'b0);
      end
      begin
        wait_ns(width + 0.01);
        while (usbd_tb.link_rx_ready === 1'b1) begin
          @(posedge usbd_tb.link_clk);
        end
        do_raw_dp(7'd0, TYPE_DP, 1, 8);
      end
    join
    if (hold_tx) begin
      held_check(held_from);
    end
    usbd_tb.host.reset_state();
    usbd_tb_model::reset_all();
    census_ready = 1'b0;
    usbd_tb.host.quiet = 1'b1;
    wait_ns(2000.0);
    usbd_tb.axi.hold_writes = 1'b0;
    usbd_tb.axi.hold_reads = 1'b0;
    wait_ns(2000.0);
    usbd_tb.host.quiet = 1'b0;
    usbd_tb.host.aborts_allowed = 1'b0;
    usbd_tb.axi.flush_window = 1'b0;
    usbd_tb_model::regions_strict = 1'b1;
    usbd_tb.fw.words.delete();
    bring_up();
    usbd_tb.fw.reg_read(REG_ERRCOUNT, 8'd31, 32'd1);
    do_configure_four();
  endtask

  // the packet cut off by a core reset: its header, then its payload from the
  // start with no word lost or repeated, then the abort word
  task automatic held_check(bit [63:0] address);
    packet_t p;
    bytes_t sent;
    int length = 0;
    if (usbd_tb.link.aborted.size() != 1) begin
      fail($sformatf("%0d aborted packets on link_tx for the packet held across the core reset",
                     usbd_tb.link.aborted.size()));
      return;
    end
    p = usbd_tb.link.aborted[0];
    length = p.data.size() - 8;
    if (p.ptype != TYPE_DP || !p.dir || p.ep != 2 || length < 8 || length % 8 != 0) begin
      fail($sformatf("packet held across the core reset ended as %s with %0d bytes", describe(p), p.data.size()));
      return;
    end
    sent = read_bytes(address, length);
    for (int i = 0; i < p.data.size(); i++) begin
      if (p.data[i] != (i < length ? sent[i] : 8'h00)) begin
        fail($sformatf("packet held across the core reset: byte %0d of %0d is %h, expected %h", i, p.data.size(),
                       p.data[i], i < length ? sent[i] : 8'h00));
        return;
      end
    end
    note($sformatf("packet held across the core reset ended with abort after %0d payload bytes", length));
  endtask

  task automatic test_reset_core();
    bit [63:0] address = '0;
    bring_up();
    census_baseline();
    configure_four();

    // Mid-traffic with AXI addresses pending and a packet cut off. The IN
    // TRBs have no IOC, so that no completion acknowledged meanwhile puts an
    // event write ahead of the payload writes, and the burst held at the
    // reset still has beats to send with every strobe low.
    post_out(1, 8, 1024);
    post_in(2, 8, 1024, 1'b0);
    send_out(1, 6, 1024);
    usbd_tb.host.in_read(2, 8, 4);
    wait_for("out_acks", 1, 2, 20000.0, "OUT traffic before the core reset");
    usbd_tb.axi.hold_writes = 1'b1;
    usbd_tb.axi.hold_reads = 1'b1;
    post_in(4, 2, 1024);
    wait_ns(1500.0);
    if (!(usbd_tb.axi_awvalid || usbd_tb.axi_arvalid)) begin
      note("no AXI address valid pending at the core reset");
    end
    core_pulse(31.3, 1'b1);
    traffic_everywhere("after the core reset");
    census_check("after the core reset");

    // three core cycles
    post_out(1, 8, 1024);
    send_out(1, 8, 1024);
    post_in(2, 4, 1024);
    usbd_tb.host.in_read(2, 4, 4);
    wait_for("out_acks", 1, 2, 20000.0, "OUT traffic before the short core reset");
    core_pulse(3 * usbd_tb.core_period, 1'b1);
    traffic_everywhere("after the short core reset");
    census_check("after the short core reset");

    // every region gated
    usbd_tb.link.ustate = 2'd2;
    wait_ns(3000.0);
    core_pulse(13.3, 1'b0);
    usbd_tb.link.ustate = 2'd0;
    traffic_everywhere("after the gated core reset");
    census_check("after the gated core reset");

    // an IN packet held on link_tx by the link layer
    give_in(2, 1024, 1'b1, 16, address);
    usbd_tb.fw.doorbell(2);
    usbd_tb.host.in_read(2, 1, 1);
    core_pulse(31.3, 1'b0, 1'b1, address);
    disable_beside_prefetch();
  endtask

  // An EP_DISABLE of endpoint 2 while its ninth prefetch waits behind four
  // reads held on AXI, which fill the IN completion queue, so that prefetch
  // finds no TRB. A short OUT packet goes through just before. The case
  // follows a core reset because it counts the queue's four entries from
  // there: the prefetch without a TRB takes entry 0, and the second packet
  // of endpoint 4 after it takes entry 2, which ends a TRB without IOC.
  task automatic disable_beside_prefetch();
    bit [63:0] address = '0;
    int watch = 0;
    int received = 0;
    int acks = 0;

    // four packets prefetched, then four whose reads are held
    for (int k = 0; k < 9; k++) begin
      give_in(2, 64, 1'b0, 16, address);
    end
    usbd_tb.fw.doorbell(2);
    post_out(1, 1, 1024);
    wait_until_quiet("read_beats", 0, 500.0, 10000.0);
    usbd_tb.axi.hold_reads = 1'b1;
    received = usbd_tb.host.in_received[2];
    usbd_tb.host.in_read(2, 5, 4);
    wait_for("in_received", 2, received + 4, 5000.0, "prefetched packets before the held reads");
    wait_ns(300.0);
    acks = usbd_tb.host.out_acks[1];
    send_out(1, 1, 100);
    wait_for("out_acks", 1, acks + 1, 5000.0, "short OUT packet beside the held reads");
    wait_ns(200.0);

    // the last packet is never handed to the DMA, so it has no read
    watch = usbd_tb_model::add_watch(address);
    usbd_tb.host.in_cancel(2);
    usbd_tb.fw.simple_command(OP_EP_DISABLE, 2);
    wait_ns(300.0);
    usbd_tb.axi.hold_reads = 1'b0;
    post_in(4, 2, 64, 1'b0);
    usbd_tb.host.in_read(4, 2, 2);
    drain(20000.0, "prefetch beside a disable");
    if (usbd_tb_model::watches[watch].seen) begin
      fail($sformatf("packet at %h read after the disable, though no DMA had taken it", address));
    end
  endtask

  // endpoint commands, malformed commands and a full event ring
  task automatic test_commands();
    bit [31:0] command[$];
    int earlier = 0;
    bring_up(7'd5, 4);

    // a full ring holds back events without losing any
    usbd_tb.fw.hold_deq = 1'b1;
    earlier = usbd_tb.fw.events_seen;
    for (int i = 0; i < 20; i++) begin
      usbd_tb.fw.reg_read(REG_DEVADDR, 8'(40 + i), 32'd5);
    end
    wait_ns(2500.0);
    if (usbd_tb.fw.events_seen - earlier != 15) begin
      fail($sformatf("%0d events written into a ring of 16 entries that firmware did not read",
                     usbd_tb.fw.events_seen - earlier));
    end
    if (usbd_tb.irq !== 1'b1) begin
      fail("irq low while the event ring is full");
    end
    usbd_tb.fw.hold_deq = 1'b0;
    wait_events(5000.0);
    usbd_tb.fw.reg_read(REG_STATUS, 8'd60, 32'd0, 32'h100);
    census_baseline();

    // malformed commands
    command = '{32'h0000_0000};
    usbd_tb.fw.raw_command(command, 1'b1);
    command = '{32'h9000_0000};
    usbd_tb.fw.raw_command(command, 1'b1);
    command = '{32'hf000_0000};
    usbd_tb.fw.raw_command(command, 1'b1);
    command = '{{OP_REG_WRITE, 28'h0}};
    usbd_tb.fw.raw_command(command, 1'b1);
    command = '{{OP_EP_CONFIG, 4'd6, 24'h620000}, 32'h0, 32'h1};
    usbd_tb.fw.raw_command(command, 1'b1);
    command = '{{OP_DOORBELL, 4'd1, 24'h1}, 32'h0};
    usbd_tb.fw.raw_command(command, 1'b1);
    command = '{{OP_REG_READ, 28'h0}, 32'h0};
    usbd_tb.fw.raw_command(command, 1'b1);
    usbd_tb.fw.reg_read(REG_ERRCOUNT, 8'd61, 32'h0007_0000);

    // Contexts the device does not have, a few at a time for the small ring.
    // Firmware keeps EVT_DEQ meanwhile, so that a command stuck in the
    // decoder shows as its missing answers.
    for (int ctx = CONTEXTS; ctx < 16; ctx++) begin
      bit [63:0] base = '0;
      base = usbd_tb.fw.ring_base(ctx);
      usbd_tb.fw.hold_deq = 1'b1;
      command = '{{OP_EP_CONFIG, 4'(ctx), 4'd1, 1'b0, EP_BULK, 5'd3, 12'h0}, base[31:0], base[63:32], 32'd6};
      usbd_tb.fw.raw_command(command, 1'b1);
      command = '{{OP_DOORBELL, 4'(ctx), 24'h1}};
      usbd_tb.fw.raw_command(command, 1'b1);
      command = '{{OP_EP_HALT, 4'(ctx), 24'h0}};
      usbd_tb.fw.raw_command(command, 1'b1);
      command = '{{OP_EP_CLEAR_HALT, 4'(ctx), 24'h0}};
      usbd_tb.fw.raw_command(command, 1'b1);
      command = '{{OP_EP_DISABLE, 4'(ctx), 24'h0}};
      usbd_tb.fw.raw_command(command, 1'b1);
      wait_events(3000.0);
      usbd_tb_model::check_delivered(ctx, $sformatf("commands naming context %0d", ctx));
      usbd_tb.fw.hold_deq = 1'b0;
      wait_ns(500.0);
    end

    // halt and clear halt
    configure(1, 1, 1'b0, EP_BULK, 4);
    configure(2, 2, 1'b1, EP_BULK, 4);
    post_out(1, 1, 1024);
    send_out(1, 1, 100);
    post_in(2, 1, 100);
    usbd_tb.host.in_read(2, 1, 1);
    drain(20000.0, "before the halt");
    usbd_tb.fw.simple_command(OP_EP_HALT, 1);
    usbd_tb.fw.simple_command(OP_EP_HALT, 2);
    usbd_tb.host.out_expect_stall[1] = 1'b1;
    usbd_tb.host.in_expect_stall[2] = 1'b1;
    send_out(1, 1, 64);
    usbd_tb.host.in_read(2, 1, 1);
    usbd_tb.host.wait_out(1, 10000.0, "STALL on OUT");
    usbd_tb.host.wait_in(2, 10000.0, "STALL on IN");
    if (!usbd_tb.host.out_stalled[1] || !usbd_tb.host.in_stalled[2]) begin
      fail("halted endpoints did not answer STALL");
    end
    usbd_tb.host.out_cancel(1);
    usbd_tb.host.in_target[2] = 0;
    usbd_tb.fw.simple_command(OP_EP_CLEAR_HALT, 1);
    usbd_tb.fw.simple_command(OP_EP_CLEAR_HALT, 2);
    usbd_tb.host.out_stalled[1] = 1'b0;
    usbd_tb.host.in_stalled[2] = 1'b0;
    usbd_tb.host.out_expect_stall[1] = 1'b0;
    usbd_tb.host.in_expect_stall[2] = 1'b0;
    usbd_tb.host.out_base_seq[1] = 0;
    usbd_tb.host.in_seq[2] = 0;
    post_out(1, 2, 1024);
    send_out(1, 2, 1024);
    post_in(2, 2, 2000);
    usbd_tb.host.in_read(2, 4, 4);
    drain(20000.0, "after clear halt");

    // disable and reconfiguration of endpoints holding packets
    configure(5, 5, 1'b1, EP_BULK, 8);
    post_in(5, 4, 1024);
    configure(7, 7, 1'b0, EP_BULK, 8);
    send_out(7, 3, 256);
    wait_for("out_acks", 7, 3, 10000.0, "OUT packets held without a TRB");
    wait_ns(1000.0);
    usbd_tb.fw.simple_command(OP_EP_DISABLE, 5);
    usbd_tb.fw.simple_command(OP_EP_DISABLE, 7);
    restart_context(5, 5, 1'b1, EP_BULK, 8);
    restart_context(7, 7, 1'b0, EP_BULK, 8);
    post_in(5, 2, 600);
    usbd_tb.host.in_read(5, 2, 4);
    post_out(7, 2, 1024);
    send_out(7, 2, 300);
    drain(20000.0, "after disable");
    configure(6, 6, 1'b1, EP_BULK, 8);
    post_in(6, 4, 1024);
    wait_ns(1500.0);
    configure(6, 6, 1'b1, EP_BULK, 8);
    wait_ns(1500.0);
    usbd_tb_model::drain_landed();
    usbd_tb_model::loose[6] = 1'b0;
    post_in(6, 2, 1024);
    usbd_tb.host.in_read(6, 2, 4);
    drain(20000.0, "after reconfiguration");

    // A TRB read that completes in the cycle in which the ring of the
    // neighbouring context is disabled still belongs to its own context. The
    // reconfiguration of context 5 is moved across the TRB read of context 4
    // one fabric cycle at a time, and every TRB must still complete.
    configure(4, 4, 1'b0, EP_BULK, 4);
    usbd_tb.axi.r_latency_min = 8;
    usbd_tb.axi.r_latency_max = 8;
    for (int pass = 0; pass < 3; pass++) begin
      for (int delay = 8; delay < 32; delay++) begin
        fetch_beside_config(4, 5, delay);
      end
    end
    usbd_tb.axi.r_latency_min = 6;
    usbd_tb.axi.r_latency_max = 12;
    drain(20000.0, "TRB reads beside reconfigurations");

    // A failed TRB read stops its ring's reads. The EP_ERROR that reports it
    // makes firmware ring the doorbell, and only that retries the read. The
    // error covers the first read alone, so the retry finds the TRB.
    configure(3, 3, 1'b0, EP_BULK, 4);
    begin
      bit [63:0] line = '0;
      int reads = 0;
      int recovered = 0;
      realtime start = 0.0;
      line = usbd_tb.fw.ring_base(3) + 64'(usbd_tb.fw.ring_enq[3]) * 16;
      usbd_tb.axi.error_low.push_back(line);
      usbd_tb.axi.error_high.push_back(line + 16);
      usbd_tb_model::expect_event(1, 3, event_value(EV_EP_ERROR, 4'd3, ST_DMA_ERROR, 16'(usbd_tb.fw.ring_enq[3]),
                                                    24'h0, 64'h0), 128'hffff_ffff, "EP_ERROR for a failed TRB read");
      recovered = usbd_tb.fw.recoveries;
      post_out(3, 1, 1024);
      start = $realtime;
      while (reads < 2 && $realtime - start < 10000.0) begin
        @(posedge usbd_tb.fabric_clk);
        if (reads == 1 && usbd_tb.axi.error_low.size() > 0) begin
          void'(usbd_tb.axi.error_low.pop_back());
          void'(usbd_tb.axi.error_high.pop_back());
        end
        if (usbd_tb.axi_arvalid && usbd_tb.axi_arready && usbd_tb.axi_araddr == line) begin
          reads++;
          if (reads == 2 && !usbd_tb.fw.recovering && usbd_tb.fw.recoveries == recovered) begin
            fail($sformatf("TRB read at %h retried before firmware rang the doorbell", line));
          end
        end
      end
      if (reads < 2) begin
        fail($sformatf("%0d reads of the TRB at %h, expected the failed one and one retry", reads, line));
      end
      while (usbd_tb.fw.recoveries == recovered && $realtime - start < 10000.0) begin
        @(posedge usbd_tb.fabric_clk);
      end
    end
    send_out(3, 1, 1024);
    usbd_tb.host.wait_out(3, 10000.0, "OUT packet after a failed TRB read");
    drain(20000.0, "after a failed TRB read");

    // A failing write completes its OUT TRB with status 2. A failing read
    // halts the IN context with EP_ERROR, and the transfer that firmware
    // posts again after clearing the halt is read from sequence 0.
    configure(8, 8, 1'b0, EP_BULK, 4);
    configure(9, 9, 1'b1, EP_BULK, 4);
    begin
      bit [63:0] address;
      address = usbd_tb.fw.allocate(2048, 1024);
      usbd_tb_model::error_buffers.push_back(address);
      usbd_tb.axi.error_low.push_back(address);
      usbd_tb.axi.error_high.push_back(address + 2048);
      usbd_tb.fw.post_trb(8, address, 2048, 1'b0);
      usbd_tb.fw.doorbell(8);
      send_out(8, 2, 1024);
      address = usbd_tb.fw.allocate(1024, 1024);
      usbd_tb_model::error_buffers.push_back(address);
      usbd_tb.axi.error_low.push_back(address);
      usbd_tb.axi.error_high.push_back(address + 1024);
      usbd_tb.fw.post_trb(9, address, 1024, 1'b0);
      usbd_tb.fw.doorbell(9);
    end
    earlier = usbd_tb.host.in_received[9];
    usbd_tb.host.in_read(9, 1, 4);
    usbd_tb.host.wait_out(8, 20000.0, "OUT packets toward a failing buffer");
    wait_for("in_received", 9, earlier + 1, 20000.0, "IN transfer posted again after a read error");
    wait_events(10000.0);
    usbd_tb_model::check_delivered(8, "memory error");
    usbd_tb_model::check_delivered(9, "memory error");
    usbd_tb_model::loose[8] = 1'b1;
    restart_context(8, 8, 1'b0, EP_BULK, 4);
    post_out(8, 1, 1024);
    send_out(8, 1, 1024);
    post_in(9, 1, 500);
    usbd_tb.host.in_read(9, 1, 4);
    drain(20000.0, "after memory errors");

    // a doorbell during a retry
    post_in(2, 4, 1024);
    usbd_tb.host.in_corrupt[2].push_back(usbd_tb.host.in_received[2] + 1);
    earlier = usbd_tb.host.in_retries[2];
    usbd_tb.host.in_read(2, 8, 8, 1'b1);
    while (usbd_tb.host.in_retries[2] == earlier && !stop_requested) begin
      @(posedge usbd_tb.link_clk);
    end
    post_in(2, 4, 1024);
    drain(30000.0, "doorbell during a retry");
    census_check("end of run");
  endtask

  // the collisions of the protocol models: control, two IN endpoints and
  // one OUT endpoint sharing slots, with errors, a disable and a slow fabric
  task automatic test_protocol();
    bring_up();
    census_baseline();
    usbd_tb.link.rx_gap_percent = 20;
    usbd_tb.link.tx_ready_percent = 70;
    usbd_tb.axi.aw_ready_percent = 70;
    usbd_tb.axi.w_ready_percent = 80;
    usbd_tb.axi.ar_ready_percent = 70;
    usbd_tb.axi.r_latency_min = 5;
    usbd_tb.axi.r_latency_max = 40;
    usbd_tb.axi.b_latency = 12;
    usbd_tb.fw.gap_percent = 30;
    configure(1, 1, 1'b0, EP_BULK, 2);
    configure(2, 2, 1'b1, EP_BULK, 2);
    configure(3, 3, 1'b1, EP_BULK, 2);
    for (int round = 0; round < 3; round++) begin
      post_in(2, 3, 700 + round);
      post_in(3, 3, 1024);
      post_out(1, 4, 1024);
      usbd_tb.host.in_corrupt[2].push_back(usbd_tb.host.in_received[2] + round);
      usbd_tb.host.in_corrupt[3].push_back(usbd_tb.host.in_received[3] + 2 - round);
      usbd_tb.host.in_read(2, 3, 2);
      usbd_tb.host.in_read(3, 3, 2, 1'b1);
      send_out(1, 2, 1024);
      usbd_tb.host.out_packet(1, pattern(stream_id, 0, 1024), 1);
      usbd_tb.host.out_packet(1, pattern(stream_id, 1, 1024), 0, 1);
      stream_id++;
      control_write(8 + round);
      drain(60000.0, "protocol round");
    end
    post_in(3, 4, 1024);
    wait_ns(2000.0);
    usbd_tb.fw.simple_command(OP_EP_DISABLE, 3);
    restart_context(3, 3, 1'b1, EP_BULK, 2);
    post_in(3, 2, 512);
    usbd_tb.host.in_read(3, 2, 2);
    drain(30000.0, "after the disable");
    usbd_tb.link.rx_gap_percent = 0;
    usbd_tb.link.tx_ready_percent = 100;
    usbd_tb.axi.aw_ready_percent = 100;
    usbd_tb.axi.w_ready_percent = 100;
    usbd_tb.axi.ar_ready_percent = 100;
    usbd_tb.fw.gap_percent = 0;
    census_check("end of run");
  endtask

  // A disabled IN endpoint's packets stay in the lane while the link layer
  // holds link_tx_ready low for 12,000 core cycles, well past any fixed
  // park time of their slots. Meanwhile prefetches on two unread IN
  // endpoints and short OUT packets take every free slot in turn, and
  // retries of a third endpoint's packet run through the retry lane. Each
  // word sent after the stall must still belong to its own packet.
  task automatic test_park();
    bit [63:0] address = '0;
    bit [63:0] filler = '0;
    realtime start = 0.0;
    int checked = 0;
    int received = 0;
    bit [4:0] retry_seq = '0;
    bit watching = 0;
    realtime beats[$];
    int tags[$];
    int met = 0;

    // A fixed read latency keeps the prefetch writes in the stall at one bank
    // phase for a given start time, whatever the seed, so the retries below
    // meet them at the same phases in every run.
    usbd_tb.axi.r_latency_min = 8;
    usbd_tb.axi.r_latency_max = 8;
    bring_up();
    census_baseline();
    configure(1, 1, 1'b0, EP_BULK, 8);
    configure(2, 2, 1'b1, EP_BULK, 4);
    configure(3, 3, 1'b0, EP_BULK, 8);
    configure(4, 4, 1'b1, EP_BULK, 4);
    configure(6, 6, 1'b1, EP_BULK, 4);
    configure(5, 5, 1'b1, EP_BULK, 4);
    post_out(1, 24, 1024);
    post_out(3, 24, 1024);
    send_out(1, 2, 64);
    send_out(3, 2, 64);

    // These five packets turn the free list so that slot 8 is one of the
    // four slots parked in the stall. Without them the run never parks it.
    send_out(1, 5, 64);
    drain(10000.0, "OUT endpoints before the stall");

    // a short packet of endpoint 5, left unacknowledged for the retries
    give_in(5, 16, 1'b1, 16, filler);
    usbd_tb.fw.doorbell(5);
    received = usbd_tb.host.in_received[5];
    usbd_tb.host.in_withhold[5] = 1'b1;
    usbd_tb.host.in_read(5, 1, 1);
    wait_for("in_received", 5, received + 1, 5000.0, "packet of endpoint 5 to retry");
    retry_seq = 5'(usbd_tb.host.in_seq[5] - 1);
    for (int k = 0; k < 4; k++) begin
      give_in(4, 1024, 1'b1, 16, filler);
      give_in(6, 1024, 1'b1, 16, filler);
    end

    // four packets of endpoint 2 reach the lane, and the first is on the port
    give_in(2, 4 * 1024, 1'b1, 16, address);
    usbd_tb.fw.doorbell(2);
    wait_ns(1500.0);
    usbd_tb.host.in_capture[2] = 1'b1;
    usbd_tb.host.captured.delete();
    usbd_tb.host.in_read(2, 4, 4);
    start = $realtime;
    while (!(usbd_tb.link.collecting_active && usbd_tb.link.collect_words > 4) && $realtime - start < 10000.0) begin
      @(posedge usbd_tb.link_clk);
    end
    if (!usbd_tb.link.collecting_active) begin
      fail("no IN packet of endpoint 2 on link_tx to hold");
    end
    usbd_tb.link.tx_hold = 1'b1;
    start = $realtime;
    usbd_tb.link.stall_limit = 20000.0;
    usbd_tb.host.response_timeout = 20000.0;
    usbd_tb.host.in_cancel(2);
    usbd_tb.fw.simple_command(OP_EP_DISABLE, 2);

    // other traffic once a fixed park time would have run out
    wait_ns(8000.0);
    usbd_tb.fw.doorbell(4);
    usbd_tb.fw.doorbell(6);

    // Four retries of that packet, each reissued through the empty retry
    // lane as two reads in consecutive cycles. When the first read waits
    // behind a prefetch write, the second waits in the second request
    // register, and the parked slots must stay held meanwhile. The retries
    // are 13 link cycles apart (46.85 cycles of the 0.888 ns core clock), so
    // the four first reads meet the write stream at four consecutive bank
    // phases, one of which holds them back. The host drops the copies.
    wait_ns(100.0);
    usbd_tb.host.in_ignore[5] = 1'b1;
    watching = 1'b1;
    fork
      while (watching) begin
        @(posedge usbd_tb.fabric_clk);
        if (usbd_tb.axi_rvalid && usbd_tb.axi_rready) begin
          beats.push_back($realtime);
        end
      end
    join_none
    repeat (4) begin
      tags.push_back(usbd_tb.host.next_tag);
      usbd_tb.host.send_tp(5, 1'b1, SUB_ACK, 1'b1, 5'd1, retry_seq, usbd_tb.host.next_tag++);
      wait_ns(13 * usbd_tb.link_period);
    end
    wait_ns(400.0);
    watching = 1'b0;

    // The run exists for a retry whose reads meet the prefetch writes while
    // the slots are parked. The bank phases are not visible at the ports, so
    // a retry counts when read data arrived on at least half the fabric edges
    // of the 20 ns after its ACK, which covers the crossing into the core and
    // the 12-cycle reissue window.
    foreach (tags[k]) begin
      realtime acked;
      int near = 0;
      acked = usbd_tb.link.sent_time[tags[k]];
      foreach (beats[b]) begin
        if (beats[b] >= acked && beats[b] < acked + 20.0) begin
          near++;
        end
      end
      if (near >= 8) begin
        met++;
      end
    end
    note($sformatf("%0d of 4 retries met prefetch read data during the stall", met));
    if (met == 0) begin
      fail("no retry met prefetch read data while the slots were parked, so the run no longer reaches its case");
    end
    send_out(1, 8, 256);
    send_out(3, 8, 256);
    wait_ns(12000 * usbd_tb.core_period - ($realtime - start));
    usbd_tb.link.tx_hold = 1'b0;
    wait_ns(3000.0);

    // the packets of the disabled endpoint, each against its own buffer
    foreach (usbd_tb.host.captured[i]) begin
      packet_t p;
      bytes_t want;
      p = usbd_tb.host.captured[i];
      if (p.ep != 2 || p.length > 1024) begin
        fail($sformatf("captured %s", describe(p)));
        continue;
      end
      want = read_bytes(address + 64'(p.seq) * 1024, p.length);
      foreach (want[b]) begin
        if (p.data[b] != want[b]) begin
          fail($sformatf("%s sent after the stall: byte %0d is %h, expected %h", describe(p), b, p.data[b],
                         want[b]));
          break;
        end
      end
      checked++;
    end
    note($sformatf("%0d packets of the disabled endpoint checked after the stall", checked));
    if (checked == 0) begin
      fail("the packet held on link_tx never ended after the stall");
    end
    usbd_tb.host.in_capture[2] = 1'b0;
    usbd_tb.link.stall_limit = 3000.0;
    usbd_tb.host.response_timeout = 5000.0;
    restart_context(2, 2, 1'b1, EP_BULK, 4);
    restart_context(5, 5, 1'b1, EP_BULK, 4);
    usbd_tb.host.in_read(4, 4, 4);
    usbd_tb.host.in_read(6, 4, 4);
    drain(30000.0, "after the stall");
    census_check("end of run");
  endtask

  // IN acknowledgements. Each flush case leaves IN packets sent or ready
  // without their ACK and has them dropped. The model predicts the flush
  // events from the reads and ACKs that it saw, and the case states them as
  // status/index/bytes, so that a fault of the model shows as well. TRBs of
  // the flush cases have no IOC unless the case says so.
  localparam int ACK_CTX = 5;
  localparam int ACK_OTHER = 6;

  task automatic in_ack_configure(int ctx);
    configure(ctx, ctx, 1'b1, EP_BULK, 4);
    usbd_tb_model::exact_flush[ctx] = 1'b1;
    void'(usbd_tb_model::take_flush_events(ctx));
  endtask

  // the host takes count packets, acknowledged or not, and its ACKs have
  // reached the device
  task automatic in_ack_read(int ep, int count, bit withhold);
    int received = 0;
    received = usbd_tb.host.in_received[ep];
    usbd_tb.host.in_withhold[ep] = withhold;
    usbd_tb.host.in_read(ep, count, 4);
    wait_for("in_received", ep, received + count, 10000.0, "IN packets ahead of a flush");
    while (usbd_tb.link.pending() > 0) begin
      @(posedge usbd_tb.link_clk);
    end
    wait_ns(200.0);
  endtask

  task automatic in_ack_events(int ctx, string stated, string what);
    string predicted;
    predicted = usbd_tb_model::take_flush_events(ctx);
    if (predicted != stated) begin
      fail($sformatf("bench: %s: the model predicts %s, the case states %s", what, predicted, stated));
    end
    wait_events(5000.0);
    usbd_tb_model::check_delivered(ctx, what);
  endtask

  // Firmware hands back every event and then keeps EVT_DEQ while answers
  // fill the ring, with one more answer held in the event writer, so that
  // the events of a flush wait in the block.
  task automatic in_ack_fill_ring();
    int size = 0;
    int room = 0;
    int seen = 0;
    realtime start = 0.0;
    wait_events(5000.0);
    wait_ns(300.0);
    usbd_tb.fw.hold_deq = 1'b1;
    size = 1 << usbd_tb.fw.event_size_log2;
    room = size - 1 - (usbd_tb.fw.event_next - usbd_tb.fw.event_deq + size) % size;
    seen = usbd_tb.fw.events_seen;
    for (int i = 0; i <= room; i++) begin
      usbd_tb.fw.reg_read(REG_DEVADDR, 8'(80 + i), 32'(usbd_tb_model::devaddr_register));
    end
    start = $realtime;
    while (usbd_tb.fw.events_seen < seen + room && $realtime - start < 5000.0) begin
      #20;
    end
    wait_ns(300.0);
    if (usbd_tb.fw.events_seen != seen + room) begin
      fail($sformatf("%0d answers written into a ring with room for %0d", usbd_tb.fw.events_seen - seen, room));
    end
  endtask

  task automatic in_ack_retry();
    bit [63:0] address = '0;
    int earlier = 0;
    configure(ACK_CTX, ACK_CTX, 1'b1, EP_BULK, 4);
    give_in(ACK_CTX, 1040, 1'b1, 16, address);
    give_in(ACK_CTX, 16, 1'b1, 16, address);
    usbd_tb.fw.doorbell(ACK_CTX);
    earlier = usbd_tb.host.in_retries[ACK_CTX];
    usbd_tb.host.in_corrupt[ACK_CTX].push_back(usbd_tb.host.in_received[ACK_CTX] + 1);
    usbd_tb.host.in_read(ACK_CTX, 3, 4);
    usbd_tb.host.wait_in(ACK_CTX, 10000.0, "retry of the last packet of a TRB");
    wait_events(5000.0);
    usbd_tb_model::check_delivered(ACK_CTX, "retry of the last packet of a TRB");
    if (usbd_tb.host.in_retries[ACK_CTX] != earlier + 1) begin
      fail($sformatf("%0d retries of the last packet of a TRB, expected 1", usbd_tb.host.in_retries[ACK_CTX] - earlier));
    end
  endtask

  // TRBs of 16, 1,040 and 16 bytes. The host acknowledges TRB 0, or TRB 0
  // and the first packet of TRB 1, and with sent takes the next packet
  // without acknowledging it. The packets behind wait in their slots.
  task automatic in_ack_command(bit [3:0] opcode, int acked, bit sent, string stated);
    bit [63:0] address = '0;
    string command = "EP_HALT";
    string state = "ready and not sent";
    string what;
    if (opcode == OP_EP_DISABLE) begin
      command = "EP_DISABLE";
    end
    if (sent) begin
      state = "sent and not acknowledged";
    end
    what = $sformatf("%s after %0d IN packets acknowledged, the next one %s", command, acked, state);
    in_ack_configure(ACK_CTX);
    give_in(ACK_CTX, 16, 1'b0, 16, address);
    give_in(ACK_CTX, 1040, 1'b0, 16, address);
    give_in(ACK_CTX, 16, 1'b0, 16, address);
    usbd_tb.fw.doorbell(ACK_CTX);
    in_ack_read(ACK_CTX, acked, 1'b0);
    if (sent) begin
      in_ack_read(ACK_CTX, 1, 1'b1);
    end
    if (opcode == OP_EP_HALT) begin
      usbd_tb.host.in_expect_stall[ACK_CTX] = 1'b1;
    end
    usbd_tb.fw.simple_command(opcode, ACK_CTX);
    in_ack_events(ACK_CTX, stated, what);
    usbd_tb.host.in_expect_stall[ACK_CTX] = 1'b0;
    restart_context(ACK_CTX, ACK_CTX, 1'b1, EP_BULK, 4);
  endtask

  // One TRB of 12,288 bytes with IOC. The host acknowledges its first
  // packet, and EP_HALT drops the packets read behind it, which ends the
  // TRB. A disable then names that TRB with the bytes that its event gave.
  // After EP_CLEAR_HALT and a doorbell the rest of the TRB is sent and
  // acknowledged without an event, and the next TRB completes.
  task automatic in_ack_ended(bit [3:0] opcode);
    bit [63:0] address = '0;
    string what = "TRB ended by EP_HALT, then EP_CLEAR_HALT";
    if (opcode == OP_EP_CONFIG) begin
      what = "TRB ended by EP_HALT, then EP_CONFIG";
    end else if (opcode == OP_EP_DISABLE) begin
      what = "TRB ended by EP_HALT, then EP_DISABLE";
    end
    in_ack_configure(ACK_CTX);
    give_in(ACK_CTX, 12288, 1'b1, 16, address);
    usbd_tb.fw.doorbell(ACK_CTX);
    in_ack_read(ACK_CTX, 1, 1'b0);
    usbd_tb.host.in_expect_stall[ACK_CTX] = 1'b1;
    usbd_tb.fw.simple_command(OP_EP_HALT, ACK_CTX);
    in_ack_events(ACK_CTX, "5/0/1024", what);
    usbd_tb.host.in_expect_stall[ACK_CTX] = 1'b0;
    case (opcode)
      OP_EP_CONFIG: begin
        configure(ACK_CTX, ACK_CTX, 1'b1, EP_BULK, 4);
        in_ack_events(ACK_CTX, "4/0/1024", what);
      end
      OP_EP_DISABLE: begin
        usbd_tb.fw.simple_command(OP_EP_DISABLE, ACK_CTX);
        in_ack_events(ACK_CTX, "4/0/1024", what);
      end
      default: begin
        give_in(ACK_CTX, 16, 1'b1, 16, address);
        usbd_tb.fw.simple_command(OP_EP_CLEAR_HALT, ACK_CTX);
        usbd_tb.host.clear_halt(ACK_CTX, 1'b1, 1'b0);
        usbd_tb.fw.doorbell(ACK_CTX);
        usbd_tb.host.in_read(ACK_CTX, usbd_tb_model::in_expected_count(ACK_CTX), 4);
        usbd_tb.host.wait_in(ACK_CTX, 20000.0, what);
        in_ack_events(ACK_CTX, "", what);
      end
    endcase
    restart_context(ACK_CTX, ACK_CTX, 1'b1, EP_BULK, 4);
  endtask

  // EP_HALT while the event ring is full drops packets of TRBs 1 and 2,
  // and EP_DISABLE follows before their events are written. Those events
  // keep status 5, and the disable's event comes after them.
  task automatic in_ack_halt_then_disable();
    bit [63:0] address = '0;
    string what = "EP_HALT while the event ring is full, then EP_DISABLE";
    in_ack_configure(ACK_CTX);
    give_in(ACK_CTX, 16, 1'b0, 16, address);
    give_in(ACK_CTX, 1040, 1'b0, 16, address);
    give_in(ACK_CTX, 16, 1'b0, 16, address);
    usbd_tb.fw.doorbell(ACK_CTX);
    in_ack_read(ACK_CTX, 2, 1'b0);
    in_ack_fill_ring();
    usbd_tb.host.in_expect_stall[ACK_CTX] = 1'b1;
    usbd_tb.fw.simple_command(OP_EP_HALT, ACK_CTX);
    wait_ns(500.0);
    usbd_tb.fw.simple_command(OP_EP_DISABLE, ACK_CTX);
    wait_ns(500.0);
    usbd_tb.fw.hold_deq = 1'b0;
    in_ack_events(ACK_CTX, "5/1/1024 5/2/0 4/3/0", what);
    usbd_tb.host.in_expect_stall[ACK_CTX] = 1'b0;
    restart_context(ACK_CTX, ACK_CTX, 1'b1, EP_BULK, 4);
  endtask

  // The read of the last packet of TRB 1 fails once the host has
  // acknowledged TRB 0 and the first packet of TRB 1. Its address is held on
  // AXI until then. With full, TRB 2 of 16 bytes is read behind it, the
  // event ring is full when the read fails, and EP_CLEAR_HALT follows
  // before the events are written. The first event waits in the event
  // writer and the second in the walker, and both keep status 2.
  task automatic in_ack_read_error(bit full);
    bit [63:0] address = '0;
    bit [63:0] failing = '0;
    bit read_ends = 0;
    string what = "failed read of an IN packet after the host acknowledged the one before";
    if (full) begin
      what = {what, ", the event ring full, then EP_CLEAR_HALT"};
    end
    in_ack_configure(ACK_CTX);
    give_in(ACK_CTX, 16, 1'b0, 16, address);
    give_in(ACK_CTX, 1040, 1'b0, 16, address);
    failing = address + 1024;
    if (full) begin
      give_in(ACK_CTX, 16, 1'b0, 16, address);
    end
    usbd_tb.axi.error_low.push_back(failing);
    usbd_tb.axi.error_high.push_back(failing + 16);
    usbd_tb_model::expect_event(1, ACK_CTX, event_value(EV_EP_ERROR, 4'(ACK_CTX), ST_DMA_ERROR, 16'h0, 24'h0, 64'h0),
                                128'hffff, "EP_ERROR for the failed read of an IN packet");
    usbd_tb_model::error_halt[ACK_CTX] = 1'b1;
    usbd_tb.fw.doorbell(ACK_CTX, 1'b0);

    // reads up to the end of the first packet of TRB 1, which a 4 KB
    // boundary may split
    while (!read_ends && !stop_requested) begin
      @(posedge usbd_tb.fabric_clk);
      read_ends = usbd_tb.axi_arvalid && usbd_tb.axi_arready && usbd_tb.axi_arid == ID_PAYLOAD_READ &&
                  usbd_tb.axi_araddr + 16 * (64'(usbd_tb.axi_arlen) + 1) == failing;
    end
    usbd_tb.axi.hold_reads = 1'b1;
    in_ack_read(ACK_CTX, 2, 1'b0);
    if (full) begin
      in_ack_fill_ring();
    end
    usbd_tb.axi.hold_reads = 1'b0;

    // the error covers this read only, so that a read after the halt finds
    // data. The memory decides at the address edge, one edge before.
    read_ends = 1'b0;
    while (!read_ends && !stop_requested) begin
      @(posedge usbd_tb.fabric_clk);
      read_ends = usbd_tb.axi_arvalid && usbd_tb.axi_arready && usbd_tb.axi_arid == ID_PAYLOAD_READ &&
                  usbd_tb.axi_araddr == failing;
    end
    @(posedge usbd_tb.fabric_clk);
    void'(usbd_tb.axi.error_low.pop_back());
    void'(usbd_tb.axi.error_high.pop_back());
    wait_ns(500.0);
    if (full) begin
      usbd_tb.fw.simple_command(OP_EP_CLEAR_HALT, ACK_CTX);
      wait_ns(500.0);
      usbd_tb.fw.hold_deq = 1'b0;
    end
    in_ack_events(ACK_CTX, full ? "2/1/1024 2/2/0" : "2/1/1024", what);
    restart_context(ACK_CTX, ACK_CTX, 1'b1, EP_BULK, 4);
  endtask

  // A link reset while the second of two unacknowledged packets of one
  // context is on link_tx, and while another context has packets of two
  // TRBs ready.
  task automatic in_ack_link_reset();
    bit [63:0] address = '0;
    realtime start = 0.0;
    in_ack_configure(ACK_CTX);
    in_ack_configure(ACK_OTHER);
    give_in(ACK_CTX, 16, 1'b0, 16, address);
    give_in(ACK_CTX, 3072, 1'b0, 16, address);
    give_in(ACK_OTHER, 16, 1'b0, 16, address);
    give_in(ACK_OTHER, 1040, 1'b0, 16, address);
    give_in(ACK_OTHER, 16, 1'b0, 16, address);
    usbd_tb.fw.doorbell(ACK_CTX);
    usbd_tb.fw.doorbell(ACK_OTHER);
    in_ack_read(ACK_OTHER, 1, 1'b0);
    in_ack_read(ACK_CTX, 2, 1'b0);
    usbd_tb.host.in_withhold[ACK_CTX] = 1'b1;
    usbd_tb.host.in_read(ACK_CTX, 2, 4);
    start = $realtime;
    while (!(usbd_tb.link.collecting_active && usbd_tb.link.collect_words > 40 && usbd_tb.host.in_unacked[ACK_CTX] == 1) &&
           $realtime - start < 10000.0) begin
      @(posedge usbd_tb.link_clk);
    end
    if (usbd_tb.host.in_unacked[ACK_CTX] != 1 || !usbd_tb.link.collecting_active) begin
      fail("no second unacknowledged IN packet on link_tx for the link reset");
    end
    usbd_tb.host.aborts_allowed = 1'b1;
    usbd_tb.host.in_cancel(ACK_CTX);
    usbd_tb.host.in_cancel(ACK_OTHER);
    pulse_reset(1, 12.7);
    in_ack_events(ACK_CTX, "5/1/1024", "link reset with IN packets sent and not acknowledged");
    in_ack_events(ACK_OTHER, "5/1/0 5/2/0", "link reset with IN packets of two TRBs ready and not sent");
    usbd_tb.host.aborts_allowed = 1'b0;
    restart_context(ACK_CTX, ACK_CTX, 1'b1, EP_BULK, 4);
    restart_context(ACK_OTHER, ACK_OTHER, 1'b1, EP_BULK, 4);
    census_ready = 1'b0;
  endtask

  task automatic test_in_ack();
    if (!brought_up) begin
      bring_up(7'd5, 4);
      census_baseline();
    end
    in_ack_retry();
    in_ack_command(OP_EP_DISABLE, 2, 1'b1, "4/1/1024");
    in_ack_command(OP_EP_DISABLE, 1, 1'b0, "4/1/0");
    in_ack_command(OP_EP_HALT, 1, 1'b1, "5/1/0 5/2/0");
    in_ack_command(OP_EP_HALT, 2, 1'b0, "5/1/1024 5/2/0");
    in_ack_ended(OP_EP_CONFIG);
    in_ack_ended(OP_EP_DISABLE);
    in_ack_ended(OP_EP_CLEAR_HALT);
    in_ack_halt_then_disable();
    in_ack_read_error(1'b0);
    in_ack_read_error(1'b1);
    in_ack_link_reset();
    drain(20000.0, "IN acknowledgements");
    census_check("after the IN flushes");
  endtask

  // An ACK on an IN endpoint without a TRB, taken while link_tx is held and
  // two bursts fill the transmit queues, still owes its NRDY or STALL when
  // the link takes packets again, whatever command acts on its context
  // meanwhile. The host's ACK on endpoint 5 is sent raw and its answers are
  // judged here alone.
  localparam int OWED_HALT = 0;
  localparam int OWED_CLEAR_HALT = 1;
  localparam int OWED_CONFIG = 2;
  localparam int OWED_DISABLE = 3;

  function automatic int tp_on(realtime after, bit dir, int ep);
    foreach (tp_words[i]) begin
      if (tp_times[i] >= after && tp_words[i][39] == dir && tp_words[i][43:40] == 4'(ep)) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic test_owed_answer(int command);
    realtime start = 0.0;
    realtime acked = 0.0;
    realtime opened = 0.0;
    int at = -1;
    bit [3:0] subtype = '0;
    bit right = 0;
    string expected = "NRDY or STALL";
    string what;
    case (command)
      OWED_HALT: what = "ACK on an IN endpoint without a TRB behind a full transmit queue, then EP_HALT";
      OWED_CLEAR_HALT: begin
        what = "ACK on a halted IN endpoint behind a full transmit queue, then EP_CLEAR_HALT";
        expected = "STALL";
      end
      OWED_DISABLE: begin
        what = "ACK on an IN endpoint without a TRB behind a full transmit queue, then EP_DISABLE";
        expected = "NRDY";
      end
      default: begin
        what = "ACK on an IN endpoint without a TRB behind a full transmit queue, then EP_CONFIG";
        expected = "NRDY";
      end
    endcase
    if (!brought_up) begin
      bring_up();
    end
    begin_case(what);
    fresh_context(1, 4, 1'b1, 8);
    fresh_context(2, 6, 1'b1, 8);
    fresh_context(3, 5, 1'b1, 4);
    post_in(1, 1, 8192);
    post_in(2, 1, 8192);
    wait_ns(3000.0);

    // link_tx held from t0, the two bursts asked for at once
    usbd_tb.host.response_timeout = 20000.0;
    usbd_tb.host.in_ignore[5] = 1'b1;
    usbd_tb.link.tx_hold = 1'b1;
    start = $realtime;
    usbd_tb.host.in_read(4, 8, 8);
    usbd_tb.host.in_read(6, 8, 8);
    if (command == OWED_CLEAR_HALT) begin
      wait_ns(6000.0);
      usbd_tb.fw.simple_command(OP_EP_HALT, 3);
    end
    wait_ns(start + 8000.0 - $realtime);
    acked = $realtime;
    usbd_tb.host.send_tp(5, 1'b1, SUB_ACK, 1'b0, 5'd1, 5'd0);

    // the command on context 3 while the answer is owed
    if (command == OWED_CLEAR_HALT) begin
      wait_ns(1500.0);
      usbd_tb.fw.simple_command(OP_EP_CLEAR_HALT, 3);
    end else begin
      wait_ns(start + 9500.0 - $realtime);
      if (command == OWED_HALT) begin
        usbd_tb.fw.simple_command(OP_EP_HALT, 3);
      end else if (command == OWED_DISABLE) begin
        usbd_tb.fw.simple_command(OP_EP_DISABLE, 3);
      end else begin
        configure(3, 5, 1'b1, EP_BULK, 4);
        usbd_tb.host.in_ignore[5] = 1'b1;
      end
    end
    if (usbd_tb.link.last_tx_word_time > start + 10.0) begin
      fail($sformatf("bench: %s: link_tx took a word while held", what));
    end
    wait_ns(start + 12500.0 - $realtime);
    usbd_tb.link.tx_hold = 1'b0;
    opened = $realtime;

    wait_ns(1.0);
    while (tp_on(acked, 1'b1, 5) < 0 && $realtime - opened < 20000.0 && !stop_requested) begin
      #20;
    end
    at = tp_on(acked, 1'b1, 5);
    if (at < 0) begin
      fail($sformatf("%s: no answer on IN endpoint 5 in 20 us after link_tx_ready rose (ACK at %0.1f ns), expected %s",
                     what, acked, expected));
    end else begin
      subtype = tp_words[at][35:32];
      case (command)
        OWED_HALT: right = subtype == SUB_NRDY || subtype == SUB_STALL;
        OWED_CLEAR_HALT: right = subtype == SUB_STALL;
        default: right = subtype == SUB_NRDY;
      endcase
      if (!right) begin
        fail($sformatf("%s: IN endpoint 5 answered by %s, expected %s", what, tp_text(tp_words[at]), expected));
      end else begin
        note($sformatf("%s: %s at %0.1f ns", what, tp_text(tp_words[at]), tp_times[at]));
      end
    end

    usbd_tb.host.wait_in(4, 20000.0, what);
    usbd_tb.host.wait_in(6, 20000.0, what);
    usbd_tb.host.response_timeout = 5000.0;
    if (command != OWED_DISABLE) begin
      usbd_tb.fw.simple_command(OP_EP_DISABLE, 3);
    end
    wait_ns(1000.0);
    usbd_tb.host.in_ignore[5] = 1'b0;
    drain(20000.0, what);
    tp_watching = 1'b0;
  endtask

  // Helpers run one at a time in the service loop below, and the tests reach
  // them through small calls. Inlined at every call site, the helpers made the
  // compiled bench too large to build in reasonable time.
  localparam int DO_CONFIGURE = 1;
  localparam int DO_GIVE_IN = 2;
  localparam int DO_GIVE_OUT = 3;
  localparam int DO_POST_IN = 4;
  localparam int DO_POST_OUT = 5;
  localparam int DO_SEND_OUT = 6;
  localparam int DO_WAIT_EVENTS = 7;
  localparam int DO_DRAIN = 8;
  localparam int DO_WAIT_UNTIL_QUIET = 9;
  localparam int DO_WAIT_FOR = 10;
  localparam int DO_RESTART_CONTEXT = 11;
  localparam int DO_CENSUS_BASELINE = 12;
  localparam int DO_CENSUS_CHECK = 13;
  localparam int DO_CONTROL_WRITE = 14;
  localparam int DO_CONTROL_READ = 15;
  localparam int DO_RAW_TP = 16;
  localparam int DO_RAW_DP = 17;
  localparam int DO_PULSE_RESET = 18;
  localparam int DO_WAIT_MID_PACKET = 19;
  localparam int DO_TRAFFIC_EVERYWHERE = 20;
  localparam int DO_CONFIGURE_FOUR = 21;
  localparam int DO_CORE_PULSE = 22;
  localparam int DO_FETCH_BESIDE_CONFIG = 23;

  int request_kind = 0;
  int request_value [6] = '{default: 0};
  realtime request_time [2] = '{default: 0.0};
  string request_text;
  bit [63:0] result_address = '0;
  bit [63:0] held_address = '0;
  int requests_made = 0;
  int requests_done = 0;

  // Cases of the parking area, the slot classes and ERDY. The device's
  // transaction packets are logged at link_tx, and firmware reads events
  // back from the event ring, so that the checks see only the ports.
  realtime tp_times[$];
  bit [63:0] tp_words[$];
  bit tp_watching = 0;
  bit tp_at_start = 1;

  always @(posedge usbd_tb.link_clk) begin
    if (!usbd_tb.link_rst_n) begin
      tp_at_start = 1'b1;
    end else if (usbd_tb.link_tx_valid && usbd_tb.link_tx_ready) begin
      if (tp_watching && tp_at_start && usbd_tb.link_tx_data[4:0] == TYPE_TP) begin
        tp_times.push_back($realtime);
        tp_words.push_back(usbd_tb.link_tx_data);
      end
      tp_at_start = usbd_tb.link_tx_last;
    end
  end

  function automatic string tp_text(bit [63:0] word0);
    packet_t p;
    p = empty_packet();
    p.word0 = word0;
    decode_header(p);
    return describe(p);
  endfunction

  // first transaction packet from the device at or after a time
  function automatic int tp_after(realtime after, bit [3:0] subtype, bit dir, int ep);
    foreach (tp_words[i]) begin
      if (tp_times[i] >= after && tp_words[i][35:32] == subtype && tp_words[i][39] == dir &&
          tp_words[i][43:40] == 4'(ep)) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic wait_tp(realtime after, bit [3:0] subtype, bit dir, int ep, realtime limit, output int at);
    realtime start = 0.0;
    start = $realtime;
    at = tp_after(after, subtype, dir, ep);
    while (at < 0 && $realtime - start < limit && !stop_requested) begin
      #20;
      at = tp_after(after, subtype, dir, ep);
    end
  endtask

  // payload written anywhere in a buffer
  function automatic bit written_in(bit [63:0] address, int length);
    for (bit [63:0] line = address & ~64'hf; line < address + 64'(length); line += 16) begin
      if (usbd_tb.axi.write_done_time.exists(line)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // a TRB_COMPLETE of a context and status written at or after an index of
  // the event ring
  function automatic bit landed_event(int first, int ctx, bit [3:0] status, output bit [127:0] value);
    int size = 0;
    size = 1 << usbd_tb.fw.event_size_log2;
    for (int i = first % size; i != usbd_tb.fw.event_next; i = (i + 1) % size) begin
      bit [127:0] line;
      line = read_line(usbd_tb.fw.event_base + 64'(i) * 16);
      if (line[7:0] == EV_TRB_COMPLETE && line[11:8] == 4'(ctx) && line[15:12] == status) begin
        value = line;
        return 1'b1;
      end
    end
    value = '0;
    return 1'b0;
  endfunction

  // OUT packets of a context that the device drops, as the model sees them
  function automatic void forget_waiting(int ctx);
    for (int i = usbd_tb_model::out_waiting.size() - 1; i >= 0; i--) begin
      if (usbd_tb_model::out_waiting[i].ctx == ctx) begin
        usbd_tb_model::out_waiting.delete(i);
      end
    end
  endfunction

  function automatic void out_host_fresh(int ep);
    usbd_tb.host.out_window[ep] = usbd_tb.host.out_initial_window;
    usbd_tb.host.out_paused[ep] = 1'b0;
    usbd_tb.host.out_refused[ep] = 1'b0;
    usbd_tb.host.out_next[ep] = 0;
    usbd_tb.host.out_ignore[ep] = 0;
    usbd_tb.host.out_timed_out[ep] = 1'b0;
    usbd_tb.host.out_after_reset[ep] = 1'b0;
    usbd_tb.host.inbox[0][ep].delete();
  endfunction

  function automatic void in_host_fresh(int ep);
    usbd_tb.host.in_target[ep] = 0;
    usbd_tb.host.in_open[ep] = 1'b0;
    usbd_tb.host.in_waiting_erdy[ep] = 1'b0;
    usbd_tb.host.in_window[ep] = 0;
    usbd_tb.host.in_unacked[ep] = 0;
    usbd_tb.host.in_withhold[ep] = 1'b0;
    usbd_tb.host.in_recovering[ep] = 1'b0;
    usbd_tb.host.in_rty_next[ep] = 1'b0;
    usbd_tb.host.in_timed_out[ep] = 1'b0;
    usbd_tb.host.in_corrupt[ep].delete();
    usbd_tb.host.inbox[1][ep].delete();
  endfunction

  // a context bound anew with an empty ring, after any other context bound
  // to the same endpoint is disabled
  task automatic fresh_context(int ctx, int ep, bit dir, int burst);
    for (int c = 1; c < CONTEXTS; c++) begin
      if (c != ctx && usbd_tb_model::contexts[c].configured && usbd_tb_model::contexts[c].ep == ep &&
          usbd_tb_model::contexts[c].dir == dir) begin
        usbd_tb.fw.simple_command(OP_EP_DISABLE, c);
      end
    end
    usbd_tb_model::exact_flush[ctx] = 1'b0;
    configure(ctx, ep, dir, EP_BULK, burst);
    usbd_tb_model::loose[ctx] = 1'b0;
    if (dir) begin
      in_host_fresh(ep);
    end else begin
      out_host_fresh(ep);
    end
  endtask

  task automatic begin_case(string what);
    note($sformatf("case: %s", what));
    tp_times.delete();
    tp_words.delete();
    tp_watching = 1'b1;
  endtask

  // Two OUT packets parked for a TRB, then the ring is configured again,
  // directly or after EP_DISABLE. The parked packets are discarded, so a
  // TRB posted on the new ring stays unwritten until the host's next packet,
  // which lands at its byte 0 and ends it. A later disable names TRB 1 with
  // no bytes. Context 0 has its packets from a control write's data stage,
  // and keeps its sequence number across its EP_CONFIG.
  task automatic test_flush_parked(int ctx, bit disable_first);
    bit stalled = 0;
    bit [63:0] buffer = '0;
    bit [127:0] value = '0;
    int ep = 0;
    int acks = 0;
    int first = 0;
    bit [4:0] seq = '0;
    string command = "EP_CONFIG";
    string what;
    if (disable_first) begin
      command = "EP_DISABLE and EP_CONFIG";
    end
    what = $sformatf("%s of context %0d with two OUT packets parked", command, ctx);
    begin_case(what);
    if (ctx == 0) begin
      usbd_tb.host.setup(setup_bytes(8'h40, 8'h01, 16'h1234, 16'd2048), stalled);
      usbd_tb_model::in_direction_for_control = 1'b0;
    end else begin
      ep = 2;
      fresh_context(ctx, ep, 1'b0, 2);
    end
    acks = usbd_tb.host.out_acks[ep];
    usbd_tb.host.out_packets(ep, 2, 1024, stream_id);
    stream_id++;
    do_wait_for("out_acks", ep, acks + 2, 5000.0, "OUT packets parked without a TRB");
    wait_ns(300.0);

    // a new ring, and a TRB on it that no packet of the host fills
    if (disable_first) begin
      usbd_tb.fw.simple_command(OP_EP_DISABLE, ctx);
    end else if (ctx == 0) begin
      usbd_tb_model::drop_context(0);
    end
    usbd_tb_model::loose[ctx] = 1'b0;
    seq = usbd_tb.host.out_base_seq[ep];
    configure(ctx, ep, 1'b0, ctx == 0 ? EP_CONTROL : EP_BULK, ctx == 0 ? 1 : 2, 6);
    if (ctx == 0) begin
      usbd_tb.host.out_base_seq[0] = seq;
    end
    give_out(ctx, 4096, 1'b1, 16, buffer);
    usbd_tb.fw.doorbell(ctx);
    wait_ns(2000.0);
    if (written_in(buffer, 4096)) begin
      fail($sformatf("%s: OUT data written into the TRB of the new ring at %h", what, buffer));
    end
    usbd_tb.host.out_packet(ep, pattern(stream_id, 0, 100));
    stream_id++;
    usbd_tb.host.wait_out(ep, 5000.0, what);
    wait_events(5000.0);

    // the TRB in progress at the next disable has no bytes
    first = usbd_tb.fw.event_next;
    usbd_tb.fw.simple_command(OP_EP_DISABLE, ctx);
    usbd_tb_model::loose[ctx] = 1'b0;
    wait_ns(1500.0);
    if (!landed_event(first, ctx, ST_DISABLED, value)) begin
      fail($sformatf("%s: no TRB_COMPLETE with status 4 after the next EP_DISABLE", what));
    end else if (value[31:16] != 16'd1 || value[55:32] != 24'd0) begin
      fail($sformatf("%s: EP_DISABLE of the new ring reports %s, expected TRB 1 with no bytes", what,
                     describe_event(value)));
    end
    if (ctx == 0) begin
      configure(0, 0, 1'b0, EP_CONTROL, 1, 6);
      control_write(0);
    end
    drain(10000.0, what);
    tp_watching = 1'b0;
  endtask

  // Two OUT packets of a control write parked for a TRB, then a new SETUP
  // and a control write of 100 bytes. The new TRB holds the new data, which
  // the model checks when its event lands.
  task automatic test_flush_setup();
    bit stalled = 0;
    int acks = 0;
    string what = "control write after a SETUP that ended two parked OUT packets";
    begin_case(what);
    usbd_tb.host.setup(setup_bytes(8'h40, 8'h01, 16'h1234, 16'd2048), stalled);
    usbd_tb_model::in_direction_for_control = 1'b0;
    acks = usbd_tb.host.out_acks[0];
    usbd_tb.host.out_packets(0, 2, 1024, stream_id);
    stream_id++;
    do_wait_for("out_acks", 0, acks + 2, 5000.0, "control data parked without a TRB");
    wait_ns(300.0);
    forget_waiting(0);
    control_write(100);
    drain(10000.0, what);
    tp_watching = 1'b0;
  endtask

  // Twelve zero-length packets for an endpoint without a TRB, then a packet
  // for an endpoint with one and a control transfer. Zero-length packets take
  // no slot, so only the parking area limits them, and a packet that cannot
  // wait there must be refused while the other endpoints go on.
  task automatic test_park_zero_length();
    int acks = 0;
    string what = "packets beside twelve zero-length packets waiting for a TRB";
    begin_case(what);
    fresh_context(1, 2, 1'b0, 8);
    fresh_context(2, 3, 1'b0, 8);
    post_out(2, 1, 1024);
    acks = usbd_tb.host.out_acks[2];
    send_out(2, 12, 0);
    wait_until_quiet("out_acks", 2, 1000.0, 10000.0);
    note($sformatf("%0d of 12 zero-length packets acknowledged without a TRB", usbd_tb.host.out_acks[2] - acks));
    acks = usbd_tb.host.out_acks[3];
    send_out(3, 1, 1024);
    do_wait_for("out_acks", 3, acks + 1, 3000.0, what);
    control_write(0);

    // the zero-length packets end one TRB each
    post_out(1, 12, 1024);
    usbd_tb.host.wait_out(2, 10000.0, "zero-length packets once TRBs are posted");
    drain(10000.0, what);
    tp_watching = 1'b0;
  endtask

  // OUT packets of one endpoint wait for a TRB, then a control write's data
  // stage of whole packets finds no TRB on context 0. Together they pass the
  // eight packets of the parking area. An OUT endpoint with TRBs and an IN
  // endpoint must still move.
  task automatic test_park_control(int others, int control);
    bit stalled = 0;
    bit [3:0] outcome = '0;
    bit [63:0] address = '0;
    int acks = 0;
    int received = 0;
    string what;
    what = $sformatf("endpoints beside %0d control packets and %0d other packets waiting for a TRB", control, others);
    begin_case(what);
    fresh_context(1, 2, 1'b0, 8);
    fresh_context(3, 3, 1'b0, 8);
    fresh_context(4, 4, 1'b1, 4);
    if (others > 0) begin
      acks = usbd_tb.host.out_acks[2];
      send_out(2, others, 1024);
      do_wait_for("out_acks", 2, acks + others, 5000.0, "OUT packets parked without a TRB");
    end
    post_out(3, 16, 1024);
    post_in(4, 8, 1024);
    usbd_tb.host.setup(setup_bytes(8'h40, 8'h01, 16'h1234, 16'(control * 1024)), stalled);
    usbd_tb_model::in_direction_for_control = 1'b0;
    usbd_tb.host.out_packets(0, control, 1024, stream_id);
    stream_id++;
    wait_until_quiet("out_acks", 0, 1000.0, 10000.0);

    acks = usbd_tb.host.out_acks[3];
    received = usbd_tb.host.in_received[4];
    send_out(3, 16, 1024);
    usbd_tb.host.in_read(4, 8, 4);
    do_wait_for("out_acks", 3, acks + 16, 10000.0, what);
    do_wait_for("in_received", 4, received + 8, 10000.0, what);

    // the waiting packets go to memory once their TRBs are posted
    give_out(0, control * 1024, 1'b1, 16, address);
    usbd_tb.fw.doorbell(0);
    usbd_tb.host.wait_out(0, 10000.0, "control data once its TRB is posted");
    fork
      usbd_tb.host.status_stage(1'b1, outcome);
      begin
        wait_ns(400.0);
        usbd_tb.fw.simple_command(OP_CTRL_STATUS, 0);
      end
    join
    if (outcome != SUB_ACK) begin
      fail($sformatf("%s: status stage ended with subtype %0d", what, outcome));
    end
    if (others > 0) begin
      post_out(1, others, 1024);
    end
    drain(10000.0, what);
    tp_watching = 1'b0;
  endtask

  // Six packets wait for a TRB on one endpoint, filling the no-TRB class.
  // Two endpoints with one TRB each get a burst of four: the first packet
  // takes the TRB, and the second, decided while the TRB is still cached,
  // counts as able to drain and then waits in the parking area. An endpoint
  // with TRBs and an IN endpoint must still move.
  task automatic test_park_drain_class();
    int acks = 0;
    int received = 0;
    string what = "endpoints beside packets of the drain class waiting for a TRB";
    begin_case(what);
    fresh_context(1, 1, 1'b0, 8);
    fresh_context(2, 2, 1'b0, 8);
    fresh_context(3, 3, 1'b0, 8);
    fresh_context(4, 4, 1'b0, 8);
    fresh_context(5, 5, 1'b1, 4);
    acks = usbd_tb.host.out_acks[1];
    send_out(1, 6, 1024);
    do_wait_for("out_acks", 1, acks + 6, 5000.0, "OUT packets parked without a TRB");
    post_out(2, 1, 1024);
    post_out(3, 1, 1024);
    post_out(4, 8, 1024);
    post_in(5, 4, 1024);
    wait_ns(1000.0);
    usbd_tb.host.out_window[2] = 4;
    usbd_tb.host.out_window[3] = 4;
    send_out(2, 4, 1024);
    send_out(3, 4, 1024);
    wait_until_quiet("out_acks", 2, 1000.0, 10000.0);
    wait_until_quiet("out_acks", 3, 1000.0, 10000.0);

    acks = usbd_tb.host.out_acks[4];
    received = usbd_tb.host.in_received[5];
    send_out(4, 8, 1024);
    usbd_tb.host.in_read(5, 4, 4);
    do_wait_for("out_acks", 4, acks + 8, 10000.0, what);
    do_wait_for("in_received", 5, received + 4, 10000.0, what);

    post_out(1, 6, 1024);
    post_out(2, 3, 1024);
    post_out(3, 3, 1024);
    drain(20000.0, what);
    tp_watching = 1'b0;
  endtask

  // The OUT direction filled with twelve packets that all wait for a TRB:
  // six of one endpoint in the no-TRB class, the second packet of a burst
  // of four on each of five endpoints that had one TRB, and a control data
  // packet. An endpoint with a TRB of eight packets must still get slots,
  // and an IN endpoint must still be read.
  task automatic test_drain_beside_waiting();
    bit stalled = 0;
    bit [3:0] outcome = '0;
    bit [63:0] address = '0;
    realtime start = 0.0;
    int acks = 0;
    int received = 0;
    int nrdys = 0;
    int erdys = 0;
    string what = "endpoint with a TRB beside twelve OUT packets waiting for TRBs";
    if (!brought_up) begin
      bring_up();
    end
    begin_case(what);
    for (int c = 1; c <= 7; c++) begin
      fresh_context(c, c + 1, 1'b0, 8);
    end
    fresh_context(8, 9, 1'b0, 4);
    fresh_context(9, 10, 1'b1, 4);

    // six packets fill the no-TRB class
    usbd_tb.host.out_window[2] = 8;
    send_out(2, 8, 1024);
    wait_until_quiet("out_acks", 2, 1000.0, 10000.0);

    // one TRB, then a burst of four, on each of six endpoints in turn
    for (int c = 2; c <= 7; c++) begin
      post_out(c, 1, 1024);
      wait_ns(1000.0);
      usbd_tb.host.out_window[c + 1] = 4;
      send_out(c + 1, 4, 1024);
      wait_until_quiet("out_acks", c + 1, 1000.0, 10000.0);
    end

    // control data ahead of its TRB
    usbd_tb.host.setup(setup_bytes(8'h40, 8'h01, 16'h1234, 16'd1024), stalled);
    usbd_tb_model::in_direction_for_control = 1'b0;
    out_host_fresh(0);
    acks = usbd_tb.host.out_acks[0];
    usbd_tb.host.out_packets(0, 1, 1024, stream_id);
    stream_id++;
    wait_for("out_acks", 0, acks + 1, 5000.0, "control data waiting for its TRB");
    wait_ns(500.0);

    // the endpoint that can drain, and an IN endpoint beside it
    post_out(8, 1, 8192);
    post_in(9, 8, 1024);
    wait_ns(1000.0);
    acks = usbd_tb.host.out_acks[9];
    nrdys = usbd_tb.host.out_nrdys[9];
    erdys = usbd_tb.host.out_erdys[9];
    received = usbd_tb.host.in_received[10];
    start = $realtime;
    send_out(9, 8, 1024);
    usbd_tb.host.in_read(10, 8, 4);
    while (usbd_tb.host.out_acks[9] < acks + 8 && $realtime - start < 20000.0 && !stop_requested) begin
      #20;
    end
    if (usbd_tb.host.out_acks[9] < acks + 8) begin
      fail($sformatf("%s: OUT endpoint 9 had %0d of 8 packets accepted in 20 us (%0d NRDY, %0d ERDY)", what,
                     usbd_tb.host.out_acks[9] - acks, usbd_tb.host.out_nrdys[9] - nrdys,
                     usbd_tb.host.out_erdys[9] - erdys));
    end
    wait_for("in_received", 10, received + 8, 10000.0, what);

    // the waiting packets land once their TRBs are posted
    give_out(0, 1024, 1'b1, 16, address);
    usbd_tb.fw.doorbell(0);
    usbd_tb.host.wait_out(0, 10000.0, "control data once its TRB is posted");
    fork
      usbd_tb.host.status_stage(1'b1, outcome);
      begin
        wait_ns(400.0);
        usbd_tb.fw.simple_command(OP_CTRL_STATUS, 0);
      end
    join
    if (outcome != SUB_ACK) begin
      fail($sformatf("%s: status stage ended with subtype %0d", what, outcome));
    end
    post_out(1, 8, 1024);
    for (int c = 2; c <= 7; c++) begin
      post_out(c, 3, 1024);
    end
    drain(30000.0, what);
    tp_watching = 1'b0;
  endtask

  // Two IN endpoints hold the six slots of the ahead class, unread. A third,
  // asked for eight packets before it had a TRB, was refused and holds six
  // prefetched packets after its ERDY, which the host no longer acts on. A
  // control read must still get its packet.
  task automatic test_in_control_slot();
    bit stalled = 0;
    bit [3:0] outcome = '0;
    bit [63:0] address = '0;
    string what = "control read beside a full IN direction";
    begin_case(what);
    fresh_context(1, 4, 1'b1, 4);
    fresh_context(2, 5, 1'b1, 4);
    fresh_context(3, 6, 1'b1, 8);
    post_in(1, 4, 1024);
    post_in(2, 2, 1024);
    wait_ns(1500.0);
    usbd_tb.host.in_read(6, 8, 8);
    do_wait_for("in_waiting_erdy", 6, 1, 3000.0, "NRDY on an IN endpoint without a TRB");
    usbd_tb.host.in_cancel(6);
    post_in(3, 8, 1024);
    wait_ns(1500.0);

    usbd_tb.host.setup(setup_bytes(8'hc0, 8'h06, 16'h0100, 16'd2), stalled);
    usbd_tb_model::in_direction_for_control = 1'b1;
    give_in(0, 2, 1'b1, 16, address);
    usbd_tb_model::in_direction_for_control = 1'b0;
    usbd_tb.fw.doorbell(0);
    usbd_tb.host.in_read(0, 1, 1);
    usbd_tb.host.wait_in(0, 5000.0, what);
    usbd_tb.fw.simple_command(OP_CTRL_STATUS, 0);
    usbd_tb.host.status_stage(1'b0, outcome);
    if (outcome != SUB_ACK) begin
      fail($sformatf("%s: status stage ended with subtype %0d", what, outcome));
    end

    // the unread packets go with their contexts
    for (int c = 1; c <= 3; c++) begin
      usbd_tb.fw.simple_command(OP_EP_DISABLE, c);
    end
    drain(10000.0, what);
    tp_watching = 1'b0;
  endtask

  // The OUT side of the same rule: with AXI writes held, packets of an
  // endpoint with TRBs fill the OUT direction, and the data packet of a
  // control write, whose TRB was cached before, must still get its slot.
  task automatic test_out_control_slot();
    bit stalled = 0;
    bit [3:0] outcome = '0;
    bit [63:0] address = '0;
    int acks = 0;
    string what = "control write beside a full OUT direction";
    begin_case(what);
    fresh_context(1, 2, 1'b0, 16);
    post_out(1, 12, 1024);
    usbd_tb.host.setup(setup_bytes(8'h40, 8'h01, 16'h1234, 16'd64), stalled);
    usbd_tb_model::in_direction_for_control = 1'b0;
    give_out(0, 64, 1'b1, 16, address);
    usbd_tb.fw.doorbell(0);
    wait_events(5000.0);
    wait_ns(500.0);
    usbd_tb.axi.hold_writes = 1'b1;
    acks = usbd_tb.host.out_acks[2];
    send_out(2, 12, 1024);
    wait_until_quiet("out_acks", 2, 1000.0, 10000.0);
    note($sformatf("%0d OUT packets held behind held writes", usbd_tb.host.out_acks[2] - acks));
    usbd_tb.host.out_packet(0, pattern(stream_id, 0, 64));
    stream_id++;
    usbd_tb.host.wait_out(0, 5000.0, what);
    fork
      usbd_tb.host.status_stage(1'b1, outcome);
      begin
        wait_ns(400.0);
        usbd_tb.fw.simple_command(OP_CTRL_STATUS, 0);
      end
    join
    if (outcome != SUB_ACK) begin
      fail($sformatf("%s: status stage ended with subtype %0d", what, outcome));
    end
    usbd_tb.axi.hold_writes = 1'b0;
    drain(20000.0, what);
    tp_watching = 1'b0;
  endtask

  function automatic void send_raw_out(int ep, bit [4:0] seq, bytes_t data);
    packet_t p;
    p = empty_packet();
    p.word0 = dp_word0(usbd_tb.host.dev_addr, seq, 1'b0, 1'b0, 4'(ep), 1'b0, 16'(data.size()));
    p.word1 = '0;
    p.data = data;
    usbd_tb.link.send_dp(p);
  endfunction

  // the answer to a packet sent by the case itself
  task automatic expect_out_ack(int ep, realtime after, bit rty, bit [4:0] seq, string what);
    int at = 0;
    wait_tp(after, SUB_ACK, 1'b0, ep, 3000.0, at);
    if (at < 0) begin
      fail($sformatf("%s: no ACK on OUT endpoint %0d", what, ep));
    end else if (tp_words[at][38] != rty || tp_words[at][57:53] != seq ||
                 tp_words[at][52:48] != 5'd0) begin
      fail($sformatf("bench: %s answered by %s, expected ACK seq %0d nump 0%s", what, tp_text(tp_words[at]),
                     seq, rty ? " rty" : ""));
    end
  endtask

  // An OUT endpoint whose packet filled the no-TRB class gets ACK nump 0,
  // and its ERDY NumP 1 once a slot comes free. Another endpoint takes that
  // slot, and the first sends a copy of its packet, with the old sequence
  // number, which is answered ACK rty nump 0. When the next slot comes free,
  // the first endpoint is owed an ERDY again. The copy has a payload, or with
  // zero set it has none.
  task automatic test_erdy_after_copy(bit zero);
    bytes_t data;
    bytes_t copy;
    realtime mark = 0.0;
    int acks = 0;
    int at = 0;
    string kind = "payload";
    string what;
    if (zero) begin
      kind = "zero-length";
    end
    what = $sformatf("ERDY after ACK rty nump 0 for a %s copy with the old sequence number", kind);
    begin_case(what);
    fresh_context(2, 3, 1'b0, 8);
    fresh_context(1, 2, 1'b0, 2);
    fresh_context(3, 4, 1'b0, 2);
    usbd_tb.host.out_abandoned[2] = 1'b1;

    // five packets wait for a TRB, and one more fills the class
    acks = usbd_tb.host.out_acks[3];
    send_out(3, 5, 1024);
    do_wait_for("out_acks", 3, acks + 5, 5000.0, "OUT packets parked without a TRB");
    wait_ns(300.0);
    data = pattern(stream_id, 0, 1024);
    stream_id++;
    mark = $realtime;
    send_raw_out(2, 5'd0, data);
    expect_out_ack(2, mark, 1'b0, 5'd1, "packet that fills the no-TRB class");
    usbd_tb_model::out_delivered(2, data);
    mark = $realtime;
    post_out(2, 1, 1024);
    wait_tp(mark, SUB_ERDY, 1'b0, 2, 3000.0, at);
    if (at < 0) begin
      fail($sformatf("%s: no ERDY on OUT endpoint 2 once a slot came free after its ACK with nump 0", what));
    end

    // another endpoint takes the slot, then the copy
    mark = $realtime;
    acks = usbd_tb.host.out_acks[4];
    send_out(4, 1, 1024);
    do_wait_for("out_acks", 4, acks + 1, 3000.0, "OUT packet on the free slot");
    expect_out_ack(4, mark, 1'b0, 5'd1, "packet that takes the free slot");
    copy = zero ? pattern(stream_id, 0, 0) : data;
    mark = $realtime;
    send_raw_out(2, 5'd0, copy);
    expect_out_ack(2, mark, 1'b1, 5'd1, "copy with the old sequence number");
    wait_ns(300.0);

    mark = $realtime;
    post_out(2, 1, 1024);
    wait_tp(mark, SUB_ERDY, 1'b0, 2, 3000.0, at);
    if (at < 0) begin
      fail($sformatf("%s: no ERDY on OUT endpoint 2 in 3 us after a slot of its class came free", what));
    end

    post_out(1, 1, 1024);
    post_out(3, 1, 1024);
    post_out(2, 3, 1024);
    drain(10000.0, what);
    tp_watching = 1'b0;
  endtask

  // Three zero-length packets of endpoints without a TRB, then one of an
  // endpoint with a TRB. The third waiting one is refused, so a place is
  // left and the endpoint that can drain is acknowledged at once.
  task automatic test_zero_reserve();
    int acks = 0;
    string what = "zero-length packet of an endpoint with a TRB beside zero-length packets waiting";
    begin_case(what);
    fresh_context(1, 2, 1'b0, 8);
    fresh_context(2, 3, 1'b0, 8);
    fresh_context(3, 4, 1'b0, 8);
    acks = usbd_tb.host.out_acks[2];
    send_out(2, 1, 0);
    do_wait_for("out_acks", 2, acks + 1, 3000.0, "zero-length packet waiting for a TRB");
    acks = usbd_tb.host.out_acks[3];
    send_out(3, 2, 0);
    wait_until_quiet("out_acks", 3, 1000.0, 10000.0);
    note($sformatf("%0d of 2 further zero-length packets acknowledged without a TRB", usbd_tb.host.out_acks[3] - acks));
    post_out(3, 1, 1024);
    wait_ns(1000.0);
    acks = usbd_tb.host.out_acks[4];
    send_out(4, 1, 0);
    do_wait_for("out_acks", 4, acks + 1, 3000.0, what);

    // the waiting packets end one TRB each
    post_out(1, 1, 1024);
    post_out(2, 2, 1024);
    usbd_tb.host.wait_out(3, 10000.0, "zero-length packets once TRBs are posted");
    drain(10000.0, what);
    tp_watching = 1'b0;
  endtask

  // Two zero-length packets for an endpoint with TRBs, while packets of
  // another endpoint wait for theirs. They hold no slot, so their
  // completions free none, and every slot is back once the waiting packets
  // are written. With two, a completion that frees a slot wrongly frees it
  // twice, whichever slot it names.
  task automatic test_zero_beside_parked();
    int acks = 0;
    string what = "zero-length OUT packets beside parked packets";
    begin_case(what);
    fresh_context(2, 3, 1'b0, 8);
    fresh_context(1, 2, 1'b0, 2);
    acks = usbd_tb.host.out_acks[3];
    send_out(3, 4, 1024);
    do_wait_for("out_acks", 3, acks + 4, 5000.0, "OUT packets parked without a TRB");
    post_out(1, 2, 1024);
    wait_ns(1000.0);
    acks = usbd_tb.host.out_acks[2];
    send_out(2, 2, 0);
    do_wait_for("out_acks", 2, acks + 2, 3000.0, what);
    wait_ns(1000.0);
    post_out(2, 4, 1024);
    drain(10000.0, what);
    census_check(what);
    tp_watching = 1'b0;
  endtask

  // transaction packets of one subtype on an endpoint since a time, and the
  // count of the other subtypes
  function automatic int tp_count(realtime after, bit dir, int ep, bit [3:0] subtype, output int others);
    int count = 0;
    others = 0;
    foreach (tp_words[i]) begin
      if (tp_times[i] >= after && tp_words[i][39] == dir && tp_words[i][43:40] == 4'(ep)) begin
        if (tp_words[i][35:32] == subtype) begin
          count++;
        end else begin
          others++;
        end
      end
    end
    return count;
  endfunction

  // Four IN packets of context 3 are on the transmit path when EP_HALT
  // executes. Once they are sent, link_tx is held again with the main
  // transmit queue full, and the host acknowledges each packet. The halted
  // context then owes four STALLs, two of them while it already owes one.
  // Endpoint 5 is served by the case itself.
  task automatic test_owed_several_halted();
    realtime start = 0.0;
    realtime halted = 0.0;
    realtime opened = 0.0;
    realtime first_ack = 0.0;
    int sent = 0;
    int stalls = 0;
    int others = 0;
    string predicted;
    string what = "four ACKs on an IN endpoint halted behind a full transmit queue";
    if (!brought_up) begin
      bring_up();
    end
    begin_case(what);
    fresh_context(3, 5, 1'b1, 4);
    fresh_context(1, 4, 1'b1, 8);
    fresh_context(2, 6, 1'b1, 8);
    fresh_context(4, 2, 1'b0, 8);
    usbd_tb_model::exact_flush[3] = 1'b1;
    void'(usbd_tb_model::take_flush_events(3));
    post_in(3, 4, 1024);
    wait_ns(1500.0);
    post_in(1, 1, 8192);
    post_in(2, 1, 8192);
    post_out(4, 1, 16384);
    wait_ns(3000.0);

    // link_tx held from t0, endpoint 5's burst asked for first
    usbd_tb.link.stall_limit = 20000.0;
    usbd_tb.host.response_timeout = 20000.0;
    usbd_tb.host.in_ignore[5] = 1'b1;
    usbd_tb.host.in_capture[5] = 1'b1;
    usbd_tb.host.captured.delete();
    usbd_tb.link.tx_hold = 1'b1;
    start = $realtime;
    usbd_tb.host.send_tp(5, 1'b1, SUB_ACK, 1'b0, 5'd4, 5'd0);
    wait_ns(3000.0);
    usbd_tb.host.in_read(4, 8, 8);
    usbd_tb.host.in_read(6, 8, 8);
    usbd_tb.host.out_window[2] = 12;
    send_out(2, 12, 1024);
    wait_ns(start + 11000.0 - $realtime);
    halted = $realtime;
    usbd_tb.fw.simple_command(OP_EP_HALT, 3);
    predicted = usbd_tb_model::take_flush_events(3);
    if (predicted != "5/0/0 5/1/0 5/2/0 5/3/0") begin
      fail($sformatf("bench: %s: the model predicts %s after EP_HALT, the case states 5/0/0 5/1/0 5/2/0 5/3/0",
                     what, predicted));
    end
    wait_ns(start + 13000.0 - $realtime);
    if (usbd_tb.link.last_tx_word_time > start + 10.0) begin
      fail($sformatf("bench: %s: link_tx took a word while held", what));
    end

    // link_tx open until the four packets are taken, and the host
    // acknowledges each as it arrives
    usbd_tb.link.tx_hold = 1'b0;
    opened = $realtime;
    while (sent < 4 && $realtime - opened < 5000.0 && !stop_requested) begin
      @(posedge usbd_tb.link_clk);
      while (sent < usbd_tb.host.captured.size()) begin
        packet_t p;
        p = usbd_tb.host.captured[sent];
        if (sent == 0) begin
          first_ack = $realtime;
        end
        usbd_tb.host.send_tp(5, 1'b1, SUB_ACK, 1'b0, 5'(3 - sent), p.seq + 5'd1);
        sent++;
      end
      if (sent == 4) begin
        usbd_tb.link.tx_hold = 1'b1;
      end
    end
    if (sent < 4) begin
      fail($sformatf("bench: %s: %0d of the four packets of endpoint 5 sent in 5 us after link_tx_ready rose",
                     what, sent));
    end
    wait_ns(6000.0);
    usbd_tb.link.tx_hold = 1'b0;
    opened = $realtime;

    // one STALL for each ACK, and nothing else on endpoint 5
    while (tp_count(first_ack, 1'b1, 5, SUB_STALL, others) < sent && $realtime - opened < 20000.0 &&
           !stop_requested) begin
      #20;
    end
    usbd_tb.host.wait_in(4, 20000.0, what);
    usbd_tb.host.wait_in(6, 20000.0, what);
    usbd_tb.host.wait_out(2, 20000.0, what);
    wait_ns(1000.0);
    stalls = tp_count(halted, 1'b1, 5, SUB_STALL, others);
    if (stalls != sent || others != 0) begin
      fail($sformatf("%s: %0d STALLs and %0d other answers on IN endpoint 5 for %0d ACKs, expected %0d STALLs",
                     what, stalls, others, sent, sent));
    end else begin
      note($sformatf("%s: %0d STALLs on IN endpoint 5", what, stalls));
    end
    if (usbd_tb.host.captured.size() != 4) begin
      fail($sformatf("%s: %0d data packets on IN endpoint 5, expected the four sent before the ACKs", what,
                     usbd_tb.host.captured.size()));
    end

    usbd_tb.link.stall_limit = 3000.0;
    usbd_tb.host.response_timeout = 5000.0;
    usbd_tb.host.in_capture[5] = 1'b0;
    usbd_tb.host.captured.delete();
    usbd_tb.fw.simple_command(OP_EP_DISABLE, 3);
    predicted = usbd_tb_model::take_flush_events(3);
    if (predicted != "4/4/0") begin
      fail($sformatf("bench: %s: the model predicts %s after EP_DISABLE, the case states 4/4/0", what, predicted));
    end
    wait_ns(1000.0);
    usbd_tb.host.in_ignore[5] = 1'b0;
    drain(20000.0, what);
    tp_watching = 1'b0;
  endtask

  // An ACK on IN endpoint 5 without a TRB waits for room behind a full
  // transmit queue. Its context is disabled and bound anew to endpoint 7,
  // where an ACK waits too, and EP_HALT follows. Each ACK gets one answer
  // on its own endpoint once the link takes packets again.
  task automatic test_owed_rebind_halt();
    realtime start = 0.0;
    realtime opened = 0.0;
    realtime first_acked = 0.0;
    realtime second_acked = 0.0;
    int first_answers = 0;
    int second_answers = 0;
    int at = -1;
    int others = 0;
    string what = "ACKs on endpoints 5 and 7 of one context behind a full transmit queue, then EP_HALT";
    if (!brought_up) begin
      bring_up();
    end
    begin_case(what);
    for (int c = 1; c < CONTEXTS; c++) begin
      if (c != 3 && usbd_tb_model::contexts[c].configured && usbd_tb_model::contexts[c].ep == 7 &&
          usbd_tb_model::contexts[c].dir) begin
        usbd_tb.fw.simple_command(OP_EP_DISABLE, c);
      end
    end
    fresh_context(1, 4, 1'b1, 8);
    fresh_context(2, 6, 1'b1, 8);
    fresh_context(3, 5, 1'b1, 4);
    in_host_fresh(7);
    post_in(1, 1, 8192);
    post_in(2, 1, 8192);
    wait_ns(3000.0);

    // link_tx held from t0 until the end, the two bursts asked for at once
    usbd_tb.host.response_timeout = 20000.0;
    usbd_tb.host.in_ignore[5] = 1'b1;
    usbd_tb.host.in_ignore[7] = 1'b1;
    usbd_tb.link.tx_hold = 1'b1;
    start = $realtime;
    usbd_tb.host.in_read(4, 8, 8);
    usbd_tb.host.in_read(6, 8, 8);
    wait_ns(start + 8000.0 - $realtime);
    first_acked = $realtime;
    usbd_tb.host.send_tp(5, 1'b1, SUB_ACK, 1'b0, 5'd1, 5'd0);
    wait_ns(start + 9500.0 - $realtime);
    usbd_tb.fw.simple_command(OP_EP_DISABLE, 3);
    wait_ns(start + 11000.0 - $realtime);
    configure(3, 7, 1'b1, EP_BULK, 4);
    usbd_tb.host.in_ignore[7] = 1'b1;
    wait_ns(start + 12500.0 - $realtime);
    second_acked = $realtime;
    usbd_tb.host.send_tp(7, 1'b1, SUB_ACK, 1'b0, 5'd1, 5'd0);
    wait_ns(start + 14000.0 - $realtime);
    usbd_tb.fw.simple_command(OP_EP_HALT, 3);
    wait_ns(start + 17000.0 - $realtime);
    if (usbd_tb.link.last_tx_word_time > start + 10.0) begin
      fail($sformatf("bench: %s: link_tx took a word while held", what));
    end
    usbd_tb.link.tx_hold = 1'b0;
    opened = $realtime;

    // one answer on each endpoint: NRDY or STALL on 5, STALL on 7
    wait_ns(1.0);
    while ((tp_on(first_acked, 1'b1, 5) < 0 || tp_on(second_acked, 1'b1, 7) < 0) && $realtime - opened < 20000.0 &&
           !stop_requested) begin
      #20;
    end
    usbd_tb.host.wait_in(4, 20000.0, what);
    usbd_tb.host.wait_in(6, 20000.0, what);
    wait_ns(1000.0);
    first_answers = tp_count(first_acked, 1'b1, 5, SUB_NRDY, others) + others;
    at = tp_on(first_acked, 1'b1, 5);
    if (first_answers != 1) begin
      fail($sformatf("%s: %0d answers on IN endpoint 5 to the ACK at %0.1f ns, expected one NRDY or STALL", what,
                     first_answers, first_acked));
    end else if (tp_words[at][35:32] != SUB_NRDY && tp_words[at][35:32] != SUB_STALL) begin
      fail($sformatf("%s: IN endpoint 5 answered by %s, expected NRDY or STALL", what, tp_text(tp_words[at])));
    end
    second_answers = tp_count(second_acked, 1'b1, 7, SUB_STALL, others);
    if (second_answers != 1 || others != 0) begin
      fail($sformatf("%s: %0d STALLs and %0d other answers on IN endpoint 7 to the ACK at %0.1f ns, expected one STALL",
                     what, second_answers, others, second_acked));
    end
    if (first_answers == 1 && second_answers == 1 && others == 0) begin
      note($sformatf("%s: %s, then %s", what, tp_text(tp_words[at]),
                     tp_text(tp_words[tp_on(second_acked, 1'b1, 7)])));
    end

    usbd_tb.host.response_timeout = 5000.0;
    usbd_tb.fw.simple_command(OP_EP_DISABLE, 3);
    wait_ns(1000.0);
    usbd_tb.host.in_ignore[5] = 1'b0;
    usbd_tb.host.in_ignore[7] = 1'b0;
    drain(20000.0, what);
    tp_watching = 1'b0;
  endtask

  // Two ACKs for endpoint 0 IN wait for room behind a full transmit queue,
  // in a control read without a TRB, and a setup packet follows. Each ACK
  // gets its NRDY or STALL ahead of the setup packet's ACK.
  task automatic test_owed_setup();
    packet_t p;
    bytes_t data;
    bit stalled = 0;
    bit [3:0] outcome = '0;
    realtime start = 0.0;
    realtime first_acked = 0.0;
    realtime setup_sent = 0.0;
    int setup_at = -1;
    int nrdys = 0;
    int stalls = 0;
    int others = 0;
    int late = 0;
    string what = "two ACKs for endpoint 0 IN behind a full transmit queue, then a setup packet";
    if (!brought_up) begin
      bring_up();
    end
    begin_case(what);
    fresh_context(1, 4, 1'b1, 8);
    fresh_context(2, 6, 1'b1, 8);
    post_in(1, 1, 8192);
    post_in(2, 1, 8192);
    usbd_tb.host.setup(setup_bytes(8'hc0, 8'h06, 16'h0100, 16'd2048), stalled);
    wait_ns(3000.0);

    // link_tx held from t0, the two bursts asked for at once
    usbd_tb.host.response_timeout = 20000.0;
    usbd_tb.host.in_ignore[0] = 1'b1;
    usbd_tb.host.control_active = 1'b1;
    usbd_tb.link.tx_hold = 1'b1;
    start = $realtime;
    usbd_tb.host.in_read(4, 8, 8);
    usbd_tb.host.in_read(6, 8, 8);
    wait_ns(start + 8000.0 - $realtime);
    first_acked = $realtime;
    usbd_tb.host.send_tp(0, 1'b1, SUB_ACK, 1'b0, 5'd1, 5'd0);
    wait_ns(1000.0);
    usbd_tb.host.send_tp(0, 1'b1, SUB_ACK, 1'b0, 5'd1, 5'd0);
    wait_ns(1000.0);
    data = setup_bytes(8'h40, 8'h01, 16'h5678, 16'd0);
    p = empty_packet();
    p.word0 = dp_word0(usbd_tb.host.dev_addr, 5'd0, 1'b0, 1'b0, 4'd0, 1'b1, 16'd8);
    p.word1 = '0;
    p.data = data;
    setup_sent = $realtime;
    usbd_tb.link.send_dp(p);
    wait_ns(start + 12500.0 - $realtime);
    if (usbd_tb.link.last_tx_word_time > start + 10.0) begin
      fail($sformatf("bench: %s: link_tx took a word while held", what));
    end
    usbd_tb.link.tx_hold = 1'b0;

    // both answers on endpoint 0 IN, then the setup packet's ACK
    wait_tp(setup_sent, SUB_ACK, 1'b0, 0, 20000.0, setup_at);
    usbd_tb.host.wait_in(4, 20000.0, what);
    usbd_tb.host.wait_in(6, 20000.0, what);
    wait_ns(1000.0);
    if (setup_at < 0) begin
      fail($sformatf("%s: no ACK for the setup packet in 20 us after link_tx_ready rose", what));
    end else begin
      if (tp_words[setup_at][38] || tp_words[setup_at][57:53] != 5'd1 || tp_words[setup_at][52:48] != 5'd1) begin
        fail($sformatf("%s: setup packet answered by %s, expected ACK seq 1 nump 1", what,
                       tp_text(tp_words[setup_at])));
      end
      usbd_tb_model::setup_delivered(data);
      foreach (tp_words[i]) begin
        if (tp_times[i] >= first_acked && tp_words[i][39] && tp_words[i][43:40] == 4'd0 &&
            tp_times[i] > tp_times[setup_at]) begin
          late++;
        end
      end
    end
    nrdys = tp_count(first_acked, 1'b1, 0, SUB_NRDY, others);
    stalls = tp_count(first_acked, 1'b1, 0, SUB_STALL, others);
    others -= nrdys;
    if (nrdys + stalls != 2 || others != 0 || late != 0) begin
      fail($sformatf("%s: %0d NRDYs, %0d STALLs and %0d other answers on IN endpoint 0 for two ACKs, %0d after the setup's ACK",
                     what, nrdys, stalls, others, late));
    end

    // the new control transfer has no data stage
    usbd_tb.host.response_timeout = 5000.0;
    usbd_tb.host.in_ignore[0] = 1'b0;
    in_host_fresh(0);
    out_host_fresh(0);
    usbd_tb.host.control_active = 1'b0;
    fork
      usbd_tb.host.status_stage(1'b1, outcome);
      begin
        wait_ns(400.0);
        usbd_tb.fw.simple_command(OP_CTRL_STATUS, 0);
      end
    join
    if (outcome != SUB_ACK) begin
      fail($sformatf("%s: status stage ended with subtype %0d", what, outcome));
    end
    drain(20000.0, what);
    tp_watching = 1'b0;
  endtask

  // first word of the host's next data packet on one OUT endpoint
  realtime stream_first = 0.0;
  int stream_ep = -1;
  bit rx_at_start = 1;

  always @(posedge usbd_tb.link_clk) begin
    if (!usbd_tb.link_rst_n) begin
      rx_at_start = 1'b1;
    end else if (usbd_tb.link_rx_valid && usbd_tb.link_rx_ready) begin
      if (rx_at_start && stream_ep >= 0 && usbd_tb.link_rx_data[4:0] == TYPE_DP && !usbd_tb.link_rx_data[39] &&
          usbd_tb.link_rx_data[43:40] == 4'(stream_ep)) begin
        stream_first = $realtime;
        stream_ep = -1;
      end
      rx_at_start = usbd_tb.link_rx_last;
    end
  end

  // The host sends count packets of 1,024 bytes as its credit allows. The
  // time runs from the first word of the first packet to the last ACK.
  task automatic out_stream(int ep, int count, string what, output realtime elapsed);
    int acks = 0;
    realtime last = 0.0;
    acks = usbd_tb.host.out_acks[ep];
    stream_first = 0.0;
    stream_ep = ep;
    send_out(ep, count, 1024);
    do_wait_for("out_acks", ep, acks + count, 150000.0, what);
    for (int i = tp_words.size() - 1; i >= 0 && last == 0.0; i--) begin
      if (tp_words[i][35:32] == SUB_ACK && !tp_words[i][39] && tp_words[i][43:40] == 4'(ep)) begin
        last = tp_times[i];
      end
    end
    if (stream_first == 0.0 || last < stream_first) begin
      fail($sformatf("bench: %s: no first data packet or last ACK on endpoint %0d to time", what, ep));
    end
    elapsed = last - stream_first;
    stream_ep = -1;
  endtask

  // OUT packets into one TRB of 60 packets, then six packets of another
  // endpoint fill the no-TRB class and the first endpoint gets a second
  // such TRB. It can drain, so its packets keep the link's rate either way.
  bit write_jitter = 0;

  task automatic test_drain_large_trb();
    realtime elapsed = 0.0;
    real percent = 0.0;
    int acks = 0;
    int zero_nump = 0;
    string what = "OUT packets into one large TRB beside packets waiting for a TRB";
    if (!brought_up) begin
      bring_up();
    end
    begin_case(what);
    fresh_context(1, 2, 1'b0, 8);
    fresh_context(3, 4, 1'b0, 8);
    write_jitter = 1'b1;
    fork
      begin
        while (write_jitter) begin
          usbd_tb.axi.b_latency = $urandom_range(10, 2);
          @(posedge usbd_tb.fabric_clk);
        end
        usbd_tb.axi.b_latency = 4;
      end
    join_none

    post_out(1, 1, 61440);
    wait_ns(1000.0);
    out_stream(2, 60, "60 OUT packets into one TRB", elapsed);
    note($sformatf("%s: 60 packets in %0.1f ns alone, %0.1f%% of the link's rate", what, elapsed,
                   60 * 416.0 / elapsed * 100.0));

    // six packets fill the no-TRB class
    acks = usbd_tb.host.out_acks[4];
    usbd_tb.host.out_window[4] = 8;
    send_out(4, 8, 1024);
    wait_until_quiet("out_acks", 4, 1000.0, 10000.0);
    if (usbd_tb.host.out_acks[4] - acks != 6) begin
      fail($sformatf("%s: %0d of 8 packets without a TRB acknowledged, expected the 6 of the no-TRB class", what,
                     usbd_tb.host.out_acks[4] - acks));
    end

    // 95% of one packet per 416 ns (130 link words) leaves three packet times for the ACK turnarounds
    post_out(1, 1, 61440);
    wait_ns(1000.0);
    zero_nump = usbd_tb.host.out_zero_nump[2];
    out_stream(2, 60, "60 OUT packets into one TRB beside the full no-TRB class", elapsed);
    percent = 60 * 416.0 / elapsed * 100.0;
    if (percent < 95.0) begin
      fail($sformatf("%s: 60 packets in %0.1f ns, %0.1f%% of the link's rate, expected 95%% (%0d ACKs with nump 0)", what,
                     elapsed, percent, usbd_tb.host.out_zero_nump[2] - zero_nump));
    end else begin
      note($sformatf("%s: 60 packets in %0.1f ns beside the full no-TRB class, %0.1f%% of the link's rate", what,
                     elapsed, percent));
    end

    // the waiting packets drain once their TRBs are posted
    post_out(3, 8, 1024);
    usbd_tb.host.wait_out(4, 20000.0, "packets without a TRB once their TRBs are posted");
    drain(20000.0, what);
    write_jitter = 1'b0;
    tp_watching = 1'b0;
  endtask

  task automatic call(int kind, int a = 0, int b = 0, int c = 0, int d = 0, int e = 0, int f = 0,
                      realtime x = 0.0, realtime y = 0.0, string text = "");
    int ticket = 0;
    request_kind = kind;
    request_value = '{a, b, c, d, e, f};
    request_time = '{x, y};
    request_text = text;
    requests_made++;
    ticket = requests_made;
    // A wait on an expression becomes a trigger of its own at each of the
    // 300 inlined calls, and Verilator evaluates them all at every time step.
    // Waiting for the count to change keeps one trigger for all of them.
    while (requests_done < ticket) begin
      @(requests_done);
    end
  endtask

  initial begin
    forever begin
      wait (requests_made > requests_done);
      case (request_kind)
        DO_CONFIGURE: do_configure(request_value[0], request_value[1], request_value[2][0], request_value[3][1:0],
                                   request_value[4], request_value[5]);
        DO_GIVE_IN: do_give_in(request_value[0], request_value[1], request_value[2][0], request_value[3],
                               result_address);
        DO_GIVE_OUT: do_give_out(request_value[0], request_value[1], request_value[2][0], request_value[3],
                                 result_address);
        DO_POST_IN: do_post_in(request_value[0], request_value[1], request_value[2], request_value[3][0]);
        DO_POST_OUT: do_post_out(request_value[0], request_value[1], request_value[2], request_value[3][0]);
        DO_SEND_OUT: do_send_out(request_value[0], request_value[1], request_value[2]);
        DO_WAIT_EVENTS: do_wait_events(request_time[0]);
        DO_DRAIN: do_drain(request_time[0], request_text, request_value[0]);
        DO_WAIT_UNTIL_QUIET: do_wait_until_quiet(request_text, request_value[0], request_time[0], request_time[1]);
        DO_WAIT_FOR: do_wait_for(request_text, request_value[0], request_value[1], request_time[0],
                                 $sformatf("%s", request_text));
        DO_RESTART_CONTEXT: do_restart_context(request_value[0], request_value[1], request_value[2][0],
                                               request_value[3][1:0], request_value[4]);
        DO_CENSUS_BASELINE: do_census_baseline();
        DO_CENSUS_CHECK: do_census_check(request_text);
        DO_CONTROL_WRITE: do_control_write(request_value[0]);
        DO_CONTROL_READ: do_control_read(request_value[0]);
        DO_RAW_TP: do_raw_tp(7'(request_value[0]), 4'(request_value[1]), request_value[2][0], request_value[3]);
        DO_RAW_DP: do_raw_dp(7'(request_value[0]), 5'(request_value[1]), request_value[2], request_value[3]);
        DO_PULSE_RESET: do_pulse_reset(request_value[0], request_time[0]);
        DO_WAIT_MID_PACKET: do_wait_mid_packet(request_time[0]);
        DO_TRAFFIC_EVERYWHERE: do_traffic_everywhere(request_text);
        DO_CONFIGURE_FOUR: do_configure_four();
        DO_CORE_PULSE: do_core_pulse(request_time[0], request_value[0][0], request_value[1][0], held_address);
        DO_FETCH_BESIDE_CONFIG: do_fetch_beside_config(request_value[0], request_value[1], request_value[2]);
        default: fail($sformatf("bench: no helper %0d", request_kind));
      endcase
      requests_done++;
    end
  end

  task automatic configure(int ctx, int ep, bit dir, bit [1:0] kind, int burst, int ring_log2 = 8);
    call(DO_CONFIGURE, ctx, ep, dir, kind, burst, ring_log2);
  endtask

  task automatic give_in(int ctx, int length, bit ioc, int align, output bit [63:0] address);
    call(DO_GIVE_IN, ctx, length, ioc, align);
    address = result_address;
  endtask

  task automatic give_out(int ctx, int length, bit ioc, int align, output bit [63:0] address);
    call(DO_GIVE_OUT, ctx, length, ioc, align);
    address = result_address;
  endtask

  task automatic post_in(int ctx, int count, int length, bit ioc = 1'b1);
    call(DO_POST_IN, ctx, count, length, ioc);
  endtask

  task automatic post_out(int ctx, int count, int length, bit ioc = 1'b1);
    call(DO_POST_OUT, ctx, count, length, ioc);
  endtask

  task automatic send_out(int ep, int count, int length);
    call(DO_SEND_OUT, ep, count, length);
  endtask

  task automatic wait_events(realtime limit);
    call(DO_WAIT_EVENTS, 0, 0, 0, 0, 0, 0, limit);
  endtask

  task automatic drain(realtime limit, string what, int held = -1);
    call(DO_DRAIN, held, 0, 0, 0, 0, 0, limit, 0.0, what);
  endtask

  task automatic wait_until_quiet(string name, int index, realtime quiet, realtime limit);
    call(DO_WAIT_UNTIL_QUIET, index, 0, 0, 0, 0, 0, quiet, limit, name);
  endtask

  task automatic wait_for(string name, int index, int value, realtime limit, string what);
    call(DO_WAIT_FOR, index, value, 0, 0, 0, 0, limit, 0.0, name);
  endtask

  task automatic restart_context(int ctx, int ep, bit dir, bit [1:0] kind, int burst);
    call(DO_RESTART_CONTEXT, ctx, ep, dir, kind, burst);
  endtask

  task automatic census_baseline();
    call(DO_CENSUS_BASELINE);
  endtask

  task automatic census_check(string what);
    call(DO_CENSUS_CHECK, 0, 0, 0, 0, 0, 0, 0.0, 0.0, what);
  endtask

  task automatic control_write(int length);
    call(DO_CONTROL_WRITE, length);
  endtask

  task automatic control_read(int length);
    call(DO_CONTROL_READ, length);
  endtask

  task automatic raw_tp(bit [6:0] address, bit [3:0] subtype, bit dir, int ep);
    call(DO_RAW_TP, address, subtype, dir, ep);
  endtask

  task automatic raw_dp(bit [6:0] address, bit [4:0] kind, int ep, int length);
    call(DO_RAW_DP, address, kind, ep, length);
  endtask

  task automatic pulse_reset(int which, realtime width);
    call(DO_PULSE_RESET, which, 0, 0, 0, 0, 0, width);
  endtask

  task automatic wait_mid_packet(realtime limit);
    call(DO_WAIT_MID_PACKET, 0, 0, 0, 0, 0, 0, limit);
  endtask

  task automatic traffic_everywhere(string what);
    call(DO_TRAFFIC_EVERYWHERE, 0, 0, 0, 0, 0, 0, 0.0, 0.0, what);
  endtask

  task automatic configure_four();
    call(DO_CONFIGURE_FOUR);
  endtask

  task automatic core_pulse(realtime width, bit cut_packet, bit hold_tx = 1'b0, bit [63:0] address = '0);
    held_address = address;
    call(DO_CORE_PULSE, cut_packet, hold_tx, 0, 0, 0, 0, width);
  endtask

  task automatic fetch_beside_config(int out_ctx, int in_ctx, int delay);
    call(DO_FETCH_BESIDE_CONFIG, out_ctx, in_ctx, delay);
  endtask

  // +test=a,b runs test b on the device that test a left
  task automatic run_test(string name);
    string part = "";
    for (int i = 0; i <= name.len(); i++) begin
      if (i == name.len() || name[i] == ",") begin
        run_part(part);
        part = "";
      end else begin
        part = {part, name.substr(i, i)};
      end
    end
    drain(20000.0, "end of run");
  endtask

  task automatic run_part(string name);
    case (name)
      "basic": test_basic();
      "workload": test_workload();
      "retries": test_retries();
      "slots": test_slots();
      "reuse": test_reuse();
      "gating": test_gating();
      "reset_link": test_reset_link();
      "reset_fabric": test_reset_fabric();
      "reset_core": test_reset_core();
      "commands": test_commands();
      "protocol": test_protocol();
      "park": test_park();
      "in_ack": test_in_ack();
      "flush_config": test_flush_parked(2, 1'b0);
      "flush_disable_config": test_flush_parked(2, 1'b1);
      "flush_config_control": test_flush_parked(0, 1'b0);
      "flush_disable_control": test_flush_parked(0, 1'b1);
      "flush_setup": test_flush_setup();
      "park_zero_length": test_park_zero_length();
      "park_control": test_park_control(3, 6);
      "park_control_alone": test_park_control(0, 9);
      "park_drain_class": test_park_drain_class();
      "in_control_slot": test_in_control_slot();
      "out_control_slot": test_out_control_slot();
      "erdy_after_copy": test_erdy_after_copy(1'b0);
      "erdy_after_zero_copy": test_erdy_after_copy(1'b1);
      "zero_beside_parked": test_zero_beside_parked();
      "zero_reserve": test_zero_reserve();
      "fabric_taken": test_fabric_taken();
      "cut_event": test_cut_event();
      "cut_write": test_cut_write();
      "core_close": test_core_close();
      "retry_full": test_retry_full();
      "retry_behind": test_retry_behind();
      "owed_halt": test_owed_answer(OWED_HALT);
      "owed_clear_halt": test_owed_answer(OWED_CLEAR_HALT);
      "owed_config": test_owed_answer(OWED_CONFIG);
      "owed_disable": test_owed_answer(OWED_DISABLE);
      "drain_beside_waiting": test_drain_beside_waiting();
      "owed_several_halted": test_owed_several_halted();
      "owed_rebind_halt": test_owed_rebind_halt();
      "owed_setup": test_owed_setup();
      "drain_large_trb": test_drain_large_trb();
      default: fail($sformatf("no test named %s", name));
    endcase
  endtask

endmodule
