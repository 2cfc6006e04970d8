IR drop rise from 0.075% to 0.115%
==================================

At 102.4 MHz and about the same power, the sign-off IR check with the block's
pins as the feed gave 0.075% in release 1.3 (``797ed47``) and 0.115% in
release 2.0 (``368320a``, layout of ``73f297c``). Both figures are the
``VSS`` drop, and both were reproduced. The grid is not the cause. The rise
comes from the placement of FFT stages 8 and 9, which moved into the narrow
rows between the western macros with the commit that constrained the layout
at 122.88 MHz, and from where the large buffers of their gated clock trees
then landed.

How the grid feeds a cell
-------------------------

The Metal1 rails (0.44 um) join the TopMetal1 straps (2.2 um, 75.6 um
apart for each net) only through a via stack where a strap of their net
crosses them. The straps are the block's pins, so the check holds every
strap at the ideal supply over its whole length. The core Metal5 straps join
TopMetal1 only, and the SRAM grid's Metal5 straps join the macros' Metal4
pins to TopMetal1, so neither carries current of a rail. Every rail stack has
five cuts on each of Via1 to Via4 and two on TopVia1. At the check's
resistances (20 ohm a cut for Via1 to Via4, 4 ohm for TopVia1) that is about
18 ohm, which is what the solver shows in both layouts (1.306 mV at
71.4 uA, 0.667 mV at 37.0 uA).

The drop of a node is therefore the current of its stack times about
18 ohm, plus the drop along the rail from the stack. The stack's current is
that of the cells on the 75.6 um of rail around it, in the two rows that
share the rail. A rail end that is fed from one end is held to half a strap
pitch (37.8 um) by ``PDN_FEED_RAIL_ENDS``, so its rail drop is no worse
than that in the middle of a rail between two stacks.

What was run
------------

Release 2.0's figures are those of its working run
(``build/signoff/psm-fill``, report.json, ``ir/VSS.*`` and ``ir/VDD.*``).
We cloned release 1.3 into an empty folder at ``797ed47``, built it and
ran the power and IR checks only::

    make synth layout LAYOUT_THREADS=4
    signoff run signoff/psm.toml --only power,ir -j 2 --out /var/cache/rel13-signoff/ir

The rebuild gave 54.4575 mW, the ``power_mw`` row of ``runs/signoff.csv`` at
that commit, and 36,874 placed cells as in the release record::

    PASS  power        4 of 4 items passed, 115 s
    PASS  ir           2 of 2 items passed, 223 s
    ir drop/VDD 0.06225 % (at most 3), 0.747 mV at clkbuf_0__00712_ (565.2, 696.027)
    ir drop/VSS 0.075083 % (at most 3), 0.901 mV at _37212_ (516.629, 434.971)

Release 2.0's run says::

    ir drop/VDD 0.081417 % (at most 3), 0.977 mV at clkbuf_0__00712_ (506.64, 431.427)
    ir drop/VSS 0.11542 % (at most 3), 1.39 mV at _34311_ (275.485, 661.655)

Small Python scripts under ``/tmp`` read each final DEF (cells, rails,
straps and via stacks), the per-instance power that the IR check hands to
the solver, and the solver's node voltages and branch currents. Three
commits between the releases that change the netlist, the placement or the
tree (``8dc15c1``, ``e378c3f``, ``32aea93``) were built and checked in the
same way, each in its own clone.

Worst points
------------

Release 1.3's worst node is the east end of the ``VSS`` rail at
y = 434.70 um, which stops at the halo of ``u_hist.u_bank0`` at
x = 518.88 um. It is fed from one end, by the stack under the strap at
x = 482.58 um, 34 um away (a 36.3 um stub, within the half-pitch rule).
That stack carries 37.0 uA and sits at 0.667 mV, and the stub adds 0.23 mV.
The cells within 100 um take 0.324 mW, none over 5.5 uW.

