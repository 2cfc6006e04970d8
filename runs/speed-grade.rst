Speed grade of 122.88 MHz
=========================

The runs that decided how the block meets 8.138021 ns at the slow corner
(doc/plan.rst, Speed grade of 122.88 MHz). Each row of ``runs/runs.csv``
named here holds its figures. Unless a run says otherwise, the layout was
built with ``make synth layout`` at 8 threads, and the sign-off figures are
``signoff run signoff/psm-122mhz.toml --only slack`` (or a fuller run, where
named) on that layout.

Starting point
--------------

``grade-sta-1.3``: the routed release 1.3 block, timed in OpenSTA with its own
sign-off parasitics and the 122.88 MHz constraints at the slow corner
(functional mode). 232 setup endpoints fail, worst -0.43 ns, TNS -63.25 ns:

=====================================================  =====  ===========
Endpoints                                              Count  Worst
=====================================================  =====  ===========
bank read registers ``u_hist.g_read[*].word[*]``       192    -0.43 ns
``u_readout.rd_data[*]`` and the port flops, from      32     -0.40 ns
``rd_ready``
rotators 2, 4, 6 and 8, bit 12, from their twiddles    8      -0.17 ns
=====================================================  =====  ===========

Everything else had +0.54 ns or more.

Trials
------

``grade-1``: the RTL with the held trigger folded in, synthesized and laid out
at 122.88 MHz with release 1.3's stage margins (30,590 synthesized cells).
The post-route stage left 192 bank-read endpoints at -0.33 ns and 8
``rd_data`` endpoints at -0.18 ns; the rotators met. Synthesis and repair at
the new period close the rotators, so their RTL stays; the other two groups
need a change each (doc/plan.rst, Bank read and Readout ready).

``grade-2``: the port flops on their own clock gate (``fd9c840``), the
scheduled skew after the tree, and the stage margins of the 8.138 ns period
(0.651, 0.407 and 0.244 ns; ``a973693``). 30,573 synthesized cells.

* Post-route stage: setup +0.17 ns, hold +0.08 ns.
* Sign-off at 122.88 MHz: setup +0.154 ns, worst at ``rd_ready`` into the
  port gate's ``GATE`` pin; the bank reads at +0.246 ns, with 0.667 ns of
  underated skew against ``A_CLK``. Hold +0.078 ns.
* Sign-off at 102.4 MHz: setup +1.733 ns, hold +0.078 ns.
* The ``clocks`` check failed: ``port_skew`` 0.504 ns against 0.5 ns at
  ``u_hist.g_read[5].word[31]``, a register at a scan chain's end. A chain
  end is on a port path, so its clock must stay within 500 ps of the mean
  arrival, and the scheduled skew puts the read registers 0.6 ns and more
  late.

``grade-3``: the scan stitch takes each bank's 32 read registers as one run,
keyed at their centroid, and no chain starts or ends on one
(``flow/scan_stitch.tcl``). At the tree the banks read 0.628 to 0.731 ns
after their ``A_CLK`` at slow. Post-route stage +0.14 ns setup, +0.08 ns
hold. Sign-off at 122.88 MHz: ``slack``, ``electrical`` and ``clocks`` pass,
setup +0.198 ns, hold +0.078 ns.

``grade-3r``: ``grade-3`` built again in this session on a new machine
(``32aea93`` less ``e378c3f``), the same figures: setup +0.198 ns at
122.88 MHz and +1.778 ns at 102.4 MHz, hold +0.078 ns. The worst setup path
at 122.88 MHz is now the bank read of bank 0 (``signoff run --only slack``,
slow corner)::

  0.198  u_hist.u_bank0.g_1024.u_sram -> u_hist.g_read[0].word[4]$_DFF_P_  [clk]
         launch clock 1.746, data 7.891 in 2 stages, largest A_DOUT[4] 7.887;
         capture clock 10.356, setup -0.329, uncertainty -0.245

With the derates the capture clock is 0.472 ns after the launch; the
macro's clock-to-output (7.887 ns with the 5% late derate) is the limit.

``grade-4``: the port reference register picked once the stage's wires are
estimated or extracted (``e378c3f``; runs/layout.rst, Port reference pick),
built at 6 threads. Setup +0.200 ns, hold +0.080 ns; the post-route stage's
hold within +8.8 ps of sign-off's on its 200 worst endpoints, against
+10.7 ps in ``grade-3r``.

Stage margins
-------------

