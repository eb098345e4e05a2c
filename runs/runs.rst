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

Slack is at the slow corner with placement wires and ideal clocks. Cell area is that of the
standard cells in the rows, without macros. No level has been routed yet.
