.. ============================================================================
.. design_review.rst
.. Faults found in the design and their fixes
.. ============================================================================

============================
frauenfeld-cru Design Review
============================

1 Findings
==========

Before the RTL was written, concrete cases were worked through the design step
by step, and its area, pin counts, timing budgets, clock and power plans and
hazards were recomputed. Each fault that a failing case showed is listed
below with its severity, the fix now in the frauenfeld-cru Specification and
the test or run that covers it. Tests are named as the testbench runs them.
The RTL assertions and the port assertion run in every test.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With whole-word writes only, a channel's round 0 byte waits for its
       round 3 byte, 48 valid bytes (at least 192 core cycles) later. T1's
       193rd bit or a frame with positive justification leaves a part word
       waiting into the next frame, about 10,000 cycles. The 7-cycle write
       latency fails.
     - high
     - Each byte's bits are written on arrival through the bit mask A_BM, a
       straddling byte takes a second write, and at most two cycles are lost
       to reads.
     - RTL assertion in ``es_ctrl`` and ``es_bank`` (FIFO output to last
       write within 7 cycles) in every run, with +test=workload and
       +test=just for E1, T1 and both kinds of justification.
       +test=meeting directs straddling bytes whose last write reaches the
       pins behind both channels' reads at one bank, in every timing
       scenario of the model (at least four such bytes each).
   * - R2
     - A word read one word ahead waits about 1,560 cycles (E1) or 2,070
       (T1) before its first bit leaves. The bits in flight swing by 32, so
       the DPLL's constant is wrong and the 6-cycle read latency fails.
     - high
     - Each slice predicts the wrap that begins its next word and the bank
       reads 6 or 5 cycles before it. Words change only at wraps, and reads
       win over writes.
     - RTL assertion in ``nco_slice`` (read at the pins to first bit within 6
       cycles) in every run. +test=meeting keeps both channels of every bank
       reading in one cycle and directs write bursts into those reads.
   * - R3
     - The request toggle flips at the last SPI edge and the core writes.
       Raising ``spi_cs_n`` then resets the toggle, so the core sees a second
       edge and writes 0 to address 0 or repeats a clear-on-read.
     - high
     - ``spi_cs_n`` clears only the bit counter and the shift register. The
       toggle, the held address and data and the acknowledge synchronizer
       are cleared by the SPI domain's reset alone.
     - +test=spi, writing and reading back a register next to address 0 and
       a clear-on-read counter with ``spi_cs_n`` raised at its earliest and
       latest times
   * - R4
     - A reset synchronizer clocked by ``spi_sclk`` releases only on the
       first two edges of the first transfer, so the R/W bit and the first
       address bit are lost.
     - high
     - The SPI domain is released directly by ``rst_n`` while ``spi_sclk``
       is idle, and the first transfer may start 100 ns later.
     - +test=resets and +test=spi, with an access in the first transfer
       after ``rst_n`` at the minimum gap
   * - R5
     - Loss of frame needed four bad alignment words at ``modem_sof``. With
       ``modem_clk`` stopped for 2 ms no ``modem_sof`` comes, the channel
       stays in frame, the fill falls by 4,096 bits and the filter drives the
       NCO far beyond 50 ppm before the store empties.
     - high
     - Loss of frame also after 18,750 core cycles without ``modem_sof``.
       Out of frame each DPLL holds its integrator and ignores its fill.
     - +test=lof, with ``modem_clk`` stopped beyond the timeout, words
       checked against the model and traffic recovered afterwards
   * - R6
     - With every flop scanned, a 0 shifted through the last stage of the
       core reset synchronizer resets the core in mid-load, and ``spi_cs_n``
       high clears the SPI flops during shift.
     - medium
     - In test mode each domain's reset comes from the test reset through a
       mux after its synchronizer, with the ``spi_cs_n`` term masked.
     - ``make scan-shift`` flushes patterns through every chain with the
       bypass in use (routed netlist of r07; a netlist with the test reset
       mux tied off fails it), ``make four-state`` shows every control
       output known after reset, and shift-mode timing of the bypass in
       sign-off (r07)
   * - R7
     - The clamp limits only NCO edges. A channel reset, AIS or disable in
       the cycle after an NCO edge changes the output register again one
       cycle later, which breaks the two-cycle path (12.9 ns needed after the
       edge).
     - medium
     - Resets, AIS and enable changes take effect only at a phase wrap.
     - port assertion of the east outputs (no change in two consecutive
       cycles) in every run, +test=resets and +test=slips included
   * - R8
     - ``sg13g2_IOPadOut16mA`` allows 2.1 pF at slow, so every output fails
       the electrical check at 10 pF.
     - medium
     - Each output pad's outside pin is listed as an exception with its
       reason and held to the pad's delay tables (1 to 15 pF).
     - sign-off electrical check in every mode
   * - R9
     - Rows placed level with their pads are 640 um apart, which makes bank
       channel 1 304 um high and leaves a north band of about 130 um, too
       small for ``reg_file``, ``bist_ctrl`` and ``spi_slave``.
     - medium
     - Each pair of rows is centred on its eight tributaries' pads across a
       110 um channel, which gives north and south bands of about 214 um and
       a central band of about 857 um.
     - ``scripts/check_floorplan.py`` (macro positions, orientations, bands,
       capture distance) and the layout picture
   * - R10
     - Chain 0 entered at the southmost modem pin and left at the northmost
       tributary pin, and chain 3 the reverse, so the chains cross.
     - medium
     - Chain i leaves on ``trib_data[12-4i]``.
     - ``make scan-chains`` on the r07 ECO netlist (chain i from
       ``modem_data[i]`` to ``trib_data[12-4i]``, 1,760 to 1,761 flops,
       0.06 % spread) and ``make scan-shift``
   * - R11
     - E1 at N = 32 with the fill 6,144 bits below start fill and KP = 14
       gives a proportional term of -100,663,296 against a nominal word of
       87,960,930, so the word saturates to 0. The phase never wraps again,
       and a channel reset, AIS, an enable change or a new word, which all
       act at a wrap, cannot restart the NCO.
     - high
     - The filter result is saturated to WMIN = 2^(N-7) before the
       broadcast, and a channel reset sets the slice's word to nominal.
     - +test=clamp holds every word at WMIN, checks exactly 128 cycles per
       tributary clock and FREQ = 2^21 at the pins, and shows that channel
       resets and disables at WMIN restart the slices at nominal.
       +test=resets checks the reset to nominal in normal operation.
   * - R12
     - A 3 ms gap that the store survives lowers the fill by 6,144 bits.
       When the frame returns the DPLL sees -6,144 bits at once, and even at
       KP = 8 the word drops by 1,572,864 (-17,900 ppm).
     - high
     - Out of frame the leak takes up every change of fill, so the phase
       error continues from its value before the gap. The leak then returns
       to zero at the LEAK rate (119 bit/s at reset, 58 ppm of E1).
     - +test=lof, with the words after the gap checked against the model
   * - R13
     - Re-centring and AIS had no defined data source or end. A 10 ms outage
       empties the store after 4 ms, the pointer jump replays old bits and a
       second slip follows, and after BIST the undefined SRAM contents would
       be sent.
     - high
     - After an empty slip, a reset or BIST the channel issues no reads, its
       DPLL is frozen and it sends AIS until start-fill new bits are stored.
       After a full slip the oldest whole words are dropped down to the start
       fill. Each event counts one slip.
     - +test=slips (empty and full slips, one count each, AIS until start
       fill), +test=bist (refill after a run) and +test=resets
   * - R14
     - The position of S1 in the tributary's bit stream was not defined.
       Sending it last instead of first puts 256 bits of each justified frame
       one position off.
     - high
     - S1 is the first bit of the channel's frame. C1 is in bits 7 to 5, C2
       in bits 4 to 2 and S1 in bit 1 of the control byte.
     - +test=just and +test=ppm_plus / +test=ppm_minus, E1 and T1 with both
       kinds of justification, recovered bits against the model
   * - R15
     - A clamp of 2^(N-2) allowed bits of 4 cycles, shorter than the read
       prediction, so stale words would be sent.
     - high
     - The clamp is 2^(N-4), which gives at least 16 cycles per bit, three
       times the E1 rate.
     - RTL assertion in ``nco_slice`` in every run. +test=clamp holds every
       word at WMAX (trib_clk every 16 cycles, FREQ = 2^24), also at the
       largest gain.
   * - R16
     - Memory BIST never tested the write mask. With A_BIST_BM tied high a
       mask bit stuck at enable passes March C-, and in traffic it corrupts
       the neighbouring byte of a channel.
     - medium
     - A_BIST_BM is driven from the collar's registers, and a
       complementary-mask test of 48 operations follows March C-.
     - +test=bist (per-bank results, injection, cycle count within 12,000).
       A stuck mask bit was shown caught in a unit simulation of the collar.
       Sign-off's gate-level simulation ran +test=bist on the synthesized
       netlist and the routed ECO netlist of r07 and passed.

