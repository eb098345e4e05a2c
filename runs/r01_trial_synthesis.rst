=====================================
r01: trial synthesis and MATCH_TERMS
=====================================

The first synthesis of the whole lane sets the size of the match bank. The specification plans
about 76,000 cells a lane and accepts 3 to 15 terms. The lane was synthesized at the slow corner
with LVT, RVT and SLVT cells, the RiBM register copies kept and every flop mappable to a scan
flop, with the package's ``MATCH_TERMS`` changed in a copy for each trial.

.. list-table:: Lane cells by term count
   :header-rows: 1

   * - RTL
     - ``MATCH_TERMS``
     - cells
     - flops
     - against 76,000
   * - first full lane, before the capture and framer fixes
     - 14
     - 78,824
     - 15,586
     - +3.7%
   * - same
     - 13
     - 76,710
     -
     - +0.9%
   * - same
     - 12
     - 75,246
     -
     - -1.0%
   * - finished lane (commit 4fe9501)
     - 13
     - 74,179
     - 15,331
     - -2.4%
   * - finished lane (commit 4fe9501)
     - 14
     - 76,327
     - 15,862
     - +0.4%

One term costs about 2,150 cells (512 configuration flops, 16 clock gates, the compare and its
reduction), close to the plan's 2,300. The first trial pointed at 13 terms, but the RTL was
still being finished and synthesis had relaxed its clock (the estimate missed 689.6 ps by
380 ps on the watermark and CRC paths). With the finished lane, 14 terms come nearest 76,000,
so the package keeps the planned 14.

The top's own logic synthesized to 33,947 cells (1.31 times the planned 26,000, under the
52,000 limit) with the lanes as black boxes. The merge's three line buffers a lane take about
12,900 cells against the plan's 6,000. They let short frames leave at one line a cycle.

The counts come from the flow's ``counts.json`` of each level (``make synth``).
