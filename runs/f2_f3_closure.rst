==========================================
F2 and F3: closing the first sign-off items
==========================================

Run F2 is the RTL of F1 (commit 4f100c8) through the flow of commit 562f3cf,
which buffers every switching port before timing-driven placement and repairs
slews with a tenth in hand after global routing. Run F3 is the same flow on
the RTL of commit 284a12d, which releases parked slots exactly (below), with
the bench checks added for the mutants that survived F1. Each had a whole
sign-off run on its routed layout in both modes at SS, TT and FF, on 8 cores.
F3's run was made with --record and wrote the first runs/signoff.csv.

F2
==

The items that failed in F1 passed: hold at FF (+11.2 ps in func, +5.3 ps in
shift), the test_mode slews and the port buffers. The electrical and slack
checks still failed, but only on their pending rows, which had nothing left
to list and were removed. The gatesim, power and IR drop checks failed in this
run on a workload check that was being added to the bench at the time and did
not pass in its first form; the form that was kept passes (F3). New in this
run was the rtl check, which F1 had not reached::

    FAIL  rtl          5 of 6 items passed, 3467 s
            fail registers: 31 of 19454 registers' next states differ from the RTL: u_txn.u_order_queue.entries[0], ...

F3
==

The whole run ended with 25 checks passed and three failed::

    FAIL  electrical   11 of 13 items passed, 855 s
            fail slew/func/SS: 2 pins over; worst u_link_clk_mux.u_sel_inv/A 0.3689 ns (at most 0.32), u_link_clk_mux.u_mux/B2 0.3688 ns (at most 0.32)
            fail slew/shift/SS: 2 pins over; worst u_link_clk_mux.u_sel_inv/A 0.3689 ns (at most 0.32), u_link_clk_mux.u_mux/B2 0.3688 ns (at most 0.32)
    PASS  slack        39 of 39 items passed, 876 s
    FAIL  mutants      2 of 3 items passed, 2625 s
            fail pending/*: nothing fails under the pending row usbd:mutants: remove the row
    FAIL  rtl          5 of 6 items passed, 4126 s
            fail registers: 31 of 19471 registers' next states differ from the RTL: u_txn.u_order_queue.entries[0], ...
    figures: bench_packet_cycles=128 synth_cells=72746 die_area_um2=42578 core_area_um2=40777 cell_area_um2=13249
      wire_length_um=5.9911e+05 power_mw=65.216 period_ns=0.888 setup_slack_ns=0.038158 hold_slack_ns=0.010671 ...

Causes and fixes
================

- Parked slots. A flushed context's IN slots that a lane might still read
  were returned after a fixed 8,192 core cycles, so a link held off for
  longer could read a slot that a new packet had taken. The transmit unit now
  reports the slots its lanes and request registers still name, and
  u_txn returns a parked slot only once that view and its own transmit
  queues are clear of it (commit 284a12d). The new park run holds link_tx for
  12,000 cycles across a disable and fails on the old RTL with a payload byte
  from a reused slot.
- Mutants. Of F1's survivors, the retries, commands and workload runs now
  catch 15, 16 and 27, and the commands run also 106 of the control draw. 18,
  23 and 26 change nothing at the ports: a DMA cancel flag that outlives the
  core reset by one cycle, axi_wlast high while axi_wvalid is low, and the
  free-list ready during reset. Sign-off set 26 aside by its own rule. The
  exact release brought a new survivor, 25, which the park run now catches
  with reissues through the retry lane during the stall. F3's run found 27 of
  30 over all modules and 15 of 20 in control logic, and the pending row was
  removed.
- rtl. The whole-array assignment of the transaction queues' storage to their
  stored outputs made the RTL reader keep the one-bit order queue as a single
  vector in reverse place order, so the registers paired by name held
  different places. A proof of the 32 next-state functions paired in reverse
  order passed, and so did one on a copy with the places assigned one by one,
  which the RTL now does (commit 7717eb4).
- electrical. test_mode is a constant in both modes, so repair skipped its
  net, and in F3 it reached the link clock mux at 369 ps. F2 had passed only
  because its cells stood closer. Repair now runs with the case analysis on
  test_mode lifted, at placement, after the shift-mode hold repair and after
  global routing (commit bc1133e). A layout of F3's RTL with that flow passed
  the electrical and slack checks.

.. list-table::
   :header-rows: 1

   * - item
     - F1
     - F2
     - F3
   * - worst hold at FF, func / shift (ps)
     - -3.8 / -0.3
     - +11.2 / +5.3
     - +10.7 (both modes)
   * - test_mode slew at SS (ps, limit 320)
     - 362
     - passed
     - 369
   * - ports without a buffer
     - 140
     - 0
     - 0
   * - mutants caught, all / control
     - 24 of 30 / 14 of 20
     - not judged
     - 27 of 30 / 15 of 20
   * - registers that differ in the rtl check
     - not reached
     - 31
     - 31
