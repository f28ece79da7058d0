========================================================
Bench closure: mutant survivors, park case, retry window
========================================================

The RTL is the frozen RTL of main. Only the testbench, the unit benches, one
proof script and the make targets changed. The figures below come from two
runs of the sign-off command's function checks (design, bench, coverage and
mutants): the last one on main's bench before these changes, and run B2 on
commit 670e567. Run B1 on commit b166ce0 is mentioned where it found something.

Mutant survivors
================

The earlier mutants run left mutants 18, 23 and 25 standing in the draw over
all modules, with 26 set aside by the command's own rule, and 91, 96, 99, 105
and 107 in control logic. Mutant 25 (bit 8 of held_slots lost for the second
request register) is caught by the park run in run B2, as the park run's fixed
read latency came after that run.

.. list-table::
   :header-rows: 1
   :widths: 7 27 14 52

   * - mutant
     - change
     - outcome
     - reason
   * - 23
     - u_dma.u_bridge.u_fabric.wlast_q reset to 1
     - caught
     - The ports check now holds axi_wlast low during a fabric reset, as it
       already did the AXI valids. The reset_fabric run fails with
       ``axi_wlast high during the fabric reset``.
   * - 107
     - u_trb.calc_progress loaded in every cycle, not only in SEQ_CALC
     - proved
     - calc_progress is read only when the ring's progress is written on
       io_write and when a completion queue stores it on io_push, and a queue
       reports it only for an entry with last set, which needs a TRB. In
       SEQ_WRITE with a TRB, read_progress, trb_remain, seq_len and seq_op
       have not changed since SEQ_CALC, so both versions hold
       read_progress + next_len there. tests/proofs/calc_progress.sh proves
       this for the RTL and for the changed copy by k-induction, with the
       submodules left as empty modules.
   * - 18
     - u_dma.cancel_q not cleared by core_srst
     - survives
     - From the RTL: during a core reset cut_off is high, so the changed
       register is set instead of cleared, and it falls in the first cycle after cut_off
       falls, once the reset halves are idle. The only port it moves is
       dma_req_ready, one cycle late in the first cycle after the reset,
       when u_trb, reset in the same cycle, has no request yet. No proof
       covers u_dma with u_trb and the reset controller.
   * - 26
     - free_ready of the free list not low in reset
     - survives
     - The earlier run set it aside by rule. In run B2 the command's analysis
       did not decide it.
   * - 91
     - nxt_drop in usbd_dma_wr never asserted
     - survives
     - nxt_drop takes a payload write with no words. u_trb issues a payload
       request only when calc_len is not 0, and lengths stay at 1,024 bytes
       or less, so no request has zero words or wraps the 8-bit count. The
       RTL is unchanged under every input that the block can give it, but
       the proof would need u_trb, u_txn and u_link_rx together and was not
       written.
   * - 96
     - cmd port's fabric_quiet always high
     - survives
     - From the RTL: the fabric half reports quiet before the cmd port has
       closed. The close still takes effect one fabric edge after it
       arrives and the flush still drops the words in the skid, so only the
       length of a short core reset's sequence changes, by about two fabric cycles. The interface
       gives no lower bound for it, so no check was added.
   * - 99
     - u_trb.fetch_last loaded outside SEQ_IDLE
     - survives
     - The round-robin position among contexts that need a TRB read moves
       while the sequencer is busy. TRB reads still go out, in another order
       between contexts. The ports show which context a read is for, but not
       which contexts were waiting, so the bench cannot check the order.
   * - 105
     - u_in_queue reads entry_partial of entry head mod 2
     - survives
     - An IN entry holds partial set only when an IN prefetch finds no TRB
       while the last packet through SEQ_CALC was an OUT packet that ended
       its TRB short, because that path skips SEQ_CALC. Even then the entry has last clear, so the
       change shows only when a later IN entry two places on ends a TRB
       without IOC. No run forces a prefetch without a TRB, and such a run
       was not written.

Run B1 also lost mutant 15 (u_txn.u_main_queue.cancelled never cleared),
which the retries run had caught. The new retries came before the case that
catches it and moved its timing. With the new retries placed after that case
the mutant fails the run again, as on main::

    BENCH FAIL at 24670.900 ns: IN endpoint 2 got DP ep2  in seq 23 len 64 eob, expected seq 18

Park run
========

The park run is meant to reissue a retry while the first read of the reissue
waits behind a prefetch write, so that the second read waits in the second
request register while the slots of the disabled endpoint are parked. The
bank phases that decide this cannot be seen at the ports. The run now counts
the stall retries that met prefetch read data on AXI, taken on at least half
the fabric edges of the 20 ns that follow the ACK, and fails when none did.
That window covers the crossing into the core and the 12-cycle reissue
window. In the committed run all four retries meet the data::

    [15236.125 ns] 4 of 4 retries met prefetch read data during the stall

