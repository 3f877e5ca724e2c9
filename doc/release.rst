.. ============================================================================
.. release.rst
.. Release notes of frauenfeld-cru
.. ============================================================================

==============================
frauenfeld-cru Release Notes
==============================

1 Release 1.1
=============

1.1 Release
-----------

frauenfeld-cru 1.1 is commit 37a0465, tagged ``v1.1``. Its release run is
r15 (``runs/r15_release.rst``): ``make signoff SIGNOFF_ARGS=--record`` run
once and uninterrupted from a clean checkout of 37a0465 with an empty
build folder, on 8 threads, in 6 h 18 min. r15 repeated development run r14
(commit b86965c, the same flow inputs) exactly: every database from
synthesis to the final one is identical byte for byte. The commits after
37a0465 add only text: r15's record, the README, the pending rows'
wording, and the reports rebuilt from r15: the
frauenfeld-cru Timing Report and the frauenfeld-cru IR Drop and
Electromigration Report, made in r15's checkout after the run by ``make
timing-triage clock-report timing-report RUN=r15`` and ``make ir-report
RUN=r15`` (the post-route checks of ``make signoff`` had made the BIST
drop and currents).

The sign-off verdict of r15 is SIGNOFF OPEN, so the chip is not signed off.
29 checks passed, among them lock, rebuilt, slack, electrical, clocks, drc
with the kit's extra rules, lvs, ir and gatesim in every mode and corner,
and the one open item is the fault of the sign-off command that 1.0 had
(section 1.4). Every project check of ``make signoff`` (scan, post-route
and their failing cases) passed. The first release run of 1.1, r12 at
commit 8dd4f4d, gave SIGNOFF FAIL (section 1.3).

1.2 Figures against 1.0
-----------------------

The figures are the sign-off command's unless another check is named. TNS
is 0 in every mode and corner of both runs.

=============================================  ==============================  ==============================
Figure                                         r10 (1.0)                       r15 (1.1)
=============================================  ==============================  ==============================
Setup, func and bist: slow / typ / fast        +0.373 / +4.194 / +6.265 ns     +0.522 / +4.186 / +6.213 ns
Setup, shift: slow / typ / fast                +11.226 / +15.346 / +17.569 ns  +12.368 / +16.168 / +18.007 ns
Hold, func and bist: slow / typ / fast         +0.181 / +0.103 / +0.030 ns     +0.168 / +0.101 / +0.049 ns
Hold, shift: slow / typ / fast                 +0.220 / +0.120 / +0.030 ns     +0.216 / +0.114 / +0.049 ns
Recovery / removal, worst                      +1.655 / +0.506 ns              +0.824 ns (slow) / +0.526 ns (fast)
Hold buffers: tree / routed / final            985 / 1,048 / 1,065             1,179 / 1,211 / 1,224
Clock buffers: tree, ECO stage; clock sinks    1,838, 7; 7,095                 1,885, 15; 7,273
Clock pin slew at typical                      98.66 ps                        130.02 ps
Power at the workload, clock network           52.66 mW, 25.49 mW              53.99 mW, 26.13 mW
Static IR drop at the workload, VDD / VSS      0.29 % / 0.22 %                 0.26 % / 0.20 %
Static IR drop during BIST, VDD / VSS          1.48 % / 0.70 % (estimates)     1.26 % / 0.78 % (estimates)
DC electromigration, workload / BIST           0.280 / 0.656 of the limit      0.276 / 0.653 of the limit
Cells placed, standard-cell area               47,045, 874,354 um2             50,157, 914,249 um2
Utilization                                    54.16 %                         55.24 %
Spare groups, cells, area, worst distance      none                            178, 2,848, 36,172 um2, 119.8 um
Metal2 density, worst 800 um window            42.94 %, 30.39 %                42.44 %, 30.01 %
Scan chains                                    1,760 to 1,761, 5 lockups       1,805 each, 5 lockups
Tributary pair skew, slow / fast               1.260 / 0.685 ns                1.362 / 0.734 ns
Die area                                       7,191,200 um2                   7,191,200 um2
=============================================  ==============================  ==============================

1.3 What changed from 1.0, and why
----------------------------------

- The revision field (RTL commit 7d98d8b, the one RTL change of 1.1): ID
  reads 0x4352_0100, ID[15:8] the base and ID[7:0] the metal revision, from
  16 abutting tiehi and tielo pairs, so that a metal revision can be read
  back (frauenfeld-cru Specification, section 12.6).
- 178 spare cell groups (36,172 um2, 3.96 % of the cell area), so that a
  logic fix after tape-out needs metal masks only (section 12.5).
