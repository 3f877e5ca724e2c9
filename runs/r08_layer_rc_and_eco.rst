.. ============================================================================
.. r08_layer_rc_and_eco.rst
.. Measured layer RC and the incremental ECO stage
.. ============================================================================

r08 measured layer RC and the incremental ECO stage
===================================================

r08 is a base flow run from synthesis to the routed database at commit
3e56002, on 8 threads, with two changes to what the flow reads: the layer and
wire RC measured on r07's routed nets (flow/set_rc.tcl) and the minimum delay
to the scan entry pins in the flow SDC. The ECO stage was rewritten to route
only the nets that it changes, and was tried on r07's routed base (variant
eco_t, 4 threads) before it ran on r08's. Neither database went through the
seal ring, fill or a sign-off run in this session.

Layer RC
--------

scripts/measure_layer_rc.py compares the routed length of each of r07's
36,908 signal and clock nets per layer with its nominal extraction (sign-off's
typical SPEF). Extraction and the platform's RC disagree as below.

.. list-table:: Per-layer RC, r07's routed nets, nominal extraction against the platform
   :header-rows: 1

   * - Layer
     - C extracted / platform (fF/um)
     - R extracted / platform (ohm/um)
   * - Metal2
     - 0.139 / 0.169
     - 0.438 / 2.535
   * - Metal3
     - 0.182 / 0.183
     - 0.442 / 1.543
   * - Metal4
     - 0.163 / 0.166
     - 0.435 / 0.631
   * - Metal5
     - 0.176 / 0.086
     - 0.442 / 0.684
   * - Via1 to Via4
     -
     - 20 / 2 per cut

Over whole nets the platform's values give 5 % too little capacitance and
1.53 times too little resistance (most of it in the vias). With the fitted
values the totals agree within 0.3 %. flow/set_rc.tcl holds them, with
sign-off's corner factors on the capacitance (1.12 at slow, 0.88 at fast),
which the flow's estimates did not apply before.

.. list-table:: Setup at global route against the extraction of the routed base (ns)
   :header-rows: 1

   * - Run
     - Global route, after repair
     - Extraction of the routed base
     - Gap
   * - r07 (platform RC)
     - +0.373
     - -1.048
     - 1.42
   * - r08 (measured RC)
     - +0.212
     - -0.116
     - 0.33

The extraction is the ECO stage's own (the kit's rules, 1.12 times the
capacitance at slow), with the flow SDC. r08's routed base also held hold at
+0.018 ns with no slew, capacitance or fanout miss, where r07's read -2.027 ns
of hold at the scan entry pins and 73 slew, 57 capacitance and 22 fanout
misses (the counts include the output pads' outside pins, which the board
loads beyond their Liberty limits). The aim of 0.2 ns is not reached yet.

Base flow
---------

.. list-table:: r08 base flow, and r07 for comparison
   :header-rows: 1

   * - Stage
     - r07
     - r08
   * - Clock tree and repair
     - 943 hold buffers
     - 985 hold buffers
   * - Global route and repair
     - 11.1 min, overflow 0, 391 antenna diodes
     - 11.3 min, overflow 0, 434 antenna diodes
   * - Detailed route
     - 55.4 min, 0 violations
     - 52.6 min, 0 violations

The 42 more hold buffers after the tree serve the scan entry bound.

Incremental ECO stage
---------------------

The old stage destroyed every signal wire and routed the chip again (24.7
min of r07's 52), which moved nets past the repair's margins. The new stage
(flow/eco.sh) runs rounds of three sessions: extraction with the slow and
fast SPEF written (flow/eco_extract.tcl), a clock slew check at typical
(flow/eco_clock_slew.tcl), and repair (flow/eco.tcl). The repair session
reads the SPEF and never extracts, since extraction rewrites the wires it
reads. Only the nets of new, resized or moved cells, and of the cells beside
them, lose their wires. Rounds repeat, at most three, until setup and hold
are met with no slew, capacitance, fanout or clock slew miss.

The first try on r07's base stopped in the router:

::

   [ERROR DRT-1231] Pin u_core/u_regs/_4174_/A1 does not have access point

and after the neighbours' nets were added, once more at a scan flop beside a
diode. Antenna repair had placed 31 diodes after the nets were chosen, and
legalized them with every cell free. The stage now repairs antennas with the
unchanged cells locked, chooses the nets after that, and on a DRT-1231 routes
the named cell's nets again (up to three times).

.. list-table:: Incremental ECO round on r07's routed base (eco_t, 4 threads)
   :header-rows: 1

   * - Figure
     - Before
     - After round 1
   * - Setup, slow (ECO extraction)
     - -1.048
     - +0.266
   * - Hold, fast
     - -2.027
     - +0.051
   * - Slew, capacitance and fanout misses (core pins)
     - present
     - 0, 0, 0
   * - Cells new, resized or moved, and beside them
     -
     - 261 and 528
   * - Nets routed again
     -
     - 1,189
   * - Detailed route violations, first iteration
     -
     - 5,171, then 0 after 5 iterations
   * - Time of the round
     -
     - 54 min, two antenna rounds after routing

The clock slew check of the first try used set_max_transition -clock_path,
which reported no pin even at a bound of 100 ps. It now reads each register
and macro clock pin's slew (get_property slew_max), and at a bound of 100 ps
it lists 9 pins on eco_t's result, at 140 ps 4.

ECO stage on r08's base
-----------------------

`make eco` on r08's routed base (8 threads) changed 82 cells, took 174 cells
beside them, and routed 445 nets again in its first round. Its second
extraction read the figures below.

.. list-table:: ECO stage on r08's base (ns)
   :header-rows: 1

   * - Figure
     - Routed base
     - After round 1
   * - Setup, slow (ECO extraction)
     - -0.116
     - +0.370
   * - Hold, fast
     - +0.018
     - +0.043
   * - Slew, capacitance and fanout misses
     - 0, 0, 0
     - 0, 0, 0
   * - Clock pins over 140 ps at typical
     - 0 (check of the first try)
     - 15, worst 0.377 ns

The clock pins over the bound are the few flops and macros that the tree
builder hangs on its leaf nets near the root (clkbuf_leaf_0_core_clk_in
drives u_core/gen_bank[0].u_bank/sampled_chan_q, the pin over 150 ps in
r07's sign-off) and three macro clock pins at 0.20 to 0.26 ns. The check's
figures are higher than sign-off's (150.12 ps at worst on r07's final
database, against 0.247 ns here on eco_t's); the two were not compared on
one database. Round 2 found all 7 drivers at sg13g2_buf_16, the largest
size, so sizing cannot repair them. Splitting their loads is the next step,
and until then the stage runs its three rounds without clearing them.

Open
----

- The ECO stage's last rounds on r08, the seal ring and fill, and a sign-off
  run were not reached in this session.
- Clock pin slew: the leaf drivers need a load split in the ECO stage.
- The clock slew check reads higher than sign-off's clocks check; the cause
  is not known yet.
- The gap at global route is 0.33 ns against the aim of 0.2 ns.