A copy of the bench with the read latency set to 200 fabric cycles in place
of 8 passed the park run before the count was added, and failed with it::

    BENCH FAIL at 17352.375 ns: no retry met prefetch read data while the slots were parked, so the run no longer reaches its case

The count is a necessary condition only. A latency of one cycle more or less
keeps read data on AXI at every retry but moves the bank phases.

Retry window
============

The link-level bounds of the reissue (at most 152 words ahead and 10 edges
with link_tx_valid low) are counted from the edge that takes the ACK, which
holds only when nothing waits ahead of the ACK in the receive FIFO. The
retries run now takes two IN retries of endpoint 4 while the host sends
1,024-byte OUT packets of endpoint 1 and the link takes about one word in
four. The bench marks an ACK whose first word is taken on the edge after the
last word of a data packet, whose last words are then still in the FIFO
ahead of the ACK. The run fails when no ACK was taken that way.

For such an ACK the time it spends behind the packet cannot be seen at the
link, so the bench still counts from its arrival, and a count over the bounds
is only noted. The 12-cycle window itself is timed in the RTL by the assertion
retry_window_12 from the cycle in which the ACK leaves the receive FIFO
(ack_retry_seen) to reissue_hdr_written. Verilator keeps assertions on, so it
holds in every bench run. In the run one ACK is taken behind an OUT packet::

    [29339.700 ns] retry on IN endpoint 4 reissued 28.8 ns after the ACK taken behind an OUT packet: 0 words ahead, 1 edges held, 8 idle, 0 earlier reissues

Each part failed once on a bad input:

- With the assertion's bound lowered from 12 to 4 cycles for that ACK only,
  in a copy of the RTL, the run stopped with ``Assertion failed in
  usbd_tb.dut.retry_window_12`` at 29.229 us.
- With the bench's idle bound lowered from 10 to 7 edges, the run failed at
  the first retry: ``link_tx_valid low on 8 edges between the ACK and the
  reissue, bound 7``.
- Without the OUT packets the run failed with ``no retry ACK was taken right
  behind an OUT data packet``.

Simulator command
=================

The unit runs of the transaction engine and the power controller are now the
make target ``unit-txn``, which takes the simulator's recipe from tools/, and
tests/unit/txn/run.sh calls that target. No file outside tools/ names the
simulator. Run with the simulator named false in its place, all seven unit
runs failed and the target exited 2. The top Makefile did not declare bench
and sim phony, so ``make sim`` found the folder sim/ and reported it up to
date without running. Both are phony now.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - main
     - B2
   * - bench run time in all (s)
     - 38.51
     - 38.25
   * - basic (s)
     - 1.75
     - 1.85
   * - workload (s)
     - 3.75
     - 3.00
   * - retries (s)
     - 4.30
     - 4.06
   * - slots (s)
     - 2.49
     - 2.47
   * - reuse (s)
     - 1.53
     - 1.47
   * - gating (s)
     - 1.66
     - 2.32
   * - reset_link (s)
     - 2.66
     - 2.37
   * - reset_fabric (s)
     - 3.29
     - 3.42
   * - reset_core (s)
     - 4.21
     - 4.37
   * - commands (s)
     - 7.22
     - 7.31
   * - protocol (s)
     - 2.98
     - 2.05
   * - park (s)
     - 2.66
     - 3.57
   * - line coverage (%)
     - 98.05 (2,821 of 2,877)
     - 98.06 (2,824 of 2,880)
   * - branch coverage (%)
     - 96.24 (1,278 of 1,328)
     - 96.24 (1,278 of 1,328)
   * - mutants caught, all modules
     - 27 of 30, one set aside
     - 28 of 30, none set aside
   * - mutants caught, control logic
     - 15 of 20
     - 15 of 20

The run times are each run's processor time in the sign-off bench check,
whose sum is the command's figure rtl_simulation_s. In run B2 the draw over
all modules left mutants 18 and 26, and the control draw left 91, 96, 99, 105
and 107; the command's own analysis did not decide 107, which the proof
above covers. The later commits change only this record and a comment of
the proof script. ``make bench`` (12 of 12), ``make sim`` (12 of 12) and
tests/unit/txn/run.sh (7 of 7) passed on the final bench, and
tests/proofs/calc_progress.sh proved both versions and failed the spoiled
copy, in 44 s.

Open
====

- Mutants 18, 26, 91, 96, 99 and 105 survive, for the reasons above. Mutant 91
  would need a proof across u_trb, u_txn and u_link_rx, and mutant 105 a run
  that makes an IN prefetch find no TRB.
- The park run's count does not see bank phases. A change that keeps read
  data on AXI during the retries but moves the phases leaves the run passing
  without its case.
- Mutant 15 is caught only at the timing of the retry with its packets
  queued, which any change ahead of it in the retries run can move.
- interface.rst states the link-level retry bounds only for an ACK with
  nothing ahead of it in the receive FIFO, and gives no value of axi_wlast
  outside a beat, which the bench now holds low during a fabric reset.
