Layout runs
===========

First complete layout
---------------------

The first run took the synthesized netlist of the full RTL (FFT_WIDTH 14, 30,020
cells and ten SRAMs) from floorplan to a merged GDS with ``make layout``. Every
stage ran on 8 threads and the whole flow took under a minute. All figures are
from the router's own timer at the slow and fast corners together. The final row
uses extracted parasitics. The SRAM views are the kit's Liberty at each corner.

Floorplan
~~~~~~~~~

The outline follows from the netlist and the LEF sizes:

- The ten macros take 1.979 mm2, and the cells take 0.600 mm2 once every flop
  is counted as its scan flop.
- At 52% utilization the core is 4.97 mm2. Width 1.5 times height then gives
  2,727.84 x 1,821.96 um after snapping to the site and the row height.
- The two bank rows take 2 x 385.37 um of the height, which leaves a centre band
  of 1,051.2 um. The FFT stack needs 558.1 um of macros and three gaps of two
  40 um halos, so each of the two facing channels is 126.6 um wide and keeps a
  46.6 um strip of rows between its halos.
- The three banks of a row with two 80 um channels take 2,216.5 um, so the bank
  rows start 510.7 um from the west core edge. The ring, clock, reset and scan
  pins sit on the south edge in that space.

The core Metal5 straps run along row centres. Placed over the rails, they cut off
the via stacks between Metal1 and TopMetal1 and the grid generator stopped with
unconnected rails.

Results
~~~~~~~

========== ========= ========= ======== ============= ============
Stage      WNS (ns)  TNS (ns)  Hold     Overflow      Utilization
========== ========= ========= ======== ============= ============
place      +0.62     0         n/a      n/a           52.0%
repair     +1.03     0         -0.62    n/a           52.7%
cts        +0.89     0         +0.10    n/a           53.0%
groute     +0.63     0         +0.07    0             53.0%
droute     +0.61     0         +0.08    0             53.0%
final      +0.59     0         +0.03    0             53.2%
========== ========= ========= ======== ============= ============

Setup is repaired against the margins of the technology set-up (0.78 ns at
placement, 0.49 ns after the clock tree, 0.29 ns at global route) and hold
against 0.1 ns. The detailed router ended with no violations, and the antenna
check found none. The check of the floorplan and scan targets passes on the
placed and the final DEF::

  pass  utilization 53.2% of cells and macros, within 49 to 56%
  pass  0 cells inside a 40 um macro halo
  pass  chain 8: 528 flops from scan_in[8] to scan_out[8] on ring_clk, expected ring_clk
  pass  scan_en tree of 1039 nets, fanout at most 8 (8), 0 loads other than scan pins, buffers and inverters

The chains hold 666 or 667 flops each on ``clk`` and 528 on ``ring_clk``. The
tree of ``clk`` has 2,712 to 2,844 ps of latency, 132.5 ps of skew and at most
86 ps of slew at a register. The most crowded global-route cell, at (1022, 1354)
um, is filled to 91% of what the detailed router can use.

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

In a trial run on the same RTL the extracted hold slack was -0.03 ns at
``u_ingest.u_ovl.g_512.u_sram/B_DIN[13]``, although global route had reported
+0.07 ns. The repair at global route was followed by legalization and a new
global route, which moved its buffers. Hold was then repaired once more on the new
routes. The extracted hold slack of that trial went from -0.03 ns to +0.02 ns. In
the run above it is +0.03 ns, and the worst SRAM input reads +0.05 ns.

Scan flops
~~~~~~~~~~

A scan flop has two pins more than its plain flop, so the database refused to
swap the master in place. The swap script now builds each scan flop under the
old name, moves the connections over and deletes the plain flop. All 5,859 flops
were swapped.

Open items
~~~~~~~~~~

- The 64x64 SRAM view in the technology set-up states its output
  ``max_capacitance`` as 6.4e-14 in a library whose unit is the picofarad. The
  repair then sees a limit of zero on all 64 outputs of ``u_dly128`` and leaves
  52 of them failing. The kit's own view states 0.064 pF, and a trial with that
  view repaired every output.
