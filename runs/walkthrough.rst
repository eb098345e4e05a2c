=================================================
Walkthrough: the README's commands from a clone
=================================================

Commit 1c60082 was cloned into an empty folder, and the commands of the README's Use section were
run in their order, one at a time, in an ordinary environment without the setup script. The only
addition was ``THREADS=4``, on make's command line or in the environment of ``.ci/run``. Make took
the kit from its default ``$FLOW_HOME/platforms/asap7`` and needed no other variable.

.. list-table:: Commands at commit 1c60082
   :header-rows: 1

   * - command
     - result
     - wall time
   * - ``git clone``
     - worked
     - 0.2 s
   * - ``make THREADS=4``
     - worked, with both levels at GDS, the lane's views, the pictures, and the floorplan and scan
       targets met
     - 1,132 s
   * - ``make signoff``
     - not run, since it starts four whole sign-off runs that take hours (``make -n signoff`` lists
       them). It would have stopped before the first one, because its prerequisite ``eco`` fails
     -
   * - ``make eco THREADS=4``
     - failed at ``eco-arcs`` on the listed port-arc miss, and left the ECO synthesis, the GDS of
       both ECO levels and the ECO thumbnail unbuilt
     - 283 s
   * - ``make handoff``
     - failed with ``No rule to make target 'build/signoff/igr_top/parasitics/SS.spef'``, a file
       that only a whole sign-off run writes
     - 7 s
   * - ``THREADS=4 bash .ci/run``
     - worked, 39 steps passed and none failed, on the layouts that ``make`` had built
     - 1,296 s

The lane's final DEF and the ECO lane's final DEF are byte for byte those of run r16, on 4 threads
where r16 had 8. The top's DEF was not compared with that of a run. CI printed the README's
coverage and mutant figures, and the benches printed ``codeword_cycles 136`` and
``fec_latency_cycles 176``. Its longest part was the top's mutants (1,293 s) beside the flow.

ECO targets
===========

The Makefile sets ``.SECONDARY`` without prerequisites, so make treats every file as intermediate
and builds a missing one only after the phony prerequisites beside it have passed. ``eco`` listed
the ECO files beside the phony benches, ``check-eco`` and ``eco-arcs``. From a clean build the
benches, the ECO layout (which ``check-eco`` needs), its views and ``check-eco`` ran. Then
``eco-arcs`` failed on the miss that signoff/pending lists, and make never reached the ECO
synthesis, the two GDS merges and the thumbnail::

    worst moves: SS 2.74 ps, FF 1.18 ps
    make: *** [eco/eco.mk:93: eco-arcs] Error 1

A second ``make eco`` did the same in 52 s. ``make signoff`` listed ``eco`` as a prerequisite, so the same
miss would have stopped it before any sign-off run, although ``eco-arcs`` is one of its own steps.

The files now stand under a phony target of their own, ``eco-layout``, which ``eco`` and
``make signoff`` take as a prerequisite. The benches and ECO checks remain steps of ``make
signoff``. A missing sign-off parasitics file now stops ``make handoff`` with its reason. The
README's Use section says what each command builds, that ``make eco`` fails at ``eco-arcs`` while
the miss stands, that ``make signoff`` takes hours, that ``make handoff`` follows it, and how
``THREADS`` is set.

.. list-table:: After the fix (commit 8a1e31e), in the same clone
   :header-rows: 1

   * - command
     - result
     - wall time
   * - ``make eco THREADS=4``, with build/eco removed first
     - the ECO synthesis (74,514 cells, as in r16), the edited lane, its views, both ECO GDS files
       and the thumbnail built, then ``eco-arcs`` failed as listed
     - 622 s
   * - ``make handoff``
     - stopped with ``build/signoff/igr_top/parasitics/SS.spef is missing`` and the reason
     - 8 s
   * - ``make final views pictures eco-layout``, the prerequisites of ``make signoff``
     - nothing to do, passed
     - 10 s
   * - ``make four-state``
     - PASS, no unknown control output after reset
     - 5 s
   * - ``make scan-shift``
     - PASS, 8 of 8 lane chains and 9 of 9 top chains
     - 98 s

Figures
=======

The flow's own final figures of this build, against the README's table:

.. list-table::
   :header-rows: 1

   * - figure
     - printed here
     - README
   * - synthesized cells, lane and top (``cell_counts.py``)
     - 74,489 and 38,955
     - 74,489 and 38,955 (r16)
   * - lane cells, final stage
     - 87,279, of them 2,883 tap cells
     - 84,396 placed and routed (r16), the same count without the tap cells
   * - top cells, final stage
     - 58,452
     - 58,321 with taps and fill (r16), and the runs table gives 58,452 for r17
   * - top SLVT share
     - 1.47%
     - 1.8% (r16)
   * - ECO cells added and moved
     - 58 and 15, 73 in all
     - 73 (r16)
   * - flow's final setup, ECO lane and top
     - -4.7 ps and -0.1 ps
     - -4.7 ps and -0.1 ps

The README's figures were left as they are. Its lane cell count does not say that it leaves out the
tap cells, and its top count and SLVT share are those of r16, while the current flow's top is that
of r17.

Not run
=======

No whole sign-off run was made, so ``make signoff``, the views and checks of ``make handoff``, and
flat timing and the clock tree measurement on sign-off's parasitics were not run. The sign-off
groups that CI runs (sources, bench, coverage, mutants and the early checks) ran. Their lock item
was not applicable in this clone, which has no lock folder beside it, so the limits were not
compared with their locked copy here.
