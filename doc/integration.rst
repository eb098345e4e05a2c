=================================
Entresol-IGR integration notes
=================================

Entresol-IGR is hardened as one block, ``igr_top``, with its four lane partitions already placed
inside it. The ASIC carries two instances, one for each direction of the four tapped ports. Each
instance takes its four lanes from the adjacent PHY on its south edge, sends records and takes
configuration on the host link at its north edge, and exchanges trigger events with the other
instance through its east edge. This guide gives what you need to place, supply, clock, time and
test the two instances. What is seen at the ports and registers is specified in the Entresol-IGR
interface specification, and the derivations are in the Entresol-IGR design plan.

Placement
=========

The block is 690.12 x 270.00 um. Its four lanes (``u_lane0`` to ``u_lane3``, west to east) sit in
a row along the south edge, and the top's own logic and SRAMs fill a north strip. Place each
instance with its south edge against the PHY of its direction, so that lane k's slice of
``rx_data`` lies over partition k. Place it in R0, so that the lanes run west to east as lanes 0
to 3 and the clock pin lies at the south-west corner beside the PHY's clock divider.

.. list-table:: Pin edges of igr_top
   :header-rows: 1
   :widths: 44 28 28

   * - pins
     - edge
     - layer
   * - ``rx_data``, ``rx_valid``
     - south, each lane's slice over its partition
     - M5
   * - ``clk_core``, ``rst_core_n``
     - south-west corner
     - M5
   * - ``hin_*``, ``hout_*``, ``clk_host``, ``rst_host_n``
     - north, centre
     - M5
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north, west end
     - M5
   * - ``trig_in``, ``trig_out``
     - east
     - M6

The block routes its signals on M1 to M7 and its power grid on M8 and M9, so you route no chip
signal over it. The trigger link runs between the two instances' east edges across the die, and
its route should be as direct as the floorplan allows (section Trigger link).

Clocks
======

``clk_core`` (689.6 ps) enters at the south-west corner pin, beside the PHY's clock divider. The
block's tree runs north along the west margin and east along the north strip to a tap on each
partition, and it is built to reach every flop within 650 ps of the corner pin. That cap is what
you balance the PHY's tree against. Every port budget counts from the mean arrival of the clock
at the block's registers, so the PHY's launching registers and the other instance's registers
must be clocked at that mean arrival. Budget the full 650 ps, because a later layout may use it.

.. list-table:: Clock arrival measured in run r25 (sign-off parasitics)
   :header-rows: 1
   :widths: 40 20 20 20

   * - path
     - SS
     - FF
     - limit
   * - ``clk_core``, corner pin to any flop
     - 580 to 634 ps
     - 351 to 423 ps
     - 650 ps
   * - ``clk_core``, skew across the block
     - 53 ps
     - 73 ps
     - 120 ps
   * - ``clk_core``, skew inside a partition
     - 34 ps
     - 20 ps
     - 60 ps

``clk_host`` (833.3 ps) enters at the north centre and serves only the host logic there. Its
tree reached the host flops in 102 to 113 ps at SS on sign-off's parasitics in run r25. The two
clocks are asynchronous to each other. In scan shift both run at 10 ns.

Port budgets
============

The budgets below are the delays outside the block in the functional mode, counted from the mean
clock arrival at the block's registers. The block was closed with 0 ps outside for hold at every
port. Inputs are driven by a BUFx4, and outputs drive the load in the table.

.. list-table:: Budgets of igr_top, functional mode
   :header-rows: 1
   :widths: 16 30 11 14 14 15

   * - interface
     - ports
     - clock
     - input
     - output
     - load
   * - lane input
     - ``rx_data[159:0]``, ``rx_valid[3:0]``
     - ``clk_core``
     - 275 ps
     -
     -
   * - host link in
     - ``hin_data[63:0]``, ``hin_valid``, ``hout_ready``
     - ``clk_host``
     - 375 ps
     -
     -
   * - host link out
     - ``hin_ready``, ``hout_data[255:0]``, ``hout_valid``
     - ``clk_host``
     -
     - 375 ps
     - 10 fF
   * - trigger
     - ``trig_in``, ``trig_out``
     - ``clk_core``
     - 380 ps
     - 380 ps
     - 15 fF
   * - core scan chains
     - ``scan_in[7:0]``
     - ``clk_core``
     - 344.8 ps
     -
     -
   * - host scan chain
     - ``scan_in[8]``
     - ``clk_host``
     - 416.7 ps
     -
     -

