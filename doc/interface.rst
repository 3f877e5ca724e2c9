.. ============================================================================
.. interface.rst
.. Ports, registers and protocols of frauenfeld-cru
.. ============================================================================

======================================
frauenfeld-cru Interface Specification
======================================

1 Ports
=======

``cru_chip`` has 54 signal ports, each behind one pad cell, and 22 supply
pads. A modem feeds the west edge, the 16 tributaries leave on the east edge,
SPI, the interrupt, the core clock and the reset sit on the north edge, and the
test pins on the south edge. The signal ports are listed below. Input delays
count from the rising edge of the clock named, and those of ``spi_cs_n`` and
``spi_mosi`` from its falling edge too. Every output drives 10 pF.

.. list-table::
   :header-rows: 1
   :widths: 15 6 7 17 27 28

   * - Port
     - Dir
     - Edge
     - Pad cell
     - Function
     - Timing
   * - ``core_clk``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - core clock
     - 100 MHz, 25 MHz in shift
   * - ``rst_n``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - chip reset, active low
     - asynchronous, at least 100 ns low
   * - ``modem_clk``
     - in
     - west
     - ``sg13g2_IOPadIn``
     - modem's forwarded clock
     - up to 25 MHz, asynchronous to ``core_clk``
   * - ``modem_sof``
     - in
     - west
     - ``sg13g2_IOPadIn``
     - first byte of a radio frame
     - 2 ns minimum, 18 ns maximum input delay on ``modem_clk``
   * - ``modem_valid``
     - in
     - west
     - ``sg13g2_IOPadIn``
     - byte valid
     - as ``modem_sof``
   * - ``modem_data[7:0]``
     - in
     - west
     - ``sg13g2_IOPadIn``
     - frame byte, bit 7 first in time, with bits 3 to 0 as scan inputs in
       test mode
     - as ``modem_sof``
   * - ``spi_sclk``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - SPI clock, idle low
     - up to 10 MHz, asynchronous to ``core_clk``
   * - ``spi_cs_n``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - SPI select, active low
     - 0 ns minimum, 40 ns maximum input delay on ``spi_sclk``, from the
       rising and from the falling edge
   * - ``spi_mosi``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - SPI data to the chip
     - as ``spi_cs_n``
   * - ``spi_miso``
     - out
     - north
     - ``sg13g2_IOPadOut16mA``
     - SPI data from the chip
     - 45 ns output delay on ``spi_sclk``, launched after a rising edge and
       sampled at the next
   * - ``irq_n``
     - out
     - north
     - ``sg13g2_IOPadOut16mA``
     - interrupt, active low level, driven both ways
     - level, read without a clock
   * - ``test_mode``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - scan test mode
     - static
   * - ``scan_en``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - scan shift enable
     - shift mode only
   * - ``bist_done``
     - out
     - south
     - ``sg13g2_IOPadOut16mA``
     - BIST run finished
     - level, read without a clock
   * - ``bist_fail``
     - out
     - south
     - ``sg13g2_IOPadOut16mA``
     - BIST found a fault
     - level, read without a clock
   * - ``trib_clk[15:0]``
     - out
     - east
     - ``sg13g2_IOPadOut16mA``
     - recovered clock of each tributary
     - 8 ns output delay on ``core_clk`` over two cycles, pair skew within
       2 ns
   * - ``trib_data[15:0]``
     - out
     - east
     - ``sg13g2_IOPadOut16mA``
     - tributary data, with bits 0, 4, 8 and 12 as scan outputs in test mode
     - as ``trib_clk``

In shift mode every signal pad is timed against ``core_clk`` at 40 ns, with
2 ns minimum and 18 ns maximum input delay and 8 ns output delay. The outputs
take the values below while ``rst_n`` is low.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Output
     - In reset
     - After release
   * - ``spi_miso``
     - 0
     - 0 outside the data of a read
   * - ``irq_n``
     - 1
     - 1 until an enabled interrupt bit is set
   * - ``bist_done``, ``bist_fail``
     - 0
     - 0 until a BIST run ends
   * - ``trib_clk[c]``, ``trib_data[c]``
     - 0
     - ``trib_clk`` rises once halfway to the first phase wrap while
       ``trib_data`` is still 0. From that wrap, the nominal clock of its type
       and all ones (AIS).

