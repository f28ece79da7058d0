`timescale 1ns / 1ps

module usbd_dma_tb;
  import usbd_pkg::*;

  localparam real CORE_PERIOD = 0.800;
  localparam int WORDS = 128;

  string test_name;
  int seed;
  int errors;
  longint cycle;

  // clocks and pins
  logic core_clk;
  logic link_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic link_rst_n;
  logic fabric_rst_n;

  // the fabric clock may be slowed to show the margin of the crossing
  real fabric_half;

  initial begin
    int fabric_ps;
    fabric_half = 0.625;
    if ($value$plusargs("fabric_ps=%d", fabric_ps)) begin
      fabric_half = fabric_ps / 2000.0;
    end
  end

  initial core_clk = 1'b0;
  initial link_clk = 1'b0;
  initial fabric_clk = 1'b0;
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #1.6 link_clk = ~link_clk;
  always #(fabric_half) fabric_clk = ~fabric_clk;

  // resets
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
  logic fabric_quiet;
  logic fabric_drained;
  logic dma_drained;

  usbd_reset_ctrl u_rst (
    .core_clk          (core_clk),
    .link_clk          (link_clk),
    .fabric_clk        (fabric_clk),
    .core_rst_n        (core_rst_n),
    .link_rst_n        (link_rst_n),
    .fabric_rst_n      (fabric_rst_n),
    .test_mode         (1'b0),
    .link_quiet        (1'b1),
    .fabric_quiet      (fabric_quiet),
    .fabric_drained    (fabric_drained),
    .core_fabric_drained (dma_drained),
    .core_srst         (core_srst),
    .core_flush_link   (core_flush_link),
    .core_flush_fabric (core_flush_fabric),
    .reset_busy        (reset_busy),
    .link_srst         (link_srst),
    .link_close        (link_close),
    .link_flush        (link_flush),
    .fabric_srst       (fabric_srst),
    .fabric_close      (fabric_close),
    .fabric_flush      (fabric_flush),
    .fabric_core_reset ()
  );

  // regional gates, enabled from the wakes as the power controller does
  logic [NUM_REGIONS-1:0] region_en;
  logic [NUM_REGIONS-1:0] wake_dma;
  logic [NUM_REGIONS-1:0] wake_buf;
  logic [NUM_REGIONS-1:0] wake_bench;
  logic gate_dma;
  logic gate_buf;
  logic clk_dma;
  logic clk_buf;
  int gate_percent;

  always_latch begin
    if (!core_clk) begin
      gate_dma = region_en[REG_DMA];
      gate_buf = region_en[REG_BUF];
    end
  end

  assign clk_dma = core_clk & gate_dma;
  assign clk_buf = core_clk & gate_buf;

  always @(posedge core_clk) begin
    #0.1;
    if (reset_busy) begin
      region_en <= '1;
    end else begin
      logic [NUM_REGIONS-1:0] extra;
      extra = '1;
      if (gate_percent > 0) begin
        for (int r = 0; r < NUM_REGIONS; r++) begin
          extra[r] = $urandom_range(99) >= gate_percent;
        end
      end
      region_en <= wake_dma | wake_buf | wake_bench | extra;
    end
  end

  // units
  logic dma_req_valid;
  logic dma_req_ready;
  dma_req_t dma_req;
  logic dma_cpl_valid;
  logic dma_cpl_ready;
  dma_cpl_t dma_cpl;
  logic dma_trb_valid;
  logic [127:0] dma_trb_data;
  logic dmr_valid;
  logic dmr_ready;
  logic [SLOT_W-1:0] dmr_slot;
  logic [WORD_W-1:0] dmr_word;
  logic dmr_rvalid;
  logic [63:0] dmr_rdata;
  logic dmw_valid;
  logic dmw_ready;
  logic [SLOT_W-1:0] dmw_slot;
  logic [WORD_W-1:0] dmw_word;
  logic [63:0] dmw_data;
  logic rxw_valid;
  logic rxw_ready;
  logic [SLOT_W-1:0] rxw_slot;
  logic [WORD_W-1:0] rxw_word;
  logic [63:0] rxw_data;
  logic txr_valid;
  logic txr_ready;
  logic [SLOT_W-1:0] txr_slot;
  logic [WORD_W-1:0] txr_word;
  logic txr_rvalid;
  logic [63:0] txr_rdata;
  logic alloc_ready;
  logic [SLOT_W-1:0] alloc_slot;
  logic free_ready;

  logic axi_awvalid;
  logic axi_awready;
  logic [3:0] axi_awid;
  logic [63:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_wvalid;
  logic axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [3:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [3:0] axi_arid;
  logic [63:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rvalid;
  logic axi_rready;
  logic [3:0] axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;

  usbd_dma dut (
    .clk           (clk_dma),
    .rst           (core_srst),
    .cut_off       (core_flush_fabric),
    .region_en     (region_en),
    .wake          (wake_dma),
    .drained       (dma_drained),
    .dma_req_valid (dma_req_valid),
    .dma_req_ready (dma_req_ready),
    .dma_req       (dma_req),
    .dma_cpl_valid (dma_cpl_valid),
    .dma_cpl_ready (dma_cpl_ready),
    .dma_cpl       (dma_cpl),
    .dma_trb_valid (dma_trb_valid),
    .dma_trb_data  (dma_trb_data),
    .dmr_valid     (dmr_valid),
    .dmr_ready     (dmr_ready),
    .dmr_slot      (dmr_slot),
    .dmr_word      (dmr_word),
    .dmr_rvalid    (dmr_rvalid),
    .dmr_rdata     (dmr_rdata),
    .dmw_valid     (dmw_valid),
    .dmw_ready     (dmw_ready),
    .dmw_slot      (dmw_slot),
    .dmw_word      (dmw_word),
    .dmw_data      (dmw_data),
    .fabric_clk    (fabric_clk),
    .fabric_srst   (fabric_srst),
    .fabric_close  (fabric_close),
    .fabric_flush  (fabric_flush),
    .fabric_quiet  (fabric_quiet),
    .fabric_drained (fabric_drained),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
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
    .axi_rlast     (axi_rlast)
  );

  usbd_buf u_buf (
    .clk         (clk_buf),
    .test_en     (1'b0),
    .rst         (core_srst),
    .region_en   (region_en),
    .wake        (wake_buf),
    .rxw_valid   (rxw_valid),
    .rxw_ready   (rxw_ready),
    .rxw_slot    (rxw_slot),
    .rxw_word    (rxw_word),
    .rxw_data    (rxw_data),
    .txr_valid   (txr_valid),
    .txr_ready   (txr_ready),
    .txr_slot    (txr_slot),
    .txr_word    (txr_word),
    .txr_rvalid  (txr_rvalid),
    .txr_rdata   (txr_rdata),
    .dmr_valid   (dmr_valid),
    .dmr_ready   (dmr_ready),
    .dmr_slot    (dmr_slot),
    .dmr_word    (dmr_word),
    .dmr_rvalid  (dmr_rvalid),
    .dmr_rdata   (dmr_rdata),
    .dmw_valid   (dmw_valid),
    .dmw_ready   (dmw_ready),
    .dmw_slot    (dmw_slot),
    .dmw_word    (dmw_word),
    .dmw_data    (dmw_data),
    .alloc_valid (1'b0),
    .alloc_ready (alloc_ready),
    .alloc_slot  (alloc_slot),
    .free_valid  (1'b0),
    .free_ready  (free_ready),
    .free_slot   ('0)
  );

  axi_mem_model u_mem (
    .clk     (fabric_clk),
    .rst     (fabric_srst),
    .closed  (fabric_close),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  // handshakes of the bench's own ports, sampled at the falling edge
  bit req_fired;
  bit cpl_fired;
  bit trb_fired;
  bit rxw_fired;
  bit txr_fired;
  bit dmr_fired;
  bit dmw_fired;

  dma_cpl_t cpl_seen;
  logic [127:0] trb_seen;

  always @(negedge core_clk) begin
    cpl_seen = dma_cpl;
    trb_seen = dma_trb_data;
    req_fired = dma_req_valid & dma_req_ready & region_en[REG_TXN] & region_en[REG_DMA];
    cpl_fired = dma_cpl_valid & dma_cpl_ready & region_en[REG_TXN] & region_en[REG_DMA];
    trb_fired = dma_trb_valid & region_en[REG_TXN] & region_en[REG_DMA];
    rxw_fired = rxw_valid & rxw_ready & region_en[REG_LINK] & region_en[REG_BUF];
    txr_fired = txr_valid & txr_ready & region_en[REG_LINK] & region_en[REG_BUF];
    dmr_fired = dmr_valid & dmr_ready & region_en[REG_DMA] & region_en[REG_BUF];
    dmw_fired = dmw_valid & dmw_ready & region_en[REG_DMA] & region_en[REG_BUF];
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // requests and what each must bring back
  typedef struct {
    logic [1:0] op;
    logic [3:0] ctx;
    logic [3:0] slot;
    longint addr;
    int len;
    logic [127:0] data;
    bit error;
    bit may_fail;
  } request_t;

  request_t to_send [$];
  request_t waiting [4][$];
  int sent;
  int completed;
  int failed;
  logic [127:0] trb_beats [$];
  logic [63:0] slot_image [NUM_SLOTS][WORDS];
  bit check_reads_pending [NUM_SLOTS];
  int check_words [NUM_SLOTS];
  realtime read_done_time [$];

  assign dma_cpl_ready = 1'b1;

  // the bench drives its ports a moment after the rising edge, so that no
  // simulator can let the design's registers see the new values at that edge
  localparam real SKEW = 0.1;

  always @(posedge core_clk) begin
    #SKEW;
    if (core_srst) begin
      dma_req_valid <= 1'b0;
      to_send.delete();
      for (int op = 0; op < 4; op++) begin
        waiting[op].delete();
      end
      trb_beats.delete();
    end else begin
      if (req_fired) begin
        waiting[dma_req.op].push_back(to_send.pop_front());
        sent++;
      end
      if (to_send.size() > 0) begin
        dma_req_valid <= 1'b1;
        dma_req.op <= to_send[0].op;
        dma_req.ctx <= to_send[0].ctx;
        dma_req.slot <= to_send[0].slot;
        dma_req.addr <= to_send[0].addr;
        dma_req.len <= LEN_W'(to_send[0].len);
        dma_req.data <= to_send[0].data;
      end else begin
        dma_req_valid <= 1'b0;
      end
      if (trb_fired) begin
        trb_beats.push_back(trb_seen);
      end
      if (cpl_fired) begin
        completed++;
        if (waiting[cpl_seen.op].size() == 0) begin
          $display("ERROR completion of op %0d with nothing waiting", cpl_seen.op);
          errors++;
        end else begin
          request_t r;
          r = waiting[cpl_seen.op].pop_front();
          if (cpl_seen.ctx !== r.ctx || ((r.op == DMA_PAYLOAD_READ || r.op == DMA_PAYLOAD_WRITE) && cpl_seen.slot !== r.slot)) begin
            $display("ERROR completion out of order: op %0d ctx %0d slot %0d, expected ctx %0d slot %0d",
                     cpl_seen.op, cpl_seen.ctx, cpl_seen.slot, r.ctx, r.slot);
            errors++;
          end
          if (cpl_seen.error) begin
            failed++;
          end
          if (cpl_seen.error !== r.error && !r.may_fail) begin
            $display("ERROR op %0d at %h: error %b, expected %b", r.op, r.addr, cpl_seen.error, r.error);
            errors++;
          end
          if (!cpl_seen.error) begin
            check_done(r);
          end else if (r.op == DMA_TRB_READ) begin
            // a read that met an error response still delivers every beat; one cut off
            // by a reset delivers an unknown part of them
            if (r.may_fail) begin
              trb_beats.delete();
            end else begin
              for (int k = 0; k < r.len / 16 && trb_beats.size() > 0; k++) begin
                void'(trb_beats.pop_front());
              end
            end
          end
        end
      end
    end
  end

  // the expected contents of memory and of the buffer
  function automatic logic [127:0] mem_line(longint line);
    return u_mem.peek(line);
  endfunction

  function automatic logic [63:0] mem_word(longint addr, int w);
    logic [127:0] line;
    line = mem_line((addr >> 4) + (w >> 1));
    return (w % 2 == 1) ? line[127:64] : line[63:0];
  endfunction

  task automatic check_done(request_t r);
    case (r.op)
      DMA_PAYLOAD_READ: begin
        for (int w = 0; w < (r.len + 7) / 8; w++) begin
          slot_image[r.slot][w] = mem_word(r.addr, w);
        end
        check_reads_pending[r.slot] = 1'b1;
        check_words[r.slot] = (r.len + 7) / 8;
        read_done_time.push_back($realtime);
      end
      DMA_PAYLOAD_WRITE: begin
        for (int b = 0; b < r.len; b++) begin
          logic [7:0] got;
          logic [7:0] want;
          logic [127:0] line;
          line = mem_line((r.addr + b) >> 4);
          got = line[8 * ((r.addr + b) % 16) +: 8];
          want = slot_image[r.slot][b / 8][8 * (b % 8) +: 8];
          if (got !== want) begin
            $display("ERROR payload write slot %0d byte %0d at %h: %h, expected %h", r.slot, b, r.addr + b, got, want);
            errors++;
            break;
          end
        end
      end
      DMA_TRB_READ: begin
        for (int k = 0; k < r.len / 16; k++) begin
          logic [127:0] want;
          want = mem_line((r.addr >> 4) + k);
          if (trb_beats.size() == 0) begin
            $display("ERROR TRB read at %h: beat %0d missing", r.addr, k);
            errors++;
            break;
          end
          if (trb_beats[0] !== want) begin
            $display("ERROR TRB read at %h beat %0d: %h, expected %h", r.addr, k, trb_beats[0], want);
            errors++;
          end
          void'(trb_beats.pop_front());
        end
      end
      default: begin
        if (mem_line(r.addr >> 4) !== r.data) begin
          $display("ERROR event at %h: %h, expected %h", r.addr, mem_line(r.addr >> 4), r.data);
          errors++;
        end
      end
    endcase
  endtask

  // the bench's side of the buffer, standing in for the link units
  logic [63:0] txr_returns [$];

  always @(negedge core_clk) begin
    if (txr_rvalid) begin
      txr_returns.push_back(txr_rdata);
    end
  end

  task automatic fill_slot(int s, int words);
    @(posedge core_clk);
    #SKEW;
    for (int w = 0; w < words; w++) begin
      logic [63:0] d;
      d = {$urandom, $urandom};
      slot_image[s][w] = d;
      rxw_valid <= 1'b1;
      rxw_slot <= SLOT_W'(s);
      rxw_word <= WORD_W'(w);
      rxw_data <= d;
      do begin
        @(posedge core_clk);
        #SKEW;
      end while (!rxw_fired);
    end
    rxw_valid <= 1'b0;
  endtask

  task automatic check_slot(int s, int words);
    @(posedge core_clk);
    #SKEW;
    txr_returns.delete();
    for (int w = 0; w < words; w++) begin
      txr_valid <= 1'b1;
      txr_slot <= SLOT_W'(s);
      txr_word <= WORD_W'(w);
      do begin
        @(posedge core_clk);
        #SKEW;
      end while (!txr_fired);
    end
    txr_valid <= 1'b0;
    repeat (BUF_READ_LATENCY + 2) @(posedge core_clk);
    if (txr_returns.size() != words) begin
      $display("ERROR slot %0d: %0d words returned, expected %0d", s, txr_returns.size(), words);
      errors++;
    end
    for (int w = 0; w < words && w < txr_returns.size(); w++) begin
      if (txr_returns[w] !== slot_image[s][w]) begin
        $display("ERROR slot %0d word %0d: %h, expected %h", s, w, txr_returns[w], slot_image[s][w]);
        errors++;
        break;
      end
    end
  endtask

  always_comb begin
    wake_bench = '0;
    wake_bench[REG_LINK] = 1'b1;
    wake_bench[REG_BUF] = rxw_valid | txr_valid;
    wake_bench[REG_TXN] = dma_req_valid;
    wake_bench[REG_DMA] = dma_req_valid;
  end

  // throughput: words at the DMA's buffer ports, and idle cycles inside each run
  longint dmw_first;
  longint dmw_last;
  longint dmw_words;
  longint dmr_first;
  longint dmr_last;
  longint dmr_words;

  always @(posedge core_clk) begin
    if (dmw_fired) begin
      if (dmw_words == 0) begin
        dmw_first = cycle;
      end
      dmw_last = cycle;
      dmw_words++;
    end
    if (dmr_fired) begin
      if (dmr_words == 0) begin
        dmr_first = cycle;
      end
      dmr_last = cycle;
      dmr_words++;
    end
  end

  // no port takes a transfer while the logic behind it is in reset
  always @(negedge core_clk) begin
    if ((core_srst || core_flush_fabric) && dma_req_ready && cycle > 2) begin
      $display("ERROR dma_req_ready during reset or cut off");
      errors++;
    end
    if (!core_srst && cycle > 20 && $isunknown({dma_req_ready, dma_cpl_valid, dma_trb_valid, dmr_valid, dmw_valid, wake_dma})) begin
      $display("ERROR unknown control output of the DMA unit");
      errors++;
    end
  end

  // the fabric reset is asserted without a clock, so the readies fall at the first edge inside it
  logic fabric_srst_q;

  always @(negedge fabric_clk) begin
    fabric_srst_q <= fabric_srst;
    if (fabric_srst && fabric_srst_q && (axi_rready || axi_bready)) begin
      $display("ERROR AXI ready during fabric reset");
      errors++;
    end
    if (!fabric_srst && $isunknown({axi_awvalid, axi_wvalid, axi_arvalid, axi_rready, axi_bready, fabric_quiet})) begin
      $display("ERROR unknown AXI control output");
      errors++;
    end
  end

  // every issued burst is answered before the bridge's halves are flushed
  logic fabric_flush_q;

  always @(posedge fabric_clk) begin
    fabric_flush_q <= fabric_flush;
    if (fabric_flush && !fabric_flush_q && !fabric_srst) begin
      if (u_mem.open_reads() != 0 || u_mem.open_writes() != 0 || axi_awvalid || axi_arvalid || axi_wvalid) begin
        $display("ERROR flush with bursts open: %0d reads, %0d writes", u_mem.open_reads(), u_mem.open_writes());
        errors++;
      end
    end
  end

  // request builders
  longint read_area = 64'h0000_0001_0000_0000;
  longint write_area = 64'h0000_0002_0000_0000;
  longint trb_area = 64'h0000_0003_0000_0000;
  longint event_area = 64'h0000_0004_0000_0000;

  function automatic request_t payload_read(int s, longint addr, int len);
    request_t r;
    r.op = DMA_PAYLOAD_READ;
    r.ctx = 4'($urandom);
    r.slot = 4'(s);
    r.addr = addr;
    r.len = len;
    r.data = '0;
    r.error = 1'b0;
    r.may_fail = 1'b0;
    return r;
  endfunction

  function automatic request_t payload_write(int s, longint addr, int len);
    request_t r;
    r = payload_read(s, addr, len);
    r.op = DMA_PAYLOAD_WRITE;
    return r;
  endfunction

  function automatic request_t trb_read(longint addr, int count);
    request_t r;
    r = payload_read(0, addr, 16 * count);
    r.op = DMA_TRB_READ;
    return r;
  endfunction

  function automatic request_t event_write(longint addr);
    request_t r;
    r = payload_read(0, addr, 16);
    r.op = DMA_EVENT_WRITE;
    r.data = {$urandom, $urandom, $urandom, $urandom};
    return r;
  endfunction

  task automatic wait_all();
    int guard;
    guard = 0;
    while ((to_send.size() > 0 || waiting[0].size() + waiting[1].size() + waiting[2].size() + waiting[3].size() > 0)
           && guard < 200000) begin
      @(posedge core_clk);
      guard++;
    end
    if (guard >= 200000) begin
      $display("ERROR requests left unanswered: %0d to send, %0d %0d %0d %0d waiting", to_send.size(),
               waiting[0].size(), waiting[1].size(), waiting[2].size(), waiting[3].size());
      errors++;
    end
  endtask

  task automatic check_read_slots();
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (check_reads_pending[s]) begin
        check_slot(s, check_words[s]);
        check_reads_pending[s] = 1'b0;
      end
    end
  endtask

  // a batch of every kind: reads into slots 0..7, writes from slots 8..15
  task automatic random_batch(int count, bit with_errors);
    int rd_slot;
    int wr_slot;
    longint page;
    rd_slot = 0;
    wr_slot = 8;
    for (int k = 0; k < count; k++) begin
      int kind;
      request_t r;
      page = longint'($urandom_range(255)) << 12;
      kind = $urandom_range(3);
      if (kind == 0 && rd_slot < 8) begin
        int len;
        len = ($urandom_range(3) == 0) ? 1024 : $urandom_range(1024, 1);
        // start anywhere in a page so that some reads cross a 4 KB boundary
        r = payload_read(rd_slot, read_area + page + 16 * $urandom_range(255), len);
        rd_slot++;
      end else if (kind == 1 && wr_slot < 16) begin
        int len;
        len = ($urandom_range(3) == 0) ? 1024 : $urandom_range(1024, 1);
        fill_slot(wr_slot, (len + 7) / 8);
        r = payload_write(wr_slot, write_area + (longint'(k) << 13) + 16 * $urandom_range(255), len);
        wr_slot++;
      end else if (kind == 2) begin
        r = trb_read(trb_area + page + 16 * $urandom_range(255), $urandom_range(127, 1));
      end else begin
        r = event_write(event_area + (longint'(k) << 13) + 16 * $urandom_range(255));
      end
      if (with_errors && $urandom_range(5) == 0) begin
        r.addr = u_mem.error_base + 16 * $urandom_range(63);
        r.error = 1'b1;
      end
      to_send.push_back(r);
    end
    wait_all();
    repeat (8) @(posedge core_clk);
    if (trb_beats.size() != 0) begin
      $display("ERROR %0d TRB beats more than requested", trb_beats.size());
      errors++;
      trb_beats.delete();
    end
    check_read_slots();
  endtask

  // six packets each way, both released at once
  task automatic throughput();
    realtime rd_times [$];
    realtime wr_times [$];
    real rd_interval;
    real wr_interval;
    int b_before;
    int r_before;

    for (int s = 0; s < 6; s++) begin
      fill_slot(s, WORDS);
    end
    repeat (20) @(posedge core_clk);
    b_before = u_mem.resp_time[2].size();
    r_before = u_mem.last_beat_time[0].size();
    dmw_words = 0;
    dmr_words = 0;
    for (int s = 0; s < 6; s++) begin
      to_send.push_back(payload_write(s, write_area + 1024 * s, 1024));
      to_send.push_back(payload_read(6 + s, read_area + 1024 * s, 1024));
    end
    wait_all();
    for (int k = r_before; k < u_mem.last_beat_time[0].size(); k++) begin
      rd_times.push_back(u_mem.last_beat_time[0][k]);
    end
    for (int k = b_before; k < u_mem.resp_time[2].size(); k++) begin
      wr_times.push_back(u_mem.resp_time[2][k]);
    end
    if (rd_times.size() != 6 || wr_times.size() != 6) begin
      $display("ERROR throughput run saw %0d reads and %0d writes complete", rd_times.size(), wr_times.size());
      errors++;
    end else begin
      rd_interval = (rd_times[5] - rd_times[0]) / 5.0 / CORE_PERIOD;
      wr_interval = (wr_times[5] - wr_times[0]) / 5.0 / CORE_PERIOD;
      $display("read packets: mean interval %0.1f core cycles at the AXI port", rd_interval);
      $display("write packets: mean interval %0.1f core cycles at the AXI port", wr_interval);
      $display("buffer write port: %0d words in %0d cycles", dmw_words, dmw_last - dmw_first + 1);
      $display("buffer read port: %0d words in %0d cycles", dmr_words, dmr_last - dmr_first + 1);
      $display("FIGURE packet_cycles %0d", $rtoi((rd_interval > wr_interval ? rd_interval : wr_interval) + 0.5));
      if (rd_interval > 128.5 || wr_interval > 128.5) begin
        $display("ERROR packet interval above 128 core cycles");
        errors++;
      end
      if (dmw_last - dmw_first + 1 != dmw_words || dmr_last - dmr_first + 1 != dmr_words) begin
        $display("ERROR idle cycles at a DMA buffer port between packets");
        errors++;
      end
    end
    check_read_slots();
  endtask

  // traffic in flight across a reset pin; requests then may end either way
  task automatic reset_in_traffic(bit fabric, int delay);
    for (int s = 8; s < 12; s++) begin
      fill_slot(s, WORDS);
    end
    for (int k = 0; k < 4; k++) begin
      request_t r;
      r = payload_read(k, read_area + 1024 * k + 4096 * $urandom_range(15), 1024);
      r.may_fail = 1'b1;
      to_send.push_back(r);
      r = payload_write(8 + k, write_area + 1024 * k, 1024);
      r.may_fail = 1'b1;
      to_send.push_back(r);
      r = trb_read(trb_area + 256 * k, 16);
      r.may_fail = 1'b1;
      to_send.push_back(r);
      r = event_write(event_area + 16 * k);
      r.may_fail = 1'b1;
      to_send.push_back(r);
    end
    repeat (delay) @(posedge core_clk);
    #SKEW;
    if (fabric) begin
      fabric_rst_n <= 1'b0;
      repeat (5) @(posedge fabric_clk);
      #SKEW;
      fabric_rst_n <= 1'b1;
    end else begin
      core_rst_n <= 1'b0;
      repeat (3) @(posedge core_clk);
      #SKEW;
      core_rst_n <= 1'b1;
    end
    if (!fabric) begin
      @(posedge core_srst);
      @(negedge core_srst);
    end
    wait_all();
    while (reset_busy) begin
      @(posedge core_clk);
    end
    for (int s = 0; s < NUM_SLOTS; s++) begin
      check_reads_pending[s] = 1'b0;
    end
    trb_beats.delete();
    $display("reset of the %s domain: %0d requests failed", fabric ? "fabric" : "core", failed);
    failed = 0;
  endtask

  // A cut-off while a write's second address waits for the crossing. Every
  // request is recorded once and completes once, with an error, and the
  // completions after it stay in step.
  task automatic cut_while_address_waits();
    u_mem.ready_percent = 0;
    for (int k = 0; k < 4; k++) begin
      request_t r;
      fill_slot(8 + k, WORDS);
      r = payload_write(8 + k, write_area + 4096 * (2 * k + 1) - 512, 1024);
      r.error = 1'b1;
      to_send.push_back(r);
    end
    while (sent < 4) begin
      @(posedge core_clk);
    end
    repeat (200) @(posedge core_clk);
    if (!dut.u_wr.aw_busy_q) begin
      $display("ERROR no write address waits for the crossing");
      errors++;
    end
    #SKEW;
    fabric_rst_n <= 1'b0;
    repeat (2) @(posedge fabric_clk);
    #SKEW;
    fabric_rst_n <= 1'b1;
    u_mem.ready_percent = 100;
    wait_all();
    while (reset_busy) begin
      @(posedge core_clk);
    end
    repeat (200) @(posedge core_clk);
    if (completed != sent) begin
      $display("ERROR %0d completions for %0d requests", completed, sent);
      errors++;
    end
    $display("cut-off with an address waiting: %0d requests, %0d completions, %0d failed", sent, completed, failed);
    failed = 0;
    random_batch(12, 1'b0);
  endtask

  // A response taken at the AXI port k fabric edges before the fabric reset
  // falls is used: the write, the TRB read and the payload read complete
  // without an error.
  task automatic taken_before_reset(int k);
    for (int kind = 0; kind < 3; kind++) begin
      request_t r;
      case (kind)
        0: begin
          fill_slot(8, WORDS);
          r = payload_write(8, write_area + 4096 * k, 1024);
        end
        1: r = trb_read(trb_area + 4096 * k, 8);
        default: r = payload_read(k % 8, read_area + 4096 * k, 1024);
      endcase
      to_send.push_back(r);
      @(posedge fabric_clk);
      while (!(kind == 0 ? (axi_bvalid && axi_bready)
                         : (axi_rvalid && axi_rready && axi_rlast && axi_rid[0] == (kind == 1)))) begin
        @(posedge fabric_clk);
      end
      repeat (k) @(posedge fabric_clk);
      #SKEW;
      fabric_rst_n <= 1'b0;
      repeat (2) @(posedge fabric_clk);
      #SKEW;
      fabric_rst_n <= 1'b1;
      wait_all();
      while (reset_busy) begin
        @(posedge core_clk);
      end
      repeat (8) @(posedge core_clk);
      if (trb_beats.size() != 0) begin
        $display("ERROR %0d TRB beats more than requested", trb_beats.size());
        errors++;
        trb_beats.delete();
      end
      check_read_slots();
    end
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    sent = 0;
    completed = 0;
    failed = 0;
    gate_percent = 0;
    dmw_words = 0;
    dmr_words = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int s = 0; s < NUM_SLOTS; s++) begin
      check_reads_pending[s] = 1'b0;
    end
    rxw_valid = 1'b0;
    txr_valid = 1'b0;
    dma_req_valid = 1'b0;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    wait (!reset_busy && !core_srst);
    repeat (4) @(posedge core_clk);

    case (test_name)
      "basic": begin
        random_batch(16, 1'b0);
        random_batch(16, 1'b0);
      end
      "stress": begin
        u_mem.error_base = 64'h0000_0005_0000_0000;
        u_mem.error_size = 64'h1000;
        for (int b = 0; b < 6; b++) begin
          gate_percent = 20 * (b % 3);
          u_mem.ready_percent = 40 + 30 * (b % 3);
          u_mem.read_latency = 4 + 20 * (b % 2);
          random_batch(16, 1'b1);
        end
      end
      "throughput": begin
        int latency;
        if (!$value$plusargs("latency=%d", latency)) begin
          latency = 24;
        end
        u_mem.read_latency = latency;
        throughput();
      end
      "resets": begin
        u_mem.ready_percent = 70;
        reset_in_traffic(1'b1, 150);
        random_batch(12, 1'b0);
        reset_in_traffic(1'b0, 200);
        random_batch(12, 1'b0);
        reset_in_traffic(1'b1, 20);
        reset_in_traffic(1'b0, 30);
        random_batch(12, 1'b0);
      end
      "cut_address": begin
        cut_while_address_waits();
      end
      "taken": begin
        for (int k = 0; k < 4; k++) begin
          taken_before_reset(k);
        end
        $display("responses taken 0 to 3 edges before a fabric reset: %0d of %0d requests failed", failed, sent);
      end
      default: begin
        $display("ERROR unknown test %s", test_name);
        errors++;
      end
    endcase

    errors += u_mem.errors;
    $display("%0d requests sent, %0d completed", sent, completed);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
