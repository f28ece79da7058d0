===================
usbd release notes
===================

Each release of usbd takes the place of the one before it in the SoC with the
same ports, pins, pin order, outline, keep-out and supply. The releases and
the commits that build them:

.. list-table::
   :header-rows: 1
   :widths: 10 18 20 52

   * - release
     - tag
     - core_clk
     - layout
   * - 1.5
     - none yet (main line)
     - 1.25 GHz
     - the flow from rtl/ on the main line, a new layout of 1.4 with the
       function repairs
   * - 1.4
     - v1.4 (1485676)
     - 1.25 GHz
     - the flow of commit 1485676, a new layout of 1.3 with spare cells
       (routed DEF md5 41c93bf6)
   * - 1.3
     - v1.3 (b0053b3)
     - 1.25 GHz
     - the flow of commit b0053b3, a new layout of 1.2 at 800 ps (routed DEF
       md5 e1b0e828)
   * - 1.2
     - v1.2 (ab43ba6)
     - 1.125 GHz
     - the flow of commit ab43ba6, a new layout of 1.1 with clock gates
       (routed DEF md5 739f516d)
   * - 1.1
     - v1.1 (d41b2ac)
     - 1.125 GHz
     - the functional ECO on the routed database of 1.0, in the tree of
       commit d41b2ac (routed DEF md5 8fc94d9e)
   * - 1.0
     - v1.0 (eefa057)
     - 1.125 GHz
     - the flow of its time, run in the tree of commit d41b2ac (routed DEF
       md5 4f8d5316)

An earlier release is built by scripts/release/build.sh, which writes the
files of its commit into build/release-COMMIT/src, runs that tree's own make
with a clean environment, and holds the routed DEF to the released checksum.
Commits are named by hash, since a fresh checkout may lack the tags.

Release 1.5
===========

Release 1.5 mends ten faults found at the ports of release 1.4 with legal
input (rows P1 to P10 of the review table) and two found at the ports of its
own first build (P11 and P12), in one change of the RTL and one new layout.
Ports, pins, pin order, outline, period, spare-cell plan and floorplan are
those of 1.4.

- OUT packets parked for a TRB are discarded by a disable of their ring
  (EP_DISABLE, or EP_CONFIG on an enabled context, context 0 included) and
  by a SETUP, so they no longer reach the next transfer's TRB (P1).
- The parking area has 16 places, which every OUT packet that can reach it
  finds: at most 13 with slots and at most three zero-length packets, two of
  them for endpoints without a TRB cached. A zero-length DP beyond that is
  answered NRDY and gets an ERDY later (P2).
- Slot rules: the direction limit of 12 does not refuse a reserved class that
  holds no slot, so the control and drain classes always get their slot; a
  direction holds at most 13 (P3).
- Every OUT ACK with NumP 0, the sequence-error answers included, is
  followed by an ERDY once the class has room (P4).
- out_done says whether its packet held a slot, so a zero-length packet
  beside parked ones no longer frees a slot twice (P5).
- A write request cut off by a fabric reset while its address goes out
  completes once (P6). Commands, write responses and read data that a port
  took before a fabric reset are used (P7). The command port and the AXI
  addresses close from the next fabric_clk edge after core_rst_n falls (P8).
- ACKs have a header queue of their own, issued ahead of the other headers,
  so a retry meets its 12-cycle window whatever the main transmit queue
  holds (P9). An ACK whose answer waits for room in that queue keeps it
  through EP_HALT, EP_CLEAR_HALT, EP_DISABLE, EP_CONFIG and a setup packet,
  and gets NRDY, or STALL where its context is or becomes halted (P11).
  Every such answer has its own place in an answer queue of 8, with its
  endpoint number, so several ACKs owed on one context, on one endpoint or
  across a new binding, each get their answer in order (P13).
- An OUT packet takes the drain class only while its endpoint's cached TRBs
  surely take it after its packets not yet answered by out_done, so a drain
  slot is never held by a packet that waits for firmware to post a TRB
  (P12). The current TRB counts by its bytes left, so an endpoint with one
  large TRB keeps the link's rate beside packets that wait for TRBs (P14).
  NumP in an OUT ACK is the room of the class that the endpoint's next
  packet takes, the packet answered counted.
