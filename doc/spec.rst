==================
usbd specification
==================

usbd is the SuperSpeed USB device endpoint buffer and protocol engine of a
peripheral controller SoC. It sits between the USB 3.2 Gen 2x2 link layer on
its west side and the SoC network-on-chip on its north side. The link layer
hands it packets with checked headers on a 64-bit stream in each direction.
The block answers the host's transaction packets, holds payloads in a packet
buffer, moves them to and from system memory through an AXI4 master, and takes
its configuration and doorbells in-band from a 32-bit command stream. Firmware
sees one transfer ring of TRBs per endpoint context and one event ring.
Retries and sequence errors are resolved in hardware without an interrupt, as
the untitled article on a USB 2.0 device controller IP core recommends in
section 3.3.3.

The block is implemented flat in ASAP7 as one hardened level, ``usbd``, with
NUM_EP = 12 endpoint contexts and nine SRAM macros. The core clock runs at
1.25 GHz in release 1.3, the faster speed grade, and at 1.125 GHz in the
releases before it. Ports, registers, formats and the answers seen at the ports are
defined in the usbd interface, and the chip-level view is in the usbd
integration notes.

Units
=====

The split follows *Implementation of the USB 2.0 Protocol Layer*, chapter 3: a
link interface (there the UTMI interface), a protocol layer, buffer
arbitration (there the memory interface and arbiter) and registers. The
SuperSpeed rates add a DMA engine and a TRB fetcher.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 50

   * - unit
     - instance
     - clock region
     - contents
   * - receive link interface
     - u_link_rx
     - link
     - port register with a two-word queue on link_clk, asynchronous FIFO of
       16 entries of 69 bits, packet parser, receive write port of the buffer
   * - transmit link interface
     - u_link_tx
     - link
     - command queues (8 main, 2 retry), shared buffer read port, two lanes to
       link_clk (main and retry, each an asynchronous FIFO of 16 entries of
       68 bits), a 16-entry order record, port register on link_clk
   * - transaction engine
     - u_txn
     - transaction
     - NUM_EP contexts and bindings in flops, three-stage pipeline, scheduler,
       slot accounting, output queues
   * - TRB fetcher
     - u_trb
     - transaction
     - ring state per context, TRB cache of 16 TRBs per context, sequencer,
       OUT parking area, completion queues, event ring writer
   * - packet buffer
     - u_buf
     - buffer
     - eight word-interleaved banks, four-port bank crossbar, free list of
       sixteen 1,024-byte slots
   * - DMA engine
     - u_dma
     - DMA, bridge half on fabric_clk
     - read and write engines, AXI4 master with 128-bit data, clock-crossing
       bridge
   * - configuration decoder
     - u_cfg
     - ungated, port half on fabric_clk
     - command port and crossing, command decoder, registers, irq
   * - power controller
     - u_pm
     - ungated
     - regional clock enables, link state synchronizer
   * - reset controller
     - u_rst
     - all domains
     - reset synchronizers, close and flush handshakes between domains

Entries of the link FIFOs store keep as a byte count, because keep is
contiguous. A receive entry holds the data, the byte count less one, last, and
error (set only with last). A transmit entry holds the data, the byte count
less one, and last. link_tx_abort is not stored, because only the port
register creates an aborted end.

Data flow
---------

An OUT data packet arrives at u_link_rx, which sends its header to u_txn as
soon as header word 0 leaves the receive FIFO. u_txn finds the context, checks
the sequence number and the slot classes, and answers on rx_grant: either a
slot from its stock of free slots, or a refusal, after which u_link_rx drops
the payload. u_link_rx writes the payload into the slot and reports rx_done.
u_txn then sends the ACK through u_link_tx and hands the packet to u_trb, which
has u_dma write it to the address of the current TRB. u_dma reads the slot
through the DMA read port and writes it on AXI. When the write responses have
returned, u_trb reports out_done and u_txn frees the slot.

For IN, a doorbell makes u_trb read TRBs into its cache. u_txn prefetches
packets into slots within the slot classes, u_trb has u_dma read each payload
from memory into its slot, and in_pkt reports it ready. When the host asks for
data, u_txn sends data packets through u_link_tx, which reads the slots on the
transmit read port. An IN slot is held until the host acknowledges the packet,
so that a retry can be sent from it. u_txn reports each acknowledgement to
u_trb, and the IN TRB completes, with its event, once the host has
acknowledged its last packet. Release 1.0 completed it as soon as the payload
of its last packet was in the buffer.

Clocks, modes and regions
=========================

.. list-table::
   :header-rows: 1
   :widths: 14 20 14 52

   * - clock
     - source
     - period
     - registers
   * - core_clk
     - SoC PLL
     - 0.800 ns (0.888 ns up to release 1.2)
     - everything but the halves below
   * - link_clk
     - link layer
     - 3.2 ns
     - receive port and the write side of the receive FIFO, read side of both
       transmit lanes and of the order record, transmit port
   * - fabric_clk
     - network-on-chip
     - 1.25 ns
     - port half of the AXI bridge, command port and the write side of the
       command FIFO, irq
   * - scan_clk
     - test controller
     - 10 ns
     - every register, in shift mode only

The functional clocks are asynchronous to each other. Each of core_clk,
link_clk and fabric_clk passes a scan clock mux at its root (u_core_clk_mux,
u_link_clk_mux, u_fabric_clk_mux) that selects scan_clk while test_mode is
high. The kit has no MUX2 cell, so the mux is an INVx2 and an AO22x2 in SLVT.
The modes are ``func`` (test_mode and scan_en low) and ``shift`` (both high).

Signals cross between clocks only through three wrappers: the asynchronous
FIFO (Gray pointers, two-stage synchronizers, storage written in the write
domain, a registered output in the read domain), the two-stage bit
synchronizer and the reset synchronizer. Every path between two functional
clocks is bounded to one core_clk period so that a pointer never arrives ahead
of the word it points to.

core_clk reaches the logic through four regional clock gates at the clock hub
and through one ungated branch. Each gate is one ICGx2 SLVT cell with its test
enable on scan_en.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - region
     - gate
     - clock
     - units
   * - link
     - u_gate_link
     - clk_link
     - core halves of u_link_rx and u_link_tx, including the write side of
       both transmit lanes and of the order record
   * - buffer
     - u_gate_buf
     - clk_buf
     - u_buf with its bank wrappers
   * - transaction
     - u_gate_txn
     - clk_txn
     - u_txn, u_trb with the TRB cache
   * - DMA
     - u_gate_dma
     - clk_dma
     - core half of u_dma with the core halves of the AXI crossings
   * - ungated
     - none
     - core_clk_root
     - u_pm, core half of u_cfg, core part of u_rst

At least 85% of the core_clk registers must sit behind a regional gate. The
clock report measures the share on the placed design.

Gating below the regions
------------------------

Under load every regional gate is open, so the regional gates alone leave
nearly every register and every macro clocked in every cycle. Release 1.2
adds two levels of clock gates below them. Neither changes what is seen at
the ports.

.. list-table::
   :header-rows: 1
   :widths: 18 26 26 30

   * - level
     - gates
     - enable
     - clocks
   * - macro
     - ``u_ram_gate`` in each SRAM wrapper, nine in all
     - the wrapper's registered chip enable ce_q, which is also the macro's
       ce_in
     - the macro's clk pin, only in the cycle of an access
   * - register bank
     - inferred by synthesis on registers written under an enable
     - the register's own load enable
     - the registers that share that enable

The macro views charge their clock energy on every edge, whatever ce_in says.
A macro gate opens for the edge at which ce_in is high, so the macro sees
exactly the edges at which it acts. Its enable comes from a register in the
same wrapper and is settled a whole cycle before the edge, whereas the
regional enables launch late from the transaction engine.

A register-bank gate takes the place of the hold multiplexer of a register
group whose load enable is narrow in time and wide in bits: the endpoint
contexts, TRB ring state and queue entries, the FIFO storage, the DMA staging
registers and the SRAM wrappers' address and write data registers. Synthesis
keeps the multiplexer for an enable that is late against the clock at the
gate, and for groups below its minimum width, where the gate and its deeper
tree would cost more than they save.

Synthesis also gates registers of link_clk, fabric_clk and the ungated
core_clk branch, which have no regional gate above them. Every gate, in
every clock, obeys the rules of the regional gates:

- its test enable is on scan_en, so that shift clocks every register and
  every macro;
- its enable meets setup against the gate's own clock arrival, which is
  earlier than that of the registers behind it;
- the clock trees are built through it, and its registers and SRAM clock pins
  count in the insertion delay and skew of their region;
- a register behind it counts as behind the regional gate above it, and the
  clock report lists the gates of each level with the registers behind them
  and the worst enable slack;
- a gate in a unit of a gated region sits under that region's gate.

The power expected of each level on the workload, from release 1.1's power
report, is given in section Power below.

Power controller
================

u_pm holds the enable flops, region_en[3:0] = {dma, txn, buf, link}, at the
hub. They are clocked from the ungated branch and reset to 1, so every region
is clocked during the power-up reset. region_en[r] high in cycle k means that
region r receives the core_clk edge that ends cycle k. The flops are loaded
every cycle as follows:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - enable
     - next value
   * - link
     - reset_busy, or any unit's wake[link], or the receive FIFO not empty
       (synchronized from link_clk), or the link state U0
   * - buffer
     - reset_busy, or any unit's wake[buf]
   * - transaction
     - reset_busy, or any unit's wake[txn]
   * - DMA
     - reset_busy, or any unit's wake[dma]

reset_busy is high while the core is in reset and while any close or flush
sequence runs, so a gated region never misses its own reset or flush. A command
waiting in the command FIFO reaches the transaction region through u_cfg's
wake vector.

Every core unit drives wake[3:0], the regions that must be clocked in the
next cycle for its own work.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - unit
     - wake requests
   * - u_link_rx
     - Link while a FIFO word, a parse, a header, a write or a completion is
       pending or a grant is awaited. Transaction while a header or completion
       is held or a grant is awaited. Buffer while a write is held.
   * - u_link_tx
     - Link while a lane holds commands or reads are returning, or a read
       request is held. Buffer while a read request is held or reads are in
       flight.
   * - u_txn
     - Transaction while any event, output or slot operation is pending, any
       service candidate exists, or any IN packet waits for its ACK. Link while
       a transmit command or grant is pending, or any IN packet waits for its
       ACK. Buffer while a slot is to be allocated or freed, or any IN packet
       waits for its ACK.
   * - u_trb
     - Transaction while any of its work is pending, and for three cycles
       after, so that trb_room, u_txn's registered drain test and its
       scheduler follow the last change of trb_avail, trb_cached and the TRB
       counts behind trb_room. DMA while its request is presented.
   * - u_buf
     - Buffer while reads are returning or writes are staged. Link or DMA
       while a read of that port is in flight.
   * - u_dma
     - DMA while any request or completion is held or requests are being cut
       off. Transaction while a completion or a TRB beat waits. Buffer while a
       buffer-port request is presented or reads are in flight.
   * - u_cfg
     - Transaction while a word waits in the command FIFO, a command is held,
       or a hand-off or answer waits.

An IN packet waiting for its ACK keeps the link, transaction and buffer
regions on, so that a retry finds every region of its path clocked. Otherwise
the enables follow endpoint idleness and the U1 and U2 link states. A packet
waiting to be sent wakes the link region through the sender's wake vector in
any link state, so a doorbell in U2 leads to an ERDY.

link_ustate is registered on link_clk, and each of its two bits passes its own
two-stage synchronizer. The synchronized value is taken only when two
consecutive samples agree, and it resets to U0. The result feeds the link
enable, the ERDY hold in U3 and STATUS[1:0].

Handshakes between regions
--------------------------

Every valid and ready pair that crosses regions follows one rule. A transfer
happens at a core_clk edge only if valid, ready, region_en[source] and
region_en[destination] were all high in the cycle before that edge. Both sides
qualify the transfer the same way, and the ungated region counts as always
enabled. A valid offered while the destination is gated therefore waits, and
the sender's wake vector enables the destination for the next cycle.

Enable timing
-------------

An enable flop is launched by its clock on the ungated branch, which is
balanced with all other sinks at about 305 ps, while the gate's own clock pin
sees the edge at about 80 ps, right after the trunk. The enable must still meet
the gate's setup against that early arrival::

    800 + 80 - 25 (gate setup) - 27 (uncertainty) - 305 - 45 (clock to output) - 10 (wire) = 468 ps

The enable flops sit at the hub so that the wire from each flop to its gate
stays short. The path from the units' wake outputs to the enable flops is an
ordinary path between regions.

Resets
======

