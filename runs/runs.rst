====
Runs
====

One row per layout run. Timing is the flow's own report at SS with 5% OCV and
27 ps of setup uncertainty (ideal clocks at placement, propagated from the
clock tree on), unless the row says sign-off. Hold is at FF with 8 ps. Area
is standard-cell area without fill and taps. Overflow is the global router's
count of overflowed edges after repair, and DRC the detailed router's count.
Every timing figure that involves an SRAM macro rests on its typical-only view
and is an estimate. F5 equals F4 up to routing, since the outline fixed at
freeze is the one that the sizing gave.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 9 7 9 9 7 11 10

   * - run
     - RTL
     - stage
     - core_clk WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
   * - P1
     - 16 contexts, working tree of 16:52
     - placed
     - +28.0
     - 0
     - +24.9
     - not run
     - not run
     - 13,176
     - 84,583
   * - F1
     - 12 contexts, 4f100c8
     - placed
     - +28.2
     - 0
     - -4.4
     - not run
     - not run
     - 12,762
     - 77,599
   * - F1
     - 4f100c8
     - clock trees
     - +20.9
     - 0
     - +10.0
     - not run
     - not run
     - 13,035
     - 79,975
   * - F1
     - 4f100c8
     - routed
     - +17.3
     - 0
     - +11.7
     - 0
     - 0
     - 13,152
     - 81,394
   * - F2
     - 4f100c8, flow 562f3cf
     - routed
     - +14.8
     - 0
     - +12.4
     - not kept
     - not kept
     - 13,148
     - 81,748
   * - F3
     - 284a12d, flow 562f3cf
     - placed
     - +36.8
     - 0
     - -3.9
     - not run
     - not run
     - 12,896
     - 78,973
   * - F3
     - 284a12d
     - clock trees
     - +31.6
     - 0
     - +10.1
     - not run
     - not run
     - 13,105
     - 81,024
   * - F3
     - 284a12d
     - routed
     - +21.6
     - 0
     - +10.6
     - 8
     - 0
     - 13,249
     - 82,685
   * - F4
     - 7717eb4, flow bc1133e
     - placed
     - +32.4
     - 0
     - -3.8
     - not run
     - not run
     - 12,852
     - 78,583
   * - F4
     - 7717eb4
     - clock trees
     - +27.1
     - 0
     - +9.4
     - not run
     - not run
     - 13,104
     - 80,906
   * - F4
     - 7717eb4
     - routed
     - +25.4
     - 0
     - +12.7
     - 11
     - 0
     - 13,220
     - 82,302
   * - F5
     - 7717eb4, flow b5ab72e
     - ECO
     - +28.5
     - 0
     - +14.1
     - not kept
     - 0
     - 13,327
     - 83,604
   * - T1
     - 7717eb4, flow bb2d957
     - ECO
     - +24.0
     - 0
     - +5.2 (both corners in one session)
     - 4
     - 0
     - 13,124
     - 80,784
   * - T2
     - 7717eb4, flow fdd49ba
     - ECO
     - +24.9
     - 0
     - +5.7 (both corners in one session); sign-off -2.9 (shift, FF)
     - 0
     - 0
     - 13,141
     - 81,222
   * - T3
     - 7717eb4, flow 42d6dd0
     - ECO
     - +32.4; sign-off +33.5
     - 0
     - +3.3 (shift, FF); sign-off +4.8
     - 0
     - 0
     - 13,144
     - 81,244
   * - F6
     - 7717eb4, flow 7fdcec4, clean clone
     - ECO
     - +32.4; sign-off +33.5
     - 0
     - +3.3 (shift, FF); sign-off +4.8
     - 0
     - 0
     - 13,144
     - 81,244
   * - F7
     - release 1.0, eefa057, clean clone
     - ECO
     - as F6 (same DEF)
     - 0
     - as F6
     - 0
     - 0
     - 13,144
     - 81,244

   * - F8
     - 1.1 ECO, 62f7b0f, clean clone
     - ECO 1.1
     - +7.0 (sign-off)
     - 0
     - +3.2 (sign-off)
     - not kept
     - 0
     - 14,292
     - not kept
   * - F9b
     - 1.1 ECO, 7db7090, clean clone
     - ECO 1.1
     - +11.2 (sign-off)
     - 0
     - +3.3 (sign-off)
     - 17
     - 0
     - 14,292
     - 89,797
   * - F10
     - 1.1 ECO, 474af47
     - ECO 1.1
     - +8.4 (sign-off)
     - 0
     - +3.3 (sign-off)
     - 18
     - 0
     - 14,325
     - 90,126
   * - F11
     - release 1.1, d41b2ac, clean clone
     - ECO 1.1
     - as F10 (same DEF)
     - 0
     - as F10
     - 18
     - 0
     - 14,325
     - 90,126
   * - R1
     - 1.2, acac0b3
     - routed (5_eco)
     - +30.9
     - 0
     - +3.1
     - not reported
     - 0
     - not kept
     - not kept
   * - R2
     - 1.2, 0635b1a
     - routed (5_eco)
     - +36.3
     - 0
     - +4.4
     - not reported
     - 0
     - 12,269
     - 64,778
   * - R3
     - 1.2, f5fa78c
     - routed (5_eco)
     - +28.2
     - 0
     - -3.5 (sign-off)
     - not reported
     - 0
     - 12,221
     - 64,827
   * - R4
     - 1.2, ab206a2
     - routed (5_eco)
     - +28.7 (sign-off)
     - 0
     - +4.0 (sign-off)
     - not reported
     - 0
     - 12,221
     - 64,835
   * - F12
     - 1.2, f0d8009
     - sign-off
     - as R4 (same DEF)
     - 0
     - as R4
     - not reported
     - 0
     - 12,221
     - 64,835
   * - F13
     - release 1.2, ab43ba6, clean clone
     - sign-off
     - as F12 (same DEF)
     - 0
     - as F12
     - not reported
     - 0
     - 12,221
     - 64,835
   * - S1a
     - 1.2 layout, ab43ba6, timed at 800 ps
     - routed (1.2)
     - -59.3 (make timing-paths)
     - -8,579
     - not timed
     - not reported
     - 0
     - 12,221
     - 64,835
   * - S1b
     - 1.3, 1e21fc1
     - routed (5_eco)
     - +36.5
     - 0
     - +4.3
     - not reported
     - 0
     - 12,284
     - 65,490
   * - F14
     - 1.3, 1e21fc1
     - sign-off
     - +41.0 (sign-off)
     - 0
     - +4.7 (sign-off)
     - not reported
     - 0
     - 12,284
     - 65,490
   * - F15
     - release 1.3, b0053b3, clean clone
     - sign-off
     - as F14 (same DEF)
     - 0
     - as F14
     - not reported
     - 0
     - 12,284
     - 65,490
   * - T4a
     - 1.3's RTL, 55 spare groups of 24
     - sign-off
     - +29.0
     - 0
     - +2.7
     - not reported
     - 0
     - 12,566
     - 67,660
   * - T4b
     - 58 spare groups of 22
     - routed (flow)
     - +32.2
     - 0
     - +6.0
     - not reported
     - 0
     - not kept
     - not kept
   * - F16
     - release 1.4, 60 spare groups of 20, 661d7e9
     - sign-off
     - +30.7
     - 0
     - +3.1
     - not reported
     - 0
     - 12,541
     - 66,945
   * - F17
     - release 1.4, 1485676, clean clone
     - sign-off
     - as F16 (same DEF)
     - 0
     - as F16
     - not reported
     - 0
     - 12,541
     - 66,945
   * - T5
     - release 1.5 RTL, merged repairs, own tree
     - placed
     - +34.9
     - 0
     - -6.0
     - not reported
     - not routed
     - 12,282
     - 65,360
   * - F20
     - release 1.5, 3f5fab0
     - sign-off
     - +45.0
     - 0
     - +3.3
     - not reported
     - 0
     - 12,857
     - 69,199
   * - F21
     - release 1.5, acf1428
     - sign-off
     - +45.8
     - 0
     - +3.7
     - not reported
     - 0
     - 13,012
     - 70,189
   * - F22
     - release 1.5, e9bd2c5
     - sign-off
     - +38.8
     - 0
     - +3.1
     - not reported
     - 0
     - 13,296
     - 73,604