- The flow constraints hold ``scan_en`` at 0, so shift paths get no hold repair
  of their own. The SCD pins are still timed through the scan mux, and their
  worst hold slack is +0.03 ns.
- The tree is 13 to 17 levels deep, with 2.7 to 2.8 ns of latency. Buffering
  every 100 um across the die causes most of it.
- Sign-off was not run on this layout, so slack with its extraction, static IR
  drop, DRC and LVS are not known yet. The GDS was merged with the standard
  cell and SRAM views but was not checked.
- The failing case of the target check is ``tests/cases/targets_bad_floorplan.def``.
  It has bank 3 mirrored, a sample pin on the south edge, a flop without scan and
  no chains, and the check reported 16 failures and exited with 1.

Closure of the routed block
---------------------------

The first full sign-off of this layout failed on hold and removal, on one SRAM
address slew and on seven unbuffered ports, and the flow results check found
three endpoints whose global-route slack was more than 3% of the period away
from extraction. They were closed in four runs of ``make layout`` from the
floorplan on, each judged by the sign-off command's ``slack``, ``electrical``
and ``clocks`` checks and by ``make check-flow-results``. The synthesized
netlist was the same in all of them (29,790 cells).

Run closure-1
~~~~~~~~~~~~~

Each miss had its own cause, so all five fixes went into one run.

- **Port buffers.** Nothing in the flow buffered the ports, and seven of them
  met logic directly. The repair stage now runs ``buffer_ports`` with
  ``sg13g2_buf_4``. The ports that it leaves out (``scan_mode``, held by case
  analysis, and four ``ring_in_data`` bits in this run) get one by
  ``insert_buffer``. All 101 port buffers are set dont-touch once placed, so
  that timing repair keeps them.
- **Shift-mode hold.** The stages timed the functional mode alone, where
  ``scan_en`` is 0 and the reset ports have no hold check. The shift mode is now
  read beside it into two scenes of its own (slow and fast), so every hold
  repair also covers the scan paths and the removal of the reset ports. In
  shift the port budget counts from the mean clock arrival, and the ring reset
  synchronizer is clocked 50 ps after it, which caused the removal miss on
  ``ring_rst_n``. Hold repair now delays that path.
- **SRAM input slew.** ``u_hist.u_bank5`` ``A_ADDR[0]`` is driven by an
  ``inv_1`` over 330 um. Its slew read 0.445 ns at global route, 0.582 ns by the
  flow's own extraction and 0.647 ns at sign-off, which extracts the slow corner with
  maximum RC. Estimated slews at the far end of long nets came out up to 25%
  under extraction, and maximum RC adds about 11%. Design-rule repair now keeps
  40% of every slew limit and 20% of every capacitance limit in hand (0.357 ns
  at the SRAM inputs), and it runs again after global route.
- **Global-route estimate.** The three endpoints outside were read paths from
  ``u_ovl`` to ``u_ingest.point_data``. Their nets ran 1.6 mm around the macro,
  mostly on Metal3, which the estimate priced at 1.54 ohm/um (Metal2 at 2.54).
  A least-squares fit of all 37,969 routed nets against their extracted
  resistance gives 0.44 ohm/um on Metal2 to Metal5, the extraction rules'
  value. The technology set-up now takes each layer's resistance from those
  rules.
- **Clock tree.** The trunks of ``clk`` were chains of buffers with one or two
  loads each, 15 to 16 levels deep, because the tree builder placed a buffer
  every 151 um along them (its least distance, in place of the 100 um asked
  for). Without a buffer distance the tree is 9 to 10 levels deep. The cluster
  size stays at 8.

The net behind ``u_ingest.point_data[5]``, before the change of resistance:

=============  ==============  ==========
Parasitics     Resistance      Capacitance
=============  ==============  ==========
Estimate       2,498 ohm       0.277 pF
Extraction     754 ohm         0.187 pF
=============  ==============  ==========

