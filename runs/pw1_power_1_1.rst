=====================================
PW1: where release 1.1's power goes
=====================================

Release 1.2 must draw at most 53.2 mW on the workload, and its standard cells
at most 26.7 mW. Run PW1 is ``make power-report`` (scripts/power/breakdown.py,
commit 10079be) on the sign-off output of run F10, release 1.1's routed
layout (DEF md5 8fc94d9e), with its netlist and DEF. It reads sign-off's
per-instance power and the activity of every net over the workload run
(38,738 ns), and matches sign-off's own totals to 0.01 mW. All that involves
the macros rests on their abstract views and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - kind
     - mW
     - share
   * - macro clock pins
     - 22.34
     - 33.6%
   * - macros, the rest (fixed 11.60, leakage 1.16, other pins 0.04)
     - 12.80
     - 19.3%
   * - sequential (19.85 of it at the flops' clock pins)
     - 20.25
     - 30.5%
   * - clock tree (1,116 buffers, 4 gates, 3 muxes)
     - 9.67
     - 14.6%
   * - combinational
     - 1.31
     - 2.0%
   * - standard-cell leakage
     - 0.10
     - 0.2%
   * - total
     - 66.48
     -

By region, the buffer banks draw 24.07 mW (20.88 of it in the eight banks),
transaction and TRB 14.42, link 6.60, fabric_clk's tree 3.73, DMA 3.35,
ungated core_clk 1.57 and link_clk's tree 1.06. The fixed macro power of
11.60 mW comes from the sign-off limits (1.2 mW a bank, 2.0 mW for the TRB
cache) and no design change moves it.

The macro views charge 1.345 pJ on each clock edge with no condition, and
0.013 pJ a toggle on the other pins, so in this model an access costs
nothing beyond its clock. The banks are accessed in 7.2% to 7.5% of the
core_clk cycles and the TRB cache in 0.9%. A gate on each macro clock that
opens only in an access cycle takes the nine clock pins from 22.34 to
1.79 mW, a saving of 20.5 mW for 0.03 mW of gates, and brings the total to
46.0 mW. It leaves the standard cells at 31.4 mW.

The regional gates are open in 81.7% (buffer), 83.8% (transaction), 43.3%
(DMA) and 100% (link) of the cycles. Of 683 register groups, the flops'
clock pins draw 19.66 mW, 18.24 of it on bits that load under an enable, and
most groups change in well under 1% of their cycles. If a gate were open only
when a bit changes, the 40 largest groups would save 13.0 mW and all enabled
bits 18.2 mW. These are upper bounds: an enable is active at least as often
as its bits change, and the gates and their trees cost power of their own.
The largest groups:

.. list-table::
   :header-rows: 1
   :widths: 44 10 10 12 12

   * - group
     - bits
     - change
     - clock mW
     - saving mW
   * - u_link_tx.gen_lane.u_fifo.mem
     - 2,176
     - 0.20%
     - 2.85
     - 2.85
   * - u_txn.ctx_q
     - 900
     - 0.00%
     - 1.01
     - 1.01
   * - u_trb.ring_base
     - 720
     - 0.00%
     - 0.82
     - 0.82
   * - u_link_tx.gen_lane.u_lane.entries
     - 498
     - 0.05%
     - 0.66
     - 0.66
   * - u_buf.gen_bank.u_bank.wdata_q
     - 512
     - 1.81%
     - 0.52
     - 0.51
   * - u_buf.gen_bank.u_bank.rdata
     - 512
     - 1.81%
     - 0.52
     - 0.51

The plan that followed is in section Gating below the regions of the usbd
specification: a gate on each macro clock in its SRAM wrapper, and gates that
synthesis infers on registers written under an enable.

Checks of the script: a truncated copy of the per-instance file, a copy cut at
a line end, one with 11 rows removed, a report without workload_ns, an
activity file with a non-numeric duty and a missing DEF each made it fail
with a message. ``make power-share`` on run F10 gives
``FAIL  standard cells  31.34 mW (power_mw 66.48 less macro_power_mw 35.14),
limit 26.70 mW``, and ``make power-share-spoiled`` sees the check fail on a
report without macro_power_mw.
