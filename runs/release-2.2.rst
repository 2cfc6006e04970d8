Release 2.2
===========

Release 2.2 is commit ``ec82924``. It holds the same two products as release
2.1, from the same RTL and the same synthesized netlist: the release 2.0
block and the derivative for the 61.44 Msps chip's slot
(``PRODUCT=compact``). The flow changed in the tree and global-route stages
(doc/plan.rst, Clock trunk and balance and Read clock group). The commit was
cloned into an empty folder with an empty build folder linked, and built and
judged by one call::

    make signoff

It started at 09:40:03 UTC and ended at 11:24:07 UTC (104 min 4 s wall time) with exit
status 0. It synthesized the RTL, laid out both products to their filled
GDS, built the views of each, ran the sign-off command five times, three
side by side, then on each layout the own checks and their bad inputs, and
once the mutant proofs, the FFT stage bench, the unit benches and their
mutants, the tests of the held trigger, the same-word SRAM runs and the
sweeper forward bench with its two bad copies.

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
beforehand on the same layouts (commit ``ec82924``, ``signoff run --record
--only bench,size,placement,routing,slack,power,exceptions,constrained``),
and the three release runs passed their ``record`` check (16 of 16). The final DEFs of this call equal, byte for byte, those of the recorded runs.

Lines from the call's log::

    check-flow-results: PASS capacitance, worst-endpoint slack and every stage margin hold in one run   (both products)
    check-clock-targets: PASS clock skew, insertion delay and scheduled skew meet the plan at both corners   (both)
    check-clock-targets-bad-aim: PASS the check failed as it must: clk routed slow skew 181 ps over the aim of 50 ps
    clock tree stop: 7 clock nets over the trunk slew aim of 0.10 ns                            (block; derivative 4)
    PASS the tree stage stops on a trunk aim of 0.10 ns                                         (both)
    check-scan: PASS 9 chains shift their full length                                           (both)
    check-views-models: PASS every port within 10 ps; largest difference slow -5.8 ps (block), -3.5 ps (derivative)
    PASS target check refuses a die 10 um too tall for the slot
    2 periods, 18 cases, collisions over all runs: 136730
    forward bench on rtl (four-state): UNIT PASS: sweeper forward, fewest hits 160
    forward bench on sweep_match_off (four-state): UNIT FAIL: sweeper forward, 1529 errors
    forward bench on sweep_forward_off (four-state): UNIT FAIL: sweeper forward, 1519 errors
    sram_power: PASS corrected power 66.219 mW is within 70.0 mW (sign-off 54.504 mW)
    sram_power: PASS corrected power 79.392 mW is within 84.0 mW (sign-off 65.268 mW)
    sram_power: PASS corrected power 79.318 mW is within 84.0 mW (sign-off 65.194 mW)   (derivative)
    largest register to group distance 223.4 um ... limit 250 um                (block, 64 groups)
    largest register to group distance 228.3 um ... limit 250 um                (derivative, 55 groups)
    TopMetal1 density: 42.71%, global minimum 25%                               (block; derivative 42.94%)

Worst setup paths at 122.88 MHz, slow corner (``make worst-paths-122mhz``)::

    block       0.453  u_fft.u_dly256.g_256.u_sram -> u_fft.u_stage9.tail[2]
    block       0.530  rd_ready -> u_readout.u_gate_port.u_icg
    block       0.567  u_hist.u_bank3.g_1024.u_sram -> u_hist.g_read[3].word[8]
    derivative  0.399  u_fft.u_rotator4.data_sum[7] -> u_fft.u_rotator4.out_im[12]
    derivative  0.485  u_fft.u_rotator6.data_sum[1] -> u_fft.u_rotator6.out_im[12]

Worst hold paths at the fast corner::

    block       0.079  u_ingest.write_data[14] -> u_ingest.u_ovl.g_512.u_sram (B_DIN)
    block       0.080  u_hist.u_pipe.s3_data[10] -> u_hist.u_bank1.g_1024.u_sram (B_DIN)
    derivative  0.077  u_fft.u_stage7.out_im[6] -> u_fft.u_rotator8.data_re[12]

A CI run (``.ci/run``) on a clean clone of the same commit with an empty
``HOME`` passed 50 of 50 steps in 20 min 6 s, while this call held the other
cores. After the record and its documents were committed, CI on a clean clone
of ``a406ace`` (documents only since ``ec82924``), with the machine otherwise
idle, passed 50 of 50 in 17 min 45 s.

