======================================
F13: the release run of version 1.2
======================================

Run F13 is ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of
commit ab43ba6, with an empty build folder, on eight threads for the flow.
It built release 1.1 in the tree of commit d41b2ac, and release 1.2 from
rtl/, then ran the sign-off command with the release bars, which compare the
figures with run F12's record, and the project's checks. It took 51 min
18 s.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - routed DEF
     - md5
     - as
   * - release 1.0 (tree of d41b2ac)
     - 4f8d5316
     - released
   * - release 1.1 (tree of d41b2ac)
     - 8fc94d9e
     - released
   * - release 1.2
     - 739f516d
     - runs R4 and F12

::

    PASS  frozen       4 of 4 items passed, 339 s
    PASS  rtl          6 of 6 items passed, 870 s
    PASS  power        6 of 6 items passed, 1278 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS usbd-1.2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every project check passed, and each spoiled copy failed as it must: the
clock report in both modes at SS and FF (95.6% of core_clk flops behind a
regional gate, 980 of 980 gates of gated regions under their regional gate,
1,234 of 1,234 gates with their test enable on scan_en), utilization (49.08%
at the floorplan in the frozen outline), SLVT share (7.8%), keep-out, the
scan shift of all eight chains (20,505 flops), the four-state check after
reset, and ``PASS  standard cells  11.53 mW (power_mw 26.10 less
macro_power_mw 14.58), limit 26.70 mW``. The figures equal F12's. Commit
ab43ba6 is tagged v1.2.

The pending list was emptied before this run, as nothing had failed under
its locked row in F12. An earlier attempt of this run on commit eefd0f6 was
stopped for that reason while it built release 1.1. The attempt before it,
on 65f4921, failed its design and bench checks, since make signoff did not
make the testbench copy that design.json names; commit eefd0f6 made it.
