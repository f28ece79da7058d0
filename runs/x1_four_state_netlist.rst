================================================
X1: the four-state check after reset on netlists
================================================

Run X1 ran ``make xcheck`` on netlists for the first time. The check had
until then read only the RTL, at a core_clk period of 888 ps, and passed
there. It now reads the final netlist of the layout from an unknown start,
at 800 ps, and replays one OUT and one IN packet after the resets (section
Four-state check after reset of the usbd specification). Every run below
used the simulator on 2 threads, and the forces and probes ran in copies of
the testbench outside the repository.

The netlist of release 1.4
==========================

The flow of commit 1cd6b27 rebuilt the layout of release 1.4 (routed DEF md5
41c93bf6, the DEF that run F16 signed off, 66,945 cells). On its final
netlist every control output stayed unknown from the release of the resets
to the end of the run, and the ports never opened::

    output         clock         judged from   first known  last unknown  unknown samples
    link_rx_ready  link_clk            5.300         5.300      1272.500  369 of 397
    axi_awvalid    fabric_clk          2.225         2.225      1272.225  950 of 1017
    cmd_tready     fabric_clk          2.225         2.225      1272.225  950 of 1017
    irq            fabric_clk          2.225         2.225      1272.225  948 of 1017
    XCHECK FAIL: 12 of 12 control outputs unknown after their settle point
    XCHECK FAIL: traffic stopped, ports not open 1000 ns after the resets

The other eight outputs have the same rows. Each output was known inside the
resets, where the logic behind every port takes its domain's synchronized pin
reset, and became unknown once the pins were released. The cause is in the reset
controller. Its state registers have no reset, and while the pin resets are
asserted their next state still reads their own value. The core's flush
request waited for the partners' flush acknowledge to fall
(``flush_request | ~flushed_ack_core``), and that acknowledge came from the
partner states, which read the flush request. In RTL simulation an if or a
case on an unknown takes one branch, which breaks that loop, and in a netlist
nothing does.

Trials with forces found what breaks it. On the synthesized netlist, holding
the core and partner state registers known for the first 30 ns left every
output unknown, as the flush requests stayed unknown throughout. Holding only
the two flush request registers (``u_rst.flush_request[0]`` and ``[1]``) at 0
for the same time gave a passing run, on the synthesized netlist and on the
final netlist of 1.4 alike. The final netlist of 1.4 also passed from random
two-state starts of the whole block (seeds 1, 2 and 3), so only four-state
simulation is concerned.

The netlist of the reset controller's repair
============================================

The RTL of the reset controller's repair (commit 7da6ca0), in which the
core's close and flush requests rise at once while core_rst_n holds the core
in reset, was synthesized and laid out with the flow of commit 1cd6b27
(routed DEF md5 de30ec25, 68,179 cells). Its final netlist passed::

    link_rx_ready  link_clk            5.300         5.300          none  0 of 412
    axi_awvalid    fabric_clk          2.225         2.225          none  0 of 1058
    cmd_tready     fabric_clk          2.225         2.225          none  0 of 1058
    irq            fabric_clk          2.225         2.225          none  0 of 1058
    traffic: 24 command words, 134 link words received, 2 packets sent, 3 AXI reads, 3 AXI writes, 2 events
    XCHECK PASS: 12 control outputs known at every sample after their settle point, with traffic

The spoiled copy, u_rst.core_state[0] fed from its own QN, failed with all 12
outputs unknown, as ``make xcheck-spoiled`` requires. The synthesized netlist
of the same RTL passed too, and its spoiled copy failed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - netlist
     - unknown outputs
     - traffic
     - run time
   * - release 1.4, final
     - 12 of 12
     - none, ports closed
     - 79 s
   * - release 1.4, final, flush requests forced
     - 0 of 12
     - complete
     - 9 s
   * - repair, synthesized
     - 0 of 12
     - complete
     - 7 s
   * - repair, final
     - 0 of 12
     - complete
     - 11 s
   * - repair, final, spoiled
     - 12 of 12
     - none, ports closed
     - 47 s

The RTL of the main line at commit 2cb06b0, with the repair and the other
repairs merged so far, was laid out in the same way (routed DEF md5 afc6d159,
70,038 cells, setup +20.9 ps and hold +31.2 ps in the flow's own report). Its
final netlist passed in 12 s with the same traffic and the same table, every
output known from its first sample, and its spoiled copy failed with 12 of 12
unknown in 62 s. The synthesized netlist of commit 1a082d1 passed as well.

Times are for ``make`` on a shared machine and include building the
simulation. A run that stays known takes about 10 s on the 68,179 cells, and
one that fails takes up to 80 s, most of it spent on unknowns spreading
through the netlist.

What else the repair's netlist shows
====================================

Probes in a copy of the testbench, on the repair's final netlist: the chip
enable registers of the nine SRAM wrappers were known from 10 ns, inside the
reset. Data outputs were unknown until their first transfer (link_tx_data
until the first packet sent, axi_awaddr and axi_wdata until the first write).
scan_out[7], [3] and [2] were still unknown at the end, and so were the spare
flops. With the kit's SRAM models, which OR each write into the old word, in
place of the project's, the run failed: axi_awvalid, axi_wvalid, axi_wlast,
axi_arvalid and irq became unknown at 673 ns, one fabric cycle after the
OUT packet's write address was taken, and no event was written. The final
netlist of 1.4 with its flush requests forced failed in the same way with
the kit's SRAM models.

The RTL testbench
=================

``make xcheck-rtl`` on the RTL of commit 1a082d1 completes the traffic with
every output known, and still fails: the assertion direction_bound in
usbd_txn_slots.sv fires at the first four core_clk edges of the power-up
reset (0.6 to 3.0 ns). In RTL simulation the reset controller's state takes
CS_CLOSE from its unknown start, so core_srst stays low for those edges, the
assertion is not disabled, and out_left and in_left are still unknown. Its
neighbouring assertions are disabled while their operands are unknown. The
netlist check has no assertions and is not affected.

Not checked: other orders of the three releases, a reset in mid-traffic, and
the layout of the release itself, which its sign-off run gives.
