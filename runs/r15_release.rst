.. ============================================================================
.. r15_release.rst
.. Release run of revision 1.1
.. ============================================================================

r15 release run of revision 1.1
===============================

r15 is the release run of revision 1.1: ``make signoff
SIGNOFF_ARGS=--record NUM_CORES=8``, once and uninterrupted, from a clean
clone of commit 37a0465 with an empty build folder, beside the locked
files, from 02:59:38 to 09:17:08 UTC (6 h 18 min; make's exit status
0). Commit 37a0465 holds the flow inputs of development run r14
(``runs/r14_eco_fix.rst``, commit b86965c); the commits between them add
r14's views (960b49a), the rehearsal's make target (f7932ab) and records.

The flow repeated r14 exactly: every database from synthesis to the ECO
stage's final one (``eco/6_final.odb``), its DEF and its netlist are
identical byte for byte to r14's (``cmp``; the GDS and SPEF files differ
only in their date fields). The ECO rehearsal of r14 therefore started
from the 1.1 database itself.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Step
     - Time
     - Result
   * - flow
     - 7,465 s
     - synthesis to the ECO stage (below)
   * - gds
     - 1,620 s
     - seal ring and fill
   * - views
     - 181 s
     - LEF, Liberty, SDC, netlists, SPEF
   * - scan (beside the command)
     - 387 s
     - chains 1,805 / 1,805 / 1,805 / 1,805, 0.00 % spread, 5 lockup
       latches; alternating and random patterns through every chain, 0
       mismatches; four-state: no control output unknown after reset,
       netlist and RTL
   * - scan cases (beside the command)
     - 418 s
     - every failing case caught
   * - command
     - 12,388 s
     - SIGNOFF OPEN, 29 passed (below)
   * - post-route
     - 618 s
     - every check passed: floorplan 76 of 76, utilization 55.24 %, pair
       skew 1.362 ns slow and 0.734 ns fast (limit 2 ns), read capture 8
       banks, DC electromigration 0.276 (workload) and 0.653 (BIST) of the
       limit, IR drop during BIST 1.26 % of VDD and 0.78 % of VSS (an
       estimate, activity 0.10), signal layers 2 of 2, bond list
   * - post-route cases
     - 378 s
     - every failing case caught (11 of 11)

Flow
----