Release 2.0's worst node is on the ``VSS`` rail at y = 661.50 um, the lowest
rail of the channel between the halos of ``u_fft.u_dly256`` and
``u_fft.u_dly128``. The rail runs the full width with a stack under every
``VSS`` strap. The node lies 19.7 um east of the stack at x = 255.78 um,
which carries 71.4 uA and sits at 1.306 mV. The next stack east
(x = 331.38 um) carries 51.4 uA. Within 25 um of the node the cells take
144.9 uW, of which 41.3 uW is ``clkbuf_4_4__f__00713_``, a
``sg13g2_buf_16`` of the stage 8 gated clock (``u_fft.u_gate_stage8.u_icg``)
at (267.84, 657.72) um. Its ``VSS`` pin is on that rail and starts 12 um
east of the stack. The rest of the stack's load is a row of repair buffers
(``max_cap``, ``rebuffer`` and ``load_slew`` cells of 7 to 8 uW each) and
stage 8 flops.

Each point in both layouts:

=========================  =======  =======  ========  =============  ==============================
Point                      Layout   Drop mV  Stack uA  Cells within   Largest cell within 25 um
                                                       100 um, mW
=========================  =======  =======  ========  =============  ==============================
1.3 worst, ``VSS``         1.3      0.901    37.0      0.324          buffer, 4.5 uW
(516.6, 435.0)             2.0      1.235    50.6      0.466          stage 9 root ``buf_16``,
                                                                      45.9 uW
2.0 worst, ``VSS``         1.3      0.697    37.9      0.582          stage 9 flop, 11.7 uW
(275.5, 661.7)             2.0      1.385    71.4      0.977          stage 8 ``buf_16``, 41.3 uW
1.3 worst, ``VDD``         1.3      0.747    33.8      0.750          stage 8 root ``buf_16``,
(565.2, 696.0)                                                        52.3 uW
                           2.0      0.366    18.8      0.586          ``clk`` ``buf_8``, 28.0 uW
2.0 worst, ``VDD``         1.3      0.453    21.6      0.378          buffer, 4.5 uW
(506.6, 431.4)             2.0      0.977    46.1      0.602          stage 9 root ``buf_16``,
                                                                      45.9 uW
=========================  =======  =======  ========  =============  ==============================

The stack column is the nearest rail stack. At the 2.0 worst point the
stack's current rose by 33.5 uA, about the 34 uA that the one ``buf_16``
draws. The second ``VSS`` spot of release 2.0 is release 1.3's worst stub
(1.235 mV), which now holds the root buffer of the stage 9 gated clock
(``clkbuf_0__00712_``, 45.9 uW, at (500.64, 430.92) um). The same buffer is
release 2.0's worst ``VDD`` point.

Before and after
----------------

=============================================  ==================  ==================
Figure                                         Release 1.3         Release 2.0
=============================================  ==================  ==================
power, sign-off check                          54.46 mW            54.47 mW
clock power, sign-off check                    5.13 mW             5.35 mW
worst drop, ``VSS``                            0.901 mV, 0.075%    1.385 mV, 0.115%
worst drop, ``VDD``                            0.747 mV, 0.062%    0.977 mV, 0.081%
average drop, ``VSS`` and ``VDD``              0.176, 0.174 mV     0.177, 0.173 mV
``VSS`` rail stacks, mean current              4,496, 5.79 uA      4,496, 5.79 uA
``VSS`` largest stack current                  45.2 uA             71.4 uA
``VSS`` stacks over 40 uA                      4                   22
``VSS`` nodes over 0.8 mV                      95                  687
feed of the worst ``VSS`` node                 one-end stub,       rail between two
                                               stack 34 um away    stacks, 19.7 um
``SPECIALNETS`` of the final DEF, MD5          ``5ad1760a...``     ``5ad1760a...``
rail ends fed, edge straps and rails carried   2 and 231           2 and 231
stage 8 flops, median position                 (839, 707) um       (253, 680) um
stage 9 flops, median position                 (859, 612) um       (309, 404) um
channel x 10 to 712, y 657 to 716 um:          57%, 1.910 mW,      73%, 2.856 mW,
rows used, cells' power, clock buffers         0.288 mW            0.411 mW
bank 0 pocket x 10 to 519, y 397 to 437 um:    30%, 0.414 mW,      55%, 1.217 mW,
rows used, cells' power, clock buffers         0.002 mW            0.182 mW
cells' power for each mm2 of rows,             48, 22 mW           71, 63 mW
channel and pocket (block 13.6 mW)
=============================================  ==================  ==================

