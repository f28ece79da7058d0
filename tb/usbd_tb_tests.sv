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

  // bring-up and helpers
  task automatic bring_up(bit [6:0] address = 7'd5, int event_log2 = 12);
    usbd_tb.fw.setup_event_ring(event_log2);
    usbd_tb.fw.reg_write(REG_DEVADDR, 32'(address));
    usbd_tb.host.dev_addr = address;
    usbd_tb.fw.reg_write(REG_CTRL, 32'h1);
    usbd_tb.fw.interrupts_on = 1'b1;
    usbd_tb.fw.irq_check_on = 1'b1;
    usbd_tb.fw.ep_config(0, 0, 1'b0, EP_CONTROL, 1, 6);
  endtask

  task automatic do_configure(int ctx, int ep, bit dir, bit [1:0] kind, int burst, int ring_log2 = 8);
    if (ctx != 0 && usbd_tb_model::contexts[ctx].configured) begin
      bit was_loose = 0;
      was_loose = usbd_tb_model::loose[ctx];
      usbd_tb_model::drop_context(ctx);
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

  task automatic do_wait_events(realtime limit);
    realtime start = 0.0;
    start = $realtime;
    while (usbd_tb_model::expected_outstanding() > 0 && $realtime - start < limit && !stop_requested) begin
      #20;
    end
  endtask

  task automatic do_drain(realtime limit, string what);
    usbd_tb.host.wait_idle(limit, what);
    do_wait_events(limit);
    if (usbd_tb_model::expected_outstanding() > 0 && !stop_requested) begin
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
    // three contexts.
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
    drain(20000.0, "ERDYs in turn");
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

    // mid-traffic with AXI addresses pending and a packet cut off
    post_out(1, 8, 1024);
    post_in(2, 8, 1024);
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
    bit watching = 0;
    int reads = 0;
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
    watching = 1'b1;
    fork
      while (watching) begin
        @(posedge usbd_tb.fabric_clk);
        if (usbd_tb.axi_arvalid && usbd_tb.axi_arready && usbd_tb.axi_arid == ID_PAYLOAD_READ &&
            usbd_tb.axi_araddr == address) begin
          reads++;
        end
      end
    join_none
    usbd_tb.host.in_cancel(2);
    usbd_tb.fw.simple_command(OP_EP_DISABLE, 2);
    wait_ns(300.0);
    usbd_tb.axi.hold_reads = 1'b0;
    post_in(4, 2, 64, 1'b0);
    usbd_tb.host.in_read(4, 2, 2);
    drain(20000.0, "prefetch beside a disable");
    watching = 1'b0;
    if (reads != 0) begin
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

  task automatic call(int kind, int a = 0, int b = 0, int c = 0, int d = 0, int e = 0, int f = 0,
                      realtime x = 0.0, realtime y = 0.0, string text = "");
    int ticket = 0;
    request_kind = kind;
    request_value = '{a, b, c, d, e, f};
    request_time = '{x, y};
    request_text = text;
    requests_made++;
    ticket = requests_made;
    wait (requests_done >= ticket);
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
        DO_DRAIN: do_drain(request_time[0], request_text);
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

  task automatic drain(realtime limit, string what);
    call(DO_DRAIN, 0, 0, 0, 0, 0, 0, limit, 0.0, what);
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

  task automatic run_test(string name);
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
      default: fail($sformatf("no test named %s", name));
    endcase
    drain(20000.0, "end of run");
  endtask

endmodule