Each clock domain has its own active-low reset input: core_rst_n, link_rst_n
and fabric_rst_n. Each enters u_rst through a reset synchronizer that asserts
asynchronously and releases after two clock edges of its domain. test_mode
holds the synchronizer released and its output low. All logic behind uses a
synchronous active-high reset, so that every register other than the
synchronizers can be a scan flop. While core_rst_n holds the core in reset,
its close and flush requests are raised without waiting for the partners'
last acknowledges to fall. Every register of u_rst therefore takes a known
value while the three pins are asserted together, as at power-up, and none
waits on its own unknown state.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - signal
     - domain
     - meaning
   * - core_srst
     - core
     - reset of all core logic
   * - core_flush_link
     - core
     - flush of the core halves of the link crossings. u_txn takes it as a
       link reset.
   * - core_flush_fabric
     - core
     - flush of the core halves of the fabric crossings. u_dma takes it as
       "requests cut off".
   * - reset_busy
     - core
     - a reset or flush is in progress, so u_pm enables every region
   * - link_srst, link_close, link_flush
     - link
     - link reset, link ports closed, link halves flushed
   * - fabric_srst, fabric_close, fabric_flush
     - fabric
     - fabric reset, command port closed and AXI bridge holding new bursts,
       fabric halves flushed
   * - fabric_core_reset
     - fabric
     - the core reset seen through a two-stage synchronizer. It clears the
       fabric half of the command crossing.

The core and each partner domain exchange levels through two-stage
synchronizers: close and flush requests from the core, and closed, flushed and
"in my own reset" answers from the partner. A partner therefore acts at its own
clock edges and never between them. The halves of a crossing are flushed in a
fixed order. The partner first stops moving its pointers, the core then clears
its halves, and the partner clears its own last. Either side may leave reset
first, because each side holds its pointers at zero until the other is also
out. Words that a port accepted between the reset's assertion and the port's
close are lost in the flush. The first access after a reset is possible once
the port has closed and the reset has ended.

The command crossing is cleared by the core reset alone. Its core half resets
with core_srst, and its fabric half with fabric_core_reset, which follows
core_srst by two or three fabric cycles. core_srst lasts at least 8 core
cycles, which is more than that delay at any fabric clock down to 635 MHz, so
both halves are in reset together before the core leaves its reset.

Core reset
----------

1. The core asks both partners to close, and reset_busy rises at once.
2. Each partner closes its ports at its own clock edges. link_rx_ready falls
   at the link_clk edge at which link_close rises, and words taken but not yet
   written into the FIFO are dropped. A receive packet cut off by the close is
   dropped up to its last word after the port opens again, so the parser
   always restarts on a header. The word on the transmit port stays until it
   is taken. If its packet is not finished, one more word follows with last
   and abort set (data 0, keep 0xFF), and then link_tx_valid stays low.
   The fabric side does not wait for the close. A reset synchronizer of
   core_rst_n on fabric_clk raises fabric_close at the next fabric_clk edge
   after core_rst_n falls, and holds it until the core's close has arrived
   after the pin is released, so cmd_tready falls at that edge. From then on
   the AXI bridge presents no new address, holds a valid that is already high
   with its payload until it is accepted, and completes every burst already
   presented. A write beat already on the port is held until it is accepted,
   and every later beat of an issued burst goes out with every strobe low.
   Read data and write responses are accepted and dropped. Each partner
   reports quiet once its port holds nothing and every issued burst has had
   its last read beat or write response.
3. Once both partners report quiet, core_srst and both core flushes rise, and
   every core register is reset. The partners then flush their halves.
4. core_srst lasts at least 8 core cycles, and until core_rst_n has been
   released and both partners have flushed. The core then drops its requests,
   and the partners open their ports two or three of their own cycles later.

A partner that is in its own reset counts as closed. The core reset needs both
partner clocks running. In the reset controller unit bench a core reset pulse
of three core cycles gave core_srst 24 ns after the pulse, lasting 15 core
cycles, and open ports 44 ns after the pulse.

Link reset
----------

link_srst and link_close act from the first link_clk edge inside the reset,
so link_rx_ready and link_tx_valid are low from that edge and no abort word is
sent. The link halves hold still until the core has raised core_flush_link, a
few core cycles later, and the link then flushes its halves. From the first
cycle of core_flush_link, u_link_rx and u_link_tx offer nothing to the other
units, and one cycle later their core halves are cleared. No rx_done is sent
for a packet cut off by the flush, and u_txn frees its slot. Once link_rst_n is
released the core drops its flush and the link leaves reset with its ports
open. The block has no bus reset input, so a USB hot or warm reset reaches it
as link_rst_n. U3 keeps all state.

Fabric reset
------------

The same sequence runs with the fabric signals and core_flush_fabric, with
two differences that keep what the ports took before the reset. The fabric
half of the AXI bridge drops every valid and ready at the first fabric_clk
edge inside the reset, and takes nothing at that edge. The responses that it
took before that edge still go into the crossings, and one edge after the
last of them the partner tells the core that it is drained. The core raises
core_flush_fabric only after that, and once u_dma has used every response
that reached the core side. While core_flush_fabric is high, u_dma takes no
request, holds its crossing halves in reset, and completes every request it
holds, in order. A request whose responses have all arrived keeps its own
status, and every other one ends with an error. u_dma takes new requests only
after all have completed.

The command crossing is not flushed. Every word that the command port took
before the first fabric_clk edge inside the reset goes on to u_cfg, so
complete commands execute. A command cut short is followed by a cut word,
which makes u_cfg drop it whole in stream order, and cmd_tready stays low
until the cut word is in the port register.

Reset of one domain
-------------------

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - part
     - core_rst_n alone
     - link_rst_n alone
     - fabric_rst_n alone
   * - link ports and link halves
     - closed as in step 2, flushed once the core is in reset
     - reset from the first link_clk edge, flushed after the core halves
     - unaffected
   * - u_link_rx, u_link_tx core halves
     - reset
     - flushed
     - unaffected
   * - u_txn
     - reset
     - link reset (section Link reset walk)
     - a cut-off IN prefetch halts its endpoint, a cut-off OUT write frees its
       slot
   * - u_trb
     - reset
     - unaffected
     - cut-off TRB reads fail and stop their rings until a doorbell, cut-off
       payload transfers complete their TRB with an error status, cut-off
       event writes still advance EVT_ENQ
   * - u_buf
     - reset
     - unaffected
     - unaffected
   * - u_dma core half
     - reset
     - unaffected
     - every held request completes, with an error unless all its responses
       had arrived
   * - AXI bridge fabric half
     - closed as in step 2, then flushed
     - unaffected
     - ports closed from the first fabric_clk edge, responses taken before it
       passed on, flushed after the core halves
   * - u_cfg
     - reset, every register to 0, and the command crossing cleared
     - unaffected
     - command cut short dropped, the crossing kept
   * - u_pm
     - enable flops to 1
     - every region enabled during the flush
     - every region enabled during the flush
   * - state kept
     - none
     - registers, bindings, halts, rings, events
     - registers, contexts, rings

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 18 8 52

   * - use
     - macro
     - count
     - organization
   * - packet buffer banks
     - fakeram_256x64
     - 8
     - bank b holds word w of a slot when w mod 8 = b, at row slot x 16 + w / 8
   * - TRB cache
     - fakeram_256x128
     - 1
     - row context x 16 + (TRB index mod 16), rows 0 to 191 at NUM_EP = 12

Each macro sits behind a wrapper (usbd_sram_256x64, usbd_sram_256x128) that
registers chip enable, write enable, address and write data next to the macro
and registers the read data once. Write data is loaded on write enable alone,
which the users drive early, so the late chip enable stays off the wide
enable. A read presented at a wrapper's inputs in cycle t is on its read data
in cycle t + 3. The bank wrappers are the instances ``u_buf.gen_bank[b].u_bank``
(b = 0 to 7) and the TRB cache is ``u_trb.u_cache``, each with its macro as
``u_ram``.

The kit's simulation model of these macros ORs each write into the old word.
The project has its own models with a plain write, which RTL and netlist
simulation and sign-off use. Read data appears after the clock edge at which
ce_in is high and we_in low. During a write cycle rd_out is unknown, and with
ce_in low it holds its value.

The kit gives only a typical view of these macros, abstract in both layout and
timing. Every timing and power figure that rests on them is therefore an
estimate and is marked so. Their clock-to-output delay is 218 ps and their
setup and hold are 50 ps, and static timing adds a 10% derate to them. Their
pins lie on one long edge, on M4.

Packet buffer
=============

The buffer holds sixteen slots of 1,024 bytes, 128 words of 64 bits each, in
eight banks of 256 x 64 bits. The crossbar has four ports, listed in their
order of priority:

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 56

   * - port
     - user
     - kind
     - use
   * - txr
     - u_link_tx
     - read
     - payloads sent on the link, for both lanes
   * - rxw
     - u_link_rx
     - write
     - payloads received from the link
   * - dmr
     - u_dma
     - read
     - OUT payloads toward AXI
   * - dmw
     - u_dma
     - write
     - IN payloads from AXI

A request moves at an edge when valid and ready are high and both the
requester's region and the buffer region are enabled. The ready outputs are
combinational from the same cycle's valids and word numbers, so every
requester drives valid, slot and word from flops. ready is low during reset.
Read data returns exactly BUF_READ_LATENCY = 4 cycles after the cycle in which
the request was accepted, with no back-pressure (wrapper input register, macro
edge, register at the bank, crossbar return register). A reader therefore
requests only words it has room for.

Phases
------

A word requested in cycle c for word w of a slot uses bank w mod 8, so two
streams meet on a bank only when they hold the same phase, (c - w) mod 8.
Writes are staged for one cycle at the crossbar before they reach their bank,
so a write of word w holds the phase that a read of word w - 1 would hold in
the same cycle. The crossbar decides each cycle as follows:

- A port accepted in the previous cycle that asks for the next bank streams.
  It keeps its phase and is always ready, so two streams never meet.
- Any other request for a phase that another live port also wants waits if
  that port streams, or has waited longer, or has waited as long and comes
  earlier in port order. Waiting age saturates at three cycles.
- A read that starts also keeps off the bank that a write accepted in the
  previous cycle is writing in this one.

A starting port therefore waits while other ports stream, at most three
cycles in the buffer unit bench. In its random traffic a start waited four
cycles a few times, when another port had ended a stream and started a new one
during the wait. A running stream never stalls on a bank, and all four ports
run in parallel at one word per cycle. A 1,024-byte packet crosses a port in
128 cycles (113.8 ns, or 9 GB/s per port).

Same word
---------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - requests on one word
     - outcome
   * - a read accepted in the same cycle as a write
     - the read returns the old data
   * - a read in the cycle after a write was accepted
     - not accepted in that cycle, because the bank is being written
   * - a read two or more cycles after the write was accepted
     - the read returns the new data

A slot is owned by one stream at a time. It is written only between its
allocation and the report of its last word, and read only after that, so the
outcome never depends on which of two starting ports takes a contested phase.

Free list
---------

The free list hands out slots in the order in which they were returned,
starting with 0 to 15 after reset, so every slot is used in turn. Its head sits
in the output register that drives alloc_slot. Freeing a slot that is already
free trips an assertion. A slot returned while the list is empty passes
straight to the output register.

Throughput
----------

The receive and transmit ports are paced by the link, at one 1,024-byte packet
per 512 core cycles at 0.800 ns (461 at 0.888 ns; section Link-paced rate of the
usbd integration notes), or one word per 4 core cycles. AXI moves 16 bytes per
fabric_clk cycle, so 1,024 bytes take 64 beats or 80 ns (100 core cycles at
0.800 ns, 90 at 0.888 ns). The buffer port of the
DMA, at 128 cycles per packet, is the slower of the two, so only the DMA ports
show the buffer's rate at the block's ports.

The throughput figure is printed by the workload run as ``FIGURE
packet_cycles N``. The testbench first queues six OUT packets in the buffer
with no TRB posted, and has the host open a burst of six on an IN endpoint. It
then releases both DMA directions at once while the link keeps receiving and
transmitting at its full rate. N is the larger over the two directions of the
mean interval, in core cycles, between consecutive packet completions at the
AXI port over the six packets, rounded to a whole cycle. N must not exceed 128,
so the DMA must pass from one packet to the next without an idle cycle at its
buffer port.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - DMA unit bench, six packets staged each way
     - result
   * - mean interval between completions at the AXI port, both directions
     - 127.8 to 128.1 core cycles
   * - words moved by each DMA buffer port
     - 768 words in exactly 768 cycles
   * - AXI read latency over which the rate holds
     - 4 to 200 fabric cycles
   * - slowest fabric clock at which the rate holds
     - 635 MHz, the unit bench's second run. A 128-bit beat every two core
       cycles (625 MHz at 800 ps) is the bound of any design.

Slot rules
==========

u_txn owns the slot accounting. A slot is taken for a received data packet
with a payload that is granted, and for each IN packet that u_txn prefetches,
whatever its length. A received zero-length packet takes no slot, and a setup
packet takes none because its eight bytes come with rx_done. u_txn keeps two
free slots in a stock, refilled from the free list through alloc, and counts
them as free.

