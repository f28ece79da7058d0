=======================================
E1: functional ECO of release 1.1
=======================================

Release 1.1 completes an IN TRB on the host's ACK of its last packet (finding
E1 of the review table). The change came as an ECO on the routed database of
release 1.0: rtl/ and the 1.0 flow stay as they are, ``make gds`` still builds
the 1.0 layout byte for byte (routed DEF md5 4f8d5316, seen again this
session in a clean clone of da39ddb), and the RTL and bench changes are
eco/rtl.patch and eco/bench.patch, applied to copies under build/usbd-1.1.
The stages are in eco/patch.mk and eco/eco.mk:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - stage
     - work
   * - eco-src, eco-synth
     - the patched copies, and their synthesis with 1.0's settings
   * - eco-patch
     - registers whose next state differs, new and gone registers, found
       by proving the 1.0 synthesis netlist against the 1.1 one; each
       changed cone copied from the 1.1 netlist into the routed database,
       new registers as scan flops on a clock leaf of their unit's gate and
       in a chain of their domain, dead logic swept; the result proved equal
       to the 1.1 netlist with scan_en low, and shifted through every chain
   * - eco-place
     - new cells spread by the placer among the locked 1.0 cells and
       legalized, then each new flop moved to the nearest clock leaf of its
       gate with room
   * - eco-route
     - incremental global route and detailed route of the nets whose pins
       changed
   * - eco-timing
     - setup round at SS, slew round at SS with scan_en free, hold rounds
       in func and shift mode at FF, each with the 1.0 cells locked and on
       the wires as extracted after the round before

What happened on the way
========================

The first placement legalized the 8,910 new cells from the centroids of
their connections. They piled up round their cones, and global route left
16,675 edges over capacity with 160,143 router violations. Spreading them
with the placer among the locked cells left 14 edges one track over and no
violation.

The first setup round, with repair free to move cells, pushed up to 30 of
1.0's cells aside by a site, which the [frozen] placement check counts. The
rounds now lock every 1.0 cell that still stands at its place and allow only
threshold swaps on them between passes.

Run F8, the first whole sign-off of 1.1 (commit 62f7b0f), passed frozen,
equiv, rtl, slack and the rest, and failed two checks:

::

    fail slew/func/SS: 1350 pins over; worst u_trb.u_ack.rec_index[1][8]$_DFFE_PP_/SE 1.041 ns (at most 0.32)
    fail slew/func/TT: 86.78 ps (at most 60), u_trb.u_ack.rec_len[5][1]$_DFFE_PP_/CLK; 219 of 20511 pins over

The patch had hung each new flop on the scan enable and clock leaf nets
nearest its first location with room, and the placer then spread the flops,
so some of those nets reached across the block. A slew repair in the setup
round saw none of the scan enable pins, because both modes' constraints hold
them constant (and, run ahead of the setup repair, left u_trb.own_index
120 ps short, so it moved after it and then into a round of its own). The
fixes: a slew round at SS with scan_en set free, and a step after placement
that moves each new flop to the nearest clock leaf of its gate with room, no
leaf above the 24 flops of 1.0's fullest leaf (commits 89b8345 and ca46dd7).

Run F9b, make signoff SIGNOFF_ARGS=--release in a clean clone of commit
7db7090 (which holds both fixes), ended with SIGNOFF PASS under the release
bars (30 passed; antenna, rebuilt, levels and faults not applicable), and
every project check passed. Its 1.1 layout was not the one that a second
clone of the same commit built: the two patch plans differed from the
scan-chain links on, since the plan filled its nearest-flop grid in set
order, which changes with Python's hash seed, and kept the first of equal
distances. Commit 474af47 breaks the ties by name; two runs of the plan with
hash seeds 1 and 2 then wrote the same edits, where the plan of 7db7090
wrote edits 656 lines apart. F9b is therefore not the release run; the
figures below come from the 1.1 layout of commit 474af47.


The ECO's figures
=================

From the build of commit 474af47 in this session (make eco), whose layout
run F10 signed off. Cell counts of the database include fill and taps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - figures
   * - points (proof of the 1.0 synthesis netlist against the 1.1 one)
     - 198 register inputs whose next state differs, 156 registers gone,
       1,225 new registers, 0 points that read a gone register
   * - patch
     - 7,685 cells copied from the 1.1 netlist and 1,225 new scan flops
       (1,213 SDFHx1, 10 SDFHx2 and 2 SDFHx3 over the three thresholds, each
       the scan twin of its register in the 1.1 netlist):
       8,910 added; 1,480 removed (the 156 gone registers and the logic that
       drove nothing once the changed cones moved); 233,388 cells before,
       240,818 after; 12,170 nets whose pins changed
   * - scan chains
     - the new flops join the chain of their domain ahead of the nearest
       flop; 2,847 links changed. The six core_clk chains went from 2,548,
       2,559, 2,543, 2,540, 2,539 and 2,558 flops to 2,726 each; the link_clk
       chain (1,591) and the fabric_clk chain (2,558) are unchanged. The
       patched netlist shifted 256 bits through every chain, and was proved
       equal to the 1.1 synthesis netlist with scan_en low.
   * - clock
     - every new flop on a leaf of the regional gate that clocks its unit,
       no leaf above 24 flops; 1,063 of the 1,225 moved to a nearer leaf
       after placement
   * - placement
     - 8,910 cells spread among the locked 1.0 cells and legalized: mean
       move 20.07 um, largest 129.47 um (107 cells over 12 rows)
   * - route
     - 10,802 nets routed again; 18 global-route edges over capacity after
       the incremental route, 0 detailed-route violations
   * - setup round (SS, func)
     - 1,218 endpoints short at the start; 1,290 buffers inserted, 1,738
       cells resized, of which 1,165 threshold swaps (the only change allowed
       on a 1.0 cell), 2,925 nets routed again
   * - slew round (SS, func, scan_en free)
     - 30 slew and 1 capacitance violations, 31 buffers on 30 nets
   * - hold rounds (FF)
     - func: 14 endpoints, 14 buffers; shift: 170 endpoints, 117 buffers and
       2 resized cells
   * - final flow report
     - setup +7.7 ps at SS (func), 90,126 cells without fill and taps,
       14,324.9 um2 of cell area

