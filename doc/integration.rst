Integrating the persistence spectrum monitor
============================================

``psm`` is delivered as a hard block on IHP SG13G2. It is laid out flat, with
37,245 placed cells (1,056 of them spares and their ties) and ten SRAM macros,
on one supply (``VDD`` and ``VSS``). The core runs on ``clk`` at 102.4 MHz
or, in the 122.88 MHz speed grade, at 122.88 MHz, and the register ring on
``ring_clk`` at 25 MHz. One
layout serves both grades: from release 2.0 it is laid out at 122.88 MHz and
signed off at each grade (``signoff/psm.toml`` and ``signoff/psm-122mhz.toml``),
so a chip picks its grade by its clock and its constraints alone. Release 2.1
lays this block out again on a new floorplan and adds a smaller derivative
for the 61.44 Msps chip's slot, built from the same netlist by the same flow
(Derivative for the 61.44 Msps chip, below). Release 2.2 lays both out
again with a new clock schedule and tree, release 2.3 from a repaired RTL,
and release 2.4 with changes to placement and the clock tree stage, each
moving the insertion delays (Timing models). The figures in these notes
come from one ``make signoff`` on a clean checkout of commit ``991a42c``
(the release 2.4 run), which lays out both products, runs their five
sign-off configurations and then the own checks on each layout, unless a
row or column names an earlier release. What
the block does at its ports and registers is given in the interface
specification. These notes give what
the chip needs to place, power, connect and time it.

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
DEF and models of the release 2.4 run, which puts every pin and strap where
releases 2.1 to 2.3 did.

=====  ======  =======================================================  ====  ==============================
Side   Layer   Ports                                                    Pins  Span
=====  ======  =======================================================  ====  ==============================
west   Metal3  ``smp_valid``, ``smp_i[11:0]``, ``smp_q[11:0]``          25    y 1,099.56 to 1,119.72 um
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

Release 2.1 changes the hand-off at the west edge. The 25 sample pins moved
7.56 um down, from y 1,107.12 to 1,127.28 um in release 2.0 to
y 1,099.56 to 1,119.72 um. The pins stand in the channel below ``u_ovl``,
and they moved because the FFT macros moved with the new halos on their
pinless edges (doc/plan.rst, Derivative for the 61.44 Msps chip, Macro
arrangement). ``u_ovl`` now sits at die y 1,160.46 um against 1,168.02 um.
A chip routed to the release 2.0 abstract must move its sample wires to the
new pins. The east and south
pins and the TopMetal1 straps did not move: compared with release 2.0's
``views/psm.lef``, the new abstract has the same shapes for every pin but
the 25 west ones.

Power and the top layers
------------------------

The supply pins are the block's TopMetal1 straps, 75 in all, vertical and
2.2 um wide. The 37 ``VSS`` straps lie at x = 28.98 to 2,750.58 um (strap
centres) at a pitch of 75.6 um. The ``VDD`` straps lie between them, at
x = 66.78 to 2,712.78 um at the same pitch, so the two nets alternate every
37.8 um, with two more ``VDD`` straps at the core edges, x = 12.28 um and
2,773.64 um, which feed the ends of the rails there. They run from
y = 11.12 um to 1,856.20 um, and the seven westmost ``VSS`` straps
(x = 28.98 to 482.58 um) from 10.71 to 1,856.61 um. Release 2.0's abstract
has the same straps.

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
only over filler cells, between their rails. TopMetal1 fill also lies over
the macros, between the straps, because the SRAMs hold none of that layer.
The block's GDS then holds, by the fill report of the release 2.4 run's
final stage:

==========  ============  ===========  ==================
Layer       Without fill  With fill    Kit's global range
==========  ============  ===========  ==================
Activ       29.9%         39.1%        35 to 55%
Metal1      23.6%         39.6%        35 to 60%
Metal2      17.6%         44.3%        35 to 60%
Metal3      20.4%         46.2%        35 to 60%
Metal4      19.9%         47.4%        35 to 60%
Metal5      14.5%         45.4%        35 to 60%
TopMetal1   5.9%          42.7%        25 to 70%
TopMetal2   0%            0%           25 to 70%
==========  ============  ===========  ==================

In the release 2.4 run, ``psm-fill`` found every window rule of the kit met
on this GDS. The chip
must add nothing on Metal1 to TopMetal1 over the block, its fill included.
TopMetal2 is the chip's: its straps and its own fill over the block must
bring TopMetal2 to the kit's 25% (rule TM2.c). The assumed grid below gives
29.7% by itself (``make check-top-metal2``).

The block is signed off at block bars by ``signoff/psm.toml``. The kit's
density rules run in a second configuration, ``signoff/psm-fill.toml``, on
the same filled GDS. In the release 2.4 run every rule passed there but
TM2.c (TopMetal2 at 0%), as on release 2.0's GDS, so ``psm-fill`` ended
``SIGNOFF OPEN`` with only that rule, which stays open in ``signoff/pending``
as the chip's to meet. ``make check-top-metal2`` holds the
block to no TopMetal2 shape.

TopMetal1 has only global rules (25 to 70%), and the block reaches 42.71%,
17.71 points or about 921,000 um2 above the minimum. ``make
top-metal1-budget`` on the release 2.4 run shows where it comes from:

===================================  ========  ==============
Area of the die                      Share     TopMetal1
===================================  ========  ==============
supply straps                        5.9%      5.9%
strap clearance (3.1 um), no fill    16.6%     none
over the macros and a 5 um band      30.9%     14.7% (fill)
beside the macros                    46.6%     22.1% (fill)
===================================  ========  ==============

