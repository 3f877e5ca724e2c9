.. ============================================================================
.. r06_eco_test_mode.rst
.. ECO stage again on the r05 base, test_mode buffered
.. ============================================================================

r06 ECO stage with test_mode buffered
=====================================

r06 is the ECO stage of commit bf671cc run again on the routed r05 base
(RTL 08a70f2), on 8 threads. The base was not rerouted. The stage now writes
its database before any extraction, lifts the case analysis on test_mode for
its design repair and removes the test_mode net's antenna diodes first, and
repairs slew and capacitance at a 25 % margin.

Cause
-----

In r05 the sign-off run found slew over the limit on 553 pins, 541 of them on
one net:

::

   u_pad_test_mode/p2c        1.200000    6.605989   -5.405989 (VIOLATED)
   scan_out_mux_3/S           2.507400    7.065232   -4.557832 (VIOLATED)
   ANTENNA_3/A                2.507400    7.065174   -4.557774 (VIOLATED)

The flow SDC holds test_mode at 0, and the resizer leaves a constant net
alone, so the pad drove every test mux and clock gate's test enable over one
net from the floorplan on. Global routing then hung 481 antenna diodes on it.
The other 12 pins were the SRAMs' A_BIST_MEN inputs (`bist_men_q & ~test_mode`,
also constant under the case analysis) and three nets lengthened by the
reroute.

Result
------

.. list-table:: r05 and r06 after the ECO stage, sign-off timing and electrical
   :header-rows: 1

   * - Item
     - r05
     - r06
   * - Slew, pins over at slow
     - 553 (worst 7.07 ns)
     - 7 (worst 3.32 ns, fanout7501/A, test_mode tree)
   * - Capacitance, pins over at slow
     - 13 (worst 361 fF)
     - 5 (worst 377 fF, fanout7435/X)
   * - Setup, func and bist, slow
     - +0.109 ns
     - -0.035 ns, 1 endpoint (u_spi/acc_addr[1] to u_regs/freq_word_q[14])
   * - Hold, shift, slow
     - +0.229 ns
     - -0.474 ns, 4 endpoints (modem_data[3] to u_modem_if/data_q[6]/SCD)
   * - Hold, every mode, fast
     - +0.047 ns
     - +0.046 ns
   * - Router markers
     - 9,490
     - see the whole run below

The stage removed the 481 diodes, built a tree for test_mode (111 buffers
in 174 nets for all slew, capacitance and fanout repairs) and added 110 hold
buffers. Detailed routing of every signal net took 24 minutes, and three
antenna rounds (18, 1 and 0 nets; 43 and 1 diodes) followed. The stage took
67 minutes to the GDS.

Three faults of the ECO stage remained, each fixed in flow/eco.tcl for r07:

- The nets that repair adds carry no extracted parasitics, so the resizer
  saw them without wires (EST-0027). The new test_mode tree and fanout
  buffers were left with 3.3 ns of slew and 377 fF. A second design repair
  on placement estimates for every net now follows.
- The flow SDC's 3.0 ns minimum delay from the modem and SPI inputs reaches
  only the data pins. Each scan chain enters at a modem_data pin through the
  first flop's SCD pin, which shift mode clocks from core_clk like the rest.
  r05 met hold there only because its hold repair had delayed those inputs
  while chasing a hold miss at a bond pad, which the flow SDC now leaves out.
  The ECO stage now holds the SCD pins to the same bound.
- The stage's second extraction read -1.650 ns. adjust_rc's factors compound
  within a session: that SPEF held 1.4255 times the nominal capacitance at
  slow and 1.0 at fast, where the first extraction held 1.12 and 0.88 and
  matched sign-off on the base exactly (-1.470 ns both). That extraction is
  gone. The same fault explains r05's unexplained -1.66 ns.

Whole sign-off run
------------------

`signoff run signoff/cru_chip.toml` on r06 took 63 minutes and gave SIGNOFF
FAIL: slack failed, and routing, drc, electrical and record were open. It
was the first run with the seal ring and fill in the GDS.

.. list-table:: r06 whole run, checks that did not pass
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -0.035 ns (func, bist, slow), hold -0.474 ns (shift, slow)
   * - electrical
     - slew 7 pins, capacitance 5 pins (above)
   * - routing
     - top_layer only: the 54 bond-pad ports on TopMetal2; no router marker
   * - drc
     - density only: Metal2 29.04 % of the die against 35 % (M2.j), and
       800 um windows under 25 % (M2Fil.h 13, M3Fil.h 4, M4Fil.h 4,
       M5Fil.h 2); front end, back end and wells clean apart from the kit's
       Pad.fR markers where a bond pad meets its I/O cell (991, not counted)
   * - record
     - no runs/signoff.csv yet

Every other check passed, LVS (24 of 24 items) on the sealed and filled GDS
and gate-level simulation (24 of 24) on the ECO netlist among them. The
project's checks on r06 all passed: utilization 54.06 %, pair skew 1.297 ns
(slow, tributary 8) and 0.708 ns (fast), read capture 26.4 to 42.7 um, EM
0.203 of the limit at the workload and 0.653 during BIST, BIST IR drop
1.29 % (15.5 mV at 130.3 mW, an estimate), signal layers, scan chains
(1,760 and 1,761 flops), scan shift 11 of 11 and four-state 9 of 9.