``make check-flow-results`` on ``grade-3r`` (same run, at 8.138 ns) met the
capacitance (-1.69%) and the global-route correlation (largest gap
-0.099 ns of 0.244 ns), but three stage margins, 8, 5 and 3% of the period,
were missed:

============  ========  =======================  ==================================================
Stage         Margin    Worst setup slack        Endpoints under the margin (worst)
============  ========  =======================  ==================================================
placement     0.651 ns  -0.320 ns                192 bank reads (-0.32, ideal clocks), 22
                                                 ``u_ingest.point_data`` (overlap buffer read), 13
                                                 rotator outputs (+0.35), ``rd_data`` outputs
                                                 (+0.20), ``rdo_done``
tree          0.407 ns  +0.160 ns                192 bank reads (+0.17), ``rd_ready`` into the
                                                 port gate (+0.20), 7 ``point_data``, 5 rotator
                                                 outputs, ``rdo_done``
global route  0.244 ns  +0.190 ns                80 bank reads (+0.17), the port gate (+0.20),
                                                 2 rotator outputs (+0.18)
============  ========  =======================  ==================================================

The figures under the margins were read in the router's timer on each stage's
database with the 122.88 MHz constraints (``report_checks -slack_max``,
slow corner). Three groups bind, each for a reason of its own:

* The bank read and the overlap buffer's read: the macros' clock-to-output
  (7.86 and 6.96 ns with the late derate) leaves no logic to repair. The
  bank read and the next stage into ``u_hist.u_pipe.s3_data`` share the
  skew: at the tree bank 3 read +0.30 ns and its next stage +0.41 ns, with
  the rest of the loop's time in a ``sg13g2_buf_1`` that drove 0.22 pF
  (1.14 ns), which repair had left because that stage met the margin.
* ``rd_ready`` into the port gate: 0.38 ns of logic in 1.54 ns, with the
  gate's clock pin 0.71 ns ahead of the reference register.
* The rotators: 37 stages of multiplier logic in one cycle.

Attempts
~~~~~~~~

Each was built from ``grade-3r`` at 4 threads up to global route, and judged
there on the stage logs' worst setup slack.

===========  =====================================================  ==========  ==========  ========  =======
Run          Change                                                 Placement   Tree        Global    Adopted
                                                                                            route
===========  =====================================================  ==========  ==========  ========  =======
``sm-a``     the read registers' planned skew as ideal latency      +0.23       +0.10       +0.14     no
             before the tree (0.55 ns), and the tree builder's
             ``-useful_skew 0.4``
``sm-c``     repair with ``set_opt_config -area_per_period 20``     -0.32       +0.08       +0.13     no
``sm-b1``    banks' and overlap buffer's ``A_CLK`` one tree level   -0.33       +0.30       +0.31     step
             up; read window 0.80 to 1.05 ns; a delay cell
             (``sg13g2_dlygate4sd1_1``) before the port gate's
             clock pin
``sm-b2``    ``sm-b1`` with the read window raised to 0.90 ns       -0.33       +0.40       +0.41     no
             (every bank trimmed), and a trim before the port
             gate decided on slack read before the repair
``sm-b3``    trims by each bank's read slack at the tree, one       -0.33       +0.34       +0.42     no
             round, and ``sg13g2_buf_1`` always before the port
             gate
``sm-b4``    ``sm-b1``, with trims by each bank's read slack at     -0.33       +0.36       +0.38     step
             the tree (target: margin + 0.05 ns), a second cell
             before the port gate, the constraints read again
             after the skew step
``sm-b5``    ``sm-b4`` with ``sg13g2_buf_1`` as the port gate's     -0.33       +0.43       +0.42     yes
             second cell, and each readout port flop placed at
             its port buffer before repair
===========  =====================================================  ==========  ==========  ========  =======

Notes on each:

* ``sm-a``: before the tree the latency on the read registers' pins stayed on
  after it (the tree builder timed those pins as ideal, CTS-0940), until it
  was taken off before ``clock_tree_synthesis``. The builder then spent no
  skew on purpose: "hold at a clock gate or a port is not checked or cannot
  be mended" (CTS-0925). Tree and global route came out worse.
* ``sm-c``: the repair's log had said that further steps gained less than
  they cost at its default price of area (RSZ-9933). At 20 the port gate
  path read +0.08 ns at the tree, worse; the binding paths have no logic
  that a repair can shorten.
