=======================================
V4: the hand-off views of release 1.2
=======================================

Run V4 is ``make views`` on the 1.2 layout that run F12 signed off (commit
f0d8009, routed DEF md5 739f516d), followed by ``make views-spoiled`` on the
same views. The views went to build/usbd-1.2/views/ and were compared with
those of release 1.1 from run V3 (routed DEF md5 8fc94d9e) by
``python3 scripts/views/compare.py build/usbd-1.1 build/usbd-1.2 usbd``. The
views' SPEF equals the one that sign-off extracted for F12, apart from its
date line, and the clock report reads the latter, so its figures are F12's.

Every read-back passed, 48 PASS lines and no FAIL, and the clock report
added 84 PASS lines and no FAIL::

    PASS  netlist  usbd.v links, 200117 instances
    PASS  func SS liberty  1241 port checks within 10.0 ps of the netlist's slack, worst +5.6 ps (axi_awaddr[40] hold, 134.7 against 129.1)
    PASS  func SS liberty  1031 setup and hold tables lie above those written without derates, by 11.46 to 48.07 ps
    note  func constraints  worst setup 28.7 ps, worst hold 29.7 ps at SS, derated, with the view's parasitics
    PASS  func SS  core_clk insertion delay 327.2 ps, at most 350, estimate
    PASS  func SS  231 of 231 register gates on core_clk, region link, meet enable setup against their own clock, worst 88.4 ps at clockgate$_255
    PASS  func SS  1234 of 1234 clock gates take SE from scan_en

Each of the seven spoiled read-backs failed as it must (rc=0), among them::

    FAIL  layout  the shapes of 37 GDS layers lie under the abstract's obstructions and pins, not: M2 at 0.031 2.034
    FAIL  func SS liberty  1241 port checks within 10.0 ps of the netlist's slack, worst +39.7 ps (scan_in[4] hold, 215.1 against 175.4)
    FAIL  func constraints  func.sdc is plain SDC, not: source /opt/signoff/sdc.tcl

The comparison first reported all 1,031 check tables and 2,960
clock-to-output tables as changed, each on other breakpoints, and only 9
more clock gates in the synthesized netlist. Both were faults of the script.
The views of the two layouts have other table breakpoints (the last
transition point and the smallest load move, and 1,098 of the 4,015 tables
at SS have a point more or fewer), so comparing values in order set unlike
points against each other. The script now reads
each new table at the old table's breakpoints, linearly between and beyond
them, and also gives the port arcs by group at 20 ps and 10 fF, the clock
tree arcs and the clock pin checks. The 1,221 gates that synthesis adds have
a dollar sign in their names, which the instance count skipped; it now
finds 1,230 more clock gates in both netlists. The gates below the regional
gates are listed from the clock report as well. These changes are in a
commit of their own.

Read this way, the abstract is unchanged (outline, 675 pins with their
shapes, obstructions), and so are the ports of every netlist. Antenna areas
differ on 7 pins. The port arcs, pin capacitances and clock arrivals differ
at every corner, as the trees and the cells at the ports are new. The routed
DEFs show that five of the nine macros moved west (bank 0 by 3.696 um,
banks 1, 2, 4 and 6 by 1.824 um), because the floorplan widens the channel
between facing banks for the registers on the macro pins, 50.3 um2 a bank in
the 1.2 floorplan. The integration notes now give these figures.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - V3, release 1.1
     - V4, release 1.2
   * - instances, routed netlist
     - 245,826
     - 200,117
   * - instances, synthesized netlist
     - 79,130
     - 55,028
   * - clock gates
     - 4
     - 1,234
   * - core_clk insertion and skew, func SS (ps)
     - 318.2 / 35.8
     - 327.2 / 32.4
   * - scan_clk insertion and skew, shift SS (ps)
     - 345.4 / 37.1
     - 327.4 / 38.6
   * - link_clk and fabric_clk insertion, SS (ps)
     - 204.9, 176.3
     - 193.7, 198.5
   * - link_clk arrivals at SS: inputs setup, hold, outputs (ps)
     - 181.8, 156.5, 170.7
     - 174.4, 144.8, 159.3
   * - fabric_clk arrivals at SS: inputs setup, hold, outputs (ps)
     - 156.5, 133.3, 144.4
     - 176.6, 145.3, 160.9
   * - earliest link output at SS, 20 ps and 10 fF (ps)
     - 325.4
     - 311.9
   * - largest input pin capacitance, SS (fF)
     - 7.80 (scan_in[1])
     - 8.50 (scan_en)
   * - Liberty against netlist, worst at SS, TT, FF (ps)
     - -8.2, -6.9, -6.6
     - +5.6, +4.5, +4.5
   * - derated checks above underated ones, SS (ps)
     - 10.2 to 47.6
     - 11.5 to 48.1
   * - func constraints, worst setup and hold at SS (ps)
     - 8.4, 24.7
     - 28.7, 29.7
   * - view's excess slack on scan_in at SS (ps)
     - 242
     - 265
   * - longest scan chain (flops)
     - 2,726
     - 2,747
   * - largest ANTENNADIFFAREA (um2)
     - 0.009558
     - 0.005508
   * - read-back PASS lines
     - 48
     - 48

Nothing failed in V4 or its spoiled run. The Liberty views now give up to
5.6 ps more slack than the netlist at their worst port, where V3's gave less,
inside the read-back's 10 ps either way. Not checked: the views were read
only by the open tools of the read-back, not by a SoC flow; the macro
positions were taken from the routed DEFs and not read back from the GDS;
the port arcs were compared at one operating point and at the old tables'
breakpoints only; release 1.1's views were V3's as kept in build/usbd-1.1,
not built again; the scan chain lengths were counted on the final netlist
by tracing each chain from its scan_out back to its scan_in, and the shift
itself is F12's ``make scan-shift``.
