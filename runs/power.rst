Power breakdown
===============

Release 1.2 takes 54.96 mW on the workload at the typical corner by the
sign-off power check, and 66.68 mW once the SRAM clock edges are priced with
the selects that the netlist ties to the enables (below). Release 1.1.1 took
83.22 mW (84.04 mW corrected in the same way). The plan allows about 60 mW
(39 mW in the ten SRAMs, about 20 mW in cells). The first part of this record
sets release 1.2 against release 1.1.1 and each fix's measured saving
against its estimate. The second part is the breakdown of release 1.1.1
that priced the fixes, and the trace of its IR drop rise.

Release 1.2 against release 1.1.1
---------------------------------

The release 1.2 figures come from the recorded run of the ``psm``
configuration on the release layout (``build/signoff/psm-record``), whose
routed DEF the release run rebuilt byte for byte (runs/release-1.2.rst). The
release 1.1.1 figures are those of its release run. One call printed the
tables side by side, and another the SRAM correction::

    python3 flow/power_breakdown.py --run build/signoff/psm-record \
        --before ../base111/signoff-psm-fill
    python3 flow/sram_power.py --run build/signoff/psm-record

=================  ==============  ===============  ===============  =========
Kind               Cells           Release 1.1.1    Release 1.2      Change
                                   mW               mW               mW
=================  ==============  ===============  ===============  =========
SRAM               10 / 10         34.605           23.229           -11.376
register           5,865 / 5,187   32.052           16.664           -15.388
clock tree         1,093 / 1,290   8.600            5.710            -2.889
combinational      28,157 / 28,479 7.964            9.361            +1.398
total, sign-off                    83.220           54.964           -28.256
SRAM correction                    +0.820           +11.715
total, corrected                   84.040           66.679           -17.361
=================  ==============  ===============  ===============  =========

=====================  ===============  ===============  =========
Unit                   Release 1.1.1    Release 1.2      Change
                       mW               mW               mW
=====================  ===============  ===============  =========
``u_fft``              52.349           37.850           -14.499
``u_hist``             15.907           5.595            -10.312
``u_ingest``           6.652            5.400            -1.252
``clk`` tree           2.714            2.165            -0.550
``u_window``           1.632            1.613            -0.019
``u_readout``          1.470            0.318            -1.152
``u_magnitude``        1.420            1.412            -0.008
``u_ring_node``        0.350            0.132            -0.218
``u_cfg_cdc``          0.317            0.291            -0.025
``u_masks``            0.211            0.095            -0.116
``ring_clk`` tree      0.185            0.082            -0.103
=====================  ===============  ===============  =========

The unit table holds sign-off's figures, so the SRAM part of ``u_hist`` and
``u_ingest`` is understated by the correction (10.3 and 1.2 mW). The
combinational column is assigned to units by neighbours, as before.

Register groups that changed, with the clock gates behind which they sit in
release 1.2:

=================================  ===========  ===============  ===============  ==========================
Group                              Flops        Release 1.1.1    Release 1.2      Behind
                                                mW               mW
=================================  ===========  ===============  ===============  ==========================
FFT stage 4 to 6 delay lines       1,456 / 0    10.432
FFT stage 4 to 6 words             0 / 1,456                     1.270            56 word gates
FFT stage 4 to 6 read registers    0 / 78                        0.579            stage gates
FFT stage 7 and 9 pipeline         298 / 246    2.302            1.907            stage gates
FFT rotators                       720 / 264    4.792            2.086            stage gates
FFT twiddle generators             436 / 188    2.488            1.079            stage gates
histogram pipe                     394 / 394    2.032            1.635            ``clk`` 195, lane 167,
                                                                                  readout 32
readout buffer                     264 / 264    1.163            0.138            ``u_gate_buffer``
readout control and port           58 / 58      0.255            0.041            ``u_gate_control``
ingest                             118 / 118    0.670            0.541            ``clk`` 61, write 33,
                                                                                  sample 24
masks                              46 / 46      0.203            0.071            four count gates
histogram sweeper                  30 / 30      0.128            0.072            timer 16, position 13
configuration, ring and resets     828 / 828    0.541            0.297            image gate 210 and others
all registers                      5,865 /      32.052           16.664
                                   5,187
=================================  ===========  ===============  ===============  ==========================

The words of the register files take 0.87 uW a flop (1.270 mW over 1,456
flops), against 7.2 uW when they shifted. The clock tree behind the FFT's
stage gates fell from 5.56 to 2.93 mW, and the 56 word gates with their 328
buffers take 0.28 mW. The free ``clk`` tree lost 29 buffers and 0.55 mW,
because 647 flops moved behind the new gates.

