`timescale 1ns/1ps

module pm_tb;
  import usbd_pkg::*;

  logic clk = 1'b0;
  logic link_clk = 1'b0;
  logic rst = 1'b1;
  logic reset_busy = 1'b0;
  logic [NUM_REGIONS-1:0] wake_unit [7];
  logic rx_nonempty = 1'b0;
  logic [1:0] link_ustate_q = 2'd0;
  logic [1:0] link_ustate_sync;
  logic [NUM_REGIONS-1:0] region_en;
  int errors = 0;

  always #0.4 clk = ~clk;
  always #1.6 link_clk = ~link_clk;

  usbd_pm dut (
    .clk              (clk),
    .rst              (rst),
    .reset_busy       (reset_busy),
    .wake_link_rx     (wake_unit[0]),
    .wake_link_tx     (wake_unit[1]),
    .wake_txn         (wake_unit[2]),
    .wake_trb         (wake_unit[3]),
    .wake_buf         (wake_unit[4]),
    .wake_dma         (wake_unit[5]),
    .wake_cfg         (wake_unit[6]),
    .rx_nonempty      (rx_nonempty),
    .link_ustate_q    (link_ustate_q),
    .link_ustate_sync (link_ustate_sync),
    .region_en        (region_en)
  );

  task automatic check(input string what, input logic [NUM_REGIONS-1:0] expected);
    if (region_en !== expected) begin
      $error("%s: region_en %b, %b expected", what, region_en, expected);
      errors++;
    end
  endtask

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
    #0.1;
  endtask

  initial begin
    for (int u = 0; u < 7; u++) begin
      wake_unit[u] = '0;
    end
    cycles(1);
    check("in reset", 4'b1111);
    rst = 1'b0;
    cycles(6);
    check("idle in U0", 4'b0001);

    // each unit's wake reaches its regions one cycle later
    for (int u = 0; u < 7; u++) begin
      for (int r = 1; r < NUM_REGIONS; r++) begin
        wake_unit[u] = '0;
        wake_unit[u][r] = 1'b1;
        cycles(1);
        check($sformatf("wake of unit %0d region %0d", u, r), 4'b0001 | (4'b1 << r));
        wake_unit[u] = '0;
        cycles(1);
        check("wake dropped", 4'b0001);
      end
    end

    // U1 gates the link region once two samples agree
    @(posedge link_clk);
    link_ustate_q = 2'd1;
    cycles(3);
    if (link_ustate_sync != 2'd0) begin
      $error("link state taken before two equal samples");
      errors++;
    end
    cycles(4);
    if (link_ustate_sync != 2'd1) begin
      $error("link state not taken");
      errors++;
    end
    check("U1 idle", 4'b0000);

    // a packet to send wakes the link region in U1
    wake_unit[2][REG_LINK] = 1'b1;
    cycles(1);
    check("packet waiting in U1", 4'b0001);
    wake_unit[2][REG_LINK] = 1'b0;
    cycles(1);
    check("sent in U1", 4'b0000);

    // the receive FIFO's level, synchronized
    @(posedge link_clk);
    rx_nonempty = 1'b1;
    cycles(4);
    check("receive FIFO not empty", 4'b0001);
    @(posedge link_clk);
    rx_nonempty = 1'b0;
    cycles(4);
    check("receive FIFO empty", 4'b0000);

    // every region on during a reset or flush
    reset_busy = 1'b1;
    cycles(1);
    check("reset busy", 4'b1111);
    reset_busy = 1'b0;
    cycles(1);
    check("reset over", 4'b0000);

    // U2 and back to U0
    @(posedge link_clk);
    link_ustate_q = 2'd2;
    cycles(8);
    if (link_ustate_sync != 2'd2) begin
      $error("U2 not taken");
      errors++;
    end
    @(posedge link_clk);
    link_ustate_q = 2'd0;
    cycles(8);
    check("back in U0", 4'b0001);

    if (errors == 0) begin
      $display("pm unit passed");
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "pm unit bench failed");
    end
    $finish;
  end

endmodule
