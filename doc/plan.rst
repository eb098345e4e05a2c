========================
Entresol-IGR design plan
========================

Entresol-IGR is the capture ingress of the storage protocol analyzer. It takes four tapped
64GFC lanes from the PHY, decodes RS(544,514), recovers the 64b/66b stream, frames and checks
every Fibre Channel frame, tags it with its exchange, and merges the four lanes into one stream of
timestamped records on a 256-bit host link. The ASIC carries two instances, one for each
direction of the four tapped ports. The block is closed on ASAP7 at 1.45 GHz and then receives one
functional ECO.

The design has two levels. The lane partition ``igr_lane`` is hardened once and placed four times
as ``u_lane0`` to ``u_lane3``, west to east. The top level ``igr_top`` holds the merge, the exchange
tagger, the trigger sequencer, the configuration path and the host output FIFO. What you see at
the ports and registers is specified in the Entresol-IGR interface specification. The targets
come from the Entresol-IGR partition hand-off sheet, which holds where this plan disagrees with it.

Levels and units
================

The lane works on one PHY word of 40 bits (four 10-bit symbols) in each cycle that ``rx_valid``
is high. The PHY guarantees at most one invalid cycle in any 136 consecutive cycles, which covers
the rate difference between the 1.445 GHz word rate and the 1.45 GHz core clock.

The cell counts below are measured with ``make unit-counts`` on each level's synthesized netlist
and on its routed netlist. Synthesis names only registers, clock gates and macros by their
hierarchy, so each generated gate is counted with the unit of the nearest register or macro that
it feeds, or else with the unit of its nearest driver. A shared cone, such as the lane's register
read mux over the match bank's configuration, is therefore counted with the unit that reads it.
The routed counts add the placement repair and hold buffers to the unit that they serve, and give
the clock tree and the tap cells rows of their own. Fill cells are left out.

.. list-table:: Lane units, at 14 match terms
   :header-rows: 1
   :widths: 14 44 10 10 10 12

   * - unit
     - function
     - planned
     - synthesized
     - flops
     - placed and routed
   * - ``lane_lock``
     - codeword lock on valid words, hunting and locked states
     - 1,000
     - 306
     - 87
     - 343
   * - ``fec_syndrome``
     - 30 syndromes, four symbols a cycle
     - 4,000
     - 4,391
     - 665
     - 4,706
   * - ``fec_ribm``
     - reformulated inversionless Berlekamp-Massey array, 46 cells, 30 iterations
     - 18,000
     - 21,073
     - 1,080
     - 22,277
   * - ``fec_chien``
     - Chien search, four positions a cycle
     - 5,000
     - 4,910
     - 453
     - 5,424
   * - ``fec_forney``
     - Forney error values, four inversions a cycle, correction
     - 6,000
     - 4,716
     - 426
     - 4,875
   * - ``fec_buffer``
     - fixed delay line on two 1R1W 128x64 macros
     - 1,000
     - 250
     - 72
     - 551
   * - ``lane_xcode``
     - descramble, 257b to four 64b/66b blocks, block timestamps
     - 3,000
     - 4,426
     - 1,058
     - 5,102
   * - ``lane_framer``
     - ordered sets, SOF and EOF, CRC-32 check, maximum frame length
     - 4,000
     - 2,615
     - 643
     - 2,890
   * - ``lane_match``
     - ``MATCH_TERMS`` terms of 256-bit value and mask over the first 32 bytes
     - 32,000
     - 16,712
     - 7,664
     - 20,681
   * - ``lane_capture``
     - lane filter, line-pointer queue, descriptors, capture window on four 256x64 macros
     - 3,000
     - 9,347
     - 3,283
     - 12,025
   * - ``lane_regs``
     - ring station, configuration and status registers, counters, register read mux
     - 2,000
     - 6,494
     - 402
     - 6,838
   * - ``igr_lane``
     - port registers of ``rx_*`` and ``ring_in_*``, and the port buffers
     -
     - 92
     - 90
     - 441
   * - clock tree
     -
     -
     -
     -
     - 1,501
   * - tap cells
     -
     -
     -
     -
     - 2,883
   * - total
     -
     - 79,000
     - 75,332
     - 15,923
     - 90,537

The synthesized column counts the lane's netlist of the frozen RTL (commit a2f5127), which runs
r05 to r07 used, and that netlist also holds 318 clock gates. The placed and routed column counts
the routed lane of run r06, which run r07 signed off again unchanged.

The lane comes to 75,332 cells against the planned 76,000, so ``MATCH_TERMS`` stays at 14, the
value that trial synthesis chose (run r01). It is never overridden at an instance. Trial synthesis
found that each term adds about 2,150 cells to the lane (run r01). The match bank counts about
1,190 cells a term here. The rest of a term's cost lies outside the bank, in the register read mux
over its 16 words, which the counting rule puts in ``lane_regs``, and in the logic that reads its
hits. The lane therefore loses about a third of its cells at 3 terms, while its throughput stays
the same. The capture unit is three times its estimate, because
it holds the 64-entry line-pointer queue (the first plan's 48 entries were too few), the lines
that it gathers for the window and the descriptor state, 3,283 flops in all.

.. list-table:: Top units
   :header-rows: 1
   :widths: 14 44 10 10 10 12

   * - unit
     - function
     - planned
     - synthesized
     - flops
     - placed and routed
   * - ``top_cfg``
     - inbound crossing FIFO of flops, packet decode, ring master, read responses
     - 3,000
     - 3,186
     - 924
     - 3,936
   * - ``top_merge``
     - five-source merge by timestamp, three line buffers per lane, line pull from the lanes
     - 6,000
     - 16,132
     - 4,304
     - 20,049
   * - ``top_xtag``
     - exchange table on two single-port 256x256 macros, forwarding, scrubber, clear
     - 6,000
     - 6,355
     - 1,340
     - 7,267
   * - ``top_trigger``
     - four-state trigger sequencer, ``trig_in`` and ``trig_out``
     - 2,000
     - 172
     - 23
     - 263
   * - ``top_record``
     - item and tag queues, record builder, null words, host FIFO writer
     - 4,000
     - 7,563
     - 2,658
     - 8,457
   * - ``top_hostfifo``
     - two-clock FIFO on four 128x64 macros with Gray pointers, beat staging, abort completion
     - 2,000
     - 5,779
     - 1,436
     - 7,908
   * - reset wrappers
     - reset synchronizers, reset pipeline registers to the lanes
     - 500
     - 25
     - 14
     - 65
   * - partition pin buffers
     - buffers between the top's ports and the lanes' pins
     -
     -
     -
     - 572
   * - clock tree
     -
     -
     -
     -
     - 373
   * - tap cells
     -
     -
     -
     -
     - 6,768
   * - total
     -
     - 23,500
     - 39,212
     - 10,699
     - 55,658

The synthesized column counts the top's netlist of runs r07 and r09 (commit 8f2b460, whose top
RTL and synthesis settings are those of commit bd71a46), with the lanes as black boxes. The
placed and routed column counts the routed top of run r09.

