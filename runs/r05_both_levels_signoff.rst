================================================
r05: both levels to GDS, and their sign-off runs
================================================

Commit a2f5127 was built from synthesis to GDS at both levels with ``make all`` (20 minutes on 8
threads, 2.6 GB at most), and the sign-off command ran whole on each level, one after the
other, in a clean tree of that commit. The benches were those of commit 7fe2bdd, whose RTL is
the same.

Changes since r04.

* The scan flops are swapped before the port register regions are made. The swap recreates every
  flop, so the regions had held only logic, and the top's ``trig_in`` register had drifted 440 um
  from its pin.
* Slew and load repair runs with the scan case analysis lifted, with 15% margins. Under case
  analysis the scan enable net is constant, so the flow saw no slew on it where sign-off saw
  352 ps.
* The lane's scan inputs keep their hold repair, and only their setup is untimed in the
  functional mode. A first try that left both untimed lost the hold repair that the shift mode
  needs (-26 ps at FF).
* The top's west clock taps are matched to the east lane after detailed routing, on extracted
  wires. The routed trunk was 50 to 70 ps slower toward the east than the placement estimate.
* The partitions stand on the M5 track pitch (channels of 11.976 um), without which 788 lane pins
  had no router access.

.. image:: img/lane_final_small.png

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
     - +7.3 ps
     - +18.5, +2.5 ps
     - 0
     - 0
     - 53,686
     - 12.8% of the core
     - 3.0%
     - lane pins 359 to 366 ps, flops 562 to 605 ps

Lane. The sign-off run gave SIGNOFF PASS in 35 minutes::

    PASS  slack        36 of 36 items passed, 728 s
    PASS  electrical   13 of 13 items passed, 708 s
    PASS  drc          3 of 3 items passed, 1444 s
    PASS  lvs          7 of 7 items passed, 809 s
    figures: cell_area_um2=13617 wire_length_um=5.2492e+05 power_mw=78.884 setup_slack_ns=0.005122 hold_slack_ns=0.007873
    SIGNOFF PASS igr_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable in that tree, which had no copy of the locked limits beside it.
It passed in a run of its own in the same tree (``--only lock``). Power and IR drop are estimates,
since the SRAMs have typical views only.

Top. The sign-off run failed::

    FAIL  structure    unread_input: hin_data[46], hin_data[47]
    FAIL  gatesim      0 of 12 items passed
            fail synth/test=workload: lane_lock.sv:235: Assertion failed in igr_top_tb.dut.u_u_lane0.u_lock
            fail final/test=workload: lane_capture.sv:997: Assertion failed in igr_top_tb.dut.u_u_lane1.u_capture
    FAIL  equiv        macros: 8 of 1530 macro inputs differ: u_lane0/scan_in[0] ...
    FAIL  rtl          registers: 418 of 10695 registers' next states differ from the RTL: u_record.u_merge.*
    ERROR placement    legal: check_placement gave no verdict
            RESULT 1 vector::_M_range_check: __n (which is 696) >= this->size() (which is 381)

Bench, coverage, mutants, crossings, grid and lvs passed.

Causes and what follows.

* Bits 47:46 of a configuration flit are reserved and ignored, as the interface specification
  states. They are now listed as unread inputs with that reason, and a structure check of its
  own then passed.
* The lanes' assertions fire at the first clock edge of the gate-level runs, before the top's
  lane reset register has taken the reset. Its power-up value is random there, so the
  assertions' ``disable iff`` does not yet hold, while in the RTL runs it starts at 0. The
  assertions need a qualifier that holds them off until the first reset. This is an RTL change
  (assertions only), and the lane is signed off again after it.
* The top stitches its core chains into ``u_lane0``'s scan inputs, where the RTL connects the
  top's ports. The sign-off configuration can list rewired ports but not a block's pins, so
  the miss stays in the pending list. The equivalence proof of the top's routed netlist against
  the RTL (``make equiv``), with ``scan_en`` held at 0, passed in 49 s.
* Synthesis restructured the merge's candidate and bound registers. The same proof covers them,
  and they are now listed as retimed, which no run has judged yet.
* OpenROAD's check_placement stops with a vector range error on the top's database, whose rows
  are cut around the four partitions. The layout tool's own check_placement on the same
  database reports no fault. This stands in as a tool fault.

The flow's narrow sign-off of the same top (``--only slack,electrical``) had shown setup at
-6.0 ps from ``lane_rst_n[0]`` into lane 0 and hold at -12.7 ps at FF from ``rx_data`` into lane 3.
At FF, sign-off's extraction finds the 173 um trunk segments between the lanes about as slow as
at SS, so lane 3's clock pin arrives late against its data. A buffer midway between the lanes
and balancing at both corners is the next step.

CI (``.ci/run`` in a clean clone with an empty HOME, commit bc02d35) passed 28 of 28 steps in 38
minutes, with the mutants of both levels running beside the flow.
