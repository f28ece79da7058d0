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

These notes are for release 1.5, which is release 1.4 with the function
repairs listed in section Release 1.5 of the release notes (rows P1 to P14
of the design review). It has the ports, pins, pin order, outline, keep-out,
supply pins and M8 and M9 mesh of 1.4, the same macro places and spare-cell
plan, and the same core_clk period of 0.800 ns (1.25 GHz), so it takes the
place of 1.4 unchanged at the SoC floorplan. The repairs change what the
block answers in fourteen cases of legal traffic and resets at its link, AXI
and command ports, and the usbd interface gives the behaviour of 1.5. The
RTL was synthesized, placed and routed again in the same outline, with the
1,200 spare cells at their places of 1.4 and the clock trees built anew, so
the timing views, both netlists, SPEF and GDS change. Release 1.2 must not
be run at 1.25 GHz, because its layout misses setup there (run S1).

Figures in these notes come from run V10, make views on the 1.5 layout
(routed DEF md5 f5a911f9), unless they name another run. The figures of
release 1.4, in brackets, come from run V6 on the 1.4 layout that run F16
signed off (routed DEF md5 41c93bf6).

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
       1,210 clock gates (1.4: 1,234), 1,200 spare cells, 202,860
       instances in the routed netlist including spares, fill and taps
       (1.4: 205,091)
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
must allow for both, because the drops add. The static drop of release 1.5
is 0.78% on VDD (5.46 mV at worst) and 0.77% on VSS (5.42 mV) in sign-off
run F22 on the routed DEF of these notes (1.4: 0.67%, 4.7 mV, and 0.63%,
4.4 mV, in run F16).

Power
=====

On the workload run of the testbench at TT, with core_clk at 1.25 GHz,
release 1.5 draws 28.95 mW in sign-off run F22, against 27.32 mW for release
1.4 (run F16). Sign-off holds the block to at most 30.0 mW. The workload
lasts 39.0 us in F22 and 38.6 us in F16. The groups below are those of
sign-off's power check, each with its leakage:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - group
     - 1.5 (mW)
     - 1.4 (mW)
   * - macros (estimate)
     - 14.57
     - 14.58
   * - clock network
     - 7.21
     - 6.76
   * - sequential
     - 6.14
     - 4.98
   * - combinational
     - 1.03
     - 0.99
   * - total (estimate)
     - 28.95
     - 27.32
   * - standard cells, all but the macros
     - 14.38
     - 12.74

The standard cells draw 1.64 mW (12.9%) more than in 1.4, 1.16 mW of it in
the sequential group and 0.45 mW in the clock network. They stay within
the standard cells' limit of 26.70 mW (``make power-share`` in run F22).
The spare cells draw only their leakage, because their inputs are tied.

The finer split of ``make power-report`` was not run for 1.5. For 1.4 its
breakdown stopped at the 180 spare flops, whose clock pins no clock reaches
(run V6). On 1.3 it put 1.79 mW on the macro clock pins, and each SRAM clock
ran only in the cycles of an access, 0.8% (TRB cache) to 6.8% (banks) of
them (run F14).

The macro figures rest on the kit's abstract views of the macros and are
estimates. The views charge the same energy on every clock edge whatever
the chip enable says, and the fixed macro powers come from section Power
grid and IR drop of the usbd specification. A compiled SRAM may already gate
its own clock on its chip enable, and then the macro gates save less on
silicon than these views show. The standard cells' figure does not rest on
the macro views.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 24 44

   * - clock
     - source
     - period
     - relation
   * - core_clk
     - SoC PLL
     - 0.800 ns, 1.25 GHz, as in 1.4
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
     - used in shift mode only, where it drives every register but the
       spare flops

The block selects scan_clk at each root itself while test_mode is high, and
gates its regions, its SRAM clocks and its register banks itself, so the SoC
supplies each clock at its pin and nothing more. No clock is divided or
forwarded at the boundary. Signals cross between the functional clocks only
through the block's own synchronizers and asynchronous FIFOs, so the SoC
needs no phase relation between them.