2 Modem interface
=================

The modem sends the radio frame as bytes on ``modem_data``, one per rising
edge of ``modem_clk`` while ``modem_valid`` is high. Bytes with
``modem_valid`` low are ignored. ``modem_sof`` marks the first byte of a frame
and counts only with ``modem_valid`` high. Each input changes no earlier than
2 ns and no later than 18 ns after a rising edge of ``modem_clk`` and is
sampled at the rising edge that follows. The content of the frame is given in
the frauenfeld-cru Specification, section 3.

The port accepts every valid byte at up to 25 MHz and has no back-pressure.
The modem must deliver at least the 530 bytes of the TDM container within
each 125 us frame. After ``rst_n`` or ``MODEM_RESET`` ends, a byte sampled at
the third rising edge of ``modem_clk`` or later is accepted. A byte sampled at
the first edge is dropped, and whether the byte at the second edge is kept is
free. The deframer then needs two good alignment words, so the second complete
frame is the first one processed.

3 Tributary interface
=====================

Each channel c drives ``trib_clk[c]`` and ``trib_data[c]``. Data changes at
the falling edge of ``trib_clk`` and is sampled by the receiver at the rising
edge, which comes halfway through the bit. Both pins change on edges of
``core_clk``, so the recovered clock has up to 10 ns of peak-to-peak jitter
and its high and low times differ by up to one core cycle (24 or 25 cycles at
the E1 nominal rate). Neither pin changes in two consecutive core cycles, and
``trib_clk`` stays at least 8 cycles between edges.

The bits of a channel leave in the order in which the frame carries them
(frauenfeld-cru Specification, section 3.3). A channel sends all ones (AIS)
while it is disabled or in reset and while its store refills after reset,
BIST or an empty slip. While a channel is in reset its clock runs at the
nominal rate of its type (2.048 MHz for E1, 1.544 MHz for T1).
``CH_TYPE[c]`` must be written only while channel c is held in reset, because
the type sets both the bit count of the frame and the nominal word.
``START_FILL`` should be written while the channels are in reset or refilling,
because a change while a channel tracks steps its phase error.

4 SPI protocol
==============

4.1 Transfers
-------------

The chip is an SPI slave in mode 0. ``spi_sclk`` is idle low, the chip
samples ``spi_mosi`` on rising edges and launches ``spi_miso`` after rising
edges, and the host samples ``spi_miso`` on rising edges. Rising edges of
``spi_sclk`` are counted from the fall of ``spi_cs_n``. The first bit is R/W
(1 for a read), followed by the 7-bit address, most significant bit first.

A write sends 32 data bits, most significant first, at edges 9 to 40, and the
request is made at edge 40. A read makes its request at edge 8. Edges 9 to 16
are a turnaround with ``spi_miso`` at 0. D[31] is launched after edge 16 and
sampled by the host at edge 17, and D[0] is launched after edge 47 and sampled
at edge 48. ``spi_miso`` is 0 outside the data of a read, and ``spi_mosi`` is
ignored after the address of a read. Edges after the last one of a transfer
are ignored. ``spi_cs_n`` stays high for at least 100 ns between transfers.

A transfer cut short by ``spi_cs_n`` before its request edge makes no access.
A read makes its access at edge 8 even if the transfer is cut later, so a
clear-on-read counter is cleared by a read that the host abandons.

4.2 Timing diagrams
-------------------

A write proceeds edge by edge as below.

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - Rising edge
     - ``spi_mosi`` sampled
     - ``spi_miso``
     - Chip action
   * - before 1
     -
     - 0
     - ``spi_cs_n`` falls, bit counter released
   * - 1
     - 0 (write)
     - 0
     -
   * - 2 to 8
     - A[6] to A[0]
     - 0
     -
   * - 9 to 40
     - D[31] to D[0]
     - 0
     - request made at edge 40
   * - after 40
     -
     - 0
     - ``spi_cs_n`` rises, core writes the register