Every slot taken belongs to one of six classes. The class is fixed when the
slot is taken, and the slot counts in it until it is back on the free list.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - class
     - packets
     - cap
   * - OUT control
     - OUT packets of context 0
     - reserved class
   * - OUT drain
     - OUT packets of an endpoint whose cached TRBs surely take the packet
       after its OUT packets not yet answered by out_done
     - reserved class
   * - OUT no-TRB
     - the other OUT packets of contexts 1 and up
     - 6
   * - IN control
     - IN packets of context 0
     - reserved class
   * - IN drain
     - IN packets of an endpoint that the host is reading
     - reserved class
   * - IN ahead
     - IN packets of an endpoint that the host is not reading
     - 6, and at most 4 packets held on one endpoint

An IN endpoint is being read while the host's last ACK on it had NumP above 0,
or while it has packets sent and not acknowledged. A take of class k is
allowed only when all of these hold:

- the class is below its cap
- its direction holds fewer than 12 slots, or k is a reserved class that
  holds none
- after the take, the free slots cover one slot for each reserved class other
  than k that holds none
- a slot is in the stock

The two capped classes together hold at most 12 slots, and the four reserved
slots keep the control endpoint and every endpoint that can drain moving,
however long the others wait. The direction limit must not shut out a
reserved class, because the other reserved class and the capped class of its
direction can hold 12 slots between them. Each direction has one capped class
of 6, so a direction that holds 12 slots has at most one reserved class
without a slot. That class may take one more, after which every reserved
class of the direction holds a slot, so a direction holds at most 13 slots
(an assertion checks it). The reservation rule still leaves the other
direction one slot for each of its empty reserved classes.

The room of a class is the number of takes these rules allow in a row, and
it is 1 for a reserved class that holds none while its direction holds 12 or
more. NumP for OUT is the smaller of the max burst and the room of the class
that the endpoint's next packet takes, the packet answered counted (section
Protocol). The counts are
registered, and two takes are never one cycle apart, so a take always sees
the counts of the one before.

A slot returns to the free list when:

- the DMA write of its OUT packet completes, fails or is cut off
- the host acknowledges its IN packet
- its received packet completes with an error, or its context was flushed
  while the packet was being received
- the DMA read of its IN packet fails or is cut off, or completes for a
  context that was flushed meanwhile (an orphan slot)
- its context is flushed (SETUP, EP_CONFIG, EP_DISABLE, EP_HALT, EP_CLEAR_HALT
  or a failed prefetch), at once or once the transmit path lets it go (below)
- a link reset ends the work it belongs to

A flush frees at once the slots of ready packets that were never passed to
the link. It parks the slots of packets that were sent, or passed to the link
before a retry went back, because a command for them may still wait in a
transmit queue and a lane may still read them. It marks slots whose DMA read
is in flight as orphans. Whatever traffic, commands and resets came before,
all sixteen slots are on the free list once no packet is held for any
endpoint, no transfer is in flight and both lanes are empty.

Parked slots
------------

A parked slot returns to the free list once no command that names it is left
in u_txn's transmit queues and no lane of u_link_tx holds its packet. The link
may hold link_tx_ready low for any length of time, and a lane then keeps its packet and
the reads still to come, so the release waits as long as the link does.

u_link_tx reports the slots that its lanes hold on held_slots. A slot's bit is
high while a data packet for it waits in either command queue, including the
packet in progress, while one of its reads waits in the two request registers,
and while reads return through the lane that started the packet. Because a
lane starts a packet only when its read pipeline is empty, the reads in that
pipeline all belong to the packet started last, whose slot the lane keeps in a
register. The packet drops out of the queue when its last read is requested,
and out of held_slots when that read has returned.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 58

   * - signal
     - direction
     - width
     - meaning
   * - held_slots
     - u_link_tx to u_txn
     - 16
     - slots that a lane may still read, one bit per slot, from registers of
       the link region only (tx_held_slots at the top)

Because held_slots is a level, no change is lost while either region's clock
is off, and u_txn samples it only in cycles in which its own clock runs.

u_txn does not look up which of its queued commands name a parked slot.
Instead, in the cycle after a park it counts, for each lane, the commands in its transmit
queues: the tx_cmd output register, the main or retry queue, and for the main
lane the stage register in front of the queue. Each lane's queue is in order,
so the counted commands are the oldest, and a count falls by one when a
counted command is taken by u_link_tx, skipped at the head of the main queue
after a reissue cancelled it, or dropped from the stage register for the same
reason. A command taken in the park cycle itself is by then in a lane and in
held_slots. A later park counts the queues again, which can only delay the
slots parked before it.

Each cycle u_txn registers held_slots, with every bit forced high while either
count is above zero. A parked slot returns when its bit in that register is
low and no park happened in the cycle before. The view is one cycle old, which
is safe because a flushed context never names its old slots again, so a
parked slot that has left the transmit path cannot come back to it. A link
reset returns every parked slot at once, because it clears u_txn's transmit
queues and both lanes.

Transaction engine
==================

u_txn holds NUM_EP contexts in flops, with a binding table beside them.
Context 0 is the default control endpoint, bound to endpoint 0 in both
directions from reset with a max burst of 1. Every other context is bound by
EP_CONFIG to one endpoint number and direction and is found by an associative
match of the header's ep and dir fields against every binding. Context 0
matches every header with ep 0, in either direction. The endpoint type is not
kept, because bulk and interrupt endpoints are handled alike. A header that
matches two contexts is dropped and counted.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - binding field
     - bits
     - meaning
   * - enabled
     - 1
     - set by EP_CONFIG, cleared by EP_DISABLE (context 0 always 1)
   * - ep_num
     - 4
     - endpoint number
   * - dir
     - 1
     - 1 for IN, ignored for context 0
   * - max_burst
     - 5
     - max burst less one

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - context field
     - bits
     - meaning
   * - halted
     - 1
     - the context answers STALL
   * - ctrl_in
     - 1
     - context 0: the data stage is IN (setup byte 0 bit 7 set and wLength
       above 0)
   * - status_ok
     - 1
     - context 0: CTRL_STATUS has arrived
   * - nrdy
     - 1
     - an NRDY, or an OUT ACK with NumP 0, was sent and its ERDY is owed
   * - nrdy_kind
     - 2
     - what the ERDY waits for: 0 room in the OUT class, 1 a ready IN packet,
       2 CTRL_STATUS, 3 room among the zero-length OUT packets and in the OUT
       class
   * - eob_sent
     - 1
     - the burst ended with an eob packet
   * - wanted
     - 1
     - the host's last ACK had NumP above 0
   * - out_seq
     - 5
     - next OUT sequence number expected
   * - ack_seq
     - 5
     - IN: oldest packet not acknowledged
   * - send_seq
     - 5
     - IN: next packet to send
   * - peak_seq
     - 5
     - IN: one past the last packet ever passed to the link, which stays ahead
       of send_seq after a retry goes back
   * - ready_seq
     - 5
     - IN: first packet not yet in its slot
   * - alloc_seq
     - 5
     - IN: next packet to prefetch
   * - credit
     - 5
     - IN: packets the host will still take in this burst, and an answer
       still owed to an ACK while nothing is sent (section Protocol)
   * - ring
     - 8 x 4
     - IN: slot of each held packet, by sequence number mod 8

An IN context holds at most 8 packets: ack_seq to send_seq are sent and wait
for an ACK, send_seq to ready_seq are in their slots, and ready_seq to
alloc_seq are being read from memory. Of the packets in their slots, those
below peak_seq were passed to the link before a retry went back, and the
rest never were. The decide stage alone keeps the record of the one granted
data packet not yet completed, the length of the IN packet in each slot, an
orphan bit per slot, the slot accounting, the count of zero-length OUT
packets between their ACK and their out_done, and each context's count of
OUT packets between their decision and their out_done. None of this needs a
bypass.

Pipeline
--------

The pipeline reads a context in one cycle and writes it two cycles later.
Nothing stalls inside it. An event waits in its input register until it can
be issued, and every issued event completes in order.

.. list-table::
   :header-rows: 1
   :widths: 9 17 74

   * - cycle
     - stage
     - work
   * - t - 1
     - input
     - The event waits in its input register (two header queues of two, one
       for ACKs and one for the other headers, and one register each for
       rx_done, ep_cfg, in_pkt and out_done), or in the service register
       filled by the scheduler.
   * - t
     - select and read
     - One event is issued by priority. A header is matched against every
       binding, or the event's context is decoded. The context and binding
       are read, with the read-stage bypass. EP_CONFIG or EP_DISABLE writes
       its binding.
   * - t + 1
     - decide
     - The decide-stage bypass is applied, then the compares and decisions.
       Outputs, slot takes and returns and the decide-stage state are
       registered, and the new context value enters the write-stage
       register.
   * - t + 2
     - write
     - The context table is written from the write-stage register.

The 16-way match and context read form one stage on their own, and the
compares follow in the next. Bindings are written in the read stage, so the
next header's match sees the change.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - bypass into
     - source
     - taken when
   * - read stage, cycle t
     - write-stage register
     - it holds the same context (the event issued in t - 2)
   * - decide stage, cycle t + 1
     - write-stage register
     - the event issued in t - 1 had the same context (flag registered in the
       read stage)

The events, in order of priority, are: the link-reset walk, the oldest answer
in the answer queue, a received header (an ACK first), a payload completion
(rx_done), ep_cfg, in_pkt, out_done, and a service event. An event waits in its input register while any of these
holds:

1. the link-reset walk is running
2. core_flush_link is high (for the walk, headers, payload completions and
   service events)
3. it is a data-packet header, and a granted packet's completion is not yet
   decided, or another data-packet header or a grant is in the decide stage,
   or the grant register is full
4. it may take a slot (a data-packet header or a service event), and the event
   in the decide stage may take one
5. an output it may use has no room once the decide stage's own possible
   output is counted: the main queue and stage register (4 in all) for
   headers other than ACKs, completions, owed answers and service events, the
   retry queue
   (2) for an ACK with rty set, the OUT packet queue (2) for data-packet
   headers and completions, and the event register for a setup completion or
   a failed in_pkt
6. it is a header for endpoint 0 in the queue of other headers, and the ACK
   queue holds an ACK for endpoint 0
7. it may owe an answer (a header, a setup completion, ep_cfg or a failed
   in_pkt), and the answer queue holds 7 or more, which leaves room for its
   answer and for that of the event in the decide stage
8. it is a setup completion, and the answer queue holds an answer for
   endpoint 0

ACKs have a queue of their own because an ACK never waits for the main
queue, and a retry must reach the retry lane within its window (section Retry
window) even while other headers wait for the main queue. Headers of
different contexts may therefore be issued out of their order of arrival.
Each queue keeps its own order, and every context other than 0 answers either
ACKs only (IN) or other headers only (OUT), so the headers of one context are
issued in order. Context 0 takes both: an ACK for endpoint 0 joins the queue
of other headers while that queue holds a header for endpoint 0, and rule 6
holds such a header behind the older ACKs for endpoint 0.

Service events come from per-context candidates, computed from the context
tables and registered: a DP to send (credit and a ready packet), an answer
owed to an ACK (credit with nothing sent or ready), an ERDY
owed whose condition holds (never in U3), and a prefetch. A round-robin pick
over the candidates of the cycle before loads the service register while it
is empty.
A context with a service event in the decide or write stage, or in the service
register, is not a candidate.

Outputs
-------

A reissue goes from the decide stage straight into the tx_cmd output register,
or into a two-entry retry queue when the register is busy. A main-lane command
waits one cycle in a stage register and then enters the four-entry main queue.
The output register takes the retry queue first, then a new reissue, then the
main queue. A main command is loaded only after tx_cmd_ready, seen with the
register empty, has shown room in the main lane, so it is taken in the cycle it
is offered and a reissue never waits behind a main command refused by a full
lane.

A reissue cancels the main-lane data packets of its endpoint that wait in the
stage register or the main queue, because the retry sends them again after it.
u_link_tx does the same for those of its main lane that have not started.

Protocol
--------

The answers to every packet from the host are defined in section Transactions
of the usbd interface. The engine also follows these rules:

- A payload-bearing OUT packet is answered when its rx_done is decided. A
  zero-length OUT packet takes no slot and is answered at once, and its out_pkt
  carries length 0.
- At most three zero-length OUT packets, of any contexts, are between their
  ACK and their out_done, and a packet of the OUT no-TRB class is taken only
  while fewer than two are. One beyond the limit is answered NRDY, and its
  ERDY waits until fewer are left and the packet's class has room. The limit
  keeps u_trb's parking area from filling (section OUT packets), and the place
  kept back lets a zero-length packet of an endpoint that can drain pass
  those that wait for TRBs.
