.. ============================================================================
.. r12_eco_rehearsal.rst
.. Metal-only ECO rehearsal on the database of r12
.. ============================================================================

r12 ECO rehearsal
=================

The rehearsal change (``eco/rehearsal.toml``, commit 4b8654c) ran through the
metal-only ECO stage on the routed database and sealed GDS of r12, the
release run of the 1.1 base (``runs/r12_release.rst``), and sign-off judged
the result with its own configuration (``signoff/cru_chip_rehearsal.toml``).
It is a rehearsal, not a product change: the metal revision becomes 0x01,
so that ID reads 0x4352_0101, and CONTROL[1], which the Interface
Specification leaves reserved, becomes a read/write SCRATCH bit with reset
0, as in the ``CRU_ECO_REHEARSAL`` build of the RTL.

The change
----------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Function
     - Cells
   * - metal revision bit 0
     - its ID bit moves from ``rev_pair_0_lo`` to ``rev_pair_0_hi``
   * - SCRATCH flop
     - ``spare_88_flop`` (core_clk, clock, scan data and enable kept)
   * - write of CONTROL[1]
     - ``spare_96_nand_0``, ``spare_88_nor_1``, ``spare_88_aoi``
   * - read of CONTROL[1]
     - ``spare_96_aoi``, ``spare_96_nor_0``, ``spare_95_mux``; the SPI
       slave's capture mux ``u_core/u_spi/_841_`` takes the new read bit

``make rehearsal-nets`` proved, on r12's base netlist, the meaning of the
five existing nets that the change reads, the connections of the data,
reset and clock nets, and that no net passes the Liberty fanout limit of
eight with the added loads: 17 of 17 passed. Its failing case, the
rehearsal's own netlist, fails on the moved read bit.

The stage
---------

``make metal-eco ECO_CHANGE=eco/rehearsal.toml METAL_ECO_VARIANT=rehearsal_eco2
METAL_ECO_THREADS=4 METAL_ECO_TOP_LAYER=Metal4`` at commit c8b00eb gave the
summary below (``build/flow/reports/.../rehearsal_eco2/metal_eco_summary.txt``).
23 nets changed: the 7 new nets, the 9 existing nets that gained or lost a
pin and 7 tie nets of the spare groups. Every other net's wiring is unchanged
on every layer, the placement is legal, and the changed nets have no open,
no routing rule violation and no antenna violation.

.. list-table:: Wiring of the changed nets, base and rehearsal
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Shapes
     - Length (um)
     - All other nets
   * - Via1
     - 87 > 93
     -
     - unchanged (179,812)
   * - Metal2
     - 137 > 176
     - 272.7 > 713.6
     - unchanged (262,118 shapes)
   * - Via2
     - 75 > 125
     -
     - unchanged
   * - Metal3
     - 62 > 126
     - 374.4 > 1,431.9
     - unchanged (130,896 shapes)
   * - Via3
     - 8 > 27
     -
     - unchanged
   * - Metal4
     - 6 > 16
     - 185.3 > 349.7
     - unchanged (27,943 shapes)
   * - Via4 to TopMetal2
     - 0 > 0
     - 0
     - unchanged

The stage's own timing, from its extraction of both databases with the
flow's corners, is the same before and after: setup +0.526 ns, hold
+0.015 ns, hold in the shift-mode view -0.051 ns, 5 slew and 1
capacitance misses and no fanout or clock slew miss, so the change adds no
miss. The misses are the base's own (r12's release record). The seal ring
and fill step copied the base layers' fill and the fill of Metal5 to
TopMetal2 from r12's sealed GDS and redrew metal fill near the changed
wiring only: 54 shapes on Metal1, 1,149 on Metal2, 571 on Metal3 and 417 on
Metal4.

The stage took 1,873 s on 4 threads (route 334 s, splice 38 s, extraction
and timing 492 s, final steps and GDS 623 s, wiring and rule check 256 s,
seal ring and fill 128 s), beside the release run's sign-off, a
development flow and a sign-off run. The same stage run earlier at
commit 4b8654c (variant ``rehearsal_eco``, 1,172 s) wrote a byte-identical
netlist and DEF and a sealed GDS of the same size, whose header dates
differ; its summary's timing rows came from a version of the extraction
script that was being edited at the time and are not used. Sign-off read
that first run's database and GDS.

