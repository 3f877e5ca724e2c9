.. ============================================================================
.. r20_release_run.rst
.. First release run of revision 2.0
.. ============================================================================

r20 first release run of revision 2.0
=====================================

r20 is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8``, once and
uninterrupted, from a clean clone of commit 6649cbd with an empty build
folder beside the locked files, from 16:24:46 UTC. Commit 6649cbd holds
r18's flow inputs (3c89465) and records, and ``views/`` still held the
views of 1.1, since no 2.0 run had written views before it. The sign-off
command's rebuilt check therefore had to fail on the Liberty models, and
r20 serves as the run that writes the 2.0 views (commit d0b4668, since
replaced by r21's in c245486) and finds what else is open.

Two misses decided the next step: rebuilt (the views, above) and the
four-state check of ``make signoff``'s scan step, whose RTL part could
not be compiled by Icarus (below). The RTL change that fixes the second
changes the synthesis netlist, so the 2.0 release run needs a new layout:
r21 (commit f704245) and, after it, the release run itself.

Flow
----

r20 repeated r18 byte for byte up to the routed database (``cmp`` on
``1_synth.odb``, ``3_place.odb``, ``4_1_cts.odb``, ``4_cts.odb``,
``5_1_grt.odb``, ``5_2_route.odb`` and ``5_route.odb``), and its ECO stage
read r18's figures before its first and second rounds.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Step
     - Time
     - Result
   * - flow
     - 9,196 s
     - synthesis to the ECO stage's final database
   * - gds
     - 1,612 s
     - seal ring and fill
   * - views
     - 208 s
     - LEF, Liberty, SDC, netlists, SPEF
   * - ECO stage, before round 1
     - 
     - setup -0.251 ns, hold +0.014 ns, shift hold -0.963 ns (the removal
       of ``rst_n`` included); 9 slew, 2 capacitance and no fanout
       misses; 15 clock pins over 140 ps, 6 clock drivers to size up
   * - ECO round 1
     - 
     - 6 clock drivers from buf_8 to buf_16, 3 slew buffers on
       ``bank_addr[10]``, ``[16]`` and ``[36]``; 144 cells new, resized or
       moved, 806 nets routed again
   * - ECO stage, before round 2
     - 
     - setup +0.418 ns, hold +0.007, shift hold +0.007; no electrical
       miss; 9 spare flop clock pins over 140 ps on 2 nets
   * - ECO round 2
     - 
     - 9 clock buffers at the far spare flops; 18 cells, 84 nets
   * - ECO stage, before round 3
     - 
     - setup +0.404 ns, hold +0.050, shift hold +0.052; 1 clock pin over
       140 ps
   * - ECO round 3
     - 
     - 4 cells, 24 nets
   * - ECO stage, end
     - 
     - setup +0.404 ns, hold +0.051, shift hold +0.052, no electrical
       miss, worst register clock pin slew 132 ps at slow: clean

Sign-off command
----------------

Read from the command's log while it ran: lock 3 of 3, design, size,
structure, equiv (6 of 6), bench (17 of 17; note: the runs took 58 s,
over the 40 s past which gatesim and mutants slow down), crossings,
coverage, placement, antenna, grid, parasitics, electrical (28 of 28),
slack (63 of 63), corners, exceptions, clocks (27 of 27), constrained,
sdc, power, macros, rtl (6 of 6), ir, gatesim (24 of 24) and mutants (the
same five survivors as in CI, specification section 14.2) passed. rebuilt
failed (4 of 7: the three Liberty models, 100 to 130 entries each over 1 %,
for example ``core_clk``'s arc at slow 1.722 ns in the committed 1.1 model
against 2.308 ns built). routing is OPEN on its ``tool:`` row alone, the
same 54 bond-pad ports (signoff 1.6d, tried again as the tool's notice
asked). lvs 24 of 24; drc 3 of 3 with the kit's extra rules, no marker
(991 markers where a bond pad meets its I/O cell, inside the kit's black
boxes, noted and not counted, as in r15), 15,479 s beside the other runs;
goals 4 of 4: modem_bytes_per_clock 1, bist_cycles 10,309, die_area_um2
7,191,200 and core_power_mw 20.014 (at most 40). record wrote 17 figures
(power_mw 24.348, clock_power_mw 9.721, clock pin slew 131.9 ps at
typical, excepted_endpoints 874). Verdict: SIGNOFF FAIL, 28 passed; failed
rebuilt; open routing; not applicable frozen, levels, faults, record. The
command ended at 23:52 UTC; the post-route step of ``make signoff`` was
still running when this record was written (the same checks, run from a
second checkout, are below).

Timing by sign-off (``timing/MODE/CORNER/sta.tsv``), TNS 0 everywhere;
bist's figures equal func's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r15 (1.1)
     - r20
   * - Setup, func and bist: slow / typ / fast
     - +0.522 / +4.186 / +6.213 ns
     - +0.404 / +4.228 / +6.360 ns
   * - Setup, shift: slow / typ / fast
     - +12.368 / +16.168 / +18.007 ns
     - +12.365 / +16.053 / +17.842 ns
   * - Hold, func: slow / typ / fast
     - +0.168 / +0.101 / +0.049 ns
     - +0.109 / +0.073 / +0.050 ns
   * - Hold, shift: slow / typ / fast
     - +0.216 / +0.114 / +0.049 ns
     - +0.109 / +0.073 / +0.050 ns
   * - Recovery, slow; removal, fast (func)
     - +0.824 / +0.526 ns
     - +2.753 / +0.226 ns
   * - Removal, shift, slow (r17 -0.541 ns)
     - 
     - +1.559 ns

Power, clock trees and gating slack
-----------------------------------

Sign-off's per-instance power (``power/instances.tsv``), summed by
``scripts/power/power_breakdown.py`` with the classes of
``scripts/power/classify.tcl``: 24.348 mW at the workload, 4.334 mW of it in
the pads, so the core draws 20.014 mW against the 40 mW goal (r15 53.993,
4.335 and 49.659 mW), which the command's goals check confirmed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Class (mW)
     - r15 (1.1)
     - r20
   * - clock buffers
     - 24.997 (1,902)
     - 8.990 (2,486)
   * - register clock pins
     - 19.506
     - 6.217
   * - combinational
     - 3.545
     - 2.852
   * - register data
     - 1.523
     - 1.593
   * - clock gates
     - 0.058 (28)
     - 0.348 (223)
   * - macros, lockup latches
     - 0.025, 0.004
     - 0.013, 0.002
   * - pads
     - 4.335
     - 4.334

``make clock-report`` on r20's sign-off folder (func, slow): the
free-running ``core_clk`` tree has 555 buffers, 207 gates and 1,313
register sinks, mean insertion 3.524 ns and skew 0.467 ns; all 7,002
``core_clk`` register clock pins arrive from 3.043 to 3.849 ns (0.807 ns
spread, r15 0.547 ns on the free-running tree alone). 2,486 clock buffers
in all, 1,545 hold buffers in the final database (1,472 at the tree).
Worst gating slack at the gate's enable pin, slow: NCO serializer
+1.283 ns, slip counters +1.452, DPLL channel state +2.330, next word
+3.053, unsent bits +3.486, pending word +3.686, es_bank write data and
mask on the write entries +4.818 (R16); hold +0.763 ns or more. At typical
the worst setup is +4.648 ns and hold +0.432, at fast +6.483 and +0.251.

Project checks
--------------

- scan (beside the command): scan-chains 29 of 29 (1,814 / 1,815 /
  1,815 / 1,815 flops, 0.06 % spread, 5 lockup latches), scan-shift 11 of
  11 (alternating and random patterns through every chain, 0
  mismatches); four-state 4 of 5: the netlist part passed (400 cycles,
  no unknown control output), the RTL part failed, since Icarus 13 does
  not compile ``rtl/modem_if.sv`` lines 152 and 153 (a bit select after
  a variable index into the packed FIFO array, introduced with the gated
  FIFO entries). Fix, commit f704245: the entry is selected whole first.
  With it the check passes 9 of 9 on r20's netlist.
- scan cases: every failing case caught.
- post-route, run on r20's database and sign-off folder in a second
  checkout while the command ran: floorplan 76 of 76 (189 spare groups,
  3,024 cells, 38,407 um2, worst 109.7 um; revision field 0x0200; 1,272
  pin registers within 50 um of the pin edge), utilization 54.91 %
  (902,004 um2 of standard cells), pair skew 1.128 ns slow and 0.665 ns
  fast (tributary 12, limit 2 ns), read capture 8 banks (farthest 42.4
  um), signal layers 2 of 2 (48,764 nets), bond list.
