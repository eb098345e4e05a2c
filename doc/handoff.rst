==============
Hand-off views
==============

Chip integration places ``igr_top`` twice, one instance for each direction of the four tapped
ports. ``make handoff`` gathers the views that it needs for both revisions, the base revision in
``build/handoff/base`` and the degree-threshold ECO in ``build/handoff/eco``. Each folder holds the
views of ``igr_top`` and of ``igr_lane``, a ``manifest.json`` and a ``SHA256SUMS`` file. Nothing of
it is committed. The run record carries the manifest's checksums. The figures below were
measured on the layouts of run r25 unless a table names an earlier run.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - files
     - content
     - made from
   * - ``igr_top.gds``, ``igr_lane.gds``
     - layout with the kit's cells merged, the top's with its four lanes
     - the GDS that sign-off read
   * - ``igr_top.lef``, ``igr_lane.lef``
     - abstract with the routed shapes along the edge, opened 72 nm beside and 120 nm inward of
       each pin
     - the routed layout
   * - ``igr_top_SS.lib``, ``_TT``, ``_FF`` and the lane's alike
     - timing view in the functional mode, one corner a session
     - the routed layout with the parasitics of its level's sign-off run
   * - ``igr_top.v``, ``igr_lane.v``
     - final netlist without supply pins
     - the layout that sign-off read
   * - ``igr_top_SS.spef``, ``_TT``, ``_FF`` and the lane's alike
     - parasitics of the signed-off layout
     - sign-off's own extraction, taken from its run folder
   * - ``igr_top.func.sdc``, ``igr_top.shift.sdc`` and the lane's alike
     - constraints of the functional and the scan shift mode
     - ``constraints/``

The top's views come from the layout that its sign-off configuration names under ``[files] def``,
read together with the lane views of the same revision, which are also the views that the top's
sign-off read. For the ECO revision that is the base top's
layout today. Sign-off extracts with the kit's single set of rules, so the three SPEF files of a
level are one extraction.

Before it copies anything, ``make handoff`` holds each layout, GDS and lane view to the checksum
that its sign-off run recorded, and it stops if one differs or a view, a parasitics file or a bench
figure is missing. A layout that changed since its sign-off run has to be signed off again before it
is handed off. The script ``scripts/handoff.py`` is seen to fail on ``tests/cases/handoff_bad``.

Timing views
============

The timing views are written as the lane's are. Each corner has a session of its own, because with
several corners loaded the fast view would take the slow clock-to-output. The constraints are the
functional mode's without ``set_driving_cell``, since the model would otherwise add the driver's
delay to every arc. The model writer leaves out exceptions with ``-through`` or ``-to``, so the
view carries clock-to-output arcs on ``scan_out``. The block leaves those outputs untimed in the
functional mode, and your functional constraints should set the same false path.

The top's model is written with each input of a gate timed on its own. By default the model writer
times a gate whose inputs both follow the port that it characterizes as switching together, which
is faster than either input alone, while neither the routed top's timing nor sign-off counts that
on these paths. On the r19 layout ``hout_ready`` reaches the AO332 cell ahead of the ``offer``
register of the host FIFO reader on two inputs (A1 through an AOI21 and B1 through an inverter),
and the default view counted that cell about 18% faster than the routed top does. Its hold arc
then asked 6.25 ps more at SS than the routed top, 4.10 ps at TT and 2.87 ps at FF. The lane's
views keep the default, because the top's sign-off read them as they are.

The clock-to-output arcs hold delays without on-chip variation, while the setup and hold arcs
already include the block's 5% derates. Derate the ``igr_top`` instance's cell delays as you do
every other cell, and don't derate its checks. The reset inputs carry setup arcs against both
clocks. The block itself bounds them without the clock's latency, so give them your own reset
timing.

The port budgets in the SDC files count from the mean clock arrival at the block's registers, with
a Tcl file that the sign-off command installs (``/opt/signoff/sdc.tcl``). Read those files where
that Tcl file is present, or use the Liberty views, whose arcs count from the clock pin.

Port timing check
=================

``make handoff`` reads each view back into a timing session and compares it with the routed top,
with its lanes and sign-off's parasitics, at the same corner. Both sessions use the view's
constraints with the port delays counted from the clock edge. The check compares the worst setup
and hold slack of every input and output port (988 figures a corner) and fails when any differs by
more than 2 ps or is timed in one session only. The script ``scripts/check_views.py`` is seen to fail
on ``tests/cases/views_bad``, a view of the wrong corner with one port missing.

The tolerance of 2 ps is a quarter of the 8 ps hold uncertainty. The view is written from the same
timing graph, so only the interpolation of its tables at the constraints' output loads (10 and 15
fF, between the tables' points) can differ. In the bad case, a view of another corner, every timed
figure is off by 4.8 to 279 ps.

