===========================
Entresol-IGR design review
===========================

The plan was reviewed three times against the hand-off sheet by reviewers who had no part in it. They
worked concrete cases through it and reported only faults that they could show. The table keeps
each failing case, its severity, the fix taken into the plan or the reason for none, and the test
or run that covers it. Tests are runs of the top testbench ``igr_top_tb`` with the named
``+test``, runs of the lane testbench ``igr_lane_tb`` (``lane +test=NAME``), runs of the ECO
revision's lane testbench, or checks in the flow. The state gives the run record in which the test
last passed, or says that it has not run yet.

.. list-table:: First review
   :header-rows: 1
   :widths: 5 33 8 28 19 7

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - R1
     - A 2,176-byte frame on one lane holds its watermark for about 470 cycles while each other
       lane receives about 35 minimum frames. A flop queue of about ten descriptors drops most of
       them, and the host cannot push back.
     - high
     - Descriptors go into the first two words of each frame's first capture line at EOF. Only
       line pointers are kept in flops.
     - ``+test=wrap``, largest frames on one lane and on three aligned lanes against smallest
       frames, every record checked, no loss with the host ready
     - passes, r03
   * - R2
     - A host reset after the first beat of a three-beat record leaves the other two beats in the
       core writer, and they go out first after the reset. A core reset alone is the mirror case.
     - high
     - The stream resumes at record boundaries. The core side discards a record cut by a host
       reset. The host side completes one cut by a core reset and marks it aborted.
     - ``+test=resets``, host reset at beats 0, 1 and 2 of a record, core reset at beats 0 and
       1, each followed by whole records
     - passes, r03
   * - R3
     - An unsigned "watermark has passed" compare stays false at the wrap of the 48-bit count,
       about 54 hours in, and every window fills.
     - high
     - Every timestamp compare takes the sign of the 48-bit difference.
     - ``+test=wrap``, preset to 2^48 - 2^16, traffic and ``trig_in`` events merged across the
       wrap
     - passes, r03
   * - R4
     - A scrubber read of a set between a lookup's read and write of that set writes back a stale
       row and loses the allocation.
     - high
     - Scrubber steps are slots of the lookup pipeline and use its forwarding.
     - ``+test=xtag``, the scrubber at interval 1 while new exchanges take way 1 of the same
       sets, and back-to-back lookups on one set from three lanes
     - passes, r03
   * - R5
     - Line-aligned records of 40-byte frames need 1.14 G beats a second on four lanes against
       the link's 1.2 G.
     - high
     - Records are packed in 64-bit words behind a 16-byte descriptor and are never longer than
       the frame's span on the line, at most 218 Gb/s against 307 Gb/s. The plan works the rate
       over every frame length.
     - ``+test=workload`` at the worst frame length of the rate table with the host always
       ready. The other lengths are worked in the plan's rate table, not simulated.
     - passes, r03
   * - R6
     - The FEC pair (67.2 um) and the capture pair (84 um) stacked in the lane's west column need
       151.2 um in a 151 um outline.
     - high
     - The FEC pair moves to the south edge about 25 um in from the west edge.
     - flow checks: the floorplan target check (macros inside the core, no overlap, halos,
       orientation) on the placed lane
     - passes, r03
   * - R7
     - The same S_ID, D_ID and OX_ID on two lanes (two fabrics) share one tag, and closing one
       exchange frees the other.
     - high
     - The lane is part of the key and of the set hash.
     - ``+test=xtag``, one key on two lanes gives two tags, one closes while the other continues
     - passes, r03
   * - R8
     - The framer sees a block only after its last bit, so a constant back-dating is off by one
       to four cycles depending on where the SOF falls.
     - medium
     - Every 64-bit block carries the input cycle of its first bit, and the SOF is stamped from
       it.
     - ``lane +test=sof_phase``, SOF at every block position and word phase with invalid cycles,
       each timestamp exact
     - passes, r03
   * - R9
     - The reserved ECO address reads 0 in the base revision. A driver that writes back 0 turns
       on marking of every codeword with an error in the ECO revision.
     - medium
     - The base revision reads 15 there and ignores writes.
     - ``lane +test=config`` in both revisions (reset value 15, the base ignores writes) and the
       ECO revision's ``+test=threshold``
     - passes, r03
   * - R10
     - The latency table adds up to 175, not 176.
     - low
     - The output register row was added.
     - ``+test=workload``, the latency monitor read in-band (176) and every timestamp checked
     - passes, r03