Records
=======

- p1_trial_placement.rst: the first synthesis and placement of the whole
  block, and the choice of 12 endpoint contexts.
- f1_first_signoff.rst: the first routed layout at the frozen flow settings and
  its whole sign-off run.
- f2_f3_closure.rst: port buffers and slew repair (F2), the exact release of
  parked slots and the new bench checks (F3), and their whole sign-off runs.
- f4_f5_freeze.rst: the RTL at freeze (F4), the ECO stage for shift-mode hold
  (F5), and F5's whole sign-off run, which ended with SIGNOFF PASS.
- t1_t3_hold_overflow.rst: hold repair only where each mode times a path
  and misses the margin, extraction and timing as sign-off does them, and
  the global-route overflow at the north pins and the keep-out corner.
- bench_closure.rst: the bench's answers to the mutant survivors, the park
  run's count, and retries behind OUT packets.
- f6_f7_release.rst: the whole recorded sign-off run F6 and release run F7
  of version 1.0, each from a clean clone.
- signoff.csv: the main figures of F6's sign-off run, written by the sign-off
  command's --record option; its record check compares later runs with it.
- e1_eco_1_1.rst: the functional ECO of release 1.1 on the 1.0 database,
  its figures, and sign-off runs F8, F9b and F10.
- f11_release_1_1.rst: release run F11 of version 1.1 from a clean clone.
- bench_1_1.rst and bench_closure_1_1.rst: the bench of release 1.1 and the
  answers to release 1.0's mutant survivors.
