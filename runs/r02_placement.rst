.. ============================================================================
.. r02_placement.rst
.. First placement of the full chip and its timing fix
.. ============================================================================

r02 First placement and the DPLL state read
===========================================

The full chip at ACC_WIDTH = 32 was taken through detailed placement on the
designed floorplan: die 2,020 x 3,560 um, core 1,299.84 x 2,835 um, eight
SRAMs in two columns of four facing the two bank channels, the slices in
regions beside their east pads and each bank's pin and capture registers in a
region within 50 um of its macro's pin edge. Every flop was a scan flop and
the four chains were stitched by placement.

Result
------

Shift met its 40 ns period, but func and bist missed 10 ns. The placed report
gave, at the slow corner:

::

   slow func                WNS   -1.997 ns  TNS    -68.413 ns  hold   -0.577 ns
   slow shift               WNS   13.242 ns  TNS      0.000 ns  hold   -0.577 ns
   utilization                      51.5 %

Of 73 failing endpoints, 37 lay in the DPLL's first filter stage and 36 on
the full-slip reload in es_ctrl. The worst path ran from the slot counter
through a chain of single-drive buffers to the 16:1 read of the per-channel
state and on through the pending-justification step and the leak clamp:

::

   u_core/u_dpll/slot_q[2]$_DFF_PN0_/Q   0.33
   u_core/u_dpll/fanout3156/X            2.97
   u_core/u_dpll/_7301_/Y (nand3_1)      5.36
   u_core/u_dpll/_7959_/Y (nor2_2)      11.34   a_leak[5]/D, required 9.35

The second path went from the register file's START_FILL through the
subtraction (write pointer less start fill) into the per-channel next_word
mux, -0.66 ns.

Fix
---

Both were fixed in the RTL with no change at the ports (commit 38125cd). The
DPLL reads the next channel's state in the last cycle of each visit through a
registered one-hot select, and forms both justified leaks from the stored
value so that the pending event only selects between them. es_ctrl subtracts
the start fill's word part when the write pointer advances, one cycle ahead of
the reload. Lockstep simulations of the old and new units (4 million cycles a
run, nine DPLL runs and seven es_ctrl runs) showed no difference at the ports,
and the testbench passed.

.. list-table:: Before and after, slow corner, placed
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - func / bist WNS
     - -1.997 ns
     - +0.339 ns
   * - func TNS
     - -68.4 ns
     - 0
   * - shift WNS
     - +13.24 ns
     - +12.2 ns
   * - utilization
     - 51.5 %
     - 51.6 %

r03 was then taken through a trial clock tree and global route with the same
scripts: tree WNS +0.212 ns in func and bist, hold +0.140 ns (slow) and
+0.050 ns (fast) with 869 hold buffers, utilization 54.3 %, and global route
with no overflow and setup +0.038 ns under the flow's estimates. Detailed
routing, extraction and sign-off timing were not run. The north band stays
empty: the placer put reg_file, spi_slave and bist_ctrl in the central band,
which no region prevents.
