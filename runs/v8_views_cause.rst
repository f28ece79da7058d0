=======================================================
V8: the cause of run V7's Liberty failure on core_rst_n
=======================================================

Run V8 is ``make views`` on the 1.5 layout of sign-off run F20 (routed DEF
md5 2bf24836), followed by ``make views-spoiled``. The views writer and the
read-back are those of commit ff67a87. make views ran on the scripts of that
commit before two comments in them were reworded, and views-check and
views-spoiled were run again on the committed scripts with the same
verdicts. The build used 4 threads (NUM_CORES=4 on make's command line) and
marked the routed database old (``-o``), so that no layout step ran again.
The clock report read sign-off's parasitics of F20.

Cause
=====

In the netlist, core_rst_n reaches the asynchronous set pins (SETN of
DFFASRHQNx1) of two synchronizers: u_rst.u_core_reset_sync on core_clk, and
since 1.5 u_rst.gen_partner[1].gen_fabric.u_core_reset_sync on fabric_clk.
Each is a recovery check under ``set_max_delay 800 -from [get_ports
core_rst_n]``, which does not ignore clock latency, so the required time
counts from the capture clock's arrival at the flop. The timer puts every
recovery check in one path group, named asynchronous. At SS the fabric_clk
branch binds:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - synchronizer, SS
     - data arrival (ps)
     - clock arrival (ps)
     - recovery (ps)
     - slack (ps)
   * - fabric_clk, stage2_q
     - 320.7
     - 139.0
     - -14.2
     - 605.5
   * - core_clk, stage1_q and stage2_q
     - 264.9
     - 254.8
     - -9.9
     - 772.8

The model writer turns each recovery check into a setup_rising arc of its
own clock pin, with the clock arrival taken into the check (167.46 ps for
fabric_clk and 0.25 ps for core_clk at the smallest slew). In the wrapper
these are setup checks, so they fall into the path groups core_clk and
fabric_clk. Both the writer and the read-back took the first path that
find_timing_paths returned, which is the worst of the first path group and
not the worst of the port. The netlist's single asynchronous group gave the
fabric_clk check (605.5 ps), and the view's core_clk group came first
(772.7 ps). Read on the view, the fabric_clk check gives 605.5 ps, equal to
the netlist. The gap of V7 (167.2, 126.0 and 102.6 ps at SS, TT and FF) is
the difference between the two synchronizers' slacks, not an error of the
view. In 1.4 core_rst_n reached only the core_clk synchronizer, and every
port of the block had one path group, so the order did not matter.

Fix
===

The views writer records each port's worst setup and hold slack with the
ends sorted by slack, followed by the setup and hold slack on each clock
that times the port, and the read-back compares all of them within the same
10 ps. A check of the view that does not bind the port is then held to the
netlist as well. That matters at a SoC, where the two clocks' arrivals at
the pins can make the core_clk check bind. The views themselves are
unchanged: the Liberty views, their constraints, both netlists and the LEF
are byte for byte V7's. A new spoiled copy raises the core_clk check of
core_rst_n by 50 ps, which leaves the port's worst slack alone, and its
read-back must fail. compare.py reads the first four fields of the port
files, as before.

Results
=======

The read-back gave 48 PASS lines and no FAIL::

    PASS  func SS liberty  2483 port checks within 10.0 ps of the netlist's slack, worst +3.4 ps (axi_awready setup, 205.9 against 202.5)
    PASS  func TT liberty  2483 port checks within 10.0 ps of the netlist's slack, worst +2.5 ps (axi_awready setup, 333.4 against 330.9)
    PASS  func FF liberty  2483 port checks within 10.0 ps of the netlist's slack, worst +1.0 ps (axi_awready setup, 401.5 against 400.5)
    PASS  func SS liberty  1032 setup and hold tables lie above those written without derates, by 12.67 to 48.43 ps
    note  func constraints  worst setup 45.0 ps, worst hold 22.2 ps at SS, derated, with the view's parasitics

The clock report then gave 83 PASS lines and one FAIL, the scan_clk miss of
F20, so make views ended with rc 2 and did not copy the report to
usbd_clocks.rpt::

    PASS  func SS  core_clk insertion delay 324.8 ps, at most 350, estimate
    FAIL  shift SS  scan_clk insertion delay 350.3 ps, at most 350, estimate

Each of the eight spoiled read-backs failed as it must (rc 0), among them::

    FAIL  func SS liberty  4 port checks that the netlist has and the view lacks, such as {link_rx_valid setup} {link_rx_valid hold} {link_rx_valid link_clk setup} {link_rx_valid link_clk hold}
    FAIL  func SS liberty  2483 port checks within 10.0 ps of the netlist's slack, worst -50.1 ps (core_rst_n core_clk setup, 722.7 against 772.8)
    FAIL  func SS liberty  2483 port checks within 10.0 ps of the netlist's slack, worst +43.3 ps (link_tx_ready setup, 1015.7 against 972.4)

make views took 16 min 36 s: 9 min 4 s to write the views, 3 min 8 s of
read-back and 4 min 24 s of clock report. Each corner's timing session
takes about 2 min 20 s, against about 1 min in V7 with 8 threads, as the
slacks on each clock add three times the queries. make views-spoiled took
1 min 32 s.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - V7
     - V8
   * - read-back
     - 45 PASS, 3 FAIL
     - 48 PASS, no FAIL
   * - port checks compared at each corner
     - 1,241
     - 2,483 (1,241 worst, 1,242 by clock)
   * - Liberty against netlist, worst at SS, TT, FF (ps)
     - +167.2, +126.0, +102.6 (core_rst_n)
     - +3.4, +2.5, +1.0 (axi_awready)
   * - core_rst_n setup at SS, view against netlist (ps)
     - 772.7 against 605.5
     - 605.5 against 605.5 (fabric_clk), 772.7 against 772.8 (core_clk)
   * - core_rst_n setup at TT and FF, worst (ps)
     - 796.4 against 670.4, 812.4 against 709.8
     - 670.4 against 670.4, 709.8 against 709.8
   * - clock report
     - not run
     - 83 PASS, 1 FAIL (scan_clk, shift, SS)
   * - spoiled read-backs that failed
     - not run
     - 8 of 8

Not checked: why axi_awready's view is 3.4 ps optimistic at SS, where V6's
worst difference was 0.6 ps. make views still fails at the clock report
until the scan_clk insertion delay is met. A rerun of views-spoiled in the
same build appends the constraint read-backs to their earlier reports, so
their lines appear twice. The integration notes still give V7's account.
