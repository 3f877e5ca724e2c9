.. ============================================================================
.. integration.rst
.. Package, board and test hand-off notes
.. ============================================================================

=================================
frauenfeld-cru Integration Notes
=================================

1 Package and supplies
======================

frauenfeld-cru is a die of about 2.0 x 3.56 mm with seal ring and fill, bonded
into a 100-ball wire-bond BGA. It has 76 pads, 54 for signals and 22 for
supplies. The core runs from 1.2 V (VDD, VSS) and the I/O ring from 3.3 V
(IOVDD, IOVSS). The design is timed from 1.08 V to 1.32 V core and from 3.0 V
to 3.6 V I/O, between -40 C and 125 C. The pads are spread over the edges as
below.

=====  ======  ===  ===  =====  =====  =====
Edge   Signal  VDD  VSS  IOVDD  IOVSS  Total
=====  ======  ===  ===  =====  =====  =====
West   11      2    2    2      2      19
East   32      1    1    1      1      36
North  7       2    2    1      1      13
South  4       1    1    1      1      8
Total  54      6    6    5      5      76
=====  ======  ===  ===  =====  =====  =====

Core power is planned at 40 mW in traffic and 90 mW during BIST. The 32 east
outputs switching 10 pF each at E1 rates draw about 5 mW from IOVDD. The east
edge has only one pair of each supply (balls E7, E8, F7 and F8), so the east
outputs also draw on the I/O supply through the pad ring from the other edges,
and the board should decouple IOVDD close to balls F7 and F8.

2 Bond list
===========

Each pad is bonded to one ball. The balls form a 10 x 10 grid with rows A to K
(without I) from the die's north edge to its south edge and columns 1 to 10
from west to east, seen from the top with ball A1 at the north-west corner.
Each edge's pads go to the balls on the same side of the package, in pad
order. The order counts from north to south on the west and east edges and
from west to east on the north and south edges. Supply pads are named by
their instances in ``cru_chip``. The bond list is given below.

