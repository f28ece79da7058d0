=========================
F11: release run of 1.1
=========================

Run F11 was ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of
commit d41b2ac, built from nothing in the clone's own build/ (14:04 to
about 15:00 on the machine's clock, eight threads for the flow). Both
layouts came out as in run F10: the 1.0 routed DEF has md5 4f8d5316, as
released, and the 1.1 routed DEF md5 8fc94d9e, the layout that F10 signed
off in a build of main made under another hash seed. Two clean builds of
the patch plan since commit 474af47 therefore agree, where the two clones of
7db7090 (run F9b) did not.

Sign-off under the release bars compared the figures with F10's record and
found them equal::

    PASS  frozen       6 of 6 items passed, 448 s
    PASS  slack        39 of 39 items passed, 420 s
    PASS  clocks       13 of 13 items passed, 1591 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS usbd-1.1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: bench_packet_cycles=128 synth_cells=79121 die_area_um2=42578 core_area_um2=40777
      cell_area_um2=14325 wire_length_um=6.9512e+05 power_mw=66.48 period_ns=0.888
      setup_slack_ns=0.008362 hold_slack_ns=0.00334 timed_endpoints=84214 ...

The project's checks on the 1.1 layout followed::

    PASS  func SS  core_clk insertion delay 318.2 ps, at most 350, estimate
    PASS  shift SS  scan_clk insertion delay 345.4 ps, at most 350, estimate
    PASS  shift FF  core_clk flops behind a regional gate 95.6% (15631 of 16358), at least 85%
    PASS  floorplan utilization 52.13% of 37482.3 um2 (the core less the keep-out), target 52.0% at the floorplan
    PASS  final     SLVT 6.2% of 90126 cells (R 80294, L 4207, SL 5625), at most 32.0%
    PASS  final     0 cells in the keep-out 189.54 0.00 252.00 56.16 um
    PASS  final     0 nets or pins below M5 in the keep-out, of 6056309 wire shapes read
    FAIL  spoiled   1 cells in the keep-out 189.54 0.00 252.00 56.16 um, such as u_gate_buf.u_icg
    SCAN PASS: 8 chains, 256 bits each
    SCAN FAIL: chain 3 of 2726 flops lost 126 of 256 bits, the first at bit 1
    XCHECK PASS: 42328 samples of 20 control outputs, none unknown

Every check passed on the layout, each regional gate's enable met setup at
its own gate in both modes at SS and FF, and each spoiled copy failed as it
must. The clock report equals V3's.

Commit d41b2ac carries the tag v1.1. The commits after it on main add
records, the proofs and the TRB unit bench on the 1.1 RTL, and change no
file that either layout is built from.
