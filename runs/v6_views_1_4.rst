=======================================
V6: the hand-off views of release 1.4
=======================================

Run V6 is ``make views`` on the 1.4 layout that run F16 signed off (routed
DEF md5 41c93bf6), with the scripts of commit 661d7e9, followed by
``make views-spoiled`` on the same views. The views went to
build/usbd-1.4/views/. The views writer and the read-back are those of run
V5 (commit 72cf69b), and only the clock report has changed since, to count
the spare flops apart. The views' SPEF equals each of the three that
sign-off extracted in F16, apart from its date line, and the clock report
reads the latter, so its figures are F16's.

The views of release 1.3 were built again by ``make views`` in the tree of
commit b0053b3 (routed DEF md5 e1b0e828), with 1.3's own Makefile and flow,
and compared by ``python3 scripts/views/compare.py
build/release-b0053b3/src/build/usbd-1.3 build/usbd-1.4 usbd``. That tree
holds no sign-off output, so its clock report read the layout's own SPEF,
which equals sign-off's of F14. The views equal V5's in build/usbd-1.3/views/
apart from dates (277 GDS library and structure records, the SPEF's date line)
and the line in each of the clock report's four sections that names the SPEF
read. Their read-back passed as in V5, 48 PASS lines and 84 in the clock
report.

Every read-back of V6 passed, 48 PASS lines and no FAIL, and the clock
report added 84 PASS lines and no FAIL (rc 0)::

    PASS  netlist  usbd_synth.v links, 55742 instances
    PASS  netlist  usbd.v links, 205091 instances
    PASS  func SS liberty  1241 port checks within 10.0 ps of the netlist's slack, worst -0.6 ps (link_tx_data[56] setup, 1577.1 against 1577.7)
    PASS  func TT liberty  1241 port checks within 10.0 ps of the netlist's slack, worst -0.3 ps (link_tx_data[56] setup, 1684.6 against 1684.9)
    PASS  func FF liberty  1241 port checks within 10.0 ps of the netlist's slack, worst -0.3 ps (scan_out[2] hold, 282.2 against 282.5)
    PASS  func SS liberty  1031 setup and hold tables lie above those written without derates, by 11.31 to 48.25 ps
    PASS  func constraints  usbd.spef annotates the netlist, 1185 drivers without parasitics
    note  func constraints  worst setup 30.7 ps, worst hold 34.6 ps at SS, derated, with the view's parasitics
    PASS  func SS  core_clk insertion delay 327.2 ps, at most 350, estimate
    PASS  func SS  20520 of 20520 register and SRAM clock pins reached by exactly one clock, and 180 spare flops with the clock tied low
    PASS  func SS  u_gate_link enable slack 277.9 ps against its own clock
    PASS  func SS  1234 of 1234 clock gates take SE from scan_en

Each of the seven spoiled read-backs failed as it must (rc 0), the view
written without derates on two lines::

    FAIL  layout  the shapes of 37 GDS layers lie under the abstract's obstructions and pins, not: M2 at 0.031 2.151
    FAIL  netlist  673 ports agree with the abstract's 675 pins, not: {irq missing} {irq_level not in the abstract}
    FAIL  antenna  672 of 673 signal pins of no_gate_area.lef give ANTENNAGATEAREA and ANTENNADIFFAREA, not: link_rx_valid
    FAIL  func SS liberty  2 port checks that the netlist has and the view lacks, such as {link_rx_valid setup} {link_rx_valid hold}
    FAIL  func SS liberty  1031 setup and hold tables lie above those written without derates, not: {axi_arready hold_rising rise_constraint +0.00} {axi_arready hold_rising fall_constraint +0.00} {axi_arready setup_rising rise_constraint +0.00} {axi_arready setup_rising fall_constraint +0.00}
    FAIL  func SS liberty  1241 port checks within 10.0 ps of the netlist's slack, worst +39.3 ps (scan_in[1] hold, 232.7 against 193.4)
    FAIL  spoiled_unknown_port.log  [WARNING STA-0366] port 'link_rx_valid_x' not found.
    FAIL  func constraints  func.sdc is plain SDC, not: source /opt/signoff/sdc.tcl

The spoiled layout check names another M2 shape than in V5 (y = 2.151
against 1.998 um), as the layout is new.

Spare cells in the views
========================

The 1,200 spare cells (60 groups of 20, names spare_g00_* to spare_g59_*)
stand in usbd.v, usbd_power.v, the SPEF and the GDS, and not in
usbd_synth.v, which is the same file as 1.3's (md5 7408adee). Their inputs
sit on their groups' tie nets and their outputs are open, so they touch no
port. The abstract, the netlists' ports and the Liberty arcs and checks are
those of 1.3. The 18 gates and flops of each group that drive nothing are
the 1,080 drivers by which the SPEF annotation grew, 1,185 against 105 in
1.3, every one of them a spare. The clock report counts the 180 spare flops
apart, and the timer's check of the constraints found no clock missing.

``make power-report`` could not split 1.4's power for the integration notes.
Run on F16's sign-off output, the breakdown stops (rc 1)::

    power breakdown: 180 instances (0.000 mW) cannot be classified, over the tolerance of 10 and 0.1%: spare_g00_dff_0 (clock pin reached by no clock port); ...

The script was run by hand with the arguments that make gives it and its
output directed outside the build folders, so that build/usbd-1.4 kept only
what make views and make views-spoiled wrote. The spare flops draw 0.000 mW,
so the fault is in the breakdown's classification, not in the layout. The
integration notes give sign-off's own power groups for 1.4 and 1.3 instead,
and the breakdown stays a miss until it counts the spare flops apart as the
clock report does.

Comparison with release 1.3
===========================

The abstract is unchanged (outline, 675 pins with their shapes, obstructions),
and so are the ports of every netlist, as F16's frozen check held the pins of
1.3 and the obstructions cover the whole outline outside the keep-out. Antenna
gate areas differ on 4 pins (test_mode 0.02268 to 0.01296 um2, scan_en 0.01296
to 0.01728 um2, axi_wready 0.00324 to 0.00216 um2, scan_in[5] 0.00216 to
0.00324 um2), since the cells on those nets differ in the new layout, and
diffusion areas on none.

The routed netlist has 11,347 more instances: 180 more registers and 1,275
more other cells, of which 1,020 are the spare gates and ties and 255 logic
and buffer cells, and 9,892 more fill, decap and tap cells. One-site filler
cells grow by 10,160 and DECAPx10 cells fall by 2,664. Clock gates and
macros are the same in number. In the routed DEFs the four south banks
(u_buf.gen_bank[0] to [3]) stand at y = 4.320 um against 2.160 um, with the
same x and orientation, and the four east banks and the TRB cache have not
moved.

Every Liberty view has the 4,015 tables of 1.3, none in one only. At SS all
1,031 check tables, 2,950 of the 2,960 clock-to-output tables and all 24
clock tree and clock pin tables move by more than 0.05 ps, because the
cells at the ports and the clock trees are new. Pin capacitance differs on
642 pins. An output pin's capacitance is its net's wire in the SPEF, and
the largest is now cmd_tready's, 9.53 fF against 0.32 fF in 1.3. scan_en
presents 4.87 fF against 2.44 fF. The 1,249 port checks of the final
netlist are those of 1.3, and 1,170 move by 1 ps or more at SS, most
scan_in[2] setup by +91.4 ps and the setup of link_rst_n and core_rst_n by
-89.4 and -87.6 ps.

fabric_clk arrives 12.7 ps later at its input reference register at SS (182.1
against 169.4 ps), as its tree's insertion grew from 189.9 to 203.8 ps, and
every fabric_clk budget moves with it, by up to 21.4 ps on axi_araddr[14] and
its neighbours. link_clk's arrivals at its input reference register move by
3.2 ps at most. The constraints name other reference registers: in
usbd_func.sdc u_dma.u_bridge.u_aw_fifo.rd_data[43] and
u_link_rx.u_fifo.mem[4][68] (1.3: u_dma.u_bridge.u_r_fifo.mem[2][126] and
u_link_tx.gen_lane[0].u_fifo.rd_data[16]), and in usbd_shift.sdc
u_dma.u_rd.pay_addr_q[3][53] (1.3: u_dma.u_wr.out_hi_q). Once the reference
pins are taken out, usbd_func.sdc and usbd_shift.sdc have the lines of 1.3. At
TT the corner constraints pick u_dma.u_bridge.u_r_fifo.mem[3][31] and
u_link_rx.u_fifo.mem[11][41], and at FF u_dma.u_bridge.u_r_fifo.mem[3][116]
and u_link_rx.u_fifo.mem[8][36], each within 0.1 ps of its clock's mean
arrival.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - V5, release 1.3
     - V6, release 1.4
   * - instances, routed netlist
     - 193,744
     - 205,091
   * - instances, synthesized netlist
     - 55,742
     - 55,742, the same file
   * - spare cells
     - none
     - 1,200
   * - clock gates
     - 1,234
     - 1,234
   * - core_clk insertion and skew, func SS (ps)
     - 329.2 / 30.8
     - 327.2 / 28.4
   * - scan_clk insertion and skew, shift SS (ps)
     - 330.0 / 30.8
     - 327.5 / 28.4
   * - link_clk and fabric_clk insertion, SS (ps)
     - 171.0, 189.9
     - 173.9, 203.8
   * - regional gate enable slack, worst at SS (ps)
     - 210.0 (link)
     - 277.9 (link)
   * - register-bank gate enable slack, worst at SS (ps)
     - 87.9 (transaction and TRB)
     - 71.5 (transaction and TRB)
   * - link_clk at SS: inputs setup, hold; outputs setup, hold (ps)
     - 150.0, 128.1; 138.2 to 144.0, 134.1 to 140.0
     - 153.2, 127.6; 137.5 to 145.3, 135.5 to 143.4
   * - fabric_clk at SS: inputs setup, hold; outputs setup, hold (ps)
     - 169.4, 143.3; 152.1 to 155.6, 157.1 to 160.6
     - 182.1, 153.9; 163.5 to 173.4, 162.6 to 172.5
   * - earliest link output at SS, 20 ps and 10 fF (ps)
     - 292.4
     - 289.4
   * - minimum period of core_clk in the SS view (ps)
     - 763.5
     - 775.1
   * - largest input and output pin capacitance, SS (fF)
     - 7.05 (axi_rdata[79]), 6.75 (axi_wdata[119])
     - 6.02 (cmd_tdata[1]), 9.53 (cmd_tready)
   * - Liberty against netlist, worst at SS, TT, FF (ps)
     - +2.1, +1.2, -0.2
     - -0.6, -0.3, -0.3
   * - derated checks above underated ones, SS (ps)
     - 10.72 to 50.20
     - 11.31 to 48.25
   * - func constraints, worst setup and hold at SS (ps)
     - 41.0, 30.8
     - 30.7, 34.6
   * - drivers without parasitics
     - 105
     - 1,185
   * - view's excess slack on scan_in at SS (ps)
     - 262
     - 258
   * - longest scan chain (flops)
     - 2,737
     - 2,742
   * - largest ANTENNAGATEAREA (um2)
     - 0.02268 (test_mode)
     - 0.01728 (scan_en)
   * - read-back PASS lines, clock report PASS lines
     - 48, 84
     - 48, 84

The chains hold 2,742, 2,717, 2,725, 2,720, 2,725, 2,727, 1,591 and 2,558
flops (1.3: 2,737, 2,722, 2,725, 2,720, 2,725, 2,727, 1,591 and 2,558),
counted by tracing usbd.v of each release from every scan_out back to its
scan_in, and equal to F16's chain report. The integration notes now give
these figures beside 1.3's, the spare cells, the places of the nine macros
and sign-off's power groups.

Not checked: the views were read only by the open tools of the read-back,
not by a SoC flow; why fabric_clk's tree grew by 13.9 ps at SS was not
looked into; the read-back holds each port's worst slack, so other paths to
a port are not compared; the port arcs were compared at one operating point
and at the old tables' breakpoints only; the macro places were taken from
the routed DEFs and not read back from the GDS; the clock report of V6
overwrote the project checks' copy from F16 in build/usbd-1.4/reports, so
the two were compared by their figures, which F16 records, and not as
files; the scan shift itself is F16's ``make scan-shift``; the power split
of ``make power-report`` is missing for 1.4, as above.
