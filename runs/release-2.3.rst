Release 2.3
===========

Release 2.3 is commit ``5d40035``. It repairs two faults of the RTL of
release 2.0, both found at the block's ports with input that the
specification allows, and lays both products out again from the new
netlist by the same flow, with five changes to the flow that the new
layouts needed. The commit was cloned into an empty folder with an empty
build folder linked, and built and judged by one call::

    make signoff

It started at 22:59:08 UTC and ended after 69 min 34 s with exit status 2.
It synthesized the RTL, laid out both products to their filled GDS, built
the views of each, ran the sign-off command five times, three side by
side, then on each layout the own checks and their bad inputs, and once the
mutant proofs, the FFT stage bench, the unit benches and their mutants, the
tests of the held trigger, the same-word SRAM runs and the sweeper forward
bench with its two bad copies. Every check passed but one own check of the
derivative, ``make check-flow-results PRODUCT=compact`` (below), whose
failure is the exit status.

==============================================  ========================================
Configuration                                   Verdict
==============================================  ========================================
``signoff/psm.toml --release``                  ``SIGNOFF PASS psm: 31 passed``
``signoff/psm-122mhz.toml --release``           ``SIGNOFF PASS psm-122mhz: 31 passed``
``signoff/psm-fill.toml``                       ``SIGNOFF OPEN``, 30 passed, TM2.c only
``signoff/psm-compact.toml --release``          ``SIGNOFF PASS psm-compact: 31 passed``
``signoff/psm-compact-fill.toml``               ``SIGNOFF OPEN``, 30 passed, TM2.c only
==============================================  ========================================

The ``runs/signoff.csv`` rows of all five configurations were recorded on
the same layouts beforehand (commit ``5d40035``), and every release run
passed its ``record`` check (16 of 16). The final DEFs of this call equal,
byte for byte, those of the recorded runs.

Lines from the call's log::

    check-flow-results: PASS ... every stage margin but the listed misses (clock tree 0.350 of 0.407 ns)   (block)
    check-flow-results: FAIL 1 of 200 endpoints differ from extraction by more than 3% of the period       (derivative)
    check-clock-targets: PASS clock skew, insertion delay and scheduled skew meet the plan at both corners  (both)
    check-scan: PASS 9 chains shift their full length                                                      (both)
    check-views-models: PASS every port within 10 ps; largest difference slow -5.3 ps (block), +3.4 ps (derivative)
    largest register to group distance 185.8 um ... limit 250 um                  (block, 65 groups)
    largest register to group distance 194.7 um ... limit 250 um                  (derivative, 54 groups)
    sram_power: PASS corrected power 66.305 mW is within 70.0 mW (sign-off 54.587 mW)
    sram_power: PASS corrected power 79.503 mW is within 84.0 mW (sign-off 65.375 mW)
    sram_power: PASS corrected power 80.266 mW is within 84.0 mW (sign-off 66.138 mW)   (derivative)
    TopMetal1 density: 42.71%, global minimum 25%                  (block; derivative 42.94%)

Worst setup paths at 122.88 MHz, slow corner (``make worst-paths-122mhz``)::

    block       0.355  rd_ready -> u_readout.u_gate_port.u_icg
    block       0.488  u_hist.u_bank2.g_1024.u_sram -> u_hist.g_read[2].word[3]
    derivative  0.242  u_fft.u_twiddle8.position[1] -> u_fft.u_twiddle8.tw_difference[4]
    derivative  0.247  u_fft.u_twiddle8.position[0] -> u_fft.u_twiddle8.tw_re[4]
    derivative  0.374  u_fft.u_twiddle8.position[4] -> u_fft.u_twiddle8.tw_re[0]

Worst hold paths at the fast corner::

    block       0.079  u_hist.u_pipe.s3_data[19] -> u_hist.u_bank2.g_1024.u_sram
    derivative  0.078  u_fft.u_stage9.point_pipe[1][6] -> u_fft.u_dly256.g_256.u_sram

A CI run (``.ci/run``) on a clean clone of the same commit with an empty
``HOME`` passed 50 of 50 steps in 15 min 40 s beside this call. After the
record and its documents were committed, CI on a clean clone of ``ea44cfb``
(documents only since ``5d40035``), with the machine otherwise idle, passed
50 of 50 in 13 min 21 s.

RTL repairs
-----------

**Samples dropped under a strobe inside the tolerance** (design review row
60). The overlap buffer started the reads of frame g only when sample 240 of
block g+1 had been written (``START_COUNT`` 497), so every read of the frame
hung on that one sample. The window of 15 samples held only relative to it:
a strobe 12 samples late at that sample and early soon after overwrote
unread slots (27 samples dropped, 60 at 15 samples). Now every point, point
0 included, waits only for its own sample, and the frame's reads follow
those of the previous frame. With a regular strobe the reads run back to
back and the first point of frame g leaves 966 cycles after the strobe of
sample 0 of block g, against 997 before, so the update stream is 31 cycles
earlier against the samples. The plan derives the tolerance for any strobe
(doc/plan.rst, Overlap buffer and frame order).

