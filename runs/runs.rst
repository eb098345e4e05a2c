====
Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - cell area
   * - r01
     - lane, top
     - synthesis
     - estimate only
     -
     -
     - not routed
     - not routed
     - 76,327 / 33,947
     - not recorded
   * - r02 (before)
     - lane
     - placement
     - -150.9 ps
     - -419 ns
     - +3.5 ps
     - not routed
     - not routed
     - 85,290 placed
     - not recorded
   * - r02 (after)
     - lane
     - placement
     - +16.5 ps
     - 0
     - +6.4 ps
     - not routed
     - not routed
     - 84,574 placed
     - not recorded
   * - r02
     - top
     - placement
     - +30.5 ps
     - 0
     - +25.5 ps
     - not routed
     - not routed
     - 55,096 placed
     - not recorded
   * - r03
     - lane
     - placement
     - +19.9 ps
     - 0
     - +7.0 ps
     - not routed
     - not routed
     - 75,332 synthesized, 83,827 placed
     - 13,004 um2
   * - r03
     - top
     - placement
     - +40.9 ps
     - 0
     - +29.8 ps
     - not routed
     - not routed
     - 39,432 synthesized, 51,762 placed
     - 7,453 um2
   * - r04
     - lane
     - GDS, sign-off
     - -0.6 ps (sign-off), +1.7 ps (flow)
     - -0.6 ps
     - +5.3 ps (sign-off)
     - 4 global markers, cleared
     - 0
     - 90,235 placed
     - 13,535 um2
   * - r05
     - lane
     - GDS, SIGNOFF PASS
     - +5.1 ps (sign-off)
     - 0
     - +7.9 ps (sign-off)
     - 6 global markers, cleared
     - 0
     - 75,332 synthesized, 90,537 placed
     - 13,617 um2
   * - r05
     - top
     - GDS, sign-off failed
     - +7.3 ps (flow), -6.0 ps (narrow sign-off)
     - 0 (flow)
     - +2.5 ps (flow, FF), -12.7 ps (narrow sign-off)
     - 164 to 249 global markers, cleared
     - 0
     - 39,432 synthesized, 53,686 placed
     - not recorded
   * - r06
     - lane
     - GDS, SIGNOFF PASS
     - +5.1 ps (sign-off)
     - 0
     - +7.9 ps (sign-off)
     - 6 global markers, cleared
     - 0
     - 75,332 synthesized, 90,537 placed
     - 13,617 um2
   * - r06
     - top
     - GDS, sign-off failed on IR drop
     - +9.8 ps (sign-off)
     - 0
     - +1.4 ps (sign-off)
     - 164 global markers, cleared
     - 0
     - 39,432 synthesized, 54,398 placed
     - 7,610 um2
   * - r07
     - lane
     - GDS, SIGNOFF PASS (layout of r06)
     - +5.1 ps (sign-off)
     - 0
     - +7.9 ps (sign-off)
     - 6 global markers, cleared
     - 0
     - 75,332 synthesized, 90,537 placed
     - 13,617 um2
   * - r07
     - top
     - GDS, every check passed over a whole run and a rerun of levels, power and IR; three tool rows open
     - +8.1 ps (sign-off)
     - 0
     - +0.6 ps (sign-off)
     - 368 global markers, cleared
     - 0
     - 39,212 synthesized, 55,340 placed
     - 7,779 um2
   * - r08
     - lane ECO
     - GDS, SIGNOFF OPEN (one tool row)
     - +1.2 ps (sign-off)
     - 0
     - +9.2 ps (sign-off)
     - not rerouted globally (ECO)
     - 0
     - 81 cells added, 25 moved, 7 resized
     - 13,624 um2
   * - r09
     - top
     - GDS, SIGNOFF OPEN in one whole run (three tool rows)
     - +6.1 ps (sign-off)
     - 0
     - +8.5 ps (sign-off)
     - 368 global markers, cleared
     - 0
     - 39,212 synthesized, 55,658 placed
     - 7,801 um2
   * - r10
     - top, ECO lanes
     - GDS of r09 with the revised lanes, SIGNOFF FAIL on setup
     - -21.2 ps (sign-off)
     - -342 ps
     - +9.5 ps (sign-off)
     - as r09
     - 0
     - as r09
     - 7,801 um2
   * - r11
     - top
     - GDS, placement check clean (sign-off groups placement, slack and electrical only)
     - +2.7 ps (sign-off)
     - 0
     - +4.0 ps (sign-off)
     - 178 global markers, cleared
     - 0
     - 39,212 synthesized, 58,942 placed
     - 7,606 um2
   * - r12
     - lane (rebuilt, FEC units kept), lane ECO
     - lane final stage; ECO GDS not merged, slack and equiv PASS
     - +6.9 ps (lane, flow), +6.2 ps (ECO, sign-off)
     - 0
     - +12.6 ps (lane, flow), +12.3 ps (ECO, sign-off)
     - 13 global markers, cleared (lane)
     - 0
     - 74,658 synthesized, 89,197 placed; ECO 59 added, 12 moved
     - not recorded
   * - r13
     - top
     - GDS, sign-off equiv and rtl pass (those two items alone)
     - +0.9 ps (flow, SS)
     - 0
     - +13.1 ps (flow, FF)
     - 437 global markers, cleared
     - 0
     - 39,212 synthesized, 55,321 placed
     - not recorded
   * - r14
     - top, r07 lane
     - routed, sign-off's parasitics and its timing at SS and FF only
     - -1.8 ps (sign-off), +0.2 ps (flow)
     - 0 (flow)
     - -6.6 ps (sign-off), +3.0 ps (flow)
     - 435 global markers, cleared
     - 0
     - 39,212 synthesized, 54,908 placed
     - not recorded
   * - r15
     - lane, top
     - synthesis, rtl check of the top on its synthesized netlist (PASS)
     - estimate only
     -
     -
     - not routed
     - not routed
     - 75,384 / 38,955
     - 14,588.0 / 12,572.4 um2 synthesized
   * - r16
     - lane
     - GDS, SIGNOFF PASS in one whole run
     - +5.5 ps (sign-off)
     - 0
     - +11.9 ps (sign-off)
     - 3 global markers, cleared
     - 0
     - 74,489 synthesized, 84,396 placed
     - 13,335 um2
   * - r16
     - top
     - GDS, SIGNOFF FAIL in one whole run (slack, clocks, routing)
     - -3.2 ps (sign-off, one endpoint)
     - -3.2 ps
     - +14.1 ps (sign-off)
     - 292 global markers, cleared
     - 16
     - 38,955 synthesized, 58,321 placed
     - 7,570 um2
   * - r16
     - top, ECO lanes
     - GDS, slack, electrical, equiv, rtl and placement alone
     - -3.2 ps (sign-off, one endpoint)
     - -3.2 ps
     - +14.1 ps (sign-off)
     - as r16 top
     - 16
     - as r16 top
     - 7,570 um2
   * - r16
     - lane, ECO revision
     - GDS, SIGNOFF PASS in one whole run
     - +6.2 ps (sign-off)
     - 0
     - +12.0 ps (sign-off)
     - as r16 lane
     - 0
     - 74,514 synthesized, 84,454 placed
     - 13,341 um2
   * - r17
     - top
     - GDS, slack and clocks alone
     - +3.4 ps (sign-off)
     - 0
     - +6.7 ps (sign-off)
     - not recorded
     - 16
     - 38,955 synthesized, 58,452 placed
     - not recorded
   * - r18
     - lane, ECO revision
     - final stage and views, slack alone
     - +8.0 ps (sign-off)
     - 0
     - +11.9 ps (sign-off)
     - as r16 lane
     - 0
     - as r16 ECO lane
     - not recorded
   * - r19
     - top
     - GDS, SIGNOFF PASS
     - +2.6 ps (sign-off)
     - 0
     - +3.4 ps (sign-off)
     - 348 gcell edges over the adjusted capacity, cleared
     - 0
     - 38,955 synthesized, 58,334 placed
     - 7,545 um2
   * - r20
     - lane and top, ECO revision
     - GDS, SIGNOFF PASS at both levels
     - +8.0 ps lane, +2.7 ps top (sign-off)
     - 0
     - +11.9 ps lane, +3.4 ps top (sign-off)
     - as r18 and r19
     - 0
     - 74,514 and 38,955 synthesized, 84,454 lane cells placed
     - 13,341 um2 lane, 7,545 um2 top
   * - r21
     - lane, top and ECO lane, clean clone of release 1.0
     - GDS, SIGNOFF PASS with the release bars (ECO top stopped unfinished)
     - +5.5 ps lane, +2.6 ps top, +8.0 ps ECO lane (sign-off)
     - 0
     - +11.9 ps lane, +3.4 ps top, +11.9 ps ECO lane (sign-off)
     - as r16, r18 and r19
     - 0
     - 74,489 and 38,955 synthesized
     - 13,335 um2 lane, 7,545 um2 top
   * - r22
     - flat block, lane views
     - checks on the r16 and r19 layouts
     - +1.7 ps (flat)
     - 0
     - +3.4 ps (flat)
     - not routed again
     - not routed again
     - as r21
     - as r21
   * - r23
     - top and ECO top with the lanes' sign-off views, ECO lane trials, DRC draws
     - sign-off of the r19 top in both revisions, SIGNOFF PASS
     - +2.2 ps top, +2.2 ps ECO top (sign-off)
     - 0
     - +3.4 ps top, +3.4 ps ECO top (sign-off)
     - not routed again
     - not routed again
     - as r21
     - as r21
   * - r24
     - both levels of both revisions rebuilt after the lock and reset crossing repairs
     - sign-off of all four configurations, SIGNOFF PASS
     - +5.7 ps lane, +2.2 ps ECO lane, +2.0 ps top and ECO top (sign-off)
     - 0
     - +7.5 ps lane and ECO lane, +7.8 ps top and ECO top (sign-off)
     - 109 top gcell edges after global routing, cleared by detailed routing
     - 0 router markers
     - 74,191 and 39,052 synthesized
     - 13,421 um2 lane, 7,670 um2 top
   * - r25
     - top rebuilt for clock-path slew and stage setup, ECO lane edited again, lane as r24
     - one ``make signoff`` of all four configurations, SIGNOFF PASS, and ``make handoff``
     - +5.7 ps lane, +2.4 ps ECO lane, +7.6 ps top and ECO top (sign-off)
     - 0
     - +7.5 ps lane, +6.8 ps ECO lane, +6.2 ps top and ECO top (sign-off)
     - 142 top gcell edges after global routing, cleared by detailed routing
     - 0 router markers
     - 74,191 and 39,052 synthesized
     - 13,421 um2 lane, 7,629 um2 top

Up to r03, slack is at the slow corner with placement wires and ideal clocks. From r04 on, slack
is the worst over SS and FF and both modes, by sign-off where it says so. Overflow is that of
global routing, which detailed routing cleared. DRC counts the router's markers. Cell area is
that of the standard cells in the rows, without macros.
