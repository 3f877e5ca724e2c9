.. ============================================================================
.. r21_eco_rehearsal.rst
.. Metal-only ECO rehearsal on the 2.0 release database
.. ============================================================================

r21 ECO rehearsal on the 2.0 release database
=============================================

The rehearsal change (``eco/rehearsal.toml``: metal revision 0x01, so ID
reads 0x4352_0201, and CONTROL[1] a read/write SCRATCH bit on group 110's
core_clk spare flop) ran through ``make rehearsal METAL_ECO_THREADS=4`` on
the routed database and sealed GDS of r21 (``runs/r21_layout_for_release.rst``),
copied into a clean clone of commit f027fb9 beside the locked files, and
sign-off judged the result with ``signoff run
signoff/cru_chip_rehearsal.toml --record -j 4``, every mode and corner.
The release run r22 (``runs/r22_release.rst``) rebuilt r21's routed and
final databases byte for byte (``cmp`` on ``5_route.odb``, ``6_1_fill.odb``,
``6_final.odb``, its DEF and its netlist), so this is the rehearsal on the
2.0 release database.

Nets picked again
-----------------

The first try, at edafea0, stopped in ``make rehearsal-nets`` on r21's
final netlist with 13 of 17: the change had been picked on the netlists of
r17 to r20, and two faults showed on r21's.

- ``u_core/net4107``, the reset buffer that the change took, does not
  exist in r21's netlist. The change now takes ``u_core/net4103``, the
  reset buffer nearest the spare flop (17 um) that has room for a load:
  four loads, flops and a further reset buffer.
- Three proofs failed (``_1247_``, ``_0400_`` and ``reg_rdata[1]``) on a
  fault of the script: it took every cell whose name starts with
  ``sg13g2_dl`` for state, so the hold buffer ``sg13g2_dlygate4sd3_1`` on
  ``reg_addr[2]`` became a free input, and the proof saw two different
  address bits. The script now takes latches (``dl[lh]*``) for state and
  the delay cells for buffers.

With both changes (commit f027fb9) ``make rehearsal-nets`` on r21's final
netlist passes 17 of 17: the five nets' meanings, the connections of the
data, reset and clock nets, and no net over a fanout of eight with the
added loads. With a wrong claim (``_1247_`` as ``addr[3:0] == 4'h3``) the
script fails on the same netlist.

The stage
---------

1,351 s on 4 threads (route 172 s, splice 38 s, extraction and timing 407
s, final steps and GDS 489 s, wiring and rule check 173 s, seal ring and
fill 71 s; ``make rehearsal`` 1,436 s with the rehearsal RTL's synthesis),
beside the 2.0 release run and a sign-off run. 22 nets changed, on Via1 to
Metal4 only; 48,527 other nets were held as special wiring, and their
wiring is unchanged on every layer. The changed nets have no open, no
routing rule violation and no antenna violation.

.. list-table:: Wiring of the changed nets, base and rehearsal
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Shapes
     - Length (um)
     - All other nets
   * - Via1
     - 75 > 81
     -
     - unchanged (182,815)
   * - Metal2
     - 92 > 161
     - 198.5 > 530.9
     - unchanged (268,354 shapes)
   * - Via2
     - 62 > 101
     -
     - unchanged
   * - Metal3
     - 54 > 84
     - 292.6 > 709.9
     - unchanged (136,512 shapes)
   * - Via3
     - 14 > 13
     -
     - unchanged
   * - Metal4
     - 9 > 7
     - 258.4 > 304.6
     - unchanged (31,748 shapes)
   * - Via4 to TopMetal2
     - 0 > 0
     - 0
     - unchanged

Fill was redrawn near the changed wiring on Metal1 to Metal4 only (47,
1,067, 421 and 483 shapes); Metal5 and the top metals keep the released
fill. The stage's own timing, from its extraction of both databases, is
the same before and after: setup +0.634 ns, hold +0.052 ns, shift-mode
hold +0.052 ns, no slew, capacitance, fanout or clock slew miss.

Sign-off
--------

``signoff run signoff/cru_chip_rehearsal.toml --record -j 4`` from the
checkout beside the locked files, every mode and corner, 6,527 s on 4 jobs
beside the release run: SIGNOFF OPEN, 29 checks passed; open routing, its
``tool:`` row alone (the same 54 bond-pad ports, signoff 1.6d); not
applicable rebuilt (the configuration lists no view), levels, faults and
record (16 figures written to ``runs/signoff.csv`` under
``cru_chip-rehearsal``, not compared, as in 1.1's rehearsal).

- frozen 14 of 14: base layers, clock tree, netlist, placement, pins, pin
  order, outline and Via4 to TopMetal2 unchanged; cells added 1 and removed
  1 (the revision pair's two halves), resized 0, moved 0; nets rerouted 22.
- equiv 6 of 6 against the resynthesized ``CRU_ECO_REHEARSAL`` RTL: 36 of
  36 outputs, 7,071 of 7,071 registers' next states, clocks and resets,
  1,264 of 1,264 macro inputs.
- slack 63 of 63, TNS 0: setup +0.634 ns (func, slow), +12.313 ns (shift,
  slow), hold +0.185 ns at slow and +0.049 ns at fast in every mode, as in
  the base (r21's own sign-off: +0.634, +12.313, +0.185 and +0.049 ns).
- electrical 28 of 28, clocks 27 of 27, drc 3 of 3 (the main rules and
  density; the kit's extra rules left out, with the reason in the
  configuration, and the 991 bond-pad markers inside the kit's black boxes
  noted), lvs 24 of 24, gatesim 24 of 24, mutants 28 of 30 and 17 of 20
  (the survivors of the base, 4, 26, 92, 100 and 101), bench 17 of 17
  (note: 78 s for the rehearsal build's runs), lock 2 of 2, power, ir and
  the rest passed.

``make gatesim-rehearsal`` on the rehearsal's ECO netlist, Icarus with cell
delays, 2 jobs: 2 of 2 passed in 2,275 s (``+test=rehearsal`` 339 s,
35,520 core cycles; ``+test=spi`` 2,269 s, 251,354 core cycles), beside the
release run.
