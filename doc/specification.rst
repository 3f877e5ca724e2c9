.. ============================================================================
.. specification.rst
.. Design, clocking and floorplan of frauenfeld-cru
.. ============================================================================

============================
frauenfeld-cru Specification
============================

1 Design
========

frauenfeld-cru is a 16-channel E1/T1 desynchronizer and clock recovery chip
for the indoor unit of a microwave backhaul radio. It is built in IHP SG13G2,
runs its core at 100 MHz and keeps the pinout of its predecessor. A modem
delivers the radio frame as bytes on the west edge. The chip aligns and
descrambles the frame's TDM container, splits it into 16 tributaries and
writes their bits into an elastic store of eight 1024 x 32 SRAM banks. For
each tributary a DPLL steers a numerically controlled oscillator (NCO) from
the store's fill level and from the frame's justification events, and the NCO
clocks the tributary out of the store on the east edge as a data pin and a
recovered clock pin. Configuration, counters and the memory BIST are reached
over SPI on the north edge.

1.1 Data flow
-------------

Bytes enter ``modem_if`` on ``modem_clk`` and cross to ``core_clk`` through a
16-entry FIFO. The ``deframer`` takes one byte at a time from the FIFO,
descrambles it, decodes the justification control and passes each data byte's
bits on with their channel number. The store controller ``es_ctrl`` places
those bits at the channel's write pointer and writes them into the channel's
bank through the pin registers of ``es_bank``, one per SRAM. Two channels
share a bank. The ``dpll`` visits the channels in turn, computes a new
frequency word from each channel's fill and justification history in one
shared PI filter and broadcasts it to the channel's ``nco_slice``. Each slice
advances its phase by the frequency word every cycle, asks for the next word
of the store shortly before it needs it and shifts the word out on its
``trib_data`` pin with the recovered clock on its ``trib_clk`` pin.
``spi_slave`` receives SPI transfers on ``spi_sclk`` and hands them to the
register file ``reg_file``, which also holds the counters and the interrupt.
``bist_ctrl`` runs the March test of all eight banks at once through a collar
in each ``es_bank``.

The chip is implemented flat as one level, ``cru_chip``, which holds the pad
ring, the core ``cru_core`` (instance ``u_core``) and the eight macros. At
about 31,000 cells one placement run is affordable, and a hardened partition
would add a boundary to every west-to-east path without shortening any run.

1.2 Units
---------

The core is made of the units below. Cell counts are planned figures for
synthesis with scan flops at an accumulator width of 32. The measured counts
are recorded with the runs and in the README.

.. list-table::
   :header-rows: 1
   :widths: 12 22 40 10 8 14

   * - Unit
     - Instance in ``cru_core``
     - Job
     - Clock
     - Cells
     - Region
   * - ``modem_if``
     - ``u_modem_if``
     - pad capture, clock-crossing FIFO (16 x 9 bits, Gray pointers)
     - modem_clk, core_clk
     - 600
     - west strip
   * - ``deframer``
     - ``u_deframer``
     - alignment, loss-of-frame timer, descrambling, demultiplexing,
       majority decode of justification control, bit selection
     - core_clk
     - 3,500
     - west strip
   * - ``es_ctrl``
     - ``u_es_ctrl``
     - write and read pointers, fill levels, bank arbitration, slips
     - core_clk
     - 3,000
     - central band
   * - ``es_bank`` x 8
     - ``gen_bank[b].u_bank``
     - macro pin registers, read-data capture, BIST collar, macro wrapper
       ``u_sram``
     - core_clk
     - 450 each
     - bank channel
   * - ``dpll``
     - ``u_dpll``
     - per-channel state, leak, shared PI filter, frequency-word broadcast
     - core_clk
     - 4,000
     - central band
   * - ``nco_slice`` x 16
     - ``gen_nco[c].u_nco``
     - phase accumulator, frequency word, read prediction, serializer,
       output registers
     - core_clk
     - 600 each
     - east strip
   * - ``spi_slave``
     - ``u_spi``
     - SPI shift register and request handshake
     - spi_sclk, core_clk
     - 400
     - central band
   * - ``reg_file``
     - ``u_regs``
     - configuration, counters, status, interrupt
     - core_clk
     - 5,500
     - central band
   * - ``bist_ctrl``
     - ``u_bist``
     - March C- and mask test sequencer, result collection
     - core_clk
     - 700
     - central band
   * - wrappers
     - ``u_modem_clk_mux``, ``u_spi_clk_mux``, ``u_core_rst_sync``,
       ``u_modem_rst_sync`` and others
     - clock gates, clock muxes, synchronizers, reset synchronizers, SRAM
     - all
     - 300
     - beside their users

The planned total is 31,200 cells. Kit cells are instantiated only inside the
wrapper modules ``clock_gate``, ``clock_mux``, ``synchronizer``,
``reset_synchronizer`` and ``sram_1024x32``.

1.3 Accumulator width
---------------------

The parameter ``ACC_WIDTH`` (written N below) sets the width of the NCO phase,
the frequency words and the filter's integrator. It is accepted from 28 to 36
and costs about 340 cells per bit (17 in each slice, 64 in the filter). The
first synthesis at N = 32 counted 39,862 cells, above the estimate of 31,000
at every accepted width, so N = 28 is used, the width nearest that estimate.
One count of a frequency word is then 100 MHz / 2^28 = 0.373 Hz, or 0.18 ppm
of E1.

2 Modem interface
=================

``modem_if`` registers ``modem_data``, ``modem_sof`` and ``modem_valid`` at
the pads on the rising edge of ``modem_clk``. A byte is written into the FIFO
when its registered valid is high, the FIFO is not full and the modem domain
is out of reset. The FIFO holds 16 entries of 9 bits (sof and data) and
crosses to ``core_clk`` with Gray-coded pointers, each synchronized by two
flops.

The core side pops at most one byte every three core cycles into the FIFO
output register, which drives ``byte_valid`` (a one-cycle pulse),
``byte_sof`` and ``byte_data``. The load of this register is edge 0 of the
write pipeline (section 4.2). Popping every third cycle gives 33.3 Mbyte/s
against at most 25 Mbyte/s offered, so the FIFO cannot fill within the stated
clock range. A byte offered while it is full is dropped. There is no
back-pressure towards the modem.

3 Deframer
==========

3.1 Frame format
----------------

A radio frame lasts 125 us nominally. Its first byte carries ``modem_sof``
and takes position 0, and each following valid byte increments the position,
which saturates at 530. A new ``modem_sof`` restarts the count at 0 even when
the frame was short, and the rest of the short frame is lost. After ``rst_n``
or ``MODEM_RESET`` the position stands at 530 until the first ``modem_sof``,
so the bytes before it are ignored and no alignment word is judged from them.
The positions carry the fields below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Position
     - Content
   * - 0, 1
     - alignment word 0xF6, 0x28 (not scrambled)
   * - 2 to 17
     - control byte of channel (position - 2)
   * - 18 to 529
     - data byte k = position - 18, in round k / 16 (0 to 31), for channel
       k mod 16
   * - 530 and above
     - other traffic, ignored

3.2 Descrambler
---------------

Positions 2 to 529 are descrambled by the frame-synchronous polynomial
x^7 + x^6 + 1. A 7-bit register s is set to 0x7F before position 2. It
advances once for each bit of each of these bytes, from bit 7 of the byte down
to bit 0, whatever the byte carries. Each bit is treated as follows::

    k   = s[6] ^ s[5]
    s   = ((s << 1) | k) & 0x7F
    bit = bit ^ k

3.3 Control byte and justification
----------------------------------

After descrambling, the control byte of each channel carries the fields below.
C1 and C2 are each the majority of their three copies.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bit
     - Field
   * - 7, 6, 5
     - three copies of C1 (negative justification)
   * - 4, 3, 2
     - three copies of C2 (positive justification)
   * - 1
     - S1, the justification opportunity bit
   * - 0
     - reserved, ignored

C1 = 1 means that S1 carries data, so the channel gets one bit more in this
frame. C2 = 1 means that the channel's last data bit of the frame is a stuff
bit, which is dropped. C1 and C2 both decoding to 1 are taken as no
justification, and in a processed frame (section 3.4) they count one
``JUST_ERRORS`` event. The decoded flags of each channel are cleared at
position 0 of every frame.

Bit 7 of a data byte is the first bit in time. When S1 carries data it is sent
first, ahead of bit 7 of the channel's round 0 byte, so S1 is the first bit of
the channel's frame in the output stream. ``CH_TYPE[c]`` selects T1 for
channel c, which uses the first 193 bit positions of its 256. The number of
bits that each data byte gives is listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 16 24 26 24

   * - Type
     - Round
     - No justification
     - C1 = 1
     - C2 = 1
   * - E1
     - 0
     - 8 (bits 7 to 0)
     - 9 (S1, then bits 7 to 0)
     - 8
   * - E1
     - 1 to 30
     - 8
     - 8
     - 8
   * - E1
     - 31
     - 8
     - 8
     - 7 (bits 7 to 1)
   * - T1
     - 0
     - 8
     - 9 (S1, then bits 7 to 0)
     - 8
   * - T1
     - 1 to 23
     - 8
     - 8
     - 8
   * - T1
     - 24
     - 1 (bit 7)
     - 1 (bit 7)
     - 0
   * - T1
     - 25 to 31
     - 0
     - 0
     - 0

