============================================
Bench for release 1.1: IN completions on ACK
============================================

Release 1.1 completes an IN TRB when the host has acknowledged its last
packet. After the review of its acknowledgement rules, a flush (halt, link
reset, failed read, SETUP, EP_CLEAR_HALT, EP_CONFIG) gives every TRB that it
leaves unfinished one TRB_COMPLETE with the flush's status, the TRB's index and
the bytes of it that the host acknowledged. Each dropped packet keeps the
status of the first flush that dropped it, and after EP_DISABLE that status is
4 until the ring is configured again. A disable writes only its own status 4
event, which names the first packet left or the place where the ring's reads
stopped, with the bytes that the event of an ended TRB gave. The first 1.1
patch wrote one event per flush.

The runs below used the bench at commit 7f7ad37 of branch tb12, which holds
main's reset_core case for mutant 105 of release 1.0. eco/bench.patch of main
(commit 62f7b0f) applied to main's bench gives the same files byte for byte.
The revised release 1.1
is the frozen RTL with eco/rtl.patch of main (revision 59fc21a) applied to a
copy. The first 1.1 patch is eco/rtl.patch of commit f3f5004, and release 1.0
is the frozen RTL as it stands.

Check at the ports
==================

The model numbers the packets of each posted IN TRB in prefetch order. When
the host takes a packet, the model keeps its sequence number, and the first
ACK whose sequence number is past it acknowledges it, with or without rty. The
time of that ACK is the edge at which its header word 0 is taken on link_rx,
because the block takes a transaction packet at its header word 0. Every
TRB_COMPLETE of an IN TRB is checked as it lands, against the TRB last posted
under its context and index before the event's write address was issued. With
status 0 every packet of the TRB, and with any other status the packets that
its count covers, must have been acknowledged before that address. This
replaces the check that an IN completion follows the last read beat of its
TRB, and it is unchanged by the revised rules.

A first version timed the ACK at its last word. It failed the gating run, in
which the test puts the link into U1 while an ACK is between its two words.
The block, having taken word 0, wrote the event before word 1 left::

    BENCH FAIL at 14285.975 ns: IN TRB_COMPLETE type 1 ctx 2 status 0 index 1 count 64 data 0000000000000000 issued at 14270.000 ns, and packet 0 of the TRB is not acknowledged

Flush events in the model
=========================

The first 1.1 bench had each case give the one event of its flush. The
revised RTL failed it at the second TRB of a halt::

    BENCH FAIL at 95214.725 ns: unexpected event type 1 ctx 5 status 5 index 2 count 0 data 0000000000000000 at index 9

The model now predicts the events of a flush for the contexts that a case
marks. A packet counts as read when its payload read leaves on AXI, and as
acknowledged as above. A flush drops every packet that is read and not
acknowledged, with its status, and a read that leaves after a halt drops its
packet at once. Every TRB with a dropped packet that does not hold status 4
gets one event with the bytes before its first dropped packet, in TRB order
among the context's events, and that event ends the TRB, so the TRB's IOC
completion is no longer expected. A disable expects one status 4 event after
the others. It names the first packet that it dropped in a TRB not yet ended,
or the first packet not yet read, with the bytes of the ended TRB's event when
that TRB was ended. A link reset flushes every configured IN context with
status 5, and a failed payload read flushes its context with status 2.

Each case states the events that it expects as status/index/bytes and fails
when the model predicts others, so that a fault of the model shows as well as
one of the RTL. The check at the ports still holds every one of these events
to the host's ACKs.

Cases
=====

The cases run after the commands run, on context 5 (and 6 for the link reset),
which each case configures again. Unless a case says so, its TRBs have no IOC,
so the flush's events are the only ones of the context. The lines come from
runs of ``+test=in_ack +errors=100``, which go on past a failure, so a later
line of one case can follow from an earlier one.

