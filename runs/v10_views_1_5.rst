=================================================
V10: the hand-off views of the P13 and P14 layout
=================================================

Run V10 is ``make views`` on the 1.5 layout that carries the repairs of
review rows P13 and P14, in the tree of commit e9bd2c5 (routed DEF md5
f5a911f9), followed by ``make views-spoiled``. The views writer and the
read-back are those of runs V8 and V9. The views were written while sign-off
run F22 ran, and the clock report read the parasitics that F22 had extracted
from the same DEF. Each corner's timing view was written in a session of its
own.

make views ended with rc 0. The read-back gave 48 PASS lines and no FAIL, and
the clock report 84 PASS lines and no FAIL, so the report was copied to
usbd_clocks.rpt::

    PASS  netlist  usbd.v links, 202860 instances
    PASS  func SS liberty  2483 port checks within 10.0 ps of the netlist's slack, worst -0.6 ps (link_rx_ready setup, 1392.3 against 1392.9)
    PASS  func TT liberty  2483 port checks within 10.0 ps of the netlist's slack, worst -0.7 ps (link_rx_ready setup, 1561.8 against 1562.5)
    PASS  func FF liberty  2483 port checks within 10.0 ps of the netlist's slack, worst -0.5 ps (link_rx_ready setup, 1654.1 against 1654.6)
    note  func constraints  worst setup 38.8 ps, worst hold 32.5 ps at SS, derated, with the view's parasitics
    PASS  func SS  core_clk insertion delay 327.3 ps, at most 350, estimate
    PASS  shift SS  scan_clk insertion delay 339.3 ps, at most 350, estimate

make views-spoiled ended with rc 0: the read-back failed on every spoiled
copy, for example::

    FAIL  netlist  673 ports agree with the abstract's 675 pins, not: {irq missing} {irq_level not in the abstract}
    FAIL  func SS liberty  2483 port checks within 10.0 ps of the netlist's slack, worst -50.0 ps (core_rst_n core_clk setup, 742.8 against 792.8)

By the times of its files the views took about 10 minutes beside F22.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - V9, layout of F21
     - V10, layout of F22
   * - read-back
     - 48 PASS, no FAIL
     - 48 PASS, no FAIL
   * - clock report
     - 84 PASS, no FAIL
     - 84 PASS, no FAIL
   * - insertion delay at SS, core_clk and scan_clk (ps)
     - 324.6, 333.7
     - 327.3, 339.3
   * - Liberty against netlist, worst at SS, TT, FF (ps)
     - -0.6, -0.8, -0.5
     - -0.6, -0.7, -0.5
   * - func constraints, worst setup and hold at SS (ps)
     - 45.8, 32.1
     - 38.8, 32.5
   * - instances, routed and synthesized netlist
     - 196,857, 59,757
     - 202,860, 62,683
   * - drivers without parasitics
     - 1,172
     - 1,200
   * - derated checks above underated ones, SS (ps)
     - 9.92 to 47.31
     - 11.82 to 48.22
   * - view's excess slack on scan_in[0] at SS (ps)
     - 259.3
     - 259.6

The other figures taken by hand for V9 (port arcs, pin capacitances, scan
chains, antenna areas) were read again from the V10 views for the
integration notes, which give them.