Release 2.1 against 2.2
-----------------------

Release 2.1's figures are from its release run (runs/release-2.1.rst) and
its build folder, release 2.2's from this call, at 122.88 MHz and the slow
corner unless a row says otherwise. Skew and insertion delay are those of
``make check-clock-targets`` (no derates, scheduled sinks left out); trunk
slew is the tree stage's largest at a clock buffer, delay cell or clock gate
input on its estimates; sink slew and clock power are sign-off's (typical
corner); clock buffers are the buffers that drive clock nets in the final
database.

==========================================  =========  =========  =========  =========
Figure                                      2.1 block  2.2 block  2.1        2.2
                                                                  deriv.     deriv.
==========================================  =========  =========  =========  =========
stage margin, placement (0.651 ns)          +0.550     +0.690     +0.540     +0.700
stage margin, tree (0.407 ns)               +0.480     +0.470     +0.460     +0.490
stage margin, global route (0.244 ns)       +0.420     +0.550     +0.490     +0.470
stage margin, post-route (0 ns)             +0.310     +0.460     +0.500     +0.290
listed misses of the flow results check     placement  none       placement  none
trunk slew, tree stage (ns)                 0.260      0.175      0.254      0.170
sink slew, sign-off, typical (ps)           80.0       77.9       78.2       78.5
``clk`` skew, tree stage, slow (ps)         332        163        173        194
``clk`` skew, after global route (ps)       not kept   152        not kept   175
``clk`` skew, routed, slow (ps)             325        181        268        186
``clk`` skew, routed, fast (ps)             183        104        121        94
``clk`` insertion, routed, slow, mean (ns)  1.756      1.765      1.736      1.590
``clk`` insertion, routed, slow (ns)        1.543 to   1.663 to   1.549 to   1.486 to
                                            1.868      1.844      1.817      1.672
``clk`` in the slow model (ns)              1.27 to    1.34 to    1.36 to    1.18 to
                                            2.39       2.47       2.40       2.27
read ports before the mean, routed, slow    0.22 to    0.27 to    0.23 to    0.30 to
(ns)                                        0.43       0.36       0.34       0.34
clock buffers, final database               1,153      1,229      1,137      1,260
clock power, 122.88 MHz (mW)                6.42       6.70       6.74       6.89
clock power, 102.4 MHz (mW)                 5.37       5.60       not sold   not sold
placed cells (sign-off)                     36,677     36,697     36,412     36,504
setup slack, func, slow (ns)                +0.437     +0.453     +0.495     +0.399
setup slack at 102.4 MHz (ns)               +2.017     +2.032     not sold   not sold
setup slack, shift, slow (ns)               +7.19      +6.70      +7.33      +7.24
hold slack, func, fast (ns)                 +0.077     +0.079     +0.077     +0.077
hold slack, shift, fast (ns)                +0.081     +0.084     +0.083     +0.077
power, sign-off check (mW)                  65.10      65.27      65.07      65.19
power, SRAM edges as wired (mW)             79.23      79.39      79.20      79.32
IR drop, pins                               0.125%     0.104%     0.090%     0.137%
IR drop, chip feed                          0.126%     0.105%     0.093%     0.140%
estimated against extracted capacitance     -1.72%     -1.34%     -1.81%     -2.00%
global-route slack gap, 200 endpoints (ns)  -0.099     -0.117     -0.081     -0.074
spare groups, largest register distance     65,        64,        55,        55,
                                            218.1 um   223.4 um   229.1 um   228.3 um
==========================================  =========  =========  =========  =========

