===========================
Entresol-IGR design review
===========================

The plan was reviewed twice against the hand-off sheet by reviewers who had no part in it. They
worked concrete cases through it and reported only faults that they could show. The table keeps
each failing case, its severity, the fix taken into the plan or the reason for none, and the test
or run that covers it. Tests are runs of the top testbench ``igr_top_tb`` with the named
``+test``, runs of the lane testbench ``igr_lane_tb``, or checks in the flow. Each stays
"planned" until it exists and passes.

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
     - ``+test=lanes_mix``, maximum frames on one lane and minimum on three, no loss, records in
       timestamp order
     - planned
   * - R2
     - A host reset after the first beat of a three-beat record leaves the other two beats in the
       core writer, and they go out first after the reset. A core reset alone is the mirror case.
     - high
     - The stream resumes at record boundaries. The core side discards a record cut by a host
       reset. The host side completes one cut by a core reset and marks it aborted.
     - ``+test=host_reset`` and ``+test=core_reset``, the reset at every beat of a record, then
       the next record checked whole
     - planned
   * - R3
     - An unsigned "watermark has passed" compare stays false at the wrap of the 48-bit count,
       about 54 hours in, and every window fills.
     - high
     - Every timestamp compare takes the sign of the 48-bit difference.
     - ``+test=wrap``, preset just below the wrap and merge across it
     - planned
   * - R4
     - A scrubber read of a set between a lookup's read and write of that set writes back a stale
       row and loses the allocation.
     - high
     - Scrubber steps are slots of the lookup pipeline and use its forwarding.
     - ``+test=xtag``, a scrubber slot between a lookup's read and write, and back-to-back frames
       to one set from different lanes
     - planned
   * - R5
     - Line-aligned records of 40-byte frames need 1.14 G beats a second on four lanes against
       the link's 1.2 G.
     - high
     - Records are packed in 64-bit words behind a 16-byte descriptor and are never longer than
       the frame's span on the line, at most 218 Gb/s against 307 Gb/s. The plan works the rate
       over every frame length.
     - ``+test=workload`` at the worst frame length with the host always ready, and
       ``+test=limits`` over a sweep of frame lengths, no loss
     - planned
   * - R6
     - The FEC pair (67.2 um) and the capture pair (84 um) stacked in the lane's west column need
       151.2 um in a 151 um outline.
     - high
     - The FEC pair moves to the south edge about 25 um in from the west edge.
     - flow checks: the floorplan's macro check (legal, inside the core, no overlap, halos) and
       the floorplan target check
     - planned
   * - R7
     - The same S_ID, D_ID and OX_ID on two lanes (two fabrics) share one tag, and closing one
       exchange frees the other.
     - high
     - The lane is part of the key and of the set hash.
     - ``+test=xtag``, one key on two lanes gives two tags, one closes while the other continues
     - planned
   * - R8
     - The framer sees a block only after its last bit, so a constant back-dating is off by one
       to four cycles depending on where the SOF falls.
     - medium
     - Every 64-bit block carries the input cycle of its first bit, and the SOF is stamped from
       it.
     - ``igr_lane_tb``, SOF at every block position and word phase with invalid cycles, each
       timestamp exact
     - planned
   * - R9
     - The reserved ECO address reads 0 in the base revision. A driver that writes back 0 turns
       on marking of every codeword with an error in the ECO revision.
     - medium
     - The base revision reads 15 there and ignores writes.
     - ``+test=config`` in both revisions, reset value 15, the base ignores writes
     - planned
   * - R10
     - The latency table adds up to 175, not 176.
     - low
     - The output register row was added.
     - ``+test=workload``, latency monitor and timestamp check
     - planned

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
     - planned
   * - N2
     - The top's IR check carries no lane current.
     - none
     - Each hardened lane counts at the top with its own run's power. The plan states a whole
       block estimate.
     - the top's IR run
     - planned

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
     - ``+test=lanes_mix`` (as R1, case 1)
     - planned
   * - S2
     - ``rx_valid`` stops at a codeword boundary in mid-frame. The frame stays open, its SOF holds
       the watermark and the merge stops for every lane.
     - high
     - Sixteen consecutive invalid cycles end the lock, the open frame aborts and the watermark
       follows the counter again.
     - ``+test=lock``, ``rx_valid`` stopped in mid-frame on one lane while the others run
     - planned
   * - S3
     - After a core reset the host side fills a cut record with zero words, and the host cannot
       tell the filler from frame data.
     - high
     - An abort record follows the filled record.
     - ``+test=core_reset``
     - planned
   * - S4
     - One uncorrectable codeword makes a locked lane slip, and the lane loses its frames until
       it locks again.
     - high
     - The lock has hunting and locked states and leaves lock only after three consecutive true
       failures. The ECO's threshold mark never counts as a failure.
     - ``+test=lock`` and ``+test=fec``, and ``igr_lane_tb`` with single and triple failures
     - planned
   * - S5
     - A beat holding the end of a record waits for three more words, so the record is held back
       through a quiet period.
     - medium
     - After 4 core cycles without a record word, the beat is filled with null words at a record
       boundary.
     - ``+test=config`` (a lone read response) and ``+test=workload`` (the end of traffic)
     - planned
   * - S6
     - An instance sees one direction only. Exchanges that close in the other direction never
       close here, fill their sets, and all later exchanges in those sets go untracked.
     - high
     - A miss in a full set replaces the way idle for longest and counts it.
     - ``+test=xtag``, four exchanges on one set
     - planned