==================================  ============  ===========  =========  =========
Clock domain                        Open          Buffers      mW         Flops
==================================  ============  ===========  =========  =========
free ``clk`` tree                   1             266 / 237    2.71/2.17  1,341/694
``u_fft.u_gate_stage6``             0.979         185 / 46     1.56/0.38  1,154/172
``u_fft.u_gate_stage4``             0.979         84 / 36      0.91/0.27  526/168
``u_fft.u_gate_stage5``             0.979         78 / 18      0.59/0.14  447/57
``u_fft.u_gate_stage2``             0.979         57 / 30      0.72/0.27  366/190
stage 4 to 6 word gates (56)        0.030 to      0 / 328      0/0.28     0/1,456
                                    0.136
``u_hist.u_pipe.u_gate_lane``       0.585         0 / 29       0/0.15     0/167
``u_readout.u_gate_buffer``         0.118         0 / 39       0/0.07     0/264
the other eleven new gates          0.002 to      0 / 96       0/0.18     0/426
                                    0.849
==================================  ============  ===========  =========  =========

Pairs are release 1.1.1 / release 1.2.

Measured savings
~~~~~~~~~~~~~~~~

A fix is measured on its own flops, found by name in both netlists, plus
their share of the clock tree and, for the SRAM selects, the macros. The
tree is shared out level by level, so a new gate whose flops all belong to
one fix counts whole with the buffers behind it. The new gates are found by
tracing the clocks of the fix's flops. Combinational cells carry no
hierarchical name, so no fix is charged with them. The read trees and write
groups of the register files show only in the combinational power of
``u_fft``, which rose by 1.34 mW.

===============================  ========  ========  =====  =============================
Fix                              Estimate  Measured  Gap    Reason for a gap over 20%
                                 mW        mW
===============================  ========  ========  =====  =============================
delay lines, stages 4 to 6       9.670     10.098    +4%
readout buffer                   1.468     1.474     0%
readout control and port         0.320     0.306     -5%
readout data in the pipe         0.175     0.158     -10%
mask counts                      0.186     0.180     -3%
ingest samples                   0.074     0.064     -13%
ingest writes                    0.103     0.070     -32%  the flops' data still toggles
                                                            on half the cycles
sweeper position                 0.072     0.053     -26%  the gate and its five buffers
                                                            take 0.012 mW of 0.048
sweeper timer                    0.027     0.014     -48%  the gate is open on 72% of the
                                                            cycles, with its own tree
pipe sweep lane                  0.959     0.463     -52%  the gate is open on 58.5% of
                                                            the cycles, not 8.8%
ring image                       0.365     0.369     +1%
SRAM selects, banks              0.490     0.446     -9%   corrected; sign-off shows 10.14
SRAM selects, ``u_ovl``          0.030     0.030     0%    corrected; sign-off shows 1.23
twiddle table                    1.730     1.796     +4%
rotator half products            3.390     3.437     +1%
stage 7 and 9 write data         0.440     0.548     +24%  their tree share, 0.100 mW,
                                                            was not in the estimate
===============================  ========  ========  =====  =============================

The estimates of the last three rows come from the pricing of the FFT's
remaining registers, which used the same flop cost fit. The sweep lane's
estimate took the share of cycles with a valid ``s0`` (8.8%), but the lane's
gate also opens on a pending sweep request, which waits for a free cycle of
the update loop and is high on most cycles. The corrected SRAM select
figures come from ``flow/sram_power.py`` (below); the measured column of the
breakdown script takes sign-off's macro power and shows 10.14 and 1.23 mW,
which are not real.

SRAM clock power with the selects on the enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off charges each clock edge of an SRAM by the Liberty ``when`` states
of the clock pin's internal power (for port A of the 2P macros, states such
as ``A_MEN & !A_WEN & A_REN``). It takes the probability of a state as the
product of the pins' duties, as if they were independent. Release 1.2 drives
the read select of port A and the write select of port B from their enables,
so a read at duty d costs d of the edges, but sign-off charges d squared,
about a sixth of the accesses of a histogram bank. The single-port
``u_fft.u_dly128`` has been affected from the start, because its ``A_REN``
is the inverse of ``A_WEN``.

``flow/sram_power.py`` traces the enable and both selects of every port
back through buffers and inverters to a tie cell, a port or a logic output.
It prices the clock pin twice with the Liberty's energy per edge (all of
these tables are scalar): (a) with independent pins, as sign-off does, and
(b) with the joint states, in which pins from one source are equal or
complementary and tied pins are fixed. Model (a) plus the macro's other pins
must match sign-off's internal power for each macro within 3%, and did to the
printed digit on both runs. The corrected block power is the sign-off figure
plus the sum of (b) - (a). Only the SRAM clock pins are corrected.

