======================
usbd integration notes
======================

usbd is delivered as one hardened block in ASAP7 for the peripheral
controller SoC, which has one instance of it. Its link ports face the USB 3.2
Gen 2x2 link layer on the west, its AXI master and command stream face the
network-on-chip on the north, and the core clock enters from the SoC PLL on
the south. The SoC PLL and its supply filter sit inside the block's outline,
in a corner that the block leaves free below M5. Ports, formats and behaviour
are in the usbd interface, and the design is in the usbd specification.

These notes are for release 1.2, a new layout of release 1.1's function with
clock gates for power: a gate in each SRAM wrapper, open only in a cycle of
an access, and 1,221 gates that synthesis puts in front of register banks.
It takes the place of 1.1 with the same outline, pins, pin order, keep-out,
supply pins and mesh and the same nine macros, so a SoC floorplan made for
1.1 takes 1.2 unchanged. Inside the block five of the macros stand up to
3.7 um further west (section Estimates). The timing views, netlists, SPEF
and GDS change.
Figures in these notes come from run V4, make views on the 1.2 layout that
run F12 signed off (commit f0d8009, routed DEF md5 739f516d), unless they
name another run. The figures of release 1.1 come from run V3, make
views-1.1 on the 1.1 layout (routed DEF md5 8fc94d9e).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - outline
     - die 252.72 x 168.48 um (42,578 um2), core 248.40 x 164.16 um with its
       origin at (2.16, 2.16) um, fixed at RTL freeze from the sizing in
       section Outline of the usbd specification
   * - keep-out
     - x 189.54 to 252.72 um, y 0 to 56.16 um, the south-east quarter of the
       width and third of the height
   * - contents
     - NUM_EP = 12 endpoint contexts, 8 fakeram_256x64 and 1 fakeram_256x128,
       1,234 clock gates, 200,117 instances in the routed netlist including
       fill and taps
   * - signal routing
     - M1 to M7
   * - supply
     - VDD and VSS on the M8 and M9 mesh, with pins on M9
   * - clocks
     - core_clk, link_clk, fabric_clk and scan_clk, all asynchronous to each
       other

Keep-out
========

The keep-out is the rectangle from x = 189.54 um to the east edge and from
the south edge to y = 56.16 um. It touches the south and east edges of the
outline, so the PLL's own wires reach it across those two edges. The block
has no row, cell, pin, wire or via on M1 to M4 or on V0 to V4 there. Above
it, the block's M5 to M7 straps, its M8 and M9 mesh and signal wires on M5 to
M7 pass over the keep-out, so the PLL must allow for the block's wires and
supply on M5 and above.

The PLL is placed inside the block's outline in the keep-out and is routed on
M1 to M4. Its output reaches core_clk at x = 183.18 um on the south edge,
6.36 um west of the keep-out. The PLL's supply filter sits in the keep-out as well and
takes its supply from outside the block, because every supply shape of the
block over the keep-out is on M5 or above.

The abstract LEF opens the keep-out on M1 to M4, on V0 to V4 and on the
implant layers, and blocks every other place and layer. The views' read-back
shows that the GDS has no shape on those layers inside the keep-out.

Pins and sides
==============

.. list-table::
   :header-rows: 1
   :widths: 10 46 8 8 28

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
     - AXI write, write response and read address channels (axi_aw*,
       axi_w*, axi_b*, axi_ar*)
     - 321
     - M5
     - west of the TRB cache
   * - north
     - AXI read channel (axi_r*), cmd_*, irq, fabric_clk, fabric_rst_n
     - 175
     - M5
     - east of the TRB cache
   * - south
     - core_clk, core_rst_n, scan_clk, test_mode, scan_en, scan_in[7:0],
       scan_out[7:0]
     - 21
     - M5
     - between the clock entry and the keep-out, core_clk first
   * - east
     - none
     - 0
     -
     -

Signal pins are 0.024 um wide and 0.084 um deep on the edge. core_clk enters
in the 10.8 um clock entry between the south banks and the keep-out, so the
PLL output has the shortest path to the block's root.