===============================  =====  =====  ====  =======================
Pad                              Edge   Order  Ball  Pad cell
===============================  =====  =====  ====  =======================
IOVDD (``u_pad_west_iovdd_0``)   west   1      A1    ``sg13g2_IOPadIOVdd``
IOVSS (``u_pad_west_iovss_0``)   west   2      A2    ``sg13g2_IOPadIOVss``
VDD (``u_pad_west_vdd_0``)       west   3      B1    ``sg13g2_IOPadVdd``
VSS (``u_pad_west_vss_0``)       west   4      B2    ``sg13g2_IOPadVss``
``modem_data[7]``                west   5      C1    ``sg13g2_IOPadIn``
``modem_data[6]``                west   6      C2    ``sg13g2_IOPadIn``
``modem_data[5]``                west   7      D1    ``sg13g2_IOPadIn``
``modem_data[4]``                west   8      D2    ``sg13g2_IOPadIn``
``modem_clk``                    west   9      E1    ``sg13g2_IOPadIn``
``modem_sof``                    west   10     E2    ``sg13g2_IOPadIn``
``modem_valid``                  west   11     F1    ``sg13g2_IOPadIn``
``modem_data[3]``                west   12     F2    ``sg13g2_IOPadIn``
``modem_data[2]``                west   13     G1    ``sg13g2_IOPadIn``
``modem_data[1]``                west   14     G2    ``sg13g2_IOPadIn``
``modem_data[0]``                west   15     H1    ``sg13g2_IOPadIn``
VSS (``u_pad_west_vss_1``)       west   16     H2    ``sg13g2_IOPadVss``
VDD (``u_pad_west_vdd_1``)       west   17     J1    ``sg13g2_IOPadVdd``
IOVSS (``u_pad_west_iovss_1``)   west   18     J2    ``sg13g2_IOPadIOVss``
IOVDD (``u_pad_west_iovdd_1``)   west   19     K1    ``sg13g2_IOPadIOVdd``
VDD (``u_pad_north_vdd_0``)      north  1      A3    ``sg13g2_IOPadVdd``
VSS (``u_pad_north_vss_0``)      north  2      B3    ``sg13g2_IOPadVss``
IOVDD (``u_pad_north_iovdd_0``)  north  3      C3    ``sg13g2_IOPadIOVdd``
``spi_cs_n``                     north  4      A4    ``sg13g2_IOPadIn``
``spi_sclk``                     north  5      B4    ``sg13g2_IOPadIn``
``spi_mosi``                     north  6      C4    ``sg13g2_IOPadIn``
``spi_miso``                     north  7      A5    ``sg13g2_IOPadOut16mA``
``irq_n``                        north  8      B5    ``sg13g2_IOPadOut16mA``
``core_clk``                     north  9      C5    ``sg13g2_IOPadIn``
``rst_n``                        north  10     A6    ``sg13g2_IOPadIn``
IOVSS (``u_pad_north_iovss_0``)  north  11     B6    ``sg13g2_IOPadIOVss``
VSS (``u_pad_north_vss_1``)      north  12     C6    ``sg13g2_IOPadVss``
VDD (``u_pad_north_vdd_1``)      north  13     A7    ``sg13g2_IOPadVdd``
``trib_clk[0]``                  east   1      A10   ``sg13g2_IOPadOut16mA``
``trib_data[0]``                 east   2      A9    ``sg13g2_IOPadOut16mA``
``trib_clk[1]``                  east   3      B10   ``sg13g2_IOPadOut16mA``
``trib_data[1]``                 east   4      B9    ``sg13g2_IOPadOut16mA``
``trib_clk[2]``                  east   5      B8    ``sg13g2_IOPadOut16mA``
``trib_data[2]``                 east   6      B7    ``sg13g2_IOPadOut16mA``
``trib_clk[3]``                  east   7      C10   ``sg13g2_IOPadOut16mA``
``trib_data[3]``                 east   8      C9    ``sg13g2_IOPadOut16mA``
``trib_clk[4]``                  east   9      C8    ``sg13g2_IOPadOut16mA``
``trib_data[4]``                 east   10     C7    ``sg13g2_IOPadOut16mA``
``trib_clk[5]``                  east   11     D10   ``sg13g2_IOPadOut16mA``
``trib_data[5]``                 east   12     D9    ``sg13g2_IOPadOut16mA``
``trib_clk[6]``                  east   13     D8    ``sg13g2_IOPadOut16mA``
``trib_data[6]``                 east   14     D7    ``sg13g2_IOPadOut16mA``
``trib_clk[7]``                  east   15     E10   ``sg13g2_IOPadOut16mA``
``trib_data[7]``                 east   16     E9    ``sg13g2_IOPadOut16mA``
VDD (``u_pad_east_vdd_0``)       east   17     E8    ``sg13g2_IOPadVdd``
VSS (``u_pad_east_vss_0``)       east   18     E7    ``sg13g2_IOPadVss``
IOVDD (``u_pad_east_iovdd_0``)   east   19     F8    ``sg13g2_IOPadIOVdd``
IOVSS (``u_pad_east_iovss_0``)   east   20     F7    ``sg13g2_IOPadIOVss``
``trib_clk[8]``                  east   21     F10   ``sg13g2_IOPadOut16mA``
``trib_data[8]``                 east   22     F9    ``sg13g2_IOPadOut16mA``
``trib_clk[9]``                  east   23     G10   ``sg13g2_IOPadOut16mA``
``trib_data[9]``                 east   24     G9    ``sg13g2_IOPadOut16mA``
``trib_clk[10]``                 east   25     G8    ``sg13g2_IOPadOut16mA``
``trib_data[10]``                east   26     G7    ``sg13g2_IOPadOut16mA``
``trib_clk[11]``                 east   27     H10   ``sg13g2_IOPadOut16mA``
``trib_data[11]``                east   28     H9    ``sg13g2_IOPadOut16mA``
``trib_clk[12]``                 east   29     H8    ``sg13g2_IOPadOut16mA``
``trib_data[12]``                east   30     H7    ``sg13g2_IOPadOut16mA``
``trib_clk[13]``                 east   31     J10   ``sg13g2_IOPadOut16mA``
``trib_data[13]``                east   32     J9    ``sg13g2_IOPadOut16mA``
``trib_clk[14]``                 east   33     J8    ``sg13g2_IOPadOut16mA``
``trib_data[14]``                east   34     J7    ``sg13g2_IOPadOut16mA``
``trib_clk[15]``                 east   35     K10   ``sg13g2_IOPadOut16mA``
``trib_data[15]``                east   36     K9    ``sg13g2_IOPadOut16mA``
VDD (``u_pad_south_vdd_0``)      south  1      K3    ``sg13g2_IOPadVdd``
VSS (``u_pad_south_vss_0``)      south  2      J3    ``sg13g2_IOPadVss``
``test_mode``                    south  3      K4    ``sg13g2_IOPadIn``
``scan_en``                      south  4      J4    ``sg13g2_IOPadIn``
``bist_done``                    south  5      K5    ``sg13g2_IOPadOut16mA``
``bist_fail``                    south  6      J5    ``sg13g2_IOPadOut16mA``
IOVSS (``u_pad_south_iovss_0``)  south  7      K6    ``sg13g2_IOPadIOVss``
IOVDD (``u_pad_south_iovdd_0``)  south  8      J6    ``sg13g2_IOPadIOVdd``
===============================  =====  =====  ====  =======================