.. list-table::
   :header-rows: 1
   :widths: 16 30 22 22 10

   * - case
     - what it checks
     - release 1.0
     - first 1.1 patch
     - revised 1.1
   * - every run
     - no IN TRB_COMPLETE before the ACK of the packets it reports
     - all 12 runs fail at their first IN completion, for example basic:
       ``IN TRB_COMPLETE type 1 ctx 0 status 0 index 1 count 18 ... issued at
       4625.000 ns, and packet 0 of the TRB is not acknowledged``
     - pass
     - 12 of 12 pass, 374 IN completions checked
   * - retry
     - TRBs of 1,040 and 16 bytes with IOC, the last packet of the first
       retried once. Both events follow the ACK of the packets they report.
     - ``IN TRB_COMPLETE type 1 ctx 5 status 0 index 0 count 1040 ... issued
       at 4135.000 ns, and packet 0 of the TRB is not acknowledged``
     - pass
     - pass
   * - EP_DISABLE, sent
     - TRBs of 16, 1,040 and 16 bytes, TRB 0 and the first packet of TRB 1
       acknowledged, the last packet of TRB 1 sent without ACK: 4/1/1024
     - ``event type 1 ctx 5 status 4 index 3 count 0 ... expected disable of
       ctx 5: ... status 4 index 1 count 1024``
     - pass
     - pass
   * - EP_DISABLE, ready
     - the same TRBs, TRB 0 acknowledged: 4/1/0
     - ``... status 4 index 3 count 0 ... expected ... status 4 index 1
       count 0``
     - pass
     - pass
   * - EP_HALT, sent
     - TRB 0 acknowledged, the first packet of TRB 1 sent without ACK:
       5/1/0 and 5/2/0
     - ``event never written for ctx 5: TRB 1 of ctx 5 ended by a flush``,
       and the same for TRB 2
     - ``event never written for ctx 5: TRB 2 of ctx 5 ended by a flush``
     - pass
   * - EP_HALT, ready
     - TRB 0 and the first packet of TRB 1 acknowledged: 5/1/1024 and 5/2/0
     - as above, for TRBs 1 and 2
     - ``event never written for ctx 5: TRB 2 of ctx 5 ended by a flush``
     - pass
   * - ended TRB, EP_CONFIG
     - one TRB of 12,288 bytes with IOC, its first packet acknowledged and
       seven more read. EP_HALT: 5/0/1024. EP_CONFIG then disables the ring:
       4/0/1024
     - ``event never written for ctx 5: TRB 0 of ctx 5 ended by a flush``,
       then ``IN TRB_COMPLETE type 1 ctx 5 status 4 index 0 count 8192 ...
       and packet 1 of the TRB is not acknowledged``
     - ``IN TRB_COMPLETE type 1 ctx 5 status 4 index 0 count 8192 ... issued
       at 27034.000 ns, and packet 1 of the TRB is not acknowledged``
     - pass
   * - ended TRB, EP_DISABLE
     - the same, with EP_DISABLE: 5/0/1024, then 4/0/1024
     - as above
     - ``IN TRB_COMPLETE type 1 ctx 5 status 4 index 0 count 8192 ... issued
       at 30272.000 ns, and packet 1 of the TRB is not acknowledged``
     - pass
   * - ended TRB, EP_CLEAR_HALT
     - the same halt, then a TRB of 16 bytes with IOC, EP_CLEAR_HALT and a
       doorbell. The host reads the four packets left of TRB 0, which write
       no event, and TRB 1, which completes with status 0.
     - ``event never written for ctx 5: TRB 0 of ctx 5 ended by a flush``,
       then ``IN TRB_COMPLETE type 1 ctx 5 status 0 index 0 count 12288 ...
       and packet 1 of the TRB is not acknowledged``
     - pass
     - pass
   * - EP_HALT, ring full, then EP_DISABLE
     - as EP_HALT, ready, with the event ring full and one more answer held
       in the event writer. EP_DISABLE follows before the ring is freed:
       5/1/1024, 5/2/0, then 4/3/0
     - ``event type 1 ctx 5 status 4 index 3 count 0 ... expected TRB 1 of
       ctx 5 ended by a flush: ... status 5 index 1 count 1024``
     - ``event type 1 ctx 5 status 4 index 3 count 0 ... at index 12,
       expected TRB 2 of ctx 5 ended by a flush: ... status 5 index 2 count
       0``
     - pass
   * - failed read
     - TRBs of 16 and 1,040 bytes. The read of the last packet is held on AXI
       until the host has acknowledged the two packets before it, then
       answered with an error: EP_ERROR status 2 and 2/1/1024
     - ``IN TRB_COMPLETE type 1 ctx 5 status 2 index 1 count 1040 ... and
       packet 1 of the TRB is not acknowledged``
     - pass
     - pass
   * - failed read, ring full, then EP_CLEAR_HALT
     - as failed read, with a third TRB of 16 bytes read behind the failing
       one and the event ring full. EP_CLEAR_HALT follows before the ring is
       freed: 2/1/1024 and 2/2/0
     - as failed read, and ``event never written for ctx 5: TRB 2 of ctx 5
       ended by a flush``
     - ``event never written for ctx 5: TRB 2 of ctx 5 ended by a flush``
     - pass
   * - link reset, sent
     - TRBs of 16 and 3,072 bytes. TRB 0 and the first packet of TRB 1
       acknowledged, the second taken without ACK and the third on link_tx
       when link_rst_n pulses for 12.7 ns: 5/1/1024
     - ``event never written for ctx 5: TRB 1 of ctx 5 ended by a flush``
     - pass
     - pass
   * - link reset, ready
     - context 6 in the same reset, with TRBs of 16, 1,040 and 16 bytes and
       TRB 0 acknowledged: 5/1/0 and 5/2/0
     - ``event never written for ctx 6: TRB 1 of ctx 6 ended by a flush``,
       and the same for TRB 2
     - ``event never written for ctx 6: TRB 2 of ctx 6 ended by a flush``
     - pass

