Integrating the persistence spectrum monitor
============================================

``psm`` is delivered as a hard block on IHP SG13G2. It is laid out flat, with
36,874 placed cells (928 of them spares and their ties) and ten SRAM macros, on one supply (``VDD`` and
``VSS``). The core runs on ``clk`` at 102.4 MHz and the register ring on
``ring_clk`` at 25 MHz. What the block does at its ports and registers is
given in the interface specification. These notes give what the chip needs
to place, power, connect and time it.

Views
-----

``make views`` builds every view from the final routed database into
``build/psm/views/``, and runs the layout first if it is out of date. It
takes about 10 seconds after the layout and fails when any view is missing
or empty. Each writer's stamp on the first line is replaced by a comment
naming the target, so two builds from one database are identical.
``make views-commit`` copies the text views that the chip reads into
``views/``, where they are committed. Every sign-off run compares them with
the views it finds built (``[[rebuilt]]`` in ``signoff/psm.toml``).

=============================  ==========  ==============================================================
File                           Committed   Content
=============================  ==========  ==============================================================
``psm.gds``                    no          merged layout with the standard cells and SRAMs, top cell ``psm``
``psm.lef``                    yes         abstract: outline, pins with antenna data, obstructions
``psm.v``                      no          routed netlist without supply pins or fill cells
``psm_pg.v``                   no          the same netlist with ``VDD`` and ``VSS`` connections
``psm_rcnom.spef``             no          parasitics, nominal RC, coupling capacitance kept
``psm_rcmin.spef``             no          parasitics, minimum RC
``psm_rcmax.spef``             no          parasitics, maximum RC
``psm_slow_1p08V_125C.lib``    yes         timing model, slow corner, with maximum RC
``psm_typ_1p20V_25C.lib``      yes         timing model, typical corner, with nominal RC
``psm_fast_1p32V_m40C.lib``    yes         timing model, fast corner, with minimum RC
``psm_func.sdc``               yes         functional mode constraints after the clock tree
``psm_shift.sdc``              yes         scan shift constraints after the clock tree
=============================  ==========  ==============================================================

