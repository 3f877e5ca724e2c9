.. ============================================================================
.. r17_first_gated_run.rst
.. First flow run of revision 2.0 with clock gates
.. ============================================================================

r17 first flow run of revision 2.0
==================================

r17 is the first development run of the gated RTL: ``make eco
NUM_CORES=8`` from an empty build folder on the flow inputs of commit
31765d5 (the 195 new gates and the ID 0x4352_0200, the gates moved to the
centre of their sinks ahead of the tree, the spare groups' one distance
measure), 12:43 to 13:33 UTC. A first try of the same inputs (commit
9187425) stopped in synthesis, where ``check -assert`` found the modem
FIFO written from 16 gated clocks left as an unmapped memory, fixed by
declaring it a packed array.

Sign-off's power, slack, clocks and electrical checks then ran alone
(``signoff run ... --only power,slack,clocks,electrical`` with their own
output folder).

Results
-------

The core draws 25.67 mW at the workload, against 49.66 mW in release 1.1
and the target of 40 mW. The run still misses three bars, so its database
is not a candidate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r15 (1.1)
     - r17
   * - power (mW), core, pads
     - 53.993, 49.659, 4.335
     - 30.008, 25.674, 4.334
   * - clock buffers (mW)
     - 24.997
     - 14.200
   * - register clock pins (mW)
     - 19.506
     - 6.235
   * - clock gates (mW)
     - 0.058 (28)
     - 0.354 (223)
   * - clock buffers at the tree, ECO
     - 1,885, 15
     - 2,443, 14
   * - hold buffers at the tree
     - 1,179
     - 1,613
   * - setup func slow / typ / fast (ns)
     - +0.522 / +4.186 / +6.213
     - +0.684 / +4.386 / +6.381
   * - hold func fast (ns)
     - +0.049
     - +0.053
   * - removal shift slow (ns)
     - passed
     - -0.541 (fail)
   * - fanout
     - passed
     - 15 clock pins at 16 (fail)
   * - clock pin slew, typ (ps)
     - 130.02
     - 135.34
   * - utilization
     - 55.24 %
     - 56.42 % (fail, ceiling 56 %)
   * - spare groups, worst distance
     - 178, 119.8 um
     - 189, 109.7 um

Causes and fixes
----------------

- **Utilization.** The cell area grew by 43,507 um2, 25,266 um2 of it in
  557 more ``sg13g2_buf_16`` clock buffers (45.4 um2 each), 7,087 um2 in
  hold buffers and 6,015 um2 in the 195 gates. The tree builder takes
  buf_16 for every buffer when left to itself, although a leaf drives at
  most eight 3 fF clock pins. Fix: the tree is built from ``sg13g2_buf_4``
  and ``sg13g2_buf_8`` (``CTS_BUF_LIST``, commit c9ea3b1).
- **Fanout.** On each NCO serializer tree, 68 registers close together,
  the builder drove all 16 leaf buffers from the root, which the ECO stage
  does not repair (it leaves clock nets to the tree). Fix: after the tree,
  ``flow/post_cts.tcl`` splits every clock net over eight loads behind new
  buffers (15 nets, 30 buffers, commit 3ac7321).
- **Removal in shift mode.** At slow, ``rst_n`` reaches the modem reset
  synchronizer 3.341 ns after the clock edge, and its clock, ``core_clk``
  through the test clock mux and the modem tree, 4.188 ns. The modem tree
  now ends in seven levels of buf_16 ahead of the synchronizer. It is to be
  judged again on the rebuilt tree (r18).

Gate shares
-----------

The gates' enabled shares in the workload, counted on the 2.0 RTL by
``make enable-share`` (a probe bound into every ``clock_gate``), equal the
loading shares that r16 counted on the 1.1 RTL for the same groups, for
example 1.832 % for the serializer gates, 0.461 % for the bank write gates
and 24.070 % for the modem byte counter.

Trees and gating slack
----------------------

``make clock-report`` on r17's sign-off folder gives, at slow, the
free-running ``core_clk`` tree with 559 buffers, 207 gates and 1,313
register sinks (mean insertion 3.241 ns, skew 0.357 ns), against 1,054
buffers and 4,793 sinks in 1.1, and 222 gated trees below it with 1,901
buffers. Every gate's enable meets its setup and hold checks in func mode
at every corner. The worst setup slack at the GATE pin of each kind at
slow:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Gates
     - Setup (ns)
     - Hold (ns)
   * - NCO serializer (wrap or take_read), 16
     - +1.191
     - +0.693
   * - slip counters, 16
     - +1.567
     - +1.385
   * - DPLL channel state (1.1), 16
     - +2.521
     - +1.388
   * - store controller next word and unsent bits, 32
     - +3.256
     - +1.404
   * - NCO pending word, 16
     - +3.879
     - +0.690
   * - bank write data and mask on the write entries, 64
     - +4.840
     - +1.446
   * - every other kind
     - +2.841 or more
     - +0.917 or more

At typical the worst setup is +4.612 ns and the worst hold +0.384 ns, at
fast +6.466 ns and +0.224 ns.

