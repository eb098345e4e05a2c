=============================================================
r06: the lane boundary closed, sign-off from a clean checkout
=============================================================

Commit 2e2873b was cloned into an empty folder and built with ``make signoff THREADS=8``: both
levels from synthesis to GDS, the lane's views and the pictures, then the whole sign-off run of
each level with ``--record``, then the project's own checks. The flow figures equal those of the
working tree's build of the same scripts, stage by stage.

Changes since r05.

* The lanes' invariants wait for the first reset. In the top's gate-level runs of r05 they fired
  at the first clock edge, while the top's lane reset register still held its random power-up
  value. The check is simulation-only, and the lane's synthesized netlist is unchanged byte for
  byte, so the lane layout is that of r05.
* Each lane's reset pipeline register has a region in the channel beside the lane's reset pin.
  In r05 it stood 105 um away, and setup from ``lane_rst_n[0]`` into lane 0 missed by 6.0 ps.
* Hold is repaired once more on extracted wires after detailed routing, with a 10 ps margin,
  and the repairs are routed. In r05 hold from ``rx_data`` into lane 3 missed by 12.7 ps at FF.
* The pending rows for the lane 0 scan inputs now start with ``tool:``. A trial configuration
  that listed ``u_lane0/scan_in*`` under [[inserted]] was refused with "matches no port of the
  final netlist", so a chain that the plan runs on through a partition cannot be declared.

.. image:: img/top_final_small.png

.. list-table:: Flow figures of the routed levels
   :header-rows: 1

   * - level
     - WNS SS
     - hold SS, FF
     - router markers
     - unrouted
     - cells
     - utilization
     - SLVT
     - clock, SS
   * - lane
     - +2.6 ps
     - +25.6, +7.4 ps
     - 0
     - 0
     - 90,537
     - 65.2%
     - 1.9%
     - 208 to 239 ps from the clock pin
   * - top
     - +1.4 ps
     - +35.4, +11.8 ps
     - 0
     - 0
     - 54,398
     - 12.8% of the core
     - 2.8%
     - lane pins 359 to 364 ps, flops 548 to 603 ps (FF 324 to 381 ps)

Lane. SIGNOFF PASS, 28 checks passed, lock included, with the figures of r05::

    figures: cell_area_um2=13617 wire_length_um=5.2492e+05 power_mw=78.884 setup_slack_ns=0.005122 hold_slack_ns=0.007873
    SIGNOFF PASS igr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top. The whole run failed on IR drop alone, with the three tool rows open::

    PASS  gatesim      12 of 12 items passed, 448 s
    OPEN  equiv        macros: 8 of 1530 macro inputs differ from the synthesised netlist: u_lane0/scan_in[0] ...
    OPEN  rtl          macros: 8 of 1530 macro inputs differ from the RTL: u_lane0/scan_in[0] ...
    OPEN  placement    legal: check_placement gave no verdict (vector::_M_range_check, 656 >= 381)
    PASS  slack        42 of 42 items passed, 4932 s
    PASS  electrical   13 of 13 items passed, 4929 s
    PASS  clocks       16 of 16 items passed, 6569 s
    PASS  drc          3 of 3 items passed, 3446 s
    PASS  lvs          7 of 7 items passed, 4150 s
    FAIL  ir           drop/VDD: 10.028 % (at most 2), 70.2 mV at u_hostfifo.g_word[1].u_mem.u_macro (333.88, 252.24)
                       drop/VSS: 9.4171 % (at most 2), 65.9 mV at u_hostfifo.g_word[1].u_mem.u_macro (333.88, 251.856)
    figures: cell_area_um2=7610.4 wire_length_um=6.8265e+05 power_mw=412.64 setup_slack_ns=0.009774 hold_slack_ns=0.001411
    SIGNOFF FAIL igr_top (not signed off): 25 passed; failed: ir; open: equiv, rtl, placement

Setup is +9.8 ps at SS (``scan_in[7]`` into the item table) and hold +1.4 ps at FF (``rx_data``
into lane 3). Power (412.6 mW with the four lanes) and drop rest on the SRAMs' typical-only
models and are estimates.

