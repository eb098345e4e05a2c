=========================================
r04: first routed lane and its sign-off
=========================================

The lane went through clock tree, routing, fill and GDS for the first time (commit d72c3b4 for
the flow, RTL of commit 7eb565d), and the sign-off command ran on it whole.

Clock tree. The SRAM clock pins were taken off the net before the tree was built and hung on the
register tree afterwards, each on its own buffer beside a leaf. Clock wires were estimated on
M5, and repair ran at SS and FF. Insertion from the lane's clock pin came to 199 to 245 ps at SS
(46 ps of skew) and 114 to 138 ps at FF.

Routing. The first route left 736 markers on M4 at the FEC register files' pins, where vias on
the pins met the ends of the macros' own supply stripes. M5 straps were kept off their pin edge.
Two more markers sat where the stacked capture macros abut, and the floorplan now leaves 1.08 um
between them. The route then had no marker and no unrouted net.

.. list-table:: Routed lane, the flow's own figures
   :header-rows: 1

   * - WNS SS
     - TNS
     - hold SS
     - hold FF
     - router markers
     - cells
     - utilization
   * - +1.7 ps
     - 0
     - +22.1 ps
     - +4.9 ps
     - 0
     - 90,235
     - 64.8%

The whole sign-off run took 34 minutes and failed on five checks::

    FAIL  structure    unread_input: test_mode
    FAIL  electrical   slew/func/SS: 9 pins over; worst ring_in_data_port[38]$_DFF_P_/SE 0.3518 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.00064 ns, scan_in[2] to u_capture.cap_watermark[9]$_DFF_P_/SI
    FAIL  drc, lvs     gds/wires: 1826083 wires, vias or pins of the database are missing from the GDS
    ERROR record       runs/signoff.csv has no row for igr_lane
    figures: cell_area_um2=13535 wire_length_um=5.3929e+05 power_mw=78.753 setup_slack_ns=-0.00064 hold_slack_ns=0.005289

Bench, coverage, mutants, gatesim, equiv, rtl, crossings, routing, macros, grid, clocks, corners,
power and ir passed. Power (78.8 mW) and IR drop are estimates, since the SRAMs have typical
views only.

Causes.

* ``test_mode`` enters the lane, but the lane has no reset synchronizer. Its reset comes from the
  top's pipeline register, which the top's own ``test_mode`` holds released. The input is listed
  as unread on purpose, with that reason, in the lane's sign-off configuration.
* The scan enable tree had too few buffers for 15,923 SE pins, and nine pins saw 352 ps of slew
  against the 320 ps limit.
* Hold buffers on ``scan_in[2]`` made the setup check of that path at SI miss by 0.6 ps in the
  functional mode, where the port has 70% of the period outside.
* The GDS was streamed again while the run read it, so the decks saw a part-written file. The
  GDS of the same database, read afterwards, holds all 354,540 cells at their places with their
  names, and the kit's cell layouts.

The scan enable tree, the scan input path and the GDS are taken up in the next run. The record
row is written by the next whole run with ``--record``.