The clock trees inside the block are given by the clock report of the views
(late arrivals with the 5% derate, over every register and SRAM clock pin
but the spare flops). In run V10 it read the parasitics that sign-off
extracted in run F22 from the same routed DEF and gave 84 PASS lines and no
FAIL, and the clock report of F22's own checks gave the same figures:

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
     - 327.3 (1.4: 327.2)
     - 25.1 (28.4)
     - 212.2 (212.5)
     - 21.3 (19.3)
   * - link_clk
     - func
     - 249.2 (173.9)
     - 14.8 (13.1)
     - 166.8 (109.1)
     - 12.9 (10.1)
   * - fabric_clk
     - func
     - 202.8 (203.8)
     - 9.1 (14.6)
     - 125.7 (128.0)
     - 6.9 (11.4)
   * - scan_clk
     - shift
     - 339.3 (327.5)
     - 27.7 (28.4)
     - 229.5 (212.0)
     - 34.3 (19.3)

Every figure is within the 350 ps insertion delay and 80 ps skew of section
Clock trees of the usbd specification. The core_clk and scan_clk figures
include the SRAM clock pins and are estimates. The latest core_clk arrival
is in the buffer banks region at both corners. The flow builds the
scan_clk tree itself (section Clock trees of the usbd specification). A root
buffer at the pin drives the core_clk root mux, and chains of buffers on the
trunk's wide wires reach the link and fabric root muxes. At SS the latest
scan_clk arrival is 339.3 ps through the link mux, 336.6 ps through the
core_clk mux and 329.9 ps through the fabric mux, so scan_clk's insertion
delay is 12.0 ps above core_clk's and 10.7 ps inside the limit. At FF the
link branch is the latest as well, at 229.5 ps. The 180 spare flops have
their clock pins tied low, and the report counts them apart from the 21,257
clock pins that exactly one clock reaches (1.4: 20,520). By region, in the
func mode:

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
     - 323.6 (323.0)
     - 17.5 (23.1)
     - 212.2 (209.6)
     - 14.4 (15.5)
   * - core_clk
     - buffer banks (estimate)
     - 1,550
     - 327.3 (323.2)
     - 23.8 (24.4)
     - 212.2 (212.5)
     - 16.6 (18.1)
   * - core_clk
     - transaction and TRB (estimate)
     - 7,902 (7,196)
     - 325.8 (327.2)
     - 23.6 (21.3)
     - 212.0 (212.5)
     - 19.3 (16.0)
   * - core_clk
     - DMA
     - 3,618
     - 323.8 (320.3)
     - 19.6 (14.5)
     - 209.2 (206.1)
     - 13.3 (10.2)
   * - core_clk
     - ungated
     - 730 (727)
     - 324.0 (319.0)
     - 21.5 (16.1)
     - 206.7 (203.9)
     - 15.8 (10.7)
   * - link_clk
     - link
     - 1,577
     - 249.2 (173.9)
     - 14.8 (13.1)
     - 166.8 (109.1)
     - 12.9 (10.1)
   * - link_clk
     - ungated
     - 16
     - 240.9 (167.4)
     - 0.8 (4.3)
     - 160.6 (106.8)
     - 0.4 (4.5)
   * - fabric_clk
     - DMA
     - 1,887
     - 201.6 (203.8)
     - 7.9 (12.0)
     - 125.7 (127.7)
     - 6.9 (10.0)
   * - fabric_clk
     - ungated
     - 701 (673)
     - 202.8 (203.5)
     - 7.7 (14.3)
     - 125.2 (128.0)
     - 5.4 (11.4)

