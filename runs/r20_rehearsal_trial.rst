.. ============================================================================
.. r20_rehearsal_trial.rst
.. Metal-only ECO rehearsal on the database of r20
.. ============================================================================

r20 ECO rehearsal trial
=======================

The rehearsal change (``eco/rehearsal.toml``: metal revision 0x01, so ID
reads 0x4352_0201, and CONTROL[1] a read/write SCRATCH bit on group 110's
core_clk spare flop) ran through ``make rehearsal METAL_ECO_THREADS=4`` on
the routed database and sealed GDS of r20, the first 2.0 release run
(``runs/r20_release_run.rst``), in a second checkout of commit 6649cbd,
and sign-off judged the result with ``signoff run
signoff/cru_chip_rehearsal.toml -j 4``, every mode and corner. Since r20's
RTL changed afterwards (f704245), r20 is not the 2.0 release database, and
this is a trial of the change and of its whole sign-off on a 2.0 layout; the
rehearsal of record runs on the release database.

``make rehearsal-nets`` on r20's final netlist: 17 of 17 (the five nets'
meanings, the connections of the data, reset and clock nets, and no net
over a fanout of eight with the added loads).

The stage
---------

1,088 s on 4 threads (route 172 s, splice 29 s, extraction and timing 305
s, final steps and GDS 371 s, wiring and rule check 149 s, seal ring and
fill 62 s), beside r20's sign-off command and a flow run. 22 nets changed,
on Via1 to Metal4 only; every other net's wiring is unchanged on every
layer, the placement is legal, and the changed nets have no open, no
routing rule violation and no antenna violation.

.. list-table:: Wiring of the changed nets, base and rehearsal
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Shapes
     - Length (um)
     - All other nets
   * - Via1
     - 75 > 81
     -
     - unchanged (183,307)
   * - Metal2
     - 114 > 166
     - 286.1 > 636.7
     - unchanged (268,525 shapes)
   * - Via2
     - 64 > 115
     -
     - unchanged
   * - Metal3
     - 56 > 102
     - 306.7 > 711.2
     - unchanged (136,337 shapes)
   * - Via3
     - 8 > 15
     -
     - unchanged
   * - Metal4
     - 7 > 10
     - 94.7 > 191.9
     - unchanged (31,792 shapes)
   * - Via4 to TopMetal2
     - 0 > 0
     - 0
     - unchanged

The stage's own timing, from its extraction of both databases, is the same
before and after: setup +0.404 ns, hold +0.051 ns, shift-mode hold +0.052
ns, no slew, capacitance, fanout or clock slew miss.

Sign-off
--------

SIGNOFF FAIL, 28 checks passed, in 5,233 s on 4 jobs beside r20's command
and r21's flow. frozen 14 of 14 (cells added 1 and removed 1, the revision
pair's two halves; resized 0, moved 0; nets rerouted 22), equiv 6 of 6
against the resynthesized rehearsal RTL (36 of 36 outputs, 7,071 of 7,071
registers' next states, clocks and resets, 1,264 of 1,264 macro inputs),
slack 63 of 63 with r20's figures (setup +0.404 ns at slow, hold +0.050 ns
at fast), electrical 28 of 28, clocks, drc (main rules and density, 3 of
3), lvs 24 of 24, gatesim 24 of 24, mutants 28 of 30 and 17 of 20, power,
ir and the rest passed. Open: routing, the ``tool:`` row. Not applicable:
lock (the second checkout did not stand beside the locked files), rebuilt,
levels, faults.

The failed check is record: run without ``--record``, the configuration
compares its figures with ``runs/signoff.csv``, which at 6649cbd still held
r15's (1.1's) figures: power_mw 24.348 against 53.994, wire_length_um
3.7324e6 against 3.6273e6 and excepted_endpoints 874 against 866. The
rehearsal of 1.1 ran with ``--record`` and wrote its own rows; the
rehearsal of record for 2.0 runs so too, from a checkout beside the locked
files.

``make gatesim-rehearsal`` on the rehearsal's ECO netlist, Icarus with cell
delays, 2 jobs: 2 of 2 passed in 2,335 s (``+test=rehearsal`` 262 s,
35,520 core cycles; ``+test=spi`` 2,329 s, 251,354 core cycles). A first
start was stopped when the RTL change made r20 a trial only, and started
again once the machine had cores free.