An E1 frame therefore gives 256, 257 (C1) or 255 (C2) bits of a channel, and
a T1 frame 193, 194 or 192.

3.4 Alignment and loss of frame
-------------------------------

The alignment state is OUT after reset, or IN. At position 1 of each frame the
word at positions 0 and 1 is judged good (0xF6, 0x28) or bad. Two consecutive
good words move the state from OUT to IN, and four consecutive bad words move
it from IN to OUT. Each bad word counts one ``ALIGN_ERRORS`` event, in either
state. A frame that ends before position 1 is not judged and leaves the run
of good or bad words as it was. A frame is processed, which means that its
control and data bytes are used, when the state after its alignment word is
IN.

A timer counts core cycles since the last byte with sof was popped from the
FIFO. On reaching 18,750 cycles (1.5 frames) it forces the state to OUT and
clears the count of good words. This covers a stopped modem clock, which
delivers neither ``modem_sof`` nor bad words. Each transition from IN to OUT,
by either cause, sets the LOF interrupt bit. Out of frame no bits are passed
on, and each DPLL holds its frequency while the store rides through the gap
(section 5.3).

3.5 Output to the store controller
----------------------------------

The deframer's output register is loaded at edge 1 of the write pipeline. It
holds ``wr_valid``, ``wr_chan``, ``wr_count`` (0 to 9), ``wr_bits[8:0]``
left-aligned with ``wr_bits[8]`` first in time, and ``wr_just[1:0]``. Bit 0
of ``wr_just`` marks the byte that carries S1 (one bit more) and bit 1 marks
the byte that lost its stuff bit (one bit fewer). At most one of them is set.
A byte that gives no bits produces no ``wr_valid``, except the T1 byte of
round 24 that loses its only bit to positive justification. That byte goes
out with ``wr_count`` = 0 and ``wr_just[1]`` set, so the store controller
writes nothing for it but passes the event to the DPLL like any other. The deframer
also drives the level ``in_frame`` and the event pulses ``ev_align_error``,
``ev_just_error`` and ``ev_lof``.

4 Elastic store
===============

4.1 Addressing and bit order
----------------------------

Channel c is stored in bank c / 2, in the half selected by address bit 9 =
c[0]. Its 512 words hold 16,384 bits, which is 8.0 ms of E1 and 10.6 ms of T1.
The write pointer ``wr_ptr`` and the read pointer ``rd_ptr`` of a channel
count bits and wrap modulo 16,384. Stream bit p is held in word p[13:5] at bit
31 - p[4:0], so the first bit in time of a word is bit 31, and the serializer
sends bit 31 first.

4.2 Write pipeline
------------------

A byte's 7, 8 or 9 bits are written as soon as the byte arrives, with the
macro's bit mask (A_BM) selecting them, so no byte waits for the rest of its
word. A byte whose bits straddle two words takes a second write in the next
cycle. The stages are listed below, with edges counted from the load of the
FIFO output register.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Stage
   * - 0
     - FIFO output register in ``modem_if``
   * - 1
     - descrambling, classification, majority decode or bit selection, into
       the deframer output register
   * - 2
     - placement register in ``es_ctrl``: word ``wr_ptr[13:5]``, offset
       ``wr_ptr[4:0]``, count and bits, and ``wr_ptr[c] += count``
   * - 3
     - address, data, mask and enables in the pin registers of ``es_bank``
   * - 4
     - second write when offset + count > 32, the rest going to the next word
       from bit 31
   * - 7 at most
     - last write of the byte at the macro pins (required, and asserted in
       ``es_ctrl`` and ``es_bank``)

A write drives A_MEN = A_WEN = 1 and A_REN = 0. A_BM holds ones at the
written bits and A_DIN holds the bits at their positions, with zeros
elsewhere. Bytes of a channel that is in reset or disabled, and all bytes
while BIST holds the store, are not written, but ``wr_ptr`` still advances.

4.3 Read pipeline
-----------------

Each slice predicts the phase wrap W that begins its next word, and the bank
reads that word just in time, so the bits in flight between store and pad are
a constant that the DPLL does not need to see. The stages are listed below,
with c0 the edge at which the read is in the pin registers.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Stage
   * - W - 8
     - the slice finds that its phase will wrap 8 cycles later (section 6.4)
   * - W - 7
     - ``rd_req`` registered in the slice
   * - c0 = W - 6
     - arbiter loads the bank's pin registers, or at W - 5 when the bank's
       other channel reads at W - 6
   * - c0 + 1
     - macro samples the address
   * - c0 + 2
     - ``capture_q`` in ``es_bank`` at the pin edge, with ``rd_valid`` and
       ``rd_chan``
   * - c0 + 3
     - the slice takes the word into its shift register
   * - W, at most c0 + 6
     - first bit (bit 31) in the slice's output register and at the pad

The read-to-pad latency is therefore 6 cycles, or 5 for the second read of a
bank. An assertion in ``nco_slice`` checks that each read reaches its first
bit at the pad within 6 cycles.

4.4 Bank arbitration
--------------------

Reads win over writes at a bank. When both channels of a bank read in one
cycle, the lower channel number goes first. The writes of a bank are served in
order from a queue of two bytes. A channel reads once per word, which is at
least 512 cycles at the highest clamped rate, so a bank sees at most two read
cycles in any stretch of 16 cycles, and the FIFO delivers at most one byte
every three cycles.

The worst meeting of reads and writes at a bank is worked out below. Byte A of
channel 2b leaves the FIFO at edge 0 and straddles two words. Byte B of
channel 2b + 1, the next position of the round, follows three cycles later
and also straddles. Both channels of the bank read at edges 3 and 4. Byte C
belongs to another bank.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 36

   * - Edge
     - FIFO output
     - Deframer
     - Placement
     - Pins of bank b
   * - 0
     - A
     -
     -
     -
   * - 1
     -
     - A
     -
     -
   * - 2
     -
     -
     - A
     -
   * - 3
     - B
     -
     -
     - read, channel 2b
   * - 4
     -
     - B
     -
     - read, channel 2b + 1
   * - 5
     -
     -
     - B
     - A, first write
   * - 6
     - C
     -
     -
     - A, second write
   * - 7
     -
     - C
     -
     - B, first write
   * - 8
     -
     -
     - C
     - B, second write

Byte A ends at its edge 6, and byte B at edge 8, which is its edge 5. With the
two reads at edges 6 and 7 instead, A is written at 3 and 4, and B ends at
edge 9, which is its edge 6. No third read can join, so the last write of each
byte is at the pins
by its edge 6, one cycle inside the required 7.

4.5 Channel states, start fill and slips
----------------------------------------

The read side of each channel is in state REFILL or RUN and keeps
``next_word`` (9 bits) and a tracking flag. ``rd_ptr`` (14 bits) is 32 x
``next_word`` less the bits of the last word read that have not started, so
it follows every change of ``next_word``. D denotes (``wr_ptr`` - 32 x
``next_word``) mod 16,384, the bits stored beyond the start of the next word.
The start fill is ``START_FILL`` x 64 bits, where a register value of 0 is
taken as 1 and values above 253 as 253. Its reset value of 128 gives 8,192
bits. The range of ``START_FILL`` that serves a modem sending each frame in
one burst is given in the Interface Specification, section 5.2. The state
changes below define the store.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Condition
     - Action
   * - ``rst_n``, channel reset or disable, BIST holding the store
     - state REFILL, tracking cleared, and ``next_word`` := ``wr_ptr[13:5]``
       + 1 in each cycle while the cause lasts
   * - REFILL and D in [start fill, 16,320)
     - state RUN
   * - RUN, read request, D < 64 or D >= 16,320 (empty)
     - empty slip: ``SLIP_COUNT[c]`` + 1, SLIP interrupt, state REFILL,
       tracking cleared, ``next_word`` := ``wr_ptr[13:5]`` + 1 once, no read
   * - RUN, read request, otherwise
     - read word ``next_word``, ``rd_ptr`` := 32 x ``next_word``,
       ``next_word`` + 1, tracking set
   * - RUN with tracking set, a byte placed, and (new ``wr_ptr`` -
       ``rd_ptr``) mod 16,384 >= 16,320 (full)
     - full slip: ``SLIP_COUNT[c]`` + 1, SLIP interrupt, ``next_word`` :=
       (new ``wr_ptr`` - start fill)[13:5], tracking cleared. The byte is
       still written, and the next read resumes from ``next_word``.
   * - bit pulse from the slice
     - ``rd_ptr`` + 1

A channel in REFILL issues no reads, so its slice sends all ones (AIS) at
each word boundary until the store holds start-fill bits written after the
cause ended. This applies after reset, after BIST and after an empty slip, so
old or undefined contents of the store are not sent. A full slip discards
the oldest whole words down to the start fill. The full check applies only
while tracking is set, and an empty slip leaves RUN, so one event counts one
slip. The empty check may use pointers one cycle old, which the 64-bit margin
covers.

