.. ============================================================================
.. r12_release.rst
.. Release run of the revision 1.1 base
.. ============================================================================

r12 release run of revision 1.1
===============================

r12 is the release run of revision 1.1's base layers: ``make signoff
SIGNOFF_ARGS=--record NUM_CORES=8``, once and uninterrupted, from a clean
clone of commit 8dd4f4d with an empty build folder, beside the locked
files, from 13:56:56 to 20:21:49 UTC (6 h 25 min; make's exit status 2,
since the command and the post-route cases failed). The commits after 8dd4f4d change the flow's
ECO stage (c8b00eb, for the faults below), the rehearsal and the records;
8dd4f4d holds the 1.1 flow as r12 ran it.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Step
     - Time
     - Result
   * - flow
     - 6,597 s
     - synthesis to the ECO stage, below
   * - gds
     - 1,849 s
     - seal ring and fill
   * - views
     - 201 s
     - LEF, Liberty, SDC, netlists, SPEF
   * - scan (beside the command)
     - 518 s
     - chains 1,805 / 1,805 / 1,805 / 1,805, 0.00 % spread, 5 lockup
       latches; alternating and random patterns through every chain, 0
       mismatches; four-state
   * - scan cases (beside the command)
     - 530 s
     - every failing case caught
   * - command
     - 13,509 s
     - SIGNOFF FAIL, 26 passed (below); drc 13,495 s of it
   * - post-route
     - 566 s
     - every check passed: floorplan 76 of 76, utilization 55.24 %, pair
       skew 1.362 ns slow and 0.734 ns fast (limit 2 ns), read capture 8
       banks, DC electromigration 0.276 (workload) and 0.653 (BIST) of the
       limit, IR drop during BIST 1.26 % of VDD and 0.78 % of VSS (an
       estimate, activity 0.10), signal layers, bond list
   * - post-route cases
     - 371 s
     - every case caught but test-signal-layers, whose expectation named
       the raised net as r10's flow had named it (``irq_n_out``); r12's
       flow named it ``net2289``, and the check did report it. The
       expectation now names the layer (d632b91), and the case passes on
       r12's database

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - floorplan
     - 16 revision bits held dont_touch, 16 pairs made, fixed after the
       grid at (1099.68, 1984.50) um with their supplies connected
   * - global placement
     - 178 spare groups (170 on the grid, 8 added; the hook's measure
       109.8 um), flops 168 core_clk, 3 modem_clk, 7 spi_sclk
   * - clock tree
     - 1,179 hold buffers
   * - global route
     - overflow 0; setup +0.271 ns after repair (flow estimate)
   * - detailed route
     - 0 violations, 0 antenna violations
   * - ECO stage, first extraction
     - setup +0.361 ns, hold -0.003 ns; 15 spare flop clock pins over
       140 ps at typical (worst 0.547 ns)
   * - ECO round 1
     - 15 clock buffers, 126 cells new, resized or moved, 565 nets routed
       again
   * - ECO stage, second extraction
     - setup +0.526 ns, hold +0.015 ns, and a count of 0 slew,
       capacitance and fanout misses, which was wrong (below); the stage
       stopped

The 45 um bank regions, the revision pairs placed after the grid and the
tie nets named ``spare_N_tie_ROLE`` reached the routed database for the
first time: ``make check-floorplan-routed`` passed 76 of 76 on it (the
bank pin registers within 50 um of their pin edge, every group's cells,
ties and places, the 16 pairs reading 0x0100), and ``make
check-utilization`` gave 55.24 % (914,106 um2 of standard cells in 50,145
cells; 178 groups, 36,172 um2 of spare cells, 3.96 %). The picture shows
the final database with the spare groups (magenta) and the revision pairs
(green), made by ``openroad -python -exit flow/placed_image.py --odb
.../eco/6_final.odb --png runs/cru_chip_r12_spares.png``.

.. image:: cru_chip_r12_spares.png

Sign-off
--------

