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

These notes are for release 1.1, the functional ECO of release 1.0 that
completes an IN TRB on the host's ACK. Its outline, pins, pin order, macros,
keep-out, supply grid and clock trunks are those of release 1.0, so a SoC
floorplan made for 1.0 takes 1.1 unchanged; the timing views, netlists,
SPEF and GDS change. Figures in these notes come from run V3, make views-1.1
on the 1.1 layout of commit 474af47 (the routed DEF that run F10 signed
off), unless they name another run. Run V2 was make views on the 1.0 layout.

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
       245,826 instances in the routed netlist including fill and taps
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
must allow for both, because the drops add.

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
gates its regions itself, so the SoC supplies each clock at its pin and
nothing more. No clock is divided or forwarded at the boundary. Signals cross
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
     - 318.2 (1.0: 297.3)
     - 35.8 (15.2)
     - 203.1 (193.7)
     - 26.1 (16.8)
   * - link_clk
     - func
     - 204.9 (199.7)
     - 11.5 (11.4)
     - 138.4 (134.3)
     - 11.1 (11.0)
   * - fabric_clk
     - func
     - 176.3 (176.3)
     - 8.1 (8.1)
     - 109.9 (109.9)
     - 6.9 (6.9)
   * - scan_clk
     - shift
     - 345.4 (325.1)
     - 37.1 (17.3)
     - 225.4 (220.1)
     - 34.0 (28.9)

The figures in brackets are release 1.0's (run F6). The core_clk and
scan_clk figures include the SRAM clock pins and are estimates. The latest
core_clk arrival is at a flop that the ECO added to a leaf of the
transaction and TRB region's gate, and that region's spread (29.3 ps) is
most of the skew; scan_clk reaches the same flop through its root mux, so
its insertion delay at SS is 4.6 ps inside the 350 ps limit. The report also
gives each region, each regional gate's enable slack (worst 393.7 ps, the
DMA gate at SS) and the share of core_clk registers behind the gates (95.6%,
15,631 of 16,358).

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
arrivals in run V3 were (fabric_clk's equal run V2's on 1.0; link_clk's are
3.6 to 5.7 ps later than there):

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
     - 181.8
     - 156.5
     - 170.7
   * - SS
     - fabric_clk
     - 156.5
     - 133.3
     - 144.4
   * - TT
     - link_clk
     - 142.8
     - 123.6
     - 135.0
   * - TT
     - fabric_clk
     - 119.3
     - 101.9
     - 109.9
   * - FF
     - link_clk
     - 122.1
     - 106.2
     - 116.2
   * - FF
     - fabric_clk
     - 99.7
     - 85.6
     - 91.9

The scan ports' budgets count from scan_clk's pin, which reaches no register
in the func mode, so they do not move.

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
     - Each root takes its own clock from its pin. The regional gates follow
       their enables, and every flop takes its functional input.
   * - shift
     - 1
     - 1
     - scan_clk drives every register through the three root muxes. Every
       regional gate is open, every flop takes its scan input, and the reset
       synchronizers are held released, so the logic behind them stays out of
       reset.

test_mode is a static input. The block has full scan with eight chains: six
on core_clk, one on link_clk and one on fabric_clk, and no chain crosses a
clock domain. The six core_clk chains hold 2,726 registers each (2,559 at
most in release 1.0), the link_clk chain 1,591 and the fabric_clk chain
2,558, so one load takes 2,726 scan_clk cycles.
The SRAM macros are not in the chains, and the block has no memory built-in
self-test.

Hand-off views
==============

``make views-1.1`` builds every view of release 1.1 from its routed
database into build/usbd-1.1/views/, then reads each one back as an
integrator's tools would and stops on an error; ``make views`` does the same
for release 1.0 into build/usbd/views/. The views are built, not kept in the
repository.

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
     - the synthesized netlist, with the scan ports but no chains
   * - usbd.v, usbd_power.v
     - the final routed netlist with the scan chains stitched, without and
       with VDD and VSS connections
   * - usbd.spef
     - parasitics of the routed block
   * - usbd_clocks.rpt
     - the clock report, in both modes at SS and FF
   * - usbd_readback.rpt
     - the verdicts of the read-back

The kit has one extraction rule set, which sign-off uses at SS, TT and FF
alike, so one SPEF serves every corner.

The Liberty views carry no exception with -through or -to, and a bound that
ignores clock latency (the func mode's bound on scan_in) cannot be expressed
in them, so the view shows up to 240 ps more slack on scan_in than the
netlist does at SS (runs V2 and V3). These paths are not used in the func
mode.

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

On the views of run V3 (release 1.1) every check passed, 48 PASS lines and
no FAIL. The Liberty slacks came within 8.2 ps of the netlist's at SS,
6.9 ps at TT and 6.6 ps at FF, each the hold slack of a link_tx_data output,
where the view gives less slack than the netlist. The constraints read on
the final netlist gave a worst setup slack of 8.4 ps and a worst hold slack
of 24.7 ps at SS in the func mode, with the derates. make views-spoiled-1.1
failed each of its eight read-backs on its spoiled copy: the view written
without derates, read back in place of the derated one, missed the
netlist's slack by up to 43.8 ps (link_tx_ready setup) and none of its
checks lay above those written without derates; the abstract without the
gate area of link_rx_valid failed the antenna read-back; and the shifted
GDS shape, the renamed port, the dropped port check, the unknown port and
the unexpanded helper each failed their own read-back.

On the views of run V2 (release 1.0) every check passed as well, 48 PASS
lines, in 11 min 7 s on four threads; the Liberty slacks came within 6.7 ps
of the netlist's at SS, 5.7 ps at TT and 5.5 ps at FF.

In shift mode the open-source timer passes no clock edge through a regional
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

Run V3 wrote each corner's view twice in one session, with and without the
derates, each corner in a session of its own. In the derated views the 1,031
setup and hold tables lie above those written without derates, by 10.2 to
47.6 ps at SS, 7.6 to 33.7 ps at TT and 6.2 to 25.8 ps at FF, and the 2,972
delay and slew tables are equal to them at every corner (run V2 on 1.0:
10.1 to 47.3, 7.5 to 33.4 and 6.0 to 25.5 ps).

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

   * - pins (run V3, equal to run V2)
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
     - 0.005508 to 0.009558
   * - inputs read by nothing (axi_bid[3:1], axi_bresp[0], axi_rid[3:1],
       axi_rresp[0], link_rx_keep[0])
     - 9
     - 0
     - 0

257 of the inputs have 0.00216 um2, the gate of one input buffer, and 396 of
the outputs have 0.005508 um2, most of them the diffusion of a
BUFx2_ASAP7_75t_R. scan_en has the largest gate area.

Estimates
=========

The nine macros come from the kit as abstract views: a LEF with pins and
obstructions on M1 to M4, and Liberty at a typical corner only. The kit has no
layout for them, so the block's GDS holds them as named cells without drawn
content, and the SoC needs real memories of the same outline and pins in
their place.

Every figure that rests on these views is an estimate:

* the timing of paths into and out of the macros, which are timed at SS and
  FF with the typical tables and the added derate of section Memories of the
  usbd specification
* the clock insertion delay and skew of any group that holds an SRAM clock
  pin (core_clk and scan_clk as a whole, the buffer banks and the transaction
  and TRB regions)
* the block's power figure and its IR drop, which take the fixed macro powers
  of section Power grid and IR drop of the usbd specification

No arc of the Liberty views passes through a macro, because every port is
registered in standard cells.
