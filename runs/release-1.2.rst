Release 1.2
===========

Release 1.2 is commit ``97873b4`` (tag ``release-1.2``), the power recovery
of release 1.1.1. It was cloned into an empty folder with an empty build
folder linked, and built and judged by one call::

    make signoff SIGNOFF_RECORD=--record

It started at 06:59:03 UTC and ended at 07:56:04 UTC (57 min 1 s wall
time) with exit status 0. It synthesized the RTL, ran the layout through
the ECO stage to the filled GDS, built the views, ran the sign-off command
twice, and then ran the own checks, the FFT stage bench, the unit benches
and their mutants, the mutant proofs, the ECO hold gap, the worst paths,
the integration figures, the census, the IR drop at the chip feed, the
TopMetal2 check, the TopMetal1 budget, the corrected power and the rail
stub check. A CI run (``.ci/run``) on a clean clone of the later commit
``1f27101`` with an empty ``HOME`` passed 29 of 29 steps in 497 s beside it.

The routed DEF and the GDS of this run equal, byte for byte, those of the
layout on which the ``psm`` rows of ``runs/signoff.csv`` were recorded
beforehand (``signoff run signoff/psm.toml --record``, ``SIGNOFF PASS``, 30
passed), so the release run compared against rows of the same layout.

Verdicts
--------

::

    signoff run signoff/psm-fill.toml -j 8 --record --out build/signoff/psm-fill
    OPEN  drc          3 of 4 items passed, 1953 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1392.96, 933.66) in psm [open: ...]
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN psm-fill (not signed off): 29 passed; open: drc; not applicable: frozen, levels, faults, record

    signoff run signoff/psm.toml --release -j 8 --out build/signoff/psm-release
    PASS  mutants      2 of 2 items passed, 750 s
    PASS  drc          3 of 3 items passed, 893 s
    PASS  lvs          13 of 13 items passed, 893 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS psm: 31 passed; not applicable: frozen, levels, faults

Release 1.2 is signed off at release bars. The one open item of the working
run is TM2.c, the chip's minimum global TopMetal2 density (design review row
18), which stands in ``signoff/pending`` under ``psm-fill``. The goals now
include power on the workload at most 70 mW and placed cells at most 38,000
(``signoff/psm.toml``).

Own checks, benches and proofs in the same call::

    check-xprop, check-xprop-gates: PASS no control output unknown in 20000 clk cycles, 12288 words read out
    check-scan: PASS 9 chains shift their full length
    check-flow-results: PASS capacitance, worst-endpoint slack and every stage margin hold in one run
    check-clock-targets: PASS clock skew and insertion delay meet the plan at both corners
    check-views-models: PASS every port within 10 ps; largest difference slow -3.8 ps, typ -3.1 ps, fast -2.6 ps
    (all nine bad-input cases failed as they must)
    UNIT PASS: 4 stages, 12239 steps, 18848 compares            (fft-unit, Verilator; the four-state run too)
    UNIT FAIL: SPAN 4 ROTATE 1 ALIGN 3, step 10 at position 5   (fft-unit-bad, as it must)
    masks, sweep, ring image and ring benches: PASS; mutants 19, 20, 107, 108: each bench fails on its mutant
    mutant 2: PASS equivalent at the ports of psm, scope block      (6 s in the checker)
    mutant 15: PASS equivalent at the ports of psm, scope word0     (11 s)
    mutant bad: PASS the checker reports the difference             (25 s)
    mutant bad_ports: PASS the checker reports the difference       (9 s)
    sign-off worst hold slack 0.0609 ns (func) and 0.0656 ns (shift), stated margin 0.050 ns: met
    census: PASS
    ir-feed: PASS power, PASS ir (0.0999%, 1.199 mV)
    check-top-metal2: PASS no TopMetal2 in the block; the chip straps give 29.7% over it
    TopMetal1 density: 27.72%, global minimum 25%, headroom 2.72 points, 141612 um2
    sram_power: PASS corrected power 66.679 mW is within 70.0 mW (sign-off 54.964 mW)
    rail stubs: PASS no rail is fed from one end over more than half the strap pitch of its net

Release 1.1.1 against 1.2
-------------------------

