=======================================
V5: the hand-off views of release 1.3
=======================================

Run V5 is ``make views`` on the 1.3 layout that run F14 signed off (commit
1e21fc1, routed DEF md5 e1b0e828), followed by ``make views-spoiled`` on the
same views. It took three attempts, described under Output budgets and
reference registers. The views that stand were written by the third, with
the views writer of the working tree after commit dc8f1e1, which commit
72cf69b carries, and went to build/usbd-1.3/views/. The views of release 1.2
were built again by ``make views`` in the tree of commit ab43ba6 (routed DEF
md5 739f516d), with 1.2's own flow and views writer, and compared by
``python3 scripts/views/compare.py build/release-ab43ba6/src/build/usbd-1.2
build/usbd-1.3 usbd``. They equal V4's views in build/usbd-1.2/views/ apart
from dates (the GDS library and structure records, the SPEF's date line) and
the line of the clock report that names the SPEF it read. The views' SPEF
equals each of the three that sign-off extracted in F14, apart from its date
line, and the clock report is the same file as F14's, so its figures are
F14's.

Every read-back passed, 48 PASS lines and no FAIL, and the clock report
added 84 PASS lines and no FAIL (rc=0)::

    PASS  netlist  usbd.v links, 193744 instances
    PASS  func SS liberty  1241 port checks within 10.0 ps of the netlist's slack, worst +2.1 ps (axi_awready setup, 209.2 against 207.1)
    PASS  func TT liberty  1241 port checks within 10.0 ps of the netlist's slack, worst +1.2 ps (axi_awready setup, 338.5 against 337.3)
    PASS  func FF liberty  1241 port checks within 10.0 ps of the netlist's slack, worst -0.2 ps (link_tx_data[50] setup, 1756.1 against 1756.3)
    PASS  func SS liberty  1031 setup and hold tables lie above those written without derates, by 10.72 to 50.20 ps
    note  func constraints  worst setup 41.0 ps, worst hold 30.8 ps at SS, derated, with the view's parasitics
    PASS  func SS  core_clk insertion delay 329.2 ps, at most 350, estimate
    PASS  func SS  1234 of 1234 clock gates take SE from scan_en

Each of the seven spoiled read-backs failed as it must (rc=0), the view
written without derates on two lines::

    FAIL  layout  the shapes of 37 GDS layers lie under the abstract's obstructions and pins, not: M2 at 0.031 1.998
    FAIL  netlist  673 ports agree with the abstract's 675 pins, not: {irq missing} {irq_level not in the abstract}
    FAIL  antenna  672 of 673 signal pins of no_gate_area.lef give ANTENNAGATEAREA and ANTENNADIFFAREA, not: link_rx_valid
    FAIL  func SS liberty  2 port checks that the netlist has and the view lacks, such as {link_rx_valid setup} {link_rx_valid hold}
    FAIL  func SS liberty  1031 setup and hold tables lie above those written without derates, not: {axi_arready hold_rising rise_constraint +0.00} {axi_arready hold_rising fall_constraint +0.00} {axi_arready setup_rising rise_constraint +0.00} {axi_arready setup_rising fall_constraint +0.00}
    FAIL  func SS liberty  1241 port checks within 10.0 ps of the netlist's slack, worst +40.9 ps (scan_in[1] hold, 231.7 against 190.8)
    FAIL  spoiled_unknown_port.log  [WARNING STA-0366] port 'link_rx_valid_x' not found.
    FAIL  func constraints  func.sdc is plain SDC, not: source /opt/signoff/sdc.tcl

Output budgets and reference registers
======================================

The first attempt ran the views writer of 1.2 unchanged (flow/views.tcl as
at commit b7fa504, the same as at ab43ba6), and its FF read-back failed::

    FAIL  func FF liberty  1241 port checks within 10.0 ps of the netlist's slack, worst -12.7 ps (axi_araddr[42] setup, 495.4 against 508.1)

That writer moved every output budget at the block's pins by the mean
arrival over the clock's registers, on the grounds that an output's credit
for the clock path that its launch register shares with the reference
register about cancels the derate there. In that attempt the FF fabric_clk
reference register was u_dma.u_bridge.u_fabric.u_ar.data_q[44], which
arrives at 112.7 ps late and 96.9 ps early, against a mean of 100.1 ps, and
launches axi_araddr[42] itself. The netlist therefore takes the whole clock
path as common, 15.8 ps of credit, and its required time moves by 96.9 +
15.8 = 112.7 ps, where the view's moved by 100.1 ps. The view was 12.7 ps
pessimistic, beyond the read-back's 10 ps. The first attempt's log is not in
the build folder, so only its FF line above is recorded.

The second attempt ran the writer of commit a3e1ee8, which moves each output
by its own amount. The writer finds the port's worst setup path and worst
hold path in the same session and reads the shift from their required
times: for setup the reference register's early arrival plus that path's
credit, and for hold its late arrival less the credit. The 28 constant AXI
address-channel outputs, which no path reaches, keep the mean arrival.
Inputs are moved as before. Every port check came within 2.1 ps at SS,
1.1 ps at TT and 0.2 ps at FF, and all 48 read-backs passed. Its constraints
and timing steps still read the SDC before the SPEF, as 1.2's writer did,
so sign-off's procedure picked each reference register on clock arrivals
without the wires. On the extracted arrivals those registers sat 0.9 to
4.7 ps from the mean, midway between early and late (104.8 against 100.1 ps
for fabric_clk at FF), and the FF session picked data_q[44] above for
fabric_clk where SS and TT picked u_cfg.u_fifo.mem[10][0]. Sign-off reads
the wires first. The second attempt's views are kept in build/v5a_views/,
and its work folder was overwritten by the third attempt.

The third attempt reads the SPEF before the SDC in both steps, so each
reference register is picked on the extracted clock arrivals, as sign-off
picks it. Each corner's session picks its own, and each sits within 0.1 ps
of the mean. The registers and arrivals below are from the header and the
reference pins of each corner's constraints (usbd_func_SS.sdc,
usbd_func_TT.sdc and usbd_func_FF.sdc in views/, func_SS.sdc, func_TT.sdc
and func_FF.sdc in views_work/). The SS registers are also those that
usbd_func.sdc names. The midway point is that of the early and late
arrival, which that procedure compares with the mean. The last column gives the
same distance for the register of the second attempt.

