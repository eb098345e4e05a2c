================================================================================
 r12: the lane ECO held to its own paths, and its synthesis to the base's units
================================================================================

The lane was rebuilt in the working tree from the scripts of commit f32198e, with its FEC units
built as units in synthesis (``make THREADS=4 build/igr_lane/counts.json
build/igr_lane/views/igr_lane.lef``), and the ECO revision on it (``make THREADS=4
build/eco/igr_lane/synth.v build/eco/igr_lane/views/igr_lane.lef``, then ``make eco-arcs`` and
``make check-eco``). The ECO lane was judged with ``signoff run signoff/igr_lane_eco.toml --only
slack`` and ``--only equiv``, each into its own folder. Two earlier ECO runs on the lane of r07 led
there, and their figures are below as well.

Repair. The top of the ECO revision missed setup by 21.2 ps in r10, on rx paths into two lanes. The
lane ECO's routed repair (flow/igr_lane/eco.tcl) ran at 5 ps of hold at both corners on the
whole lane and padded 22 base paths that the edits never touched, the ``rx_valid`` input among
them, while the top keeps the base layout that was closed on the base lane's views. The repair now
runs at the routed stage's margins, 5 ps of setup and 10 ps of hold, with every cell and net of
the base layout held (``setDoNotTouch``), so it sizes and buffers only the added cells and the nets
that they drive::

    repair: 89203 base cells and 90407 base nets held, 59 added cells free

The repair resized nothing and added no buffer. The hold ends that stay under 10 ps in the flow are
base paths from the ring inputs, as in the base lane, and the repair leaves them as they were.

Port arcs. ``scripts/compare_arcs.py`` compares the two lanes' Liberty views arc by arc at every
port. With the repair held, the rx arcs came within 1 ps, and three more causes showed, each
mended in the edit script:

* the reset was taken from the net behind the port's buffer, which every reset path shares, and
  moved the ``rst_core_n`` arcs by 16.9 ps; it is now taken from leaves of the reset's buffer tree
  beside the new gates;
* the new flops joined the clock leaf of ``u_regs.capture_enable``, with port registers on it, and
  delayed ``cap_first`` and ``cap_data`` by up to 3.3 ps; they now join the nearest clock leaf
  that clocks no register of a port path;
* legalization moved a port buffer of ``cap_data[40]``; the cells of every port path are now held
  in place while the edits are legalized.

.. list-table:: Worst move of a port arc against the base lane's views
   :header-rows: 1

   * - ECO run
     - base lane
     - SS
     - FF
     - tables over 1 ps (SS, FF)
   * - r08, repair on the whole lane at 5 ps
     - r07
     - 32.25 ps, ``rx_data[23]`` setup
     - 17.66 ps, ``rst_core_n`` setup
     - 133, 116
   * - repair held to the added cells
     - r07
     - 16.90 ps, ``rst_core_n`` setup
     - 16.18 ps, ``rst_core_n`` hold
     - 40, 18
   * - reset leaves and a plain clock leaf
     - r07
     - 4.33 ps, ``scan_out[0]`` clock to output
     - 3.27 ps, ``cap_data[40]`` slew
     - 15, 8
   * - port paths held in place (this run)
     - rebuilt
     - 3.23 ps, ``scan_out[0]`` clock to output
     - 1.73 ps, ``scan_out[0]`` clock to output
     - 16, 4

The check still fails. ``scan_out[0]`` is launched by ``ring_in_data_port[40]``, the last flop of
scan chain 0, whose output the flit decode must read. A buffer beside the flop takes the bit, but
the flop's net is rerouted with its new pin and ``scan_out[0]`` comes 3.2 ps later at SS. At the
top, setup through the lanes' ``scan_in`` is untimed in the functional mode and a later arrival
only adds to hold, but the check takes no direction and it is not waived. ``cap_data[35]``,
``cap_data[46]`` and ``cap_data[101]`` come 1.0 to 2.1 ps later at SS, on nets, cells and clock
leaves that are unchanged in the DEF, cell by cell. Timed alone in the layout tool every stage of
``cap_data[35]`` is a little slower, and the decode gates stand among these cells near the north
edge, so the new wires beside them are the likely cause, which was not confirmed. A trial that put the decode beside the threshold register, with a buffer beside every
ring input flop that it reads, moved other ``cap_data`` outputs instead (up to 1.6 ps), left
``scan_out[0]`` at 3.4 ps and took 79 cells added and 20 moved, so it was not kept. The clock pin's
minimum period, an inner figure that the ECO's own paths set, moved by 9.4 ps at SS and 7.3 ps at
FF.

