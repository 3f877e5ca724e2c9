.. ============================================================================
.. r16_power_breakdown.rst
.. Power breakdown of release 1.1 and the gating plan
.. ============================================================================

r16 power breakdown of release 1.1
==================================

r16 measures where release 1.1 draws its power, ahead of any RTL change for
revision 2.0. It ran on the 1.1 database of the release run r15 (commit
37a0465), unchanged:

- sign-off's power check alone, ``signoff run signoff/cru_chip.toml --only
  power`` with its own output folder (``make power-run``): PASS, 5 of 5
  items, 395 s, power 53.993 mW, the same figure as r15's whole run;
- ``make power-breakdown`` on its per-instance power (``power/instances.tsv``)
  with the instance classes and clock trees of ``scripts/power/classify.tcl``
  on the same database and the clock pin activity of sign-off's workload;
- ``make enable-share SHARE_PROBE=scripts/power/candidates_1v1.sv``: the
  testbench's workload run (311,599 core clock edges after reset, period
  10 ns, BENCH PASS) with a probe bound into it that counts, from the 1.1
  RTL's own signals, the edges at which each candidate group loads.

All figures are at the typical corner, from sign-off's workload, and the
saving figures are estimates.

Power by class
--------------

The 1,902 clock buffers are all ``sg13g2_buf_16`` and draw 25.0 mW, and
the registers' clock pins 19.5 mW. The clock pin part of a register is the
median internal power of the 168 registers on the free-running tree whose
outputs hardly switch (Q below 2 x 10^5 transitions per second), 4.31 uW at
100 MHz, scaled by each register's own clock activity. The rest of a
register's power is counted as register data.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - Instances
     - Power (mW)
   * - clock buffers
     - 1,902
     - 24.997
   * - register clock pins
     - 7,220
     - 19.506
   * - pads
     - 76
     - 4.335
   * - combinational
     - 39,708
     - 3.545
   * - register data
     - (the same registers)
     - 1.523
   * - clock gates
     - 28
     - 0.058
   * - macros
     - 8
     - 0.025
   * - scan lockup latches
     - 5
     - 0.004
   * - total
     - 482,560 (with fill, taps and ties)
     - 53.993

Power by unit
-------------

Clock buffers are counted with their tree, every other instance with the
unit in its name. The free-running ``core_clk`` tree (1,054 buffers, 4,821
sinks) alone draws 23.9 mW.

.. list-table::
   :header-rows: 1
   :widths: 50 20 20

   * - Unit
     - Instances
     - Power (mW)
   * - clock tree of ``core_clk``
     - 1,082
     - 24.004
   * - NCO slices (16)
     - 13,933
     - 10.688
   * - pads and top level
     - 433,767
     - 5.417
   * - store banks (8)
     - 2,866
     - 3.541
   * - store controller
     - 10,634
     - 3.231
   * - register file
     - 3,762
     - 2.007
   * - DPLL
     - 8,373
     - 1.578
   * - spare groups
     - 2,848
     - 0.738
   * - deframer
     - 780
     - 0.547
   * - modem interface
     - 1,590
     - 0.412
   * - BIST controller
     - 414
     - 0.338
   * - SPI slave
     - 765
     - 0.303
   * - gated trees of the DPLL (20 gates) and BIST collars (8)
     - 778
     - 0.840
   * - ``modem_clk`` and ``spi_sclk`` trees
     - 70
     - 0.209

Candidate groups
----------------

The share is that of clock edges at which the group loads, for one instance
of the group. Group power is that of its registers, clock pins included and
buffers not. The saving estimate has three parts: the clock pins
(4.31 uW per register, less the enabled share), the leaf buffers stopped by a
gate over a buffered subtree (3.24 uW per sink on the free-running tree,
the power of its 754 leaf buffers over their 4,687 register sinks), of which
a gate that drives its registers directly keeps 40 % for the gate's own
output, and the gates themselves (2.06 uW each, the mean of the 28 gates
of 1.1).

