===================================
F15: release run of version 1.3
===================================

Run F15 is ``make releases`` and then ``make signoff SIGNOFF_ARGS=--release``
in a clean clone of commit b0053b3 at /work/usbd-f15, with an empty HOME and
a plain build/ folder. It started at 22:22 and ended at 23:06 UTC, 44 min
20 s in all, beside a CI run of the same commit.

The three earlier releases were built in the trees of their own commits and
came out as released::

    release build: build/usbd/5_eco.def has md5 4f8d5316, as released
    release build: build/usbd-1.1/6_eco.def has md5 8fc94d9e, as released
    release build: build/usbd-1.2/5_eco.def has md5 739f516d, as released

The flow then built release 1.3 from rtl/ to the same routed DEF as runs
S1b and F14 (md5 e1b0e828), and the sign-off command ran under the release
bars::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        18 of 18 items passed, 124 s
    PASS  equiv        6 of 6 items passed, 168 s
    PASS  frozen       4 of 4 items passed, 177 s
    PASS  coverage     3 of 3 items passed, 183 s
    PASS  mutants      2 of 2 items passed, 1001 s
    PASS  gatesim      24 of 24 items passed, 1146 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS usbd-1.3: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals read ``period_core_clk_ns 0.8 (at most 0.8)`` and ``power_mw 27.003
(at most 30)``, with the locked die area and packet figure. The record check
found every figure of F14's record in runs/signoff.csv again. The frozen
check held ports, pins, pin order and outline to the 1.2 layout that the
run had just built. The pending list was empty.

Every project check passed on the layout, and each spoiled copy failed as
it must: the clock report in both modes at SS and FF, the utilization at
the floorplan (49.22%), the SLVT share (8.8%), keep-out, the scan shift of
all eight chains, the four-state check after reset, and the standard
cells' power (``PASS  standard cells  12.42 mW (power_mw 27.00 less
macro_power_mw 14.58), limit 26.70 mW``). make exited with 0.

Commit b0053b3 is tagged v1.3. Its later commits change only pictures,
documents and records.

Not run in F15: the hand-off views, which run V5 built and read back on the
same layout with the views writer of this commit; the unit benches and the
mutant run of the transmit side, which the CI run of the same commit ran
and passed.