A read proceeds edge by edge as below. The MISO column gives the bit launched
after the edge, which the host samples at the following edge.

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - Rising edge
     - ``spi_mosi`` sampled
     - ``spi_miso`` after the edge
     - Chip action
   * - before 1
     -
     - 0
     - ``spi_cs_n`` falls, bit counter released
   * - 1
     - 1 (read)
     - 0
     -
   * - 2 to 8
     - A[6] to A[0]
     - 0
     - request made at edge 8
   * - 9 to 15
     - ignored
     - 0
     - core reads the register and returns the data
   * - 16
     - ignored
     - D[31]
     - shift register loaded if the acknowledge has arrived
   * - 17 to 47
     - ignored
     - D[30] to D[0]
     - host samples D[31] to D[1]
   * - 48
     - ignored
     - 0
     - host samples D[0]
   * - after 48
     -
     - 0
     - ``spi_cs_n`` rises

4.3 Timing
----------

``spi_sclk`` runs at up to 10 MHz with a duty cycle of 50 %. A change of
``spi_mosi`` or ``spi_cs_n`` that a later edge samples must come no earlier
than a rising or falling edge of ``spi_sclk`` and no later than 40 ns after
it. A mode-0 host, which changes them after the falling edge, therefore
leaves them stable for 10 ns before the sampling edge at 10 MHz, and a host
that changes them after the rising edge leaves 60 ns. At the end of a
transfer ``spi_cs_n`` rises after ``spi_sclk`` has fallen from the last
edge.
``spi_miso`` is valid within 55 ns of the rising edge that launches it and
holds until after the next rising edge. A host that needs 45 ns of setup can
therefore sample it at 10 MHz.

4.4 Crossing to the core
------------------------

The request crosses to ``core_clk`` as a toggle, with the address and data
held until the core acknowledges. The core makes a one-cycle access to the
register file about 40 ns after the request edge. For a read it holds the data
and returns an acknowledge toggle, which two ``spi_sclk`` edges synchronize.
The shift register is loaded at edge 16 only when the acknowledge has arrived,
and otherwise the data is sent as 0. With ``core_clk`` running at 100 MHz and
``spi_sclk`` at up to 10 MHz the acknowledge arrives by edge 11, five edges
early.

5 Registers
===========

5.1 Register map
----------------

The register file has a 7-bit address and 32-bit data. Unused bits read 0,
writes to read-only registers and unmapped addresses are ignored, and
unmapped addresses read 0. The access types are:

- RW: read and write.
- RO: read only.
- W1C: a write of 1 clears the bit, and a write of 0 leaves it.
- COR: clear on read. The read returns the value, and the counter then starts
  again from 0. Writes are ignored.

The registers are listed below and detailed in section 5.2.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 56

   * - Address
     - Name
     - Access
     - Content
   * - 0x00
     - ``ID``
     - RO
     - chip identifier and revision
   * - 0x01
     - ``CONTROL``
     - RW
     - modem interface reset
   * - 0x02
     - ``CH_ENABLE``
     - RW
     - channel enables
   * - 0x03
     - ``CH_RESET``
     - RW
     - channel resets
   * - 0x04
     - ``CH_TYPE``
     - RW
     - E1 or T1 per channel
   * - 0x05
     - ``START_FILL``
     - RW
     - start fill of the elastic store
   * - 0x06
     - ``LOOP``
     - RW
     - DPLL gains and leak rate
   * - 0x07
     - ``STATUS``
     - RO
     - frame, BIST and channel state
   * - 0x08
     - ``IRQ_STATUS``
     - W1C
     - interrupt events
   * - 0x09
     - ``IRQ_ENABLE``
     - RW
     - interrupt enables
   * - 0x0A
     - ``BIST_CONTROL``
     - RW
     - BIST start and fault injection
   * - 0x0B
     - ``BIST_STATUS``
     - RO
     - BIST result
   * - 0x0C
     - ``BIST_CYCLES``
     - RO
     - length of the last BIST run
   * - 0x0D
     - ``MODEM_BYTES``
     - RO
     - bytes taken from the modem
   * - 0x0E
     - ``ALIGN_ERRORS``
     - COR
     - bad alignment words
   * - 0x0F
     - ``JUST_ERRORS``
     - COR
     - contradictory justification control
   * - 0x10 + c
     - ``SLIP_COUNT[c]``
     - COR
     - slips of channel c
   * - 0x20 + c
     - ``FREQ[c]``
     - RO
     - frequency word of channel c
   * - 0x30
     - ``FREQ_HI``
     - RO
     - upper bits of the last ``FREQ`` read
   * - 0x40 + c
     - ``FILL[c]``
     - RO
     - fill and state of channel c

