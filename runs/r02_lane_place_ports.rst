===============================================
r02: first lane placement and the port budgets
===============================================

The lane was placed at full size (85,290 cells after scan swap and repair, 62.4% of the rows,
die 160.9 um square) from the lane RTL of commit 4fe9501 and the constraints then in the flow.
Timing at the slow corner with placement wires and an ideal clock missed by 151 ps.

::

    Startpoint: cap_ready (input port clocked by clk_core)
    Endpoint: u_capture.queue_full$_SDFF_PP0_
                                -150.9   slack (VIOLATED)
    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: u_regs.counter[0][31]$_SDFF_PP0_
                                -146.1   slack (VIOLATED)
    Startpoint: u_capture.queue_final[2]$_SDFFE_PP0P_
    Endpoint: u_capture.resolved_status[1]$_DFFE_PP_
                                -142.7   slack (VIOLATED)

Cause. The constraints gave every input from the top 70% of the period outside the lane, on
the assumption that the lane registers each of them at the port. Two inputs are used
unregistered by design. ``cap_ready`` must act in its own cycle, since a line is taken at the
edge where ``cap_valid`` and ``cap_ready`` are both high and the next line follows right after.
``rst_core_n`` comes from the top's reset pipeline register and spreads to every flop. With
207 ps left inside, neither fits. The third path is 20 levels of status resolution in the
capture unit.

Fix. The top drives ``cap_ready`` from a register of its merge and places each reset
pipeline register beside its partition's reset pin, so their outside shares are short:
``cap_ready`` 250 ps and ``rst_core_n`` 150 ps (commit 90fe2dc, with the reasons in the lane
constraints and the interface tables). The placer's repair then closed the status path too.

.. list-table::
   :header-rows: 1

   * - run
     - WNS
     - TNS
     - hold
     - cells
     - SLVT
   * - before
     - -150.9 ps
     - -419 ns
     - +3.5 ps
     - 85,290
     - 7.3%
   * - after the budget change
     - +16.5 ps
     - 0
     - +6.4 ps
     - 84,574
     - 5.4%

The status path is still deep and relies on repair. Its RTL is being split into more stages,
which is recorded in the next run that includes it.