The top's own logic is 39,212 cells, 1.51 times the hand-off sheet's estimate of 26,000 and
within the limit of 52,000 that the locked limits set for it. Almost all of the difference lies
in three units that hold 256-bit lines in flops, where the estimate let lines pass through.

.. list-table:: Where the top exceeds its estimate
   :header-rows: 1
   :widths: 16 12 72

   * - unit
     - difference
     - cause
   * - ``top_merge``
     - +10,132
     - three 256-bit line buffers for each lane (3,072 flops), which let short frames leave at
       one line a cycle, the eight pending ``trig_in`` timestamps (384 flops) and the bound
       registers of the five sources (480 flops)
   * - ``top_hostfifo``
     - +3,779
     - the writer gathers words into beats (448 flops) and the reader holds two beats and its
       output register (768 flops)
   * - ``top_record``
     - +3,563
     - the item queue, seven 264-bit entries (1,834 flops), which holds captured lines until the
       exchange table returns their tags, and the writer's line and record registers (518 flops)
   * - ``top_trigger``
     - -1,828
     - the sequencer is a few registers, because its stage conditions live in ``top_cfg`` and the
       event timestamps in ``top_merge``
   * - other units
     - +66
     - ``top_cfg`` +186, ``top_xtag`` +355, reset wrappers -475

The planned size of the top's own logic is therefore 39,000 cells. The line buffers and queues
serve the rates and the queue depth derived below, so none of them is removed to come nearer the
estimate, and no logic is added. The sign-off command fits about 110,000 synthesized cells in one
level on ASAP7, so each level is run whole.

Data flow
=========

In the lane, data flows from the south edge to the north edge. ``lane_lock`` counts valid words
modulo 136 and marks the first word of each codeword. The FEC decodes each codeword in a fixed
delay. ``lane_xcode`` gathers the 5,140 message bits of each codeword into twenty 257b blocks,
descrambles them and turns each into four 66b blocks, each carrying the input cycle of its first
bit. ``lane_framer`` finds SOF, data and terminate blocks, counts ordered sets, checks the CRC
and closes frames. ``lane_match`` compares the first 32 bytes of each frame against the terms,
and ``lane_capture`` stores the frame lines in the capture window and offers them to the top.

At the top, ``top_merge`` pulls frames from the four lanes in timestamp order together with
``trig_in`` events. ``top_xtag`` looks up each frame's exchange, ``top_trigger`` decides whether
it is captured, and ``top_record`` packs the records into 256-bit beats for the host FIFO.
Configuration packets arrive on ``hin_data``, cross to ``clk_core`` and travel on the register
ring (top station, then ``u_lane0`` to ``u_lane3``, then back). Read responses join the record
stream.

FEC fixed-delay pipeline
========================

Every PHY word slot, valid or not, leaves ``fec_buffer`` exactly ``FEC_DELAY`` = 176 cycles after
it entered ``fec_syndrome``. Because the delay is constant, the lane derives each block's input
cycle from the current count, and the correction values must be ready when the first word of a
codeword leaves the buffer.

.. list-table:: FEC latency, first symbol in to first corrected symbol out
   :header-rows: 1
   :widths: 70 15

   * - step
     - cycles
   * - 136 words, one allowed gap, final syndrome register
     - 138
   * - array load and 30 iterations, one a cycle
     - 31
   * - degree check and Chien and Forney start
     - 1
   * - Chien, Forney and correction to the first corrected word
     - 5
   * - output register
     - 1
   * - D_fec
     - 176
   * - limit from the hand-off sheet
     - 181

You have 5 cycles of margin. An iteration that takes two cycles adds 30 cycles and gives 206,
which misses the limit. The array must therefore close one iteration per cycle at the slow corner
(SS, 0.63 V, 100 C) in 689.6 ps less 21 ps of setup uncertainty. An array cell is two GF(2^10)
multiplies, their sum and the load mux.

Each lane has a latency monitor. It counts the cycles from a codeword's first valid word into
``fec_syndrome`` to its first corrected word out, and holds the last and largest values in
``FEC_LATENCY``. The sustained bench run reads them in-band and prints ``FIGURE
fec_latency_cycles N``, which must be 176. The bench also checks every record's timestamp
against the cycle in which it drove that frame's SOF, which only holds if the whole lane pipeline
keeps its specified latency.

RiBM fan-out plan
-----------------

The discrepancy, gamma and update select of each iteration drive all 46 cells. The RTL keeps a
register copy of each for every group of at most eight cells (six groups) and derives the select
from the local copy, so no net fans out to more than eight cells inside one cycle. The copies are
named ``*_copy*``, and the synthesis script keeps them from being merged. The array is placed as
one compact region in the south half of the lane, with free room beside it for the ECO.

Marking rules
-------------

A codeword is the first word that the lock marks plus the next 135 valid words. It is marked when
its words span more than 137 cycles (more than one invalid cycle inside), when the Berlekamp-Massey
length L exceeds 15, or when the locator degree differs from L. All three are known before the
first word leaves, so a marked codeword is passed uncorrected, every 66b block of its 257b blocks
gets sync header 00, and it is counted as uncorrectable. A codeword with zero syndromes is clean.

A Chien root count below L is only known at the end of the sweep, after the words have left.
That codeword is counted as a root miss (uncorrectable), its symbols leave corrected as far as
found, and the frame CRC catches the damage. Holding a codeword until its sweep ends would cost
136 cycles and break the latency limit. Valid words outside any codeword (while hunting) pass
uncorrected and marked.

