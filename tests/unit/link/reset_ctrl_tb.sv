`timescale 1ps/1ps
module reset_ctrl_tb;

  localparam int CORE_PERIOD = 800;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic link_quiet;
  logic fabric_quiet;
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
  logic fabric_core_reset;
  logic fabric_drained;
  logic core_fabric_drained;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #1600 link_clk = ~link_clk;
  always #625 fabric_clk = ~fabric_clk;

  usbd_reset_ctrl dut (
    .core_clk          (core_clk),
    .link_clk          (link_clk),
    .fabric_clk        (fabric_clk),
    .core_rst_n        (core_rst_n),
    .link_rst_n        (link_rst_n),
    .fabric_rst_n      (fabric_rst_n),
    .test_mode         (1'b0),
    .link_quiet        (link_quiet),
    .fabric_quiet      (fabric_quiet),
    .fabric_drained    (fabric_drained),
    .core_fabric_drained (core_fabric_drained),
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
    .fabric_core_reset (fabric_core_reset)
  );

  int errors = 0;
  logic checking = 1'b0;

  // units answer close after a few cycles of their own
  int link_quiet_wait;
  int fabric_quiet_wait;

  always_ff @(posedge link_clk) begin
    if (!link_close) begin
      link_quiet <= 1'b0;
      link_quiet_wait <= $urandom_range(6, 0);
    end else if (link_quiet_wait > 0) begin
      link_quiet_wait <= link_quiet_wait - 1;
    end else begin
      link_quiet <= 1'b1;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_close) begin
      fabric_quiet <= 1'b0;
      fabric_quiet_wait <= $urandom_range(20, 0);
    end else if (fabric_quiet_wait > 0) begin
      fabric_quiet_wait <= fabric_quiet_wait - 1;
    end else begin
      fabric_quiet <= 1'b1;
    end
  end

  // crossings driven the way the units drive them
  logic core_link_down;
  logic core_fabric_down;
  assign core_link_down = core_srst | core_flush_link;
  assign core_fabric_down = core_srst | core_flush_fabric;

  logic up_valid;
  logic up_ready;
  logic [31:0] up_data;
  logic up_nonempty;
  logic up_rd_valid;
  logic up_rd_ready;
  logic [31:0] up_rd_data;
  logic down_valid;
  logic down_ready;
  logic [31:0] down_data;
  logic down_nonempty;
  logic down_rd_valid;
  logic down_rd_ready;
  logic [31:0] down_rd_data;
  logic fab_valid;
  logic fab_ready;
  logic [31:0] fab_data;
  logic fab_nonempty;
  logic fab_rd_valid;
  logic fab_rd_ready;
  logic [31:0] fab_rd_data;

  // ports close at once on the close level; the fabric port's word waits in
  // a holding register, which goes on into the crossing in the fabric's own
  // reset, as the AXI bridge's responses do
  logic up_push;
  logic fab_push;
  logic fab_held;
  logic fab_take;
  assign up_push = up_valid & ~link_close;
  assign fab_push = fab_held & ~(fabric_close & ~fabric_srst);
  assign fab_take = fab_valid & ~fabric_close & (~fab_held | fab_ready);
  assign fabric_drained = ~fab_held;
  assign core_fabric_drained = ~fab_rd_valid;

  usbd_async_fifo #(.WIDTH(32)) u_up (
    .wr_clk (link_clk), .wr_rst (link_flush), .wr_valid (up_push), .wr_ready (up_ready),
    .wr_data (up_data), .wr_nonempty (up_nonempty),
    .rd_clk (core_clk), .rd_rst (core_link_down), .rd_valid (up_rd_valid), .rd_ready (up_rd_ready),
    .rd_data (up_rd_data));

  usbd_async_fifo #(.WIDTH(32)) u_down (
    .wr_clk (core_clk), .wr_rst (core_link_down), .wr_valid (down_valid), .wr_ready (down_ready),
    .wr_data (down_data), .wr_nonempty (down_nonempty),
    .rd_clk (link_clk), .rd_rst (link_flush), .rd_valid (down_rd_valid), .rd_ready (down_rd_ready),
    .rd_data (down_rd_data));

  usbd_async_fifo #(.WIDTH(32)) u_fab (
    .wr_clk (fabric_clk), .wr_rst (fabric_flush), .wr_valid (fab_push), .wr_ready (fab_ready),
    .wr_data (fab_data), .wr_nonempty (fab_nonempty),
    .rd_clk (core_clk), .rd_rst (core_fabric_down), .rd_valid (fab_rd_valid), .rd_ready (fab_rd_ready),
    .rd_data (fab_rd_data));

  int up_count = 1;
  int down_count = 1;
  int fab_count = 1;
  int up_last;
  int down_last;
  int fab_last;
  int transfers = 0;

  // writers
  always_ff @(posedge link_clk) begin
    if (up_push && up_ready) begin
      if (core_link_down && checking) begin
        $error("link port accepted while the core half is in reset");
        errors++;
      end
      up_count <= up_count + 1;
    end
    up_valid <= !link_close && ($urandom_range(3, 0) != 0);
  end
  assign up_data = up_count;

  always_ff @(posedge core_clk) begin
    if (down_valid && down_ready && !core_link_down) begin
      down_count <= down_count + 1;
    end
    down_valid <= !core_link_down && ($urandom_range(3, 0) == 0);
    fab_rd_ready <= $urandom_range(1, 0) == 1;
    up_rd_ready <= $urandom_range(1, 0) == 1;
  end
  assign down_data = down_count;

  logic [31:0] fab_held_data;
  int fab_next = 1;

  always_ff @(posedge fabric_clk) begin
    if (fab_push && fab_ready) begin
      if (core_fabric_down && checking && !fabric_srst) begin
        $error("fabric port accepted while the core half is in reset");
        errors++;
      end
      fab_count <= fab_count + 1;
    end
    if (fabric_flush || (fabric_close && !fabric_srst)) begin
      fab_held <= 1'b0;
    end else if (fab_take) begin
      fab_held <= 1'b1;
      fab_held_data <= fab_next;
      fab_next <= fab_next + 1;
    end else if (fab_push && fab_ready) begin
      fab_held <= 1'b0;
    end
    fab_valid <= !fabric_close && ($urandom_range(1, 0) != 0);
    down_rd_ready <= !link_close && ($urandom_range(1, 0) == 1);
  end
  assign fab_data = fab_held_data;

  // readers: order kept, nothing repeated, nothing stale
  always_ff @(posedge core_clk) begin
    if (!checking) begin
      up_last <= 0;
      fab_last <= 0;
    end
    if (checking && up_rd_valid && up_rd_ready && !core_link_down) begin
      if (up_rd_data <= up_last) begin
        $error("receive crossing gave %0d after %0d", up_rd_data, up_last);
        errors++;
      end
      up_last <= up_rd_data;
      transfers++;
    end
    if (checking && fab_rd_valid && fab_rd_ready && !core_fabric_down) begin
      if (fab_rd_data <= fab_last) begin
        $error("fabric crossing gave %0d after %0d", fab_rd_data, fab_last);
        errors++;
      end
      fab_last <= fab_rd_data;
      transfers++;
    end
  end

  always_ff @(posedge link_clk) begin
    if (!checking) begin
      down_last <= 0;
    end
    if (checking && down_rd_valid && down_rd_ready && !link_close) begin
      if (down_rd_data <= down_last) begin
        $error("transmit crossing gave %0d after %0d", down_rd_data, down_last);
        errors++;
      end
      down_last <= down_rd_data;
      transfers++;
    end
  end

  // Words that the fabric port took before its own reset are read on the
  // core side before the core flushes its halves for that reset. Words
  // taken before an earlier flush or drop may have been lost in it.
  int fab_taken_at_fall = 0;
  int fab_lost_upto = 0;
  bit core_reset_since_fall = 1'b0;
  logic core_flush_fabric_q = 1'b0;

  always @(posedge fabric_clk) begin
    if (fabric_flush || (fabric_close && !fabric_srst)) begin
      fab_lost_upto = fab_next - 1;
    end
  end

  always @(negedge fabric_rst_n) begin
    fab_taken_at_fall = fab_next - 1;
    core_reset_since_fall = core_srst | !core_rst_n;
  end

  always @(posedge core_clk) begin
    if (core_srst || !core_rst_n) begin
      core_reset_since_fall <= 1'b1;
    end
    core_flush_fabric_q <= core_flush_fabric;
    if (checking && core_flush_fabric && !core_flush_fabric_q && !core_srst && !core_reset_since_fall
        && fab_last < fab_taken_at_fall && fab_taken_at_fall > fab_lost_upto) begin
      $error("fabric word %0d, taken before the fabric reset, not read before the flush (last read %0d)",
             fab_taken_at_fall, fab_last);
      errors++;
    end
  end

  // The command crossing: its fabric half is cleared only by the core reset
  // as the fabric sees it, so across a fabric reset alone no word is lost,
  // and after a core reset nothing old comes out.
  logic cmd_valid;
  logic cmd_ready;
  logic cmd_nonempty;
  logic cmd_rd_valid;
  logic cmd_rd_ready;
  logic [31:0] cmd_rd_data;
  int cmd_count = 1;
  int cmd_last = 0;
  bit cmd_core_reset_seen = 1'b1;
  int cmd_reads = 0;

  usbd_async_fifo #(.WIDTH(32)) u_cmd (
    .wr_clk (fabric_clk), .wr_rst (fabric_core_reset), .wr_valid (cmd_valid), .wr_ready (cmd_ready),
    .wr_data (cmd_count), .wr_nonempty (cmd_nonempty),
    .rd_clk (core_clk), .rd_rst (core_srst), .rd_valid (cmd_rd_valid), .rd_ready (cmd_rd_ready),
    .rd_data (cmd_rd_data));

  always_ff @(posedge fabric_clk) begin
    if (cmd_valid && cmd_ready && !fabric_core_reset) begin
      cmd_count <= cmd_count + 1;
    end
    cmd_valid <= $urandom_range(2, 0) != 0;
  end

  always_ff @(posedge core_clk) begin
    cmd_rd_ready <= $urandom_range(1, 0) == 1;
    if (!checking) begin
      cmd_last <= 0;
    end
    if (core_srst || !checking) begin
      cmd_core_reset_seen <= 1'b1;
    end else if (cmd_rd_valid && cmd_rd_ready) begin
      if (checking && (cmd_core_reset_seen ? cmd_rd_data <= cmd_last : cmd_rd_data != cmd_last + 1)) begin
        $error("command crossing gave %0d after %0d%s", cmd_rd_data, cmd_last,
               cmd_core_reset_seen ? " and a core reset" : "");
        errors++;
      end
      cmd_last <= cmd_rd_data;
      cmd_core_reset_seen <= 1'b0;
      cmd_reads++;
    end
  end

  // The fabric ports close from the next fabric_clk edge after core_rst_n
  // falls and stay closed until the core reset has ended.
  bit core_pending = 1'b0;
  bit core_srst_seen = 1'b0;
  realtime core_fall_time = 0;
  realtime fabric_rise_time = 0;

  always @(negedge core_rst_n) begin
    core_pending = 1'b1;
    core_srst_seen = core_srst;
    core_fall_time = $realtime;
  end

  always @(posedge core_srst) core_srst_seen = 1'b1;

  always @(negedge core_srst) begin
    if (core_srst_seen && core_rst_n) begin
      core_pending = 1'b0;
    end
  end

  always @(posedge fabric_clk) fabric_rise_time = $realtime;

  always @(negedge fabric_clk) begin
    if (checking && core_pending && core_fall_time < fabric_rise_time && !fabric_close) begin
      $error("fabric ports open %0.3f ns after core_rst_n fell, before the core reset ended",
             ($realtime - core_fall_time) / 1000.0);
      errors++;
    end
  end

  // ordering rules, checked at every core edge
  int srst_length = 0;
  int core_resets_asked = 0;
  int core_resets_seen = 0;
  logic core_srst_q = 1'b0;

  always @(posedge core_clk) if (checking) begin
    if (core_srst && !(link_close && fabric_close)) begin
      $error("core in reset while a partner is open");
      errors++;
    end
    if (core_flush_link && !link_close) begin
      $error("core link halves flushed while the link ports are open");
      errors++;
    end
    if (core_flush_fabric && !fabric_close) begin
      $error("core fabric halves flushed while the fabric ports are open");
      errors++;
    end
    if (core_srst && !(core_flush_link && core_flush_fabric)) begin
      $error("core reset without both flushes");
      errors++;
    end
    core_srst_q <= core_srst;
    if (core_srst) begin
      srst_length <= srst_length + 1;
    end else begin
      srst_length <= 0;
    end
    if (core_srst_q && !core_srst) begin
      core_resets_seen++;
      if (srst_length < 8) begin
        $error("core reset lasted %0d cycles", srst_length);
        errors++;
      end
    end
  end

  always @(negedge core_rst_n) core_resets_asked++;

  // a partner flushes its halves only after the core flushed its own
  logic link_flush_q = 1'b0;
  logic fabric_flush_q = 1'b0;
  logic core_link_flushed = 1'b0;
  logic core_fabric_flushed = 1'b0;

  always @(posedge core_clk) begin
    if (core_flush_link) core_link_flushed <= 1'b1;
    if (core_flush_fabric) core_fabric_flushed <= 1'b1;
  end

  always @(posedge link_clk) begin
    link_flush_q <= link_flush;
    if (!link_close) core_link_flushed <= 1'b0;
    if (checking && link_flush && !link_flush_q && !core_link_flushed) begin
      $error("link halves flushed before the core halves");
      errors++;
    end
  end

  always @(posedge fabric_clk) begin
    fabric_flush_q <= fabric_flush;
    if (!fabric_close) core_fabric_flushed <= 1'b0;
    if (checking && fabric_flush && !fabric_flush_q && !core_fabric_flushed) begin
      $error("fabric halves flushed before the core halves");
      errors++;
    end
  end

  // a partner's reset stays in force at least while its pin is low
  logic link_pin_q = 1'b1;
  logic fabric_pin_q = 1'b1;

  always @(posedge link_clk) begin
    link_pin_q <= link_rst_n;
    if (!link_rst_n && !link_pin_q && checking && !link_srst) begin
      $error("link pin low but link not in reset");
      errors++;
    end
  end

  always @(posedge fabric_clk) begin
    fabric_pin_q <= fabric_rst_n;
    if (!fabric_rst_n && !fabric_pin_q && checking && !fabric_srst) begin
      $error("fabric pin low but fabric not in reset");
      errors++;
    end
  end

  // scan mode holds a reset synchronizer released whatever its input
  logic scan_mode = 1'b0;
  logic scan_rst_n = 1'b0;
  logic scan_rst;

  usbd_reset_sync u_scan_sync (
    .clk       (core_clk),
    .rst_n_in  (scan_rst_n),
    .test_mode (scan_mode),
    .rst_out   (scan_rst)
  );

  task automatic pulse(ref logic pin, input int length_ps);
    pin = 1'b0;
    #(length_ps);
    pin = 1'b1;
  endtask

  int seed;

  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("reset_ctrl_tb.vcd");
      $dumpvars(0, reset_ctrl_tb);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // power-up, all three together
    #10000;
    checking = 1'b1;
    #10000;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    wait (!core_srst && !link_srst && !fabric_srst && !reset_busy);
    $display("power-up reset done at %0t", $time);
    if ($isunknown({core_srst, core_flush_link, core_flush_fabric, reset_busy, link_srst, link_close,
                    link_flush, fabric_srst, fabric_close, fabric_flush})) begin
      $error("unknown reset output after power-up");
      errors++;
    end
    if (core_resets_seen != 1) begin
      $error("power-up gave %0d core resets", core_resets_seen);
      errors++;
    end

    // short core pulse of three cycles
    #50000;
    pulse(core_rst_n, 3 * CORE_PERIOD);
    #200000;

    // each alone, then random overlaps
    pulse(link_rst_n, 5000);
    #200000;
    pulse(fabric_rst_n, 3000);
    #200000;
    for (int i = 0; i < 300; i++) begin
      case ($urandom_range(6, 0))
        0: fork pulse(core_rst_n, $urandom_range(60000, 300)); join_none
        1: fork pulse(link_rst_n, $urandom_range(60000, 300)); join_none
        2: fork pulse(fabric_rst_n, $urandom_range(60000, 300)); join_none
        3: fork
             pulse(core_rst_n, $urandom_range(20000, 300));
             pulse(link_rst_n, $urandom_range(20000, 300));
           join_none
        default: ;
      endcase
      #($urandom_range(80000, 500));
    end
    // reset synchronizer alone: asynchronous assert, release after two edges,
    // and no reset in scan mode
    if (!scan_rst) begin
      $error("reset synchronizer not in reset with its input low");
      errors++;
    end
    scan_mode = 1'b1;
    #1;
    if (scan_rst) begin
      $error("reset synchronizer in reset in scan mode");
      errors++;
    end
    scan_mode = 1'b0;
    #1;
    if (!scan_rst) begin
      $error("reset synchronizer released without clock edges");
      errors++;
    end
    @(negedge core_clk);
    scan_rst_n = 1'b1;
    @(negedge core_clk);
    if (!scan_rst) begin
      $error("reset synchronizer released after one edge");
      errors++;
    end
    @(negedge core_clk);
    if (scan_rst) begin
      $error("reset synchronizer still in reset after two edges");
      errors++;
    end
    #100;
    scan_rst_n = 1'b0;
    #1;
    if (!scan_rst) begin
      $error("reset synchronizer did not assert at once");
      errors++;
    end

    #400000;
    if (core_srst || link_srst || fabric_srst || link_close || fabric_close || reset_busy
        || core_flush_link || core_flush_fabric) begin
      $error("reset sequence did not end");
      errors++;
    end
    if (core_resets_seen < core_resets_asked / 2 + 1) begin
      $error("%0d core pin resets gave only %0d core resets", core_resets_asked, core_resets_seen);
      errors++;
    end
    $display("core pin resets %0d, core resets %0d, transfers %0d, command words %0d", core_resets_asked,
             core_resets_seen, transfers, cmd_reads);
    if (errors == 0 && transfers > 1000 && cmd_reads > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #100000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
