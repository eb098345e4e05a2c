===========================================================================
r18: the ECO lane's port arcs and its final flow figure
===========================================================================

The ECO lane of r16 left two misses in signoff/pending. Its ``cap_data`` clock-to-output arcs moved
by up to 2.74 ps at SS against the base lane's views, where ``scripts/compare_arcs.py`` allows
1 ps, and its flow read -4.7 ps of setup at SS at the final stage, where sign-off read +6.2 ps.
This run traced both on the r16 databases and changed ``flow/igr_lane/eco.tcl``. The base lane is
that of r16, byte for byte the same as the current build's.

Each ECO lane below was built by the make recipes of ``build/eco/igr_lane/final.odb`` and of its
views on 4 threads, then judged with the command lines of ``make eco-arcs`` and ``make
check-eco``. Trials of other remedies ran the same way from copies of the script.

Final flow figure
=================

The lane's constraints place every port delay at the register nearest the mean clock arrival,
which ``at_mean_arrival`` picks when the constraints are read. The ECO script read them once, in
``open_stage``, before any extraction, and picked ``u_match.g_term[9].g_word[14].stored[12]``. On
extracted wires that register is clocked at 247.4 ps, 9.7 ps after the register that the mean
gives (237.7 ps), so every ring input path read 9.7 ps short. Timing the r16 ECO lane in the
layout tool shows it::

    extracted, reference chosen before extraction: setup -4.7 hold 12.6
    extracted, SDC read again: setup 5.0 hold 12.6

The base lane's final stage reads its constraints again after extraction and gave +4.8 ps, which
is why only the ECO lane missed. The ECO script now reads the constraints again after the first
extraction, so the routed repair works on the right budgets, and once more after the final
extraction, as the base lane's final stage does. Its final figure is +4.9 ps setup at SS and
+12.5 ps hold at FF, with no endpoint under zero. The base lane's final stage writes
``final.setup.txt`` before it reads the constraints again, so that report shows -4.9 ps on the
same path while the stage's figure is +4.8 ps. It was left as it is, because a change there
rebuilds the base lane.

Port arcs
=========

The moved arcs come from wiring alone. The cells on every moved path, their places and sizes, and
the wires of every net on these paths are the same in both final DEFs, the clock nets included.
Timed arc by arc, the added delay sits in the flop's clock-to-output time and in the inverter
behind it, whose output nets gained 0.13 to 0.27 fF. Each of those nets had gained a neighbour
on the next track, for 0.3 to 4.3 um. Removing one net's wire at a time in the layout tool and
extracting again gave each neighbour's share:

.. list-table:: Neighbours of the moved paths in the r16 ECO lane, layout tool's extraction
   :header-rows: 1

   * - port
     - net on the path
     - neighbour
     - load of the neighbour
   * - ``cap_data[21]``, ``cap_data[23]``
     - inverter outputs
     - ``eco_read_threshold_out``, new
     - 0.130 fF, 0.122 fF
   * - ``cap_data[22]``
     - inverter output
     - ``_22116_``, a base net that the router moved aside
     - 0.150 fF
   * - ``cap_data[44]``
     - flop output
     - ``_03049_``, the output of ``ring_in_data_port[47]``, rerouted with its new loads
     - 0.231 fF
   * - ``cap_data[102]``
     - inverter output
     - ``_22118_``, a base net that the router moved aside
     - 0.178 fF
   * - ``cap_data[106]``
     - inverter output
     - ``eco_read_hop_out`` and ``eco_write_data_3_out``, new
     - 0.107 fF, 0.116 fF
   * - ``cap_data[124]``
     - inverter output
     - ``_03035_``, the output of ``ring_in_data_port[33]``, rerouted with its new loads
     - 0.146 fF

Clock leaves such as ``clknet_leaf_70_clk_core`` gained up to 0.19 fF in the same way, which
adds up to 0.6 ps on the flops behind them. The router also moved 15 base cells aside to place
the new ones, which rerouted five clock leaves and a port net.

The fix holds the base layout against the edits:

* every base cell is held in place while the edits are legalized, so no cell moves;
* new cells keep off the sites beside the cells of the port paths and of the clock tree, and
  from under their M2 wires, since a new cell there made the router enter those cells' pins anew;
* while the edits are routed, the two free tracks on each side of every wire of those nets, near
  the edited nets, are blocked; the blocks stop 0.1 um short of any other shape and are removed
  before the fillers go back.