- pw1_power_1_1.rst: release 1.1's power by kind, region and unit, the
  workload's macro access rates and gate open shares, and the savings that
  the 1.2 plan expected.
- r1_r4_gating_1_2.rst: the layout of release 1.2 with its clock gates, 1.1's
  pins, and the port paths timed as sign-off does (runs R1 to R4). Run B1,
  make release-1.1 in a fresh build folder, built both earlier releases to
  their released DEFs (4f8d5316 and 8fc94d9e) in 13 minutes.
- f12_signoff_1_2.rst: the whole sign-off run F12 of release 1.2, with power
  before and after by kind and region, and the cost in cells and area.
- v4_views_1_2.rst: the hand-off views of 1.2 and their read-back (run V4).
- f13_release_1_2.rst: release run F13 of version 1.2 from a clean clone.
- s1_speed_grade_timing.rst: the 1.2 layout timed at 800 ps, its failing
  paths by class with their cell, wire and skew shares, and the flow of 1.2
  run unchanged at 800 ps (runs S1a and S1b).
- f14_signoff_1_3.rst: the whole sign-off run F14 of release 1.3, with
  timing, clocks, gate enables and power beside 1.2's.
- v5_views_1_3.rst: the hand-off views of 1.3, their read-back, the views
  writer's per-port output budgets and reference registers picked on the
  extracted wires, and the comparison with 1.2's views (run V5).
- f15_release_1_3.rst: release run F15 of version 1.3 from a clean clone,
  which built 1.0, 1.1 and 1.2 to their released DEFs first.
- f16_signoff_1_4.rst: the spare cells of release 1.4, the layouts T4a and
  T4b on the way, and the whole sign-off run F16, with spares, timing,
  clocks, chains, cells and power beside 1.3's.
- v6_views_1_4.rst: the hand-off views of 1.4, their read-back and spoiled
  copies, the spare cells as the views show them, and the comparison with
  1.3's views built again in the tree of b0053b3 (run V6).
- f17_release_1_4.rst: release run F17 of version 1.4 from a clean clone,
  which built 1.0, 1.1, 1.2 and 1.3 to their released DEFs first.
- x1_four_state_netlist.rst: the four-state check after reset on the final
  netlists of 1.4, of the reset controller's repair and of the main line,
  its spoiled copy, and what else a four-state simulation of the netlist
  shows.
- v7_views_1_5.rst: the hand-off views of 1.5, whose Liberty read-back
  failed on the setup of core_rst_n at every corner, with the figures read
  from the views by hand beside 1.4's (run V7).
- f20_signoff_1_5.rst: the function repairs of release 1.5, the trial
  placement T5, the crossings that stopped F18 and F19, and the whole
  sign-off run F20 beside 1.4's figures, with the scan_clk insertion miss.
- v8_views_cause.rst: the cause of V7's Liberty failure on core_rst_n, a
  read-back that compared unlike paths, its repair and the views of the 1.5
  layout read back again with their spoiled copies (run V8).
- f21_signoff_1_5.rst: the repairs P11 and P12, the layouts T6, T7a and T7b
  on the way to the flow's own scan_clk tree, and the whole sign-off run F21
  beside F20's figures.
- v9_views_1_5.rst: the hand-off views of the new 1.5 layout, which pass
  their read-back and clock report, with the figures read from them by hand
  (run V9).
- f22_signoff_1_5.rst: the repairs P13 (the answer queue) and P14 (the
  drain test by bytes), their bench cases before and after, and the whole
  sign-off run F22 on the new layout beside F21's figures.
- v10_views_1_5.rst: the hand-off views of that layout, their read-back,
  clock report and spoiled copies (run V10).
