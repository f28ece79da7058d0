=========================================
F14: the whole sign-off of release 1.3
=========================================

Run F14 is ``make signoff`` on commit 1e21fc1: release 1.2 built in the tree
of commit ab43ba6 (routed DEF md5 739f516d, the start of the frozen check),
release 1.3's flow to GDS from rtl/ at 800 ps (run S1's layout, routed DEF
md5 e1b0e828), the sign-off command with --record on signoff/usbd.toml, and
the project's checks on the 1.3 layout. Commit 3a0964a, which only
regenerated the pin table's header, rebuilt the same floorplan database, so
its layout is the same.

::

    PASS  frozen       4 of 4 items passed, 180 s
    PASS  equiv        6 of 6 items passed, 204 s
    PASS  slack        39 of 39 items passed, 206 s
    PASS  rtl          6 of 6 items passed, 432 s
    PASS  clocks       13 of 13 items passed, 879 s
    PASS  mutants      2 of 2 items passed, 935 s
    PASS  power        6 of 6 items passed, 976 s
    PASS  gatesim      24 of 24 items passed, 1140 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS usbd-1.3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals are the locked die area and packet figure, the core_clk period
(``period_core_clk_ns pass 0.8 (at most 0.8)``) and the power at 1.25 GHz
(``power_mw pass 27.003 (at most 30)``). The frozen check found the ports,
pins, pin order and outline of the 1.2 layout unchanged. Every project check
passed and each spoiled copy failed: the clock report in both modes at SS and
FF, the utilization at the floorplan (49.22%), the SLVT share, keep-out, the
scan shift of all eight chains (20,505 flops), the four-state check after
reset, and the standard cells' power, ``PASS  standard cells  12.42 mW
(power_mw 27.00 less macro_power_mw 14.58), limit 26.70 mW``.

Timing
======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off)
     - 1.2 at 888 ps (F12)
     - 1.3 at 800 ps (F14)
   * - setup, func, SS / TT / FF
     - +28.7 ps / not kept / not kept
     - +41.0 / +258.0 / +362.1 ps
   * - setup, shift, SS
     - +5,245.7 ps (flow)
     - +5,192.3 ps
   * - hold, func, FF / TT / SS
     - +7.6 ps / not kept / not kept
     - +6.0 / +17.2 / +30.8 ps
   * - hold, shift, FF / TT / SS
     - +4.0 ps / not kept / not kept
     - +4.7 / +11.6 / +27.9 ps
   * - port skew
     - not kept
     - 12.1 ps

The worst paths and their classes before and after are in run S1. Hold is
thinnest on shift paths at FF, +4.7 ps (1.2: +4.0), and on functional paths
at FF, +6.0 ps (1.2: +7.6).

Clocks
======

Insertion delay and skew from the clock report with sign-off's parasitics
and the 5% derate, at SS. Figures of 1.2 come from the same report run on
the 1.2 layout of ``make release-1.2``, which repeats F12's. Where SRAM clock
pins set a figure it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - clock
     - region
     - 1.2 insertion / skew (ps)
     - 1.3 insertion / skew (ps)
   * - core_clk
     - all
     - 327.2 / 32.4
     - 329.2 / 30.8
   * - core_clk
     - DMA
     - 323.7 / 20.8
     - 325.7 / 24.4
   * - core_clk
     - link
     - 321.6 / 19.3
     - 326.8 / 28.4
   * - core_clk
     - buffer banks
     - 327.2 / 27.6
     - 328.1 / 26.0
   * - core_clk
     - transaction and TRB
     - 325.9 / 24.1
     - 329.2 / 26.1
   * - core_clk
     - ungated
     - 319.0 / 24.2
     - 320.0 / 13.9
   * - link_clk
     - all
     - 193.7 / 12.5
     - 171.0 / 11.8
   * - fabric_clk
     - all
     - 198.5 / 17.8
     - 189.9 / 9.5
   * - scan_clk (shift)
     - all
     - 327.4 / 38.6
     - 330.0 / 30.8

Clock slew is 30.8 ps at TT (1.2: 31.5). core_clk's insertion delay is
329.2 of 350 ps, 2 ps more than 1.2's.

Worst enable slack of each gate level against its own gate's clock arrival,
func mode at SS. The 1.2 figures at 888 ps are F12's; those at 800 ps come
from the clock report on the 1.2 layout with the 800 ps constraints.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - gate level
     - 1.2 at 888 ps
     - 1.2 at 800 ps
     - 1.3 at 800 ps
   * - regional gates
     - +381.8 (link)
     - +293.8 (link)
     - +210.0 (link)
   * - macro gates
     - +502.1
     - +414.1 (banks)
     - +429.3 (banks)
   * - register gates
     - +88.4 (link)
     - +0.4 (link)
     - +87.9 (transaction and TRB)

95.6% of core_clk registers (15,631 of 16,358) stay behind a regional gate,
and all 1,234 gates take their test enable from scan_en.

Power and cost
==============

Power on the workload at TT at 1.25 GHz, from sign-off's power check, broken
down by ``make power-report``. The macro figures rest on their abstract
views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - kind
     - 1.2 at 1.125 GHz (mW)
     - 1.3 at 1.25 GHz (mW)
   * - macro clock pins (estimate)
     - 1.79
     - 1.79
   * - macros, the rest (fixed 11.60, leakage, other pins)
     - 12.79
     - 12.79
   * - sequential
     - 4.67
     - 4.96
   * - clock tree
     - 5.74
     - 6.32
   * - combinational
     - 0.93
     - 0.94
   * - standard-cell leakage
     - 0.18
     - 0.19
   * - total
     - 26.10
     - 27.00
   * - standard cells (all but the macros)
     - 11.53
     - 12.42

The workload is the same bench run and lasts about 38.6 us at either
period: at 800 ps it spans 48,226 core cycles against 43,624, and the macros
see the same accesses per microsecond, so their figures do not change.
The standard cells draw 0.89 mW more, 8%, about the frequency ratio (11%)
less the leakage and the activity that follows the slower clocks.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - 1.2 (F12)
     - 1.3 (F14)
   * - cells from synthesis
     - 55,019
     - 55,733
   * - placed cells, final
     - 64,835
     - 65,490
   * - cell area (um2)
     - 12,221.3
     - 12,284.0
   * - utilization, core less keep-out, floorplan and final
     - 49.08%, 51.76%
     - 49.22%, 51.93%
   * - wire length (um)
     - 557,323
     - 558,801
   * - SLVT share
     - 7.8%
     - 8.8%
   * - IR drop, VDD
     - 0.61%
     - 0.70%

Mutants
=======

Sign-off's draw leaves 19, 26, 91, 96, 99 and 107 alive: 28 of 30 over all
modules (1.2: 29) and 16 of 20 in control logic (1.2: 16). Mutant 26, bit 8
of the slots that the transmit side holds through its second request
register (u_link_tx.held_slots) stuck at 0, was caught at 888 ps by the
park run (F12's draw) and survives at 800 ps. The park run's AXI read
latency and retry spacing were set at 888 ps so that a parked slot sits in
that register when the release is judged (commit c066790, in
the record of run F5); the AXI side runs on fabric_clk, so at 800 ps the core
cycles between the two change. The bench is locked, so the sign-off figure
stays below 1.2's and is listed as open. After F14 the transmit unit bench
got a check that every slot still to be read is in held_slots, and ``make
mutant-held-slots`` sees it fail on a copy of u_link_tx with mutant 26 on
all eight seeds at 800 ps (commit dc8f1e1).

Not run in F14: a planted fault that turns a gate off; the hand-off views
(run V5).
