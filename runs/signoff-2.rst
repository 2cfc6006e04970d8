Second full sign-off, after closure and the frozen outline
==========================================================

Run ``full2`` of the sign-off command, on the layout of commit ``833f113``
(the outline sized from the placed cell area, after the closure runs of
``runs/layout.rst``). It was the first run with the testbench, so it also
ran the bench, gate simulation, coverage, mutants, power and IR drop. It was
stopped during DRC, after LVS had passed, because the layout had by then
been rebuilt with the fix below; the DRC of this layout was not judged.

Of the checks that finished, all passed but one:

=============================================  ==============================
Check                                          Result
=============================================  ==============================
bench, gatesim, coverage, mutants              pass
equiv, rtl                                     pass (scan held inactive)
slack, clocks, sdc, constrained, exceptions    pass
power, ir                                      pass
placement, macros, grid, routing, antenna      pass
lvs                                            pass
electrical                                     fail: SRAM enable slew
=============================================  ==============================

Lines from the report::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_fft.u_dly64.g_256.u_sram/B_MEN 0.8587 ns (at most 0.5952)
    fail slew/shift/slow_1p08V_125C: 2 pins over; worst u_fft.u_dly64.g_256.u_sram/B_MEN 0.8587 ns (at most 0.5952)

Diagnosis. The memory enables of ``u_dly64`` depend only on ``scan_mode``
(the delay line reads and writes on every cycle that its clock gate
passes). Both modes hold ``scan_mode`` constant by case analysis, so the
timer gave the net no slew and design-rule repair left an ``sg13g2_inv_1``
driving 370 um of wire. The sign-off command judges the slew of such a net
as if it switched.

Fix. The placement and global-route repair steps now run repair_design
with the functional mode's case analysis on ``scan_mode`` and ``scan_en``
lifted (``repair_design_all_nets`` in ``flow/common.tcl``). On the rebuilt
layout the slack, electrical, clocks and parasitics checks pass:

=========================  ============  ============
Figure                     full2         after fix
=========================  ============  ============
u_dly64 MEN slew, slow     0.859 ns      within limit
setup slack, slow          +1.07 ns      +1.082 ns
hold slack, fast           +0.069 ns     +0.077 ns
=========================  ============  ============