The regional gates' enables meet setup at their own gates by 343.8 ps at
worst (u_gate_link at SS, 1.4: 277.9 ps at the same gate), and 95.7% of the
core_clk registers sit behind a regional gate (16,337 of 17,067, 1.4: 95.6%).
Below the regional gates the report lists the other gates by level, clock
and region, with what each group clocks and its worst enable slack against
the gate's own clock arrival:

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
     - 406.6 (461.3)
     - 590.6 (614.5)
   * - macro
     - core_clk
     - transaction and TRB
     - 1
     - 1 SRAM clock pin
     - 397.5 (418.1)
     - 587.2 (592.3)
   * - register bank
     - core_clk
     - link
     - 231
     - 3,093 flops
     - 96.0 (78.5)
     - 390.4 (395.2)
   * - register bank
     - core_clk
     - buffer banks
     - 90
     - 1,368 flops
     - 109.5 (83.0)
     - 399.4 (397.1)
   * - register bank
     - core_clk
     - transaction and TRB
     - 459 (420)
     - 6,045 flops (5,643)
     - 70.6 (71.5)
     - 372.0 (379.7)
   * - register bank
     - core_clk
     - DMA
     - 230
     - 3,404 flops
     - 87.9 (115.3)
     - 381.6 (406.7)
   * - register bank
     - core_clk
     - ungated
     - 41
     - 557 flops (556)
     - 224.0 (165.2)
     - 497.5 (470.2)
   * - register bank
     - link_clk
     - ungated
     - 81
     - 1,114 flops
     - 2,514.7 (2,636.3)
     - 2,855.9 (2,906.4)
   * - register bank
     - fabric_clk
     - ungated
     - 65 (128)
     - 757 flops (1,662)
     - 676.8 (595.8)
     - 955.7 (916.2)

The macro gates are ICGx5 cells and the register-bank gates ICGx2, both
SLVT. 16,338 flops sit behind a register-bank gate (1.4: 16,840). The 1,019
gates in gated regions each sit under their region's gate, the 187 on
link_clk, fabric_clk and the ungated branch stand alone, and every one of
the 1,210 gates, regional gates included, takes its test enable from
scan_en (1.4: 980, 250 and 1,234).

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
block, as sign-off times it with the derates, and usbd_func_SS.sdc,
usbd_func_TT.sdc and usbd_func_FF.sdc give the moved budget of every port.
At each corner the budgets of a clock count from one reference register, the
register nearest the mean arrival, picked on that corner's extracted clock
arrivals as sign-off picks it. The register can therefore differ between
corners, and it lies within 0.1 ps of the mean at each. An input delay grows
by the late arrival at its reference register for setup and by the early
arrival for hold. An output's check in sign-off also takes the credit for
the clock path that the output's launch register shares with the reference
register, which a Liberty view cannot see. An output delay therefore
shrinks, for setup, by the reference register's early arrival plus the
credit of the port's own worst path, and for hold by the late arrival less
that credit. The 28 AXI outputs that hold constants (axi_awaddr[3:0],
axi_awid[3:1], axi_awlen[7:6], axi_awsize, axi_awburst and the same bits of
the read address channel) have no path and shrink by the mean arrival over
fabric_clk's registers, 169.3 ps at SS, 128.9 ps at TT and 107.4 ps at FF
(1.4: 168.0, 128.1 and 106.8 ps). The arrivals and shifts in run V10 are as
follows, with those of run V6 in brackets. The output columns leave out the
28 constant outputs.

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 16 22 22

   * - corner
     - clock
     - inputs, setup (ps)
     - inputs, hold (ps)
     - outputs, setup (ps)
     - outputs, hold (ps)
   * - SS
     - link_clk
     - 227.0 (153.2)
     - 191.7 (127.6)
     - 204.7 to 209.5 (137.5 to 145.3)
     - 209.1 to 213.9 (135.5 to 143.4)
   * - SS
     - fabric_clk
     - 183.2 (182.1)
     - 155.4 (153.9)
     - 165.8 (163.5 to 173.4)
     - 172.8 (162.6 to 172.5)
   * - TT
     - link_clk
     - 178.1 (116.9)
     - 150.6 (97.6)
     - 160.6 to 164.4 (104.6 to 110.3)
     - 164.3 to 168.1 (104.2 to 109.9)
   * - TT
     - fabric_clk
     - 139.4 (138.9)
     - 118.4 (117.3)
     - 126.0 (124.4 to 127.2)
     - 131.8 (129.0 to 131.7)
   * - FF
     - link_clk
     - 150.3 (97.9)
     - 131.6 (82.0)
     - 140.1 to 144.1 (87.7 to 92.3)
     - 137.8 to 141.8 (87.6 to 92.3)
   * - FF
     - fabric_clk
     - 115.4 (115.5)
     - 99.4 (98.1)
     - 105.6 to 115.0 (103.8 to 109.2)
     - 99.8 to 109.3 (104.3 to 109.7)

