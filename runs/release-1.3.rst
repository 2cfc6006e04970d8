Release 1.3
===========

Release 1.3 is commit ``797ed47`` (tag ``release-1.3``): the base of release
1.2 with spare cells in its base layers, and the first metal-only ECO on
them, which holds ``trig_pulse`` until the ack command (interface
specification, Trigger output). The block handed to chip integration is the
ECO'd layout. The commit was cloned into an empty folder with an empty build
folder linked, and built and judged by one call::

    make signoff SIGNOFF_RECORD=--record

It started at 17:36:59 UTC and ended at 18:50:10 UTC (73 min 12 s wall
time) with exit status 0. It synthesized the RTL, laid out the base to its
filled GDS, built its views, applied the ECO patches to copies, synthesized
the patched RTL, ran the ECO stage on the base's routed database and the
ECO's final stage, built the ECO'd block's views, and ran the sign-off
command four times, the base's pair beside the ECO's (seven threads each).
It then ran the own checks with their bad inputs, the mutant proofs, the
FFT stage bench, the unit benches and their mutants, the ECO hold gap, the
worst paths, the integration figures, the census, the IR drop at the chip
feed, the TopMetal2 check, the TopMetal1 budget, the corrected power, the
rail stubs, the spare check, the tests of the held trigger, and on the ECO'd
block the four-state run, scan, views, flow results, clock targets, census,
IR drop at the chip feed and corrected power.

The rows of ``runs/signoff.csv`` of all four configurations were renewed
beforehand on the same layouts (commit ``797ed47``, ``signoff run --record
--only bench,size,placement,routing,slack,power,exceptions,constrained``).
The routed DEFs of base and ECO in this run equal, byte for byte, those on
which the rows were recorded, and the working runs of this call wrote the
same figures again (``runs/signoff.csv`` was unchanged after it).

Verdicts
--------

::

    signoff run signoff/psm-fill.toml -j 7 --record --out build/signoff/psm-fill
    OPEN  drc          3 of 4 items passed, 2175 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: ...]
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN psm-fill (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

    signoff run signoff/psm.toml --release -j 7 --out build/signoff/psm-release
    PASS  mutants      2 of 2 items passed, 894 s
    PASS  drc          3 of 3 items passed, 994 s
    PASS  lvs          13 of 13 items passed, 998 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS psm: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/psm-eco-fill.toml -j 7 --record --out build/signoff/psm-eco-fill
    PASS  frozen       7 of 7 items passed, 194 s
    OPEN  drc          3 of 4 items passed, 2230 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: ...]
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF OPEN psm-eco-fill (not signed off): 30 passed; open: drc; not applicable: levels, faults, record

    signoff run signoff/psm-eco.toml --release -j 7 --out build/signoff/psm-eco-release
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 177 s
    PASS  mutants      2 of 2 items passed, 920 s
    PASS  drc          3 of 3 items passed, 1045 s
    PASS  lvs          13 of 13 items passed, 1049 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS psm-eco: 32 passed; not applicable: levels, faults

Both blocks are signed off at release bars. The one open item of each
working run is TM2.c, the chip's minimum global TopMetal2 density (design
review row 18), which stands in ``signoff/pending`` under ``psm-fill`` and
``psm-eco-fill``; no other row is listed. The ECO'd block's goals include no
cell added or removed and at most nine nets routed again, and ``frozen``
found 0 cells added, removed, resized or moved and 9 nets rerouted.

