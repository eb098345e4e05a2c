========================================================
r14: the top's clock trunk under a clock-path slew limit
========================================================

Run r09 read 151.5 ps of slew at ``clock_trunk_4/A`` at SS on sign-off's parasitics, 22% of the
689.6 ps period, and the constraints set no limit on clock paths. Both levels' constraints now set
90 ps at every clock tree pin with ``set_max_transition -clock_path`` (design plan, section Clock
tree, which derives the value). Only the trunk's 173 um spans between the lanes missed it, each one
wide wire from the trunk buffer above one lane to the next.

Three layouts of the top were built in the working tree with ``make top THREADS=4`` from the
r09 placement scripts and the r07 lane. The lane's own constraints were held at their earlier
content while make stamped the lane, so the lane was not rebuilt with its new limit, and its
database, views and GDS are those of r07. For each of the first two, ``signoff run
signoff/igr_top.toml --only parasitics`` wrote sign-off's parasitics (build/so_trunk_v1 and
build/so_trunk), and ``make clock-tree`` timed the flat block on them with the r07 lane's own
sign-off parasitics. The same sessions on the flow's own extraction (``STA_SOURCE=placed
STA_STAGE=final``, func mode) give the extraction gap.

* First layout (commit c712b19): a buffer above each lane and a repeater halfway between. The
  trunk met the limit (60.0 ps at most along the channel) and sign-off's parasitics gave 637.4 ps of
  insertion at SS, but the flow read 651.3 ps, over the 650 ps budget, and flat setup missed by
  13.9 ps at SS from ``rx_data[55]`` into lane 1.
* Second layout (commit 0b18d41): six buffers 103.7 um apart from above lane 0 to above lane 3, each
  tap on the trunk net above its pin. One stage less, 20 ps less insertion.
* Third layout (not kept): the second with 23 ps of hold uncertainty also on the 858 top registers
  behind input ports during routed hold repair. The flow then read hold +15.1 ps at FF but setup
  -9.7 ps at SS on the same ``trig_in`` path, so the script change was dropped, and this layout is
  the one left in the working tree's build.

The figures below are those of the second layout.

.. list-table:: Clock trees on sign-off's parasitics, flat with the r07 lane
   :header-rows: 1

   * - figure
     - r09
     - r14, first
     - r14
   * - worst slew at SS, both modes
     - 151.5 ps (``clock_trunk_4/A``)
     - 78.0 ps (``macro_clock_buffer_2/A``)
     - 77.7 ps (``macro_clock_buffer_6/A``)
   * - worst slew at FF, both modes
     - 145.9 ps (``clock_trunk_4/A``)
     - 67.6 ps (``clock_trunk_1/A``)
     - 67.6 ps (``clock_trunk_1/A``)
   * - worst trunk pin along the channel, SS
     - 151.5 ps
     - 60.0 ps
     - 69.2 ps (``clock_trunk_5/A``)
   * - lane pins from the corner pin, SS
     - 356 to 403 ps
     - 389 to 425 ps
     - 373 to 408 ps
   * - corner pin to any flop, SS (skew)
     - 544 to 615 ps (70.9)
     - 577 to 637 ps (60.5)
     - 561 to 621 ps (59.7)
   * - corner pin to any flop, FF (skew)
     - 325 to 423 ps (97.4)
     - 343 to 425 ps (82.6)
     - 335 to 418 ps (82.6)
   * - partitions, SS (skew)
     - 188 to 213 ps (25.0)
     - 188 to 213 ps (25.0)
     - 188 to 213 ps (25.0)
   * - flat setup at SS, hold at FF
     - +9.3 ps, +4.2 ps
     - -13.9 ps, +0.6 ps
     - +3.4 ps, -8.1 ps

``make clock-tree`` passes on r14: 89,605 tree pins a session, the lanes' at most 63.2 ps at SS and
44.4 ps at FF, against 90 ps. ``make clock-tree-bad`` judges the same sessions against 30 ps and
sees all eight expected misses (two levels, two corners, two modes). Judged against a lane
constraint file without a limit, the check fails.

Extraction gap at FF, lane 3's clock pin, mean of early and late arrival::

    flow's parasitics    267.1 ps   top registers' mean 369.4 ps
    sign-off's           288.5 ps   top registers' mean 380.3 ps   (r09: 279.4 against 313.1 ps)

The lanes' clock thus comes 10.5 ps later against the top's registers on sign-off's parasitics,
and with the 4 ps that flat timing reads tighter at the lanes' input registers, the routed hold
uncertainty of 23 ps in flow/igr_top/setup.tcl stays. Flat hold into the lanes is +4.6 ps at FF
(``rx_data[144]`` into lane 3).

.. list-table:: Flow figures of the routed top
   :header-rows: 1

   * - layout
     - WNS SS
     - hold FF
     - insertion SS
     - cells
     - SLVT
     - router markers
   * - r09
     - +0.4 ps
     - +13.5 ps
     - 566 to 615 ps
     - 55,658
     - 3.70%
     - 0
   * - r14, first
     - -6.3 ps
     - +2.5 ps
     - 593 to 651 ps
     - 54,047
     - 4.21%
     - 0
   * - r14
     - +0.2 ps
     - +3.0 ps
     - 591 to 636 ps
     - 54,908
     - 3.32%
     - 0

What failed. Sign-off's own timing sessions of the parasitics item, on the second layout, read
setup -1.8 ps at SS (``rx_data[47]`` into lane 1) and hold -6.6 ps at FF from ``trig_in`` into
``u_record.u_merge.trig_pin_q`` (flat timing -8.1 ps on the same path, the flow +7.0 ps). That
register's clock comes about 25 ps after the block's mean arrival at FF, and the input's hold
counts from the mean, so the path needs both more hold and its 380 ps setup budget. The third
layout shows that a larger hold margin alone moves the miss into setup. Clocking that register
near the mean is the next step.

Not run: a whole sign-off of either layout (the parasitics item was stopped before its own timing
sessions ended), the rest of ``make signoff``, scan shift, equivalence, and a rebuild of
the lane with its new constraints, under which its tree builder aims at the new limit.