===============================  ==========  ===========  ============
SRAM (mW)                        Sign-off    Joint (b)    (b) - (a)
===============================  ==========  ===========  ============
``u_hist.u_bank0``               0.377       1.955        +1.592
``u_hist.u_bank1``               0.369       1.937        +1.581
``u_hist.u_bank2``               0.519       2.312        +1.809
``u_hist.u_bank3``               0.397       2.008        +1.626
``u_hist.u_bank4``               0.295       1.722        +1.439
``u_hist.u_bank5``               0.410       2.044        +1.649
``u_ingest.u_ovl``               4.539       5.678        +1.199
``u_fft.u_dly128`` (1P)          4.165       4.467        +0.820
``u_fft.u_dly64``, ``u_dly256``  6.077,      5.960 each   0
                                 6.081
===============================  ==========  ===========  ============

The sign-off column is each macro's total, and the joint column its clock
pins alone. Under the joint model the selects on the enables save 0.446 mW
on the six banks and 0.030 mW on ``u_ovl``, the cost of idle edges with a
select high. ``make check-power`` holds the corrected figure to 70 mW, and
``make check-power-bad`` shows the script refusing a cut instance table and
a select on a net with no driver and no activity.

Against the plan
~~~~~~~~~~~~~~~~

The corrected 66.7 mW is 6.7 mW over the plan's 60 mW allowance. The SRAMs
take 34.9 mW of it corrected (the plan allowed 39), and the cells 31.7 mW
(the plan allowed about 20). What holds the cells above the allowance is the
FFT, which still moves on 97.9% of the cycles: its pipeline, rotator and
twiddle flops (8.0 mW), its gated clock trees (2.9 mW), the register-file
words and read registers (1.8 mW), and its combinational logic (about
7.3 mW). The FFT's three delay-line SRAMs take 16.4 mW corrected, since they
are read and written on every step. Not tried in this release: the stage outputs of
stages 1, 2, 7 and 8 (0.90 mW, four steps of latency), the rotator pre-add
register (its glitches would feed the multipliers), and reading the stage 7
and 9 lines two steps ahead (about 0.8 mW, a new access plan).

The IR drop of release 1.2 is 0.81 mV on ``VDD`` and 1.19 mV on ``VSS``
(0.099%), at a ``VSS`` point between two via stacks, and no rail is now fed
from one end over more than half a strap pitch (design review row 26).

Rail stubs
~~~~~~~~~~

The grid script now feeds every Metal1 rail end within half the strap pitch
of its net (37.8 um), since the breakdown below found the worst point of
release 1.1 at the far end of a 74 um stub. ``make check-rail-stubs`` reads
the stubs from the pdn stage's database. Before is the release 1.1.1 layout,
"grid only" is that routed layout with only its grid rebuilt by the new
script, and release 1.2 is the new layout (``--only power,ir`` runs for the
first two, the release run for the last).

=========================================  ================  ================  ================
Figure                                     Release 1.1.1     Grid only         Release 1.2
=========================================  ================  ================  ================
longest one-sided stub, ``VDD``            74.10 um          11.34 um          11.34 um
longest one-sided stub, ``VSS``            49.14 um          36.30 um          36.30 um
stubs over 37.8 um, ``VDD`` and ``VSS``    452 and 40        0 and 0           0 and 0
worst static drop, ``VDD``                 1.51 mV           0.85 mV           0.81 mV
worst static drop, ``VSS``                 1.03 mV           1.03 mV           1.19 mV
TopMetal1 density (headroom over 25%)      27.80% (2.80)     not measured      27.72% (2.72)
=========================================  ================  ================  ================

The two edge straps add 8,119 um2 of TopMetal1, and the fill loses
12,207 um2 around them. The worst ``VSS`` point of release 1.2 lies between
two via stacks, at (578.4, 661.5) um, where 38 cells under two ``VSS``
stacks draw 124 uW. Its drop comes mostly from the stack current (64.6 uA),
not from a one-sided stub.

Release 1.1.1 breakdown
-----------------------

Every figure below comes from the working sign-off run ``psm-fill`` of
release 1.1.1 (``build/signoff/psm-fill`` of the release run in
``runs/release-1.1.1.rst``), whose layout is that of release 1.1, unless a
table names the run ``r10-ir``. A rehearsal run on the same layout gave the
same tables to the last digit. Run ``r10-ir`` is
release 1.0 rebuilt from a worktree of tag ``release-1.0`` (``114b589``) with
its own build folder and judged by the power and IR checks alone::

    make synth layout views LAYOUT_THREADS=4 SYNTH_THREADS=4
    signoff run signoff/psm.toml --only power,ir -j 4 --out build/signoff/r10-ir

