================================================================
r10: the top with the ECO revision's lanes, judged whole
================================================================

The top of r09 (commit bd71a46, the same DEF) was merged with the lane of r08, the
degree-threshold ECO, into build/eco/igr_top/final.gds (``make build/eco/igr_top/final.gds``),
and judged whole with ``signoff run signoff/igr_top_eco.toml --record`` at commit 189785b (its pending rows as in 37bdfef). The
top's netlist, placement and wiring are those of r09: only the lanes' GDS, abstract and timing
views are the revision's. The benches run the patched RTL.

A first start of this run failed its equivalence check after 463 s on the same eight
``u_lane0/scan_in`` inputs as the base top, since signoff/pending had the 'tool:' rows of the top
only under the base configuration's name. The three rows were written for ``igr_top_eco`` as
well, with the same stand-in proof, and the run was started again.

::

    PASS  bench        11 of 11 items passed, 177 s
    PASS  gatesim      14 of 14 items passed, 439 s
    PASS  drc          3 of 3 items passed, 2873 s
    PASS  lvs          7 of 7 items passed, 1695 s
    PASS  electrical   13 of 13 items passed, 4153 s
    FAIL  slack        41 of 42 items passed, 4157 s
            fail setup/func/SS: -0.021161 ns (at least 0), rx_valid[2] to u_lane2/rx_valid; 40 of 22601 endpoints miss, by 0.3422 ns in all
    PASS  power        4 of 4 items passed, 4462 s
            note: each igr_lane counts with the 78.91 mW of its own run
    PASS  ir           2 of 2 items passed, 6486 s
    PASS  routing      6 of 6 items passed, 7049 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail igr_lane: build/signoff/igr_lane_eco/report.json says OPEN [open: listed at the block's level]
    OPEN  equiv, rtl, placement (the 'tool:' rows of the base top, under this configuration's name)
    figures: [...] power_mw=413.12 setup_slack_ns=-0.021161 hold_slack_ns=0.009535 [...]
    SIGNOFF FAIL igr_top_eco (not signed off): 24 passed; failed: slack; open: equiv, rtl, placement, levels; not applicable: frozen, antenna, rebuilt, faults, record

The revision's top is not signed off. Setup misses by 21.2 ps at SS in the functional mode, on 40
paths from ``rx_valid[2]`` and ``rx_data`` into lanes 1 and 2 (TNS -342 ps). Hold is +9.5 ps at
FF. Power is 413 mW with the four revised lanes, and the drop 1.59% on VDD and 1.77% on VSS, both
estimates. Levels is open because the revised lane's own run (r08) is open on its 'tool:' row.

Cause. The lane ECO (flow/igr_lane/eco.tcl) ends with a routed repair at 5 ps of setup and hold
margin. Its hold pass started from ``ring_in_data_port`` endpoints under that margin and inserted
22 hold buffers (eco.log), among them one on the input path from ``rx_valid``, which the functional
edits did not touch. Where the other 21 stand was not listed; the failing ``rx_data`` paths at the
top point to more on the lane's ``rx_data`` inputs.
Timed alone in the layout tool at SS, the lane's path from ``rx_valid`` now passes
``hold27923`` after the two hold buffers of the base lane, and arrives 30 ps later; the lane's
SS view asks 25 ps more setup at ``rx_valid`` (0.1 against -24.96 ps at the smallest slew). The
lane meets its own port budget of 300 ps with room (+130 ps there), but the top's inputs reach
the lane pins later than that budget, through the top's own hold buffers, and the base top met
them by 6.1 ps or more (9.3 ps at ``rx_valid[2]`` in flat timing, r09). The revision's top keeps the base layout, so nothing absorbs the
lane's new delay.

What would close it, not done here: an ECO stage at the top against the revised lane's views,
whose setup repair can take out top hold buffers on these paths (the lane's new buffers also
lower its hold requirement at the same pins), or a lane ECO repair that leaves the port paths that
the edits did not touch as they were. The miss is in signoff/pending under
``igr_top_eco:slack:setup/func/SS`` with its figure.