- NumP in an OUT ACK or ERDY is the smaller of the max burst and the room of
  the class that the endpoint's next packet takes, the packet answered
  counted. That class is OUT control for context 0. It is OUT drain while
  trb_avail is high and the context's cached TRBs surely take one more packet
  after its held OUT packets, which are those from their decision to their
  out_done and the packet being received. Otherwise it is OUT no-TRB. A
  full-size packet takes 1,024 bytes of its TRB and a shorter one ends the
  TRB, so while every held packet is full-size the test is trb_room above
  their count, and otherwise trb_cached above it, because a packet ends at
  most one TRB. Once a short packet is held, the second test stays until all
  the context's held packets are back. Every packet of the drain class thus
  finds its TRB without firmware, and a packet that may have to wait for one
  never holds a drain slot. The comparison is registered, which is safe
  because a data packet is decided at least two cycles after the decision
  that hands the one before it to out_pkt.
- An ACK that was issued without room in the main queue and its stage
  register places nothing there. On a context that is not halted the ACK
  keeps its credit, and a service event sends the DP once a packet is ready,
  or the NRDY while nothing is sent or ready. On a halted context the STALL
  joins the answer queue. A context's answers leave in the order of its
  ACKs: while the answer queue holds an answer of the context, the context's
  ACKs send nothing themselves (a STALL joins the queue) and its service
  events send no DP, NRDY or ERDY. A reissue never needs room in the main
  queue.
- The answer queue holds up to 8 owed answers, each an NRDY or STALL with
  its context and endpoint number, in the order they were owed, so that every
  ACK taken gets an answer of its own. The oldest leaves as an event whenever
  the main queue has room. It is sent as STALL when it was owed as one or its
  context is halted by then, and as NRDY otherwise. After such an NRDY on a
  context that is still bound to that IN endpoint and not halted, nrdy is
  set, so the ERDY follows once a packet is ready.
- An ERDY for OUT is owed after an NRDY and after every ACK for OUT with
  NumP 0, whether that ACK accepts a packet or asks for a retry. It is sent
  as soon as the class has room, without holding a slot. An ERDY for IN
  carries NumP = the smaller of the ready packets and the max burst. Every
  ERDY is held while the link is in U3.
- A prefetch is a service event. It needs the context enabled, not halted and
  IN (context 0 only while ctrl_in is set), trb_avail high, a slot in the
  stock, the pf_cmd register free, room in the packet's class (IN control for
  context 0, IN drain while the host reads the endpoint, IN ahead otherwise),
  and fewer than 4 packets held, or fewer than 8 while the host reads it.
- in_pkt frees an orphan slot. With an error it frees the slot, halts and
  flushes the context and writes an EP_ERROR event. Otherwise the packet's
  length is kept and ready_seq advances.
- out_done frees its slot unless its empty flag is set, which u_trb sets for
  a zero-length packet. Answers of different contexts come back in any order,
  so the flag travels with each answer.
- A good setup packet sends a flush of context 0 on out_pkt, behind the OUT
  packets decided before it, so that u_trb discards those of them that no TRB
  has taken yet. The setup packet's header answers an ACK for endpoint 0
  still owed by credit (NRDY, or STALL while halted), at once or through the
  answer queue, and the setup's completion waits while the answer queue holds
  an answer for endpoint 0, so that those answers leave ahead of the setup's
  ACK.
- EP_CONFIG (contexts 1 and up), EP_DISABLE, EP_HALT and EP_CLEAR_HALT flush
  the context, and EP_HALT then sets halted. CTRL_STATUS sets status_ok.
- A flush parks the slots of sent packets and of packets passed to the link
  before a retry went back, frees the slots of the other ready packets, marks
  slots still in DMA as orphans, turns a packet being received into a silent
  drop whose slot is freed at rx_done, sets the sequence numbers to 0 and
  clears the flow control.
- A flush places the answer owed by credit to an ACK taken before it in the
  answer queue, as a STALL when the context was halted or is halted by the
  flush (EP_HALT, a failed prefetch) and as an NRDY otherwise, with the
  endpoint number it is owed on, so that it is also sent after EP_DISABLE or
  a new binding. EP_HALT and a failed prefetch also turn the context's
  answers already queued into STALLs. An ERDY owed at the flush is
  dropped, because EP_HALT answers the host's next request with STALL, and
  the host starts the endpoint again after EP_CLEAR_HALT, a setup packet or
  a new binding.
- A DP sent for an IN ACK or a service event carries eob when the credit runs
  out with it, or when it is the last ready packet and no more are coming. More
  are coming while a packet of the context is being read from memory, or
  while a prefetch could start at once (a TRB cached, fewer packets held than
  the limit, and room in the class).

Link reset walk
---------------

While core_flush_link is high, the header queues, the answer queue, the
completion register, the grant and all transmit queues are cleared. The packet being received is
dropped and its slot freed, and parked slots are freed. After the flush the
walk issues one flush event per context, in context order. Each frees the
slots of sent and ready packets, marks slots still in DMA as orphans and clears
the context, keeping its halt and dropping any answer owed. Bindings are
kept. Events are taken again once the walk has ended.

Transmit lanes and retry
========================

u_link_tx takes tx_cmd into one of two command queues, 8 entries for the main
lane and 2 for the retry lane, chosen by the reissue bit. tx_cmd_ready follows
the lane of the offered command, so a reissue is never held back by a full
main queue. Each lane builds the head packet's two header words and reads its
payload through the one transmit read port. A read request register and a
second register behind it are shared by both lanes, and the retry lane's reads
are loaded first.

A packet starts only when its lane has room for both header words and its
first payload word, and when every read of the packet before has returned. Its
header words therefore enter the lane before its payload returns. Because read
data cannot be held back, a lane requests only words for which it has free
entries, counted from the words that the link side has taken.

The link side keeps the packets of both lanes in the order in which their
headers were written. Each header word 0 written into either lane also writes
its lane into the order record, a 16-entry asynchronous FIFO, and when both
lanes start a header in the same cycle the retry lane goes first. At each
packet boundary the link side takes the next packet from the lane that the
oldest order entry names, and a packet runs to its end from that lane. The
retry lane only guarantees room, so a reissue waits on the link behind the
packets whose headers were written before it, and no packet is aborted for a
retry. link_tx_abort ends only a packet cut off by a core reset.

A main-lane header also waits while the retry lane holds a reissue whose
header is not yet written. Packets sent again after a retry therefore follow
their reissue on the link even when the retry lane is still busy with an
earlier reissue.

On the link, counted from the link_clk edge at which the first word of an ACK
with rty set is taken to the edge at which the first word of its reissue is
taken, and leaving out edges at which a word is offered while link_tx_ready is
low, the device sends at most 152 words of other packets, plus 276 for each
earlier reissue whose last word had not been taken when the ACK was, and
holds link_tx_valid low on at most 10 edges. This holds when no words wait
ahead of the ACK in the receive FIFO. The 152 words are the rest of a packet
in progress (130), what the main lane already holds (16) and the words that
can leave during the 12-cycle window (6).

Retry window
------------

From an ACK with rty set at the receive FIFO output register (cycle 0) to the
reissued header entering the retry lane, at most 12 core cycles may pass. The
bound applies when the retry lane is idle at cycle 0, that is, when it holds
no command, no read in flight and no word that the link side has not taken. A
reissue that finds the lane busy is written after the earlier one, in the
order of arrival. The bound holds whatever the main lane and the main queue
hold, because an ACK waits neither for room in the main queue nor behind a
header that does (section Pipeline). Each ACK ahead of it in the ACK queue
delays the reissue by one cycle, and at most two can be ahead. The one
exception is an ACK for endpoint 0 that arrives while a header for endpoint 0
waits in the queue of other headers, an order that the stages of a control
transfer rule out.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - cycle
     - unit
     - stage
   * - 0
     - u_link_rx
     - ACK word at the receive FIFO output register, popped and parsed
       (ack_retry_seen)
   * - 1
     - u_link_rx
     - header registered and offered on rx_hdr, taken into u_txn's ACK queue
       at the end of the cycle
   * - 2
     - u_txn
     - select and read: endpoint match, context read
   * - 3
     - u_txn
     - decide: sequence compare and retry decision, reissue loaded into the
       tx_cmd output register
   * - 4
     - u_txn, u_link_tx
     - reissue on tx_cmd (retry_accepted), taken into the retry lane's command
       queue
   * - 5
     - u_link_tx
     - header word 0 into the retry lane (reissue_hdr_written), first read
       request loaded
   * - 6 to 15
     - u_link_tx, u_buf
     - header word 1, then phase wait, four-cycle buffer read and the read
       data register, and the first payload word into the lane at most 10
       cycles after the header

The header enters at cycle 5, which leaves 7 cycles of the 12. The link unit
bench holds the header within one cycle of the command being taken and the
first payload word within 10 cycles of the header. The table assumes that the
link, transaction and buffer regions are all clocked from cycle 0, which
u_txn's wake vector ensures while any IN packet waits for its ACK. An
assertion at the top (retry_window_12) holds the bound on ack_retry_seen,
retry_accepted and reissue_hdr_written.

TRB fetcher
===========

Each context keeps a ring base, a ring size, an enqueue index (the last
doorbell), a fetch index, a dequeue index (the current TRB) and the bytes of
the current TRB already handed to the DMA. Indices count modulo the ring size,
and the ring size resets to 16 TRBs. EP_CONFIG loads base and size and sets
every index and the byte count to 0, so a new ring is empty.

TRB reads
---------

A context reads TRBs from its fetch index up to its enqueue index into the TRB
cache, at most 16 cached per context at row context x 16 + (index mod 16). One
read carries at most 16 TRBs and never crosses the end of the ring or a
256-byte boundary in memory. A context has at most one read in flight, and the
fetcher at most four, chosen round robin among contexts. The TRBs of a read
become usable when its completion arrives. A failed read makes none of them
usable, stops that ring's reads and writes an EP_ERROR event with status 2 and
the failed index in the TRB index field. A doorbell retries the read at the
index that failed.

Sequencer
---------

One sequencer applies, one at a time and taking the kinds in turn: IN
prefetches, OUT packets, ring commands, TRB read issues and u_trb's own events.
A prefetch or packet takes 8 core cycles from selection to its DMA request,
and a ring command takes 3. One register drives dma_req, shared in turn
between the sequencer and the event writer.

trb_avail[c] is high while the ring is enabled, at least one TRB is cached,
and no prefetch or packet for c is being applied. It falls the cycle after a
pf_cmd for c is accepted. trb_cached[c] is the count of TRBs cached for c,
0 to 16, which falls when a packet ends its TRB.

trb_room[c] is the number of full-size OUT packets that c's cached TRBs
take from the bytes already handed on, plus c's OUT packets that the
sequencer has applied and whose out_done u_txn has not yet taken. It is
registered and at most 63. The current TRB counts for the 1,024-byte packets
that its bytes left hold, rounded up and at least one, once its length is
known, that is when it is read into an empty cache or after a packet has been
applied to it. Until then, and for every other cached TRB, a TRB counts for
one packet.

IN packets
----------

Each pf_cmd takes the next packet of the current TRB: 1,024 bytes or the rest,
read from the TRB's buffer address plus the bytes already taken. The low four
bits of the buffer address are not used. A TRB of length 0 gives one
zero-length packet with no read. The packet that takes the TRB's last byte
ends the TRB. in_pkt answers return in pf_cmd order after their reads, with
error set when the read failed or the context had no TRB (length 0, no read).
The TRB completes when its packets are acknowledged (section IN
acknowledgements).

OUT packets
-----------

out_pkt may be presented at any time. It is taken into a register, from
which every packet enters, in the next cycle, a parking area of 16 places,
where a packet for an enabled ring with no cached TRB waits.
Waiting packets of one context keep their order, and other contexts' packets
pass them. The area has a place for every OUT packet that can hold a slot
(at most 13, section Slot rules) and for the three zero-length packets that
u_txn admits at most, so out_pkt_ready is never low when a packet is
offered.

A packet that arrives while its context's ring is not enabled is stale, and so
is every packet of a context that waits in the area when its ring is disabled
or when a flush of the context arrives. A flush comes on out_pkt in order with
the packets, takes no place and gets no answer. A stale packet is answered
with an error and no DMA, even after a new ring of the context has TRBs. A
packet that the sequencer bound to a TRB before it went stale is written.

The payload is written at the TRB's buffer address plus the bytes already
written. The TRB ends with this packet if the packet is short (under 1,024
bytes), fills the TRB, or is longer than the room left. In the last case only
the room left is written and the rest is discarded. A zero-length packet needs
no write. out_done returns after the write responses, with error set on a DMA
error or for a stale packet, and empty set for a zero-length packet.

Completions and events
----------------------

