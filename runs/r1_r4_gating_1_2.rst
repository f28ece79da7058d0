===================================================
R1 to R4: the layout of release 1.2 with its gates
===================================================

Release 1.2 is the function of 1.1 built anew from rtl/ in 1.1's outline and
pins. Runs R1 to R4 are ``make gds`` at eight threads, each judged with
sign-off subsets (slack and electrical, power, frozen) in folders of their
own. Timing is sign-off's where it says so, else the flow's report on the
extracted wires.

Synthesis gates every register bank of 8 bits or more that loads under one
enable, with the SLVT ICGx2 that the regional gates use. On the 1.2 RTL it
put 1,221 gates in front of 16,840 register bits. 1,171 bits in smaller sets
and 778 bits with late or untimed enables kept their hold multiplexers. The
multiplexers that the gates replace made up most of the logic, so synthesis
gave about 55,000 cells, against 78,655 for the same RTL without gates. The
scan step connects the test enable of every gate to scan_en and removes the
tie cells that synthesis left on them.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 30

   * - unit
     - gates
     - registers behind them
     - note
   * - u_buf
     - 98
     - 1,376
     - 8 of the gates are macro gates
   * - u_cfg
     - 96
     - 1,160
     -
   * - u_dma
     - 303
     - 4,462
     -
   * - u_link_rx
     - 101
     - 1,391
     -
   * - u_link_tx
     - 211
     - 2,816
     -
   * - u_trb
     - 278
     - 3,735
     - 1 of the gates is the TRB cache's macro gate
   * - u_txn
     - 143
     - 1,909
     -

What happened on the way
========================

R1 (tools commit acac0b3, pins from the pin placer): the trees as built gave
core_clk 342.8 ps and scan_clk 343.0 ps of insertion delay at SS against
350, setup +30.9 ps, and 26.29 mW on the workload, 14.58 of it in the
macros. Experiments on the tree at placement did not help: clusters of 32
flops in 50 um (352.6 ps), of 16 in 30 um (361.0), non-default rules on half
the tree (357.4), the SRAM gates or the inferred gates treated as leaves
(369.7, and a 166 ps slew at a register with ICGx4), larger buffers in the
list (3 ps). What worked in R2 (0635b1a) was the trunk buffer at the root
buffer's size (14 ps less) and scan_clk taken to the core_clk mux straight
from its root buffer: 328.6 and 328.9 ps. Each SRAM's gate and its ce_q
register are moved to the macro's clock pin after global placement.

R2's pins came from the pin placer, which placed them for the new netlist:
sign-off's frozen check found 624 pins moved and 601 out of order against
the 1.1 layout. R3 (f5fa78c) places every signal pin on its 1.1 shape from
a table that scripts/release/pin_table.py writes from the 1.1 DEF, and the
frozen check passed ports, pins, pin order and outline.

R3's sign-off timing found three shift-mode hold misses at FF on link inputs
(-3.5 ps, link_rx_data[24] to u_link_rx.u_port.spare[24]) where the flow
reported +3.4 ps. The port delays count from the registers' mean clock
arrival, and the flow picked its reference register before it read the
extracted wires, so its reference arrived 6.9 ps later than sign-off's. R4
(ab206a2) reads the wires first in the stage reports and ECO rounds. The
flow then saw -3.6 ps there, and its shift round put in 8 hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 14 16 14 24

   * - run
     - commit
     - setup, func SS (ps)
     - hold FF, func / shift (ps)
     - insertion SS, core_clk / scan_clk (ps)
     - cells, area (um2)
     - result
   * - R1
     - acac0b3
     - +30.9
     - +6.2 / +3.1
     - 342.8 / 343.0
     - not kept
     - power 26.29 mW
   * - R2
     - 0635b1a
     - +36.3
     - not kept / +4.4
     - 328.6 / 328.9
     - 64,778, 12,268.8
     - frozen fails on pins
   * - R3
     - f5fa78c
     - +28.2
     - +6.5 / +3.4
     - 327.1 / not kept
     - 64,827, 12,220.7
     - frozen passes; sign-off hold -3.5 ps (shift FF)
   * - R4
     - ab206a2
     - +28.7 (sign-off)
     - +7.6 / +4.0 (sign-off)
     - 327.2 / 327.4
     - 64,835, 12,221.3
     - slack 39 of 39 and electrical 13 of 13 pass; power 26.10 mW

R4 rebuilt from commit ab206a2 gave the same DEFs byte for byte (routed DEF
md5 739f516d). It has 64,835 cells, 7.8% of them SLVT, 557,318 um of wire and
no router violation, and scan_en's worst slew is 281.4 ps (1.1: 307). On the
workload at TT it draws 26.10 mW: 14.58 in the macros (estimate), 4.68
sequential, 5.88 in the clock tree and 0.96 combinational, so the standard
cells draw 11.53 mW against 31.4 in 1.1.

Left open by these runs: the flow's equivalence proof of the placed
netlist against the RTL ended with no answer until commit 49a4e01 (below),
and the global router writes no overflow count.

Equivalence
===========

``make equiv`` gave no answer (exit 2) at budgets of 600 and 1,200 s on the
gated netlist. The same RTL synthesized without gates proves in 22 s, and
with only u_cfg gated (gates under no regional gate) in 20 s. With gates
under a regional gate neither u_buf, u_dma nor u_link_rx alone proved in
240 s. The placed netlist proves equal to the synthesis netlist, registers
paired, in 3.7 s.

The checker follows a clock only through buffers, inverters and clock gates,
not through the and-or scan clock muxes at the clock roots, even with
test_mode held low. Behind the muxes 256 inferred gates of the link FIFOs
found no partner, and 92 points in u_trb stayed different. Naming the muxes'
outputs as clocks was refused, since a clock must be a top input. Commit
49a4e01 puts a buffer from the functional clock in place of each of the
three muxes, in the reference and in the netlist, and proves the change in
two more jobs with test_mode low: the RTL's mux module against the buffer,
and the netlist against its copy with buffers, register by register. A
script check also holds each mux of the reference to the RTL's wiring
(functional clock, scan clock, test_mode). With that, the placed netlist of
R4 proves equal to the RTL in 37 s on 4 threads, and all three jobs exit 0.

Each spoiled copy failed to prove: one link FIFO gate's enable tied to 1
(exit 2 after the whole budget of 1,200 s), one register of u_trb.seq_slot
with its data tied to 0 (exit 2 after the budget), and the link_clk mux with
its two clock inputs swapped (exit 1, not equivalent, in 466 s). The first
two ran on the script before its last edits, which changed only comments,
how it finds the mux's source and the form of its Python. A real fault can
thus take the whole budget to fail.
