Integrating the persistence spectrum monitor
============================================

``psm`` is delivered as a hard block on IHP SG13G2. It is laid out flat, with
36,581 placed cells (1,024 of them spares and their ties) and ten SRAM macros, on one supply (``VDD`` and
``VSS``). The core runs on ``clk`` at 102.4 MHz or, in the 122.88 MHz speed
grade, at 122.88 MHz, and the register ring on ``ring_clk`` at 25 MHz. One
layout serves both grades: from release 2.0 it is laid out at 122.88 MHz and
signed off at each grade (``signoff/psm.toml`` and ``signoff/psm-122mhz.toml``),
so a chip picks its grade by its clock and its constraints alone. What the block does at its ports and registers is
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
``psm_func.sdc``               yes         functional mode constraints after the clock tree, 102.4 MHz
``psm_shift.sdc``              yes         scan shift constraints after the clock tree, 102.4 MHz grade
``psm_func_122mhz.sdc``        yes         functional mode constraints after the clock tree, 122.88 MHz
``psm_shift_122mhz.sdc``       yes         scan shift constraints after the clock tree, 122.88 MHz grade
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

The four SDC files are written from ``constraints/psm_func.sdc``,
``constraints/psm_shift.sdc`` and their 122.88 MHz twins
``constraints/psm_func_122mhz.sdc`` and ``constraints/psm_shift_122mhz.sdc``
with the clocks propagated, in a session with the slow libraries and the
maximum RC parasitics. A grade's pair differs from the other's only in the
``clk`` period and the setup uncertainty, which is 3% of it, and in the
bound on the resets and crossings, which is one ``clk`` period; the chip
uses the pair of the grade it runs at. The port delays refer to
the clock pin of the register nearest the mean clock arrival
(``-reference_pin``), and the exceptions name leaf cells of the flat
netlist. They serve flat timing of the chip with ``psm.v`` and a SPEF read
with ``-path`` at the block's instance, not timing with the models.

Outline and pins
----------------

The block is a rectangle of 2,785.92 x 1,867.32 um with its origin at the
lower left corner. Every signal pin is a 0.2 x 0.72 um stub at the edge. The
figures in this section come from ``make integration-figures`` on the final
DEF and models of the release run (``runs/release-2.0.rst``).

=====  ======  =======================================================  ====  ==============================
Side   Layer   Ports                                                    Pins  Span
=====  ======  =======================================================  ====  ==============================
west   Metal3  ``smp_valid``, ``smp_i[11:0]``, ``smp_q[11:0]``          25    y 1,107.12 to 1,127.28 um
east   Metal3  ``rd_valid``, ``rd_data[31:0]``, ``rd_last``,            36    y 880.32 to 909.72 um
               ``rd_ready``, ``trig_pulse``
south  Metal2  ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``,        42    x 479.04 to 518.40 um
               ``ring_in_*``, ``ring_out_*``, ``scan_*``
north          none
=====  ======  =======================================================  ====  ==============================

Pins are 0.84 um apart on Metal3 and 0.96 um apart on Metal2. Every pin
is where release 1.3 put it (the abstracts of the two give the same pin
shapes). Up to release 1.3 this table gave release 1.1's west span,
y 1,101.24 to 1,121.40 um. The chip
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
the fill report of the release 2.0 run:

==========  ============  ===========  ==================
Layer       Without fill  With fill    Kit's global range
==========  ============  ===========  ==================
Activ       29.4%         39.7%        35 to 55%
Metal1      23.3%         39.7%        35 to 60%
Metal2      17.6%         44.4%        35 to 60%
Metal3      20.4%         46.1%        35 to 60%
Metal4      19.9%         47.5%        35 to 60%
Metal5      14.7%         45.1%        35 to 60%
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

=================================  ============  ======================  ======================
Feed                               Points        102.4 MHz (54.5 mW)     122.88 MHz (65.2 mW)
=================================  ============  ======================  ======================
block pins (sign-off run)          38 / 37       0.115%, 1.39 mV         0.138%, 1.66 mV
chip TopMetal2 crossings           722 / 666     0.117%, 1.40 mV         0.140%, 1.67 mV
=================================  ============  ======================  ======================