Each direction has a completion queue of four packets that retires in order. An
IN packet retires, with its in_pkt answer, when its read has completed, and an
OUT packet when its write responses have returned. The OUT packet that ends a
TRB writes a TRB_COMPLETE event when IOC is set, when the TRB ended on a short
packet with bytes left (status 1), or when any packet of the TRB had a DMA
error (status 2, or 3 when a fabric reset cut the transfer off). The event
carries the context, the TRB index and the bytes moved. One context's events
are in TRB order.

IN acknowledgements
-------------------

An IN TRB completes when the host has acknowledged its last packet. u_trb keeps
a record of every IN packet that takes bytes of a TRB, in the packet's slot,
from the cycle its read is issued (for a zero-length packet, the cycle its
answer is queued) until the packet leaves the acknowledgement lists. A record
holds the context, the TRB index, the bytes of the TRB before the packet in
units of 1,024, the length, whether the packet ends its TRB, and IOC. The
records of one context form a list in prefetch order.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - in_note field
     - meaning
   * - ack
     - slots of the packets that an ACK acknowledged, in the cycle after the
       ACK is decided
   * - drop
     - the slot of a packet whose read returned after its context was
       flushed
   * - flush, ctx, status
     - a context flushed, with the status that a dropped packet reports: 4
       for EP_DISABLE, 2 or 3 for an IN read that failed, and 5 for EP_HALT,
       EP_CLEAR_HALT, EP_CONFIG, a SETUP on context 0 and the link-reset
       walk

u_txn registers in_note after the decide stage, one report at most in a cycle,
and u_trb takes every report in the cycle it arrives. A flush marks every
record of the context that is neither acknowledged nor dropped as dropped,
with the flush's status, and a drop marks the record of its slot with the
status of the context's latest flush. After EP_DISABLE the context's status
stays 4, whatever flushes follow, until its ring is configured again.

A walker takes the head record of one context every two cycles, round robin
among the contexts whose head record is acknowledged or dropped. An
acknowledged record that ends its TRB writes TRB_COMPLETE with status 0 when
IOC is set, carrying the TRB index and the bytes before the packet plus its
length. A dropped record writes TRB_COMPLETE with its status, the TRB index
and the bytes before the packet, which are the bytes of that TRB that the host
acknowledged, because a context's packets are acknowledged in order. So every
TRB that a flush leaves unfinished gets one event. A dropped record that
leaves its TRB unfinished ends that TRB: the TRB's later records, acknowledged
or not, leave their list without an event, up to the one that ends the TRB.
The walker holds its record until the event is taken, and the record then
leaves its list.

The records dropped with status 4 wait in their lists. The disable's status 4
event waits until the walker has nothing to take for the context. It then
carries the TRB index and the bytes before the packet of the context's first
record, or, with the list empty, the ring's dequeue index and progress. When
the ring's current TRB was ended by a dropped record, the bytes are those
that its event reported. The context's records are removed when the status 4
event is granted.

Two cases report the position at the ring's disable, and an ACK that the host
sends after it writes no event. EP_DISABLE on context 0 disables the ring
only, and u_txn keeps the context's packets. EP_CONFIG on an enabled context
disables the ring before u_txn flushes the context. Firmware that needs the
exact count halts the context first.

A flush leaves the ring's dequeue index and progress where the reads stopped,
so after EP_CLEAR_HALT and a doorbell the context goes on from there. Firmware
that needs the dropped bytes sent again disables the ring and configures it
anew from the TRB and byte count of the event. A pf_cmd whose slot still holds
a record waits at the port, and the walker keeps the transaction region
clocked while it has a record to take.

EP_DISABLE of an enabled ring drops its cached TRBs and its TRB reads in
flight (late data are discarded). A pf_cmd not yet applied is answered with
an error and no DMA, and so are the context's OUT packets in the parking area
and those that arrive before the ring is configured again, which are stale
(section OUT packets). Requests already handed to the DMA complete normally
with their answers and events. After all of them, one TRB_COMPLETE event with
status 4 carries the current TRB index and the bytes of that TRB already
moved, which for IN are the bytes acknowledged by the host. A disable of a
ring that is not enabled does nothing. EP_CONFIG on an enabled ring first
performs a disable, waits until its event has been handed to the event
writer, and then loads the new ring. A stale packet may still wait then, and
it never reaches the new ring.

Event writer
------------

The writer takes one event at a time, in rotation from u_txn, u_cfg and
u_trb's own events, and each source keeps its own order. Each event is one
16-byte DMA write at EVT_BASE + 16 x index, and EVT_ENQ advances when that
write's completion arrives, even a failed one. The writer holds its event
while (write index + 1) mod size equals EVT_DEQ, and every source then waits,
so no event is dropped. While EVT_SIZE is outside 4 to 12, as after reset, the
writer holds its first event. A new EVT_BASE or EVT_SIZE applies from the next
event.

DMA engine
==========

u_dma holds up to four payload reads and two TRB reads. Write requests of both
kinds (payload and event) queue four deep with the data of one event, and up to
four payload writes and two event writes wait for their write responses
together. It takes a request only while both groups have room and no cut-off
is in progress.

The read engine issues one request's addresses at a time, taking payload and
TRB reads in turn, and splits each request into bursts of at most 64 beats that
never cross a 4 KB boundary. Payload beats are unpacked into 64-bit words and
written into the slot through the DMA write port, one word per cycle, and a
packet that does not follow straight on from the one before starts only with
two beats in hand. TRB beats go out on dma_trb in request order. The write
engine presents each write burst's address ahead of its data, reads the slot
through the DMA read port and packs the words into beats. An event's beat is
sent in the gap beside the next payload's first word.

A payload read completes after its last word is in the slot, a TRB read after
its last beat went out on dma_trb, and a write when all its write responses
have arrived. The write engine records each request once, when its first
address goes out or, under a cut-off, in its turn without an address, and
each record gives exactly one completion. Completions are in order within one
operation, and u_dma takes them in turn between operations. While
core_flush_fabric is high every request held completes in order, with an
error unless it had already completed as above, and a buffer-port request
already presented is held until accepted. u_dma reports drained while no
response that it has taken from the crossings can still be used, which the
reset controller waits for before a fabric reset's cut-off.

The AXI crossings are asynchronous FIFOs of four entries for each channel. The
write side adds a four-beat landing queue before its FIFO and two beats at the
port, and the read side three beats at the port and two before the buffer
port. These carry the buffer port's rate down to a fabric clock of 635 MHz.

Configuration decoder
=====================

Command words pass a port register and a two-word skid on fabric_clk, then a
16-entry asynchronous FIFO of 34 bits (data, last and cut). cmd_tready is a
register, high while the skid can take the word in flight and one more.
Commands execute one at a time in stream order once their last word has
arrived. Up to four words are kept, and longer commands are refused. Only the
core reset clears this path. After a fabric reset that cut a command short,
the port register sends a cut word (cut set, last and data 0), on which the
decoder drops the words of that command.

A command is decoded in one cycle, then applied: its answer event is queued
(REG_VALUE or CMD_ERROR), a register write takes effect, and the hand-offs
follow in order. A hand-off happens only in a cycle in which region_en[txn] is
high.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - hand-offs
   * - EP_CONFIG, context 0
     - ring_cfg CONFIG
   * - EP_CONFIG, contexts 1 and up
     - ring_cfg CONFIG, then ep_cfg CONFIG
   * - EP_DISABLE, context 0
     - ring_cfg DISABLE
   * - EP_DISABLE, contexts 1 and up
     - ep_cfg DISABLE, then ring_cfg DISABLE
   * - DOORBELL
     - ring_cfg DOORBELL
   * - EP_HALT, EP_CLEAR_HALT, CTRL_STATUS
     - ep_cfg

EP_DISABLE on context 0 therefore disables only its ring, and context 0's
protocol state is kept. Up to four answers wait in the decoder while the
commands behind them go on executing. A fifth holds the command stream until
one leaves. The decoder keeps its own copy of which contexts are bound and
which rings are set, for the refusal reasons of section Refused commands of the
usbd interface.

irq is a fabric_clk flop fed through a two-stage synchronizer from a core
flop, which is high while CTRL[0] is set, EVT_SIZE is valid and EVT_ENQ
differs from EVT_DEQ.

Timing budget
=============

Setup closes at SS (0.63 V, 100 C) with 5% OCV and 27 ps of uncertainty, and
hold at FF with 8 ps. The budget of one core_clk stage is derived below from the
kit's SS tables, at the 800 ps period of release 1.3 and at the 888 ps of the
releases before it. Clock-to-output and setup are those of the RVT scan flop
(SDFHx1). Clock OCV is 10% of the part of the tree below the common point, that
is, 5% late on the launch and 5% early on the capture.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - item (ps)
     - between regions, 800
     - within one region, 800
     - between regions, 888
     - within one region, 888
   * - period
     - 800
     - 800
     - 888
     - 888
   * - setup uncertainty
     - 27
     - 27
     - 27
     - 27
   * - skew (tree limit, and local skew under one gate)
     - 80
     - 20
     - 80
     - 20
   * - clock OCV (225 ps and 110 ps of unshared tree)
     - 23
     - 11
     - 23
     - 11
   * - clock to output (71, derated)
     - 75
     - 75
     - 75
     - 75
   * - setup of the capturing flop
     - 55
     - 55
     - 55
     - 55
   * - left for logic and wire
     - 540
     - 612
     - 628
     - 700
   * - after the 5% data derate
     - 514
     - 583
     - 598
     - 667

At 800 ps about 515 ps of logic and wire are available on a path between
regions and about 580 ps within one region. A kit NAND2 at SS driving a fanout
of three takes 55 ps in RVT, 42 ps in LVT and 35 ps in SLVT. Counting 40 ps per
gate level, which paths near the limit reach with LVT cells, a stage holds
about 13 levels between regions and 14 within one. SLVT is kept to at most 32%
of cells. The RTL follows these rules:

- a 16-way context read is one stage, and a match, compare or update never
  shares a stage with a macro access
- the read return from the far end of the bank L has a register at the bank and
  another at the crossbar
- the TRB cache and the banks see registered address, data and enables
- gate enables come from flops, never from logic
- no combinational path runs from a valid to a ready across a unit boundary,
  except the buffer's ready outputs, whose requesters drive their valids from
  flops

A macro read uses 218 ps plus the 10% derate, 240 ps, of its stage, and the
register at the bank is within about 20 um of the macro pins, so that stage
has more than 300 ps to spare at 800 ps.

Hold at the macro inputs sets the spacing of the macros. At FF the scan flop's
clock-to-output is 30 ps and a BUFx2 adds about 12 ps. Against the 55 ps
derated hold, 8 ps of uncertainty and up to 20 ps of clock skew toward the
macro, an input needs about 54 ps of extra delay, which is five hold buffers.

Speed grade of release 1.3
--------------------------

Release 1.3 runs core_clk at 1.25 GHz with the function, ports, pins and
outline of release 1.2. Timed at 800 ps on its extracted wires at SS, the 1.2
layout misses setup by 59.3 ps at 571 endpoints (TNS -8.58 ns) in functional
mode and meets it in shift mode (run S1). Every failing path starts and ends
in one unit:

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 12 28

   * - class (1.2 layout at 800 ps)
     - failing
     - WNS (ps)
     - TNS (ns)
     - cell / wire / skew of the paths (ps)
   * - DMA (address split in u_dma.u_rd)
     - 26
     - -59.3
     - -0.62
     - 742 / 8 / 14
   * - TRB fetcher (acknowledgement walk in u_trb.u_ack)
     - 137
     - -55.1
     - -2.48
     - 728 / 11 / 24
   * - transaction engine (slot counts and context write)
     - 212
     - -54.6
     - -3.54
     - 723 / 19 / 18
   * - link transmit lanes
     - 196
     - -38.5
     - -1.94
     - 721 / 11 / 19
   * - register-bank gate enables
     - 0
     - +0.4
     - 0
     - 667 / 10 / 51 (worst path)
   * - crossbar, configuration, reset and power controller
     - 0
     - +22.5
     - 0
     - 683 / 5 / 32 (worst path)
   * - port paths
     - 0
     - +200.1
     - 0
     - 312 / 17 / -157 (worst path)
   * - regional gate enables
     - 0
     - +293.8
     - 0
     - 274 / 17 / 143 (worst path)
   * - bank read return, TRB cache, macro inputs, macro gate enables
     - 0
     - above +300
     - 0
     - not listed

The failing paths are cell delay: wire is 1 to 3% of each and the skew that
they lose is about 20 ps, within the 20 ps that the budget allows under one
gate. They are the deepest logic cones of the units, built at 888 ps mostly in
RVT (7.8% SLVT). Their cure is synthesis and repair at 800 ps, with faster
cells on these cones, and not a pipeline stage, a moved register or a new
floorplan. The flow of release 1.2, run unchanged at 800 ps from synthesis,
closed setup in both modes at every stage (run S1):

