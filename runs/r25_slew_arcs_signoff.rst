===================================================================
r25: transcoder assertion, clock-path slew, ECO arcs, one sign-off
===================================================================

Run r24 left one wrong assertion in the lane and three figures open. The transcoder's assertion
that a completed block never meets a done stage fired when a lone loss-of-lock flag was followed
at once by a completed block, although the records were right. The top's register tree reached
92.0 ps of clock-path slew at SS (limit 85 ps). The ECO lane's ``rst_core_n`` hold constraint
moved by 4.07 ps against the base lane's views (1 ps allowed). The flow's own extraction read
-0.8 ps of setup on ``trig_in`` after the top's route and final stages. This run mends all four
and signs off the four configurations in one ``make signoff``.

Changes
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - change (commit)
   * - transcoder assertion
     - ``block_done |-> !(done_valid && !done_lol_only)``: a done stage that holds the flag alone
       leaves in one cycle and may meet the next block (434ea31). Not synthesized, so the lane's
       netlist and layout are the same as r24's, byte for byte.
   * - test
     - lane run ``lol_block`` in both revisions (e698379): sixteen invalid cycles end one word
       before the word that completes block 0 of a codeword while a 1,200-byte frame is open,
       then before blocks of three later codewords. ``make lane-bench`` runs it with every base
       run (dba9b98), since sign-off's bench takes at most twelve runs and the base list already
       held twelve. In the ECO revision ``make eco-bench`` runs it.
   * - clock-path slew
     - the top's SRAM clock buffers stand at the leaf buffer whose input they share, so the wire
       to the SRAM hangs on their own output; then ``repair_clock_slew`` takes the driver of each
       tree net that reaches a pin over 72.2 ps on estimated wires one size up (fd14789). It
       upsized two buffers. The lane's clock stage is unchanged.
   * - ECO port arcs
     - the edit script keeps off every path within 10 ps of the worst slack of ``rst_core_n``,
       ``scan_en`` or ``test_mode`` at each corner, edge and check: their registers stay off the
       new clock leaf, their nets keep free tracks, and no reset leaf driven from them is taken
       (d991511). 58 cells added, none moved.
   * - top stage setup
     - the final stage's Vt swap reads the constraints again on extracted wires, and takes paths
       into the top's own registers while they miss setup, down to 8 ps of FF hold (fd14789)
   * - pending list
     - empty

The ECO lane's miss had two causes. The path that sets the ``rst_core_n`` hold constraint ends at
``u_regs.filter_aborted``, whose clock leaf had taken the four threshold flops: the clock came
2.97 ps later and the library hold grew 1.71 ps. With that leaf avoided, a new wire beside the
output of the reset buffer ``rebuffer3632`` (0.46 fF more) moved the ``rst_core_n`` setup
constraint by 1.09 ps, so the control ports' path nets joined the nets that keep free tracks.

Test
====

``lol_block`` (8,916 cycles) was run on the old assertion in both revisions and stopped there::

    [1015000] %Error: lane_xcode.sv:446: Assertion failed in igr_lane_tb.dut.u_xcode: 'assert' failed.

With the mended assertion it passes in both, with every other lane run of both revisions. Its
first placement closes the frame with abort reason 3, the lane slips once on the gap-marked
codeword (152 cycles) and locks again (0x0101); the last read gives 0x0401 after four placements.
The model and the RTL drop different words on a slip (the model the next valid word, the RTL the
first word of the next codeword), so the codeword after each gap is sent as zero words, which
decode alike either way.

Layout
======

.. image:: img/top_final_small.png