The abstract has the west pins from y = 16.91 to 103.98 um and the south pins
from x = 183.18 to 189.04 um. On the north edge, the 321 pins west of the TRB
cache run from x = 2.22 to 136.14 um and the 175 east of it from x = 153.13
to 250.48 um.

Supply
======

VDD and VSS each have 12 pins on M9. Each is a stripe 1.6 um wide that runs
from y = 2.151 um to y = 166.329 um. The stripes repeat every 21.6 um for
each net, with VDD at x = 8.56 + 21.6 n um and VSS at x = 5.36 + 21.6 n um
(left edges, n = 0 to 11). The abstract blocks M9 over the whole outline, so
the SoC runs no M9 wire of its own across the block. The SoC grid lands on
the stripes from above, through V9 from its Pad-layer straps or bumps.

The block's IR drop limit and its budget are in section Power grid and IR
drop of the usbd specification, counted from these pins. The drop in the
SoC's grid up to the pins is outside that budget, and the SoC's own limit
must allow for both, because the drops add. In sign-off run F12 the block's
static drop was 0.61% on either rail (4.3 mV at worst), against 1.32% on
VDD in release 1.1.

Power
=====

On the workload run of the testbench at TT, release 1.2 draws 26.10 mW in
run F12, against 66.48 mW for release 1.1. Each SRAM clock now runs only in
the cycles of an access, 0.9% (TRB cache) to 7.5% (banks) of them, and the
register-bank gates are open in 3.3% of the cycles on average. The split
comes from ``make power-report`` on F12, and on run F10 for release 1.1
(run PW1):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - kind
     - 1.2 (mW)
     - 1.1 (mW)
   * - macro clock pins (estimate)
     - 1.79
     - 22.34
   * - macros, the rest: fixed power, leakage and other pins (estimate)
     - 12.79
     - 12.80
   * - sequential
     - 4.67
     - 20.25
   * - clock tree, with the clock gates
     - 5.74
     - 9.67
   * - combinational
     - 0.93
     - 1.31
   * - standard-cell leakage
     - 0.18
     - 0.10
   * - total (estimate)
     - 26.10
     - 66.48
   * - standard cells, all but the macros
     - 11.53
     - 31.34

The macro figures rest on the kit's abstract views of the macros and are
estimates. The views charge the same energy on every clock edge whatever
the chip enable says, and the fixed macro powers come from section Power
grid and IR drop of the usbd specification. The saving at the macro clock
pins (20.55 mW) is an upper bound, because a compiled SRAM may already gate
its own clock on its chip enable, and then that part of the saving would
not appear on silicon. The standard cells' figure does not rest on the macro
views.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 56

   * - clock
     - source
     - period
     - relation
   * - core_clk
     - SoC PLL
     - 0.888 ns
     - asynchronous to link_clk and fabric_clk
   * - link_clk
     - link layer
     - 3.2 ns
     - asynchronous to core_clk and fabric_clk
   * - fabric_clk
     - network-on-chip
     - 1.25 ns
     - asynchronous to core_clk and link_clk
   * - scan_clk
     - test controller
     - 10 ns
     - used in shift mode only, where it drives every register

The block selects scan_clk at each root itself while test_mode is high, and
gates its regions, its SRAM clocks and its register banks itself, so the SoC
supplies each clock at its pin and nothing more. No clock is divided or forwarded at the boundary. Signals cross
between the functional clocks only through the block's own synchronizers and
asynchronous FIFOs, so the SoC needs no phase relation between them.

The clock trees inside the block, from the clock report of the views (late
arrivals with the 5% derate, over every register and SRAM clock pin):

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 14 18 14

   * - clock
     - mode
     - insertion SS (ps)
     - skew SS (ps)
     - insertion FF (ps)
     - skew FF (ps)
   * - core_clk
     - func
     - 327.2 (1.1: 318.2)
     - 32.4 (35.8)
     - 209.6 (203.1)
     - 25.8 (26.1)
   * - link_clk
     - func
     - 193.7 (204.9)
     - 12.5 (11.5)
     - 124.4 (138.4)
     - 9.5 (11.1)
   * - fabric_clk
     - func
     - 198.5 (176.3)
     - 17.8 (8.1)
     - 126.5 (109.9)
     - 16.1 (6.9)
   * - scan_clk
     - shift
     - 327.4 (345.4)
     - 38.6 (37.1)
     - 212.9 (225.4)
     - 29.7 (34.0)

