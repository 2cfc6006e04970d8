Release 2.1
===========

Release 2.1 is commit ``183e11c``. It holds two products built from the RTL
of release 2.0 and one synthesized netlist by the same stages: the release
2.0 block, laid out again, and the derivative for the 61.44 Msps chip's slot
(``PRODUCT=compact``). The commit was cloned into an empty folder with an
empty build folder linked, and built and judged by one call::

    make signoff

It started at 05:20:00 UTC and ended at 06:52:16 UTC (92 min 16 s wall
time) with exit status 0. It synthesized the RTL, laid out both products to
their filled GDS, built the views of each, ran the sign-off command five
times, three side by side (each run holds about 9 GB), then on each layout
the own checks and their bad inputs, and once the mutant proofs, the FFT
stage bench, the unit benches and their mutants, the tests of the held
trigger at both grades and the same-word SRAM runs.

==============================================  ========================================
Configuration                                   Verdict
==============================================  ========================================
``signoff/psm.toml --release``                  ``SIGNOFF PASS psm: 31 passed``
``signoff/psm-122mhz.toml --release``           ``SIGNOFF PASS psm-122mhz: 31 passed``
``signoff/psm-fill.toml``                       ``SIGNOFF OPEN``, 30 passed, TM2.c only
``signoff/psm-compact.toml --release``          ``SIGNOFF PASS psm-compact: 31 passed``
``signoff/psm-compact-fill.toml``               ``SIGNOFF OPEN``, 30 passed, TM2.c only
==============================================  ========================================

The ``runs/signoff.csv`` rows of all five configurations were renewed
beforehand on the same layouts (commit ``59ff978``, ``signoff run --record
--only bench,size,placement,routing,slack,power,exceptions,constrained``),
and the three release runs passed their ``record`` check (16 of 16). The
final DEFs of this call equal, byte for byte, those of the recorded runs.

Lines from the call's log::

    check-flow-results: PASS ... every stage margin but the listed misses (placement 0.550 of 0.651 ns)
    check-flow-results: PASS ... (placement 0.540 of 0.651 ns)                  (derivative)
    check-clock-targets: PASS clock skew, insertion delay and scheduled skew meet the plan at both corners
    check-scan: PASS 9 chains shift their full length                           (both products)
    check-views-models: PASS every port within 10 ps; largest difference slow -5.2 ps (block), +3.3 ps (derivative)
    PASS target check refuses a die 10 um too tall for the slot
    2 periods, 18 cases, collisions over all runs: 136730
    the merge without its forward: 36 runs fail, as expected
    sram_power: PASS corrected power 66.076 mW is within 70.0 mW (sign-off 54.361 mW)
    sram_power: PASS corrected power 79.228 mW is within 84.0 mW (sign-off 65.104 mW)
    sram_power: PASS corrected power 79.197 mW is within 84.0 mW (sign-off 65.073 mW)   (derivative)
    largest register to group distance 218.1 um ... limit 250 um                (block, 65 groups)
    largest register to group distance 229.1 um ... limit 250 um                (derivative, 55 groups)
    TopMetal1 density: 42.71%, global minimum 25%                               (block)
    TopMetal1 density: 42.94%, global minimum 25%                               (derivative)

Worst setup paths at 122.88 MHz, slow corner::

    block       0.437  u_fft.u_twiddle4.tw_difference[2] -> u_fft.u_rotator4.out_im[12]
    derivative  0.495  u_hist.u_bank3.g_1024.u_sram -> u_hist.g_read[3].word[8]

A CI run (``.ci/run``) on a clean clone of the same commit with an empty
``HOME`` passed 48 of 48 steps in 23 min 10 s, while this call held the other
cores; the flow through placement of both products and the early sign-off of
all five configurations were among them. After the record and its documents were committed, CI
on a clean clone of ``7231a74`` (documents only since ``183e11c``), with the
machine otherwise idle, passed 48 of 48 in 13 min 10 s.

Release 2.0 against 2.1
-----------------------

Release 2.0's figures are from its release run (runs/release-2.0.rst), at
122.88 MHz unless a row says otherwise. Release 2.1's are from this call.

==========================================  ============  ============  ============
Figure                                      2.0 block     2.1 block     2.1
                                                                        derivative
==========================================  ============  ============  ============
die (um)                                    2,785.92 x    2,785.92 x    2,299.68 x
                                            1,867.32      1,867.32      1,837.08