Budget. ``check_eco.py`` now counts the ECO as one sum of cells added and moved, where a resized or
removed base cell counts as moved::

    86320 cells before, 86379 after: 59 added, 12 moved, 0 resized, 0 removed
    budget: 59 added + 12 moved, resized or removed = 71 (at most 400)

The 59 cells are 54 gates, 4 flops and one buffer at ``ring_in_data_port[40]``. In r08 the same
count was 113 (81 added, 25 moved, 7 resized).

Equivalence. Sign-off's equiv compares the patched RTL's synthesis with the edited netlist. Flat,
the Chien search came out differently in the two syntheses and three ``eval_omega`` registers
stayed undecided (r08). Both syntheses now build ``fec_syndrome``, ``fec_ribm``, ``fec_chien``,
``fec_buffer`` and ``fec_forney`` once each as units, and the ECO's synthesis takes the times at
their ports from the base run. Synthesis reported that four units kept those times, and that
``fec_ribm``, whose ports the patch changes, got new ones. The four untouched units came out cell for cell the same in both netlists, with the same inner
nets (4,952 cells of ``u_chien``, 4,719 of ``u_forney``, 4,227 of ``u_syndrome``, 249 of
``u_buffer``). A first try, which had the flat ECO synthesis build its operators as the base run
had chosen them, gave the same netlist as before.

ECO lane, ``signoff run signoff/igr_lane_eco.toml --only equiv --out build/so_eco_equiv``::

    PASS  equiv        6 of 6 items passed, 83 s
            note: compared only with scan_en = 0
            note: nothing fails under the pending row igr_lane_eco:equiv:registers in signoff 1.6d: remove the row if its fault is mended

The row is removed. The project's own proof of the edited lane against the patched RTL (``make
equiv-eco``) gives EQUIVALENT, 1,902 points in 44 s.

.. list-table:: Lane synthesis and layout, flat (r07) and with the FEC units kept (r12)
   :header-rows: 1

   * - figure
     - r07
     - r12
   * - cells, flops (synthesis)
     - 75,338, 15,923
     - 74,658, 15,926
   * - worst slack, total negative slack (synthesis, ideal clocks)
     - -151.7 ps, -5.1 ns
     - -182.8 ps, -43.9 ns
   * - estimate of the layout (synthesis)
     - met by 7 ps
     - missed by 68 ps
   * - WNS after placement, clock tree, routing (flow, SS)
     - +12.9, +0.4, +3.1 ps
     - +16.8, +1.7, +6.8 ps
   * - final WNS SS, hold FF (flow)
     - +2.6, +7.4 ps
     - +6.9, +12.6 ps
   * - final cells, SLVT
     - 90,537, 1.93%
     - 89,197, 2.02%

The project's proof of the rebuilt base lane against its RTL (``make equiv-lane``) gives
EQUIVALENT, 1,902 points in 37 s. The synthesis figures are worse with the units kept, and its estimate now times the whole with
longer wires where units are kept. The layout closes better than r07's at every stage. The three
more flops are ``u_fec.u_buffer.delayed_side[0]``, ``u_fec.u_forney.out_side[0]`` and
``u_fec.u_forney.root_miss_pulse``, which the flat build did without. The base lane was
not signed off again, and its GDS was not rebuilt.

ECO lane, ``signoff run signoff/igr_lane_eco.toml --only slack --out build/so_eco_slack``::

    PASS  slack        36 of 36 items passed, 449 s
    figures: period_ns=0.6896 setup_slack_ns=0.006157 hold_slack_ns=0.012296

Setup is +6.2 ps at SS (``ring_in_data[45]`` into the ring input register, a base path) and hold
+12.3 ps at FF, against +1.2 ps and +9.2 ps in r08.

``signoff run signoff/igr_lane_eco.toml --only frozen,goals`` passes pins, pin order and outline
and gives 59 cells added, 12 moved, none resized or removed, and 150 nets rerouted; the goals of
at most 400 added and 400 moved pass, and its other goals have no figure in a partial run. ``make
scan-shift-eco`` passes on 8 of 8 chains, chain 2 four flops longer (1,995).

Not run: the whole sign-off of either lane, the benches, the GDS of the rebuilt base lane and of
the ECO lane, and any run of the top. The top with the revised lanes was not timed, and the base
top must be rebuilt on the rebuilt lane first.