At their reference registers link_clk arrives 49.6 to 73.8 ps later than
in 1.4, and fabric_clk within 1.5 ps of its arrival in 1.4. The scan ports'
budgets count from scan_clk's pin, which reaches no register in the func
mode, so they do not move.

The per-port output budgets came with release 1.3 (run V5) and matter to the
SoC. Each output's budget at the pin is worked out for that output. Over the
outputs of one clock at one corner the budgets span up to 9.5 ps (the fabric
outputs at FF, 1.4: 9.9 ps at SS), and they differ by up to 7.6 ps from a
shift by the mean arrival (axi_araddr[42] and 13 other address outputs at FF,
1.4: 5.4 ps). In run V10 the outputs of fabric_clk move by one amount at SS
and TT and by five amounts at FF, and the outputs of link_clk by two amounts
at each corner, one for link_rx_ready and one for the other 75. A SoC
flow that budgets the block's outputs must read each port's value from the
file of its corner and must not move the budgets of the table above by one
arrival per clock. The Liberty views are written before the budgets are
moved, so their arcs do not depend on the shift.

The timing views of 1.5 have 4,016 tables at each corner, 1,032 of them
setup and hold checks (1.4: 4,015 and 1,031), and the spare cells add none.
The views of 1.4 were not at hand for run V10, so the arcs were not compared
port for port. Read at 20 ps of transition on the clock and data pins and
10 fF on the outputs, the port arcs of V10 span the following (1.4's, run V6,
in brackets):

.. list-table::
   :header-rows: 1
   :widths: 26 18 28 28

   * - ports
     - arc
     - SS (ps)
     - FF (ps)
   * - link inputs
     - setup
     - -8.3 to 479.1 (27.9 to 526.9)
     - -41.9 to 192.9 (-3.3 to 245.8)
   * - link inputs
     - hold
     - -105.4 to 83.3 (20.0 to 67.3)
     - -4.0 to 83.5 (31.0 to 56.4)
   * - link outputs
     - clock to output
     - 362.3 to 679.9 (289.4 to 437.2)
     - 215.7 to 363.5 (161.2 to 229.8)
   * - AXI and command inputs
     - setup
     - -44.8 to 222.9 (-45.7 to 256.5)
     - -43.0 to 99.7 (-44.7 to 115.4)
   * - AXI and command inputs
     - hold
     - 54.8 to 114.3 (58.2 to 121.1)
     - 47.1 to 84.8 (52.0 to 84.3)
   * - AXI, command and irq outputs
     - clock to output
     - 320.4 to 441.4 (316.5 to 426.5)
     - 179.8 to 231.5 (177.1 to 225.7)

Each span runs from the least of the early arcs to the greatest of the late
ones, over rise and fall. The earliest link output thus comes 72.9 ps later
at SS and 54.5 ps later at FF than in 1.4, and the earliest AXI output
3.9 ps and 2.7 ps later. At SS the clock tree arcs give core_clk 301.6 to
320.4 ps late and 262.3 to 271.6 ps early, link_clk 226.9 to 242.3 ps and
199.3 to 207.6 ps, and fabric_clk 183.1 to 192.2 ps and 165.3 to 168.8 ps.
The minimum period at SS is 764.1 ps for core_clk (1.4: 775.1), 1,007.3 ps
for link_clk (980.2) and 910.7 ps for fabric_clk (826.3). Input pins present
at most 6.74 fF at SS (axi_rdata[61], 1.4: 6.02 fF on cmd_tdata[1]) but for
test_mode, which presents 7.65 fF and was not read in 1.4. scan_en presents
2.83 fF (4.87), and output pins at most 13.10 fF (axi_wdata[120], 1.4: 9.53
fF on cmd_tready). An output pin's capacitance is the wire of its net inside
the block. The clock pins present 2.51 to 2.59 fF (2.51 to 2.61), and
scan_clk 2.56 fF (2.86).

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
       numbers return to 0, but OUT packets already acknowledged keep their
       slots and go to memory once a TRB is posted. Registers, bindings,
       halts, rings and events are kept.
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