The rebuild took 2 min 2 s and the two checks 4 min 10 s. The tables were
printed by one call, in 11 s::

    python3 flow/power_breakdown.py --run build/signoff/psm-fill \
        --reference ../r10/build/signoff/r10-ir

The script reads the run's per-instance power (``power/instances.tsv``), the
final netlist (``layout/final.v``), the activity of the workload's
gate-level run (``activity/activity.tcl``), and for the IR part the VDD
voltage and segment current tables (``ir/``) and the final DEF. It traces
the clock network through the netlist to tell which buffers and flops hang
behind which clock gate. It fails with a message when an input is missing,
cut short or does not parse, or when the netlist, the power table and the
activity disagree. A power table cut at 5 MB failed as it must::

    power_breakdown: FAIL .../truncated.tsv:108949: 2 fields, 6 expected

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Run ``psm-fill``. The kinds reproduce the groups of the sign-off report
(``report.json``) of both runs to the microwatt. Clock tree means the 20
clock gates and the 1,073 buffers traced from ``clk`` and ``ring_clk``.

==============  =======  ========  =======  ===========================
Kind            Cells    mW        Share    Release 1.0 (``r10-ir``)
==============  =======  ========  =======  ===========================
SRAM            10       34.605    41.6%    34.607 mW
register        5,865    32.052    38.5%    31.951 mW
clock tree      1,093    8.600     10.3%    9.941 mW (1,476 cells)
combinational   28,157   7.964     9.6%     8.342 mW
total                    83.220             84.841 mW
==============  =======  ========  =======  ===========================

Tie, fill and antenna cells draw nothing measurable. By unit, with clock
buffers charged to the unit of their gate and the buffers ahead of the gates
kept apart:

=====================  ======  =========  ===========  ==============  ======
Unit                   SRAM    Registers  Clock tree   Combinational   Total
=====================  ======  =========  ===========  ==============  ======
``u_fft``              16.326  24.535     5.557        5.931           52.349
``u_hist``             12.508  2.683      0.100        0.615           15.907
``u_ingest``           5.771   0.670                   0.212           6.652
``clk`` tree                              2.714                        2.714
``u_window``                   0.913                   0.719           1.632
``u_readout``                  1.418                   0.052           1.470
``u_magnitude``                1.088                   0.332           1.420
``u_ring_node``                0.291                   0.059           0.350
``u_cfg_cdc``                  0.237      0.043        0.038           0.317
``u_masks``                    0.203                   0.008           0.211
``ring_clk`` tree                         0.185                        0.185
reset synchronizers            0.013                                   0.013
=====================  ======  =========  ===========  ==============  ======

The synthesized netlist names only its flops by hierarchy. The 29,232 cells
without a hierarchical name were given the unit of most of their neighbours
on nets of up to 16 pins, so the combinational column is an estimate. The
other columns are exact.

SRAMs
~~~~~

Run ``psm-fill``. Reads and writes per cycle of ``clk`` were taken from the
activity of each macro's pins, as the clock edges at the port per cycle
times the share of time that the memory enable (``MEN``) is high times the
share of time that the read or write select is high. For every macro at most
one of these varies, so the product is exact up to the sampling of a level
signal by its clock.

==============================  ===============  ============  ============  ======  =========
Instance                        Clock            Reads/cycle   Writes/cycle  mW      pJ/access
==============================  ===============  ============  ============  ======  =========
``u_fft.u_dly64`` (256x32)      stage 7 gate     0.979         0.979         6.076   30.3
``u_fft.u_dly128`` (1P 64x64)   stage 8 gate     0.508         0.471         4.169   41.6
``u_fft.u_dly256`` (256x32)     stage 9 gate     0.979         0.979         6.081   30.3
``u_ingest.u_ovl`` (512x32)     ``clk``          0.963         0.491         5.771   38.8
``u_hist.u_bank0`` (1024x32)    ``clk``          0.169         0.185         2.044   56.3
``u_hist.u_bank1``              ``clk``          0.168         0.184         2.025   56.3
``u_hist.u_bank2``              ``clk``          0.202         0.218         2.400   55.9
``u_hist.u_bank3``              ``clk``          0.174         0.190         2.097   56.2
``u_hist.u_bank4``              ``clk``          0.148         0.164         1.811   56.6
``u_hist.u_bank5``              ``clk``          0.177         0.193         2.132   56.2
==============================  ===============  ============  ============  ======  =========

