==============
usbd interface
==============

This document defines what is seen at the ports of usbd: the signals, the
packet, command, register, TRB and event formats, the answers to the host, the
use of AXI, and the outcome wherever two requests meet on one address or
resource. The design behind the ports is in the usbd specification.

Every port is registered inside the block. An input is captured in a flop of
its own clock domain before it is used, and an output is driven from a flop.
No path runs from an input port to an output port.

Ports
=====

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 14 52

   * - port
     - dir
     - width
     - clock
     - description
   * - core_clk
     - in
     - 1
     -
     - core clock
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - link_clk
     - in
     - 1
     -
     - link clock
   * - link_rst_n
     - in
     - 1
     - async
     - link reset, active low
   * - fabric_clk
     - in
     - 1
     -
     - fabric clock
   * - fabric_rst_n
     - in
     - 1
     - async
     - fabric reset, active low
   * - scan_clk
     - in
     - 1
     -
     - scan shift clock
   * - test_mode
     - in
     - 1
     - static
     - 1 selects scan_clk at the root of every clock
   * - scan_en
     - in
     - 1
     - scan_clk
     - 1 shifts the scan chains and opens every regional clock gate
   * - scan_in
     - in
     - 8
     - scan_clk
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - scan_clk
     - scan chain outputs, tied low in the RTL and driven by the chains after
       stitching

The functional mode holds test_mode and scan_en low, and scan shift holds both
high.

Link receive (link_clk)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 66

   * - port
     - dir
     - width
     - description
   * - link_rx_valid
     - in
     - 1
     - a word is offered
   * - link_rx_ready
     - out
     - 1
     - the block takes the word
   * - link_rx_data
     - in
     - 64
     - packet word, byte 0 in bits [7:0]
   * - link_rx_keep
     - in
     - 8
     - valid bytes of the word, contiguous from byte 0
   * - link_rx_last
     - in
     - 1
     - last word of a packet
   * - link_rx_error
     - in
     - 1
     - valid with link_rx_last: the payload failed its CRC-32, was aborted by
       the host or was truncated
   * - link_ustate
     - in
     - 2
     - link state: 0 U0, 1 U1, 2 U2, 3 U3

Link transmit (link_clk)
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 66

   * - port
     - dir
     - width
     - description
   * - link_tx_valid
     - out
     - 1
     - a word is offered
   * - link_tx_ready
     - in
     - 1
     - the link layer takes the word
   * - link_tx_data
     - out
     - 64
     - packet word, byte 0 in bits [7:0]
   * - link_tx_keep
     - out
     - 8
     - valid bytes of the word, contiguous from byte 0
   * - link_tx_last
     - out
     - 1
     - last word of a packet
   * - link_tx_abort
     - out
     - 1
     - with link_tx_last only: the packet was cut off by a core reset and must
       be ended as aborted

A word moves on a rising edge of link_clk at which valid and ready are both
high. A valid output stays high with its word until the word is taken, except
that a link reset clears it. link_rx_valid and link_tx_valid may fall between
the words of one packet, because the link layer buffers.

AXI4 master (fabric_clk)
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - channel
     - block drives
     - block receives
   * - AW
     - axi_awvalid, axi_awid[3:0], axi_awaddr[63:0], axi_awlen[7:0],
       axi_awsize[2:0], axi_awburst[1:0]
     - axi_awready
   * - W
     - axi_wvalid, axi_wdata[127:0], axi_wstrb[15:0], axi_wlast
     - axi_wready
   * - B
     - axi_bready
     - axi_bvalid, axi_bid[3:0], axi_bresp[1:0]
   * - AR
     - axi_arvalid, axi_arid[3:0], axi_araddr[63:0], axi_arlen[7:0],
       axi_arsize[2:0], axi_arburst[1:0]
     - axi_arready
   * - R
     - axi_rready
     - axi_rvalid, axi_rid[3:0], axi_rdata[127:0], axi_rresp[1:0],
       axi_rlast

Command stream and interrupt (fabric_clk)
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 66

   * - port
     - dir
     - width
     - description
   * - cmd_tvalid
     - in
     - 1
     - a command word is offered
   * - cmd_tready
     - out
     - 1
     - the block takes the word
   * - cmd_tdata
     - in
     - 32
     - command word
   * - cmd_tlast
     - in
     - 1
     - last word of a command
   * - irq
     - out
     - 1
     - interrupt, level, high while events wait for firmware

Link packets
============

