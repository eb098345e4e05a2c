===================================================
r03: wider record path, and a scan chain check miss
===================================================

Commit e73b1fe widened the top's record path to four words a cycle and split the lane's capture
status paths. Its CI run failed in one step, the floorplan and scan target check on the placed
lane. The benches, the lane mutants, the early sign-off of both levels and the placed slack all
passed::

    chain 2: 1308 flops
    FAIL chains: chain 2 splits or stops after 1308 flops (0 successors)
    FAIL chains: 683 scan flops are on no chain, such as u_capture.cap_watermark\[24\]$_DFF_P_

Cause. The chain was whole. Placement repair had rebuffered the functional load of
``u_match.header_kept[200]``, and the next flop's SI now hangs behind a ``CKINVDCx20`` inverter
that synthesis had used as a logic inverter. The check followed only cells whose names begin
with BUF, INV or HB, so it lost the chain at that inverter and counted the rest as unchained.

Fix. The check follows ``CKBUF`` and ``CKINV`` cells as well (commit 7eb565d). The rebuilt lane
then shows eight chains of 1,990 to 1,991 flops, and the bad floorplan case still fails on every
target that it breaks.

The same commit was then run again from synthesis to placement, with the sign-off bench check
at both levels and the ECO revision's bench.

.. list-table:: Figures of commit 7eb565d (slow corner, placement wires, ideal clock)
   :header-rows: 1

   * - level
     - synthesized cells
     - flops
     - placed cells
     - WNS
     - TNS
     - hold
     - SLVT placed
     - utilization
   * - lane
     - 75,332
     - 15,923
     - 83,827
     - +19.9 ps
     - 0
     - +7.0 ps
     - 4.8%
     - 61.8%
   * - top
     - 39,432
     - 10,699
     - 51,762
     - +40.9 ps
     - 0
     - +29.8 ps
     - 5.0%
     - 12.3%

The lane holds 75,332 cells at 14 match terms, 0.99 of the planned 76,000. The top holds 1.52
times the planned 26,000, mostly in the four-word record path and the record FIFO.

::

    PASS  bench        12 of 12 items passed, 49 s        (lane, nine runs and three builds)
    figures: bench_codeword_cycles=136 bench_fec_latency_cycles=176
    PASS  bench        8 of 8 items passed, 94 s          (top, four runs)
    figures: bench_codeword_cycles=136 bench_fec_latency_cycles=176

The ECO revision's lane bench (``make eco-bench``) passed its runs as well. Nothing in this run
was routed, and the clock was ideal.
