.. ============================================================================
.. r14_eco_fix.rst
.. Development run of the repaired ECO stage, views and rehearsal on its base
.. ============================================================================

r14, the ECO stage with slew buffers and a hold bound
=====================================================

r14 is a development run on 8 threads of commit b86965c in the checkout
that ran r13, whose routed base database (identical to r12's byte for
byte) stayed, since no flow input before the ECO stage changed: only the
ECO stage and what follows it ran again (``make eco``, ``make
finish-gds``, ``make views``). Its purpose was to remove r12's electrical
misses and thin fast-corner hold before the release run, and to write the
views that the release run must rebuild.

What changed
------------

- 298f878: after ``repair_design`` on the round's extracted parasitics,
  each signal net still over the slew or capacitance limit gets a
  ``sg13g2_buf_4`` at its driver, which then drives only that buffer
  (``flow/eco_slew_fix.tcl``). ``repair_design`` had found r12's two
  es_ctrl nets into bank 3's address register in every round of r13 and
  changed neither: the kit has no larger nand3, and its buffering judges
  the 390 um wire by estimated parasitics, under which the nets pass. The
  violator reading is shared by the extraction and this repair
  (``flow/eco_checks.tcl``).
- b86965c: a round counts as clean only with hold and shift-mode hold at
  0.03 ns or more. The first try of 298f878 (r14a, below) stopped after one
  round at +0.012 ns in the flow's extraction, which sign-off read as
  +0.0045 ns.

The ECO stage
-------------

Figures of the stage's own extraction (flow corners, worst of slow and
fast for hold):

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 12 10 12 12 12

   * - Extraction
     - setup
     - hold
     - shift hold
     - slew
     - capacitance
     - clock slew
     - round's changes
   * - before round 1
     - +0.361
     - -0.003
     - -0.054
     - 15
     - 4
     - 15 pins
     - 15 clock buffers, 2 slew buffers (``bank_addr[36]``,
       ``bank_addr[38]``), 76 repair buffers, 10 hold buffers; 129 cells
       new, resized or moved, 587 nets rerouted
   * - before round 2
     - +0.522
     - +0.012
     - +0.012
     - 0
     - 0
     - 0
     - 6 repair buffers, 3 hold buffers; 10 cells, 73 nets rerouted
   * - before round 3
     - +0.522
     - +0.051
     - +0.051
     - 0
     - 0
     - 0
     - clean: the stage ends

Run times (8 threads): ECO stage with the flow's final report and GDS
3,946 s, seal ring and fill 1,659 s, views 190 s.

r14a, the same stage stopping on hold at 0 ns (298f878): the stage ended
before round 2 (+0.522 / +0.012 ns, no electrical miss); sign-off's
``--only slack,electrical,clocks`` on its database passed all three, with
hold +0.0045 ns at fast in every mode. b86965c asks for the second round.

Sign-off on r14's database
--------------------------

Sign-off's checks in parts, each part in its own output folder in r14's
checkout (``signoff run signoff/cru_chip.toml --only ...``). The kit's decks
(drc with the extra rules, 3.7 h in r12) were not run on r14; the
release run runs them with the rest.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Part
     - Result
   * - slack, electrical, clocks, antenna, parasitics, corners (-j 5, 342 s)
     - all pass: slack 63 of 63, electrical 28 of 28, clocks 27 of 27,
       antenna 1 of 1, parasitics 3 of 3, corners 15 of 15
   * - lock, design, size, equiv, rtl, structure, crossings, placement,
       macros, grid, routing, power, ir, lvs, sdc, constrained,
       exceptions, rebuilt, levels, goals (-j 6)
     - 17 passed, among them lvs 24 of 24 (2,524 s), rebuilt 7 of 7
       (the committed views), equiv 6 of 6, rtl 6 of 6, crossings 14 of
       14, power and ir; routing open on the ``tool:`` row alone (5 of 6,
       the same 54 bond-pad ports); levels not applicable. goals ended in
       an error, 1 of 3: the die area goal passed, and the two bench
       figures (modem_bytes_per_clock, bist_cycles) were not measured,
       since the bench was not in this part.
   * - bench, coverage, mutants, gatesim, faults, frozen, goals (-j 8)
     - bench 17 of 17, coverage 3 of 3, gatesim 24 of 24 (665 s),
       mutants 2 of 2 (the two known survivors); faults and frozen not
       applicable; goals ended in an error, 2 of 3: both bench figures
       passed (bist_cycles 10,309, modem_bytes_per_clock 1), and the die
       area, which the second part passed, was not measured here.

Figures of the second part: cell area 914,249 um2 (r12 914,106),
utilization 55.24 %, placed cells 50,157 (r12 50,145), power 53.99 mW
(clock 26.13), static IR drop 0.26 % of VDD, wire 3,625,681 um.

