=========================================
F12: the whole sign-off of release 1.2
=========================================

Run F12 is ``make signoff`` on commit f0d8009: release 1.1 built in the tree
of commit d41b2ac (routed DEF md5 8fc94d9e, the start of the frozen check),
release 1.2's flow to GDS from rtl/ (run R4's layout, routed DEF md5
739f516d), the sign-off command with --record on signoff/usbd.toml, and the
project's checks on the 1.2 layout.

::

    PASS  equiv        6 of 6 items passed, 269 s
    PASS  slack        39 of 39 items passed, 310 s
    PASS  frozen       4 of 4 items passed, 367 s
    PASS  rtl          6 of 6 items passed, 743 s
    PASS  clocks       13 of 13 items passed, 1330 s
    PASS  power        6 of 6 items passed, 1366 s
    PASS  mutants      2 of 2 items passed, 1551 s
    PASS  gatesim      24 of 24 items passed, 1707 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS usbd-1.2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals are the locked die area and packet figure and 1.2's power of at
most 53.2 mW. The frozen check found the ports, pins, pin order and outline
of the 1.1 layout unchanged, with 22,714 cells added and 48,005 removed
inside it. The project's checks failed on one item, the utilization at the
floorplan (49.08% against a target of 52.0% held both ways). The outline was
sized at RTL freeze and is given since, and the gated register banks lost
their enable multiplexers, so the check now fails only a fill above the
target (commit after F12). Rerun on F12's layout it passes, and a placed 1.0
layout read as a floorplan (54.19%) fails it. Every other project check
passed, each spoiled copy failed: the clock report in both modes at SS and
FF, the scan shift of all eight chains (20,505 flops), the four-state check
after reset, keep-out, SLVT share, and the standard cells' power,
``PASS  standard cells  11.53 mW (power_mw 26.10 less macro_power_mw
14.58), limit 26.70 mW``.

Power
=====

Power on the workload at TT, from sign-off's power check, broken down by
``make power-report`` (release 1.1 from run PW1). Figures of the macros rest
on their abstract views and are estimates. The macro saving is an upper
bound: a compiled SRAM may already gate its own clock on its chip enable.
The standard cells' figures do not depend on the macro views.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - kind
     - 1.1 (mW)
     - 1.2 (mW)
     - change
   * - macro clock pins (estimate)
     - 22.34
     - 1.79
     - -20.55
   * - macros, the rest (fixed 11.60, leakage, other pins)
     - 12.80
     - 12.79
     - -0.01
   * - sequential
     - 20.25
     - 4.67
     - -15.58
   * - clock tree
     - 9.67
     - 5.74
     - -3.93
   * - combinational
     - 1.31
     - 0.93
     - -0.38
   * - standard-cell leakage
     - 0.10
     - 0.18
     - +0.08
   * - total
     - 66.48
     - 26.10
     - -40.38
   * - standard cells (all but the macros)
     - 31.34
     - 11.53
     - -19.81

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - region
     - 1.1 (mW)
     - 1.2 (mW)
   * - buffer banks (with the eight banks)
     - 24.07
     - 4.21
   * - transaction and TRB (with the TRB cache)
     - 14.42
     - 4.12
   * - link
     - 6.60
     - 1.95
   * - DMA
     - 3.35
     - 1.00
   * - ungated core_clk
     - 1.57
     - 0.79
   * - link_clk tree
     - 1.06
     - 0.61
   * - fabric_clk tree
     - 3.73
     - 1.78
   * - fixed macro power, ports and the rest
     - 11.68
     - 11.64

The macro clocks now run in 0.9% (TRB cache) to 7.5% (banks) of the cycles,
exactly their access rates. The 1,221 register gates that synthesis added
draw 0.87 mW and are open in 3.3% of the cycles on average. Sequential power
fell by 77%, as most register bits no longer take an edge while they hold.

Cost
====

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - 1.1 (F10)
     - 1.2 (F12)
   * - placed cells
     - 90,126
     - 64,835
   * - cell area (um2)
     - 14,324.9
     - 12,221.3
   * - utilization, core less keep-out, final
     - 57.37%
     - 51.76%
   * - wire length (um)
     - 695,119
     - 557,323
   * - SLVT share
     - 6.2%
     - 7.8%
   * - setup, worst (SS, func)
     - +8.4 ps
     - +28.7 ps
   * - hold, worst (FF)
     - +3.3 ps (func and shift)
     - +4.0 ps (shift), +7.6 ps (func)
   * - core_clk insertion and skew, SS
     - 318.2 / 35.8 ps
     - 327.2 / 32.4 ps
   * - scan_clk insertion and skew, shift SS
     - 345.4 / 37.1 ps
     - 327.4 / 38.6 ps
   * - link_clk, fabric_clk insertion, SS
     - 204.9, 176.3 ps
     - 193.7, 198.5 ps
   * - IR drop, VDD
     - 1.32%
     - 0.61%
   * - clock gates
     - 4 regional
     - 4 regional, 9 macro, 1,221 register

Clock figures of 1.2 are from F12's clock report, with sign-off's
parasitics and the 5% derate, and are estimates where SRAM clock pins set
them. The gates cost no area:
a gate takes the place of a multiplexer in front of each of its 8 or more
register bits, so the block is 25,000 cells smaller.

Not run in F12: a planted fault that turns a gate off (the power goal and
the standard cells' check would have to catch it, by PW1's figures); the
flow's own equivalence proof of the placed netlist against the RTL, which
ends without an answer on the gated netlist (runs/r1_r4_gating_1_2.rst),
while sign-off's equiv and rtl checks passed.