All three checks passed, with 8 ps of hold left::

    pass hold/func/fast_1p32V_m40C: 0.007561 ns (at least 0), u_ingest.write_data[9]$_DFFE_PP_/Q to u_ingest.u_ovl.g_512.u_sram/B_DIN[9]
    pass removal/shift/slow_1p08V_125C: 0.49743 ns (at least 0), ring_rst_n to u_ring_reset_sync.stage1$_DFF_PN0_/RESET_B
    pass slew/func/slow_1p08V_125C: 0 pins over; worst u_hist.u_bank3.g_1024.u_sram/B_DIN[30] 0.5705 ns (at most 0.5952)
    pass port_buffers: 0 ports meet logic with no buffer or pad between

Run closure-2
~~~~~~~~~~~~~

The SRAM input ``B_DIN[9]`` of ``u_ovl`` was repaired to 0.1 ns of hold at
global route, read 0.04 ns after detailed routing and 0.008 ns at sign-off's
fast corner, which uses minimum RC. Its hold time is 0.361 ns, so the 0.09 ns
lost after the last repair takes nearly all the slack. The hold
margin of the technology set-up was raised from 0.1 to 0.15 ns. Hold rose to 0.065 ns,
but a capacitance limit then failed::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer4852/X 307.7 fF (at most 300)

That ``dlygate4sd2_1`` stands at (175, 1404) um and drives a net to the south
edge of ``u_ovl`` at (40, 1091) um over 1,625 um of wire. Its load was
estimated at 0.179 pF and extracted at 0.271 pF.

Run closure-3
~~~~~~~~~~~~~

Both long nets came from the same place. West of the north bank row and above
``u_ovl``, the rows reach the rest of the core only around the east end of
``u_ovl``, whose pins face south. The placer had put 906 cells there (712
buffers and tie cells, 117 of ``u_ingest`` and 71 of ``u_fft``), and every net
from them to ``u_ovl`` took the 1.6 mm detour. The floorplan now covers that
pocket, from (10.08, 1401.33) to (480.80, 1829.52) um, with a placement
blockage.

All three checks pass, and the flow results check passes with room::

    pass slew/func/slow_1p08V_125C: 0 pins over; worst u_hist.u_bank0.g_1024.u_sram/B_BIST_DIN[5] 0.375 ns (at most 0.5952)
    pass hold/func/fast_1p32V_m40C: 0.06578 ns (at least 0), u_hist.u_pipe.s3_data[28]$_DFF_PP0_/Q to u_hist.u_bank1.g_1024.u_sram/B_DIN[28]
    slack         200 worst setup endpoints at global route: largest gap to extraction -0.074 ns at u_hist.g_read[3].word[6]$_DFF_P_/D, limit 0.293 ns, 0 outside

Run closure-4
~~~~~~~~~~~~~

A fuller partial sign-off of closure-3 (placement, macros, grid, routing,
antennas, crossings, corners, parasitics and the constraint checks) failed on
parasitics alone::

    fail slow_1p08V_125C: 1 of 38196 loaded nets have no or partial parasitics (unrouted or open?): u_fft.u_twiddle8.segment_q\[1\]

In sign-off's extraction that net falls into two pieces, which the routing check
joins through a cell pin. Its log also showed that sign-off extracts every via
at the kit's 20 ohm a cut. The flow had set the platform's 2 ohm with
``set_layer_rc -via``, which also sets the value that ``extract_parasitics``
reads, so both the flow's estimates and its own extraction ran faster than
sign-off on every via. A fit of the routed nets confirmed 2 ohm a cut before and
20 after the change. The technology set-up now takes each via's resistance from
the technology LEF. The new routing has no broken net, and all four checks
pass::

    pass removal/shift/slow_1p08V_125C: 0.47805 ns (at least 0), ring_rst_n to u_ring_reset_sync.stage1$_DFF_PN0_/RESET_B
    pass hold/func/fast_1p32V_m40C: 0.06941 ns (at least 0), u_hist.u_pipe.u3_key[8]$_DFF_PP0_/Q to u_hist.u_bank1.g_1024.u_sram/B_ADDR[8]
    pass slew/func/slow_1p08V_125C: 0 pins over; worst u_hist.u_bank0.g_1024.u_sram/B_BM[6] 0.4112 ns (at most 0.5952)