The ball map below shows the same assignment by position. The 24 balls marked
NC are not bonded.

===  =============  =============  =====  =========  =========  =====  =============  ============  =============  ============
Row  1              2              3      4          5          6      7              8             9              10
===  =============  =============  =====  =========  =========  =====  =============  ============  =============  ============
A    IOVDD          IOVSS          VDD    spi_cs_n   spi_miso   rst_n  VDD            NC            trib_data[0]   trib_clk[0]
B    VDD            VSS            VSS    spi_sclk   irq_n      IOVSS  trib_data[2]   trib_clk[2]   trib_data[1]   trib_clk[1]
C    modem_data[7]  modem_data[6]  IOVDD  spi_mosi   core_clk   VSS    trib_data[4]   trib_clk[4]   trib_data[3]   trib_clk[3]
D    modem_data[5]  modem_data[4]  NC     NC         NC         NC     trib_data[6]   trib_clk[6]   trib_data[5]   trib_clk[5]
E    modem_clk      modem_sof      NC     NC         NC         NC     VSS            VDD           trib_data[7]   trib_clk[7]
F    modem_valid    modem_data[3]  NC     NC         NC         NC     IOVSS          IOVDD         trib_data[8]   trib_clk[8]
G    modem_data[2]  modem_data[1]  NC     NC         NC         NC     trib_data[10]  trib_clk[10]  trib_data[9]   trib_clk[9]
H    modem_data[0]  VSS            NC     NC         NC         NC     trib_data[12]  trib_clk[12]  trib_data[11]  trib_clk[11]
J    VDD            IOVSS          VSS    scan_en    bist_fail  IOVDD  trib_data[14]  trib_clk[14]  trib_data[13]  trib_clk[13]
K    IOVDD          NC             VDD    test_mode  bist_done  IOVSS  NC             NC            trib_data[15]  trib_clk[15]
===  =============  =============  =====  =========  =========  =====  =============  ============  =============  ============

3 Clocks and reset
==================

``core_clk`` (ball C5) must run at 100 MHz in functional use and during BIST.
Its jitter must fit within the 0.3 ns setup uncertainty for which the chip is
timed. ``modem_clk`` (ball E1) runs at up to 25 MHz, and the modem launches
``modem_data``, ``modem_sof`` and ``modem_valid`` on its rising edge, so that
they reach the pads between 2 ns and 18 ns after that edge (frauenfeld-cru
Interface Specification, section 2). ``spi_sclk`` (ball B4) runs at up to 10 MHz and is
held low between transfers. The three clocks are unrelated, and none needs a
fixed phase to another.