5.2 Register fields
-------------------

``ID`` (0x00) identifies the chip and its revision with the fields below.
Revision 2.0 reads 0x4352_0200. Revision 1.1 read 0x4352_0100 and revision
1.0 read 0x4352_0001.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 18 42

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 31:16
     - ID
     - RO
     - 0x4352
     - chip identifier
   * - 15:8
     - BASE_REVISION
     - RO
     - 0x02
     - base-layer revision
   * - 7:0
     - METAL_REVISION
     - RO
     - 0x00
     - metal revision

``CONTROL`` (0x01) holds the soft reset of the modem interface.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 18 42

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0
     - MODEM_RESET
     - RW
     - 0
     - 1 holds the modem interface, its FIFO and the deframer in reset

The ECO rehearsal build, made with the Verilog define ``CRU_ECO_REHEARSAL``,
adds the bit below and reads ``ID`` as 0x4352_0201. It serves only to
rehearse a metal-only ECO and is not part of the product, in which bit 1
reads 0 and ignores writes.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 18 42

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 1
     - SCRATCH
     - RW
     - 0
     - no function, read back as written, ECO rehearsal build only

``CH_ENABLE`` (0x02) enables the channels. A disabled channel behaves as a
channel in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 18 42

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 15:0
     - CH_ENABLE
     - RW
     - 0xFFFF
     - bit c = 1 lets channel c run

``CH_RESET`` (0x03) holds channels in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 18 42

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 15:0
     - CH_RESET
     - RW
     - 0
     - bit c = 1 holds channel c in reset, for at least 1.5 us

``CH_TYPE`` (0x04) selects the tributary type of each channel.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 18 42

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 15:0
     - CH_TYPE
     - RW
     - 0
     - bit c = 1 makes channel c a T1, 0 an E1

``START_FILL`` (0x05) sets the fill at which a refilling channel starts to
send. The register reads back as written, and the value used is clamped. A
channel whose frames arrive each in one burst needs its start fill at least
one frame and a word above the empty threshold of 64 bits and as far below
the full threshold of 16,320 bits, or it slips in every frame. This is
``START_FILL`` 6 to 250 for E1 (288 bits) and 5 to 251 for T1 (225 bits).

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 18 42

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 7:0
     - START_FILL
     - RW
     - 128
     - start fill in units of 64 bits, with 0 used as 1 and values above
       253 as 253

``LOOP`` (0x06) sets the DPLL filter (frauenfeld-cru Specification,
section 5.4). Its reset value is 0x0005_140A.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 18 42

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 4:0
     - KP
     - RW
     - 10
     - proportional gain 2^KP, 0 to 31
   * - 12:8
     - KI
     - RW
     - 20
     - integral gain 2^-KI, 0 to 31
   * - 23:16
     - LEAK
     - RW
     - 5
     - leak decay in 2^-16 bit per visit (23.84 bit/s per unit)