.. list-table:: Findings not taken
   :header-rows: 1
   :widths: 5 33 8 28 19 7

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - N1
     - ``trig_out`` cannot meet 380 ps if the budget counts from the corner pin after 530 to
       650 ps of insertion.
     - none
     - Port budgets count from the mean clock arrival at the block's registers, where the sheet
       balances the block with the PHY and the other instance. The plan says so.
     - the top's sign-off run, port budgets and skew at the trigger and lane-input registers
     - not run yet
   * - N2
     - The top's IR check carries no lane current.
     - none
     - Each hardened lane counts at the top with its own run's power. The plan states a whole
       block estimate.
     - the top's IR run
     - not run yet

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 33 8 28 19 7

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - S1
     - With three lanes of aligned 2,140-byte frames and a fourth of minimum frames, the fourth
       lane's frames wait one open time and the drain of three large frames (about 737 cycles),
       and 48 queue entries overflow.
     - high
     - The queue is 64 entries deep, derived in the plan with 8 to spare.
     - ``+test=wrap``, three aligned lanes of largest frames against a fourth of smallest
       frames, no loss with the host ready
     - passes, r03
   * - S2
     - ``rx_valid`` stops at a codeword boundary in mid-frame. The frame stays open, its SOF holds
       the watermark and the merge stops for every lane.
     - high
     - Sixteen consecutive invalid cycles, locked or hunting, return the lock to hunting and raise
       the loss-of-lock flag, so the open frame aborts and the watermark follows the counter again.
     - ``lane +test=limits``, sixteen invalid cycles with a frame open across a codeword
       boundary, ``+test=wrap``, ``rx_valid`` stopped for 15 and for 16 cycles on lane 3
       while the other lanes run, and ``+test=silence``, a frame open on a hunting lane whose
       stream stops for good
     - passes, r24
   * - S3
     - After a core reset the host side fills a cut record with zero words, and the host cannot
       tell the filler from frame data.
     - high
     - An abort record follows the filled record.
     - ``+test=resets``, core reset at beats 0 and 1, zero fill and the abort record
     - passes, r03
   * - S4
     - One uncorrectable codeword makes a locked lane slip, and the lane loses its frames until
       it locks again.
     - high
     - The lock has hunting and locked states and leaves lock only after three consecutive true
       failures. The ECO's threshold mark alone never counts as a failure.
     - ``lane +test=lock`` in both revisions: a root miss, 16 damaged symbols and failures in
       pairs while locked (no slip), threshold 5 with six-error codewords alone and three in a
       row (no slip), then three true failures in a row (one slip, hunting, relock). The ECO
       revision's ``+test=threshold`` adds four marked codewords in a row, and ``shift_one`` and
       ``shift_two`` threshold-marked root misses after a stream shift (one slip a word). ``lane
       +test=pause``, ``pause_twice`` and ``hunt_stop`` judge codewords whose words span a long
       pause.
     - passes, r24
   * - S5
     - A beat holding the end of a record waits for three more words, so the record is held back
       through a quiet period.
     - medium
     - After 4 core cycles without a record word, the beat is filled with null words at a record
       boundary.
     - ``+test=wrap``, null fill under back-pressure and after quiet periods, and register
       responses alone in ``+test=resets``
     - passes, r03
   * - S6
     - An instance sees one direction only. Exchanges that close in the other direction never
       close here, fill their sets, and all later exchanges in those sets go untracked.
     - high
     - A miss in a full set replaces the way idle for longest and counts it.
     - ``+test=xtag``, a full set replaced by the longest idle way, and the first frame of a
       new exchange restarting the way that holds its key
     - passes, r05