The scripts are ``flow/views.tcl`` (abstract, netlists, parasitics),
``flow/views_model.tcl`` (one timing model) and ``flow/views_sdc.tcl`` (one
mode's constraints), driven by ``flow/views.mk``.

Parasitics
~~~~~~~~~~

The platform's extraction rules hold one nominal model. The views extract with
them once and write the minimum and maximum corners as the same SPEF with the
capacitance unit scaled by 0.88 and 1.12, the spread that sign-off uses for
these rules. Resistance is the same in all three files.

Extraction takes each cut's resistance from the database. The views set it
to the technology LEF's value first (20 ohm on Via1 to Via4), as sign-off
and the flow's own extractions do, so the SPEF agrees with the sign-off
extraction.

Constraints
~~~~~~~~~~~

The two SDC files are written from ``constraints/psm_func.sdc`` and
``constraints/psm_shift.sdc`` with the clocks propagated, in a session with
the slow libraries and the maximum RC parasitics. The port delays refer to
the clock pin of the register nearest the mean clock arrival
(``-reference_pin``), and the exceptions name leaf cells of the flat
netlist. They serve flat timing of the chip with ``psm.v`` and a SPEF read
with ``-path`` at the block's instance, not timing with the models.

Outline and pins
----------------

The block is a rectangle of 2,785.92 x 1,867.32 um with its origin at the
lower left corner. Every signal pin is a 0.2 x 0.72 um stub at the edge. The
figures in this section come from ``make integration-figures`` on the final
DEF and models of the release run (``runs/release-1.1.rst``).

=====  ======  =======================================================  ====  ==============================
Side   Layer   Ports                                                    Pins  Span
=====  ======  =======================================================  ====  ==============================
west   Metal3  ``smp_valid``, ``smp_i[11:0]``, ``smp_q[11:0]``          25    y 1,101.24 to 1,121.40 um
east   Metal3  ``rd_valid``, ``rd_data[31:0]``, ``rd_last``,            36    y 880.32 to 909.72 um
               ``rd_ready``, ``trig_pulse``
south  Metal2  ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``,        42    x 479.04 to 518.40 um
               ``ring_in_*``, ``ring_out_*``, ``scan_*``
north          none
=====  ======  =======================================================  ====  ==============================

Pins are 0.84 um apart on Metal3 and 0.96 um apart on Metal2. The chip
should bring the sample bus in from the west and take the readout stream and
the trigger from the east, because their port budgets leave little time for
wire outside the block.

Power and the top layers
------------------------

The supply pins are the block's TopMetal1 straps, 75 in all, vertical and
2.2 um wide. The 37 ``VSS`` straps lie at x = 28.98 to 2,750.58 um (strap
centres) at a pitch of 75.6 um. The ``VDD`` straps lie between them, at
x = 66.78 to 2,712.78 um at the same pitch, so the two nets alternate every
37.8 um, with two more ``VDD`` straps at the core edges, x = 12.28 um and
2,773.64 um, which feed the ends of the rails there. They run from
y = 11.12 um to 1,856.20 um, and seven ``VSS`` straps in the east from 10.71
to 1,856.61 um.

The abstract blocks Metal1 to Metal5 over the whole block. On TopMetal1 it
blocks everything but the straps, kept one spacing (1.64 um) away from
them. TopMetal2 carries nothing of the block and has no obstruction. The
chip must join the block from a TopMetal2 grid with TopVia2 onto the straps.
Only TopVia2 cuts may land on the straps, since the block's fill lies
between them.
No chip wire may cross the block on TopMetal1 or below.

Fill and density
~~~~~~~~~~~~~~~~

The abstract leaves the chip no room on Metal1 to Metal5 or between the
TopMetal1 straps, so the block meets the kit's density rules itself. The
final stage draws fill into the block's top cell in the GDS
(``flow/density_fill.py``), on the kit's filler datatype, clear of cells,
the macros and a 5 um band round them, pins and wires. Metal1 fill lies
only over filler cells, between their rails. The block's GDS then holds, by
the fill report of the release run:

==========  ============  ===========  ==================
Layer       Without fill  With fill    Kit's global range
==========  ============  ===========  ==================
Activ       29.4%         39.7%        35 to 55%
Metal1      23.3%         39.7%        35 to 60%
Metal2      17.6%         44.3%        35 to 60%
Metal3      20.5%         46.1%        35 to 60%
Metal4      20.0%         47.2%        35 to 60%
Metal5      14.7%         44.7%        35 to 60%
TopMetal1   5.9%          27.7%        25 to 70%
TopMetal2   0%            0%           25 to 70%
==========  ============  ===========  ==================

Every 800 um window of the block passes the window rules too. The chip
must add nothing on Metal1 to TopMetal1 over the block, its fill included.
TopMetal2 is the chip's: its straps and its own fill over the block must
bring TopMetal2 to the kit's 25% (rule TM2.c). The assumed grid below gives
30% by itself.

The block is signed off at block bars by ``signoff/psm.toml``. The kit's
density rules run in a second configuration, ``signoff/psm-fill.toml``, on
the same filled GDS. There every rule passes but TM2.c, which stays open
in ``signoff/pending`` as the chip's to meet, and ``make check-top-metal2``
holds the block to no TopMetal2 shape.

TopMetal1 has only global rules (25 to 70%), and the block reaches 27.72%,
2.72 points or 141,600 um2 above the minimum. ``make top-metal1-budget``
shows what holds it there:

===================================  ========  ==============
Area of the die                      Share     TopMetal1
===================================  ========  ==============
supply straps                        5.9%      5.9%
macros and a 5 um band, no fill      40.0%     2.4% (straps)
strap clearance (3.1 um), no fill    9.9%      none
open to fill                         46.6%     21.9% (fill)
===================================  ========  ==============

The fill takes 46.9% of the open area, near the 56% that its pattern of
9.4 um squares at a 12.6 um pitch allows. The SRAMs hold no TopMetal1, and
the fill keeps clear of them. The block therefore adds a little over the
minimum to the chip's global TopMetal1 density. The rest of the chip must
meet 25% on its own area, and it cannot add TopMetal1 over the block.

IR drop
~~~~~~~

The specification's limit is a static drop of 3% of the supply on each rail,
36 mV at 1.2 V. The drop inside the block and the drop in the chip's grid
add, so the limit is shared between the levels:

* The block takes 1.0% (12 mV), from its TopMetal1 pins to every cell and
  SRAM supply pin.
* The chip keeps 2.0% (24 mV), from its bumps or pads to the block's
  TopMetal1 pins.

The block's sign-off run feeds each rail over the whole length of its
TopMetal1 pins and reports the drop at the workload's power
(``ir_drop_pct``). It judges that figure against the full 3%, as the locked
limit is written, so the 1.0% share is read from its figure by hand. In the
chip, current enters the block only where the chip's TopMetal2 straps cross
its straps. ``make ir-feed`` runs the power and IR checks again with the
supply held only at those crossings (``-D feed=chip``, points generated by
``make chip-feed`` from the final DEF).

The assumed chip grid has horizontal TopMetal2 straps 15 um wide at a pitch
of 100 um for each net, with ``VSS`` half a pitch above ``VDD``. That gives a
TopMetal2 density of 30% over the block in every 200 um window (the kit
allows 25% to 70%), 35 um between straps, no slits, and about 4 mA in each
strap against 240 mA that the LEF allows. Each crossing takes a column of
seven TopVia2 cuts. ``runs/ir_feed.rst`` has the derivation and a sparse
grid for comparison.

==================================  ============  ===================  ===================
Feed                                Points        ``VDD`` drop         ``VSS`` drop
==================================  ============  ===================  ===================
block pins (sign-off run)           38 / 37       0.067%, 0.81 mV      0.099%, 1.19 mV
chip TopMetal2 crossings            722 / 666     0.068%, 0.82 mV      0.100%, 1.20 mV
==================================  ============  ===================  ===================

Both figures are from release 1.2's layout at the sign-off power of
55.0 mW. That figure prices the banks' and the overlap buffer's accesses
too low, because their selects follow their enables (runs/power.rst), and
the block draws about 66.7 mW (56 mA at 1.2 V), of which the SRAMs take
34.9 mW. Scaled by that ratio, the drop at the chip's feed points stays
under 0.13%, 13% of the block's 1.0% share. The rails no longer end fed from
one side over more than half a strap pitch, which moved the worst point from
a ``VDD`` rail end to a ``VSS`` rail between two via stacks. A chip strap across the block drops about 1.3 mV when fed
from both ends, inside the chip's 2.0%. The chip's own analysis must hold its
part within 2.0% at that current.

Clocks and port budgets
-----------------------

Each clock enters on its own south pin and has its own tree inside the
block. The budgets below are the time that the chip may use outside the
block, counted from the mean arrival of the clock at the block's registers.
The block uses the rest of the period.

==============  =============  ===============  ===============
Clock           Mode           Period           Uncertainty
==============  =============  ===============  ===============
``clk``         functional     9.765625 ns      setup 0.293 ns, hold 0.05 ns
``ring_clk``    functional     40 ns            setup 1.2 ns, hold 0.05 ns
both            scan shift     40 ns            setup 1.2 ns, hold 0.05 ns
==============  =============  ===============  ===============

``ring_clk`` is asynchronous to ``clk``. The block's only paths between them
are its own two four-phase transfers, which the block constrains itself.

================================================  ==========  =========  ================
Ports                                             Direction   Clock      Budget (max)
================================================  ==========  =========  ================
``smp_valid``, ``smp_i``, ``smp_q``               in          clk        3.9 ns
``rd_ready``                                      in          clk        6.35 ns
``rd_valid``, ``rd_data``, ``rd_last``            out         clk        6.35 ns
``trig_pulse``                                    out         clk        4.4 ns
``ring_in_data``, ``ring_in_frame``               in          ring_clk   20 ns
``ring_out_data``, ``ring_out_frame``             out         ring_clk   20 ns
``scan_in[7:0]``, ``scan_out[7:0]``,              both        clk        50% of the period
``scan_en``, ``scan_mode``
``scan_in[8]``, ``scan_out[8]``                   both        ring_clk   50% of the period
every port in scan shift                          both        its clock  50% of the period
================================================  ==========  =========  ================

Every minimum delay is 0 ns. The budgets assume that each input is driven by
an ``sg13g2_buf_4`` and that each output drives 10 fF. The resets
``rst_n`` and ``ring_rst_n`` are asynchronous to both clocks, so the chip
times them to no clock. Inside the block each is bounded by one ``clk``
period (9.765625 ns) from its port to its synchronizer.

In operation ``scan_mode`` and ``scan_en`` must be tied low, and ``scan_in``
should be tied to a constant. ``scan_out`` may be left open.

Timing models
~~~~~~~~~~~~~

Each model is written in a session with only its own corner loaded, because
with several corners loaded the fast model takes the slow clock-to-output
delays and hides hold misses at the chip. Each uses the SPEF of its paired
RC corner and the functional constraints. The model cell is ``psm`` in a
library named after the corner (``psm_fast_1p32V_m40C``, for example).

Note the following when the chip is timed with the models:

* The models are written without the ``set_driving_cell`` lines, so an arc
  holds no delay of an outside driver. The chip's own driver is timed at
  the chip.
* The block's 5% on-chip variation is already in the models' setup and hold
  arcs, so the chip must not put a check derate (``-cell_check``) on the
  model cell. The delay arcs (clock to output) carry none, and the chip's
  own cell and net delay derates apply to them as they would flat. The views
  check times the models that way.
* Scan shift is not modelled. Shift timing across the boundary must be
  checked flat, with ``psm_shift.sdc``.
* The kit ships the fast SRAM views at -55 C, and the block's fast model
  uses them beside the cells at -40 C.

The chip's clock tree must balance against the block's insertion delay. The
released models give it as below, as the clock tree paths at the smallest
input slew, rise and fall (``make integration-figures``).

==================  ========================  ========================
Corner              ``clk`` (ns)              ``ring_clk`` (ns)
==================  ========================  ========================
slow_1p08V_125C     1.54 to 1.80              1.00 to 1.10
typ_1p20V_25C       0.99 to 1.18              0.66 to 0.74
fast_1p32V_m40C     0.67 to 0.82              0.46 to 0.52
==================  ========================  ========================

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make check-views`` holds the views to the layout, and ``make
check-views-bad`` shows each part failing on a bad copy (a moved pin, an arc
scaled by 2%, a constraint that names a missing port). On the release views
all three parts pass:

* The abstract has the final DEF's size, all 105 pins with the DEF's name,
  direction, layer and place, Metal1 to Metal5 blocked over the whole block,
  the 75 TopMetal1 straps as pins and nothing on TopMetal2.
* A test top (``tests/cases/views/``) puts a register on every port and is
  timed at each corner once with the model and once flat with ``psm.v`` and
  the paired SPEF read at the instance. Every port's setup and hold slack
  and clock-to-output agree within 10 ps. The largest differences are
  -3.8 ps at slow, -3.1 ps at typical and -2.6 ps at fast. ``scan_en`` and
  ``scan_mode`` are held at 0 in both, as the functional models assume.
* Both SDC views read against ``psm.v`` with every object found and every
  endpoint constrained.

Register ring address
---------------------

The block answers ring frames whose first byte equals the parameter
``NODE_ADDR`` of ``psm``, which is ``8'h2C``. The address is fixed in the
delivered netlist and layout, so the chip must instantiate ``psm`` without
a parameter override and give no other ring node the address 0x2C. Another
address needs a new synthesis and layout.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
active low, asserted asynchronously and released inside the block through a
two-flop synchronizer of its own clock. The chip must hold each reset low
for at least 8 ``ring_clk`` cycles (320 ns) with both clocks running. A
reset ends at the second rising edge of its own clock after the port rises.
The resets may be asserted alone or together, in any order. What each one
does at the ports is given in the interface specification.

In scan mode the synchronizers are bypassed, and the tester drives the
block's reset flops from the ports.

Trigger output
--------------

From release 1.3, ``trig_pulse`` stays high from a mask firing until the
core handles an ack command, where up to release 1.2 it was high for one
``clk`` cycle. A consumer on a slower clock, ``ring_clk`` included, can
therefore sample it with a two-flop synchronizer. The exact cycles are in
the interface specification (Trigger output). The pin, its budget of
4.4 ns and its place on the east edge are unchanged. The change was made
in the metals alone, on the spare cells of the release 1.3 base, so the
base layers of the two are identical.

Spare cells
-----------

The base layers hold 58 groups of spare cells, one for each 200 um square
of the core that holds registers, at the register nearest the middle of
that square's registers. Each group has two inverters, two NAND2, two NOR2,
an AOI21, an OAI21, a MUX2, an XOR2, a buffer and a flop with reset, with
three tie-low and one tie-high cells on its inputs. Every register lies
within 250 um of a complete group (206.9 um at most in release 1.3), and
``doc/spares.png`` shows where the groups are.

A later metal-only fix finds them by name: each cell is
``spare_gNN_KINDn`` (for example ``spare_g50_nand1``), its inputs hang on
the group's tie nets ``spare_gNN_lowN`` and ``spare_gNN_highN``, and its
output is open. The gates and ties are ``dont_touch``, so the fix clears
that flag on the cells that it takes. The spare flops have their clock
tied low and lie in no scan chain. ``flow/eco_trigger.tcl`` is the pattern
for such a fix: it takes the nearest group whose cells are still tied,
moves their pins to the new nets, and routes only the touched nets again.
Release 1.3 used four cells of ``spare_g50``.

Sign-off figures
----------------

The views in ``views/`` come from the ECO'd block of release 1.3, built from
the same routed database as its release run (``runs/release-1.3.rst``); the
release run's ``rebuilt`` check found them equal to a fresh build. The block
is signed off at release bars: ``signoff/psm-eco.toml --release`` ended
``SIGNOFF PASS``. The density rules, run on the same GDS by
``signoff/psm-eco-fill.toml``, all pass but TM2.c, which is the chip's to
meet (see Fill and density):

==========================================  ============================
Check                                       Figure
==========================================  ============================
setup slack, functional, slow corner        +1.150 ns
hold slack, functional, fast corner         +0.055 ns
hold slack, shift, fast corner              +0.055 ns
static IR drop, pins and chip feed          0.075% and 0.077% of 3%
power at the workload, typical corner       54.5 mW (66.2 mW with the SRAM
                                            selects priced as wired)
DRC and LVS, release run                    clean
DRC with the density rules                  TM2.c only (TopMetal2, 0%)
views against the layout                    all ports within 3.7 ps
==========================================  ============================

The chip's tree must balance to the insertion delays above. Against release
1.1.1 those of ``clk`` are about 0.15 ns longer and those of ``ring_clk``
about 0.04 ns shorter at slow, because the FFT's word gates add a level to
its trees, so a chip balanced to the 1.1.1 models must be balanced again.
Against release 1.2 the release 1.3 models move by 0.04 ns at most
(``clk`` at the fast corner); a chip tree balanced to the 1.2 models must
be checked against them again.

Not checked: the abstract in a chip-level place and route, the models in
shift mode, and the chip's own grid, which is assumed above.
