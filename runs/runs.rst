.. ============================================================================
.. runs.rst
.. Table of flow runs
.. ============================================================================

Runs
====

Each row is one run of the flow. Before detailed routing, timing is at the
slow corner (1.08 V, 125 C) with 5 % derates and 0.3 ns setup uncertainty,
from the flow's estimated parasitics (ideal clocks before the tree), and hold
is the worst of slow and fast. After routing it is the sign-off command's,
on parasitics extracted from the layout. Area is the standard-cell area.
All runs used 8 threads. r23 ran on a faster machine than the runs before
it: its flow took 4,181 s where r22's, on the same thread count, took
10,713 s.

The RTL is frozen at commit 08a70f2: r04 to r10 asked for no RTL change.
Revision 1.1 makes one RTL change ahead of r11, the revision field
(7d98d8b), so that metal layers alone can change the ID.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - ACC_WIDTH
     - Stage
     - WNS func / bist / shift (ns)
     - TNS func (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - RTL 1a1d69a
     - 32
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - r01_first_synthesis.rst
   * - r02
     - RTL 1a1d69a
     - 32
     - detailed placement
     - -2.00 / -2.00 / +13.24
     - -68.4
     - -0.58 (ideal clocks)
     - 
     - 
     - 774,794
     - r02_placement.rst
   * - r03
     - RTL 38125cd, flow bc99f18
     - 32
     - global route (trial)
     - placed +0.34 / +0.34 / +12.2; tree +0.21 / +0.21 / +11.97; route +0.04
     - 0
     - +0.14 slow, +0.05 fast after the tree
     - 0
     - 
     - 
     - r02_placement.rst
   * - r04
     - RTL 08a70f2, flow 5448a69 before its port budget change
     - 28
     - detailed route
     - sign-off -2.74 / -2.74 / met (flow: tree +0.10, route +0.23)
     - -19.6
     - fast +0.05 after the tree, -0.05 at global route
     - 0
     - router 0
     - 
     - r04_first_route.rst

   * - r05
     - RTL 08a70f2, flow 320fa9a (two differences in the record)
     - 28
     - detailed route and ECO stage
     - sign-off after the ECO +0.109 / +0.109 / +12.17 (the ECO's own extraction read -1.66, before the ECO -1.47)
     - 0 at sign-off
     - sign-off +0.047 (fast), removal +0.40 (shift)
     - 1 (allowed)
     - router 0
     - 873,236 (utilization 54.13 %)
     - r05_route_and_eco.rst
   * - r06
     - RTL 08a70f2, ECO stage of bf671cc on the r05 base
     - 28
     - ECO stage, seal ring and fill, whole sign-off run
     - -0.035 / -0.035 / +11.52
     - -0.035
     - fast +0.046, shift slow -0.474
     - 1 (r05 base)
     - router 0; DRC density only (Metal2 29.04 %)
     - 870,848 (utilization 54.06 %)
     - r06_eco_test_mode.rst
   * - r07
     - RTL 08a70f2, make signoff from a clean checkout (flow bf671cc, ECO 2a9700f, fill aad097d)
     - 28
     - every stage to the sealed GDS, whole sign-off run with --record
     - +0.202 / +0.202 / +11.42
     - 0
     - +0.056 (fast), removal +0.071 (fast)
     - 0
     - router 0; DRC density only (Metal2 32.68 %); LVS clean
     - 871,932 (utilization 54.09 %)
     - r07_clean_rebuild.rst

   * - r08
     - RTL 08a70f2, flow 3e56002, ECO 9bb61e9
     - 28
     - routed base; ECO stage round 1 (its own extraction, func slow and fast, not sign-off)
     - base -0.116, after ECO round 1 +0.370 (flow SDC)
     - 
     - +0.043 (fast, flow SDC)
     - 0
     - router 0; no GDS
     - 
     - r08_layer_rc_and_eco.rst
   * - r09
     - RTL 08a70f2, make signoff from a clean checkout of 17cbe99
     - 28
     - every stage to the sealed GDS, whole sign-off run with --record: SIGNOFF OPEN
     - +0.373 / +0.373 / +11.23
     - 0
     - +0.030 (fast), removal +0.506 (fast)
     - 0
     - router 0; DRC clean (Metal2 42.94 %); LVS clean
     - 874,354 (utilization 54.16 %)
     - r09_release.rst
   * - r10
     - RTL 08a70f2, make signoff from a clean checkout of the release commit 5af9150
     - 28
     - release run: every stage to the sealed GDS, whole sign-off run with --record: SIGNOFF OPEN (29 passed; lock and rebuilt pass); layout equal to r09's
     - +0.373 / +0.373 / +11.23
     - 0
     - +0.030 (fast), removal +0.506 (fast)
     - 0
     - router 0; DRC clean (Metal2 42.94 %); LVS clean
     - 874,354 (utilization 54.16 %)
     - r10_release.rst
   * - r11
     - RTL 7d98d8b (revision field), working tree ahead of the 1.1 flow commit
     - 28
     - revision 1.1 base, development run: every stage to the sealed GDS, sign-off in parts; database patched for two faults that the committed flow fixes
     - +0.263 / +0.263 / +11.94
     - 0
     - +0.041 (fast)
     - 0
     - router 0; DRC clean (main rules and density); LVS clean
     - 920,325 (utilization 55.41 %, 179 spare groups)
     - r11_revision_base.rst
   * - r12
     - 8dd4f4d, make signoff from a clean checkout (release run of the 1.1 base)
     - 28
     - release run: every stage to the sealed GDS, whole sign-off run with --record: SIGNOFF FAIL (rebuilt, electrical, slack)
     - +0.526 / +0.526 / +12.36
     - 0 (func); shift fast -0.035
     - +0.007 (fast, func); -0.035 (fast, shift)
     - 0
     - router 0; DRC clean with the extra rules (Metal2 42.44 %); LVS clean
     - 914,106 (utilization 55.24 %, 178 spare groups)
     - r12_release.rst
   * - r12 ECO
     - 4b8654c / c8b00eb, make metal-eco on r12's database
     - 28
     - metal-only ECO rehearsal: 23 nets on Via1 to Metal4, sign-off of the rehearsal configuration: SIGNOFF FAIL (the base's electrical and slack, routing tool: row); frozen 14 of 14, equiv 6 of 6
     - +0.526 / +0.526 / +12.36
     - 0 (func); shift fast -0.035
     - +0.007 (fast, func); -0.035 (fast, shift)
     - 
     - DRC clean (main rules and density); LVS clean
     - 914,106
     - r12_eco_rehearsal.rst
   * - r13
     - c8b00eb and ef4dc15, development run from a clean clone
     - 28
     - base flow to the routed database (identical to r12's), then the fixed ECO stage: shift hold repaired, 5 slew and 1 capacitance misses left; sign-off --only slack,electrical: slack 63 of 63, electrical fails as in r12
     - +0.524 / +0.524 / +12.37
     - 0
     - +0.049 (fast, func and shift)
     - 0
     - router 0
     - 
     - r12_release.rst (r13 section)
   * - r14a
     - 298f878, development run from r13's checkout (routed base kept)
     - 28
     - ECO stage with slew buffers at the drivers of the nets that repair leaves: ended after one round; sign-off --only slack,electrical,clocks: all pass, hold +0.0045 at fast
     - +0.522 / +0.522 / +12.37
     - 0
     - +0.0045 (fast, every mode)
     - 0
     - router 0
     - 
     - r14_eco_fix.rst
   * - r14
     - b86965c, development run from r13's checkout (routed base kept)
     - 28
     - ECO stage run until hold keeps 0.03 ns (3 extractions, 2 rounds), GDS and views (committed); sign-off in parts: every check but drc run and passed (lvs, rebuilt, slack, electrical, clocks, gatesim, bench, ...), routing tool: row open, the kit's decks not run
     - +0.522 / +0.522 / +12.37
     - 0
     - +0.049 (fast, every mode)
     - 0
     - router 0; LVS clean
     - 914,249 (utilization 55.24 %)
     - r14_eco_fix.rst
   * - r14 ECO
     - f7932ab, make rehearsal on r14's database
     - 28
     - metal-only ECO rehearsal: the same 23 nets on Via1 to Metal4, stage 1,104 s; sign-off of the rehearsal configuration: SIGNOFF OPEN, 29 passed, the routing tool: row open; frozen 14 of 14, equiv 6 of 6
     - +0.522 / +0.522 / +12.37
     - 0
     - +0.049 (fast, every mode)
     - 
     - DRC clean (main rules and density); LVS clean
     - 914,249
     - r14_eco_fix.rst
   * - r15
     - 37a0465, release run of 1.1: make signoff from a clean clone with an empty build folder
     - 28
     - every stage to the sealed GDS, views, whole sign-off run with --record and the project's checks; every database identical to r14's; SIGNOFF OPEN, 29 passed, routing open on its tool: row alone; every project check and case passed
     - +0.522 / +0.522 / +12.37
     - 0
     - +0.049 (fast, every mode)
     - 0
     - router 0; DRC clean with the kit's extra rules; LVS clean
     - 914,249 (utilization 55.24 %)
     - r15_release.rst
   * - r16
     - 37a0465's database (r15), power check alone and the breakdown scripts
     - 28
     - sign-off's power alone, 53.993 mW (core 49.66 mW): clock buffers 25.0 mW, register clock pins 19.5 mW; candidate groups' shares from the workload; estimated saving of 195 gates 14.7 to 25.3 mW
     - 
     - 
     - 
     - 
     - 
     - 914,249
     - r16_power_breakdown.rst
   * - r17
     - 31765d5, first run of the gated RTL (195 new gates, ID 0x4352_0200)
     - 28
     - every stage to the ECO stage; sign-off's power, slack, clocks and electrical alone: power 30.008 mW (core 25.67 mW); 2,443 clock buffers (all buf_16), 1,613 hold buffers; fails: utilization 56.42 %, 15 clock nets at fanout 16, removal in shift at slow
     - +0.684 / +0.684 / +12.33
     - 0
     - +0.053 (fast); removal shift slow -0.541
     - 0
     - router 0; DRC and LVS not run
     - 957,756 (utilization 56.42 %)
     - r17_first_gated_run.rst
   * - r18
     - 3c89465, from r17's placement: tree of buf_8, clock nets over 8 loads split, rst_n removal in the ECO stage's shift view
     - 28
     - clock tree to detailed routing, then the first ECO round; stopped in its second round at the end of the session (round 2 input: setup +0.418, hold +0.007, shift hold +0.007 ns), not signed off; r20 repeated it byte for byte to the routed database and finished it
     - -0.251 (ECO stage input, func slow)
     - 
     - +0.014; shift hold with rst_n removal -0.963 (ECO stage input)
     - 0
     - router 0
     - 900,173 at routing (utilization 54.86 %)
     - r18_small_buffer_tree.rst
   * - r19 ECO
     - 1b0203d, make rehearsal on r17's database (a trial; r17 is not a candidate)
     - 28
     - metal-only ECO rehearsal picked again for 2.0: 22 nets on Via1 to Metal4, stage 1,167 s; sign-off of the rehearsal configuration, frozen, equiv and slack only: frozen 14 of 14, equiv 6 of 6, slack 62 of 63 (r17's own shift removal)
     - +0.684 / +0.684 / +12.33
     - 0
     - +0.051; removal shift slow -0.541
     - 
     - DRC and LVS not run
     - 
     - r19_rehearsal_on_r17.rst
   * - r20
     - 6649cbd (r18's flow inputs), first release run of 2.0: make signoff from a clean clone with an empty build folder
     - 28
     - every stage to the sealed GDS, views and the sign-off command with --record; the ECO stage clean after 3 rounds; 2,486 clock buffers, 1,545 hold buffers; power 24.348 mW, core 20.014 mW; fails: rebuilt (views/ held 1.1's Liberty) and the four-state check's RTL part (Icarus does not compile modem_if's packed FIFO select); views committed (d0b4668), RTL fix f704245
     - +0.404 / +0.404 / +12.37
     - 0
     - +0.050 (fast, every mode)
     - 0
     - router 0; LVS and DRC in the record
     - 902,004 (utilization 54.91 %)
     - r20_release_run.rst
   * - r20 ECO
     - 6649cbd, make rehearsal on r20's database (a trial; r20's RTL changed after it)
     - 28
     - metal-only ECO rehearsal: 22 nets on Via1 to Metal4, stage 1,088 s; whole sign-off of the rehearsal configuration: 28 passed, frozen 14 of 14, equiv 6 of 6, slack 63 of 63; failed record (runs/signoff.csv still held 1.1's figures); routing open on its tool: row
     - +0.404 / +0.404 / +12.37
     - 0
     - +0.050 (fast, every mode)
     - 
     - DRC clean (main rules and density); LVS clean
     - 
     - r20_rehearsal_trial.rst
   * - r21
     - f704245 (the modem FIFO select for Icarus), make eco, finish-gds and views from a clean clone with an empty build folder
     - 28
     - every stage to the sealed GDS and the views (committed for the 2.0 release run); ECO stage clean in 3 rounds; 2,445 tree buffers, 1,251 hold buffers at the tree; sign-off's slack, electrical, clocks, power and equiv alone, 5 of 5: power 24.495 mW, core 20.162 mW
     - +0.634 / +0.634 / +12.31
     - 0
     - +0.049 (fast, every mode)
     - 0
     - router 0; DRC and LVS not run
     - 
     - r21_layout_for_release.rst
   * - r21 ECO
     - f027fb9, make rehearsal on r21's database (the rehearsal change picked again on the release netlist), beside the locked files
     - 28
     - metal-only ECO rehearsal of record: 22 nets on Via1 to Metal4, stage 1,351 s; whole sign-off of the rehearsal configuration with --record: SIGNOFF OPEN, 29 passed, frozen 14 of 14 (added 1, removed 1, resized 0, moved 0, rerouted 22), equiv 6 of 6, slack 63 of 63; routing open on its tool: row; make gatesim-rehearsal 2 of 2 (2,275 s)
     - +0.634 / +0.634 / +12.31
     - 0
     - +0.049 (fast, every mode)
     - 
     - DRC clean (main rules and density); LVS clean
     - 898,505
     - r21_eco_rehearsal.rst
   * - r22
     - edafea0 (r21's flow inputs and views), 2.0 release run: make signoff SIGNOFF_ARGS=--record from a clean clone with an empty build folder
     - 28
     - repeated r21 byte for byte to the final database (flow 10,713 s, GDS 2,046 s, views 312 s); rebuilt 7 of 7, scan checks passed; the command stopped with the session after 3 h 11 min with 27 checks passed, routing open and drc with the extra rules still running, so no verdict: a release run needs longer than a session
     - +0.634 / +0.634 / +12.31 (r22's slack check)
     - 0
     - +0.049 (fast, every mode)
     - 0
     - router 0; LVS clean; DRC not ended
     - 898,505 (utilization 54.82 %)
     - r22_release.rst
   * - r23
     - a05c684 (flow, a clean clone with an empty build folder), signed off at a8cb64d (its views, the bench cases of ff298d5)
     - 28
     - the es_ctrl refill and justification fixes and the SPI falling-edge constraints: flow 4,181 s, ECO stage clean in three rounds; make signoff SIGNOFF_ARGS=--record on the same build: SIGNOFF OPEN, 29 passed, routing open on its tool: row; every project check and failing case passed
     - +0.193 / +0.193 / +14.69
     - 0
     - +0.052 (fast, every mode)
     - 0
     - router 0; DRC clean with the extra rules and density; LVS clean
     - 902,116 (utilization 54.91 %)
     - r23_es_ctrl_fixes.rst