The fill takes 47.5% of the open area, near the 56% that its pattern of
9.4 um squares at a 12.6 um pitch allows. The SRAMs hold no TopMetal1, so
the fill also lies over them, and the block gives the chip's global
TopMetal1 density well over the minimum. The chip still cannot add
TopMetal1 over the block.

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
``make chip-feed`` from the final DEF into ``signoff/feed/chip.toml``).

The assumed chip grid has horizontal TopMetal2 straps 15 um wide at a pitch
of 100 um for each net, with ``VSS`` half a pitch above ``VDD``. That gives a
TopMetal2 density of 30% over the block in every 200 um window (the kit
allows 25% to 70%), 35 um between straps, no slits, and about 4 mA in each
strap against 240 mA that the LEF allows. Each crossing takes a column of
seven TopVia2 cuts. ``runs/ir_feed.rst`` has the derivation and a sparse
grid for comparison.

==================================  ============  ======================  ======================
Feed                                Points        102.4 MHz               122.88 MHz
==================================  ============  ======================  ======================
block pins, release 2.4             38 / 37       0.078%, 0.94 mV         0.094%, 1.13 mV
chip TopMetal2 crossings, 2.4       722 / 666     0.079%, 0.95 mV         0.095%, 1.13 mV
block pins, release 2.3             38 / 37       0.090%, 1.08 mV         0.108%, 1.29 mV
chip TopMetal2 crossings, 2.3       722 / 666     0.093%, 1.11 mV         0.111%, 1.33 mV
block pins, release 2.2             38 / 37       0.087%, 1.04 mV         0.104%, 1.25 mV
chip TopMetal2 crossings, 2.2       722 / 666     0.087%, 1.05 mV         0.105%, 1.26 mV
block pins, release 2.1             38 / 37       0.105%, 1.25 mV         0.125%, 1.50 mV
chip TopMetal2 crossings, 2.1       722 / 666     0.105%, 1.26 mV         0.126%, 1.51 mV
block pins, release 2.0             38 / 37       0.115%, 1.39 mV         0.138%, 1.66 mV
chip TopMetal2 crossings, 2.0       722 / 666     0.117%, 1.40 mV         0.140%, 1.67 mV
==================================  ============  ======================  ======================

Each figure is the worse rail (``VDD`` on releases 2.3 and 2.4, ``VSS`` on
releases 2.1 and 2.2) at the sign-off power of the grade, 54.56 mW and
65.35 mW in the release 2.4 run against 54.59 and 65.37 mW in release 2.3,
54.50 and 65.27 mW in release 2.2, 54.36 and 65.10 mW in release 2.1 and
54.47 and 65.23 mW on release 2.0's layout. The release 2.4 figures at the
block pins come from the ``ir`` check of ``psm-release`` and
``psm-122mhz-release`` (``psm-fill`` gives the same 102.4 MHz figure), and
those at the chip's crossings from ``make
ir-feed`` and ``make ir-feed-122mhz`` of the same run. The chip's feed adds
at most 0.01 mV to the drop at the pins. The sign-off power prices the
banks' and the overlap buffer's accesses too low, because their selects
follow their enables (runs/power.rst). ``make check-power`` corrects it
to 66.28 mW at 102.4 MHz (from ``psm-fill``) and 79.48 mW at 122.88 MHz
(from ``psm-122mhz-release``), 66 mA at 1.2 V and 1.22 times the sign-off
figure, against 66.31 and 79.50 mW in release 2.3.

Release 1.3 dropped 0.075% over the pins at about the same power. The rise
is traced in runs/ir-trace.rst (IR drop rise from 0.075% to 0.115%) to FFT
stages 8 and 9, which moved into the rows between the western macros, and
to the large buffers of their gated clock trees, which gather current on a
few rail via stacks. The grid is the same shape for shape. A chip strap
across the block drops about 1.3 mV when fed from both ends, inside the
chip's 2.0%. The chip's own analysis must hold its part within 2.0% at the
block's current.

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
budgets: there is no slack inside the block to absorb them (setup +0.511 ns
at sign-off, on ``rd_ready``).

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
What scan reaches at the SRAM macros is given in SRAM test, below.

Timing models
~~~~~~~~~~~~~

One set of models serves both grades. They are written from the 102.4 MHz
functional constraints. Written from the 122.88 MHz ones, the three models
differ only in the ``minimum_period`` of ``clk`` (48 ps less at slow, the
difference of the two setup uncertainties) and in one rounding of 10 fs.
That was compared on the release 2.0 layout with a model of each corner
written from each file, and was not repeated on the layouts of releases 2.1
to 2.4. The shipped figure is the larger, so it is the safe one at both
grades (7.660 ns at slow in release 2.4, 7.813 ns in release 2.3).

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
release 2.4 models give it as below, as the clock tree paths at the smallest
input slew, rise and fall (``make integration-figures`` on the release 2.4
run). Release 2.3's figures are given for a chip balanced to them.

==================  ==============  ==============  ==============  ==============
Corner              ``clk`` (ns)    ``clk``, 2.3    ``ring_clk``    ``ring_clk``,
                                                    (ns)            2.3
==================  ==============  ==============  ==============  ==============
slow_1p08V_125C     1.39 to 2.57    1.37 to 2.54    0.97 to 1.15    1.08 to 1.18
typ_1p20V_25C       0.89 to 1.65    0.90 to 1.65    0.63 to 0.75    0.69 to 0.77
fast_1p32V_m40C     0.61 to 1.15    0.63 to 1.14    0.44 to 0.52    0.46 to 0.53
==================  ==============  ==============  ==============  ==============

