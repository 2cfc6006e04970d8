Release 1.0
===========

Release 1.0 is commit ``114b589``. It was cloned into an empty folder with
an empty build folder linked, and built and judged by one call::

    make signoff SIGNOFF_RECORD=--record

It started at 11:00:57 UTC and ended at 11:43:21 UTC (42 min 24 s wall
time, 6.3 GB peak memory). It synthesized the RTL, ran the layout from
floorplan through the ECO stage to the merged GDS, built the views, ran the
sign-off command twice, and then ran the own checks, the ECO hold gap, the
worst paths, the integration figures, the census and the IR drop at the chip
feed. The routed DEF is byte for byte the one of the rehearsal ``ecoC`` in
``runs/layout.rst``, and the built views equal the committed ``views/``.

Verdicts
--------

::

    signoff run signoff/psm.toml -j 8 --record --out build/signoff/psm
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS psm: 30 passed; not applicable: frozen, levels, faults, record

    signoff run signoff/psm.toml --release -j 8 --out build/signoff/psm-release
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS psm: 31 passed; not applicable: frozen, levels, faults

The first run's DRC took 1,612 s with the main and extra rules (862 rules).
The release run leaves out the extra rules above 10,000 cells, as the
command does at every release, and its DRC took 618 s (590 rules). Both had
0 markers, and LVS was clean in both. ``runs/signoff.csv`` is the file that
the first run wrote.

Own checks in the same call::

    check-xprop: PASS no control output unknown in 20000 clk cycles, 12288 words read out
    check-xprop-gates: PASS no control output unknown in 20000 clk cycles, 12288 words read out
    check-scan: PASS 9 chains shift their full length
    check-flow-results: PASS capacitance, worst-endpoint slack and every stage margin hold in one run
    check-clock-targets: FAIL clk routed slow insertion delay 1476 to 1697 ps outside 1500 to 3000 ps
    check-views-abstract: PASS size, 105 pins, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, 73 TopMetal1 straps as pins, nothing on TopMetal2
    check-views-models: PASS every port within 10 ps; largest difference slow -3.1 ps, typ -2.2 ps, fast -1.9 ps
    check-views-constraints: PASS 2 constraint views read against build/psm/views/psm.v with every object found and every endpoint constrained
    (all nine bad-input cases failed as they must)
    eco-hold-gap: sign-off worst hold slack 0.1494 ns, stated margin 0.050 ns: met (both modes)
    census: PASS; census refuses a dump without u_cfg_cdc.cfg_captured$_DFF_PP0_
    ir-feed: PASS power, PASS ir (VDD 0.10033 %, 1.2 mV; VSS 0.088417 %, 1.06 mV)

``make signoff`` therefore ended with status 2.

The one miss: clock insertion below the plan's range
----------------------------------------------------

The plan bounds the insertion delay of ``clk`` at the slow corner to 1,500
to 3,000 ps. On the routed block its registers see the clock at 1,476 to
1,697 ps (mean 1,611 ps), so the earliest ones come 24 ps under the lower
bound. Skew (221 ps of 400) and every other row pass. Before the change of
the placement estimates the tree of ``full5`` gave 1.55 to 1.72 ns. With the
clock wire now priced at 0.44 ohm/um rather than 2.49, the tree builder
built a faster tree. The plan states a reason only for the upper bound (the
cost of the 5% derate), and a shorter insertion costs the chip nothing. The target and the check were left as they stand for this release, and the
miss is listed here, in the README and in ``signoff/pending`` as a row of the
project's own (``own:check-clock-targets``). The row was added after the
release run, and no release run has been made with it in place. Sign-off's
own clock checks pass.

Figures
-------

