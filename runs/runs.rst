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
   * - r01
     - lane, top
     - synthesis
     - estimate only
     -
     -
     - not routed
     - not routed
     - 76,327 / 33,947
   * - r02 (before)
     - lane
     - placement
     - -150.9 ps
     - -419 ns
     - +3.5 ps
     - not routed
     - not routed
     - 85,290 placed
   * - r02 (after)
     - lane
     - placement
     - +16.5 ps
     - 0
     - +6.4 ps
     - not routed
     - not routed
     - 84,574 placed
   * - r02
     - top
     - placement
     - +30.5 ps
     - 0
     - +25.5 ps
     - not routed
     - not routed
     - 55,096 placed

Slack is at the slow corner with placement wires and ideal clocks. No level has been routed yet.
