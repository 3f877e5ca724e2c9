.. ============================================================================
.. r15_release.rst
.. Release run of revision 1.1
.. ============================================================================

r15 release run of revision 1.1
===============================

r15 is the release run of revision 1.1: ``make signoff
SIGNOFF_ARGS=--record NUM_CORES=8``, once and uninterrupted, from a clean
clone of commit 37a0465 with an empty build folder, beside the locked
files, from 02:59:38 UTC. This record was written while the run's sign-off
command was still running (at 08:05 UTC, its drc check with the kit's
extra rules); it is completed when the run ends. Commit 37a0465 holds the flow inputs of development run r14
(``runs/r14_eco_fix.rst``, commit b86965c); the commits between them add
r14's views (960b49a), the rehearsal's make target (f7932ab) and records.

The flow repeated r14 exactly: every database from synthesis to the ECO
stage's final one (``eco/6_final.odb``), its DEF and its netlist are
identical byte for byte to r14's (``cmp``; the GDS and SPEF files differ
only in their date fields). The ECO rehearsal of r14 therefore started
from the 1.1 database itself.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Step
     - Time
     - Result
   * - flow
     - 7,465 s
     - synthesis to the ECO stage (below)
   * - gds
     - 1,620 s
     - seal ring and fill
   * - views
     - 181 s
     - LEF, Liberty, SDC, netlists, SPEF
   * - scan (beside the command)
     - 387 s
     - chains 1,805 / 1,805 / 1,805 / 1,805, 0.00 % spread, 5 lockup
       latches; alternating and random patterns through every chain, 0
       mismatches; four-state: no control output unknown after reset,
       netlist and RTL
   * - scan cases (beside the command)
     - 418 s
     - every failing case caught
   * - command
     - running
     - every check but drc and goals reported (below)
   * - post-route, post-route cases
     - not yet run
     - they follow the command

Flow
----

The flow's figures are r14's (``runs/r14_eco_fix.rst``), since every
database is the same:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - floorplan and global placement
     - 16 revision pairs fixed after the grid; 178 spare groups (170 on
       the grid, 8 added), flops 168 core_clk, 3 modem_clk, 7 spi_sclk
   * - clock tree
     - 1,885 clock buffers (the tree builder's CTS-0018 lines), 1,179
       hold buffers
   * - global and detailed route
     - overflow 0; 0 router violations, 0 antenna violations
   * - ECO stage, before round 1
     - setup +0.361 ns, hold -0.003 ns, shift-mode hold -0.054 ns; 15 slew
       and 4 capacitance misses; 15 spare flop clock pins over 140 ps
   * - ECO round 1
     - 15 clock buffers, 2 slew buffers at the drivers of ``bank_addr[36]``
       and ``bank_addr[38]``, 76 repair buffers, 10 hold buffers
   * - ECO stage, before round 2
     - setup +0.522 ns, hold +0.012 ns, shift-mode hold +0.012 ns, no
       electrical miss
   * - ECO round 2
     - 6 repair buffers, 3 hold buffers
   * - ECO stage, before round 3
     - setup +0.522 ns, hold +0.051 ns, shift-mode hold +0.051 ns: clean,
       the stage ends

The picture shows the final database with the spare groups (magenta) and
the revision pairs (green), made by ``openroad -python -exit
flow/placed_image.py --odb .../eco/6_final.odb --png
runs/cru_chip_r15_spares.png`` on r15's database.

.. image:: cru_chip_r15_spares.png

Sign-off, so far
----------------

At 08:05 UTC the command had reported every check but drc and goals. All
passed but routing, which is open on its ``tool:`` row alone (the same 54
bond-pad ports): lock 2 of 2, rebuilt 7 of 7 (the committed views, which
equal r15's build byte for byte), design, size, structure, bench 17 of 17,
crossings, equiv 6 of 6, placement, coverage, antenna, parasitics,
electrical 28 of 28, slack 63 of 63, corners, grid, macros, clocks 27 of
27, exceptions, constrained, sdc, gatesim 24 of 24, power, mutants 2 of 2,
rtl 6 of 6, ir 2 of 2 and lvs 24 of 24 (2,962 s); frozen is not applicable.
Of drc's parts, the main rules (front, wells and back), the density rules
and four of the six extra rule parts had ended, and two extra parts were
still running. Their marker files hold no marker but the back part's 991,
as many as r12's, which r12's sign-off noted as lying inside black boxes,
where a bond pad meets its I/O cell, and did not count.

Timing at sign-off (ns; TNS 0 in every mode and corner, read from the
slack check's tables): setup func and bist +0.522 / +4.186 / +6.213, shift
+12.368 / +16.168 / +18.007; hold func and bist +0.168 / +0.101 / +0.049,
shift +0.216 / +0.114 / +0.049 (slow / typical / fast), as in r14.
