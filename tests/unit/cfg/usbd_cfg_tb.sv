`timescale 1ns/1ps

module usbd_cfg_tb;
  import usbd_pkg::*;

  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  always #0.4 clk = ~clk;
  always #0.625 fabric_clk = ~fabric_clk;

  // The decoder's ports connect by name. flush and fabric_flush are driven
  // as the reset controller drives them, for a decoder that takes them.
  logic rst = 1'b1;
  logic flush = 1'b0;
  logic [NUM_REGIONS-1:0] region_en;
  logic [NUM_REGIONS-1:0] wake;
  logic ep_cfg_valid;
  logic ep_cfg_ready;
  ep_cfg_t ep_cfg;
  logic ring_cfg_valid;
  logic ring_cfg_ready;
  ring_cfg_t ring_cfg;
  logic evt_valid;
  logic evt_ready;
  evt_t evt;
  logic [6:0] dev_addr;
  logic [63:4] evt_base;
  logic [3:0] evt_size_log2;
  logic [15:0] evt_deq;
  logic [15:0] evt_enq;
  logic [1:0] link_ustate;
  logic [15:0] drop_count = 16'h0;
  logic fabric_srst = 1'b1;
  logic fabric_close = 1'b0;
  logic fabric_flush = 1'b0;
  logic fabric_core_reset = 1'b1;
  logic fabric_quiet;
  logic cmd_tvalid;
  logic cmd_tready;
  logic [31:0] cmd_tdata;
  logic cmd_tlast;
  logic irq;

  usbd_cfg dut (.*);

  int cycle = 0;
  int errors = 0;
  string test_name;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR @%0d: %s", cycle, message);
  endfunction

  // receivers of the three hand-offs, each record numbered in arrival order
  typedef struct {
    int order;
    ring_cfg_t ring;
  } ring_rec_t;

  typedef struct {
    int order;
    ep_cfg_t ep;
  } ep_rec_t;

  ring_rec_t rings [$];
  ep_rec_t eps [$];
  logic [127:0] events [$];
  int order = 0;
  int ready_percent = 70;
  bit hold_events = 0;
  bit gate_random = 0;

  always @(negedge clk) begin
    // the region enable moves only here, so that the receivers see what the
    // decoder sees at the next edge
    if (gate_random) region_en[REG_TXN] = $urandom_range(1);
    if (rst) begin
      ep_cfg_ready = 1'b0;
      ring_cfg_ready = 1'b0;
      evt_ready = 1'b0;
    end else begin
      ep_cfg_ready = ($urandom_range(99) < ready_percent);
      ring_cfg_ready = ($urandom_range(99) < ready_percent);
      evt_ready = !hold_events && ($urandom_range(99) < ready_percent);
      if (ep_cfg_valid && ep_cfg_ready && region_en[REG_TXN]) begin
        ep_rec_t r;
        r.order = order++;
        r.ep = ep_cfg;
        eps.push_back(r);
      end
      if (ring_cfg_valid && ring_cfg_ready && region_en[REG_TXN]) begin
        ring_rec_t r;
        r.order = order++;
        r.ring = ring_cfg;
        rings.push_back(r);
      end
      if (evt_valid && evt_ready && region_en[REG_TXN]) begin
        events.push_back(evt);
      end
    end
  end

  // no unknown control output after reset
  always @(negedge clk) begin
    if (!rst && $isunknown({wake, ep_cfg_valid, ring_cfg_valid, evt_valid, dev_addr, evt_size_log2, evt_deq}))
      fail("unknown control output");
    if (!rst && ep_cfg_valid && $isunknown(ep_cfg)) fail("unknown ep_cfg");
    if (!rst && ring_cfg_valid && $isunknown(ring_cfg)) fail("unknown ring_cfg");
    if (!rst && evt_valid && $isunknown(evt)) fail("unknown event");
  end

  always @(negedge fabric_clk) begin
    if (!fabric_srst && $isunknown({cmd_tready, irq, fabric_quiet})) fail("unknown fabric output");
  end

  // command stream, with random gaps between words
  int gap_percent = 30;
  int words_sent = 0;

  task automatic send(input logic [31:0] words [$]);
    foreach (words[i]) begin
      while ($urandom_range(99) < gap_percent) @(negedge fabric_clk);
      @(negedge fabric_clk);
      cmd_tvalid = 1'b1;
      cmd_tdata = words[i];
      cmd_tlast = (i == words.size() - 1);
      @(posedge fabric_clk);
      while (!cmd_tready) @(posedge fabric_clk);
      words_sent++;
      @(negedge fabric_clk);
      cmd_tvalid = 1'b0;
      cmd_tdata = 'x;
      cmd_tlast = 1'bx;
    end
  endtask

  function automatic logic [31:0] w0(input int opcode, input int ctx, input int args);
    return {4'(opcode), 4'(ctx), 24'(args)};
  endfunction

  task automatic reg_write(input int offset, input logic [31:0] value);
    send('{w0(1, 0, offset), value});
  endtask

  task automatic reg_read(input int offset, input int tag);
    send('{w0(2, 0, (tag << 16) | offset)});
  endtask

  task automatic ep_config(input int ctx, input int ep, input int dir, input int kind, input int burst,
                           input longint base, input int size_log2);
    send('{w0(3, ctx, (ep << 20) | (dir << 19) | (kind << 17) | ((burst - 1) << 12)),
           base[31:0], base[63:32], 32'(size_log2)});
  endtask

  task automatic settle();
    int quiet;
    if (hold_events) begin
      repeat (300) @(negedge clk);
      return;
    end
    quiet = 0;
    while (quiet < 40) begin
      @(negedge clk);
      if (wake == '0 && !evt_valid && !ring_cfg_valid && !ep_cfg_valid) quiet++;
      else quiet = 0;
    end
  endtask

  function automatic logic [127:0] take_event();
    if (events.size() == 0) begin
      fail("event missing");
      return '0;
    end
    return events.pop_front();
  endfunction

  task automatic expect_value(input int offset, input int tag, input logic [31:0] value);
    logic [127:0] e;
    reg_read(offset, tag);
    settle();
    e = take_event();
    if (e[7:0] != EVT_REG_VALUE || e[31:16] != 16'(tag) || e[55:32] != 24'(offset) || e[95:64] != value)
      fail($sformatf("read of %h: event %h, expected value %h tag %0d", offset, e, value, tag));
  endtask

  task automatic expect_error(input string what, input int reason);
    logic [127:0] e;
    settle();
    e = take_event();
    if (e[7:0] != EVT_CMD_ERROR || e[55:32] != 24'(reason))
      fail($sformatf("%s: event %h, expected CMD_ERROR reason %0d", what, e, reason));
  endtask

  // tests

  task automatic test_registers();
    int errors_before;
    reg_write(12'h000, 32'h0000_005a);
    reg_write(12'h004, 32'h0000_0001);
    reg_write(12'h008, 32'h1234_5670);
    reg_write(12'h00c, 32'h0000_00ab);
    reg_write(12'h010, 32'h0000_0006);
    reg_write(12'h014, 32'h0000_0003);
    settle();
    if (dev_addr != 7'h5a) fail("DEVADDR");
    if (evt_base != 60'h0000_00ab_1234_567) fail("EVT_BASE");
    if (evt_size_log2 != 4'd6 || evt_deq != 16'd3) fail("EVT_SIZE or EVT_DEQ");
    evt_enq = 16'd9;
    link_ustate = 2'd2;
    expect_value(12'h000, 1, 32'h5a);
    expect_value(12'h004, 2, 32'h1);
    expect_value(12'h008, 3, 32'h1234_5670);
    expect_value(12'h00c, 4, 32'hab);
    expect_value(12'h010, 5, 32'h6);
    expect_value(12'h014, 6, 32'h3);
    expect_value(12'h018, 7, 32'h9);
    expect_value(12'h01c, 8, 32'h2);
    expect_value(12'h020, 9, 32'h0);

    // refused writes and reads
    errors_before = errors;
    reg_write(12'h018, 32'h1);
    expect_error("write to EVT_ENQ", 3);
    reg_write(12'h008, 32'h1234_5678);
    expect_error("unaligned event ring base", 3);
    reg_write(12'h010, 32'h0000_000d);
    expect_error("event ring size 13", 3);
    reg_read(12'h024, 10);
    expect_error("read past the registers", 3);
    reg_read(12'h002, 11);
    expect_error("unaligned read", 3);
    expect_value(12'h020, 12, 32'h0005_0000);
    if (evt_size_log2 != 4'd6 || evt_base != 60'h0000_00ab_1234_567) fail("refused write changed a register");

    // event ring full flag
    evt_enq = 16'd2;
    expect_value(12'h01c, 13, 32'h0000_0102);
  endtask

  task automatic test_commands();
    int i;
    ep_config(1, 3, 1, 2, 4, 64'h0000_0012_3456_7890, 5);
    ep_config(0, 0, 0, 0, 1, 64'h0000_0000_0000_1000, 4);
    send('{w0(5, 1, 16'h0013)});
    send('{w0(6, 1, 0)});
    send('{w0(7, 1, 0)});
    send('{w0(8, 0, 0)});
    send('{w0(4, 1, 0)});
    settle();
    if (events.size() != 0) fail($sformatf("%0d unexpected events", events.size()));
    if (rings.size() != 4 || eps.size() != 5) begin
      fail($sformatf("%0d ring and %0d endpoint hand-offs, expected 4 and 5", rings.size(), eps.size()));
    end else begin
      // configuration: ring before endpoint
      if (rings[0].ring.op != RINGOP_CONFIG || rings[0].ring.ctx != 4'd1 || rings[0].ring.size_log2 != 4'd5
          || rings[0].ring.base != 60'h0000_0012_3456_789)
        fail("EP_CONFIG ring");
      if (eps[0].ep.op != EPOP_CONFIG || eps[0].ep.ctx != 4'd1 || eps[0].ep.ep_num != 4'd3 || eps[0].ep.dir != 1'b1
          || eps[0].ep.ep_type != 2'd2 || eps[0].ep.max_burst != 5'd3)
        fail("EP_CONFIG endpoint");
      if (rings[0].order > eps[0].order) fail("EP_CONFIG: endpoint before ring");
      // context 0 sets only its ring
      if (rings[1].ring.ctx != 4'd0 || rings[1].order < eps[0].order) fail("EP_CONFIG of context 0");
      if (rings[2].ring.op != RINGOP_DOORBELL || rings[2].ring.ctx != 4'd1 || rings[2].ring.enq != 16'h0013)
        fail("DOORBELL");
      if (eps[1].ep.op != EPOP_HALT || eps[2].ep.op != EPOP_CLEAR_HALT) fail("halt and clear halt");
      if (eps[3].ep.op != EPOP_CTRL_STATUS || eps[3].ep.ctx != 4'd0) fail("CTRL_STATUS");
      // disable: endpoint before ring
      if (eps[4].ep.op != EPOP_DISABLE || rings[3].ring.op != RINGOP_DISABLE || eps[4].order > rings[3].order)
        fail("EP_DISABLE order");
    end

    // malformed and refused commands
    send('{w0(9, 0, 0)});
    expect_error("unknown opcode", 1);
    send('{w0(0, 0, 0), 32'h1});
    expect_error("opcode 0", 1);
    send('{w0(1, 0, 0)});
    expect_error("short REG_WRITE", 2);
    send('{w0(5, 1, 0), 32'h0});
    expect_error("long DOORBELL", 2);
    send('{w0(3, 2, 0), 32'h0, 32'h0, 32'h4, 32'h0, 32'h0});
    expect_error("six-word EP_CONFIG", 2);
    send('{w0(5, 1, 3)});
    expect_error("doorbell after disable", 4);
    send('{w0(6, 4, 0)});
    expect_error("halt of an unbound context", 4);
    send('{w0(4, 5, 0)});
    expect_error("disable of an unbound context", 4);
    send('{w0(8, 2, 0)});
    expect_error("CTRL_STATUS on context 2", 3);
    ep_config(2, 1, 0, 2, 1, 64'h1000, 3);
    expect_error("ring size 8 entries", 3);
    ep_config(2, 1, 0, 2, 1, 64'h1008, 4);
    expect_error("unaligned ring", 3);
    ep_config(2, 1, 0, 1, 1, 64'h1000, 4);
    expect_error("isochronous type", 3);
    ep_config(2, 0, 0, 2, 1, 64'h1000, 4);
    expect_error("endpoint 0 on context 2", 5);
    ep_config(2, 1, 0, 2, 1, 64'h1000, 4);
    ep_config(3, 1, 0, 3, 1, 64'h2000, 4);
    expect_error("endpoint 1 OUT bound twice", 5);
    ep_config(3, 1, 1, 3, 16, 64'h2000, 12);
    settle();
    if (events.size() != 0) fail("endpoint 1 IN refused");
    i = rings.size();
    if (i < 2 || rings[i-1].ring.ctx != 4'd3 || rings[i-1].ring.size_log2 != 4'd12) fail("endpoint 1 IN ring");
    if (eps[eps.size()-1].ep.max_burst != 5'd15) fail("max burst 16");

    // the command's first word comes back in the error event
    send('{w0(9, 7, 24'h123456)});
    settle();
    begin
      logic [127:0] e;
      e = take_event();
      if (e[11:8] != 4'd7 || e[31:16] != 16'h9712 || e[95:64] != 32'h9712_3456) fail($sformatf("error event %h", e));
    end
    expect_value(12'h020, 1, 32'h000f_0000);

    // contexts the block does not have, with nothing handed on
    i = rings.size() + eps.size();
    for (int c = NUM_EP; c < 16; c++) begin
      ep_config(c, 4, 0, 2, 1, 64'h3000, 4);
      expect_error($sformatf("EP_CONFIG on context %0d", c), 3);
      send('{w0(5, c, 1)});
      expect_error($sformatf("DOORBELL on context %0d", c), 3);
      send('{w0(6, c, 0)});
      expect_error($sformatf("EP_HALT on context %0d", c), 3);
      send('{w0(7, c, 0)});
      expect_error($sformatf("EP_CLEAR_HALT on context %0d", c), 3);
      send('{w0(4, c, 0)});
      expect_error($sformatf("EP_DISABLE on context %0d", c), 3);
    end
    if (rings.size() + eps.size() != i) fail("a command on a missing context was handed on");
  endtask

  task automatic test_irq();
    reg_write(12'h010, 32'h4);
    reg_write(12'h014, 32'h0);
    reg_write(12'h004, 32'h1);
    evt_enq = 16'd0;
    settle();
    repeat (10) @(negedge fabric_clk);
    if (irq) fail("irq with an empty event ring");
    evt_enq = 16'd3;
    repeat (6) @(negedge fabric_clk);
    if (!irq) fail("irq not raised");
    reg_write(12'h014, 32'h3);
    settle();
    repeat (6) @(negedge fabric_clk);
    if (irq) fail("irq not lowered by EVT_DEQ");
    evt_enq = 16'd5;
    repeat (6) @(negedge fabric_clk);
    if (!irq) fail("irq not raised again");
    reg_write(12'h004, 32'h0);
    settle();
    repeat (6) @(negedge fabric_clk);
    if (irq) fail("irq with CTRL[0] low");
  endtask

  // four answers wait in the decoder while events are held back, and the
  // commands behind them go on; a fifth answer holds the stream
  task automatic test_event_full();
    reg_write(12'h010, 32'h4);
    reg_write(12'h014, 32'h5);
    evt_enq = 16'd4;
    settle();
    hold_events = 1;
    reg_read(12'h000, 1);
    reg_read(12'h000, 2);
    reg_read(12'h000, 3);
    send('{w0(9, 0, 0)});
    reg_write(12'h014, 32'h4);
    settle();
    if (evt_deq != 16'd4) fail("EVT_DEQ write held behind four answers");
    reg_read(12'h004, 5);
    reg_read(12'h004, 6);
    reg_write(12'h014, 32'h7);
    settle();
    if (evt_deq != 16'd4) fail("command went past a full answer queue");
    hold_events = 0;
    settle();
    if (evt_deq != 16'd7) fail("EVT_DEQ write lost");
    if (events.size() != 6) fail($sformatf("%0d events, expected 6", events.size()));
    else begin
      if (events[0][31:16] != 16'd1 || events[1][31:16] != 16'd2 || events[2][31:16] != 16'd3
          || events[3][7:0] != EVT_CMD_ERROR || events[4][31:16] != 16'd5 || events[5][31:16] != 16'd6)
        fail("answers out of order");
    end
    events.delete();
    expect_value(12'h020, 7, 32'h0001_0000);
  endtask

  // hand-offs happen only while the transaction region is clocked
  task automatic test_gating();
    ready_percent = 100;
    region_en[REG_TXN] = 1'b0;
    send('{w0(5, 0, 0)});
    repeat (20) @(negedge clk);
    if (!wake[REG_TXN]) fail("no wake while an event waits");
    ep_config(4, 2, 1, 2, 1, 64'h4000, 4);
    repeat (40) @(negedge clk);
    if (rings.size() != 0 || eps.size() != 0 || events.size() != 0) fail("hand-off while the region is off");
    if (!wake[REG_TXN]) fail("no wake while a hand-off waits");
    region_en[REG_TXN] = 1'b1;
    settle();
    if (rings.size() != 1 || eps.size() != 1 || events.size() != 1) fail("hand-off lost while the region was off");
    gate_random = 1;
    for (int i = 0; i < 20; i++) send('{w0(5, 4, i)});
    @(negedge clk);
    gate_random = 0;
    region_en[REG_TXN] = 1'b1;
    settle();
    if (rings.size() != 21) fail($sformatf("%0d ring hand-offs, expected 21", rings.size()));
    for (int i = 1; i < rings.size(); i++) if (rings[i].ring.enq != 16'(i - 1)) fail("doorbell order");
    if (events.size() != 1) fail("unexpected events");
  endtask

  // back-to-back words into a full crossing, while the decoder waits
  task automatic test_backlog();
    ready_percent = 100;
    gap_percent = 0;
    ep_config(6, 5, 0, 2, 1, 64'h6000, 4);
    settle();
    region_en[REG_TXN] = 1'b0;
    fork
      for (int i = 0; i < 40; i++) send('{w0(5, 6, 100 + i)});
      begin
        repeat (300) @(negedge clk);
        region_en[REG_TXN] = 1'b1;
      end
    join
    settle();
    if (rings.size() != 41) fail($sformatf("%0d ring hand-offs, expected 41", rings.size()));
    for (int i = 1; i < rings.size(); i++) if (rings[i].ring.enq != 16'(99 + i)) fail("doorbell lost or out of order");
    if (events.size() != 0) fail("unexpected events");
  endtask

  // A fabric reset as the reset controller gives it: the reset asserted
  // between two fabric edges, the close from the first edge inside it, the
  // core's flush a few core cycles later and the fabric flush after that.
  // The command crossing is not touched by the core reset here.
  task automatic fabric_reset_pulse();
    #0.3;
    fabric_srst = 1'b1;
    @(posedge fabric_clk);
    #0.1;
    fabric_close = 1'b1;
    repeat (4) @(negedge clk);
    flush = 1'b1;
    repeat (4) @(negedge fabric_clk);
    fabric_flush = 1'b1;
    repeat (4) @(negedge clk);
    flush = 1'b0;
    repeat (4) @(negedge fabric_clk);
    fabric_srst = 1'b0;
    fabric_flush = 1'b0;
    fabric_close = 1'b0;
  endtask

  // fabric reset: the port is closed during it, a command cut short is
  // dropped, and commands after the reset work
  task automatic test_fabric_reset();
    reg_write(12'h000, 32'h11);
    fork
      send('{w0(1, 0, 12'h000), 32'h22});
      begin
        // reset between the two words of the REG_WRITE
        @(posedge fabric_clk iff (cmd_tvalid && cmd_tready && !cmd_tlast));
        fork
          fabric_reset_pulse();
          // ready falls at the first edge inside the reset
          begin
            @(posedge fabric_clk);
            for (int i = 0; i < 12; i++) begin
              @(negedge fabric_clk);
              if (cmd_tready) fail("cmd_tready high during the fabric reset");
            end
          end
        join
      end
    join_any
    wait (!fabric_srst);
    disable fork;
    @(negedge fabric_clk);
    cmd_tvalid = 1'b0;
    @(negedge fabric_clk);
    reg_write(12'h004, 32'h1);
    settle();
    if (dev_addr != 7'h11) fail("partial command took effect");
    expect_value(12'h004, 1, 32'h1);
    expect_value(12'h020, 2, 32'h0);
  endtask

  // Commands whose last word the port took k fabric edges before the fabric
  // reset still run, also behind a decoder that waits for answer room. Only
  // the command cut short is dropped.
  task automatic test_reset_keeps();
    int answers;
    reg_write(12'h010, 32'h4);
    settle();
    for (int k = 0; k < 4; k++) begin
      for (int held = 0; held < 2; held++) begin
        events.delete();
        answers = 0;
        hold_events = held;
        if (held) begin
          // four answers wait, so the decoder holds the next read and the
          // words behind it back up into the crossing
          for (int i = 0; i < 5; i++) begin
            reg_read(12'h010, 100 + i);
          end
          answers = 5;
        end
        reg_read(12'h000, 10 * k + held);
        answers++;
        @(negedge fabric_clk);
        repeat (k) @(posedge fabric_clk);
        fork
          send('{w0(1, 0, 12'h004), 32'h1});
          fabric_reset_pulse();
        join_any
        wait (!fabric_srst);
        disable fork;
        @(negedge fabric_clk);
        cmd_tvalid = 1'b0;
        hold_events = 0;
        settle();
        if (events.size() != answers) begin
          fail($sformatf("k %0d, held %0d: %0d answers, expected %0d", k, held, events.size(), answers));
        end else if (events[answers - 1][31:16] != 16'(10 * k + held)) begin
          fail($sformatf("k %0d, held %0d: last answer %h", k, held, events[answers - 1]));
        end
        events.delete();
        expect_value(12'h004, 1, 32'h0);
        expect_value(12'h020, 2, 32'h0);
      end
    end
  endtask

  // A core reset: the port closes, then the core reset clears both halves of
  // the crossing and what the decoder held. Nothing sent before runs after.
  task automatic test_core_reset();
    reg_write(12'h000, 32'h11);
    settle();
    hold_events = 1;
    for (int i = 0; i < 6; i++) begin
      reg_read(12'h000, i);
    end
    fork
      send('{w0(1, 0, 12'h000), 32'h22});
      begin
        @(posedge fabric_clk iff (cmd_tvalid && cmd_tready && !cmd_tlast));
        #0.1;
        fabric_close = 1'b1;
        @(posedge fabric_clk iff fabric_quiet);
        @(negedge clk);
        rst = 1'b1;
        flush = 1'b1;
        repeat (2) @(posedge fabric_clk);
        #0.1;
        fabric_core_reset = 1'b1;
        fabric_flush = 1'b1;
        repeat (10) @(negedge clk);
        rst = 1'b0;
        flush = 1'b0;
        repeat (2) @(posedge fabric_clk);
        #0.1;
        fabric_core_reset = 1'b0;
        fabric_flush = 1'b0;
        fabric_close = 1'b0;
      end
    join_any
    wait (!fabric_close);
    disable fork;
    @(negedge fabric_clk);
    cmd_tvalid = 1'b0;
    hold_events = 0;
    events.delete();
    settle();
    if (events.size() != 0) fail($sformatf("%0d answers after the core reset", events.size()));
    if (dev_addr != 7'h0) fail("a register kept its value through the core reset");
    expect_value(12'h004, 1, 32'h0);
    expect_value(12'h020, 2, 32'h0);
  endtask

  initial begin
    region_en = '1;
    cmd_tvalid = 1'b0;
    cmd_tdata = '0;
    cmd_tlast = 1'b0;
    evt_enq = '0;
    link_ustate = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "registers";
    repeat (5) @(negedge clk);
    rst = 1'b0;
    @(negedge fabric_clk);
    fabric_srst = 1'b0;
    fabric_core_reset = 1'b0;
    repeat (5) @(negedge clk);
    case (test_name)
      "registers": test_registers();
      "commands": test_commands();
      "irq": test_irq();
      "event_full": test_event_full();
      "gating": test_gating();
      "backlog": test_backlog();
      "fabric_reset": test_fabric_reset();
      "reset_keeps": test_reset_keeps();
      "core_reset": test_core_reset();
      default: fail({"unknown test ", test_name});
    endcase
    if (errors == 0) $display("BENCH PASS %s (%0d cycles)", test_name, cycle);
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

  initial begin
    #400000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