In a four-state simulation of the final netlist of release 1.5 from an
unknown start, with the kit's functional cell models, the project's SRAM models in
sim/, every clock running through the resets and test_mode and scan_en low,
each control output (link_rx_ready, link_tx_valid, link_tx_last,
link_tx_abort, every AXI valid and ready, axi_wlast, cmd_tready and irq) is
known from the second edge of its clock, and stays known through the
releases of the resets and the traffic that follows (``make xcheck`` in run
F22). Every register of the reset controller takes a known value
while a pin reset is asserted, so no force is needed. The usbd.v of release 1.4 leaves
every control output unknown after the releases (run X1).

A data output may be unknown until its first transfer, scan_out follows the
last register of its chain and may stay unknown in functional mode, and the
180 spare flops stay unknown, because their clocks are tied low and their
outputs are open. With the kit's SRAM models, which OR each write into the
old word (section Memories of the usbd specification), the AXI valids,
axi_wlast and irq become unknown at the first DMA write. Section Four-state
check after reset of the usbd specification gives the check that ``make
signoff`` runs on the final netlist.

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
direction. A 1,024-byte payload takes 409.6 ns on the link, which is 512
core_clk cycles at 0.800 ns, and its two header words add 6.4 ns. The buffer
and AXI are faster (section Throughput of the usbd specification), so the link
ports set the block's sustained rate, one 1,024-byte packet per 409.6 ns in
either direction alone. With both directions at full rate OUT falls behind. In
the workload run of the testbench with core_clk at 0.800 ns, on the RTL of
commit c6064bf, the block sent 16 IN packets of 1,024 bytes one every 420 ns,
while the 10 OUT packets of 1,024 bytes that the host sent meanwhile took
609 ns each on average, about 68% of the link's rate. An OUT ACK is sent on
the main transmit lane behind the IN data packets queued before it. In that
run the OUT ACKs left in groups just after the last IN data packet of each
burst, up to 2,115 ns after the end of their OUT packets (35 ns with no IN
data packet queued), so the host's credit ran out. The DMA side shows the
buffer's rate only in bursts, when packets have queued in the buffer.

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
     - scan_clk drives every register and SRAM clock pin but the spare flops
       through the three root muxes. Every clock gate is open, as each takes
       its test enable from scan_en, every flop takes its scan input, and the
       reset synchronizers are held released, so the logic behind them stays
       out of reset.

test_mode is a static input. The block has full scan with eight chains: six
on core_clk, one on link_clk and one on fabric_clk, and no chain crosses a
clock domain. In the final netlist of 1.5 the six core_clk chains (0 to 5)
hold 2,851, 2,846, 2,844, 2,835, 2,842 and 2,847 registers (1.4: 2,742,
2,717, 2,725, 2,720, 2,725 and 2,727), the link_clk chain 1,591 as in 1.4
and the fabric_clk chain 2,584 (2,558), 21,240 in all (20,505), so one load
takes 2,851 scan_clk cycles (2,742). The repairs add 709 registers on
core_clk and 26 on fabric_clk, and the chains were stitched again by
location in the new layout. The lengths were counted by tracing usbd.v of
run V10 from every scan_out back to its scan_in.
``make scan-shift`` shifted 256 bits through each of the eight chains of
the final netlist in run F22, whose chain report gives the same lengths
(1.4: run F16). The SRAM macros and the 180 spare flops are not in the chains, and the block has no memory
built-in self-test.

Spare cells
===========

Release 1.5 holds 1,200 spare cells, as 1.4 does, so that a small fix found
after tape-out changes only metal and vias. They stand in 60 groups of 20
cells, placed as fixed cells across the core outside the keep-out and the
macros' pin channels, and every standard cell has a complete group within 25
um. The worst distance is 24.52 um (1.4: 24.46 um), and the spares make up
1.74% of the 69,151 standard cells and 174.1 um2, 1.37% of the standard-cell
area (run F22, 1.4: 1.79% of 66,945 cells and 1.39%, run F16). To leave
room for groups below them, the four banks of the south row stand 2.16 um
above the core's edge (section Estimates). The plan, the sizing of the
groups and the metal-only fix procedure are in section Spare cells of the
usbd specification.