From release 2.0 the ``clk`` tree is not balanced everywhere on purpose
(doc/plan.rst, Clock tree targets, Scheduled skew). The bank read registers
are clocked about 1 ns after their SRAM's read clock, the seven read clocks
0.26 to 0.42 ns before the mean arrival, and the readout port flops 0.26 to
0.27 ns after it at slow (``make check-clock-targets`` on the routed tree of
the release 2.4 run), which is why the ``clk`` range above is wider than
release 1.3's (1.54 to 1.80 ns at slow). The read clocks are one sink group
0.30 ns ahead of the mean (doc/plan.rst, Read clock group), the trunk is
held to 0.18 ns of slew and the leaves are balanced after global routing;
the other ``clk`` registers lie within 206 ps routed at slow. The earliest
``clk`` path at slow is 0.02 ns longer than release 2.3's and the latest
0.03 ns, and ``ring_clk`` is 0.03 to 0.11 ns earlier. The port budgets count
from the mean arrival of the registers, as before. A chip balanced to the
release 2.3 models must be balanced again.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make check-views`` holds the views to the layout, and ``make
check-views-bad`` shows each part failing on a bad copy (a moved pin, an arc
scaled by 2%, a constraint that names a missing port). In the release 2.4
run all three parts passed on the release 2.4 views with the figures below,
and every bad copy failed as it must.

* The abstract has the final DEF's size, all 105 pins with the DEF's name,
  direction, layer and place, Metal1 to Metal5 blocked over the whole block,
  the 75 TopMetal1 straps as pins and nothing on TopMetal2.
* A test top (``tests/cases/views/``) puts a register on every port and is
  timed at each corner once with the model and once flat with ``psm.v`` and
  the paired SPEF read at the instance. Every port's setup and hold slack
  and clock-to-output agree within 10 ps. The largest differences are
  -3.6 ps at slow, -2.9 ps at typical and -2.5 ps at fast. ``scan_en`` and
  ``scan_mode`` are held at 0 in both, as the functional models assume.
* All four SDC views read against ``psm.v`` with every object found and
  every endpoint constrained.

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

A command written around a core reset can be lost without a trace in
``CMD_DONE``: every command whose byte 3 arrives while ``rst_n`` is low is
dropped, and so may be one that arrives less than 10 ``ring_clk`` cycles
after the reset ends (14 after the ring reset's end when both resets are
released together). Software that issues a command after releasing
``rst_n`` waits that long first, or checks the command's effect in
``STATUS``. After ``ring_rst_n`` the ring's copies of ``STATUS``,
``SPECTRA``, ``DROPPED`` and ``CMD_DONE`` read zero until the first status
image after the reset arrives, within 16 ``ring_clk`` cycles.

In scan mode the synchronizers are bypassed, and the tester drives the
block's reset flops from the ports.

SRAM test
---------

The ten SRAM macros take 1.9787 mm2, 38% of the release 2.0 block and 47%
of the derivative, which has the same instances. All are kit macros with
built-in test ports (the ``_bm_bist`` kinds), and the wrappers
``psm_sram_2p`` and ``psm_sram_1p`` tie those ports inactive. The block has
no memory BIST. A tester reaches the macros only through the scan of the
logic around them and through the function itself.

.. list-table::
   :header-rows: 1
   :widths: 30 30 14 12 14

   * - Instance
     - Macro
     - Size (um)
     - Clock
     - In use
   * - ``u_hist.u_bank0.g_1024.u_sram`` to ``u_hist.u_bank5.g_1024.u_sram``
       (histogram banks 0 to 5)
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 685.49 x 385.37
     - ``clk``
     - 1024 words, bits 31:0
   * - ``u_ingest.u_ovl.g_512.u_sram`` (overlap buffer)
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - ``clk``
     - 512 words, bits 23:0
   * - ``u_fft.u_dly256.g_256.u_sram`` (stage 9 delay line)
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - gated, stage 9
     - 256 words, bits 25:0
   * - ``u_fft.u_dly128.u_sram`` (stage 8 delay line)
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - gated, stage 8
     - 64 words, bits 57:32 and 25:0
   * - ``u_fft.u_dly64.g_256.u_sram`` (stage 7 delay line)
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - gated, stage 7
     - words 0 to 63, bits 25:0

The two-port macros read on port A and write on port B only. The
single-port macro reads and writes on its one port and never writes
through.

Scan around the macros
~~~~~~~~~~~~~~~~~~~~~~

Every flop is a scan flop. Layout stitches them into eight chains on
``clk`` (``scan_in[7:0]``) and one of about 540 flops on ``ring_clk``
(``scan_in[8]``), and in the release 2.4 run ``make check-scan`` shifted all
nine through their full length on both products. Both clocks shift at
40 ns, and there is no at-speed capture. The RTL ties ``scan_out`` low, so
patterns must be generated on the routed netlist ``psm.v``, with the macros
as black boxes.

In ``scan_mode`` the wrappers hold the memory enable of every port of every
macro low, and the two-port read and write selects follow it. No shift or
capture cycle then reads or writes a macro, and the contents survive a scan
test. ``scan_en`` alone does not protect them, because it opens every clock
gate and the FFT macros are enabled on every edge of their stage clocks.
The tester must keep ``scan_mode`` high through every pattern, as the shift
constraints assume, and reset the block afterwards. That reset also clears
the banks.

The chains reach the flops on each side of a macro and stop there:

.. list-table::
   :header-rows: 1
   :widths: 16 30 28 26

   * - Macros
     - Flops that drive the pins
     - Logic between them and the pins
     - Flops at ``A_DOUT``
   * - banks
     - the U0 and U3 registers of both lanes of ``u_hist.u_pipe`` (keys,
       valid bits and merged words), the clear engine's counter and state
     - the bank port select of ``psm_hist`` (each bank's read address and
       enable, and the choice of clear, update or sweep write), the enable
       gates of the wrapper
     - ``u_hist.g_read[N].word``, 32 a bank, behind the clock gate
       ``u_hist.g_read[N].u_gate``
   * - ``u_ovl``
     - ``u_ingest.write_address``, ``write_data``, ``write_enable``,
       ``read_address``, ``read_enable``
     - the enable gates
     - ``u_ingest.point_data``, 22 flops (synthesis removes bits 0 and 12)
   * - ``u_dly64``, ``u_dly256``
     - ``u_fft.u_stage7`` and ``u_stage9`` ``position`` and
       ``write_position``, and for the data ``point_pipe``, ``tail`` and
       the ``lower`` and ``turn`` bits
     - the butterfly difference and store select of ``psm_fft_stage_2p``,
       the enable gates
     - ``u_fft.u_stage7.tail``, ``u_fft.u_stage9.tail``, 26 each
   * - ``u_dly128``
     - ``u_fft.u_stage8.line_addr``, ``line_wr``, ``write_odd``,
       ``write_even``
     - the read select inverter, the enable gate
     - ``u_fft.u_stage8.word``, 52 bits in use

This leaves two gaps for ATPG:

* Logic that ends only at macro inputs cannot be observed. This is the bank
  port select, the butterfly differences of FFT stages 7 and 9, which are
  written to ``u_dly64`` and ``u_dly256`` and used nowhere else, and the
  enable gates of the wrappers.
* A capture into the flops at ``A_DOUT`` takes the macro's last functional
  read, which ATPG cannot know, so these flops must be masked as unknown in
  every capture. The kit's Verilog model holds ``A_DOUT`` in a cycle without
  an access, and the datasheets' timing diagrams show no change there, but
  no datasheet states it.

How many faults these gaps leave was not measured. The bank reads, the
tightest memory paths (doc/plan.rst, Timing budgets, Bank read), run only
in functional mode at the chip's clock.

Functional access
~~~~~~~~~~~~~~~~~

Only the histogram banks can be written and read back from the block's
ports. The overlap buffer and the FFT's delay lines are reached only
through the sample path and are seen only through the histogram counts.

.. list-table::
   :header-rows: 1
   :widths: 14 34 22 30

   * - Macros
     - Written by
     - Read by
     - Seen at the ports
   * - banks
     - port B, by the clear (zero in all six banks in parallel, 1024
       cycles, after ``rst_n`` and on a clear command), by an update (one
       byte lane plus one, saturating at 255) and by a sweep
       (``c - ceil(c / 2^s)`` on all four bytes)
     - port A, by the update and sweep loop and by the readout
     - every bit of all 6144 words on ``rd_data``, word ``L`` from bank
       ``L mod 6`` at address ``floor(L / 6)``
   * - ``u_ovl``
     - port B, one sample (``smp_i``, ``smp_q``) a word in bits 23:0, zero
       in bits 31:24
     - port A, in bit-reversed order into the FFT
     - only through the counts, and bits 0 and 12 not at all
   * - FFT delay lines
     - every step of the stage, with the stage's input point or its
       butterfly difference
     - every step of the stage
     - only through the counts

A bank test runs from the sample input, the register ring and the readout:

1. After ``rst_n`` the clear has written zero to every word. A readout
   command acts at a spectrum boundary, so samples must flow. With zero
   samples and ``REF`` at 0 every bin lands on row 0, and the readout must
   show zero in rows 1 to 47 and, in row 0, the number of spectra counted
   (at most 255). A second pass after another reset, with ``REF`` set to
   ``-2048``, puts every bin on row 47 and reads the other rows as zero.
2. With one sample of 1024 on ``smp_i`` (``smp_q`` at zero) at the start of
   every 256-sample block and zero between, the reference model puts all
   512 bins of each spectrum on one row, and ``REF`` alone chooses which of
   the 48 (also at 512, while at 1000 the bins spread over more than one
   row). Holding each row for 255 spectra, with the histogram frozen while
   ``REF`` changes, sets every bit of every word. A different number of
   spectra on each row, read back from ``SPECTRA``, gives the words of each
   row their own value.
3. A freeze keeps the banks without access until the readout command, so
   the wait between them tests retention.

The sweeper can also decay the counts (with ``DECAY`` at 1 a byte goes
from 255 to 127, 63 and on to zero), but the cycle of each decay is not
specified, so a readout after decay can only be held to the values that
decay can leave.

The banks are the best covered macros, but the function limits what a test
can do there:

* Zero is the only value written without first reading the word, and with
  the input of step 2 the four bytes of a word and the 128 words of one row
  hold the same value. Other inputs, tones for example, could separate them,
  but no such program was worked out, so address faults between the words
  of one row are not covered.
* The clear, the sweeper and the readout all walk the addresses upward, and
  no access sequence runs downward, so march tests with a descending
  element cannot be run.
* Port A never writes, port B never reads, and neither write-through nor
  the bit masks are used.
* Coupling faults are found only by chance. The datasheets give the
  address scrambling, but their figures for the physical organization do
  not add up (for the 1024x32, 2 x 64 x 1024 bit cells and a row address
  taken from ``ADDR[10:2]`` of a 10-bit address), so the physical
  neighbours are not known from what was read.

In the overlap buffer and the delay lines a fault shows only when it moves
some bin to another row in some spectrum, against the snapshot that the
reference model computes from the same samples (the arithmetic is exact,
doc/datapath.rst). A stuck bit of ``u_ovl`` puts an error into one sample,
which one frame reads at position n and the next at n + 256. We tried such
single-sample errors on the model's frame arithmetic at ``FFT_WIDTH`` = 13:

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Input
     - Error
     - Bits 1 to 11 of ``smp_i`` and ``smp_q``
   * - zero samples, ``REF`` at 0 (every bin on row 0)
     - one bit set in one sample
     - at bit 11 some bin leaves row 0 in one of the two frames at every
       position, and at the other bits at all but 1 to 40 of the 256
   * - every sample -1 (all twelve bits set)
     - one bit cleared in one sample
     - some row changes at every position

