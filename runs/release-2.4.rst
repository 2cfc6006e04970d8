Release 2.4
===========

Release 2.4 is commit ``991a42c``. It lays both products of release 2.3 out
again from the same RTL and netlist, with four changes to the flow's
placement and tree stages, so that both meet every flow result of the
specification with no listed miss. Release 2.3's derivative failed its flow
results check on one endpoint's estimate gap, and its block met the tree
stage's margin only as a listed miss. The commit was cloned into an empty
folder with an empty build folder linked, and built and judged by one
call::

    make signoff

It started at 01:52:48 UTC and ended after 66 min 31 s with exit status 0.
It synthesized the RTL, laid out both products to their filled GDS, built
the views of each, ran the sign-off command five times, three side by
side, then on each layout the own checks and their bad inputs, and once the
mutant proofs, the FFT stage bench, the unit benches and their mutants, the
tests of the held trigger, the same-word SRAM runs and the sweeper forward
bench with its two bad copies. Every check passed, and every bad input
failed as it must.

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
the same layouts beforehand (commit ``991a42c``), and every release run
passed its ``record`` check (16 of 16). The final DEFs of this call equal, byte for
byte, those of the recorded runs and of trial ``rd-4`` (below).

Lines from the call's log::

    check-flow-results: PASS capacitance, worst-endpoint slack and every stage margin hold in one run   (block and derivative)
    check-clock-targets: PASS clock skew, insertion delay and scheduled skew meet the plan at both corners  (both)
    check-scan: PASS 9 chains shift their full length                                                      (both)
    check-views-models: PASS every port within 10 ps; largest difference slow -3.6 ps (block), +3.8 ps (derivative)
    largest register to group distance 192.4 um ... limit 250 um                  (block, 66 groups)
    largest register to group distance 203.6 um ... limit 250 um                  (derivative, 55 groups)
    registers under 1.0 ns of setup slack at the grade: 247; ... 0 under 0.3 ns with no metal fix in the path   (block)
    registers under 1.0 ns of setup slack at the grade: 253; ... 0 under 0.3 ns with no metal fix in the path   (derivative)
    sram_power: PASS corrected power 66.283 mW is within 70.0 mW (sign-off 54.565 mW)
    sram_power: PASS corrected power 79.476 mW is within 84.0 mW (sign-off 65.348 mW)
    sram_power: PASS corrected power 80.052 mW is within 84.0 mW (sign-off 65.925 mW)   (derivative)

Worst setup paths at 122.88 MHz, slow corner (``make worst-paths-122mhz``)::

    block       0.511  rd_ready -> u_readout.u_gate_port.u_icg
    block       0.562  rd_ready -> u_readout.loaded
    block       0.585  u_hist.u_bank0.g_1024.u_sram -> u_hist.g_read[0].word[13]
    derivative  0.524  rd_ready -> u_readout.u_gate_port.u_icg
    derivative  0.528  rd_ready -> u_readout.rdo_done
    derivative  0.542  u_fft.u_rotator6.data_sum[1] -> u_fft.u_rotator6.out_re[12]

Worst hold paths at the fast corner::

    block       0.072  u_hist.u_pipe.u3_data[14] -> u_hist.u_bank4.g_1024.u_sram
    derivative  0.076  u_fft.u_stage7.tail[0] -> u_fft.u_dly64.g_256.u_sram

A CI run (``.ci/run``) on a clean clone of the same commit with an empty
``HOME`` passed 50 of 50 steps in 15 min 34 s beside this call. After the
record and its documents were committed, CI on a clean clone of ``0f00ed7``
(documents only since ``991a42c``) passed 50 of 50 in 15 min 1 s.

Cause and fix
-------------

**Derivative, estimate gap.** FFT stage 8's twiddle table is about 1,600
cells of logic behind its 9-bit position counter. On the derivative's
floorplan the placer strung it along the channel between ``u_dly256`` and
``u_dly128``, 600 by 50 um, with its 41 output registers 300 um and more away
beside the rotator. Its chains of ``sg13g2_inv_1`` and ``sg13g2_nand2_1``
drove long wires at slews up to 0.9 ns, where global routing's estimated
loads ran over extraction and each stage read 5 to 20% slower, 0.367 ns in
all at ``u_fft.u_twiddle8.tw_re[3]``. Placement now finds the unit's own
cells (its registers and the logic that feeds them alone, 1,631 cells,
17,181 um2), holds them in a square of free core at a density of 0.5
(185 um) nearest the loads of its registers, and runs global placement
again; the square is then taken away. On the derivative the square lies
east of the FFT macros, 253 um from those loads; on the block, in the open
corner where the table already stood, 3 um from them. The derivative's
signal-net capacitance fell from 331 to 300 pF, its largest estimate gap to
0.156 ns, and its worst setup rose from +0.242 to +0.524 ns. Global routing
finds its tightest area of the block inside that square (106% of what
detailed routing can fill, 0.1% of the die over 100%), and detailed routing
is clean on both products.