From revision 2.0, 223 clock gates inside the core stop the clocks of
register groups that hold, 195 of them new (frauenfeld-cru Specification,
section 13.8). They change nothing at the pins: every register takes the
same value in every cycle as in 1.1, the clock inputs keep their limits, and
with ``test_mode`` high every gate is open, so scan and BIST see free-running
clocks as before.

``rst_n`` (ball A6) is asynchronous and must stay low for at least 100 ns
after the supplies and ``core_clk`` are stable, with ``spi_cs_n`` high and
``spi_sclk`` low. ``core_clk`` must keep running after release, since the core
leaves reset on its second edge. The first SPI transfer may start 100 ns after
``rst_n`` rises.

4 SPI host set-up
=================

The host runs SPI mode 0 (clock idle low, data sampled on rising edges) at up
to 10 MHz, with a read of 48 clocks and a write of 40 clocks
(frauenfeld-cru Interface Specification, section 4). The host changes
``spi_mosi`` and ``spi_cs_n`` after the falling edge of ``spi_sclk``, and
they must reach the pins within 40 ns of it, which leaves 10 ns before the
rising edge that samples them at 10 MHz and a 50 % duty cycle. ``spi_cs_n``
falls at least 10 ns before the first rising edge, rises after the clock has
fallen from the last edge and stays high for at least 100 ns between
transfers. The chip changes ``spi_miso`` only
after a rising edge and makes it valid within 55 ns, so the host samples it at
the next rising edge with 45 ns of setup at 10 MHz.

A host brings the chip up as follows. Each step is one SPI transfer, and
successive writes are at least 4 us apart, which meets every soft reset's
minimum length.

1. Read ``ID`` (0x00) and check 0x4352_0200, the value of revision 2.0
   (revision 1.1 reads 0x4352_0100 and revision 1.0 0x4352_0001).
2. Write ``CH_RESET`` = 0xFFFF.
3. Write ``CH_TYPE``, ``START_FILL``, ``LOOP`` and ``IRQ_ENABLE`` as the
   application needs.
4. Write ``CH_RESET`` = 0 and ``CH_ENABLE`` with the channels in use.
5. Wait for ``STATUS.IN_FRAME``, then for the RUN bit of each channel, which
   is set once its store has reached the start fill (4 ms for E1 at the reset
   value).

``irq_n`` (ball B5) is an active-low level driven both high and low, so it
cannot be wired with other interrupt outputs. It stays low while any enabled
``IRQ_STATUS`` bit is set, and the host clears the bits it has served by
writing 1 to them.

5 Tributary outputs
===================

Each ``trib_clk`` and ``trib_data`` pin drives an ``sg13g2_IOPadOut16mA`` pad
and is timed into 10 pF, board trace and receiver together, with 8 ns of
output delay over two core cycles. The two pins of a tributary leave the chip
within 2 ns of each other into equal 10 pF loads, so the board gives both
traces of a pair the same length and load to keep that skew at the receiver.
The pairs sit on neighbouring balls in the same row.

The receiver samples ``trib_data`` on the rising edge of ``trib_clk``, which
comes halfway through the bit while the data changes at the falling edge. At
the E1 nominal rate this leaves about 230 ns of setup and hold after the 10 ns
of clock jitter and 2 ns of pair skew are taken off, and at the highest
clamped rate (6.25 MHz) about 68 ns. The recovered clock's edges sit on the
100 MHz grid, so it carries up to 10 ns of peak-to-peak jitter. A disabled or
refilling channel sends all ones.

6 Test pins
===========

The input pads have no pull resistors. On the application board ``test_mode``
(ball K4) and ``scan_en`` (ball J4) are tied low. ``bist_done`` (ball K5) and
``bist_fail`` (ball J5) are levels that a tester reads without a clock, and
they may be left open in the application.

7 BIST hand-off
===============

A tester checks the eight memories as follows. The protocol is given in the
frauenfeld-cru Interface Specification, section 6.

