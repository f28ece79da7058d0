==================================================
F16: spare cells and the whole sign-off of 1.4
==================================================

Release 1.4 is release 1.3 with 60 groups of spare cells, placed by
flow/spares.tcl after the floorplan (section Spare cells of the usbd
specification). Three layouts were built on the way. Each ran the flow to
GDS; T4a also ran the whole sign-off.

.. list-table::
   :header-rows: 1
   :widths: 10 44 46

   * - run
     - layout
     - outcome
   * - T4a
     - 55 groups of 24 cells, grid 22 x 44 um, rows sampled every 2 um,
       a group at each south channel's closed end, bank channels widened
     - SIGNOFF PASS, but 8 cells 25.1 to 26.0 um from every group, core_clk
       insertion 345.2 of 350 ps, hold +2.7 ps
   * - T4b
     - 58 groups of 22 cells, rows sampled every 1 um against 24.5 um, the
       trunk's first buffer in the clock entry
     - flow: setup +32.2 ps, hold +6.0 ps; its sign-off was stopped when
       review finding S3 moved the south banks
   * - F16
     - 60 groups of 20 cells, south bank row 2.16 um above the core's edge,
       no group in a channel
     - SIGNOFF PASS, every project check passed

What failed on the way
======================

- The first placement stopped in the legality check (DPL-0033, padding
  failed at 1,144 cells): the spares stood side by side, while placement pads
  every cell by a site on either side. The groups now keep two free sites
  between cells.
- The placed stage's timing setup check listed the 165 tied clock pins of
  the spare flops as unclocked registers. The check now takes out those
  pins, and only those; the spare inputs are constants, so no endpoint was
  unconstrained. Sign-off's structure, equiv, rtl, clocks and slack checks
  passed with the spares in every run.
- T4a's spare check failed the spread at 8 cells on the far side of the
  channel between banks 0 and 1, 25.1 to 26.0 um from every group: rows
  were sampled every 2 um from 1 um in, so a row's last 1.4 um went
  unsampled. Rows are now sampled every 1 um from the first site to the
  last, judged against 24.5 um.
- T4a's core_clk insertion rose to 345.2 ps from 329.2 in 1.3, 16 ps at
  every sink. The tree builder had put the trunk's first buffer 29 um west
  of the root mux, in the channel between banks 2 and 3, where 1.3 had it in
  the clock entry. The root mux's delay rose from 27.6 to 33.9 ps and the
  next stage from 46.3 to 51.5 ps. The flow now places that buffer 12 um
  north of the mux, and the placed u_pm.region_en[2] clock arrival at the
  tree stage fell from 333.5 to 323.9 ps (T4b), and to 312.0 ps with F16's
  floorplan (1.3: 311.2).
- The review of the plan (rows S1 to S12 of the review table) found that
  T4a's groups at the south channels' closed ends stood in pin area. F16
  raises the south bank row by one halo and one group so that every channel
  is open at both ends, and the spare check now fails any spare cell in a
  bank channel (T4b's layout fails it at 44 cells).

F16
===

Run F16 is ``make gds`` and ``make signoff`` (with --record) on the working
tree of commit 661d7e9. The flow files were those of 256c848, at which the
run began; 661d7e9 only tightened the spare check's channel item, before the
project checks ran. Release 1.3 was built first in the tree of b0053b3 to its
released DEF (md5 e1b0e828), the start of the frozen check. The 1.4 layout
has the routed DEF md5 41c93bf6.

::

    PASS  structure    7 of 7 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 227 s
    PASS  slack        39 of 39 items passed, 235 s
    PASS  frozen       4 of 4 items passed, 241 s
    PASS  rtl          6 of 6 items passed, 701 s
    PASS  clocks       13 of 13 items passed, 943 s
    PASS  power        6 of 6 items passed, 1098 s
    PASS  mutants      2 of 2 items passed, 1112 s
    PASS  gatesim      24 of 24 items passed, 1256 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS usbd-1.4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals are the locked die area and packet figure, ``period_core_clk_ns
0.8 (at most 0.8)`` and ``power_mw 27.319 (at most 30)``. Frozen found the
ports, pins, pin order and outline of the 1.3 layout unchanged (0 changes in
each). Every project check passed and each spoiled copy failed: the clock
report in both modes at SS and FF, the utilization at the floorplan
(49.68%), the SLVT share, keep-out, the scan shift through all eight chains,
the four-state check after reset, the standard cells' power (``12.74 mW
(power_mw 27.32 less macro_power_mw 14.58), limit 26.70 mW``), and the spare
check on the placed and the final layout.

Spare cells
===========

From ``make spare-check`` on the placed layout and on the final one::

    pass  groups complete: 60 of 60 groups hold the 20 cells of 15 kinds in flow/spare_cells.tcl
    pass  ties: 2940 of 2940 spare inputs on their group's tie nets, and 0 spare outputs other than the tie cells' on a net
    pass  placement channels: 0 spare cells in the 5 channels narrower than 16.8 um between macros
    pass  spread: 65745 of 65745 standard cells within 25 um of one of 60 complete groups, worst 24.46 um at hold7019 (buffer banks) at 155.17 24.70
    pass  share: 1200 of 66945 standard cells are spares, 1.79% (limits 1% to 2.5%), 174.1 um2 of 12540.8 um2 of standard-cell area, 1.39%

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 16 16

   * - clock region (final layout)
     - groups
     - cells
     - worst (um)
     - standard cells
   * - link
     - 10
     - 200
     - 23.27
     - 7,606
   * - buffer banks
     - 14
     - 280
     - 24.46
     - 6,782
   * - transaction and TRB
     - 14
     - 280
     - 23.54
     - 27,748
   * - DMA
     - 7
     - 140
     - 22.95
     - 8,857
   * - core_clk ungated
     - 1
     - 20
     - 23.33
     - 2,487
   * - link_clk
     - 5
     - 100
     - 22.41
     - 4,762
   * - fabric_clk
     - 6
     - 120
     - 22.84
     - 6,801
   * - feeds no register
     - 3
     - 60
     - 21.49
     - 702

