.. ============================================================================
.. r23_es_ctrl_fixes.rst
.. Layout of revision 2.0 with the es_ctrl and SPI timing fixes
.. ============================================================================

r23 layout with the es_ctrl and SPI timing fixes
================================================

r23 builds the 2.0 layout again for three changes of commit a05c684, made
together since each needs a new layout:

- A channel held by ``CH_RESET``, a cleared ``CH_ENABLE`` or a BIST run
  takes its refill word from a pointer that counts a byte being placed
  and a byte whose pointer update is registered. ``wr_ptr_q`` shows a byte
  only two cycles after its placement, so a byte that straddled a word
  boundary in the last cycle or two of the cause was skipped in the write
  and not in ``next_word``, and the first word after the refill carried old
  store contents in its first four bits (0x03C9C1F5 sent for 0x53C9C1F5
  after a BIST run in traffic).
- ``es_ctrl`` passes a byte's justification event through one more
  register, so that it reaches the DPLL's pending flag in the cycle in
  which the byte's pointer update reaches ``fill_bits``. A visit one cycle
  after the placement took the leak step without the fill step, and the
  broadcast word dipped by 2^KP counts for one visit.
- ``spi_mosi`` and ``spi_cs_n`` are constrained in func and bist from the
  falling edge of ``spi_sclk`` as well (40 ns maximum, 0 ns minimum), for a
  mode-0 host at 10 MHz, which leaves 10 ns before the sampling edge. The
  flow's 3.0 ns minimum delay for shift-mode hold, which took most of those
  10 ns (2.0's slow view read 9.31 ns of setup at ``spi_mosi``), no longer
  applies to the SPI inputs, and the ECO stage's shift view times their
  hold against ``core_clk`` with sign-off's shift delays instead.

The changes are not small enough for a metal-only ECO on the 2.0 database
(a new register stage and a new adder path into ``next_word``), so the
whole flow ran again. Steps ``make eco``, ``make finish-gds`` and ``make
views`` ran in a clean clone of a05c684 with an empty build folder on 8
threads, from 17:33 to 18:59 UTC on 2026-12-27. Its views were committed at
a8cb64d, together with the bench cases that catch both ``es_ctrl`` faults
(ff298d5) and the document changes, none of which is a flow input, and
``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` then ran on the same
build at a8cb64d from 19:05 UTC (6,670 s, 8 of 8 steps passed). Flow, GDS,
views and the sign-off script took 11,840 s (3 h 17 min) in all on this
machine.

Bench cases
-----------

The ``resets`` run releases ``CH_RESET`` of T1 channel 4, and the ``bist``
run ends a second BIST hold in traffic and re-enables channel 8, each one
edge after the channel places an 8-bit byte from bit 28 of its word. The
``just`` run delays channel 0's S1 byte to one edge before its visit with KP
10 and LEAK 0 and reads ``FREQ[0]`` after it. The model needed no change.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - RTL
     - Bench
     - Failing runs
   * - c776619 (before the fixes)
     - 14 of 17
     - ``bist``: channel 10 resynchronized at stream bit 2529, then
       channel 8; ``resets``: channel 4 at stream bit 1025; ``just``:
       ``FREQ[0]`` read 5,427,272, expected 5,428,296 to 5,436,488
       (2^10 below)
   * - a05c684 with the refill fix reverted
     - 15 of 17
     - ``bist`` and ``resets``, as above
   * - a05c684 with the extra justification stage removed
     - 16 of 17
     - ``just``, as above
   * - a05c684
     - 17 of 17
     - none

Flow
----

Synthesis to detailed routing took 27 minutes, with 0 router violations,
and the ECO stage ended clean in three rounds. The new ``next_word`` path
from ``wr_chan`` through the placement pointer was the worst setup path
before the first round.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - ECO stage, before round 1
     - setup -0.550 ns, hold +0.034 ns, shift-mode hold -0.970 ns; 6 slew
       and 4 capacitance misses; 25 clock pins over 140 ps, 6 clock drivers
       to size up
   * - ECO round 1
     - 6 clock drivers sized, 2 slew buffers; 113 cells new, resized or
       moved, 671 nets routed again
   * - before round 2
     - setup -0.190 ns, hold +0.045 ns, shift-mode hold +0.045 ns; 14
       clock pins over 140 ps
   * - ECO round 2
     - 14 clock buffers at the far spare flops; 24 cells, 111 nets
   * - before round 3
     - setup +0.214 ns, hold +0.051 ns, shift-mode hold +0.053 ns; 5 clock
       pins
   * - ECO round 3
     - 5 clock buffers; 7 cells, 34 nets
   * - ECO stage, end
     - setup +0.214 ns, hold +0.050 ns, shift-mode hold +0.053 ns, no
       electrical or clock slew miss: clean

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Step
     - Time
     - Result
   * - flow
     - 4,181 s
     - synthesis to the ECO stage's final database
   * - gds
     - 872 s
     - seal ring and fill
   * - views
     - 117 s
     - LEF (unchanged), Liberty per corner, SDC per mode
   * - scan (beside the command)
     - 158 s
     - scan-chains 29 of 29 (1,815 / 1,815 / 1,815 / 1,816, 0.06 %
       spread, 5 lockup latches), scan-shift 11 of 11 (0 mismatches),
       four-state 9 of 9
   * - scan cases (beside the command)
     - 180 s
     - every failing case caught
   * - command
     - 6,093 s
     - SIGNOFF OPEN (below)
   * - post-route, post-route cases
     - 268 s, 201 s
     - every post-route check passed (figures in the README), and every failing case was caught

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` (flow, gds and views
up to date, views written again in 107 s) gave SIGNOFF OPEN: 29 checks
passed, routing open on its ``tool:`` row, and frozen, levels, faults and
record not applicable. The passed checks are lock 3 of 3, rebuilt 7 of 7,
design, size, structure, bench 17 of 17 (its twelve runs 30.7 s, no note),
equiv 6 of 6, crossings 14 of 14, coverage (99.4 % / 99.1 %), placement,
antenna, parasitics, electrical 28 of 28, slack 63 of 63, corners, grid,
macros, exceptions, clocks 27 of 27, constrained, sdc, power, ir, rtl,
gatesim 24 of 24, mutants (29 of 30, 17 of 20), lvs 24 of 24 (1,612 s;
487,790 instances, 51,880 nets, 58 ports), drc 3 of 3 with the kit's extra
rules and density (6,087 s, 0 markers counted, 991 noted inside the kit's
pad cells) and goals 4 of 4. The routing item is the same 54 bond-pad
ports on TopMetal2 as in every run (signoff 1.6d, tried again). The
command wrote ``runs/signoff.csv``.

::

    PASS  slack        63 of 63 items passed, 140 s
    PASS  lvs          24 of 24 items passed, 1612 s
    PASS  drc          3 of 3 items passed, 6087 s
    OPEN  routing      5 of 6 items passed, 564 s
    SIGNOFF OPEN cru_chip (not signed off): 29 passed; open: routing; not applicable: frozen, levels, faults, record

The worst setup path in func and bist at slow (+0.193 ns) runs from the
deframer's ``wr_chan`` through the placement pointer to ``next_word_q``,
the refill word's new path.

SPI inputs
----------

Worst slack of the SPI inputs in func (bist reads the same), from sign-off's
timing tables. Setup at ``spi_mosi`` and recovery at ``spi_cs_n`` are from
the falling edge (the paths start at ``clock spi_sclk (fall edge)``, read
again with ``report_checks`` on the final database and sign-off's slow
SPEF). Hold and removal are from the rising edge with 0 ns of minimum
delay.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check
     - slow
     - typ
     - fast
   * - ``spi_mosi`` setup, falling edge
     - +7.189 ns
     - +8.198 ns
     - +8.742 ns
   * - ``spi_cs_n`` recovery, falling edge
     - +7.213 ns
     - +8.208 ns
     - +8.781 ns
   * - ``spi_mosi`` hold
     - +0.667 ns
     - +0.339 ns
     - +0.156 ns
   * - ``spi_cs_n`` removal
     - +0.366 ns
     - +0.177 ns
     - +0.070 ns

The slow view's setup at ``spi_mosi`` is 1.60 to 2.13 ns against spi_sclk
(2.0: 9.31 ns). Shift-mode hold from ``spi_mosi`` against ``core_clk``
needs no delay of its own: ``report_checks`` with the shift constraints on
the final database and sign-off's SPEF reads +1.109 ns at slow and +1.477
ns at fast (sign-off's tables keep each endpoint's worst start, which is
``scan_en`` there).

Figures against 2.0 before the fixes
------------------------------------

The table sets r23 against r21, whose database the 2.0 release run r22
rebuilt byte for byte (``runs/r22_release.rst``). TNS is 0 in every mode
and corner of both; bist's figures equal func's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r21 (2.0 before the fixes)
     - r23
   * - Power at the workload (typical): total; pads; core
     - 24.495; 4.334; 20.162 mW
     - 24.328; 4.334; 19.994 mW
   * - Clock network (sign-off's clock_power_mw)
     - 9.930 mW
     - 9.715 mW
   * - Setup, func and bist: slow / typ / fast
     - +0.634 / +4.367 / +6.325 ns
     - +0.193 / +4.048 / +6.137 ns
   * - Setup, shift: slow / typ / fast
     - +12.313 / +16.014 / +17.845 ns
     - +14.687 / +16.836 / +17.794 ns
   * - Hold, every mode: slow / typ / fast
     - +0.185 / +0.097 / +0.049 ns
     - +0.168 / +0.095 / +0.052 ns
   * - Recovery, slow / removal, fast (func and bist)
     - +2.970 / +0.267 ns
     - +2.773 / +0.070 ns (``spi_cs_n``)
   * - Removal, shift, slow
     - +0.357 ns
     - +0.849 ns
   * - Gating slack, setup slow / hold fast (every mode)
     - +1.141 / +0.265 ns
     - +0.849 / +0.275 ns
   * - Free core_clk tree at slow: buffers, gates, sinks, mean, skew
     - 567, 207, 1,312, 3.446 ns, 0.406 ns
     - 570, 207, 1,315, 3.387 ns, 0.348 ns
   * - Clock buffers; hold buffers at the tree, routed, final
     - 2,496; 1,251, 1,296, 1,327
     - 2,437; 1,227, 1,259, 1,294
   * - Clock pin slew at typical
     - 135.53 ps
     - 137.06 ps
   * - Cells placed; standard-cell area; utilization
     - 51,403; 898,505 um2; 54.82 %
     - 51,734; 902,116 um2; 54.91 % (39,958 cells at synthesis)
   * - Signal nets on Metal5 and below; wire length
     - 48,542; not read
     - 48,900; 3,879,065 um
   * - Static IR drop, workload: VDD / VSS
     - 0.12 % / 0.09 %
     - 0.14 % / 0.09 %
   * - Static IR drop, BIST (estimate): VDD / VSS
     - 1.25 % / 0.54 % at 120.92 mW
     - 1.21 % / 0.59 % at 119.43 mW
   * - DC electromigration, worst ratio: workload / BIST
     - 0.150 / 0.620
     - 0.141 / 0.616
   * - Metal2 density; worst 800 um window, Metal2 / Metal3
     - 42.22 %; 30.03 % / 25.81 %
     - 42.32 %; 30.00 % / 25.94 %
   * - Pair skew slow / fast
     - 1.130 / 0.625 ns
     - 1.188 / 0.665 ns
   * - Scan chains
     - 1,814 / 1,815 / 1,815 / 1,815
     - 1,815 / 1,815 / 1,815 / 1,816
   * - Mutants, all / control
     - 28 of 30 / 17 of 20
     - 29 of 30 / 17 of 20

The spare groups (189, 3,024 cells, 38,407 um2, worst 109.7 um) and the
revision field (0x0200) are unchanged. The picture shows r23's final
database with the spare groups (magenta), made by ``openroad -python -exit
flow/placed_image.py --odb .../eco/6_final.odb --png
runs/cru_chip_r23_spares.png``.

.. image:: cru_chip_r23_spares.png

Not run or not changed
----------------------

The metal-only ECO rehearsal (``eco/rehearsal.toml``) picks nets of 2.0's
netlist before these changes. ``scripts/rehearsal_nets.py`` on r23's final
netlist passes 13 of its 17 claims: three register-file decode nets carry
other functions and the reset buffer ``u_core/net4103`` is another net. The
rehearsal stays as it is and runs at commit c776619 on that database
(``runs/r21_eco_rehearsal.rst``); it was not picked again for r23.