Two tries came before it on the same database: group 88's nand2 and group
96's mux have output pins under held base Metal2 of other nets
(``u_core/u_regs/_0541_``, ``net5882``), and the router left a short at
each; and one try found ``_1247_``'s driver reached at two points of its
pin, which the stage's connection check then took for an open net. The
change moved to other groups' cells, and the check now joins wiring at a
pin (``make test-metal-eco-pieces``). The first try without a top layer
put 1.2 um of one changed net on Metal5, which the held layers forbid; the
rehearsal therefore routes up to Metal4.

Sign-off
--------

``signoff run signoff/cru_chip_rehearsal.toml --record -j 4``, every mode and
corner, at commit c8b00eb with the working tree's records:

SIGNOFF FAIL, 27 checks passed, in 77 min 45 s. The three failed checks
are the base's own, with the same items and figures as in r12's release
run: electrical (bank 3's ``pin_addr_q[8]`` at 4.12 ns of slew and
``u_core/u_es_ctrl/_11834_`` at 305.1 fF, slow corner, every mode), slack
(hold in shift at the fast corner, -0.035 ns on the SPI acknowledge
synchronizer; r12 -0.035 ns) and routing (the 54 bond-pad ports on
TopMetal2, the ``tool:`` row of the product, for which the rehearsal's name
had no row in ``signoff/pending``; a row ``cru_chip-rehearsal:routing:top_layer``
has been added since). Not applicable: rebuilt (no view listed), levels,
faults and record (the run wrote its figures to ``runs/signoff.csv`` under
the name ``cru_chip-rehearsal``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - frozen
     - 14 of 14: 0 changes to base layers, clock tree, netlist outside the
       11 listed cells, placement, pins, pin order, outline and to Via4,
       Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2; every
       ``frozen.except`` name matches a change. Figures: cells added 1,
       removed 1 (the revision pair's tiehi and tielo as the netlist shows
       them; both stay in place), resized 0, moved 0, nets rerouted 23
   * - equiv
     - 6 of 6 against the resynthesized ``CRU_ECO_REHEARSAL`` RTL: 36 of 36
       outputs, 7,043 of 7,043 registers' next states, clocks and resets,
       1,264 of 1,264 macro inputs (with scan_en and test_mode at 0)
   * - rtl, structure, bench, coverage, mutants, gatesim
     - pass; gatesim 24 of 24 on the rehearsal's synthesis and ECO netlists
   * - drc, lvs
     - 3 of 3 (main rules and density), 24 of 24
   * - crossings, placement, antenna, parasitics, corners, macros, clocks,
       exceptions, constrained, sdc, grid, power, ir
     - pass

.. list-table:: Timing of the rehearsal against r12 (TNS 0 in every mode and corner but shift at fast)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r12 (base)
     - rehearsal
   * - Setup, slow, func and bist / shift
     - +0.526 / +12.357 ns
     - +0.526 / +12.357 ns
   * - Setup, typical / fast (func)
     - +4.188 / +6.213 ns
     - +4.188 / +6.213 ns
   * - Hold, func: slow / typical / fast
     - +0.165 / +0.093 / +0.007 ns
     - +0.165 / +0.093 / +0.007 ns
   * - Hold, shift: slow / typical / fast
     - +0.186 / +0.036 / -0.035 ns
     - +0.186 / +0.036 / -0.035 ns

Every setup and hold figure equals r12's (its sign-off timing reports,
read from ``timing/MODE/CORNER/sta.tsv`` of the release run). The
rehearsal's other figures: power at the workload 53.99 mW (clock network
26.13 mW), clock pin slew at typical 130.02 ps, core_clk port register skew
0.542 ns, static IR drop at the workload 0.26 % of VDD (r12: 0.26 %).

The bench's ``rehearsal`` and ``spi`` runs passed on the ECO netlist in
Icarus with cell delays (``make gatesim-rehearsal``, 1,098 s and 4,862 s),
the ``spi`` run after the bench's fix of 81a7454 (it judged the tributary
pins in test mode, where four carry scan outputs, and so failed on
r11's base netlist too). Its failing case
(``make test-gatesim-rehearsal``: the rehearsal bench on r12's base
netlist) fails as it must, on the ID value and the SCRATCH reads.

Not run in the rehearsal: the kit's extra DRC rules (the configuration's
reason: five of their six parts judge the base layers, which ``[frozen]``
holds to r12's database, and they take about four hours on this die).
