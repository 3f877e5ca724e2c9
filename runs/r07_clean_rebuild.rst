.. ============================================================================
.. r07_clean_rebuild.rst
.. make signoff from a clean checkout
.. ============================================================================

r07 make signoff from a clean checkout
======================================

r07 is `make signoff` in a new clone, with an empty build folder, on 8
threads. The flow ran from synthesis to the routed base at commit bf671cc.
Its ECO stage crashed twice (below) and `make signoff SIGNOFF_ARGS=--record`
was started again at commit 2a9700f, which reused the routed base, since no
file that the flow reads had changed. The seal ring and fill came from the
script of commit aad097d, pulled in before that step began. The files that
the flow, the ECO stage and the finishing read are the same at the commit
that records this run.

Base flow
---------

This was the first base run with test_mode buffered after placement
(flow/post_resize.tcl: 15 buffers in 9 nets, test_mode and the SRAMs'
A_BIST_MEN nets) and with the flow SDC's hold check at the bond pads left
out.

.. list-table:: r07 base flow, and r05 for comparison
   :header-rows: 1

   * - Stage
     - r05
     - r07
   * - Synthesis
     - 1.5 min
     - 1.2 min
   * - Placement, resize and detailed placement
     - about 4 min
     - 5.8 min
   * - Clock tree and repair
     - 1.5 min, 847 hold buffers
     - 1.7 min, 943 hold buffers
   * - Global route and repair
     - 15.7 min, overflow 1, 847 antenna diodes
     - 11.1 min, overflow 0, 391 antenna diodes
   * - Detailed route
     - 57.7 min, 0 violations
     - 55.4 min, 0 violations
   * - Setup at extraction, before the ECO stage
     - -1.470 ns
     - -1.048 ns

ECO stage
---------

The first two runs of the stage crashed in the antenna repair ahead of
detailed routing, once it began to place diodes:

::

   [INFO GRT-0012] Found 15 antenna violations.
   [INFO GRT-0302] Inserted 14 jumpers for 12 nets.
   [INFO GRT-0012] Found 3 antenna violations.
   Signal 11 received
    2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
    3# grt::RepairAntennas::setDiodeLoc(...)

Three copies of the stage, stopped after that repair, decided the cause.
Without the second design repair it still crashed, and with `-jumper_only`
it had not ended when it was stopped. Without the removal of the old
test_mode diodes (one, in this base) it inserted 5 diodes and passed. The
stage now keeps those diodes.

The stage that passed read -1.048 ns of setup and -2.027 ns of hold (the
scan entry pins' new bound) on the base's extraction, resized 49 cells and
added 83 buffers for slew, capacitance and fanout, 45 hold buffers, and 3
more buffers in the second design repair on placement estimates (1 slew and
2 capacitance misses). Routing every signal net again took 24.7 minutes,
with one antenna round after it (16 nets, 30 diodes). The stage took 52
minutes.

Whole sign-off run
------------------

`signoff run signoff/cru_chip.toml --record` on r07 took 50 minutes and gave
SIGNOFF FAIL: clocks failed by 0.12 ps, record failed only on its stale
pending row (the run wrote runs/signoff.csv), and routing, drc and
electrical were open. The lock check printed N/A, since the clean clone has
no locked copy beside it. Setup, hold, recovery and removal are met in every
mode and corner, with TNS 0.

.. list-table:: r07 sign-off timing, worst slack (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Recovery
     - Removal
   * - func, bist
     - slow
     - +0.202
     - +0.193
     - +1.024
     - +0.470
   * - func, bist
     - typical
     - +4.094
     - +0.108
     - +4.620
     - +0.212
   * - func, bist
     - fast
     - +6.013
     - +0.056
     - +6.653
     - +0.071
   * - shift
     - slow
     - +11.416
     - +0.213
     - +15.174
     - +0.399
   * - shift
     - typical
     - +15.452
     - +0.125
     - +17.982
     - +0.904
   * - shift
     - fast
     - +17.635
     - +0.065
     - +19.585
     - +1.206

.. list-table:: r07 checks that did not pass
   :header-rows: 1

   * - Check
     - Result
   * - clocks
     - clock pin slew at typical 150.12 ps against 150 ps, one of 7,047
       pins (u_core/gen_bank[0].u_bank/sampled_chan_q)
   * - electrical
     - capacitance over 300 fF on 2 pins at slow (fanout7552/X 348.8 fF,
       u_core/u_es_ctrl/fanout1046/X 307.6 fF), 1 at typical; no slew miss
   * - routing
     - top_layer only (54 bond-pad ports on TopMetal2), no router marker
   * - drc
     - M2.j (Metal2 32.68 % of the die against 35 %) and M2Fil.h (2 windows);
       front end, back end and wells clean apart from the kit's 991 Pad.fR
       markers, which are not counted
   * - record
     - the pending row of the first whole run, now removed

LVS is clean on the sealed and filled GDS (491,085 instances, 46,881 nets and
58 ports compared). Gate-level simulation (24 of 24), equivalence, the RTL
match, structure, crossings, grid, IR drop (0.26 %, 3.17 mV at 52.1 mW),
antennas and the rest passed. The bench runs took 65 s of CPU time.

Project checks
--------------

They ran on the r07 database from the same clean clone, alongside the
sign-off run, with its parasitics and currents. make signoff's own post-route
step then passed as well (399 s), and the script was stopped in its scan
step, whose targets had already run. All passed:

.. list-table:: r07 project checks
   :header-rows: 1

   * - Check
     - Result
   * - utilization
     - 54.09 % (871,932 um2 of cells, 1,121,462 um2 of macros, core 1,299.84 x 2,835 um)
   * - pair skew into 10 pF
     - 1.376 ns slow, 0.715 ns fast (tributary 12), limit 2 ns
   * - read capture
     - 26.4 to 42.4 um from the pin edge, 8 banks
   * - DC electromigration
     - 0.195 of the limit at the workload, 0.653 during BIST
   * - static IR drop during BIST
     - 1.33 % (15.9 mV) at 130.3 mW, typical corner and logic activity 0.10 assumed, an estimate
   * - signal layers
     - 46,316 routed nets on Metal5 and below, 54 port shapes above it, all on bond pads
   * - scan chains
     - 1,760, 1,761, 1,760 and 1,761 flops (0.06 %), 5 lockup latches
   * - scan shift and four-state
     - 11 of 11 and 9 of 9
   * - failing cases
     - test-scan-chains 4, test-scan-shift 2, test-four-state 1, test-finish 2,
       test-post-route caught each bad input

The hand-off views (LEF, Liberty at each corner in its own session,
netlist, SPEF and the three modes' SDC) were written from this database.

Still open after r07: Metal2 density, two capacitance pins, one clock pin
0.12 ps over at typical, and the routing check's count of the bond pads.
The ECO stage repairs slew and capacitance, not clock slew, and its reroute
lengthens some nets beyond its margins.
