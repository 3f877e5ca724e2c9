.. ============================================================================
.. rtl_changes_2v0.rst
.. RTL changes of revision 2.0 and their reasons
.. ============================================================================

RTL changes of revision 2.0
===========================

The RTL freeze of 1.0 (commit 08a70f2) was lifted for revision 2.0 only,
for the clock gates, the revision field and two corrections in the store
controller. Each change below is one commit on ``rtl/``; ``git log v1.1..
-- rtl/`` lists them. The reason of
every gate is the specification's power plan (frauenfeld-cru
Specification, sections 13.7 and 13.8) and the breakdown of release 1.1 in
run r16 (``runs/r16_power_breakdown.rst``): the group's power, the share
of clock edges at which it loads in the workload, and its estimated net
saving with its leaf buffers. The gates leave the function unchanged cycle
for cycle:
sign-off's equiv check proves the routed netlist against each build's
synthesis of this RTL, and the locked testbench's twelve runs pass on it
at RTL and on both gate netlists (sign-off's bench and gatesim checks in
r22).

.. list-table::
   :header-rows: 1
   :widths: 10 16 38 36

   * - Commit
     - Unit
     - Change
     - Reason (r16: registers, share of loading edges, estimated saving)
   * - 32e06d3
     - ``nco_slice``
     - serializer, bit count, real flag, output data and word behind one
       gate per slice (enable: phase wrap or ``take_read``); the pending
       word behind a second (broadcast for the channel); the phase stays
       ungated
     - 1,088 registers at 1.83 %, 8.03 mW; 448 at 1.37 %, 3.30 mW; the
       phase (448 registers, 3.0 mW) loads in every cycle
   * - 4534475
     - ``dpll``
     - broadcast channel and word behind one gate (visit phase 3); the 20
       gates of 1.1 stay
     - 29 registers at 25.0 %, 0.16 mW
   * - e29aa28
     - ``es_bank``, ``es_ctrl``
     - bank write data and bit mask in eight gates of eight registers
       each, enabled by a valid write entry for the bank from the store
       controller's entry flops; read capture on its sample flop; the
       address ungated, nothing between the pin registers and the macro;
       the controller's write pointers, next word, unsent bit counts and
       write entries behind gates of their own
     - 512 registers at 0.46 %, 3.06 mW (review finding 2.0-R16); 256 at
       0.10 %, 1.91 mW; 224 at 0.21 %, 1.66 mW; 144 at 0.32 %, 1.05 mW;
       96 at 1.63 %, 0.56 mW; 172 at 1.68 %, 1.27 mW
   * - 9d5a598
     - ``reg_file``
     - configuration registers (register write), slip counters (slip or
       clearing read), error counters, modem byte counter and interrupt
       status behind gates
     - 101 registers at 0.00 %, 0.76 mW; 256 at 0.00 %, 1.90 mW; 32, 32
       and 18 registers, 0.24, 0.18 and 0.13 mW
   * - 8c065d6
     - ``deframer``
     - justification flags behind one gate (enable: start of frame,
       control byte or soft reset)
     - 48 registers at 0.13 %, 0.36 mW
   * - 8585f7c
     - ``spi_slave``
     - core-side request and read data behind two gates
     - 64 registers at 0.01 %, 0.48 mW
   * - 4edab0b
     - ``modem_if``
     - each FIFO entry behind its own gate on ``modem_clk`` (a write to
       the entry)
     - 144 registers at 6.02 %, 0.20 mW
   * - 9187425
     - ``rev_id``
     - ID reads 0x4352_0200: base revision 0x02
     - review finding 2.0-R18; the revision field tells 2.0 from 1.1
   * - 31765d5
     - ``modem_if``
     - the FIFO entries as a packed array
     - synthesis left the unpacked array, written from 16 gated clocks, as
       an unmapped memory, and ``check -assert`` stopped the flow (r17's
       first try)
   * - f704245
     - ``modem_if``
     - the FIFO entry selected whole before its bits
     - Icarus does not compile a bit select after a variable index into a
       packed array, so the four-state check's RTL part failed in r20;
       synthesis differs only in ABC's buffer sizes
   * - a05c684
     - ``es_ctrl``
     - the refill word of a held channel counts a byte being placed and a
       byte whose pointer update is registered; a byte's justification
       event passes one more register on its way to the DPLL
     - ``wr_ptr_q`` shows a byte two cycles after its placement, so a byte
       straddling a word at the end of a ``CH_RESET``, ``CH_ENABLE`` or
       BIST hold was skipped in the write and not in ``next_word``, and old
       store bits were sent (specification 4.5); the event reached the
       DPLL a cycle before the byte's fill step, which a visit in between
       took alone (4.6). Bench cases in ``resets``, ``bist`` and ``just``
       fail on the RTL before it (``runs/r23_es_ctrl_fixes.rst``)

Every enable is the OR of every condition under which the RTL loads its
group (review finding 2.0-R17) and holds an in-reset flop of its unit, so a
gated group sees clock edges in reset; ``test_mode`` opens every gate.
Measured on the 2.0 database before a05c684 (r21, which the release run
r22 rebuilt byte for byte): 223 gates, core power 20.16 mW at the workload
against 49.66 mW in 1.1 (``runs/r21_layout_for_release.rst``,
``runs/r22_release.rst``). r23 is the layout with a05c684
(``runs/r23_es_ctrl_fixes.rst``).