``STATUS`` (0x07) shows the state of the frame, BIST and the channels.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 18 42

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0
     - IN_FRAME
     - RO
     - 0
     - deframer in frame
   * - 1
     - BIST_BUSY
     - RO
     - 0
     - BIST run in progress
   * - 31:16
     - RUN
     - RO
     - 0
     - bit 16 + c = 1 when channel c is in RUN

``IRQ_STATUS`` (0x08) records interrupt events. A bit is set by its event
whether or not it is enabled. A slip is counted in ``SLIP_COUNT[c]`` and sets
its SLIP bit within three cycles of the read request that finds the store
empty or of the placement of the byte that fills it, and ``irq_n`` follows one
cycle later when the bit is enabled.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 18 42

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 15:0
     - SLIP
     - W1C
     - 0
     - bit c: channel c slipped (empty or full)
   * - 16
     - LOF
     - W1C
     - 0
     - loss of frame (IN to OUT)
   * - 17
     - BIST_DONE
     - W1C
     - 0
     - a BIST run ended

``IRQ_ENABLE`` (0x09) enables the interrupt events. ``irq_n`` is low while
any bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 18 42

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 17:0
     - IRQ_ENABLE
     - RW
     - 0
     - bit i enables ``IRQ_STATUS`` bit i

``BIST_CONTROL`` (0x0A) starts a BIST run and selects fault injection.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 18 42

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0
     - START
     - write 1
     - 0
     - a write of 1 starts a run, and the bit reads 0
   * - 15:8
     - INJECT
     - RW
     - 0
     - bit 8 + b inverts the expected data of bank b

``BIST_STATUS`` (0x0B) gives the result of the last run.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 18 42

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0
     - DONE
     - RO
     - 0
     - 1 from the end of a run until the next start
   * - 1
     - FAIL
     - RO
     - 0
     - with DONE, 1 when any bank failed
   * - 2
     - BUSY
     - RO
     - 0
     - run in progress
   * - 15:8
     - BANK_FAIL
     - RO
     - 0
     - bit 8 + b = 1 when bank b failed

``BIST_CYCLES`` (0x0C) gives the length of the last run. It is read once DONE
is set.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 18 42

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 15:0
     - BIST_CYCLES
     - RO
     - 0
     - core cycles from start to done of the last run

``MODEM_BYTES`` (0x0D) counts the bytes popped from the modem FIFO.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 18 42

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 31:0
     - MODEM_BYTES
     - RO
     - 0
     - free-running count, wraps at 2^32

``ALIGN_ERRORS`` (0x0E), ``JUST_ERRORS`` (0x0F) and ``SLIP_COUNT[c]``
(0x10 + c) are event counters with the same layout, given below.
``ALIGN_ERRORS`` counts bad alignment words, ``JUST_ERRORS`` control bytes
with C1 and C2 both decoded, and ``SLIP_COUNT[c]`` the empty and full slips of
channel c.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 18 42

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 15:0
     - COUNT
     - COR
     - 0
     - event count, saturating at 0xFFFF

``FREQ[c]`` (0x20 + c) gives channel c's current frequency word. A read takes
a snapshot of the whole N-bit word, and ``FREQ_HI`` (0x30) returns its upper
bits, so a word wider than 32 bits is read consistently as ``FREQ[c]`` and
then ``FREQ_HI``. The reset value is the E1 nominal word, 0x053E_2D62 at
N = 32.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 18 42

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 31:0
     - FREQ
     - RO
     - E1 nominal
     - bits 31:0 of the word, with bits N and above at 0 when N < 32

``FREQ_HI`` (0x30) has the field below.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 18 42

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - N-33:0
     - FREQ_HI
     - RO
     - 0
     - bits N-1:32 of the last ``FREQ`` snapshot, and 0 for N <= 32

``FILL[c]`` (0x40 + c) gives the fill and state of channel c.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 18 42

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 13:0
     - FILL
     - RO
     - 0
     - bits written and not yet started (``wr_ptr`` - ``rd_ptr``)
   * - 16
     - RUN
     - RO
     - 0
     - channel in RUN
   * - 17
     - TRACK
     - RO
     - 0
     - fill valid for the DPLL