placed cells (sign-off)                     36,581        36,677        36,412
spare groups, largest register distance     64, 222.2 um  65, 218.1 um  55, 229.1 um
cell area                                   630,740 um2   629,700 um2   629,795 um2
utilization (cells and macros)              51.2%         51.2%         63.1%
setup slack, func, slow                     +0.411 ns     +0.437 ns     +0.495 ns
setup slack at 102.4 MHz                    +1.990 ns     +2.017 ns     not sold
setup slack, shift, slow                    +7.26 ns      +7.19 ns      +7.33 ns
hold slack, func, fast                      +0.072 ns     +0.077 ns     +0.077 ns
hold slack, shift, fast                     +0.072 ns     +0.081 ns     +0.083 ns
power, sign-off check                       65.23 mW      65.10 mW      65.07 mW
power, SRAM edges as wired                  79.35 mW      79.23 mW      79.20 mW
IR drop, pins                               0.138%        0.125%        0.090%
IR drop, chip feed                          0.140%        0.126%        0.093%
``clk`` skew, routed tree at slow           255 ps        325 ps        268 ps
bank reads after ``A_CLK``, routed, slow    0.90 to       0.89 to       0.84 to
                                            1.03 ns       1.05 ns       0.97 ns
port flops after the mean, routed, slow     0.25 to       0.27 to       0.28 to
                                            0.32 ns       0.28 ns       0.29 ns
global-route usage, tightest area           not kept      9.8%, 106%    12.9%, 98%
routed wire length                          not kept      2,196,535 um  2,116,484 um
estimated capacitance against extraction    -1.29%        -1.72%        -1.81%
global-route slack gap, 200 endpoints       -0.085 ns     -0.099 ns     -0.081 ns
stage margin, placement (0.651 ns)          -0.33 ns      +0.55 ns      +0.54 ns
stage margin, tree (0.407 ns)               +0.43 ns      +0.48 ns      +0.46 ns
stage margin, global route (0.244 ns)       +0.43 ns      +0.42 ns      +0.49 ns
scan links, total and at a port flop        153.06 mm,    147.69 mm,    141.51 mm,
                                            635 um        560 um        319 um
TopMetal1 density                           27.72%        42.71%        42.94%
DRC, release run                            1,274 s       1,303 s       1,148 s
``make signoff`` wall time                  56 min 41 s   92 min 16 s   same call
==========================================  ============  ============  ============

The skew of ``clk`` on the block rose from 255 to 325 ps at slow, within the
plan's 400 ps: the tree stage now sizes up or clones every leaf driver over
its slew aim, which moves the leaves it touches. Setup and hold improved on
both products, and the derivative, whose band is 486 um narrower, has the
most setup and the least skew. The IR drop fell on the block and is lowest on
the derivative, where the FFT stages' clock buffers no longer sit among the
dense cells of the channel between ``u_dly256`` and ``u_dly128``
(runs/ir-trace.rst).

What changed in this session before the call
--------------------------------------------

The records are runs/layout-2.1.rst (the flow's runs), runs/collision.rst and
runs/ir-trace.rst. In order:

* The derivative's plan and its review (doc/plan.rst, Derivative for the
  61.44 Msps chip; design review rows 44 to 50), before any layout of the
  slot.
* The placement and repair stages time the tree's schedule; the early read
  clocks have drivers of their own and the tree stage stops on a clock pin
  over its slew aim; the port flops are placed before the scan stitch.
* Pinless-edge halos on the FFT macros, rows cut over the pin-edge halos,
  and the bank read registers placed at their ``A_DOUT`` pins.
* The first release runs on these layouts failed the parasitics check on one
  spare tie net (``spare_g11_low0``), whose network OpenROAD's extractor
  split in two when read back from the DEF. The post-route stage now
  extracts the routed DEF in the same way and routes such nets again at
  double spacing (``823daf6``).
* The derivative's TopMetal1 was 24.30%, under the kit's 25% minimum, so the
  TopMetal1 fill now also lies over the macros (``427bddf``).
* The clock-target check then failed on the block (``clk`` skew 407 ps over
  400 ps at the tree stage, bank 5's read 1.16 ns after ``A_CLK``): the leaf
  slew repair now runs before the trims, and the overlap buffer's fast
  window takes 50 ps after the mean (``22ea983``).
* Five sign-off runs side by side were killed for memory, so three run at a
  time.

Not run or not checked
----------------------

* Releases 1.0 to 2.0 were not rebuilt in this session. Their commits are
  unchanged.
* The clock trunk's slew above the leaves (0.26 to 0.27 ns on the tree stage's
  estimates) is reported, not judged, by the tree stage; sign-off's
  electrical check passes.
* The same-word runs model any read and write of one word on one edge as a
  collision and ignore the clocks' offset.