The FFT macros are accessed on every FFT step (0.979 of the cycles) through
their stage's gated clock, which is what a delay-feedback stage needs. The
banks see the one read-modify-write per cycle of the update stream spread
over six banks, plus the sweeper and the readout. A straight line through
the six banks gives 53.6 pJ per access and 0.099 mW per bank with no access
at all. The macro's Liberty gives nearly as much (0.091 mW) for clock edges
on ports whose enable is low, 0.36 pJ an edge on the read port and 0.53 pJ on
the write port, because their read and write selects are tied high.

Registers
~~~~~~~~~

Run ``psm-fill``. Clocked is the number of clock edges at the group's flops
per cycle of their own clock. Change is the number of output toggles per bit
per cycle, as the mean and the largest over the group. The share of cycles
in which any bit of a group changes is at least the largest. Behind names
the clock gate ahead of the group's flops, with the number of flops where
there are several.

==================================  =====  =====  =======  =======  ============  ==============================
Group                               Flops  mW     uW/flop  Clocked  Change, mean  Behind
                                                                    and largest
==================================  =====  =====  =======  =======  ============  ==============================
FFT stage 1 delay line (1 word)     26     0.187  7.21     0.979    0.452, 0.527  ``u_gate_stage1``
FFT stage 2 delay line (2 words)    52     0.379  7.28     0.979    0.480, 0.534  ``u_gate_stage2``
FFT stage 3 delay line (4 words)    104    0.762  7.33     0.979    0.510, 0.591  ``u_gate_stage3``
FFT stage 4 delay line (8 words)    208    1.525  7.33     0.979    0.515, 0.617  ``u_gate_stage4``
FFT stage 5 delay line (16 words)   416    2.951  7.09     0.979    0.491, 0.560  ``u_gate_stage5``
FFT stage 6 delay line (32 words)   832    5.955  7.16     0.979    0.506, 0.556  ``u_gate_stage6``
FFT stages 1 to 6, pipeline         177    1.358  7.67     0.979    0.45 to 0.52  each stage's gate
FFT stage 7 pipeline                147    1.097  7.46     0.979    0.442, 0.963  ``u_gate_stage7``
FFT stage 8 pipeline                229    1.631  7.12     0.979    0.401, 0.963  ``u_gate_stage8``
FFT stage 9 pipeline                151    1.205  7.98     0.979    0.449, 0.963  ``u_gate_stage9``
FFT rotators                        720    4.792  6.66     0.979    0.348, 0.545  gates of stages 2, 4, 6, 8
FFT twiddle generators              436    2.488  5.71     0.979    0.250, 0.963  gates of stages 2, 4, 6, 8
FFT input and output                39     0.204  5.24     0.980    0.198, 0.963  input gate 26, stage 9 gate 11,
                                                                                  free ``clk`` 2
histogram pipe                      394    2.032  5.16     1        0.120, 0.953  none
histogram bank read registers       198    0.248  1.25     0.198    0.032, 0.268  ``g_read[0]`` to ``[5]`` 192,
                                                                                  free ``clk`` 6
histogram sweeper                   30     0.128  4.27     1        0.053, 0.703  none
histogram control and clear         63     0.275  4.37     1        0.001, 0.020  none
readout buffer                      264    1.163  4.41     1        0.000, 0.001  none
readout control and port            58     0.255  4.40     1        0.013, 0.118  none
masks                               46     0.203  4.41     1        0.036, 0.833  none
ingest                              118    0.670  5.67     1        0.273, 0.982  none
window                              141    0.913  6.48     1        0.317, 0.953  none
magnitude                           188    1.088  5.79     1        0.248, 0.953  none
configuration, ring and resets      828    0.541  0.65     0.416    0.011, 0.643  ``ring_clk`` 265, the four
                                                                                  transfer gates 532, ``clk`` 31
==================================  =====  =====  =======  =======  ============  ==============================

Note that the FFT's ten gates are open on 97.9% of the cycles, because the
FFT takes a point on nearly every cycle. Samples arrive on every second
cycle and each one enters two overlapped frames. The gates save almost
nothing on this workload. The delay lines in flops are those of stages 1 to
6, which shift on every step. Stages 7 to 9 keep their lines in the SRAMs
above and hold only pipeline flops. Stage 6 holds 864 flops at 6.18 mW.

A least-squares fit of the 5,769 ``sg13g2_sdfrbpq_1`` flops to their clock
edges and output toggles gives the cost that the fixes below are priced
with. The 288 flops on the free ``clk`` whose output never moves take 4.39 uW
each (median), which the fit matches (4.34 uW at 102.4 MHz). A flop behind a
gate that is seldom open costs 0.15 to 1.25 uW.