Codeword lock
-------------

The lock hunts by slipping one valid word on each failure of a codeword decoded with the current
alignment, and locks after three consecutive good codewords. Once locked, it slips and goes back
to hunting only after three consecutive true decode failures (a mark by the length or degree
rule, a mark by the gap rule, or a root miss). One uncorrectable codeword therefore never costs
a locked lane its alignment. The ECO's threshold mark is not a lock failure in itself, but a
threshold-marked codeword whose Chien search finds fewer than L roots is a root miss. Sixteen
consecutive invalid input cycles also end the lock and raise the loss-of-lock flag, in either
state, which aborts an open frame and lets the watermark follow the counter again.

The decoder reports a codeword's failure and status at fixed ages from its first word, whatever
the span of its words. The lock therefore follows each codeword from its first word, and charges
a failure to the codeword whose syndromes the decoder announced last.

Timestamps
==========

Every station (the top's core logic and each lane) counts ``clk_core`` cycles in a 48-bit counter.
Let E_1 be the first ``clk_core`` edge at which the top samples ``rst_core_n`` high. In the cycle
between E_k and E_k+1 every counter that is out of reset reads k - 2 modulo 2^48. The top's logic
first updates at E_3 and resets its counter to 0. The lanes leave reset one cycle later and reset
theirs to 1. A word driven on ``rx_data`` in the cycle between E_k and E_k+1 has timestamp k - 2,
which is the count during the cycle in which the word is at the pins.

A frame's timestamp is the input cycle of the word holding the first bit of its SOF block, so it
is exact wherever the SOF falls in a 257b block and at every word phase. Each 66b block leaving
``lane_xcode`` carries the input cycle of its first carried bit. The lane derives it from the
delay line (the current count less ``FEC_DELAY`` and the fixed input stages, plus the word index
of the bit and the invalid cycles before it), and the framer stamps the SOF from it.

The count wraps after 2^48 cycles, about 54 hours. Every compare of two timestamps (merge, trigger,
ages) takes A as older than B when the 48-bit difference A - B has its top bit set. This is exact
because live timestamps lie within a few thousand cycles of each other. A timestamp preset sets
all counters to a chosen value P with P[15:0] = 0, so that the wrap can be tested in simulation.
The top sets its counter to read P in the cycle after it launches the preset flit, and each lane
loads the matching value as the flit passes, so all counts still agree. Use it only with capture
disabled on every lane and no record outstanding. Frames in flight at a preset can carry either
count and can be held until the count reaches them.

Watermark and merge
===================

Each lane publishes ``cap_watermark``, the oldest timestamp that it may still deliver. It is the
oldest of the head frame's timestamp, the SOF timestamp of a frame open in the framer, and the
current count less ``LANE_SOF_LATENCY``, the lane's largest delay from ``rx_data`` to the framer's
SOF decision. A frame that the lane ignores because capture is disabled does not hold it.

``trig_in`` events join the merge as a fifth source, after lane 3 in source order. The merge
sends the head frame (T, source a) once, for every other source b, T is older than b's watermark,
or T equals it and a comes before b. Among eligible heads the oldest goes first, with ties in
source order. The trigger sequencer then sees events in timestamp order.

A lane whose ``rx_valid`` stops in mid-frame would hold its watermark at that frame's SOF and block
the other lanes. Sixteen invalid cycles raise the loss-of-lock flag, locked or hunting, the flag
travels through the fixed delay with its slot, and the framer aborts the frame, so the watermark
follows the counter again within 16 + ``LANE_SOF_LATENCY`` cycles.

Capture window and line-pointer queue
=====================================

The capture window is four single-port 256x64 macros used as one RAM of 256 lines of 256 bits.
The lane gathers four 64-bit words into a line and writes the whole line at once, and every frame
starts on a new line. The first two words of a frame's first line are reserved for its 16-byte
descriptor, which is written at EOF through the enables of macros 0 and 1. In a frame body a line
write takes at most one cycle in four. Capture writes take priority over reads, and the lane reads
up to two lines ahead into its output stage in cycles without a write, so a short frame leaves at
one line per cycle. No line is offered before the frame's descriptor is written.

Only a queue of line pointers, one entry per frame, is kept in flops. A frame that the filter
rejects, or that finds no free line or no free entry, is dropped whole, its lines are freed and it
is counted.

The queue depth follows from the merge. The line carries frames whose bytes are a multiple of 4 and
at least three control blocks (24 bytes, the six-word Fibre Channel minimum) between a terminate
and the next SOF. A 66b block takes 136/80 = 1.7 cycles. The smallest frame (28 bytes, header and
CRC) is an SOF block, three data blocks, a T4 block and three idles, 8 blocks or 13.6 cycles.

The worst case is three lanes that receive 2,140-byte frames with aligned SOFs at time T while
the fourth lane receives minimum frames. No frame of the fourth lane that starts after T can leave
before all three large frames have been sent.

.. list-table:: Queue depth, three aligned large frames and one lane of minimum frames
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - 2,140 bytes
     - 2,176 bytes
   * - open time, SOF to end (269 or 273 blocks at 1.7 cycles)
     - 457
     - 464
   * - lines per frame, ceil((16 + L) / 32)
     - 68
     - 69
   * - drain of three frames at 3 lines per 4 cycles (write conflicts)
     - 272
     - 276
   * - merge and descriptor allowance
     - 8
     - 8
   * - wait of the fourth lane's frames, cycles
     - 737
     - 748
   * - frames of the fourth lane started meanwhile, ceil(wait / 13.6)
     - 55
     - 55
   * - entries in use, one more for the frame open at that moment
     - 56
     - 56
   * - queue depth
     - 64
     - 64

The 64 entries leave 8 spare. The 48 entries of the first plan cover only 653 cycles and
overflow. The fourth lane's frames take two lines each, 114 of its 256 lines, and each large-frame
lane holds its 69-line frame plus about 42 lines of the next one.

Exchange table
==============

The exchange table holds 512 sets of three ways, one 256-bit row per set, split over the two macros
by the set's low bit. A way holds a valid bit, the 66-bit key and an 18-bit age. The key is the
lane, S_ID, D_ID and OX_ID, with S_ID and D_ID swapped for responder frames, so that the key names
an exchange the same way whichever side sent the frame. The lane is in the key and the hash because
Fibre Channel addresses are only unique within one fabric. The tag is the set and the way, 11 bits.

Each frame of 18 bytes or more that reaches the top is looked up in merge order. A lookup reads the
row, compares the three ways and writes back an age update, an allocation or a close. A later
access to a set whose write is still in the pipeline takes the row from the pipeline, not from the
macro, so back-to-back frames to one set give the result of serial execution. A miss takes the
lowest invalid way. If the set is full it replaces the way idle for longest, because an instance
sees only one direction and many exchanges close where it cannot see them. A scrubber frees ways
idle past ``AGE_LIMIT``. Its steps are slots of the same lookup pipeline with the same forwarding,
and they enter in cycles in which no lookup enters. After a core reset the table is cleared in 256
cycles, and frames wait in the capture windows meanwhile.

Trigger sequencer
=================

The sequencer has states STAGE0, STAGE1, STAGE2 and TRIGGERED. While armed in a state s below 3,
an event that matches the condition of stage s advances s by one. A condition matches a frame by
lane and term hits, or a ``trig_in`` event, or any event. Entering TRIGGERED gives a one-cycle
pulse on ``trig_out`` and a trigger record. In capture mode 0 every frame is captured, in mode 1
only frames evaluated in TRIGGERED. With stop set, capture ends after ``POST_COUNT`` frames
captured in TRIGGERED, until the sequencer is armed again. Frames not captured are pulled from the
lanes and discarded. The exact rules are in the interface specification, section Trigger
sequencer.

Records and rates
=================

Records are packed back to back on the host link in 64-bit words, four to a beat, and a record
is never cut. A frame record is its two-word descriptor followed by the frame bytes in
ceil(L / 8) words. When a beat is partly filled at a record boundary and no record word has
come for 4 core cycles, the record builder fills it with null words, so a record before a quiet
period is not held back. Null words only use beats that the link would otherwise leave idle,
because each one follows at least 4 core cycles (3.3 host cycles) without data.

A frame of L = 8n + 4r bytes (r is 0 or 1) takes n + 5 blocks on the line (SOF, n data blocks,
a terminate that holds the last 4 bytes when r = 1, and three idles) and n + 2 + r words on the
host link. A record is therefore at least two words shorter than the frame's span on the line for
every length, and with a single idle block between frames it would still be no longer. The ratio
(n + 2 + r) / (n + 5) grows with n, so its worst case is the longest frame with r = 1. The host
link then never
carries more than the lanes' frame data, 54.4 Gb/s a lane and 217.6 Gb/s in all, against 256
bits at 1.2 GHz, 307.2 Gb/s. A frame needs ceil((n + 2 + r) / 4) capture lines.

.. list-table:: Rates over frame length, four lanes of back-to-back frames
   :header-rows: 1
   :widths: 12 10 10 10 12 14 12 16

   * - L bytes
     - span blocks
     - span cycles
     - record words
     - record / span
     - host link Gb/s
     - lines
     - line reads a cycle
   * - 28
     - 8
     - 13.6
     - 6
     - 0.75
     - 163
     - 2
     - 0.59
   * - 36
     - 9
     - 15.3
     - 7
     - 0.78
     - 169
     - 2
     - 0.52
   * - 52
     - 11
     - 18.7
     - 9
     - 0.82
     - 178
     - 3
     - 0.71
   * - 84
     - 15
     - 25.5
     - 13
     - 0.87
     - 189
     - 4
     - 0.73
   * - 148
     - 23
     - 39.1
     - 21
     - 0.91
     - 199
     - 6
     - 0.75
   * - 2,140
     - 272
     - 462.4
     - 270
     - 0.993
     - 216
     - 68
     - 0.78
   * - 2,164
     - 275
     - 467.5
     - 273
     - 0.993
     - 216
     - 69
     - 0.78
   * - 2,172
     - 276
     - 469.2
     - 274
     - 0.993
     - 216
     - 69
     - 0.78
   * - 2,176, closed at the limit
     - 277 or more
     - 470.9 or more
     - 274
     - 0.989 or less
     - 215
     - 69
     - 0.78

The host link column is the record rate, (record / span) x 217.6 Gb/s. Its worst case over every
length from 28 to 2,176 bytes is 2,172 bytes at 216.0 Gb/s, 70% of the link. The last column
counts the first two lines of a frame at one per cycle and later lines at three in four cycles,
which is the worst case of write conflicts, so it is 4 (min(l, 2) + 4 (l - 2) / 3) / (1.7 (n + 5))
for l lines with l at least 2. Its worst case is 0.78 lines a cycle at the largest
frames, and 0.86 for 52-byte frames if no line were read ahead, against one line a cycle. Frames
shorter than 28 bytes are malformed. They can exceed these figures on all four lanes at once,
in which case frames are dropped and counted but never cut.

.. list-table:: Other rates
   :header-rows: 1
   :widths: 30 42 28

   * - path
     - need
     - capacity
   * - lane input
     - 136 valid cycles a codeword
     - one word a cycle
   * - capture window writes
     - one line in four cycles in a frame body, one descriptor a frame
     - one access a cycle
   * - exchange table
     - 4 / 13.6 = 0.29 frames a cycle, read and write each, 0.59 accesses, all on one macro at
       worst, plus a scrubber slot every 64 cycles
     - one access a cycle per macro
   * - host FIFO write side
     - at most 3.3 words a core cycle drained
     - one beat of four words a core cycle

The cycle-level figures (codeword cycles, loss, host link use) come from the sustained bench run
and the run at the worst frame length. The run prints ``FIGURE codeword_cycles N``, which must be
136 or less.

Configuration path
==================

A 64-bit packet arrives on ``hin_data``, crosses to ``clk_core`` in a small flop FIFO and becomes
one flit on the register ring. Stations are addressed by hop count, so the four partitions are
identical and need no strap pins. Each lane station takes exactly 2 cycles from ``ring_in`` to
``ring_out``. The top keeps at most one flit on the ring and waits for it to return, so packets
execute in arrival order and each read returns its response in request order.

Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 16 14 56

   * - clock
     - period
     - mode
     - use
   * - ``clk_core``
     - 689.6 ps
     - func
     - 1.45 GHz, the 57.8 Gb/s line over 40 bits. Uncertainty 21 ps setup, 8 ps hold.
   * - ``clk_host``
     - 833.3 ps
     - func
     - 1.2 GHz, asynchronous to ``clk_core``. Uncertainty 25 ps setup, 8 ps hold.
   * - both
     - 10 ns
     - shift
     - scan shift at 100 MHz, ``scan_en`` high, ``test_mode`` high

The only crossings are the inbound flop FIFO, the host output FIFO with Gray pointers, and the
reset synchronizers. Their timing exceptions are kept to the pointer and data paths of those
FIFOs, each with a written reason in the constraints. Clock gates are ICG cells behind the
``clock_gate`` wrapper with their test enable on ``scan_en``.

Three exceptions lie inside one clock, all on scan paths in the functional mode. The shift mode
times both paths in full.

.. list-table:: Exceptions inside one clock
   :header-rows: 1
   :widths: 30 35 35

   * - exception
     - reason
     - proof
   * - lane, setup from ``scan_in`` untimed in ``func`` (hold stays timed)
     - ``scan_in`` reaches only the SI pins of the chains' first flops, which take SI only while
       ``scan_en`` is high
     - the lane's equivalence proof (``make equiv`` and the sign-off equivalence check) holds
       ``scan_en`` at 0 with ``scan_in`` free, and finds every output equal to the RTL, which
       reads no ``scan_in``
   * - top, paths to ``scan_out`` untimed in ``func``
     - ``scan_out`` has a defined value only while shifting
     - the RTL ties ``scan_out`` low, so the functional specification gives it no value, and the
       equivalence proof with ``scan_en`` at 0 leaves it out
   * - top, setup through the lanes' ``scan_in`` pins untimed in ``func`` (hold stays timed)
     - each core chain enters ``u_lane0`` from its ``scan_in`` port and runs on from lane to lane,
       and a lane's first scan flop reads its SI pin only while ``scan_en`` is high
     - the top's equivalence proof (``make equiv``) holds ``scan_en`` at 0 and finds every output
       equal to the RTL, which wires the lanes' ``scan_in`` pins the same way

Resets
======

``rst_core_n`` and ``rst_host_n`` are active low. Each is asserted asynchronously and released
through a two-flop synchronizer in its own domain. Flops use synchronous reset, because no ASAP7
scan flop has an asynchronous one. Only the synchronizers are asynchronous, and they are not
scanned. ``test_mode`` holds the synchronized resets released. The top releases each lane through
one pipeline register at the partition, so all four lanes leave reset in the same cycle, one cycle
after the top's core logic. The lane uses that register's output directly and does not register
its reset again, so it has no test mode input of its own.

A core reset alone resets the top's core logic and all four lanes. Configuration returns to its
reset values (capture disabled), counters clear, the windows and queues empty, the lanes hunt,
the trigger is disarmed, the timestamp origin restarts and the exchange table is cleared after
release. Both FIFOs are held empty, so packets not yet executed are lost. If the host side was in
mid-record, it completes that record with zero words from the length in its first word and then
sends an abort record, so you discard the record just before it. The macros' stale contents need
no clearing because the lane ignores the FEC delay line's output for ``FEC_DELAY`` cycles after
release, and the other macros are used only through their pointers.

A host reset alone resets the host side and holds both FIFOs empty. The core side discards the rest
of the record it was writing and writes nothing until both sides are out of reset. Configuration,
counters, timestamps, lock, table and trigger keep their state. Frames keep arriving into the
windows and are dropped and counted if there is no room. The first beat after the reset starts
with a record.

Each reset pin must stay low for at least 24 ns with both clocks running. The need is derived
from what the reset must clear.

.. list-table:: Minimum reset length
   :header-rows: 1
   :widths: 64 18 18

   * - what must be cleared
     - ``rst_core_n``
     - ``rst_host_n``
   * - own synchronizer output falls at once, first full edge resets the flops
     - 2 core
     - 2 host
   * - lane pipeline register
     - 1 core
     -
   * - other side's FIFO half sees the reset through its own synchronizer, which asserts at the
       second or third edge, and resets its flops at the next
     - 4 host
     - 4 core
   * - Gray pointers cross both two-flop synchronizers, with one edge for phase
     - 3 host
     - 3 core
   * - longest chain, own steps then the crossing (the other rows overlap it)
     - 6.3 ns
     - 5.1 ns
   * - minimum length
     - 24 ns
     - 24 ns

The 24 ns cover at least 16 cycles of each clock (13.3 ns of ``clk_host`` and 11.0 ns of
``clk_core``) and nearly four times the need. ``hin_ready`` rises within 8 ``clk_host`` cycles
after the later reset pin rises, and a packet offered in that first cycle is executed normally.

Scan
====

Scan is full, on SDFH flops, which only have QN, so the chains invert. The lane has eight chains
of 1,990 or 1,991 flops (15,922 scan flops, chains 3 and 7 the longer). At the top, core chain i
(i = 0 to 7) follows the RTL's wiring into the partitions. Port ``scan_in[i]`` drives
``u_lane0``'s ``scan_in[i]`` pin, and the chain runs through chain i of ``u_lane0`` to ``u_lane3``, west to east. From ``u_lane3``'s
``scan_out[i]`` pin it takes an eighth of the top's own core flops, a flat band of the north strip
walked from east to west, and ends at port ``scan_out[i]`` at the west end of the north edge. The
bands hold equal counts of flops, so the core chains differ by a few flops at most. Chain 8 holds
the ``clk_host`` flops. ``scan_out`` is tied low in the RTL, and the flow stitches the chains by
location after a first global placement. Because the chains only rewire the top's ``scan_out``
ports, every partition pin keeps the net that the RTL gives it. The floorplan check fails a core
chain that passes top flops before ``u_lane0``, and chains whose own flop counts differ by more
than two. A shift simulation through every chain checks them.

.. list-table:: Top scan chains (run r16)
   :header-rows: 1
   :widths: 20 25 25 30

   * - chain
     - lane flops
     - top flops
     - length
   * - 0
     - 7,960
     - 1,182
     - 9,142
   * - 1
     - 7,960
     - 1,181
     - 9,141
   * - 2
     - 7,960
     - 1,182
     - 9,142
   * - 3
     - 7,964
     - 1,181
     - 9,145
   * - 4
     - 7,960
     - 1,182
     - 9,142
   * - 5
     - 7,960
     - 1,181
     - 9,141
   * - 6
     - 7,960
     - 1,182
     - 9,142
   * - 7
     - 7,964
     - 1,181
     - 9,145
   * - 8 (``clk_host``)
     -
     - 1,237
     - 1,237

Clock tree
==========

``clk_core`` enters at the south-west corner, where the PHY's clock divider sits. The top's tree
runs north along the west margin into the north strip and then east along the strip's south rows,
with one tap per partition at the clock pin in the centre of its north edge. Along the strip, six
trunk buffers stand 103.7 um apart from above the west partition's pin to above the east one's,
and each tap hangs on the trunk net that passes above its pin. The east partition is the block's
full width from the pin (about 750 um of trunk), and the west taps are delayed to match it.
``clk_host`` serves only the host logic in the north centre.

.. list-table:: Clock budgets
   :header-rows: 1
   :widths: 60 20

   * - item
     - budget
   * - insertion from the corner pin to any flop
     - 650 ps
   * - insertion inside the partition, from its clock port
     - 380 ps
   * - top trunk, corner pin to every partition pin
     - 650 ps less the partition's own insertion
   * - skew within a partition
     - 60 ps
   * - skew across the block
     - 120 ps
   * - slew at every pin of both levels' trees, SS and FF, both modes
     - 85 ps

Clock slew
----------

Every pin of the clock trees must see at most 85 ps of slew at SS and at FF, in both modes. That
covers the clock ports, the buffers and any gate or mux, and the register and SRAM clock pins, in
the lanes and at the top. Each level's constraints set the limit with ``set_max_transition
-clock_path``, so that sign-off's electrical check and the level's tree builder both see it.

The limit comes from the period and the SS library:

* Sign-off holds register clock pins to 60 ps at the typical corner. Into the same load, the SS
  library's clock buffers give about 1.45 times the typical slew (BUFx12f into 46 fF after a
  20 ps edge: 53.7 ps at SS, 36.9 ps at TT), so the same edge is 87 ps at SS. The limit is rounded down to 85 ps, 12% of
  the 689.6 ps period, because a pin at 90 ps at SS would read about 62 ps at the typical corner
  and fail sign-off's own limit there. With the library's 10 to 90% thresholds, the whole edge then
  takes 106 ps, under a third of the half period.
