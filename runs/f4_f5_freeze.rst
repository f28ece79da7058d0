==========================================
F4 and F5: the layout at RTL freeze
==========================================

Run F4 is the RTL of commit 7717eb4, at which the RTL is frozen, through the
flow of commit bc1133e, which repairs test_mode's slew with its case analysis
lifted. Run F5 adds the ECO stage of commit cf56ce9 on F4's routed database
and takes the die height fixed at freeze (commit b5ab72e), which gave the same
layout up to routing. Both sign-off runs below ran on 8 cores in both modes at
SS, TT and FF.

F4
==

A whole run on F4 was stopped after 18 checks, once its result was clear, to
start the run on F5. The rtl check passed for the first time (6 of 6), since
the queues now keep their places' names, and electrical passed (13 of 13).
One hold endpoint in shift mode missed at FF::

    FAIL  slack        38 of 39 items passed, 787 s
            fail hold/shift/FF: -0.003425 ns (at least 0), axi_rdata[27] to u_dma.u_bridge.u_fabric.u_r.data_q[27]$_DFFE_PP_/D; 1 of 39600 endpoints miss

The shift-mode hold repair runs after the clock trees, on placement
estimates, where this path had +10.1 ps; the input ports' minimum delay is
zero against scan_clk, whose insertion at FF (214 ps) is larger than that of
the functional clocks. The ECO stage repairs shift-mode hold again on the
routed database with the routed parasitics read for both corners, with the
flow's 10 ps margin. The repair found 11 endpoints inside the margin and
inserted 1,302 hold buffers, and 3,074 nets were routed again with no router
violation. A functional timing session on the result fails the stage on any
miss; it read +28.5 ps setup and +14.1 ps hold.

F5
==

The whole run on F5, made with --record, signed the block off::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 96 s
    PASS  placement    4 of 4 items passed, 100 s
    PASS  structure    7 of 7 items passed, 126 s
    PASS  design       14 of 14 items passed, 132 s
    PASS  grid         7 of 7 items passed, 156 s
    PASS  bench        18 of 18 items passed, 223 s
    PASS  macros       11 of 11 items passed, 254 s
    PASS  coverage     3 of 3 items passed, 347 s
    PASS  crossings    9 of 9 items passed, 409 s
    PASS  equiv        6 of 6 items passed, 445 s
    PASS  electrical   13 of 13 items passed, 735 s
    PASS  parasitics   3 of 3 items passed, 749 s
    PASS  slack        39 of 39 items passed, 782 s
    PASS  corners      11 of 11 items passed, 790 s
    PASS  lvs          7 of 7 items passed, 1056 s
    PASS  rtl          6 of 6 items passed, 1651 s
    PASS  routing      6 of 6 items passed, 2538 s
    PASS  gatesim      24 of 24 items passed, 2703 s
    PASS  drc          3 of 3 items passed, 2953 s
    PASS  mutants      2 of 2 items passed, 3019 s
    PASS  power        6 of 6 items passed, 3103 s
    PASS  ir           2 of 2 items passed, 3380 s
    PASS  exceptions   3 of 3 items passed, 3637 s
    PASS  constrained  19 of 19 items passed, 3638 s
    PASS  clocks       13 of 13 items passed, 3638 s
    PASS  sdc          23 of 23 items passed, 3640 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_packet_cycles=128 synth_cells=72153 die_area_um2=42578 core_area_um2=40777 cell_area_um2=13327
      wire_length_um=6.122e+05 power_mw=65.119 period_ns=0.888 setup_slack_ns=0.033377 hold_slack_ns=0.013838 ...
    SIGNOFF PASS usbd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Some item lines of that run::

    slack setup/func/SS   0.033377 ns, u_txn.u_slots.count[0][3] to u_txn.u_slots.out_headroom[10]
    slack hold/func/FF    0.013838 ns, u_link_tx.gen_lane[1].u_lane.entries[0][46] to ...entries[0][49]/SI
    slack hold/shift/FF   0.013838 ns, the same path
    ir drop/VDD           1.3309 % (at most 3), 9.32 mV at u_buf.gen_bank[2].u_bank.u_ram
    ir drop/VSS           1.2603 % (at most 3), 8.82 mV at u_buf.gen_bank[2].u_bank.u_ram
    power total           65.12 mW on the run test=workload, mode func, corner TT
    routing opens         0 of 84803 signal nets open
    electrical slew       0 pins over; worst 0.262 ns at SS (at most 0.32)
    goals die_area_um2    42578 (at most 42579)

The bench of this run was that of commit 015ff4c. The park run's AXI read
latency and retry spacing were then fixed (commit c066790), so that it also
catches, under sign-off's random start, a parked slot dropped from the
transmit unit's second request register, which had survived as mutant 25 of
the draw. A run with only the checks that read the bench (design, bench,
coverage, mutants, gatesim) on commit ff2c5d3 then passed::

    PASS  design       14 of 14 items passed, 71 s
    PASS  bench        18 of 18 items passed, 198 s
    PASS  coverage     3 of 3 items passed, 208 s
    PASS  mutants      2 of 2 items passed, 866 s
    PASS  gatesim      24 of 24 items passed, 1351 s

Coverage in that run was 98.06% of lines (2,824 of 2,880) and 96.24% of
branches (1,278 of 1,328). The mutants caught were 27 of 30 over all modules
(24 failed a run and 3 hung one) and 15 of 20 in control logic. The
survivors are 18, 23 and 26 of the first draw and 91, 96, 99, 105 and 107 of
the control draw; the first three change nothing at the ports, and the five
were judged from the RTL alone, without a run, to change nothing reachable or
only the timing of the reset handshake.

The project's checks (make -k signoff-checks) on F5 all passed, and each
check's spoiled input failed as it must.

.. list-table::
   :header-rows: 1

   * - item
     - F4
     - F5
   * - worst setup, sign-off (ps)
     - met (figure not kept, the run was stopped)
     - +33.4 (func, SS)
   * - worst hold, sign-off (ps)
     - -3.4 (shift, FF)
     - +13.8 (func and shift, FF)
   * - cells, final
     - 82,302
     - 83,604
   * - cell area (um2)
     - 13,220
     - 13,327
   * - utilization over the core less the keep-out
     - 54.42%
     - 54.71%
   * - rtl check
     - passed
     - passed
