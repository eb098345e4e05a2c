=======================================
Entresol-IGR interface specification
=======================================

Entresol-IGR receives four 64GFC lanes on ``rx_data`` and sends one stream of records on the
256-bit host link ``hout_*``. You configure it with 64-bit packets on ``hin_*``, which the top
turns into flits on an internal register ring through the four lane partitions. This document
gives everything that is seen at the ports of ``igr_top`` and ``igr_lane`` and in the registers,
so that you can verify the block from it. The design and its derivations are in the Entresol-IGR
design plan.

Bit fields are written [msb:lsb]. Word w of a 256-bit bus is bits [64w+63:64w], and word 0 is
first. All timestamps are 48-bit counts of ``clk_core`` cycles, compared modulo 2^48 (section
Timestamps).

Ports of igr_top
================

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 11 17 40

   * - port
     - dir
     - width
     - clock
     - budget
     - function
   * - ``rx_data``
     - in
     - 160
     - ``clk_core``
     - 275 ps in
     - lane k PHY word on [40k+39:40k]
   * - ``rx_valid``
     - in
     - 4
     - ``clk_core``
     - 275 ps in
     - bit k high when lane k's word is valid
   * - ``hin_data``
     - in
     - 64
     - ``clk_host``
     - 375 ps in
     - configuration packet
   * - ``hin_valid``
     - in
     - 1
     - ``clk_host``
     - 375 ps in
     - packet offered
   * - ``hin_ready``
     - out
     - 1
     - ``clk_host``
     - 375 ps out
     - packet taken at an edge with ``hin_valid`` and ``hin_ready`` high
   * - ``hout_data``
     - out
     - 256
     - ``clk_host``
     - 375 ps out
     - one beat of four record words
   * - ``hout_valid``
     - out
     - 1
     - ``clk_host``
     - 375 ps out
     - beat offered
   * - ``hout_ready``
     - in
     - 1
     - ``clk_host``
     - 375 ps in
     - beat taken at an edge with ``hout_valid`` and ``hout_ready`` high
   * - ``trig_in``
     - in
     - 1
     - ``clk_core``
     - 380 ps in
     - external trigger level, an event on each rising change
   * - ``trig_out``
     - out
     - 1
     - ``clk_core``
     - 380 ps out
     - one-cycle pulse when the sequencer enters TRIGGERED
   * - ``clk_core``
     - in
     - 1
     -
     -
     - core clock, 689.6 ps, south-west corner
   * - ``rst_core_n``
     - in
     - 1
     - async
     -
     - core reset, active low
   * - ``clk_host``
     - in
     - 1
     -
     -
     - host link clock, 833.3 ps
   * - ``rst_host_n``
     - in
     - 1
     - async
     -
     - host reset, active low
   * - ``scan_en``
     - in
     - 1
     - shift
     - 5 ns
     - scan shift enable, low in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - holds the synchronized resets released
   * - ``scan_in``
     - in
     - 9
     - shift
     - 5 ns
     - chains 0 to 7 on ``clk_core``, chain 8 on ``clk_host``
   * - ``scan_out``
     - out
     - 9
     - shift
     - 5 ns
     - chain outputs, tied low in the RTL

Budgets are the external input or output delay, counted from the mean clock arrival at the block's
registers. Inputs with a budget are driven by a BUFx4. The host link outputs drive 10 fF and
``trig_out`` drives 15 fF.

Both host channels use valid and ready. Once ``hout_valid`` is high, it and ``hout_data`` stay
unchanged until the beat is taken. A packet is taken only at an edge where ``hin_ready`` is high,
and ``hin_valid`` and ``hin_data`` may change at any edge at which no packet is taken, also during
a reset.

Ports of igr_lane
=================