``make -j2 all eco-layout`` (7 threads a session) rebuilt the lane from floorplan (the flow
library changed; the GDS equals r24's), the ECO lane, and the top from floorplan. At the top's
clock stage the worst tree pin read 68.5 ps, and 71.0 ps on the flow's extraction of the final
layout. The final stage swapped 172 hold buffers and kept 118. The flow's stage figures:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
   * - clock
     - +8.0 ps
     - +14.7 ps
   * - route
     - +0.5 ps
     - +10.5 ps
   * - final
     - +1.7 ps
     - +10.5 ps

Global routing ended over the adjusted capacity on 142 gcell edges, and detailed routing left no
marker. Before ``make signoff``, a timing session of the layout tool on sign-off's parasitics of
this top (``signoff run --only parasitics`` in a folder of its own) with the lane's sign-off views
read +7.4 ps at SS (``trig_in``) and +6.3 ps at FF, so the lanes' hold floor of 25 ps was kept.
The flow's hold reading into lane 3 (27 ps) lay 15 ps above that session's (12 ps), as the floor
assumes.

A clean clone of commit dba9b98 with an empty build folder (``make -j2 all eco-layout``, 4
threads a session) built the four GDS files byte for byte as the main build did, in 12 minutes.

Sign-off
========

``make signoff SIGNOFF_CORES=11`` ran at commit dba9b98 in the main build folder: the four
configurations with ``--record``, one after the other, and the project checks beside them. Every
input that the four runs list in their reports is that of dba9b98, and the recorded figures were
committed as 72a93cd. An
earlier start at fd14789 was stopped after the lane's run failed its design item with 13 bench
runs (at most 12); that made ``make lane-bench``.

.. code-block:: text

    figures: bench_codeword_cycles=136 bench_fec_latency_cycles=176 synth_cells=74191 ...
      power_mw=77.763 period_ns=0.6896 setup_slack_ns=0.005713 hold_slack_ns=0.00745
    SIGNOFF PASS igr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  slack        42 of 42 items passed, 3526 s
    PASS  routing      6 of 6 items passed, 5653 s
    figures: ... synth_cells=39052 ... power_mw=406.71 period_ns=0.6896 setup_slack_ns=0.007594
      hold_slack_ns=0.006221 timed_endpoints=45755 exceptions=18 excepted_endpoints=425
    SIGNOFF PASS igr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=74545 ... power_mw=77.783 setup_slack_ns=0.00243 hold_slack_ns=0.006767
    SIGNOFF PASS igr_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  routing      6 of 6 items passed, 4208 s
    figures: ... synth_cells=39052 ... power_mw=406.79 period_ns=0.6896 setup_slack_ns=0.007594
      hold_slack_ns=0.006221 timed_endpoints=45755 exceptions=18 excepted_endpoints=425
    SIGNOFF PASS igr_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    sign-off steps failed: 0

.. list-table:: Sign-off figures, r24 against r25
   :header-rows: 1

   * - figure
     - r24
     - r25
   * - lane setup at SS, hold at FF
     - +5.7 ps, +7.5 ps
     - +5.7 ps (``ring_in_data[21]``), +7.5 ps (``ring_in_data[3]``), the same layout
   * - ECO lane setup, hold
     - +2.2 ps, +7.5 ps
     - +2.4 ps (``ring_in_data[21]``), +6.8 ps (``ring_in_data[3]``)
   * - top setup at SS, hold at FF
     - +2.0 ps, +7.8 ps, both on ``trig_in``
     - +7.6 ps, +6.2 ps, both on ``trig_in``
   * - top power, IR drop VDD and VSS (estimates)
     - 406.8 mW, 1.62% and 1.81%
     - 406.7 mW, 1.62% and 1.81%
   * - top coverage, mutants all and control
     - 99.6% and 99.0%, 27 of 30, 14 of 20
     - 99.6% and 99.0%, 28 of 30, 14 of 20
   * - lane and ECO lane mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - run time, lane, top, ECO lane, ECO top
     - 23, 109, 22, 92 minutes
     - 19, 94, 16, 70 minutes (3 h 23 min for the whole ``make signoff``)

The top bench run ``hunt`` now catches mutant 8. The top's survivors are all 11 and 16 and
control 93, 95, 103, 104, 105 and 108, as in r24, and control catches exactly the limit.

Project checks
==============

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan targets, routed stages
     - pass, with an empty pending list
   * - scan shift, top and lane, and ECO lane
     - pass
   * - four-state simulation, reset crossing check
     - pass
   * - equivalence of the routed lane, top and ECO lane
     - pass
   * - lane bench, every base run (13), ECO lane bench (16), ECO top bench
     - pass
   * - ECO cell budget (58 added, none moved)
     - pass
   * - ECO lane port arcs against the base lane's views
     - pass, 0.40 ps at SS (``cap_data[87]`` clock-to-output), 0.18 ps at FF
   * - flat timing, SS and FF, both modes
     - pass, +6.6 ps setup at SS (``rx_data[126]`` into lane 3), +6.3 ps hold at FF
   * - clock tree
     - pass: slew 75.9 ps at most at SS (``clock_trunk_5/A``), insertion 580.4 to 633.7 ps at
       SS, block skew 53.3 ps at SS and 72.5 ps at FF, lane skew 34.3 ps
   * - lane view checks, both revisions
     - pass, 0.01 ps of optimism at most

Hand-off
========

``make handoff`` ran at commit 72a93cd with a clean tree, in 64 s on 8 threads. It wrote the top's
views of both revisions from the r25 top with sign-off's parasitics, held every layout, GDS and
lane view to the checksum that its sign-off run recorded, and gathered 22 files a revision into
``build/handoff/base`` and ``build/handoff/eco``. The bad case failed as expected.

.. list-table:: Top views against the routed top, 988 port figures a corner
   :header-rows: 1

   * - corner
     - largest difference, both revisions
   * - SS
     - +0.75 ps, ``hout_ready`` setup
   * - TT
     - -0.52 ps, ``trig_out`` setup
   * - FF
     - -0.36 ps, ``trig_out`` hold

The lane's sign-off views against the routed lane were at most +0.01 ps optimistic at every
corner in both revisions (``make signoff``'s lane view checks). Both manifests name both sign-off
runs of their revision as PASS, with 176 cycles of FEC latency and 136 cycles a codeword.

.. code-block:: text

    base (build/handoff/base/SHA256SUMS)
    27c8c10ee8b95866f4d4ded0bf6fcf39fd0f51c1484771becffc1e39e2f88a3b  igr_lane.gds
    43940bbb088c43d75468a10e49979387bc3fae6e05c8d68bf974dd5a13b6e010  igr_lane_SS.spef (TT, FF alike)
    f38d7ffd92bb02056cb2d479ea8fccd996877976e2dfa5a7ad2dc5615e73d747  igr_lane.lef
    533eebd7cbe53d718348698704c731c484e5af7dd65d9d2ef714c856a9f5447f  igr_lane.v
    ea8973164004b0a4669bb35bbd65522781c3c52dba561a2b473424de9d9a8708  igr_lane_SS.lib
    0b11a1c579044782a09cce7bc5500e7e7132a16a5e733791a1470f84aa75b13b  igr_lane_TT.lib
    83ef1bcc2207493ab9866c165f065667a8ff933a521c54cf1ebab78a58987d83  igr_lane_FF.lib
    bfa55d04b1fd216070df3c50fb8fcf530ac4652117d7d635b21d8ee2ef7abfb2  igr_top.gds
    b8f8165567d49fd97fc2968b323082c026d1382c57904694b3eec5b4d0c2f574  igr_top_SS.spef (TT, FF alike)
    7f4e231d61990b127a85ab69c62f519abfc97918147af355852a18ca0efbcd5a  igr_top.lef
    6542a623b569f012df74bce420fc1b786b6a98cdc5929ae27bd27cc442db1437  igr_top.v
    e61338791bb5168a87e36edf49791f4cc5ac583f738150658eb9c002cc958731  igr_top_SS.lib
    1297ce8ca2ff560e23d99a6c1e6497ed006c1f38d22b190b55c7197adb7cfd61  igr_top_TT.lib
    862d1bd76125bfebeb60ccfde2b55e0a68c231b106c1e1ec9c03f1ed037fe8b9  igr_top_FF.lib

    eco (build/handoff/eco/SHA256SUMS)
    19530772b50085a4575c4d56fb2d5b14d50bdf47b3a3779e34e0d59b3a691571  igr_lane.gds
    67961631a5449f853c0cddfbd41df5c3d4faf31216f849486e08593af67a4b22  igr_lane_SS.spef (TT, FF alike)
    f38d7ffd92bb02056cb2d479ea8fccd996877976e2dfa5a7ad2dc5615e73d747  igr_lane.lef
    fbad1aad4046289681214d7f631582ff8196c890e9bfd00d080b7b4261b2ac3a  igr_lane.v
    dc01a3df982bbca843ae86f3dfe94b1194bf3215a786c3bd25195ccc93e2c8be  igr_lane_SS.lib
    9b42636ea3f8a072d5ca88d776623f5162b3286b1f24408c04eec3a85c7bfa8c  igr_lane_TT.lib
    0809dd5593931f0c80998f2151cc40cb51901644d0618e17929efb01a8238143  igr_lane_FF.lib
    3769b755e20278a7fd750554be62f32f1a92a37cd7dfb5e7643a2154d610c311  igr_top.gds
    ca93c2e105dfdbb63d1970be5badf24cba86c45b052e6ed98a56384f910529d6  igr_top_SS.spef (TT, FF alike)
    7f4e231d61990b127a85ab69c62f519abfc97918147af355852a18ca0efbcd5a  igr_top.lef
    6542a623b569f012df74bce420fc1b786b6a98cdc5929ae27bd27cc442db1437  igr_top.v
    c3845ef33fc11b1c3fc18c16931617bc3e100a1650067b453f76250e4e8a6d73  igr_top_SS.lib
    5f1b62fef2d760d8fb3820fa972470092627b7daffc7309f2f7bcbcd0d2529f0  igr_top_TT.lib
    33728ed399f10d30a6a986a4eee3d5112ed8b050e1d3e891b93a6ac1bf92bc60  igr_top_FF.lib

The constraint files (``igr_lane.func.sdc`` ca34463a..., ``igr_lane.shift.sdc`` f318e4b3...,
``igr_top.func.sdc`` 79dc5865..., ``igr_top.shift.sdc`` 68cba8f2...) are those of the commit.

Not run
=======

* No run used the release bars (``SIGNOFF_FLAGS=--release``).
* The lock runs other than ``lol_block`` were not checked one by one for the slip difference
  between the model and the RTL.
* No test was added for the top's mutant survivors.