- Every register of the reset controller is known while a pin reset is
  asserted, and ``make signoff`` runs the four-state check after reset on the
  final layout netlist at 800 ps (P10).
- The testbench has 25 new cases inside its twelve runs. Twenty fail on
  release 1.4, zero_reserve fails on the repair without the place kept
  back, and owed_several_halted, owed_rebind_halt, owed_setup and
  drain_large_trb fail on the layout of run F21 (2b81796). The unit benches
  have new runs for P1 to P9, P11 and P12.
- Sign-off lists two new crossings: the fabric's synchronizer of core_rst_n,
  and the core reset and drained levels between the core and fabric domains.
- The flow builds the scan_clk tree itself: a root buffer at the pin drives
  the core_clk mux, and chains of the same cell reach the link and fabric
  muxes. The tree builder's own tree gave scan_clk 350.3 ps of insertion
  delay in shift mode at SS on the layout of run F20, and 357.1 ps on the
  first layout of the repaired RTL.
- The read-back of the hand-off views compares each port's worst slack and
  its slack on each clock with the netlist's. The views of F20 had been
  correct, and the old comparison had set the core_clk check of core_rst_n
  against the netlist's binding fabric_clk check (run V8).
- Sign-off: run F22 passed the whole sign-off on the layout of the repairs
  P13 and P14 (routed DEF md5 f5a911f9), with frozen and both goals judged,
  and every project check passed on it. The views of that layout pass their
  read-back and clock report, and fail on every spoiled copy (run V10).

Open items of 1.5:

- Missed: sign-off's draw catches 27 of 30 mutants (bar 26) and 15 of 20
  in control logic (bar 14), below 1.4's 28 and 16 (run F22). The survivors
  are 6 (a place's stale bit in u_trb.u_park), 20 (u_dma.cancel_q under the
  core reset), 25 (u_link_tx.held_slots), 91 (u_rst's hold of the fabric
  close), 92 (u_dma.u_wr's drop of a queued record), 98
  (u_cfg.u_port.fabric_quiet), 101 (u_trb.fetch_last) and 109
  (u_trb.calc_progress). No better test was written for them. Line coverage
  is 98.18% and branch coverage 96.44%.
- link_clk insertion is 249.2 ps against 1.4's 173.9 ps, and scan_clk's
  339.3 ps, both within their limit of 350; the causes were not looked
  into.
- No release run in a clean clone was made for 1.5, and 1.5 has no tag.
- Bench: P4's variant with an error inside a burst has no case of its own,
  P5's variant in plain bulk traffic rests on the free list's assertion,
  and the retry cases hold link_tx rather than run the random traffic of
  the report. The P1 cases fail on 1.4 by a race that is not forced.
- An ERDY owed at a flush is dropped, as the specification states. Events
  that can owe an answer wait while the answer queue holds 7, which only a
  link that takes nothing for a long time can cause.
- The bench cases of P11 and P13 rely on the queue depths of this release to
  fill the main transmit queue, which the bench cannot see at the ports, and
  the P12 case checks that the endpoint with a TRB keeps moving, not the
  class each waiting packet takes. An answer owed through a failed prefetch
  or a link reset has no case, and the answer queue has never been seen
  full.
- The message model's link_protocol run took 528 s at two threads, over the
  300 s time limit of ``make model`` (run with MODEL_TIMEOUT=1800); the
  model is outside CI.
- The other open items of 1.4 below stand, but for coverage (above) and
  hold, now +3.1 ps at FF in shift mode from axi_rdata[92] (F22).


Release 1.4
===========

- Spare cells: 60 groups of 20 cells (inverters, a buffer, NAND2, NOR2, AOI,
  OAI, XOR, XNOR, AO22 as a mux, two scan flops and a flop with asynchronous
  set and reset), 1,200 cells and 1.8% of the standard cells, placed as fixed
  cells after the floorplan by flow/spares.tcl. Every standard cell has a
  complete group within 25 um, no group stands in the keep-out or a bank
  channel, every spare input is tied, and the spare flops have the clock tied
  low until a fix joins them to a leaf and a chain. The plan, with the fix
  procedure, is section Spare cells of the usbd specification, and rows S1 to
  S12 of the review table give its review. ``make spare-check`` measures the
  spread on the placed and the final layout (run F16).
- Floorplan: the south bank row stands 2.16 um above the core's edge, so
  that the bank channels open at both ends (review finding S3). The core_clk
  trunk's first buffer stands in the clock entry, which took 16 ps off every
  core_clk sink against the first 1.4 layout.
- Function, ports, pins, pin order, outline, period and the testbench are
  those of 1.3. Sign-off's frozen check holds ports, pins, pin order and
  outline to the 1.3 layout, which ``make release-1.3`` builds in the tree
  of b0053b3.
- Every unit bench runs at the 800 ps core period. The DMA bench's run with
  a slow fabric clock moved from 571 MHz to 635 MHz, since at 800 ps a
  128-bit beat every two core cycles (625 MHz) bounds any design.

- Release: run F16 signed off the layout with the spares in (SIGNOFF PASS,
  frozen and both goals judged), and the release run F17 in a clean clone of
  commit 1485676 built 1.0 to 1.3 to their released DEFs and 1.4 to the same
  layout, and ended with SIGNOFF PASS under the release bars.

Open items of 1.4:

- Coverage and mutants stay below 1.2's. Lines are 98.04% against 98.11%:
  at 800 ps the bench no longer pushes and pops one context's TRB record
  list in one cycle with the head short of the tail (rtl/usbd_trb_ack.sv
  line 214), and now reaches the transaction engine's send below the peak
  sequence (rtl/usbd_txn.sv line 838). Sign-off's draw catches 28 of 30
  mutants against 29. Mutant 26 (bit 8 of u_link_tx.held_slots from the
  second request register, stuck at 0) was caught by the park run at 888 ps
  and is not at 800 ps, because the run lines a parked slot up with that
  register by AXI latencies set at 888 ps. The bench is locked, so the
  transmit unit bench checks held_slots and kills mutant 26 on a spoiled
  copy of the RTL (``make mutant-held-slots``, in CI).
- Mutant 96 keeps a reason only: it shortens the core reset sequence by one
  fabric cycle, and the interface gives no bound that a test could hold it
  to. 19, 91 and 107 are proved by ``make proofs``, and 99 is caught by
  ``make unit-trb``.
- Hold is +3.1 ps at FF in shift mode (1.3: +4.7) and +5.5 ps in functional
  mode (1.3: +6.0). The ECO rounds repair to 3 ps on the flow's figure.
- The flow's equivalence proof holds each scan clock mux to a buffer, proved
  in a job of its own with test_mode low, so test mode is not in that proof;
  sign-off's equiv and rtl checks passed. A fault in the gated logic can take
  the whole 1,200 s budget to fail.
- No planted fault turns a clock gate off to see the power goal fail.
- The macro power rests on the abstract macro views and is an estimate.
- EP_CONFIG over a context that is still enabled, and EP_DISABLE on context
  0, are limitations stated in the specification. The spare groups are sized
  for their fixes.
- The global router writes no overflow count, so the run records give none.
- The script of the metal-only fix procedure comes with the first fix; until
  then the procedure is written, not run.
- The link transmit unit bench still draws its shortest core reset pulse as
  three 888 ps periods, 3.33 cycles at 800 ps. Changing it would move the
  random draws behind the recorded mutant 26 kills.

Release 1.3
===========

- Speed grade: core_clk runs at 800 ps (1.25 GHz) in functional mode, with
  every other clock, port budget and target of 1.2. The SDC's period and a
  sign-off goal on the core_clk period hold it, and a second goal holds the
  power on the workload at 1.25 GHz to 30.0 mW.
- Timing: the 1.2 layout, timed at 800 ps, missed setup by 59.3 ps at 571
  endpoints, all inside the DMA, the TRB fetcher, the transaction engine and
  the link transmit lanes, and almost all of it cell delay (run S1). The
  plan in section Speed grade of release 1.3 of the usbd specification keeps
  the RTL and the floorplan and closes the period by synthesis and repair at
  800 ps.
- Layout: the flow builds a new layout inside 1.2's outline, with every
  signal pin on its 1.2 shape, and builds the clock trees anew. Sign-off's
  frozen check holds ports, pins, pin order and outline to the 1.2 layout.
- Function and testbench are those of 1.2. The bench runs at the 800 ps
  period that design.json gives.
- Release 1.2 is built from its own commit (``make release-1.2``), and CI
  runs its function checks there beside those of 1.0 and 1.1.
- At 800 ps the locked bench no longer catches sign-off's mutant 26 (bit 8
  of the transmit side's held slots from its second request register), and
  its line coverage falls from 98.11% to 98.04%. The transmit unit bench now
  checks held_slots and catches the mutant (``make mutant-held-slots``).
- Timing views: each output's budget at the pins moves by its own worst
  path's clock arrival and common-path credit, and the reference registers
  are picked on the extracted clock arrivals, as sign-off picks them (run
  V5).
- The RTL and the architecture did not change, so the review table has no
  new rows.

Release 1.2
===========

- Power: a clock gate on each SRAM macro's clock inside its wrapper, open
  only in the cycle of an access, and 1,221 clock gates that synthesis puts
  in front of register banks of 8 bits or more that load under one enable.
  Every gate takes its test enable from scan_en. The plan, with its power
  figures and rules, is in sections Gating below the regions and Power of the
  usbd specification. Rows G1 to G7 of the review table give the review of
  the change. On the workload the block draws 26.1 mW against 66.5 mW in 1.1
  (runs PW1 and F12).
- Layout: the flow from rtl/ builds a new layout inside 1.1's outline, with
  every signal pin on its 1.1 shape, read from a table that
  scripts/release/pin_table.py writes from an earlier layout. Sign-off's
  frozen check holds ports, pins, pin order and outline to the 1.1 layout.
- Function, ports and timing budgets are those of 1.1. The RTL of 1.1
  (eco/rtl.patch on 1.0) became rtl/, and the testbench is tb/ with
  eco/bench.patch applied (``make bench-src``), exactly 1.1's, both locked.
- The clock trees are built anew, and every clock's insertion and skew was
  given beside 1.1's. The missing clock-tree step of the 1.1 ECO scripts
  stays a weakness of those scripts, which live in the tree of d41b2ac.

Release 1.1
===========

- Function (finding E1 of the review table): an IN TRB completes when the
  host has acknowledged its last packet. Its TRB_COMPLETE event is written
  after that ACK, bytes moved count acknowledged packets only, a retry keeps
  the TRB open, and after EP_DISABLE, EP_HALT or a link reset the event that
  ends the context's work names the first TRB not acknowledged in full and
  the bytes of it that were. OUT, the 12-cycle retry window and the
  128-cycle packet figure are unchanged. The usbd specification and the usbd
  interface give the rules; rows E1 to E6 of the review table give the
  review; models/in_ack.m checks the completion rule (``make model``).
- Bench: eco/bench.patch adds twelve cases, each failing on the 1.0 RTL and
  passing on 1.1, with a port check in every run that no IN TRB_COMPLETE
  comes before the ACK of the TRB's last packet (runs/bench_1_1.rst). The
  1.0 survivors 18, 26, 91, 96, 99 and 105 each got a killing test or a
  proof that fails on a spoiled copy, except 96 (runs/bench_closure_1_1.rst).
- ECO (runs/e1_eco_1_1.rst): 1,225 new scan flops and 7,685 copied cells in
  the 1.0 database, 1,480 cells removed, 10,802 nets routed again, then
  setup, slew and hold rounds on the routed database. Ports, pins, pin order,
  outline and the placement of every cell that the patch leaves alone are
  those of 1.0, as sign-off's frozen check judged in runs F10 and F11.
- Hand-off: the run records give paths relative to the repository only; the
  Liberty views carry the sign-off's derates in their checks, and the
  integration notes state the cell derates that the SoC adds on the instance
  (runs V2 and V3); the abstract LEF gives every signal pin its gate and
  diffusion areas, read back by make views.

Release 1.0 and the RTL freeze
==============================

Release 1.0 is the first layout of the block, signed off in run F7. Its RTL
was frozen at commit 7717eb4. The outline that 52% utilization over the core
less the keep-out gave at that commit is fixed from then on, and the flow
takes it as given:

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 252.72 x 168.48 um (42,578 um2)
   * - core
     - 248.40 x 164.16 um (40,777 um2), inset 2.16 um on every side
   * - core less the keep-out
     - 37,482 um2

Since the freeze, a change to rtl/ needs a reason from a report, a review or
a failing test, named in its commit message.