Every input except ``clk_core``, ``rst_core_n`` and ``cap_ready`` is registered at the port, and
every output comes from a register. ``rst_core_n`` comes from a pipeline register in the top and
drives the lane's synchronous reset directly. ``cap_ready`` acts in its own cycle, because a line
is taken at the edge where ``cap_valid`` and ``cap_ready`` are both high and the lane must offer
the next line right after that edge. It therefore has a shorter budget than the other inputs.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 14 42

   * - port
     - dir
     - width
     - clock
     - budget
     - function
   * - ``clk_core``
     - in
     - 1
     -
     -
     - core clock, north centre
   * - ``rst_core_n``
     - in
     - 1
     - ``clk_core``
     - 150 ps in
     - synchronous reset, active low
   * - ``rx_data``
     - in
     - 40
     - ``clk_core``
     - 300 ps in
     - symbol k on [10k+9:10k], bit 0 first in the stream
   * - ``rx_valid``
     - in
     - 1
     - ``clk_core``
     - 300 ps in
     - word valid
   * - ``ring_in_valid``
     - in
     - 1
     - ``clk_core``
     - 483 ps in
     - flit valid
   * - ``ring_in_data``
     - in
     - 48
     - ``clk_core``
     - 483 ps in
     - flit
   * - ``ring_out_valid``
     - out
     - 1
     - ``clk_core``
     - 414 ps out
     - flit valid, 2 cycles after ``ring_in_valid``
   * - ``ring_out_data``
     - out
     - 48
     - ``clk_core``
     - 414 ps out
     - flit
   * - ``cap_valid``
     - out
     - 1
     - ``clk_core``
     - 414 ps out
     - a line of the oldest complete frame is on ``cap_data``
   * - ``cap_ready``
     - in
     - 1
     - ``clk_core``
     - 250 ps in
     - line taken at an edge with ``cap_valid`` and ``cap_ready`` high
   * - ``cap_data``
     - out
     - 256
     - ``clk_core``
     - 414 ps out
     - one capture line
   * - ``cap_first``
     - out
     - 1
     - ``clk_core``
     - 414 ps out
     - line is the first of its frame
   * - ``cap_last``
     - out
     - 1
     - ``clk_core``
     - 414 ps out
     - line is the last of its frame
   * - ``cap_watermark``
     - out
     - 48
     - ``clk_core``
     - 414 ps out
     - oldest timestamp the lane may still deliver
   * - ``scan_en``
     - in
     - 1
     - shift
     - 7 ns in
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - shift
     - 7 ns in
     - chains 0 to 7
   * - ``scan_out``
     - out
     - 8
     - shift
     - 6 ns out
     - chain outputs, tied low in the RTL

``cap_data``, ``cap_first``, ``cap_last`` and ``cap_valid`` stay unchanged until the line is
taken. A single-line frame has ``cap_first`` and ``cap_last`` both high. The ring has no
back-pressure.

The lane's budgets give the top 70% of the 689.6 ps cycle for the ring inputs and 60% for the
registered outputs, whose far ends lie in the top's north strip. A flop with QN only needs an
inverter and a port buffer, about 250 ps at the slow corner, inside the lane. ``cap_ready`` gets
250 ps outside, because the top drives it from a register of its merge and the lane acts on it in
the same cycle. The reset input gets 150 ps outside because its register sits beside the
partition's reset pin, which leaves the lane time to spread it to every flop. The lane inputs
keep the top's 275 ps plus 25 ps for the top's pin buffer and wiring.

Configuration packets
=====================

.. list-table:: Packet on ``hin_data``
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - meaning
   * - [63:62]
     - op
     - 0 read, 1 write, 2 timestamp preset, 3 no operation
   * - [61:59]
     - station
     - 0 top, 1 to 4 lane 0 to 3, 5 to 7 no station (reads return 0, writes are ignored)
   * - [58:48]
     - address
     - register word address
   * - [47:46]
     -
     - ignored
   * - [45:32]
     - tag
     - echoed in the response
   * - [31:0]
     - data
     - write data. For op 2, bits [47:16] of the preset value P (P[15:0] = 0)

Packets execute in arrival order, one at a time. Every read gives exactly one register response
record. Writes, presets and no-ops give none. A write to a read-only register or field is ignored.
Station and address are ignored for ops 2 and 3.

Host records
============

Records are packed back to back in 64-bit words, word 0 of a beat first, and a record may span
beats but is never cut. Bits [63:60] of a record's first word give its type.

.. list-table:: Record types
   :header-rows: 1
   :widths: 10 22 12 56

   * - type
     - record
     - words
     - use
   * - 0
     - null word
     - 1
     - fills a beat at a record boundary, all 64 bits zero
   * - 1
     - frame record
     - 2 + ceil(L/8)
     - descriptor and frame bytes
   * - 2
     - register response
     - 1
     - answer to a read packet
   * - 3
     - abort record
     - 1
     - you discard the record just before it, all other bits zero
   * - 4
     - trigger record
     - 1
     - ``trig_in`` event or sequencer firing
   * - 5 to 15
     -
     -
     - never sent

Frame record
------------

.. list-table:: Frame record word 0
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - [63:60]
     - type
     - 1
   * - [59:48]
     - length
     - frame bytes stored, L, at most 2,176
   * - [47:0]
     - timestamp
     - SOF timestamp

