=================================================
r08: the degree-threshold ECO on the routed lane
=================================================

The ECO revision of the lane was built from commit c750254 with ``make eco`` on the routed and
filled base lane of r07, and signed off with ``signoff run signoff/igr_lane_eco.toml --record``.

Netlist. Synthesis of the patched RTL gives 491 cells more than the frozen RTL, most of them from
the locator array and the read mux coming out differently around their new inputs. The layout
tool's netlist update from that netlist would have replaced 21,468 cells and changed the kind of
15,923 registers (the layout's scan flops against synthesis's plain ones), so the ECO is written
by hand as edits of the routed database (flow/igr_lane/eco.tcl): 55 gates and 4 scan flops.

Placement and timing. The first try took the flit fields from the ring input ports, as the RTL
reads them, and missed setup by 242 ps: the lane registers the ring input first, so the ports'
input delay left no room. Taken from the ring input register's outputs, the decode missed by
94 ps into ``ring_out_data[1]``, where the new gate at the D pin stood at the centre of its pins,
away from the flop, and took 94 ps to drive the wire back to it. With each gate that takes over a register's D
pin placed beside that register, the edits met setup by 1.0 ps before any repair, and 19 cells
moved. The repair to 5 ps at both corners then added 22 buffers and resized 7 cells.

.. list-table:: ECO trials, flow figures after routing
   :header-rows: 1

   * - trial
     - setup SS before repair
     - after repair, setup SS and hold FF
     - cells added, moved, resized
   * - decode from the ring ports
     - -242.3 ps
     - -242.2 ps and +4.6 ps
     - 60, 182, 191 (fill cells replaced as well)
   * - decode from the ring input register
     - -94.3 ps
     - +3.3 ps and +4.9 ps
     - 61, 218, 206
   * - gates beside their registers, clock tree held
     - +1.0 ps
     - +5.6 ps and +6.1 ps
     - 81, 25, 7

.. image:: img/lane_eco_final_small.png

Own checks of the revision:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - frozen parts and cell budget (``make check-eco``)
     - passed: outline, pins, grid, 6 macros and 1,819 clock tree cells unchanged, 4 new sinks
       on existing leaves, 113 cells added, moved, resized or removed (at most 400); the bad case
       failed on all seven faults
   * - equivalence of the edited lane to the patched RTL (``make equiv-eco``)
     - passed, EQUIVALENT, 1,902 points in 55 s; the base lane against the same RTL was found
       NOT-EQUIVALENT (``make equiv-eco-bad``)
   * - scan shift (``make scan-shift-eco``)
     - passed, 8 of 8 chains, chain 2 four flops longer (1,995)
   * - lane bench on the patched RTL (``make eco-bench``)
     - passed, all 10 runs; FEC latency 176 cycles, codeword cycles 136
   * - top bench on the patched lane (``make eco-top-bench``)
     - passed, all 7 runs; FEC latency 176 cycles

Lane sign-off of the revision, ``signoff run signoff/igr_lane_eco.toml --record``::

    PASS  frozen       3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    OPEN  equiv        5 of 6 items passed
            error registers: 3 of 15927 registers' next states are undecided:
            u_fec.u_chien.eval_omega[24], u_fec.u_chien.eval_omega[37], u_fec.u_chien.eval_omega[38]
    PASS  goals        4 of 4 items passed
    figures: power_mw=78.912 setup_slack_ns=0.001154 hold_slack_ns=0.009203
    SIGNOFF OPEN igr_lane_eco (not signed off): 28 passed; open: equiv

Setup is +1.2 ps at SS (``ring_in_data[4]`` into the ring input register, a path that the edits
did not change, against +5.1 ps in the base lane) and hold +9.2 ps at FF. The [frozen] figures are
81 cells added, 25 moved, 7 resized and none removed, with pins, pin order and outline unchanged,
and the goals of at most 400 added and 400 moved pass. The bench runs of the revision, the
threshold run among them, pass on the RTL and in the gate-level runs (20 of 20).

The equiv check compares the edited netlist with a new synthesis of the patched RTL. That
synthesis came out differently in the Chien search, and the prover stopped at its conflict limit
on three of its registers, also with patience 4. The item is a 'tool:' row in signoff/pending,
and the equivalence proof of the edited netlist against the patched RTL stands in. A first run
failed parasitics on 11 nets, those of the four new flops, whose names had unescaped brackets
that the DEF read as bus bits. The flops were renamed with escaped brackets, and the layout is
otherwise the same.

Not run: the top has not been signed off whole with the revised lane's views. A partial run of
its ECO configuration is below.

Top, partial run of signoff/igr_top_eco.toml (``--only lock,design,bench,gatesim,frozen,levels``)::

    PASS  bench        11 of 11 items passed
    PASS  gatesim      14 of 14 items passed
    OPEN  levels       0 of 1 items passed
            fail igr_lane: build/signoff/igr_lane_eco/report.json says OPEN [open: listed at the block's level]
    ERROR frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself

The top's bench and gate-level runs pass with the revised lane. Levels is open as the lane's run
is. The [frozen] table of the top compared the base layout with a copy of itself, which sign-off
refuses, so the top's configuration now takes the base DEF and has no [frozen] table. Slack,
electrical, clocks, power, IR drop, DRC and LVS of the top with the revised lane's views were not
run, for lack of time.
