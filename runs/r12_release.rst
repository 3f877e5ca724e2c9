.. ============================================================================
.. r12_release.rst
.. Release run of the revision 1.1 base
.. ============================================================================

r12 release run of revision 1.1
===============================

r12 is the release run of revision 1.1's base layers: ``make signoff
SIGNOFF_ARGS=--record NUM_CORES=8``, once and uninterrupted, from a clean
clone of commit 8dd4f4d with an empty build folder, beside the locked
files, started at 13:56 UTC. The commits after 8dd4f4d change the flow's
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
     - running
     - drc with the kit's extra rules still running at this record
   * - post-route, cases
     - 
     - not yet run at this record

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

At this record every check but drc has ended. Failed: rebuilt (4 of 7:
the three Liberty views), electrical (22 of 28: slew and capacitance at the
slow corner in every mode) and slack (62 of 63: hold in shift at fast).
Passed: lock, design, size, structure, bench, equiv, coverage, crossings,
placement, antenna, grid, parasitics, corners, macros, clocks, exceptions,
constrained, sdc, gatesim (24 of 24), power, mutants, rtl, ir and lvs (24
of 24, 3,040 s). Routing: the ``tool:`` row, as in 1.0. Setup and hold by
mode and corner (``timing/MODE/CORNER/sta.tsv``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Mode, figure
     - slow
     - typical
     - fast
   * - func and bist, setup
     - +0.526
     - +4.188
     - +6.213
   * - func and bist, hold
     - +0.165
     - +0.093
     - +0.007
   * - shift, setup
     - +12.357
     - +16.162
     - +18.005
   * - shift, hold
     - +0.186
     - +0.036
     - -0.035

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

The verdict line, drc with the extra rules and the post-route checks had
not ended at this record.