.. list-table:: Frame record word 1
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - [63:62]
     - lane
     - lane 0 to 3
   * - [61:51]
     - tag
     - exchange tag, set in [61:53] and way in [52:51]. 0x7FF when untracked
   * - [50]
     - tracked
     - 1 when the tag names a table way
   * - [49:35]
     - hits
     - bit t set when term t hit. Bits for t at or above ``MATCH_TERMS`` are 0
   * - [34]
     - crc_ok
     - CRC rule on the stored bytes (section CRC)
   * - [33]
     - abort
     - the frame ended without a valid terminate
   * - [32:31]
     - abort reason
     - 0 none, 1 maximum length, 2 line error, 3 loss of lock
   * - [30:29]
     - FEC status
     - 0 clean, 1 corrected, 2 marked, 3 root miss. The largest value over the codewords that
       carry any block from the SOF block to the block that ended the frame
   * - [28:21]
     - SOF code
     - byte 1 of the SOF block
   * - [20:13]
     - EOF code
     - byte 1 of a T0 block or byte 5 of a T4 block, 0 when aborted
   * - [12:0]
     -
     - 0

Words 2 onward hold the frame bytes. Frame byte j is in word 2 + floor(j / 8) at bits
[8(j mod 8)+7 : 8(j mod 8)], and the bytes after L in the last word are zero.

Other records
-------------

.. list-table:: Register response
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - [63:60]
     - type
     - 2
   * - [59:57]
     - station
     - station of the request
   * - [56:46]
     - address
     - address of the request
   * - [45:32]
     - tag
     - tag of the request
   * - [31:0]
     - data
     - register value

.. list-table:: Trigger record
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - [63:60]
     - type
     - 4
   * - [59:58]
     -
     - 0
   * - [57:56]
     - event
     - 1 ``trig_in`` event, 2 sequencer fired
   * - [55:48]
     -
     - 0
   * - [47:0]
     - timestamp
     - event time

Record order
------------

Frame and trigger records leave in merge order, which is timestamp order across the lanes and
``trig_in`` events. Equal timestamps go in source order, lane 0 to lane 3 and then ``trig_in``.
A sequencer-fired record is the next frame or trigger record after the record of the event that
fired it, and takes the place of that record when the frame is not captured. Register responses
leave in request order, each at a record boundary after its packet was taken. Their place among
frame and trigger records is free.

Null words
----------

When the words written so far end at a record boundary in the middle of a beat, and no record word
is added for 4 consecutive ``clk_core`` cycles, the rest of the beat is filled with null words.
A beat that ends inside a record is never filled. Null words therefore appear only after the
last word of a record and only up to the end of that beat, and a whole beat of nulls is never
sent. Once traffic stops, every record reaches ``hout_data`` whole.

Abort record
------------

When a core reset empties the host FIFO while the words sent so far end inside a record, the host
side completes that record with zero words to the length given in its first word, then sends one
abort record, then fills the beat with null words. It does this even while ``rst_core_n`` is still
low. At a record boundary nothing is added. The host side acts on the reset at the second or third
``clk_host`` edge after ``rst_core_n`` falls. Beats shown before then keep leaving, and the beat on
``hout_data`` at that edge is sent as it was.

Register ring
=============

.. list-table:: Ring flit (``ring_*_data``)
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - meaning
   * - [47:46]
     - kind
     - 0 read request, 1 write request, 2 read response, 3 timestamp preset
   * - [45:43]
     - hop
     - stations still to pass, or for a preset the lane stations already passed
   * - [42:32]
     - address
     - register word address
   * - [31:0]
     - data
     - write data, read data or P[47:16]

The ring runs from the top to ``u_lane0``, through ``u_lane1`` to ``u_lane3``, and back to the
top. The top launches a request to lane k with hop k + 1. A lane station takes exactly 2 cycles
from ``ring_in`` to ``ring_out`` for every flit, and acts as follows.

.. list-table:: Lane station
   :header-rows: 1
   :widths: 34 66

   * - flit seen
     - flit sent on
   * - read or write, hop 1
     - served here. A read leaves as kind 2 with the register value in data, a write as kind 1
       with hop 0 as its acknowledgement
   * - read or write, hop above 1
     - hop less 1
   * - any kind, hop 0
     - unchanged
   * - preset, hop h
     - loads the timestamp, hop h + 1

A written register takes its new value at the edge at which the station loads the acknowledgement
into its output register. A read returns the value at the edge at which the station loads the
response, so an increment at that same edge shows in the next read. The top keeps at most one flit
on the ring and waits for it to return.

Registers
=========

Registers are 32 bits wide and addressed by word. Unmapped addresses and unused bits read 0, and
writes to them are ignored. Counters are 32 bits, wrap, count from 0 after a core reset and are
cleared by nothing else. A host reset leaves every register unchanged.