Bit 0 of each component never reaches the FFT at this width
(doc/datapath.rst). These runs treat one sample in one pair of frames. They
do not model the slot mapping, in which a slot holds sample i or
``bitrev8(i)`` of alternate block pairs, and they were not run on the RTL
or the netlist. The delay lines hold the butterflies' intermediate values,
which the tester sets only through the samples. A stuck bit there would be
seen the same way, but no case was worked out. A pause in ``smp_valid``
stops the overlap buffer's reads and the FFT's stage clocks with their
words in place, and the spectra after it are those without the pause, so a
pause tests the retention of the words in use (not checked).

No functional test reaches these parts:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Macros
     - Never written with data, or never read
   * - ``u_ovl``
     - bits 31:24 (written zero, never read), bits 12 and 0 (read, then
       dropped)
   * - ``u_dly256``, ``u_dly64``
     - bits 31:26 (written zero, never read)
   * - ``u_dly64``
     - words 64 to 255 (address bits 7 and 6 held at zero)
   * - ``u_dly128``
     - bits 63:58 and 31:26 (written zero, never read)
   * - the nine two-port macros
     - writes on port A, reads on port B, write-through, the bit masks of
       port A
   * - all ten
     - the BIST inputs and the macros' select between functional and BIST
       inputs

A fault in these parts does not change the block's function unless it
disturbs a cell in use, and a functional test cannot screen it. A fault that
made a port act on its BIST inputs would stop that port, and the test would
see it.

BIST ports
~~~~~~~~~~

Each port of each macro has a second set of inputs for BIST, with its own
clock. The wrappers tie them all low, and in the routed netlist they hang
on the block's own ``sg13g2_tielo`` cells:

======================================  =====  =========  ==================  ==============
Macro                                   Ports  BIST_ADDR  BIST_DIN, BIST_BM   Inputs a port
======================================  =====  =========  ==================  ==============
``RM_IHPSG13_2P_1024x32_c2_bm_bist``    A, B   10 bits    32 bits each        79
``RM_IHPSG13_2P_512x32_c2_bm_bist``     A, B   9 bits     32 bits each        78
``RM_IHPSG13_2P_256x32_c2_bm_bist``     A, B   8 bits     32 bits each        77
``RM_IHPSG13_1P_64x64_c2_bm_bist``      A      6 bits     64 bits each        139
======================================  =====  =========  ==================  ==============

Every port also has ``BIST_MEN``, ``BIST_WEN``, ``BIST_REN``, ``BIST_CLK``
and ``BIST_EN``, which the last column counts, all tied low, and ``DLY``,
tied high on ``sg13g2_tiehi``. The
datasheets of the four macros give these rules:

* While ``BIST_EN`` is high a port takes its address, data, mask and
  enables from the BIST inputs and ignores the functional ones (and its
  clock from ``BIST_CLK``, in the kit's Verilog model). While it is low the
  reverse holds, so the block's ties keep every port on its functional
  inputs, as the datasheets allow.
* No access is allowed in the cycle before and the cycle after ``BIST_EN``
  changes, with ``MEN`` and ``BIST_MEN`` low.
* There is no BIST output. A read in BIST mode leaves on the port's own
  ``DOUT``, which on port A feeds the block's flops and on port B is open.
* ``DLY`` must be tied to 1 on the two-port macros, and the single-port
  datasheet recommends the same. The block ties it high on every port.
* Timing is stated to be identical in BIST mode. The Liberty views check
  the BIST inputs against ``BIST_CLK``, have no check on ``BIST_EN``, and
  time ``DOUT`` only from the port's functional clock.
* None of the four names redundant rows or columns or a repair input.

What the block does not provide
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================  =====================================================
Item                                State
==================================  =====================================================
memory BIST controller              none, in the block or among the kit's SRAM views
access to the BIST ports            none, no net from a port reaches them
ATPG of the macros' inner logic     none, the kit gives datasheets and CDL, GDS, LEF,
                                    Liberty and Verilog views, and no test model
bypass or shadow logic for scan     none, the macro inputs are not observed and
                                    ``A_DOUT`` is unknown in capture
at-speed test                       none, there is no at-speed capture mode
repair                              none, the datasheets name no redundancy
patterns, coverage                  no ATPG run and no fault simulation
==================================  =====================================================

What a chip would need
~~~~~~~~~~~~~~~~~~~~~~

The chip cannot add a BIST or a test multiplexer around the macros. Their
pins are inside the block, the abstract blocks Metal1 to Metal5 over the
whole block, and no chip wire may cross it. A memory BIST therefore needs a
new revision of the block, with new RTL, synthesis, layout and sign-off of
both products, and from the RTL freeze such a change needs its reason named
in its commit (doc/plan.rst, RTL freeze). There are three ways:

.. list-table::
   :header-rows: 1
   :widths: 18 36 24 22

   * - Way
     - Change to the block
     - New block ports
     - Reach
   * - functional test program
     - none
     - none
     - the banks as above, the other macros through the counts only
   * - BIST controller inside ``psm``, run over the register ring
     - a controller on ``clk`` that drives the BIST inputs of port B (write)
       and port A (read) of each two-port macro and of the single-port one,
       a compare behind the flops at ``A_DOUT``, and ring registers for
       start, macro select and result
     - none (ring addresses 0x09 to 0x0F are free)
     - every word and bit that the function uses, at the block's clock
   * - BIST bus for a chip controller
     - the wrappers take the BIST inputs from a shared bus, and a select
       returns ``A_DOUT`` from the flops behind it
     - 10 address, 64 data and 64 mask bits, ``MEN``, ``WEN``, ``REN``,
       ``CLK``, 19 ``BIST_EN`` (one for each macro port) and 64 read bits,
       225 in all against today's 105 (161 with the masks tied high inside)
     - as the controller, at the speed that the chip's wiring to the new
       ports allows

We would take the controller, because it needs no new port and tests at
the block's clock. Either change must keep to these points:

* Each ``BIST_CLK`` is wired to the net of its port's functional clock pin.
  The Liberty then times a BIST read by the arc from the clock to ``DOUT``,
  and the bank read registers keep their scheduled clock (doc/plan.rst,
  Clock tree targets, Scheduled skew). The FFT macros' clocks are their
  stage gates, which must be held open during a test, as must the gates of
  the flops at ``A_DOUT``.
* Nothing is added on ``A_DOUT``, because the bank reads already leave the
  least margin of the memory paths. The compare or the return select takes
  the data after the existing flops.
* The controller keeps the idle cycle around each change of ``BIST_EN``, and
  ``BIST_EN`` is held low in ``scan_mode`` as the memory enables are.
* The controller's flops are on the scan chains, and ``rst_n`` resets it.

Sources and limits
~~~~~~~~~~~~~~~~~~

The ports and rules above come from the datasheets of
``RM_IHPSG13_2P_1024x32_c2_bm_bist``, ``RM_IHPSG13_2P_512x32_c2_bm_bist``,
``RM_IHPSG13_2P_256x32_c2_bm_bist`` and ``RM_IHPSG13_1P_64x64_c2_bm_bist``,
from the BIST pins and timing arcs of their Liberty views at the three
corners, and from the kit's Verilog model of the single-port macro. The
wiring comes from the RTL wrappers and their instances, the synthesized
netlist and the routed netlist of the views, the chains from the scan
stages of the flow and the plan (doc/plan.rst, Test structure and clock
gating), and the sizes from the plan's table of the kit's LEFs
(doc/plan.rst, Floorplan, Core size). The macros' CDL and GDS were not
read. No ATPG was run and no fault simulation of a scan or functional
memory test. The bank test and the single-sample errors were worked out on
the reference model's arithmetic only, not simulated on the RTL or the
netlist.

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

The base layers hold 66 groups of spare cells (``make check-spares`` on the
release 2.4 run), one for each 200 um square of the core that holds
registers, at the register nearest the point of least Manhattan distance
to that square's registers. Each group has two inverters, two NAND2, two NOR2,
an AOI21, an OAI21, a MUX2, an XOR2, a buffer and a flop with reset, with
three tie-low and one tie-high cells on its inputs. Every register must lie
within 250 um of a complete group, and ``doc/spares.png`` shows where the
groups are. At 122.88 MHz a one-gate fix also needs the slack of the path it
goes into: ``make check-spares`` lists the registers with less than 1.0 ns
of setup slack at that grade and those farther from a complete group than
(slack - 0.3 ns) / 2.8 ps per um allows (doc/plan.rst, Spare cells at
122.88 MHz). In the release 2.4 run it found every group complete, every
register within 192.4 um of one, 247 registers under 1.0 ns, 29 of them out
of reach, and none under 0.3 ns (release 2.3: 65 groups, 185.8 um, 255 and
17). A fix near those registers keeps 102.4 MHz, where they have
1.58 ns more.

A later metal-only fix finds them by name: each cell is
``spare_gNN_KINDn`` (for example ``spare_g50_nand1``), its inputs hang on
the group's tie nets ``spare_gNN_lowN`` and ``spare_gNN_highN``, and its
output is open. The gates and ties are ``dont_touch``, so the fix clears
that flag on the cells that it takes. The spare flops have their clock
tied low and lie in no scan chain. ``flow/eco_trigger.tcl`` at commit
``797ed47`` (release 1.3) is the pattern for such a fix: it takes the
nearest group whose cells are still tied, moves their pins to the new nets,
and routes only the touched nets again. Release 1.3 used four cells of its
``spare_g50``; the groups of release 2.4 are placed anew and all are tied.

Sign-off figures
----------------

The views in ``views/`` come from the final routed database of the release
2.4 layout. In the release 2.4 run every sign-off run's ``rebuilt`` check
found them equal to its fresh build (8 of 8). The runs are
``signoff/psm.toml --release`` (``psm-release``), ``signoff/psm-122mhz.toml
--release`` (``psm-122mhz-release``) and the density rules on the shared
GDS, ``signoff/psm-fill.toml`` (``psm-fill``).

The first release runs on the release 2.1 layout failed the
``parasitics`` check at all three corners on one net, the tie net
``spare_g11_low0`` of spare group 11, which the sign-off extraction found
open. Commit ``823daf6`` makes the post-route stage extract the routed DEF
as sign-off does and route any open net again at double spacing. In the
release 2.4 run every sign-off run of the block found parasitics on all
36,810 loaded nets at each of its corners. ``psm-release`` and
``psm-122mhz-release`` ended ``SIGNOFF PASS``, so the block is signed off
at release bars at both grades. ``psm-fill`` ended ``SIGNOFF OPEN`` on TM2.c
alone (Fill and density). The figures below come from the release 2.4 run,
with release 2.3's beside them at 122.88 MHz.

==========================================  ================  ================  ================
Check                                       102.4 MHz         122.88 MHz        122.88 MHz, 2.3
==========================================  ================  ================  ================
setup slack, functional, slow corner        +2.091 ns         +0.511 ns         +0.355 ns
setup slack, shift, slow corner             +8.47 ns          +6.84 ns          +7.33 ns
hold slack, functional, fast                +0.072 ns         +0.072 ns         +0.079 ns
hold slack, shift, fast                     +0.079 ns         +0.079 ns         +0.080 ns
power at the workload, typical corner       54.56 mW          65.35 mW          65.37 mW
power with the SRAM selects priced as       66.28 mW          79.48 mW          79.50 mW
wired (goal 70 and 84 mW)
static IR drop, pins                        0.078%            0.094%            0.108%
static IR drop, chip feed                   0.079%            0.095%            0.111%
parasitics                                  pass              pass              pass
DRC and LVS, release runs                   clean             clean             clean
DRC with the density rules                  TM2.c only                          TM2.c only
views against the layout                    within 3.6 ps     within 3.6 ps     within 5.3 ps
==========================================  ================  ================  ================

The timing figures, the power and the drop come from the release runs
(``psm-release`` and ``psm-122mhz-release``). At 122.88 MHz the slowest
path is ``rd_ready`` into the readout port gate (+0.511 ns), then
``rd_ready`` into ``u_readout.loaded`` (+0.562 ns) and the bank 0 read into
``u_hist.g_read[0]`` (+0.585 ns). The least functional hold is into bank 4's
write data from ``u_hist.u_pipe.u3_data[14]``. Against release 2.3 the
122.88 MHz grade has 156 ps more setup and 7 ps less functional hold, and
the drop is 0.014 points lower.

The chip's tree must balance to the insertion delays above. Against release
2.3 the ``clk`` paths at slow are 0.02 to 0.03 ns longer and ``ring_clk``
0.03 to 0.11 ns shorter, so a chip balanced to the release 2.3 models must
be balanced again.

Not checked: the abstract in a chip-level place and route, the models in
shift mode, the models written from the 122.88 MHz constraints on the
layouts of releases 2.1 to 2.4, and the chip's own grid, which is assumed
above. The release 2.4 run ended with exit status 0. Nothing in it failed
but TM2.c, which is the chip's, and the bad cases, each of which failed as
it must.

Derivative for the 61.44 Msps chip
----------------------------------

``psm-compact`` is the same block for the 61.44 Msps chip's slot. It is
laid out from the same netlist as the release 2.0 block by the same flow with
``PRODUCT=compact`` (``flow/compact.mk``) and sold at 122.88 MHz only. The
ports, the register ring address, the resets, the trigger and the port
budgets in nanoseconds are those of the 122.88 MHz grade above. The
figures below come from the release 2.4 run, from ``make
integration-figures PRODUCT=compact`` on its final DEF and models unless a
row names another check or configuration.

The block is a rectangle of 2,299.68 x 1,837.08 um (4,224,696 um2) with
its origin at the lower left corner and its core of 2,279.52 x 1,814.40 um
at (10.08, 11.34). It holds 37,118 placed cells, 880 of them spares and
their ties in 55 groups. Every signal pin is a 0.2 x 0.72 um stub at the
edge, 0.84 um apart on Metal3 and 0.96 um apart on Metal2:

=====  ======  ===================================  ====  ==============================
Side   Layer   Ports                                Pins  Span
=====  ======  ===================================  ====  ==============================
west   Metal3  samples                              25    y 1,074.36 to 1,094.52 um
east   Metal3  readout and trigger                  36    y 865.20 to 894.60 um
south  Metal2  clocks, resets, ring and scan        42    x 789.12 to 828.48 um
north          none
=====  ======  ===================================  ====  ==============================

The ports on each side are those of the release 2.0 block. The south pins
stand in the gap between the bank columns 0 and 1, because bank 0 is
flush with the west core edge.

The supply pins are 62 TopMetal1 straps, vertical and 2.2 um wide. The 30
``VSS`` straps at a pitch of 75.6 um lie at x = 28.98 to 2,221.38 um and
the 30 ``VDD`` straps between them at x = 66.78 to 2,259.18 um. One
``VDD`` strap at x = 12.28 um and one ``VSS`` strap at x = 2,287.40 um
feed the rail ends at the core edges. The east one is a ``VSS`` strap
because the ``VSS`` rails would otherwise end 68.22 um past their last
strap, over the half-pitch limit of 37.8 um. The straps run from
y = 11.12 um to 1,825.96 um, and the ``VSS`` strap at x = 784.98 um from
10.71 to 1,826.37 um. The abstract blocks Metal1 to Metal5 and TopMetal1
as the release 2.0 block's does, and TopMetal2 carries nothing.

What the chip must provide:

* TopMetal2 straps across the block joined to the TopMetal1 straps with
  TopVia2, bringing TopMetal2 to at least 25% over the block (TM2.c). The
  assumed grid of the release 2.0 block (15 um straps at 100 um for each
  net, ``VDD`` centred at y = 25 um) puts 19 ``VDD`` and 18 ``VSS`` straps
  over the block, 30.2% of its area (``make check-top-metal2
  PRODUCT=compact``), and gives the 589 ``VDD`` and 558 ``VSS`` feed points
  of ``signoff/feed/chip-compact.toml`` (``make chip-feed``). The top
  ``VDD`` strap (y = 1,825 um) overlaps the straps' ends by 8.46 um, so its
  points sit at y = 1,821.73 um.
* ``clk`` at 8.138021 ns at the slow corner and ``ring_clk`` at 40 ns, with
  the port budgets of the table in Clocks and port budgets, unchanged in
  nanoseconds, and the constraints ``views/psm-compact/psm_func_122mhz.sdc``
  and ``views/psm-compact/psm_shift_122mhz.sdc``.

``make views PRODUCT=compact`` builds the views into
``build/psm-compact/views/`` with the file names of the table in Views, but
only the 122.88 MHz pair of SDC files. ``make views-commit PRODUCT=compact``
copies ``psm.lef``, the three timing models and the two SDC files into
``views/psm-compact/``. The models are written from
``psm_func_122mhz.sdc`` (``clk`` ``minimum_period`` 7.694 ns at slow). The
GDS, the netlists and the SPEF files are built and not committed. In the
release 2.4 run ``make check-views PRODUCT=compact`` passed on these views:
the abstract matches the final DEF with its 105 pins and 62 straps, every
port of the models is within 10 ps of flat timing (largest +3.8 ps at slow,
+2.5 ps at typical, +2.0 ps at fast), and both SDC files read with every
endpoint constrained. ``psm-compact-fill`` and ``psm-compact-release``
found the committed views equal to their fresh builds (``rebuilt``, 6 of 6
each).

==================  ========================  ========================
Corner              ``clk`` (ns)              ``ring_clk`` (ns)
==================  ========================  ========================
slow_1p08V_125C     1.30 to 2.40              1.01 to 1.06
typ_1p20V_25C       0.86 to 1.56              0.65 to 0.70
fast_1p32V_m40C     0.61 to 1.08              0.44 to 0.49
==================  ========================  ========================

The insertion delays are the models' clock tree paths at the smallest input
slew, as for the release 2.0 block. Release 2.3's models gave ``clk`` 1.13
to 2.25 ns and ``ring_clk`` 1.24 to 1.31 ns at slow, so a chip balanced to
them must be balanced again. The scheduled groups are the same, and ``make
check-clock-targets PRODUCT=compact`` puts the read clocks 0.33 to 0.38 ns
before the mean arrival and the readout port flops 0.30 to 0.32 ns after it
at slow on the routed tree, where the other ``clk`` registers lie within
239 ps.

=============================================  ====================  ==========================
Figure                                         Value                 Run
=============================================  ====================  ==========================
setup slack, functional, slow corner           +0.524 ns             ``psm-compact-release``
setup slack, shift, slow corner                +7.27 ns              ``psm-compact-release``
hold slack, functional, fast                   +0.076 ns             ``psm-compact-release``
hold slack, shift, fast                        +0.081 ns             ``psm-compact-release``
power at the workload, typical corner          65.92 mW              ``psm-compact-release``
static IR drop, pins, worse rail (``VSS``)     0.114%, 1.37 mV       ``psm-compact-release``
static IR drop, ``VDD``                        0.102%, 1.23 mV       ``psm-compact-release``
static IR drop, chip feed (``VSS``)            0.117%, 1.41 mV       ``make ir-feed-compact``
power with the SRAM selects priced as wired    80.05 mW              ``make check-power``
DRC without the density rules, LVS             pass                  ``psm-compact-release``
DRC with the density rules                     TM2.c only            ``psm-compact-fill``
=============================================  ====================  ==========================

The pin figures are from the sign-off run with the block pins as the feed,
and the chip feed row from ``make ir-feed-compact`` with the 589 and 558
points above (``VDD`` 0.106%, 1.27 mV). The drop is below the plan's
estimate of 0.25 to 0.3% at 84 mW (doc/plan.rst, Derivative for the 61.44
Msps chip, Power grid). It is 0.010 points above release 2.3's 0.104%, and
that change was not traced. ``make check-power`` corrects the sign-off
power from ``psm-compact-release`` to 80.05 mW, within the 84 mW goal.

The slowest paths at 122.88 MHz run from ``rd_ready`` into the readout
port gate (+0.524 ns) and into ``u_readout.rdo_done`` (+0.528 ns). The
derivative's own flow results check passes, with global routing's estimate
at most 0.156 ns from the extracted slack against the check's 0.244 ns
(runs/release-2.4.rst).

The fill report of the derivative's final stage in the release 2.4 run
gives:

==========  ============  ===========  ==================
Layer       Without fill  With fill    Kit's global range
==========  ============  ===========  ==================
Activ       32.0%         39.7%        35 to 55%
Metal1      26.5%         39.3%        35 to 60%
Metal2      21.6%         43.3%        35 to 60%
Metal3      25.1%         45.3%        35 to 60%
Metal4      24.4%         46.9%        35 to 60%
Metal5      16.9%         41.1%        35 to 60%
TopMetal1   5.9%          42.9%        25 to 70%
TopMetal2   0%            0%           25 to 70%
==========  ============  ===========  ==================

The same macros cover 47% of the smaller die against 38% of the release 2.0
block's. TopMetal1 still reaches 42.94%, 17.94 points or about 758,000 um2
over the kit's 25%, because its fill also lies over them, and
``psm-compact-fill`` found TM1.c met. ``make top-metal1-budget
PRODUCT=compact`` finds fill on 18.2% of the die over the macros and their
band and on 18.9% beside them, 47.8% of the open area.

The derivative differs from the release 2.0 block as follows:

* The die is 486.24 um narrower and 30.24 um lower, 81% of the area, and
  the core is 63.3% used against 51.2%.
* Only the 122.88 MHz grade is delivered. There are no 102.4 MHz SDC files,
  and the models are written from the 122.88 MHz constraints.
* Every pin is elsewhere (the south pins 310 um further east), and the
  block has 62 supply straps against 75, with a ``VSS`` strap at the east
  edge.
* The insertion delays differ (``clk`` at slow 1.30 to 2.40 against 1.39
  to 2.57 ns), so the chip balances to this block's models.
* The block has 55 spare groups against 66.
* TopMetal1 reaches 42.9% against 42.7%.

In the release 2.4 run ``make check-spares PRODUCT=compact`` found all 55
groups complete and every register within 203.6 um of one. At 122.88 MHz
253 registers have less than 1.0 ns of setup slack, 51 of them out of reach
of a one-gate fix, and none has less than 0.3 ns.

Not checked for the derivative: the abstract in a chip-level place and
route, the models in shift mode and the chip's own grid, as for the release
2.0 block. In the release 2.4 run ``psm-compact-release`` ended ``SIGNOFF PASS`` and
``psm-compact-fill`` ``SIGNOFF OPEN`` on TM2.c alone, which is the chip's
to meet.