Of the new and changed cases, the first 1.1 patch fails the two halt cases,
the two ended-TRB cases with a disable, both cases with a full ring and the
link reset with packets ready, and passes the ended TRB with EP_CLEAR_HALT.
Release 1.0 fails every case. In the whole bench the first patch passes 11
runs and fails commands,in_ack at its first failure::

    commands,in_ack  FAIL     1.5 s  BENCH FAIL at 93657.225 ns: EP_HALT after 1 IN packets acknowledged, the next one sent and not acknowledged: event never written for ctx 5: TRB 2 of ctx 5 ended by a flush

The two cases with a full ring check that a dropped packet keeps the status of
the first flush. With the ring full, the first event of the flush waits in
u_trb's event register and the second in the walker. A copy of the revised RTL
that gives a dropped packet the context's latest status when the walker takes
it fails exactly these two cases, in a run of the bench at commit 265e2e6,
whose in_ack cases are those of 7f7ad37::

    BENCH FAIL at 31125.000 ns: event type 1 ctx 5 status 4 index 2 count 0 data 0000000000000000 at index 14, expected TRB 2 of ctx 5 ended by a flush: type 1 ctx 5 status 5 index 2 count 0 data 0000000000000000
    BENCH FAIL at 44100.000 ns: event type 1 ctx 5 status 5 index 2 count 0 data 0000000000000000 at index 12, expected TRB 2 of ctx 5 ended by a flush: type 1 ctx 5 status 2 index 2 count 0 data 0000000000000000

The failed-read cases first counted AXI reads. In the case with a full ring
the buffer crossed a 4 KB boundary, the first packet of TRB 1 was read in two
bursts, and the hold caught the second one, so the host never received the
packet (``in_received: 24 of 25 after 10000 ns``). The cases now find their
reads by address.

Runs that expected release 1.0
==============================

Two runs of the 1.0 bench failed on release 1.1 where they expected the old
behaviour, and were changed in the first 1.1 bench.

- workload: ``ERDYs in turn: 1 events expected and 0 waiting to be
  matched``. The TRB of context 8 is prefetched during the ERDY turns and
  read by the host only after them, so under 1.1 its completion comes after
  the drain. The drain after the turns now leaves that context out.
- reset_core: ``event written at index 29, expected 0``. An IN completion
  was acknowledged while the AXI model held awready low, so its event write
  had its address offered when the core reset fell, and the interface lets it
  complete after the reset at its old index. Firmware now sets aside such an
  event write, and the IN TRBs of that reset have no IOC, so that the payload
  write burst held at the reset again sends its later beats with every strobe
  low (usbd_axi_bridge_fabric.sv, line 208).

Run count and time
==================

The sign-off bench allows twelve runs, and the bench has twelve.
``+test=a,b`` runs test b on the device that test a left, so the 1.1 bench
needs ``+test=commands,in_ack`` in place of ``+test=commands`` in its run
list, with the other eleven runs as they are. ``+test=in_ack`` alone brings
the device up with the 16-entry event ring of the commands run and runs the
cases with a slot census before and after. The times are the processor time
that Verilator reports at the end of each run, and they vary by some tenths of
a second with the load of the machine, whose load average was about 20 during
the second column's run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - first 1.1 bench on the first patch (s)
     - this bench on the revised patch (s)
   * - basic
     - 0.28
     - 0.49
   * - workload
     - 0.73
     - 0.81
   * - retries
     - 0.96
     - 1.06
   * - slots
     - 0.57
     - 0.61
   * - reuse
     - 0.40
     - 0.40
   * - gating
     - 0.39
     - 0.37
   * - reset_link
     - 0.60
     - 0.58
   * - reset_fabric
     - 0.70
     - 0.85
   * - reset_core
     - 0.92
     - 0.86
   * - commands,in_ack
     - 1.53
     - 2.15
   * - protocol
     - 0.41
     - 0.43
   * - park
     - 0.38
     - 0.37
   * - total
     - 7.86
     - 8.97

Sign-off checks
===============

The sign-off command's checks design, bench, coverage and mutants ran on a
scratch copy of commit 7f7ad37 with the revised patch applied and a copy of
design.json that adds rtl/usbd_trb_ack.sv and the run
``+test=commands,in_ack``. All four passed::

    PASS  design       14 of 14 items passed, 14 s
    PASS  bench        18 of 18 items passed, 170 s
    PASS  coverage     3 of 3 items passed, 174 s
    PASS  mutants      2 of 2 items passed, 766 s

