=====================================================================
r23: lane views from sign-off's parasitics, and the ECO arcs again
=====================================================================

Commit b870624 writes the lane's timing views for the top's sign-off and for the hand-off from the
parasitics of the lane's own sign-off run, where they had come from the flow's extraction
(``lane-views`` in r22). The layouts are those of release 1.0 (r16 lane, r19 top, r18 ECO lane,
r20 ECO top), unchanged: the flow's views stay inputs of the top's layout stages, and no stage was
rebuilt. The top's and the ECO top's sign-off, whose configurations now name the new views, were
run again. Three further attempts at the ECO lane's arc miss (``eco-arcs``) ran beside them.

Where it ran
============

In the clean clone of release 1.0 (r21), moved to commit b870624 without rebuilding: ``make
lane-signoff-views lane-signoff-views-eco`` ran only the two new stages (53 s), and their views are
byte for byte those that the same script wrote in the main build from the r16 lane run's
parasitics. The lane's and the ECO lane's sign-off runs of r21 stand, since no input of theirs
changed. Then ``signoff run signoff/igr_top.toml -j 11 --record`` and ``signoff run
signoff/igr_top_eco.toml -j 11 --record``, one after the other, with PATH, HOME and TERM alone in
the environment.

Lane views
==========

``flow/igr_lane/signoff_views.tcl`` reads the routed lane at one corner, the functional
constraints without ``set_driving_cell`` and then the SPEF of that corner from the lane's sign-off
run, and writes the Liberty view; the abstract is the flow's, copied beside it. The top's sign-off
configurations, the top's hand-off views and the lane view check read these views; the flow's
views keep serving the top's floorplan, placement, clock tree and routing.

On the r16 lane's parasitics the new views match the routed lane within 0.01 ps of optimism at
every corner, where the flow's views were up to 6.64 ps optimistic (r22). ``make lane-views`` and
``make lane-views-eco`` pass:

.. list-table:: Lane views against the routed lane with sign-off's parasitics
   :header-rows: 1

   * - lane, views
     - corner
     - largest optimistic
     - largest demanding
     - optimistic over 2 ps
   * - base, flow's (r22)
     - SS, TT, FF
     - +6.64, +4.59, +3.05 ps
     - -8.25, -5.42, -3.56 ps
     - 288, 173, 59 of 920
   * - base, sign-off's
     - SS, TT, FF
     - +0.01, +0.01, +0.00 ps
     - -0.58, -0.47, -0.35 ps
     - 0
   * - ECO, sign-off's
     - SS, TT, FF
     - +0.01, +0.00, +0.01 ps
     - -0.58, -0.47, -0.35 ps
     - 0

The remaining differences are those of the model writer's tables at the constraints' loads, as in
the top's view check. Before the top's run, a timing session of the routed r19 top on its sign-off
parasitics with each set of views (a session of the layout tool, not sign-off) gave the top's worst
setup at SS as 4.50 ps with the flow's views and 4.09 ps with the new ones, now on
``u_lane1/rx_data[32]``, and the same hold at FF (5.04 ps), so the run was expected to pass.

The top's sign-off
==================

``signoff run signoff/igr_top.toml -j 11 --record`` on the r19 layout with the new lane views:

.. code-block:: text

    PASS  slack        42 of 42 items passed, 4002 s
    PASS  routing      6 of 6 items passed, 7166 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: bench_codeword_cycles=136 bench_fec_latency_cycles=176 synth_cells=38955 die_area_um2=1.8633e+05
      core_area_um2=1.8426e+05 cell_area_um2=7545.1 wire_length_um=6.2857e+05 power_mw=407.02 period_ns=0.6896
      setup_slack_ns=0.002231 hold_slack_ns=0.003393 timed_endpoints=45741 exceptions=18 excepted_endpoints=425
    SIGNOFF PASS igr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r21, flow's lane views
     - r23, sign-off's lane views
   * - setup at SS, worst
     - +2.645 ps, ``rx_data[69]`` to ``u_lane1/rx_data[29]``
     - +2.231 ps, ``rx_data[72]`` to ``u_lane1/rx_data[32]``
   * - hold at FF, worst
     - +3.393 ps, ``trig_in`` to ``u_record.u_merge.trig_pin_q``
     - +3.393 ps, the same path
   * - power in the top workload (estimate)
     - 407.02 mW
     - 407.02 mW
   * - IR drop, VDD and VSS (estimate)
     - 1.61%, 1.81%
     - 1.61%, 1.81%
   * - run time
     - 116 minutes
     - 120 minutes

