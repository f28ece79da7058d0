===============================================
S1: release 1.2 timed at 800 ps, and the flow
===============================================

Run S1 has two parts, S1a and S1b in the run table. First, ``make timing-paths`` timed the routed layout of
release 1.2 (``make release-1.2``, routed DEF md5 739f516d, on the flow's
extraction, which is sign-off's) at SS in both modes, once with 1.2's own
constraints (888 ps) and once with those of 1.3 (800 ps, commit 1e21fc1).
Second, the flow of 1.2 ran unchanged from synthesis to GDS with the 800 ps
constraints of commit 1e21fc1 (``make gds``), to see what synthesis and
repair recover alone.

1.2 at 800 ps
=============

::

    func mode, slow corner, extracted wires, 64844 cells
    setup wns -59.3 ps, tns -8579.2 ps, 571 failing endpoints, 10353 endpoints listed

Shift mode meets setup by 5,257 ps. Every failing path starts and ends in
one unit, and none touches a macro, a port or a gate enable. Below, the
paths of each class within 300 ps of failing, with the mean cell delay,
wire delay and clock skew that the path loses (launch less capture latency
less the common-path credit):

.. list-table::
   :header-rows: 1
   :widths: 30 9 10 10 9 22

   * - class
     - failing
     - TNS (ps)
     - worst (ps)
     - listed
     - cell / wire / skew (ps)
   * - DMA
     - 26
     - -618.2
     - -59.3
     - 1479
     - 523 / 15 / 17
   * - TRB fetcher
     - 137
     - -2484.1
     - -55.1
     - 2395
     - 578 / 15 / 20
   * - transaction engine
     - 212
     - -3535.3
     - -54.6
     - 1359
     - 549 / 24 / 17
   * - link
     - 196
     - -1941.7
     - -38.5
     - 2854
     - 566 / 19 / 21
   * - enable of register-bank gate
     - 0
     - 0
     - +0.4
     - 840
     - 498 / 15 / 54
   * - crossbar
     - 0
     - 0
     - +22.5
     - 527
     - 510 / 21 / 20
   * - reset and power controller
     - 0
     - 0
     - +29.4
     - 16
     - 549 / 9 / 16
   * - configuration
     - 0
     - 0
     - +33.0
     - 211
     - 511 / 14 / 16
   * - port paths
     - 0
     - 0
     - +200.1
     - 671
     - 248 / 15 / -158
   * - enable of regional gate
     - 0
     - 0
     - +293.8
     - 1
     - 274 / 17 / 143

Bank read return, the TRB cache, macro inputs and the macro gates' enables
have no endpoint within 300 ps. The worst path of each failing class (slack,
then cell, wire and skew in ps):

.. list-table::
   :header-rows: 1
   :widths: 14 10 24 52

   * - class
     - slack
     - cell / wire / skew
     - start and end
   * - DMA
     - -59.3
     - 771 / 6 / 18
     - u_dma.u_rd.ar_left_q[6] to u_dma.u_rd.ar_page_q[55]
   * - TRB fetcher
     - -55.1
     - 774 / 9 / 30
     - u_trb.u_ack.rec_status[3][1] to u_trb.u_ack.walk_slot[0]
   * - transaction engine
     - -54.6
     - 728 / 67 / 16
     - u_txn.u_slots.count[1][2] to u_txn.u_slots.may_take[2]
   * - link
     - -38.5
     - 760 / 4 / 13
     - u_link_tx.gen_lane[1].u_lane.entries[0][48] to
       u_link_tx.gen_lane[1].u_lane.count[1]

Timed at its own 888 ps, the same layout has the same four worst paths with
88 ps more slack each (DMA +28.7, TRB fetcher +32.9, transaction engine
+33.4, link +49.5), as sign-off found in run F12. The paths are deep logic
cones built mostly in RVT (7.8% SLVT): wire is 1 to 9% of each path, and
the skew that they lose is within the 20 ps that the budget allows under
one gate. No path that crosses the floorplan is near the period. The plan
in section Speed grade of release 1.3 of the usbd specification follows:
no RTL change, no floorplan change, and synthesis and repair at 800 ps.

The flow at 800 ps
==================

The flow of 1.2, unchanged but for the constraints, closed 800 ps at every
stage. Slack is the flow's own figure at SS (ideal clocks at placement,
extracted wires from routing on), and 1.2's is at 888 ps:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - stage
     - 1.2 at 888 ps
     - S1 at 800 ps
   * - synthesis: cells, worst slack
     - 55,019, -126.1 ps
     - 55,733, -120.8 ps
   * - placement: cells, slack, SLVT
     - 60,637, +28.9 ps, 4.2%
     - 60,920, +38.3 ps, 6.2%
   * - clock trees: setup, hold
     - +19.0 ps, +10.0 ps
     - +18.1 ps, +10.0 ps
   * - routing and ECO: setup (SS)
     - +28.2 ps
     - +36.5 ps
   * - hold, FF, func and shift
     - +7.8 ps, +4.1 ps
     - +6.0 ps, +4.3 ps
   * - final cells, area, SLVT
     - 64,835, 12,221 um2, 7.8%
     - 65,490, 12,284 um2, 8.8%

Synthesis's own figure is on wire-load estimates before any sizing and is
not comparable with the later ones. On the S1 layout, ``make timing-paths``
finds no failing endpoint and 4 within 50 ps (1.2 at 800 ps: 1,408), with
the worst paths now (slack, cell / wire / skew, start and end):

.. list-table::
   :header-rows: 1
   :widths: 14 10 24 52

   * - class
     - slack
     - cell / wire / skew
     - start and end
   * - transaction engine
     - +41.0
     - 669 / 18 / 17
     - u_txn.u_slots.count[1][0] to u_txn.u_slots.out_headroom[11]
   * - TRB fetcher
     - +50.0
     - 668 / 4 / 30
     - u_trb.u_in_queue.read_ptr[1] to u_trb.seq_ctx[2]
   * - DMA
     - +53.5
     - 691 / 3 / 0
     - u_dma.u_rd.ar_low_q[0] to u_dma.u_rd.ar_low_q[7]
   * - link
     - +69.7
     - 648 / 4 / 15
     - u_link_tx.gen_lane[1].u_lane.entries[0][7] to
       u_link_tx.gen_lane[0].u_lane.count[2]
   * - enable of register-bank gate
     - +87.9
     - 572 / 4 / 65
     - u_trb.u_in_queue.read_ptr[1] to clockgate$_622/ENA

The worst path of each of the four classes that failed now has 648 to
691 ps of cell delay, against 728 to 774 ps before. This layout is the one
that run F14 signed off.

Not run and failed on the way
=============================

The first ``make signoff`` of S1's layout stopped before sign-off: the 800 ps
had been written into the bench's own make file, whose line the locked
eco/bench.patch holds as context, so the patch no longer applied. The
change was taken back, and the main make file gives the bench's period
instead. The first timing-paths runs on the placed layout read the clock
network's unbuffered delays as latency; placed layouts are now timed with
ideal clocks, as the flow times them. Part two ran once; no other setting
was tried.
