.. ============================================================================
.. r18_small_buffer_tree.rst
.. Second flow run of revision 2.0, tree of small buffers
.. ============================================================================

r18 second flow run of revision 2.0
===================================

r18 rebuilds r17's layout from its placement (``3_place.odb``, the same
synthesis, gates and spare groups) on the flow inputs of commit 3c89465,
``make eco NUM_CORES=8`` in a clean clone, from 13:46 UTC. It carries the
three fixes of r17's misses:

- the clock tree from ``sg13g2_buf_4`` and ``sg13g2_buf_8``
  (``CTS_BUF_LIST``);
- clock nets over eight loads split behind new buffers after the tree
  (``flow/post_cts.tcl``);
- the ECO stage's shift-mode view keeps the removal checks of ``rst_n``, so
  its hold repair delays ``rst_n`` to the reset synchronizers behind the
  test clock muxes (``flow/eco_shift.tcl``).

A first try with the fanout split alone, on the buf_16 tree, was stopped in
detailed routing once r17's utilization was known.

The run had not ended when the session closed: it was in the second round
of the ECO stage, and it was not resumed. r20, the first release run of
2.0 (``runs/r20_release_run.rst``, a clean clone of 6649cbd, whose flow
inputs are 3c89465's), repeated r18 byte for byte from synthesis to the
routed database: ``cmp`` finds ``1_synth.odb``, ``3_place.odb``,
``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb`` and ``5_route.odb`` of
both runs identical, and r20's ECO stage read the same figures before its
first and second rounds. r20 therefore finishes r18, and its record holds
the ECO stage's end, sign-off and power.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - r17
     - r18
   * - clock tree
     - 2,443 buffers, every one buf_16; 1,613 hold buffers
     - 2,443 buffers, every one buf_8 (the builder took no buf_4); 15
       nets split (30 buffers); 1,472 hold buffers
   * - global route
     - overflow 0
     - overflow 0, setup +0.178 ns over the flow's 0.2 ns margin
   * - detailed route
     - 0 violations, 1,931 s
     - 0 violations, 3,554 s (8 threads, with other runs beside it)
   * - standard cell area after routing
     - 957,756 um2 at the ECO stage's end, utilization 56.42 %
     - 900,173 um2 at routing, utilization 54.86 % (1.1: 914,249 um2,
       55.24 %)
   * - ECO stage, before round 1
     - setup +0.684, hold +0.006, shift hold -0.637 ns; 5 slew, 2
       capacitance and 15 fanout misses; 14 clock pins over 140 ps
     - setup -0.251, hold +0.014, shift hold -0.963 ns (with ``rst_n``'s
       removal now in the view); 9 slew, 2 capacitance and no fanout
       misses; 15 clock pins over 140 ps, 6 drivers to size up
   * - ECO stage, before round 2
     - setup +0.685, hold +0.010, shift hold +0.010 ns; 15 fanout misses
     - setup +0.418, hold +0.007, shift hold +0.007 ns (the removal of
       ``rst_n`` met); no slew, capacitance or fanout miss; 9 clock pins
       over 140 ps on 2 nets to split

The cell area fell by 57,600 um2 from r17, 112,311 um2 of buf_16 against
57,930 um2 of buf_8. Setup before the ECO stage is 0.935 ns worse than
r17's, on the store controller's path from its entry flops into the pin
address of bank 1, the path that the ECO stage of 1.1 repaired too. The
ECO stage's first round resized and buffered 144 cells, inserted hold
buffers in the shift view and rerouted 806 nets, after which setup read
+0.418 ns and the shift view's hold, the removal of ``rst_n`` included,
+0.007 ns. The second round, which repairs hold to the flow's margin and
splits the two clock nets, was running when the session closed.

Not run
-------

r18's own ECO stage past its first round, its sealed GDS, views and
sign-off: r20 ran them on the same routed database.