* The SS library characterizes its clock buffers and flops from 5 to 320 ps of input slew and
  allows 320 ps, so Liberty alone never binds a clock. A slower edge still costs time. The scan
  flop's clock-to-output (SDFHx1 at a light load) is 125, 135 and 150 ps after a clock edge of
  40, 80 and 160 ps, and its minimum pulse width follows the slew from 80 ps on.
* The trees of run r09 already reach the values below. Only the trunk's spans between the lanes
  miss the limit.

.. list-table:: Clock slew of run r09 at SS, on sign-off's parasitics
   :header-rows: 1
   :widths: 34 46 20

   * - tree
     - worst pin
     - slew
   * - lane partition
     - output of an SRAM clock buffer (``macro_clock_buffer_5/Y``)
     - 63.2 ps
   * - top register tree
     - input of an SRAM clock buffer (``macro_clock_buffer_6/A``)
     - 88.4 ps
   * - top trunk, the climb along the west margin
     - ``clock_trunk_1/A``
     - 69.7 ps
   * - top trunk, the 173 um spans between lanes
     - ``clock_trunk_4/A``
     - 151.5 ps

The trunk's buffers along the strip therefore stand at most 110 um apart (``trunk_span`` in
flow/igr_top/setup.tcl), which gives six buffers 103.7 um apart from above lane 0 to above lane 3.
A buffer above each lane with a repeater halfway between them met the limit as well, but took one
stage more and 651 ps of insertion in the flow (run r14). The climb cannot be split, because the
west margin holds no rows, and at 70 ps it needs no split.

