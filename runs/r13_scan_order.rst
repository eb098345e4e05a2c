=====================================================
r13: the top's core chains in the RTL's order
=====================================================

The top was rebuilt from synthesis to GDS with ``make top THREADS=4`` at commit 65da01f, on the
lane of r07 (same netlist and DEF). The floorplan check, the top's scan shift simulation and its
equivalence proof ran on that layout, and sign-off ran its equiv and rtl items alone with
``signoff run signoff/igr_top.toml --only equiv,rtl``.

Cause. Up to r10 the flow stitched each core chain from port ``scan_in[i]`` through a band of the
top's own flops and only then into ``u_lane0``, so the net on each ``u_lane0/scan_in[i]`` pin was
the end of a top chain, where the RTL connects the port. Sign-off compares a partition's pins at
the top, and its ``[[inserted]]`` entry takes top ports only, so the eight pins could not be
declared. The equiv and rtl items of both top configurations stood in signoff/pending as 'tool:'
rows, with ``make equiv-top`` reconnecting the pins to the ports in its copy of the netlist.

Fix. The flow now leaves ``u_lane0/scan_in[i]`` on its port, as the RTL does, and the chain runs
through chain i of ``u_lane0`` to ``u_lane3`` on the RTL's own nets. From ``u_lane3/scan_out[i]``
it takes a flat band of the top's core flops, walked east to west in columns of 5.4 um, and drives
port ``scan_out[i]`` at the west end of the north edge. Only the top's ``scan_out`` ports are
rewired, which ``[[inserted]]`` covers. The bands are cut by flop count, where the old slices
counted units (a synchronizer pair is one unit), so the top's share is 1,181 or 1,182 flops per
chain against 1,180 to 1,192 before. The host chain is unchanged. The floorplan check now fails a
core chain with top flops before ``u_lane0`` (``chain_order``) and chains whose own flop counts
differ by more than two (``chain_balance``). Both fail on the top's bad case and on the r09 layout.
``make equiv-top`` no longer reconnects the lane pins.

Flow, from the place log::

    scan chain 0: 4 lanes, then 1182 top flops
    scan chain 7: 4 lanes, then 1181 top flops
    scan chain 8: 1237 host flops

Sign-off, equiv and rtl alone::

    PASS  equiv        6 of 6 items passed, 148 s
            note: nothing fails under the pending row igr_top:equiv:macros in signoff 1.6d: remove the row if its fault is mended
    PASS  rtl          6 of 6 items passed, 208 s
            note: nothing fails under the pending row igr_top:rtl in signoff 1.6d: remove the row if its fault is mended

The four rows (``igr_top:equiv:macros``, ``igr_top:rtl`` and their ``igr_top_eco`` twins) were
taken out of signoff/pending. The ECO configuration reads the same netlist and DEF, but its own
equiv and rtl items were not run, because this build holds no ECO lane views (sign-off stopped on
the missing build/eco/igr_lane/views files).

.. list-table:: Flow figures of the top, r09 layout against r13
   :header-rows: 1

   * - stage
     - WNS SS, r09
     - WNS SS, r13
     - hold, r09
     - hold, r13
   * - place
     - +28.2 ps
     - +28.6 ps
     - +26.9 ps
     - +21.4 ps
   * - clock
     - +20.7 ps
     - +16.0 ps
     - +15.0 ps (FF)
     - +14.5 ps (FF)
   * - route
     - +0.4 ps
     - +0.8 ps
     - +13.5 ps (FF)
     - +13.1 ps (FF)
   * - final
     - +0.4 ps
     - +0.9 ps
     - +13.5 ps (FF)
     - +13.1 ps (FF)

Slack is the stage figure of the flow, with placement wires up to the clock stage and the flow's
extraction after routing. The final reports (final.setup.txt, final.hold.txt) read +2.9 ps from
``rx_data[131]`` into lane 3 and +11.1 ps from ``trig_in`` into ``u_record.u_merge.trig_pin_q``,
against +5.9 ps and +10.6 ps on the r09 layout. Detailed routing ended with no marker, and global
routing left 437 gcell edges over capacity (368 in r09). The top has 55,321 cells (55,658).

The new hops were timed on the final database at SS and FF in both modes. From ``u_lane3``'s
``scan_out`` pins into the first top flops, setup is +228.6 ps at SS in the functional mode and
hold +41.7 ps at FF (``u_record.u_trigger.trig_out``). From the ``scan_in`` ports into
``u_lane0``, hold is +73.9 ps at FF. Into the ``scan_out`` ports in shift mode, hold is +101.8 ps
at FF and setup has more than 4 ns.

.. list-table:: Checks, r09 layout against r13
   :header-rows: 1

   * - check
     - r09
     - r13
   * - floorplan and scan targets (``make check-floorplan``)
     - chain_order on all 8 core chains, chain_balance 1,180 to 1,192
     - met, both bad cases fail as expected
   * - scan shift of the top (``make scan-shift-top``)
     - PASS
     - PASS, 9 of 9 chains, 9,141 to 9,146 and 1,237 long
   * - equivalence of the routed top (``make equiv-top``)
     - EQUIVALENT with lane 0's pins reconnected
     - EQUIVALENT as laid out, 1,789 points in 31 s
   * - sign-off equiv, rtl
     - OPEN, 5 of 6 items each, ``u_lane0/scan_in[7:0]`` differ
     - PASS, PASS

Not run: a whole sign-off run of the new layout (slack on sign-off's extraction, flat timing, DRC,
LVS, power and IR among its checks), the ECO configuration's equiv and rtl items, and ``make
pictures``. The lane's GDS was merged again from the same DEF. The ``igr_top_eco`` setup row in
signoff/pending was measured on the r09 layout and was not measured again. No setup path was
reported from the ``scan_in`` ports into ``u_lane0`` in either mode, since the lane's timing views
carry only a hold check at ``scan_in``.