Own checks, benches and proofs in the same call::

    check-xprop, check-xprop-gates: PASS no control output unknown in 20000 clk cycles, 12288 words read out
    check-scan: PASS 9 chains shift their full length                 (base and ECO'd netlists)
    check-flow-results: PASS capacitance, worst-endpoint slack and every stage margin hold in one run
        capacitance -0.68%; largest global-route slack gap -0.177 ns of 0.293 ns, 0 outside
    check-flow-results (ECO'd block): PASS, -0.71%, -0.177 ns, ECO route stage +1.170 ns of 0
    check-clock-targets: PASS clock skew and insertion delay meet the plan at both corners (base and ECO'd)
    check-views-models: PASS every port within 10 ps; largest difference slow -3.7 ps, typ -3.0 ps, fast -3.3 ps
    (every bad-input case failed as it must, the ECO's broken stage chain among them)
    UNIT PASS: 4 stages, 12239 steps, 18848 compares              (fft-unit; the four-state run too)
    masks, sweep, ring image, readout and ring benches: PASS; mutants 19, 20, 90, 107, 108: each bench fails on its mutant
    mutant 2: PASS equivalent at the ports of psm, scope block     (9 s in the checker)
    mutant 15: PASS equivalent at the ports of psm, scope word0    (13 s)
    sign-off worst hold slack 0.0551 ns (func and shift), stated margin 0.050 ns: met
    census: PASS (base and ECO'd block, 36,874 placed cells equal to sign-off's)
    ir-feed: PASS power, PASS ir (0.0769%, 0.923 mV), base and ECO'd block
    check-top-metal2: PASS no TopMetal2 in the block; the chip straps give 29.7% over it
    TopMetal1 density: 27.72%, global minimum 25%, headroom 2.72 points
    sram_power: PASS corrected power 66.173 mW is within 70.0 mW (sign-off 54.457 mW; ECO'd 54.458 mW)
    rail stubs: PASS no rail is fed from one end over more than half the strap pitch of its net
    spares: PASS 58 groups complete, largest register-to-group distance 206.9 um of 250 um
    eco-trigger-tests: six bench tests and the trigger unit bench PASS on the patched RTL, FAIL on the release 1.2 RTL

A CI run (``.ci/run``) on a clean clone of the same commit with an empty
``HOME`` passed 39 of 39 steps in 13 min 10 s after this call.

Release 1.2 against 1.3
-----------------------

Both release 1.3 columns come from this call. The base and the ECO'd block
differ only in the nine rerouted nets and the four spares that the ECO took.

==========================================  ============  ============  ============
Figure                                      Release 1.2   1.3 base      1.3 ECO'd
==========================================  ============  ============  ============
placed cells (sign-off)                     35,995        36,874        36,874
spare cells and ties                        0             928           928 (4 used)
synthesized cells                           30,841        30,841        30,483
cell area                                   622,847 um2   632,915 um2   632,915 um2
setup slack, func and shift, slow           +1.133,       +1.150,       +1.150,
                                            +8.96 ns      +8.98 ns      +8.98 ns
hold slack, func and shift, fast            +0.061,       +0.055,       +0.055,
                                            +0.066 ns     +0.055 ns     +0.055 ns
power, sign-off check                       54.96 mW      54.46 mW      54.46 mW
power, SRAM edges as wired                  66.68 mW      66.17 mW      66.17 mW
IR drop, pins and chip feed                 0.099%,       0.075%,       0.075%,
                                            0.100%        0.077%        0.077%
``clk`` skew, sign-off                      0.251 ns      0.237 ns      0.237 ns
``clk`` insertion, routed, slow             1.63 to       1.58 to       1.58 to
                                            1.88 ns       1.85 ns       1.85 ns
global-route slack gap, flow results        0.258 ns      0.177 ns      0.177 ns
mutants, all and control                    26/30, 17/20  26/30, 17/20  27/30, 17/20
coverage, lines and branches                100%, 99.6%   100%, 99.6%   100%, 99.6%
DRC, working run and release run            1,953, 893 s  2,175, 994 s  2,230, 1,045 s
``make signoff`` wall time                  57 min 1 s    73 min 12 s (both)
==========================================  ============  ============  ============

Release 1.3 keeps every target of release 1.2. Setup and power are a little
better and hold 6 ps lower, still above the 0.05 ns kept at sign-off. The
spares are 928 cells (2.5% of the placed cells), and the cell area grew by
10,068 um2 in all. The ECO'd block's mutant
draw is of the patched sources: its survivors in the draw of all lines are
3 (``rtl/psm_ingest.sv:154``), 16 (``rtl/psm_hist_clear.sv:25``) and 20, the
first two the same faults as the base's 2 and 15, whose proofs ran on the
base RTL only; ``psm_ingest`` and ``psm_hist_clear`` are not touched by the
patch.

What changed in this session before the call
--------------------------------------------

* The flow results' global-route slack gap, -0.404 ns on the first layout
  with spares, was traced to the global router's detours round the 256-deep
  delay line; Metal2 and Metal3 adjustments of 0.4 and 0.25 closed it
  (``runs/layout.rst``, Global-route slack correlation, release 1.3). The
  ``flow-results-slack-gap`` row left ``signoff/pending``.
* Sign-off hold fell to 0.045 ns at input ports on that layout; the ECO
  stage's hold margin went from 0.06 to 0.08 ns (``runs/layout.rst``, Hold
  at the input ports, release 1.3).
* The ECO'd block's views were built from a database held old by make, so a
  new ECO layout would have left them stale; the rule now follows the ECO's
  final database. The flow results, clock targets, census and IR drop at
  the chip feed now also run on the ECO'd database.

Not run or not checked
----------------------

- The sign-off power check prices the SRAMs' select states as independent
  pins; the corrected figure rests on ``flow/sram_power.py`` and the
  macros' Liberty, and the IR drop was computed at the uncorrected power.
- The spare check was run on the base only. On the ECO'd block group
  ``spare_g50`` is no longer complete, and no check measures the distance
  to the nearest complete group there.
- The six tests of the held trigger are a second bench, which the sign-off
  bench check does not count (``make eco-trigger-tests`` runs them).
- The stage-to-sign-off hold gap at input ports (27 ps) is covered by a
  margin, not removed. The flow's clock trunk delay at the fast corner,
  about half of sign-off's, was not traced.
- Releases 1.0 to 1.2 were not rebuilt in this session. Their commits are
  unchanged.
- Glitch power is in no figure, since the activity comes from a run without
  cell delays.
