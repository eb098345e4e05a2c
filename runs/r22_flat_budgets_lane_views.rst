=====================================================================
r22: flat timing against sign-off's budgets, and the lane's views
=====================================================================

Four changes beside run r21, none of which touches a layout stage. The flat timing check now
applies the budgets that sign-off applied, and GDS files are written without dates; both came
after the first attempt of r21 (commit 8c913aa) and are part of release 1.0 (commit aa98271). The
lane's timing views are checked against the routed lane since commit 22120b2, after the release.
And the sign-off command's DRC deck ran on a second draw of windows of both levels.

Flat timing against sign-off's reference registers
==================================================

The top's port budgets count from ``at_mean_arrival``: the register nearest the mean clock arrival
of the session that evaluates it. Sign-off's session of the top holds the top's 10,699 registers,
the lanes being timing views there. The flat session holds the lanes' registers as well (73,170 in
all) and so picked a reference 3.6 ps earlier at FF (344.9 ps against 348.5 ps), which is why it
read -0.2 ps of hold on ``trig_in`` where sign-off read +3.4 ps (r19). That timed other budgets
than those signed off, not other paths.

The flat session (commit 7d59a60, in release 1.0) now replaces each ``at_mean_arrival`` call of the top's
constraints by the register that the sign-off run's effective constraints of the same mode and
corner name for that clock (``timing/MODE/CORNER/effective.sdc`` of the top's run), and stops
where they name none or several. Those files are inputs of the flat sessions' stamp, so a new
sign-off run reruns them. ``STA_SOURCE=placed`` keeps the call, since no sign-off run has timed
a placed database.

On the layouts of r16 and r19 in the main build, ``make flat-timing`` gave the figures below; the
release run r21 gave the same in its clean clone::

    flat session: clk_core budgets count from u_record.u_merge.buf_data[3][2][108]$_DFFE_PP_/CLK, as in build/signoff/igr_top/timing/func/FF/effective.sdc
    corner mode   clocks      setup WNS     setup TNS   hold WNS    hold TNS
    SS     func   propagated        1.7           0.0       26.0         0.0
    SS     shift  propagated      317.4           0.0       26.0         0.0
    FF     func   propagated      153.2           0.0        3.4         0.0
    FF     shift  propagated      474.3           0.0        3.4         0.0
    flat timing PASS

Flat hold at FF on ``trig_in`` is now +3.4 ps, sign-off's figure, and the two pending rows
``flat_timing_FF_func_hold`` and ``flat_timing_FF_shift_hold`` are gone. Flat setup at SS is
+1.7 ps on ``rx_data[72]`` into lane 1, where sign-off reads +2.6 ps on ``rx_data[69]`` through
the lane's timing views: both pass. The flat worst lies 0.9 ps below sign-off's, on a
neighbouring bit of the same lane; the two were not compared pin by pin, so how much of that the
lane's views leave out is not measured. (Before, with the
flat reference, flat setup read +11.8 ps.) ``make clock-tree`` on the same sessions passes with
the figures of r19.

The check was seen to fail twice: with ``STA_REFERENCE`` naming a folder without the effective
constraints (``FAIL: the flat sessions lack inputs``), and with the ``clk_host`` delays removed
from a copy of them (``names 0 reference registers of clk_host, not one``).

GDS without dates
=================