A packet is a header of two 64-bit words, followed in a data packet by its
payload words. link_*_last marks the final word. keep is 0xFF on every word
except a last payload word, where it is contiguous from byte 0 (0x01, 0x03, and
so on up to 0xFF). A packet without payload ends on header word 1 with keep
0xFF. On receive the block keeps only the position of the highest keep bit
set, so keep must be contiguous.

The link layer checks the header CRC and the payload CRC-32 on receive and
strips them. It reports a bad CRC-32, an aborted payload or a truncated payload
by link_rx_error on the last word. It generates both CRCs on transmit. The
header CRC and link control word belong to the link layer, so bits [63:32] of
header word 1 are ignored on receive and sent as zero.

Header word 0 holds DW1 in bits [63:32] and DW0 in bits [31:0]. Header word 1
holds zero in bits [63:32] and DW2 in bits [31:0]. DW2 is ignored on receive
and sent as zero.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - field
     - bits of word 0
     - meaning
   * - type
     - [4:0]
     - 0x04 transaction packet (TP), 0x08 data packet (DP)
   * - route
     - [24:5]
     - zero
   * - dev_addr
     - [31:25]
     - device address
   * - TP subtype
     - [35:32]
     - 1 ACK, 2 NRDY, 3 ERDY, 4 STATUS, 5 STALL
   * - TP rty
     - [38]
     - retry
   * - TP and DP dir
     - [39]
     - 1 for IN (device to host)
   * - TP and DP ep
     - [43:40]
     - endpoint number
   * - TP nump
     - [52:48]
     - number of packets
   * - TP seq
     - [57:53]
     - sequence number
   * - DP seq
     - [36:32]
     - sequence number
   * - DP eob
     - [38]
     - end of burst, set by the device on the last packet it sends for one ACK
   * - DP setup
     - [47]
     - setup packet (endpoint 0, 8 bytes)
   * - DP length
     - [63:48]
     - payload bytes, 0 to 1,024

Bits that the table does not name are zero on transmit and ignored on receive.
Every packet that the block sends carries DEVADDR in dev_addr and zero in
route. Sequence numbers count modulo 32. A DP's payload disagrees with its
length field when its word count or the byte count of its last word differs
from the length. Payload words after a zero-length DP's header are skipped.

Receive filter
--------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - received packet
     - outcome
   * - type neither TP nor DP (link management 0x00, isochronous timestamp
       0x0C and others)
     - dropped silently
   * - DP with a length field above 1,024
     - dropped silently
   * - dev_addr other than DEVADDR
     - dropped silently (a DP's payload is discarded)
   * - TP of a subtype other than ACK and STATUS
     - dropped and counted
   * - ACK that matches no context, an OUT context, or two contexts
     - dropped and counted
   * - ACK whose seq lies outside the packets sent and not acknowledged and
       is not the next unsent packet
     - dropped and counted
   * - STATUS for an endpoint other than 0
     - dropped and counted
   * - DP that matches no OUT context or context 0, or two contexts
     - dropped and counted
   * - setup DP not for endpoint 0, or with a length other than 8
     - dropped and counted

A packet is counted in ERRCOUNT[15:0], which saturates. Context 0 matches every
packet with ep 0, in either direction. Any other context matches the packets
whose ep and dir equal its binding. A TP is taken at its header word 0
whatever link_rx_error says on its last word. A zero-length DP has no payload
to check, so link_rx_error on it is not reported.

Transactions
============

The block acts as a SuperSpeed device for control, bulk and interrupt
endpoints. Retries and sequence errors never write an event and never raise
irq. The block answers in every link state, but decides no ERDY while
link_ustate is U3. An ERDY already queued for the link stays offered and
leaves when the link takes it.

OUT and SETUP
-------------

Each OUT context, and context 0, expects one sequence number (out_seq), 0
after configuration, clear halt or SETUP. A packet with a payload is answered
once its last word has been received. NumP in every ACK and ERDY for OUT is
the smaller of the max burst and the room of the slot class that the
endpoint's next packet takes, the packet answered counted (section Slot rules
of the usbd specification).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - host sends
     - state
     - device answers
   * - setup DP, 8 bytes, good
     - any, halted included
     - ACK with seq 1 and NumP 1, and a SETUP event with the eight bytes.
       Context 0 is cleared (halt, sequence numbers, flow control, held
       packets), and its data stage is IN when setup byte 0 bit 7 is set and
       wLength is above 0. OUT packets of endpoint 0 acknowledged before the
       setup packet and not yet bound to a TRB are discarded and never
       written.
   * - setup DP with link_rx_error or a payload that disagrees with its length
     - any
     - ACK with rty set, seq 0 and NumP 1
   * - DP
     - halted
     - payload discarded, STALL
   * - DP with a seq other than out_seq
     - not halted
     - payload discarded, ACK with rty set, seq out_seq and NumP
   * - DP with seq out_seq and length above 0
     - a slot within the slot rules
     - Payload stored. When good, ACK with seq out_seq + 1 and NumP, and the
       packet goes to memory. With link_rx_error or a payload that disagrees
       with its length, ACK with rty set, seq out_seq and NumP. That NumP
       counts the bad packet's slot as still taken, and when it is 0 the
       ERDY follows once the slot is freed.
   * - DP with seq out_seq and length 0
     - not halted, and fewer zero-length DPs waiting than its limit
     - ACK with seq out_seq + 1 and NumP, and the packet ends its TRB as a
       short packet
   * - DP with seq out_seq and length 0
     - not halted, as many zero-length DPs waiting as its limit
     - NRDY, and ERDY with NumP once fewer wait than its limit and the class
       has room
   * - DP with seq out_seq and length above 0
     - no slot within the slot rules
     - payload discarded, NRDY, and ERDY with NumP once the class has room

