Release 2.0
===========

Release 2.0 is commit ``368320a``: the block laid out again in every layer,
closed at 122.88 MHz and signed off at both speed grades, 102.4 MHz
(``signoff/psm.toml``) and 122.88 MHz (``signoff/psm-122mhz.toml``), with the
held trigger of release 1.3 in the RTL. The commit was cloned into an empty
folder with an empty build folder linked, and built and judged by one call::

    make signoff

It started at 00:09:18 UTC and ended at 01:05:59 UTC on 2026-12-25 (56 min
41 s wall time) with exit status 0. It synthesized the RTL at 122.88 MHz,
laid out the block to its filled GDS, built its views, and ran the sign-off
command three times side by side (five threads each): the working run with
the density rules and the release runs of both grades. It then ran the own
checks with their bad inputs, the mutant proofs, the FFT stage bench, the
unit benches and their mutants, the tests of the held trigger at both
grades and on release 1.2's pulse, the post-route hold gap, the worst paths
of both grades, the integration figures, the census, the IR drop at the
chip feed at both grades' power, the TopMetal2 check, the TopMetal1 budget,
the corrected power at 70 and 84 mW, the rail stubs and the spare check.

The rows of ``runs/signoff.csv`` of the three configurations were renewed
beforehand on the layout of ``73f297c`` (``signoff run signoff/psm.toml
--record --only bench,size,placement,routing,slack,power,exceptions,constrained``,
``signoff run signoff/psm-122mhz.toml --record`` and ``signoff run
signoff/psm-fill.toml --record``), and committed as ``368320a``. No stage
script or setting changed between the two commits. The routed DEF and the
synthesized netlist of this call equal, byte for byte, those on which the
rows were recorded, and both release runs passed their ``record`` check.

Verdicts
--------

::

    signoff run signoff/psm-fill.toml -j 5 --out build/signoff/psm-fill
    OPEN  drc          3 of 4 items passed, 2384 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: ...]
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN psm-fill (not signed off): 30 passed; open: drc; not applicable: frozen, levels, faults

    signoff run signoff/psm.toml --release -j 5 --out build/signoff/psm-release
    PASS  drc          3 of 3 items passed, 1235 s
    PASS  mutants      2 of 2 items passed, 1354 s
    PASS  lvs          13 of 13 items passed, 1466 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS psm: 31 passed; not applicable: frozen, levels, faults

    signoff run signoff/psm-122mhz.toml --release -j 5 --out build/signoff/psm-122mhz-release
    PASS  drc          3 of 3 items passed, 1274 s
    PASS  mutants      2 of 2 items passed, 1380 s
    PASS  lvs          13 of 13 items passed, 1476 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS psm-122mhz: 31 passed; not applicable: frozen, levels, faults

The block is signed off at release bars at both grades. The one open item of
the working run is TM2.c, the chip's minimum global TopMetal2 density (design
review row 18), which stands in ``signoff/pending`` under ``psm-fill``; no
other row is listed. The density rules ran once, on the GDS that both grades
share.

Own checks, benches and proofs in the same call::

    check-xprop, check-xprop-gates: PASS no control output unknown in 20000 clk cycles, 12288 words read out
    check-scan: PASS 9 chains shift their full length
    check-flow-results: PASS capacitance and worst-endpoint slack hold in one run, and every stage margin
        but the listed misses (placement -0.330 of 0.651 ns)
    check-clock-targets: PASS clock skew, insertion delay and scheduled skew meet the plan at both corners
    check-views-models: PASS every port within 10 ps; largest difference slow -4.6 ps, typ -3.9 ps, fast -3.3 ps
    (every bad-input case failed as it must, check-flow-results-bad-listed and check-clock-targets-bad-group among them)
    UNIT PASS: 4 stages, 12239 steps, 18848 compares              (fft-unit; the four-state run too)
    masks, sweep, ring image and readout benches: PASS; mutants 20, 90, 107, 108, mask3_gate: each bench fails on its mutant
    mutant 3: PASS equivalent at the ports of psm, scope block     (6 s in the checker)
    mutant 16: PASS equivalent at the ports of psm, scope word0    (15 s)
    trigger tests: 12 bench runs (6 tests at 9.765625 and 8.138021 ns) and the unit bench PASS on the RTL,
        all 13 FAIL on release 1.2's pulse
    sign-off worst hold slack 0.0724 ns (func and shift), stated margin 0.050 ns: met;
        post-route stage within +9.4 ps of sign-off on its 200 worst hold endpoints
    census: PASS, 36,581 placed cells equal to sign-off's
    ir-feed: PASS power, PASS ir (0.1165%, 1.398 mV at 54.47 mW)
    ir-feed-122mhz: PASS power, PASS ir (0.1395%, 1.674 mV at 65.23 mW)
    check-top-metal2: PASS no TopMetal2 in the block; the chip straps give 29.7% over it
    TopMetal1 density: 27.72%, global minimum 25%, headroom 2.72 points
    sram_power: PASS corrected power 66.185 mW is within 70.0 mW (sign-off 54.470 mW)
    sram_power: PASS corrected power 79.351 mW is within 84.0 mW (sign-off 65.227 mW)
    rail stubs: PASS no rail is fed from one end over more than half the strap pitch of its net
    spares: PASS 64 groups complete, largest register-to-group distance 222.2 um of 250 um;
        261 registers under 1.0 ns at 122.88 MHz, 55 beyond a one-gate fix's reach, none under 0.3 ns