The figures in brackets are release 1.1's (run V3). The report of V4 reads
the parasitics that sign-off extracted in run F12, so its figures are F12's.
The core_clk and scan_clk figures include the SRAM clock pins and are
estimates. The latest core_clk arrival is in the buffer banks region.
scan_clk reaches the core_clk root mux straight from its root buffer, so its
insertion delay at SS is 0.2 ps above core_clk's and 22.6 ps inside the
350 ps limit. By region, in the func mode:

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 15 12 15 12

   * - clock
     - region
     - sinks
     - insertion SS (ps)
     - skew SS (ps)
     - insertion FF (ps)
     - skew FF (ps)
   * - core_clk
     - link
     - 3,276
     - 321.6 (296.7)
     - 19.3 (8.8)
     - 206.2 (190.8)
     - 17.3 (7.1)
   * - core_clk
     - buffer banks (estimate)
     - 1,550
     - 327.2 (297.7)
     - 27.6 (8.5)
     - 209.6 (194.1)
     - 21.5 (10.4)
   * - core_clk
     - transaction and TRB (estimate)
     - 7,196
     - 325.9 (318.2)
     - 24.1 (29.3)
     - 208.8 (203.1)
     - 22.9 (19.6)
   * - core_clk
     - DMA
     - 3,618
     - 323.7 (293.8)
     - 20.8 (11.3)
     - 207.3 (188.5)
     - 17.1 (11.5)
   * - core_clk
     - ungated
     - 727
     - 319.0 (304.4)
     - 24.2 (11.9)
     - 199.5 (192.2)
     - 15.8 (8.6)
   * - link_clk
     - link
     - 1,577
     - 193.7 (204.9)
     - 12.5 (11.5)
     - 124.4 (138.4)
     - 9.5 (11.1)
   * - link_clk
     - ungated
     - 16
     - 189.3 (198.7)
     - 1.1 (1.1)
     - 122.0 (130.8)
     - 1.1 (1.1)
   * - fabric_clk
     - DMA
     - 1,887
     - 196.8 (176.2)
     - 12.6 (7.7)
     - 125.7 (109.9)
     - 12.4 (6.1)
   * - fabric_clk
     - ungated
     - 673
     - 198.5 (176.3)
     - 17.8 (8.1)
     - 126.5 (108.8)
     - 16.1 (5.8)

The regional gates' enables meet setup at their own gates by 381.8 ps at
worst (u_gate_link at SS, 1.1: 393.7 ps at the DMA gate), and 95.6% of the
core_clk registers sit behind a regional gate (15,631 of 16,358), as in 1.1.
Below the regional gates the report lists the new gates by level, clock and
region, with what each group clocks and its worst enable slack against the
gate's own clock arrival:

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 10 18 10 10

   * - level
     - clock
     - region
     - gates
     - behind them
     - worst slack SS (ps)
     - worst slack FF (ps)
   * - macro
     - core_clk
     - buffer banks
     - 8
     - 8 SRAM clock pins
     - 502.1
     - 678.8
   * - macro
     - core_clk
     - transaction and TRB
     - 1
     - 1 SRAM clock pin
     - 584.5
     - 716.9
   * - register bank
     - core_clk
     - link
     - 231
     - 3,093 flops
     - 88.4
     - 437.7
   * - register bank
     - core_clk
     - buffer banks
     - 90
     - 1,368 flops
     - 101.8
     - 437.0
   * - register bank
     - core_clk
     - transaction and TRB
     - 420
     - 5,643 flops
     - 88.9
     - 423.7
   * - register bank
     - core_clk
     - DMA
     - 230
     - 3,404 flops
     - 142.7
     - 455.0
   * - register bank
     - core_clk
     - ungated
     - 41
     - 556 flops
     - 297.8
     - 570.2
   * - register bank
     - link_clk
     - ungated
     - 81
     - 1,114 flops
     - 2,458.3
     - 2,836.2
   * - register bank
     - fabric_clk
     - ungated
     - 128
     - 1,662 flops
     - 568.1
     - 896.3

