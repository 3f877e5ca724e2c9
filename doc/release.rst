.. ============================================================================
.. release.rst
.. Release notes of frauenfeld-cru 1.0
.. ============================================================================

============================
frauenfeld-cru 1.0 Release
============================

1 Release
=========

frauenfeld-cru 1.0 is the commit tagged ``v1.0``. Its layout is the one of
run r09, ``make signoff SIGNOFF_ARGS=--record`` run once and uninterrupted
from a clean checkout of commit 17cbe99 with an empty build folder. The RTL
has been frozen since commit 08a70f2. The commits between 17cbe99 and the
release change no input of the flow, the ECO stage, the fill or the RTL.
They add the committed views, the reports, the checks named in section 4
and the documents, change the views' own code, and move ``make views``
ahead of the sign-off command in ``make signoff``, so that the ``rebuilt``
check finds the views it compares.

The sign-off verdict of r09 is SIGNOFF OPEN, so the chip is not signed off.
27 checks passed, and the one open item is a fault of the sign-off command
(section 3).

2 Figures
=========

The main figures of r09 are listed below. They are the sign-off command's
unless another check is named.

=============================================  ==============================================
Figure                                         r09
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

3 Open items
============

The items below stay open. No other check failed.

``cru_chip:routing:top_layer`` (``tool:``)
   The routing check counts the 54 signal ports as nets above Metal5,
   because each port lies on the kit's bond pad (``bondpad_70x70``) on
   TopMetal2, the only place where a wire-bond port can stand. Every routed
   signal wire is on Metal2 to Metal5. ``make check-signal-layers`` stands
   in for the item: in r09, 46,339 routed nets lie on Metal5 and below, and
   54 port shapes lie above it, all on bond pads. The check of signoff 1.6d
   gives the same 54.

Release run at an earlier commit
   r09 ran at 17cbe99, not at the release commit. The views, their
   ``[[rebuilt]]`` entries, the reports and the documents came after it.
   ``signoff run signoff/cru_chip.toml --only rebuilt`` passes the committed
   views against ``make views`` on r09's database, and a whole sign-off run
   at the release commit was not made.

Estimates
   The IR drop during BIST rests on an assumed logic activity of 0.10 at the
   typical corner. Glitch power is left out of the workload's power, since
   its activity comes from a simulation without cell delays.

4 Hand-off files
================

``make views`` builds every hand-off view from the final database into
``build/views``: the sealed and filled GDS, the LEF, Liberty at the slow,
typical and fast corners, the routed netlist with and without physical
cells, SPEF at each corner and the SDC of each mode. The frauenfeld-cru
Integration Notes, section 9, list them. The LEF, Liberty and SDC files are
committed in ``views/``. To build them from a new checkout:

::

    make signoff SIGNOFF_ARGS=--record     # the flow, sign-off and the checks
    make views                             # again, from the final database
    make timing-triage clock-report timing-report RUN=r09
    make check-ir-bist check-em-dc-bist ir-report RUN=r09

The frauenfeld-cru Timing Report and the frauenfeld-cru IR Drop and
Electromigration Report are generated from r09 by these targets. The bond
list, BIST protocol and scan protocol are in the frauenfeld-cru Integration
Notes and the frauenfeld-cru Interface Specification. ``make check-bond-list``
holds the bond list and ball map to the pad ring of the final database.

5 BIST at gate level
====================

Sign-off's gatesim check ran the testbench's ``bist`` run on the final
routed netlist (from ``6_final.odb`` of the ECO stage) and on the synthesis
netlist, each from three random starts and from all ones, with cells from
Liberty and no delays. All eight runs passed. The ``bist`` run checks that
every bank passes with no fault, that INJECT 0x55 and 0xAA and each bank's
INJECT bit alone make exactly those banks fail in ``BIST_STATUS`` over SPI
and raise ``bist_fail``, that a START in mid-run restarts cleanly, and that
BIST during traffic passes. It prints ``FIGURE bist_cycles 10309``, within
the 12,000 allowed.
