=======================================
V7: the hand-off views of release 1.5
=======================================

Run V7 is ``make views views-check views-spoiled`` on the 1.5 layout (routed
DEF md5 2bf24836), with the scripts of commit 76b1f88. The views went to
build/usbd-1.5/views/. The views writer and the read-back are those of run
V6, as only comments in them have changed since. The views' SPEF equals each
of the three that sign-off extracted in run F20, apart from its date line.

``make views`` stopped at the read-back (rc 2), which gave 45 PASS lines and
3 FAIL lines. The clock report that make views writes after the read-back
was not written, and make views-spoiled did not run, so no spoiled copy of
the 1.5 views was read back::

    PASS  netlist  usbd_synth.v links, 58626 instances
    PASS  netlist  usbd.v links, 199224 instances
    PASS  antenna  ANTENNAGATEAREA positive on the 266 pins whose net reaches a gate
    FAIL  func SS liberty  1241 port checks within 10.0 ps of the netlist's slack, worst +167.2 ps (core_rst_n setup, 772.7 against 605.5)
    PASS  func SS liberty  1032 setup and hold tables lie above those written without derates, by 12.67 to 48.43 ps
    FAIL  func TT liberty  1241 port checks within 10.0 ps of the netlist's slack, worst +126.0 ps (core_rst_n setup, 796.4 against 670.4)
    FAIL  func FF liberty  1241 port checks within 10.0 ps of the netlist's slack, worst +102.6 ps (core_rst_n setup, 812.4 against 709.8)
    PASS  func constraints  usbd.spef annotates the netlist, 1168 drivers without parasitics
    note  func constraints  worst setup 45.0 ps, worst hold 22.2 ps at SS, derated, with the view's parasitics

The Liberty failure
===================

At every corner the view gives core_rst_n more setup slack than the netlist,
by far more than the 10 ps allowed. The view holds setup checks for
core_rst_n against core_clk and against fabric_clk, and usbd_func.sdc bounds
the paths from core_rst_n with ``set_max_delay -from [get_ports
{core_rst_n}] 800``. The cause was not looked into, and nothing was changed.
The read-back prints only the worst port of each corner, so it is not known
whether other ports miss by more than 10 ps as well. Every other Liberty
check passed: the view and the netlist time the same 1,241 port checks at
each corner, and the derated check tables lie above the underated ones.

Figures taken by hand
=====================

The port budgets were read from the header lines and budgets of
usbd_func_SS.sdc, usbd_func_TT.sdc and usbd_func_FF.sdc against
usbd_func.sdc. At SS and FF every output of a clock moves by the same
amount (191.6 and 198.2 ps for link_clk at SS), and only at TT do the
output budgets spread, by up to 12.5 ps over the AXI outputs. The reference
registers are u_dma.u_bridge.u_r_fifo.mem[2][42] and
u_link_rx.u_fifo.mem[0][65] at SS (as in usbd_func.sdc),
u_dma.u_bridge.u_fabric.u_ar.data_q[11] and
u_link_tx.gen_lane[1].u_fifo.rd_data[57] at TT, and u_cfg.u_fifo.mem[11][12]
and u_link_rx.u_fifo.mem[1][58] at FF. usbd_shift.sdc counts from
u_link_tx.gen_lane[0].u_fifo.mem[11][27].

The port arcs were read from the Liberty views by bilinear interpolation at
20 ps of transition and 10 fF, each span from the least early arc to the
greatest late arc over rise and fall. The scan chains were counted by
tracing usbd.v from every scan_out back through the SI pins to its scan_in.
The antenna areas were read from usbd.lef, and the macro places from the
routed DEF.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - V6, release 1.4
     - V7, release 1.5
   * - instances, routed netlist
     - 205,091
     - 199,224
   * - instances, synthesized netlist
     - 55,742
     - 58,626
   * - spare cells
     - 1,200
     - 1,200
   * - link_clk at SS: inputs setup, hold; outputs setup, hold (ps)
     - 153.2, 127.6; 137.5 to 145.3, 135.5 to 143.4
     - 211.7, 178.2; 191.6, 198.2
   * - fabric_clk at SS: inputs setup, hold; outputs setup, hold (ps)
     - 182.1, 153.9; 163.5 to 173.4, 162.6 to 172.5
     - 167.7, 142.6; 153.1, 157.2
   * - earliest link output at SS, 20 ps and 10 fF (ps)
     - 289.4
     - 351.7
   * - minimum period of core_clk in the SS view (ps)
     - 775.1
     - 755.2
   * - largest input and output pin capacitance, SS (fF)
     - 6.02 (cmd_tdata[1]), 9.53 (cmd_tready)
     - 5.72 (axi_rdata[89]), 10.36 (axi_wdata[80])
   * - scan_en pin capacitance, SS (fF)
     - 4.87
     - 12.40
   * - Liberty against netlist, worst at SS, TT, FF (ps)
     - -0.6, -0.3, -0.3
     - +167.2, +126.0, +102.6 (core_rst_n, FAIL)
   * - derated checks above underated ones, SS (ps)
     - 11.31 to 48.25
     - 12.67 to 48.43
   * - func constraints, worst setup and hold at SS (ps)
     - 30.7, 34.6
     - 45.0, 22.2
   * - drivers without parasitics
     - 1,185
     - 1,168
   * - view's excess slack on scan_in at SS (ps)
     - 258
     - 260.9
   * - longest scan chain (flops)
     - 2,742
     - 2,791
   * - largest ANTENNAGATEAREA (um2)
     - 0.01728 (scan_en)
     - 0.01728 (scan_en)
   * - read-back PASS lines, clock report PASS lines
     - 48, 84
     - 45 and 3 FAIL, not run

Sign-off run F20 on the same layout had not yet reported power, IR drop,
its clock report, the spare spread or the scan shift when the integration
notes were brought to 1.5, so those sections still give release 1.4's
figures (runs V6 and F16) and say so.

Not checked: the Liberty failure's cause; whether ports other than
core_rst_n miss; the clock report and the spoiled read-backs of the 1.5
views, which did not run; a port-for-port comparison with the views of 1.4,
which were not at hand (``python3 scripts/views/compare.py`` needs both);
why every output of a clock moves by one amount at SS and FF; the large
changes in link_clk's arrivals (37.9 to 58.5 ps later at the reference
registers) and in the link input hold arcs (down to -61.0 ps at SS on
link_rx_data[48]), which were read but not traced to the layout.