After every ACK with NumP 0, with rty set or not, the device sends ERDY once
the class has room, as after an NRDY. This includes the answers to a packet
with the wrong sequence number and to the packets of a burst that follow a
packet with an error.

A zero-length DP waits, in the table above, from its ACK until it has ended
its TRB or been discarded, and those waiting may belong to any endpoints. The
limit is three, and two for a packet of the OUT no-TRB class, so that one
place is always left for a packet of an endpoint that can drain or of
endpoint 0.

IN
--

Each IN context keeps its packets in sequence order: packets sent and not
acknowledged, packets ready in their slots, and packets being read from
memory, at most 8 in all. Let s be the ACK's seq and n its NumP.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - host sends
     - state
     - device answers
   * - ACK
     - halted
     - STALL
   * - ACK with s outside the packets sent and not acknowledged, and not the
       next unsent packet
     - not halted
     - dropped and counted
   * - ACK with rty set, s a packet sent and not acknowledged
     - not halted
     - Packets before s are acknowledged. Packet s is sent again from its slot
       on the retry lane, with eob when n is at most 1 or no later packet is
       ready or coming. The credit becomes n - 1 (0 after eob), and later
       packets are sent again on the main lane.
   * - ACK (rty clear, or rty naming the next unsent packet)
     - credit after the ACK, and a packet ready or a sent packet not yet
       acknowledged
     - Packets before s are acknowledged. DPs are sent from the next unsent
       packet, as many as the credit allows, as they become ready.
   * - ACK
     - credit after the ACK, nothing sent and not acknowledged, nothing ready
     - NRDY, which cancels the credit, and ERDY with NumP = the smaller of
       the ready packets and the max burst once a packet is ready
   * - ACK
     - no credit after the ACK
     - packets before s acknowledged, nothing sent

An ACK acknowledges every packet of its endpoint before s, and their slots are
freed. The credit after an ACK is n when every sent packet is acknowledged,
which opens a new burst. Otherwise it is 0 when the burst already ended with
eob or n is at most the number of packets still sent and not acknowledged,
and n less that number in the other cases. An IN context sends a packet only
while it has credit. A packet carries eob when the credit runs out with it, or
when it is the last ready packet and no later packet is coming. A later packet
is coming while one is being read from memory, or while the next can be
fetched at once (a TRB posted and cached, fewer than the packet limit held,
and room in its slot class).

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - host sends
     - state
     - device answers
   * - STATUS TP on endpoint 0
     - halted
     - STALL
   * - STATUS TP on endpoint 0
     - CTRL_STATUS executed since the last SETUP and since the last ACK for
       STATUS
     - ACK with seq 0 and NumP 0, ending the control transfer
   * - STATUS TP on endpoint 0
     - after the ACK that ended the control transfer, with no SETUP or
       CTRL_STATUS since
     - NRDY, and ERDY with NumP 0 when the next CTRL_STATUS executes
   * - STATUS TP on endpoint 0
     - otherwise
     - NRDY, and ERDY with NumP 0 when CTRL_STATUS executes

Packets sent
------------

