.. ============================================================================
.. r09_release.rst
.. Clean rebuild to SIGNOFF OPEN, the release run
.. ============================================================================

r09 clean rebuild to SIGNOFF OPEN
=================================

r09 is one uninterrupted ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout of commit 17cbe99 with an empty build folder, on 8 threads, started
at 17:26, gave its verdict at 21:05 (sign-off command 69 min) and ended with
the project's checks and the views at 21:35 (4 h 9 min in all). The
RTL is the one frozen at 08a70f2. Sign-off gave SIGNOFF OPEN: 27 checks
passed, and the one open item is the routing check's count of the 54
bond-pad ports on TopMetal2, a ``tool:`` row in ``signoff/pending``. The
lock check was not applicable in the clean checkout, which has no locked
files beside it; ``signoff lock`` in the project gives LOCK PASS.

The base stages repeat r08 exactly (same inputs, same thread count): global
route overflow 0, 985 hold buffers after the tree and 63 at global route,
434 antenna diodes, 0 router violations, and the ECO stage's extraction of
the routed base read setup -0.116 ns and hold +0.018 ns at the slow and fast
corners. The flow took 110 min to the final database and the seal ring and
fill 39 min.

ECO stage
---------

The routed base had 9 register clock pins over 140 ps of slew at typical
(worst 0.380 ns). The tree had hung single registers on trunk nets, up to
330 um from their buf_16 driver beside an SRAM, where the wire's resistance
sets the slew:

::

    eco_clock_slew: 5_eco_in clock pins 9 drivers 0 nets 4
    eco: clock net clknet_4_0_0_u_core/gen_bank[3].u_bank/collar_clk: a buffer at (949.9, 2302.0) um drives
         u_core/gen_bank[3].u_bank/check_q[0]$_DFF_PN0_/CLK ...
    eco: clock drivers sized 0, clock buffers added 7
    eco: 89 cells new, resized or moved, 186 beside them, 473 nets to route again
    eco: round 2 input eco_extract: 5_eco_1 setup 0.373 hold 0.039 slew 0 capacitance 0 fanout 0
         eco_clock_slew: 5_eco_1 clock pins 0 drivers 0 nets 0

One round was enough, and the stage stopped at the second round's input.

Sign-off
--------

The classes that failed in r07 are closed as below.

.. list-table:: r07 and r09 sign-off, whole runs
   :header-rows: 1

   * - Item
     - r07
     - r09
   * - Verdict
     - SIGNOFF FAIL
     - SIGNOFF OPEN (routing top_layer, tool: row)
   * - Metal2 density (drc)
     - 32.68 %, 2 windows under 25 %
     - drc passes (591 rules, density included)
   * - Capacitance (electrical)
     - 2 pins over 300 fF
     - 0 pins over in every mode and corner
   * - Clock pin slew at typical (clocks)
     - 150.12 ps
     - 98.66 ps, 0 of 7,047 pins over
   * - Setup, slow (func and bist / shift)
     - +0.202 / +11.416 ns
     - +0.373 / +11.226 ns
   * - Hold, fast (func / shift)
     - +0.056 / +0.065 ns
     - +0.030 / +0.030 ns
   * - Worst removal
     - +0.071 ns
     - +0.506 ns (func, fast)
   * - LVS
     - clean
     - clean (24 of 24)
   * - Power at the workload, static IR drop
     - 52.1 mW, 0.26 %
     - 52.66 mW, VDD 0.29 % (3.45 mV), VSS 0.22 % (2.66 mV)
   * - Cell area, utilization
     - 871,932 um2, 54.09 %
     - 874,354 um2, 54.16 %

TNS is 0 in every mode and corner. The project's own checks in the same run
passed: utilization 54.16 %, pair skew 1.260 ns at slow and 0.685 ns at fast
(tributary 8, limit 2 ns), read capture within 42.7 um on all 8 banks, DC
electromigration 0.280 of the limit at the workload and 0.656 during BIST,
BIST IR drop 1.48 % on VDD (17.8 mV at 130.96 mW, an estimate at an assumed
logic activity of 0.10), and every signal wire on Metal2 to Metal5.

After the run
-------------

The checks and reports below were run on r09's database and sign-off output
at later commits, with no flow stage repeated: the hand-off views of
``make views`` with the views code of 895985b (the run itself wrote them with
17cbe99's), sign-off's ``rebuilt`` check on them, the BIST IR drop on VSS as
well as VDD (c0f43b7), the bond list check, the timing and IR reports, the
density map and the routed picture. Their figures are in the README, the
timing report and the IR drop report.