6 BIST protocol
===============

A BIST run tests all eight banks with March C- and a bit-mask test (the
frauenfeld-cru Specification, section 10). It is used as follows.

1. Keep ``test_mode`` and ``scan_en`` at 0 with ``core_clk`` running at
   100 MHz.
2. Write ``BIST_CONTROL`` with START = 1 and the INJECT bits wanted for this
   run. BUSY rises, ``bist_done`` and ``bist_fail`` fall to 0, and every
   channel then sends AIS. A word already read when the hold reaches the
   store controller, three core cycles after the START's register access, is
   sent before AIS.
3. After about 10,300 core cycles (about 103 us) DONE is set, ``bist_done``
   rises, ``bist_fail`` rises with it when any bank failed, and
   ``IRQ_STATUS.BIST_DONE`` is set.
4. Read ``BIST_STATUS`` for the result of each bank and ``BIST_CYCLES`` for
   the length of the run. Clear ``IRQ_STATUS.BIST_DONE`` by writing 1.

The store is undefined after a run, so each channel refills to its start fill
with AIS and then resumes. ``bist_done`` stays high until the next start, and
``bist_fail`` is 1 only while ``bist_done`` is 1.

An INJECT bit inverts the expected data of its bank, so every compare of that
bank mismatches. A run with INJECT = 0x01 on good memories must report
BANK_FAIL = 0x01 and FAIL = 1, which shows the compare path of bank 0, and so
on for each bank. INJECT is written before the START of the run it is meant
for, or in the same write. A START written while a run is in progress is
ignored. ``rst_n`` aborts a run and clears DONE and FAIL.

7 Scan protocol
===============

The chip has four scan chains, shifted at up to 25 MHz on ``core_clk``. Each
chain enters on a modem data pad and leaves on a tributary data pad as below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Chain
     - Scan in
     - Scan out
   * - 0
     - ``modem_data[0]``
     - ``trib_data[12]``
   * - 1
     - ``modem_data[1]``
     - ``trib_data[8]``
   * - 2
     - ``modem_data[2]``
     - ``trib_data[4]``
   * - 3
     - ``modem_data[3]``
     - ``trib_data[0]``

The chain lengths are equal within 5% and are fixed by the stitched netlist.
The measured lengths are recorded with the runs. A test proceeds as follows.

1. With ``rst_n`` low, set ``test_mode`` = 1 and keep it there for the whole
   test. ``modem_clk`` and ``spi_sclk`` are then not used, ``spi_cs_n`` clears
   nothing, and the SRAMs are idle.
2. Run ``core_clk`` with a period of at least 40 ns and release ``rst_n``. In
   test mode ``rst_n`` resets every flop that has a reset directly, so it
   stays high during shift and capture. The 144 flops of the modem FIFO's
   16 entries have no reset and unload unknown values until a pattern has
   been shifted through them.
3. Set ``scan_en`` = 1 and shift for as many cycles as the longest chain.
   Inputs change between 2 ns and 18 ns after a rising edge of ``core_clk``,
   and the scan outputs are valid 8 ns before the next rising edge.
4. Set ``scan_en`` = 0 for the capture cycles, then shift again to unload.
5. To return to functional mode, pull ``rst_n`` low, set ``test_mode`` = 0,
   and release ``rst_n`` after at least 100 ns.

In test mode ``trib_data[0]``, ``[4]``, ``[8]`` and ``[12]`` always carry the
scan outputs, in capture too. The other east pins show functional values.

8 Where requests meet
=====================