2 Revision 1.1 findings
=======================

Revision 1.1 adds spare cell groups, a metal-programmable revision field and
a metal-only ECO stage to the 1.0 design. That plan was read against the
as-built 1.0 design in one round before any work on it. Its findings carry
the numbers R11 to R15 of that round, shown here as 1.1-R11 to 1.1-R15 to set
them apart from the findings above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1.1-R11
     - Revision pairs instantiated in the RTL reach the floorplan step, where
       dead-logic removal deletes the open half of each pair and tie-fanout
       repair replaces the other with a new tie at its load. The base then
       holds 16 single ties, and a revision bump needs a cell that is gone.
       Spare groups written into the pad script meet the same steps, and
       buffer removal deletes the spare ``buf_4``.
     - high
     - Flow hooks create the pairs after floorplanning and the groups after
       global placement, FIXED and dont_touch. The revision nets and their
       drivers are held dont_touch through floorplanning. Spare flops stay
       free, since the clock tree builder stops on a dont_touch flop.
     - ``make check-floorplan-routed`` counts every group's cells with their
       masters, ties and places, and the 16 abutting pairs with the value
       they drive, in the routed database. ``make test-floorplan-routed``
       and ``make test-floorplan-check`` show it failing on a group without
       a NAND gate, a pair pulled apart and a bit moved to its other tie.
       On r12's routed database: 76 of 76, 178 groups, the pairs reading
       0x0100.
   * - 1.1-R12
     - Detailed routing a few nets on a routed database also reroutes
       neighbours and clock trunks, whatever their wire type or dont_touch.
       A one-bit revision flip then rewrites wiring on Metal2 to Metal5 and
       on the trunks, where fast-corner hold has 0.030 ns to spare and
       nothing may be added to repair it.
     - high
     - Unchanged nets are held as special wiring in a scratch session from
       the DEF, only changed nets are routed, and their wiring is spliced
       into the patched database.
     - Sign-off's frozen check on the rehearsal database with the clock
       tree and the held layers, and its timing in every mode and corner:
       on r12's database 14 of 14, 23 nets rerouted on Via1 to Metal4, every
       setup and hold figure equal to the base's (``runs/r12_eco_rehearsal.rst``)
   * - 1.1-R13
     - Metal-only checks of the project's own, which compare instance lists
       and take an XOR of the layers below Metal1, copy sign-off's frozen
       check and pass a change that reroutes a clock or touches Metal3 and
       above.
     - medium
     - The project writes neither. The rehearsal's sign-off configuration
       holds a frozen table (start at the 1.1 database, base layers, clock
       tree, held layers, used spares as exceptions with a reason), and its
       equivalence check compares the ECO netlist with the resynthesized
       changed RTL.
     - The rehearsal's sign-off run: frozen 14 of 14 and equiv 6 of 6
       (7,043 registers) on r12's database
   * - 1.1-R14
     - A square grid at 100 um pitch over the 2.47 mm2 logic area needs
       about 250 groups of 188.7 um2, 5.3 % of the 1.0 cell area, which with
       new clock buffers leaves little room under the 56 % ceiling.
     - medium
     - A staggered grid, whose points are every other point of a grid of at
       most 100 um steps. The macro field's edges need more groups than a
       tiling of the logic area alone: r11 placed 179 groups of 203 um2
       (36,375 um2, 4.0 % of the cell area) at 55.41 % utilization, and r12
       178 groups (36,172 um2, 3.96 %) at 55.24 %.
     - ``make check-utilization`` prints the group count and the spare area
       with the utilization
   * - 1.1-R15
     - Every spare flop was on ``core_clk``. A fix in ``modem_if`` or
       ``spi_slave`` needs a flop on ``modem_clk`` or ``spi_sclk``, and
       rewiring a spare's clock pin leaves it inside a core chain segment
       with no lockup latch, where shift hold has 0.030 ns to spare at fast.
     - medium
     - Groups in the area of ``modem_if`` hold a ``modem_clk`` flop and those
       in the area of ``spi_slave`` an ``spi_sclk`` flop. The stitcher puts
       them in their clock's segment with lockup latches at each change.
     - The chain check of ``make check-floorplan-routed`` (ports, balance
       within 5 %, a lockup latch at each clock change, spare flops on all
       three clocks) and ``make scan-shift`` on the 1.1 netlist: in r12
       four chains of 1,805, 5 lockup latches, every pattern through