Top registers (station 0)
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 9 22 8 13 48

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``TOP_ID_REV``
     - RO
     - 0x1A4E_1001
     - identity and revision
   * - 0x001
     - ``TOP_CTRL``
     - RW
     - 0x0000_0003
     - [0] exchange tagging enable, [1] merge enable
   * - 0x002
     - ``AGE_LIMIT``
     - RW
     - 0x0003_FFFF
     - [17:0] idle limit in units of 65,536 cycles. 0x3FFFF never ages
   * - 0x003
     - ``SCRUB_INTERVAL``
     - RW
     - 0x0000_0040
     - [15:0] cycles between scrubber slots. 0 stops the scrubber
   * - 0x004
     - ``TRIG_CTRL``
     - RW
     - 0x0000_0000
     - [0] arm, [1] capture mode (0 all frames, 1 from the trigger on), [2] stop after
       ``POST_COUNT``
   * - 0x005
     - ``POST_COUNT``
     - RW
     - 0x0000_0000
     - [15:0] frames to capture in TRIGGERED when stop is set
   * - 0x006
     - ``TRIG_STATUS``
     - RO
     - 0x0000_0000
     - [1:0] state, [2] fired, [3] stopped
   * - 0x008 to 0x00A
     - ``TRIG_STAGE0`` to ``TRIG_STAGE2``
     - RW
     - 0x0000_0000
     - [3:0] lane mask, [18:4] term mask, [19] ``trig_in``, [20] any event. Every term-mask bit
       is RW, and bits for t at or above ``MATCH_TERMS`` never match
   * - 0x010
     - ``EXCH_ALLOC``
     - RO
     - 0
     - ways written on a miss, replacements included
   * - 0x011
     - ``EXCH_CLOSE``
     - RO
     - 0
     - ways invalidated by a close on a hit
   * - 0x012
     - ``EXCH_REPLACED``
     - RO
     - 0
     - valid ways replaced in a full set
   * - 0x013
     - ``EXCH_AGED``
     - RO
     - 0
     - ways freed by the scrubber
   * - 0x014
     - ``RECORDS_SENT``
     - RO
     - 0
     - frame and trigger records whose last word entered the host FIFO
   * - 0x015
     - ``FRAMES_NOT_CAPTURED``
     - RO
     - 0
     - frames pulled from a lane and discarded by the capture rule
   * - 0x016
     - ``HOST_STATUS``
     - RO
     - 0
     - [7:0] host FIFO beats in use as the core side sees them (0 to 128), [31:16] host resets
       counted since the core reset (saturating)

The core side stops taking record and response words while it sees more than 122 beats in use,
and beats already under way can still take ``HOST_STATUS`` [7:0] to 128. ``HOST_STATUS`` [31:16]
counts each host reset once, when the core side sees it at the second or third ``clk_core`` edge
after ``rst_host_n`` falls. A host reset that the core side sees while a core reset is asserted or
being released is not counted, and a core reset clears the count, so a host reset that overlaps a
core reset is never counted.

Lane registers (stations 1 to 4)
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 13 45

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``LANE_ID_REV``
     - RO
     - 0x1A4E_0001
     - identity and revision. 0x1A4E_0002 in the ECO revision
   * - 0x001
     - ``LANE_CTRL``
     - RW
     - 0x0000_0000
     - [0] capture enable
   * - 0x002
     - ``FILTER``
     - RW
     - 0x0001_8000
     - [14:0] term select (bits at or above ``MATCH_TERMS`` read 0), [15] all frames, [16] keep
       aborted frames
   * - 0x003
     - ``DEG_THRESHOLD``
     - RO in base, RW in ECO
     - 0x0000_000F
     - [3:0] locator degree threshold. The base revision reads 15 and ignores writes
   * - 0x004
     - ``LOCK_STATUS``
     - RO
     - 0x0000_0002
     - [0] locked, [1] hunting, [15:8] slips (saturating at 255)
   * - 0x005
     - ``FEC_LATENCY``
     - RO
     - 0
     - [7:0] last, [15:8] largest since reset, in cycles
   * - 0x008
     - ``CW_TOTAL``
     - RO
     - 0
     - codewords decoded, hunting included
   * - 0x009
     - ``CW_CORRECTED``
     - RO
     - 0
     - codewords with status corrected
   * - 0x00A
     - ``CW_UNCORRECTABLE``
     - RO
     - 0
     - codewords marked or with a root miss
   * - 0x00B
     - ``SYMBOLS_CORRECTED``
     - RO
     - 0
     - roots found in codewords that are not marked, root-miss codewords included
   * - 0x00C
     - ``FRAMES_GOOD``
     - RO
     - 0
     - frames queued, aborted frames kept by ``FILTER`` bit 16 included
   * - 0x00D
     - ``FRAMES_DROPPED``
     - RO
     - 0
     - frames seen with capture enabled and not queued (filter, no line, no queue entry)
   * - 0x00E
     - ``FRAMES_ABORTED``
     - RO
     - 0
     - frames ended with abort, capture enabled or not
   * - 0x00F
     - ``CRC_ERRORS``
     - RO
     - 0
     - frames ended by a terminate block of any type, aborted or not, with crc_ok 0, capture
       enabled or not
   * - 0x010
     - ``ORDERED_SETS``
     - RO
     - 0
     - control blocks of type 0x4B with sync header 10
   * - 0x100 + 16t + i
     - ``TERM_VALUE`` t, word i
     - RW
     - 0
     - i = 0 to 7, frame bytes 4i to 4i+3, byte 4i in [7:0]
   * - 0x108 + 16t + i
     - ``TERM_MASK`` t, word i
     - RW
     - 0
     - same layout as the value