The placement stage now meets its margin on both products. It times the
bank reads from ``A_CLK`` + 0.95 ns, which the tree stage's trims then hold,
and the read clock group 0.30 ns ahead of the mean pays for the overlap
buffer's read, which came next at +0.594 ns. The tree stage builds the group
within 0.05 ns on both products, and routed it lies 0.27 to 0.36 ns before
the mean on the block and 0.30 to 0.34 ns on the derivative, inside the
window of 0.45 ns. No ``A_CLK`` leads its
``B_CLK`` by more than 0.387 ns at the tree stage, against the stage's bound
of 0.616 ns or more (the period less each macro's read access and 0.05 ns).

The trunk's largest slew fell from 0.260 and 0.254 ns to 0.175 and 0.170 ns.
On the block the root nets of both clocks and the output of one clock gate
(``_00700_``, 0.183 ns) got repeaters, on the derivative the ``clk`` root
net, and the root buffers are no longer copied. The bank read delay cells'
outputs, which the review found over the aim on release 2.1, stayed under it. The leaf balance
halved the skew of the block (325 to 181 ps routed) and took the derivative
from 268 to 186 ps. Global routing's estimates read 0.152 and 0.175 ns after
its balance, where routing gave 0.181 and 0.186 ns. The balance buffers (41
and 95 ``sg13g2_buf_1``) and the repeaters cost 76 and 123 clock buffers, and
clock power rose by 0.28 and 0.15 mW.

Attempts
--------

Every attempt ran the whole flow from the floorplan at eight threads, since
the schedule at placement changed (about 3 min a product to the filled
GDS). Rows ``rc-1`` to ``rc-5`` of runs/runs.csv.

* ``rc-1``: the tree builder's own option that builds a pin's latency as
  skew, with the group's latency set on the seven pins. The group came 0.30
  ns ahead, but by delaying the rest of the tree: its insertion delay rose
  from 1.91 to 2.10 ns to 2.26 to 2.66 ns. The stage also stopped on the
  write-to-read bound, which it had read with the derates of the shift mode
  still on (7.84 ns of read access for 7.46). The option is the router's own,
  so the group is now built with OpenROAD commands, and the derates are
  taken off in both modes.
* ``rc-2``: each pin with a driver of its own, moved a level up while late and
  given a buffer while early. Banks 2 and 4 swung between the two moves and
  ended outside the tolerance, then 0.03 ns. Cloning a root buffer also
  loaded the ``clk`` port net to 0.31 ns.
* ``rc-3``: late pins first grow their driver and move up only from the
  largest size, and start again from the smallest; early pins shrink their
  driver before a buffer goes ahead; tolerance 0.05 ns (plan); root nets get
  a repeater. Both products met every stage margin and the skew aim.
* ``rc-4``: the trims moved after the group's last pass. The derivative
  stopped on bank 0 (0.36 ns ahead), which needed a fifth round.
* ``rc-5``: eight rounds a pass. Both products met every stage margin, the
  skew aim and the trunk aim; these are the release layouts.

The trunk's bad case first ran at an aim of 0.02 ns over four rounds of
repair, which overfilled the rows (DPL-0038 at 86.6% before legalization).
It now runs one round at 0.10 ns and stops on the trunk on both products
(``make check-trunk-bad``: 7 and 4 nets over the aim).

Not run or not checked
----------------------

* Releases 1.0 to 2.1 were not rebuilt in this session. Their commits are
  unchanged.
* The derivative's bank 3 read registers end 0.907 ns after ``A_CLK`` at the
  tree stage, 43 ps under the 0.95 ns that placement timed, because the trims
  stop after two rounds and the trunk repair after them moves the branch.
  The clock-target window (0.80 to 1.15 ns) holds.
* The tree stage's skew stop (0.28 ns) only catches a failed balance; the
  aim of 255 ps is held after global route (0.225 ns) and on the routed
  block by ``make check-clock-targets``.
* The models written from the 122.88 MHz constraints were checked against
  the layout by ``make check-views`` only, as in release 2.1.
* The sweeper forward bench runs ``psm_hist`` alone. In Verilator the
  same-word model returns 0 where the four-state simulator gives X, and the
  model's own bench fails there (6 errors), so ``make collision-model`` runs
  it in the four-state simulator only.
* No memory test, ATPG or fault simulation of the macros was run
  (doc/integration.rst, SRAM test).
* The derivative's drop rose from 0.090% to 0.137% (``VSS``, worst cell at
  (662.4, 721.7) um in the FFT rows between the western macros), while the
  block's fell from 0.125% to 0.104%. Both are far inside the block's 1.0%
  share; the rise was not traced.
* On the derivative one register has less than 0.3 ns of setup slack at
  122.88 MHz, too little for a one-gate spare fix in its path (release 2.1:
  none); the spare check passes, since every register is within reach of a
  complete group.
* The derivative's setup at 122.88 MHz fell from +0.495 to +0.399 ns, on the
  rotator 4 path that release 2.1's block had as its worst; the stage margins
  all hold.