1. Apply the supplies, run ``core_clk`` at 100 MHz, hold ``test_mode`` and
   ``scan_en`` low, and pulse ``rst_n`` low for at least 100 ns.
2. Write ``BIST_CONTROL`` = 0x0000_0001 over SPI.
3. Wait for ``bist_done`` high, which comes within 12,000 core cycles
   (120 us). ``bist_fail`` low means that every bank passed.
4. Read ``BIST_STATUS`` for the result of each bank and ``BIST_CYCLES`` for
   the length of the run.
5. For each bank b, write ``BIST_CONTROL`` with START and INJECT bit b set
   (0x0000_0001 + 2^(8+b), for example 0x0000_0101 for bank 0) and check that
   ``bist_fail`` rises and ``BIST_STATUS`` bits 15:8 show bank b alone. This
   shows each bank's compare path.
6. Write ``BIST_CONTROL`` = 0 to clear INJECT.

The same sequence runs at gate level in sign-off's gatesim check, as the
testbench's ``bist`` run, on the final routed netlist and on the synthesis
netlist, with cells from Liberty and no delays, from three random starts and
from all ones. In r15 (and in r10 for 1.0) all eight runs passed: every bank passed with no
fault, INJECT 0x55, 0xAA and each bank's bit alone gave exactly those banks
in ``BIST_STATUS`` and raised ``bist_fail``, and ``BIST_CYCLES`` read 10,309
cycles.

8 Scan hand-off
===============

A tester applies scan patterns as follows. The protocol is given in the
frauenfeld-cru Interface Specification, section 7. The scan balls are listed
below.

=====  =================  ====  ==================  ====
Chain  Scan in            Ball  Scan out            Ball
=====  =================  ====  ==================  ====
0      ``modem_data[0]``  H1    ``trib_data[12]``   H7
1      ``modem_data[1]``  G2    ``trib_data[8]``    F9
2      ``modem_data[2]``  G1    ``trib_data[4]``    C7
3      ``modem_data[3]``  F2    ``trib_data[0]``    A9
=====  =================  ====  ==================  ====

1. With ``rst_n`` low, set ``test_mode`` high and keep it high until the test
   ends.
2. Run ``core_clk`` with a period of at least 40 ns and release ``rst_n``.
3. Shift with ``scan_en`` high for as many cycles as the longest chain, drive
   the inputs 2 ns to 18 ns after each rising edge of ``core_clk``, and strobe
   the scan outputs in the last 8 ns before the next rising edge.
4. Capture with ``scan_en`` low, then unload by shifting again.
5. Pull ``rst_n`` low, set ``test_mode`` low and release ``rst_n`` after at
   least 100 ns to return to functional use.

