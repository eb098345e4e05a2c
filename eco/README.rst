Degree-threshold revision
=========================

The ECO revision of the lane marks every codeword whose error-locator length L is above a
programmable threshold. Such a codeword is passed uncorrected, the sync headers of its 257b blocks
are corrupted so that a frame open across it aborts, and it is counted in ``CW_UNCORRECTABLE``. At
the reset value of 15 the threshold marks nothing, because an L above 15 is already a decode
failure.

A threshold mark of the ECO revision is not a failure in itself, but a threshold-marked codeword
whose Chien search finds fewer than L roots is a root miss for the lock. A codeword is good for the
lock when it is not a failure. A threshold-marked codeword has the status marked (FEC status 2)
whether or not its Chien search misses roots. It is counted once in ``CW_UNCORRECTABLE``, never in
``CW_CORRECTED``, and adds nothing to ``SYMBOLS_CORRECTED``.

The RTL in ``rtl/`` stays the frozen base revision. The change is held in ``deg_threshold.patch``,
and make applies it to a copy.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 22 30 38

   * - Address
     - Name
     - Base revision
     - ECO revision
   * - 0x000
     - ``LANE_ID_REV``
     - 0x1A4E_0001
     - 0x1A4E_0002
   * - 0x003
     - ``DEG_THRESHOLD``
     - reads 0x0000_000F, writes ignored
     - RW, [3:0] threshold, reset 15, [31:4] read 0

The threshold is sampled once per codeword, at the end of its locator run.

Change to the RTL
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``lane_regs.sv``
     - 4-bit register at address 0x003, new ``LANE_ID_REV``
   * - ``igr_lane.sv``, ``fec_decoder.sv``
     - port ``deg_threshold`` from the registers to the locator array
   * - ``fec_ribm.sv``
     - compare of ``bm_length`` against the threshold, ORed into ``codeword_mark`` only

``fail_pulse``, and the failure flag that ``fec_ribm`` carries beside the mark to the root-miss test
in ``fec_forney``, still follow ``decode_failure`` alone. The root-miss test therefore also judges
threshold-marked codewords, while the patch changes only the mark. The lane ports and the top are
not touched.

Building and testing
--------------------

The revision has two make targets:

* ``make eco-rtl`` copies ``rtl/`` to ``build/eco/rtl`` and applies the patch to the copy. The patch
  must apply without fuzz, so the target fails if the frozen RTL has moved under it.
* ``make eco-bench`` builds the lane testbench in Verilator on the patched copy and runs every
  vector set in ``tests/cases/lane_eco`` with ``+revision=eco``. Each run leaves its log in
  ``build/eco``.

The same testbench runs the base revision on ``tests/cases/lane`` when ``+revision`` is left out
or set to ``base``. You regenerate the vectors of each revision with::

    python3 tests/cases/gen_lane_cases.py
    python3 tests/cases/gen_lane_cases.py --revision eco

The ECO vector sets hold every base run, regenerated for the ECO revision, and the ``threshold``,
``shift_one`` and ``shift_two`` runs. Of the base runs only ``config`` changes, because it reads
``LANE_ID_REV`` and writes ``DEG_THRESHOLD``.

The ``threshold`` run first writes 0xFFFF_FFF5, 0x0000_000A, 0x1234_5670 and 0xFFFF_FFFF and reads
back 5, 10, 0 and 15. It then passes mixed frames through four phases, each separated by idle
codewords in which the threshold is written and ``CW_CORRECTED``, ``CW_UNCORRECTABLE``,
``SYMBOLS_CORRECTED`` and ``LOCK_STATUS`` are read and compared exactly.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Threshold
     - Corrected (L)
     - Marked (L)
   * - 15 (reset)
     - 13, 14, 15
     -
   * - 5
     - 4, 5
     - 6, 7, then four in a row (6, 6, 7, 6)
   * - 0
     - clean codewords pass unmarked
     - 1, then four in a row (1, 1, 2, 1)
   * - 15
     - 15, 6
     -

Frames open across a marked codeword are captured as aborted and compared line by line. The lock
stays locked with no slip through both runs of four marks, where three true failures would have
made it slip.

``make eco-top-bench`` builds the top-level testbench in Verilator on the patched lane files in
``build/eco/rtl`` and the unchanged top RTL. It runs every top run with ``+revision=eco`` on the
vectors in ``tests/cases/top_eco``, which ``gen_top_cases.py --revision eco`` writes, stops at the
first failure and leaves the logs in ``build/eco/top_bench``. The ECO vectors expect the same
records as the base vectors, because the threshold is at its reset value whenever traffic runs.
The wrap run checks the written threshold and then writes it back to 15. Only the scripts of the
resets and wrap runs change, where they read ``LANE_ID_REV`` or write ``DEG_THRESHOLD``.

Size
----

Synthesis of the whole lane at the slow corner gives these counts for the frozen RTL and the
patched copy, with the FEC units built as units in both (run r12).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Count
     - Base
     - ECO
     - Difference
   * - Cells
     - 74,658
     - 74,580
     - -78
   * - Flops
     - 15,926
     - 15,930
     - +4

The difference comes from synthesis rebuilding the register read mux and the rest of the flat
logic around the new inputs, not from logic of the ECO. The layout therefore does not take the
patched netlist. The ECO's own logic is 54 gates and 4 flops, and it is edited into the routed lane
by a script.