Term registers exist for t below ``MATCH_TERMS`` and read 0 above. Each codeword has exactly one
status of clean, corrected, marked or root miss.

Line format
===========

Codeword
--------

A codeword is 136 PHY words of four 10-bit symbols, RS(544,514) over GF(2^10) with primitive
polynomial x^10 + x^3 + 1, alpha = 0x002 and generator roots alpha^0 to alpha^29 (t = 15). A
symbol's bit 0 is its first bit in the stream and its least significant bit. The codeword's first
symbol in time is the coefficient of x^543, and the parity symbols are the last 30. The message is
the first 5,140 bits in stream order, twenty 257b blocks. Words 0 to 127 are message, word 128
holds message in bits [19:0] and parity above, and words 129 to 135 are parity.

After a core reset the first accepted word (timestamp 1) starts a codeword. The lock counts valid
words modulo 136, and a codeword is its first word and the next 135 valid words. The FEC passes
every word slot, valid or not, with a fixed delay of 176 cycles, and ``FEC_LATENCY`` reads 176 for
last and largest. A codeword whose words span more than 137 cycles, whose locator length L exceeds
15, or whose locator degree differs from L is marked. A marked codeword is passed uncorrected and
counted as uncorrectable. In the ECO revision a codeword with L above ``DEG_THRESHOLD`` is also
marked. A codeword that is not marked and whose Chien search finds fewer than L roots leaves
corrected as far as found and is counted as a root miss.

Lock
----

A failure is a mark by the gap, length or degree rule, or a root miss. A threshold mark of the ECO
revision is not a failure in itself, but a threshold-marked codeword whose Chien search finds fewer
than L roots is a root miss for the lock. Its status is marked (FEC status 2). A codeword is good
for the lock when it is not a failure.

In the hunting state the lock slips one valid word (the boundary moves one word later) on each
failure of a codeword decoded with the current alignment, and ignores results of codewords from an
older alignment. It enters the locked state after three consecutive good codewords. Locked, it
slips and returns to hunting only after three consecutive failures, and then raises the
loss-of-lock flag. Sixteen consecutive cycles with ``rx_valid`` low return it to hunting and raise
the loss-of-lock flag, in either state. In the hunting state such a run also restarts the count of
good codewords.

257b blocks
-----------

Bits t[0] to t[256] of each 257b block are taken in stream order. The descrambler runs over bits
t[1] to t[256] of every block, continuing across blocks and codewords, as
out[i] = in[i] xor in[i-39] xor in[i-58] on the received bits. Then the block is transcoded.

.. list-table:: Transcoding
   :header-rows: 1
   :widths: 24 76

   * - descrambled block
     - 66b blocks
   * - t[0] = 1
     - four data blocks, block k payload t[1+64k] upward (64 bits), sync header 01
   * - t[0] = 0, mask t[4:1] not all ones
     - t[1+k] = 1 makes block k data (sync 01), 0 makes it control (sync 10). Bits t[5] to
       t[256] hold the four payloads in order, except that the first control block lacks its bits
       [7:4], which are restored from bits [3:0] (table below)
   * - t[0] = 0, mask 1111
     - four blocks with sync header 00
   * - any block of a marked codeword, or of words outside a codeword
     - sync header 00

.. list-table:: Restored type byte of the first control block
   :header-rows: 1

   * - low nibble
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - A
     - B
     - C
     - D
     - E
     - F
   * - type
     - 0x00
     - 0xE1
     - 0xD2
     - 0x33
     - 0xB4
     - 0x55
     - 0x66
     - 0x87
     - 0x78
     - 0x99
     - 0xAA
     - 0x4B
     - 0xCC
     - 0x2D
     - 0x1E
     - 0xFF

Type 0x00 is invalid. Payload byte j of a 66b block is payload bits [8j+7:8j], and byte 0 of a
control block is its type.

Each 66b block carries the input cycle of the word that holds the first bit of its payload as
carried in the 257b block. That is t[1+64k] for t[0] = 1, and the first of its bits carried in
t[5] to t[256] for t[0] = 0.

Framing
-------