.. list-table::
   :header-rows: 1
   :widths: 20 16 12 26 26

   * - packet
     - dir
     - ep
     - seq
     - nump
   * - ACK for OUT or setup
     - 0
     - endpoint
     - as in the tables above
     - as in the tables above
   * - ACK for STATUS
     - 0
     - 0
     - 0
     - 0
   * - NRDY
     - 1 for IN, else 0
     - endpoint
     - 0
     - 0
   * - ERDY
     - 1 for IN, else 0
     - endpoint
     - 0
     - as in the tables above
   * - STALL
     - 1 for an ACK, else 0
     - endpoint
     - 0
     - 0

A data packet that the block sends carries dir 1, its endpoint, its seq, eob as
stated above, setup 0 and its length. An IN TRB is sent as packets of 1,024
bytes with a short last packet, and a TRB whose length is a multiple of 1,024
ends with a full packet. A TRB of length 0 is sent as one zero-length packet.

Context 0 serves endpoint 0 in both directions. The SETUP event gives firmware
the request, the data stage uses TRBs on context 0's ring in the direction that
the setup gives, and CTRL_STATUS lets the status stage complete. A SETUP packet
starts a new control transfer, and CTRL_STATUS applies to the control transfer
in progress when it executes.

Command stream
==============

A command is a sequence of 32-bit words ended by the word with cmd_tlast high.
Word 0 holds the opcode in bits [31:28], the context in bits [27:24] and the
arguments in bits [23:0]. Bits of word 0 that the table below does not name
are ignored. Commands are executed one at a time in stream order,
each once its last word has arrived.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 66

   * - opcode
     - name
     - words
     - arguments
   * - 1
     - REG_WRITE
     - 2
     - w0[11:0] register byte offset, w1 data
   * - 2
     - REG_READ
     - 1
     - w0[11:0] offset, w0[23:16] tag. Answered by a REG_VALUE event.
   * - 3
     - EP_CONFIG
     - 4
     - w0[23:20] endpoint number, w0[19] dir, w0[18:17] type (0 control,
       2 bulk, 3 interrupt), w0[16:12] max burst - 1, w1 ring base [31:0]
       (16-byte aligned), w2 ring base [63:32], w3[3:0] ring size log2 (4 to
       12)
   * - 4
     - EP_DISABLE
     - 1
     - none
   * - 5
     - DOORBELL
     - 1
     - w0[15:0] new enqueue index, modulo the ring size
   * - 6
     - EP_HALT
     - 1
     - none. The context answers STALL until it is cleared.
   * - 7
     - EP_CLEAR_HALT
     - 1
     - none. Clears the halt and sets the sequence numbers to 0.
   * - 8
     - CTRL_STATUS
     - 1
     - context 0 only. The status stage may complete.

Context 0 is bound to endpoint 0 in both directions from reset, with a max
burst of 1. EP_CONFIG on context 0 sets only its ring, and EP_DISABLE on
context 0 disables only its ring. EP_CONFIG on any other context binds it to
one endpoint number and direction, sets its max burst and ring and enables it,
with sequence numbers at 0, its halt cleared and an empty ring. The type is
checked but not
kept, because bulk and interrupt endpoints are handled alike. EP_CONFIG on an
enabled context disables it first. EP_CONFIG and EP_DISABLE on contexts 1
and up, and EP_HALT and EP_CLEAR_HALT on any context, end the context's
packets as stated in section Where requests meet.

Refused commands
----------------

A refused command has no other effect. It is counted in ERRCOUNT[31:16], which
saturates, and answered by a CMD_ERROR event that carries the reason.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - reason
     - cause
   * - 1
     - unknown opcode (0, 9 to 15)
   * - 2
     - wrong number of words, commands longer than four words included
   * - 3
     - A register offset not in the table or not a multiple of 4. A
       REG_WRITE to EVT_ENQ, STATUS or ERRCOUNT, to EVT_BASE_LO with bits
       [3:0] set, or to EVT_SIZE outside 4 to 12. An EP_CONFIG with a ring
       size outside 4 to 12 or an unaligned ring base, or on contexts 1 and
       up with type 1 or a max burst above 16. CTRL_STATUS on a context other
       than 0. A command other than REG_WRITE and REG_READ that names a
       context at or above NUM_EP (12).
   * - 4
     - A DOORBELL to a ring that no EP_CONFIG has set. EP_DISABLE, EP_HALT or
       EP_CLEAR_HALT on an unbound context other than 0. EP_DISABLE of
       context 0 before its ring is set.
   * - 5
     - EP_CONFIG of endpoint 0 on contexts 1 and up, or of an endpoint number
       and direction bound to another context

Registers
=========