The split net was not traced to a cause. It is a router artefact of one
layout, and the parasitics check must be run on every new one.

Results
~~~~~~~

Slack, slew and clock figures are the sign-off command's, on the final DEF. The
last four rows are from the flow results check.

=======================================  ========  =========  =========  =========  =========
Figure                                   Before    closure-1  closure-2  closure-3  closure-4
=======================================  ========  =========  =========  =========  =========
Setup slack, slow (ns)                   +0.319    +1.146     +1.120     +1.004     +1.074
Hold slack, fast (ns)                    -0.025    +0.008     +0.065     +0.066     +0.069
Removal, shift, slow (ns)                -0.048    +0.497     +0.772     +0.565     +0.478
Worst SRAM input slew, slow (ns)         0.647     0.571      0.571      0.375      0.411
Least capacitance slack, slow (fF)       14.3      14.1       -7.7       30.6       21.6
Ports without a buffer                   7         0          0          0          0
Latency of ``clk``, slow (ns)            2.42      1.56       1.57       1.77       1.98
Clock skew (ps)                          376       192        199        218        139
Port skew (ps)                           143       99         102        127        85
Signal-net capacitance, estimate (pF)    304.8     302.7      304.1      285.0      284.2
Signal-net capacitance, extracted (pF)   304.9     302.7      302.1      284.5      283.4
Largest global-route slack gap (ns)      -0.364    -0.222     -0.217     -0.074     -0.064
Endpoints outside 3% of the period       3         0          0          0          0
=======================================  ========  =========  =========  =========  =========

The closure-4 layout was rebuilt from empty stage and technology folders and
came out the same, DEF for DEF. On it ``make checks`` passes (four-state runs on
RTL and netlist, scan shift, flow results, clock targets), as do
``make check-placed``, ``make check-targets`` and the bad cases of each check,
which still fail as they must. The equivalence check of the placed netlist
against the RTL, as CI runs it on the repair stage with ``scan_en`` held at 0,
passes with the port buffers in place.

Not checked and still open
~~~~~~~~~~~~~~~~~~~~~~~~~~

- On the closure-4 layout the sign-off checks ``slack``,
  ``electrical``, ``clocks``, ``parasitics``, ``placement``, ``macros``,
  ``grid``, ``routing``, ``antenna``, ``crossings``, ``corners``, ``sdc``,
  ``constrained`` and ``exceptions`` were run, and all passed. DRC (without the
  density rules) and LVS (SRAMs as black boxes) passed too. IR drop, the
  sign-off equivalence and RTL checks and the function group were not run on
  it.
- The clock latency rose from 1.57 to 1.98 ns over the last two runs, because
  the tree follows the new placement and now pays 20 ohm a via.
- Placement-stage estimates still use the platform's single wire resistance
  of 2.07 ohm/um, almost five times the extraction's. Repair at placement is
  therefore pessimistic on long nets.
- The global-route estimate of capacitance is right in total (within 0.2%) but
  was 35% low on the long Metal5 net along ``u_ovl`` in closure-2.
- The 64x64 SRAM view still gives its outputs a capacitance limit of zero in
  the flow, so design-rule repair reports 52 outputs of ``u_dly128`` that it
  cannot mend. Sign-off reads the kit's value and passes them.

Post-route ECO stage and per-layer estimates
--------------------------------------------

The last hold repair ran on global-route estimates, so sign-off's fast corner
read whatever the detailed router left: +0.076 ns in ``full5``, +0.001 ns in
the slack-only run before it. The ``eco`` stage now repairs on the routed
database between detailed routing and fill (``flow/eco.tcl``). It extracts the
block with the sign-off rules and cut resistance, times both modes at the slow
and fast corners, repairs setup, hold, slew and capacitance on the extracted
wires, and routes the changed nets again. Each layout below was run from
floorplan to GDS with ``make layout`` on 8 threads (about 70 s) into its own
results folder, and judged with ``signoff run ... -D results=<folder> --only
slack,electrical``. ``flow/eco_gap.py`` then compared the stage's 200 worst
fast hold endpoints of each mode with sign-off's slack on the same endpoints.

