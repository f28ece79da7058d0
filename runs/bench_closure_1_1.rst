=======================================
Mutant survivors of release 1.0, closed
=======================================

The RTL is the frozen RTL of release 1.0 and did not change. Six survivors of
sign-off's draws were taken up: 105, 18, 91, 26, 96 and 99, numbered as in
mutants/mutants.csv of a run of the function checks (design, bench, coverage
and mutants) on main at commit da39ddb, which confirmed each number's place
and change. Two are now caught by a test, three are proved to change no
output, and one stays open. Run M2 is the function checks on commit 8d34c09,
which carries every change below.

.. list-table::
   :header-rows: 1
   :widths: 6 24 10 22 38

   * - mutant
     - change
     - outcome
     - test or proof
     - failing line
   * - 105
     - u_trb.u_in_queue reads entry_partial of entry head mod 2 when it
       decides whether an entry needs an event
     - caught
     - reset_core run
     - ``BENCH FAIL at 69410.900 ns: unexpected event type 1 ctx 4 status 0
       index 1 count 64 data 0000000000000000 at index 8``
   * - 99
     - u_trb.fetch_last loaded outside SEQ_IDLE
     - caught by a unit run
     - fetch_order run of the TRB fetcher's unit bench
     - ``ERROR @556: pass 0: TRB reads after context 4 went to '{'h3, 'h4,
       'h1, 'h2}, expected '{'h1, 'h2, 'h3, 'h4}``
   * - 18
     - u_dma.cancel_q not cleared by core_srst
     - proved
     - tests/proofs/dma_cancel.sh
     - spoiled copy: ``assert (rtl_wake == mutant_wake)`` fails at step 2
   * - 26
     - free_ready of the free list not low in reset
     - proved
     - tests/proofs/free_ready.sh
     - spoiled copies: ``assert (rtl_alloc_slot == mutant_alloc_slot)`` fails
       at step 3, ``assert (rtl_out == mutant_out)`` at step 6
   * - 91
     - nxt_drop in usbd_dma_wr never asserted
     - proved
     - tests/proofs/write_length.sh
     - spoiled copies: ``assert (out_pkt.len <= 11'd1024)`` fails at step 5,
       the payload write length at step 10, ``assert
       (!u_dut.u_wr.nxt_drop)`` at step 4
   * - 96
     - cmd port's fabric_quiet always high
     - survives
     - none
     - none

Tests
=====

Mutant 105 needs an IN entry whose partial flag is left over from a short OUT
packet, which only a prefetch without a TRB writes, and an entry two places
later that ends a TRB without IOC. The reset_core run now ends with that case
after its last core reset. Endpoint 2 holds four packets, the reads of its
next four are held on AXI and fill the IN completion queue, so its ninth
prefetch waits in u_trb. A short OUT packet of endpoint 1 goes through, then
EP_DISABLE of endpoint 2 is applied ahead of the waiting prefetch, which
finds no TRB once the reads are released. Two TRBs of endpoint 4 without IOC
follow. The case counts the queue's four entries from the core reset, so the
prefetch without a TRB takes entry 0 and the second packet of endpoint 4
takes entry 2. The run checks the interface's rule that a packet not yet
handed to the DMA at a disable is never read, through the model's watch on
the ninth buffer. Without the disable the run fails with ``packet at
0000000200021f00 read after the disable, though no DMA had taken it``.

Mutant 99 changes the order of TRB reads between contexts, which the top
bench cannot predict from the ports. The TRB fetcher's unit bench sees the
dma_req port and the ring commands cycle by cycle, and its new fetch_order run
holds the sequencer on a payload read at a stalled port while four rings wait
for their second TRB read. Once the port frees, the reads must go round robin
from the context after the last one read, as section TRB reads of the
specification states. The stall ends one cycle later in each of four passes.
A copy of rtl/usbd_trb.sv that loads fetch_last in every state fails in
passes 0, 1 and 3. Sign-off still counts 99 as a survivor, because it draws
its kills from the top bench only.

Proofs
======

Each proof runs in Yosys with the SMT engine, from a start of zeros as
sign-off's own proofs do, and each has a spoiled copy of the RTL that must
fail at an output (checked by a bounded search, so that its failure is a
trace). A script first checks the wiring that its argument rests on, and
fails when a line it names has changed. ``make proofs`` runs all four scripts
in tests/proofs, and ``make proof-NAME`` one of them. In run M2's commit they
took 3 min 33 s together.

Mutant 26 holds free_ready high through a core reset. The free list and the
slot accounting of u_txn, joined as in the block with the buffer's gating of
both takes, keep equal states in both copies by k-induction. The spoiled
copies let a return act inside the reset, in the free list or in the class
counts.

Mutant 18 leaves cancel_q set from a core reset for one cycle after it. A
miter of u_dma with its clock crossing cut off compares every output of both
copies, with every register equal but three whose difference is bounded:
cancel_q right after the reset, ready_q two cycles after, and the write
path's out_dead_q while no buffer read is held. It takes four facts, each
proved on its own unit: the reset controller raises the fabric flush with
core_srst and holds reset_busy in the first cycle after it, u_pm then keeps
every region enabled, u_trb offers no DMA request in the two cycles after a
reset, and a FIFO holds no word in the cycle after its read side was reset.
The miter therefore compares dma_req_ready only while a request is offered,
the FIFO readies only while their FIFO holds a word, and wake not in the
first cycle after a reset. The spoiled copy never clears cancel_q once idle.
The miter took 106 s.

Mutant 91 never drops a queued payload write of zero words. Three claims
prove that none reaches u_dma's write path: u_txn queues no out_pkt above
1,024 bytes, because it answers a longer data packet with a drop; given that,
u_trb asks only for payload writes of 1 to 1,024 bytes; and given that,
nxt_drop never rises, so the copy in which it cannot rise behaves the same.
The spoiled copies let a longer packet through u_txn, a zero-length OUT
packet through u_trb, and zero-length writes into u_dma's write path.

Proofs on release 1.1
=====================

The scripts read the RTL folder named by PROOF_RTL, rtl/ when it is unset,
and work under PROOF_BUILD, build/proofs by default. ``make proofs-1.1``
writes the patched copy with ``make eco-src`` and runs all four scripts on
build/usbd-1.1/src/rtl, with their work under build/usbd-1.1/proofs. The 1.1
u_trb takes the acknowledgement list usbd_trb_ack as a new unit, so
calc_progress.sh, dma_cancel.sh and write_length.sh stand it as an empty
module, beside u_trb's other stubbed units, whenever the folder holds
usbd_trb_ack.sv. Its outputs are then free, and a proof that passes holds for
any behaviour of the list. On rtl/ the scripts write the same 41 proof
inputs as main's scripts at commit 474af47, byte for byte, so the 1.0 proofs
are unchanged.

Run P1 is ``make proofs`` and ``make proofs-1.1`` on commit ed96e60, side by
side with main's scripts on rtl/ from a scratch copy. Every proof passed and
every spoiled copy failed as it must on both releases, with the same lines as
on 1.0::

    tests/proofs/dma_cancel.sh
    reset_fact: proved
    enable_fact: proved
    request_fact: proved
    crossing_fact: proved
    cancel_q left set by the core reset: proved
    spoiled: fails as it must

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - proof
     - main's scripts on 1.0
     - make proofs
     - make proofs-1.1
   * - calc_progress.sh
     - proved, spoiled fails at step 9
     - proved, spoiled fails at step 9
     - proved, spoiled fails at step 9
   * - dma_cancel.sh
     - proved, spoiled fails at step 2
     - proved, spoiled fails at step 2
     - proved, spoiled fails at step 2
   * - free_ready.sh
     - proved, spoiled fail at steps 3 and 6
     - proved, spoiled fail at steps 3 and 6
     - proved, spoiled fail at steps 3 and 6
   * - write_length.sh
     - proved, spoiled fail at steps 5, 10 and 4
     - proved, spoiled fail at steps 5, 10 and 4
     - proved, spoiled fail at steps 5, 10 and 4
   * - dma_cancel.sh miter (s)
     - 77
     - 81
     - 79
   * - all four (wall time)
     - 2 min 44 s
     - 2 min 46 s
     - 2 min 44 s

The three jobs ran at once beside another long job, which slowed each. The
same two make targets alone, two jobs at once, took 2 min 10 s each.

TRB fetcher's unit bench on release 1.1
=======================================

The unit bench in tests/unit/trb builds on either release. run.sh reads the
RTL folder named by TRB_RTL, rtl/ when it is unset, and works in TRB_BUILD. A
folder that holds usbd_trb_ack.sv is built with USBD_1_1 defined, which adds
in_note and the model of its reports. ``make unit-trb`` runs the eleven runs
on rtl/, and ``make unit-trb-1.1`` writes the patched copy with ``make
eco-src`` and runs the same eleven on build/usbd-1.1/src/rtl, with the work
under build/usbd-1.1/unit-trb. Without USBD_1_1 the bench preprocesses to the
text of commit 65e754e but for two line breaks, and the eleven logs of run U1
on rtl/ equal those of 65e754e line for line, apart from the simulator's
closing lines.

In 1.1 the bench's transaction engine reports on in_note, one report a cycle.
An IN packet whose answer has been taken waits 0 to 40 cycles for its ACK, and
an ACK takes one to three packets of a context that are due, in order, and
frees their slots. EP_DISABLE is modelled as a flush with status 4 ahead of
the ring's disable, after which the context gets no prefetch until its ring
is configured again. EP_CONFIG flushes with status 5 after the ring's
configuration. A flush frees the slots of the context's packets that were
sent and not acknowledged, and a read still out at the flush comes back to an
orphan slot, which the bench gives up with a drop report. An IN read that
fails flushes its context with status 2, or 3 when it was cut off.

Each TRB_COMPLETE with status 0 of an IN ring is checked as its DMA request
is taken. It names the next posted TRB with IOC at its index, and the packets
of the ring acknowledged by then must reach the last packet of that TRB. An
ACK counts from the clock edge after the one that took its report, so an
event written in that cycle fails. The checks of data, lengths and event
contents at the end of each run are those of 1.0.

The 1.0 bench ends a pf_cmd when it sees pf_cmd_ready at the falling edge
after the unit took the command, which in 1.0 is when pf_full clears. In 1.1
pf_cmd_ready also stays low while the offered slot holds a record, so the
bench held each command until its packet had been acknowledged and its
record had left the list, and the throughput run failed::

    payload interval read 184 write 128 cycles
    ERROR @1273: payload interval above 128 cycles

In 1.1 the bench takes a command at the rising edge that sees pf_cmd_ready
high, as the transaction engine does.

Run U1 is ``make unit-trb`` and ``make unit-trb-1.1`` on commit 09c28f8. All
eleven runs pass on both releases. The builds took 41.6 s and 45.0 s on four
threads, and the whole targets 44.5 s and 47.4 s. The cycles are those of the
run, and the times are the processor time that the simulator reports.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - run
     - 1.0, cycles and s
     - 1.1, cycles and s
     - 1.1, IN completions checked
   * - basic
     - 1,495, 0.017
     - 1,510, 0.014
     - 18
   * - throughput
     - 964, 0.012
     - 988, 0.010
     - 1
   * - event_full
     - 3,658, 0.018
     - 3,658, 0.020
     - 20
   * - disable
     - 25,396, 0.135
     - 25,396, 0.088
     - 0
   * - errors
     - 1,177, 0.007
     - 1,192, 0.006
     - 2
   * - reconfig
     - 928, 0.008
     - 985, 0.009
     - 1
   * - fetch_order
     - 2,093, 0.011
     - 2,200, 0.015
     - 0
   * - stress, seeds 1 to 4
     - 301,074, 1.639
     - 278,321, 1.066
     - 135

Both throughput runs measure 128 cycles between payload reads and between
payload writes. The disable run and fetch_order have no IN TRB with IOC, so
they check no completion.

Mutant 99 on 1.1
----------------

A scratch copy of build/usbd-1.1/src/rtl loads fetch_last in every state,
as sign-off's mutant 99 does at usbd_trb.sv line 351::

    +      if (op_found && op_pick == OP_FETCH) begin
    +        fetch_last <= fetch_pick;
    +      end
           case (seq_state)
             SEQ_IDLE: begin
               if (op_found) begin

With ``TRB_RTL`` set to that copy, fetch_order fails in passes 0, 1 and 3,
with the lines that 1.0 gave, and the ten other runs pass (53 s in all)::

    ERROR @556: pass 0: TRB reads after context 4 went to '{'h3, 'h4, 'h1, 'h2}, expected '{'h1, 'h2, 'h3, 'h4}
    ERROR @1086: pass 1: TRB reads after context 4 went to '{'h4, 'h1, 'h2, 'h3}, expected '{'h1, 'h2, 'h3, 'h4}
    ERROR @2181: pass 3: TRB reads after context 4 went to '{'h2, 'h3, 'h4, 'h1}, expected '{'h1, 'h2, 'h3, 'h4}
    BENCH FAIL fetch_order: 3 errors

The completion check was seen to fail on another scratch copy of the 1.1 RTL,
whose walker in usbd_trb_ack.sv also takes a head record that is neither
acknowledged nor dropped and counts it as acknowledged. Nine runs fail, each
only at the new check, and disable and fetch_order pass. The first lines of
basic and throughput are::

    ERROR @99: IN TRB_COMPLETE ctx 3 index 0 written with 0 packets of the ring acknowledged, and the TRB ends at packet 1
    ERROR @405: IN TRB_COMPLETE ctx 2 index 5 written with 1 packets of the ring acknowledged, and the TRB ends at packet 6

Mutant 96
=========

Mutant 96 reports the command port quiet while its port register may still
hold a word. The word moves into the skid at the next fabric edge in both
versions, long before the flush reaches the port, so the commands and words
seen at the ports are the same. What changes is the core reset's sequence: it
ends one fabric cycle earlier when the AXI half was already quiet. That is a
change of the ports' timing, so no proof of equal outputs exists, and the
interface states no bound on the sequence's length that a test could hold it
to.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - main (da39ddb)
     - M2 (8d34c09)
   * - bench run time in all (s)
     - 38.23
     - 34.70
   * - reset_core (s)
     - 4.16, 48 us simulated
     - 4.14, 50 us simulated
   * - line coverage (%)
     - 98.06 (2,824 of 2,880)
     - 98.06 (2,824 of 2,880)
   * - branch coverage (%)
     - 96.24 (1,278 of 1,328)
     - 96.24 (1,278 of 1,328)
   * - mutants caught, all modules
     - 29 of 30, 26 proved equivalent
     - 28 of 30
   * - mutants caught, control logic
     - 15 of 20
     - 16 of 20

The run times are each run's processor time in the sign-off bench check, and
they move with the machine's load. Only reset_core's simulated time changed,
by 2 us of 429 us in all, which at main's rate adds about 0.17 s, while M2's
total fell by 3.5 s. Run M1, the same checks on commit 15d10c3 at a load
average near 20, gave 40.74 s, and its eleven unchanged runs took 35.89 s
against 34.07 s on main. Sign-off's own analysis proved 26 equivalent on main
and left it undecided in M1 and M2, which is why the draw over all modules
shows 28 of 30 in M2.

Open
====

- Mutant 96 survives for the reason above.
- Sign-off still lists 18, 26, 91 and 99 as survivors, the first three proved
  by the project's scripts and 99 caught by a unit run only, the fetch_order
  run of ``make unit-trb`` on 1.0 and of ``make unit-trb-1.1`` on 1.1.
- The unit bench of release 1.1 checks the status 4 event of an IN ring only
  in the reconfig run, where every packet is acknowledged first. The stress
  run disables its IN ring with packets sent and not acknowledged, and its
  disable events are not checked against the ACKs. No unit run fails an IN
  payload read, so the bench's flush with status 2 or 3 is not exercised.
- The case for 105 counts on the IN completion queue's pointer after the core
  reset. IN traffic added between that reset and the case moves the entry of
  the prefetch without a TRB, and the case would then pass without catching
  105. The ports do not show the pointer.
- The proofs run on release 1.1 with ``make proofs-1.1`` and passed in run
  P1. They leave usbd_trb_ack free, so its own function is checked only by
  the bench.
- The case for 105 was not run on the RTL of release 1.1: with eco/rtl.patch
  alone, the reset_core run stops at 9.8 us with ``event written at index 29,
  expected 0``, long before the case, since the bench changes of 1.1 are not
  on main yet.
- The bench's total stays close to its 40 s budget, and a loaded machine can
  push it over, as in M1, whatever the runs simulate.