Registers are 32 bits at byte offsets, written by REG_WRITE and read by
REG_READ. A core reset sets every register to 0. Bits that the table does not
name read as 0. A REG_WRITE keeps and checks only the bits that the table
names (EVT_SIZE written as 0x14 is taken as 4).

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - offset
     - name
     - access
     - contents
   * - 0x000
     - DEVADDR
     - rw
     - [6:0] device address
   * - 0x004
     - CTRL
     - rw
     - [0] interrupt enable
   * - 0x008
     - EVT_BASE_LO
     - rw
     - [31:4] event ring base [31:4], 16-byte aligned
   * - 0x00C
     - EVT_BASE_HI
     - rw
     - event ring base [63:32]
   * - 0x010
     - EVT_SIZE
     - rw
     - [3:0] event ring size log2, 4 to 12. No event is written while it is
       outside that range, as after reset. When it is made smaller than
       EVT_ENQ with no event write in flight, the next event goes to EVT_ENQ
       modulo the new size, and EVT_ENQ keeps its old value until that
       event's write response.
   * - 0x014
     - EVT_DEQ
     - rw
     - [15:0] firmware's dequeue index, compared modulo the ring size
   * - 0x018
     - EVT_ENQ
     - ro
     - [15:0] hardware's enqueue index, below the ring size
   * - 0x01C
     - STATUS
     - ro
     - [1:0] link state, [8] event ring full
   * - 0x020
     - ERRCOUNT
     - ro
     - [15:0] dropped packets, [31:16] refused commands, both saturating

DEVADDR applies to every header that the transaction engine issues after the
REG_WRITE has executed. STATUS[1:0] is link_ustate after two equal
synchronized samples. STATUS[8] is high while EVT_SIZE is valid and
(EVT_ENQ + 1) modulo the ring size equals EVT_DEQ.

Transfer rings and TRBs
=======================

Each context has one ring of 2^n TRBs (n from the ring size, 4 to 12) at a
16-byte aligned base. TRB i lies at base + 16 x i, and indices wrap modulo the
ring size. A DOORBELL posts the TRBs from the context's current enqueue index
up to, but not including, the new one. Firmware writes the TRBs to memory
before it sends the doorbell, moves the enqueue index only forward and never
changes a posted TRB. IN and OUT on context 0 share its ring, and each TRB goes
to whichever direction takes it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [63:0]
     - buffer address, 16-byte aligned (bits [3:0] are not used)
   * - [87:64]
     - length in bytes (for IN, 0 means one zero-length packet)
   * - [96]
     - IOC: write a TRB_COMPLETE event on completion
   * - others
     - zero

TRBs are 16 bytes in memory, little endian. The block reads posted TRBs in
ring order, at most 16 per read, never across the end of the ring or a 256-byte
boundary, and keeps up to 16 of them per context. A TRB read that fails, or
is cut off by a fabric reset, stops the ring's reads, and writes an EP_ERROR
event with status 2 and the failed index. The next DOORBELL retries the
read at that index.

An IN TRB's packets are read from its buffer address plus 1,024 bytes for each
packet before. The TRB completes once the host has acknowledged its last
packet, and its TRB_COMPLETE event is written after that ACK, never before. A
retry of any packet of the TRB keeps the TRB open until the packet sent again
is acknowledged. Release 1.0 completed an IN TRB as soon as the data of its
last packet was in the packet buffer.

An OUT TRB receives packets at its buffer address plus the bytes already
written. It completes when a packet fills it, when a short packet (under 1,024
bytes) ends it, or when a packet is longer than the room left. In the last case
only the room left is written and the rest of the packet is discarded. The TRB
completes after the write responses of all its packets have returned.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - completion
     - status
     - event
   * - no error, no bytes left (IN: every packet acknowledged)
     - 0
     - TRB_COMPLETE only with IOC
   * - OUT TRB ended by a short packet with bytes left
     - 1
     - TRB_COMPLETE, also without IOC
   * - a DMA error response on any packet of the TRB
     - 2
     - TRB_COMPLETE, also without IOC
   * - a transfer of the TRB cut off by a fabric reset
     - 3
     - TRB_COMPLETE, also without IOC
   * - the TRB in progress when its ring was disabled
     - 4
     - TRB_COMPLETE, after every transfer already issued and every ACK
       already reported
   * - IN packets not acknowledged, dropped by EP_HALT, EP_CLEAR_HALT,
       EP_CONFIG, a SETUP on endpoint 0 or a link reset
     - 5
     - TRB_COMPLETE, also without IOC

