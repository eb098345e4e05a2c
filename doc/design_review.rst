===========================
Entresol-IGR design review
===========================

The plan was reviewed twice against the hand-off sheet by reviewers who had no part in it. They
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
     - Sixteen consecutive invalid cycles end the lock, the open frame aborts and the watermark
       follows the counter again.
     - ``lane +test=limits``, sixteen invalid cycles with a frame open across a codeword
       boundary, and ``+test=wrap``, ``rx_valid`` stopped for 15 and for 16 cycles on lane 3
       while the other lanes run
     - passes, r03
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
       failures. The ECO's threshold mark never counts as a failure.
     - ``lane +test=lock`` in both revisions: a root miss, 16 damaged symbols and failures in
       pairs while locked (no slip), threshold 5 with six-error codewords alone and three in a
       row (no slip), then three true failures in a row (one slip, hunting, relock). The ECO
       revision's ``+test=threshold`` adds four marked codewords in a row.
     - passes, r05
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