At the top, each SRAM's clock buffer stands beside the leaf buffer whose input it shares, so the
wire out to the SRAM hangs on its own output. Standing at the SRAM pins, three of them loaded one
net of the register tree with 51 um of wire and took its pins to 92.0 ps (run r24). Once the SRAMs
are hung, the clock stage takes the driver of every tree net that reaches a pin over 72 ps on
estimated wires (85 ps less the 15% slew margin) one size up, at most to BUFx24.

The lane's constraints take the same limit. Its tree lies inside the partition and is part of the
block's tree, and the lane is hardened and signed off on its own constraints, so only there do its
own sign-off and its tree builder see the limit. Its tree of run r07 meets it, with 63.2 ps at SS
and 44.4 ps at FF at most (run r14).

``make clock-tree`` reads the slew at every pin of both levels' trees in a flat session for each
corner and mode on sign-off's parasitics, and fails where a pin is over its level's limit. A lane
pin is held to the tighter of the lane's and the top's. ``make clock-tree-bad`` judges the same
sessions against the lower limits in tests/cases/clock_tree_bad, and passes only where each level
misses in every session.

Insertion
---------

The first plan gave the trunk 270 ps. The routed trunk of eight buffers reaches the lanes' pins at
373 to 408 ps at SS on sign-off's parasitics (run r14), since the west taps are delayed to the
east one, so the partition keeps 380 ps but needs only its measured 188 to 213 ps.

