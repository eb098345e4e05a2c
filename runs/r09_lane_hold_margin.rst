===========================================================
r09: the top with more hold into the lanes, judged whole
===========================================================

Commit bd71a46 was built in the working tree with ``make top THREADS=8`` and ``make pictures``, and
the top was signed off whole with ``signoff run signoff/igr_top.toml --record``. The lane is that of
r07 (same netlist, DEF and GDS), whose own run gave SIGNOFF PASS on this GDS.

Change since r07. Flat timing of r07 missed hold by 3.7 ps at FF from ``rx_data[142]`` into lane
3's input register, where the top's sign-off read +0.6 ps and the flow +13.8 ps. Two gaps add up
there, both read from the r07 layout at FF:

* The flow's extraction finds the clock trunk's wide M6 and M7 wires faster than sign-off's
  extraction. Timed in the layout tool once on its own extraction and once on sign-off's
  parasitics, the clock reaches lane 3's pin at 279.4 ps and 313.1 ps, while the register tree
  that the input delays count from comes about 15 ps later. The trunk buffers 4 and 5 take
  66.0 ps and 49.0 ps against 79.1 ps and 60.9 ps. Giving the cut layers the kit's via
  resistance in the database changed nothing in the layout tool's extraction, so the gap stays.
* Flat timing, with the lane's own tree and wires, reads the lane's input registers 4.3 ps tighter
  than its Liberty view.

The top's routed hold repair now holds the lanes' clock pins to 23 ps of hold uncertainty in place
of the constraints' 8 ps, and takes it off again after the repair (``lane_hold_uncertainty`` in
flow/igr_top/setup.tcl). Sign-off reads the constraints unchanged.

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
   * - r07
     - +5.7 ps
     - +25.7, +10.6 ps
     - 0
     - 55,340
     - 13.1% of the core
     - 3.7%
   * - r09
     - +0.4 ps
     - +30.5, +13.5 ps
     - 0
     - 55,658
     - 13.1% of the core
     - 3.7%

The flow's stage figure of +0.4 ps comes from the session that repaired and re-read the
constraints; the same database timed in a fresh session of the layout tool reads +5.9 ps, and
sign-off reads +6.1 ps (below). Global routing left the same 368 gcell edges over their
adjusted capacity at the ``hout_data`` pins as in r07, and detailed routing ended with no marker.

Top, the whole run::

    PASS  slack        42 of 42 items passed, 4392 s
    PASS  electrical   13 of 13 items passed, 4378 s
    PASS  clocks       16 of 16 items passed, 6228 s
    PASS  drc          3 of 3 items passed, 3785 s
    PASS  lvs          7 of 7 items passed, 4021 s
    PASS  power        4 of 4 items passed, 5591 s
            note: each igr_lane counts with the 78.88 mW of its own run
    PASS  ir           2 of 2 items passed, 7340 s
    PASS  routing      6 of 6 items passed, 7799 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  equiv        5 of 6 items passed, 547 s
    OPEN  rtl          5 of 6 items passed, 711 s
    OPEN  placement    3 of 4 items passed, 4572 s
            error legal: check_placement gave no verdict [...] vector::_M_range_check: __n (which is 656) >= this->size() (which is 381)
    figures: [...] cell_area_um2=7800.9 power_mw=413.01 setup_slack_ns=0.006122 hold_slack_ns=0.008481 [...]
    SIGNOFF OPEN igr_top (not signed off): 26 passed; open: equiv, rtl, placement; not applicable: frozen, antenna, rebuilt, faults, record

This is the first single whole run of the top to give SIGNOFF OPEN: every check passes but the
three 'tool:' rows, which were tried again here with sign-off 1.6d and fail as before (the
placement check stops inside OpenROAD on the top's cut rows; the lane 0 scan inputs that the
top's chains feed cannot be declared). Their stand-in checks pass on this layout: the layout
tool's check_placement in the flow's fill stage, and ``make equiv-top`` below.

Setup is +6.1 ps at SS (``scan_in[0]`` into ``u_cfg.ring_out_valid``), was +8.1 ps. Hold is
+8.5 ps at FF (``rx_data[121]`` into lane 3), was +0.6 ps, and +31.5 ps at SS. The drop is 1.59%
on VDD and 1.77% on VSS (limit 2%), 11.2 mV and 12.4 mV at the host FIFO's register file of
word 2. Power is 413 mW with the four lanes (an estimate: the SRAMs' models are typical only).
Coverage is 99.6% of lines and 99.0% of branches; mutants 26 of 30 and 14 of 20.

Own checks on this layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing on sign-off parasitics (``make flat-timing``, r09 top with the r07 lane)
     - passed: setup +9.3 ps at SS, hold +4.2 ps at FF, both modes
   * - clock trees on sign-off parasitics (``make clock-tree``)
     - passed: partitions 188 to 213 ps (skew 25 ps) at SS, corner pin to any flop 544 to 615 ps
       (skew 71 ps) at SS and 325 to 423 ps (97 ps) at FF; clock slew 151.5 ps at most, at
       ``clock_trunk_4/A`` (the constraints set no clock-path slew limit)
   * - scan shift, top (``make scan-shift-top``)
     - passed, 9 of 9 chains
   * - equivalence of the routed top to the RTL (``make equiv-top``)
     - passed, EQUIVALENT, 1,789 points in 93 s
   * - four-state simulation
     - not run again: it runs the RTL, which is unchanged since r07

Flat timing, with both netlists and each level's extracted parasitics (the top's from a
``--only slack`` start of sign-off on the same layout, stopped once its parasitics were written)::

    corner mode   clocks      setup WNS     setup TNS   hold WNS    hold TNS
    SS     func   propagated        9.3           0.0       25.1         0.0
    SS     shift  propagated      390.8           0.0       25.1         0.0
    FF     func   propagated      153.1           0.0        4.2         0.0
    FF     shift  propagated      526.4           0.0        4.2         0.0
      SS func setup: rx_valid[2] -> u_lane2/rx_valid_port$_SDFF_PP0_/D
      FF func hold: rx_data[121] -> u_lane3/rx_data_port[1]$_DFF_P_/D

The rows flat_timing_FF_func_hold and flat_timing_FF_shift_hold are gone from the pending list.

The lane ECO's open equivalence item was tried again with sign-off 1.6d, at the default patience
and at patience 16 (a copy of its configuration, --only equiv): the same three
``u_fec.u_chien.eval_omega`` registers stay undecided, so that 'tool:' row stands.
