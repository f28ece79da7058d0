===================================================
V9: the hand-off views of the new 1.5 layout
===================================================

Run V9 is ``make views`` on the 1.5 layout that carries the repairs of
review rows P11 and P12 and the scan_clk tree built by the flow, in the tree
of commit acf1428 (routed DEF md5 84298d3d). The views writer and the
read-back are those of run V8, which compare each port's worst slack and its
slack on each clock. The clock report read the parasitics that sign-off run
F21 had extracted from the same DEF. make views-spoiled was not run.

make views ended with rc 0. The read-back gave 48 PASS lines and no FAIL,
and the clock report 84 PASS lines and no FAIL, so the report was copied to
usbd_clocks.rpt::

    PASS  netlist  usbd.v links, 196857 instances
    PASS  func SS liberty  2483 port checks within 10.0 ps of the netlist's slack, worst -0.6 ps (link_tx_data[49] setup, 1649.5 against 1650.1)
    PASS  func TT liberty  2483 port checks within 10.0 ps of the netlist's slack, worst -0.8 ps (link_rx_ready setup, 1606.8 against 1607.6)
    PASS  func FF liberty  2483 port checks within 10.0 ps of the netlist's slack, worst -0.5 ps (link_rx_ready setup, 1691.6 against 1692.1)
    note  func constraints  worst setup 45.8 ps, worst hold 32.1 ps at SS, derated, with the view's parasitics
    PASS  func SS  core_clk insertion delay 324.6 ps, at most 350, estimate
    PASS  shift SS  scan_clk insertion delay 333.7 ps, at most 350, estimate
    PASS  shift SS  scan_clk skew 33.0 ps over 21052 sinks, at most 80, estimate

By the times of its files, each corner's timing session took 3 to 4
minutes, the read-back about 3 minutes and the clock report about 4.

Figures taken by hand
=====================

The port budgets were read from usbd_func_SS.sdc, usbd_func_TT.sdc and
usbd_func_FF.sdc against usbd_func.sdc. The budgets of usbd_func.sdc count
from u_link_tx.gen_lane[0].u_fifo.rd_data[10] on link_clk and from
u_cfg.u_fifo.mem[7][5] on fabric_clk. The port arcs, clock tree arcs and
pin capacitances were read from the Liberty views at 20 ps of transition and
10 fF, as scripts/views/compare.py reads them, and the minimum periods from
the clock pins' tables. The scan chains were counted by tracing usbd.v from
every scan_out back through the SI pins to its scan_in, the antenna areas
were read from usbd.lef, and the macro places from the routed DEF, where
they are those of 1.4.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - V8, layout of F20
     - V9, new layout
   * - read-back
     - 48 PASS, no FAIL
     - 48 PASS, no FAIL
   * - clock report
     - 83 PASS, 1 FAIL (scan_clk, shift, SS)
     - 84 PASS, no FAIL
   * - insertion delay at SS, core_clk and scan_clk (ps)
     - 324.8, 350.3
     - 324.6, 333.7
   * - Liberty against netlist, worst at SS, TT, FF (ps)
     - +3.4, +2.5, +1.0 (axi_awready)
     - -0.6, -0.8, -0.5
   * - func constraints, worst setup and hold at SS (ps)
     - 45.0, 22.2
     - 45.8, 32.1
   * - instances, routed and synthesized netlist
     - 199,224, 58,626
     - 196,857, 59,757
   * - drivers without parasitics
     - 1,168
     - 1,172
   * - derated checks above underated ones, SS (ps)
     - 12.67 to 48.43
     - 9.92 to 47.31
   * - view's excess slack on scan_in at SS (ps)
     - 260.9
     - 259.3
   * - minimum period of core_clk in the SS view (ps)
     - 755.2
     - 758.7
   * - longest scan chain (flops), all chains
     - 2,791, 20,869
     - 2,821, 21,035

Sign-off run F21 on the same DEF ended with SIGNOFF PASS and its project
checks with rc 0. Its clock report gives V9's figures, and its chain report
the lengths traced above. The integration notes now give V9's figures, and
F21's power, IR drop, spares, scan shift and four-state check, with 1.4's
beside them.

Not checked: the spoiled copies of these views, which V8 read back on the
views of F20's layout with the same scripts; a port-for-port comparison with
the views of 1.4, which were not at hand. compare.py's reading of pin
capacitance takes the capacitance line of a bus for the pin written before
it, so it reports test_mode as 0 fF. The pin capacitances in the notes were
read pin by pin instead. The rise of link_clk's arrivals (57.8 ps at SS over
1.4) and of test_mode's gate area and capacitance was read but not traced to
the layout.
