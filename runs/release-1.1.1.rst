Release 1.1.1
=============

Release 1.1.1 is commit ``4f21793`` (tag ``release-1.1.1``). It was cloned
into an empty folder with an empty build folder linked, and built and
judged by one call::

    make signoff SIGNOFF_RECORD=--record

It started at 00:09:08 UTC and ended at 01:07:06 UTC (57 min 58 s wall
time) with exit status 0. It synthesized the RTL, ran the layout through
the ECO stage to the filled GDS, built the views, ran the sign-off command
twice, and then ran the own checks, the mutant proofs, the ECO hold gap,
the worst paths, the integration figures, the census, the IR drop at the
chip feed, the TopMetal2 check and the TopMetal1 budget.

The RTL, the outline, the layout and the fill are those of release 1.1. A
clean checkout of ``release-1.1`` (``2fb6d9a``), built through the layout
on the same machine by ``make synth layout`` (2 min 36 s), gave the same
routed DEF and the same GDS byte for byte as this run. The built views
equal the committed ``views/``.

Verdicts
--------

The working run judges every check and the kit's density rules on the
filled GDS (``signoff/psm-fill.toml``). The release run holds the block to
the release bars at block level (``signoff/psm.toml``)::

    signoff run signoff/psm-fill.toml -j 8 --record --out build/signoff/psm-fill
    OPEN  drc          3 of 4 items passed, 1926 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1392.96, 933.66) in psm [open: the kit's minimum global TopMetal2 density (25%) is a rule over the whole chip, ...]
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN psm-fill (not signed off): 29 passed; open: drc; not applicable: frozen, levels, faults, record

    signoff run signoff/psm.toml --release -j 8 --out build/signoff/psm-release
    PASS  drc          3 of 3 items passed, 869 s
    PASS  lvs          13 of 13 items passed, 872 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS psm: 31 passed; not applicable: frozen, levels, faults

Release 1.1.1 is signed off at release bars. The one open item of the
working run is TM2.c, the minimum global TopMetal2 density. The
specification gives TopMetal2 to the chip's supply straps, so the rule can
be met only in the chip, by its straps and fill (design review row 18). It
stands in ``signoff/pending`` under ``psm-fill``, which no run of ``psm``
reads. ``runs/signoff.csv`` now holds the working run's figures under
``psm-fill``, next to the ``psm`` rows of release 1.1 that the release run
compared against. Both sets are equal.

Own checks and proofs in the same call::

    check-xprop: PASS no control output unknown in 20000 clk cycles, 12288 words read out
    check-xprop-gates: PASS no control output unknown in 20000 clk cycles, 12288 words read out
    check-scan: PASS 9 chains shift their full length
    check-flow-results: PASS capacitance, worst-endpoint slack and every stage margin hold in one run
    check-clock-targets: PASS clock skew and insertion delay meet the plan at both corners
    check-views-models: PASS every port within 10 ps; largest difference slow -3.9 ps, typ -3.2 ps, fast -2.8 ps
    (all nine bad-input cases failed as they must)
    mutant 2: PASS equivalent at the ports of psm, scope block
    mutant 15: PASS equivalent at the ports of psm, scope word0
    mutant 90: PASS equivalent at the ports of psm, scope block
    mutant bad: PASS the checker reports the difference, trace .../mutants/bad/trace.vcd
    eco-hold-gap: sign-off worst hold slack 0.0585 ns (func) and 0.0601 ns (shift), stated margin 0.050 ns: met
    census: PASS
    ir-feed: PASS power, PASS ir (VDD 0.12658 %, 1.52 mV)
    check-top-metal2: PASS no TopMetal2 in the block; the chip straps give 29.7% over it
    check-top-metal2-bad: PASS the check failed as it must: the chip straps give 9.9% TopMetal2 over the block, outside 25 to 70%
    TopMetal1 density: 27.80%, global minimum 25%, headroom 2.80 points, 145700 um2

Release 1.1 against 1.1.1
-------------------------

Both columns come from the release calls of ``make signoff``
(``runs/release-1.1.rst`` and this one).

==========================================  ===================  ===================
Figure                                      Release 1.1          Release 1.1.1
==========================================  ===================  ===================
working run                                 ``psm``, OPEN        ``psm-fill``, OPEN
                                            (TM2.c)              (TM2.c)
release run                                 ``psm``, FAIL        ``psm``, PASS
                                            (TM2.c)
``make signoff`` exit status                2                    0
``make signoff`` wall time                  64 min 58 s          57 min 58 s
DRC, working run                            2,147 s, with        1,926 s, with
                                            density rules        density rules
DRC, release run (no extra rules)           1,304 s, with        869 s, without
                                            density rules        density rules
mutants, all draws                          28 of 30             28 of 30
mutants, control logic                      19 of 20             19 of 20
survivors 2, 15, 90                         not proved           proved equivalent
                                                                 at the ports
bench, twelve runs (simulation time)        not recorded         2.37 s
mutant proofs, three and the bad input      none                 169 s in the
                                                                 checker
placed cells                                36,270               36,270
setup slack, func, slow                     +1.162 ns            +1.162 ns
hold slack, func and shift, fast            +0.058, +0.060 ns    +0.058, +0.060 ns
power (workload, typical)                   83.22 mW             83.22 mW
IR drop on VDD, pins and chip feed          0.126%, 0.127%       0.126%, 0.127%
==========================================  ===================  ===================

The bench and the RTL did not change, so the mutant draw and its verdicts
did not either. ``signoff run signoff/psm.toml --only mutants -j 4`` on
these sources (run ``mut-before``, before the proofs were added) took
111 s. The bench time is the sum of the twelve runs' simulation wall times
in the working run's bench check. The proofs are the four runs of ``make
mutant-proofs mutant-proofs-bad`` in this call (51, 51, 52 and 15 s in the
checker, after a synthesis of each mutant).
The sign-off command still lists mutants 2, 15 and 90 as survivors, since
it cannot read the proofs (``runs/verification.rst``).

The DRC times differ by where the density deck runs. Release 1.1 ran it in
both runs; release 1.1.1 runs it only in the working run. The working run's
DRC also took 221 s less than in release 1.1, with the same deck and GDS,
so the two working figures show the spread between runs on this machine.

Not run or not checked
----------------------

- The sign-off command's RTL check passed with a note that 539 of 20,744
  compare points rest on 20,000 random cycles rather than a proof.
- The SRAMs are black boxes in LVS, in DRC and in the mutant proofs. The
  proof of mutant 15 rests on three properties of the bank macro that were
  read from the kit's behavioural model, not proved.
- Release 1.0 was rebuilt through the layout and judged by the power and IR
  checks only (run ``r10-ir`` in ``runs/power.rst``). Its full sign-off was
  not run again.
- The chip grid of the IR figure and of the TopMetal2 figure is assumed,
  and the views were not used in a chip-level place and route.