Run F10
=======

``make signoff`` (with --record) on commit 474af47, in a build of main made
from scratch in this session, signed off the 1.1 layout and wrote its
figures to runs/signoff.csv in place of F8's. The sign-off command took
27 min after the two layouts, and the project's checks about 12 min more::

    PASS  electrical   13 of 13 items passed, 400 s
    PASS  slack        39 of 39 items passed, 414 s
    PASS  frozen       6 of 6 items passed, 447 s
    PASS  clocks       13 of 13 items passed, 1618 s
    SIGNOFF PASS usbd-1.1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen counted 0 changes of ports, pins, pin order, outline and placement,
with the 1,480 removed cells as its except list allows, and gave 10,362
cells added, 10 resized, 0 moved and 15,236 nets routed again over the whole
ECO. The worst scan enable slew is now 0.3071 ns of 0.32 at SS, and the
worst clock pin slew 50.18 ps of 60 at TT, both on new flops. Every project
check passed, and each spoiled copy failed::

    PASS  shift SS  scan_clk insertion delay 345.4 ps, at most 350, estimate
    PASS  final     SLVT 6.2% of 90126 cells (R 80294, L 4207, SL 5625), at most 32.0%
    PASS  final     0 nets or pins below M5 in the keep-out, of 6056309 wire shapes read
    SCAN PASS: 8 chains, 256 bits each
    SCAN FAIL: chain 3 of 2726 flops lost 126 of 256 bits, the first at bit 1
    XCHECK PASS: 42328 samples of 20 control outputs, none unknown

Before and after
================

1.0 is runs F6 and F7; 1.1 is run F10, with clock figures from its clock
report and run V3. Insertion delay and skew are late arrivals at SS with the
5% derate, over every register and SRAM clock pin.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.0
     - 1.1
   * - worst setup slack (core_clk, func, SS)
     - +33.5 ps
     - +8.4 ps
   * - worst hold slack (FF, func and shift)
     - +4.8 ps
     - +3.3 ps
   * - power on the workload at TT (estimate)
     - 65.2 mW
     - 66.5 mW
   * - cells placed, final
     - 81,244
     - 90,126
   * - cell area
     - 13,144 um2
     - 14,325 um2
   * - wire length
     - 606,241 um
     - 695,119 um
   * - core_clk insertion, skew
     - 297.3 ps, 15.2 ps
     - 318.2 ps, 35.8 ps
   * - link_clk insertion, skew
     - 199.7 ps, 11.4 ps
     - 204.9 ps, 11.5 ps
   * - fabric_clk insertion, skew
     - 176.3 ps, 8.1 ps
     - 176.3 ps, 8.1 ps
   * - scan_clk insertion, skew (shift)
     - 325.1 ps, 17.3 ps
     - 345.4 ps, 37.1 ps
   * - worst regional gate enable slack (func, SS)
     - 435.5 ps
     - 393.7 ps
   * - core_clk flops behind a regional gate
     - 95.2% (14,562 of 15,289)
     - 95.6% (15,631 of 16,358)
   * - static IR drop, VDD
     - 1.33%
     - 1.32%

The worst setup path is new: from u_trb.u_ack.acked[2] to
u_trb.own_index[5], out of u_trb.u_ack, the unit that 1.1 adds (+8.4 ps at
SS), launched from a leaf that drives 24 flops from a BUFx4 at 306.6 ps. The worst hold path, +3.3 ps at
FF in both modes, is the scan path from u_dma.ready_q into
u_trb.ring_base[7][11], a link of the 1.0 chains that the patch left as it
was. core_clk's latest arrival, and with it scan_clk's, is at new flops on
leaves of the transaction and TRB region's gate that the ECO filled to 24
flops, so that region's spread grew from the 1.0 figure to 29.3 ps. Each
clock stays inside its 350 ps and 80 ps limits, scan_clk by 4.6 ps.

Open
====

- scan_clk's insertion delay at SS has 4.6 ps left to its limit, and hold
  3.3 ps at FF. The leaves that set the first drive 24 flops from a BUFx4;
  a stronger driver would need cells to move, which the frozen placement
  does not allow, and was not tried.
- Two clones of commit 7db7090 built different 1.1 layouts (run F9b), which
  commit 474af47 mends. The clean clone of release run F11 then built F10's
  layout byte for byte (runs/f11_release_1_1.rst).
