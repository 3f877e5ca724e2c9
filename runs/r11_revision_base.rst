.. ============================================================================
.. r11_revision_base.rst
.. First run of the revision 1.1 base layers
.. ============================================================================

r11 revision 1.1 base
=====================

r11 is the first run of revision 1.1's base layers: the 1.0 design with the
revision field, 179 spare cell groups and 16 revision pairs. It ran from the
working tree ahead of the commit that holds these changes, on 8 threads, with
the flow from synthesis to the ECO stage (140 min beside other work), then
the seal ring and fill and the sign-off command in parts. It was a
development run, not a release run: two faults that it found are fixed in the
committed flow, and its database was patched for them before the later checks
(see Faults found).

RTL change
----------

The one RTL change of revision 1.1 is the revision field. The ID register's
low 16 bits come from a new module ``rev_id`` under ``reg_file``, so that the
flow can drive each bit from a tie pair that a metal revision can flip.
ID reads 0x4352_0100 (base revision 0x01, metal revision 0x00), where 1.0
read 0x4352_0001. ``reg_file`` also holds the rehearsal's scratch bit under
the define ``CRU_ECO_REHEARSAL``, which the base build leaves out. Sign-off's
rtl and equiv checks passed on r11 (6 of 6 items each).

Flow
----

The stages gave the results below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - floorplan
     - 16 revision bits held dont_touch, 16 pairs made
   * - global placement
     - 179 spare groups (170 on the grid, 9 added), flops 165 core_clk, 3 modem_clk, 11 spi_sclk; chains 1,805 / 1,805 / 1,805 / 1,806, 5 lockups
   * - clock tree
     - 1,265 hold buffers
   * - global route
     - overflow 0; setup +0.197 ns (flow estimate)
   * - detailed route
     - 0 violations
   * - ECO stage, first extraction
     - setup -2.304 ns, hold +0.037 ns; 11 spare flop clock pins over 150 ps
   * - ECO rounds 1 and 2
     - 90 and 7 cells changed, 11 and 1 clock buffers for spare flops, 475 and 39 nets routed again
   * - ECO stage, last extraction
     - setup +0.263 ns, hold +0.051 ns

The first extraction's worst path runs from ``es_ctrl`` to bank 3's pin
register ``pin_addr_q[7]`` through an ``a221oi_1`` that drives 0.319 pF at a
slew of 6.1 ns, a net that the global route's estimate timed 2.5 ns better.
The ECO stage buffered it. The spare flops in the north and south bands and
the west strip lie far from other flops, and the tree reached 11 of them with
a slew over 150 ps, which the ECO stage's clock repair mended with 12 buffers
over two rounds.

The picture below is made from r11's final database by
``openroad -python -exit flow/placed_image.py --odb
build/flow/results/ihp-sg13g2/cru_chip/eco/6_final.odb --png
runs/cru_chip_r11_spares.png``. The spare groups are the magenta squares
and the revision pairs the green one in the register file's area.

.. image:: cru_chip_r11_spares.png

Sign-off figures
----------------

The sign-off command ran in parts, each with its own output folder: every
timing, logic and layout check but drc, lvs, the bench group and rebuilt on
the ECO stage's database, and grid, power and ir again after the patch below.
TNS is 0 in every mode and corner, and the table sets r11 against r10.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - r10
     - r11
   * - Setup, slow, func and bist / shift
     - +0.373 / +11.226 ns
     - +0.263 / +11.938 ns
   * - Setup, typical / fast (func)
     - +4.194 / +6.265 ns
     - +4.205 / +6.186 ns
   * - Hold, func: slow / typical / fast
     - +0.181 / +0.103 / +0.030 ns
     - +0.195 / +0.106 / +0.041 ns
   * - Hold, shift: slow / typical / fast
     - +0.220 / +0.120 / +0.030 ns
     - +0.195 / +0.106 / +0.041 ns
   * - Clock pin slew at typical
     - 98.66 ps
     - 118.61 ps
   * - core_clk port register skew, slow
     - 0.242 ns
     - 0.619 ns
   * - Power at the workload, clock network
     - 52.66 mW, 25.5 mW
     - 53.86 mW, 26.0 mW
   * - Cell area, utilization
     - 874,354 um2, 54.16 %
     - 920,325 um2, 55.41 %
   * - Spare groups, spare cell area
     - none
     - 179, 36,375 um2

Checks that passed: size, structure, equiv, rtl, crossings, placement,
antenna, parasitics, electrical, slack (63 of 63), corners, macros, clocks,
exceptions, constrained, sdc, grid, power and ir (the last three after the
patch), drc (3 of 3, the kit's main rules and density, 2,625 s) and lvs (24
of 24, 3,526 s) on the sealed GDS. The static IR drop check passed at
53.86 mW. The routing
check's one miss is the ``tool:`` row of the bond-pad ports, as in r10.

Faults found
------------

- The spare groups' tie nets had the names of their tie cells
  (``spare_0_hi``), which a netlist cannot hold: sign-off's Yosys stopped on
  the first one. ``spare_cells.tcl`` now names them ``spare_N_tie_ROLE``.
  r11's nets were renamed so in its database and netlist.
- The revision pairs were made dont_touch before the power grid existed, and
  ``global_connect`` skips a dont_touch cell, so their 64 supply pins were on
  no net (sign-off grid and ir). The pairs are now placed and made
  dont_touch after the grid (``revision_place.tcl`` as the post-grid hook,
  which stops on an unconnected supply pin). r11's database had the 64 pins
  connected before grid, power and ir were run again.
- ``make check-floorplan-routed``, new in 1.1, found a bank pin register
  52.9 um from its pin edge against 50 um, in r11 and in r10's routed
  database too: the legalizer after hold repair moves it out of its region.
  Locking the bank registers when the regions are released was tried on
  r11's placed database and failed in global routing, since repair then
  resized locked registers into their neighbours (DPL-0033). The regions
  are now drawn 45 um deep, and the checks hold the registers to 50 um.

Not run or not met in r11
-------------------------

The bench group, gatesim and rebuilt were not run on r11, nor the project's
post-route, scan and failing-case steps apart from the floorplan, utilization
and read capture checks. drc ran without the kit's extra rules, which are now
on: on r10's sealed GDS they found no marker in 14,734 s, one part of six
taking 14,044 s on one thread. The committed flow
differs from r11's in the three fixes above, and the region depth is not
yet tried in a run to the routed database, so r11 is not a release run of
the base, which a clean run from the committed flow must give.
