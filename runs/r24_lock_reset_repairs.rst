=====================================================================
r24: lock, loss-of-lock and reset crossing repairs, both levels rebuilt
=====================================================================

Seven defects changed the RTL of both levels after the release. In the lane, a long pause of
``rx_valid`` inside a codeword sent the codeword's fail pulse and status to the wrong tracker entry
of the lock, because entries opened at a codeword's last word while the decoder reports at fixed
ages from its first word. In the ECO revision a threshold-marked codeword was never a root miss,
so a lane that lost its alignment at a threshold below 15 stayed locked on the wrong boundary.
Sixteen invalid cycles raised the loss-of-lock flag only when locked, so a hunting lane whose
stream stopped in mid-frame held the merge of every lane. At the top, the merge-order assertion
fired after a legal preset back, and each domain read the other domain's reset assertion as data
between its clock edges (configuration master, host reset count, host FIFO flush).

Repairs
=======

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - defect
     - repair (commit)
   * - lock tracker and long pauses
     - entries open at a codeword's first word, and ``fec_decoder``'s ``syndrome_pulse`` tells
       the lock which entry a fail pulse belongs to (8b27393)
   * - ECO: threshold mark hides root misses
     - ``fec_ribm`` carries the decode-failure flag beside the mark to the root-miss test of
       ``fec_forney``; the capture ranks marked above root miss (d17e308). The patch still only
       ORs the threshold into the mark, so ``flow/igr_lane/eco.tcl`` runs unchanged
   * - no loss-of-lock flag while hunting
     - ``lose_lock`` on every invalid timeout (5befb43)
   * - merge-order assertion after a preset
     - the check starts again when the count does not step by one (325c39a)
   * - reset assertions read as data across domains
     - ``reset_sync_clocked`` for each domain's copy of the other's reset (asserts at the second or
       third edge), ``hin_ready`` on a synchronizer of its own, packets taken on the registered
       offer, no reset on the inbound FIFO's storage, no macro write in reset (0512deb)

Tests
=====

Every new test was run on the unrepaired RTL and failed there, and passes on the repaired RTL:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - test
     - checks
     - on the unrepaired RTL
   * - lane ``pause``, ``pause_twice``, ``hunt_stop`` (both revisions)
     - lock verdicts after pauses of 250 and 2 x 100 cycles inside a codeword, and after a
       hunting lane's stream stops inside one
     - ``lane_lock.sv:245: Assertion failed`` about 310 cycles after the codeword's first word;
       with assertions off ``ring returned 800400006802, expected 800400008801``
   * - ECO lane ``shift_one``, ``shift_two``
     - threshold 4 and 14, stream shifted by one and two words: one slip a word, relock
     - ``ring returned 800400000001, expected 800400000101`` (no slip)
   * - top ``silence``
     - frame open on a hunting lane whose stream stops: abort reason 3, other lanes' records
       leave in time
     - ``BENCH FAIL phase 0: 10 records missing after 50 host cycles``
   * - top ``presets``
     - preset to 0x1000_0000, then back to 0x0800_0000, with assertions on
     - ``top_merge.sv:347: Assertion failed ... a_merge_order``
   * - ``make reset-crossings`` (structural, no delays modelled)
     - another domain's reset reaches a domain's logic through one flop of that domain, on the
       elaborated RTL; ``hin_ready`` may follow a reset at once
     - ``rst_host_n ... reaches 354 bits`` (``u_cfg.packet_*``, ``host_resets``, ``link_seen``),
       ``rst_core_n ... reaches 22 bits`` (the host FIFO reader's state, head, count, offer)

The lane benches of both revisions ran 12 runs each under sign-off, and ``make eco-bench`` ran all
15 ECO runs; the top bench ran 13 runs (RTL, Verilator), and the four-state simulation, the reset
crossing check and its bad case passed.

Layout
======

.. image:: img/top_final_small.png

Both levels were built again from synthesis in the main build folder (``make -j2 all eco-layout``,
8 threads a session). The lane closed in the flow at +4.2 ps (SS) and +6.4 ps (FF hold) after fill,
with 88,223 cells; the ECO edit added 58 cells and moved none, as before (``eco.tcl`` unchanged).

The top's first rebuild ended at -0.8 ps in the flow's extraction (``trig_in``), and sign-off's
slack item, run alone on it, read -1.3 ps at SS on ``rx_data[62]`` into ``u_lane1/rx_data[22]``
and four more paths into lane 1 within 1.3 ps. Those paths ran through three regular-Vt hold
buffers and had 52 ps of hold to spare at FF on sign-off's parasitics. The final stage now swaps
hold buffers on paths under 12 ps at SS to their low-Vt twins and undoes each swap that takes FF
hold under 25 ps (commit 4e81145); the footprints are equal, so no wire moves. It swapped 196 and
undid 152. A timing session of the layout tool on sign-off's parasitics of the first rebuild (the
wires are the same) then read:

