=====================================================================
r17: the trigger register one delay buffer above its leaf
=====================================================================

Run r16 hung the top's trigger input register ``u_record.u_merge.trig_pin_q`` on the net above its
leaf. Its hold on ``trig_in`` rose from -6.6 ps (r14) to +14.1 ps at FF, but the clocks check
failed it on port skew, 36.0 ps before the mean arrival at SS against 34.48 ps. Commit 3b87620
puts one delay buffer (BUFx2, LVT) between that net and the register's clock pin, which brings it
back towards the mean by about one buffer's delay.

The top was rebuilt from its clock stage on the lane of r16 (the lane's DEF came out byte for byte
as in r16) and judged by sign-off's slack and clocks items alone, ``signoff run
signoff/igr_top.toml --only slack,clocks``.

Fix and effect. The rebuilt top's routed hold repair placed its buffers afresh, and the rx path
that missed setup in r16 meets it now. Sign-off's slack item passes every timing item; its one
failure says that the pending row of r16's setup miss no longer matches anything::

    FAIL  slack        42 of 43 items passed, 2114 s
            fail pending/setup/func/SS: nothing fails under the pending row
            igr_top:slack:setup/func/SS: remove the row

The row was removed, and so were the clocks rows of r16, since the clocks item passes 16 of 16
items on this layout::

    PASS  clocks       16 of 16 items passed, 3467 s

The ECO revision's top shares the top's layout and clock tree, so its slack and clocks rows went
as well, although its own configuration was not run on this layout.

.. list-table:: Top, r16 against r17, sign-off's own timing
   :header-rows: 1

   * - figure
     - r16
     - r17
   * - setup at SS, functional mode
     - -3.2 ps, ``rx_data[45]`` into lane 1
     - +3.4 ps, ``rx_data[72]`` into lane 1
   * - hold at FF
     - +14.1 ps, ``trig_in``
     - +6.7 ps, ``trig_in``
   * - port skew of ``trig_pin_q`` at SS
     - 36.0 ps early (limit 34.48 ps)
     - 6.6 ps early, the clocks item passes 16 of 16
   * - flow's own final setup at SS
     - 0.0 ps
     - -0.1 ps
   * - router markers
     - 16
     - 16

The flow's extraction reads -0.1 ps at the route and final stages, where sign-off reads +3.4 ps,
and both stage figures are listed in signoff/pending. The router's 16 markers at the lanes' north
edges are unchanged, because their cause lies in the lane's abstract.

A routed ECO stage was also tried on a copy of the r16 layout. It took the endpoints within 5 ps of
setup from sign-off's parasitics, removed 10 hold buffers where FF hold stayed at 10 ps or more
(14 ps into a lane), and rerouted the changed nets and the nets that the markers name. Sign-off's
slack item then read +6.4 ps setup and +13.8 ps hold, and the routing item failed on the same 16
markers. A band kept free of M5 along the lanes' north edges raised the markers to 6,122. The
stage is not part of the flow, because it read the parasitics of an earlier sign-off run, which a
clean build does not have, and the rebuilt top of this run no longer needs it.

Flat timing on sign-off's parasitics of both levels reads +4.7 ps setup at SS and +4.4 ps hold at
FF, and the clock tree measurement passes, with 70.7 ps of slew at worst (``clock_trunk_5/A`` at
SS), 571 to 621 ps from the corner pin at SS and 49.5 ps of skew across the block (74.1 ps at FF).

Not run in r17: the top's other sign-off checks on this layout (DRC, LVS, routing, power, IR drop
and the rest), and the ECO revision's top on it.
