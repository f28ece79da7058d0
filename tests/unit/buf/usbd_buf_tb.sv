`timescale 1ns / 1ps

module usbd_buf_tb;
  import usbd_pkg::*;

  localparam int NUM_PORTS = 4;
  localparam int TXR = 0;
  localparam int RXW = 1;
  localparam int DMR = 2;
  localparam int DMW = 3;
  localparam int WORDS = 128;

  string test_name;
  int seed;
  int cycles_limit;
  int errors;

  // clocks and the buffer's regional gate
  logic clk;
  logic rst;
  logic [NUM_REGIONS-1:0] region_en;
  logic [NUM_REGIONS-1:0] wake;
  logic gate_open;
  logic clk_buf;

  initial clk = 1'b0;
  always #0.4 clk = ~clk;

  always_latch begin
    if (!clk) begin
      gate_open = region_en[REG_BUF];
    end
  end

  assign clk_buf = clk & gate_open;

  // ports
  logic [NUM_PORTS-1:0] valid;
  logic [NUM_PORTS-1:0] ready;
  logic [SLOT_W-1:0] slot [NUM_PORTS];
  logic [WORD_W-1:0] word [NUM_PORTS];
  logic [63:0] wdata [NUM_PORTS];
  logic txr_rvalid;
  logic dmr_rvalid;
  logic [63:0] txr_rdata;
  logic [63:0] dmr_rdata;
  logic alloc_valid;
  logic alloc_ready;
  logic [SLOT_W-1:0] alloc_slot;
  logic free_valid;
  logic free_ready;
  logic [SLOT_W-1:0] free_slot;

  usbd_buf dut (
    .clk         (clk_buf),
    .test_en     (1'b0),
    .rst         (rst),
    .region_en   (region_en),
    .wake        (wake),
    .rxw_valid   (valid[RXW]),
    .rxw_ready   (ready[RXW]),
    .rxw_slot    (slot[RXW]),
    .rxw_word    (word[RXW]),
    .rxw_data    (wdata[RXW]),
    .txr_valid   (valid[TXR]),
    .txr_ready   (ready[TXR]),
    .txr_slot    (slot[TXR]),
    .txr_word    (word[TXR]),
    .txr_rvalid  (txr_rvalid),
    .txr_rdata   (txr_rdata),
    .dmr_valid   (valid[DMR]),
    .dmr_ready   (ready[DMR]),
    .dmr_slot    (slot[DMR]),
    .dmr_word    (word[DMR]),
    .dmr_rvalid  (dmr_rvalid),
    .dmr_rdata   (dmr_rdata),
    .dmw_valid   (valid[DMW]),
    .dmw_ready   (ready[DMW]),
    .dmw_slot    (slot[DMW]),
    .dmw_word    (word[DMW]),
    .dmw_data    (wdata[DMW]),
    .alloc_valid (alloc_valid),
    .alloc_ready (alloc_ready),
    .alloc_slot  (alloc_slot),
    .free_valid  (free_valid),
    .free_ready  (free_ready),
    .free_slot   (free_slot)
  );

  int port_region [NUM_PORTS] = '{REG_LINK, REG_LINK, REG_DMA, REG_DMA};
  bit port_writes [NUM_PORTS] = '{1'b0, 1'b1, 1'b0, 1'b1};

  // reference contents, written as writes are accepted
  logic [63:0] model [NUM_SLOTS][WORDS];

  // stimulus settings
  int gap_percent;
  int random_enables;
  bit full_packets;

  // per-port stream state
  int remaining [NUM_PORTS];
  bit fired [NUM_PORTS];
  bit fired_last [NUM_PORTS];
  int wait_cycles [NUM_PORTS];
  int max_wait [NUM_PORTS];
  int accepted [NUM_PORTS];
  int stalls;
  longint cycle;
  int in_flight [2];

  typedef struct {
    longint due;
    bit known;
    logic [63:0] data;
  } expect_t;

  expect_t expect_txr [$];
  expect_t expect_dmr [$];

  function automatic logic [63:0] pattern(int port, int s, int w);
    return {8'(port), 8'(s), 16'(w), 32'($urandom)};
  endfunction

  // handshakes are judged at the falling edge, where everything is settled
  always @(negedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      fired[p] = valid[p] & ready[p] & region_en[port_region[p]] & region_en[REG_BUF] & !rst;
    end
  end

  // read returns come exactly four cycles after acceptance, in a cycle the requester is clocked
  always @(negedge clk) begin
    if (rst) begin
      expect_txr.delete();
      expect_dmr.delete();
    end else begin
      if (expect_txr.size() > 0 && expect_txr[0].due == cycle) begin
        if (!txr_rvalid || (expect_txr[0].known && txr_rdata !== expect_txr[0].data)) begin
          $display("ERROR txr return at cycle %0d: valid %b data %h expected %h", cycle, txr_rvalid, txr_rdata, expect_txr[0].data);
          errors++;
        end
        if (!region_en[REG_LINK]) begin
          $display("ERROR txr return at cycle %0d while the link region is off", cycle);
          errors++;
        end
        void'(expect_txr.pop_front());
      end else if (txr_rvalid) begin
        $display("ERROR unexpected txr return at cycle %0d", cycle);
        errors++;
      end
      if (expect_dmr.size() > 0 && expect_dmr[0].due == cycle) begin
        if (!dmr_rvalid || (expect_dmr[0].known && dmr_rdata !== expect_dmr[0].data)) begin
          $display("ERROR dmr return at cycle %0d: valid %b data %h expected %h", cycle, dmr_rvalid, dmr_rdata, expect_dmr[0].data);
          errors++;
        end
        if (!region_en[REG_DMA]) begin
          $display("ERROR dmr return at cycle %0d while the DMA region is off", cycle);
          errors++;
        end
        void'(expect_dmr.pop_front());
      end else if (dmr_rvalid) begin
        $display("ERROR unexpected dmr return at cycle %0d", cycle);
        errors++;
      end
    end
  end

  // requesters, each clocked only while its region is enabled
  logic [WORD_W-1:0] accepted_word [NUM_PORTS];
  logic [WORD_W-1:0] next_word [NUM_PORTS];
  bit written [NUM_SLOTS][WORDS];

  // requesters drive a moment after the rising edge, so that no simulator lets
  // the buffer's registers see the new values at that edge
  logic [63:0] model_next [NUM_SLOTS][WORDS];
  bit written_next [NUM_SLOTS][WORDS];

  always @(posedge clk) begin
    #0.1;
    cycle <= cycle + 1;
    model_next = model;
    written_next = written;
    // transfers of the cycle that ended count even when a reset starts now
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (fired[p]) begin
        wait_cycles[p] = 0;
        accepted[p]++;
        accepted_word[p] = word[p];
        if (port_writes[p]) begin
          // reads accepted in the same cycle return the old data
          model_next[slot[p]][word[p]] = wdata[p];
          written_next[slot[p]][word[p]] = 1'b1;
        end else if (p == TXR) begin
          expect_txr.push_back('{cycle + BUF_READ_LATENCY, written[slot[p]][word[p]], model[slot[p]][word[p]]});
        end else begin
          expect_dmr.push_back('{cycle + BUF_READ_LATENCY, written[slot[p]][word[p]], model[slot[p]][word[p]]});
        end
      end
    end
    if (rst) begin
      valid <= '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        remaining[p] = 0;
        fired_last[p] = 1'b0;
        wait_cycles[p] = 0;
      end
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (region_en[port_region[p]] && region_en[REG_BUF] && valid[p] && !fired[p]) begin
          // a stream that kept its phase must never wait
          if (fired_last[p] && word[p] == WORD_W'(accepted_word[p] + 1'b1)) begin
            $display("ERROR port %0d stalled while streaming at cycle %0d", p, cycle);
            stalls++;
            errors++;
          end
          wait_cycles[p]++;
          if (wait_cycles[p] > max_wait[p]) begin
            max_wait[p] = wait_cycles[p];
          end
        end
        fired_last[p] = fired[p];
        if (region_en[port_region[p]]) begin
          if (fired[p] || !valid[p]) begin
            if (remaining[p] == 0 && $urandom_range(99) < 50) begin
              remaining[p] = full_packets ? WORDS : $urandom_range(WORDS, 1);
              slot[p] <= SLOT_W'($urandom);
              next_word[p] = full_packets ? '0 : WORD_W'($urandom);
            end
            if (remaining[p] > 0 && $urandom_range(99) >= gap_percent) begin
              valid[p] <= 1'b1;
              word[p] <= next_word[p];
              wdata[p] <= pattern(p, slot[p], next_word[p]);
              next_word[p] = next_word[p] + 1'b1;
              remaining[p]--;
            end else begin
              valid[p] <= 1'b0;
            end
          end
        end
      end
    end
    model = model_next;
    written = written_next;
  end

  // region enables: wakes from the buffer and the requesters, plus random ones
  always @(posedge clk) begin
    logic [NUM_REGIONS-1:0] need;
    logic [NUM_REGIONS-1:0] want;
    #0.1;
    need = wake;
    if (expect_txr.size() > 0) begin
      need[REG_LINK] = 1'b1;
    end
    if (expect_dmr.size() > 0) begin
      need[REG_DMA] = 1'b1;
    end
    want = need;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (valid[p]) begin
        want[port_region[p]] = 1'b1;
        want[REG_BUF] = 1'b1;
      end
    end
    if (random_enables != 0) begin
      region_en <= want | NUM_REGIONS'($urandom_range(15) & $urandom_range(15));
      // now and then take away a region that no read in flight needs, to exercise the qualification
      if ($urandom_range(99) < 5) begin
        int r;
        r = $urandom_range(3);
        if (!need[r]) begin
          region_en[r] <= 1'b0;
        end
      end
    end else begin
      region_en <= '1;
    end
    if (rst) begin
      region_en <= '1;
    end
  end

  // free list
  int alloc_order [$];
  bit allocated [NUM_SLOTS];
  int alloc_count;
  int allocations;
  bit alloc_fired;
  bit free_fired;
  logic [SLOT_W-1:0] alloc_seen;

  always @(negedge clk) begin
    alloc_fired = alloc_valid & alloc_ready & region_en[REG_TXN] & region_en[REG_BUF] & !rst;
    alloc_seen = alloc_slot;
    free_fired = free_valid & free_ready & region_en[REG_TXN] & region_en[REG_BUF] & !rst;
    if (!rst && alloc_count == NUM_SLOTS && alloc_ready) begin
      $display("ERROR alloc_ready with every slot taken");
      errors++;
    end
    if (!rst && $isunknown({ready, txr_rvalid, dmr_rvalid, alloc_ready, free_ready, wake})) begin
      $display("ERROR unknown control output at cycle %0d", cycle);
      errors++;
    end
    if (rst && (alloc_ready || free_ready)) begin
      $display("ERROR free list open during reset");
      errors++;
    end
  end

  always @(posedge clk) begin
    #0.1;
    if (rst) begin
      alloc_valid <= 1'b0;
      free_valid <= 1'b0;
      alloc_order.delete();
      for (int s = 0; s < NUM_SLOTS; s++) begin
        alloc_order.push_back(s);
        allocated[s] = 1'b0;
      end
      alloc_count = 0;
    end else if (test_name == "alloc") begin
      if (alloc_fired) begin
        if (allocated[alloc_seen]) begin
          $display("ERROR slot %0d allocated twice", alloc_seen);
          errors++;
        end
        if (alloc_order.size() == 0 || alloc_order[0] != int'(alloc_seen)) begin
          $display("ERROR slot %0d allocated out of turn", alloc_seen);
          errors++;
        end else begin
          void'(alloc_order.pop_front());
        end
        allocated[alloc_seen] = 1'b1;
        alloc_count++;
        allocations++;
      end
      if (free_fired) begin
        allocated[free_slot] = 1'b0;
        alloc_order.push_back(int'(free_slot));
        alloc_count--;
      end
      alloc_valid <= $urandom_range(99) < 60;
      free_valid <= 1'b0;
      if ((!free_valid || free_fired) && alloc_count > 0 && $urandom_range(99) < 45) begin
        int pick;
        pick = $urandom_range(NUM_SLOTS - 1);
        for (int k = 0; k < NUM_SLOTS && !allocated[pick]; k++) begin
          pick = (pick + 1) % NUM_SLOTS;
        end
        free_slot <= SLOT_W'(pick);
        free_valid <= allocated[pick];
      end else if (free_valid && !free_fired) begin
        free_valid <= 1'b1;
      end
    end
  end

  initial begin
    errors = 0;
    stalls = 0;
    cycle = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "streams";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    gap_percent = 0;
    random_enables = 0;
    full_packets = 1'b1;
    cycles_limit = 20000;
    if (test_name == "random") begin
      gap_percent = 15;
      random_enables = 1;
      full_packets = 1'b0;
    end
    for (int s = 0; s < NUM_SLOTS; s++) begin
      alloc_order.push_back(s);
      allocated[s] = 1'b0;
    end
    alloc_count = 0;
    allocations = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      max_wait[p] = 0;
      accepted[p] = 0;
    end
    for (int s = 0; s < NUM_SLOTS; s++) begin
      for (int w = 0; w < WORDS; w++) begin
        written[s][w] = 1'b0;
      end
    end
    valid = '0;
    alloc_valid = 1'b0;
    free_valid = 1'b0;
    region_en = '1;
    rst = 1'b1;
    repeat (4) @(posedge clk);
    #0.1;
    rst <= 1'b0;

    repeat (cycles_limit) @(posedge clk);

    // a reset in mid-traffic, then traffic from the first cycle after it
    #0.1;
    rst <= 1'b1;
    repeat (3) @(posedge clk);
    #0.1;
    rst <= 1'b0;
    repeat (2000) @(posedge clk);
    #0.1;
    rst <= 1'b1;
    @(posedge clk);
    #0.1;
    rst <= 1'b0;
    repeat (2000) @(posedge clk);

    for (int p = 0; p < NUM_PORTS; p++) begin
      $display("port %0d: %0d words accepted, longest wait %0d cycles", p, accepted[p], max_wait[p]);
    end
    if (test_name == "streams") begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (max_wait[p] > 3) begin
          $display("ERROR port %0d waited %0d cycles to start", p, max_wait[p]);
          errors++;
        end
      end
    end
    if (test_name == "alloc") begin
      $display("allocations %0d", allocations);
      if (allocations < 4 * NUM_SLOTS) begin
        $display("ERROR too few allocations");
        errors++;
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