Both columns come from the release calls of ``make signoff``. The power
rows are broken down in ``runs/power.rst``, where the corrected figure is
explained.

==========================================  ===================  ===================
Figure                                      Release 1.1.1        Release 1.2
==========================================  ===================  ===================
power, sign-off check (workload, typical)   83.22 mW             54.96 mW
power, SRAM clocks priced as wired          84.04 mW             66.68 mW
power: SRAM, sign-off                       34.61 mW             23.23 mW
power: registers                            32.05 mW             16.66 mW
power: clock tree                           8.60 mW              5.71 mW
power: combinational                        7.96 mW              9.36 mW
power: ``u_fft``                            52.35 mW             37.85 mW
power: ``u_hist`` (SRAMs at sign-off)       15.91 mW             5.60 mW
power: ``u_ingest``, ``u_readout``          6.65, 1.47 mW        5.40, 0.32 mW
synthesized cells, registers                31,766, 5,865        30,841, 5,187
placed cells                                36,270               35,995
cell area                                   656,140 um2          622,847 um2
clock gates                                 20                   89
clock tree cells (gates and buffers)        1,093                1,290
setup slack, func and shift, slow           +1.162, +8.90 ns     +1.133, +8.96 ns
hold slack, func and shift, fast            +0.058, +0.060 ns    +0.061, +0.066 ns
``clk`` skew and insertion, routed, slow    225 ps, 1.42 to      251 ps, 1.63 to
                                            1.65 ns              1.88 ns
IR drop, pins (worst rail)                  0.126% (``VDD``,     0.099% (``VSS``,
                                            1.51 mV)             1.19 mV)
IR drop, chip feed                          0.127%               0.100%
longest one-sided rail stub, ``VDD``        74.10 um             11.34 um
TopMetal1 density                           27.80%               27.72%
mutants, all draws and control logic        28 of 30, 19 of 20   26 of 30, 17 of 20
survivors                                   2, 15, 90, proved    2, 15 proved; 19, 20,
                                                                 107, 108 killed by
                                                                 unit benches; 90 open
coverage, lines and branches                100%, 99.6%          100%, 99.6%
bench, twelve runs (sign-off figure)        3.20 s               5.23 s
FFT latency, first point to bin 0           539 cycles           535 cycles
DRC, working run and release run            1,926 s, 869 s       1,953 s, 893 s
``make signoff`` wall time                  57 min 58 s          57 min 1 s
==========================================  ===================  ===================

The bench figure is the sign-off command's ``rtl_simulation_s`` of the
working run. The ``clk`` insertion delay grew by about 0.2 ns, because the
word gates of FFT stages 4 to 6 hang behind their stage gates. The skew
stays inside the plan's 400 ps.

What was tried and what was not
-------------------------------

Every fix of the candidate table in ``runs/power.rst`` was made, and of the
pricing of the FFT's remaining registers the three that the estimates
justified: the twiddle table with one register, the rotators without their
half-product register, and the two-port lines without their write data
register. Each went through a trial layout and the power check before it
was committed, with the workload going from 83.22 to 75.59 mW (register
files), 73.80 mW (grouped write bus), 71.06 mW (twiddles and write data),
67.57 mW (rotators) and 54.96 mW by the sign-off check with the new gates
and selects. Stage 3 kept its shift line (0.10 mW in synthesis). Not tried:
the output registers of stages 1, 2, 7 and 8 (0.90 mW, four more steps of
latency), the rotator pre-add register (its glitches would reach the
multipliers), reading the stage 7 and 9 lines two steps ahead (about
0.8 mW, a new access plan) and the stage 8 single-port schedule (up to
1.07 mW).

Not run or not checked
----------------------

- The sign-off power check prices the SRAMs' select states as independent
  pins. The corrected figure rests on ``flow/sram_power.py`` and the macros'
  Liberty, and the IR drop was computed at the uncorrected power.
- Mutant 90 has no proof and no bench that kills it (``runs/verification.rst``).
- Releases 1.0, 1.1 and 1.1.1 were not rebuilt in this session. Their
  commits are unchanged.
- Glitch power is in no figure, since the activity comes from a run
  without cell delays.