An IN TRB_COMPLETE counts only acknowledged packets in its bytes. An OUT
TRB_COMPLETE with status 2 or 3 counts every byte handed to the DMA, whether
or not its write succeeded. When a
disable, halt, link reset or failed read drops IN packets that the host has
not acknowledged, whether sent, ready or still being read, one TRB_COMPLETE
names the first TRB that was not acknowledged in full and the bytes of it that
were (status 4, 5, or 2 and 3 for a failed read). After a halt, link reset or
failed read, each later TRB that had packets dropped gets one such event too,
with its own acknowledged bytes. A disable writes only its status 4 event. The ring goes on from where its reads
stopped, so firmware that needs the dropped bytes sent again disables the
ring and configures it anew from the first TRB and byte count reported. A TRB
that lost a packet ends with its event: its later packets may still be sent
after EP_CLEAR_HALT, but no event reports them. EP_DISABLE on endpoint 0 and
EP_CONFIG on an enabled endpoint report the position at the ring's disable,
and an ACK after it writes no event: halt the endpoint first where the exact
count is needed.

A DMA error or a fabric-reset cut-off on an IN packet's read halts the
endpoint. The block writes an EP_ERROR event (status 2 for a DMA error, 3 for
a cut-off) and answers STALL until EP_CLEAR_HALT, after which firmware rings
the doorbell again. The TRB_COMPLETE with the same status names the first TRB
not acknowledged in full, as above.

Event ring and events
=====================

The event ring has 2^EVT_SIZE entries of 16 bytes, and the block writes each
event at EVT_BASE + 16 x its index. EVT_ENQ advances, modulo the ring size,
when the write response of the event has returned, so an event is in memory
before EVT_ENQ shows it. It advances on a failed or cut-off write too, and the
entry is then not valid. Firmware reads events from EVT_DEQ on and writes
EVT_DEQ to hand entries back. A new EVT_BASE or EVT_SIZE applies from the next
event.

The ring holds at most 2^EVT_SIZE - 1 events. The block writes an event at
index i only while (i + 1) modulo the ring size differs from EVT_DEQ.
Otherwise the event and every event behind it wait in the block until firmware
frees an entry, so no event is lost or overwritten.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - [7:0]
     - type: 1 TRB_COMPLETE, 2 SETUP, 3 REG_VALUE, 4 CMD_ERROR, 5 EP_ERROR
   * - [11:8]
     - context
   * - [15:12]
     - status: 0 success, 1 short packet, 2 DMA error, 3 cut off by reset,
       4 dropped on disable, 5 IN packets dropped by a halt, SETUP or link
       reset
   * - [31:16]
     - TRB index (TRB_COMPLETE, EP_ERROR of a TRB read), tag in [23:16]
       (REG_VALUE), word 0 bits [31:16] (CMD_ERROR)
   * - [55:32]
     - bytes transferred (TRB_COMPLETE), register offset (REG_VALUE), reason
       (CMD_ERROR)
   * - [127:64]
     - the eight setup bytes (SETUP), the register value in [95:64]
       (REG_VALUE), word 0 in [95:64] (CMD_ERROR)

Fields that an event type does not use are zero. A CMD_ERROR carries the
context field of word 0 in [11:8].

irq is high while CTRL[0] is set, EVT_SIZE is valid and EVT_ENQ differs from
EVT_DEQ. It is driven from a fabric_clk flop after the values cross from the
core, and follows a change of either register within six fabric_clk cycles.

Full event ring
---------------

Up to four REG_VALUE or CMD_ERROR answers wait in the configuration decoder
while the commands behind them go on executing, and the event writer may hold
one more, so an EVT_DEQ write still reaches the block while the ring is full.
The answer after those holds the command stream until one leaves.
An EP_CONFIG that follows an EP_DISABLE of the same context, or that
configures an enabled context, waits until the disable's status 4 event is on
its way to the event ring, and that can wait for a full ring. Firmware that
lets the ring fill must therefore send its EVT_DEQ write before a fifth
REG_READ or refused command, and before such an EP_CONFIG.

AXI use
=======

Every transaction is INCR (awburst = arburst = 1) with 16-byte beats (awsize =
arsize = 4), at a 16-byte aligned address, of at most 64 beats, and never
crosses a 4 KB boundary. A transfer that would cross one, or that is longer
than 64 beats, is split there.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - ID
     - use
     - transactions
   * - 0
     - payload read
     - one IN packet per request, ceil(length / 16) beats from the TRB's
       buffer address + 1,024 x packet number, none for a zero-length packet
   * - 1
     - TRB read
     - 16 x count bytes from ring base + 16 x index
   * - 2
     - payload write
     - one OUT packet per request, ceil(length / 16) beats to the TRB's buffer
       address + the bytes already written
   * - 3
     - event write
     - one beat, all strobes high, at EVT_BASE + 16 x index