.. list-table::
   :header-rows: 1
   :widths: 24 8 7 9 9 9 9 9

   * - Group (load condition)
     - Registers
     - Gates
     - Share (%)
     - Group (mW)
     - Pins (mW)
     - Buffers (mW)
     - Net (mW)
   * - serializer and word (wrap or take_read)
     - 1,088
     - 16
     - 1.83
     - 4.117
     - 4.606
     - 3.457
     - 8.030
   * - pending word (broadcast for the channel)
     - 448
     - 16
     - 1.37
     - 1.722
     - 1.905
     - 1.430
     - 3.303
   * - bank write data and mask (write entry valid), direct
     - 512
     - 64
     - 0.46
     - 2.086
     - 2.198
     - 0.990
     - 3.056
   * - slip counters (slip or clearing read)
     - 256
     - 16
     - 0.00
     - 1.108
     - 1.104
     - 0.829
     - 1.900
   * - read capture (sample flop)
     - 256
     - 8
     - 0.10
     - 0.842
     - 1.103
     - 0.828
     - 1.914
   * - write pointers (pointer update for the channel)
     - 224
     - 16
     - 0.21
     - 0.820
     - 0.964
     - 0.724
     - 1.655
   * - write entries (byte placed in the entry)
     - 172
     - 2
     - 1.68
     - 0.696
     - 0.729
     - 0.547
     - 1.273
   * - next word (refill, slip, resync or read)
     - 144
     - 16
     - 0.32
     - 0.499
     - 0.619
     - 0.465
     - 1.051
   * - configuration registers (register write)
     - 101
     - 1
     - 0.00
     - 0.438
     - 0.436
     - 0.327
     - 0.760
   * - unsent bit count (read or bit), direct
     - 96
     - 16
     - 1.63
     - 0.329
     - 0.407
     - 0.183
     - 0.558
   * - control flags of the deframer (sof, control byte, soft reset)
     - 48
     - 1
     - 0.13
     - 0.207
     - 0.207
     - 0.155
     - 0.360
   * - SPI access and read data (request, read)
     - 64
     - 2
     - 0.01
     - 0.276
     - 0.276
     - 0.208
     - 0.480
   * - modem FIFO entries (write to the entry, ``modem_clk``), direct
     - 144
     - 16
     - 6.02
     - 0.148
     - 0.146
     - 0.066
     - 0.203
   * - modem byte counter (byte)
     - 32
     - 1
     - 24.07
     - 0.125
     - 0.105
     - 0.079
     - 0.181
   * - broadcast word (visit phase 3)
     - 29
     - 1
     - 25.00
     - 0.121
     - 0.094
     - 0.070
     - 0.162
   * - interrupt status (event or clear)
     - 18
     - 1
     - 0.00
     - 0.078
     - 0.078
     - 0.058
     - 0.134
   * - error counters (event or clearing read)
     - 32
     - 2
     - 0.00
     - 0.138
     - 0.138
     - 0.104
     - 0.238
   * - total
     - 3,664
     - 195
     -
     -
     - 15.115
     - 10.517
     - 25.256

The estimate reaches 25.3 mW, which takes the core from 49.66 mW to 24.4 mW.
The 195 gates cost 0.38 mW of it. Without any leaf buffer saving it is
14.7 mW, and the core 34.9 mW, still 5.1 mW under the target of 40 mW. Gates over buffered subtrees are needed only for
the margin, so the tree keeps its cluster size of 8 (the kit's fanout
limit) and its buffer distance, and its buffers are judged again from the
2.0 breakdown.

Clock trees of 1.1
------------------

``make clock-report`` on the same database gives the trees below at the
slow corner (sign-off's parasitics and its func-mode session). Every tree
uses ``sg13g2_buf_16``. The gated trees of the DPLL and the BIST collars
arrive 0.3 to 0.7 ns ahead of the free-running tree, so gated and free
registers of ``core_clk`` are 1.075 ns apart at most.

.. list-table::
   :header-rows: 1
   :widths: 40 8 10 8 10 12 12

   * - Tree
     - Trees
     - Buffers
     - Gates
     - Sinks
     - Mean insertion (ns)
     - Worst skew (ns)
   * - ``core_clk``, free-running
     - 1
     - 1,054
     - 28
     - 4,793
     - 3.529
     - 0.547
   * - DPLL channel state
     - 16
     - 518
     -
     - 1,392
     - 3.078
     - 0.038
   * - DPLL fetch and stages A, B, C
     - 4
     - 92
     -
     - 297
     - 2.81 to 3.18
     - 0.020
   * - BIST collars
     - 8
     - 168
     -
     - 480
     - 3.015
     - 0.023
   * - ``modem_clk``
     - 1
     - 37
     -
     - 182
     - 1.606
     - 0.111
   * - ``spi_sclk``
     - 1
     - 33
     -
     - 81
     - 1.963
     - 0.073

The worst gating slack of the 28 gates is +6.909 ns for setup (a DPLL
channel state gate, slow) and +0.433 ns for hold (a BIST collar gate,
fast).

Left out
--------

Groups that load a new value in every cycle stay ungated: the NCO phase
(448 registers, 3.0 mW, which never holds), the pin address and the pin
access bits, the store controller's pointer update, check and output
registers, the register file's frequency word and the deframer's decode
and output registers. The DPLL's 20 gates and the BIST collars' 8 are left
as they are. The saving of a gate under a buffered subtree depends on the
tree that the 2.0 flow builds, and the measured figure is sign-off's power
on the 2.0 database, against the core power goal in
``signoff/cru_chip.toml``.