The worst setup paths, from the release runs (slow corner, func)::

    122.88 MHz
      0.411  u_fft.u_rotator4.data_sum[4] -> u_fft.u_rotator4.out_im[12]  (37 stages)
      0.446  u_ingest.u_ovl.g_512.u_sram -> u_ingest.point_data[13]   (A_DOUT 6.963 ns)
    102.4 MHz
      1.990  u_fft.u_rotator4.data_sum[4] -> u_fft.u_rotator4.out_im[12]
    hold, both grades
      0.072  u_window.held1_re[5] -> u_hist.g_read[2].word[0]/SCD    (a bank's first scan input)

A CI run (``.ci/run``) on a clean clone of the same commit with an empty
``HOME`` passed 36 of 36 steps in 11 min 9 s after this call, the early
sign-off of both grades on the placed design and the function checks at both
grades among them.

Release 1.3 against 2.0
-----------------------

Release 1.3's figures are from its release run (runs/release-1.3.rst, the
base; at 122.88 MHz, the STA of run ``grade-sta-1.3``). Release 2.0's are
from this call.

==========================================  ==============  ==============  ==============
Figure                                      1.3 at          2.0 at          2.0 at
                                            102.4 MHz       102.4 MHz       122.88 MHz
==========================================  ==============  ==============  ==============
placed cells (sign-off)                     36,874          36,581          36,581
spare cells and ties                        928             1,024           1,024
synthesized cells                           30,841          30,563          30,563
cell area                                   632,915 um2     630,740 um2     630,740 um2
setup slack, func, slow                     +1.150 ns       +1.990 ns       +0.411 ns
                                            (-0.43 ns at
                                            122.88 MHz)
setup slack, shift, slow                    +8.98 ns        +8.88 ns        +7.26 ns
hold slack, func and shift, fast            +0.055 ns       +0.072 ns       +0.072 ns
power, sign-off check                       54.46 mW        54.47 mW        65.23 mW
power, SRAM edges as wired                  66.17 mW        66.19 mW        79.35 mW
IR drop, pins and chip feed                 0.075%,         0.115%,         0.138%,
                                            0.077%          0.117%          0.140%
``clk`` skew outside the scheduled groups,  268 ps          255 ps          255 ps
flow's routed tree at slow
``clk`` insertion, models at slow           1.54 to         1.47 to 2.57 ns (one model set)
                                            1.80 ns
scheduled skew, bank reads after            none            0.90 to 1.03 ns at slow, 0.39 to
``A_CLK``                                                   0.46 ns at fast
port skew, sign-off                         not read        0.232 ns        0.232 ns
global-route slack gap, flow results        0.177 ns        -0.085 ns (at 122.88 MHz, the
                                                            grade closed for)
stage margins, flow results                 all met         placement missed (listed), tree,
                                                            global route and later met
mutants, all and control                    26/30, 17/20    27/30, 17/20    27/30, 17/20
coverage, lines and branches                100%, 99.6%     100%, 99.6%     100%, 99.6%
DRC, release run                            994 s           1,235 s         1,274 s
``make signoff`` wall time                  73 min 12 s     56 min 41 s (one layout, both
                                            (base and ECO)  grades)
==========================================  ==============  ==============  ==============

The 102.4 MHz grade gains 0.84 ns of setup, because the layout is closed at
the faster clock, and keeps its power. Hold is 17 ps higher (0.072 against
0.055 ns), and the post-route stage now reads it within 9.4 ps of sign-off
(runs/layout.rst, Port reference pick). The IR drop is higher than release
1.3's at about the same power (0.115% against 0.075% over the pins at
102.4 MHz); the cause was not traced, and it stays near a tenth of the
block's 1% share. The block is 293 cells smaller, with 96 more spare cells
(64 groups against 58).

What changed in this session before the call
--------------------------------------------

* The port reference register is picked once each stage has its wires
  (``e378c3f``; runs/layout.rst, Port reference pick). That was the cause of
  release 1.3's 27 ps hold gap at the input ports and its "half" trunk delay.
* The bank reads' scheduled skew, the stitch of each bank's read registers
  as one run, and the spare reach at the grade (``32aea93``).
* The ECO's machinery left main, the held trigger's tests run at both grades,
  and ``make signoff`` signs off one layout at both grades (``a5bf72b``).
* The masks bench drives the ack; the new mutant draw's survivors are killed
  or proved (``d2bcc62``, ``01bdd75``).
* The tree and global-route margins were missed; the SRAMs' read clocks
  moved up the tree, the port gate's clock was scheduled and the port flops
  placed at their port buffers (``73f297c``; runs/speed-grade.rst). The
  placement margin stays a listed miss of the flow results check.
* A second review of that clock schedule (design review rows 38 to 43).

Not run or not checked
----------------------

- The placement stage's setup margin at 122.88 MHz is missed (listed); the
  check fails if it is ever met, so the listing cannot go stale.
- No simulation spoils a same-edge read and write of an SRAM word, which the
  macros' datasheet leaves unresolved and the histogram's merge drops
  (review row 38).
- The read clocks of banks 4 and 5 share a tree buffer, with 0.21 ns of slew
  at slow and 0.13 ns at typical; sign-off's clock slew check passed, and the
  flow does not report it (review row 39).
- The sign-off power check prices the SRAMs' select states as independent
  pins; the corrected figures rest on ``flow/sram_power.py``, and the IR drop
  was computed at the uncorrected power.
- The six tests of the held trigger are a second bench, which the sign-off
  bench check does not count (``make trigger-tests`` runs them).
- The timing models are written from the 102.4 MHz constraints; those from
  the 122.88 MHz constraints were compared once on the release layout, and
  differ only in ``minimum_period`` (doc/integration.rst).
- Releases 1.0 to 1.3 were not rebuilt in this session. Their commits are
  unchanged.
- Glitch power is in no figure, since the activity comes from a run without
  cell delays.
