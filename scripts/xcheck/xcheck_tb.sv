`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime OPEN_LIMIT = 1000ns;
  localparam realtime STEP_LIMIT = 3000ns;
  localparam realtime IDLE_TIME = 200ns;

  localparam bit [6:0] DEVICE = 7'd5;
  localparam bit [63:0] EVENT_RING = 64'h0000_0001_2340_0000;
  localparam bit [63:0] OUT_RING = 64'h0000_0001_2401_0000;
  localparam bit [63:0] IN_RING = 64'h0000_0001_2402_0000;
  localparam bit [63:0] OUT_BUFFER = 64'h0000_0002_0000_0000;
  localparam bit [63:0] IN_BUFFER = 64'h0000_0002_0001_0000;
  localparam int OUT_BYTES = 1024;
  localparam int IN_BYTES = 100;

  // clocks
  // The periods come from the design's clock table as plusargs, and each
  // clock starts at its own phase.
  real core_period = 0.0;
  real link_period = 0.0;
  real fabric_period = 0.0;
  real scan_period = 0.0;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic scan_clk = 1'b0;

  realtime core_rise = 0.0;
  realtime link_rise = 0.0;
  realtime fabric_rise = 0.0;

  initial begin
    if (!$value$plusargs("core_clk_ns=%f", core_period) || !$value$plusargs("link_clk_ns=%f", link_period)
        || !$value$plusargs("fabric_clk_ns=%f", fabric_period) || !$value$plusargs("scan_clk_ns=%f", scan_period)) begin
      $display("XCHECK FAIL: a clock period is missing from the plusargs");
      $fatal(1);
    end
    $display("periods: core_clk %0.3f ns, link_clk %0.3f ns, fabric_clk %0.3f ns, scan_clk %0.3f ns",
             core_period, link_period, fabric_period, scan_period);
    fork
      begin
        #0.2;
        forever begin
          #(core_period / 2);
          core_rise = $realtime;
          core_clk = 1'b1;
          #(core_period / 2);
          core_clk = 1'b0;
        end
      end
      begin
        #0.5;
        forever begin
          #(link_period / 2);
          link_rise = $realtime;
          link_clk = 1'b1;
          #(link_period / 2);
          link_clk = 1'b0;
        end
      end
      begin
        #0.35;
        forever begin
          #(fabric_period / 2);
          fabric_rise = $realtime;
          fabric_clk = 1'b1;
          #(fabric_period / 2);
          fabric_clk = 1'b0;
        end
      end
      begin
        forever begin
          #(scan_period / 2);
          scan_clk = ~scan_clk;
        end
      end
    join_none
  end

  // resets, asserted from time 0
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  // link receive
  logic        link_rx_valid = 1'b0;
  logic [63:0] link_rx_data;
  logic [7:0]  link_rx_keep;
  logic        link_rx_last;
  logic        link_rx_error;
  wire         link_rx_ready;

  // link transmit
  wire         link_tx_valid;
  wire [63:0]  link_tx_data;
  wire [7:0]   link_tx_keep;
  wire         link_tx_last;
  wire         link_tx_abort;

  // AXI
  wire          axi_awvalid;
  wire [3:0]    axi_awid;
  wire [63:0]   axi_awaddr;
  wire [7:0]    axi_awlen;
  wire [2:0]    axi_awsize;
  wire [1:0]    axi_awburst;
  wire          axi_wvalid;
  wire [127:0]  axi_wdata;
  wire [15:0]   axi_wstrb;
  wire          axi_wlast;
  logic         axi_bvalid = 1'b0;
  wire          axi_bready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  wire          axi_arvalid;
  wire [3:0]    axi_arid;
  wire [63:0]   axi_araddr;
  wire [7:0]    axi_arlen;
  wire [2:0]    axi_arsize;
  wire [1:0]    axi_arburst;
  logic         axi_rvalid = 1'b0;
  wire          axi_rready;
  logic [3:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  // command stream
  logic        cmd_tvalid = 1'b0;
  wire         cmd_tready;
  logic [31:0] cmd_tdata;
  logic        cmd_tlast;
  wire         irq;

  wire [7:0] scan_out;

  // Payload inputs are unknown whenever their valid is low, and scan_in is
  // unknown throughout, so that none of them can reach a control output
  // unseen. test_mode and scan_en are held low as in functional mode.
  usbd dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .scan_clk      (scan_clk),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'hxx),
    .scan_out      (scan_out),
    .link_rx_valid (link_rx_valid),
    .link_rx_ready (link_rx_ready),
    .link_rx_data  (link_rx_data),
    .link_rx_keep  (link_rx_keep),
    .link_rx_last  (link_rx_last),
    .link_rx_error (link_rx_error),
    .link_tx_valid (link_tx_valid),
    .link_tx_ready (1'b1),
    .link_tx_data  (link_tx_data),
    .link_tx_keep  (link_tx_keep),
    .link_tx_last  (link_tx_last),
    .link_tx_abort (link_tx_abort),
    .link_ustate   (2'd0),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (1'b1),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (1'b1),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (1'b1),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .cmd_tvalid    (cmd_tvalid),
    .cmd_tready    (cmd_tready),
    .cmd_tdata     (cmd_tdata),
    .cmd_tlast     (cmd_tlast),
    .irq           (irq)
  );

  // control outputs
  // Each is judged at every rising edge of its own clock from the second one
  // on, because the resets are asserted from time 0 and the ports are closed
  // from the first edge inside their domain's reset. Data buses and the
  // fields that travel with a valid are left out, as is scan_out, which only
  // shift mode reads.
  localparam int OUTPUTS = 12;
  localparam int LINK_OUTPUTS = 4;
  localparam string NAMES [OUTPUTS] = '{"link_rx_ready", "link_tx_valid", "link_tx_last", "link_tx_abort",
                                        "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_bready", "axi_arvalid",
                                        "axi_rready", "cmd_tready", "irq"};
  wire [OUTPUTS-1:0] controls = {link_rx_ready, link_tx_valid, link_tx_last, link_tx_abort,
                                 axi_awvalid, axi_wvalid, axi_wlast, axi_bready, axi_arvalid, axi_rready,
                                 cmd_tready, irq};

  int link_edges = 0;
  int fabric_edges = 0;
  int samples [OUTPUTS] = '{default: 0};
  int unknown_samples [OUTPUTS] = '{default: 0};
  realtime judged_from [OUTPUTS] = '{default: -1.0};
  realtime first_known [OUTPUTS] = '{default: -1.0};
  realtime last_unknown [OUTPUTS] = '{default: -1.0};

  function automatic void judge(int index);
    logic value;
    value = controls[OUTPUTS - 1 - index];
    if (samples[index] == 0) begin
      judged_from[index] = $realtime;
    end
    samples[index]++;
    if ($isunknown(value)) begin
      unknown_samples[index]++;
      last_unknown[index] = $realtime;
    end else if (first_known[index] < 0.0) begin
      first_known[index] = $realtime;
    end
  endfunction

  always @(posedge link_clk) begin
    link_edges++;
    if (link_edges >= 2) begin
      for (int index = 0; index < LINK_OUTPUTS; index++) begin
        judge(index);
      end
    end
  end

  always @(posedge fabric_clk) begin
    fabric_edges++;
    if (fabric_edges >= 2) begin
      for (int index = LINK_OUTPUTS; index < OUTPUTS; index++) begin
        judge(index);
      end
    end
  end

  // link receive driver
  bit [72:0] rx_words[$];
  int rx_taken = 0;

  always @(posedge link_clk) begin
    if (link_rx_valid === 1'b1 && link_rx_ready === 1'b1) begin
      void'(rx_words.pop_front());
      rx_taken++;
    end
    if (rx_words.size() != 0 && link_rst_n) begin
      link_rx_valid <= 1'b1;
      {link_rx_error, link_rx_last, link_rx_keep, link_rx_data} <= {1'b0, rx_words[0]};
    end else begin
      link_rx_valid <= 1'b0;
      {link_rx_error, link_rx_last, link_rx_keep, link_rx_data} <= 'x;
    end
  end

  // link transmit receiver, ready at every edge and deaf in the link reset
  typedef struct {
    bit [63:0] word0;
    bit [7:0]  payload[$];
    bit        abort;
  } packet_t;

  packet_t tx_packets[$];
  packet_t collecting;
  int tx_words = 0;
  int tx_sent = 0;

  always @(posedge link_clk) begin
    if (!link_rst_n) begin
      tx_words = 0;
    end else if (link_tx_valid === 1'b1) begin
      if (tx_words == 0) begin
        collecting.word0 = link_tx_data;
        collecting.payload.delete();
      end else if (tx_words >= 2) begin
        for (int b = 0; b < 8; b++) begin
          if (link_tx_keep[b]) begin
            collecting.payload.push_back(link_tx_data[8 * b +: 8]);
          end
        end
      end
      tx_words++;
      if (link_tx_last === 1'b1) begin
        collecting.abort = link_tx_abort;
        tx_packets.push_back(collecting);
        tx_sent++;
        tx_words = 0;
      end
    end
  end

  // command stream driver
  bit [32:0] cmd_words[$];
  int cmd_taken = 0;

  always @(posedge fabric_clk) begin
    if (cmd_tvalid === 1'b1 && cmd_tready === 1'b1) begin
      void'(cmd_words.pop_front());
      cmd_taken++;
    end
    if (cmd_words.size() != 0 && fabric_rst_n) begin
      cmd_tvalid <= 1'b1;
      {cmd_tlast, cmd_tdata} <= cmd_words[0];
    end else begin
      cmd_tvalid <= 1'b0;
      {cmd_tlast, cmd_tdata} <= 'x;
    end
  end

  string failure = "";

  // AXI memory
  // Addresses and write data are taken at every edge outside the fabric
  // reset, and responses return in the order of their requests, which keeps
  // each ID in order.
  bit [127:0] memory [bit [59:0]];

  typedef struct {
    bit [3:0]  id;
    bit [63:0] address;
    int        beats;
  } burst_t;

  burst_t reads[$];
  burst_t writes[$];
  bit [3:0] responses[$];
  int read_beat = 0;
  int write_beat = 0;
  int read_bursts = 0;
  int write_bursts = 0;
  int payload_reads_done = 0;

  function automatic bit [127:0] fetch(bit [63:0] address);
    return memory.exists(address[63:4]) ? memory[address[63:4]] : '0;
  endfunction

  always @(posedge fabric_clk) begin
    burst_t burst;
    if (!fabric_rst_n) begin
      reads.delete();
      writes.delete();
      responses.delete();
      read_beat = 0;
      write_beat = 0;
    end else begin
      if (axi_arvalid === 1'b1) begin
        burst.id = axi_arid;
        burst.address = axi_araddr;
        burst.beats = axi_arlen + 1;
        reads.push_back(burst);
        read_bursts++;
      end
      if (axi_awvalid === 1'b1) begin
        burst.id = axi_awid;
        burst.address = axi_awaddr;
        burst.beats = axi_awlen + 1;
        writes.push_back(burst);
        write_bursts++;
      end

      if (axi_wvalid === 1'b1 && writes.size() == 0) begin
        failure = "a write beat came ahead of its address";
      end else if (axi_wvalid === 1'b1) begin
        bit [63:0] address;
        bit [127:0] word;
        address = writes[0].address + 64'(16 * write_beat);
        word = fetch(address);
        for (int b = 0; b < 16; b++) begin
          if (axi_wstrb[b]) begin
            word[8 * b +: 8] = axi_wdata[8 * b +: 8];
          end
        end
        memory[address[63:4]] = word;
        write_beat++;
        if (axi_wlast === 1'b1) begin
          responses.push_back(writes[0].id);
          void'(writes.pop_front());
          write_beat = 0;
        end
      end

      if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
        read_beat++;
        if (read_beat == reads[0].beats) begin
          if (reads[0].id == 4'd0) begin
            payload_reads_done++;
          end
          void'(reads.pop_front());
          read_beat = 0;
        end
      end

      if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
        void'(responses.pop_front());
      end
    end

    if (reads.size() != 0) begin
      axi_rvalid <= 1'b1;
      axi_rid <= reads[0].id;
      axi_rdata <= fetch(reads[0].address + 64'(16 * read_beat));
      axi_rresp <= 2'd0;
      axi_rlast <= read_beat == reads[0].beats - 1;
    end else begin
      axi_rvalid <= 1'b0;
      {axi_rid, axi_rdata, axi_rresp, axi_rlast} <= 'x;
    end

    if (responses.size() != 0) begin
      axi_bvalid <= 1'b1;
      axi_bid <= responses[0];
      axi_bresp <= 2'd0;
    end else begin
      axi_bvalid <= 1'b0;
      {axi_bid, axi_bresp} <= 'x;
    end
  end

  // firmware and host
  int events_read = 0;

  task automatic command(bit [31:0] words[$]);
    foreach (words[i]) begin
      cmd_words.push_back({i == words.size() - 1, words[i]});
    end
  endtask

  task automatic reg_write(bit [11:0] offset, bit [31:0] value);
    command('{{4'd1, 4'd0, 12'd0, offset}, value});
  endtask

  task automatic ep_config(bit [3:0] context_number, bit [3:0] endpoint, bit dir, bit [63:0] ring);
    command('{{4'd3, context_number, endpoint, dir, 2'd2, 5'd0, 12'd0}, ring[31:0], ring[63:32], 32'd4});
  endtask

  task automatic doorbell(bit [3:0] context_number, bit [15:0] index);
    command('{{4'd5, context_number, 8'd0, index}});
  endtask

  // Commands execute a few cycles after their last word is taken.
  task automatic settle_commands();
    fork
      wait (cmd_words.size() == 0);
      #(STEP_LIMIT);
    join_any
    disable fork;
    if (cmd_words.size() != 0) begin
      failure = "the command port took no more words";
    end
    #100ns;
  endtask

  function automatic void post_trb(bit [63:0] ring, bit [63:0] buffer, int length);
    memory[ring[63:4]] = {31'd0, 1'b1, 8'd0, 24'(length), buffer};
  endfunction

  function automatic bit [7:0] pattern(int stream, int index);
    return 8'(stream * 37 + index * 11 + index / 256);
  endfunction

  function automatic void send_packet(bit [63:0] word0, bit [7:0] payload[$]);
    int count;
    count = payload.size();
    rx_words.push_back({count == 0, 8'hff, word0});
    rx_words.push_back({count == 0, 8'hff, 64'd0});
    for (int i = 0; i < count; i += 8) begin
      bit [63:0] word = '0;
      bit [7:0] keep = '0;
      for (int b = 0; b < 8 && i + b < count; b++) begin
        word[8 * b +: 8] = payload[i + b];
        keep[b] = 1'b1;
      end
      rx_words.push_back({i + 8 >= count, keep, word});
    end
  endfunction

  function automatic bit [63:0] header(bit [4:0] kind, bit [31:0] dw1);
    return {dw1, DEVICE, 20'd0, kind};
  endfunction

  function automatic bit [63:0] ack(bit dir, bit [3:0] endpoint, bit [4:0] seq, bit [4:0] nump);
    return header(5'h04, {6'd0, seq, nump, 4'd0, endpoint, dir, 1'b0, 2'd0, 4'd1});
  endfunction

  // The next event must be the TRB_COMPLETE of the given context, success,
  // TRB index 0 and the given byte count, and it is handed back at once.
  task automatic take_event(bit [3:0] context_number, int length);
    bit [127:0] entry;
    fork
      wait (irq === 1'b1);
      #(STEP_LIMIT);
    join_any
    disable fork;
    if (irq !== 1'b1) begin
      failure = $sformatf("no irq for the event of context %0d", context_number);
      return;
    end
    entry = fetch(EVENT_RING + 64'(16 * events_read));
    events_read++;
    if (entry[7:0] != 8'd1 || entry[11:8] != context_number || entry[15:12] != 4'd0 || entry[31:16] != 16'd0
        || entry[55:32] != 24'(length)) begin
      failure = $sformatf("event %0d is %h, not the TRB_COMPLETE of context %0d with %0d bytes", events_read - 1,
                          entry, context_number, length);
      return;
    end
    reg_write(12'h014, 32'(events_read));
    fork
      wait (irq === 1'b0);
      #(STEP_LIMIT);
    join_any
    disable fork;
    if (irq !== 1'b0) begin
      failure = $sformatf("irq still high after event %0d was handed back", events_read - 1);
    end
  endtask

  task automatic wait_packet(output packet_t packet, input string what);
    fork
      wait (tx_packets.size() != 0);
      #(STEP_LIMIT);
    join_any
    disable fork;
    if (tx_packets.size() == 0) begin
      failure = $sformatf("no %s", what);
      return;
    end
    packet = tx_packets.pop_front();
    if (packet.abort) begin
      failure = $sformatf("the %s was aborted", what);
    end
  endtask

  task automatic replay();
    packet_t packet;
    bit [7:0] payload[$];

    reg_write(12'h008, EVENT_RING[31:0]);
    reg_write(12'h00c, EVENT_RING[63:32]);
    reg_write(12'h010, 32'd4);
    reg_write(12'h000, 32'(DEVICE));
    reg_write(12'h004, 32'd1);
    ep_config(4'd1, 4'd1, 1'b0, OUT_RING);
    ep_config(4'd2, 4'd2, 1'b1, IN_RING);

    // one OUT packet into a TRB of its size
    post_trb(OUT_RING, OUT_BUFFER, OUT_BYTES);
    doorbell(4'd1, 16'd1);
    settle_commands();
    if (failure != "") begin
      return;
    end
    for (int i = 0; i < OUT_BYTES; i++) begin
      payload.push_back(pattern(1, i));
    end
    send_packet(header(5'h08, {16'(OUT_BYTES), 4'd0, 4'd1, 1'b0, 1'b0, 1'b0, 5'd0}), payload);
    wait_packet(packet, "ACK of the OUT packet");
    if (failure == "" && packet.word0 != ack(1'b0, 4'd1, 5'd1, packet.word0[52:48])) begin
      failure = $sformatf("the OUT packet was answered by %h, not its ACK", packet.word0);
    end
    if (failure != "") begin
      return;
    end
    take_event(4'd1, OUT_BYTES);
    if (failure != "") begin
      return;
    end
    for (int i = 0; i < OUT_BYTES; i++) begin
      bit [63:0] address;
      address = OUT_BUFFER + 64'(i);
      if (fetch(address)[8 * address[3:0] +: 8] != payload[i]) begin
        failure = $sformatf("OUT byte %0d differs in memory", i);
        return;
      end
    end

    // one short IN packet, requested once its payload has been read
    for (int i = 0; i < IN_BYTES; i += 16) begin
      bit [127:0] word = '0;
      for (int b = 0; b < 16; b++) begin
        word[8 * b +: 8] = pattern(2, i + b);
      end
      memory[(IN_BUFFER + 64'(i)) >> 4] = word;
    end
    post_trb(IN_RING, IN_BUFFER, IN_BYTES);
    doorbell(4'd2, 16'd1);
    settle_commands();
    if (failure != "") begin
      return;
    end
    fork
      wait (payload_reads_done != 0);
      #(STEP_LIMIT);
    join_any
    disable fork;
    if (payload_reads_done == 0) begin
      failure = "no payload read for the IN packet";
      return;
    end
    #50ns;
    send_packet(ack(1'b1, 4'd2, 5'd0, 5'd1), '{});
    wait_packet(packet, "IN data packet");
    if (failure != "") begin
      return;
    end
    if (packet.word0[4:0] != 5'h08 || packet.word0[31:25] != DEVICE || packet.word0[43:39] != {4'd2, 1'b1}
        || packet.word0[36:32] != 5'd0 || packet.word0[63:48] != 16'(IN_BYTES) || packet.payload.size() != IN_BYTES) begin
      failure = $sformatf("the IN request was answered by %h with %0d bytes", packet.word0, packet.payload.size());
      return;
    end
    for (int i = 0; i < IN_BYTES; i++) begin
      if (packet.payload[i] != pattern(2, i)) begin
        failure = $sformatf("IN byte %0d differs on the link", i);
        return;
      end
    end
    send_packet(ack(1'b1, 4'd2, 5'd1, 5'd0), '{});
    take_event(4'd2, IN_BYTES);
  endtask

  function automatic string time_text(realtime value, string otherwise);
    return value < 0.0 ? otherwise : $sformatf("%0.3f", value);
  endfunction

  // Resets are released apart and off every clock edge.
  function automatic bit near_edge(realtime rise, real period);
    realtime phase;
    phase = $realtime - rise;
    return phase < 0.02 || (phase > period / 2 - 0.02 && phase < period / 2 + 0.02) || phase > period - 0.02;
  endfunction

  task automatic clear_of_edges();
    while (near_edge(core_rise, core_period) || near_edge(link_rise, link_period)
           || near_edge(fabric_rise, fabric_period)) begin
      #0.007;
    end
  endtask

  initial begin
    realtime released;
    bit open;
    int unknown_outputs;

    #60ns;
    clear_of_edges();
    link_rst_n = 1'b1;
    #7.3ns;
    clear_of_edges();
    fabric_rst_n = 1'b1;
    #5.2ns;
    clear_of_edges();
    core_rst_n = 1'b1;
    released = $realtime;
    $display("resets released: link_rst_n, fabric_rst_n, then core_rst_n at %0.3f ns", released);

    open = 1'b0;
    while (!open && $realtime - released < OPEN_LIMIT) begin
      @(posedge fabric_clk);
      open = link_rx_ready === 1'b1 && cmd_tready === 1'b1;
    end
    if (open) begin
      $display("ports open at %0.3f ns", $realtime);
      replay();
    end else begin
      failure = $sformatf("ports not open %0.0f ns after the resets", OPEN_LIMIT);
    end
    #(IDLE_TIME);

    $display("%-14s %-11s %13s %13s %13s  %s", "output", "clock", "judged from", "first known", "last unknown",
             "unknown samples");
    unknown_outputs = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%-14s %-11s %13s %13s %13s  %0d of %0d", NAMES[index], index < LINK_OUTPUTS ? "link_clk" : "fabric_clk",
               time_text(judged_from[index], "never"), time_text(first_known[index], "never"),
               time_text(last_unknown[index], "none"), unknown_samples[index], samples[index]);
      if (samples[index] == 0 || unknown_samples[index] != 0) begin
        unknown_outputs++;
      end
    end
    $display("traffic: %0d command words, %0d link words received, %0d packets sent, %0d AXI reads, %0d AXI writes, %0d events",
             cmd_taken, rx_taken, tx_sent, read_bursts, write_bursts, events_read);

    if (unknown_outputs != 0) begin
      $display("XCHECK FAIL: %0d of %0d control outputs unknown after their settle point", unknown_outputs, OUTPUTS);
    end
    if (failure != "") begin
      $display("XCHECK FAIL: traffic stopped, %s", failure);
    end
    if (unknown_outputs != 0 || failure != "") begin
      $fatal(1);
    end
    $display("XCHECK PASS: %0d control outputs known at every sample after their settle point, with traffic", OUTPUTS);
    $finish;
  end

endmodule