The block uses only ID bit 0 of a response, together with the channel, to tell
the IDs apart. Responses of one ID must return in order, and read data of IDs
0 and 1 may interleave beat by beat.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - limit
     - value
   * - payload reads held
     - 4
   * - TRB reads held
     - 2
   * - write requests waiting for their responses
     - 4 payload and 2 event writes
   * - write bursts with their address presented and data not all sent
     - 5, a payload split at 4 KB counting as two. A write address is
       presented only while fewer than four bursts have their last beat still
       to be presented on W, and one more may have its last beat there,
       waiting for axi_wready.

Read addresses are issued one request at a time as soon as the request is
taken, with payload and TRB reads in turn. Write addresses go out ahead of their
data. Write data follow the order of the write addresses, and a data beat is
sent only after its burst's address has been presented. Write data has every
strobe high except in the last beat of a write that ends inside the beat,
where the strobes of the missing bytes are low.

A response with bit 1 set (SLVERR or DECERR) on any beat ends its request with
an error, and a read still takes all its beats. A payload transfer that fails
completes its TRB with status 2. An event that reports a transfer is written
only after the write responses of that transfer's payload writes have
returned.

The block holds an address or write valid high, with its payload, until it is
accepted, in every state other than a fabric reset. It may hold axi_bready and
axi_rready low while its own buffers are full.

Resets seen at the ports
========================

Each reset input is asynchronous and active low. A pulse as short as one cycle
of its domain's clock is carried through the whole sequence. No port accepts a
transfer while the logic behind it is in reset or flushed. Words that a port
accepted between the reset's assertion and the port's close are lost in the
flush. The first access after a reset is possible once the port has closed and
the reset has ended, and a transfer offered in the first cycle in which a
ready is high again is accepted normally.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - ports
     - core_rst_n alone
     - link_rst_n alone
     - fabric_rst_n alone
   * - link_rx
     - ready low from the link_clk edge at which the close arrives until the
       core is out of reset. A packet cut off is dropped silently up to its
       last word after the port opens again, and is not counted in ERRCOUNT.
     - ready low from the first link_clk edge inside the reset until it ends.
       A packet in progress in the block is dropped and its slot freed.
     - unaffected
   * - link_tx
     - the word on the port stays until taken, a packet in progress ends with
       a word that has last and abort set (data 0, keep 0xFF), then valid
       stays low until the core is out of reset
     - valid low from the first link_clk edge inside the reset, with no abort
       word. The packets of both lanes are flushed.
     - unaffected
   * - AXI
     - No new address from the next fabric_clk edge. A valid already high is
       held with its payload until accepted. Issued write bursts complete. A
       write beat already on the port is held until accepted, and every later
       beat goes out with every strobe low. Read data and write responses are
       taken and dropped.
     - unaffected
     - every valid and ready low, and axi_wlast low, from the first
       fabric_clk edge inside the reset. Read data and write responses taken
       before that edge are used. Requests still in flight complete inside
       the block with an error.
   * - cmd
     - ready low from the next fabric_clk edge until the core is out of reset
     - unaffected
     - ready low from the first fabric_clk edge inside the reset until the
       reset has ended. Commands whose last word was taken before that edge
       execute, and a command being received is dropped whole.
   * - irq
     - low once CTRL is cleared
     - unaffected
     - low during the reset
   * - state kept
     - none
     - registers, bindings, halts, rings, events. Every context's sequence
       numbers and flow control are cleared.
     - registers, contexts, rings

