==========================================
F1: first routed layout and whole sign-off
==========================================

The RTL of commit 4f100c8 (12 contexts, all bench runs passing) went through
the flow of commit d93f78c from synthesis to GDS: synthesis at SS, the
floorplan with the keep-out, the bank L, the TRB cache at the north edge and a
grid up to M9, scan swap and stitch into eight chains, timing-driven
placement, clock trees from the root muxes through the four regional gates at
the hub with SLVT buffers, routing on M2 to M7, and the GDS merge. The flow's
own figures are in runs.rst. The whole sign-off command then ran on the routed
layout in both modes at SS, TT and FF (build/signoff/usbd, 8 cores).

Flow figures
============

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS (ps)
     - hold WNS (ps)
     - cells
   * - synthesis
     - -48 (unplaced estimate, before repair)
     -
     - 71,920
   * - placed
     - +28.2
     - -4.4
     - 77,599
   * - clock trees
     - +20.9
     - +10.0
     - 79,975
   * - routed
     - +17.3
     - +11.7
     - 81,394

The global router ended with an overflow of 6 before its last repair passes
and none after them, and the detailed router reported no violation. The worst
routed core_clk path runs inside the DMA engine, from a payload write pointer
through 17 gate levels to the DMA's request ready register.

Sign-off
========

The whole run on the F1 layout gave these lines (cut at 160 characters). The
rtl check (the final netlist against the RTL, with random runs where the
proof is incomplete) and the record, goals and faults checks had not reported
when this record was written, so the run's verdict line is not shown::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 64 s
    PASS  size         2 of 2 items passed, 82 s
    PASS  structure    7 of 7 items passed, 103 s
    PASS  grid         7 of 7 items passed, 123 s
    PASS  design       14 of 14 items passed, 126 s
    PASS  lvs          7 of 7 items passed, 504 s
    FAIL  crossings    8 of 9 items passed, 522 s
            fail synchroniser/u_link_rx.u_fifo.wr_ptr_gray: u_link_tx.gen_lane[1].u_fifo.rd_ptr_gray[1] reaches scan_out[6], which is no flip-flop
    PASS  equiv        6 of 6 items passed, 596 s
    FAIL  electrical   10 of 13 items passed, 616 s
            fail slew/func/SS: 29 pins over; worst u_link_clk_mux.u_sel_inv/A 0.3616 ns (at most 0.32), u_link_clk_mux.u_mux/B2 0.3616 ns (at most 0.32)
            fail slew/shift/SS: 29 pins over; worst u_link_clk_mux.u_sel_inv/A 0.3616 ns (at most 0.32), u_link_clk_mux.u_mux/B2 0.3616 ns (at most 0.32)
            fail port_buffers: 140 ports meet logic with no buffer or pad between: axi_awready, axi_rdata[0], axi_rdata[100], axi_rdata[101], axi_rdata[102] and 135
    PASS  parasitics   3 of 3 items passed, 619 s
    FAIL  slack        37 of 39 items passed, 626 s
            fail hold/func/FF: -0.003831 ns (at least 0), scan_in[0] to u_txn.ctx_q[2][10]$_DFFE_PP_/SI; 1 of 39556 endpoints miss, by 0.003831 ns in all
            fail hold/shift/FF: -0.000257 ns (at least 0), axi_rdata[33] to u_dma.u_bridge.u_fabric.u_r.data_q[33]$_DFFE_PP_/D; 1 of 39566 endpoints miss, by 0.0002
    PASS  corners      11 of 11 items passed, 626 s
    PASS  coverage     3 of 3 items passed, 837 s
    PASS  bench        17 of 17 items passed, 963 s
    PASS  macros       11 of 11 items passed, 1722 s
    PASS  power        6 of 6 items passed, 2134 s
    PASS  routing      6 of 6 items passed, 2524 s
    PASS  ir           2 of 2 items passed, 2683 s
    PASS  gatesim      22 of 22 items passed, 2773 s
    PASS  exceptions   3 of 3 items passed, 3292 s
    PASS  constrained  19 of 19 items passed, 3293 s
    PASS  clocks       13 of 13 items passed, 3294 s
    FAIL  sdc          20 of 23 items passed, 3296 s
            fail uncertainty/func: scan_clk: no [[timing.clock]] gives uncertainty_ns (the SDC has [hold, setup] = [0.008, 0.027])
            fail driver/func: core_clk, core_rst_n, fabric_clk and 12 more: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver
            fail load/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives load_ff (the SDC has 10)
    PASS  drc          3 of 3 items passed, 3364 s
    OPEN  mutants      1 of 2 items passed, 3658 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent); see .../signoff/usbd/mutants/mutants.csv [open: 24 of 30 m

Causes and fixes
================

- electrical, slew: test_mode drives the three root clock muxes and the
  reset synchronizers as one net from its port, and its slew reaches 362 ps
  at SS against the 320 ps limit on 29 pins. The flow left the net without
  buffers (the constraints hold it by case analysis in both modes). The fix
  is a buffer tree on test_mode in the placement script, as scan_en already
  has.
- electrical, port buffers: 140 input ports drive logic with no buffer of
  their own. The placement step needs buffer_ports on inputs and outputs
  before repair.
- slack, hold at FF: one endpoint in each mode misses by 3.8 ps (scan_in[0]
  into a context register's scan input) and 0.3 ps (axi_rdata[33] into the
  bridge's read register). The flow repairs hold with a 10 ps margin against
  its own parasitics, which read slightly optimistic against sign-off's
  extraction. A larger hold margin on port paths, or a scripted hold ECO on
  the routed database, closes them.
- crossings: chain 6 ended on a Gray pointer register of the transmit lanes,
  which the first crossing entry took as a synchronizer source driving a
  port. The scan_out entry now comes first. A later run with only the
  crossings check passed.

What was not run or not judged is listed under Sign-off above.