=====================================  =========
Term                                   Value
=====================================  =========
per clock edge                         42.4 fJ
per output toggle (with its net)       60.6 fJ
per flop, constant                     0.043 uW
rms residual                           0.62 uW
=====================================  =========

Clock tree by domain
~~~~~~~~~~~~~~~~~~~~

Run ``psm-fill``. A gate's row holds the gate and the buffers behind it. The
port rows hold the buffers ahead of the gates. Open is the share of cycles of
the root clock on which the gate passes an edge. Every gate hangs on the free
``clk`` tree but two of the transfer gates, which hang on ``ring_clk``.

===================================  ==============  =========  =====  =====  ===============================
Domain                               Open            Buffers    mW     Flops  Other sinks
===================================  ==============  =========  =====  =====  ===============================
free ``clk`` tree                    1               266        2.714  1,341  14 SRAM clock pins, 18 gates
``ring_clk`` tree                    1               50         0.185  265    2 gates
``u_fft.u_gate_input``               0.979           8          0.056  26
``u_fft.u_gate_stage1``              0.979           8          0.087  53
``u_fft.u_gate_stage2``              0.979           57         0.721  366
``u_fft.u_gate_stage3``              0.979           25         0.168  133
``u_fft.u_gate_stage4``              0.979           84         0.913  526
``u_fft.u_gate_stage5``              0.979           78         0.590  447
``u_fft.u_gate_stage6``              0.979           185        1.559  1,154
``u_fft.u_gate_stage7``              0.979           31         0.247  147    2 SRAM clock pins
``u_fft.u_gate_stage8``              0.979           114        0.863  521    1 SRAM clock pin
``u_fft.u_gate_stage9``              0.979           32         0.353  162    2 SRAM clock pins
``u_hist.g_read[0]`` to ``[5]``      0.148 to 0.202  7 or 8     0.100  192
``u_cfg_cdc``, four transfer gates   0.034 to 0.164  90 in all  0.043  532
===================================  ==============  =========  =====  =====  ===============================

The FFT's gated trees take 5.56 mW of the 8.60 mW, and stage 6 alone
1.56 mW. Release 1.0 had 1,476 clock tree cells at 9.94 mW (run
``r10-ir``), 383 buffers more than release 1.1.

Candidate fixes
~~~~~~~~~~~~~~~

None of these was tried. The savings are estimates from run ``psm-fill``
with the flop cost above, and they count the clock tree behind a new gate
at the average cost per sink of its port's tree (1.98 uW on ``clk``,
0.69 uW on ``ring_clk``) for the share of cycles the gate is shut. A new
gate is charged 3.32 uW, the median of the bank read gates.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 20 20

   * - Fix
     - Saving mW
     - Area
     - Timing
     - Verification
   * - Delay lines of stages 4 to 6 as register files behind word clock gates
     - 9.67
     - about 12,500 um2 (1.9%)
     - a read tree ahead of the butterfly
     - simulation against the FFT model
   * - Clock gates on existing enables (readout, masks, ingest, sweeper)
     - 2.42
     - 11 gates, less the enable muxes of the flops
     - enables from flops or shallow logic
     - equivalence of RTL and netlist as today
   * - Sweep lane of the histogram pipe gated on its valid bits
     - 0.96
     - 1 gate
     - enables come from flops
     - held values when not valid, so the X checks and coverage again
   * - Ring image gated on its write strobe
     - 0.37
     - 1 gate
     - 40 ns period
     - as for the sweep lane
   * - SRAM read and write selects driven by the port enables
     - 0.49 (banks), 0.03 (``u_ovl``)
     - none
     - as the enables
     - the memory model with the selects low
   * - Operand isolation
     - under 0.23
     - AND gates on operands
     - one more gate level
     - as for the clock gates

**Delay lines as register files.** A delay line of N words written at a
pointer clocks one word per step, behind that word's gate, instead of
shifting all N words. Each flop then sees one edge and half a toggle per bit
in N steps. The read of the word at the pointer is priced as a one-hot
AND-OR tree with 1 + log2 N node toggles per bit per step at half a flop
output toggle, and the write bus as toggling half its bits each step into
every word at an eighth of an output toggle per load. These two terms are
assumptions, and doubling them takes 1.7 mW off the saving of stages 4 to 6.

==========  =====  =====  ========  ========  ============  ===========  ==========  ========
Stage       Words  Flops  Flops mW  Tree mW   Flops after   Word gates   Read and    Saving
                                                                         write       mW
