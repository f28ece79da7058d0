==========================================
F6 and F7: the closure run and release 1.0
==========================================

Run F6 is ``make signoff`` from a clean clone of commit 7fdcec4 with an empty
build folder: synthesis, the flow to GDS with both ECO rounds, the sign-off
command with ``--record`` in func and shift mode at SS, TT and FF, and the
project's checks. The flow was started as ``make gds`` and the rest as
``make signoff`` in the same clone; make rebuilt nothing between them. A
first try of the release arguments in that clone stopped at once with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it in
a run of your own``, since ``--record`` and ``--release`` can't be given
together; commit 3d8e856 lets make signoff take either. The
flow took 9 min 34 s and sign-off with the project's checks 57 min, on the
machine's 15 cores. The routed DEF and the synthesized netlist are byte for
byte those of trial run T3. The clone did not lie beside the locked limits'
folder, so sign-off's lock check had nothing to compare there; the lock check
passed on commit c86c7cb in the working copy, and release run F7 judged it.

Run F7 is ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit
eefa057, which carries F6's record in runs/signoff.csv and the tag v1.0.

F6
==

The flow's own figures after the ECO, one corner a session on the extracted
wires::

    func fast: setup wns 369.9, hold wns 4.8
    func slow: setup wns 32.4, hold wns 33.9
    shift fast: setup wns 5573.1, hold wns 3.3
    shift slow: setup wns 5157.2, hold wns 33.9

The ECO's func round inserted 1 hold buffer and routed 2 nets again; its shift
round found 50 ends under its 3 ps margin, inserted 21 buffers, resized 30
cells and routed 102 nets again. The global router had no overflow, and the
detailed router reported no violation after routing or after either round.

Sign-off::

    PASS  placement    4 of 4 items passed, 88 s
    PASS  size         2 of 2 items passed, 100 s
    PASS  structure    7 of 7 items passed, 127 s
    PASS  grid         7 of 7 items passed, 152 s
    PASS  design       14 of 14 items passed, 197 s
    PASS  macros       11 of 11 items passed, 394 s
    PASS  bench        18 of 18 items passed, 400 s
    PASS  crossings    9 of 9 items passed, 450 s
    PASS  equiv        6 of 6 items passed, 468 s
    PASS  coverage     3 of 3 items passed, 491 s
    PASS  electrical   13 of 13 items passed, 862 s
    PASS  parasitics   3 of 3 items passed, 871 s
    PASS  slack        39 of 39 items passed, 882 s
    PASS  corners      11 of 11 items passed, 883 s
    PASS  lvs          7 of 7 items passed, 905 s
    PASS  rtl          6 of 6 items passed, 1754 s
    PASS  routing      6 of 6 items passed, 1796 s
    PASS  power        6 of 6 items passed, 1894 s
    PASS  gatesim      24 of 24 items passed, 2006 s
    PASS  drc          3 of 3 items passed, 2060 s
    PASS  ir           2 of 2 items passed, 2181 s
    PASS  mutants      2 of 2 items passed, 2200 s
    PASS  exceptions   3 of 3 items passed, 2844 s
    PASS  constrained  19 of 19 items passed, 2844 s
    PASS  clocks       13 of 13 items passed, 2844 s
    PASS  sdc          23 of 23 items passed, 2845 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS usbd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The goals were the packet interval (128, at most 128) and the locked die area