Each figure is the worse rail, from the release 2.0 run (``make ir-feed``
and ``make ir-feed-122mhz`` for the chip's feed) at the sign-off power of
the grade. That power prices the banks' and the overlap buffer's accesses
too low, because their selects follow their enables (runs/power.rst); the
block draws about 66.2 mW at 102.4 MHz and 79.4 mW at 122.88 MHz (66 mA at
1.2 V). Scaled by that ratio, the drop at the chip's feed points is about 0.17% at
122.88 MHz, 17% of the block's 1.0% share. It is higher than release 1.3's
(0.077% at the chip's feed) at about the same power; the cause was not
traced. A chip strap across the block drops about 1.3 mV when fed
from both ends, inside the chip's 2.0%. The chip's own analysis must hold its
part within 2.0% at that current.

Clocks and port budgets
-----------------------

Each clock enters on its own south pin and has its own tree inside the
block. The budgets below are the time that the chip may use outside the
block, counted from the mean arrival of the clock at the block's registers.
The block uses the rest of the period.

==============  ===========  =============  ===============  ===============
Clock           Grade        Mode           Period           Uncertainty
==============  ===========  =============  ===============  ===============
``clk``         102.4 MHz    functional     9.765625 ns      setup 0.293 ns, hold 0.05 ns
``clk``         122.88 MHz   functional     8.138021 ns      setup 0.245 ns, hold 0.05 ns
``ring_clk``    both         functional     40 ns            setup 1.2 ns, hold 0.05 ns
both            both         scan shift     40 ns            setup 1.2 ns, hold 0.05 ns
==============  ===========  =============  ===============  ===============

The chip that runs the block at 122.88 MHz must give ``clk`` that period at
the slow corner with the block's port budgets below unchanged in
nanoseconds, and use ``psm_func_122mhz.sdc`` and ``psm_shift_122mhz.sdc``.
At 122.88 MHz the block keeps 1.54 ns of the readout budget inside
(``rd_ready`` in, ``rd_*`` out), 3.99 ns for the samples and 3.49 ns for
``trig_pulse``, so the chip's wires to these pins must not grow beyond the
budgets: there is no slack inside the block to absorb them (setup +0.411 ns
at sign-off).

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
period from its port to its synchronizer (8.138021 ns in the 122.88 MHz
constraints, which the layout is closed for, and 9.765625 ns at 102.4 MHz).

In operation ``scan_mode`` and ``scan_en`` must be tied low, and ``scan_in``
should be tied to a constant. ``scan_out`` may be left open.

Timing models
~~~~~~~~~~~~~

One set of models serves both grades. They are written from the 102.4 MHz
functional constraints. Written from the 122.88 MHz ones, the three models
differ only in the ``minimum_period`` of ``clk`` (7.824 against 7.872 ns at
slow, 48 ps less, the difference of the two setup uncertainties) and in one
rounding of 10 fs; that was compared on the release layout with a model of
each corner written from each file. The shipped figure is the larger, so it
is the safe one at both grades.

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
slow_1p08V_125C     1.47 to 2.57              0.96 to 1.02
typ_1p20V_25C       0.94 to 1.65              0.63 to 0.67
fast_1p32V_m40C     0.64 to 1.13              0.43 to 0.47
==================  ========================  ========================

From release 2.0 the ``clk`` tree is not balanced everywhere on purpose
(doc/plan.rst, Clock tree targets, Scheduled skew). The bank read registers
are clocked about 1 ns after their SRAM's read clock, the SRAMs' read
clocks up to 0.3 ns before the mean arrival, and the readout port flops
0.25 to 0.32 ns after it at slow, which is why the ``clk`` range above is
wider than release 1.3's (1.54 to 1.80 ns at slow). The port budgets count
from the mean arrival of the registers, as before; a chip balanced to the
release 1.3 models must be balanced again.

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

``trig_pulse`` stays high from a mask firing until the core handles an ack
command; up to release 1.2 it was high for one ``clk`` cycle. A consumer on
a slower clock, ``ring_clk`` included, can therefore sample it with a
two-flop synchronizer. The exact cycles are in the interface specification
(Trigger output). Release 1.3 made the change in the metals alone, on the
spare cells of its base (commit ``797ed47``); from release 2.0 it is in the
RTL, and every layer is laid out again, so the chip sees the same
behaviour from a new layout. The pin, its budget of 4.4 ns and its place on
the east edge are unchanged.

Spare cells
-----------

The base layers hold 64 groups of spare cells, one for each 200 um square
of the core that holds registers, at the register nearest the middle of
that square's registers. Each group has two inverters, two NAND2, two NOR2,
an AOI21, an OAI21, a MUX2, an XOR2, a buffer and a flop with reset, with
three tie-low and one tie-high cells on its inputs. Every register lies
within 250 um of a complete group (222.2 um at most in release 2.0), and
``doc/spares.png`` shows where the groups are. At 122.88 MHz a one-gate fix
also needs the slack of the path it goes into: ``make check-spares`` lists
the 261 registers with less than 1.0 ns of setup slack at that grade, 55 of
them farther from a complete group than (slack - 0.3 ns) / 2.8 ps per um
allows, and none under 0.3 ns (doc/plan.rst, Spare cells at 122.88 MHz). A
fix near those registers keeps 102.4 MHz, where they have 1.58 ns more.

A later metal-only fix finds them by name: each cell is
``spare_gNN_KINDn`` (for example ``spare_g50_nand1``), its inputs hang on
the group's tie nets ``spare_gNN_lowN`` and ``spare_gNN_highN``, and its
output is open. The gates and ties are ``dont_touch``, so the fix clears
that flag on the cells that it takes. The spare flops have their clock
tied low and lie in no scan chain. ``flow/eco_trigger.tcl`` at commit
``797ed47`` (release 1.3) is the pattern for such a fix: it takes the
nearest group whose cells are still tied, moves their pins to the new nets,
and routes only the touched nets again. Release 1.3 used four cells of its
``spare_g50``; the groups of release 2.0 are placed anew and all are tied.

Sign-off figures
----------------

The views in ``views/`` come from the release 2.0 layout, built from the
same routed database as its release run (``runs/release-2.0.rst``); each
release run's ``rebuilt`` check found them equal to a fresh build. The block
is signed off at release bars at both grades: ``signoff/psm.toml --release``
and ``signoff/psm-122mhz.toml --release`` ended ``SIGNOFF PASS``. The density
rules, run once on the shared GDS by ``signoff/psm-fill.toml``, all pass but
TM2.c, which is the chip's to meet (see Fill and density):

==========================================  ================  ================
Check                                       102.4 MHz         122.88 MHz
==========================================  ================  ================
setup slack, functional, slow corner        +1.990 ns         +0.411 ns
setup slack, shift, slow corner             +8.88 ns          +7.26 ns
hold slack, functional and shift, fast      +0.072 ns         +0.072 ns
power at the workload, typical corner       54.5 mW           65.2 mW
power with the SRAM selects priced as       66.2 mW           79.4 mW
wired (goal 70 and 84 mW)
static IR drop, pins                        0.115%            0.138%
static IR drop, chip feed                   0.117%            0.140%
DRC and LVS, release runs                   clean             clean
DRC with the density rules                  TM2.c only (TopMetal2, 0%)
views against the layout                    all ports within 4.6 ps
==========================================  ================  ================

The chip's tree must balance to the insertion delays above. Against release
1.3 the ``clk`` range is wider by the scheduled groups (Timing models), and
those of ``ring_clk`` are about 0.05 ns shorter at slow, so a chip balanced
to the release 1.3 models must be balanced again.

Not checked: the abstract in a chip-level place and route, the models in
shift mode, the models written from the 122.88 MHz constraints beyond the
comparison above, and the chip's own grid, which is assumed above.
