.. ============================================================================
.. r22_release.rst
.. Release run of revision 2.0
.. ============================================================================

r22 release run of revision 2.0 (stopped)
=========================================

r22 is the release run of revision 2.0: ``make signoff
SIGNOFF_ARGS=--record NUM_CORES=8``, once and uninterrupted, from a clean
clone of commit edafea0 with an empty build folder, beside the locked
files, from 00:15:49 UTC. Commit edafea0 holds the flow inputs of
development run r21 (``runs/r21_layout_for_release.rst``, commit f704245)
and r21's views (c245486); the commits between them add records only.

The run did not end within the session. When the session had to land,
07:05 UTC, the sign-off command had run for 3 h 11 min and every
check but drc (and goals and record, which follow it) had ended: 27
passed, routing open on its ``tool:`` row, none failed. drc with the kit's
extra rules was still running two of its parts on one thread each
(``extra0`` and ``extra4``, each for 2 h 49 min); in r20 the same two
parts took 4 h 1 min and 2 h 22 min, and ``extra4`` had already run longer
here. The run was stopped with the session, so 2.0 is not released and
not tagged, and r22 is not a release run of record.

What decided it: on this machine a 2.0 release run takes longer than a
session. The flow took 10,713 s (2 h 59 min: three ECO rounds, each with
its own extraction), the sealed GDS 2,046 s and the views 312 s, so the
command started 3 h 38 min into the session, and drc with the extra rules
then needs 4 h or more on one thread, with the post-route checks (about
10 min) and their cases after it. r15, the 1.1 release run, took 6 h 18
min (flow 7,465 s, drc 12,376 s).

The flow repeated r21 exactly. Every database from synthesis to the ECO
stage's final one (``1_2_yosys.v``, ``1_synth.odb``, ``2_floorplan.odb``,
``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb``,
``5_route.odb``, ``5_3_fillcell.odb``, ``eco/6_1_fill.odb``,
``eco/6_final.odb``), the final DEF and the final netlist are identical
byte for byte to r21's (``cmp``); the sealed GDS equals r21's record for
record but for its 257 date records (a record-by-record comparison of the
two files). The ECO stage read the same figures as r21's before each of
its three rounds. Sign-off's per-instance power (``power/instances.tsv``) of r22 equals
r21's byte for byte, and every timing table (``timing/MODE/CORNER/sta.tsv``)
equals r21's but for the checkout's path in its constraint call lines, and ``make clock-report`` and ``make gating-slack``
on r22's sign-off folder give r21's reports line for line but for the paths in their headers. So every
figure below holds for the database that r22 rebuilt; the ECO rehearsal
on r21's database (``runs/r21_eco_rehearsal.rst``) ran on it too.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Step
     - Time
     - Result
   * - flow
     - 10,713 s
     - synthesis to the ECO stage's final database (below)
   * - gds
     - 2,046 s
     - seal ring and fill
   * - views
     - 312 s
     - LEF, Liberty, SDC, netlists, SPEF
   * - scan (beside the command)
     - 575 s
     - scan-chains 29 of 29 (1,814 / 1,815 / 1,815 / 1,815, 0.06 %
       spread, 5 lockup latches), scan-shift 11 of 11 (alternating and
       random patterns through every chain, 0 mismatches), four-state 9
       of 9 (no control output unknown after reset, netlist and RTL: the
       RTL part that failed in r20 passes)
   * - scan cases (beside the command)
     - 683 s
     - every failing case caught (scan chains 4 of 4, scan shift 2 of 2,
       four-state 1 of 1, finish 2 of 2)
   * - command
     - stopped after 3 h 11 min
     - 27 passed, routing open, drc running (below)
   * - post-route, post-route cases
     - not run
     - the run was stopped before them; r21's post-route checks on the
       same database passed (below)

Flow
----

The flow's figures are r21's (``runs/r21_layout_for_release.rst``), since
every database is the same: the tree of 2,445 buffers (``sg13g2_buf_4``
and ``buf_8``, clusters of eight, 100 um, 16 clock nets over eight loads
split behind new buffers), 1,251 hold buffers at the tree, 0 router and
antenna violations, and an ECO stage that ended clean in three rounds:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - ECO stage, before round 1
     - setup +0.386 ns, hold +0.030 ns, shift-mode hold -0.554 ns; 15 slew
       and 4 capacitance misses; 33 clock pins over 140 ps, 9 clock drivers
       to size up
   * - ECO round 1
     - 9 clock drivers sized, 2 slew buffers, 27 hold buffers; 148 cells
       new, resized or moved, 761 nets routed again
   * - ECO round 2
     - 15 clock buffers at the far spare flops; 21 cells, 50 nets
   * - ECO round 3
     - 1 clock buffer, 4 hold buffers; 5 cells, 16 nets
   * - ECO stage, end
     - setup +0.634 ns, hold +0.052 ns, shift-mode hold +0.052 ns, no
       electrical or clock slew miss: clean

