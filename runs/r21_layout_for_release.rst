.. ============================================================================
.. r21_layout_for_release.rst
.. Development run of revision 2.0 at the fixed modem FIFO select
.. ============================================================================

r21 layout of revision 2.0
==========================

r21 builds the 2.0 layout again on the flow inputs of commit f704245, whose
only change from r20's is ``rtl/modem_if.sv``: the FIFO entry is selected
whole before its bits, so that Icarus compiles the RTL for the four-state
check (r20's miss). The function is the same; synthesis gives a netlist
that differs from r20's in ABC's buffer and inverter sizes, so every stage
runs again. It ran the steps of ``make signoff`` that come before the
sign-off command, from a clean clone with an empty build folder on 8
threads: ``make eco`` (10,264 s), ``make finish-gds`` (2,310 s) and ``make
views`` (324 s), from 19:51 to 23:26 UTC, beside r20's sign-off command, the rehearsal trial on r20 and CI. Its
views are the ones committed for the 2.0 release run, which is to repeat
r21 from the same inputs.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - r20
     - r21
   * - clock tree
     - 2,443 buffers, 15 nets split, 1,472 hold buffers
     - 2,445 buffers, 16 nets split, 1,251 hold buffers
   * - detailed route
     - 0 violations
     - 0 violations (from 20:08 to 21:20 beside three other runs)
   * - ECO stage, before round 1
     - setup -0.251, hold +0.014, shift hold -0.963 ns; 9 slew, 2
       capacitance misses; 15 clock pins over 140 ps
     - setup +0.386, hold +0.030, shift hold -0.554 ns; 15 slew, 4
       capacitance misses; 33 clock pins over 140 ps, 9 clock drivers to
       size up
   * - ECO round 1
     - 144 cells, 806 nets
     - 9 clock drivers sized, 2 slew buffers, 27 hold buffers; 148 cells,
       761 nets
   * - before round 2
     - setup +0.418, hold +0.007, shift hold +0.007 ns
     - setup +0.634, hold +0.049, shift hold +0.049 ns; 15 clock pins over
       140 ps on 4 nets
   * - ECO round 2
     - 9 clock buffers; 18 cells, 84 nets
     - 15 clock buffers; 21 cells, 50 nets
   * - before round 3
     - setup +0.404, hold +0.050, shift hold +0.052 ns
     - setup +0.634, hold +0.022, shift hold +0.022 ns; 1 clock pin
   * - ECO round 3
     - 4 cells, 24 nets
     - 1 clock buffer, 4 hold buffers; 5 cells, 16 nets
   * - ECO stage, end
     - setup +0.404, hold +0.051, shift hold +0.052 ns, clean
     - setup +0.634, hold +0.052, shift hold +0.052 ns, no electrical or
       clock slew miss: clean

The ECO stage's second round in r21 took 0.027 ns of hold at fast from
the clock buffers that it put at the far spare flops, and its third round
repaired it back to the flow's margin.

Sign-off's timing and power on r21
----------------------------------

``signoff run signoff/cru_chip.toml --only slack,electrical,clocks,power,equiv
--out build/so21 -j 4`` on r21's final database, 845 s: SIGNOFF PARTIAL,
5 of 5 passed. equiv 6 of 6 (the ECO stage's netlist against synthesis),
slack 63 of 63, electrical, clocks 27 of 27, power. TNS 0 in every mode and
corner; bist's figures equal func's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r20
     - r21
   * - Setup, func: slow / typ / fast
     - +0.404 / +4.228 / +6.360 ns
     - +0.634 / +4.367 / +6.325 ns
   * - Setup, shift: slow / typ / fast
     - +12.365 / +16.053 / +17.842 ns
     - +12.313 / +16.014 / +17.845 ns
   * - Hold, every mode: slow / typ / fast
     - +0.109 / +0.073 / +0.050 ns
     - +0.185 / +0.097 / +0.049 ns
   * - Power at the workload; pads; core
     - 24.348; 4.334; 20.014 mW (per-instance sum)
     - 24.495; 4.334; 20.162 mW (sign-off's figures)
   * - Clock network power (sign-off's clock_power_mw)
     - 
     - 9.930 mW
   * - Clock pin slew at typical; core_clk latency, slow
     - 
     - 135.5 ps; 3.235 ns

Not run on r21: the rest of the sign-off command, the post-route checks
and the scan checks; the 2.0 release run runs them all on the same inputs.