A group belongs to the region most common among the cells within 12.5 um of
it. The floorplan placed 32 groups on the grid, found no room within 3 um at
16 grid points, and added 28 for reach, most of them at the ends of the bank
channels. The spoiled copy without the link region's 10 groups fails
``spread: 53219 of 61094 standard cells within 25 um``, worst 55.24 um.

Timing
======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off)
     - 1.3 (F14)
     - 1.4 (F16)
   * - setup, func, SS / TT / FF
     - +41.0 / +258.0 / +362.1 ps
     - +30.7 / +252.8 / +360.3 ps
   * - setup, shift, SS
     - +5,192.3 ps
     - +5,261.3 ps
   * - hold, func, FF / TT / SS
     - +6.0 / +17.2 / +30.8 ps
     - +5.5 / +19.5 / +34.6 ps
   * - hold, shift, FF / TT / SS
     - +4.7 / +11.6 / +27.9 ps
     - +3.1 / +11.6 / +29.4 ps

The worst setup path of each class, from ``make timing-paths`` on the
extracted wires of each layout (slack, cell, wire, skew in ps):

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - class
     - 1.3
     - 1.4
   * - link
     - 69.7 (648.3, 3.5, 15.4), lane 1 entries[0] to lane 0 count[2]
     - 30.6 (698.2, 2.9, 16.7), lane 1 entries[0] to lane 1 count[1]
   * - transaction engine
     - 41.0 (668.6, 17.5, 16.9), u_slots.count to out_headroom
     - 35.9 (701.2, 4.8, 8.8), s2_ctx to wb_ctx
   * - DMA
     - 53.5 (690.5, 2.6, 0.2), u_rd.ar_low_q to ar_low_q
     - 37.2 (689.2, 3.1, 0.4), u_rd.ar_low_q to ar_left_q
   * - TRB fetcher
     - 50.0 (667.7, 4.0, 29.8), u_in_queue.read_ptr to seq_ctx
     - 38.6 (672.2, 5.0, 24.2), u_load.read_ptr to ring_cached

Every path within 50 ps stays inside one unit, and cell delay makes up 97%
of it, as in 1.3. The worst is 10.3 ps thinner than 1.3's, on a link lane's
count. Hold is thinnest in shift mode at FF, +3.1 ps (1.3: +4.7), on an
input port's path into the link receive port; the ECO rounds repair to 3 ps
on the flow's own figure.

Clocks
======

From the clock report at SS with sign-off's parasitics and the 5% derate.
Figures that SRAM clock pins set are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - clock
     - 1.3 insertion / skew (ps)
     - 1.4 insertion / skew (ps)
   * - core_clk
     - 329.2 / 30.8
     - 327.2 / 28.4
   * - link_clk
     - 171.0 / 11.8
     - 173.9 / 13.1
   * - fabric_clk
     - 189.9 / 9.5
     - 203.8 / 14.6
   * - scan_clk (shift)
     - 330.0 / 30.8
     - 327.5 / 28.4

The regional enables keep +277.9 to +385.2 ps at SS, and 95.6% of the
core_clk registers sit behind a regional gate. The 180 spare flops have the
clock tied low and are counted apart by the clock report.

Scan chains
===========

.. list-table::
   :header-rows: 1

   * - chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 1.3 flops
     - 2,737
     - 2,722
     - 2,725
     - 2,720
     - 2,725
     - 2,727
     - 1,591
     - 2,558
   * - 1.4 flops
     - 2,742
     - 2,717
     - 2,725
     - 2,720
     - 2,725
     - 2,727
     - 1,591
     - 2,558

The chains hold the same 20,505 flops, stitched again by location, and the
scan shift simulation passed 256 bits through each. The 120 spare SDFHx1
stand on no chain.

Cells, area and power
=====================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.3 (F14)
     - 1.4 (F16)
   * - standard cells, final (taps and fill aside)
     - 65,490
     - 66,945, of which 1,200 spares
   * - cell area (sign-off)
     - 12,284 um2
     - 12,541 um2, of which 174 um2 spares
   * - utilization at the floorplan / final
     - 49.22% / not kept
     - 49.68% / 52.61%
   * - SLVT share, final
     - 8.8%
     - 8.3%
   * - power on the workload at TT
     - 27.00 mW (standard cells 12.42)
     - 27.32 mW (standard cells 12.74)
   * - static IR drop, VDD / VSS
     - 0.70% / not kept
     - 0.67% / 0.63%
   * - wire length
     - 558,801 um
     - 564,047 um

The spares draw only their leakage, as their inputs never switch. The
0.32 mW more power is in the standard cells, from a layout rebuilt round
them.