The drop is worst at the four register files of the host FIFO. Each is 8.36 um wide and draws
about 10 mA, and at the top's 10.8 um pitch a single 0.12 um M5 strap crosses it, so its current
runs along that strap to the M6 crossings. The standard cells beside them drop 47 mV, and the
lanes' supply pins 33 mV (4.7%), where each lane's 113 mA comes in over M7 and M8 straps at
21.6 um. The next grid has the lane's 5.4 um pitch on M5 and M6 and 10.8 um on M7 to M9. A first
build of it had 240 V6 cut-spacing markers where an M7 strap covered the end of lane 0's M6
supply pins by 24 nm. With the M7 straps 2.8 um or more from every pin end, the top routed with
no marker, setup +1.6 ps and hold +10.5 ps in the flow, and a narrow sign-off (power, ir)
gave 2.22% on VDD, now only at the host FIFO's register files. There, the file that stood
against a single pair of M5 straps dropped 15.6 mV and the others 11 mV. The files now stand
21.6 um apart, four strap pitches, at the same place against the straps, so that two pairs cross
each one 1.7 um and 7.1 um from its west edge, and the floorplan stops where fewer cross. On
the floorplan of this run it stops at the FIFO's word 0, which one pair crosses. That layout
routed with no marker, setup +2.9 ps and hold +11.0 ps in the flow.

Narrow sign-off of that layout (``--only power,ir,grid,routing``)::

    PASS  grid         7 of 7 items passed, 1086 s
    PASS  power        4 of 4 items passed, 1675 s
    FAIL  ir           2 of 3 items passed, 2829 s
            fail pending/*: nothing fails under the pending row igr_top:ir: remove the row

Both drop items passed, at 1.59% on VDD and 1.77% on VSS, and the third item only reports that
the pending row no longer matches a miss. The row stays until a whole run judges the layout. The
routing check of the same run was stopped unfinished at the session's end.

The whole top run on this grid is not yet done, and DRC, LVS and timing have not been run on it.

A midway trunk buffer between each pair of lanes was tried on the same floorplan. Sign-off then
gave setup +3.7 ps at SS (``scan_in[6]``) and hold +2.5 ps at FF (``trig_in``), with hold from
``rx_data`` into lane 3 at +6.9 ps. Without it (the committed scripts) setup was +9.8 ps and hold
+1.4 ps, a wider window in all, so the trunk stays as it was. A 173 um span of the wide trunk is
wire-bound, and halving it gained about 5 ps at FF for lane 3's pin against the top's flops.

Own checks, run by the same ``make signoff`` on the sign-off outputs:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets (with the bad cases failing as expected)
     - passed
   * - routed stages of both levels
     - passed
   * - scan shift
     - passed, 8 of 8 lane chains, 9 of 9 top chains
   * - four-state simulation
     - passed, no unknown value on a control output after reset
   * - clock trees on sign-off parasitics
     - passed: partitions 188 to 213 ps (skew 25 ps) at SS, corner pin to any flop 548 to 613 ps
       (skew 66 ps) at SS and 329 to 422 ps (94 ps) at FF, clock slew 120 ps at most
   * - equivalence of the routed netlists to the RTL
     - passed (top: 1,789 points in 15 s)
   * - flat timing on sign-off parasitics
     - failed: setup -5.4 ps at SS in the functional mode, otherwise met

Flat timing, with both netlists and each level's extracted parasitics::

    corner mode   clocks      setup WNS     setup TNS   hold WNS    hold TNS
    SS     func   propagated       -5.4          -5.4       25.1         0.0
    SS     shift  propagated      180.8           0.0       25.1         0.0
    FF     func   propagated      152.4           0.0        3.4         0.0
    FF     shift  propagated      401.0           0.0        3.4         0.0
      SS func setup: u_record.u_items.entry[4][123]$_DFFE_PP_/QN -> u_lane0/u_capture.cap_data[170]$_DFFE_PP_/SI

The one miss is the chain hop from the top's last core flop into lane 0's first scan flop. The
lane's own constraints leave scan_in untimed for setup in the functional mode, where scan_en
holds the scan mux on D, and flat timing reads only the top's constraints. The same path meets
setup by 180.8 ps in the shift mode. It stands in the pending list as
``flat_timing_SS_func_setup``. Flat hold at FF (+3.4 ps) is 2.0 ps better than sign-off's figure
through the lanes' timing views.

The top's surviving mutants of r05 (10, 15, 32, 92, 94, 102, 103, 104 and 107) were each applied
to a copy of the RTL and run through every top bench run, and through a side-by-side run that
compares every output on every clock edge. None is killed. Eight change no output under any
legal reset. Mutant 32 starts the host stream one host cycle earlier after a host reset, a timing
that the interface specification leaves open. The new ``restarts`` run (commit be5440f) came
from this work and is not yet in a whole sign-off run.