3 Revision 2.0 findings
=======================

Revision 2.0 gates register clocks and rebuilds the clock tree for them, to
bring the core from the 49.66 mW of release 1.1 to at most 40 mW at the
workload. That plan was read against the as-built 1.1 design in one round
before any work on it. Its findings carry the numbers R16 to R19 of that
round, shown here as 2.0-R16 to 2.0-R19.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 2.0-R16
     - A write to bank 3 issued in cycle 0 must load the pin registers at
       edge 1. The only registered enable at the bank, ``pin_men_q``, loads
       at that same edge and is still 0, so a gate on it stays shut, A_MEN
       rises with the previous address and data, and the byte is never
       written. The combinational access enable instead ends the design's
       worst path (read request into the pin registers, -2.3 ns before the
       1.1 ECO stage), and a gate's CLK to GCLK delay of 0.26 to 0.36 ns at
       slow would come on top.
     - high
     - The write data and mask (64 of the bank's 74 pin bits) are gated on
       a valid write entry for the bank, from the store controller's entry
       flops, in eight gates of eight registers. The address stays ungated,
       and the read capture is gated on its sample flop.
     - The locked testbench's recovered-bit checks at RTL (12 of 12) and on
       both gate netlists of the 2.0 database (sign-off's bench 17 of 17
       and gatesim 24 of 24 in r22), and the gate's checks in every mode
       and corner: the write-entry enables meet setup by +4.836 ns at slow
       and hold by +0.365 ns at fast (``make clock-report`` on r22's
       sign-off folder)
   * - 2.0-R17
     - A serializer gated on its bit strobe alone never loads the word on
       ``take_read``, so every channel sends stale bits or AIS. A slip
       counter gated on its count alone is not cleared by its clearing read,
       so a host reads 3 and then 3 again. ``next_word_q`` has four causes.
     - medium
     - Each enable is the OR of every condition under which the RTL changes
       its registers (specification, section 13.8).
     - Sign-off's equivalence check of the gated netlist against the RTL,
       and the locked testbench's ``spi``, ``slips`` and ``workload`` runs
   * - 2.0-R18
     - The ``spi`` and ``resets`` cases read the ID with a full mask and
       expect 0x4352_0100 (37 reads), the rehearsal case expects
       0x4352_0101, and the floorplan holds the revision pairs at 0x0100, so
       2.0 fails the bench, gate-level simulation and mutants until they
       change.
     - medium
     - The model's two ID constants, the cases generated from them and the
       floorplan's revision value are the only test and flow inputs that
       change for the ID, each with its reason in its commit. The testbench
       is locked unchanged.
     - Sign-off's lock check, and the case check in CI (cases current with
       the model)
   * - 2.0-R19
     - A gate driving its registers directly replaces a leaf buffer and
       saves only its registers' clock pins and its leaf net. Estimated at
       about 25 fJ per register and cycle less 22 fJ per gate, gating every
       listed group saves about 7 mW, short of the 9.66 mW needed, and the
       1,872 registers already behind the 28 gates of 1.1 were counted as
       free-running.
     - medium
     - The saving is measured before the RTL changes: sign-off's
       per-instance power of the 1.1 database, summed by class, unit and
       register group, with each group's share of loading edges in the
       workload (run r16). The clock pins measure 4.31 uW per register at
       100 MHz, and the plan's 195 gates save an estimated 14.7 mW without
       any leaf buffer and 25.3 mW with them.
     - The breakdown record r16, and sign-off's power figure against the
       core power goal of ``signoff/cru_chip.toml`` on the 2.0 database:
       20.16 mW in r21 (its power check; r22's power check wrote the same
       per-instance power), and 20.01 mW in r20, whose goals check passed
