.. ============================================================================
.. r05_route_and_eco.rst
.. Route with pin budgets and margins, then the ECO stage
.. ============================================================================

r05 Route with pin budgets, and the ECO stage
=============================================

The fixes of r04 went in: port budgets counted from the clock at its pin,
repair margins (0.2 ns setup, 20 % slew and capacitance), antenna repair with
a 30 % margin after global routing, and the ECO stage. RTL 08a70f2, flow of
commit 320fa9a with two differences noted below. Placement was redone from
global placement, then the tree, routing and the ECO stage, on 8 threads.

Stages
------

.. list-table:: r05 by stage
   :header-rows: 1

   * - Stage
     - Setup, slow func
     - Hold
     - Other
   * - clock tree and repair
     - +0.222 ns (flow)
     - +0.050 ns (flow)
     - 847 hold buffers
   * - global route and repair
     - +0.227 ns
     - fast func -0.130 ns, slow shift -1.489 ns (rst_n removal, modem inputs)
     - overflow 1, 847 antenna diodes
   * - detailed route
     - 
     - 
     - 0 violations, 57.7 min with four antenna rounds
   * - extracted, before the ECO
     - -1.470 ns, TNS -2.49 ns (flow SDC, capacitance x 1.12)
     - 
     - 
   * - ECO repair
     - +0.135 ns (same parasitics)
     - 125 hold buffers
     - 57 buffers and 23 resized cells for slew and capacitance
   * - ECO, routed again and extracted
     - -1.660 ns, TNS -102.4 ns (the stage's own extraction)
     - 
     - router 0, antennas 0 after three rounds
   * - sign-off, ECO database
     - +0.109 ns
     - +0.047 ns (fast)
     - slew and capacitance fail

Global routing ended with one overflow, at a gcell on the east edge of
bank 2 where the macro leaves a single Metal3 track and the 0.50 adjustment
takes it away:

::

   violation type: Horizontal congestion
           srcs: net:u_core/u_es_ctrl/net1566
           comment: capacity:0 usage:1 overflow:1
           bbox = (921.6000, 2232.0000) - (928.8000, 2239.2000) on Layer -

Global routing was allowed to end with it (GLOBAL_ROUTE_ARGS
-allow_congestion), and the detailed router had no violation there.

The ECO stage
-------------

The first ECO runs repaired and then let the router take up its own wires
again. It stopped on slanted segments at the SRAM and pad pins:

::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1111.485, 1016.95)
       end=(1111.68, 1015.14), layer Metal2 on net u_core/gen_bank\[5\].u_bank/net4152

Rerouting only the touched nets and those on macros and pads still ended with
330,000 violations in the first pass, so the stage now destroys every signal
wire and routes the whole chip again from its global routes. The repair
reached +0.135 ns against the extraction of the routed base, but the new
routes read -1.660 ns in the stage's own extraction, on the same long nets
as in r04 (es_ctrl access and entry registers, the register file's FREQ
words, bank address pins). Sign-off's extraction of the same database meets
timing (below).

Differences from the committed flow
-----------------------------------

The flow SDC's minimum delay on the modem and SPI inputs ended at every
endpoint in this run, the bond pads' pins included, and it was added after
the tree and global routing had run, so only the ECO stage applied it. The
committed SDC ends it at flop data pins. A clean rebuild therefore repairs
those inputs from the tree on and will not repeat these figures exactly.

Sign-off timing
---------------

``signoff run --only timing,layout`` on the ECO database gave, worst slack
per mode and corner:

.. list-table:: r05 after the ECO stage, sign-off
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
     - Recovery (ns)
     - Removal (ns)
   * - func, bist
     - slow
     - +0.109
     - +0.189
     - +0.993
     - +1.706
   * - func, bist
     - typical
     - +4.075
     - +0.101
     - +4.610
     - +0.967
   * - func, bist
     - fast
     - +6.029
     - +0.047
     - +6.653
     - +0.559
   * - shift
     - slow
     - +12.173
     - +0.229
     - +11.100
     - +0.402
   * - shift
     - typical
     - +15.950
     - +0.101
     - +15.476
     - +0.879
   * - shift
     - fast
     - +17.822
     - +0.047
     - +17.904
     - +1.173

So timing is met everywhere, while the ECO stage's own extraction of the same
routes read -1.660 ns. The two extractions were not compared in this run, so
the ECO stage's figure is taken as pessimistic and unexplained.

The electrical check still fails:

::

   fail slew/func/slow_1p08V_125C: 553 pins over; worst u_pad_test_mode/p2c 6.606 ns
        (at most 1.2), scan_out_mux_3/S 7.065 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 13 pins over; worst
        u_core/u_es_ctrl/next_word_q[88]$_DFFE_PN0P_/Q 361.1 fF (at most 300)

test_mode and scan_en are held by case analysis in the flow's constraints,
so no repair buffered them, and they reach every clock gate, test mux and
scan flop from their pads.

The routing check found 9,490 markers in the ECO database (7,695 Metal2,
1,352 Metal3 and 440 Metal4 minimum-area, 3 Metal2 spacing), with the note
that no wire had a patch. flow/eco.tcl ran its last extraction before writing
the database, and extraction drops the router's patches. The script now
writes the database first; the stage was not run again. The first, failed
ECO runs also extracted before the router took up the wires, which may be
the cause of their slanted segments too; that was not tested.

Static IR drop at the workload's 52.1 mW was 0.27 % (3.2 mV), fed at the
supply pads.

Open
----

The test nets need buffer trees (repair_design with them free, or a tree
built like a clock's), and the remaining capacitance misses a repair round
in the ECO stage. The seal ring and fill were not added to this GDS, so DRC
was run on the routed GDS without them.
