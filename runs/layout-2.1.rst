Layouts of release 2.1
======================

Release 2.1 lays out two products from one synthesized netlist with one
flow: the release 2.0 block (die 2,785.92 x 1,867.32 um) and the derivative
for the 61.44 Msps chip's slot (die 2,299.68 x 1,837.08 um, PRODUCT=compact).
Release 2.0's open points were fixed in the shared flow first, on the
release 2.0 floorplan, and judged at each stage's own margin and by the
sign-off command's slack, clocks and electrical checks at 122.88 MHz. Each
layout below took about 3 minutes at 8 threads, and its rows are in
``runs/runs.csv``.

Stage slack of each run, in ns (setup margins 0.651 at placement, 0.407
after the tree, 0.244 at global route):

==========  ======================================  =========  =====  ======  =========  =========
Run         Change                                  Placement  Tree   Global  Sign-off   Sign-off
                                                                      route   setup      hold
==========  ======================================  =========  =====  ======  =========  =========
2.0         release 2.0 (``73f297c``)               -0.33      0.43   0.43    0.411      0.072
base-1      schedule before the tree, early read    0.32       0.44   0.37    0.452      0.076
            clocks, port flops before the stitch
base-2      10 um halos on the FFT macros' pinless  0.51       0.41   0.37    0.410      0.078
            edges, pin-edge halos as blockages
base-4      rows cut over the pin-edge halos        0.37       0.23   0.24
base-5      bank read registers at their pins       0.55       0.45   0.39    0.401      0.078
compact-1   the slot, same stages and settings      0.54       0.42   0.52    0.495      0.079
==========  ======================================  =========  =====  ======  =========  =========

Placement against the schedule
------------------------------

Release 2.0 placed and repaired with ideal clocks, so its placement stage saw
the bank reads 0.33 ns short of the period, where the tree's schedule later
gave them 0.8 to 1.15 ns more. The placement and repair stages now set the
schedule's latencies on the ideal clocks in both modes: ``A_CLK`` of the six
banks and the overlap buffer at -0.17 ns, the bank read registers at
``A_CLK`` + ``SKEW_MIN`` (early) and + ``SKEW_MAX`` (late), and the readout
port gate's clock pin at +0.32 ns. The stage then timed the paths the tree
builds. In base-1 the worst paths were bank 3's reads::

    u_hist.g_read[3].word[0]$_DFF_P_/D (sg13g2_sdfrbpq_2)    8.19    7.87    0.32 (MET)
    u_hist.g_read[3].word[8]$_DFF_P_/D (sg13g2_sdfrbpq_2)    8.19    7.78    0.41 (MET)

In base-5 they are every bank's reads at 0.55 ns (banks 1 and 4 first).
They are timed at the window's early edge, so the macro's clock-to-output
(7.41 to 7.71 ns at slow) and the register's setup leave them 0.55 ns, and
the tree's delay and trim cells aim them at 0.457 ns. The placement margin
of 0.651 ns therefore stays a listed miss of ``make check-flow-results``
(placement 0.550 of 0.651 ns on the release 2.0 block, 0.540 on the
derivative), for a cause that the tree's schedule settles.

Early read clocks
-----------------

Each advanced ``A_CLK`` still joins the net that fed its leaf buffer. Where
its slew at the slow corner is then over the tree's aim of 0.12 ns, a clone
of that net's driver beside the driver takes the pin alone, which keeps its
level. Leaf drivers over the aim are sized up or cloned onto half of their
loads, and the stage stops if any register, clock gate or macro clock pin is
still over the aim. On the release 2.0 placement the first try, with the
clones placed at the pins, left 0.489 ns on a clone's input and delayed
banks 4 and 5's ``B_CLK`` by 0.45 ns. With the clones beside their drivers:

=================================  ================  =================
``A_CLK`` at slow (base-1)         Release 2.0       Release 2.1 flow
=================================  ================  =================
banks 4 and 5, slew                0.216, 0.212 ns   0.072, 0.108 ns
largest slew at a clock sink       0.218 ns          0.120 ns or less
leaf nets over 0.12 ns, before     21                6 (sized or cloned
repair                                               in 2 rounds)
``A_CLK`` lead over ``B_CLK``      0.14 to 0.19 ns   0.15 to 0.27 ns
=================================  ================  =================

The trunk above the leaves is the tree builder's, and reaches 0.26 to
0.27 ns of slew at a buffer input on the placement estimates. The stage
reports it and does not stop on it. The read clocks now lead the write
clocks by up to 0.27 ns, which the same-word SRAM runs cover
(``runs/collision.rst``).

Scan after the port flops
-------------------------

The port buffers and the readout port flops are now placed in the
placement stage, before the stitch, and no chain starts or ends on a bank
read register or a port flop, whose late clock would fall on a scan port's
path. Base-2 had started a chain on ``rd_data[0]`` at the east edge, 3,093
um from its ``scan_in`` pin. Link lengths from ``flow/scan_wires.py`` on the
placed DEF:

===============================  ===========  ==========  ===========
Scan links                       Release 2.0  base-5      compact-1
===============================  ===========  ==========  ===========
total                            153.06 mm    147.69 mm   141.51 mm
longest (a ``scan_in`` pin to    2,441.6 um   2,525.5 um  2,163.5 um
its chain's first flop)
longest at a port flop           635.1 um     560.3 um    318.9 um
===============================  ===========  ==========  ===========

Pin-edge halos and read registers
---------------------------------

Base-2 gave the FFT macros' pinless edges a 10 um halo and put the 40 um in
front of the pin edges as placement blockages. The review of the plan
(design review, row 48) asked that the rows there be cut, since their rails
and via stacks stood in front of the SRAM pins. Base-4 cut them, and the
tree stage fell to 0.23 ns: the placer had pulled bank 3's read registers up
to 300 um away, below ``u_ovl``, where its read kept 0.142 ns before the
trims. Base-5 places each read register at the ``A_DOUT`` pin that drives
it and lets the legaliser put it in the strip, and every bank's read now
keeps 0.90 to 1.03 ns after ``A_CLK`` with the tree stage at 0.45 ns.

The slot
--------

The first layout of the slot, with the same stages and settings and only
the floorplan inputs of ``flow/compact.mk``, met every stage margin but
placement and routed with no violation. Global routing overflowed 4,281
tracks on the first routes and none at the end, and its tightest area was
98% of what detailed routing can fill (release 2.0 block: 106%). The logic
packs west of the band's middle, and the band's east third holds little
but the readout.

=========================================  ===============  ===============
Global and detailed routing                Release 2.0      Derivative
                                           block (base-5)   (compact-1)
=========================================  ===============  ===============
usage Metal2, Metal3, Metal4, Metal5       10.5, 10.9,      13.2, 15.8,
                                           10.1, 8.5%       14.5, 10.2%
global-route wire length                   2,865,459 um     2,776,530 um
detailed-route wire length                 2,195,706 um     2,113,526 um
detailed-route violations                  0                0
=========================================  ===============  ===============

Not checked in these runs: the full sign-off of each layout, which
``runs/release-2.1.rst`` records, and whether the trunk's slew would close
with a repeater on its longest nets.