Layouts
~~~~~~~

==========  ================================================  ============
Folder      Netlist and set-up                                ECO margin
==========  ================================================  ============
``eco1``    RTL and flow of ``65bbf26`` (30,248 cells)        0.08 ns
``ecoA``    the same                                          0.09, 0.12
``ecoB``    placement wires at the per-layer values           0.09 ns
            (30,271 cells)
``ecoC``    and the 64x64 SRAM load limit read in pF          0.10, 0.12
            (31,766 cells)
==========  ================================================  ============

The stages before ``eco`` of ``eco1`` and ``ecoA`` are the layout of
``full5``: their routed DEF is the same, byte for byte, as the one that
``full5`` signed off. ``ecoA`` at 0.12 ns is the layout before the change of
the placement estimates, and ``ecoC`` at 0.12 ns the one after it.

Hold margin of the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  =======  =======  =======  =======
Run                                    eco1     ecoA     ecoB     ecoC
=====================================  =======  =======  =======  =======
ECO margin (ns)                        0.08     0.09     0.09     0.10
stage hold before, fast, func (ns)     +0.105   +0.105   +0.096   +0.104
cells added by the stage               25       64       0        0
sign-off hold, func (ns)               +0.118   +0.125   +0.075   +0.058
sign-off hold, shift (ns)              +0.137   +0.137   +0.130   +0.126
largest gap, stage - sign-off (ns)     +0.032   +0.034   +0.044   +0.046
=====================================  =======  =======  =======  =======

Every largest gap sat at a data input of an SRAM bank (``B_DIN``). The stage
extracts with nominal capacitance while sign-off's fast corner reads 0.88 of
it, and the SRAM's hold time of 0.32 to 0.37 ns leaves these pins with the
least slack. ``ecoB`` and ``ecoC`` already met their margin before the stage,
so it added nothing, and sign-off kept only +0.058 ns. The margin was set to
0.12 ns: the 0.05 ns that sign-off must keep in both modes, plus the largest
gap (0.046 ns), plus half of it again for its spread between layouts.

=====================================  ================  ================
At an ECO margin of 0.12 ns            ``ecoA``          ``ecoC``
=====================================  ================  ================
cells added                            439 hold buffers  562 ``buf_1``,
                                       (``buf_1``), 2    1 ``buf_2``
                                       repair buffers
cells resized                          55                80
stage hold before and after (ns)       +0.105, +0.151    +0.104, +0.149
sign-off hold, func and shift (ns)     +0.150, +0.150    +0.149, +0.149
sign-off setup, func slow (ns)         +1.188            +1.093
largest gap, stage - sign-off (ns)     +0.004            +0.004
=====================================  ================  ================

The stage pads every endpoint under its margin and, on its own account, the
ones that meet it narrowly, up to about 0.15 ns. After it the worst hold
endpoints are flop data and scan inputs, where the stage and sign-off agree
within 5 ps. Sign-off's hold stays above the stated 0.05 ns in both modes on both
layouts.

Distribution of the 200 worst hold endpoints (slack in ns, fast corner) on
``ecoC``, from ``make eco-hold-gap``:

============================  ======  ========  ========  ========
func                          worst   0.05 to   0.10 to   0.15 and
                                      0.10      0.15      more
============================  ======  ========  ========  ========
stage, before                 +0.104  0         49        151
stage, after                  +0.149  0         1         199
sign-off                      +0.149  0         3         197
============================  ======  ========  ========  ========

============================  ======  ========  ========  ========
shift                         worst   0.05 to   0.10 to   0.15 and
                                      0.10      0.15      more
============================  ======  ========  ========  ========
stage, before                 +0.137  0         25        175
stage, after                  +0.149  0         1         199
sign-off                      +0.149  0         3         197
============================  ======  ========  ========  ========

Per-layer estimates at placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Placement and the clock tree now price wires at the layers' values weighted
by the routed block's wire length on each layer (0.44 ohm/um and 0.154 fF/um
for signal, 0.44 ohm/um and 0.151 fF/um for clock), in place of the
platform's 2.07 and 2.49 ohm/um. Synthesis reads the same values. The change
made little difference; the 64x64 view that ``ecoC`` adds made more, through
synthesis (1,495 more cells, mostly in the FFT).

