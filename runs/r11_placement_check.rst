==============================================
r11: the top's placement check and its rows
==============================================

Sign-off's placement check on the top had stopped since r05 with
``vector::_M_range_check: __n (which is 656) >= this->size() (which is 381)`` and gave no verdict.
The check reads the top's DEF with the kit's LEFs and the lane's abstract, and runs OpenROAD's
``check_placement -verbose`` (build/signoff/igr_top/placement). The cause is the top's row
structure together with its placement regions, and a change of the floorplan lets the check finish
clean.

Cause
=====

The rows were cut around the lanes with a minimum row width of 14 um. The channels between lanes
(7.6 um of rows inside the halos) and the side margins (1.7 and 2.3 um) then lost every row, so the
core held rows 0 to 5 below the lanes and rows 619 to 991 above them, and no row at all in the 613
row heights between. The top has five regions, all above that band: the trigger region at the east
end and one lane reset region above each lane.

The two numbers are not rows of one list:

* The index is the position of a region's cell, counted in row heights (0.27 um) from the core's
  south edge, plus one. The buffers ``hold10051`` to ``hold10053`` in the trigger region stand in
  row 655 and give 656. With only the lane reset regions kept, ``hold12555`` in row 627 gives 628.
* The size counts row bands: one for each row height that has a row, one for each gap between
  rows, and one more. The top gives 379 + 1 + 1 = 381. Without the six rows below the lanes it
  gives 373 + 0 + 1 = 374, and the small cases below follow the same count.

Only cells in a region meet the error. Cells outside regions are checked on every row of the same
database without error, and a database with no gap in its rows passes whatever its
regions. Where a gap is short enough that the index stays inside the list (the last small case
below), the check runs, and its verdict on regions above the gap may then rest on the wrong band.

Reduced cases
=============

Each case was run by hand in openroad (``openroad -no_splash -no_init -threads 1``): the LEFs that
sign-off reads, ``read_def`` of the r09 top (build/igr_top/final.def), the change of the case, and
``check_placement -verbose``. Cases 2 to 9 come from copies of the DEF with sections taken out, and
cases 10 to 15 change the rows after reading the copy with every cell, region and group.

.. list-table:: Cases on the r09 top
   :header-rows: 1
   :widths: 4 50 10 12 24

   * - case
     - database
     - rows
     - row heights with a row
     - check_placement
   * - 1
     - as signed off
     - 1,174
     - 379 of 992
     - stops, 656 >= 381
   * - 2
     - every cell, region and group, no nets
     - 1,174
     - 379
     - stops, 656 >= 381
   * - 3
     - rows only
     - 1,174
     - 379
     - clean
   * - 4
     - rows, lanes and SRAMs only
     - 1,174
     - 379
     - clean
   * - 5
     - cells of one row only (row 0, 5, 619, 656 or 991), no groups
     - 1,174
     - 379
     - clean
   * - 6
     - every cell, no regions or groups
     - 1,174
     - 379
     - clean
   * - 7
     - every cell and region, no groups
     - 1,174
     - 379
     - clean
   * - 8
     - trigger group and region only
     - 1,174
     - 379
     - stops, 656 >= 381
   * - 9
     - lane reset groups and regions only
     - 1,174
     - 379
     - stops, 628 >= 381
   * - 10
     - rows 0 to 5 below the lanes removed
     - 1,168
     - 373
     - stops, 656 >= 374
   * - 11
     - rows made again and cut with OpenROAD's ``cut_rows``, halo 2.16 um, minimum width 14 um
     - 379
     - 379
     - stops, 656 >= 381
   * - 12
     - rows made again, not cut (lanes over the rows)
     - 992
     - 992
     - clean
   * - 13
     - rows made again and cut with ``cut_rows``, minimum width 0
     - 3,444
     - 992
     - clean
   * - 14
     - rows made again and cut with ``cut_rows``, minimum width 5 um
     - 2,218
     - 992
     - clean
   * - 15
     - the rows as signed off, and 140-site rows in the channel between lanes 0 and 1
     - 1,787
     - 992
     - clean

In case 10 the core's south edge stays that of the DEF as read, so the index does not move.

The smallest reproduction needs no project file. It has six rows with a gap of nine row heights
and one flop in a region above the gap:

.. code-block:: text

   VERSION 5.8 ;
   DIVIDERCHAR "/" ;
   BUSBITCHARS "[]" ;
   DESIGN tiny ;
   UNITS DISTANCE MICRONS 1000 ;
   DIEAREA ( 0 0 ) ( 10800 6210 ) ;
   ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
   ROW ROW_10 asap7sc7p5t 1080 3780 N DO 160 BY 1 STEP 54 0 ;
   ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 160 BY 1 STEP 54 0 ;
   ROW ROW_12 asap7sc7p5t 1080 4320 N DO 160 BY 1 STEP 54 0 ;
   ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 160 BY 1 STEP 54 0 ;
   ROW ROW_14 asap7sc7p5t 1080 4860 N DO 160 BY 1 STEP 54 0 ;
   REGIONS 1 ;
       - box ( 1080 4320 ) ( 9720 4590 ) ;
   END REGIONS
   COMPONENTS 1 ;
       - flop DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 4320 ) N ;
   END COMPONENTS
   GROUPS 1 ;
       - box flop + REGION box ;
   END GROUPS
   END DESIGN