A neighbour on the second track still added 0.12 fF over 7 um, so one track was not enough.
Blocked tracks that came within a shape's spacing or end-of-line reach had made the router
reroute hundreds of nets, the clock root among them, in the first trials. The blocks are
therefore cut 0.1 um short of every other shape and kept three spacings from wide shapes, vias,
pins and macros. The router's marker report is written again once they are removed.

.. list-table:: ECO lane, r16 against r18
   :header-rows: 1

   * - figure
     - r16
     - constraints read again only
     - r18
   * - worst arc move at SS, tables over 1 ps
     - 2.74 ps, 26
     - 3.02 ps, 46
     - 1.10 ps, 4 (``cap_data[46]``)
   * - worst arc move at FF, tables over 1 ps
     - 1.18 ps, 4
     - 1.37 ps, 10
     - 0.50 ps, 0
   * - flow's final setup at SS, hold at FF
     - -4.7 ps, +12.6 ps
     - +5.4 ps, +12.4 ps
     - +4.9 ps, +12.5 ps
   * - cells added and moved (``check_eco.py``)
     - 58 and 15
     - 58 and 15
     - 58 and 0
   * - router markers, wiring faults
     - 0, 0
     - 0, 0
     - 0, 0

``make eco-arcs`` still fails::

    worst move 1.10 ps, clk_core to cap_data[46] rising_edge early cell_rise
    4 tables moved by more than 1 ps
    worst move 0.50 ps, clk_core to cap_data[46] rising_edge early cell_rise
    0 tables moved by more than 1 ps

The flop output of ``cap_data[46]`` gained 0.083 fF from ``eco_hop_low_one_out``, which runs
0.99 um on M2 on the next track. That track stayed open because the M1 to M2 vias along the row's
supply rail count as a wide shape and cut the block there. Counting them by their size instead
let the router reroute ``cap_data[114]`` and moved its arcs by 22.9 ps, and blocking three tracks
gave 1.51 ps, so neither was kept. The clock path adds 0.14 ps. The result rests on where the
router lays about a hundred wires, and small changes of the blocks moved the worst arc between
0.92 ps and 1.51 ps in six trials. The router still enters a few pins of kept nets anew: the
wires of ``_00037_``, ``net6505`` and ``clknet_leaf_60_clk_core`` changed beside their pins, and
those of three trunk nets (``clknet_2_0__f``, ``clknet_2_1__f`` and ``clknet_5_1__f``) beside a
pin or in the parts written as TAPER. Trials that held the wires by other means did worse: double
spacing on the new nets (9.6 ps), the new nets on M2 and M3 alone (2.6 ps), the new nets routed
first (3.6 ps), the base nets made special (3.3 ps and 145 markers), and rerouting each new
neighbour with its place blocked, which moved more nets in every round. Keeping the new cells
0.54 um from the port paths' cells let the router reroute ``cap_data[111]``, whose output
transition then moved by 16.1 ps. Such a port net, once rerouted, moves its arcs far more than
any neighbour, so ``make eco-arcs`` must be run after every rebuild of the ECO lane.

Sign-off
========

``signoff run signoff/igr_lane_eco.toml --only slack --out build/so_eco_slack`` on the r18 ECO
lane::

    PASS  slack        36 of 36 items passed, 325 s
    figures: period_ns=0.6896 setup_slack_ns=0.008018 hold_slack_ns=0.011887

Setup is +8.0 ps at SS, on the same ``ring_in_data[7]`` path that the flow now reads at +4.9 ps,
and hold +11.9 ps at FF (r16: +6.2 ps and +12.0 ps).

Not run
=======

The ECO lane's GDS, the benches, the equivalence proof and scan shift of the new layout, the
whole sign-off of the ECO lane and any run of the ECO top were not run. The layout was built on 4
threads only, and whether the router lays the same wires on 8 was not checked.

Rebuild in the main build
=========================

The ECO stage was built again in the main build on 8 threads, at commit ce1c42d, where its route
check hook sits in a hook file of its own. Its final DEF came out byte for byte as in the 4-thread
build above, with the same figures (+4.9 ps setup at SS, +12.5 ps hold at FF, 58 cells added and
none moved), and ``make eco-arcs`` gave the same 1.10 ps on ``cap_data[46]``.
