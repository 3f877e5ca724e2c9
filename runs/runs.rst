.. ============================================================================
.. runs.rst
.. Table of flow runs
.. ============================================================================

Runs
====

Each row is one run of the flow from synthesis, with the flow scripts of
commit bc99f18 or their working copies just before it. Timing is at the slow corner
(1.08 V, 125 C) with 5 % derates and 0.3 ns setup uncertainty, from the
flow's estimated parasitics (ideal clocks before the tree). Hold is the worst
of slow and fast. Area is the standard-cell area. No run has reached detailed
routing, so the DRC column is empty. All runs used 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - ACC_WIDTH
     - Stage
     - WNS func / bist / shift (ns)
     - TNS func (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - RTL 1a1d69a
     - 32
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - r01_first_synthesis.rst
   * - r02
     - RTL 1a1d69a
     - 32
     - detailed placement
     - -2.00 / -2.00 / +13.24
     - -68.4
     - -0.58 (ideal clocks)
     - 
     - 
     - 774,794
     - r02_placement.rst
   * - r03
     - RTL 38125cd, flow bc99f18
     - 32
     - global route (trial)
     - placed +0.34 / +0.34 / +12.2; tree +0.21 / +0.21 / +11.97; route +0.04
     - 0
     - +0.14 slow, +0.05 fast after the tree
     - 0
     - 
     - 
     - r02_placement.rst