The flow's figures are r14's (``runs/r14_eco_fix.rst``), since every
database is the same:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - floorplan and global placement
     - 16 revision pairs fixed after the grid; 178 spare groups (170 on
       the grid, 8 added), flops 168 core_clk, 3 modem_clk, 7 spi_sclk
   * - clock tree
     - 1,885 clock buffers (the tree builder's CTS-0018 lines), 1,179
       hold buffers
   * - global and detailed route
     - overflow 0; 0 router violations, 0 antenna violations
   * - ECO stage, before round 1
     - setup +0.361 ns, hold -0.003 ns, shift-mode hold -0.054 ns; 15 slew
       and 4 capacitance misses; 15 spare flop clock pins over 140 ps
   * - ECO round 1
     - 15 clock buffers, 2 slew buffers at the drivers of ``bank_addr[36]``
       and ``bank_addr[38]``, 76 repair buffers, 10 hold buffers
   * - ECO stage, before round 2
     - setup +0.522 ns, hold +0.012 ns, shift-mode hold +0.012 ns, no
       electrical miss
   * - ECO round 2
     - 6 repair buffers, 3 hold buffers
   * - ECO stage, before round 3
     - setup +0.522 ns, hold +0.051 ns, shift-mode hold +0.051 ns: clean,
       the stage ends

The picture shows the final database with the spare groups (magenta) and
the revision pairs (green), made by ``openroad -python -exit
flow/placed_image.py --odb .../eco/6_final.odb --png
runs/cru_chip_r15_spares.png`` on r15's database.

.. image:: cru_chip_r15_spares.png

Sign-off
--------

The verdict is SIGNOFF OPEN: 29 checks passed; open routing (its
``tool:`` row alone, the same 54 bond-pad ports); not applicable frozen,
levels, faults and record (16 figures written to ``runs/signoff.csv``).
Passed: lock, rebuilt (7 of 7; the committed views equal r15's build byte
for byte), design, size, structure, bench (17 of 17), equiv (6 of 6),
coverage, crossings, placement, antenna, grid, parasitics, electrical (28
of 28), slack (63 of 63), corners, macros, clocks (27 of 27), exceptions,
constrained, sdc, gatesim (24 of 24), power, mutants (28 of 30 and 20 of
20, the same two survivors), rtl, ir, lvs (24 of 24, 2,962 s), goals (3 of
3: modem_bytes_per_clock 1, bist_cycles 10,309, die_area_um2
7,191,200) and drc: 3 of 3 with the kit's extra rules, in 12,376 s, their
longest part (extra rules part 0) 11,437 s on one thread, no marker
(991 markers of the bond pad against its I/O cell, inside the kit's black
boxes, are noted and not counted, as in r10 and r12).

The table sets r15 against r10, the 1.0 release run. TNS is 0 in every mode
and corner of both runs; bist's figures equal func's in both.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - r10 (1.0)
     - r15 (1.1)
   * - Setup, func and bist: slow / typical / fast
     - +0.373 / +4.194 / +6.265 ns
     - +0.522 / +4.186 / +6.213 ns
   * - Setup, shift: slow / typical / fast
     - +11.226 / +15.346 / +17.569 ns
     - +12.368 / +16.168 / +18.007 ns
   * - Hold, func and bist: slow / typical / fast
     - +0.181 / +0.103 / +0.030 ns
     - +0.168 / +0.101 / +0.049 ns
   * - Hold, shift: slow / typical / fast
     - +0.220 / +0.120 / +0.030 ns
     - +0.216 / +0.114 / +0.049 ns
   * - TNS, setup and hold, every mode and corner
     - 0
     - 0
   * - Recovery / removal, worst
     - +1.655 ns (slow) / +0.506 ns (fast)
     - +0.824 ns (slow) / +0.526 ns (fast)
   * - Hold buffers: at the tree; after routing; final
     - 985; 1,048; 1,065
     - 1,179; 1,211; 1,224
   * - Clock buffers: tree; ECO stage. Clock sinks
     - 1,838; 7. 7,095
     - 1,885; 15. 7,273
   * - Clock pin slew at typical; core_clk latency, slow
     - 98.66 ps; 2.997 ns
     - 130.02 ps; 3.192 ns
   * - core_clk port register skew, slow
     - 0.517 ns
     - 0.543 ns
   * - Power at the workload, clock network
     - 52.66 mW, 25.49 mW
     - 53.99 mW, 26.13 mW
   * - Static IR drop at the workload, VDD / VSS
     - 0.29 % (3.45 mV) / 0.22 % (2.66 mV)
     - 0.26 % (3.18 mV) / 0.20 % (2.36 mV)
   * - Static IR drop during BIST, VDD / VSS (estimates)
     - 1.48 % / 0.70 %
     - 1.26 % / 0.78 %
   * - DC electromigration, workload / BIST
     - 0.280 / 0.656 of the limit
     - 0.276 / 0.653 of the limit
   * - Cells: synthesis / placed; standard-cell area
     - 39,265 / 47,045; 874,354 um2
     - 39,322 / 50,157; 914,249 um2
   * - Utilization; spare groups, spare area, worst distance
     - 54.16 %; none
     - 55.24 %; 178, 36,172 um2, 119.8 um
   * - Wire length, vias
     - 3,642,317 um, 359,801
     - 3,625,681 um, 369,671
   * - Metal2 density; worst 800 um window (Metal2 / Metal3)
     - 42.94 %; 30.39 % / 25.76 %
     - 42.44 %; 30.01 % / 25.95 % (``make density-map`` on r15's GDS)
   * - Scan chains; lockup latches
     - 1,760 / 1,761 / 1,760 / 1,761; 5
     - 1,805 / 1,805 / 1,805 / 1,805; 5
   * - Tributary pair skew, slow / fast
     - 1.260 / 0.685 ns
     - 1.362 / 0.734 ns
   * - Die area
     - 7,191,200 um2
     - 7,191,200 um2 (goal met)

The r10 figures are r10's report and records. The clock buffer counts add
the tree builder's CTS-0018 lines of each run's tree step, and the sinks
its sink counts; the hold buffers are the instances named ``hold<N>`` in
each run's tree, routed and final databases (for r15 the same as ``make
clock-report`` gives).

The project's checks in the run: scan (chains, shift, four-state) and its
cases, the post-route checks (above) and their 11 failing cases all
passed. ``make density-map`` on r15's sealed GDS (run afterwards from the
main checkout, 2 threads, 353 s) gave the density row of the table.

Open, not met or not run
------------------------

- Routing's ``tool:`` row, as in 1.0: the same 54 bond-pad ports on
  TopMetal2 (signoff 1.6d), with ``make check-signal-layers`` standing in
  (47,516 routed nets on Metal5 and below, 54 ports above it, all on bond
  pads). It alone keeps the verdict from SIGNOFF PASS.
- The two mutant survivors (``modem_if`` hold-off after a soft reset,
  ``es_ctrl`` rotation bit 0), as in 1.0; the specification's verification
  section gives why no port shows them.
- Clock pin slew at typical 130.02 ps (r10 98.66 ps) at the far spare flop
  ``spare_157_flop``, under the 150 ps limit.
- The ECO rehearsal was not run again on r15's database, since that
  database equals r14's byte for byte; its record is r14's
  (``runs/r14_eco_fix.rst``).
