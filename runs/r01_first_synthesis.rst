.. ============================================================================
.. r01_first_synthesis.rst
.. First full synthesis and the accumulator width
.. ============================================================================

r01 First synthesis and ACC_WIDTH
=================================

The complete RTL was synthesized for the first time at ACC_WIDTH = 32, with
the flow's Yosys script (ABC_AREA, hierarchy kept, slow-corner Liberty),
before scan replacement. The cell counts below are read from the flow's
synthesis statistics of that run.

.. list-table:: Cells at the first synthesis, ACC_WIDTH = 32
   :header-rows: 1

   * - Count
     - Cells
   * - all cells, pads and macros included
     - 39,862
   * - pads and SRAM macros
     - 84
   * - buffers
     - 2,729
   * - tie cells
     - 15
   * - logic cells without buffers, ties, pads and macros
     - 37,034

The units' own syntheses at ACC_WIDTH 28, 32 and 36 give about 17 cells per
bit for each NCO slice and about 64 per bit for the DPLL, so the width moves
the chip by about 340 cells per bit. Every width in the allowed range (28 to
36) therefore lies above 31,000, and the nearest is 28, about 1,350 cells
below the count at 32, with a frequency resolution of 0.37 Hz (0.18 ppm of
E1).

Decision: ACC_WIDTH = 28, set as the default of cru_chip. The testbench cases
were regenerated at 28 (the BIST case's check that the held integrator has
drifted from nominal now scales its 400-count threshold with the width, since
a count is 16 times coarser at 28) and every bench run passed. The excess over the 31,000 estimate comes mainly
from es_ctrl (about 7,300 cells against 3,000 planned: per-channel pointers
and flags for 16 channels and the per-bank write data and masks), the DPLL's
16:1 state read (5,400 against 4,000) and the slices (about 680 each against
600).
