=====================================================
F21: release 1.5 with repairs P11 and P12, signed off
=====================================================

The RTL of release 1.5 gained the repairs P11 (answers owed across a flush)
and P12 (the OUT drain test), with a two-cycle hold of the transaction
region's wake in u_trb that P12's registered drain test needs. It was laid
out anew by the flow in 1.4's outline, pins and floorplan, with the scan_clk
tree now built by the flow.

The scan_clk tree
=================

On the layout of run F20 the clock report gave scan_clk 350.3 ps of
insertion delay in shift mode at SS, 25.5 ps above core_clk. The tree builder
had hung the scan input of u_core_clk_mux beside a branch buffer one level
below the scan_clk root, and the flow's bypass stopped at that net, which had
three pins. Each layout below is the flow from synthesis, with the clock
report of the project on the flow's extracted 5_eco layout (SS, estimates).

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 12 12 12

   * - run
     - RTL and scan_clk tree
     - scan_clk
     - core_clk
     - link_clk
     - fabric_clk
   * - F20
     - 1.5 at 3f5fab0, builder's tree, bypass of single-pin nets
     - 350.3
     - 324.8
     - 230.5
     - 191.2
   * - T6
     - 1.5 at 603b142, mux input raised to the root buffer's net
     - 337.4
     - 328.1
     - 227.4
     - 191.3
   * - T7a
     - repaired RTL, as T6
     - 357.1
     - 324.5
     - 232.1
     - 189.5
   * - T7b
     - repaired RTL, flow's own tree, chains at 45 um
     - 367.8
     - 323.7
     - 234.0
     - 190.5
   * - F21
     - repaired RTL, flow's own tree, chains at 72 um
     - 333.7
     - 324.6
     - 231.7
     - 190.4

In T7a the tree builder had placed the scan_clk root buffer 30 um from the
pin, at (159.4, 14.9) um against the pin at (185.8, 0), and led the fabric
branch north and then back to three buffers beside the pin before it went
north again, so the fabric sinks ended 167.6 ps later in shift mode than in the functional mode. The
flow now removes the builder's scan_clk buffers and places its own: a root
buffer at the pin, which drives u_core_clk_mux, and chains of the root
buffer's cell on the trunk's double-width wires, up the east side to the
fabric mux, and past the south bank row and west to the link mux. With
stages of 45 um the six buffers to the link mux put scan_clk's link sinks
37 ps after the core_clk sinks (T7b); with 72 um, three buffers, they end
7 ps before them, and the binding sinks are core_clk's again.

F21
===

Run F21 is ``make signoff`` (with --record) on commit acf1428, with release
1.4 built first in the tree of 1485676 to its released DEF (md5 41c93bf6),
the start of the frozen check. It ran beside make views (run V9) and the
flow's placement checks, equivalence and unit benches, so its times are
longer than those of a run alone. The layout's routed DEF has md5 84298d3d.

::

    PASS  crossings    11 of 11 items passed, 392 s
    PASS  frozen       4 of 4 items passed, 537 s
    PASS  slack        39 of 39 items passed, 587 s
    PASS  coverage     3 of 3 items passed, 593 s
    PASS  mutants      2 of 2 items passed, 2769 s
    PASS  gatesim      24 of 24 items passed, 3182 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS usbd-1.5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's checks then passed, and every spoiled copy failed::

    PASS  shift SS  scan_clk insertion delay 333.7 ps, at most 350, estimate
    PASS  shift SS  scan_clk skew 33.0 ps over 21052 sinks, at most 80, estimate
    PASS  func SS  core_clk insertion delay 324.6 ps, at most 350, estimate
    XCHECK PASS: 12 control outputs known at every sample after their settle point, with traffic
    SCAN PASS: 8 chains, 256 bits each
    PASS  standard cells  13.94 mW (power_mw 28.50 less macro_power_mw 14.56), limit 26.70 mW, usbd-1.5

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - F21
     - F20
   * - setup, worst (func, SS)
     - +45.8 ps
     - +45.0 ps
   * - hold, worst (FF)
     - +3.7 ps
     - +3.3 ps
   * - placed cells, from synthesis
     - 70,189, 59,748
     - 69,199, 58,617
   * - cell area
     - 13,012 um2
     - 12,857 um2
   * - power on the workload, standard cells' share
     - 28.50 mW, 13.94 mW
     - 28.52 mW, 13.93 mW
   * - IR drop, VDD and VSS
     - 0.93%, 0.84%
     - 0.86%, 0.78%
   * - insertion delay (SS): core_clk, link_clk, fabric_clk, scan_clk
     - 324.6, 231.7, 190.4, 333.7 ps
     - 324.8, 230.5, 191.2, 350.3 ps
   * - skew (SS): core_clk, link_clk, fabric_clk, scan_clk
     - 25.9, 16.5, 16.6, 33.0 ps
     - 26.6, 11.5, 12.6, 26.6 ps
   * - coverage, lines and branches
     - 97.82%, 96.17%
     - 98.14%, 96.39%
   * - mutants caught, all and control
     - 27 of 30, 14 of 20
     - 26 of 30, 15 of 20
   * - spares: reach, share
     - 24.46 um, 1.71% of cells
     - 24.46 um, 1.73%

Coverage fell from F20 and stays below 1.4's for lines, and the control
mutants meet their bar of 14 exactly. The survivors are 6, 20, 25, 91, 92, 93,
97, 99 and 107; 93 (u_buf's port arbitration by age) is new, and 26 is
caught again. None has a better test yet.

Not checked here: a release run in a clean clone, and a .ci/run dry run on
these commits. Beside F21, ``make ci-units`` passed (every unit bench, and the
held_slots mutant killed), and ``make equiv check early spare-check
spare-check-spoiled`` on the placed layout passed, with the spoiled copies
failing.
