=====================================================================
r19: wider pin openings in the lane abstract, and the top signed off
=====================================================================

The top's routing check failed in r16 on 16 spacing faults on M5 at the lanes' north edges, and
the router left the same 16 markers in r17. Each lay beside one of the lane pins
``cap_watermark[8]``, ``scan_out[5]`` and ``scan_in[0]``, which stand apart from their neighbours
on the edge.

Cause and fix
=============

The lane's abstract closes everything more than 1 um inside the edge and keeps the routed shapes
along it. ``flow/open_pins.py`` then cuts an opening around each pin. With 36 nm of room beside a
pin, an isolated pin kept a closed obstruction 192 nm wide on each side. M5's spacing table asks
72 nm from any shape wider than 25 nm, and the router takes an obstruction at its drawn width, so
a top wire that ends on such a pin stood 36 nm from a wide shape. At ``cap_watermark[8]`` the
wire also reached 23 nm past the pin's inner end, for its end cap, and met the obstruction 60 nm
inward. Pins at the usual 48 nm pitch were clean, since their openings merge.

Commit cf5ff26 opens 72 nm beside each pin and 120 nm inward. The lane's own layout is unchanged
(its DEF and GDS are byte for byte those of r16), so only the views and the top were rebuilt. The
top's floorplan, placement and tree were built again on the new abstract, from the same netlist.

Results
=======

The top was judged by one whole sign-off run at commit f4eda63 (``signoff run
signoff/igr_top.toml -j 7 --record``, 121 minutes)::

    PASS  slack        42 of 42 items passed, 4358 s
    PASS  clocks       16 of 16 items passed, 6748 s
    PASS  routing      6 of 6 items passed, 7221 s
    SIGNOFF PASS igr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top, r16 and r17 against r19
   :header-rows: 1

   * - figure
     - r16
     - r17
     - r19
   * - router markers after detailed routing
     - 16
     - 16
     - 0
   * - sign-off routing check
     - 16 M5 spacing faults
     - not run
     - 0 faults, 0 opens, 0 shorts
   * - setup at SS, sign-off
     - -3.2 ps
     - +3.4 ps
     - +2.6 ps, ``rx_data[69]`` into lane 1
   * - hold at FF, sign-off
     - +14.1 ps
     - +6.7 ps
     - +3.4 ps, ``trig_in``
   * - port skew of the trigger registers at SS (limit 34.48 ps)
     - 36.0 ps
     - 6.6 ps
     - 13.6 ps
   * - flow's final setup at SS, hold at FF
     - 0.0 ps, +15.9 ps
     - -0.1 ps
     - +0.6 ps, +10.0 ps
   * - placed cells (flow)
     - 58,321
     - 58,452
     - 58,334
   * - power (estimate)
     - 407.0 mW
     - not run
     - 407.0 mW
   * - IR drop VDD, VSS (estimate)
     - 1.61%, 1.81%
     - not run
     - 1.61%, 1.81%

The project's checks on this layout and sign-off's parasitics: ``make clock-tree`` passes, with a
worst tree slew of 81.0 ps at SS (``macro_clock_buffer_4/A``) against 85 ps, insertion of 555.5
to 608.6 ps from the corner pin at SS and skew of 29.5 ps in each lane and 53.1 ps across the
block. ``make scan-shift-top`` passes 9 of 9 chains, and the routed top is equivalent to its RTL
(1,785 points). Flat timing gives +11.8 ps setup at SS and -0.2 ps hold at FF on ``trig_in``,
where sign-off reads +3.4 ps on the same path. The flat session takes the budgets' reference
register over all 73,170 registers, the lanes' included, and sign-off over the top's own. The
reference then arrives 3.6 ps earlier (344.9 ps against 348.5 ps). Both flat rows are listed in
signoff/pending with this cause.

Not checked
===========

The routing of the first global route still exceeds the adjusted capacity on 348 gcell edges by
375 tracks (all with free tracks, 105% of what detailed routing can fill at the tightest spot,
near x = 353 um, y = 252 um). Detailed routing cleared it. The widened openings uncover lane
metal within 72 nm of a pin, which the top's router no longer sees. Sign-off's DRC of the merged
GDS passes, but it ran on 378 of 1,890 windows, so not every lane edge was drawn.

.. image:: img/top_final_small.png
