===================================
F17: release run of version 1.4
===================================

Run F17 is ``make releases`` and then ``make signoff SIGNOFF_ARGS=--release``
in a clean clone of commit 1485676 at /work/usbd-rel, with an empty HOME and
a plain build/ folder. It started at 01:26 and ended at 02:11 UTC, 44 min
44 s in all; a CI dry run of commit a242439 overlapped its first minutes.

The four earlier releases were built in the trees of their own commits and
came out as released::

    release build: build/usbd/5_eco.def has md5 4f8d5316, as released
    release build: build/usbd-1.1/6_eco.def has md5 8fc94d9e, as released
    release build: build/usbd-1.2/5_eco.def has md5 739f516d, as released
    release build: build/usbd-1.3/5_eco.def has md5 e1b0e828, as released

The flow then built release 1.4 from rtl/, synthesis included, to the same
routed DEF as run F16 (md5 41c93bf6), and the sign-off command ran under the
release bars::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        18 of 18 items passed, 122 s
    PASS  frozen       4 of 4 items passed, 188 s
    PASS  equiv        6 of 6 items passed, 196 s
    PASS  coverage     3 of 3 items passed, 210 s
    PASS  rtl          6 of 6 items passed, 645 s
    PASS  mutants      2 of 2 items passed, 902 s
    PASS  gatesim      24 of 24 items passed, 1153 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS usbd-1.4: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals read ``period_core_clk_ns 0.8 (at most 0.8)`` and ``power_mw 27.319
(at most 30)``, with the locked die area and packet figure. The record check
found every figure of F16's record in runs/signoff.csv again. The frozen
check held ports, pins, pin order and outline to the 1.3 layout that the run
had just built. The pending list was empty.

Every project check passed on the layout, and each spoiled copy failed as
it must: the clock report in both modes at SS and FF (core_clk 327.2 ps),
the utilization at the floorplan (49.68%), the SLVT share (8.3%), keep-out,
the scan shift of all eight chains, the four-state check after reset, the
standard cells' power (``PASS  standard cells  12.74 mW (power_mw 27.32 less
macro_power_mw 14.58), limit 26.70 mW``), and the spare check on the placed
and the final layout (``pass  spread: 65745 of 65745 standard cells within 25
um of one of 60 complete groups, worst 24.46 um``), whose spoiled copy
without the link region's groups failed. make exited with 0.

Commit 1485676 is tagged v1.4. Its later commits change only documents and
records.

Not run in F17: the hand-off views, which run V6 built and read back on the
same layout; the unit benches and the mutant run of the transmit side,
which the CI runs ran and passed.