Setup uncertainty is 21 ps on ``clk_core`` and 25 ps on ``clk_host``, and hold uncertainty 8 ps on
both. ``scan_out`` is untimed in the functional mode, and ``scan_en`` and ``test_mode`` are held at
0 there. The resets are asynchronous, and the block bounds each one's path from its pin to the
synchronizers at one core period. In the shift mode every port has 5 ns of the 10 ns period
outside. The constraints of the two modes are handed off with the views (section Hand-off views).

Trigger link
============

``trig_out`` of one instance drives ``trig_in`` of the other, in both directions. ``trig_out`` is a
one-cycle pulse when the sequencer enters TRIGGERED, and ``trig_in`` takes each rising change as an
event, so each pulse gives the other instance exactly one event. Both instances run on the chip's
``clk_core``, and the link is a plain single-cycle path. Each side was closed against 380 ps
outside the block, so the wire and any repeaters between the two pins get what is left of the
cycle after the launching instance's clock-to-pin delay and before the 380 ps at the receiving
pin. Time the link at chip level with both instances' timing views, and balance the two
instances' trees to the same mean arrival.

A ``trig_in`` event is stamped with the receiving instance's timestamp. If you need the two
instances' timestamps to agree, release both ``rst_core_n`` pins in the same ``clk_core`` cycle.

Power
=====

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are its M9 straps, 64 of each net,
1.6 um wide at a 10.8 um pitch across the full width. The M8 straps below them have the same
width and pitch, and both layers cover the whole block. Inside, M7 straps join the partitions'
M6 supply pins and M5 straps join the SRAMs' M4 pins.

The hand-off sheet allows 3% static drop per rail, 18.9 mV at 0.63 V. The drops of the levels add,
so the lane takes 1% and the top 2%, each judged with ideal supplies at its own pins (the lane's
M6 straps, the top's M9 straps). That leaves nothing for the chip's grid, so feed the M9 straps
from a bump array over the whole block.

.. list-table:: Static IR drop by level (estimates)
   :header-rows: 1
   :widths: 28 16 28 28

   * - level
     - share
     - VDD
     - VSS
   * - lane, inside the partition
     - 1%
     - 0.86% (6.05 mV), run r25
     - 0.87% (6.11 mV), run r25
   * - top, with the lanes' power
     - 2%
     - 1.62% (11.3 mV), run r25
     - 1.81% (12.7 mV), run r25
   * - sum
     - 3%
     - 2.48%
     - 2.68%

The whole instance draws 407 mW in the top's sustained workload (run r25, an estimate), of which
each lane draws 77.8 mW.

Resets
======

``rst_core_n`` and ``rst_host_n`` are active low, asserted asynchronously and released through a
synchronizer in each domain inside the block. Each pin resets its own domain at once, and the other
domain acts on it at the second or third edge of its own clock. No order is required between them
or between the two instances. Hold each pin low for at least 24 ns with both clocks running. ``hin_ready`` rises
within 8 ``clk_host`` cycles after the later of the two pins rises, and a packet offered in that
first cycle is taken. What each reset does alone is given in the interface specification,
section Resets. Keep ``test_mode`` low in the functional mode, because it holds the synchronized
resets released.

Scan
====

Scan is full, on scan flops that have only an inverted output. The tester drives ``scan_en`` and
``test_mode`` high and shifts at 100 MHz on both clocks. Each instance has nine chains. Core chain
i (i = 0 to 7) starts at ``scan_in[i]``, runs through chain i of ``u_lane0``, ``u_lane1``,
``u_lane2`` and ``u_lane3`` in turn, and then through the top's own core flops from lane 3's
``scan_out`` back west to ``scan_out[i]``. Chain 8 is the host chain and holds only the
``clk_host`` flops.

.. list-table:: Chain lengths
   :header-rows: 1
   :widths: 22 26 26 26

   * - chains
     - each lane's part
     - top's own part
     - total and inversion
   * - 0, 2, 4, 6
     - 1,990 flops (chain 2 of the ECO revision 1,994)
     - 1,182 flops
     - 9,142 flops (ECO chain 2 9,158), not inverting (ECO chain 2 too)
   * - 1, 5
     - 1,990 flops
     - 1,181 flops
     - 9,141 flops, inverting
   * - 3, 7
     - 1,991 flops
     - 1,181 flops
     - 9,145 flops, inverting
   * - 8
     -
     - 1,237 flops
     - 1,237 flops, inverting

The top holds 10,689 scan flops, 9,452 of them on ``clk_core``, and every flop but the 10 of the
reset synchronizers is on a chain (scan shift of the run r16 layout).

Hand-off views
==============

``make handoff`` builds the views of a revision into ``build/handoff/<revision>`` together with a
manifest that lists every file. Each view is made from that revision's final database, and the
Liberty views of both levels are timed on the parasitics of their level's sign-off run. The lane's
Liberty views in the hand-off are those that the top's sign-off read (doc/handoff.rst, section
Lane views).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - view
     - corners or modes
   * - GDS
     - one, with the lanes and the kit's cells merged in
   * - LEF abstract
     - one
   * - Liberty timing view
     - SS, TT and FF
   * - Verilog netlist
     - one, with the lanes as instances of ``igr_lane``
   * - SPEF
     - SS, TT and FF extraction corners
   * - SDC
     - functional (``func``) and scan shift (``shift``)