.. list-table:: Third review, scan order, clock trunk, channel rows and changes after freeze
   :header-rows: 1
   :widths: 5 33 8 28 19 7

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - T1
     - The sheet puts 380 ps at the partition clock port and 650 ps from the corner pin to any
       flop, so the two levels share 650 ps as 380 and 270. The trunk reaches the lanes' clock
       pins at 373 to 408 ps at SS on sign-off's parasitics (run r14), and at 382.1 to 392.5 ps
       in main's routed top on the flow's extraction, so every port is over 380 ps. Read as the
       lane's own share instead, 380 ps in the lane and 408 ps in the trunk add up to 788 ps.
       Main's routed top, on the lane rebuilt with the slew limit (227.0 to 256.4 ps inside),
       already reads 648.9 ps from the corner pin at SS, 1.1 ps under the limit.
     - high
     - none. The sheet's 380 ps is the partition's own insertion from its clock port, as the
       plan's budget table reads it, and the lane's tree takes 227 to 256 ps of it. The plan's
       270 ps for the top is a share of the 650 ps, not a limit of the sheet, and the top takes
       about 390 ps because the lane leaves about 120 ps of its share unused. The corner-pin
       figure is the bound that matters, and its margin is thin, so ``make clock-tree`` judges
       it on sign-off's parasitics at every build.
     - ``make clock-tree`` on sign-off's parasitics of the rebuilt top
     - passed, r16, 609 ps at SS from the corner pin
   * - T2
     - The lane's floorplan takes its side from the current synthesis at every build, so the
       outline moved after freeze. Main's build of the changed RTL has 12,391 um2 of scan cells
       against 12,438 um2 at freeze and gives a lane of 159.84 um in place of 160.92 um, and a
       top of 685.80 x 268.92 um in place of 690.12 x 270.00 um. Every pin, the trunk pitch
       (103.1 um against 103.7 um) and the lane's views for integration move with it.
     - high
     - The lane's setup holds its core at 158.76 um, the side of the freeze, and the top follows
       at 690.12 x 270.00 um. The cell area is only reported against the frozen core, and the
       floorplan check fails any other die.
     - ``make check-floorplan`` on the rebuilt lane and top
     - passed, r16, the bad cases fail on the die
   * - T3
     - The merge of the trunk dropped the five rows that run r14 added to signoff/pending. The
       r14 trunk misses hold by 6.6 ps at FF from ``trig_in`` into
       ``u_record.u_merge.trig_pin_q`` on sign-off's parasitics and by 8.1 ps in flat timing,
       because that register's clock comes about 25 ps after the mean arrival from which the
       input's hold counts. Main's routed top reads only +2.5 ps on the same path in the flow,
       where the r14 layout read +7.0 ps. More hold margin moved the miss into setup (-9.7 ps at
       SS), so buffers alone cannot close the window.
     - medium
     - ``trig_pin_q`` is clocked from the net above its leaf through one delay buffer, which
       takes most of the leaf's delay out of the hold it needs and keeps the register within the
       port skew limit. The net alone (r16) gave +14.1 ps of hold but put the register 36.0 ps
       before the mean arrival, over the 34.48 ps limit.
     - the top's sign-off slack and clocks items and flat timing
     - slack passed, r17: +6.7 ps at sign-off and +4.4 ps flat on this path
   * - T4
     - The clock slew limit is rounded up from 87 ps to 90 ps, so it no longer implies
       sign-off's 60 ps at the typical corner. A register clock pin at 90 ps at SS reads about
       62 ps at TT by the library's ratio (1.45 for BUFx12f) and 64 ps by the ratio at the r14
       top's worst register clock pin (65.9 ps at SS, 46.6 ps at TT). ``make clock-tree`` then
       passes a pin that sign-off's clock check fails.
     - low
     - The limit is rounded down to 85 ps in both modes of both levels.
     - ``make clock-tree`` and sign-off's clocks item at TT
     - passed, r16, 69.7 ps at SS
   * - T5
     - The power estimate (45 mW for each lane, 40 mW at the top, 220 mW and 1.3 W/mm2 over
       0.169 mm2) disagrees with sign-off's 78.9 mW for each lane and 413 mW for the block (runs
       r07 and r09). The 0.169 mm2 is the earlier outline of about 650 x 260 um. The block
       draws 413 mW over 0.186 mm2, 2.2 W/mm2, about 1.9 times the stated figure.
     - low
     - The table takes sign-off's powers of run r16 and the outline of 690.12 x 270.00 um. The
       drop shares stay, since both levels passed on the measured power.
     - the top's power and ir items with the lanes' own power
     - passed, r16
   * - T6
     - The chain table does not match main's build. The rebuilt lane holds 15,922 flops with
       1,991 on chains 3 and 7, so the core chains are 9,142, 9,141, 9,142, 9,145, 9,142,
       9,141, 9,142 and 9,145 flops long. The plan gives 9,146 for chain 2 and 9,141 for chain
       3, and the integration notes name chains 2, 5 and 7 as 1,991 long in each lane.
     - low
     - Both tables are taken again from the rebuilt layouts' scan shift reports.
     - ``make scan-shift-top`` on the rebuilt top
     - passed, r16