.. list-table:: Blocks seen by the framer
   :header-rows: 1
   :widths: 24 38 38

   * - block
     - no frame open
     - frame open
   * - data (sync 01)
     - ignored
     - 8 frame bytes
   * - 0x1E idle
     - ignored
     - abort, line error
   * - 0x4B ordered set
     - counted
     - counted, abort, line error
   * - 0x78 SOF
     - opens a frame, byte 1 is the SOF code, bytes 2 to 7 are not checked, frame bytes start in
       the next block
     - abort, line error, and a new frame opens
   * - 0x87 terminate T0
     - ignored
     - frame ends, no bytes, byte 1 is the EOF code
   * - 0xCC terminate T4
     - ignored
     - bytes 1 to 4 are the last 4 frame bytes, byte 5 is the EOF code, frame ends
   * - other terminate (0x99, 0xAA, 0xB4, 0xD2, 0xE1, 0xFF)
     - ignored
     - abort, line error
   * - other control type, invalid type, sync 00 or 11
     - ignored
     - abort, line error

A frame is closed with abort reason 1 when its byte count reaches 2,176, even if a terminate
follows at once, and its later bytes are ignored. The loss-of-lock flag closes an open frame with
abort reason 3. It enters the FEC with the word slot, valid or not, that the lock takes in the
cycle of its decision, and travels with that slot. After three failures that is the cycle of the
third failure's status, at the end of that codeword's Chien sweep (about 310 cycles after its
first word). After an invalid run it is the run's sixteenth cycle. An aborted frame keeps the bytes
received so far. Its timestamp is the input cycle carried by its SOF block.

Frame fields and CRC
--------------------

A frame is the FC header (24 bytes), the payload and the CRC (4 bytes). Header fields are read
big-endian from the frame bytes.

.. list-table:: Header fields
   :header-rows: 1

   * - field
     - bytes
     - field
     - bytes
   * - R_CTL
     - 0
     - DF_CTL
     - 13
   * - D_ID
     - 1 to 3
     - SEQ_CNT
     - 14 to 15
   * - CS_CTL
     - 4
     - OX_ID
     - 16 to 17
   * - S_ID
     - 5 to 7
     - RX_ID
     - 18 to 19
   * - TYPE
     - 8
     - PARAM
     - 20 to 23
   * - F_CTL
     - 9 to 11
     - SEQ_ID
     - 12

F_CTL bit 23 is the exchange context (1 for a responder frame), bit 21 first sequence, bit 20 last
sequence and bit 19 end sequence.

crc_ok is 1 when the CRC-32 of bytes 0 to L-5 (the zlib CRC-32) equals the last 4 bytes read as a
little-endian number. It is 0 when L is below 4. It is computed on the stored bytes of every frame,
aborted or not.

Match rule
----------

Term t hits a frame when (B and mask_t) equals (value_t and mask_t), where B is the frame's first
32 bytes as a 256-bit value with byte j in bits [8j+7:8j]. A frame shorter than 32 bytes compares
its missing bytes as zero. Every term word is read in one cycle per frame, when the frame's 32nd
byte or its end reaches the match bank.

Lane capture
============

The lane filter keeps a frame when ``FILTER`` bit 15 is set or (hits and ``FILTER`` [14:0]) is
not zero. An aborted frame is kept only when, in addition, ``FILTER`` bit 16 is set. The decision
is taken at the frame's end. A frame is only seen by capture if ``LANE_CTRL`` bit 0 was set at its
SOF. A frame that the filter rejects, or that finds no free line or queue entry, is dropped whole
and counted in ``FRAMES_DROPPED``.