The spares are not in the RTL or in usbd_synth.v. In usbd.v, usbd_power.v,
the SPEF and the GDS they are top-level instances named with the prefix
``spare_``, then g and the group number (00 to 59), the kind and an index, for
example spare_g00_inv_0 and spare_g59_dff_r_0. Registers of the function whose
names contain spare, such as u_dma.u_bridge.u_fabric.w_spare_q, are not
spare cells. Each group holds:

.. list-table::
   :header-rows: 1
   :widths: 44 14 14

   * - cell
     - per group
     - in all
   * - INVx2, LVT
     - 2
     - 120
   * - BUFx4, LVT
     - 1
     - 60
   * - NAND2x1 and NOR2x1, LVT
     - 2 each
     - 120 each
   * - AOI21x1, OAI21x1, AOI22x1 and OAI22x1, LVT
     - 1 each
     - 60 each
   * - XOR2x1 and XNOR2x1, LVT
     - 1 each
     - 60 each
   * - AO22x1, LVT
     - 2
     - 120
   * - SDFHx1, RVT
     - 2
     - 120
   * - DFFASRHQNx1, RVT
     - 1
     - 60
   * - TIELOx1 and TIEHIx1, LVT
     - 1 each
     - 60 each

Every spare input is held by its own group's tie nets. The net of the
TIELOx1 (spare_g00_lo in group 00) holds every input low, the flops' clock,
D, SI and SE included, and the net of the TIEHIx1 (spare_g00_hi) holds the
set and reset of the DFFASRHQNx1 high. Spare outputs are left open. No spare
cell stands on the net of a pin, so the spares add no pin, port, arc or
check. The spares' inputs never switch, so they draw only their leakage. The
180 spare flops stand on no scan chain, and the clock report counts them
apart from the clocked registers. The 1,080 open outputs have no wire, so an
annotation check of the SPEF finds 1,200 drivers without parasitics (run V10,
1.4: 1,185). A flow that reads usbd.v must keep the spares and their tie
nets, unloaded as they are, so that the netlist still matches the GDS.

A fix by the procedure of the specification rewires spares by metal and
vias on M1 to M7 and moves, adds or removes no cell. Its sign-off holds the
ports, pins, pin order, outline and base layers to this release's layout,
so a fixed block keeps the abstract's outline and pins and comes with new
timing views, netlists, SPEF and GDS. The procedure has not been run yet,
and its script comes with the first fix.

Hand-off views
==============

``make views`` builds every view of release 1.5 from its routed database
into build/usbd-1.5/views/, then reads each one back as an integrator's
tools would and stops on an error. The views are built, not kept in the
repository. Those of release 1.4 come from ``make views`` in the tree of
commit 1485676 that ``make release-1.4`` writes, and scripts/views/compare.py
lists what differs between the views of two releases.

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
       arrivals, each output's by its own amount (section Port timing)
   * - usbd_func.sdc, usbd_shift.sdc
     - each mode's constraints as read on the final layout with its
       parasitics, every value written out. Each port budget names its
       reference register.
   * - usbd_synth.v
     - the synthesized netlist, with the scan ports and the register-bank
       clock gates but no chains and no spare cells
   * - usbd.v, usbd_power.v
     - the final routed netlist with the scan chains stitched and the spare
       cells, without and with VDD and VSS connections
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
in them, so the view shows up to 261.0 ps more slack on scan_in than the
netlist does at SS (run V10, 258 ps in V6). These paths are not used in the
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
       the view and no other port has one. Each port's worst setup and hold
       slack, and its setup and hold slack on each clock that times it, is
       within 10 ps of the netlist's at the same corner with the derates.
       Every setup and hold table of the view lies above that of the view
       written without derates in the same session, and every delay and
       slew table equals it.
   * - constraints
     - each mode's file reads on the final netlist with its SPEF in a session
       without the sign-off command's files, matches every object, calls no
       sign-off procedure, and leaves no clock missing and, in the func mode, no endpoint
       unconstrained