**Commands carried out after a core reset, and a stale status after a ring
reset** (row 61). The sending side of ``psm_cdc_handshake`` keeps its request
up over a word loaded before the receiver's reset or early in it, and the
core took that word as the reference of its command counters. A command
written during the reset then travelled in the next transfer and was
carried out (a freeze, with ``CMD_DONE`` equal to ``CMD``). After
``ring_rst_n`` the ring took the core's status word from before the reset
the same way. The receiver now acknowledges the first word after its own
reset and drops it, so the first word it takes was loaded after the reset
ended. The interface specification states the window in which a command
around a core reset is dropped (Resets).

Tests
-----

=====================================================  =================================  ==================================
Bench                                                  Repaired RTL                       RTL without the repair
=====================================================  =================================  ==================================
``ingest``: regular strobe, 12 late then 12 early,     ``UNIT PASS: ingest``              ``ingest_start``: ``UNIT FAIL``,
15 late then 15 early, random walk within 15 samples                                      13 errors (45, 165 and 59 samples
                                                                                          dropped)
``crossing``: ``CMD`` byte 3 stepped through each      ``UNIT PASS: crossing resets``     ``first_word``: ``UNIT FAIL``,
ring cycle of a core reset and 2 cycles before it,                                        2,831 errors
both resets, ``NODE_ADDR`` 0x2C and 0xD3, 102.4 and
122.88 MHz; status reads after ring resets of 130 to
400 cycles
``ring``: the older ring and crossing bench            ``UNIT PASS``                      none
``handshake.m`` (Murphi, 45,008 states)                no error, three liveness           cases 10 and 11 with the rule off
                                                       properties
=====================================================  =================================  ==================================

Both benches run in Verilator and the four-state simulator, in ``make
unit-benches``, and their bad copies in ``make unit-mutants``, both in ``make
check``. The crossing bench measured the last dropped command 5.52 to 5.69
``ring_clk`` cycles after a core reset ends and 9.00 cycles after both
resets end, the core's first image 7.1 to 8.3 and 11.4 to 11.7 cycles after
the end, and the first status image 9.00 cycles after a ring reset ends.
The specification gives 10, 14 and 16 cycles. The top-level testbench,
unchanged, passes with 512 cycles a spectrum.

Layout
------

The new netlist (30,803 cells, 5,189 registers) perturbed placement, and the
flow of release 2.2 did not carry it: the block's tree stage stopped with
bank 4's ``A_CLK`` outside the read clock group, and the derivative missed
its placement margin (0.570 ns). The flow changes, each with its commit:

* The overlap buffer's 22 read registers go with their enable gates to the
  ``A_DOUT`` pins they read, as the bank read registers do (placement
  0.570 -> 0.700 ns on the derivative).
* The read clock group is placed again after the trims and the slew repairs
  after them, until it holds.
* A balance round that widens the leaves is taken back and run again with
  the early leaves alone.
* Each spare group goes to the register nearest the point of least
  Manhattan distance to its square's registers. The median had left a bank 0
  read register 258.4 um from every group on the block, over the plan's
  250 um, and CI failed on it.
* The post-route stage repairs setup to 2% of the period (0.163 ns). On the
  derivative extraction read twiddle paths in the channel between the FFT
  delay lines far under global routing's figure (0.100 against 0.50 ns),
  which the stage had left at 0.087 ns of sign-off slack.

Release 2.2's figures are from its release run (runs/release-2.2.rst),
release 2.3's from this call, at 122.88 MHz and the slow corner unless a row
says otherwise.

==========================================  =========  =========  =========  =========
Figure                                      2.2 block  2.3 block  2.2        2.3
                                                                  deriv.     deriv.
==========================================  =========  =========  =========  =========
stage margin, placement (0.651 ns)          +0.690     +0.700     +0.700     +0.700
stage margin, tree (0.407 ns)               +0.470     +0.350     +0.490     +0.440
stage margin, global route (0.244 ns)       +0.550     +0.400     +0.470     +0.480
stage margin, post-route (2.2: 0, 2.3:      +0.460     +0.350     +0.290     +0.200
0.163 ns)
listed misses of the flow results check     none       tree       none       none
estimate gap, 200 endpoints (ns)            -0.117     -0.089     -0.074     -0.367
``clk`` skew, routed, slow (ps)             181        227        186        221
``clk`` in the slow model (ns)              1.34 to    1.37 to    1.18 to    1.13 to
                                            2.47       2.54       2.27       2.25
port flops after the mean, routed (ns)      0.22       0.27 to    0.25 to    0.26 to
                                                       0.29       0.26       0.27
placed cells (sign-off)                     36,697     36,994     36,504     37,362
setup slack, func, slow (ns)                +0.453     +0.355     +0.399     +0.242
setup slack at 102.4 MHz (ns)               +2.032     +1.935     not sold   not sold
setup slack, shift, slow (ns)               +6.70      +7.33      +7.24      +7.27
hold slack, func, fast (ns)                 +0.079     +0.079     +0.077     +0.078
hold slack, shift, fast (ns)                +0.084     +0.080     +0.077     +0.078
power, sign-off check (mW)                  65.27      65.37      65.19      66.14
power, SRAM edges as wired (mW)             79.39      79.50      79.32      80.27
clock power (mW)                            6.70       7.17       6.89       7.02
IR drop, pins, worse rail                   0.104%     0.108%     0.137%     0.104%
IR drop, chip feed, worse rail              0.105%     0.111%     0.140%     0.105%
spare groups, largest register distance     64,        65,        55,        54,
                                            223.4 um   185.8 um   228.3 um   194.7 um