==========  =====  =====  ========  ========  ============  ===========  ==========  ========
2           2      52     0.379     0.102     0.190         0.007        0.178       0.051
3           4      104    0.762     0.127     0.197         0.013        0.276       0.363
4           8      208    1.525     0.359     0.202         0.027        0.395       1.200
5           16     416    2.951     0.543     0.207         0.053        0.552       2.616
6           32     832    5.955     1.120     0.228         0.106        0.789       5.854
==========  =====  =====  ========  ========  ============  ===========  ==========  ========

Stages 2 and 3 gain too little to be worth the change. Stages 4 to 6 give
9.67 mW. The area is about 0.65 N cells a bit for the read tree, N gates and
a write decoder, or 56 gates and about 1,000 small cells for the three
stages. The read tree adds about five gate levels ahead of the butterfly
adder. If a stage's paths cannot take them, a register that reads the tail
one step ahead takes them off the path, at 26 flops (about 0.19 mW) a stage.
The equivalence checker proves the netlist against its own RTL only, so the
new stages must be shown bit-exact against the FFT model in simulation. The
lines have no reset today, and none is needed after the change, because the
first 511 bins never leave.

**Clock gates on existing enables.** Each row moves flops that already load
only under an enable behind one gate on that enable.

==============================  =====  ======  =======================  =====  =========
Flops                           Count  mW now  Enable share             Gates  Saving mW
==============================  =====  ======  =======================  =====  =========
readout buffer                  264    1.163   0.118 (``rdo_rvalid``)   1      1.468
readout control and port        58     0.255   0.118 (``active``)       1      0.320
readout data in the pipe        32     0.147   0.118 (``rdo_rvalid``)   1      0.175
mask counts, one gate a mask    40     0.177   0.835, 0.008, 0.005,     4      0.186
                                               0.002 (hits)
ingest samples                  24     0.165   0.491 (``smp_valid``)    1      0.074
ingest writes                   33     0.171   0.491 (``write``)        1      0.103
sweeper position                13     0.048   0.088 (``taken``)        1      0.072
sweeper timer                   16     0.075   0.703 (counting)         1      0.027
pipe sweep lane                 167    0.707   0.088 (``s0_valid``)     1      0.959
ring image                      210    0.228   0.005 (bit changes)      1      0.365
==============================  =====  ======  =======================  =====  =========

Of the 3.75 mW, 1.22 mW is the clock tree behind the new gates. The readout
(1.96 mW with its data register in the pipe) and the sweep lane (0.96 mW)
are the large items. The ingest runs at the sample rate, so half its
cycles are saved, but it holds few flops. The sweep lane of the histogram
pipe (``s0`` to ``s3``, ``sh1``, ``sh2``) has valid bits and no enable
today, so gating it lets its keys and data hold when not valid, which the X
checks and coverage must see again. The ring image enable is taken as the
sum of its bits' change rates, which can only understate how often it is
written. The gates take ``scan_en`` as their test enable, as the existing
ones do, so the chains shift as before.

**SRAM enables.** The enables already follow the need, so no access can be
saved. The clock edges at idle bank ports can, at no cost in cells. The
Liberty charges nothing for an edge while a port's enable and both selects
are low, so driving ``A_REN`` from the read enable and ``B_WEN`` from the
write enable, instead of tying them high, saves 0.49 mW over the six banks
and 0.03 mW at ``u_ovl``. This rests on the macro's Liberty alone.

**Operand isolation.** The bound is each unit's combinational power in the
cycles in which its valid is low: 0.124 mW in ``u_fft`` (busy 0.979), 0.034
in ``u_window``, 0.016 in ``u_magnitude``, 0.008 in ``u_ingest``, 0.046 in
``u_readout`` and none in ``u_hist``. The datapaths are busy nearly every
cycle, so isolation saves little here. The activity comes from a run without
cell delays, so glitch power, which isolation also cuts, is not in the
report.

Target for the next release
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The delay lines of stages 4 to 6 (9.67 mW), the new clock gates (3.75 mW)
and the SRAM selects (0.52 mW) add up to 13.9 mW, which would bring the
workload to about 69 mW. That is the target that this record sets for the
power recovery. Operand isolation would add at most 0.23 mW. The plan's
60 mW is not reached by these fixes. What remains is mostly the FFT's
pipeline, rotator and twiddle registers (12.8 mW), which change on nearly
every step of a busy FFT.