.. list-table::
   :header-rows: 1

   * - figure
     - before the swap
     - after
   * - worst setup at SS into a lane
     - +0.10 ps, ``u_lane1/rx_data[22]``
     - +10.70 ps, ``u_lane1/rx_data[4]``
   * - worst setup at SS
     - +0.10 ps
     - +3.49 ps, ``trig_in``
   * - worst hold at FF
     - +4.15 ps, ``trig_in``
     - +4.15 ps, ``trig_in``

The flow's own extraction still reads -0.8 ps on ``trig_in``, whose hold at FF lies under the
floor, so the swap leaves it alone. Sign-off reads that path at +2.0 ps (below), and the two stage
figures are listed in signoff/pending.

Sign-off
========

Each configuration ran ``signoff run signoff/CONFIG.toml --record`` in the main build folder, one
at a time (``-j 11`` for the lanes, ``-j 13`` for the tops). Every input that the four
runs list in their reports is byte for byte that of commit 86df6e3.

.. code-block:: text

    SIGNOFF PASS igr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS igr_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  slack        42 of 42 items passed, 3212 s
    PASS  routing      6 of 6 items passed, 5956 s
    figures: ... synth_cells=39052 ... power_mw=406.76 period_ns=0.6896 setup_slack_ns=0.002004
      hold_slack_ns=0.007792 timed_endpoints=45755 exceptions=18 excepted_endpoints=425
    SIGNOFF PASS igr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off figures, release layouts against r24
   :header-rows: 1

   * - figure
     - release (r21, r23)
     - r24
   * - lane setup at SS, hold at FF
     - +5.5 ps, +11.9 ps
     - +5.7 ps (``ring_in_data[21]``), +7.5 ps (``ring_in_data[3]``)
   * - ECO lane setup, hold
     - +8.0 ps, +11.9 ps
     - +2.2 ps (``ring_in_data[21]``), +7.5 ps
   * - top setup at SS, hold at FF
     - +2.2 ps, +3.4 ps
     - +2.0 ps, +7.8 ps, both on ``trig_in``
   * - lane power, IR drop (estimates)
     - 77.9 mW, 0.87%
     - 77.8 mW, 0.87%
   * - top power, IR drop VDD and VSS (estimates)
     - 407.0 mW, 1.61% and 1.81%
     - 406.8 mW, 1.62% and 1.81%
   * - lane coverage, mutants all and control
     - 100% and 99.6%, 29 of 30, 20 of 20
     - 100% and 99.6%, 29 of 30, 20 of 20
   * - top coverage, mutants all and control
     - 99.6% and 99.0%, 27 of 30, 14 of 20
     - 99.6% and 99.0%, 27 of 30, 14 of 20 (a new draw)
   * - run time, lane, ECO lane, top, ECO top
     - 20, 25, 120, 128 minutes
     - 23, 22, 109, 92 minutes

The top's mutant draw changed with the RTL. Its survivors are all 8, 11 and 16 and control 93, 95,
103, 104, 105 and 108. Survivor 8 inverts the lock's test of the current alignment on a fail pulse
(``lane_lock.sv``, changed in this run). None was checked for equivalence, and no test was added
for them here.

The ECO lane's first run, started while ``make`` rebuilt the ECO synthesis netlist beside it,
failed its equivalence item on the old netlist (``u_lock.current_in_progress`` without a partner)
and was stopped; the run above is the second. The ECO top's first start failed at once because
the ECO lane's sign-off views had not been written; it was stopped, the views were written
(``make lane-signoff-views-eco``) and the run started again.