.. list-table:: Clock tree of run r14 on sign-off's parasitics
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - FF
     - limit
   * - insertion in a partition, from its pin
     - 188 to 213 ps
     - 109 to 130 ps
     - 380 ps
   * - skew in a partition
     - 25.0 ps
     - 20.5 ps
     - 60 ps
   * - insertion from the corner pin to any flop
     - 561 to 621 ps
     - 335 to 418 ps
     - 650 ps
   * - skew across the block
     - 59.7 ps
     - 82.6 ps
     - 120 ps
   * - worst slew, both modes
     - 77.7 ps
     - 67.6 ps
     - 85 ps

The flow's own extraction finds the trunk's wide M6 and M7 wires faster than sign-off's extraction
does: at FF the clock reaches lane 3's pin at 267 ps on the flow's parasitics and at 289 ps on
sign-off's (run r14, 34 ps apart on the trunk of run r07), and the top's registers about 11 ps
later as well. The lanes' clock therefore comes about 11 ps later against the top's registers than
the flow sees, and hold into the lanes is tighter. Flat timing reads the lanes' input registers
another 4 ps tighter than their Liberty views. The top's routed hold repair therefore holds the
lanes' clock pins to 23 ps of hold uncertainty, against the constraints' 8 ps, and takes it off
again afterwards.