Wherever two requests can meet on one address or resource, the outcome is
given below, or the order is stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Both channels of a bank request a read in the same cycle
     - The lower channel number is read first, at W - 6, and the other at
       W - 5. Both first bits reach the pad within 6 cycles of their reads.
   * - A write and two reads at one bank
     - Reads win. Writes of the bank wait in a queue of two bytes and are
       served in order, and the last write of each byte is at the pins by
       its edge 7 (worked case in the frauenfeld-cru Specification,
       section 4.4).
   * - Two channels and BIST at one bank
     - They do not meet. BIST starts only after the store controller has
       stopped all accesses and the banks have been idle for four cycles.
       While BIST holds the store, no byte is written (the write pointers
       still advance) and no read is issued. Every channel sends AIS and
       refills afterwards.
   * - An SPI read of a counter and an event of that counter in one cycle
     - The read returns the value without the event. For a COR counter the
       counter then holds 1, and for ``MODEM_BYTES`` the next read includes
       the event.
   * - Clear-on-read of a saturated counter
     - The read returns 0xFFFF and the counter starts again from 0.
   * - A W1C write and a new event on the same ``IRQ_STATUS`` bit in one cycle
     - The event wins and the bit stays set.
   * - An SPI read of ``STATUS``, ``FILL[c]`` or ``BIST_STATUS`` while the
       state changes
     - The read returns the state in the cycle of the access or in the cycle
       before it.
   * - An SPI read of ``FREQ[c]`` in the cycle in which the word changes
     - The snapshot holds either the old or the new word, and the order is
       free. ``FREQ_HI`` always belongs to the same snapshot as the last
       ``FREQ`` read.
   * - An SPI write of a configuration register while the logic uses it
     - The new value is used from the cycle after the access. The DPLL takes
       ``LOOP`` and ``START_FILL`` at the channel's next visit.
   * - A DPLL broadcast in the cycle of a phase wrap
     - The wrap loads the previous pending word, and the new word takes
       effect at the following wrap. A later broadcast before a wrap replaces
       an earlier one.
   * - A justification and a DPLL visit of the same channel
     - The fill step and the leak correction of a byte are made together at
       placement, so the visit sees both or neither.
   * - BIST started during traffic
     - Accesses already at the bank pins complete, and no new access is
       issued. Each slice finishes the word it is sending, and a word already
       read when the hold reaches the store controller, three core cycles
       after the START's register access, is sent before AIS.
       The DPLLs stop tracking and the NCOs keep their words. No slip is
       counted. After the run every channel refills from its start fill.
   * - START written while a run is in progress
     - The START is ignored. The INJECT bits of the same write are stored and
       apply from the next compare, so they are written only between runs.
   * - ``spi_cs_n`` raised before the request edge
     - No access is made. After the request edge the access is made in full.
   * - ``MODEM_RESET`` while bytes are in transfer
     - Bytes in the FIFO and the deframer are discarded, and a byte already
       in the placement register is written. The deframer goes out of frame
       without a LOF interrupt, and the DPLLs hold as for a gap. The SPI
       write that set the reset completes normally.
   * - ``CH_RESET[c]`` or a disable while an access of channel c is in flight
     - An access already at the bank pins completes. The channel moves to
       REFILL at once, issues no further read and writes none of its bytes.
       A word already read is dropped by the slice.
   * - ``CH_RESET[c]`` during a word
     - The bit in progress finishes. From the next wrap the slice sends AIS
       at the nominal word, and the rest of the word is lost. After release
       the channel sends AIS until start-fill new bits are stored, then
       resumes with the first word begun after the reset ended. The east
       outputs still never change in consecutive cycles.
   * - ``rst_n`` during an SPI transfer
     - The transfer ends without effect, since every register returns to its
       reset value and ``spi_miso`` goes to 0. The host raises ``spi_cs_n``
       and waits at least 100 ns after ``rst_n`` rises before the next
       transfer.
   * - ``rst_n`` during modem traffic
     - The FIFO and the deframer are cleared, and bytes are dropped until
       the modem domain is released (section 2).
   * - ``rst_n`` during a BIST run
     - The run is aborted with DONE and FAIL at 0, and the store refills as
       after any reset.
   * - ``rst_n`` during a tributary word
     - Both east pins go to 0 at once. From the first wrap after release the
       channel sends AIS at its nominal rate.
