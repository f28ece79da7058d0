==========================================
F20: the whole sign-off of release 1.5
==========================================

Release 1.5 is release 1.4 with the function repairs P1 to P10 of the review
table, in one change of the RTL and one new layout by the unchanged flow,
inside 1.4's outline, pins and floorplan. The RTL was merged from the
repairs of the parking area and slot release (P1, P2, P5), of the
transaction engine (P3, P4, P9) and of the fabric side and the reset
controller (P6, P7, P8, P10), with the bench cases for each.

Trial layout
============

Before the bench cases were in, the merged RTL was taken through placement
in its own tree (run T5), to see the cost of the 16-place parking area and the ACK
header queue. At placement it gave more slack than 1.4 did::

    setup wns 34.9, tns 0.0        (1.4: 25.6)
    cells 65360, area 12282.4 um2  (1.4: 62294, 11885.6 um2)

``make gds`` on the RTL of 1a082d1 then gave, in the flow's final report,
setup +44.8 ps at SS, hold +22.3 ps on the flow's view, 69,199 cells and
12,857.2 um2, no routing violation. Later RTL commits changed an assertion
only, and synthesis wrote the same netlist, so F20 signs off that layout
(routed DEF md5 2bf24836).

What failed on the way
======================

- F18, ``make signoff`` on commit c6064bf, failed crossings on two
  unlisted crossings that the repair of P8 and P7 brought: core_rst_n into
  the fabric's new reset synchronizer, and the core reset and drained levels
  between the core and fabric domains. Both are now listed with their
  reasons. F18 was stopped after its crossings and timing checks, which
  otherwise passed.
- F19, on 4b716a7, failed crossings once more: the synchronizers of the
  command FIFO's pointers are now reset by the core reset as the fabric
  domain sees it (u_rst.u_sync_core_reset.stage2_q), which the entry's
  gated_by did not name. It was added, ``signoff run --only crossings``
  passed (11 of 11), and F19 was stopped.
- Stopping F19 by the process name also stopped the function checks of a
  .ci/run dry run that was running beside it, which then failed; the dry
  run was made again.

F20
===

Run F20 is ``make signoff`` (with --record) on commit 3f5fab0 (later commits
change documents only), with release 1.4 built first in the tree of 1485676
to its released DEF (md5 41c93bf6), the start of the frozen check. It ran
beside a .ci/run dry run, so its times are about twice those of a run alone.

::

    PASS  crossings    11 of 11 items passed, 585 s
    PASS  frozen       4 of 4 items passed, 676 s
    PASS  equiv        6 of 6 items passed, 808 s
    PASS  slack        39 of 39 items passed, 907 s
    PASS  coverage     3 of 3 items passed, 938 s
    PASS  rtl          6 of 6 items passed, 1573 s
    PASS  clocks       13 of 13 items passed, 3992 s
    PASS  power        6 of 6 items passed, 4393 s
    PASS  mutants      2 of 2 items passed, 4649 s
    PASS  gatesim      24 of 24 items passed, 4683 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS usbd-1.5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals are the locked die area and packet figure, ``period_core_clk_ns
0.8 (at most 0.8)`` and ``power_mw 28.521 (at most 30)``. Frozen found the
ports, pins, pin order and outline of the 1.4 layout unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.5 (F20)
     - 1.4 (F16)
   * - setup, worst (func, SS)
     - +45.0 ps
     - +30.7 ps
   * - hold, worst (FF)
     - +3.3 ps in both modes
     - +3.1 ps shift, +5.5 ps func
   * - cells, cell area
     - 69,199, 12,857.2 um2
     - 66,945, 12,540.8 um2
   * - cells from synthesis
     - 58,617
     - 55,733
   * - utilization at the floorplan, SLVT share
     - 50.79%, 8.0%
     - 49.68%, 8.3%
   * - power on the workload, standard cells' share
     - 28.52 mW, 13.93 mW
     - 27.32 mW, 12.74 mW
   * - IR drop, VDD and VSS
     - 0.86%, 0.78%
     - 0.67%, 0.63%
   * - insertion delay (SS): core_clk, link_clk, fabric_clk, scan_clk
     - 324.8, 230.5, 191.2, 350.3 ps
     - 327.2, 173.9, 203.8, 327.5 ps
   * - skew (SS): core_clk, link_clk, fabric_clk, scan_clk
     - 26.6, 11.5, 12.6, 26.6 ps
     - 28.4, 13.1, 14.6, 28.4 ps
   * - coverage, lines and branches
     - 98.14%, 96.39%
     - 98.04%, not recorded here
   * - mutants caught, all and control
     - 26 of 30, 15 of 20
     - 28 of 30, 16 of 20
   * - spares: reach, share
     - 24.46 um, 1.73% of cells
     - 24.46 um, 1.79%

The project's checks then ran on the layout. Every one passed and every
spoiled copy failed, but for the clock report::

    FAIL  shift SS  scan_clk insertion delay 350.3 ps, at most 350, estimate
    PASS  shift SS  scan_clk skew 26.6 ps over 20886 sinks, at most 80, estimate
    PASS  func SS  core_clk insertion delay 324.8 ps, at most 350, estimate
    XCHECK PASS: 12 control outputs known at every sample after their settle point, with traffic
    PASS  standard cells  13.93 mW (power_mw 28.52 less macro_power_mw 14.59), limit 26.70 mW, usbd-1.5
    SCAN PASS: 8 chains, 256 bits each

scan_clk's insertion delay misses the limit by 0.3 ps. It is an estimate,
since the SRAM clock pins are timed on their abstract views, and the scan
branch adds about 25 ps to the core_clk tree's 324.8 ps. No clock-tree ECO
was tried in this session, so ``make signoff`` ends with an error, and the
miss stands in the README and the release notes.

Not checked here: a release run in a clean clone, and the hand-off views,
whose Liberty read-back failed on core_rst_n (run V7).