Port budgets count from the mean clock arrival at the block's registers, which is where the block's
tree is balanced with the PHY's tree and with the other instance. The insertion and skew figures
come from the clock-tree run of each level.

Floorplan
=========

.. list-table:: Outlines
   :header-rows: 1
   :widths: 12 20 68

   * - level
     - size
     - contents
   * - lane
     - 160.92 x 160.92 um
     - 12,438 um2 of cells after scan swap at 62%, and 4,860 um2 of macros with their halos
   * - top
     - 690.12 x 270.00 um
     - four partitions in a row 4.99 um above the south edge with 11.98 um channels, north strip
       of 92 um

The outlines are fixed at RTL freeze from the synthesized netlists of commit a2f5127. The lane
holds 75,332 cells, 15,923 of them flops, at 14 match terms, and its cells take 12,438 um2 once
every flop is a scan flop. Its macros are four 256x64 of 16.72 x 42.0 um and two 128x64 of 8.36 x
33.6 um, 4,860 um2 with their 2.16 um halos. The core is the square of 12,438 / 0.62 + 4,860 =
24,921 um2, rounded up to 1.08 um (4 rows): 158.76 um, and the die adds 1.08 um on each side. The
cells then fill 61.8% of the rows at placement and 65.2% after clock tree, repair and routing.
The early estimate of 12,000 flops, and with it the 151 um outline, was low. The lane's setup holds the core
at this side, so later netlists do not move the outline. The lane of run r16 (74,489 cells after
the changes after freeze) starts at 60.9% in it.

The top holds 39,432 cells of its own. It is 4.99 + 4 x 160.92 + 3 x 11.98 + 5.52 = 690.12 um
wide, with each partition on the 0.048 um track pitch of M5 so that the router reaches every
partition pin, and 4.99 + 160.92 + 12 + 92.1 = 270 um high, 2.56:1. The north strip is 92 um so
that an 84 um high 256x256 macro fits with its halos.

The top's cell rows fill the strip and the six rows below the partitions, and run through the
channels between partitions as rows of 7.6 um with a tap at each end. Each row height of the core
then holds at least one row, which the sign-off placement check needs (run r11).

Lane macros
-----------

The two FEC buffer macros sit stacked on the south edge about 25 um in from the west edge, pins
facing east toward the syndrome and Forney logic (MY). They stay out of the west column, where
their 67.2 um would add to the capture pair's 84 um and crowd the outline. The capture
macros sit in two stacked pairs at the north-west and north-east corners. The west pair is
mirrored (MY) and the east pair is in R0, so every pin faces the centre. The syndrome, array,
Chien and Forney logic fills the south half, the transcode and framer the middle, and the match
bank the north centre between the capture pairs. This keeps the 256-bit header bus into the match
terms away from the Chien register update, and the capture output short to the north pins.

Top macros
----------

The four host FIFO macros sit at the north edge centre beside the host pins. The two exchange table
macros sit beside the tagger in the centre of the strip. The merge sits above the partitions'
capture pins, and the trigger logic at the east end beside the trigger pins. Every macro keeps the
R0 or MY orientation class, so its M4 pins stay reachable.

Pins
----

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 12 50 38

   * - level
     - pins
     - edge
   * - top
     - ``rx_data``, ``rx_valid``
     - south, each lane's slice over its partition
   * - top
     - ``hin_*``, ``hout_*``, ``clk_host``, ``rst_host_n``
     - north, centre
   * - top
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north, west end
   * - top
     - ``trig_in``, ``trig_out``
     - east
   * - top
     - ``clk_core``, ``rst_core_n``
     - south-west corner
   * - lane
     - ``rx_data``, ``rx_valid``
     - south
   * - lane
     - ``ring_in_*``, ``ring_out_*``
     - north, west and east ends
   * - lane
     - ``cap_*``, ``clk_core``, ``rst_core_n``, scan
     - north, centre

Pins on the north and south edges are on M5, pins on the east edge on M6.

Routing layers
--------------

The partition routes on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only.

Power grid and IR drop
======================

The partition's grid has M1 and M2 rails under the cell rows and M5 and M6 straps, and its M6
straps are its supply pins. The top has its own rails and straps in the strip and channels, and
adds M8 and M9 straps over the whole block. Its drop is judged from a bump array on M9.

The hand-off sheet allows 3% static drop per rail, 18.9 mV at 0.63 V. Because the drops of the
levels add, it is split as 1% (6.3 mV) inside the partition and 2% (12.6 mV) at the top. Macro
power is 3 mW for each 256x64 and 128x64 and 9 mW for each 256x256.

.. list-table:: Power in the sustained workloads (run r16, estimates)
   :header-rows: 1
   :widths: 30 20 20 20

   * - level
     - macros
     - logic and clock
     - total
   * - lane, each
     - 50.1 mW
     - 27.8 mW
     - 77.9 mW
   * - block, lanes included
     -
     -
     - 407.0 mW

The block draws 407 mW over 0.186 mm2, about 2.2 W/mm2, where the first estimate was 220 mW and
1.3 W/mm2 over an outline of 0.169 mm2. The macro figures rest on the macros' typical-only models,
so every figure here is an estimate. At the top each lane draws its own run's power. The drops
come from the IR runs of each level: 0.87% in the lane and 1.61% on VDD and 1.81% on VSS at the
top with the lanes (run r16), within the 1% and 2% shares.

Vt rule
=======