* ``sm-b1``: the read inputs of the banks had 3.16 ns or more of setup slack
  and 0.29 ns or more of hold at fast, the overlap buffer's 6.41 ns, so each
  macro's ``A_CLK``, alone on a leaf buffer, joins the net that fed that
  buffer, 0.13 to 0.19 ns earlier than ``B_CLK``. The Liberty of the macros
  has no check between ``A_CLK`` and ``B_CLK``.
* ``sm-b2``: the slacks that decided the port gate's trim were read before
  the tree's repair (gate -0.014 ns, outputs -0.197 ns) and meant nothing;
  banks 0 and 3 stayed at +0.40 ns, and bank 3's next stage was +0.41 ns
  with the ``sg13g2_buf_1`` above still in it.
* ``sm-b3``: one trim took banks 0 and 3 from +0.31 to +0.40 ns only; the
  outputs fell to +0.40 ns behind the port gate's second cell. The tree's
  log read +0.34 ns against the stale reference (below).
* ``sm-b4``: the second cell (``sg13g2_buf_8``) moved the port gate 0.14 ns
  and took the outputs to +0.36 ns; ``rd_ready`` and the outputs share
  0.85 ns between them at the tree. The stage's own log read the slack
  against the reference register picked before the skew step, 0.06 ns off
  the one picked after it; the constraints are now read again after it.
* ``sm-b5``: the readout outputs went from the flop through a max-capacitance
  buffer and the port buffer (0.79 ns); placed at the port buffer, the 34
  flops take their data from the readout buffer over a full cycle.

``sm-b5`` built to the end (4 threads) and timed with
``signoff run signoff/psm-122mhz.toml --only slack,clocks,electrical``: setup
+0.411 ns (rotator 4, ``data_sum[4]`` to ``out_im[12]``), hold +0.072 ns,
``clocks`` and ``electrical`` pass; the post-route stage's fast hold within
+9.4 ps of sign-off's. The placement margin stays missed: with ideal clocks
there the bank reads read -0.33 ns, the overlap buffer's read +0.06 ns and
the rotators +0.35 ns, and the tree's skew and repair take them to +0.43 ns
and more. That margin is a listed miss of ``make check-flow-results``.

Release layout
--------------

``grade-5`` is the release layout: ``sm-b5``'s flow at 8 threads
(``73f297c``). Before it, ``grade-5a`` was ``grade-4``'s flow at 8 threads
(``9ea3f7f``); it gave +1.780 ns and +0.080 ns at 102.4 MHz in a recorded
run that was not kept, and was the layout of the trunk trace in
runs/layout.rst. The release figures are from ``signoff run
signoff/psm-122mhz.toml --record`` (``SIGNOFF PASS``, 30 passed) and
``signoff run signoff/psm.toml --record --only ...`` on ``grade-5``; the
release run in runs/release-2.0.rst gave the same.

==========================================  ============  ============
Figure                                      ``grade-3r``  ``grade-5``
==========================================  ============  ============
setup slack at 122.88 MHz (func, slow)      +0.198 ns     +0.411 ns
setup slack at 102.4 MHz (func, slow)       +1.778 ns     +1.990 ns
hold slack (func and shift, fast)           +0.078 ns     +0.072 ns
worst path at 122.88 MHz                    bank 0 read   rotator 4
tree, global route margins (0.407, 0.244)   +0.16, +0.19  +0.43, +0.43
placed cells                                not read      36,581
==========================================  ============  ============

The worst paths at 122.88 MHz on ``grade-5`` (sign-off, slow corner)::

  0.411  u_fft.u_rotator4.data_sum[4] -> u_fft.u_rotator4.out_im[12]  [clk]
         launch clock 1.928, data 7.101 in 37 stages; capture clock 9.879,
         setup -0.332, uncertainty -0.245
  0.446  u_ingest.u_ovl.g_512.u_sram -> u_ingest.point_data[13]  [clk]
         launch clock 1.721, data 7.253 in 5 stages, A_DOUT[13] 6.963;
         capture clock 9.831, setup -0.312, uncertainty -0.245

What limits the grade
---------------------

The rotators' multiply in one cycle (37 stages) and the SRAM reads. The
bank reads now have +0.49 to +0.58 ns, and the overlap buffer's read
+0.45 ns with its ``A_CLK`` moved up. More margin on the rotators needs a
pipeline stage in them, which changes the FFT's latency, or useful skew on
their output registers, whose next stage has 2.19 ns; neither was tried.