The ECO top's run (``signoff run signoff/igr_top_eco.toml -j 13 --record``, 92 minutes) passed
on the same top layout with the ECO lanes and the ECO lane's sign-off views:

.. code-block:: text

    figures: ... synth_cells=39052 ... power_mw=406.83 period_ns=0.6896 setup_slack_ns=0.002004
      hold_slack_ns=0.007792 timed_endpoints=45755 exceptions=18 excepted_endpoints=425
    SIGNOFF PASS igr_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its coverage (99.6% and 99.1%), mutants (27 of 30, 14 of 20, the same draw as the top's) and IR
drop (1.62% and 1.81%) equal the top's.

Project checks
==============

The project checks of ``make signoff`` ran one at a time beside the sign-off runs, with
``THREADS=2``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan targets, routed stages (with the pending rows below)
     - pass
   * - scan shift, top and lane, and ECO lane
     - pass
   * - four-state simulation, reset crossing check
     - pass
   * - equivalence of the routed lane, top and ECO lane
     - pass
   * - ECO benches and cell budget (58 added, none moved)
     - pass
   * - ECO lane port arcs against the base lane's views (``eco-arcs``)
     - FAIL, 4.07 ps at SS on the ``rst_core_n`` hold constraint, 1 table over 1 ps; FF 0.26 ps
   * - flat timing, SS and FF, both modes
     - pass, +2.0 ps setup at SS and +7.8 ps hold at FF, both on ``trig_in``
   * - clock tree
     - FAIL before its pending rows: 92.0 ps of clock-path slew at SS at five top pins (85 ps
       limit); insertion 580.5 to 641.8 ps, block skew 61.3 ps at SS, lane skew 34.3 ps
   * - lane view checks, both revisions
     - pass, 0.01 ps of optimism at most

The ``eco-arcs`` move is uniform over the table (98.46 against 94.39 ps in the first entry), so a
different reset path sets the constraint in the ECO lane. The path was not traced. The clock-path
slew comes from one register tree net, ``clknet_4_4__f_clock_tap_registers_net``, whose BUFx12f
drives fifteen leaf buffers and three macro clock buffers 51 um away (90.2 to 92.0 ps at their
inputs on sign-off's parasitics). Both are listed in signoff/pending with the route and final
stage setup figures of the flow (-0.8 ps on ``trig_in``).

A clean clone of commit 86df6e3 with an empty build folder (``make -j2 all eco-layout``, 8
threads a session) built the four GDS files byte for byte as the main build did.

After the runs
==============

Survivor 8 of the top's draw inverts the lock's test of the current alignment on a fail pulse
(``lane_lock.sv``). The top bench run ``hunt`` (commit 46da070) starts the four lanes 2, 5, 3 and
4 words short of a codeword boundary, with three invalid cycles inside each early codeword, so
that every misaligned codeword is gap-marked and only fail pulses move the lock; it then checks
``LOCK_STATUS`` exactly and 160 frame records. It passes on the RTL (seeds 1 to 5), and in a
partial run of the mutants item (``--only mutants``, own folder, stopped after 30 of the 50
mutants) it failed on mutant 8::

    BENCH FAIL frame record mismatch at record 0 (phase 0, lane 0): 23 words ..., expected 28 words ...

The four whole runs above predate ``hunt``, so their mutant counts do not include it. Mutants 11
and 16 survived that partial run again.

Not run
=======

* No single ``make signoff`` ran all four configurations, and no run used the release bars. The
  four runs went one at a time by hand in the main build folder, at the commits named above. ``make handoff`` was not run on these layouts, so the hand-off views and their
  checks against the routed tops are not written for them.
* The clock stage was not changed for the slew miss, and the ECO lane was not changed for the arc
  miss.
* No test was added for the top's mutant survivors, and the FEC status of a frame across a
  threshold-marked root miss is not checked by a committed test.
* The reset crossing repair rests on the structural check and on reasoning about edges. No
  simulation with delays or with a reset between edges was run.