==========================================  ================================
Figure                                      Release run
==========================================  ================================
setup slack, func, slow                     +1.093 ns
setup slack, shift, slow                    +8.798 ns
hold slack, func, fast                      +0.149 ns
hold slack, shift, fast                     +0.149 ns
synthesized cells                           31,766
placed cells                                40,426
cell area, utilization                      689,829 um2, 52.3%
die                                         2,785.92 x 1,867.32 um
wire length                                 2,122,446 um, 273,819 vias
power (workload, typical)                   84.84 mW
IR drop, fed over the pins                  0.098% (1.17 mV) on VDD
IR drop, fed at the chip's crossings        0.100% (1.20 mV) on VDD
coverage, lines and branches                100%, 99.6%
mutants                                     28 of 30, 19 of 20
throughput                                  512.0000 cycles a spectrum
==========================================  ================================

Worst paths
-----------

From ``make worst-paths`` on the first run's reports. Times in ns.

Five worst setup paths, func, slow corner:

=======  ===========================  ================================  ==========================================
Slack    Start                        End                               What limits it
=======  ===========================  ================================  ==========================================
+1.093   ``u_hist.u_bank3`` SRAM      ``u_hist.g_read[3].word[0]``      the SRAM's clock to ``A_DOUT``, 7.89 of
                                                                        the 9.77 ns period
+1.113   ``u_hist.u_bank3`` SRAM      ``u_hist.g_read[3].word[2]``      the same, 7.87
+1.115   ``u_hist.u_bank3`` SRAM      ``u_hist.g_read[3].word[1]``      the same, 7.88
+1.119   ``u_hist.u_bank3`` SRAM      ``u_hist.g_read[3].word[4]``      the same, 7.87
+1.125   ``u_hist.u_bank3`` SRAM      ``u_hist.g_read[3].word[3]``      the same, 7.86
=======  ===========================  ================================  ==========================================

The SRAM's clock pin is reached at 1.68 ns and the read register's at
1.58 ns, so the read also loses 0.10 ns of skew. Of the 400 worst setup
endpoints, 192 are the bank reads into ``g_read``; the others are in the
FFT's last stages and the update pipeline of ``u_hist``.

Five worst hold paths, fast corner (the func and shift reports list the same
paths):

=======  ====================================  ====================================  ==============================
Slack    Start                                 End                                   What limits it
=======  ====================================  ====================================  ==============================
+0.149   ``u_fft.u_rotator8.out_re[6]``        ``u_fft.u_stage8.point_pipe[0][5]``   flop to flop, 0.08 ns of skew
                                                                                     against the capture register
+0.150   ``u_fft.u_stage5.g_shift.line[268]``  ``u_fft.u_stage5.g_shift.line[294]``  shift register, 0.10 ns skew
+0.150   ``u_ingest.write_data[17]``           ``u_ingest.write_data[21]``           flop to flop, 0.09 ns skew
+0.150   ``u_fft.u_stage5.g_shift.line[77]``   ``u_fft.u_stage5.g_shift.line[411]``  shift register, 0.09 ns skew
+0.150   ``u_fft.u_stage4.g_shift.line[167]``  ``u_fft.u_stage4.g_shift.line[192]``  shift register, 0.09 ns skew
=======  ====================================  ====================================  ==============================

These are the endpoints that the ECO stage left just above its margin of
0.12 ns; the SRAM data inputs, which bound hold before the stage, now have
more.

With the clock raised by 10% (8.88 ns), the setup slack of the bank reads
would fall by about 0.86 ns (0.89 ns of period, less 0.03 ns of uncertainty)
to about +0.23 ns by this estimate, and every other endpoint has more today.
The first thing to try would be the bank read path itself: clock the six
SRAMs earlier than the read registers (useful skew on the bank clock pins)
rather than 0.10 ns later. The port paths
(``rd_ready`` into the readout, +1.20 ns) come next, and their budgets are
fixed in ns, not in shares of the period.

Not run or not checked
----------------------

- The sign-off command's RTL check passed with a note that 539 of 20,744
  compare points rest on 20,000 random cycles rather than a proof.
- The DRC density rules are not checked by the sign-off command ("density was
  not checked"), and the SRAMs are black boxes in LVS.
- The chip grid of the IR figure is assumed; current density inside the
  block was not checked.
- The views were not used in a chip-level place and route.
