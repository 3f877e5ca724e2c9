.. ============================================================================
.. r10_release.rst
.. Release run at the release commit: SIGNOFF OPEN
.. ============================================================================

r10 release run
===============

r10 is one uninterrupted ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout of the release commit 5af9150 (tag ``v1.0``) with an empty build
folder, on 8 threads, started at 22:38 and ended at 02:37 (4 h 0 min). The
checkout lay beside the locked files, so the lock check ran. The RTL is the
one frozen at 08a70f2. Sign-off gave SIGNOFF OPEN: 29 checks passed, and
the one open item is the routing check's count of the 54 bond-pad ports on
TopMetal2, a ``tool:`` row in ``signoff/pending``.

=====================  =======  ==============================================
Step                   Time     Result
=====================  =======  ==============================================
flow (make eco)        6,237 s  routed base and one ECO round, as in r09
gds (make finish-gds)  2,318 s  seal ring and fill
views (make views)     252 s    the hand-off views in build/views
command                3,584 s  SIGNOFF OPEN, 29 passed, open: routing
post-route             698 s    every own check passed
scan                   413 s    chains, scan shift and four-state passed
cases                  881 s    every failing case caught; 7 of 7 steps passed
=====================  =======  ==============================================

Against r09
-----------

The flow's inputs are those of r09 (17cbe99), and at the same thread count
it repeated r09. Every stage's log from synthesis to the final report reads
as r09's once run times, memory and paths are left out, with one exception:
in the ECO stage's first extraction one listed hold path differs (a modem
input at +0.086 ns, where r09 listed a lockup latch at +0.145 ns), while its
worst figures are the same (setup -0.116 ns, hold +0.018 ns). The ECO stage
did what it did in r09: 9 register clock pins over 140 ps at typical, 7
clock buffers added, 89 cells changed, 186 beside them, 473 nets routed
again, one round. The hand-off views that ``make views`` wrote are
byte-identical to the committed ``views/``.

Of sign-off's 506 items and figures, 16 differ from r09's report.json, and
none of them is a figure of the layout:

- ``lock`` passed (2 of 2), where r09's checkout had no locked files beside it
  and read N/A;
- ``rebuilt`` passed (7 of 7: the LEF, three Liberty files and three SDC files
  equal the fresh build), where r09 had no ``[[rebuilt]]`` entry;
- the bench took 35.0 s (r09 40.6 s, noted as 41 s over 40 s); no note this
  time;
- four items name their output folder by its full path, since the build
  folder was a link.

``runs/signoff.csv``, renewed by ``--record``, equals the committed copy from
r09.

Figures
-------

Sign-off command unless another check is named; TNS is 0 in every mode and
corner.

=============================================  ==============================================
Figure                                         r10
=============================================  ==============================================
Setup, slow, func and bist / shift             +0.373 ns / +11.226 ns
Setup, typical / fast (func)                   +4.194 ns / +6.265 ns
Hold, func: slow / typical / fast              +0.181 / +0.103 / +0.030 ns
Hold, shift: slow / typical / fast             +0.220 / +0.120 / +0.030 ns
Recovery / removal, worst                      +1.655 ns / +0.506 ns (func, fast)
Clock pin slew at typical                      98.66 ps, 0 of 7,047 over 150 ps
Slew, capacitance and fanout                   0 pins over in every mode and corner
Power at the workload (typical)                52.66 mW
Static IR drop at the workload, VDD / VSS      0.29 % (3.45 mV) / 0.22 % (2.66 mV)
DRC, LVS, antennas                             clean (591 rules, density), 24 of 24, 0
Die area, utilization                          7,191,200 um2, 54.16 %
Cells at synthesis, cell area                  39,265, 874,354 um2
Bench, gate level                              17 of 17 items; gatesim 24 of 24
Mutants, coverage                              28 of 30 / 20 of 20; 99.4 % lines, 99.0 % branches
=============================================  ==============================================

The project's checks in the same run (post-route and scan steps):
utilization 54.16 %; pair skew 1.260 ns at slow and 0.685 ns at fast
(tributary 8, limit 2 ns); read capture on all 8 banks with no failure; DC
electromigration 0.280 of the limit at the workload and 0.656 during BIST;
BIST IR drop VDD 1.48 % (17.8 mV) and VSS 0.70 % (8.4 mV) at 130.96 mW, an
estimate at an assumed logic activity of 0.10; 46,339 routed nets on Metal5
and below and 54 port shapes above it, all on bond pads; the bond list and
ball map agree with the pad ring (76 pads, 76 bonded balls, 24 NC); scan
chains 1,760, 1,761, 1,760 and 1,761 flip-flops with 5 lockup latches, and
every chain shifted its pattern unchanged; four-state 9 of 9.

After the run
-------------

On r10's database and sign-off output, at the same commit:
``make timing-triage clock-report timing-report RUN=r10``,
``make ir-report RUN=r10``, ``make density-map`` and ``make routed-image``
rebuilt the timing report, the IR drop report with its four drop maps, the
density map and the README's picture. The timing and IR reports change
only in the run and commit that they name; the picture is byte-identical
to r09's, the drop maps differ from r09's only in their encoding, and the
density map gives r09's figures (Metal2 42.94 %, worst 800 um window
30.39 %, Metal3 worst window 25.76 %, every layer within its limits).

The routing check's ``tool:`` row was tried again with signoff 1.6d on r09's
database before the run, and in r10 itself: both times the same 54 ports.
