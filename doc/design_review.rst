====================
usbd design review
====================

The plan was reviewed twice before design work, each time from the
requirements and the plan alone, by working concrete cases through it. The
first review found R1 to R11 and the second C1 to C6. Every finding held, and
no requirement was eased. The message model of the protocol later found one
more fault, M1, in the order of the transmit lanes, which changed the design.
Finding E1 came after release 1.0 and is mended by the functional ECO of
release 1.1. The clock gating of release 1.2 was reviewed in the same way,
from the requirements and the change alone, and gave G1 to G7, and the spare
cells of release 1.4 gave S1 to S12. Findings P1 to P10 were found at the
ports of release 1.4 with legal input, P11 and P12 at the ports of the
first build of release 1.5 (603b142), and P13 and P14 at the ports of its
signed-off layout of run F21 (2b81796). All fourteen are mended in release
1.5.
Each row gives the fix that stands in the RTL now, where a later finding
changed an earlier fix, and the run that covers it. The runs are the
testbench runs of section Testbench runs of the usbd specification, the unit
benches, and ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 28

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - During a full-rate IN burst the transmit FIFO stays full and drains one
       word per 3.6 core cycles, so a retry ACK waits behind about 108 words,
       some 390 cycles against a limit of 12. The stage table also left out
       the macro's clock edge.
     - serious
     - Reissues enter a retry lane beside the main lane. The lane only
       guarantees room (M1), and a reissued header enters it at cycle 5 of
       the retry window when the lane is idle. The stage table counts the
       real stages, the macro edge among them.
     - retry_window_12 assertion in every testbench run. The retries run
       sends a retry ACK with the link idle, during a full-rate IN burst and
       alternating between two IN endpoints. The link unit bench holds the
       header within one cycle of the command and the first payload word
       within 10 cycles of the header, also behind a full main queue.
   * - R2
     - A fabric reset while every endpoint is idle finds the DMA region gated.
       The core half of the AW FIFO keeps its write pointer at 6 while the
       fabric half returns to 0, and six stale writes go out after the reset.
       A link reset in U2 does the same to the transmit FIFO, and enable
       flops that reset to 0 leave gated registers unclocked in the power-up
       reset.
     - serious
     - The enable flops reset to 1, and reset_busy enables every region
       during any reset, close or flush.
     - The reset_link, reset_fabric and reset_core runs each reset with the
       link in U2 and every region gated, then check traffic on every
       endpoint and a slot census. Every unit bench checks that no control
       output is unknown after reset.
   * - R3
     - A core reset during a 16-beat AXI read leaves cmd_tready and
       link_rx_ready high for 2 to 3 partner cycles, so words enter logic in
       reset. The halves of the R FIFO restart at 0 and 20, and a three-cycle
       core reset can end before the link side has reset at all.
     - serious
     - Every crossing closes and flushes by synchronized request and
       acknowledge, in a fixed order, and a domain leaves reset only after its
       partners have flushed (refined by C4).
     - The reset_core run resets for three core cycles and offers a command
       and a packet in the first cycle in which the ports open. The testbench
       checks in every run that no port accepts while the logic behind it is
       in reset. The reset controller unit bench times the sequence.
   * - R4
     - An OUT packet with a payload error takes a slot and is discarded, but
       only a DMA write or an IN ACK freed slots. After 12 such packets the
       receive stream blocks and the IN ACKs behind it never arrive. A fabric
       reset during a DMA write loses the slot the same way, and duplicates,
       refusals and zero-length packets leak too.
     - serious
     - A discard frees its slot. A refusal is decided before the payload and
       takes none, and neither a zero-length packet nor a setup packet takes
       one. A cut-off DMA request completes with an error and frees its slot.
     - The retries run sends 13 corrupt copies of an OUT packet and then the
       good one, and counts 13 retries. The reset_fabric run cuts off a DMA
       write and then runs traffic on every endpoint. Every run ends with a
       slot census.
   * - R5
     - An IN endpoint answered NRDY, the link went to U2 and every region is
       gated. A doorbell changes no enable, so the transaction engine never
       wakes, and the ERDY could not be sent from a gated link region. The
       host does not poll after NRDY.
     - serious
     - The transaction region is on while a command waits, through the
       decoder's wake vector, and the link region whenever a packet waits to
       be sent, in any link state. C6 extends this to every handshake between
       regions.
     - The gating run answers NRDY, enters U2, rings the doorbell, and checks
       that the link left U2 for the ERDY and that the transfer completed.
   * - R6
     - The link carries one 1,024-byte packet per 461 core cycles, so in a
       sustained run the DMA completes packets only as they arrive and the
       figure comes out near 461 against 128. One idle cycle per packet would
       already give 129.
     - serious
     - The figure is taken over a staged burst of six packets each way with
       the link at full rate, and the DMA passes between packets without an
       idle cycle. The integration notes give the link-paced rate.
     - The workload run prints FIGURE packet_cycles, held to 128 by the
       sign-off goal. The DMA unit bench measured 127.8 to 128.1 core cycles
       in both directions.
   * - R7
     - The kit's SRAM model writes the OR of the old and new word. In
       four-state simulation every 0 of a first write becomes unknown, and a
       reused slot returns the OR of two packets. The TRB cache has the same
       model.
     - serious
     - The project has its own models of both macros with a plain write, used
       in RTL and netlist simulation and in sign-off.
     - The reuse run writes every slot and every TRB cache row at least three
       times with different data and checks the data.
   * - R8
     - Firmware queues 64 KB on one IN endpoint and then data on another. The
       DMA fills every IN slot for the first, the host reads only the second,
       which gets NRDY, and no slot frees because the first is never read.
     - serious
     - IN packets of endpoints that the host is not reading are capped in all
       and per endpoint, with slots reserved for endpoints that can drain
       (final limits in C2).
     - The slots run queues 64 KB on an endpoint that is never read, beside a
       second unread endpoint, and completes a transfer on a third.
   * - R9
     - From the south pin to the north-west corner at SS with the late derate,
       core_clk insertion exceeds 350 ps with LVT clock cells and far exceeds
       it with RVT.
     - moderate
     - SLVT clock buffers, gates and muxes on core_clk and scan_clk, and long
       clock wires on M6 and M7, for about 320 ps.
     - clock report at every corner after clock tree synthesis
   * - R10
     - After uncertainty, clock-to-output, setup, skew, clock OCV and the 5%
       derate, a path between regions has about 600 ps of logic, not 780. The
       context read (about 14 levels and 95 um of wire) takes 633 ps in RVT.
     - moderate
     - Stage budgets of about 600 ps between regions and 665 ps within one,
       15 and 17 levels. The context match and read form a stage on their
       own.
     - placed timing at SS
   * - R11
     - Data, keep and last take 73 bits, not 72, and the transmit side also
       carries abort.
     - moderate
     - keep is contiguous and stored as a byte count: 69-bit receive entries
       (data, byte count, last, error) and 68-bit transmit entries (data,
       byte count, last). The port register creates the aborted end, so the
       lanes do not carry abort.
     - The basic run sends packets of every length modulo 8 bytes in both
       directions and checks keep and data at the link ports.
   * - C1
     - A 1,024-byte OUT packet arrives with a good header and one flipped
       payload bit. The link ports had no error signal and no unit checked
       the CRC-32, so the packet was acknowledged and corrupt data written to
       memory. A payload that the host aborts had the same fault.
     - serious
     - link_rx_error, valid with last, reports a bad CRC-32, an abort or a
       truncation. A flagged packet, or one whose payload disagrees with its
       length, is discarded and answered with a retry.
     - The retries run sends OUT packets with link_rx_error and with a
       truncated payload, and counts one retry for each.
   * - C2
     - Two unread IN endpoints prefetch four packets each, and eight OUT
       packets then arrive for an endpoint without a TRB. All sixteen slots
       are held within every cap, so a setup packet finds no slot and the
       device hangs if either side waits for a control request.
     - serious
     - OUT packets without a TRB take at most 6 slots, IN packets of unread
       endpoints at most 6 (4 per endpoint), each direction at most 12 but for
       a reserved class that holds none (P3), and each direction keeps one
       slot for context 0 and one for endpoints that can drain. A setup
       packet takes no slot.
     - The slots run holds an OUT endpoint without a TRB to six slots beside
       two unread IN endpoints, then completes a control write and a read
       endpoint. ``make model`` fails without the reserve (fault_no_reserve).
   * - C3
     - A retry for IN endpoint A aborts a packet of B, and the host's retry
       for B, arriving within 409.6 ns, aborts A's reissue. Neither packet
       completes, and the 12-cycle assertion passes throughout.
     - serious
     - A retry lane of 16 words beside the main lane, no packet aborted for a
       retry, and packets sent in the order of their headers (M1).
       link_tx_abort only ends a packet cut off by a core reset.
     - The retries run alternates retries between two IN endpoints and checks
       the number of retries and that every packet arrives once in order.
       The protocol run does the same with a slow fabric.
   * - C4
     - core_rst_n falls while axi_awvalid is high and axi_awready low. The
       asynchronously set flag dropped the valid between clock edges, which
       AXI forbids, and near an edge the network could accept an address whose
       data never follow. link_rx_ready and cmd_tready also changed
       mid-cycle.
     - serious
     - The reset request is synchronized into each partner, ports close at
       their own clock edges, pending AXI valids are held with their payload
       until accepted, and the core's internal reset starts after the ports
       have closed.
     - The reset_core run resets with AXI address valids pending. The
       testbench checks in every run that each valid stays high with its
       payload until accepted and that every port changes only at its own
       clock's edge.
   * - C5
     - Two IN endpoints hold four prefetched packets each when firmware
       disables them, and the eight slots stay allocated. A second such event
       reaches the IN limit and blocks all IN data until a core reset, and a
       context bound again may send the old data. A link reset in mid-payload
       leaks the receive slot.
     - serious
     - Disable, halt, reconfiguration, SETUP and link reset flush the affected
       contexts. Slots never passed to the link are freed at once, slots the
       link may still read are parked until no lane or transmit queue names
       them, and slots still being read from memory are freed when the read
       returns. A link reset frees the receive slot.
     - The commands run disables and reconfigures endpoints holding packets
       and halts and clears endpoints, the slots run disables an endpoint
       with prefetched packets, and the reset_link run resets in mid-packet.
       Each is followed by a slot census. The park run holds link_tx for
       12,000 core cycles across a disable and fails when a parked slot is
       reused before its packet has gone out. ``make model`` fails when a
       disable frees at once (fault_disable_at_once).
   * - C6
     - The transaction region is gated in the same cycle in which u_link_rx
       offers a transaction packet. u_txn's ready is still high from its last
       clocked cycle, so u_link_rx drops the packet while u_txn never captures
       it, and the host times out.
     - serious
     - A transfer between regions needs valid, ready and both regions'
       enables, and a sender's wake vector keeps the destination enabled while
       its valid is pending.
     - The gating run sends OUT packets in every cycle around the regions'
       gating and IN packets after U1. The unit benches gate their regions at
       random.
   * - M1
     - With the retry lane taken first at every packet boundary, a main-lane
       packet of the same endpoint with a later sequence number, written
       before the reissue, left after it, so the host could receive one packet
       twice.
     - serious
     - The link side sends the packet whose header was written first, over
       both lanes, from a one-bit order record beside the lanes. A reissue
       cancels the packets of its endpoint that have not started, which the
       retry sends again behind it.
     - ``make model`` passes, and fails with the old order
       (fault_retry_lane_first). The link unit bench checks the order. The
       retries and protocol runs check that every IN packet arrives once and
       in order.
   * - E1
     - Release 1.0 completes an IN TRB, with its event, as soon as the payload
       of its last packet is in the packet buffer. A disable, halt or link
       reset before the host's ACK then drops packets of a TRB that firmware
       already holds as done, and the data is lost without a trace.
     - serious
     - Release 1.1, an ECO on the 1.0 layout: u_txn reports ACKs, dropped
       packets and flushes to u_trb on in_note, u_trb keeps a record of each
       IN packet until the host acknowledges it or it is dropped, and the TRB
       completes on the ACK of its last packet. A flush that drops packets
       not acknowledged writes one TRB_COMPLETE that names the first TRB not
       acknowledged in full and the bytes of it that were (section IN
       acknowledgements of the usbd specification).
     - The port check that no IN TRB_COMPLETE comes before the ACK of the
       TRB's last packet, in every testbench run of release 1.1, and the
       in_ack run: a retry of a TRB's last packet, and a disable, a halt and
       a link reset with packets sent and not acknowledged and with packets
       ready and not sent.
   * - E2
     - Under the first 1.1 rules, EP_HALT drops packets 1 and 2 of a 4,096-byte
       TRB after packet 0 was acknowledged, and its event names 1,024 bytes.
       A disable then finds the list empty and reports the ring's progress,
       3,072 bytes, which the host never acknowledged.
     - serious
     - The disable's status 4 event takes the bytes that the dropped record's
       event reported when the ring's current TRB was ended by it.
     - The acknowledgement model's run in_ack (``make model``), and its fault
       run with the disable taking the ring's progress.
   * - E3
     - Under the first 1.1 rules, a link reset drops the only packet of TRB 0
       and packet 0 of TRB 1. Only the first dropped record wrote an event, so
       TRB 1 ended without one, and its later packets completed as if whole.
     - serious
     - Every dropped record writes TRB_COMPLETE with the bytes acknowledged
       of its TRB, unless an earlier record of the same TRB already ended it.
       The later records of an ended TRB leave without an event.
     - The acknowledgement model's run in_ack, and its fault run with one
       event for each flush. The in_ack testbench cases.
   * - E4
     - EP_CONFIG on an enabled context disables the ring, with its status 4
       event, before u_txn flushes the context. An ACK in that window is not
       reported.
     - moderate
     - None. The interface states that EP_CONFIG on an enabled endpoint
       reports the position at the ring's disable, and that firmware halts
       the endpoint first where the exact count is needed.
     - The acknowledgement model's fault run for this case fails, as stated.
   * - E5
     - EP_DISABLE on context 0 disables its ring only. u_txn keeps the
       context's IN packets, and an ACK after the status 4 event is not
       reported.
     - moderate
     - None, as for E4. Firmware halts endpoint 0 before the disable.
     - The acknowledgement model's fault run for this case fails, as stated.
   * - E6
     - One flush status per context: a DMA error with the event ring full,
       then EP_CLEAR_HALT, reported status 5 in place of 2, and a link reset
       after EP_DISABLE released the disabled context's records with status
       5.
     - low
     - Each record keeps the status of the flush that dropped it first, and
       a disable's status stays until the ring is configured again.
     - The acknowledgement model's run in_ack, and its fault run with one
       status for each context.
   * - G1
     - Each macro gate's output net has one sink, so the tree builder adds no
       buffer, and an ICGx2 driving the 25 fF SRAM clock pin gives a rise
       slew of 92 ps at TT and 138 ps at SS, against the 60 ps limit.
     - high
     - The macro gate has a wrapper of its own with an ICGx5 cell (41 ps at
       TT), placed beside its macro.
     - Sign-off's clock slew check on the 1.2 layout.
   * - G2
     - The gate level adds 30 to 75 ps to the paths of the gated leaves at SS.
       Balanced against the free leaves it raises insertion delay and moves
       the regional gates' clock earlier against their late enables;
       unbalanced it goes into skew.
     - moderate
     - The trees are built through the gates and balanced across them, with
       insertion and skew judged per region, SRAM clock pins included.
     - The clock report and sign-off's clock check on the 1.2 layout, both
       modes, SS and FF.
   * - G3
     - Synthesis judges an enable late with ideal clocks, while the gate's
       clock comes 30 to 80 ps ahead of its registers' clocks. An enable
       with less margin passes synthesis and misses setup after the trees
       are built, and no later step turns a gate back into a multiplexer.
     - moderate
     - The flow repairs and reports every gate enable against the gate's
       own clock arrival, and the clock report fails any gate enable that
       misses setup.
     - The clock report's gate levels, and sign-off's timing, on the 1.2
       layout.
   * - G4
     - The macro saving exists in the abstract views, which charge clock
       energy on every edge. A compiled SRAM may gate its own clock on its
       chip enable, and the customer's IR figures for the macros are lower
       than the views' clock energy alone.
     - moderate
     - The macro saving is stated as an estimate and an upper bound, and the
       standard cells are held to a target of their own (26.7 mW).
     - Run PW1, and ``make power-share`` after sign-off.
   * - G5
     - No check fails if a gate stops gating: equivalence proves gates as
       enables, and a mutant on a power-saving enable is set aside.
     - moderate
     - The power goal of 53.2 mW in the sign-off configuration, and the
       standard cells' check. By run PW1, a layout without macro gates draws
       66.5 mW, and one without register gates 31.3 mW in its standard
       cells, so each would fail. No planted-fault run was made.
     - Sign-off's goals and ``make power-share`` on the 1.2 layout.
   * - G6
     - The rules named only gates below a regional gate, while synthesis
       also gates registers on link_clk, fabric_clk and the ungated
       core_clk branch. A gate there with its test enable low stops its
       registers in shift, and a share count that stops at the first gate
       would count ungated registers as gated.
     - moderate
     - Every clock gate in every clock takes its test enable from scan_en
       and is judged for enable setup. The regional share follows each
       register up to a regional gate by name.
     - Scan shift through every chain, and the clock report on the 1.2
       layout.
   * - G7
     - ce_q and read_q in the SRAM wrappers have no reset, and ce_q now
       drives a clock gate's enable. With the buffer region gated in reset,
       the gate's enable would stay unknown.
     - low
     - None in the RTL. Every region is clocked during the power-up reset
       (region_en resets to 1), so ce_q loads the wrapper's chip enable in
       the first reset cycle.
     - The four-state check after reset on the final layout netlist at
       800 ps (``make xcheck`` in ``make signoff``).
   * - S1
     - A spare flop's clock is tied low, so timing lists its clock pin as an
       unclocked register, and the flow's check of the placed design fails
       on it. Spare registers absent from the RTL could also stop the
       equivalence proof and the chain count.
     - serious
     - The flow's timing setup check takes out the tied clock pins of
       spare flops, and only those. The spare inputs are constants, so they
       are no unconstrained endpoints. The chain checks count spare flops
       apart.
     - The flow through placement in CI (check, equivalence, early run),
       and sign-off's equiv, rtl, structure, clocks and slack on the 1.4
       layout.
   * - S2
     - With the east pairs stacked two halos apart, each east channel would
       be closed at the pairs' junction, and cells 20 um from it lie 26.5 um
       from any allowed group.
     - moderate
     - None needed in the layout: the east pairs stand 8.64 um apart with
       rows between them, so the east channels are open at both ends.
     - The spare check's worst distance on the placed and the final layout.
   * - S3
     - The groups at the south channels' closed ends sat in pin area (the
       bank pins run from 0.05 to 41.7 um), against the rule that no group
       stands in a channel that the pins need.
     - moderate
     - The south row of banks stands 2.16 um above the core's edge, so that
       every channel is open at both ends, and no group stands in a channel.
     - The spare check's channel and spread items on the placed and the
       final layout.
   * - S4
     - The plan's count of about 45 groups and 1.6% left out the grid
       points lost to the macros and the keep-out. A refill by nearest place
       gives 58 to 69 groups, 2.05% to 2.53% of the cells.
     - moderate
     - The count is taken from the floorplan. Groups added for reach go to
       the place that reaches the most samples left, and the group is 20
       cells: 60 groups, 1,200 cells, 1.9%.
     - The spare check's share item, which fails outside 1% to 2.5%.
   * - S5
     - A spare flop on a register-bank gate's leaf gets no edge in the
       cycles where that gate's enable is low, so a flag it holds never
       clears. A leaf of the ungated branch lies up to 80 um away and puts
       the flop 30 to 46 ps late, and an ungated flop in a gated region
       samples held signals.
     - moderate
     - A fix joins a leaf of its regional gate behind no lower gate, with a
       hold mux of its own, and the ungated branch only within 25 um;
       otherwise it adds a term to the region's wake condition.
     - The fix's own sign-off: insertion and skew, and the gating run of the
       testbench.
   * - S6
     - A spare gate 25 um away adds about 80 ps to a path, so a fix on the
       paths of the 1.25 GHz speed grade, or one more term in a gate enable
       fed late, misses setup.
     - moderate
     - The plan states the 80 ps. A fix there takes a level out, a regional
       enable's term goes ahead of its register in u_pm, and register-bank
       enables are not changed by a fix.
     - The fix's own sign-off at SS.
   * - S7
     - A used SDFHx1 with SE tied low is neither controlled nor observed in
       shift, which breaks full scan, and without a reset it is unknown
       after reset.
     - moderate
     - A used flop is cut into the nearest chain by metal, with SE on
       scan_en, and takes the core reset through a spare gate where it
       needs one.
     - The fix's scan shift simulation through every chain, its four-state
       check and shift hold at FF.
   * - S8
     - The TIELOx1 load was given as about 30 fF; the pin capacitances add
       up to 49 fF for the 24-cell group. The plan also claimed a low
       antenna ratio that nothing checks.
     - low
     - The 20-cell group's TIELOx1 drives 47 pins, about 44 fF. The tie
       cells have no capacitance limit or arc, the constraints set no
       fanout limit, and the kit has no antenna rules; the plan says so.
     - Sign-off's electrical check on the 1.4 layout.
   * - S9
     - Joining a flop to a BUFx4 leaf costs 5.4 ps at SS with the stub, not
       2 to 3 ps, and rerouting the whole leaf moves every sink on it.
     - low
     - The plan gives 3 to 8 ps, and a fix routes only the new branch.
     - The fix's own sign-off, shift hold at FF.
   * - S10
     - Samples every 2 um judged against 25 um can pass a cell 25.9 um from
       both neighbouring groups.
     - low
     - Samples every 1 um from each row's first site to its last, judged
       against 24.5 um.
     - The spare check, which measures every cell of the layout.
   * - S11
     - The rejected option's chain figure counted the DFFASRHQNx1, which
       have no scan input.
     - low
     - Corrected: only the 120 SDFHx1 would join chains, 20 on each of the
       six core_clk chains.
     - None needed.
   * - S12
     - The fix procedure left open a gate input that a fix disconnects, a
       fix spread over several groups, and the spare check after a fix.
     - low
     - A freed input is tied to the nearest TIELOx1, a fix takes its spares
       from the nearest group that holds them all, and the fix's spare
       check names the groups it used.
     - The first fix's sign-off.
   * - P1
     - OUT packets parked for a TRB outlive EP_CONFIG, EP_DISABLE or a SETUP,
       and their data go into the next transfer's TRB.
     - serious
     - A disable or a SETUP's flush marks the context's packets in the
       parking area stale, including those still on their way from u_txn
       (the SETUP sends a flush marker behind them). A stale packet is
       answered with an error and no DMA.
     - The cases flush_config, flush_disable_config, flush_config_control,
       flush_disable_control and flush_setup. The TRB unit bench's stale run.
   * - P2
     - Packets waiting for a TRB fill the eight places of the parking area
       (zero-length packets, the OUT control class, a packet decided while
       its endpoint's last TRB is cached), and the whole receive path stops.
     - serious
     - The parking area has 16 places, which every packet that can reach it
       finds: at most 13 with slots and at most 3 zero-length packets, two
       of them for endpoints without a TRB cached. One beyond gets NRDY and
       a later ERDY.
     - The cases park_zero_length, park_control, park_control_alone,
       park_drain_class and zero_reserve. The TRB unit bench's park_room
       run, and the parking area's assertion.
   * - P3
     - IN ahead and IN drain fill the IN direction's 12 slots, and the IN
       control class is refused with four slots free (and the same for OUT).
     - serious
     - The direction limit does not refuse a reserved class that holds no
       slot, so a direction holds at most 13, which an assertion checks.
     - The cases in_control_slot and out_control_slot. The transaction unit
       bench's control_slot run.
   * - P4
     - An ACK with rty and NumP 0 for a packet with the wrong sequence number
       owes no ERDY, and the endpoint never moves again.
     - serious
     - Every OUT ACK with NumP 0 owes the ERDY, the sequence-error answers
       included.
     - The cases erdy_after_copy and erdy_after_zero_copy. The transaction
       unit bench's sequence_erdy run.
   * - P5
     - A zero-length OUT packet beside parked packets frees a slot twice,
       because out_done was taken to follow out_pkt order.
     - serious
     - out_done carries an empty flag for a zero-length packet, and the
       order queue is gone.
     - The case zero_beside_parked and the free list's double-free
       assertion. The TRB unit bench's check of every empty flag.
   * - P6
     - A write request cut off while its address goes out completes twice,
       and EVT_ENQ and every later OUT completion run one ahead.
     - serious
     - The cut-off steps the write queue for a request whose address is
       going out, so each request gets one completion record.
     - The cases cut_event and cut_write. The DMA unit bench's cut_address
       run.
   * - P7
     - Words that a port took just before a fabric reset are lost: commands,
       write responses and read data.
     - serious
     - The fabric reset no longer clears what a port took. The command path
       is cleared by the core reset only, a command cut short is dropped in
       stream order, and the core's flush waits until the fabric side has
       handed over every response.
     - The case fabric_taken. The DMA unit bench's taken run and the
       configuration unit bench's reset_keeps run.
   * - P8
     - The command port stays open for 3 to 4 fabric cycles after
       core_rst_n falls, past a short reset's end.
     - serious
     - A reset synchronizer of core_rst_n on fabric_clk closes the fabric
       ports from the next fabric edge until the core's own close arrives.
     - The case core_close. The reset controller's unit bench.
   * - P9
     - A retry ACK that meets a full main transmit queue, or a header
       waiting for it, misses the 12-cycle retry window.
     - serious
     - ACKs have a header queue of their own, issued ahead of the other
       headers, and never wait for main-queue room.
     - The cases retry_full and retry_behind and the assertion
       retry_window_12. The transaction unit bench's retry_main_full run.
   * - P10
     - A four-state simulation of the layout netlist leaves every control
       output unknown after reset, because the reset controller's flush
       request reads its own unknown value under the pin resets.
     - moderate
     - Under core_rst_n the close and flush requests rise without waiting for
       an old acknowledge, so every register of the reset controller is
       known while the pin resets are asserted.
     - ``make xcheck`` on the final layout netlist in ``make signoff``, and
       its spoiled copy.
   * - P11
     - An ACK on an IN endpoint finds the main transmit queue full, and its
       answer waits for a service event. EP_HALT of its context then clears
       the answer owed, and the host gets neither NRDY nor STALL.
       EP_CLEAR_HALT, EP_DISABLE, EP_CONFIG, a setup packet and a failed
       prefetch do the same.
     - serious
     - A flush other than the link reset places the answer owed in the
       answer queue, as STALL when the context is or becomes halted and as
       NRDY otherwise, together with its endpoint number (P13 gave the queue).
       A context's answers leave in the order of its ACKs, and a setup's ACK
       waits for endpoint 0's answers.
     - The transaction unit bench's flush_owed run, and the testbench's
       owed_halt, owed_clear_halt, owed_config and owed_disable cases.
   * - P12
     - Packets decided while their endpoint's last cached TRB is still
       counted for an earlier packet take the OUT drain class and wait for
       a TRB. Five of them, six packets of the no-TRB class and a control
       packet fill the OUT direction's 12 slots, and an endpoint with TRBs
       is refused until firmware posts TRBs for the others.
     - serious
     - A packet takes the drain class only while its endpoint's cached TRBs
       surely take it after its OUT packets from decision to out_done (P14
       gave the byte count). The others take the no-TRB class with its cap of
       6, or get NRDY.
     - The transaction unit bench's drain_class run, and the testbench's
       drain_beside_waiting case.
   * - P13
     - A context held one owed answer. Four ACKs on a halted IN endpoint,
       taken while the main transmit queue is full, got two STALLs, because
       a STALL owed beside an older one merged into it. An ACK owed on a new
       binding, after an answer owed on the old one, was lost at the next
       flush.
     - serious
     - An answer queue of 8 keeps every owed NRDY or STALL with its context
       and endpoint number. The oldest leaves ahead of the headers whenever
       the main queue has room, and a context sends nothing else while it
       holds one of the context's answers. Events that can owe an answer
       wait while the queue holds 7.
     - The testbench's owed_several_halted and owed_rebind_halt cases.
   * - P14
     - The repair of P12 counted TRBs against packets, so an OUT endpoint
       with one TRB of 61,440 bytes had one packet at a time in the drain
       class. With the no-TRB class filled by another endpoint's packets,
       every ACK carried NumP 0, and 60 packets took 99.0 us, a quarter of
       the link's rate.
     - serious
     - u_trb gives trb_room, the full-size packets that the cached TRBs take
       with the current TRB counted by its bytes left. A packet drains while
       every held packet is full-size and trb_room exceeds them, and by the
       TRB count once a short packet is held, since a short packet ends its
       TRB. The message model keeps the TRB count.
     - The testbench's drain_large_trb case, and the P12 cases above.