Two builds of one commit wrote GDS files that differed only in the dates of their library and
structure records (1,864 bytes of the lane's): the clean clone of r21's first attempt and the main build give
other checksums for all four GDS files, and the same checksum once those dates are masked.
``flow/merge_gds.py`` now writes no dates (commit 3bbaa52). Two merges of the lane then give one
checksum, equal to the masked checksum of the earlier file. The layouts are unchanged; the GDS
files of the main build are rewritten at the next ``make``, so a sign-off run of this commit reads
them with new checksums and ``make handoff`` needs that run, as after any rebuild.

The lane's timing views against the routed lane
===============================================

The top's hand-off views have been held to the routed top since r20; the lane's views, which the
top's flow and sign-off read in place of the four lanes, had no such check. ``make
build/igr_lane/views/check.json`` (commit 22120b2) now times every lane port through the Liberty
view alone and through the routed lane with sign-off's parasitics of the r16 run, at SS, TT and FF,
and fails where the view gives more than 2 ps more slack than the routed lane. A view that asks
more is listed and passes, since that errs on the safe side for the top. ``make handoff`` depends
on it. The check fails on the r16 lane at every corner:

.. list-table::
   :header-rows: 1

   * - corner
     - port figures
     - most optimistic
     - most demanding
     - optimistic over 2 ps
   * - SS
     - 920
     - +6.64 ps, ``ring_out_data[30]`` hold
     - -8.25 ps, ``ring_out_data[30]`` setup
     - 288
   * - TT
     - 920
     - +4.59 ps, ``ring_out_data[30]`` hold
     - -5.42 ps, ``ring_out_data[30]`` setup
     - 173
   * - FF
     - 920
     - +3.05 ps, ``ring_out_data[30]`` hold
     - -3.56 ps, ``ring_out_data[30]`` setup
     - 59

At SS, 272 of the 288 are output hold (212 on ``cap_data``, 39 on ``ring_out_data``, 14 on
``cap_watermark``); the rest are 13 ``ring_in_data`` setup figures up to 2.58 ps, ``ring_out_data[44]``
setup (3.07 ps) and ``scan_in[5]``, ``scan_in[6]`` hold up to 2.51 ps. The lane's views are written
from the flow's own extraction. Timed with that extraction in place of sign-off's, every view
matches the routed lane within 0.62 ps at all three corners, so the difference is the flow's
extraction against sign-off's: the view puts the lane's clock-to-output later than sign-off's
parasitics do. An extraction of the flow's database with sign-off's rules file and via resistances,
in place of the flow's, gives byte-identical views and a routed lane within 0.62 ps of them, so the
rules and the via resistances are not the cause. Both SPEF files hold the same 84,903 nets, and
sign-off's gives each net less capacitance, 14.5% less in the median net, so sign-off's clock and
data edges come earlier than the view's. Why sign-off's extraction of the same layout with the same
rules file reads less was not traced further. It stands in the pending list as ``lane-views``.

What it means for the top: the top's sign-off times paths into and out of the lanes through these
views, so on such paths it may read up to 3.05 ps too much hold slack at FF and up to about 3 ps
too much setup slack at SS. Flat timing, which times the four lanes as netlists on sign-off's
parasitics of both levels, passes at both corners and both modes (+1.7 ps setup at SS, +3.4 ps hold
at FF, both above), so no path of the r16 and r19 layouts misses on that account; its +1.7 ps
against sign-off's +2.6 ps on the lane 1 ``rx_data`` inputs is of that kind. The likely fix, not
tried, is to write the lane's views from sign-off's parasitics, which changes the top's inputs and
needs the top's layout and sign-off redone.

The check's bad case (``tests/cases/lane_views_bad``) fails as expected on an optimistic port, a
port untimed in the view and a missing port. The top's view check gives byte-identical results
with the generalised script. The ECO lane's rule was written by analogy and has not run, since the
ECO lane's sign-off parasitics were not at hand in that build.

Second draw of DRC windows
==========================

Sign-off's DRC deck runs on a sample of windows; ``--seed`` draws others. On the same layouts:

.. list-table::
   :header-rows: 1

   * - level
     - command
     - result
   * - lane
     - ``signoff run signoff/igr_lane.toml --only drc --seed 2 -j 3``
     - PASS, 58 of 289 windows, 20.6 minutes
   * - top
     - ``signoff run signoff/igr_top.toml --only drc --seed 2 -j 3``
     - PASS, 378 of 1,890 windows, 113 minutes (beside the r21 top run)

These are partial runs (SIGNOFF PARTIAL) and sign nothing off. Whether the second draw repeats
windows of the first is not reported by the command and was not measured.