At most 25% of the cells may be SLVT. Synthesis starts from RVT and LVT cells and uses SLVT only
where the slow corner needs it, mainly on the locator array and the Chien update. The count is
measured on the final netlist by the project's own script.

RTL changes after freeze
========================

The RTL was frozen at commit a2f5127. A later change names the report, review finding or test
that needs it, and leaves the outlines as they are.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - change
     - reason
     - effect on the netlist
   * - the lane invariants are held off until the first reset (assertions only)
     - the top's gate-level runs of run r05 fired them at the first clock edge, before the lane
       reset register had taken the reset
     - none
   * - ``test_mode`` is taken off the lane's ports
     - the lane's sign-off structure check found the input unread (run r04), and it stood as an
       allowed unread input since. The lane takes its reset from the top's pipeline register,
       which the top's own ``test_mode`` holds released.
     - one lane pin fewer, no lane cell
   * - the FEC decoder carries only the loss-of-lock flag of each slot, and the FEC buffer no
       longer stores the lock flag
     - the lane's synthesis record listed the buffer's and the Forney stage's copies of the lock
       flag as unread and removed, while the buffer macro still stored the flag, which kept its
       two registers in the lock and syndrome stages. Nothing in the lane reads it.
     - two lane flops fewer
   * - the merge's first and last flags are one packed word per lane, in place of a
       two-dimensional array of single bits
     - sign-off's register comparison with the RTL found the next states of 418 merge registers
       different, all of them the flags or registers whose next state depends on them, although synthesis keeps every
       register under its own name and moves none (run r15). With the packed flags it proves
       all of them, so the merge needs no entry as retimed registers.
     - none in function, the same 10,699 top flops
   * - the lock opens a codeword's entry at its first word, and the decoder's ``syndrome_pulse``
       tells the lock which entry a fail pulse belongs to
     - a pause of ``rx_valid`` of more than about 170 cycles inside a codeword gave its fail pulse
       to the previous codeword's entry, and above about 305 cycles its status came while no
       entry existed. Every later verdict then used the previous codeword's flags until a core
       reset.
     - one lane flop more
   * - ``fec_ribm`` carries the decode-failure flag beside the mark through ``fec_chien`` to the
       root-miss test of ``fec_forney``, and the capture records a codeword that is both marked
       and short of roots as marked
     - in the ECO revision a threshold-marked codeword was never a root miss, so a lane that lost
       its alignment at a threshold below 15 never failed, never slipped and stayed locked on the
       wrong boundary. In the base revision the flag equals the mark.
     - three lane flops more, kept beside the mark's
   * - sixteen invalid input cycles raise the loss-of-lock flag also while the lock hunts
     - a frame open on a hunting lane whose stream stopped was never aborted, and its
       ``cap_watermark`` held the merge of every lane
     - none
   * - the merge-order assertion starts again at a preset (assertion only)
     - a legal preset that moves the count back fired it at the next record
     - none
   * - each domain takes the other's reset through a synchronizer that asserts at its own clock
       edge, ``hin_ready`` keeps a synchronizer of its own, packets are taken on the registered
       offer, the inbound FIFO's storage has no reset, and the host FIFO's macro is not written
       in reset
     - the other domain's reset asserted between clock edges and was read as data by flops that
       it does not reset: the configuration master could execute a packet twice or a mix of two,
       the host reset count could miss or double a reset, and the host side's flush could send
       beats out of order
     - four top flops more
   * - the transcoder's assertion that a completed block never meets a done stage allows a done
       stage that holds the loss-of-lock flag alone (assertion only)
     - sixteen invalid cycles that end just before the word completing a 257b block load the
       done stage with the flag alone, one cycle before the block, which fired the assertion
       although that stage leaves in one cycle and the records were right
     - none

Functional ECO
==============

After netlist freeze the lane receives degree-threshold marking. A codeword whose locator degree
exceeds the 4-bit ``DEG_THRESHOLD`` (reset value 15, which turns it off) skips its correction, gets
its sync headers corrupted and is counted as uncorrectable, exactly like the existing marks. Its
effect on the lock is given in section Codeword lock. The change adds a 4-bit register at the
reserved lane address, a compare of L against it and an OR into the existing mark signal beside
``fec_ribm``, about 60 gates and 4 flops. ``LANE_ID_REV`` reads 0x1A4E_0002 in the ECO revision.

The base revision goes without it because the customer's conformance group has not yet approved
the behavior. Its reserved address reads 15 and ignores writes, so a driver that writes back what
it read leaves the marking off in either revision.

The ECO is a patch in eco/ that make applies to a copy of the frozen RTL, and a script on the
routed lane database. Macros, power grid, clock tree and pins stay frozen. At most 400 cells are
added or moved, and the new flops join existing clock leaves and scan chains in the free room
beside the array. The ECO netlist is proved equal to the patched RTL, and the lane and the top are
signed off again with the new lane views. Both revisions are delivered.

Risks
=====

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - risk
     - plan
   * - the locator iteration fans out to 46 cells
     - register copies per group of eight cells, array placed as one compact region
   * - FEC latency
     - fixed delay of 176 against 181, measured by the latency monitor and the timestamp check
   * - header bus and Chien update in one region
     - match bank in the north centre, Chien in the south half
   * - east partition the full width from the clock pin
     - top trunk along the strip, west taps delayed to the east one on extracted wires
   * - cell count
     - counted at the first synthesis, ``MATCH_TERMS`` set then
   * - macro timing and power
     - rest on typical-only models, so macro paths keep margin at the slow corner
   * - the flow's extraction of the top's trunk is faster than sign-off's
     - hold into the lanes repaired with 15 ps more, and judged by flat timing on sign-off's
       parasitics
   * - sign-off's extraction gives the lane's nets 14.5% less capacitance than the flow's at the
       median net (run r22), so the flow's lane views were up to 6.64 ps optimistic at SS
     - the top's layout stages read the flow's views; the top's sign-off and the hand-off read
       views written from the lane run's parasitics, checked against the routed lane (run r23)

The unit cell counts in this plan are measured on the netlists named beside them. The other
measured figures (outlines, slack, insertion delay, skew, power, IR drop, the Vt mix, chain lengths
and the bench figures) come from the runs recorded in runs/.
