Release 1.1
===========

Release 1.1 is commit ``2fb6d9a`` (tag ``release-1.1``). It was cloned into
an empty folder with an empty build folder linked, and built and judged by
one call::

    make signoff SIGNOFF_RECORD=--record

It started at 17:50:17 UTC and ended at 18:55:15 UTC (64 min 58 s wall
time). It synthesized the RTL, ran the layout from floorplan through the
ECO stage to the filled GDS, built the views, ran the sign-off command
twice, and then ran the own checks, the ECO hold gap, the worst paths, the
integration figures, the census, the IR drop at the chip feed and the
TopMetal2 check. The routed DEF is byte for byte the one of the working
layout in ``runs/layout.rst``, and the built views equal the committed
``views/``. The RTL and the outline are those of release 1.0.

Verdicts
--------

::

    signoff run signoff/psm.toml -j 8 --record --out build/signoff/psm
    OPEN  drc          3 of 4 items passed, 2147 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: tool: ...]
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN psm (not signed off): 29 passed; open: drc; not applicable: frozen, levels, faults, record

    signoff run signoff/psm.toml --release -j 8 --out build/signoff/psm-release
    FAIL  drc          3 of 4 items passed, 1304 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL psm (not signed off): 30 passed; failed: drc; not applicable: frozen, levels, faults

Every check but ``drc`` passed in both runs, and ``drc`` failed on one
rule only. Release 1.1 is therefore not signed off. ``make signoff`` ended
with status 2, because a release lists no open item.

The one miss: TopMetal2 density
-------------------------------

The density rules now run at sign-off (``[decks] density = true``), and the
block carries its own fill. Every density rule passes but TM2.c, the
kit's minimum global TopMetal2 density of 25%. The block holds no
TopMetal2, because that layer is the chip's: the chip's TopMetal2 straps
cross the block and feed its TopMetal1 pins, and the abstract leaves
TopMetal2 free for them. The rule can therefore be met only in the chip, by
its straps and its own fill. The sign-off command reads it on the block's
GDS alone, so the item stands in ``signoff/pending`` with a reason that
starts with ``tool:``. ``make check-top-metal2`` stands in for it. It finds
no TopMetal2 shape in the block's GDS, and 29.7% of TopMetal2 over the block
from the assumed chip straps (15 um at 100 um for each net), and it fails on
straps of 5 um (9.9%)::

    check-top-metal2: PASS no TopMetal2 in the block; the chip straps give 29.7% over it
    check-top-metal2-bad: PASS the check failed as it must: the chip straps give 9.9% TopMetal2 over the block, outside 25 to 70%

Own checks in the same call::

    check-xprop: PASS no control output unknown in 20000 clk cycles, 12288 words read out
    check-xprop-gates: PASS no control output unknown in 20000 clk cycles, 12288 words read out
    check-scan: PASS 9 chains shift their full length
    check-flow-results: PASS capacitance, worst-endpoint slack and every stage margin hold in one run
    check-clock-targets: PASS clock skew and insertion delay meet the plan at both corners
    check-views-abstract: PASS size, 105 pins, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, 73 TopMetal1 straps as pins, nothing on TopMetal2
    check-views-models: PASS every port within 10 ps; largest difference slow -3.9 ps, typ -3.2 ps, fast -2.8 ps
    check-views-constraints: PASS 2 constraint views read against build/psm/views/psm.v with every object found and every endpoint constrained
    (all nine bad-input cases failed as they must)
    eco-hold-gap: sign-off worst hold slack 0.0585 ns (func) and 0.0601 ns (shift), stated margin 0.050 ns: met
    census: PASS; census refuses a dump without u_cfg_cdc.cfg_captured$_DFF_PP0_
    ir-feed: PASS power, PASS ir (VDD 0.12658 %, 1.52 mV; VSS 0.086583 %, 1.04 mV)

The clock target miss of release 1.0 is closed by design review row 17:
the plan keeps only the upper bounds on insertion delay, and the routed
tree of ``clk`` reaches its registers at 1,422 to 1,647 ps at slow with a
skew of 225 of 400 ps.

Release 1.0 against 1.1
-----------------------

Both columns are sign-off figures of the release runs, and the cell kinds
are from ``make census`` on the final database of each.

==========================================  ==============  ==============
Figure                                      Release 1.0     Release 1.1
==========================================  ==============  ==============
placed cells                                40,426          36,270
logic from synthesis                        24,110          24,589
flops and clock gates                       5,885           5,885
repair buffers                              3,740           1,971
tie cells                                   2,427           1,153
clock tree buffers                          1,456           1,073
``scan_en`` tree                            1,094           1,053
hold buffers (ECO stage among them)         1,545 (563)     315 (66)
logic added by layout                       68              128
port buffers, antenna diodes                101, 0          101, 2
cell area                                   689,829 um2     656,140 um2
utilization with the macros                 52.3%           51.6%
wire length, vias                           2,122,446 um,   2,005,250 um,
                                            273,819         263,512
