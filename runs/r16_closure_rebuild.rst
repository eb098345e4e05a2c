=====================================================================
r16: both levels and the ECO revision rebuilt with the closure changes
=====================================================================

Both levels and the lane's ECO revision were rebuilt from synthesis in one build, on 8 threads,
with every change of runs r11 to r15 in: the top's rows in the channels (r11), the lane ECO held
to its own paths and the FEC units kept as units in both revisions (r12), the core chains in the
RTL's order (r13), the evenly spaced clock trunk (r14) and the RTL changes after freeze (r15).
Three more changes came in before the build:

* The lane's core is held at its RTL-freeze side of 158.76 um (die 160.92 um). The flow had sized
  it from each new netlist, and the changes after freeze had shrunk the lane to 159.84 um and the
  top to 685.80 x 268.92 um. The floorplan check now fails any other die.
* The clock-path slew limit is 85 ps in both modes of both levels, not 90 ps, so that a pin at
  the limit at SS stays within sign-off's 60 ps at the typical corner.
* The top's trigger input register ``u_record.u_merge.trig_pin_q`` is clocked from the net above
  its leaf. On the r14 trunk it missed hold by 6.6 ps at FF, and more hold margin had turned the
  miss into a setup miss, because its late leaf needed hold buffers whose SS delay is about three
  times their FF delay.

The layouts were built at commits 52fae93 (lane and ECO lane) and c188c3a (top). A clean clone of
commit 6c2d39e, whose layout scripts call the layout tool's own commands through hooks, rebuilt
the lane, the ECO lane and the top in CI with byte-identical final DEFs.

Sign-off
========

The lane gives SIGNOFF PASS in one whole run (28 checks). The top gives SIGNOFF FAIL in one whole
run, with 26 checks passed and three failed::

    FAIL  slack        41 of 42 items passed, 4492 s
            fail setup/func/SS: -0.003231 ns (at least 0), rx_data[45] to u_lane1/rx_data[5];
            1 of 22601 endpoints miss, by 0.003231 ns in all
    FAIL  clocks       15 of 16 items passed, 6311 s
            fail port_skew/func/SS/clk_core: 0.036003 ns (at most 0.03448),
            u_record.u_merge.trig_pin_q$_DFF_P_/CLK at 0.5532, mean 0.5892
    FAIL  routing      5 of 6 items passed, 8165 s
            fail rules/Metal_Spacing/M5: 16 in .../routing/violations.txt
    SIGNOFF FAIL igr_top (not signed off): 26 passed; failed: routing, slack, clocks

The setup path carries three hold buffers that the routed hold repair put there against the lanes'
23 ps of hold uncertainty (design plan, section Clock tree). The top's worst hold is +14.1 ps at
FF, now on ``trig_in`` into ``trig_pin_q``, which r14 missed by 6.6 ps. Hanging that register on
the net above its leaf overshot, though: it is now clocked 36.0 ps before the mean arrival at SS,
1.5 ps over the port skew limit. The 16 routing faults are the router's markers. Each lies between
one of the lane pins ``cap_watermark[8]``, ``scan_out[5]`` and ``scan_in[0]`` and the abstract's
obstruction beside it. The lane's views leave 36 nm of room beside a pin, where M5 asks 72 nm from
a wide shape, and the lane's final DEF has no metal in that gap. Power with the lanes is 407 mW and
IR drop 1.61% on VDD and 1.81% on VSS (estimates).

The revised lane gives SIGNOFF PASS in one whole run (29 checks, frozen parts and the cell goals
among them): +6.2 ps setup, +12.0 ps hold, 77.9 mW, 0.87% drop. The equiv item, which left three
Chien search registers undecided in r08, passes with the FEC units kept as units. The revision's
top was judged in a partial run while the base top's whole run went on. It passes equiv, rtl and
placement, and its slack item fails on the same single endpoint as the base top (-3.2 ps), where
r10 missed by 21.2 ps on 40 endpoints.

.. list-table:: Sign-off figures, r09 and r10 against r16
   :header-rows: 1

   * - figure
     - before
     - r16
   * - lane setup and hold
     - +5.1 ps, +7.9 ps (r07)
     - +5.5 ps, +11.9 ps, SIGNOFF PASS
   * - lane power, IR drop (estimates)
     - 78.9 mW, passed (r07)
     - 77.9 mW, 0.87%
   * - top setup and hold
     - +6.1 ps, +8.5 ps (r09)
     - -3.2 ps (one endpoint), +14.1 ps
   * - top verdict
     - SIGNOFF OPEN on three 'tool:' rows (r09)
     - SIGNOFF FAIL on slack, clocks and routing
   * - top power, IR drop (estimates)
     - 413 mW, 1.59% and 1.77% (r09)
     - 407 mW, 1.61% and 1.81%
   * - top equiv, rtl, placement
     - 'tool:' rows (r09)
     - PASS, PASS, PASS
   * - ECO lane setup and hold
     - +1.2 ps, +9.2 ps (r08)
     - +6.2 ps, +12.0 ps
   * - ECO lane verdict
     - SIGNOFF OPEN on one 'tool:' row, equiv (r08)
     - SIGNOFF PASS
   * - ECO top setup and hold
     - -21.2 ps on 40 endpoints, +9.5 ps (r10)
     - -3.2 ps on one endpoint, +14.1 ps (partial run)

Project checks
==============

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets, both levels and both bad cases
     - met, the bad cases fail as expected (die among them)
   * - scan shift, lane, top and ECO lane
     - PASS, 8, 9 and 8 chains
   * - equivalence of the routed lane, top and ECO lane
     - EQUIVALENT, 1,902, 1,785 and 1,902 points
   * - ECO frozen parts and budget (``make check-eco``)
     - 58 added and 15 moved, 73 against 400
   * - ECO port arcs (``make eco-arcs``)
     - FAIL, 2.74 ps at SS and 1.18 ps at FF on ``cap_data`` clock-to-output arcs
   * - clock tree on sign-off's parasitics (``make clock-tree``)
     - PASS, worst slew 69.7 ps at SS (``clock_trunk_1/A``) against 85 ps
   * - flat timing on sign-off's parasitics (``make flat-timing``)
     - FAIL, setup -0.9 ps at SS on the rx_data[45] path, hold +11.8 ps at FF

The router's 16 markers are the routing faults above. The flow's final figure of the revised lane reads -4.7 ps at SS on the layout tool's extraction, where
sign-off reads +6.2 ps. Both are listed in signoff/pending.

.. list-table:: Clock tree on sign-off's parasitics
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - insertion in a partition, skew
     - 185.4 to 215.0 ps, 29.5 ps
     - 106.2 to 128.2 ps, 21.9 ps
     - 380 ps, 60 ps
   * - insertion from the corner pin to any flop, skew
     - 553.3 to 609.2 ps, 55.9 ps
     - 330.3 to 405.3 ps, 75.0 ps
     - 650 ps, 120 ps

Sign-off's DRC passed on the merged GDS, but it ran on 378 of the die's 1,890 windows and leaves
the rules that stock blocks break unjudged, so it does not show the router's 16 places clean.

Not run in r16: the ECO top's whole run, ``make signoff`` from a clean checkout and ``make
handoff``. Run r17 follows up the top's clocks miss.