The worst setup path is now the one that flat timing names (``rx_data[72]`` into lane 1), where
flat timing reads +1.7 ps; the gap between sign-off through the views and flat timing narrowed
from 0.9 ps to 0.5 ps. ``make flat-timing clock-tree`` in the same build gave the figures of r21
(+1.7 ps setup at SS, +3.4 ps hold at FF; insertion 555.5 to 608.6 ps, 81.0 ps of clock slew at
SS) and passes. The record check wrote the figures to runs/signoff.csv.

The ECO lane's port arcs
========================

``eco-arcs`` stays open at 1.10 ps (r18). Against the base lane's new sign-off views, the ECO
lane's sign-off views move by 1.01 ps, on the same ``cap_data[46]`` clock-to-output tables, so the
miss does not come from the flow's extraction. r18 traced it to ``eco_hop_low_one_out``, a new wire
0.99 um long on the M2 track next to the flop output, in a gap that the routing blocks leave beside
the supply rail's M1 to M2 vias. Three further attempts aimed at that gap. Each ran
``flow/igr_lane/eco.tcl`` with one change, from the r16 lane, on 4 threads into a scratch folder,
wrote the flow's SS and FF views with ``flow/igr_lane/views.tcl`` and was judged with
``scripts/compare_arcs.py`` against the base lane's views, as ``make eco-arcs`` does. None was
kept; ``flow/igr_lane/eco.tcl`` is that of r18.

1. Moving the routed wires off the kept wires. After the routed repair, every wire that the
   routing laid anew (a shape not in the net's wire before the edits were routed) and that ran
   beside a kept wire was blocked where it lay and its net routed again, for up to three rounds.
   Counted on either of the next two tracks from 0.05 um on, the rounds did not converge (71, 77,
   then 167 nets, with overflow on 3 global-route edges) and the trial was stopped. Counted on the
   next track from 0.3 um and on the second from 2 um, they converged (27, 17, 15, then none), but
   the arcs moved more: 2.46 ps at SS on ``scan_out[0]``, 9 tables over 1 ps (``scan_out[0]``,
   ``cap_data[37]``, ``cap_ready``), and 1.24 ps at FF. The final DEF differs from the base lane's
   in 92 base nets, against 65 in r18; among the 27 more are kept nets (``cap_data[69]``,
   ``cap_data[75]``, ``cap_data[81]``, ``clknet_leaf_72_clk_core``), which the router moved while it
   routed the blocked nets again.
2. The same with each block drawn along the wire's middle line and 0.1 um short of its ends, so
   that no block came within a spacing of another shape: it converged (27, 17, 13, then none) and
   moved 2.50 ps at SS (25 tables, ``scan_out[0]``, ``cap_data[1]``, ``[6]``, ``[37]``, ``[39]``,
   ``[86]``, ``cap_ready``) and 1.26 ps at FF, with 94 base nets changed.
3. A non-default rule with twice the spacing on M2 to M6 for the 94 edited nets, so that none of
   their wires can take the next track of another wire, with the blocks of r18 in place: global
   routing of the edits overflowed on 43 edges, 537 base nets changed, and the arcs moved by up to
   10.96 ps at SS (198 tables) and 14.40 ps at FF.

Each remedy that routes again near the port paths lets the router move kept wires too, which costs
more than the one neighbour that it removes. The row ``eco-arcs`` in signoff/pending carries these
figures.

The ECO top's sign-off
======================

``signoff run signoff/igr_top_eco.toml -j 11 --record`` followed the top's run (11:47 to 13:56,
128 minutes) on the r19 top layout with the r18 ECO lanes and the ECO lane's sign-off views:

.. code-block:: text

    PASS  slack        42 of 42 items passed, 4449 s
    PASS  routing      6 of 6 items passed, 7681 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: bench_codeword_cycles=136 bench_fec_latency_cycles=176 synth_cells=38955 die_area_um2=1.8633e+05
      core_area_um2=1.8426e+05 cell_area_um2=7545.1 wire_length_um=6.2857e+05 power_mw=407.11 period_ns=0.6896
      setup_slack_ns=0.002233 hold_slack_ns=0.003393 timed_endpoints=45741 exceptions=18 excepted_endpoints=425
    SIGNOFF PASS igr_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS is +2.233 ps on ``rx_data[72]`` to ``u_lane1/rx_data[32]`` (r20: +2.655 ps through the
flow's views), hold at FF +3.393 ps on ``trig_in``, power 407.11 mW and IR drop 1.61% and 1.81%
(estimates). Its levels check found the ECO lane's r21 run PASS on the same GDS and RTL.

With this run, the build folder of the clean clone holds a SIGNOFF PASS for each of the four
configurations on the layouts of commit b870624: igr_lane and igr_lane_eco from r21 (``make
signoff SIGNOFF_FLAGS=--release`` at aa98271, whose inputs these layouts repeat byte for byte),
igr_top and igr_top_eco from r23 (``--record``). The two tops were not run with the release bars
after the change: their record check would compare the new setup figures with the release's.

.. list-table:: Sign-off runs in the clean clone's build folder after r23
   :header-rows: 1

   * - configuration
     - run
     - verdict
     - setup at SS, hold at FF
   * - igr_lane
     - r21, ``--release``
     - SIGNOFF PASS, 29 checks
     - +5.5 ps, +11.9 ps
   * - igr_top
     - r23, ``--record``
     - SIGNOFF PASS, 29 checks
     - +2.2 ps, +3.4 ps
   * - igr_lane_eco
     - r21, ``--release``
     - SIGNOFF PASS, 30 checks
     - +8.0 ps, +11.9 ps
   * - igr_top_eco
     - r23, ``--record``
     - SIGNOFF PASS, 29 checks
     - +2.2 ps, +3.4 ps

The ECO top's views, written from the new lane views and the ECO top run's parasitics, match the
routed top within 0.92 ps at every port (988 figures a corner, as in r20).

Hand-off of both revisions
==========================

The clean clone was moved to commit 4947a28, whose changes after b870624 are documents and
runs/signoff.csv, with a clean tree, and ``make handoff`` ran there in 39 s: it wrote the lane's sign-off views'
check, the top's views for both revisions and their checks, gathered
``build/handoff/base`` and ``build/handoff/eco`` (22 files each, every layout, GDS and lane view
held to the checksum that its sign-off run recorded) and saw the bad case fail. Both manifests
name commit 4947a28 with a clean tree and SIGNOFF PASS reports for both levels: igr_lane and
igr_top (base), igr_lane_eco and igr_top_eco (ECO), with 176 cycles of FEC latency and a codeword
every 136 cycles in each run's bench. The views of each top match the routed top within 0.92 ps
at every port and each lane's sign-off views match the routed lane within 0.01 ps of optimism.

The top's SPEF files differ from those of r21 only in the ``*DATE`` line that sign-off's
extraction writes; the rest is byte for byte that of the main build's r19 run. The lane's and the
top's Liberty views are new, since the lane's are now timed on sign-off's parasitics. Base
revision::

    7bb53233e87e1fd930d9b482ef4d73d9a836a1a41fad78ea0ce41afa1c362271  igr_lane.gds
    7fe582a9b01abcce557345184248e7b65a79050da694bab0bd4fa6c688702150  igr_lane_SS.spef
    7fe582a9b01abcce557345184248e7b65a79050da694bab0bd4fa6c688702150  igr_lane_TT.spef
    7fe582a9b01abcce557345184248e7b65a79050da694bab0bd4fa6c688702150  igr_lane_FF.spef
    ca34463a2767532e3b776d8df30697ddb6959b7c7e877467f6fdbad497dcf980  igr_lane.func.sdc
    f318e4b34edccd101d8f91b5487a0fd13d940f717de0c651a6fdb294fe76ef5c  igr_lane.shift.sdc
    0bfa8194d65a80339f93f72a9a0f4e4d68b2b7ebfdc34af9e588caf9f809ef5a  igr_top.gds
    b73a5eba2cc544443d5495cf1ff1691b9006cbac25e200f501a3302d3bf54d16  igr_top_SS.spef
    b73a5eba2cc544443d5495cf1ff1691b9006cbac25e200f501a3302d3bf54d16  igr_top_TT.spef
    b73a5eba2cc544443d5495cf1ff1691b9006cbac25e200f501a3302d3bf54d16  igr_top_FF.spef
    1d9bc38bf7761054012aa97609d0479c1be7997e6a2b017f3338a6b6b88ce353  igr_top.func.sdc
    68cba8f20400c7ff1868e92b4b84ec5000da37a796d6992e67a24a97ce48d34c  igr_top.shift.sdc
    e9afcc5377fc9252214379f199176b4224d9d87f6e4ab7bb321243f6a9639305  igr_lane.lef
    6dcad5591c51850c8a62a8d36aaf1473fd5b173db504c57874e6cab602600a56  igr_lane.v
    102df2559f398bef0c3fc09ed1f1aade4c8a62cc128acb04ff071233ea1d8db5  igr_lane_SS.lib
    bdb4042cc051136306b644c411ead1ea3dedc89a255a8726980c7e7ef01c4522  igr_lane_TT.lib
    a07a7986b657c15ffde87603f6c78db4da47211be53224d6637c99425190264d  igr_lane_FF.lib
    1fa241c42fa9ca611d3128f5a9e84f3b1dea9ba983f9bd673e56c4f1880aa9ef  igr_top.lef
    7d306621f22d93562ee5a0b4f5ef7a9eceb20a8ab99f4067190b5e863da17807  igr_top.v
    5fb5771d56f8f5a2127ba46c2d7222ad3e9cb18e907c81b1abab652840dee6d1  igr_top_SS.lib
    48ff16254caa505d4eb2932a0bde067ab55d02585c16e10a48ca9b4eb6652f0d  igr_top_TT.lib
    3185d72a11f9b6c5e13fdb7f8aba715613d40f657eafb34aa72a6d23be949049  igr_top_FF.lib

ECO revision::

    9cce2150381ca4895801d6edd1aaaeb995b7547cc498d71ac5cd19b180cfdc46  igr_lane.gds
    1f6a06ebcd5cb14728d142d52a8ba08aae79a819f3a45d02e0816ee9e152f6af  igr_lane_SS.spef
    1f6a06ebcd5cb14728d142d52a8ba08aae79a819f3a45d02e0816ee9e152f6af  igr_lane_TT.spef
    1f6a06ebcd5cb14728d142d52a8ba08aae79a819f3a45d02e0816ee9e152f6af  igr_lane_FF.spef
    ca34463a2767532e3b776d8df30697ddb6959b7c7e877467f6fdbad497dcf980  igr_lane.func.sdc
    f318e4b34edccd101d8f91b5487a0fd13d940f717de0c651a6fdb294fe76ef5c  igr_lane.shift.sdc
    6f04881b23acca960c30dc277ebad4b812d2696ef8ed46c8872b1c2e911c91f3  igr_top.gds
    32add694d31e7fa00fe0decad652be76a8a89a929e63c83dcbad1ecc825302bc  igr_top_SS.spef
    32add694d31e7fa00fe0decad652be76a8a89a929e63c83dcbad1ecc825302bc  igr_top_TT.spef
    32add694d31e7fa00fe0decad652be76a8a89a929e63c83dcbad1ecc825302bc  igr_top_FF.spef
    1d9bc38bf7761054012aa97609d0479c1be7997e6a2b017f3338a6b6b88ce353  igr_top.func.sdc
    68cba8f20400c7ff1868e92b4b84ec5000da37a796d6992e67a24a97ce48d34c  igr_top.shift.sdc
    e9afcc5377fc9252214379f199176b4224d9d87f6e4ab7bb321243f6a9639305  igr_lane.lef
    a7c857d73c3a1566a0562352e8f05c936b4867b4eb9fb271046d771b8f7a02b2  igr_lane.v
    2bea858e0f51255e1589dbcdbd9f3426905148a7ca1fb934a54a84dc401223a6  igr_lane_SS.lib
    498cbc7b3eaf220887a8c06c3bca11c91cb028e973879435c9eabd76ca789f1e  igr_lane_TT.lib
    ded84a1011c8a6cd6909672de9e21aa1e2a4953f5da0497f7f6e2d0d713e269b  igr_lane_FF.lib
    1fa241c42fa9ca611d3128f5a9e84f3b1dea9ba983f9bd673e56c4f1880aa9ef  igr_top.lef
    7d306621f22d93562ee5a0b4f5ef7a9eceb20a8ab99f4067190b5e863da17807  igr_top.v
    9fcc90f7aa3a1cf63ffe13db5bcb60eed15396ff625914402983777ea6d614c2  igr_top_SS.lib
    26e8e6d5306d3ecff47a5ab81946307301ab49ac872d6be3c946bfdfcb3c4357  igr_top_TT.lib
    6f81a1fd935c87aa1ef22371d98efc81a61ecaeb5dff9a47328798d7edeb2276  igr_top_FF.lib

More draws of DRC windows
=========================

Sign-off's DRC deck runs on a sample of windows, and ``--seed`` draws others. Beside the hand-off,
on the same layouts in the clean clone:

.. list-table::
   :header-rows: 1

   * - level
     - command
     - result
   * - lane
     - ``signoff run signoff/igr_lane.toml --only drc --seed 3 -j 3``
     - PASS, 58 of 289 windows, 21 minutes
   * - ECO lane
     - ``signoff run signoff/igr_lane_eco.toml --only drc --seed 2 -j 3``
     - PASS, 58 of 289 windows, 20 minutes
   * - top
     - ``signoff run signoff/igr_top.toml --only drc --seed 3 -j 8``
     - PASS, 378 of 1,890 windows, 53 minutes

These are partial runs (SIGNOFF PARTIAL) and sign nothing off. To count how many windows the draws
have judged together, ``scripts/drc_windows.py`` (with the layout viewer's Python module) took the
centre of each window's clipped GDS (the median centre of its layers' extents, leaving out layers
wider than 20 um) and compared them between the draws. The command itself does not report which
windows it drew, so these counts are that script's, not sign-off's; it is a measurement, and it
stops on a folder without window clips:

.. list-table::
   :header-rows: 1

   * - level
     - draws
     - windows of each draw
     - shared between draws
     - distinct windows judged
   * - lane
     - whole run (r21), seed 2 (r22), seed 3
     - 58, 58, 58
     - 18, 18, 13
     - 129 of 289
   * - ECO lane
     - whole run (r21), seed 2
     - 58, 58
     - 19
     - 97 of 289
   * - top
     - whole run (r23), seed 2 (r22), seed 3
     - 378, 378, 378
     - 207, 215, 201
     - 685 of 1,890

The draws share many windows, the top's most, so further seeds add fewer new windows each; the
lane edges that the widened pin openings concern (Known weaknesses in the README) were not counted
apart.

.. image:: img/top_final_small.png