The picture shows the final database with the spare groups (magenta) and
the revision pairs (green), made by ``openroad -python -exit
flow/placed_image.py --odb .../eco/6_final.odb --png
runs/cru_chip_r22_spares.png`` on r22's final database.

.. image:: cru_chip_r22_spares.png

Sign-off
--------

Read from the command's log when the run was stopped: lock 3 of 3,
rebuilt 7 of 7 (the committed views, r21's, equal r22's build), design,
size, structure, bench 17 of 17 (note: its twelve runs took 91 s, over the
40 s past which gatesim and mutants slow down), equiv 6 of 6,
crossings 14 of 14, coverage, placement, antenna, parasitics, electrical
28 of 28, slack 63 of 63, corners, grid, macros, exceptions, clocks 27 of
27, constrained, sdc, power, gatesim 24 of 24, ir, rtl, mutants and lvs
24 of 24 (4,205 s) passed; routing open, 5 of 6, its ``top_layer`` item
the same 54 bond-pad ports on TopMetal2 (signoff 1.6d, tried again as
the tool's notice asked); frozen not applicable. drc, goals and record
had not ended, so the run has no verdict and wrote no ``runs/signoff.csv``.

Figures against 1.1
-------------------

The table sets the 2.0 database against r15, the release run of 1.1. The
figures are r21's sign-off and post-route checks on the database that r22
rebuilt byte for byte (the timing tables of r22's own slack check are the
same but for the checkout's path), unless another run is named. TNS is 0 in every
mode and corner of both runs; bist's figures equal func's in both, and in
2.0 shift's hold figures equal func's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r15 (1.1)
     - r21 and r22 (2.0)
   * - Power at the workload (typical): total; pads; core
     - 53.993; 4.335; 49.659 mW
     - 24.495; 4.334; 20.162 mW (r21's power check; r22's passed on the same per-instance power)
   * - Clock network (sign-off's clock_power_mw)
     - 26.13 mW
     - 9.930 mW (r21)
   * - Registers: clock pins; data (per-instance sum)
     - 19.506; 1.523 mW
     - 6.216; 1.596 mW
   * - Combinational (per-instance sum)
     - 3.545 mW
     - 2.813 mW
   * - Clock gates; clock buffers (clock report)
     - 28; 1,902
     - 223; 2,496
   * - Setup, func and bist: slow / typ / fast
     - +0.522 / +4.186 / +6.213 ns
     - +0.634 / +4.367 / +6.325 ns
   * - Setup, shift: slow / typ / fast
     - +12.368 / +16.168 / +18.007 ns
     - +12.313 / +16.014 / +17.845 ns
   * - Hold, func and bist: slow / typ / fast
     - +0.168 / +0.101 / +0.049 ns
     - +0.185 / +0.097 / +0.049 ns
   * - Hold, shift: slow / typ / fast
     - +0.216 / +0.114 / +0.049 ns
     - +0.185 / +0.097 / +0.049 ns
   * - TNS, setup and hold, every mode and corner
     - 0
     - 0
   * - Recovery / removal, worst (func and bist)
     - +0.824 ns (slow) / +0.526 ns (fast)
     - +2.970 ns (slow) / +0.267 ns (fast)
   * - Removal, shift, slow
     - 
     - +0.357 ns (r17 -0.541 ns)
   * - Gating slack, setup / hold: slow; typ; fast (every mode)
     - +6.909 ns (slow) / +0.433 ns (fast), 28 gates
     - +1.141 / +0.744; +4.554 / +0.435; +6.418 / +0.265 ns, 223 gates (bist times 215)
   * - Hold buffers: at the tree; after routing; final
     - 1,179; 1,211; 1,224
     - 1,251; 1,296; 1,327
   * - Clock pin slew at typical; core_clk latency, slow
     - 130.02 ps; 3.192 ns
     - 135.53 ps; 3.214 ns
   * - core_clk port register skew, slow: func (the port registers); shift
     - 0.543 ns (shift)
     - 0.129 ns; 0.891 ns (every core_clk register)
   * - Static IR drop at the workload, VDD / VSS
     - 0.26 % (3.18 mV) / 0.20 % (2.36 mV)
     - 0.12 % (1.50 mV) / 0.09 % (1.08 mV) (r21's ir check; r22's passed)
   * - Static IR drop during BIST, VDD / VSS (estimates)
     - 1.26 % / 0.78 %
     - 1.25 % (15.0 mV) / 0.54 % (6.5 mV) at 120.92 mW (r21's post-route checks)
   * - DC electromigration, workload / BIST
     - 0.276 / 0.653 of the limit
     - 0.150 / 0.620 of the limit (r21's post-route checks)
   * - Cells: synthesis / placed; standard-cell area
     - 39,322 / 50,157; 914,249 um2
     - 51,403 placed (``make check-utilization`` on r21); 898,505 um2
   * - Utilization; spare groups, spare area, worst distance
     - 55.24 %; 178, 36,172 um2, 119.8 um (129.0 um by the one measure of 2.0)
     - 54.82 % (``make check-utilization`` on r21); 189, 38,407 um2, 109.7 um
   * - Wire length, vias
     - 3,625,681 um, 369,671
     - not read: r22's routing figures are written with the verdict
   * - Metal2 density; worst 800 um window (Metal2 / Metal3)
     - 42.44 %; 30.01 % / 25.95 %
     - 42.22 %; 30.03 % / 25.81 % (``make density-map`` on r21's sealed GDS, which equals r22's but for its date records)
   * - Scan chains; lockup latches
     - 1,805 / 1,805 / 1,805 / 1,805; 5
     - 1,814 / 1,815 / 1,815 / 1,815; 5 (r22's scan step)
   * - Tributary pair skew, slow / fast
     - 1.362 / 0.734 ns
     - 1.130 / 0.625 ns (tributary 8; r21's post-route checks)
   * - Die area
     - 7,191,200 um2
     - 7,191,200 um2

Power by class and by unit
--------------------------

Sign-off's per-instance power (``power/instances.tsv``) summed by ``make
clock-report`` (``scripts/power/classify.tcl`` and
``scripts/power/power_breakdown.py``): the 2.0 column on r21's sign-off
folder, whose per-instance power r22's power check wrote again byte for byte
(the breakdown reads the pad power from the sign-off report, which r22 had
not written when it was stopped); r15's column is run r16 (``runs/r16_power_breakdown.rst``), sign-off's power
check alone on the 1.1 database. Clock buffers count with their tree in
the unit table and every other instance with the unit in its name.

.. list-table:: Power by class (mW)
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - r15 (1.1), r16's breakdown
     - 2.0 (r21)
   * - clock buffers (count)
     - 24.997 (1,902)
     - 9.174 (2,496)
   * - register clock pins (registers)
     - 19.506 (7,220)
     - 6.216 (7,259)
   * - register data
     - 1.523
     - 1.596
   * - combinational (cells)
     - 3.545 (39,708)
     - 2.813 (40,060)
   * - clock gates (count)
     - 0.058 (28)
     - 0.348 (223)
   * - macros; scan lockup latches
     - 0.025; 0.004
     - 0.013; 0.003
   * - pads
     - 4.335
     - 4.334
   * - total; core (total less pads)
     - 53.993; 49.659
     - 24.495; 20.162

.. list-table:: Power by unit (mW; instances in brackets)
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - r15 (1.1), r16's breakdown
     - 2.0 (r21)
   * - clock tree of ``core_clk``, free-running
     - 24.004 (1,082)
     - 8.690 (774)
   * - gated clock trees
     - 0.840 (778; 28 gates of the DPLL and BIST)
     - 0.706 (1,865; 26 kinds of gate, 223 gates)
   * - ``modem_clk`` and ``spi_sclk`` trees
     - 0.209 (70)
     - 0.124 (80)
   * - NCO slices (16)
     - 10.688 (13,933)
     - 5.092 (13,883)
   * - pads and top level
     - 5.417 (433,767)
     - 4.747 (438,425)
   * - DPLL
     - 1.578 (8,373)
     - 1.477 (7,894)
   * - store controller
     - 3.231 (10,634)
     - 0.922 (10,806)
   * - spare groups
     - 0.738 (2,848)
     - 0.786 (3,024)
   * - store banks (8)
     - 3.541 (2,866)
     - 0.661 (3,331)
   * - deframer
     - 0.547 (780)
     - 0.346 (796)
   * - BIST controller
     - 0.338 (414)
     - 0.337 (425)
   * - modem interface
     - 0.412 (1,590)
     - 0.266 (1,545)
   * - register file
     - 2.007 (3,762)
     - 0.160 (3,806)
   * - SPI slave
     - 0.303 (765)
     - 0.032 (729)
   * - core glue, reset synchronizers and clock muxes
     - 0.138
     - 0.147

The NCO phase (448 registers, 2.991 mW with its clock pins) is the largest
register group left, as planned, since it loads in every cycle. The
register power (clock pins and data) is 7.812 mW against 21.029 mW in 1.1,
and the clock network (sign-off's ``clock_power_mw``) 9.930 mW against
26.13 mW.

Clock trees
-----------

``make clock-report`` on r22's sign-off folder (func, slow; sign-off's parasitics),
against r16's report on the 1.1 database. The gated trees of 2.0 sit below
the free-running ``core_clk`` tree, so that tree's sinks are the
free-running registers and its gates.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Tree
     - Trees
     - Buffers
     - Gates
     - Sinks
     - Mean insertion (ns)
     - Worst skew (ns)
   * - ``core_clk``, free-running: 1.1
     - 1
     - 1,054
     - 28
     - 4,793
     - 3.529
     - 0.547
   * - ``core_clk``, free-running: 2.0
     - 1
     - 567
     - 207
     - 1,312
     - 3.446
     - 0.406
   * - DPLL channel state: 1.1; 2.0
     - 16; 16
     - 518; 528
     - 
     - 1,392; 1,392
     - 3.078; 3.667
     - 0.038; 0.061
   * - DPLL fetch, stages A to C and broadcast: 1.1 (no broadcast gate); 2.0
     - 4; 5
     - 92; 107
     - 
     - 297; 326
     - 2.81 to 3.18; 3.30 to 3.52
     - 0.020; 0.037
   * - BIST collars: 1.1; 2.0
     - 8; 8
     - 168; 176
     - 
     - 480; 480
     - 3.015; 3.410
     - 0.023; 0.029
   * - NCO serializer (new)
     - 16
     - 304
     - 
     - 1,088
     - 3.381
     - 0.029
   * - NCO pending word (new)
     - 16
     - 80
     - 
     - 448
     - 3.223
     - 0.012
   * - ``es_bank`` write data and mask (new)
     - 64
     - 192
     - 
     - 512
     - 3.194 to 3.218
     - 0.005
   * - ``es_bank`` read capture (new)
     - 8
     - 88
     - 
     - 256
     - 3.356
     - 0.015
   * - store controller entries, pointers, next word, unsent (new)
     - 50
     - 186
     - 
     - 636
     - 3.119 to 3.394
     - 0.021
   * - register file, SPI, deframer (new)
     - 24
     - 156
     - 
     - 551
     - 3.127 to 3.327
     - 0.022
   * - modem FIFO entries (new, ``modem_clk``)
     - 16
     - 48
     - 
     - 145
     - 1.877
     - 0.027
   * - ``modem_clk``: 1.1; 2.0 (root)
     - 1; 1
     - 37; 35
     - 0; 16
     - 182; 38
     - 1.606; 2.041
     - 0.111; 0.127
   * - ``spi_sclk``: 1.1; 2.0
     - 1; 1
     - 33; 29
     - 
     - 81; 80
     - 1.963; 1.892
     - 0.073; 0.091
   * - all register clock pins of ``core_clk``: 1.1; 2.0
     - 
     - 1,902; 2,496 (every clock)
     - 28; 223
     - 6,962; 7,001
     - 3.376; 3.402
     - 1.075; 0.698

The gated trees of 1.1 arrived 0.3 to 0.7 ns ahead of its free-running tree;
in 2.0 the tree builder balances gated and free branches, so all 7,001
``core_clk`` register clock pins arrive from 3.031 to 3.729 ns (0.698 ns
against 1.075 ns). At typical they arrive from 1.949 to 2.372 ns and at
fast from 1.331 to 1.640 ns. Hold buffers: 1,251 at the tree, 1,296 after
routing and 1,327 in the final database (1.1: 1,179, 1,211, 1,224).

Gating slack by ``make gating-slack`` on r22's sign-off folder (the worst of the
223 enable pins, from sign-off's tables); bist times 215 of them, since
BIST's case analysis fixes the others' enables:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - slow: setup / hold (ns)
     - typ: setup / hold (ns)
     - fast: setup / hold (ns)
   * - func
     - +1.141 / +0.744
     - +4.554 / +0.435
     - +6.418 / +0.265
   * - bist
     - +1.141 / +0.744
     - +4.554 / +0.435
     - +6.418 / +0.265
   * - shift
     - +31.141 / +0.744
     - +34.554 / +0.435
     - +36.418 / +0.265

The worst setup is at an NCO serializer gate (``gen_nco[8]``) in every
mode and corner; the worst hold at another serializer gate at slow and
typical and at bank 7's read capture gate at fast. 1.1's 28 gates had
+6.909 ns of setup (slow) and +0.433 ns of hold (fast).

The worst enable of each kind at slow, by ``make clock-report``: NCO
serializer +1.141 ns, slip counters +1.308, DPLL channel state +1.923,
regs interrupt status +2.577, regs alignment flags +2.632, next word
+3.473, regs justification flags +3.564, unsent bits +4.081, pending word
+4.180, pointers +4.737, BIST collars +4.770, ``es_bank`` write data and
mask on the write entries +4.836 and +4.837 (2.0-R16), the rest over
+5 ns; hold +0.744 ns or more at slow, +0.435 at typical and +0.265 at
fast.

Project checks
--------------

The scan checks of ``make signoff`` and their cases passed in r22 (the
steps table). The post-route checks did not run in r22; on r21's database
and sign-off output (the same database, ``make -k post-route`` from r21's
checkout, 751 s on 3 threads) every one passed: floorplan 76 of 76 (189
spare groups, 170 on the grid and 19 added, 3,024 cells, 38,407 um2,
worst distance 109.7 um by the one measure, 99.6 % of the logic area
within 100 um; spare flops 179 on core_clk, 4 on modem_clk, 6 on
spi_sclk; revision field 0x0200 from 16 tie pairs), utilization 54.82 %
(898,505 um2 of standard cells), pair skew 1.130 ns slow and 0.625 ns fast
(tributary 8, limit 2 ns), read capture 8 banks (26.4 to 42.4 um), DC
electromigration 0.150 (workload) and 0.620 (BIST) of the limit, IR drop
during BIST 1.25 % of VDD and 0.54 % of VSS at 120.92 mW (53.23 mW in the
macros, 67.69 mW of logic at an assumed activity of 0.10: an estimate),
signal layers 2 of 2 (48,542 routed nets on Metal5 and below, 54 ports
above it, all on bond pads) and the bond list. ``make density-map`` on
r21's sealed GDS (2 threads, 423 s) gave every layer within its global and
window limits.

Open, not met or not run
------------------------

- The release itself: r22 did not end within the session (above), so 2.0
  has no release run of record, no verdict, no tag and no release notes.
  A release run needs about 8 h 20 min on this machine at 8 threads (flow
  3 h, GDS 34 min, views 5 min, the command's drc with the extra rules 4 h
  or more on one thread, post-route checks and cases about 16 min),
  longer than a session of 8 h.
- Routing's ``tool:`` row, as in 1.0 and 1.1: the same 54 bond-pad ports
  on TopMetal2 in r22 (signoff 1.6d), with ``make check-signal-layers``
  standing in (48,542 routed nets on Metal5 and below in r21).
- Control mutants 17 of 20 (1.1: 20 of 20), all mutants 28 of 30 (as in
  1.1), in r22's mutants check too; survivors 4, 26, 92, 100 and 101, with
  the reasons in the specification's verification section (14.2).
- Clock pin slew at typical 135.53 ps at ``spare_4_flop``, under the 150 ps
  limit (1.1: 130.02 ps); the ECO stage puts 16 clock buffers at the far
  spare flops.
- The bench's twelve runs took 91 s in r22's bench check (58 s in r20, 24.6
  s in 1.1), over the 40 s past which sign-off notes that gatesim and
  mutants slow down; the testbench is locked.
- The timing and IR drop reports (``doc/timing_report.rst``,
  ``doc/ir_report.rst``) are still r15's: they are generated from a whole
  sign-off run and its post-route checks.