- no RTL change: no failing path crosses a unit boundary, a macro or a port,
  and no added cycle is needed, so the 128-cycle packet and the 12-cycle retry
  window stay as they are
- no floorplan change: the paths that cross the floorplan (bank read return,
  crossbar, port paths, macro inputs) keep more than 20 ps at 800 ps on the
  1.2 layout, and wire is at most a few percent of every failing path
- the TRB cache stays where it is: no path into or out of it is within
  300 ps of failing on the 1.2 layout, the failing TRB fetcher paths lie
  inside u_trb.u_ack, and the transaction and TRB region's regional gate
  enable keeps more than 290 ps
- sizing and threshold voltage: repair at 800 ps sizes the failing cones up
  and moves part of them to LVT and SLVT, inside the 32% SLVT limit

The register-bank gate enables come closest to the period among the paths
that cross a gate: 0.4 ps on the 1.2 layout. Their enables are flops and the
gates sit beside their registers, and repair times each enable at its own
gate's clock arrival, so they take the same cure as the failing cones.

Floorplan
=========

Outline
-------

The outline is a 1.5:1 rectangle. Utilization counts standard cells, taps and
macros over the core less the keep-out, at 52%. The macros take 7,022 um2
(8 x 16.72 x 42 um and 1 x 16.72 x 84 um). Taps, one per 12.5 um of row on
every other row, add 0.43% of the usable area. The core is inset from the die
by eight rows (2.16 um), and the keep-out covers one quarter of the die's width
and one third of its height at the south-east corner.

With a die height H and width 1.5 H, the usable area is (1.5 H - 4.32) x
(H - 4.32) - (0.375 H - 2.16) x (H / 3 - 2.16). The flow sets it equal to
(cell area + 7,022 + 0.0043 x usable) / 0.52, with the standard-cell area of the
synthesized netlist and every register counted as its scan flop, and solves
for H. The outline is fixed at RTL freeze, where this gives a die of
252.72 x 168.48 um (42,578 um2) and a core of 248.40 x 164.16 um
(40,777 um2), of which 37,482 um2 lie outside the keep-out.

Placement
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - region
     - place
   * - keep-out for the PLL
     - south-east corner. No rows or cells, and no routing below M5.
   * - bank L, south
     - banks 0 to 3 along the south edge, 2.16 um above the core's edge, in
       two facing pairs ending one 10.8 um clock entry short of the
       keep-out. In each pair the west bank is mirrored (MY) and the east
       bank upright (R0).
   * - bank L, east
     - banks 4 to 7 against the east edge above the keep-out, in two facing
       pairs one above the other, mirrored and upright as in the south
   * - crossbar and free list
     - inner corner of the L, north-west of the keep-out
   * - TRB cache
     - against the north edge just east of the centre, upright (R0), with
       its pins facing west toward u_trb and the clock hub
   * - link region
     - west strip, next to the link pins
   * - DMA and AXI bridge
     - north-west band, under the AXI pins, with the read channel east of the
       TRB cache
   * - transaction engine and clock hub
     - centre
   * - configuration decoder
     - north-east, beside the command pins

Macros are placed by master name and ordered by instance name. Every macro
stays upright or mirrored, because a macro turned a quarter would have its M4
pins along an edge where every way in crosses its own M4 obstruction. The pairs
stand two halos apart, because the banks' supply pins on M4 run to within 48 nm
of their edges. A facing pair of banks keeps a channel between its pin edges
for both wrappers' registers and five hold buffers on every macro input. A bank
wrapper has 139 registers (74 at the inputs, and 64 read data bits and a read
flag at the output) and 75 macro inputs. Rows stop 1.08 um short of every
macro.

Wires that pass the keep-out bend round its north-west corner, where M2 and
M4 stop. Two soft placement blockages there keep global placement out of a
band 4 um wide along the keep-out's west edge (from 12 um below its top to
6 um above it) and a band 6 um high along its top (for 24 um east of the
corner). Without them the global router left four edges one track over at
that corner.

Pins
----

Pins are placed by interface on the sides listed in section Pins and sides of
the usbd integration notes. The AXI write, write response and read address
channels stand west of the TRB cache. The AXI read channel stands east of it
with the command pins, because its data flow into the east banks, and from the
west its 128 data wires would cross the cache, above which M6 is the only
horizontal layer.
At two M5 tracks (0.096 um) apart, the 321 pins west of the cache need 31 um
of edge and the 175 east of it 17 um. Signals route on
M1 to M7, and M8 and M9 carry the power mesh.

Spare cells
-----------

From release 1.4 the layout carries spare cells, so that a small fix found
after tape-out changes only metal and vias on the same base layers. The
spares are placed by the flow after the floorplan and before placement, as
fixed cells under the name prefix ``spare_``. They are not in the RTL, and
they take no part in the function until a fix connects them.