=======================================  ==========  ==========  ==========
Figure                                   ``ecoA``    ``ecoB``    ``ecoC``
=======================================  ==========  ==========  ==========
synthesized cells                        30,248      30,271      31,766
repair buffers added at placement        2,798       2,918       2,985
worst setup, placement (ns)              +1.19       +1.22       +1.05
worst setup, after repair (ns)           +1.03       +1.12       +1.04
worst setup, clock tree (ns)             +1.05       +1.06       +0.98
worst setup, global route (ns)           +1.18       +1.13       +1.06
worst setup, ECO stage (ns)              +1.20       +1.15       +1.11
clock tree buffers                       1,297       n/a         1,456
hold buffers before the ECO stage        703         n/a         982
placed cells, final                      38,695      38,873      40,426
standard-cell area, final (um2)          679,293     681,496     689,830
signal-net capacitance, estimate         +0.06%      +0.26%      +0.43%
against extraction
largest global-route slack gap (ns)      -0.058      -0.086      -0.084
=======================================  ==========  ==========  ==========

Every stage met its setup margin on all three. The placed cells and areas are
from ``make census`` and the stage logs, the capacitance and slack gap from
``make check-flow-results``; ``ecoB``'s tree and hold buffers were not
counted. ``ecoA``'s capacitance and gap were measured at its ECO margin of
0.09 ns.

The via resistance that the stages store was checked on the way: with the
Liberty loaded, ``set_layer_rc -via`` leaves 20 ohm in the database, and two
extractions of the ``full5`` block, one as the stages leave the database and
one with the cuts set to the LEF's values, gave the same SPEF. The notes that
said the stages store 2 ohm dated from before ``452983b`` (see
``flow/tech/README.rst``).

Area recovery (release 1.1)
---------------------------

Release 1.0 placed 40,426 cells. Each kind that ``make census`` counts was
traced to what added it, in trial layouts of ``make layout
RESULTS=build/<trial>`` (8 threads, about 75 s each) from the release
netlist, counted by ``make census`` on each. Each trial changed one cause
on top of the one before, or tried one alternative.

========  ===============================================================  ======  ========
Trial     Change                                                           Placed  Adopted
========  ===============================================================  ======  ========
ecoC      release 1.0                                                      40,426
t1        tie cells shared, up to 8 loads in 40 um tiles                   38,096  yes
t2        placement keeps none of its own design repairs                   38,167  yes
t3        ties grouped in row order within a 40 um square                  37,602  yes
t4        ECO stage on sign-off's RC corners, margin 0.07 ns; hold         37,039  yes
          before routing only where it misses
t5        hold repair pads only the ends that miss                         36,670  yes
t6        design-repair slew margin 20% instead of 40%                     36,587  yes
t7        the router's noise cures off                                     36,432  no
t8        area recovery in the ECO stage's first round                     36,670  no
t9        power recovery after setup repair at placement                   36,730  no
t10       synthesis buffers removed at the floorplan                       37,006  no
t11       t6 with ECO hold margin 0.06 ns                                  36,572  yes
t12       clock leaf slew aim 0.12 ns                                      36,593  yes
t13       clock leaf clusters of 100 um                                    36,266  yes
t14       t13 with the default leaf slew aim                               36,361  no
========  ===============================================================  ======  ========

The causes, as the trials showed them:

- In release 1.0 placement's own design repair buffered the constant net
  into the ``RESET_B`` pins of the 4,572 registers without reset: 2,985
  buffers, named for setup, driving a constant. Without those repairs (t2)
  each of those pins got its own tie cell (7,165 tied pins), and sharing
  brought that to 1,153 tie cells.
- Hold. In 1.0 the clock tree and global route stages padded every end to
  0.15 ns, above the ECO stage's own 0.12 ns, so sign-off held +0.149 ns
  everywhere. With the ECO stage on minimum RC and padding only the ends
  under its margin (t5), hold buffers fell from 1,545 to 319, and sign-off
  read +0.068 ns (``signoff run --only slack,electrical,clocks``).