.. list-table::
   :header-rows: 1
   :widths: 7 10 33 8 8 9 8 17

   * - corner
     - clock
     - reference register
     - early (ps)
     - late (ps)
     - midway (ps)
     - mean (ps)
     - second attempt, midway less mean (ps)
   * - SS
     - link_clk
     - u_link_tx.gen_lane[0].u_fifo.rd_data[16]
     - 128.1
     - 150.0
     - 139.1
     - 139.1
     - -2.1
   * - SS
     - fabric_clk
     - u_dma.u_bridge.u_r_fifo.mem[2][126]
     - 143.3
     - 169.4
     - 156.3
     - 156.3
     - +2.7
   * - TT
     - link_clk
     - u_link_rx.u_fifo.mem[4][4]
     - 96.7
     - 115.4
     - 106.1
     - 106.1
     - -1.4
   * - TT
     - fabric_clk
     - u_dma.u_bridge.u_fabric.wb_len_q[1][3]
     - 110.3
     - 129.2
     - 119.8
     - 119.8
     - +2.5
   * - FF
     - link_clk
     - u_link_tx.u_order_fifo.rd_ptr[2]
     - 80.6
     - 96.6
     - 88.6
     - 88.6
     - -0.9
   * - FF
     - fabric_clk
     - u_dma.u_bridge.u_fabric.wdata_q[15]
     - 92.5
     - 107.7
     - 100.1
     - 100.1
     - +4.7