Cause
-----

The power, the mean stack current and the average drop did not change, and
the grid is the same shape for shape. The peak rose because current
gathered on a few stacks. Stages 8 and 9 of the FFT moved 550 to 590 um
west, into the channel between the FFT delay lines and the pocket west of
bank 0. Their gated clock trees followed them, with ``sg13g2_buf_16``
buffers of 40 to 50 uW each. The channel's rows already took 48 mW for each
mm2 in release 1.3, 3.5 times the block's mean, and take 71 mW in release
2.0. At the worst stack of release 2.0 one such buffer on top of that load
nearly doubled the current.

The stage move came with ``8dc15c1``, which folded the held trigger into the
RTL and constrained the layout at 122.88 MHz. The following commits changed the
trees and moved their buffers, so the worst stack and the figure moved with
each layout:

============  =================  =============================  ================  ================
Commit        ``VSS`` worst      Worst node, um                 Stage 8 flops     Stage 9 flops
============  =================  =============================  ================  ================
``797ed47``   0.901 mV, 0.075%   (516.6, 435.0), bank 0 stub    (839, 707)        (859, 612)
``8dc15c1``   1.030 mV, 0.086%   (458.9, 661.3), channel rail   (254, 680)        (339, 412)
``e378c3f``   1.640 mV, 0.137%   (516.0, 434.9), bank 0 stub    (247, 684)        (305, 401)
``32aea93``   1.230 mV, 0.103%   (517.7, 435.0), bank 0 stub    (252, 680)        (307, 401)
``73f297c``   1.385 mV, 0.115%   (275.5, 661.7), channel rail   (253, 680)        (309, 404)
============  =================  =============================  ================  ================

All five layouts have the same ``SPECIALNETS`` checksum and the same rail
end feeds. From ``8dc15c1`` on, the stages stay where release 2.0 has them,
and the figure moves between 0.086% and 0.137% with the tree buffers:

- At ``e378c3f`` and ``32aea93`` the root buffer of the stage 9 tree (47.8
  and 46.9 uW) sits on the bank 0 stub, and the stub end is the worst node.
  This is the same stub and the same stage that runs/power.rst (IR drop rise
  from 0.098% to 0.126%) traced for release 1.1 on ``VDD``.
- At ``73f297c`` a leaf ``buf_16`` of the stage 8 tree lands on the
  channel's lowest rail beside the stack at x = 255.78 um, and that stack
  takes over. The commit places the readout port flops at their port
  buffers, which legalizes the placement again, and rebuilds the tree for
  the SRAM read clocks, so the stage 8 buffers were placed anew. Nothing in
  it aims at the FFT's trees. The commits between ``32aea93`` and
  ``73f297c`` change no layout stage.

Fix
---

No fix to the grid is needed, and no patch was written. Every rail stack is
complete in both layouts, no rail end is fed from further than half a strap
pitch, and the grid did not change between the releases. The rise is a
legitimate effect of the placement, and 1.385 mV is 0.115% against the check's
3% for each net, near a tenth of the block's 1% share.

Should the figure matter, the big buffers of the FFT stage trees would have
to be kept apart from each other and from the channels' edge rows (a
placement padding or a smaller buffer limit for those trees), or the stacks
would have to be doubled. Either is a change of plan, not a repair, and
neither was tried.

Not run or not checked
----------------------

- Only the power and IR checks ran on the rebuilt layouts. The release 1.3
  rebuild matches the recorded power and cell count, but its DEF was not
  compared with the release's, which was not kept.
- Which step of ``8dc15c1`` (the RTL of the held trigger or the faster
  constraints) moved stages 8 and 9 was not isolated, nor which part of
  ``73f297c`` placed the stage 8 buffer on the channel rail.
- The IR drop at the chip's feed points (``make ir-feed``) was not run on
  the rebuilt layouts.
- The drop is static, at the uncorrected power of the sign-off check. The
  dynamic drop and current density were not checked.
