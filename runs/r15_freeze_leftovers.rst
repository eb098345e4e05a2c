=====================================================================
r15: lane test mode, the FEC lock flag and the merge flags after freeze
=====================================================================

Three RTL changes after freeze were synthesized at both levels in the working tree with
``make build/igr_lane/counts.json build/igr_top/counts.json THREADS=4``, before and after, and run
on every lane and top bench run, the ECO benches, the FEC unit bench and the model tests. The
plan lists the changes and their reasons under RTL changes after freeze. No layout was rebuilt.

Lane test mode. ``test_mode`` left the lane's ports, its constraints, its pin list and both lane
configurations' [[allow]] entries. The top keeps its own ``test_mode``, which holds the lanes'
reset released through the top's pipeline register.

FEC lock flag. The lane's synthesis record listed ``u_fec.u_buffer.delayed_side[0]`` and
``u_fec.u_forney.out_side[0]`` as removed, unread, while the FEC buffer macro still stored the bit
and kept its two registers in the lock and syndrome stages. The decoder now carries the
loss-of-lock flag alone, and the FEC unit vectors were regenerated from the reference model.

Merge flags. The top configuration listed the 4,320 registers of ``u_record.u_merge`` as retimed,
since r05 had found 418 of them with next states different from the RTL. The synthesis log has no
retiming step, the script asks for none, and the stage record lists every merge register as kept
under its own name (``out_last`` removed, unread). The register policy ``keep`` has stood in the
synthesis script since its first commit. Sign-off's rtl check, run without the retimed entry,
failed the same 418 registers on three netlists:

.. list-table:: rtl check of the top, ``--only rtl``, without the retimed entry
   :header-rows: 1

   * - netlist
     - registers
   * - routed top of r09 (frozen RTL)
     - 418 of 10,695 differ
   * - synthesized netlist of the same RTL, written as an unplaced DEF
     - 418 of 10,695 differ
   * - synthesized with ``-provable``, as an unplaced DEF
     - 418 of 10,695 differ
   * - synthesized with the flags packed, as an unplaced DEF
     - all proved, 6 of 6 items pass

The 418 are the 24 first and last flags of the lanes' line buffers and the registers whose next
state depends on them (candidates, bounds, ``owner_q``, ``out_first``). The change therefore lay
in how the flags are declared, not in synthesis or layout. Declared as one packed word per lane
(``logic [DEPTH-1:0] buf_first [LANES]``), with the same indexing, they are proved, and the
retimed entry left both top configurations. The unplaced DEF was written by the layout tool from
the synthesized netlist with no placement, because the check reads the netlist from the
configuration's DEF. On the routed top the check will still find ``u_lane0/scan_in[7:0]``
rewired by the scan chains, which the pending list keeps as a tool row.

.. list-table:: Synthesis, before and after
   :header-rows: 1

   * - level
     - cells
     - flops
     - cell area
     - SLVT
     - estimated slack
   * - lane, before
     - 75,332
     - 15,923
     - 14,579.0 um2
     - 10.2%
     - +7 ps
   * - lane, after
     - 75,384
     - 15,921
     - 14,588.0 um2
     - 8.0%
     - +1 ps
   * - top, before
     - 39,212
     - 10,699
     - 12,579.6 um2
     - 2.3%
     - -35 ps
   * - top, after the test mode change alone
     - 39,343
     - 10,699
     - 12,591.2 um2
     - 2.8%
     - not recorded
   * - top, after
     - 38,955
     - 10,699
     - 12,572.4 um2
     - 2.3%
     - -4 ps

The lane loses its two lock flag registers. Its cell count rises by 52 because any change of the
text draws the cells anew: the top's logic did not change with the test mode port, yet its count
moved by 131. The counts stay within the outlines fixed at freeze.

Benches and proofs. All nine lane runs and seven top runs pass in Verilator (136 codeword cycles,
FEC latency 176 cycles), as do the ECO lane and top benches (``make eco-bench eco-top-bench``), the
FEC unit bench and the model tests. The patched ECO copy applies without fuzz. ``make equiv-synth``
proves both synthesized netlists equal to the RTL (lane 41 s, top 17 s), the lane with only
``scan_en`` held. Sign-off's design, bench and coverage checks pass at both levels
(``--only design,bench`` and ``--only coverage``).

Not run: the layouts of either level, the rest of sign-off (mutants and lock among it), scan
shift, gate-level simulation, the floorplan check on a placed lane and the equivalence proofs of
the routed netlists. Both levels
need their layouts rebuilt from this RTL, lane first, and the ECO revision after them.