==========================================  =========  =========  =========  =========

The block gives up 0.10 ns of setup at 122.88 MHz. Its worst path is now
``rd_ready`` into the readout port gate (+0.355 ns), whose tree-stage figure
(0.350 ns) misses the stage's margin and is listed. The derivative gives up
0.16 ns on the twiddle generator of FFT stage 8, whose logic lies in the
channel between the FFT delay lines in long chains of weak cells (a
``sg13g2_nand2_1`` driving 135 fF takes 1.3 ns). Both still hold every
sign-off bar. The derivative's drop fell from 0.137% to 0.104%; it was not
traced.

Attempts
--------

Every attempt ran the whole flow at eight threads, about 3.5 min a product
to the filled GDS. Rows ``rf-1`` to ``rf-11`` of runs/runs.csv.

* ``rf-1``: the flow of release 2.2. Block: the tree stage stopped on bank
  4's ``A_CLK`` 0.357 ns before the mean. Derivative: placement 0.570 ns.
* ``rf-2``: the read group placed again after the trims. Block tree 0.290 ns,
  on ``rd_ready`` into the readout port gate; the derivative's tree was byte
  for byte that of ``rf-1``.
* ``rf-3``: the overlap buffer's read registers at their pins, and the gates
  between ``rd_ready`` and the port gate moved to the gate at placement. The
  repair rebuilt those gates where they had been, and the derivative's tree
  stopped on a balance round that widened the skew to 0.323 ns.
* ``rf-4``: the gates moved after the repair, the balance round taken back.
  The block's tree fell to 0.080 ns, so the move was dropped.
* ``rf-5``: placement 0.700 ns on both, tree 0.320 and 0.380 ns.
* ``rf-6``: a third cell in front of the port gate. Trees 0.400 and 0.440 ns,
  but the derivative's twiddle path read 0.087 ns at sign-off.
* ``rf-7``: the post-route margin. Derivative setup 0.475 ns at sign-off; a
  first release call and CI on these layouts then failed ``check-spares``
  (258.4 um), and the call was stopped.
* ``rf-8``: spare sites by least distance. The block's balance after global
  routing ended at 0.230 ns, over its stop, after a round was taken back.
* ``rf-9``: the balance's second try with early leaves. Every stage margin
  met on both, but the block's port flops came 0.454 to 0.470 ns after the
  mean at the tree, over the target of 0.45 ns.
* ``rf-10``: back to two cells. These are the release layouts.
* ``rf-11``: repairs holding signal slew to 0.6 ns, tried against the
  derivative's estimate gap (below); both tree stages stopped (read group,
  skew), and it was dropped.

Not run or not checked
----------------------

* The derivative's flow results check fails on one endpoint: global
  routing's estimate of ``u_fft.u_twiddle8.tw_re[3]`` reads 0.640 ns where
  extraction reads 1.006 ns, 0.367 ns apart against the check's 0.244 ns
  (3% of the period). The path is 14 weak cells with slews up to 0.9 ns,
  whose delays read 5 to 20% higher on the estimate; the estimated load of
  its shortest nets is up to 60% over the extracted one (13 against 8 fF on
  one). The estimate is pessimistic here, and the
  extracted slack is large, but the check holds both sides and fails; it is
  not listed and ``make signoff`` ends with status 2 on it. Holding signal
  slew to 0.6 ns in the repairs (``rf-11``) was tried and dropped, because
  both tree stages then stopped.
* The block's tree stage misses its margin on ``rd_ready`` into the port gate
  (0.350 of 0.407 ns), listed in the Makefile. A third delay cell met it but
  put the port flops past the clock target's 0.45 ns.
* The derivative's twiddle generator of stage 8 sits in the channel between
  the FFT delay lines: its paths are the derivative's worst at sign-off
  (0.242 ns) and four of its registers have under 0.3 ns with no metal fix
  in the path (``make check-spares PRODUCT=compact``). A placement region for
  that unit, or stronger cells on its chains, was not tried.
* The models written from the 122.88 MHz constraints were checked against
  the layout by ``make check-views`` only, as in release 2.2.
* Releases 1.0 to 2.2 were not rebuilt in this session. Their commits are
  unchanged.
* The crossing bench does not test the status image after a core reset or
  after both resets, and times the core's first image after both resets from
  an internal signal, since that image is all zero at the ports.
* The handshake model leaves out the status direction and the clock ratio,
  so the windows of 10, 14 and 16 ``ring_clk`` cycles rest on the RTL's
  clocks and the crossing bench, not on the model.
* No ATPG, fault simulation or memory test of the macros, as in release
  2.2.