The verdict is SIGNOFF FAIL: 26 checks passed; failed rebuilt, electrical
and slack; open routing (the ``tool:`` row); not applicable frozen, levels,
faults and record (16 figures written to ``runs/signoff.csv``). Passed:
lock, design, size, structure, bench, equiv, coverage, crossings,
placement, antenna, grid, parasitics, corners, macros, clocks, exceptions,
constrained, sdc, gatesim (24 of 24), power, mutants (28 of 30 and 20 of
20, the same two survivors), rtl, ir, lvs (24 of 24, 3,040 s), goals and
drc: 3 of 3 with the kit's extra rules, in 13,495 s, their longest part
12,483 s on one thread, no marker (991 markers of the bond pad against its
I/O cell, inside black boxes, are noted and not counted, as in r10).

The table sets r12 against r10, the 1.0 release run. TNS is 0 in every mode
and corner but shift at fast, where one endpoint misses by 0.035 ns.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - r10
     - r12
   * - Setup, func and bist: slow / typical / fast
     - +0.373 / +4.194 / +6.265 ns
     - +0.526 / +4.188 / +6.213 ns
   * - Setup, shift: slow / typical / fast
     - +11.226 / +15.346 / +17.569 ns
     - +12.357 / +16.162 / +18.005 ns
   * - Hold, func and bist: slow / typical / fast
     - +0.181 / +0.103 / +0.030 ns
     - +0.165 / +0.093 / +0.007 ns
   * - Hold, shift: slow / typical / fast
     - +0.220 / +0.120 / +0.030 ns
     - +0.186 / +0.036 / -0.035 ns (TNS -0.035)
   * - Hold buffers at the tree; clock buffers; clock sinks
     - 985; 1,838 and 7 in the ECO stage; 7,095
     - 1,179; 1,885 and 15 in the ECO stage; 7,273
   * - Clock pin slew at typical; core_clk latency, slow
     - 98.66 ps; 2.997 ns
     - 130.02 ps; 3.183 ns
   * - core_clk port register skew, slow
     - 0.517 ns
     - 0.542 ns
   * - Power at the workload, clock network
     - 52.66 mW, 25.49 mW
     - 53.99 mW, 26.13 mW
   * - Static IR drop at the workload, VDD
     - 0.29 % (3.45 mV)
     - 0.26 % (3.18 mV)
   * - DC electromigration, workload / BIST
     - 0.280 / 0.656 of the limit
     - 0.276 / 0.653 of the limit
   * - Cells: synthesis / placed; standard-cell area
     - 39,265 / 47,045; 874,354 um2
     - 39,322 / 50,145; 914,106 um2
   * - Utilization; spare groups, spare area
     - 54.16 %; none
     - 55.24 %; 178, 36,172 um2
   * - Wire length, vias
     - 3,642,317 um, 359,801
     - 3,626,418 um, 369,539
   * - Metal2 density; worst 800 um window (Metal2 / Metal3)
     - 42.94 %; 30.39 % / 25.76 %
     - 42.44 %; 30.03 % / 25.93 % (``make density-map`` on r12's GDS)
   * - Scan chains; lockup latches
     - 1,760 / 1,761 / 1,760 / 1,761; 5
     - 1,805 / 1,805 / 1,805 / 1,805; 5
   * - Die area
     - 7,191,200 um2
     - 7,191,200 um2 (goal met)

The r10 figures are r10's report and records; the clock buffer counts add
the tree builder's CTS-0018 lines of each run's tree step.

Faults found, and their fixes
-----------------------------

rebuilt
   ``views/`` held the views of 1.0 (r09's build), since no run of the 1.1
   flow had written views before r12. Revision 1.1's Liberty arcs differ
   by more than 1 %: core_clk to its registers 0.834 against 0.731 ns at
   the fast corner, from the longer tree with the spare flops. The views
   have to come from a build of the same flow inputs as the release run;
   the flow repeats exactly at 8 threads (r09 and r10), so they are taken
   from r13, a run of the fixed flow, and a release run of that flow
   compares with them.

electrical
   ``u_core/u_es_ctrl/_11834_`` (nand3_1) drives bank 3's pin register
   ``pin_addr_q[8]`` and an antenna diode through 0.269 pF of wire: 305.1
   fF against the limit of 300 fF, and 4.12 ns of slew at the register
   against 2.507 ns, at the slow corner; four more pins on the net of
   ``_11857_`` pass the slew limit too (3.72 ns). The ECO stage's
   extraction reported these pins (its log shows them violated), but its
   count read 0: ``with_output_to_variable`` captured nothing inside the
   procedure that counted, so the count was 0 in every run since the stage
   was written, and the stage stopped after one round. The count now reads
   the report through sta's string redirect, stops on a report without its
   heading or a line that it cannot read, and counts fanout without
   antenna diodes as sign-off does. On r12's database the fixed count
   reads 5 slew and 1 capacitance misses, as sign-off does.

slack
   Hold in shift at the fast corner: -0.035 ns from
   ``u_core/u_spi/ack_toggle_q`` to ``u_core/u_spi/u_ack_sync/stage1_q``.
   In shift both take core_clk, the synchronizer through the SPI test
   clock mux about 0.28 ns later. The flow holds test_mode at 0 and
   disables the muxes' core_clk inputs, so it never timed this path; in
   r10 and r11 it passed by chance (shift hold +0.030 and +0.041 ns). The
   ECO stage now also repairs and reports hold in a shift-mode view
   (``flow/eco_shift.tcl``): the muxes turned to core_clk, test_mode at 1,
   input ports left out (their functional input delays read -0.742 ns
   there, which sign-off's shift constraints do not have) and 0.05 ns more
   hold uncertainty on the 263 register clock pins behind the muxes, since
   the view read the acknowledge path at -0.001 ns, 0.034 ns better than
   sign-off. On r12's database one ECO round with the fixed stage inserted
   3 hold buffers in func and 1 in the shift view, and 6 buffers and 1
   resize for the slew and capacitance misses (the round's routing was
   stopped to free the machine for r13).

Not met or not run
------------------

- The verdict: rebuilt, electrical and slack failed (above), so r12 does
  not release 1.1; and one failing case (test-signal-layers) failed on
  its own expectation.
- Routing's ``tool:`` row, as in 1.0: the same 54 bond-pad ports on
  TopMetal2 (signoff 1.6d, tried again in r12), with ``make
  check-signal-layers`` standing in (47,504 routed nets on Metal5 and below,
  54 ports above it, all on bond pads).
- Hold at the fast corner in func is +0.007 ns (r10 +0.030 ns), met but
  thinner than in 1.0.
- A repeat of the flow at 8dd4f4d's inputs gave the same routed database
  byte for byte (r13's base route, below), as r09 and r10 did.

r13, the fixed ECO stage on the same base
-----------------------------------------

r13 is a development run of commits c8b00eb and ef4dc15 from a clean clone
on 8 threads. Its base flow wrote a routed database identical to r12's, so
its ECO stage started from r12's routed layout. The fixed stage's own
figures (flow corners, its extraction):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Extraction
     - setup
     - hold
     - shift hold
     - slew
     - capacitance
     - clock slew
   * - before round 1
     - +0.361
     - -0.003
     - -0.054
     - 15
     - 4
     - 15 pins
   * - before round 2
     - +0.523
     - +0.014
     - +0.014
     - 5
     - 1
     - 0
   * - before round 3
     - +0.524
     - +0.051
     - +0.051
     - 5
     - 1
     - 0

Round 1 added 15 clock buffers and changed 127 cells, round 2 changed 10,
round 3 none, so the stage ended with 5 slew and 1 capacitance misses
left: the same net as r12's (``_11834_`` into bank 3's ``pin_addr_q[8]``)
and ``_11857_``. The shift-mode view now holds the acknowledge path (its
+0.051 ns includes the 0.05 ns of added uncertainty), but ``repair_design``
does not mend the two nets: it finds 21 slew and 36 capacitance misses of
its own and leaves these. The likely cause, not yet confirmed, is that it
times them without their routed wire (each round warns EST-0027). The next fix is a repair of the extraction's
listed misses by pin (a stronger driver or a buffer at the far loads,
``insert_buffer -load_pins``) in the ECO round. r13's views were not
committed, since that fix changes the layout again.

Sign-off's slack and electrical checks alone (``signoff run
signoff/cru_chip.toml --only slack,electrical -j 4``, own output folder, in
r13's checkout, 316 s) on r13's final database: slack 63 of 63, TNS 0
everywhere, setup +0.524 ns (slow, func and bist), shift +12.366 ns; hold
func and bist +0.167 / +0.101 / +0.049 ns and shift +0.215 / +0.114 /
+0.049 ns (slow / typical / fast). The shift-mode repair thus holds at
sign-off, and func hold at fast rose from +0.007 to +0.049 ns. Electrical
failed with r12's items (4.124 ns and 305.3 fF on the same nets).