In r23's final netlist (revision 2.0, 189 spare groups) the four chains
hold 1,815, 1,815, 1,815 and 1,816 flip-flops (0.06 % apart) with 5 lockup
latches, and both patterns came out unchanged (``make signoff`` of r23).
In r15's final netlist, release 1.1 with its 178 spare flops, each of the
four chains holds 1,805 flip-flops (0.00 % apart) with 5 lockup latches (1,
1, 2 and 1), and an alternating and a random pattern shifted through each
chain came out unchanged (``make scan-chains`` and ``make scan-shift`` in
r15's ``make signoff``). Release 1.0 (r10) had 1,760, 1,761, 1,760 and 1,761.

9 Hand-off files
================

``make views`` writes the hand-off views from the signed-off database
(``build/flow/results/ihp-sg13g2/cru_chip/eco/6_final.odb``) and the sealed
GDS into ``build/views``, and ``make signoff`` runs it ahead of the sign-off
command. The small views are also committed in ``views/``, and sign-off's
``rebuilt`` check holds them equal to the ones just built. The files are
listed below; each is built in ``build/views/``, and the LEF, Liberty and
SDC files are committed in ``views/`` as well. The committed files are the
2.0 layout's, written by run r23 (commit a8cb64d), whose sign-off found
them equal to its build (``rebuilt``, 7 of 7). The files of release 1.1 come
from run r15 at commit 37a0465 (written by r14, 960b49a), and release 1.0's
from run r10 at commit 5af9150. Every Liberty file is timed with the
``func`` constraints without the board's driving cell, so each arc holds the
chip's own delay.

==================================  ===============================  ===========================================
File                                Corner or mode                   Use
==================================  ===============================  ===========================================
``cru_chip.gds``                    all                              sealed and filled layout for mask making
``cru_chip.lef``                    all                              abstract for placing the die
``cru_chip_slow_1p08V_125C.lib``    slow, 1.08 V, 125 C              timing model for board and system timing
``cru_chip_typ_1p20V_25C.lib``      typical, 1.2 V, 25 C             timing model
``cru_chip_fast_1p32V_m40C.lib``    fast, 1.32 V, -40 C              timing model for hold at the board
``cru_chip.v``                      all                              routed netlist without fill, tap and decap
``cru_chip_physical.v``             all                              routed netlist with every physical cell
``cru_chip_slow_1p08V_125C.spef``   slow (1.12 times nominal C)      parasitics for gate-level timing
``cru_chip_typ_1p20V_25C.spef``     typical (nominal)                parasitics for power and IR analysis
``cru_chip_fast_1p32V_m40C.spef``   fast (0.88 times nominal C)      parasitics for gate-level hold
``cru_chip_func.sdc``               ``func``                         functional constraints, resolved
``cru_chip_bist.sdc``               ``bist``                         BIST constraints, resolved
``cru_chip_shift.sdc``              ``shift``                        scan shift constraints, resolved
==================================  ===============================  ===========================================

The SPEF files come from the kit's extraction rules in the views' own
session, with the corner factors on capacitance that sign-off applies, and
can differ slightly from sign-off's own extraction. The SDC files are the
modes' constraints as the timer resolves them, so they need none of the
project's procedures. The timing report (frauenfeld-cru Timing Report) and
the IR drop report (frauenfeld-cru IR Drop and Electromigration Report) are
generated from the same sign-off run.

10 Power, decoupling and loads
==============================

Revision 2.0 draws far less, since its 223 clock gates stop the clocks of
register groups that hold (section 3). On the 2.0 database (run r23; 2.0
is not yet released) the chip draws 24.33 mW at the typical corner in the
testbench's workload run: 4.33 mW in the pads and 19.99 mW in the core,
against the 40 mW that the specification plans for the core. The clock
network draws 9.72 mW of it. During BIST, with every bank written each
cycle, the core draws an estimated 119 mW (53.0 mW in the macros and 66.5
mW of logic at an assumed activity of 0.10). The static drop on the die is
0.14 % of VDD and 0.09 % of VSS at the workload, and 1.21 % of VDD and
0.59 % of VSS during BIST. The figures of release 1.1 follow.

In r15 (release 1.1) the core draws 53.99 mW at the typical corner in the
testbench's workload run (all channels in traffic), and an estimated 130 mW
during BIST with every bank written each cycle (52.9 mW in the macros and
77.6 mW of logic at an assumed activity of 0.10). The static drop on the die
is 0.26 % of VDD and 0.20 % of VSS at the workload, and 1.26 % of VDD and
0.78 % of VSS during BIST (r10: 52.66 mW, 0.29 % and 0.22 %, 1.48 % and
0.70 %),
against 3 % for the die alone. The package, the bond wires and the board's
decoupling lie outside that figure. Each edge's VDD and VSS pads should be
decoupled at their balls, and the east edge's IOVDD close to balls F7 and
F8 (section 1).

Every output is timed into 10 pF, board trace and receiver together: the 32
tributary outputs, ``spi_miso``, ``irq_n``, ``bist_done`` and ``bist_fail``.
That load lies beyond the 16 mA pads' Liberty limit of 2.1 pF at the slow
corner, but inside their delay tables, which time it. A heavier load slows
the outputs beyond the budgets of the frauenfeld-cru Interface
Specification.

11 Spare cells, revision field and metal-only fixes
===================================================

Revision 1.1 carries spare cell groups, so that a logic fix after tape-out
needs new metal masks only, and a revision field that a metal change can
set (frauenfeld-cru Specification, sections 12.5 and 12.6).

Spare groups
   In the release run r15 the die holds 178 groups (170 on a staggered grid
   over the standard-cell area, 8 added where the grid left the logic area
   too far from a group), 2,848 cells and 36,172 um2 of cell area (3.96 % of
   the standard-cell area). Each group has two inv_2, two nand2_1, two
   nor2_1, one mux2_1, xor2_1, a21oi_1 and buf_4, one antennanp diode and
   one scan flop, with inputs tied through the group's own tie cells and
   outputs open. 99.5 % of the logic area lies within 100 um (Manhattan)
   of a group, and no point is farther than 119.8 um (``make
   check-floorplan-routed`` on r15's database). The spare flops are clocked
   from the tree and stitched into the scan chains: 168 on ``core_clk``, 3
   on ``modem_clk`` beside the modem interface and 7 on ``spi_sclk`` in the
   SPI slave's band. Gates, ties and diodes are FIXED and dont_touch.

Revision field
   ID[15:8] is the base layer revision and ID[7:0] the metal revision, so
   revision 2.0 reads 0x4352_0200. Each of the 16 bits comes from one cell
   of an abutting tiehi and tielo pair (``rev_pair_N_hi`` and
   ``rev_pair_N_lo`` for bit N), and a metal revision flips a bit by moving
   its net to the other cell, on Metal1 and Metal2 alone. A metal fix must
   raise the metal revision, so that software and test can tell the parts
   apart.

Scan after a fix
   The spare flops stay on their chains in the base. A fix that uses a spare
   flop keeps its clock, scan data and scan enable, so the chain lengths
   (1,805 flops on each of the four chains in r15) and the scan protocol of
   section 8 do not change, and the new function is tested by the patterns
   like any other flop.

Procedure for a metal-only fix
   1. Write the fix in the RTL and synthesize it (the rehearsal's RTL takes
      its change under a define, ``CRU_ECO_REHEARSAL``).
   2. Map the changed logic onto spare gates near the nets that it reads,
      and write the change as a file of pin moves in ``eco/``
      (``eco/rehearsal.toml`` is an example). Prove the meaning of each
      existing net that the change reads on the base netlist
      (``make rehearsal-nets`` does so for the rehearsal), and keep every
      net within the Liberty fanout limit.
   3. Run ``make metal-eco ECO_CHANGE=eco/NAME.toml
      METAL_ECO_VARIANT=NAME``. The stage starts from the released routed
      database and sealed GDS, moves no instance, routes only the changed
      nets with every other net held, and writes the variant's database,
      netlist and GDS with the fill redrawn only near the changed wiring.
   4. Run the sign-off command on a configuration of the fix's own, with a
      ``[frozen]`` table that names the released database, the kept views
      (base layers, clock tree, netlist, placement, pins, outline), the held
      metal layers and the spares used, and whose synthesis netlist is the
      fixed RTL's (``signoff/cru_chip_rehearsal.toml``).
   5. Run the bench on the new gate netlist (``make gatesim-rehearsal`` for
      the rehearsal) and raise the metal revision in the same change.

   A spare gate's output pin can lie under held Metal2 of another net. The
   router then cannot reach it and the stage stops with a short; the
   rehearsal met this at two outputs and used other groups' cells.

12 Open items
=============

The chip is not signed off. Release 1.1, whose figures these notes give
where they name r15, has the verdict SIGNOFF OPEN from its release run r15,
with one open item, as release 1.0 (run r10) had: the sign-off command
counts the 54 signal ports, which lie on the kit's bond pads on TopMetal2,
as nets above the Metal5 routing limit. Every routed signal wire lies on
Metal2 to Metal5. The figures of each release are listed in the
frauenfeld-cru Release Notes, sections 1 and 2.