On the views of run V10 (release 1.5) the read-back gave 48 PASS lines and
no FAIL, and the clock report added 84 PASS lines and no FAIL, so ``make
views`` ended without error. At each corner the read-back compared 2,483
port checks, 1,241 worst slacks of a port and 1,242 slacks of a port on one
clock, and the view came within 0.6 ps of the netlist at SS (setup of
link_rx_ready, 1,392.3 against 1,392.9 ps), 0.7 ps at TT and 0.5 ps at
FF. core_rst_n reaches a synchronizer on core_clk and one on fabric_clk,
so the view gives it a recovery check on each clock, and each is compared
with the netlist's check on the same clock. The
constraints read on the final netlist gave a worst setup slack of 38.8 ps
and a worst hold slack of 32.5 ps at SS in the func mode, with the derates.
``make views-spoiled`` then read eight spoiled copies of the views of V10
back with the same scripts, and each failed its own read-back.

On the views of run V6 (release 1.4) every check passed, 48 PASS lines and
no FAIL, and the clock report added 84 PASS lines and no FAIL. That
read-back compared only each port's worst slack. The Liberty slacks came
within 0.6 ps of the netlist's at SS, 0.3 ps at TT and 0.3 ps at FF, and
the seven spoiled copies of make views-spoiled each failed their own
read-back.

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

Run V10 wrote each corner's view twice in one session, with and without the
derates, each corner in a session of its own. In the derated views the 1,032
setup and hold tables lie above those written without derates, by 11.82 to
48.22 ps at SS, 8.76 to 34.00 ps at TT and 7.10 to 26.07 ps at FF, and the
2,972 delay and slew tables are equal to them at every corner (run V6 on
1.4: 11.31 to 48.25, 8.46 to 34.25 and 6.72 to 26.29 ps).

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

   * - pins (run V10)
     - count
     - ANTENNAGATEAREA (um2)
     - ANTENNADIFFAREA (um2)
   * - inputs read inside the block
     - 266
     - 0.00216 to 0.02268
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

245 of the inputs have 0.00216 um2, the gate of one input buffer (1.4:
256). Thirteen inputs have 0.00324 um2 (axi_wready, link_rx_valid, nine of
the link_rx_data inputs, link_rx_keep[2] and link_rx_keep[5]), and
axi_arready and fabric_rst_n have 0.00648 um2. All 398 outputs have
0.005508 um2, the diffusion of the BUFx2 that drives each (1.4: 397, and
axi_wdata[53] with 0.009558 um2 from a BUFx3). test_mode has the largest gate
area, 0.02268 um2 (1.4: 0.01296), and scan_en has 0.01296 um2 (0.01728, the
largest in 1.4). The pins with neither area are those of 1.4. The spare
cells stand on no net of a pin, so they add nothing to either area.

Estimates
=========

The nine macros come from the kit as abstract views: a LEF with pins and
obstructions on M1 to M4, and Liberty at a typical corner only. The kit has no
layout for them, so the block's GDS holds them as named cells without drawn
content, and the SoC needs real memories of the same outline and pins in
their place. Every macro stands where it stood in 1.4, with the four banks of
the south row (u_buf.gen_bank[0] to [3]) 2.16 um above the core's edge. The
places below are the lower-left corners of the routed DEF of 1.5 (md5
f5a911f9):

.. list-table::
   :header-rows: 1
   :widths: 40 22 24 14

   * - instance
     - cell
     - lower left (um)
     - orientation
   * - u_buf.gen_bank[0].u_bank.u_ram
     - fakeram_256x64
     - 92.984, 4.320
     - FN
   * - u_buf.gen_bank[1].u_bank.u_ram
     - fakeram_256x64
     - 118.032, 4.320
     - N
   * - u_buf.gen_bank[2].u_bank.u_ram
     - fakeram_256x64
     - 136.952, 4.320
     - FN
   * - u_buf.gen_bank[3].u_bank.u_ram
     - fakeram_256x64
     - 162.000, 4.320
     - N
   * - u_buf.gen_bank[4].u_bank.u_ram
     - fakeram_256x64
     - 208.760, 64.800
     - FN
   * - u_buf.gen_bank[5].u_bank.u_ram
     - fakeram_256x64
     - 233.808, 64.800
     - N
   * - u_buf.gen_bank[6].u_bank.u_ram
     - fakeram_256x64
     - 208.760, 115.440
     - FN
   * - u_buf.gen_bank[7].u_bank.u_ram
     - fakeram_256x64
     - 233.808, 115.440
     - N
   * - u_trb.u_cache.u_ram
     - fakeram_256x128
     - 136.368, 82.320
     - N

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
