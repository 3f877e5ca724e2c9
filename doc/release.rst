.. ============================================================================
.. release.rst
.. Release notes of frauenfeld-cru
.. ============================================================================

==============================
frauenfeld-cru Release Notes
==============================

1 Revision 1.1 (not released)
=============================

Revision 1.1 adds spare cell groups, a metal-programmable revision field
and a metal-only ECO stage to release 1.0, and is not released.

1.1 Release run
---------------

The release run is r12 (``runs/r12_release.rst``): ``make signoff
SIGNOFF_ARGS=--record`` once and uninterrupted, from a clean checkout of
commit 8dd4f4d with an empty build folder, on 8 threads, in 6 h 25 min.
Its verdict is SIGNOFF FAIL, so 1.1 is not released and has no tag. 26
checks passed, drc with the kit's extra rules among them (no marker,
13,495 s), and the routing check's ``tool:`` row stays open as in 1.0.

=============================================  ==============================  ==============================
Figure                                         r10 (1.0)                       r12 (1.1)
=============================================  ==============================  ==============================
Setup, slow, func and bist / shift             +0.373 / +11.226 ns             +0.526 / +12.357 ns
Hold, func, fast / shift, fast                 +0.030 / +0.030 ns              +0.007 / -0.035 ns
Clock pin slew at typical                      98.66 ps                        130.02 ps
Power at the workload, clock network           52.66 mW, 25.49 mW              53.99 mW, 26.13 mW
Static IR drop at the workload, VDD            0.29 %                          0.26 %
Cell area, utilization                         874,354 um2, 54.16 %            914,106 um2, 55.24 %
Spare groups, spare cell area                  none                            178, 36,172 um2
Scan chains                                    1,760 to 1,761                  1,805 each, 5 lockup latches
=============================================  ==============================  ==============================

1.2 What changed from 1.0, and why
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
  (``runs/r12_eco_rehearsal.rst``).
- After r12, in c8b00eb, 298f878 and b86965c: the ECO stage's electrical
  count, its shift-mode hold view, a buffer at the driver of each net that
  its repair leaves over the slew or capacitance limit, and a hold bound of
  0.03 ns for a clean round (r12's faults).

1.3 Open items
--------------

The three checks that failed in r12 have fixes in the flow, which
development run r14 (``runs/r14_eco_fix.rst``, commit b86965c, from a
routed base identical to r12's) showed with sign-off's own checks in
parts; a release run of r14's flow inputs has not been made.

``cru_chip:rebuilt`` (failed in r12)
   ``views/`` held 1.0's views; 121 Liberty entries differ by more than 1 %
   (core_clk's arc 0.834 against 0.731 ns at fast). r14's views are
   committed (960b49a), and sign-off's rebuilt check passed 7 of 7 on
   r14's build.

``cru_chip:electrical`` (failed in r12)
   ``u_core/u_es_ctrl/_11834_`` (nand3_1) into bank 3's ``pin_addr_q[8]``:
   4.12 ns of slew against 2.507 ns and 305.1 fF against 300 fF at slow, in
   every mode, and a second net at 3.72 ns. The ECO stage's miss count read
   0 (a capture fault, fixed in c8b00eb), and its ``repair_design`` left
   both nets (r13). Since 298f878 the stage buffers such nets at their
   driver: in r14 electrical passed 28 of 28.

``cru_chip:slack`` (failed in r12)
   Hold in shift at fast, -0.035 ns from the SPI acknowledge toggle into its
   synchronizer, which in shift takes core_clk through the SPI test clock
   mux. The ECO stage repairs hold in a shift-mode view (c8b00eb) and runs
   until hold keeps 0.03 ns in its own extraction (b86965c): in r14 slack
   passed 63 of 63, hold +0.049 ns at fast in every mode.

``cru_chip:routing:top_layer`` (``tool:``)
   As in 1.0 (section 2.3): the same 54 bond-pad ports in r12.

Known weaknesses
   Hold in func at fast is +0.007 ns in r12 (r10 +0.030 ns, r14 +0.049
   ns). Two mutant survivors,
   as in 1.0. A release run with the extra rules takes about 6.5 hours.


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
Electromigration Report are generated from r10 by these targets. The bond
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