- The clock tree's leaves were bound by the 60 um cluster span, not the
  fanout limit: 155 of 941 leaves of ``clk`` drove eight sinks. At 100 um
  (t13), 410 of 779 did, and the tree fell from 1,372 to 1,073 buffers.
- Noise cures (t7) buffer reset nets and SRAM inputs that switching
  neighbours could disturb. No sign-off check measures that, but a glitch
  on an asynchronous reset would not be caught by any check either, so the
  cures were kept. Area and power recovery (t8, t9) gave nothing, and
  removing the synthesis buffers (t10) made repair add more.

On t13, ``signoff run --only slack,electrical,clocks,power`` passed with
setup +1.141 ns, hold +0.0585 ns and 83.23 mW. The adopted set was then
built in ``build/psm`` with global route's hold repair removed (15 fewer
hold buffers there, which the ECO stage covers), 36,270 placed cells, and a
full sign-off run passed every check but ``drc`` (the density rules, not
yet filled), ``rebuilt`` (views not yet committed) and ``record``: setup
+1.162 ns, hold +0.058 ns, 83.22 mW, DRC with the density rules 1,957 s.

Global-route slack correlation, release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the spare cells in the base, ``make check-flow-results`` found 3 of the
200 worst setup endpoints outside the 3% slack correlation (0.293 ns), all at
the outputs of FFT rotator 8: global route read ``out_im[11]`` at +0.871 ns and
extraction at +1.275 ns. Release 1.2 had 0.258 ns, on the same placement up to
the repair stage.

The path runs between two groups of the rotator's cells, one in the channel
between the 128- and 256-deep delay lines (y 617 to 756 um) and one below the
256-deep delay line, so its nets go round that SRAM's east end. One of them,
``net28230`` (4 pins), had 1,250 um of global-route guides, out to x = 785 um
and back, and was estimated at 0.212 pF; extraction gave 0.153 pF. The global
router's first routes overflowed 9,758 tracks on 4,226 gcell edges, most in
the FFT logic south-west of that SRAM, and its rip-up sent such nets far
round, where detailed routing, which had the tracks, drew them short. The
estimate then priced wires that were never drawn.

Three runs of ``make layout`` from the same netlist (8 threads), each judged
by ``checks/flow_results.py``:

===============================  =========  ========  ===========  ============
Run                              Outside    Largest   Capacitance  Final setup
===============================  =========  ========  ===========  ============
base (Metal2 0.65, Metal3 0.5)   3          -0.404    -0.57%       +1.07
long nets buffered at 200 um     5          -0.383    -1.85%       +0.92
Metal2 0.5, Metal3 0.35          1          -0.305    -0.14%       +1.15
Metal2 0.4, Metal3 0.25          0          -0.177    -0.68%       +1.15
===============================  =========  ========  ===========  ============

Gaps and slacks are in ns; the last column is the final stage's own setup
slack on extracted wires, both corners loaded. Buffering long nets (``repair_design -max_wire_length``, not
kept) added buffers on 1,812 nets and cost 0.15 ns of setup without closing
the gap. With 0.4 on Metal2 and 0.25 on Metal3 (Metal4 and Metal5 stay at
0.15), global route ended with no overflow (the base had one edge left),
detailed routing ended with 0 violations and the antenna check with none, and
the flow results passed. That setting is in ``flow/config.mk``, and the base
and the ECO were laid out again with it; ``make check-flow-results`` and
``make eco-check-flow-results`` both pass with the figures of the last row.