After a link reset every IN packet held is discarded, and every context
expects and sends sequence number 0. OUT packets acknowledged before the reset
are kept, with their slots, and go to memory once a TRB is posted.
A context that had IN packets not
acknowledged gets a TRB_COMPLETE with status 5 for them. After a fabric reset the block writes
the events of the transfers that it cut off once AXI is usable again. A
cut-off IN read halts its endpoint, a cut-off OUT write completes its TRB with
status 3, a cut-off TRB read stops its ring until the next doorbell, and a
cut-off event write leaves its entry not valid.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - two buffer ports on one bank in one cycle
     - not visible at the ports. A port whose phase is held waits. The data
       are the same either way because a slot has one owner at a time.
   * - a retry ACK while later packets of the same endpoint are queued
     - Packets whose headers reached a lane before the reissue are sent first,
       and the host discards them. Those not yet started are dropped and sent
       again after the reissue. The host accepts each packet once, in order.
   * - retries on two endpoints
     - the link sends packets in the order their headers reached the lanes,
       and no packet is aborted for a retry
   * - host packets to several endpoints that the device answers in one
       stretch
     - The packets of one endpoint are answered in the order they arrived.
       Between endpoints the order is free: the DPs that answer an ACK TP
       for an IN endpoint, a reissue included, can leave ahead of the answers
       to packets of other endpoints that arrived before it.
   * - a doorbell during a retry on the same context
     - The retry resends the packet held in its slot, unchanged. The doorbell
       only moves the enqueue index, and new packets are prefetched behind the
       packets already held.
   * - a doorbell while a TRB read of the context is in flight
     - the read completes, and the next read continues to the new index
   * - EP_CONFIG on an enabled context
     - The ring is disabled (its status 4 event follows the work already
       issued), the new ring is loaded, then the context is flushed and bound
       anew. OUT packets that wait for a TRB at the disable, or that arrive
       between the disable and the load, are discarded and never written. A
       packet that arrives after the load and before the new binding meets
       an empty ring (OUT packets wait for a TRB, IN finds none). The load is
       not seen at the ports, so an OUT packet acknowledged while the command
       executes may take either outcome.
   * - EP_CONFIG or EP_DISABLE on context 0 with OUT packets waiting for a
       TRB
     - The packets are discarded and never written, also when a new ring of
       context 0 has TRBs.
   * - a setup packet while OUT packets of endpoint 0 wait for a TRB
     - The packets are discarded and never written. The TRBs posted for the
       new control transfer take only its own packets.
   * - EP_DISABLE on a context with packets held or in flight
     - A packet being received gets no answer and its slot is freed. Held
       packets are discarded and their slots freed. Cached TRBs and TRB reads
       in flight are dropped. Packets not yet handed to the DMA are answered
       with an error and no transfer. Transfers already issued complete on
       AXI, and the TRB in progress then completes with status 4, naming the
       first IN TRB not acknowledged in full and the bytes of it that were.
       Packets for the endpoint are then dropped and counted.
   * - EP_HALT on a context with packets held
     - held packets are discarded and their slots freed, OUT packets already
       accepted still go to memory, and every header for the endpoint taken
       after the command executes is answered with STALL. IN packets not
       acknowledged give one TRB_COMPLETE with status 5.
   * - an ACK taken at the link port while an EP_HALT of its context
       executes, or just before a link reset
     - The order inside the block is free. The ACK is counted, or answered
       STALL after the halt, or dropped by the reset, and the TRB_COMPLETE
       with status 5 names the bytes that counted.
   * - EP_HALT, EP_CLEAR_HALT, EP_DISABLE or EP_CONFIG on a context with an
       ACK taken and not yet answered (the transmit path toward the link was
       full)
     - The ACK is answered after the command executes, on the ACK's own
       endpoint number, also after EP_DISABLE or a new binding. The answer
       is STALL when the context was halted at the ACK or the command is
       EP_HALT, and NRDY otherwise. After such an NRDY on an endpoint that is
       still bound, ERDY follows once a packet is ready. Only a link reset
       drops the answer.
   * - a setup packet after an ACK for endpoint 0 IN not yet answered
     - The ACK is answered first, NRDY, or STALL while context 0 is halted,
       and the setup packet's ACK follows.
   * - a command for a context after its EP_DISABLE
     - DOORBELL, EP_DISABLE, and on contexts 1 and up EP_HALT and
       EP_CLEAR_HALT, are refused with reason 4
   * - a REG_WRITE to DEVADDR while packets arrive
     - a header issued by the transaction engine before the write executes
       is checked against the old address, and every later header against the
       new one
   * - a REG_WRITE to EVT_BASE or EVT_SIZE while events wait
     - applies from the next event written
   * - a write to EVT_DEQ while an event is written
     - irq and STATUS[8] follow the latest values of both registers. The order
       is free.
   * - events from the transaction engine, the command decoder and the TRB
       fetcher at once
     - written one at a time, one from each source in rotation. Each source's
       events keep their order, and the order between sources is free.
   * - a packet offered while its destination region is gated
     - held by the handshake rule until the region is clocked again, and never
       lost
   * - a reset during a transfer
     - as in Resets seen at the ports