The kit has one set of RC rules for the slow and the fast corner, so their SPEF files carry the
same wire parasitics. The sign-off corner is SS at 0.63 V and 100 C.

Estimates
=========

The SRAM macros have timing and power models at the typical corner only. Their SS and FF timing
is therefore the typical model with 10% more derate in both directions, and their power is the
hand-off sheet's 3 mW for each 256x64 and 128x64 macro and 9 mW for each 256x256. Every figure
that rests on them is an estimate. That covers the power and IR drop figures above, and the macro
paths inside the Liberty views at SS and FF.

Revisions
=========

Both revisions are delivered. They share the top's layout, netlist, pins and power grid, and
differ only inside the lanes.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - base
     - degree-threshold ECO
   * - ``LANE_ID_REV``
     - 0x1A4E_0001
     - 0x1A4E_0002
   * - ``DEG_THRESHOLD`` (lane address 0x003)
     - reads 15, writes ignored
     - RW, reset 15, which leaves the marking off
   * - lane layout
     - run r25
     - base layout with 58 cells added and none moved, run r25
   * - lane sign-off
     - SIGNOFF PASS, run r25
     - SIGNOFF PASS, run r25
   * - top sign-off
     - SIGNOFF PASS, run r25
     - SIGNOFF PASS, run r25

Software written for either revision runs on both, because the threshold resets to 15.

Pending items
=============

The pending list (signoff/pending) of the commit that this guide ships with is empty, so every
target of the sign-off configurations and of the project's checks is met on the layouts of run
r25. Read that list in the commit that you take, since items may open.

Flat timing of the whole block (the top with the four lanes as netlists, on sign-off's
parasitics) passes at SS and FF in both modes in run r25: +6.6 ps of setup at SS, into lane 3 from
``rx_data[126]``, and +6.3 ps of hold at FF, with the port budgets counted from the reference
registers that sign-off's run of the top chose.

The layouts of run r25 carry the lock and reset crossing repairs made after release 1.0 (commit
aa98271), whose layouts and views they replace. ``make handoff`` wrote their views at commit 72a93cd
(run r25), and doc/handoff.rst gives the figures of those views.

No chip-level timing of the trigger link or of the PHY boundary has been run with these views.