Hold at the input ports, release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the layout with the new adjustments, ``signoff run --only`` read hold at
+0.045 ns, at ``smp_q[8]`` into ``u_ingest.sample_data[8]``, where the ECO
stage had read +0.072 ns. ``flow/eco_gap.py`` put the gap between the stage's
fast hold and sign-off's at 27 ps at most, all at input-port paths
(``smp_i``, ``smp_q``, ``rd_ready``), against 8.5 ps in release 1.2. Both
timers take a port's launch at the register nearest the mean clock arrival,
and each picks its own: the stage took ``u_cfg_cdc.u_status_transfer.hold_data[14]``
at 0.461 ns, 4 ps after the capture flop, and sign-off
``u_hist.u_pipe.uh2_data[19]`` at 0.749 ns, 47 ps before it. At the fast
corner the stage's extraction gives the clock trunk about half of sign-off's
delay (``clkbuf_1_0__f_clk``: 0.045 against 0.156 ns), so the spread between
registers differs too. The ECO stage's hold margin was raised from 0.06 to
0.08 ns, 0.05 ns for sign-off and 0.03 ns for the measured gap. A trial
layout with it (``ECO_HOLD_MARGIN=0.08``, 51 more cells changed by the ECO
stage) read hold +0.055 ns, setup +1.150 ns and 54.46 mW in
``signoff run --only slack,power,size``. The clock trunk's delay at the fast
corner in the flow's extraction was not traced further.

Port reference pick, release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold gap at the input ports and the fast-corner trunk delay of release
1.3 (above) were traced on the 122.88 MHz layout before the skew commit.
The constraints give every port budget against ``at_mean_arrival``, the
register whose clock arrival lies nearest the mean at every corner loaded.
``flow/common.tcl`` read the constraints in ``open_stage``, before the stage
estimated or extracted its wires, so the pick was made on arrivals of a tree
without wires; the stage then timed on wires against that register.
``-reference_pin`` follows the picked register's arrival as the wires
change, so the port delays were right for that register, but the register
was no longer the one nearest the mean.

Measured with one-off scripts in the router's timer: the mean and the pick on
the detailed-route database of the layout with the skew and stitch changes but
without the fix (run ``grade-3r``, 8 threads), the trunk pin on the post-route
database of the layout with the fix (``9ea3f7f``, run ``grade-5a``; the trunk is
the same in both):

=====================================  ===============  ==================
Figure, fast corner                    no wires         minimum-RC extract
=====================================  ===============  ==================
mean ``clk`` arrival at the registers  0.489 ns         0.786 ns
``clkbuf_1_0__f_clk/X`` arrival        0.096-0.107 ns   0.228-0.252 ns
pick against the wired mean            -14.3 ps         +7.4 ps
=====================================  ===============  ==================

The same pin read 0.228-0.252 ns in an OpenSTA session on sign-off's own
fast-corner parasitics of that layout (from a ``signoff run
signoff/psm-122mhz.toml`` on it): the flow's extracted trunk equals
sign-off's within 0.3 ps. The trunk delay "about half of
sign-off's" in release 1.3 was therefore the unwired arrival, read where the
pick was made, not an extraction fault.

``e378c3f`` gives each stage its wires before the constraints are read:
estimated at the tree, global route and detailed route, extracted at minimum
RC in the post-route repair stage (hold is judged at the fast corner, with
minimum RC, as at sign-off) and at nominal RC in the final stage. Runs with
the skew and stitch changes, same RTL:

================================  ============  ============  ==============
Run                               Stage hold    Sign-off      Gap stage -
                                  (fast)        hold          sign-off, max
================================  ============  ============  ==============
``grade-3r`` (pick on no wires)   +0.081 ns     +0.078 ns     +10.7 ps
``grade-4`` (pick on wires)       +0.081 ns     +0.080 ns     +8.8 ps
================================  ============  ============  ==============

The gap is ``make eco-hold-gap`` on the 200 worst hold endpoints of the
functional mode against ``signoff run --only slack`` of
``signoff/psm-122mhz.toml``. With the pick on wires the widest gap is no
longer at a port path (``u_fft.u_stage9.turn_pipe[0]``), so the gap that the
0.03 ns share of the 0.08 ns post-route hold margin was set for is gone; the
margin stays at 0.08 ns, since the remaining 9 ps gap and the spread of the
hold repair still need some of it. ``grade-4`` was built at 6 threads and
``grade-3r`` at 8, so the two differ in the repair too. On the release
layout, with the read clocks and the port gate scheduled as well
(runs/speed-grade.rst), the gap was +9.4 ps and sign-off hold +0.072 ns
(run ``sm-b5``).