**Block, tree stage.** The placer had set the gates that ``rd_ready``
reaches, the readout port gate, ``loaded`` and ``rdo_done`` beside the
readout control, 750 um from the ``rd_ready`` port, so the path ran out and
back through two long wires (0.58 ns from the port to the gate's enable at
the tree stage). Placement now puts that cone at the ``rd_ready`` port
buffer (0.24 ns). The tree then tapped the port gate, now at the port, far
earlier: its flops came 0.04 ns after the mean, and the gate read 0.380 ns
at the tree stage while the readout outputs kept 0.72 ns. The tree stage now
balances the two: after the two fixed cells it puts a ``sg13g2_buf_1`` in
front of the gate's clock pin while the gate has 0.10 ns less slack than the
outputs and the flops sit more than 0.10 ns inside their window's late edge
(none was needed on the block, one on the derivative). With the cone moved,
one bank's read registers came 0.56 ns after ``A_CLK`` before the trims, and
two trim rounds left them under the window, so the trims now run for up to
four rounds (three on the block's bank 0).

The flow changes, each with its commit: ``abef9ea`` (ready cone),
``ac8a9a5`` (trims), ``9d6aa67`` (port gate balance), ``352f9c6`` (table
region), ``05e30d3`` (no listed miss).

Trials
------

Each trial ran the whole flow at eight threads to the filled GDS. Rows
``rd-1`` to ``rd-4`` of runs/runs.csv.

* ``rd-1``: the ready cone at its port. The block's tree stage stopped on
  bank 4's read registers (0.745 to 0.763 ns after ``A_CLK``, under the
  window's 0.80 ns, after two trims from 0.560 ns). The derivative passed
  its flow results (gap 0.116 ns), but its twiddle table still lay in the
  channel, where placement had put it before; the gap had fallen with the
  later stages' changes, not at its cause.
* ``rd-2``: trims for up to four rounds. The block's tree stage read
  0.380 ns, on ``rd_ready`` into the port gate, still under 0.407 ns.
* ``rd-3``: the port gate balance. The block met every margin (tree
  0.480 ns).
* ``rd-4``: the table region. Both products met every margin; these are the
  release layouts.

Figures
-------

Release 2.3's figures are from its release run (runs/release-2.3.rst),
release 2.4's from this call, at 122.88 MHz and the slow corner unless a row
says otherwise.

==========================================  =========  =========  =========  =========
Figure                                      2.3 block  2.4 block  2.3        2.4
                                                                  deriv.     deriv.
==========================================  =========  =========  =========  =========
stage margin, placement (0.651 ns)          +0.700     +0.700     +0.700     +0.700
stage margin, tree (0.407 ns)               +0.350     +0.480     +0.440     +0.530
stage margin, global route (0.244 ns)       +0.400     +0.530     +0.480     +0.540
stage margin, post-route (0.163 ns)         +0.350     +0.520     +0.200     +0.440
listed misses of the flow results check     tree       none       none       none
estimate gap, 200 endpoints (ns)            -0.089     -0.114     -0.367     -0.156
signal capacitance, estimate to extraction  -0.73%     -0.77%     -2.75%     -2.22%
``clk`` skew, routed, slow (ps)             227        206        221        239
``clk`` in the slow model (ns)              1.37 to    1.39 to    1.13 to    1.30 to
                                            2.54       2.57       2.25       2.40
port flops after the mean, routed (ns)      0.27 to    0.26 to    0.26 to    0.30 to
                                            0.29       0.27       0.27       0.32
placed cells (sign-off)                     36,994     37,245     37,362     37,118
spare groups                                65         66         54         55
setup slack, func, slow (ns)                +0.355     +0.511     +0.242     +0.524
setup slack at 102.4 MHz (ns)               +1.935     +2.091     not sold   not sold
setup slack, shift, slow (ns)               +7.33      +6.84      +7.27      +7.27
hold slack, func, fast (ns)                 +0.079     +0.072     +0.078     +0.076
hold slack, shift, fast (ns)                +0.080     +0.079     +0.078     +0.081
power, sign-off check (mW)                  65.37      65.35      66.14      65.92
power, SRAM edges as wired (mW)             79.50      79.48      80.27      80.05
IR drop, pins, worse rail                   0.108%     0.094%     0.104%     0.114%
IR drop, chip feed, worse rail              0.111%     0.095%     0.105%     0.117%
registers under 0.3 ns, no metal fix        0          0          4          0
==========================================  =========  =========  =========  =========

The block's hold at the fast corner fell by 7 ps, into bank 4's write data,
and keeps sign-off's 0.05 ns uncertainty besides. The models' ``clk``
insertion delay moved on both products, most on the derivative (up to
0.17 ns at slow), so a chip balanced to release 2.3 must balance again
(doc/integration.rst, Timing models).

Not run or not checked
----------------------

* The models written from the 122.88 MHz constraints were checked against
  the layout by ``make check-views`` only, as in release 2.3.
* The drop changes (block 0.108% to 0.094%, derivative 0.104% to 0.114%)
  were not traced.
* Releases 1.0 to 2.3 were not rebuilt in this session. Their commits are
  unchanged.
* The crossing bench does not test the status image after a core reset or
  after both resets, and the handshake model leaves out the status direction
  and the clock ratio, as in release 2.3.
* No ATPG, fault simulation or memory test of the macros, as in release
  2.3.