A group holds the cells that one fix of a few tens of gates and one or two
flops most often needs. The fixes worked through are the two limitations of
section IN acknowledgements, a changed condition in a state machine and a
changed regional enable:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - fix
     - gates
     - flops
   * - EP_CONFIG over an enabled context: u_trb holds the ring's disable
       until u_txn has flushed the context
     - 4 to 6 (NAND2, NOR2, INV, an AO22 for the flag's next state)
     - 1 scan flop
   * - EP_DISABLE on context 0: the flush request takes context 0 as well
     - 2 to 4 (INV, NAND2, OAI21)
     - none
   * - a state machine's next-state condition
     - 3 to 6 (AOI21 or OAI21, AOI22 or OAI22, INV, XOR or XNOR for an
       equality bit)
     - none
   * - a regional enable, one more term ahead of its register in u_pm
     - 1 to 3 (NOR2 or OAI21, INV)
     - none
   * - a counter or compare off by one
     - 3 to 5 (XOR, XNOR, NAND2, NOR2)
     - 1 scan flop

The largest of these takes about ten gates and a flop, so one group serves
it, and a fix of a few tens of gates draws on the two or three groups around
it. The kit has no MUX2 cell, so an AO22 with an inverter on the select
stands in for one. The flops are of the two kinds that the design uses: the
scan flop SDFHx1 and the flop with asynchronous set and reset DFFASRHQNx1 of
the reset synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - use
   * - INVx2
     - 2
     - inversion, the select of an AO22 mux
   * - BUFx4
     - 1
     - a new wire longer than the group's reach
   * - NAND2x1, NOR2x1
     - 2 each
     - terms of a condition
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - two-level conditions
   * - XOR2x1, XNOR2x1
     - 1 each
     - equality and parity bits
   * - AO22x1
     - 2
     - a 2-to-1 mux with an INVx2
   * - SDFHx1 (RVT)
     - 2
     - a register of the core
   * - DFFASRHQNx1 (RVT)
     - 1
     - a register with an asynchronous reset
   * - TIELOx1, TIEHIx1
     - 1 each
     - the group's ties

A group is 20 cells with 10.75 um of row, 2.90 um2. It is laid out on four
rows with two free sites between cells, because placement pads every cell by
a site on either side, and is 3.46 um wide. The gates are LVT and the flops
RVT like the design's. A spare's Vt cannot change later, because the
implants are base layers.

A spare gate 25 um from the logic it joins adds about 80 ps at SS to a path:
its own delay into the longer wire, the extra load on the gate before it,
and the slower edge into the gate after it. A fix that puts a spare level
on a path therefore needs that slack or must take a level out. The paths of
section Speed grade of release 1.3 have much less, so a fix there is
restructured. A term of a regional enable goes ahead of the enable's
register in u_pm, where the enable logic has about 290 ps to spare, and a
register-bank gate's enable is not changed by a fix.

Spread
~~~~~~

Every standard cell must have a complete group within 25 um, measured from
the cell's centre to the centre of the group in Manhattan distance. A group
counts as complete when it holds all 20 cells. The groups stand on a
staggered grid: rows of groups 22 um apart, groups 44 um apart along a row,
and each row shifted by 22 um against the one below. Every point of the core
then lies within 22 um of a grid point, and a group may stand up to 3 um from
its grid point where taps or blockages take the exact place. A grid point
with no room within 3 um gets no group. After the grid is filled, every row
is sampled every 1 um from its first site to its last, so that a cell's
centre lies within 0.5 um of a sample. While a sample lies farther than
24.5 um from every group, one more group is placed at the free place within
reach of it that reaches the most of the samples left.

Groups stay out of the keep-out, the soft blockages at its north-west corner
and the row halos, and out of the channels that the macros' pins need: the
channel of each facing pair of banks and a band of 4.2 um (half a bank
channel) in front of the TRB cache's pins. The bank pins run the whole
height of the channel, so no part of a channel is free. The south row of
banks stands one halo and one group's height (2.16 um) above the core's
edge, so that every channel is open at both ends, and groups below the south
row and in the gaps above, between and below the east pairs reach into the
channels. The middle of a channel lies 22.6 um from a group at either end (21
um, a halo and half a group), which leaves 2.4 um across, so at one end of
each channel the pass for reach places two groups, one over each side.

On the core of 248.40 x 164.16 um the grid has 48 points, of which 16 find no
room within 3 um, on the macros, the keep-out and the channels. The pass for
reach adds 28 groups, most of them at the ends of the bank channels. The
layout holds 60 groups, 1,200 cells and 174.1 um2, 1.9% of the standard
cells and 1.5% of their area. The spare report of the layout gives these
figures with the groups and cells by clock region (``make spare-check``).

Clock, scan and reset of the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop's clock pin is tied low, and a fix brings it the clock by metal.
Every input of a spare flop, SE and SI included, is tied, and the flops stand
on no scan chain. The alternative, spare flops as sinks of their region's
gated tree, was weighed as follows:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - cost
     - on the regional tree
     - clock tied, by metal at fix time
   * - clock power
     - about 0.3 mW: 180 flops at 1.08 uW each on the workload (19.85 mW
       over 20,400 flops in run PW1, scaled to 800 ps), and their tree
     - none until used
   * - insertion delay and skew
     - 180 more sinks, spread to the core's corners, with core_clk at
       329.2 ps of 350 in release 1.3
     - unchanged. At fix time one pin and up to 25 um of wire (about 5 fF)
       join a leaf net of about 24 flops, which slows that leaf by 3 to 8 ps
       at SS.
   * - scan chains and shift hold
     - the 120 spare SDFHx1 on the six core_clk chains, 20 more flops on
       each, with new SI paths, with shift hold at +4.7 ps in release 1.3
     - unchanged. A flop used by a fix is cut into a chain by metal.
   * - regions
     - a group counts only for the cells of its own region, so every region
       needs its own grid of groups
     - any group counts for any cell
   * - a later fix's timing
     - clock arrival already balanced
     - the flop takes the arrival of the leaf that it joins, as the flops
       round it do

The tied clock costs nothing until a fix, keeps the thin margins of release
1.3 where they are, and lets one grid serve every region, so it is chosen.

A fix joins a spare flop to a leaf under the regional gate of the logic it
serves that lies behind no register-bank or macro gate, and where the flop
loads only in some cycles, it builds its own hold mux from an AO22 and an
INVx2. A register-bank gate's leaf would leave the flop without edges in the
cycles where its own enable differs. The ungated branch core_clk_root has
leaves only near the clock hub, in u_cfg and in u_rst, and one 80 um away
would put the flop 30 to 46 ps late, so a flop joins it only where such a
leaf lies within 25 um. Elsewhere, logic that must see a change while its
region is gated adds a term to the region's wake condition in u_pm. Only the
new branch of the leaf net is routed, and its other wires stay.

A used SDFHx1 is cut into the nearest chain by metal: SI from the QN of the
flop before it, its QN to the SI of the flop after it, and SE on scan_en.
SDFHx1 has no reset, so a used flop that needs one takes the core reset
through one of the group's gates. The fix's scan shift simulation through
every chain, its four-state check after reset and shift-mode hold at FF are
run on the fixed layout, the two simulations on its final netlist.

Ties
~~~~

Every spare input is held by the group's own tie cells, and no input floats.
TIELOx1 holds 47 inputs low, the flops' D, SI, SE and clock included, about
44 fF of pin load within the group. TIEHIx1 holds the set and reset of the
DFFASRHQNx1 high. The kit gives the tie cells no capacitance limit and no
timing arc, the constraints set no fanout limit, and the kit has no antenna
rules. Spare outputs are left open. The spare cells and their tie nets are
marked dont_touch, so that repair leaves them alone.

Timing sees the spares' inputs as constants. The flow's check of the timing
setup takes the tied clock pins of the spare flops out of its list of
unclocked registers, and only those, and the floorplan and scan check counts
the spare flops apart from the chains.

Metal-only fix
~~~~~~~~~~~~~~

A fix on the routed database of the release follows these steps.

1. Spares are found by query. A script lists the unused spares of each kind
   (inputs still on their group's tie nets) and takes them from the group
   nearest the centre of the cells that the fix joins that holds all the
   kinds the fix needs, and only then from the groups round it.
2. Each used spare's inputs leave the tie nets and join the fix's nets, and
   its output drives the fix's loads. A gate input that the fix leaves open
   is tied to the nearest group's TIELOx1. A used flop's clock and chain are
   joined as above. Nothing else is added, removed, moved or resized. The
   layout has no metal fill, and the filler cells stay.
3. The touched nets lose their wires and are routed again incrementally, on
   M1 to M7 and the vias between them.
4. The fix's sign-off configuration holds a [frozen] table against the
   release's routed DEF with keep = ports, pins, pin_order, outline and
   base_layers, the changed layers listed under layers, and the spares used
   listed under except, with the reason that a metal-only fix brings them
   into the function. Equivalence and the RTL check judge the layout against
   the fix's RTL. The fix's spare check names the groups that it used as no
   longer complete and judges the others.

The script for these steps comes with the first fix.

Clock trees
===========

Each clock's insertion delay must be at most 350 ps and its skew at most
80 ps, over all of its sinks at every corner with the late derate, SRAM clock
pins and all regions included. The longest core_clk path runs from the south
pin to the north-west corner. Its budget at SS, from the kit's tables at the
estimated loads, is:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - stage (ps)
     - SLVT
     - LVT
     - RVT
   * - scan mux (AO22x2)
     - 34
     - 41
     - 53
   * - root buffer
     - 31
     - 39
     - 52
   * - trunk wire to the hub, about 130 um on M6 and M7
     - 15
     - 15
     - 15
   * - regional gate (ICGx2)
     - 63
     - 76
     - 99
   * - repeater toward the region, with its wire on M6 and M7
     - 50
     - 62
     - 86
   * - three distribution levels, with wire on M4 and M5
     - 112
     - 136
     - 178
   * - total
     - 305
     - 369
     - 483
   * - with the 5% late derate
     - 320
     - 387
     - 507

Only SLVT cells meet 350 ps, with 30 ps to spare, so the clock buffers, gates
and muxes of core_clk and scan_clk are SLVT, a few hundred cells within the 32%
share. Wires longer than about 30 um route on M6 and M7 at double width and
spacing, because the resistance of the lower layers would add about 100 ps over
this distance. The trunk's first buffer after the root mux stands in the clock
entry, 12 um north of the mux. The tree builder otherwise puts it where its
clustering falls, which in release 1.4's first layout was 29 um west in the
channel of the south row's east pair, and every core_clk sink was 16 ps later.

link_clk and fabric_clk have small trees near their pins, each well under the
core_clk figure. In shift mode scan_clk reaches every register through the
three root muxes. The flow builds the scan_clk tree itself, because the tree
builder, given the three muxes as sinks, placed its root buffer up to 30 um
from the pin and led the fabric branch back past it. A root buffer at the pin
drives the core_clk mux, which heads the deepest tree. Chains of the same cell,
72 um apart on the trunk's wide wires, reach the link mux past the south bank
row and the fabric mux along the east side, and delay cells are added where a
branch would end more than 10 ps ahead of the core_clk sinks. The scan_clk
insertion delay then stays within about 10 ps of the core_clk figure, and
its skew within 80 ps.

Power
=====

Power is judged on the workload run of the testbench at TT, with the activity
of the final netlist and extracted wires. The figures below come from
release 1.1's sign-off run F10, broken down by ``make power-report`` (run
PW1). Every figure that involves the macros rests on their abstract views and
is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - kind
     - mW
     - share
   * - macro clock pins
     - 22.34
     - 33.6%
   * - macros, the rest
     - 12.80
     - 19.3%
   * - sequential
     - 20.25
     - 30.5%
   * - clock tree
     - 9.67
     - 14.6%
   * - combinational
     - 1.31
     - 2.0%
   * - leakage
     - 0.10
     - 0.2%
   * - total
     - 66.48
     -

The macro views charge 1.345 pJ on each clock edge, rise and fall alike,
whatever ce_in says, and only 0.013 pJ for a toggle of another pin. The rest
of the macro figure is the fixed power that sign-off adds for each macro
(1.2 mW a bank, 2.0 mW for the TRB cache) and their leakage, which no design
change moves. On the workload the banks are accessed in 7.2% to 7.5% of the
core_clk cycles and the TRB cache in 0.9%. The regional gates are open in
81.7% (buffer), 83.8% (transaction), 43.3% (DMA) and 100% (link) of the
cycles. Of the 20.25 mW of sequential power, 19.85 mW is drawn at the flops'
clock pins, and most register groups change in well under 1% of their cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - change
     - expected saving, mW
     - total, mW
     - standard cells, mW
   * - none (release 1.1)
     -
     - 66.48
     - 31.34
   * - macro gates
     - 20.5
     - 46.0
     - 31.4
   * - register-bank gates on the 40 largest groups
     - up to 13.0
     -
     -
   * - both, on every register written under an enable
     - up to 38.8
     - 27.7
     - 13.1

The macro saving is an upper bound. A compiled SRAM may already gate its own
clock on its chip enable, in which case that share of the saving would not
appear on silicon. The standard cells' saving is therefore held to a target of
its own, at most 26.7 mW, 15% below release 1.1. The register-bank figure is
an upper bound too, since it counts a gate as open only in the cycles where a
bit changes, and leaves out the gates' own power and the deeper trees. The
groups that lead it are the write side of the transmit lane FIFOs (2.85 mW),
the endpoint contexts (1.01 mW), the TRB ring bases (0.82 mW), the transmit
lane entries (0.66 mW), and the bank wrappers' write data and read data
registers (0.51 mW each).

Power grid and IR drop
======================

The grid has rails on M1 and M2, straps on M5, M6 and M7, and the mesh on M8
and M9, fed at the block's M9 supply pins. Static IR drop must stay within 3%
per rail, or 21 mV of the 0.7 V typical supply. The block is one level, so the
whole 3% is its own, counted from its supply pins. The IR analysis takes
1.2 mW for each 256x64 macro and 2.0 mW for the 256x128 macro, because the
macro views are typical only. The drop is budgeted as follows:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - part of the grid
     - budget (mV)
   * - M8 and M9 mesh, from the pins to the farthest point
     - 7
   * - M5 to M7 straps and the via stacks down from M8
     - 6
   * - M1 and M2 rails to the cells
     - 8
   * - total, per rail
     - 21

The power figure used by sign-off comes from the workload run's activity on the
final netlist, and rests on the macro views, so it is an estimate.

Sizing parameter
================

NUM_EP, the number of endpoint contexts, is 12. The requirement accepts 12 to
16, set after the first synthesis to come nearest 50,000 placed cells. The
first synthesis of the whole block, at 16 contexts, gave 74,135 cells, and
84,583 after placement, so 12 is the accepted setting nearest that size. No
function is added or removed to reach a size. The context count does not set
most of the size. The DMA engine with its AXI crossing and the link transmit
lanes do. The package usbd_pkg holds the value, the number of concurrently
active endpoints follows it, and the TRB cache uses rows 0 to 191. A command
other than REG_WRITE and REG_READ that names a context at or above NUM_EP is
refused with CMD_ERROR.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit synthesis at SS
     - contexts
     - cells
     - registers
   * - u_dma
     - any
     - 20,115
     - 5,593
   * - u_link_tx
     - any
     - 11,531
     -
   * - u_link_rx
     - any
     - 5,532
     -
   * - u_trb
     - 16
     - 14,950
     - 3,999
   * - u_txn
     - 16
     - 11,316
     - 2,826
   * - u_txn
     - 12
     - 10,330
     -
   * - u_buf, without its 8 macros
     - any
     - 6,097
     - 1,542
   * - u_cfg, of which the command crossing 2,180 cells and 582 registers
     - 16
     - 4,918
     - 1,297
   * - u_rst
     - any
     - 212
     -

Verification plan
=================

The specification and a reference model of the block's behaviour at its ports
come before the RTL. The self-checking top-level testbench is written from
this specification and the usbd interface by an author other than the RTL's,
and checks every port against the reference model. It runs in Verilator for
sign-off and in the four-state simulator, with a watchdog, in eleven runs that
take under 40 seconds together. Each unit also has its own testbench in the
four-state simulator, which checks that no control output is unknown after
reset.

Protocol models
---------------

The retry and sequence rules were model-checked in Murphi before the
transaction engine's RTL was written, and the rules of section IN
acknowledgements have a model of their own. ``make model`` runs the three
models outside CI, in six runs that each finish within five minutes.
``make model-faults`` turns on each fault switch and expects a failure, and
runs the two limitations of section IN acknowledgements, which must fail too.

The message model has four endpoints sharing six slots: context 0 receiving
SETUP, IN endpoints A and B, and OUT endpoint C. The slot classes are scaled
from 16 slots (6 + 6 + 4 reserved) to one OUT packet without a TRB, two IN
packets ahead (one per endpoint), four slots per direction and three reserved
classes. Each endpoint has two packets and a burst credit of 2. The model
covers ACK with and without retry, NRDY, ERDY, data packets with sequence
numbers, TRB posting and DMA, and one endpoint disable. Headers are never lost,
and each round has at most one payload error, on any data packet. It checks
that every slot has exactly one owner and that a packet in a lane reads a slot
its endpoint holds, that the host gets IN data once and in order and memory
gets OUT data once and in order, that a message a state does not expect never
arrives, that SETUP always finds a slot, that no direction holds more than one
slot past its limit, and that no reachable state is stuck. Its liveness run
checks that every round can complete.

OUT never holds more than three slots in the model and IN four, so a limit of
four refuses no take. The run link_protocol_direction lowers the limit to two,
where a reserved class that holds none takes a slot past it. At that limit
fault_hard_direction_limit refuses such a take and must fail on a SETUP that
finds no slot, and fault_direction_bound checks the direction caps at the
limit itself and must fail.

The pipeline model follows the read, decide and write stages of the
transaction engine with two IN contexts, no stalls and the write-stage
register as the only bypass source, with a switch for each of its two uses. Its
events are a host ACK (sequence number, NumP, retry), a packet prefetched
(standing for a doorbell) and transmit scheduling. It checks that the same
events applied one at a time give the same context, decision, sequence number
and count of freed slots.

The acknowledgement model has two IN contexts sharing three slots, each with a
ring of two TRBs (two packets and a zero-length TRB on one, one packet and two
packets on the other), every TRB with IOC, and at most two packets held by a
context. It follows each packet through the prefetch, the pf_cmd in u_txn and
in u_trb, the read, which may fail once in a round, sending, and ACKs that
acknowledge one or two packets, with or without retry. On the u_trb side it
keeps the records with their own status, the lists, the walker and the TRB
that a dropped record ended, the pf_cmd wait on a slot that still holds a
record, each context's flush code with the disable's code held, and the
disable event with its three sources of position. Firmware may send EP_HALT,
EP_CLEAR_HALT (which also stands for a SETUP) and EP_DISABLE, and the link may
reset, once each in a round, in any order and with the packets in any state.
A context goes on after a flush that lost packets, as after EP_CLEAR_HALT or
a link reset. The walker may fall behind by any number of steps, which covers
a full event ring.

Each event is checked as it is written. It counts acknowledged packets only,
TRB_COMPLETE with status 0 follows the ACK of the TRB's last packet, one
context's events keep TRB order, and no event passes a TRB that lost packets
without naming it. A dropped record's event carries the status that the
record took when it was dropped, only the disable event names a TRB a second
time, and then with the same bytes, and no event follows the disable event.
The host must never acknowledge a packet that an event reported as not
acknowledged. When a round ends, every TRB acknowledged in full has its
TRB_COMPLETE, and every TRB that lost a packet has an event naming the bytes
that the host acknowledged before its first packet not acknowledged. The TRBs
behind the disable event's position are excepted, and none of their packets
may be acknowledged. The model also checks that every record waiting for an
ACK lies in a slot that its context holds, or in an orphan slot, and stands
once on its own list, that the walk through an ended TRB stays within it, and
that no state is stuck. Its liveness run checks that every round can
complete, so that every record leaves its list and every pf_cmd is taken.

The acknowledgement model leaves out the timing of in_note (each report
applies at once), credits, NRDY and ERDY, parked slots (a flush frees the
slots of sent packets at once), TRB reads and the TRB cache, OUT packets,
rings of more than two TRBs, TRBs of more than two packets or without IOC,
the cut-off of a fabric reset (status 3 follows the path of status 2), the
walker's round-robin order (any context whose head record is ready may go),
and a new ring after EP_DISABLE. On EP_DISABLE its context 0 flushes as any
other context does, and the disable of context 0 itself is left to the
limit_context_zero run. The liveness run leaves out the failed read, because
with it the run took 241 s, close to the limit. Two larger safety runs, made
by editing the model's constants, also passed and are left out of ``make
model`` for their time: three packets in TRB 0 of context 0 and in TRB 1 of
context 1 (20,642,361 states, 258 s), and four slots with up to three packets
held by a context (10,561,330 states, 208 s).

``make model-faults`` plants three earlier forms of the rules of section IN
acknowledgements, and each run must fail. In fault_one_event_per_flush only
the first of a row of dropped records writes an event, so a later TRB ends
without one. In fault_disable_uses_progress the
disable event takes the ring's progress when a dropped record has ended the
current TRB, and reports packets that the host did not acknowledge. In
fault_status_per_context the walker reads one status for each context, and a
later flush changes the status of a record that an earlier one dropped.
fault_walk_unacked lets the walker take records not yet acknowledged. The two
cases that report the position at the ring's disable must fail with an ACK
after the status 4 event: EP_CONFIG on an enabled context, whose ring is
disabled before u_txn flushes it (limit_config_over_live), and EP_DISABLE on
context 0, which has no flush (limit_context_zero). In both counterexamples
the status 4 event names a packet that was sent and is waiting for its ACK,
and the host then acknowledges it.

The message and pipeline models leave out sequence number wrap (the pipeline
model stops at sequence number 2), more than two packets or one error per round, end of burst, STALL
and halt, the control data and status stages, resets and U1 and U2, DMA errors,
zero-length packets, the 12-cycle timing, OUT contexts in the pipeline model,
runs over seven events, and the slot pool in the pipeline model. The liveness
run uses four slots without the disable, because six slots do not finish in
five minutes, so a livelock that needs a disable is not checked.

The figures come from one run of ``make model`` and ``make model-faults``. A
failing run stops at its first counterexample, so its state count changes
from run to run with the order of the threads.

.. list-table::
   :header-rows: 1
   :widths: 44 28 16 12

   * - run (make model and make model-faults, 4 threads)
     - result
     - states
     - time (s)
   * - link_protocol (six slots, safety and stuck states)
     - pass
     - 4,199,757
     - 234
   * - link_protocol_liveness (four slots, no disable)
     - pass
     - 841,878
     - 151
   * - link_protocol_direction (limit of two, 2 threads)
     - pass
     - 1,942,096
     - 261
   * - txn_pipeline (seven events per run)
     - pass
     - 1,696,178
     - 34
   * - in_ack (three slots, safety and stuck states)
     - pass
     - 4,661,672
     - 56
   * - in_ack_liveness (no failed read)
     - pass
     - 1,887,743
     - 81
   * - fault_retry_lane_first
     - fail: host ahead of the device
     - 58,726
     - 4
   * - fault_no_reserve
     - fail: SETUP found no slot
     - 569,247
     - 26
   * - fault_disable_at_once
     - fail: a packet in a lane reads a freed slot
     - 18,808
     - 1
   * - fault_hard_direction_limit (limit of two, 2 threads)
     - fail: SETUP found no slot
     - 28,853
     - 6
   * - fault_direction_bound (limit of two, 2 threads)
     - fail: direction caps
     - 27,923
     - 5
   * - fault_no_bypass_read
     - fail: context differs from the message model
     - 158,110
     - 1
   * - fault_no_bypass_decide
     - fail: context differs from the message model
     - 3,147
     - 0
   * - fault_walk_unacked
     - fail: event reports a packet that the host did not acknowledge
     - 97
     - 0
   * - fault_one_event_per_flush
     - fail: TRB lost packets without an event naming it
     - 12,260
     - 0
   * - fault_disable_uses_progress
     - fail: event reports a packet that the host did not acknowledge
     - 2,699
     - 0
   * - fault_status_per_context
     - fail: event status is not that of the flush that dropped the
       packet
     - 555
     - 0
   * - limit_config_over_live
     - fail: host acknowledged a packet that an event reported as not
       acknowledged
     - 4,512
     - 0
   * - limit_context_zero
     - fail: host acknowledged a packet that an event reported as not
       acknowledged
     - 2,674
     - 1

The models settle the following rules, and the RTL follows them except where
noted:

1. The link side sends the oldest header written to either lane.
2. An ACK with retry for a packet already sent reissues it on the retry lane,
   and the following packets are sent again on the main lane. A retry ACK
   naming the next unsent packet counts as a plain ACK, and an ACK outside the
   packets sent is dropped and counted.
3. An IN NRDY answers only an ACK with NumP above 0 when nothing is in flight
   and no packet is ready. NRDY cancels the credits, and ERDY follows once a
   packet is ready.
4. A packet at or beyond the host's credit limit is ahead of a request, and
   after an NRDY the next packet counts as requested until the host's next
   ACK. The RTL classes a whole endpoint as read or not read (section Slot
   rules).
5. An OUT packet counts as without a TRB from the moment it is granted.
6. A take is allowed only while the free list still covers one slot for each
   reserved class that holds none. A reserved class that holds none may take
   one slot past its direction's limit.
7. After a payload error the device sends ACK with retry for the expected
   sequence number, and answers later packets the same way until the expected
   one arrives.
8. An OUT ERDY is sent as soon as the rules would grant a slot, without
   holding one. The liveness run shows that this cannot loop forever.
9. SETUP is never refused, because of the context 0 reserve.
10. A disable frees slots once the lanes hold no packet read from them, and
    packets already in a lane are sent. The RTL parks such slots until the
    transmit path reports them free (section Parked slots).
11. The write stage feeds the read stage (the event two behind) and the decide
    stage (the event one behind).

Each counterexample became a testbench test: a reissue overtaking a queued
later packet (the lane order), a slot class changing after ERDY, SETUP refused
for want of a reserve, a disable freeing at once so that a lane reads a freed
slot, two ACKs freeing one slot twice without the bypass into the read stage,
and a prefetch finishing next to the host's request that gave NRDY without
ERDY without the bypass into the decide stage. The protocol run replays these
collisions at full size, and the retries run also sends reissues behind queued
packets.

Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it checks
   * - basic
     - register reads, control writes and reads (lengths 0 to 1,030), bulk
       and interrupt endpoints in both directions, packets of every length
       modulo 8 bytes, zero-length packets, the receive filter with its silent
       and counted drops, and a DEVADDR change in traffic
   * - workload
     - the staged burst that prints FIGURE packet_cycles, then sustained
       traffic on nine endpoints for the power activity, then ERDYs owed by
       three IN endpoints, held together behind a stalled link, which must go
       out in round-robin turn
   * - retries
     - a retry ACK with the link idle and during a full-rate IN burst,
       retries alternating between two IN endpoints, OUT packets with
       link_rx_error and with a truncated payload, 13 corrupt copies of
       an OUT packet followed by the good one, and a retry while later
       packets of its endpoint still wait in the transaction engine behind a
       slow link
   * - slots
     - a large IN transfer that the host never reads beside a second unread
       endpoint, an OUT endpoint without a TRB held to six slots, a setup
       packet and a read endpoint that still move, and a disable that returns
       the prefetched slots
   * - reuse
     - every slot and every TRB cache row reused at least three times with
       different data
   * - gating
     - NRDY, entry to U2, doorbell, ERDY and the completed transfer, OUT
       packets arriving in every cycle around the regions' gating, and IN
       packets after U1
   * - reset_link
     - link_rst_n alone in mid-traffic with a setup packet in the first cycle
       after the reset, a check that a cut-off IN endpoint sends nothing more,
       and the same with every region gated
   * - reset_fabric
     - fabric_rst_n alone during a DMA write and during a DMA read, each
       followed by a command, and the same with every region gated, then
       traffic on every endpoint
   * - reset_core
     - core_rst_n alone in mid-traffic with AXI address valids pending and a
       packet cut off, a pulse of three core cycles, and the same with every
       region gated, each with a command and a packet offered in the first
       cycle in which the ports open
   * - commands
     - a full event ring held by firmware, malformed commands, halt and clear
       halt, disable and reconfiguration of endpoints holding packets, memory
       error responses on OUT and IN, a doorbell during a retry, a failed
       TRB read whose ring must wait for firmware's doorbell, and a
       reconfiguration moved one fabric cycle at a time across a neighbour's
       TRB read
   * - protocol
     - the protocol models' collisions: control, two IN endpoints and one OUT
       endpoint sharing slots, with IN retries, OUT payload errors, a disable
       and a slow fabric
   * - park
     - an IN packet held on link_tx for 12,000 core cycles while its endpoint
       is disabled and other packets take every free slot, with reissues of a
       third endpoint's packet read through the retry lane during the stall,
       after which each packet of the disabled endpoint must match its own
       buffer

Every run takes a slot census after its disturbances, which must hold as many
IN and OUT packets at once as on the fresh device, so a slot that never came
back fails the run. In every
run the testbench checks that no port accepts a transfer while the logic
behind it is in reset, that every AXI valid stays high with its payload until
it is accepted, and that every port changes only at its own clock's edge.
Assertions in the RTL hold the retry window, the slot returns, the buffer's
bank use, the room of the transmit lanes and the timing of buffer read
returns.

Sign-off also needs a scan shift simulation through every chain and the
four-state check after reset below.

Four-state check after reset
----------------------------

``make xcheck``, which ``make signoff`` runs, simulates the final netlist of
the layout in the four-state simulator from an unknown value in every register
and SRAM word. It uses the kit's functional cell models without timing and the
SRAM models of section Memories, and runs each clock at its period in the
design's clock table (core_clk at 0.800 ns). test_mode and scan_en are held
low, scan_in is unknown throughout, and every payload input is unknown while
its valid is low.

The three resets are asserted from time 0 with every clock running.
link_rst_n is released after 60 ns, fabric_rst_n 7.3 ns later and core_rst_n
5.2 ns after that, each moved off the clock edges. Once link_rx_ready and cmd_tready are high,
firmware sets the event ring and configures one OUT and one IN bulk context. A
1,024-byte OUT packet is written to memory, and a 100-byte IN packet is read
from memory, sent and acknowledged. Each completes with a TRB_COMPLETE event,
which raises irq until firmware writes EVT_DEQ.

The control outputs are link_rx_ready, link_tx_valid, link_tx_last,
link_tx_abort, axi_awvalid, axi_wvalid, axi_wlast, axi_bready, axi_arvalid,
axi_rready, cmd_tready and irq. Each is sampled at every rising edge of its own
clock from the second one on, because the ports are closed from the first edge
inside their domain's reset. The check fails on any unknown sample, on ports
that have not opened 1 us after the releases, and on traffic that stops or
differs from what was sent. It prints for each output the first sample at
which it was known and the last at which it was not. Data outputs and
scan_out are not judged.

``make xcheck-spoiled`` runs the check on a copy of the netlist in which
u_rst.core_state[0] takes its D input from its own output, so that it keeps its
unknown start, and must see it fail on the control outputs. ``make
xcheck-rtl`` runs the same testbench on the RTL, where the simulator resolves
an unknown condition of an if or case to one branch and so shows less than a
netlist does.

Sign-off
========

Sign-off is the installed ``signoff`` command on ``signoff/usbd.toml``, which
includes the locked limits ``signoff/usbd.limits.toml``. It checks the
testbench on the RTL and on the netlists, coverage and mutants, equivalence,
clock-domain crossings, timing in both modes at the slow and fast corners with
extracted parasitics and 5% OCV, port budgets, electrical rules, placement,
routing, antennas, the power grid, static IR drop, DRC and LVS. CI runs
``signoff run signoff/usbd.toml --only lock,design,bench,coverage,mutants``, the flow through
global placement with an equivalence proof of its netlist, ``signoff run
--early`` on the placed DEF, and a check of the placed design against the
floorplan and scan targets. ``make signoff`` rebuilds the design from a clean
checkout to GDS and runs the command and the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - target
     - stated in
     - checked by
   * - setup at SS and hold at FF, with OCV and uncertainty
     - Timing budget
     - signoff
   * - port budgets, drivers and loads
     - Port timing, in the integration notes
     - signoff
   * - static IR drop
     - Power grid and IR drop
     - signoff
   * - routing layers
     - Pins
     - signoff
   * - packet_cycles
     - Throughput
     - signoff goal
   * - clock insertion delay and skew, each clock
     - Clock trees
     - clock report
   * - gate enable setup against the gate's own clock
     - Enable timing
     - clock report
   * - core_clk registers behind a regional gate
     - Clocks, modes and regions
     - clock report
   * - SLVT share
     - Timing budget
     - own script
   * - utilization, outline, keep-out, pin sides, macro orientation
     - Floorplan
     - own script
   * - scan chains, shift through every chain
     - Test, in the integration notes
     - own script
   * - no control output unknown after reset, on the final netlist
     - Four-state check after reset
     - own script

The clock report gives insertion delay and skew per region, and each regional
gate's enable slack and gated-flop share. The project's own scripts cover the
targets that the command does not measure. Until sign-off passes, each miss
stands in ``tb/pending`` with its figure.