setup slack, func and shift, slow           +1.093, +8.798  +1.162, +8.898
                                            ns              ns
hold slack, func and shift, fast            +0.149, +0.149  +0.058, +0.060
                                            ns              ns
clock skew, slew at the registers (typ)     199 ps, 57 ps   167 ps, 81 ps
power (workload, typical)                   84.84 mW        83.22 mW
  SRAMs                                     34.61 mW        34.61 mW
  registers                                 31.95 mW        32.05 mW
  clock tree                                9.94 mW         8.60 mW
  combinational                             8.34 mW         7.96 mW
IR drop on VDD, pins and chip feed          0.098%, 0.100%  0.126%, 0.127%
DRC, working run                            1,612 s, no     2,147 s, with
                                            density rules   density rules
DRC, release run (no extra rules)           618 s, no       1,304 s, with
                                            density rules   density rules
==========================================  ==============  ==============

The density rules cost about 470 s of DRC on the filled block (the density
deck's own time in both 1.1 runs). On the unfilled release 1.0 GDS the same
deck took 1,346 s, and 399 s once that GDS was filled. The fill itself runs
in the final stage in 57 s on 8 processes.

The worst IR drop point moved to ``u_fft.u_stage9`` at (511, 416) um,
where the drop rose from 1.17 to 1.51 mV while the power fell. The cause was
not traced. The figure is 13% of the block's 1% share.

Fill
----

The density rules were first run on the release 1.0 GDS, without fill
(``signoff run signoff/psm.toml --only drc -D results=<release 1.0 layout>``,
run ``dens0`` in ``runs/runs.csv``, 1,729 s). These failed: AFil.g (Activ
29.5% against 35%), AFil.g2 (3 windows of 800 um under 25% Activ, all on
the west side), M1.j to M5.j (Metal1 to Metal5 at 23.7, 17.9, 20.2, 19.8 and
14.2% against 35%), M1Fil.h to M5Fil.h (17, 24, 22, 24 and 24 windows under
25%), TM1.c (TopMetal1 5.7% against 25%) and TM2.c (TopMetal2 0%). GatPoly
passed at 20.3%.

``flow/density_fill.py`` draws the fill into the top cell of the GDS on the
kit's filler datatype, after the merge. Its report on the release GDS:

==========  ========  =======  ========  ==============================
Layer       Before    After    Shapes    Windows of 800 um, estimated
==========  ========  =======  ========  ==============================
Activ       29.42%    39.78%   25,281    31.6 to 49.8%
Metal1      23.45%    39.72%   72,416    39.0 to 41.7%
Metal2      17.55%    44.54%   83,068    42.7 to 49.4%
Metal3      20.16%    46.57%   77,037    44.4 to 49.3%
Metal4      19.70%    47.64%   76,618    45.7 to 49.5%
Metal5      14.27%    45.42%   89,214    39.9 to 59.5%
TopMetal1   5.70%     27.80%   13,155    23.3 to 43.0%
TopMetal2   0%        0%       0         left to the chip
==========  ========  =======  ========  ==============================

Activ fill can go only where no cell stands, so most of it lies in the
40 um halos round the macros, where the rows are cut. LVS stayed clean with
the fill in place, and the density deck reported no window marker.
TopMetal1 has the least in hand: 27.8% against 25%, since the straps take
one fill column in three and no fill goes over the macros.

Worst paths
-----------

From ``make worst-paths`` on the first run's reports. The five worst setup
paths of the functional mode at the slow corner are the bank reads of
``u_hist.u_bank3`` into ``g_read[3]`` (+1.162 to +1.272 ns, the SRAM's
clock to ``A_DOUT`` of 7.86 ns) and ``rd_ready`` into the readout
(+1.274 ns). The five worst hold paths at the fast corner end at SRAM data
inputs, all at +0.059 ns. In shift mode the worst is
``scan_in[8]`` into the ring node at +0.060 ns. These are the ends that
the ECO stage padded to its margin of 0.06 ns, and sign-off reads them at
most 8.5 ps lower than the stage did.

Not run or not checked
----------------------

- The sign-off command's RTL check passed with a note that 539 of 20,744
  compare points rest on 20,000 random cycles rather than a proof.
- The SRAMs are black boxes in LVS and in DRC.
- The chip grid of the IR figure and of the TopMetal2 figure is assumed;
  current density inside the block was not checked.
- The views were not used in a chip-level place and route.
- The router's noise cures on reset nets and SRAM inputs were kept. No
  check asks for them, and no check measures what they prevent.
