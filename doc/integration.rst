======================
usbd integration notes
======================

usbd is delivered as one hardened block in ASAP7 for the peripheral
controller SoC, which has one instance of it. Its link ports face the USB 3.2
Gen 2x2 link layer on the west, its AXI master and command stream face the
network-on-chip on the north, and the core clock enters from the SoC PLL on
the south. Ports, formats and behaviour are in the usbd interface,
and the design is in the usbd specification.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - value
   * - outline
     - die 252.72 x 168.48 um (42,578 um2), core 248.40 x 164.16 um with its
       origin at (2.16, 2.16) um, fixed at RTL freeze from the sizing in
       section Floorplan of the usbd specification
   * - keep-out
     - south-east corner, one quarter of the width by one third of the
       height, for the SoC PLL and its supply filter
   * - contents
     - NUM_EP = 12 endpoint contexts, 8 fakeram_256x64 and 1 fakeram_256x128
   * - signal routing
     - M1 to M7
   * - supply
     - VDD and VSS on the M8 and M9 mesh, with pins on M9
   * - clocks
     - core_clk, link_clk, fabric_clk, scan_clk, all asynchronous to each other

Keep-out
========

The south-east corner of the outline is reserved for the SoC PLL and its
supply filter. The block places no cell there and routes nothing below M5 over
it. The block's abstract leaves that corner open on M1 to M4 so that the SoC
can place the PLL inside the outline.

Pins and sides
==============

.. list-table::
   :header-rows: 1
   :widths: 14 50 10 10 16

   * - edge
     - pins
     - count
     - layer
     - place
   * - west
     - link_rx_*, link_tx_*, link_ustate[1:0], link_clk, link_rst_n
     - 156
     - M4
     - middle 80% of the edge
   * - north
     - axi_*
     - 458
     - M5
     - west of the TRB cache
   * - north
     - cmd_*, irq, fabric_clk, fabric_rst_n
     - 38
     - M5
     - east of the TRB cache
   * - south
     - core_clk, core_rst_n, scan_clk, test_mode, scan_en, scan_in[7:0],
       scan_out[7:0]
     - 21
     - M5
     - in the clock entry just west of the keep-out

core_clk enters in the 10.8 um clock entry between the south banks and the
keep-out, so the PLL output has the shortest path to the block's root. The
east edge has no pins.

Clocks
======

The clocks, their periods and the registers they drive are listed in section
Clocks, modes and regions of the usbd specification. core_clk comes from the
SoC PLL, link_clk from the link layer, fabric_clk from the network-on-chip and
scan_clk from the test controller. The block selects scan_clk at each root
itself while test_mode is high and gates its regions itself, so the SoC
supplies each clock at its pin and nothing more. No clock is divided or
forwarded at the boundary, and the insertion delay and skew inside the block
are bounded as section Clock trees of the usbd specification states.

Port timing
===========

Budgets count from the mean clock arrival at the port registers inside the
block. Every input is taken as driven by a BUFx2_ASAP7_75t_R and every output
loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 16 18 16 16

   * - ports
     - mode
     - clock
     - input delay
     - output delay
   * - link_rx_*, link_tx_*, link_ustate
     - func
     - link_clk, 3.2 ns
     - 1.44 ns
     - 1.28 ns
   * - axi_*, cmd_*, irq
     - func
     - fabric_clk, 1.25 ns
     - 625 ps
     - 625 ps
   * - every port
     - shift
     - scan_clk, 10 ns
     - 4 ns
     - 4 ns

Every port is registered inside the block, and no path runs from an input port
to an output port. The reset inputs are asynchronous and each is released
inside the block through a two-stage synchronizer.

Resets
======

Each of core_rst_n, link_rst_n and fabric_rst_n may be asserted alone at any
time and needs no sequencing against the others. Section Resets seen at the
ports of the usbd interface gives the shortest pulse and the state of every
port in each case. A core reset closes the link and fabric ports at their own
clock edges before the core logic resets, so link_clk and fabric_clk must run
during it.

The block has no bus reset input of its own. A USB hot or warm reset must
reach it as link_rst_n, which ends the link's work, frees its slots and sets
every context's sequence numbers to 0, after which firmware configures the
endpoints again. Entering U3 changes no state.

Firmware
========

After a core reset every register is 0, so no event is written until EVT_SIZE
holds a size of 4 to 12, and firmware sets EVT_BASE_LO, EVT_BASE_HI, EVT_SIZE
and CTRL before it configures any endpoint. After a fabric reset an IN
endpoint whose read was cut off answers STALL until EP_CLEAR_HALT, and a ring
whose TRB read was cut off reads no more TRBs until its next DOORBELL, so
firmware clears those halts and rings those doorbells again. Firmware that lets
the event ring fill follows the rule of section Full event ring of the usbd
interface.

Link-paced rate
===============

The link ports move one 64-bit word per link_clk cycle, 2.5 GB/s in each
direction. A 1,024-byte payload takes 409.6 ns on the link, which is 461
core_clk cycles, and its two header words add 6.4 ns. The buffer and AXI are
faster (section Throughput of the usbd specification), so the link ports set
the block's sustained rate, one 1,024-byte packet per 409.6 ns in each
direction. The DMA side shows the buffer's rate only in bursts, when packets
have queued in the buffer.

At the link's full rate the network-on-chip must carry about 2.5 GB/s of
payload in each direction, plus 16 bytes per TRB read and 16 bytes per event.

SRAM views
==========

The nine macros come from the kit as abstract views: a LEF with pins and
obstructions on M1 to M4, and Liberty at a typical corner only. The kit has no
layout for them, so the block's GDS holds them as named cells without drawn
content, and the SoC needs real memories of the same outline and pins in their
place.

Every timing and power figure that rests on these views is an estimate. Paths
into and out of the macros are timed at SS and FF with the typical tables and
the added derate of section Memories of the usbd specification, and the IR
analysis takes the fixed macro powers of its section Power grid and IR drop.
The block's power figure and the timing arcs of its Liberty views that pass
through a macro are marked as estimates wherever they are reported.

Supply and IR drop
==================

VDD and VSS reach the block on the M9 stripes of its mesh. The block's IR
drop limit and its budget are in section Power grid and IR drop of the usbd
specification, counted from those pins. The drop in the SoC's grid up to
the block's pins is outside that budget, and the SoC's own limit must allow for
both, because the drops add.

Test
====

The block has full scan with eight chains: six on core_clk, one on link_clk
and one on fabric_clk, and no chain crosses a clock domain. Shift runs at
scan_clk with test_mode and scan_en high, and scan_en also opens every regional
clock gate. test_mode holds every reset synchronizer released, so the logic
behind it stays out of reset during scan. One load takes one scan_clk cycle per
register of the longest chain. The SRAM macros are not in the chains, and the
block has no memory built-in self-test.

Hand-off views
==============

The Makefile builds every hand-off view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - contents
   * - GDS
     - the routed block, with the macros as named cells
   * - LEF
     - outline, pins on their edges and layers, obstructions, and the
       keep-out open below M5
   * - Liberty
     - the block's timing at SS (0.63 V, 100 C), FF and typical, in the func
       mode. Arcs through the macros are estimates.
   * - netlist
     - the routed Verilog netlist, with scan chains stitched
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - constraints for the func and shift modes, arranged by clock and
       interface