- Bank regions drawn 45 um deep, so that legalization after hold repair
  keeps each bank pin register within 50 um of its pin edge (52.9 um in
  r10 and r11).
- The kit's extra DRC rules are on (``decks.extra_rules``).
- The metal-only ECO stage (``make metal-eco``) and its rehearsal
  (``make rehearsal``, ``runs/r12_eco_rehearsal.rst`` and
  ``runs/r14_eco_fix.rst``).
- The ECO stage counts slew and capacitance misses from sta's report
  (c8b00eb), repairs and reports hold in a shift-mode view as well
  (c8b00eb), buffers each net that its repair leaves over the slew or
  capacitance limit at its driver (298f878), and runs until hold keeps
  0.03 ns in its own extraction (b86965c). r12 failed without these: its
  ECO stage had read 0 misses by a capture fault and had never timed the
  SPI test clock mux paths of shift mode.
- The views are those of r14 (960b49a), which r15 rebuilt equal byte for
  byte.

The first release run, r12 (``runs/r12_release.rst``, 8dd4f4d), failed
three checks: rebuilt (``views/`` held 1.0's views), electrical
(``u_core/u_es_ctrl/_11834_`` into bank 3's ``pin_addr_q[8]``, 4.12 ns of
slew against 2.507 ns and 305.1 fF against 300 fF at slow) and slack
(shift hold at fast -0.035 ns into the SPI acknowledge synchronizer). The
changes above meet all three in r15.

1.4 Open items
--------------

The items below stay open. No other check failed in r15.

``cru_chip:routing:top_layer`` (``tool:``)
   As in 1.0 (section 2.3): the routing check counts the 54 signal ports on
   the kit's bond pads on TopMetal2 as nets above Metal5; signoff 1.6d
   gives the same 54 in r15. ``make check-signal-layers`` stands in for the
   item: in r15, 47,516 routed nets lie on Metal5 and below and 54 port
   shapes above it, all on bond pads.

Known weaknesses, not sign-off items
   Two mutants survive the bench, as in 1.0 (section 2.3). The spare flops
   far from other flops need 15 clock buffers in the ECO stage, and the
   clock pin slew at typical is 130.02 ps (r10 98.66 ps, limit 150 ps). A
   release run with the kit's extra rules takes 6 h 18 min on 8 threads, most
   of it one part of the extra rules on one thread. The ECO rehearsal's
   configuration leaves the kit's extra rules out, with the reason in it,
   so its redrawn metal fill is judged by the main and density rules only.

Estimates
   The IR drop during BIST rests on an assumed logic activity of 0.10 at the
   typical corner. Glitch power is left out of the workload's power.

1.5 ECO rehearsal
-----------------

The rehearsal change (metal revision 0x01, ID 0x4352_0101, and the scratch
bit CONTROL[1] of the ``CRU_ECO_REHEARSAL`` build, on one spare flop and
six spare gates) ran through ``make rehearsal`` on r14's database, which is
the 1.1 database byte for byte: 1,104 s on 4 threads for the stage, 23
nets changed on Via1 to Metal4 only (Metal2 272.7 > 713.9 um, Metal3 374.4
> 1,433.7 um, Metal4 185.3 > 349.7 um), every other net's wiring unchanged.
Sign-off on ``signoff/cru_chip_rehearsal.toml``, every mode and corner,
gave SIGNOFF OPEN with 29 checks passed, the routing ``tool:`` row the one
open item: frozen 14 of 14 (cells added 1 and removed 1, the revision
pair's two halves; resized 0, moved 0; nets rerouted 23), equiv 6 of 6
against the resynthesized rehearsal RTL, setup +0.522 ns and hold +0.049
ns as in the base. The bench's ``rehearsal`` and ``spi`` runs passed on the
ECO netlist (``make gatesim-rehearsal``). The frauenfeld-cru Integration
Notes, section 11, give the procedure for a later fix.


2 Release 1.0
=============

2.1 Release
-----------

frauenfeld-cru 1.0 is commit 5af9150, tagged ``v1.0``. Its release run is
r10: ``make signoff SIGNOFF_ARGS=--record`` run once and uninterrupted from
a clean checkout of 5af9150 with an empty build folder, on 8 threads, in
4 h 0 min. The RTL has been frozen since commit 08a70f2. r10 repeated the
layout of r09 (commit 17cbe99), whose flow, ECO and fill inputs are the
same: every figure of the layout in r10 equals r09's. The commits after
5af9150 add only r10's record and the reports rebuilt from it.

The sign-off verdict of r10 is SIGNOFF OPEN, so the chip is not signed off.
29 checks passed, the lock and rebuilt checks among them, and the one open
item is a fault of the sign-off command (section 2.3).

2.2 Figures
-----------

The main figures of r10 are listed below. They are the sign-off command's
unless another check is named.

=============================================  ==============================================
Figure                                         r10
=============================================  ==============================================
Setup, slow, func and bist / shift             +0.373 ns / +11.226 ns, TNS 0
Hold, func / shift (worst corner, fast)        +0.030 ns / +0.030 ns
Recovery / removal, worst                      +1.655 ns (slow) / +0.506 ns (fast)
Clock pin slew at typical                      98.66 ps (limit 150 ps)
Port register skew, core_clk (slow)            0.242 ns (limit 0.5 ns)
Slew, capacitance and fanout                   0 pins over in every mode and corner
Power at the workload (typical)                52.66 mW
Static IR drop at the workload, VDD / VSS      0.29 % (3.45 mV) / 0.22 % (2.66 mV)
Static IR drop during BIST, VDD / VSS          1.48 % / 0.70 % (estimates)
DRC, LVS, antennas                             clean, clean, 0 nets
Die area, utilization                          7,191,200 um2, 54.16 %
Cells (synthesis), standard-cell area          39,265, 874,354 um2
Modem bytes per modem clock, BIST cycles       1.0, 10,309
Bench, gate level                              12 of 12 runs, 24 of 24 on synthesis and final netlists
Mutants, all / control; coverage               28 of 30 / 20 of 20; lines 99.4 %, branches 99.0 %
=============================================  ==============================================

2.3 Open items
--------------

The items below stay open. No other check failed in r10.

``cru_chip:routing:top_layer`` (``tool:``)
   The routing check counts the 54 signal ports as nets above Metal5,
   because each port lies on the kit's bond pad (``bondpad_70x70``) on
   TopMetal2, the only place where a wire-bond port can stand. Every routed
   signal wire is on Metal2 to Metal5. ``make check-signal-layers`` stands
   in for the item: in r10, 46,339 routed nets lie on Metal5 and below, and
   54 port shapes lie above it, all on bond pads. The check of signoff 1.6d
   gives the same 54 in r10, as it did on r09's database.

Known weaknesses, not sign-off items
   Two mutants survive the bench (28 of 30 caught, at least 85 % needed):
   the modem interface's hold-off after a soft reset and one bit of the
   elastic store controller's rotation; the frauenfeld-cru Specification's
   verification section gives why neither shows at the ports. The
   global-route estimate of setup stays 0.33 ns above the extraction of the
   routed base (+0.212 against -0.116 ns, r10's ECO stage), against an aim of
   0.2 ns; the ECO stage repairs the difference. The timing report gives a
   bound, not the exact figure, for input hold at ``spi_mosi``.

Estimates
   The IR drop during BIST rests on an assumed logic activity of 0.10 at the
   typical corner. Glitch power is left out of the workload's power, since
   its activity comes from a simulation without cell delays.

2.4 Hand-off files
------------------

``make views`` builds every hand-off view from the final database into
``build/views``: the sealed and filled GDS, the LEF, Liberty at the slow,
typical and fast corners, the routed netlist with and without physical
cells, SPEF at each corner and the SDC of each mode. The frauenfeld-cru
Integration Notes, section 9, list them. The LEF, Liberty and SDC files are
committed in ``views/``. To build them from a new checkout:

::

    make signoff SIGNOFF_ARGS=--record     # the flow, sign-off and the checks
    make views                             # again, from the final database
    make timing-triage clock-report timing-report RUN=r10
    make check-ir-bist check-em-dc-bist ir-report RUN=r10

The frauenfeld-cru Timing Report and the frauenfeld-cru IR Drop and
Electromigration Report of release 1.0 were generated from r10 by these
targets (release 1.1's from r15, section 1.1). The bond
list, BIST protocol and scan protocol are in the frauenfeld-cru Integration
Notes and the frauenfeld-cru Interface Specification. ``make check-bond-list``
holds the bond list and ball map to the pad ring of the final database.

2.5 BIST at gate level
----------------------

Sign-off's gatesim check ran the testbench's ``bist`` run on the final
routed netlist (from ``6_final.odb`` of the ECO stage) and on the synthesis
netlist, each from three random starts and from all ones, with cells from
Liberty and no delays. All eight runs passed. The ``bist`` run checks that
every bank passes with no fault, that INJECT 0x55 and 0xAA and each bank's
INJECT bit alone make exactly those banks fail in ``BIST_STATUS`` over SPI
and raise ``bist_fail``, that a START in mid-run restarts cleanly, and that
BIST during traffic passes. It prints ``FIGURE bist_cycles 10309``, within
the 12,000 allowed.