A lane queues up to 64 frames in up to 256 window lines. A frame leaves the queue when the top
takes its last line, and a line leaves the window when the lane reads it into its output stage,
which holds two lines. The merge holds three lines of each lane. While the merge takes nothing
(``TOP_CTRL`` bit 1 clear, or a stalled host link once the top's buffers are full), a lane
therefore keeps at most 67 frames and 261 lines before it drops frames. Because frames are stored
whole, 67 one-line frames fill it, and so do four frames of 65 lines (260 lines).

.. list-table:: Capture lines of a frame
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - line
     - word 0
     - word 1
     - word 2
     - word 3
   * - 0
     - descriptor word 0
     - descriptor word 1
     - frame bytes 0 to 7
     - frame bytes 8 to 15
   * - n above 0
     - bytes 32n-16 onward
     - next 8 bytes
     - next 8 bytes
     - next 8 bytes

A frame has ceil((16 + L) / 32) lines. The lane writes zero in the lane, tag and tracked fields of
the descriptor, and the top fills them. Bytes after L in the last line are undefined on ``cap_data``
and zero in the record. The lane offers no line of a frame before its descriptor is written, and
offers frames in its own timestamp order.

``cap_watermark`` is the oldest of the head frame's timestamp (complete, not yet fully taken), the
SOF timestamp of a frame open in the framer, and the current count less ``LANE_SOF_LATENCY`` (a
constant of the lane, larger than ``FEC_DELAY``). A frame that capture does not see does not hold
it. The lane never offers a frame older than the watermark it has shown.

Merge
=====

The sources are the four lanes and ``trig_in``, in that source order. A head (timestamp T from
source a) is eligible when for every other source b, T is older than b's watermark, or equal to it
with a before b. The oldest eligible head goes first, ties in source order. With ``TOP_CTRL``
bit 1 clear the merge starts no new record, while register responses continue. The ``trig_in``
source holds up to 8 events not yet placed. An event that finds 8 pending is dropped and gives no
record and no sequencer step.

Exchange table
==============

.. list-table:: Key, 66 bits
   :header-rows: 1
   :widths: 16 42 42

   * - bits
     - originator frame (F_CTL[23] = 0)
     - responder frame (F_CTL[23] = 1)
   * - [65:64]
     - lane
     - lane
   * - [63:40]
     - S_ID
     - D_ID
   * - [39:16]
     - D_ID
     - S_ID
   * - [15:0]
     - OX_ID
     - OX_ID

The set is the XOR of key[8:0], key[17:9], key[26:18], key[35:27], key[44:36], key[53:45],
key[62:54] and {000000, key[65:63]}. The macro is set[0] and the row is set[8:1].

.. list-table:: Row of a set (256 bits)
   :header-rows: 1
   :widths: 30 70

   * - bits
     - content
   * - [85w+84]
     - way w valid (w = 0, 1, 2)
   * - [85w+83 : 85w+18]
     - way w key
   * - [85w+17 : 85w]
     - way w age, count bits [33:16] at its last access
   * - [255]
     - 0

A way's idle time is (count[33:16] less age) modulo 2^18, in units of 65,536 cycles.

Each frame that reaches the top is looked up in merge order, captured or not, unless it is shorter
than 18 bytes or ``TOP_CTRL`` bit 0 is clear. Those frames get tag 0x7FF with tracked 0 and no
lookup.

.. list-table:: Lookup outcome
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - hit (valid and equal key)
     - tag {set, way}, tracked 1, age updated. With F_CTL[20] and F_CTL[19] both set the way is
       invalidated and ``EXCH_CLOSE`` counts
   * - miss, an invalid way in the set
     - the lowest invalid way is written with the key and age, tag {set, way}, ``EXCH_ALLOC``
       counts
   * - miss, set full
     - the way with the largest idle time (ties to the lowest way) is replaced, ``EXCH_ALLOC``
       and ``EXCH_REPLACED`` count
   * - miss of a closing frame
     - tag {set, the way an allocation would choose}, tracked 1, nothing written, no count

The table behaves as if lookups and scrubber slots ran one at a time in the order in which they
enter its pipeline. The scrubber takes one slot every ``SCRUB_INTERVAL`` cycles (counted from its
last slot), visits sets 0 to 511 in turn, and invalidates each way whose idle time exceeds
``AGE_LIMIT``, counting ``EXCH_AGED``. A due slot enters in the first cycle in which no lookup
enters. After a core reset the table is cleared in 256 cycles, during which no lookup or slot runs
and frames wait in the lanes. Tagging stays off while ``TOP_CTRL`` bit 0 is clear, the table keeps
its contents and the scrubber keeps running.

Trigger sequencer
=================

The sequencer has states 0 STAGE0, 1 STAGE1, 2 STAGE2 and 3 TRIGGERED, and sees events in merge
order. An event is a frame (lane l, hits h) or a ``trig_in`` event.

``TRIG_STAGEs`` matches a frame when bit 20 is set, or when lane mask bit l is set and (h and term
mask) is not zero. It matches a ``trig_in`` event when bit 20 or bit 19 is set.

Each event is handled in two steps.

#. State step. When armed and s is below 3, an event that matches ``TRIG_STAGEs`` advances s by
   one. Entering 3 sets fired, gives one pulse on ``trig_out`` and gives a trigger record with
   event 2 and the event's timestamp.
#. Capture decision, for a frame. In mode 0 the frame is captured unless stopped is set. In mode 1
   it is captured when s is 3 and stopped is clear. With ``TRIG_CTRL`` bit 2 set, each frame
   captured in state 3 counts once (the firing frame included), and a captured frame that leaves
   the count at or above ``POST_COUNT`` sets stopped. A ``POST_COUNT`` written at or below the
   count therefore stops capture after the next captured frame. With ``POST_COUNT`` 0, stopped is
   set on entering 3, before the firing frame's decision.

A frame not captured is taken from its lane, discarded and counted in ``FRAMES_NOT_CAPTURED``.
Every ``trig_in`` event gives a trigger record with event 1. A ``trig_in`` event that fires the
sequencer gives its event 1 record and then the event 2 record. Section Record order places the
sequencer-fired record.

.. list-table:: Arming
   :header-rows: 1
   :widths: 40 60

   * - write to ``TRIG_CTRL``
     - effect
   * - arm from 0 to 1
     - state 0, fired, stopped and the count cleared
   * - arm from 1 to 0
     - state held at 0, nothing evaluated, fired and stopped kept
   * - arm 1 while armed
     - no change of state

Stopped is cleared only by arming from 0 to 1 or by a core reset.

Timestamps
==========

Let E_1 be the first ``clk_core`` edge at which the top samples ``rst_core_n`` high, with the pin
changing away from edges. A word driven on ``rx_data`` between E_k and E_k+1 has timestamp k - 2
modulo 2^48, and so has a level change of ``trig_in`` driven in that cycle. A frame's timestamp is
that of the word holding the first bit of its SOF block. A timestamp A is older than B when
(A - B) modulo 2^48 has bit 47 set.

The first word a lane can accept after a core reset is the one with timestamp 1, and earlier words
are ignored. ``trig_in`` is sampled from timestamp 0, and a level that is already high then is not
an event. The first possible event is a rising change at timestamp 1.

A preset packet (op 2) sets every count to P = {data[31:0], 0x0000}. The top reads P in the cycle
after it launches the preset flit, and each lane loads the value that keeps all counts equal when
the flit passes it. Send a preset only with capture disabled on every lane and every record
received. Otherwise frames in flight can carry either count, can leave out of order, and a queued
frame can be held until the count reaches its timestamp or a core reset. A preset also changes the
idle time of every open exchange. The exact cycle of the change depends on the crossing, so you
find the new count from the timestamp of a ``trig_in`` event.

Resets
======

Each reset pin must stay low for at least 24 ns with both clocks running. No port takes a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - port or state
     - ``rst_core_n`` alone
     - ``rst_host_n`` alone
   * - ``hin_ready``
     - 0
     - 0
   * - ``hout_valid``
     - host side finishes a cut record with zero words and an abort record
     - 0
   * - packets taken, not executed
     - lost. A read on the ring may give no response
     - lost. A read on the ring gives at most one response, after the reset
   * - records in the host FIFO
     - lost
     - lost, and the core side discards the rest of the record it was writing
   * - records after the reset
     - start at a record boundary
     - start at a record boundary and continue merge order after one gap
   * - registers and counters
     - reset values
     - unchanged (``HOST_STATUS`` counts the reset)
   * - lanes, windows, lock, table, trigger
     - reset, lanes hunt, table cleared after release
     - unchanged, frames that find no room are dropped and counted
   * - timestamps
     - origin restarts
     - unchanged
   * - ``trig_out``
     - 0
     - unchanged

With both resets together everything is reset and nothing is added to the stream. ``hin_ready``
rises within 8 ``clk_host`` cycles after the later of the two pins rises. A packet offered in that
first cycle is taken and executed. The first beat after a host reset starts with a record.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - two frames with equal timestamps
     - source order, lane 0 first, ``trig_in`` last
   * - back-to-back lookups on one set (any lanes)
     - the result of serial execution in merge order, for example allocate and then hit
   * - scrubber slot and lookup on one set
     - serial in pipeline order, which is free. Either outcome of a way that ages out near its hit
       is correct
   * - close followed by a frame of the same key
     - the second frame misses and allocates
   * - register write and a frame, codeword or event using that setting
     - each unit sees the whole old or the whole new value (below)
   * - several writes that change one term
     - a frame matched between them sees some words new and some old
   * - register read and a counter update at the same edge
     - the read returns the value before the update
   * - write to a counter or read-only field
     - ignored, the count is unaffected
   * - register response and records
     - response at any record boundary after its packet was taken
   * - preset during traffic
     - as in section Timestamps
   * - ``trig_in`` events faster than the merge places them
     - up to 8 pending, later ones dropped
   * - ``hin`` packet in the first cycle after a reset
     - taken when ``hin_ready`` first rises, executed normally
   * - core reset during a record on ``hout``
     - zero words to the record's length, then an abort record
   * - host reset during a record
     - records after the reset are whole, one run of records is lost

A setting is read once per unit at a fixed point. Capture enable is read at the frame's SOF, term
words at its match point, ``FILTER`` at its end, ``DEG_THRESHOLD`` at the end of the codeword's
locator run, tagging enable at the frame's lookup, merge enable when a record is selected, trigger
settings at the event's evaluation and ``AGE_LIMIT`` at the scrubber slot. To verify a write W,
treat a unit as old when its record left ``hout`` before W's packet was taken (for a frame,
codeword or ``trig_in`` event without a record, when its end, or the event, reached the block's
input 1,024 core cycles before that, with ``hout_ready`` and ``rst_host_n`` high and ``TOP_CTRL``
bit 1 set in every cycle since the core reset). Treat it as new when its SOF (or a codeword's
first word, or the event) reached the block's input after the response to a later read left
``hout``. Any unit between may see either value, and once one event of the trigger sequencer sees
a new value every later one does.
