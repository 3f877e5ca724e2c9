.. ============================================================================
.. r19_rehearsal_on_r17.rst
.. Metal-only ECO rehearsal trial on the first 2.0 database
.. ============================================================================

r19 rehearsal trial on the first 2.0 database
=============================================

The rehearsal change (CRU_ECO_REHEARSAL: metal revision 0x01, so ``ID``
reads 0x4352_0201, and ``CONTROL[1]`` a read/write SCRATCH bit) was picked
again for the 2.0 netlist (``eco/rehearsal.toml``, commits 3ad90a7 and
1b0203d) and tried on r17's database, the first gated run. r17 is not a
release candidate (run record r17), so this is a trial of the change, and
the rehearsal of record runs on the 2.0 release database.

Change
------

SCRATCH takes the core_clk spare flop of group 110, whose clock net goes
back to the pad through buffers alone, with group 110's nand2, nor2, a21oi
and first inverter for the write and its hold loop, and group 103's a21oi,
nor2 and mux for the read. The nets read are proved by ``make
rehearsal-nets`` (17 of 17 on r17's final netlist, and on three netlists
written from r18's databases after the tree, after routing and after its
first ECO round):

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Net
     - Meaning
     - Loads, before and added
   * - ``u_core/u_regs/_1247_``
     - acc_addr[3:0] == 1
     - 3 + 2
   * - ``u_core/u_regs/_1666_``
     - acc_valid and acc_write with acc_addr[6:4] == 0
     - 2 + 1
   * - ``u_core/u_regs/_0561_``
     - acc_addr[4] == 0 and acc_addr[6] == 0
     - 2 + 1
   * - ``u_core/reg_rdata[1]``
     - 0 whenever the address is ``CONTROL``
     - one load, the capture mux ``u_core/u_spi/_795_``
   * - ``u_core/reg_addr[5]``, ``u_core/reg_wdata[1]``
     - acc_addr[5], acc_wdata[1]
     - 5 + 1 each
   * - ``u_core/net4107``
     - core_rst_n through buffers
     - 5 + 1

Results on r17
--------------

``make rehearsal`` on r17's database with its sealed GDS (``make
finish-gds``, 2,223 s): stage 1,167 s on 4 threads, 22 nets changed, no
open, no router or antenna violation, legal placement; timing before and
after alike (setup +0.684 ns, hold +0.051 ns, shift hold +0.054 ns). The
changed nets' wiring, base against rehearsal, every other net unchanged:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layer
     - Shapes
     - Length (um)
   * - Via1
     - 75 > 81
     -
   * - Metal2
     - 111 > 150
     - 219.5 > 547.8
   * - Via2
     - 62 > 98
     -
   * - Metal3
     - 59 > 88
     - 331.5 > 720.1
   * - Via3
     - 8 > 12
     -
   * - Metal4
     - 8 > 9
     - 153.8 > 293.8
   * - Via4 to TopMetal2
     - 0 > 0
     - 0

Sign-off of ``signoff/cru_chip_rehearsal.toml`` with ``--only
frozen,equiv,slack``: frozen 14 of 14 (cells added 1, removed 1, resized 0,
moved 0, nets rerouted 22), equiv 6 of 6 (7,071 registers, 36 outputs) and
slack 62 of 63. The one miss is r17's own removal in shift mode at slow,
-0.541 ns, which r18 addresses. The SCRATCH flop meets setup by +3.695 ns
and hold by +0.183 ns at fast. The added loads on ``_1247_`` take 0.53 ns
from the slip counters' clear paths (+2.70 ns left at slow).

Not run
-------

The change on r18's or the release database, ``make gatesim-rehearsal``,
and the rest of the rehearsal configuration's sign-off (drc, lvs and the
remaining checks).