(42,578 um2, at most 42,579). The mutant survivors were 18 and 26 of the
first draw and 91, 96, 99, 105 and 107 of the control draw
(runs/bench_closure.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - F5
     - F6
   * - worst setup, func SS (ps)
     - +33.4
     - +33.5
   * - worst hold, func FF (ps)
     - +13.8
     - +4.8
   * - worst hold, shift FF (ps)
     - +13.8
     - +4.8
   * - worst hold, func and shift SS (ps)
     - not kept
     - +33.9
   * - hold buffers
     - 4,072
     - 1,799
   * - cells, placed and final
     - 78,583 and 83,604
     - 78,694 and 81,244
   * - cell area (um2)
     - 13,326.8
     - 13,143.9
   * - wire length (um)
     - 612,198
     - 606,241
   * - power on the workload, TT (mW)
     - 65.12
     - 65.18
   * - static IR drop, VDD and VSS
     - 1.33% and 1.26%
     - 1.33% and 1.26%
   * - global-route edges over, after repair
     - 11
     - 0
   * - mutants caught, all and control
     - 27 of 30, 15 of 20
     - 28 of 30, 15 of 20

The project's checks (make -k signoff-checks) all passed, and each spoiled
input failed as it must:

.. list-table::
   :header-rows: 1

   * - check
     - F6
   * - clock report, core_clk at SS
     - 297.3 ps insertion, 15.2 ps skew (estimate)
   * - clock report, scan_clk at SS and FF (shift)
     - 325.1 ps insertion and 17.3 ps skew; 220.1 ps and 28.9 ps (estimates)
   * - clock report, link_clk and fabric_clk at SS
     - 199.7 ps and 11.4 ps; 176.3 ps and 8.1 ps
   * - regional gate enables, worst at SS
     - 435.5 ps (u_gate_txn)
   * - core_clk registers behind a regional gate
     - 95.2% (14,562 of 15,289)
   * - utilization over the core less the keep-out
     - 52.13% at the floorplan, 54.22% final
   * - SLVT share
     - 3.2% of 81,244 cells
   * - keep-out
     - 0 cells, 0 nets or pins below M5 of 5,176,340 wire shapes
   * - scan shift of the final netlist
     - 8 chains, 19,436 scan flops, 256 bits each
   * - four-state reset check
     - 42,328 samples of 20 control outputs, none unknown

Their spoiled inputs failed as follows::

    FAIL  func SS  19450 of 19451 register and SRAM clock pins reached by exactly one clock, not {u_buf.gen_bank[0].u_bank.u_ram/clk}
    FAIL  spoiled   1 cells in the keep-out 189.54 0.00 252.00 56.16 um, such as u_gate_buf.u_icg
    SCAN FAIL: chain 3 of 2540 flops lost 130 of 256 bits, the first at bit 0
    unknown cmd_tready in 2401 samples, the first at 314.375 ns

The largest clock figure is scan_clk's insertion at SS, 325.1 ps against the
limit of 350 ps, 7 ps more than in F5.

Hand-off views
--------------

``make views`` in F6's clone built every view from the routed database and
read each back in 13 min 42 s (79 PASS lines, no FAIL). Lines from its
read-back report::

    PASS  layout  the shapes of 37 GDS layers lie under the abstract's obstructions and pins
    PASS  layout  697 pin shapes of the GDS equal the abstract's 675 pins
    PASS  layout  keep-out 189.540 0.000 252.720 56.160 um open below M5 in the abstract
    PASS  netlist  usbd.v links, 233388 instances
    PASS  func SS liberty  1241 port checks within 10.0 ps of the netlist's slack, worst +5.0 ps (cmd_tdata[22] setup, 479.3 against 474.3)
    PASS  func FF liberty  1241 port checks within 10.0 ps of the netlist's slack, worst +3.6 ps (link_rx_keep[6] hold, 49.3 against 45.7)
    note  func constraints  worst setup 33.5 ps, worst hold 33.9 ps at SS, derated, with the view's parasitics

Each read-back failed on its spoiled input (make views-spoiled, in the same
clone, 2 min 35 s)::

    FAIL  layout  the shapes of 37 GDS layers lie under the abstract's obstructions and pins, not: M2 at 0.031 1.692
    FAIL  netlist  673 ports agree with the abstract's 675 pins, not: {irq missing} {irq_level not in the abstract}
    FAIL  func SS liberty  2 port checks that the netlist has and the view lacks, such as {link_rx_valid setup} {link_rx_valid hold}
    FAIL  spoiled_unknown_port.log  [WARNING STA-0366] port 'link_rx_valid_x' not found.
    FAIL  func constraints  func.sdc is plain SDC, not: source /opt/signoff/sdc.tcl

F7
==

Release run F7 built the same layout from a clean clone of commit eefa057
beside the locked limits' folder, so that the lock check judged it. The flow
took 9 min, and its routed DEF equals F6's. Sign-off under the release bars
compared every recorded figure with runs/signoff.csv::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 93 s
    PASS  placement    4 of 4 items passed, 106 s
    PASS  structure    7 of 7 items passed, 121 s
    PASS  design       14 of 14 items passed, 125 s
    PASS  grid         7 of 7 items passed, 140 s
    PASS  bench        18 of 18 items passed, 245 s
    PASS  macros       11 of 11 items passed, 268 s
    PASS  coverage     3 of 3 items passed, 317 s
    PASS  crossings    9 of 9 items passed, 411 s
    PASS  equiv        6 of 6 items passed, 461 s
    PASS  parasitics   3 of 3 items passed, 702 s
    PASS  electrical   13 of 13 items passed, 704 s
    PASS  slack        39 of 39 items passed, 743 s
    PASS  corners      11 of 11 items passed, 754 s
    PASS  lvs          7 of 7 items passed, 971 s
    PASS  rtl          6 of 6 items passed, 1350 s
    PASS  routing      6 of 6 items passed, 1694 s
    PASS  power        6 of 6 items passed, 1824 s
    PASS  gatesim      24 of 24 items passed, 1938 s
    PASS  drc          3 of 3 items passed, 1994 s
    PASS  mutants      2 of 2 items passed, 2055 s
    PASS  ir           2 of 2 items passed, 2126 s
    PASS  exceptions   3 of 3 items passed, 2569 s
    PASS  constrained  19 of 19 items passed, 2569 s
    PASS  clocks       13 of 13 items passed, 2569 s
    PASS  sdc          23 of 23 items passed, 2571 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS usbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal F6's: setup +33.49 ps, hold +4.764 ps, power 65.18 mW,
IR drop 1.333%, cell area 13,143.9 um2, 28 of 30 and 15 of 20 mutants
caught, 98.06% of lines and 96.23% of branches covered.
The project's checks then passed with F6's figures (core_clk 297.3 ps
insertion and 15.2 ps skew at SS, scan_clk 325.1 ps and 28.9 ps at worst,
95.2% gated, 52.13% utilization at the floorplan, SLVT 3.2%, keep-out clean,
eight chains shifted, no unknown control output), and each spoiled input
failed. ``make signoff`` took 61 min after the flow. The commit carries the
tag v1.0.