Saved as tiny.def beside a script that reads
``$PLATFORM_DIR/lef/asap7_tech_1x_201209.lef`` and ``asap7sc7p5t_28_R_1x_220121a.lef``, then
``read_def tiny.def`` and ``check_placement -verbose``, it stops with 13 >= 8.

.. list-table:: Variants of the small case
   :header-rows: 1

   * - rows present
     - row of the flop
     - check_placement
   * - 0, 10 to 14
     - 12, in the region
     - stops, 13 >= 8
   * - 0, 10 to 14
     - 12, no region
     - clean
   * - 0, 10 to 14
     - 10, in the region
     - stops, 11 >= 8
   * - 0 and 1, 10 to 14
     - 12, in the region
     - stops, 13 >= 9
   * - 0, 5, 10 to 14
     - 12, in the region
     - stops, 13 >= 10
   * - 0 to 14
     - 12, in the region
     - clean
   * - 10 to 14
     - 12, in the region
     - clean
   * - 0 to 4, 10 to 14
     - 2, in the region below the gap
     - clean
   * - 0 to 8, 10 to 14
     - 14, in the region
     - clean (15 < 16)

Fix
===

The floorplan now keeps the channel rows (``row_min_width`` of 5 um in flow/igr_top/setup.tcl,
passed to the tap insertion). The tap insertion cuts the rows as before, and puts a tap at each
end of every 7.6 um channel row and of the 8.9 um rows between the host FIFO macros, which it also
keeps now. The side margins' rows stay dropped, so the clock trunk's first buffer still stands in
the rows below the lanes. Every row height of the core has a row, and the placer can use the
channels: 1,180 logic cells of the new layout stand there.

The change was built with ``make top THREADS=4`` in the working tree, on the lane of r07, and the
new final DEF was judged with
``signoff run signoff/igr_top.toml --only placement --out build/so_rows``::

    PASS  placement    4 of 4 items passed, 254 s
            note: nothing fails under the pending row igr_top:placement:legal in signoff 1.6d: remove the row if its fault is mended
    figures: die_area_um2=1.8633e+05 core_area_um2=1.8426e+05 cell_area_um2=7606

The legal item reads ``check_placement: clean``, and the nearest tap is at most 12.42 um from any
cell (at most 30 um). The same check by hand on this DEF, once with the lane's abstract and once
with the ECO revision's, is clean. Both placement rows are taken out of signoff/pending.

.. list-table:: Flow figures of the routed top
   :header-rows: 1

   * - run
     - rows
     - sites
     - end taps
     - cells
     - utilization
     - WNS SS, report
     - WNS SS, stage
     - hold SS, FF
     - overflow
     - router markers
   * - r09
     - 1,174
     - 4,176,058
     - 2,348
     - 55,658
     - 13.14%
     - +5.9 ps
     - +0.4 ps
     - +30.5, +13.5 ps
     - 368
     - 0
   * - r11
     - 3,412
     - 4,500,793
     - 6,824
     - 58,942
     - 12.09%
     - +2.0 ps
     - -0.0 ps
     - +35.2, +10.2 ps
     - 178
     - 0

The cell count includes the taps. The 4,476 more end taps outweigh the 3,284 more cells, so the
logic has about 1,190 cells fewer. The report column is final.setup.txt, timed after fill on
extracted wires. The stage column comes from the figures of the final stage, which times after the
derates are taken off and the constraints read again. It read +0.4 ps in r09, where sign-off read
+6.1 ps, and now reads a slack just below zero (shown as -0.0, which the stage check takes as
met). The worst paths of the report are ``rx_data`` into lane 3 (+2.0 ps for ``rx_data[124]``),
which carry the hold buffers of the routed repair into the lanes.

Timing and electrical rules were judged on the new DEF with
``signoff run signoff/igr_top.toml --only slack,electrical --out build/so_rows_slack``::

    PASS  electrical   13 of 13 items passed, 2422 s
    PASS  slack        42 of 42 items passed, 2424 s
    figures: period_ns=0.6896 setup_slack_ns=0.002717 hold_slack_ns=0.004042

.. list-table:: Sign-off timing of the top, worst over both modes and the three corners
   :header-rows: 1

   * - run
     - setup
     - worst setup path
     - hold
     - worst hold path
   * - r09
     - +6.1 ps (SS)
     - ``scan_in[0]`` to ``u_cfg.ring_out_valid``
     - +8.5 ps (FF)
     - ``rx_data[121]`` into lane 3
   * - r11
     - +2.7 ps (SS)
     - ``rx_data[100]`` into lane 2
     - +4.0 ps (FF)
     - ``trig_in`` to ``u_record.u_merge.trig_pin_q``

Every timing and electrical item still passes, but the margins are 3.4 ps smaller in setup and
4.5 ps smaller in hold. Both worst paths are port paths whose slack is set by where the placer and
the routed repair put their buffers, not by the channel rows, which none of them crosses. A second
placement of the same floorplan was not tried.

The floorplan and scan check of the placed top and the stage checks at placement, routing and
final pass on this layout. Not run on it: the other sign-off groups (DRC, LVS, routing, power, IR
drop, clocks and the rest), the scan shift simulation, flat timing, the clock tree measurement,
the equivalence proof, and the ECO revision's top. The ECO
revision's top takes this DEF as it is, so its r10 setup figures no longer hold for it. The
layout was built before a rewording of the floorplan script's comment, so ``make`` rebuilds the
top once from floorplan on.