A run of the same checks at commit 265e2e6, before main's reset_core case
came in, gave the same coverage, the same draw and the same survivors.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - 1.0 bench on 1.0
     - first 1.1 bench on the first patch
     - this bench on the revised patch
   * - rtl_simulation_s
     - 35.30
     - 9.96
     - 7.82
   * - lines
     - 98.06% (2,824 of 2,880)
     - 98.13% (2,943 of 2,999)
     - 98.11% (2,953 of 3,010)
   * - branches
     - 96.24% (1,278 of 1,328)
     - 96.39% (1,336 of 1,386)
     - 96.34% (1,341 of 1,392)
   * - mutants caught, all modules
     - 28 of 30
     - not run
     - 29 of 30 (one more proved equivalent)
   * - mutants caught, control logic
     - 15 of 20
     - not run
     - 16 of 20 (one more proved equivalent)

The revised patch adds 11 lines and 6 branches to the first, and all but one
of each are reached. The line not reached is usbd_txn.sv line 1030, which
reports a freed slot that no state expects, inside the else arm of line 1023,
which no run reaches. The branch not reached is the arm of
usbd_trb_ack.sv line 182 that gives a record status 4 when a flush meets a
context already flushed by a disable. It needs a record that is neither
acknowledged nor dropped at that moment, which only a read pushed between the
disable's flush and the ring's disable can leave, followed by another flush
before the disable's event removes the records. No run lines these up.

The draw of mutants differs from that of 1.0 because the patch adds and
changes code. Mutants 27 (the free list's free_ready not low in reset, 26 in
1.0) and 105 (u_in_queue reading entry_partial of the wrong entry, which the
patch ties low) are proved equivalent by the command. Five survive. Main's
proofs of release 1.0's survivors were run on the scratch copy with ``make
proofs``. As they stand, three of the four scripts cannot read the 1.1 RTL
(``unknown module 'usbd_trb_ack'``), and free_ready.sh passes. With
usbd_trb_ack added to the empty modules of calc_progress.sh, dma_cancel.sh and
write_length.sh, in the scratch copy only, every proof passes and every
spoiled copy fails as it must, in 3 min 6 s.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - outcome on the 1.1 RTL
   * - 19 (all)
     - u_dma.cancel_q not cleared by core_srst (18 in 1.0)
     - proved by tests/proofs/dma_cancel.sh with usbd_trb_ack as an empty
       module: the four facts, the miter, and ``spoiled: fails as it must``
   * - 91 (control)
     - nxt_drop in usbd_dma_wr never asserted
     - proved by tests/proofs/write_length.sh with usbd_trb_ack as an empty
       module: txn, trb and dma proved, each spoiled copy failing
   * - 96 (control)
     - cmd port's fabric_quiet always high
     - Unchanged by the patch and open, as in 1.0. Only the length of a short
       core reset's sequence changes, by about two fabric cycles, and the
       interface gives no bound for it.
   * - 99 (control)
     - u_trb.fetch_last loaded outside SEQ_IDLE
     - Caught in 1.0 by the TRB fetcher's fetch_order unit run, whose bench
       does not build against the 1.1 usbd_trb (no in_note, no usbd_trb_ack).
       With in_note tied low in a scratch copy it builds, and six of its
       eleven runs fail, fetch_order among them, because no IN record is ever
       acknowledged. On 1.1 the mutant has its reason only: TRB reads go out
       in another order between contexts, which the ports do not show.
   * - 107 (control)
     - u_trb.calc_progress loaded in every cycle
     - proved by tests/proofs/calc_progress.sh with usbd_trb_ack as an empty
       module (``rtl: proved``, ``every_cycle: proved``, ``never_loaded:
       fails as it must``). In 1.1, calc_progress still reaches only the
       ring's progress on io_write and the IN queue's push_bytes, whose
       push_last the patch ties low.

Open
====

- calc_progress.sh, dma_cancel.sh and write_length.sh need usbd_trb_ack among
  their empty modules, and the TRB fetcher's unit bench needs the IN
  acknowledgements, before they hold for release 1.1. The runs above made
  those changes in a scratch copy only.
- Mutant 96 has its reason only, as in 1.0, and so has 99 on the 1.1 RTL.
- No case drops a packet after a disable, so the model's rule that the status
  stays 4 after EP_DISABLE, and its drop of a packet whose read leaves after a
  halt, are not reached. EP_DISABLE on context 0 and EP_CONFIG with packets
  not yet flushed report the position at the ring's disable, and an ACK after
  it writes no event. The bench leaves that stated limitation unchecked.
- A case reads the device's records through AXI, so a zero-length packet,
  which has no read, counts as read only once a later packet of its context
  is. No flush case uses a zero-length TRB.
- The link reset case falls at one point of one packet.
