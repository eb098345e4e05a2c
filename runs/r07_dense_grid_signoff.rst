=====================================================
r07: the top on its denser grid, judged by a whole run
=====================================================

Commit 8f2b460 was built in the working tree with ``make final views THREADS=8`` and the top was
signed off whole with ``signoff run signoff/igr_top.toml --record``. The lane's layout is that of
r06 byte for byte (same netlist and DEF), and the lane was signed off again on its rebuilt GDS.

Changes since r06.

* The top's power grid is the denser one of commit 940dbaa: M5 and M6 at 5.4 um, M7 to M9 at
  10.8 um, and the host FIFO's register files on the strap pitch.
* CI of the previous landing failed on the top's placed setup slack, -2.0 ps from
  ``u_record.u_xtag.s2_forward`` to ``s3_idle[0][14]``. Placement repair had stopped short, as it
  weighs area against speed in rows that are only 12% full. The top now lets placement repair
  spend area for speed (``area_per_period`` 20, a setting of the place hook). Placed WNS went
  from -2.0 ps to +28.2 ps. A clean clone of the commit then passed all 28 steps of CI.
* The chain hop from the top's last core chain flop into a lane's first scan flop is untimed for
  setup in the functional mode, as the lane's own constraints leave ``scan_in``. Flat timing had
  missed it by 5.4 ps in r06. The plan lists the exception with its proof.

.. image:: img/top_final_small.png

.. list-table:: Flow figures of the routed top
   :header-rows: 1

   * - run
     - WNS SS
     - hold SS, FF
     - router markers
     - cells
     - utilization
     - SLVT
     - clock, SS
   * - r06
     - +1.4 ps
     - +35.4, +11.8 ps
     - 0
     - 54,398
     - 12.8% of the core
     - 2.8%
     - flops 548 to 603 ps
   * - r07
     - +5.7 ps
     - +25.7, +10.6 ps
     - 0
     - 55,340
     - 13.1% of the core
     - 3.7%
     - flops 566 to 614 ps

Global routing left 368 gcell edges over their adjusted capacity, all along the north edge where
the 256 ``hout_data`` pins enter (at most 112% of what detailed routing can fill, 0.5% of the
die). Every edge had free tracks, and detailed routing ended with no marker.

Top. The whole run passed timing, DRC and LVS on the new grid::

    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row igr_top:ir: remove the row
    FAIL  levels       0 of 1 items passed
            fail igr_lane: no run of its own has judged this GDS; see 'signoff help levels'
    figures: power_mw=97.429 setup_slack_ns=0.00812 hold_slack_ns=0.000598
    SIGNOFF FAIL igr_top (not signed off): 24 passed; failed: ir, levels; open: equiv, rtl, placement

Setup is +8.1 ps at SS (``scan_in[6]`` into the merge's trigger timestamps) and hold +0.6 ps at
FF (``rx_data[142]`` into lane 3). Both drop items passed, 1.59% on VDD and 1.77% on VSS at the
host FIFO's register files, and the ir check failed only on its stale pending row, which is gone
now. Without the lanes' power (see levels below), that drop leaves their current out.

The levels check failed because the lane's GDS had been written again (the same layout, with new
time stamps) after the lane's last run. Without it the lanes' power is left out, so the run's
97.4 mW and its drop leave out the four lanes. The lane was therefore signed off again on the
rebuilt GDS, and the top's levels, power and ir checks were run again after it (below).

Lane. Signed off again on its rebuilt GDS, with the figures of r06::

    figures: cell_area_um2=13617 power_mw=78.884 setup_slack_ns=0.005122 hold_slack_ns=0.007873
    SIGNOFF PASS igr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top again, ``--only levels,power,ir`` on the same layout, with no pending row for IR drop::

    PASS  power        4 of 4 items passed
            note: each igr_lane counts with the 78.88 mW of its own run
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PARTIAL igr_top (not signed off): 3 passed

Power is 413 mW with the four lanes. The whole run wrote its 97.4 mW, without the lanes, into
runs/signoff.csv, and the partial rerun writes no figures there. The drop is 1.59% on VDD and 1.77% on VSS (limit 2%), still
worst at the host FIFO's register file of word 2, 11.2 mV and 12.4 mV. In r06 it was 10.0% there
and 4.7% at the lanes. Taken together, the two runs pass every check of the top but the three
tool rows (equiv, rtl and placement, open in signoff/pending with their stand-in checks). The
top is not signed off, since no single whole run has given that verdict.

A first start of this run was stopped after 33 minutes, when LVS showed that the top's GDS was
older than its database: the flow had been rebuilt to ``final.odb`` without the GDS merge. The
GDS was merged again before the run above.

Own checks on this run's outputs (flat timing and clock trees with the lane's sign-off netlist and
parasitics of r06, whose layout is the same):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets (with the bad cases failing as expected)
     - passed
   * - scan shift
     - passed, 8 of 8 lane chains, 9 of 9 top chains
   * - four-state simulation
     - passed
   * - clock trees on sign-off parasitics
     - passed: partitions 188 to 213 ps (skew 25 ps) at SS, corner pin to any flop 544 to 614 ps
       (skew 70 ps) at SS and 325 to 422 ps (96 ps) at FF, clock slew 149 ps at most
   * - flat timing on sign-off parasitics
     - failed: hold -3.7 ps at FF, otherwise met

Flat timing, with both netlists and each level's extracted parasitics::

    corner mode   clocks      setup WNS     setup TNS   hold WNS    hold TNS
    SS     func   propagated        8.6           0.0       25.1         0.0
    SS     shift  propagated      390.8           0.0       25.1         0.0
    FF     func   propagated      156.9           0.0       -3.7       -10.3
    FF     shift  propagated      526.4           0.0       -3.7       -10.3
      FF func hold: rx_data[142] -> u_lane3/rx_data_port[22]$_DFF_P_/D

The functional setup miss of r06 is gone. Hold from ``rx_data`` into lane 3's input register
misses by 3.7 ps in the flat run, where the top's sign-off, timing lane 3 by its Liberty view,
reads +0.6 ps. The top's hold repair at the lanes' ``rx_data`` pins needs about 5 ps more margin
for the flat figure to meet. It is in the pending list as flat_timing_FF_func_hold and
flat_timing_FF_shift_hold.