.. list-table:: Largest difference, view against routed top, r25 layout
   :header-rows: 1

   * - corner
     - largest difference
     - port and figure
     - ``hout_ready`` hold, view and routed
   * - SS
     - +0.75 ps
     - ``hout_ready`` setup
     - -22.58 ps, -22.58 ps
   * - TT
     - -0.52 ps
     - ``trig_out`` setup
     - -24.13 ps, -24.13 ps
   * - FF
     - -0.36 ps
     - ``trig_out`` hold
     - -24.81 ps, -24.81 ps

The base and the ECO revision's views gave the same largest differences.

Lane views
==========

The lane has two sets of timing views. The flow's views (``build/igr_lane/views``) are written
from the flow's own extraction of the routed lane and serve the top's layout stages, whose inputs
they are. The views for the top's sign-off and for this hand-off (``build/igr_lane/signoff_views``,
``flow/igr_lane/signoff_views.tcl``) time the same routed lane on the parasitics of the lane's
sign-off run, one corner a session; the abstract is the flow's, copied beside them. ``make signoff``
writes them after each lane's run and before its top's.

Both sets are checked against the routed lane in the same way as the top's, with the lane's final
DEF, its own libraries and the parasitics of its sign-off run. That check fails only where a view
is optimistic, that is where its port slack exceeds the routed lane's by more than 2 ps, where a
port is untimed in the view or where one is missing. A view that asks more than the routed lane is
safe for the top, so those figures are listed and pass. The script is seen to fail on
``tests/cases/lane_views_bad``, where two figures are optimistic beside demanding ones that pass.
Each figure below is the view's slack minus the routed lane's at one port, so a positive figure is
optimistic.

.. list-table:: Lane views against the routed lane with sign-off's parasitics (flow's views on the r16 layout)
   :header-rows: 1

   * - views
     - corner
     - largest optimistic
     - largest demanding
     - optimistic over 2 ps
   * - flow's (r22)
     - SS
     - +6.64 ps, ``ring_out_data[30]`` hold
     - -8.25 ps, ``ring_out_data[30]`` setup
     - 288 of 920
   * - flow's (r22)
     - TT
     - +4.59 ps, ``ring_out_data[30]`` hold
     - -5.42 ps, ``ring_out_data[30]`` setup
     - 173 of 920
   * - flow's (r22)
     - FF
     - +3.05 ps, ``ring_out_data[30]`` hold
     - -3.56 ps, ``ring_out_data[30]`` setup
     - 59 of 920
   * - sign-off's (r25)
     - SS
     - +0.01 ps, ``cap_data[40]`` hold
     - -0.51 ps, ``scan_out[6]`` setup
     - 0 of 920
   * - sign-off's (r25)
     - TT
     - +0.01 ps, ``cap_data[95]`` hold
     - -0.41 ps, ``ring_out_data[6]`` setup
     - 0 of 920
   * - sign-off's (r25)
     - FF
     - +0.00 ps, ``cap_data[101]`` hold
     - -0.33 ps, ``cap_data[123]`` setup
     - 0 of 920

The ECO lane's sign-off views gave nearly the same bounds in r25 (+0.01 ps and -0.52 ps at SS). The
flow's views are optimistic mostly on the hold of the lane's outputs: sign-off's extraction gives
the lane's nets 14.5% less capacitance than the flow's at the median net (r22), so the flow's
views place the clock-to-output later than the routed lane has it. With the flow's extraction in place of sign-off's parasitics, the
flow's views match the routed lane within 0.62 ps, so the difference lies in the extractions, not
in the model writer. The top's layout was closed on the flow's views; its sign-off and the views
handed off use the sign-off views, and flat timing with the lanes as netlists on sign-off's
parasitics checks the same paths without any view.

Manifest
========

``manifest.json`` gives each file's name, size and SHA-256, its source and the run that made it,
the commit (``git rev-parse HEAD`` and whether the tree was clean), the sign-off run of each level
(folder, verdict, the time its report was written and the report's checksum) and the port timing
checks of the top and the lane. It also gives the FEC latency and codeword cycles of each sign-off run's bench, measured in
the sustained workload run among others.

.. list-table:: Sign-off runs and bench figures of ``make handoff`` in run r25
   :header-rows: 1

   * - revision
     - level
     - sign-off
     - FEC latency
     - codeword cycles
   * - base
     - ``igr_lane``
     - PASS (r25)
     - 176
     - 136
   * - base
     - ``igr_top``
     - PASS (r25)
     - 176
     - 136
   * - ECO
     - ``igr_lane``
     - PASS (r25)
     - 176
     - 136
   * - ECO
     - ``igr_top``
     - PASS (r25)
     - 176
     - 136

The specification allows 181 cycles of FEC latency and one codeword every 136 valid cycles. The
checksums of both revisions' files are in the record of run r25.

In run r25, with the lane views written by ``make signoff``, ``make handoff`` took 64 s for both
revisions on 8 threads, the top's views and their checks included.