Timing at sign-off (ns; TNS 0 everywhere):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Mode
     - setup slow
     - setup typ
     - setup fast
     - hold slow
     - hold typ
     - hold fast
   * - func, bist
     - +0.522
     - +4.186
     - +6.213
     - +0.168
     - +0.101
     - +0.049
   * - shift
     - +12.368
     - +16.168
     - +18.007
     - +0.216
     - +0.114
     - +0.049
   * - r12 func, bist
     - +0.526
     - +4.188
     - +6.213
     - +0.165
     - +0.093
     - +0.007
   * - r12 shift
     - +12.357
     - +16.162
     - +18.005
     - +0.186
     - +0.036
     - -0.035

The project's post-route checks (``make -k post-route`` in r14's
checkout, with ``POST_SPEF_DIR`` and ``POST_CURRENTS`` pointed at the
parts' output folders; only VDD's current file was written there, so
electromigration was judged on VDD's currents alone): floorplan 76 of 76
(178 spare groups, 2,848 cells, 36,172 um2, worst distance 119.8 um,
99.5 % within 100 um; 16 revision pairs reading 0x0100), chains 1,805 x 4,
utilization 55.24 %, pair skew worst 1.362 ns slow and 0.734 ns fast
(limit 2.00 ns), read capture 8 banks, EM worst 0.250 and 0.653 of the
limit in the two reports, BIST IR drop 1.26 % VDD and 0.78 % VSS (an
estimate on the typical corner), signal layers 2 of 2 (47,516 routed nets
on Metal5 and below, 54 port shapes above it, on bond pads). Run without
those variables the checks that read sign-off's own output folder fail,
as they must, for want of its files.

The views
---------

``make views`` wrote r14's views; ``make commit-views`` copied them into
``views/`` (960b49a). The abstract and the three mode constraints equal
those already committed; the three Liberty views changed. Sign-off's
rebuilt check in the second part above compared them.

ECO rehearsal on r14's database
-------------------------------

``make rehearsal`` (f7932ab; 4 threads): the rehearsal RTL's synthesis,
``make rehearsal-nets`` on r14's base netlist (17 of 17) and the stage with
``eco/rehearsal.toml`` up to Metal4, 1,162 s in all, of which the stage
1,104 s. The same 23 nets changed as on r12's database, on Via1 to Metal4
only; every other net's wiring is unchanged on every layer, placement is
legal, and the changed nets have no open, rule or antenna violation. The
stage's timing before and after: setup +0.522 ns, hold +0.051 ns, shift
hold +0.051 ns, no electrical miss, on both.

.. list-table:: Wiring of the changed nets, base and rehearsal
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Shapes
     - Length (um)
     - All other nets
   * - Via1
     - 87 > 93
     - 
     - unchanged
   * - Metal2
     - 137 > 177
     - 272.7 > 713.9
     - unchanged
   * - Via2
     - 75 > 125
     - 
     - unchanged
   * - Metal3
     - 62 > 128
     - 374.4 > 1,433.7
     - unchanged
   * - Via3
     - 8 > 27
     - 
     - unchanged
   * - Metal4
     - 6 > 16
     - 185.3 > 349.7
     - unchanged
   * - Via4 to TopMetal2, Metal1
     - 0 > 0
     - 0 > 0
     - unchanged

Sign-off of the rehearsal configuration, every mode and corner, as a run
of its own (``signoff run signoff/cru_chip_rehearsal.toml --record -j 4``
in r14's checkout at f7932ab, 64 min, beside the bench runs below):
SIGNOFF OPEN, 29 checks passed, the routing ``tool:`` row the one open item
(the same 54 bond-pad ports; ``signoff/pending`` has its row). frozen 14 of
14: cells added 1 and removed 1 (the revision pair's two halves), resized
0, moved 0, nets rerouted 23. equiv 6 of 6 against the resynthesized
``CRU_ECO_REHEARSAL`` RTL, rtl 6 of 6, lvs 24 of 24, drc (main rules and
density) 3 of 3, slack 63 of 63 (setup +0.522 ns, hold +0.049 ns),
electrical 28 of 28, clocks 27 of 27, gatesim 24 of 24, mutants 2 of 2
(the two known survivors), goals 3 of 3 (bist_cycles 10,309,
modem_bytes_per_clock 1). Rebuilt, levels, faults and record are not
applicable; the kit's extra rules were left out, with the reason in the
configuration. The rehearsal rows of ``runs/signoff.csv`` are this run's
record (r12's rehearsal had hold -0.035 ns, the base's shift miss).

``make gatesim-rehearsal`` on the rehearsal's ECO netlist (Icarus with cell
delays, two jobs): the ``rehearsal`` run passed in 586 s and the ``spi``
run in 3,618 s. ``make test-rehearsal-nets`` failed on the rehearsal's
netlist, as its case requires.

Release run
-----------

r14 holds the flow inputs for the release run of revision 1.1. That run
must rebuild everything from a clean checkout with an empty build folder;
its layout equals r14's only if the flow repeats exactly, as it did from
r12 to r13 (and from r09 to r10).

r15, the release run of 37a0465 (``runs/r15_release.rst``), rebuilt every
database of r14 identically, byte for byte, from an empty build folder, and
its views equal those committed from r14.
