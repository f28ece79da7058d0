========================================================
T1 to T3: hold repair by mode, and global-route overflow
========================================================

Runs T1 to T3 take the frozen RTL (commit 7717eb4) through the whole flow,
synthesis to GDS, on 8 cores, each from the synthesized netlist of run F5.
They answer two findings on run F5: its shift-mode hold repair, and the
global router's overflow near the north pins. T1 is the flow of commit
bb2d957, T2 of commit fdd49ba and T3 of commit 42d6dd0. Sign-off's slack,
electrical and clocks checks ran on T2 and T3; the whole sign-off ran on the
final layout only (run F6).

Hold repair in shift mode
=========================

Run F5 missed hold in shift mode before its ECO at
``axi_rdata[27]`` to ``u_dma.u_bridge.u_fabric.u_r.data_q[27]/D``. The flop
is a scan flop. Its D pin is timed in shift mode although
``scan_en`` holds it on its scan input, because the kit's SDFH cells carry a
setup and hold arc from D to CLK with no condition beside the two arcs
conditioned on ``!SE``. Case analysis turns off only the conditioned arcs,
in the flow's timer and in sign-off's alike, so every D pin is timed against
scan_clk in shift mode, and an input port reaches it with a minimum delay of
zero. The path itself did not change from placement to routing: its input
wire (11.1 fF estimated, 6.8 fF routed) and the buffer behind it came out
13.1 ps faster once routed, while the scan_clk arrivals at both ends moved
together. Its placed slack of +13.2 ps became +0.2 ps.

Over all ends within 40 ps of a miss in run F5 (24,616 in func mode, 25,177
in shift mode), 99.9% lost at most 9.1 ps (func) and 8.9 ps (shift) from
placement estimates to extracted wires. The flow keeps a hold margin of 10 ps before routing.

The ECO of run F5 found 11 ends inside its 10 ps margin and inserted 1,302
hold buffers, resized 399 cells and routed 3,074 nets again. Of the ends that
its buffers drive, 563 are SI pins and 261 D pins of scan flops, and 261
are inverter inputs. The router's hold repair also pads ends
that already meet the margin narrowly, unless told to repair only the ends
under it (tools/README.rst, Notes). The ECO had also freed ``scan_en`` at the
port, so that gated registers stay timed, which times paths from
``scan_en`` that are constant in shift mode. Run on F5's routed database
with only the missed ends repaired, scan flops held on their scan inputs as
sign-off holds them, and a margin of 3 ps, the same ECO inserted one buffer
and routed two nets again.

Trial run T2 then showed that the flow's own hold figures on routed wires
were not sign-off's. Sign-off found two shift-mode ends missing at FF::

    FAIL  slack        38 of 39 items passed, 606 s
            fail hold/shift/FF: -0.002907 ns (at least 0), link_rx_data[25] to u_link_rx.u_port.head[25]$_DFFE_PP_/D; 2 of 39600 endpoints miss, by 0.003116 ns in all

The flow had read +7.6 ps on that path. Two causes were found. The router's
extraction gave nets a few percent more or less capacitance than sign-off's,
which runs OpenROAD's extractor on the DEF (22.9 against 23.9 fF on one
scan_clk branch). And with the slow and fast corners in one session, the
capture clock of this path arrived 8.4 ps earlier at FF than in a session
with the fast corner alone (207.1 against 215.5 ps), as in sign-off. The
flow now extracts each routed stage with OpenROAD from its DEF, with the
kit's via resistances, which gives a SPEF equal to sign-off's but for its
date line, and it times the routed stages with one corner loaded. The ECO
repairs hold at FF in func mode and then in shift mode, each on the wires as
extracted after the round before, and the last stage fails on any setup or
hold miss in either mode at SS or FF.

.. list-table::
   :header-rows: 1

   * - item
     - F5
     - T3
   * - hold buffers before routing (clock trees, shift-mode repair, routing)
     - 2,761
     - 1,768
   * - hold buffers in the ECO
     - 1,302 (11 ends inside the margin)
     - 1 in func mode (1 end), 21 in shift mode (50 ends, 30 cells resized)
   * - nets routed again in the ECO
     - 3,074
     - 2 and 102
   * - hold buffers, final
     - 4,072
     - 1,799
   * - cells, final
     - 83,604
     - 81,244
   * - cell area, final (um2)
     - 13,326.8
     - 13,143.9
   * - worst hold at FF, func, sign-off (ps)
     - +13.8
     - +4.8
   * - worst hold at FF, shift, sign-off (ps)
     - +13.8
     - +4.8
   * - worst setup at SS, func, sign-off (ps)
     - +33.4
     - +33.5

On T3 the flow's own figures after the ECO were +4.8 ps hold in func mode and
+3.3 ps in shift mode at FF, and +32.4 ps setup at SS; sign-off read +4.8,
+4.8 and +33.5 ps. F5's larger hold slack is the padding that the repair
added at ends that met the margin, which the targets do not ask for.

Global-route overflow
=====================

In run F5 the global router left 11 edges one track over after repair (13
before), all in a strip 12 um deep along the north edge, at x = 136 to
153 um. That strip lies over the TRB cache, whose M1 to M4 obstruction leaves
M6 as the only horizontal layer across it. The nets there were the AXI read
data pins and their port buffers. The 128 ``axi_rdata`` pins stood packed at
two tracks' pitch between x = 124 and 136 um, against the west side of the
cache, while the read channel's logic (``u_dma.u_bridge.u_fabric.u_r`` at a
mean x of 181 um, ``u_r_fifo`` at 182 um) sat east of it, next to the east
banks that the read data fill. The pin placer had pushed the read pins as
far east as their region allowed.

T1 placed the AXI read channel's 137 pins east of the cache with the command
pins. The north edge then had no overflow, but four edges were one track
over at the keep-out's north-west corner, where the link transmit FIFOs and
the bank read multiplexers sit between the keep-out and bank 4, and where M2
and M4 stop at the keep-out. T2 added two soft placement blockages along the
keep-out edges that meet at that corner (4 um wide on the west edge, 6 um
high on the top edge), and global routing had no overflow. The detailed
router reported no violation in T1, T2 and T3.

.. list-table::
   :header-rows: 1

   * - run
     - edges over, before repair
     - edges over, after repair
     - where
   * - F5
     - 13
     - 11
     - over the TRB cache, next to the AXI read pins
   * - T1
     - 4
     - 4
     - keep-out's north-west corner
   * - T2, T3
     - 0
     - 0
     -

Not checked
===========

The whole sign-off ran on none of T1 to T3. DRC, LVS, antenna, IR drop,
power and the project's checks ran on run F6 only.