After ``rst_n`` both pointers are 0 and ``next_word`` is 1. Each channel
restarts from start fill after reset, BIST and any empty slip, so the store
needs no initialization.

4.6 Fill seen by the DPLL
-------------------------

The fill of a channel is (``wr_ptr`` - ``rd_ptr``) mod 16,384 bits. It is
valid for tracking only in RUN with tracking set. A byte's fill step and its
justification event (section 5.2) are both made at placement, so a DPLL visit
sees either both or neither.

4.7 Bank logic and macro pins
-----------------------------

The banks are ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` macros behind the wrapper
``sram_1024x32``. The pin registers ``pin_addr_q``, ``pin_din_q``,
``pin_bm_q``, ``pin_men_q``, ``pin_wen_q`` and ``pin_ren_q`` drive the A_*
pins with no logic between. ``capture_q`` takes A_DOUT two cycles after a read
is issued and is placed within 50 um of the macro's pin edge. The only other
load on A_DOUT is the BIST compare register. The BIST collar drives the
A_BIST_* pins from its registers, so the macro's BIST multiplexer is the
only switch between functional and test access. A_DLY is tied to 1, and A_CLK
and A_BIST_CLK both take ``core_clk``. No access is made in the cycle before
or after A_BIST_EN changes (section 10.1).

5 DPLL
======

5.1 Schedule and state
----------------------

A free-running 6-bit slot counter, cleared by ``rst_n``, schedules the filter.
Channel c = slot[5:2] is visited for four cycles, so each channel is visited
every 64 cycles (640 ns). The fill, the tracking flag, the channel's reset
state, ``in_frame`` and the pending justification are sampled in the first
cycle of the visit (slot[1:0] = 0), and the broadcast leaves the filter in its
last cycle. Each channel keeps the state below.

.. list-table::
   :header-rows: 1
   :widths: 18 32 20 30

   * - State
     - Units
     - Range
     - Reset
   * - ``integ``
     - 2^-16 of a frequency-word count, signed
     - WMIN x 2^16 to WMAX x 2^16
     - nominal x 2^16
   * - ``leak``
     - 2^-16 bit, signed
     - -2^30 to 2^30, saturating
     - 0
   * - ``last_fill``
     - bits
     - 0 to 16,383
     - 0
   * - pending justification
     - bits, signed
     - one event between visits
     - 0

The nominal words and the clamp limits are given below for N bits and for
N = 28.

.. list-table::
   :header-rows: 1
   :widths: 16 34 20 30

   * - Word
     - Value
     - N = 28
     - Rate
   * - E1 nominal
     - round(2^N x 2.048 / 100)
     - 5,497,558
     - 2.048 MHz, 48.8 cycles per bit
   * - T1 nominal
     - round(2^N x 1.544 / 100)
     - 4,144,643
     - 1.544 MHz, 64.8 cycles per bit
   * - WMIN
     - 2^(N-7)
     - 2,097,152
     - 781.25 kHz, 128 cycles per bit
   * - WMAX
     - 2^(N-4)
     - 16,777,216
     - 6.25 MHz, 16 cycles per bit

5.2 Justification and leak
--------------------------

``es_ctrl`` reports each byte's justification at placement. A byte that
carries S1 subtracts one bit (65,536 units) from the channel's leak, and a
byte that lost its stuff bit adds one bit. The fill steps by one bit at the
same moment, so the two cancel in the phase error. The leak then decays by
``LEAK`` units per visit, and the step reaches the NCO as a ramp. One unit per
visit is 2^-16 x 1.5625 MHz = 23.84 bit/s, so the reset value of 5 gives
119 bit/s, or 58 ppm of E1. Pending events are applied at the channel's next
visit when that visit runs the filter, and dropped at other visits, where the
leak is either cleared or follows the fill.

5.3 Visit
---------

At each visit one of the four cases below applies, in this order of
precedence.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Channel
     - Action
   * - in reset or disabled
     - ``integ`` := nominal x 2^16, ``leak`` := 0, ``last_fill`` := fill,
       broadcast the nominal word
   * - not tracking (REFILL, after a full slip until the next read, BIST)
     - ``leak`` := 0, ``last_fill`` := fill, ``integ`` held, no broadcast, so
       the slice keeps its word
   * - tracking, out of frame
     - ``leak`` := sat(``leak`` + (``last_fill`` - fill) x 65,536),
       ``last_fill`` := fill, ``integ`` held, no broadcast
   * - tracking, in frame
     - the filter step of section 5.4, then broadcast

Out of frame the store keeps sending while nothing is written, so the fill
falls. The leak takes up each change, which keeps the phase error at its
value before the gap and the NCO at its frequency. When the frame returns the
leak decays at the ``LEAK`` rate, so the missing bits are made up by a bounded
ramp of the phase error rather than a step in frequency.

5.4 Filter arithmetic
---------------------

The filter step runs as follows, on signed two's complement values.

1. ``leak`` := sat(``leak`` + pending x 65,536, -2^30, 2^30), with a byte that
   carried S1 counting -1 and a byte that lost its stuff bit +1.
2. e := (fill - start fill) x 2^16 + ``leak``, in units of 2^-16 bit.
3. ``integ`` := sat(``integ`` + (e >>> KI), WMIN x 2^16, WMAX x 2^16).
4. word := sat((``integ`` + (e << KP)) >>> 16, WMIN, WMAX).
5. Broadcast the channel number and word.
6. ``leak`` moves toward 0 by ``LEAK`` units and stops at 0.
7. ``last_fill`` := fill.

The shift >>> is an arithmetic right shift, so it rounds toward minus
infinity (floor), and << KP is a multiplication by 2^KP. Saturation is to the
closed range given. Each intermediate is wide enough that nothing wraps
before saturation. e fits 32 bits signed, the sum in step 3 N + 14 bits
signed (46 at N = 32), and the sum in step 4 56 bits signed for any N from 28
to 36 with KP up to 23. For larger KP the proportional term may be saturated
to N + 14 bits, which leaves the word unchanged because the saturated term
already drives it to a limit. Fill and start fill are taken as unsigned 14-bit
values, and ``last_fill`` - fill as a signed difference.

``KP`` (0 to 31), ``KI`` (0 to 31) and ``LEAK`` (0 to 255) are set over SPI,
with reset values 10, 20 and 5. A phase error of one bit moves the word by
2^KP counts at once and the integrator by 2^-KI counts per visit. The word is
saturated to a nonzero minimum before the broadcast, so the NCO keeps running
under all conditions. A channel reset returns the integrator and the slice's
word to nominal.

The broadcast bus to the slices carries ``bcast_valid``, ``bcast_chan[3:0]``
and ``bcast_word[N-1:0]`` from a register.

6 NCO and serializer
====================

6.1 Phase and recovered clock
-----------------------------

Each ``nco_slice`` adds its frequency word to an N-bit phase every cycle. A
wrap is the carry out of that addition and begins a new bit. The phase is
cleared by ``rst_n`` only. The ``trib_clk`` output register takes the most
significant bit of the new phase, so the recovered clock falls at each wrap,
together with the data, and rises halfway through the bit.

6.2 Frequency word
------------------

The word resets to the nominal value of the channel's type. A broadcast for
the channel loads ``pending_word``, and at the next wrap the word takes
``pending_word``. A later broadcast before that wrap replaces the pending
value, and a broadcast in the same cycle as a wrap takes effect at the
following wrap. Because the word changes only at wraps, the slice always knows
the length of the bit in progress.

The word lies between WMIN and WMAX. The upper limit 2^(N-4) gives at least
16 cycles per bit, three times the E1 rate, which is longer than the 8 cycles
of the read prediction, so no word is sent before it has been read. The lower
limit 2^(N-7) gives at most 128 cycles per bit, so a wrap, at which resets,
AIS and new words act, always comes.

6.3 Serializer
--------------

A bit counter (0 to 31) advances at each wrap. A read word is taken into the
shift register during the last bit of the word before, whose last bit is
already in the output register. At a wrap with the counter at 31, the word
boundary, the slice starts the read word when one has arrived since the last
boundary (``rd_valid`` for the channel), and sends all ones (AIS) for the
next 32 bits otherwise. The word is sent from bit 31 down. The ``trib_data``
output register changes only at wraps. At each wrap that starts a bit of a
read word the slice sends a registered ``bit_pulse`` to ``es_ctrl``. After
``rst_n`` the slice sends AIS from its first wrap until its first read
word.

A channel reset or disable is seen at a wrap. It sets the word to nominal and
the bit counter to 0, drops a read word that has not started and sends AIS.
While the reset lasts each wrap repeats this, so the counter reaches no word
boundary. The counter is 0 after ``rst_n`` and after a channel reset, and the
first word boundary is therefore the 32nd wrap after either ends.

6.4 Read prediction
-------------------

During the last bit of a word (counter 31) the slice compares phase + 8 x word
with 2^N in N + 3 bits. The first cycle in which it is reached is exactly 8
cycles before the wrap, because the word cannot change before that wrap and a
bit lasts at least 16 cycles. ``rd_req`` is registered at the next edge, W - 7
(section 4.3). Requests of a channel in REFILL are ignored by ``es_ctrl``.

6.5 East outputs
----------------

The east outputs never change in two consecutive cycles. The clamp gives at
least 8 cycles between edges of ``trib_clk``, and ``trib_data`` changes only at
wraps, which come at least 16 cycles apart. Resets, AIS and enable changes
take effect only at wraps for the same reason. ``rst_n`` clears both outputs
asynchronously, and the rule holds from the first edge after its release.
This is what makes the east output paths two-cycle paths (section 13.5). The
current word of each slice is also passed to ``reg_file`` for the ``FREQ``
registers.

7 Registers and SPI
===================

``spi_slave`` shifts SPI transfers on ``spi_sclk`` (SPI mode 0) and passes
each request to the core through a toggle handshake, with the address and data
held until the core acknowledges. The core side performs a one-cycle access to
``reg_file``, which holds the configuration, counters, status and interrupt
listed in the frauenfeld-cru Interface Specification, section 5. The
transfer format is given in its section 4, and the outcome of each meeting of
requests in its section 8.

8 Clocks and modes
==================

8.1 Clocks
----------

The chip has the three clocks below. Each constraint clock takes its port's
name. Setup uncertainty is 0.3 ns and hold uncertainty 50 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 16 28 40

   * - Clock
     - Pad
     - Period
     - Registers
   * - ``core_clk``
     - north
     - 10 ns, 40 ns in shift
     - almost all, and both clock pins of every macro
   * - ``modem_clk``
     - west
     - 40 ns (up to 25 MHz)
     - pad capture, FIFO write side
   * - ``spi_sclk``
     - north
     - 100 ns (up to 10 MHz)
     - SPI shift register, bit counter, request toggle

8.2 Crossings
-------------

``modem_clk`` and ``spi_sclk`` are asynchronous to ``core_clk``. Each crossing
is listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Crossing
     - Method
   * - modem to core
     - FIFO with Gray-coded write pointer, two-flop synchronizer in the core
       domain
   * - core to modem
     - FIFO read pointer (Gray), two-flop synchronizer in the modem domain,
       and ``MODEM_RESET`` through ``u_modem_rst_sync``
   * - SPI to core
     - request toggle with address and data held until acknowledged,
       two-flop synchronizer and edge detect in the core domain
   * - core to SPI
     - read data held in a core register, acknowledge toggle with a two-flop
       synchronizer in the SPI domain, sampled at SPI edge 16
   * - ``rst_n``, ``test_mode``
     - reset synchronizers for ``rst_n`` (section 9), ``test_mode`` static

8.3 Modes
---------

The three modes below are timed separately.

.. list-table::
   :header-rows: 1
   :widths: 12 22 36 30

   * - Mode
     - Clocks
     - Case analysis
     - Purpose
   * - func
     - all three
     - ``test_mode`` = 0, ``scan_en`` = 0
     - normal traffic
   * - bist
     - all three
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST enable = 1
     - March test of all eight banks at 100 MHz
   * - shift
     - ``core_clk`` at 40 ns
     - ``test_mode`` = 1
     - scan shift and capture at 25 MHz, ``scan_en`` timed

Clock gates are ``sg13g2_slgcp_1`` cells behind the wrapper ``clock_gate``,
with the test enable driven by ``test_mode``. In test mode the clock muxes
``u_modem_clk_mux`` and ``u_spi_clk_mux`` select ``core_clk`` (section 11.2).

9 Resets
========

9.1 Reset domains
-----------------

The chip has one reset pin and two soft resets set over SPI. Each acts as
below.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Reset
     - Source and release
     - Logic held in reset
   * - ``rst_n``
     - pin, asserted asynchronously, released through ``u_core_rst_sync``
       (two ``core_clk`` edges) and ``u_modem_rst_sync`` (two ``modem_clk``
       edges)
     - everything, including the register file and the east outputs
   * - SPI domain
     - ``rst_n`` directly, asserted and released asynchronously
     - bit counter, shift register, request toggle, held address and data,
       acknowledge synchronizer
   * - ``MODEM_RESET``
     - ``CONTROL[0]``, synchronous clear in the core domain, and asynchronous
       assertion of the modem domain through ``u_modem_rst_sync``
     - FIFO write and read sides, deframer
   * - ``CH_RESET[c]``, or ``CH_ENABLE[c]`` = 0
     - ``CH_RESET`` and ``CH_ENABLE`` registers, synchronous in the core domain
     - channel c in ``es_ctrl``, ``dpll`` and ``nco_slice``

``spi_sclk`` runs only during transfers and is idle low while ``spi_cs_n`` is
high, so the SPI domain is released without a synchronizer and the release
meets no clock edge. The first transfer after reset therefore keeps all its
bits. ``spi_cs_n`` high asynchronously clears only the bit counter and the
shift register. The request toggle, the held address and data and the
acknowledge synchronizer are cleared by the SPI domain's reset alone, so
raising ``spi_cs_n`` never makes a second request.

9.2 What each reset does alone
------------------------------

``rst_n`` returns the whole chip to its reset state. All registers take their
reset values, a BIST run is aborted, the deframer is out of frame, all channels
are in REFILL at the nominal word of its type, and the east outputs are
cleared to 0 at once. From the first wrap after release each channel sends AIS
until its store holds start-fill bits.

The SPI domain's reset is ``rst_n`` itself. It ends any transfer in progress
without an access, and the core side is reset with it. A transfer cut short by
``spi_cs_n`` is not a reset of the domain, and it makes no access unless its
request edge has passed (Interface Specification, section 4.1).

``MODEM_RESET`` empties the FIFO and clears the deframer, which goes out of
frame without raising the LOF interrupt, since neither cause of loss of frame
has occurred. A byte already in the placement register of ``es_ctrl`` is still
written. The channels see the frame as lost. Tracking DPLLs hold their
frequency and the store rides through, as for any gap. The SPI port, the
register file, the channels and BIST are unaffected.

``CH_RESET[c]`` or a cleared ``CH_ENABLE[c]`` holds channel c. ``es_ctrl``
moves the channel to REFILL at once, issues no reads for it and writes none of
its bytes, while ``wr_ptr`` keeps advancing. The DPLL sets the channel's
integrator to nominal, clears its leak and broadcasts the nominal word at each
visit. The slice loads the nominal word and sends AIS from its next wrap.
Other channels, including the other channel of the same bank, are unaffected.

9.3 No transfer in reset
------------------------

No port accepts a transfer while the logic behind it is in reset. The modem
port writes no byte into the FIFO while the modem domain is in reset, which
lasts until two ``modem_clk`` edges after ``rst_n`` or ``MODEM_RESET`` ends.
The SPI port shifts no bit while ``rst_n`` is low. A channel in reset accepts
no byte into the store and issues no read. BIST accepts no start while
``rst_n`` is low and aborts its run when ``rst_n`` falls.

9.4 Minimum lengths
-------------------

Each reset must last at least as long as given below. Any two SPI register
writes are at least 4 us apart at 10 MHz (a write transfer is 40 clocks), so a
soft reset set by one write and cleared by the next always meets its minimum.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Reset
     - Minimum
     - Reason
   * - ``rst_n`` low
     - 100 ns
     - Ten ``core_clk`` cycles and 2.5 periods of a 25 MHz ``modem_clk``.
       Assertion is asynchronous and needs no clock edge. The pulse passes
       the input pad and the reset tree at the slow corner with a wide
       margin, so both sides of each crossing are cleared, and restart from
       matching pointers and toggles, before any domain is released.
   * - ``rst_n`` high to the first SPI transfer
     - 100 ns
     - The core domain leaves reset two ``core_clk`` edges (20 ns) after
       ``rst_n`` rises, so the first request meets a running core side, and
       the SPI domain's asynchronous release has settled before the first
       ``spi_sclk`` edge.
   * - ``MODEM_RESET``
     - 200 ns
     - Twenty ``core_clk`` cycles and five ``modem_clk`` periods at 25 MHz.
       The modem side is cleared at once. The core side holds the FIFO read
       pointer, both pointer synchronizers and the deframer pipeline cleared
       long enough that neither side sees a stale pointer of the other after
       release.
   * - ``CH_RESET[c]``
     - 1.5 us
     - 150 ``core_clk`` cycles. The slice acts only at a wrap, at most 128
       cycles apart at WMIN, and the DPLL visits the channel every 64 cycles.
       150 cycles cover a whole bit at the lowest clamped rate and two visits,
       plus the register stage from the SPI write, so the slice has taken the
       nominal word and the DPLL has cleared the channel before release.

10 Memory BIST
==============

10.1 Sequence
-------------

``bist_ctrl`` is started over SPI and tests all eight banks at once at
100 MHz, one operation per cycle, in the steps below.

1. A write of 1 to ``BIST_CONTROL.START`` raises ``bist_hold`` to ``es_ctrl``.
   A start while a run is in progress is ignored.
2. ``es_ctrl`` issues no new access and raises ``store_idle`` after four
   cycles with no access at the pins. All channels are in REFILL while held.
3. The bank fail flags are cleared, ``bist_en`` is raised at all collars and
   two idle cycles follow.
4. March C- runs on all banks (section 10.2).
5. The mask test runs on all banks (section 10.3).
6. Two idle cycles let the last reads complete and be compared.
7. ``bist_en`` is dropped and two idle cycles follow.
8. ``bist_hold`` is released. DONE is set, FAIL is set when any bank failed,
   and the BIST_DONE interrupt is raised.

The idle cycles keep all accesses clear of the cycle before and after a change
of A_BIST_EN, as the macro requires. The run leaves the store undefined, so
each channel refills with AIS after it (section 4.5).

10.2 March C-
-------------

The March C- elements below use the solid backgrounds 0x0000_0000 (0) and
0xFFFF_FFFF (1) with a full mask.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Element
     - Address order
     - Operations
     - Cycles
   * - M0
     - up
     - w0
     - 1,024
   * - M1
     - up
     - r0, w1
     - 2,048
   * - M2
     - up
     - r1, w0
     - 2,048
   * - M3
     - down
     - r0, w1
     - 2,048
   * - M4
     - down
     - r1, w0
     - 2,048
   * - M5
     - up
     - r0
     - 1,024
   * - total
     -
     -
     - 10,240

10.3 Mask test
--------------

March C- writes with a full mask and cannot see a mask bit stuck at enable,
which in traffic would corrupt the neighbouring byte of a channel. The mask
test therefore drives A_BIST_BM from the collar's registers and runs the
twelve operations below at each of the addresses 0x000, 0x155, 0x2AA and
0x3FF, one address after the other, 48 operations in all. A mask bit of 1
writes that bit.

.. list-table::
   :header-rows: 1
   :widths: 10 18 24 24 24

   * - Step
     - Operation
     - Data
     - Mask
     - Expected
   * - 1
     - write
     - 0x0000_0000
     - 0xFFFF_FFFF
     -
   * - 2
     - write
     - 0xFFFF_FFFF
     - 0x5555_5555
     -
   * - 3
     - read
     -
     -
     - 0x5555_5555
   * - 4
     - write
     - 0xFFFF_FFFF
     - 0xFFFF_FFFF
     -
   * - 5
     - write
     - 0x0000_0000
     - 0xAAAA_AAAA
     -
   * - 6
     - read
     -
     -
     - 0x5555_5555
   * - 7
     - write
     - 0x0000_0000
     - 0xFFFF_FFFF
     -
   * - 8
     - write
     - 0xFFFF_FFFF
     - 0xAAAA_AAAA
     -
   * - 9
     - read
     -
     -
     - 0xAAAA_AAAA
   * - 10
     - write
     - 0xFFFF_FFFF
     - 0xFFFF_FFFF
     -
   * - 11
     - write
     - 0x0000_0000
     - 0x5555_5555
     -
   * - 12
     - read
     -
     -
     - 0xAAAA_AAAA

10.4 Command bus and collar
---------------------------

``bist_ctrl`` broadcasts each operation (enables, address, data code, mask
code, compare flag and expected code) from one register stage to all eight
collars, whose pin registers ``bist_*_q`` form the second stage. The codes 00,
01, 10 and 11 stand for 0x0000_0000, 0xFFFF_FFFF, 0x5555_5555 and
0xAAAA_AAAA. The expected code travels with its read. Two cycles after the
read is at the pins, the compare register ``bist_dout_q`` holds A_DOUT and is
compared with the expected word, inverted when the bank's ``INJECT`` bit is
set. Any mismatch sets the bank's sticky fail flag, which is cleared at the
start of a run. ``INJECT`` thus shows that each bank's compare path can fail.

The collar drives A_BIST_EN = ``bist_en_q`` OR ``test_mode`` and A_BIST_MEN =
``bist_men_q`` AND NOT ``test_mode``, so in test mode all banks are idle
without a gate on the functional pins.

10.5 Cycle count
----------------

A run must finish within 12,000 cycles. The count is planned as follows,
measured from the end of the SPI write of START to ``bist_done``.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles (planned)
   * - START crossing to the core and start pulse
     - about 5
   * - hold until ``store_idle``
     - up to 9
   * - ``bist_en`` raised, two idle cycles
     - 3
   * - command bus to the pins
     - 2
   * - March C-
     - 10,240
   * - mask test
     - 48
   * - last compares
     - 2
   * - ``bist_en`` dropped, two idle cycles
     - 3
   * - hold released, DONE and ``bist_done`` register
     - 2
   * - total
     - about 10,314

The 10,288 test operations are fixed, and the hand-over steps add about 25
cycles, which leaves about 1,690 cycles (14%) below the limit. The BIST run of
the testbench measures the count as ``FIGURE bist_cycles``.

11 Scan
=======

11.1 Chains
-----------

Every flop is a muxed-D scan flop on one of four chains, the spare flops of
section 12.5 too, and the chain lengths are balanced within 5%. Chains are stitched by placement, with a
lockup latch, transparent while its clock is low, wherever a chain passes from
one clock tree to another. No chain ends on the first stage of a synchronizer.
Each chain enters on a west modem data pad and leaves on an east tributary data
pad as below, so the entry and exit orders match from north to south and the
chains do not cross.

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

11.2 Test-mode logic
--------------------

With ``test_mode`` = 1 the logic below changes. Shift and capture run at
25 MHz on ``core_clk``, and ``scan_en`` is read only by the scan flops that
the flow inserts.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - In test mode
   * - ``u_modem_clk_mux``, ``u_spi_clk_mux``
     - select ``core_clk``, so all flops shift on one clock
   * - reset synchronizers
     - each domain's reset is taken from the test reset through a mux after
       the synchronizer's flops (``rst_n`` for the core, the core reset for the
       modem and SPI domains), and the ``spi_cs_n`` term is masked, so scan
       shift does not pass through a reset
   * - clock gates
     - SCE = 1, so all gated clocks run
   * - BIST collars
     - A_BIST_EN = 1 and A_BIST_MEN = 0, so the banks are idle
   * - east data pads
     - ``trib_data[12-4i]`` carries ``scan_out[i]`` through a mux in
       ``cru_core``. In the RTL ``scan_out[i]`` is a tie-low wire that the
       stitching replaces.

12 Floorplan
============

12.1 Die size
-------------

The east edge carries the most pads, so it sets the die height. The height is
built up as below. Pad cells are 80 um wide and 180 um deep, and corner cells
180 um square.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Height
   * - 36 east pads at 80 um
     - 2,880 um
   * - two corner cells
     - 360 um
   * - two bond pads beyond the pad cells, 70 um each
     - 140 um
   * - two seal ring offsets, 70 um each
     - 140 um
   * - minimum die height
     - 3,520 um
   * - I/O fillers beside the four east supply pads
     - 40 um
   * - planned die height
     - 3,560 um

Inside the pad ring 2,920 um remain, and after the core power ring about
2,850 um of rows. The core width follows from utilization (section 13.6) and
is about 1.3 mm, for a die near 2.0 x 3.56 mm. The width is fixed at RTL
freeze.

12.2 Macro rows and bands
-------------------------

The macros block Metal1 to Metal4 and have their pins on one edge, while data
enters west and leaves east. They therefore stand in two columns of four with
their pin edges facing horizontal bank channels, through which both buses,
the BIST command bus and the scan chains cross the macro field. Each pair of
rows faces one channel of about 110 um and is 2 x 336.46 + 110 = 783 um high.
Each pair is centred on the east pads of the eight tributaries that it serves
(1,280 um of pads). The rows are placed as below.

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 16 30

   * - Row
     - Banks (west, east)
     - Channels
     - Orientation
     - Pin edge faces
   * - 1 (north)
     - 0, 1
     - 0 to 3
     - R0
     - down, bank channel 1
   * - 2
     - 2, 3
     - 4 to 7
     - MX
     - up, bank channel 1
   * - 3
     - 4, 5
     - 8 to 11
     - R0
     - down, bank channel 2
   * - 4 (south)
     - 6, 7
     - 12 to 15
     - MX
     - up, bank channel 2

The centres of the two groups of tributary pads are 1,280 + 360 = 1,640 um
apart (eight pad pairs, then the four supply pads with their fillers), so the
central band between the pairs is about 1,640 - 783 = 857 um high. The north
and south bands take the rest, about (2,850 - 2 x 783 - 857) / 2 = 214 um
each. The exact positions are set by the floorplan script, which is written in
Python from the pad list and the macro sizes and finds objects by name.

12.3 Regions
------------

The units are placed in the regions below.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Region
     - Position
     - Contents
   * - west strip
     - west of the macro field, level with the modem pads
     - ``modem_if``, ``deframer``
   * - bank channels 1 and 2
     - between facing pin edges
     - ``es_bank`` of the four macros around each channel, pin registers and
       read capture within 50 um of their macro's pin edge. Write buses enter
       at the west end and read buses leave at the east end.
   * - central band
     - between rows 2 and 3
     - ``es_ctrl``, ``dpll``, ``reg_file``, ``spi_slave``, ``bist_ctrl``
   * - north band
     - north of row 1
     - nets from the north pads and buffering, and holds no unit
   * - east strip
     - east of the macro field
     - the 16 ``nco_slice`` units, each beside its pads. The one-cycle
       transfer from the capture registers absorbs the vertical offset.
   * - south band
     - south of row 4
     - nets from the south pads and buffering, and holds no unit

The bank regions are drawn 45 um deep from the pin edge, 5 um inside the
50 um limit, because the legalizer after hold repair moved a register 2.9 um
out of a region drawn at the limit (runs r10 and r11). Only the bank, slice
and strip registers are held to regions. The
floorplan first planned ``spi_slave``, ``reg_file`` and ``bist_ctrl`` in the
north band, but no region is drawn there, and the placer puts them in the
central band beside ``es_ctrl`` and ``dpll``, with which they exchange
configuration, status and the BIST bus (runs r02 to r07). The central band
is 854 um high and has the room, so they stay there. The SPI nets then cross
row 1 and row 2 to the north pads, a few hundred micrometres of wire on a
100 ns interface. The north band (208 um) and the south band (204 um) therefore
carry only the nets from their pads, buffers and fill.

12.4 Power grid
---------------

The power grid is built from the layers below. Signals are routed on Metal2
to Metal5 and not on TopMetal1 or TopMetal2. Seal ring and fill are added.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Element
     - Layers
   * - core ring
     - TopMetal1 and TopMetal2, joined to each supply pad
   * - straps over the core
     - TopMetal1 vertical, TopMetal2 horizontal
   * - standard cell rails
     - Metal1 along the rows
   * - macro supply
     - Metal5 straps across each macro's Metal4 VDD, VDDARRAY and VSS pins,
       tied up to TopMetal1

The grid is sized for the current during BIST, when all eight banks are
accessed every cycle. The chip is one level, so the whole static IR drop limit
of 3% (36 mV at 1.2 V) belongs to it. It is fed from the six VDD pads.

12.5 Spare cells
----------------

Spare cell groups allow a logic fix after tape-out by a change to the metal
layers alone. Each group holds the cells below, about 203 um2. The gates,
the tie cells and the antenna diode are placed FIXED and dont_touch in two
abutting rows, so that no repair, buffer removal or tie-fanout step deletes,
splits or resizes them. Gate inputs are tied low through the group's own
tielo cells, at most seven pins to a tie, and gate outputs are left open.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Cell
     - Count
     - Connection in the base
   * - ``sg13g2_inv_2``
     - 2
     - input tied low
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - inputs tied low
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_buf_4``
     - 1 each
     - inputs tied low
   * - ``sg13g2_antennanp``
     - 1
     - open
   * - ``sg13g2_sdfrbp_1``
     - 1
     - D tied low, RESET_B tied high, clock from the tree, on a scan chain
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3, 1
     - the group's ties

The spare flop is placed beside its group and is not dont_touch, since the
clock tree builder stops on a dont_touch flop. It is a leaf of the tree and is
stitched into the chains like any other scan flop (section 11.1). The groups
in the area of ``modem_if`` hold a ``modem_clk`` flop and those in the area of
``spi_slave`` an ``spi_sclk`` flop, so that a fix in either domain finds a flop
on its own clock. All other spare flops are on ``core_clk``.

The groups are created after global placement on a staggered grid. Its
points are every other point of a grid whose steps of at most 100 um span the
core exactly, so that the Manhattan diamonds of 100 um around them tile the
core. A group stands wherever it fits on the rows that the macros and their
halos leave, within 50 um of its point, and points over a macro are dropped.
Groups are then added at the points of the logic area farthest from any group
until none is farther than 110 um. The placement hook and the floorplan check
measure alike: the Manhattan distance from points every 10 um along every
row, and the last site of each row, to the centre of each group's fixed
cells. The last site counts because rows end at macro halos and at the core
edge, where the worst point usually lies. The hook of 1.1 sampled every
20 um and the check every 10 um, neither with the row ends, and read 109.8
and 119.8 um on the groups of 1.1, which by this measure leave a point
129.0 um from the nearest group. The
macro field leaves the west strip, the 20 um gap between the macro columns
and the bank channels narrower than a diamond, so more groups stand there
than a tiling of the logic area alone would need.

The figures below are from the routed database of run r15, the release
run of revision 1.1, as ``make check-floorplan-routed`` and ``make
check-utilization`` measure them; r12 and r14 gave the same (r11, a
development run, had 179 groups, 9 of them added, and 165, 3 and 11 spare
flops).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - groups (on the grid, added)
     - 178 (170, 8)
   * - spare flops on ``core_clk``, ``modem_clk``, ``spi_sclk``
     - 168, 3, 7
   * - spare cell area
     - 36,172 um2 in 2,848 cells, 3.96 % of the standard cell area
   * - worst Manhattan distance from the logic area to a group
     - 119.8 um (the placement hook, which adds groups until its own measure reads at most 110 um, read 109.8 um)
   * - share of the logic area within 100 um of a group
     - 99.5 % of 24,794 points

12.6 Revision field
-------------------

The ID register's low 16 bits are a revision field (Interface Specification,
section 5.2). ID[15:8] gives the base layer revision and ID[7:0] the metal
revision, so revision 2.0 reads 0x4352_0200 (1.1 read 0x4352_0100). In the RTL the 16 bits come from
``rev_id`` under ``reg_file``, which synthesis keeps as a boundary, so they
stay 16 nets and are not folded into the read multiplexer as constants.

Each bit is driven by one cell of an abutting pair of a tiehi and a tielo,
FIXED and dont_touch, whose other cell is left open. A metal revision then
flips a bit by moving its net to the other cell of the pair, a change to
Metal1 and Metal2 alone. The floorplan step removes dead logic, removes
buffers and repairs tie fanout, which would delete the open half of a pair
and replace the other. The revision nets and their drivers are therefore
held dont_touch through that step, the pairs take the drivers' place after
it, and they are fixed in a block of four rows at (1099.68, 1984.50) um,
between ``spi_slave`` and the register file, once the rows are cut.

13 Sizes and margins
====================

13.1 Store depth and range
--------------------------

The store and justification figures below follow from sections 3 and 4.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - E1
     - T1
   * - store per channel (16,384 bits)
     - 8.0 ms
     - 10.6 ms
   * - start fill at reset (8,192 bits), time to empty or full
     - 4.0 ms
     - 5.3 ms
   * - justification range (one bit per 125 us)
     - 3,906 ppm
     - 5,181 ppm
   * - loss-of-frame timeout (18,750 cycles)
     - 187.5 us
     - 187.5 us

The modem must deliver at least 530 valid bytes in each 125 us frame, which is
4.24 Mbyte/s. At 25 MHz it can deliver 3,125 bytes per frame, and each byte
offered is accepted (``FIGURE modem_bytes_per_clock``, target 1.0).

13.2 Latency budgets
--------------------

A byte takes at most 7 cycles from the FIFO output register to its last write
at the macro pins, and the worst case of section 4.4 uses 6. A read takes at
most 6 cycles from its address at the pins to its first bit at the pad
(section 4.3). Both budgets are fixed, so the bits in flight are constant and
each bit is counted once, in ``wr_ptr`` or ``rd_ptr``.

13.3 SRAM read path
-------------------

The read path from the macro clock to ``capture_q`` is the tightest core path.
Its budget at the slow corner (1.08 V, 125 C) is planned as below, from the
kit's Liberty figures.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - period
     - 10.00
   * - setup uncertainty
     - -0.30
   * - clock to A_DOUT
     - -7.32
   * - 5% late derate on the macro
     - -0.37
   * - wire to ``capture_q`` within 50 um
     - about -0.05
   * - setup of the capture flop at a slow input slew
     - about -0.30
   * - spare
     - about 1.7

Only ``capture_q`` and the BIST compare register load A_DOUT, to keep this
spare. The macro inputs need 0.85 to 0.91 ns of hold at slow (0.34 to 0.36 ns
at fast). They get it from an earlier clock at the macros' clock pins, which
also adds to the read path above, and from delay cells for the rest.

The flow builds no tap of its own for this. The tree builder puts the eight
macro clock pins on a tree of their own, shorter than the register tree that
spreads over 6,794 flops, and that shorter tree gives the skew. It is
measured by make clock-report on the extracted run r07 (late arrival in ns)
and grows with the corner, as the insertion delay does.

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 22 22

   * - Corner
     - Macro clock pins
     - Pin registers, mean
     - Macro ahead of pin registers
     - Macro ahead of capture registers
   * - slow
     - 2.00 to 2.16
     - 3.28 to 3.38
     - 1.20 to 1.32
     - 0.93 to 1.09
   * - typical
     - 1.32 to 1.48
     - 2.14 to 2.21
     - 0.71 to 0.85
     - 0.57 to 0.69
   * - fast
     - 0.92 to 1.07
     - 1.49 to 1.55
     - 0.47 to 0.60
     - 0.38 to 0.47

The lead is about 0.5 ns at fast, where hold binds, and more at slow, where
every register to macro path keeps at least 1.6 ns of setup slack (make
timing-triage on r07). Of r07's 1,192 hold buffers, 77
are at macro inputs (BIST inputs included), 115 at ports, 304 at crossings
and 696 elsewhere, so a tap built by hand would save few of them.

13.4 SPI output
---------------

MISO changes after a rising edge of ``spi_sclk`` and the host samples it at the
next rising edge, 100 ns later at 10 MHz. With 45 ns of output delay, the chip
has 55 ns from the clock edge at its pad to MISO at its pad. The planned use
is below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - period at 10 MHz
     - 100.0
   * - output delay
     - -45.0
   * - available to the chip
     - 55.0
   * - input pad, clock tree, clock to output of the shift register
     - about -3
   * - wire and ``sg13g2_IOPadOut16mA`` into 10 pF at slow
     - about -4.5
   * - setup uncertainty
     - -0.3
   * - spare
     - about 47

13.5 East outputs
-----------------

The east outputs need 8 ns of output delay into 10 pF. The planned path is
below, counted from the mean clock arrival at the output registers.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - clock to output of the output register
     - about 0.5
   * - wire to the pad
     - about 0.2
   * - ``sg13g2_IOPadOut16mA`` into 10 pF at slow
     - about 4.2
   * - output delay
     - 8.0
   * - needed after the clock edge
     - about 12.9
   * - available on a two-cycle path (20 ns less 0.3 ns uncertainty)
     - 19.7
   * - spare
     - about 6.8

12.9 ns does not fit one cycle, so the east outputs are timed as two-cycle
paths, which section 6.5 makes true. A port assertion in the testbench checks
the rule in every run, resets included. Both pins of a tributary come from
registers beside their pads and must arrive within 2 ns of each other. 10 pF
is beyond the output pad's Liberty limit (2.1 pF at slow) but inside its
delay tables (1 to 15 pF), so the constraints list each output pad's outside
pin as an exception held to that range.

13.6 Area and core width
------------------------

Cell area is planned at 0.83 mm2 after scan insertion, clock tree and repair,
and the eight macros take 8 x 140,183 um2 = 1.12 mm2. Utilization is counted
as macros and cells over the core area and must lie between 50% and 56%. With
the core 2.85 mm high the width follows as below.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Utilization
     - Core area
     - Core width
   * - 50%
     - 3.90 mm2
     - 1.37 mm
   * - 53% (planned)
     - 3.68 mm2
     - 1.29 mm
   * - 56%
     - 3.48 mm2
     - 1.22 mm

The two macro columns take 2 x 416.64 = 833 um of this width, which leaves
about 450 um for the west and east strips and the macro halos.

13.7 Power
----------

Core power is planned at 40 mW in functional traffic and 90 mW during BIST, of
which about 6 mW per bank at typical comes from the macros, all accessed every
cycle. BIST therefore sets the grid's current, about 75 mA at 1.2 V. The east
edge has one IOVDD and IOVSS pair, so the 32 east outputs also draw on the
I/O supply through the pad ring from the other edges.

Core power is sign-off's power less its pad power, at the typical corner on
the testbench's workload run. Release 1.1 draws 49.66 mW in the core, of
which 25.0 mW is in the 1,902 clock buffers and 19.5 mW in the registers'
clock pins (run r16). Most registers hold in most cycles, so revision 2.0
gates their clocks.

13.8 Clock gating
-----------------

Each gate is an ``sg13g2_slgcp_1`` in the ``clock_gate`` wrapper. Its test
enable is ``test_mode``, so every gated clock runs in scan shift, scan
capture and BIST exactly as the free clock does. The enable of a gate is the
OR of every condition under which the RTL changes its registers, so that
each register takes the same value in every cycle as without the gate. Each
enable also holds an in-reset flop of its unit, which is set by the
asynchronous reset and cleared at the first clock edge after its release.
The gate is therefore open while reset is asserted, and a register that
starts in reset still sees clock edges there. Resets themselves are those of
the ungated design.

The gates of revision 2.0 are listed below with the share of clock edges at
which each group loads in the workload run, measured on the 1.1 RTL (run
r16). The enabled shares of the 2.0 gates, counted on the 2.0 RTL by ``make
enable-share`` in the same workload (run r17), are the same.

.. list-table::
   :header-rows: 1
   :widths: 20 28 8 30 8

   * - Unit and gates
     - Registers
     - Width
     - Enable (with the in-reset flop)
     - Share (%)
   * - NCO slice, 1 each
     - ``shift_q``, ``arrived_q``, ``bit_count_q``, ``real_q``, ``trib_data``, ``word``
     - 68
     - phase wrap or ``take_read``
     - 1.83
   * - NCO slice, 1 each
     - ``pending_word_q``
     - 28
     - broadcast for the channel
     - 1.37
   * - store bank, 8 each
     - ``pin_din_q``, ``pin_bm_q``
     - 8 each
     - a valid write entry for the bank, from the store controller's entry flops
     - 0.46
   * - store bank, 1 each
     - read capture ``capture_q``
     - 32
     - ``sampled_q``
     - 0.10
   * - store controller, 1 per channel
     - ``wr_ptr_q``
     - 14
     - pointer update for the channel
     - 0.21
   * - store controller, 1 per channel
     - ``next_word_q``
     - 9
     - refill cause, empty slip, full slip or read grant
     - 0.32
   * - store controller, 1 per channel
     - ``unsent_q``
     - 6
     - read grant or bit pulse
     - 1.63
   * - store controller, 1 per entry
     - entry channel, word, data, masks and straddle flag
     - 86
     - byte placed in the entry
     - 1.68
   * - register file, 1
     - configuration registers
     - 101
     - register write
     - 0.00
   * - register file, 1 per channel
     - slip counter
     - 16
     - slip or clearing read
     - 0.00
   * - register file, 1 each
     - alignment and justification error counters
     - 16
     - event or clearing read
     - 0.00
   * - register file, 1
     - modem byte counter
     - 32
     - byte
     - 24.07
   * - register file, 1
     - interrupt status
     - 18
     - event or write to ``IRQ_STATUS``
     - 0.00
   * - deframer, 1
     - control flags C1, C2 and S1
     - 48
     - sof, control byte or soft reset
     - 0.13
   * - DPLL, 1
     - broadcast channel and word
     - 32
     - visit phase 3
     - 25.00
   * - SPI slave, 2
     - access registers, and read data
     - 40 and 32
     - new request, and read access
     - 0.01
   * - modem interface, 1 per entry
     - FIFO entry (``modem_clk``)
     - 9
     - write to the entry
     - 6.02

The write data and mask of a bank are gated on its write entries rather
than on its registered access enable, which loads at the same edge as the
pin registers and would leave the gate shut for the first write. Their
enable ends in eight gates per bank, each driving eight registers directly,
and no logic lies between the pin registers and the macro. The pin address
and the access bits stay ungated. Never gated are the NCO phase, the
synchronizers and reset synchronizers, the spare flops, the revision field
and the macros' clock pins. The DPLL's 20 gates and the BIST collars' eight
are those of 1.1.

From the breakdown of r16 these gates save an estimated 14.7 mW in clock
pins alone, and 25.3 mW if the leaf buffers under each gate stop with it.
The measured figure is sign-off's power on the 2.0 database.

Each gate is moved to the mean position of the cells that it clocks before
the tree is built, and becomes the root of its own subtree. The tree is
built from ``sg13g2_buf_4`` and ``sg13g2_buf_8``, with clusters of at most
eight sinks (the kit's fanout limit) and a buffer every 100 um. A leaf
drives at most eight 3 fF clock pins, which a buf_8 drives with a slew well
inside the 150 ps bound, while a buf_16 costs 45 um2 and 150 fJ a cycle
against 24 um2 and 80 fJ. A clock net that the builder leaves with more
than eight loads, as at the root of a compact gated subtree, is split by
position behind new buffers after the tree is built.

14 Verification
===============

14.1 Testbench runs
-------------------

The testbench ``cru_tb`` plays one case from ``tests/cases`` per run. Each case
is generated from the reference model by ``model/make_cases.py`` and holds the
frames that the modem port sends, the SPI operations with the value or range
that the model allows for each read, the windows in which each channel must
resynchronize to its pattern, and actions at set core edges. A read of
``FREQ`` expects the range of words over 504 timing scenarios (write path
place 8 to 15, fill sample -4 to 4, broadcast 2 to 8 cycles) and the read's
access window. The RTL assertions and the east-output check run in every
run. The twelve runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 70 16

   * - Run
     - Checks
     - Core cycles
   * - ``workload``
     - all channels, mixed E1 and T1, ``modem_valid`` held high for 24
       frames; prints ``FIGURE modem_bytes_per_clock``
     - 311,700
   * - ``ppm_plus``, ``ppm_minus``
     - all channels at +50 and -50 ppm, 112 and 111 ``FREQ`` reads, one
       stuff event and its leak ramp in every channel
     - 258,100
   * - ``bist``
     - BIST with no fault, INJECT 0x55, 0xAA and each bank alone, a START
       in mid-run, then BIST during traffic twice, the second hold ending
       on a byte that straddles two words, and a ``CH_ENABLE`` release
       timed the same way; prints ``FIGURE bist_cycles``
     - 366,438
   * - ``resets``
     - ``rst_n``, ``MODEM_RESET`` and ``CH_RESET`` alone and together, at
       minimum length, in mid-traffic and in each cycle of the crossings,
       and a ``CH_RESET`` released on a byte that straddles two words
     - 394,134
   * - ``lof``
     - ``modem_clk`` stopped past the loss-of-frame timeout, words held and
       traffic recovered
     - 265,530
   * - ``slips``
     - empty slips with frames withheld, full slips with frames sent faster
       than read
     - 398,430
   * - ``spi``
     - reset values, read-back, clear on read, cut transfers, ``spi_cs_n``
       timing, ``SCRATCH`` of the ECO rehearsal build, and a read of ``ID``
       in test mode
     - 251,354
   * - ``just``
     - majority vote of the stuff control and ``JUST_ERRORS``, and a
       ``FREQ`` read after a visit that meets an S1 byte
     - 202,610
   * - ``modem``
     - first bytes after ``rst_n`` and ``MODEM_RESET``, entry into frame,
       FIFO overrun, and a sof that leaves a backlogged FIFO 3 cycles before
       its alignment byte
     - 139,054
   * - ``meeting``
     - straddling bytes behind both channels' reads of one bank
     - 63,440
   * - ``clamp``
     - words held at WMAX and WMIN, clock rates at the pins
     - 61,410

The ``ppm`` runs set ``LOOP`` (KP 17, KI 12, LEAK 40) and ``START_FILL`` (10)
over SPI, so the channels track from frame 5. At 50 ppm an E1 channel stuffs
once in 78 frames and a T1 channel once in 104, so each channel's stuff phase
is set to place its one event in frames 7 to 10, and the leak ramp of 8.4
frames ends within the 20 frames of the run. The generator requires lock in
the model: from frame 6 on, the fill seen by the last visit before each sof
spans at most 3 bits in every channel.

A window gives the range of stream bits at which a channel may resume after
AIS, and the first zero received after AIS must lie between the stream's first
zeros at or after its two ends. Releases of ``CH_RESET``, ``CH_ENABLE`` and
the BIST hold are timed so that the latest access, or the end of a hold of the
measured length, comes one edge after a T1 byte with 8 bits from bit 28 of its
word is placed. Across the timing scenarios the byte is held or written, so
the channel resumes with the next word or the one after, and the window spans
both. The stream's next word opens with ones at the chosen byte, so that old
store contents sent in place of that word move the first zero out of the
window. The BIST case is timed from the measured run length of 10,309
cycles, so a change of that length moves the end of the hold off its byte,
and the case then passes without reaching it.

In the ``just`` run a short burst before frame 7 delays channel 0's S1 byte
until one edge before the channel's nominal fill sample, with KP 10 and LEAK
0 set over frames 6 and 7. The visit sees the byte's fill step and its event
or neither, and the ``FREQ`` read after it excludes the word 2^KP lower that
a visit taking the event alone would give.

The ``spi`` run ends with the scan protocol's entry into test mode, but with
``core_clk`` at 10 ns. ``rst_n`` is held low for 1 us, then a read of ``ID``
is shifted on ``spi_mosi`` at one bit per ``core_clk`` cycle from the first
edge after ``rst_n`` rises, and ``spi_miso`` must return the register after
edges 16 to 47. The run then returns to functional mode through ``rst_n``.

The twelve runs take 2.97 million core cycles. In the bench check of
``signoff run signoff/cru_chip.toml --only bench`` on four cores they took
30.0 s of Verilator CPU time, on a machine with a load average of 1 to 2.
Before the ``ppm`` runs were cut from 80 frames to 20, the ``lof``
run's frames after the stop from 10 to 7 and the ``slips`` run's fast frames
from 800 modem clocks to 560, the runs took 4.61 million cycles, and 59 s and
65 s in the sign-off runs of r06 and r07.

Every case plays in the product and in the ECO rehearsal build
(``CRU_ECO_REHEARSAL``). A read of ``ID`` or ``CONTROL`` that the builds
answer differently is made twice in one slot, once with each build's
expectation, and the testbench makes the one for the build that it was
compiled for. The rehearsal build reads ``ID`` as 0x4352_0201 and ``SCRATCH``
as last written since ``rst_n``, and the product reads 0x4352_0200 and
``CONTROL`` bit 1 as 0. The ``spi`` run sets and clears ``SCRATCH``, writes
``CH_ENABLE`` and the seven addresses one bit away from ``CONTROL`` beside it,
and reads it after ``rst_n``. The ``rehearsal`` run, not one of the twelve,
repeats this at greater length. ``make bench-rehearsal`` plays both runs with
Icarus in both builds, and ``designs/cru_chip_rehearsal.json`` defines
``CRU_ECO_REHEARSAL`` for sign-off's runs on the rehearsal's RTL and netlist.

14.2 Mutants
------------

Sign-off's mutant check, in the same run, caught the mutants below.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Draw
     - Caught
     - Bar
   * - all modules
     - 28 of 30
     - 26 of 30
   * - control logic
     - 20 of 20
     - 14 of 20

Two mutants were caught by runs added for them. The test-mode arm of the SPI
domain's reset mux in ``cru_core`` stuck at 1 leaves the SPI domain running
while ``rst_n`` is low in test mode, so its bit counter has reached its end
when ``rst_n`` rises and the ``spi`` run's test-mode read returns 0. An
inverted ``first_good_q`` in ``deframer`` (its hold path and its use in the
alignment check) judges the alignment word correctly only when it comes an
even number of cycles after the sof, so the ``modem`` run's backlogged sof,
3 cycles ahead of its alignment byte, counts an alignment error.

No behaviour at the ports shows the two mutants below, which stay survivors.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no port shows it
   * - ``modem_if``: ``holdoff_q`` loaded with 1 instead of 0 while
       ``MODEM_RESET`` is set
     - ``holdoff_q`` only delays a pop, and its value matters only in the
       first cycle after ``MODEM_RESET`` ends. The FIFO is empty then: the
       write side has been held in reset since ``MODEM_RESET`` rose and stays
       there until two ``modem_clk`` edges after it ends, and the write
       pointer's synchronizer has shown 0 for the whole reset, which lasts at
       least one SPI write (4 us). In test mode ``MODEM_RESET`` does not reset
       the write side, but ``test_mode`` changes only while ``rst_n`` is low
       and the SPI bit counter is then cleared by ``rst_n`` alone, so
       ``MODEM_RESET`` can be set once and cleared only by ``rst_n``, which
       also clears ``holdoff_q``.
   * - ``es_ctrl``: in the mask rotation, the lowest of the ten bits kept
       after the first stage stuck at 1
     - The byte's write also enables the bit 8 or 9 places after its first
       bit, with data 0. That place is at or after the channel's write
       pointer once the byte is placed, so the channel's next byte with bits
       writes it again before its word is complete. A word is read only once
       the write pointer has passed it, and every restart of reading (refill,
       empty slip, resync after a full slip) begins after the write pointer's
       word or on words written in full since. When a channel reset stops the
       writes, reading resumes after the word in which the reset ended. The
       extra 0 is therefore never read.

On the gated RTL of revision 2.0 the check caught 29 of 30 mutants of all
modules and 17 of 20 of the control logic (the sign-off run of r23), against
28 of 30 and 20 of 20 for 1.1. The survivors are listed below, with the
``modem_if`` mutant that survived an earlier draw (CI at commit 1a01c24) and
that this draw does not hold. Two of them come from the gates' redundancy: a
gate's enable and its registers' own load condition each hide a fault in the
other, and the locked testbench cannot be changed to reach them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no run shows it
   * - ``clock_gate`` clock inverted at one bank write-data gate
     - In a simulation without delays the byte loads half a cycle early,
       with the same value, so only timing would show it.
   * - ``modem_if``: an entry's write decode stuck at 1 (earlier draw)
     - Every byte is also written into entry 3. The FIFO drains within a
       ``modem_clk`` cycle in every run, so entry 3 is never read while it
       holds a wrong byte.
   * - ``nco_slice``: ``bcast_chan == CHANNEL_ID`` stuck at 1 in the
       pending word's load (two draws)
     - The pending-word gate opens only on a broadcast for the channel, so
       the register's own condition, now always true, changes nothing while
       ``test_mode`` is low.
   * - ``nco_slice``: the hold path of ``trib_data`` stuck at 0
     - The gate opens on ``take_read`` as well as on the phase wrap, and only
       there does the hold path act: ``trib_data`` falls for one cycle in the
       last bit of a word, while ``trib_clk`` is high, and the checker samples
       it on the rising edge only.