The shift mode's constraints name u_dma.u_wr.out_hi_q for scan_clk, where
the second attempt's named
u_dma.u_bridge.u_ar_fifo.gen_sync[0].u_sync_rd_ptr.stage1_q. Sign-off's
timing of F14 names other registers again at every corner
(u_dma.u_bridge.u_r_fifo.mem[3][85] and u_link_rx.u_fifo.mem[12][39] at SS,
in its timing facts under build/signoff-f14/timing/func/). On sign-off's own
arrival figures there the views' registers lie within 0.04 ps of sign-off's
mean as well, so the two picks differ only by near ties.

Only the constraints changed from the second attempt to the third. The
Liberty views, abstract, netlists, SPEF and clock report are the same
files, and the GDS differs in its 277 date records only. The corner
constraints, usbd_func.sdc, usbd_shift.sdc and the read-back report differ,
and so do the netlist's port slacks, which count from the reference
registers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - first attempt
     - second attempt
     - third attempt, V5
   * - views writer
     - b7fa504 (1.2's)
     - a3e1ee8
     - 72cf69b
   * - read first
     - SDC
     - SDC
     - SPEF
   * - reference registers from the mean (ps)
     - 4.7 for fabric_clk at FF, the rest not recorded
     - 0.9 to 4.7
     - within 0.1
   * - fabric_clk inputs at FF, setup and hold shift (ps)
     - 112.7, 96.9
     - 112.7, 96.9
     - 107.7, 92.5
   * - fabric_clk output shift for setup at FF (ps)
     - 100.1 on every output
     - 102.2 to 112.7 by port
     - 97.8 to 107.7 by port
   * - link_clk output shift for setup at SS (ps)
     - 139.1 (mean) on every output
     - 133.3 by port, alike on every output
     - 138.2 to 144.0 by port
   * - axi_araddr[42] setup budget at the pin, FF (ps)
     - 524.9
     - 512.3
     - 527.2
   * - read-back, worst port check at SS, TT, FF (ps)
     - FF -12.7 (axi_araddr[42] setup), FAIL
     - +2.1, +1.1, -0.2, PASS
     - +2.1, +1.2, -0.2, PASS

The first attempt read the SDC first as well and picked the same FF
fabric_clk register as the second, and its other registers were not
recorded. The 28 constant outputs keep the mean arrival (156.3 ps at SS,
119.8 ps at TT, 100.1 ps at FF) in every attempt. With the references now at
the mean, the per-port output shifts still differ from the mean arrival by
up to 9.3 ps (axi_awlen[5] setup and axi_awlen[0] hold at TT), so the
per-port shift is kept. The views of 1.2 were not written again with the new
writer, so their output budgets keep the mean arrival and their reference
registers were picked without the wires. They sat within 1.2 ps of the mean
there.

Comparison with release 1.2
===========================

The abstract is unchanged (outline, 675 pins with their shapes,
obstructions), and so are the ports of every netlist. Antenna gate areas
differ on 3 pins (test_mode 0.01296 to 0.02268 um2, scan_en 0.01728 to
0.01296 um2, scan_in[6] 0.00324 to 0.00216 um2), diffusion areas on none.
The routed netlist has 6,373 fewer instances, as 7,028 fewer fill, decap and
tap cells outweigh 655 more logic and buffer cells, and the synthesized
netlist has 714 more cells. Registers, clock gates and macros are the same
in number, and the nine macros stand where they stood in 1.2 (routed DEFs).

Every Liberty view has the 4,015 tables of 1.2, none in one only, and their
values move at every corner, as the trees and the cells at the ports are
new. The 1,249 port checks of the final netlist are those of 1.2, and 1,186
move by 1 ps or more at SS, most link_tx_data[63] hold by +105.1 ps. The
constraints name other reference registers: in usbd_func.sdc those of the
table above at SS (1.2: u_dma.u_bridge.u_fabric.u_r.data_q[103] and
u_link_rx.u_port.head[0]), and in usbd_shift.sdc u_dma.u_wr.out_hi_q (1.2:
u_link_rx.u_fifo.mem[0][56]). The comparison reads only these two files'
reference pins, so the TT and FF ones were read from the corner sessions'
constraints in views_work/.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - V4, release 1.2
     - V5, release 1.3
   * - core_clk period
     - 0.888 ns
     - 0.800 ns
   * - instances, routed netlist
     - 200,117
     - 193,744
   * - instances, synthesized netlist
     - 55,028
     - 55,742
   * - clock gates
     - 1,234
     - 1,234
   * - core_clk insertion and skew, func SS (ps)
     - 327.2 / 32.4
     - 329.2 / 30.8
   * - scan_clk insertion and skew, shift SS (ps)
     - 327.4 / 38.6
     - 330.0 / 30.8
   * - link_clk and fabric_clk insertion, SS (ps)
     - 193.7, 198.5
     - 171.0, 189.9
   * - regional gate enable slack, worst at SS (ps)
     - 381.8 (link)
     - 210.0 (link)
   * - register-bank gate enable slack, worst at SS (ps)
     - 88.4 (link)
     - 87.9 (transaction and TRB)
   * - link_clk at SS: inputs setup, hold; outputs setup, hold (ps)
     - 174.4, 144.8; 159.3, 159.3
     - 150.0, 128.1; 138.2 to 144.0, 134.1 to 140.0
   * - fabric_clk at SS: inputs setup, hold; outputs setup, hold (ps)
     - 176.6, 145.3; 160.9, 160.9
     - 169.4, 143.3; 152.1 to 155.6, 157.1 to 160.6
   * - earliest link output at SS, 20 ps and 10 fF (ps)
     - 311.9
     - 292.4
   * - minimum period of core_clk in the SS view (ps)
     - 859.8
     - 763.5
   * - largest input pin capacitance, SS (fF)
     - 8.50 (scan_en)
     - 7.05 (axi_rdata[79])
   * - Liberty against netlist, worst at SS, TT, FF (ps)
     - +5.6, +4.5, +4.5
     - +2.1, +1.2, -0.2
   * - derated checks above underated ones, SS (ps)
     - 11.5 to 48.1
     - 10.7 to 50.2
   * - func constraints, worst setup and hold at SS (ps)
     - 28.7, 29.7
     - 41.0, 30.8
   * - view's excess slack on scan_in at SS (ps)
     - 265
     - 262
   * - longest scan chain (flops)
     - 2,747
     - 2,737
   * - largest ANTENNAGATEAREA (um2)
     - 0.01728 (scan_en)
     - 0.02268 (test_mode)
   * - read-back PASS lines
     - 48
     - 48

The enable slacks of 1.2 are at its own 888 ps. The integration notes now
give these figures beside 1.2's, the output budgets by port, the reference
registers picked on the extracted arrivals, and the SoC's need to read the
budgets from each corner's constraints.

Not checked: the views were read only by the open tools of the read-back,
not by a SoC flow; the read-back holds each port's worst slack, and an
output's shift comes from that same worst path, so other paths to a port
with less credit are not compared; the first attempt's SS and TT figures;
the second attempt's link_clk reference registers at TT and FF, as its work
folder was overwritten; whether the mean-arrival output shift alone would
have passed with the references of the third attempt, which was not run;
why sign-off and the views break the near ties between registers
differently; the port arcs were compared at one operating point and at the
old tables' breakpoints only; the macro positions were taken from the routed
DEFs and not read back from the GDS; the scan chain lengths were counted by
tracing usbd.v from each scan_out back to its scan_in, and equal F14's chain
report, while the shift itself is F14's ``make scan-shift``; release 1.1's
views were not compared.