IR drop rise from 0.098% to 0.126%
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst static drop on ``VDD`` rose from 1.17 mV (release 1.0) to 1.51 mV
(release 1.1) while the power fell by 1.6 mW. Both figures were reproduced,
1.171 mV in run ``r10-ir`` and 1.506 mV in run ``psm-fill``.

The grid is not the cause. The ``SPECIALNETS`` of the two DEFs are identical,
both layouts have the same 4,287 via stacks from the Metal1 rails up to
TopMetal1, and the sign-off IR check used the same layer resistances and the
same sources. The ``VDD`` straps on TopMetal1 lie every 75.6 um, and a rail
joins a strap only through a via stack where the strap crosses it. A row
that ends at a macro halo between two ``VDD`` straps therefore leaves a rail
stub that is fed from one end only. Such a stub runs from the strap at
x = 444.78 um to x = 518.9 um, where the rows stop at the halo of
``u_hist.u_bank0``, and the next strap (x = 520.38 um) crosses no rail.

The worst point of both layouts lies at the far end of such a stub. The
table gives the stub at the worst point of each layout, in both layouts.

=====================  =========  =======  ========  ========  ======  ========  =====
Stub                   Run        Drop mV  Stack uA  Drop at   Cells   Cells'    Rows
                                                     stack mV  uW      uW x um   used
=====================  =========  =======  ========  ========  ======  ========  =====
A, worst of 1.1        psm-fill   1.506    70.7      1.275     81.4    2,778     92%
A                      r10-ir     0.705    34.6      0.623     28.8    640       29%
B, worst of 1.0        psm-fill   0.231    12.5      0.227     7.4     111       28%
B                      r10-ir     1.171    39.9      0.719     44.8    2,305     20%
=====================  =========  =======  ========  ========  ======  ========  =====

Stub A is the rail at y = 415.80 um from the strap at x = 444.78 um to the
halo of ``u_hist.u_bank0`` at x = 518.9 um. Stub B is the rail at
y = 786.24 um from the halo of ``u_fft.u_dly128`` at about x = 835 um to
the strap at x = 898.38 um.

Stack uA is the current down the one via stack that feeds the stub, the
cells' uW x um is their power times their distance from it, and rows used
is the share of sites taken by cells other than fillers in the two rows on
the stub (78% and 42% over ten rows on stub A).

In release 1.1 stub A carries two ``sg13g2_buf_8`` of the stage 9 gated
clock tree (``clkbuf_3_3__f__00707_`` at 18.95 uW,
``clkbuf_leaf_18__00707_`` at 12.38 uW), five stage 9 flops (7.8 to 9.5 uW)
and 17 small gates, 81.4 uW in all. In release 1.0 the same stub held three
flops of stage 8 and the rotator, 28.8 uW. Its via stack carries 70.7 uA
against 34.6 uA, and the two clock buffers alone draw 26 uA of it. The
stack's resistance from Metal1 to TopMetal1, about 18 ohm, accounts for
1.275 mV of the 1.506 mV, and the stub's rail for the rest. Stub B, the worst
of release 1.0, held three buffers of the free ``clk`` tree there (44.8 uW).

The cause is therefore the placement of release 1.1, not the grid or the
total power. The 151 flops of stage 9 sat around (763, 658) um in release
1.0 (medians) and sit around (356, 416) um in release 1.1, where they and
their gated clock tree fill the rail stubs next to the bank row's halo.
Release 1.1 changed several steps of the flow ahead of routing, among them a
global placement that no longer keeps the placer's own repairs, grouped tie
cells and leaf clusters of 100 um. Which of these moved stage 9 was not
isolated. The ``VSS`` drop did not rise (1.03 mV against 1.05 mV), because
a ``VSS`` strap crosses the middle of that stretch at x = 482.58 um, which
leaves the ``VSS`` stubs there 36 um long.

The drop stays at 4% of the 36 mV limit. Should it matter, a via stack or a
strap at the halo edge, or keeping clock buffers off rail stubs, would
remove the one-sided feed.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- Run ``r10-ir`` ran only the power and IR checks on the rebuilt release
  1.0 layout. Its DEF could not be
  compared byte for byte with the release's, which was not kept, but its
  40,426 placed cells, 84.84 mW and 1.17 mV equal the release record.
- The savings are estimates on one workload at the typical corner and were
  not tried. The read and write cost of the register-file delay lines, the
  tree cost per sink and the cost of a new gate are assumptions stated above.
- The activity comes from a run without cell delays, so glitch power is in
  none of the figures.
- The unit of the cells without a hierarchical name is inferred from their
  neighbours.
- The SRAM select fix rests on the macro's Liberty. No other model of the
  macro's idle clock power was checked.
- Current density inside the block and the dynamic drop were not checked.