The macro gates are ICGx5 cells and the register-bank gates ICGx2, both
SLVT. 16,840 flops sit behind a register-bank gate. The 980 gates in gated
regions each sit under their region's gate, the 250 on link_clk, fabric_clk
and the ungated branch stand alone, and every one of the 1,234 gates,
regional gates included, takes its test enable from scan_en.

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

Every port is registered inside the block, and no path runs from an input
port to an output port. The reset inputs are asynchronous and each is
released inside the block through a two-stage synchronizer.

At the block's pins each budget moves by the clock's arrival inside the
block, as sign-off times it with the derates. An input delay grows by the
late arrival at its reference register for setup and by the early arrival
for hold. An output delay shrinks by the mean arrival over the clock's
registers, because the credit for the clock path that an output's register
shares with the reference register about cancels the derate there. The
arrivals in run V4 were (link_clk's are 7.4 to 11.7 ps earlier than in
release 1.1, fabric_clk's 7.9 to 20.1 ps later):

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 22 20

   * - corner
     - clock
     - inputs, setup (ps)
     - inputs, hold (ps)
     - outputs (ps)
   * - SS
     - link_clk
     - 174.4
     - 144.8
     - 159.3
   * - SS
     - fabric_clk
     - 176.6
     - 145.3
     - 160.9
   * - TT
     - link_clk
     - 134.9
     - 113.1
     - 123.7
   * - TT
     - fabric_clk
     - 135.0
     - 112.0
     - 123.3
   * - FF
     - link_clk
     - 114.0
     - 96.1
     - 105.1
   * - FF
     - fabric_clk
     - 112.0
     - 93.5
     - 103.9

The scan ports' budgets count from scan_clk's pin, which reaches no register
in the func mode, so they do not move.

The timing views of 1.2 have the arcs and checks of 1.1, port for port, but
their values move with the new layout (``python3 scripts/views/compare.py``
on the results folders of both releases). Read at 20 ps of transition on
the clock and data pins and 10 fF on the outputs, the port arcs of V4 span
the following (1.1's in brackets):

.. list-table::
   :header-rows: 1
   :widths: 26 18 28 28

   * - ports
     - arc
     - SS (ps)
     - FF (ps)
   * - link inputs
     - setup
     - 14.8 to 532.0 (30.2 to 606.5)
     - -17.6 to 241.3 (-15.6 to 278.8)
   * - link inputs
     - hold
     - 29.7 to 78.7 (16.9 to 54.7)
     - 43.2 to 67.4 (45.6 to 65.7)
   * - link outputs
     - clock to output
     - 311.9 to 545.7 (325.4 to 693.8)
     - 179.9 to 285.5 (192.1 to 359.8)
   * - AXI and command inputs
     - setup
     - -25.4 to 221.1 (-31.2 to 289.7)
     - -35.6 to 101.7 (-32.5 to 125.6)
   * - AXI and command inputs
     - hold
     - 46.2 to 108.4 (-0.1 to 89.4)
     - 40.5 to 82.1 (23.0 to 66.8)
   * - AXI, command and irq outputs
     - clock to output
     - 307.5 to 421.3 (297.1 to 418.4)
     - 175.2 to 224.8 (165.4 to 213.2)

The earliest link output thus comes 13.5 ps sooner at SS and 12.2 ps sooner
at FF than in 1.1, and the earliest AXI output about 10 ps later. The clock
tree arcs put link_clk 10 to 19 ps earlier, fabric_clk 5 to 22 ps later and
core_clk 9 to 13 ps later than in 1.1 at SS. The minimum period at SS is
859.8 ps for core_clk (1.1: 880.3), 963.8 ps for link_clk (1,009.2) and
847.8 ps for fabric_clk (884.1). Input pins present at most 5.02 fF at SS
(1.1: 7.80), apart from scan_en with 8.50 fF (4.12), and output pins at most
7.07 fF (9.24). The clock pins present 2.50 to 2.60 fF, and scan_clk
2.90 fF (4.98).

Resets
======

Each of core_rst_n, link_rst_n and fabric_rst_n is asserted asynchronously,
may be asserted alone at any time and needs no sequencing against the others.
A pulse of one cycle of its domain's clock is enough. Each is released inside
the block through a two-stage synchronizer, and the logic behind it takes a
synchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - sequence
     - effect
   * - core_rst_n
     - The block closes the link and fabric ports at their own clock edges,
       waits until both are quiet, then resets the core for at least 8 core
       cycles. The ports open two or three of their own cycles after the core
       leaves reset.
     - Every core register is reset and every register of the block's map
       reads 0, so no state is kept. link_clk and fabric_clk must run during
       the reset.
   * - link_rst_n
     - The link ports close at the first link_clk edge inside the reset. The
       core flushes the link crossings, and the ports open when the reset
       ends.
     - The link's work ends, its slots are freed and every context's sequence
       numbers return to 0. Registers, bindings, halts, rings and events are
       kept.
   * - fabric_rst_n
     - Every AXI valid and ready falls at the first fabric_clk edge inside the
       reset, and cmd_tready stays low. The core flushes the fabric crossings
       and completes every cut-off request with an error.
     - A command being received is dropped. Registers, contexts and rings are
       kept.

Section Resets seen at the ports of the usbd interface gives the state of
every port in each case, and section Resets of the usbd specification the
sequence in full.

The block has no bus reset input of its own. A USB hot or warm reset must
reach it as link_rst_n, after which firmware configures the endpoints again.
Entering U3 changes no state.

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

Test
====

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - mode
     - test_mode
     - scan_en
     - behaviour
   * - func
     - 0
     - 0
     - Each root takes its own clock from its pin. The regional, macro and
       register-bank gates follow their enables, and every flop takes its
       functional input.
   * - shift
     - 1
     - 1
     - scan_clk drives every register and SRAM clock pin through the three
       root muxes. Every clock gate is open, as each takes its test enable
       from scan_en, every flop takes its scan input, and the reset
       synchronizers are held released, so the logic behind them stays out of
       reset.

test_mode is a static input. The block has full scan with eight chains: six
on core_clk, one on link_clk and one on fabric_clk, and no chain crosses a
clock domain. In the final netlist of 1.2 the six core_clk chains (0 to 5)
hold 2,747, 2,719, 2,721, 2,717, 2,720 and 2,732 registers (2,726 each in
release 1.1), the link_clk chain 1,591 and the fabric_clk chain 2,558,
20,505 in all, so one load takes 2,747 scan_clk cycles. ``make scan-shift``
shifted through all eight in run F12.
The SRAM macros are not in the chains, and the block has no memory built-in
self-test.

Hand-off views
==============

``make views`` builds every view of release 1.2 from its routed database
into build/usbd-1.2/views/, then reads each one back as an integrator's
tools would and stops on an error. The views are built, not kept in the
repository. Those of release 1.1 come from ``make views-1.1`` in the tree of
commit d41b2ac, and scripts/views/compare.py lists what differs between the
views of two releases.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - contents
   * - usbd.gds
     - the routed block with the kit's cells merged in, one top cell, the die
       on the kit's BOUNDARY layer and only the kit's layers. The SRAM macros
       are named cells without drawn content.
   * - usbd.lef
     - outline, pins on their edges and layers, VDD and VSS on M9,
       obstructions over the whole outline on every layer that the block
       uses, except the keep-out below M5, and the antenna gate and
       diffusion areas of every signal pin
   * - usbd_func_SS.lib, usbd_func_TT.lib, usbd_func_FF.lib
     - timing of the func mode at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
       FF (0.77 V, 0 C), each written in a session of its own with only its
       corner loaded, from constraints without outside drivers, with the
       sign-off's derates in the setup and hold checks
   * - usbd_func_SS.sdc, usbd_func_TT.sdc, usbd_func_FF.sdc
     - the func mode's constraints at the block's pins for the Liberty view
       of the same corner, with the budgets moved by that corner's clock
       arrivals
   * - usbd_func.sdc, usbd_shift.sdc
     - each mode's constraints as read on the final layout with its
       parasitics, every value written out. Each port budget names its
       reference register.
   * - usbd_synth.v
     - the synthesized netlist, with the scan ports and the register-bank
       clock gates but no chains
   * - usbd.v, usbd_power.v
     - the final routed netlist with the scan chains stitched, without and
       with VDD and VSS connections
   * - usbd.spef
     - parasitics of the routed block
   * - usbd_clocks.rpt
     - the clock report, in both modes at SS and FF, with the regional gates
       and the gates below them
   * - usbd_readback.rpt
     - the verdicts of the read-back

The kit has one extraction rule set, which sign-off uses at SS, TT and FF
alike, so one SPEF serves every corner.

The Liberty views carry no exception with -through or -to, and a bound that
ignores clock latency (the func mode's bound on scan_in) cannot be expressed
in them, so the view shows up to 265 ps more slack on scan_in than the
netlist does at SS (run V4, 242 ps in V3). These paths are not used in the
func mode.

The read-back checks the following:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - check
   * - GDS and LEF
     - one top cell named usbd, its boundary equal to the LEF outline, every
       layer one of the kit's, every drawn shape under an obstruction or pin
       of its layer, the block's pin shapes equal to the LEF pins, and the
       keep-out open below M5
   * - netlists
     - each links against the kit's and the block's LEF, and its ports equal
       the LEF pins in name and direction
   * - antenna areas
     - the abstract read with OpenROAD's LEF reader gives ANTENNAGATEAREA and
       ANTENNADIFFAREA on every signal pin, the gate area is positive on
       every pin whose net in the final netlist reaches a cell input, and the
       diffusion area on every pin whose net has a cell output
   * - Liberty
     - a one-instance wrapper is timed with the view, its port constraints
       and the sign-off's cell derates on the instance at each corner. Every
       port that the final netlist times has setup and hold checks through
       the view and no other port has one, and each slack is within 10 ps of
       the netlist's at the same corner with the derates. Every setup and
       hold table of the view lies above that of the view written without
       derates in the same session, and every delay and slew table equals
       it.
   * - constraints
     - each mode's file reads on the final netlist with its SPEF in a session
       without the sign-off command's files, matches every object, calls no
       helper, and leaves no clock missing and, in the func mode, no endpoint
       unconstrained

On the views of run V4 (release 1.2) every check passed, 48 PASS lines and
no FAIL, and the clock report that make views writes after them added 84
PASS lines and no FAIL. The Liberty slacks came within 5.6 ps of the
netlist's at SS, 4.5 ps at TT and 4.5 ps at FF, where the view gives more
slack than the netlist (the hold slack of axi_awaddr[40] at SS and of
axi_wvalid at TT, the setup slack of axi_awaddr[27] at FF). The constraints
read on the final netlist gave a worst setup slack of 28.7 ps and a worst
hold slack of 29.7 ps at SS in the func mode, with the derates. make
views-spoiled failed each of its seven read-backs on its spoiled copy: the
view written without derates, read back in place of the derated one, missed
the netlist's slack by up to 39.7 ps (scan_in[4] hold) and none of its
checks lay above those written without derates; the view without the checks
at link_rx_valid lacked both of them; the abstract without the gate area of
link_rx_valid failed the antenna read-back; and the abstract without its M2
obstruction, the renamed port, the unknown port and the unexpanded helper
each failed their own read-back.

On the views of run V3 (release 1.1) every check passed as well, 48 PASS
lines. The Liberty slacks came within 8.2 ps of the netlist's at SS, 6.9 ps
at TT and 6.6 ps at FF, each the hold slack of a link_tx_data output, where
the view gave less slack than the netlist.

In shift mode the open-source timer passes no clock edge through a clock
gate whose test enable is held high, so the shift constraints' read-back does
not count unconstrained endpoints. Sign-off times those registers.

Derates
=======

Sign-off times the block with the derates of its func constraints: 0.95
early and 1.05 late on every cell and net delay, and 0.90 and 1.10 on the
SRAM macros, which have only a typical view. The timing views are written
from the block analysed with these derates, but the model writer takes them
into the views' checks only and writes every delay and slew table as
without them:

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - arcs of the view
     - derate in the view
     - derate that the SoC adds
   * - setup and hold checks at the inputs, minimum pulse width and
       minimum period at the clock pins
     - the sign-off's
     - none
   * - clock pin to output, early and late
     - none
     - 0.95 early, 1.05 late
   * - clock tree arcs of core_clk, link_clk and fabric_clk
     - none
     - 0.95 early, 1.05 late

The SoC therefore sets the cell derates on the usbd instance (u_usbd in the
lines below) and no check derate on it::

    set_timing_derate -early 0.95 -cell_delay [get_cells u_usbd]
    set_timing_derate -late 1.05 -cell_delay [get_cells u_usbd]

A derate on the instance takes precedence over a global one in OpenSTA, so
these two lines hold whatever derate the SoC gives its own cells.

Run V4 wrote each corner's view twice in one session, with and without the
derates, each corner in a session of its own. In the derated views the 1,031
setup and hold tables lie above those written without derates, by 11.5 to
48.1 ps at SS, 8.5 to 34.0 ps at TT and 6.8 to 25.8 ps at FF, and the 2,972
delay and slew tables are equal to them at every corner (run V3 on 1.1:
10.2 to 47.6, 7.6 to 33.7 and 6.2 to 25.8 ps).

Antenna areas
=============

The kit's cell LEFs give no antenna areas and its technology LEF no antenna
rules, so the abstract's areas are derived from the kit's cell netlists and
layouts. Each signal pin of the abstract gives the sum over every cell pin
on its net inside the block of the following:

* ANTENNAGATEAREA: the gate area of the transistors whose gate the cell pin
  is, as w x l of the kit's cell netlist. w is the fin count times the
  27 nm fin pitch, so w x l is the drawn area of the gate over the fins.
* ANTENNADIFFAREA: the source and drain area that the cell pin reaches in
  the kit's cell layout, that is the active area between gates joined to
  the pin through the trench contact (SDT) and the local interconnect
  (LISD and LIG).

Only the cells' outputs reach diffusion, so ANTENNADIFFAREA is that of the
net's driver inside the block. The same layout extraction finds exactly the
netlist's gate area on each of the 2,706 signal pins of the kit's 627 cells
of the three threshold voltages, and make views stops if it does not.
Neither area includes the block's own wire from the pin to its cells, and
the abstract gives no partial metal area, so the SoC's check counts the
SoC's wires only. The SoC's antenna ratios come from its own rules.

.. list-table::
   :header-rows: 1
   :widths: 46 10 22 22

   * - pins (run V4)
     - count
     - ANTENNAGATEAREA (um2)
     - ANTENNADIFFAREA (um2)
   * - inputs read inside the block
     - 266
     - 0.00216 to 0.01728
     - 0
   * - outputs
     - 398
     - 0
     - 0.005508
   * - inputs read by nothing (axi_bid[3:1], axi_bresp[0], axi_rid[3:1],
       axi_rresp[0], link_rx_keep[0])
     - 9
     - 0
     - 0

255 of the inputs have 0.00216 um2, the gate of one input buffer (257 in
release 1.1). Every output has 0.005508 um2, the diffusion of the BUFx2 that
drives it, where two outputs of 1.1 had 0.009558 um2. scan_en has the
largest gate area. The pins with neither area are those of 1.1.

Estimates
=========

The nine macros come from the kit as abstract views: a LEF with pins and
obstructions on M1 to M4, and Liberty at a typical corner only. The kit has no
layout for them, so the block's GDS holds them as named cells without drawn
content, and the SoC needs real memories of the same outline and pins in
their place. Five of them stand further west than in release 1.1, because
the floorplan widens the channel between the two banks of each facing pair
for the registers that the gated wrappers put on the macro pins:
u_buf.gen_bank[0].u_bank.u_ram by 3.696 um and the banks 1, 2, 4 and 6 by
1.824 um. Banks 3, 5 and 7 and the TRB cache keep their places.

Every figure that rests on these views is an estimate:

* the timing of paths into and out of the macros, which are timed at SS and
  FF with the typical tables and the added derate of section Memories of the
  usbd specification
* the clock insertion delay and skew of any group that holds an SRAM clock
  pin (core_clk and scan_clk as a whole, the buffer banks and the transaction
  and TRB regions)
* the block's power figure, the macros' share of it and the saving of the
  macro gates, and the IR drop, which take the macro views' clock energy and
  the fixed macro powers of section Power grid and IR drop of the usbd
  specification

No arc of the Liberty views passes through a macro, because every port is
registered in standard cells.
