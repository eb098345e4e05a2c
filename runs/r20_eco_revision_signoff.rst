=====================================================================
r20: the ECO revision signed off, and the hand-off views of both
=====================================================================

Run r18 rebuilt the ECO lane with every base cell held in place and the edits kept off the port
paths and the clock tree. Run r19 signed off the base top with the wider lane pin openings. This
run judges the ECO revision on those layouts, each level by one whole sign-off run in the main
build, and then builds the hand-off views of both revisions.

Sign-off
========

The ECO lane was judged at commit 02e67b3 (``signoff run signoff/igr_lane_eco.toml -j 8
--record``, 26 minutes), and the ECO top, the base top's layout with the revised lanes, right
after it (``signoff run signoff/igr_top_eco.toml -j 12 --record``, 120 minutes)::

    SIGNOFF PASS igr_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  slack        42 of 42 items passed, 3353 s
    PASS  clocks       16 of 16 items passed, 5354 s
    PASS  routing      6 of 6 items passed, 7180 s
    SIGNOFF PASS igr_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: ECO revision, r16 against r20
   :header-rows: 1

   * - figure
     - r16
     - r20
   * - ECO lane cells added, moved
     - 58, 15
     - 58, none
   * - ECO lane setup at SS, hold at FF, sign-off
     - +6.2 ps, +12.0 ps
     - +8.0 ps, +11.9 ps
   * - ECO lane mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - ECO top setup at SS, sign-off
     - -3.2 ps (partial run)
     - +2.7 ps, ``rx_data[69]`` into lane 1
   * - ECO top hold at FF, sign-off
     - +14.1 ps (partial run)
     - +3.4 ps, ``trig_in``
   * - ECO top power, IR drop VDD and VSS (estimates)
     - 413 mW, not run
     - 407 mW, 1.61% and 1.81%
   * - ECO top verdict
     - partial run only
     - SIGNOFF PASS, 29 checks

The ECO top needs no change of its own, so its configuration freezes nothing and no ECO stage
runs on the top's routed database. Its setup endpoint and margin are those of the base top within
0.01 ps, since the revised lanes' port arcs stay within 1.1 ps of the base lane's.

Hand-off views
==============

``make handoff`` then wrote the views of both revisions from these runs, with sign-off's
parasitics. The top's timing views are written with each input of a gate timed on its own (commit
380914c). With the default, the model timed both inputs of one AO332 on the ``hout_ready`` hold
path as switching together, 18% faster than the routed top's timing does, and read that port's
hold 6.25 ps apart from the routed top at SS. Read back into a timing run in place of the top,
each view now matches the routed top within 2 ps at every port::

    988 port figures, largest difference -0.72 ps (trig_out hold_ps), 0 over 2.0 ps     (SS)
    988 port figures, largest difference -0.92 ps (trig_out setup_ps), 0 over 2.0 ps    (TT)
    988 port figures, largest difference -0.50 ps (trig_out setup_ps), 0 over 2.0 ps    (FF)

The same holds for the ECO revision's top views. Both manifests name four SIGNOFF PASS reports
with no open check. The lane's views were left as written, with the default; at SS that makes
``rst_core_n``'s setup 9.0 ps and ``cap_ready``'s fall hold 5.4 ps more demanding than timing
each input alone, which is the safe side for the top. No check compares the lane's views with the
routed lane, so this rests on that one comparison.

Release bars
============

The base lane was also run with the release bars, at commit 9c363d9 in the same build
(``signoff run signoff/igr_lane.toml --release -j 14 --out build/signoff_release/igr_lane``, 21
minutes), where an open item fails and the main figures must lie within 2% of runs/signoff.csv::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS igr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run
=======

``make signoff`` and ``make handoff`` from a clean checkout of one commit, and ``signoff run
--release`` on the top and on both ECO configurations, were not run here. CI rebuilt the lane, the top and the
ECO lane from a clean clone of commit aec8fc5 on 4 threads (39 of 39 steps in 1,183 s), with
final DEFs byte for byte those that these runs judged, but it runs no whole sign-off.

.. image:: img/lane_eco_final_small.png
