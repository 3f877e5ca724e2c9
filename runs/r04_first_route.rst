.. ============================================================================
.. r04_first_route.rst
.. First detailed route and its sign-off timing
.. ============================================================================

r04 First detailed route
========================

The chip at ACC_WIDTH = 28 (RTL 08a70f2) was taken from synthesis through
detailed routing and the flow's final report, on 8 threads. Global routing
used the layer adjustments of 0.65 on Metal2, 0.50 on Metal3 and 0.15 on
Metal4 and Metal5. The constraints still counted port budgets from the mean
clock arrival at the registers.

Stages
------

.. list-table:: r04 by stage, flow figures
   :header-rows: 1

   * - Stage
     - Setup WNS, slow func
     - Hold, fast
     - Other
   * - detailed placement
     - +0.408 ns
     - -0.575 ns (ideal clocks)
     - utilization 50.8 %
   * - clock tree and repair
     - +0.104 ns
     - +0.050 ns
     - 828 hold buffers, utilization 53.6 %
   * - global route and repair
     - +0.226 ns
     - -0.053 ns
     - overflow 0, Metal2 27.8 %, Metal3 23.4 % used
   * - detailed route
     - 
     - 
     - 0 violations, 70 min

Detailed routing itself converged in about 20 minutes (15,063 violations
after the first pass, 3,287 after the second, none after the fifth). The
rest went to five rounds of antenna repair, each a new router run:

::

   [INFO GRT-0012] Found 29 antenna violations.
   [INFO GRT-0015] Inserted 55 diodes.
   [INFO ANT-0002] Found 2 net violations.
   [INFO GRT-0015] Inserted 3 diodes.
   ...
   [INFO ANT-0002] Found 0 net violations.

Sign-off timing
---------------

``signoff run --only timing,layout`` on this database (not on a GDS) gave:

::

   fail setup/func/slow_1p08V_125C: -2.7358 ns, u_core/gen_nco[2].u_nco/rd_req$_DFF_PN0_/Q
        to u_core/gen_bank[1].u_bank/pin_addr_q[5]$_DFF_PN0_/D; 38 of 15348 endpoints miss
   fail recovery/func/slow_1p08V_125C: -0.17237 ns, u_core/u_core_rst_sync/stage2_q$_DFF_PN0_/Q
        to u_core/u_es_ctrl/entry_data_q[27]$_DFFE_PN0P_/RESET_B; 31 of 6898 endpoints miss
   fail slew/func/slow_1p08V_125C: 464 pins over
   fail capacitance/func/slow_1p08V_125C: 69 pins over
   fail input_delay/func: modem_data[0] ... [3.521, 19.52] ns against the pin edge
   fail top_layer: 54 nets above Metal5: bist_done on TopMetal2 at 1090.000 105.000 um ...

The failing paths share one cause. Long nets from es_ctrl to the eight banks
and the reset fan-out were left on single-drive cells (a nand4_1 driving
335 fF at 5.9 ns slew, chains of buf_1 fan-out buffers at 2.3 ns slew), which
the estimates before routing had passed. The extracted capacitance, 12 %
higher again at the slow corner in sign-off, took them past their slew limits
and 2.7 ns past the period.

The port budgets were counted from the mean clock arrival, while at pads
sign-off counts them from the clock's edge at its pin, as the specification
states them. The 54 nets above Metal5 are the signal pads' bond-pad ports on
TopMetal2, the only routing there.

Fixes
-----

* The constraints count every port budget from the clock at its pin.
* repair_design works with 20 % slew and capacitance margins, and repair_timing
  with 0.2 ns setup margin, at every stage (flow/config.mk).
* Antenna repair after global routing uses a 30 % ratio margin
  (flow/post_grt.tcl), in place of the stock repair without margin.
* The ECO stage (flow/eco.tcl) extracts the routed layout, scales the
  capacitance by 1.12 for the slow corner and 0.88 for the fast one, as
  sign-off does, and repairs slew, capacitance, setup and hold before
  rerouting the nets it touched. On this database its first extraction read
  -2.736 ns, the same as sign-off's figure.

The top-layer item is listed in signoff/pending, since bond pads lie on
TopMetal2 by the kit's pad design.
