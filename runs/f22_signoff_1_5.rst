=====================================================
F22: release 1.5 with repairs P13 and P14, signed off
=====================================================

The RTL of release 1.5 gained the repairs P13 and P14 of the review table.
u_txn keeps every answer owed to an ACK in an answer queue of 8, and u_trb
gives trb_room, by which an OUT packet drains while the cached TRBs surely
take it with the current TRB counted by its bytes left. The block was laid
out anew by the flow in 1.4's outline, pins and floorplan, with no change to
the flow or the constraints.

Cause and repair
================

P13 came from the single owed answer of each context (owed and owed_ep). A
STALL owed on a halted context beside an older one merged into it, a flush
merged a newer ACK's credit into the older owed answer, and a second ACK of
the same endpoint before any answer replaced the first one's credit. The
answer queue gives each of them a place of its own, the oldest leaves ahead
of the headers whenever the main queue has room, and a context sends nothing
else while the queue holds one of its answers. The last of the three paths
was found by the bench case owed_setup on the first repair (f47dc80), which
gave one NRDY for two ACKs of endpoint 0, and was mended in ac1fd59.

P14 came from the P12 test, which counted TRBs against held packets, so one
TRB of 61,440 bytes let one packet at a time drain. The new test counts the
current TRB by its bytes left while every held packet is full-size, and by
TRBs once a short packet is held, since a short packet ends its TRB.

The bench cases, on the 1.5 bench in Verilator at 0.800 ns:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - case
     - 2b81796 (layout of F21)
     - e9bd2c5
   * - owed_several_halted
     - 2 STALLs on IN endpoint 5 for 4 ACKs
     - 4 STALLs
   * - owed_rebind_halt
     - no answer on IN endpoint 7
     - STALL on 5, then STALL on 7
   * - owed_setup
     - 1 NRDY on endpoint 0 IN for two ACKs
     - two NRDYs, then the setup's ACK
   * - drain_large_trb
     - 60 packets in 120.7 us, 20.7% of the link's rate
     - 60 packets in 24.99 us, 99.9%

All twelve runs of the bench pass on e9bd2c5, and the four changed runs also
pass in the four-state simulator (run on ac1fd59, which has the same RTL).

The layout
==========

The flow from synthesis took about 7 minutes at 8 threads. Its own report on the
extracted 5_eco layout gave setup +35.9 ps and hold +3.8 ps (func, FF) and
+3.3 ps (shift, FF), with 73,604 cells. The worst setup path at sign-off now
runs in u_txn, from s2_bypass into out_held, which the drain test's counts
feed. A first layout of f47dc80, one small change of RTL before, gave +23.7
ps in the flow, with its worst path from u_trb.u_load into ring_cached.

F22
===

Run F22 is ``make signoff`` (with --record) on commit e9bd2c5, with release
1.4 built first in the tree of 1485676 to its released DEF (md5 41c93bf6),
the start of the frozen check. It ran beside make views (run V10), so its
times are longer than those of a run alone. The layout's routed DEF has md5
f5a911f9.

::

    PASS  slack        39 of 39 items passed, 288 s
    PASS  coverage     3 of 3 items passed, 292 s
    PASS  mutants      2 of 2 items passed, 1784 s
    PASS  gatesim      24 of 24 items passed, 1862 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS usbd-1.5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's checks then passed, and every spoiled copy failed::

    PASS  shift SS  scan_clk insertion delay 339.3 ps, at most 350, estimate
    PASS  func SS  core_clk insertion delay 327.3 ps, at most 350, estimate
    XCHECK PASS: 12 control outputs known at every sample after their settle point, with traffic
    SCAN PASS: 8 chains, 256 bits each
    pass  spread: 67951 of 67951 standard cells within 25 um of one of 60 complete groups, worst 24.52 um
    PASS  standard cells  14.38 mW (power_mw 28.95 less macro_power_mw 14.57), limit 26.70 mW, usbd-1.5

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - F22
     - F21
   * - setup, worst (func, SS)
     - +38.8 ps
     - +45.8 ps
   * - hold, worst (FF)
     - +3.1 ps (shift, axi_rdata[92]), +3.8 ps (func)
     - +3.7 ps
   * - placed cells, from synthesis
     - 73,604, 62,674
     - 70,189, 59,748
   * - cell area
     - 13,296 um2
     - 13,012 um2
   * - power on the workload, standard cells' share
     - 28.95 mW, 14.38 mW
     - 28.50 mW, 13.94 mW
   * - IR drop, VDD and VSS
     - 0.78%, 0.77%
     - 0.93%, 0.84%
   * - insertion delay (SS): core_clk, link_clk, fabric_clk, scan_clk
     - 327.3, 249.2, 202.8, 339.3 ps
     - 324.6, 231.7, 190.4, 333.7 ps
   * - skew (SS): core_clk, link_clk, fabric_clk, scan_clk
     - 25.1, 14.8, 9.1, 27.7 ps
     - 25.9, 16.5, 16.6, 33.0 ps
   * - regional gate enables, worst (func, SS)
     - +343.8 ps
     - +325.5 ps
   * - coverage, lines and branches
     - 98.18%, 96.44%
     - 97.82%, 96.17%
   * - mutants caught, all and control
     - 27 of 30, 15 of 20
     - 27 of 30, 14 of 20
   * - spares: reach, share
     - 24.52 um, 1.74% of cells
     - 24.46 um, 1.71%

Line coverage is back above 1.4's 98.04%. The mutant draw changed with the
RTL, and its survivors are 6 (u_trb.u_park's stale bit), 20 (u_dma.cancel_q
under the core reset), 25 (u_link_tx.held_slots), 91 (u_rst's hold of the
fabric close), 92 (u_dma.u_wr's drop of a queued record), 98
(u_cfg.u_port.fabric_quiet), 101 (u_trb.fetch_last) and 109
(u_trb.calc_progress). Both counts stay below 1.4's 28 and 16, and none of
the survivors has a better test yet. Among the branches not covered is the
setup header's answer through the answer queue (rtl/usbd_txn.sv, the else
of own_room under a setup). Why owed_setup does not reach it was not traced.

scan_clk's insertion delay rose from 333.7 to 339.3 ps, within its limit of
350. The cause was not looked into.

Not checked here: a release run in a clean clone, and the function checks of
the earlier releases, which the .ci/run dry run covers.