The patched netlist is the reference of the sign-off equivalence check, which compares it register
by register with the edited lane. Both revisions build the FEC units (``fec_syndrome``,
``fec_ribm``, ``fec_chien``, ``fec_buffer`` and ``fec_forney``) once each as units of their own,
and the ECO's run takes the times at the units' ports from the base run. The four units that the
patch leaves alone then come out cell for cell as in the base netlist, so the check compares like
structures. Flat, the Chien search came out differently in the two runs and three of its
registers stayed undecided (run r08).

Layout
------

``flow/igr_lane/eco.tcl`` opens the routed and filled base lane (``build/igr_lane/final.odb``)
and edits it in place. The macros, the power grid, the pins and the clock tree stay as they are.
The script finds every register that it uses by the name that synthesis kept, without the suffix
of its cell kind, so it runs on any rebuild of the base lane.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Cells
   * - Flit decode
     - 23 gates on the inverted outputs of the lane's ring input register: a write to 0x003, a
       read of 0x003 and a read of 0x000 at hop 1, and the write data inverted
   * - ``deg_threshold[3:0]``
     - 4 SDFHx1 flops named as synthesis names them, and for each an inverter and an AO221 for the
       write enable and the reset to 15, on the scan enable of ``u_regs.capture_enable``, inserted
       into its scan chain behind it, and on the nearest clock leaf that clocks no port register
   * - Read data
     - 10 gates before the D pins of ``u_regs.ring_out_data[3:0]``, which return the threshold at
       0x003 and the new ``LANE_ID_REV`` at 0x000
   * - Compare and mark
     - 13 gates: ``bm_length > deg_threshold`` as a majority chain on the flops' inverted outputs,
       ANDed with ``result_valid`` and the reset and ORed into the D pin of ``result_mark``

The revised lane is placed in the base top's layout, which was closed on the base lane's port
timing. The edits therefore keep off the port paths:

* every cell of the base layout is held in place while the edits are legalized, so the new cells
  take free sites and no base cell moves (run r18);
* the new cells keep off the sites beside the cells of the port paths and of the clock tree, and
  from under their M2 wires, and the edits' wires keep off the two free tracks on each side of
  those nets' wires while they are routed (run r18);
* a register that launches to an output feeds the new logic through one buffer beside it, so its
  own net gains a single nearby pin (in run r12 bit 40 of the ring input register, the last flop
  of scan chain 0);
* the new flops join a clock leaf with no port register on it, since four more sinks delay every
  flop of their leaf;
* the reset is taken from leaves of its buffer tree beside the new gates, in the polarity that
  each gate needs, and not from the net behind the port's buffer, which every reset path shares;
* the paths that set the arcs of ``rst_core_n``, ``scan_en`` and ``test_mode`` count as port
  paths: at each corner, edge and check, every path within 10 ps of the port's worst slack keeps
  its register off the new clock leaf, its nets keep their free tracks, and no reset leaf driven
  from its cells is taken. A view gives each of these ports the worst of its paths, so four more
  sinks on the leaf of one such register moved a whole ``rst_core_n`` table by 4.07 ps (run r24).

The port paths here are the nets driven by a cell between a data port and its registers, the
registers themselves included, and every net with a port. New and rerouted wires on the track
beside such a wire added 0.1 to 0.3 fF each and moved ``cap_data`` clock-to-output arcs by up to
3 ps (run r18). On the layouts of run r25 the worst move is 0.40 ps at SS (``cap_data[87]``
clock-to-output) and 0.18 ps at FF, within the 1 ps that ``make eco-arcs`` allows.

Gates that a register's D pin takes over, and the compare, are placed beside that register, and
the others at the centre of the pins that they connect. The router then places and routes the
changed cells and nets. The routed repair works at the routed stage's margins, 5 ps of setup and
10 ps of hold at both corners, with every cell and net of the base layout held, so it sizes and
buffers only the added cells and the nets that they drive. Paths that the edits did not touch keep
the base's cells, also where they meet hold by less than that margin.

``make eco`` runs the benches, synthesizes the patched RTL (the reference of the sign-off
equivalence check), edits the lane, writes its GDS and views, merges the top's unchanged layout
with the revised lane, and runs ``check-eco`` and ``eco-arcs``.

``scripts/check_eco.py`` compares the two DEF files. It fails if the outline, pins, power grid, a
macro or a clock tree cell changed, if a clock net lost a sink or a new clock net appeared, or if
the cells added and the cells moved are more than 400 together. A base cell that was resized or
removed counts as moved, and fill cells are not counted. ``tests/cases/eco_bad`` is a small bad
case that must fail on each of these, and ``tests/cases/eco_budget_bad`` one that must fail on the
sum where its added and moved cells would each pass alone.

``scripts/compare_arcs.py`` (``make eco-arcs``) compares the Liberty views of the two lanes at SS
and FF, arc by arc at every port: setup and hold constraints and clock to output, early and late,
over the points of each base table. It fails where an arc moves by more than 1 ps or is missing.
The ECO changes no port, so every port arc counts. The clock pin's minimum period and pulse width
follow the lane's inner paths and are only printed. ``tests/cases/arcs_bad`` is a bad case that
must fail.

``make equiv-eco`` proves the edited netlist equal to the patched RTL, and ``make scan-shift-eco``
shifts a pattern through every chain of it.

The revision has its own sign-off configurations, ``signoff/igr_lane_eco.toml`` and
``signoff/igr_top_eco.toml``, with the same locked limits. The lane's has a [frozen] table against
the base layout and goals of at most 400 cells added and 400 moved. The top's own layout is that
of the base revision, so its configuration takes the base DEF with a GDS merged with the revised
lane, and has no [frozen] table, which would compare the layout with itself.
