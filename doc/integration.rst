Integrating the persistence spectrum monitor
============================================

``psm`` is delivered as a hard block on IHP SG13G2. It is laid out flat, with
about 32,000 placed cells and ten SRAM macros, on one supply (``VDD`` and
``VSS``). The core runs on ``clk`` at 102.4 MHz and the register ring on
``ring_clk`` at 25 MHz. What the block does at its ports and registers is
given in the interface specification. These notes give what the chip needs
to place, power, connect and time it.

Views
-----

``make views`` builds every view from the final routed database into
``build/psm/views/``, and runs the layout first if it is out of date. It
takes about 15 seconds after the layout. The target fails when any view is
missing or empty.

=============================  ==============================================================
File                           Content
=============================  ==============================================================
``psm.gds``                    merged layout with the standard cells and SRAMs, top cell ``psm``
``psm.lef``                    abstract: outline, pins with antenna data, obstructions
``psm.v``                      routed netlist without supply pins or fill cells
``psm_pg.v``                   the same netlist with ``VDD`` and ``VSS`` connections
``psm_rcnom.spef``             parasitics, nominal RC, coupling capacitance kept
``psm_rcmin.spef``             parasitics, minimum RC
``psm_rcmax.spef``             parasitics, maximum RC
``psm_slow_1p08V_125C.lib``    timing model, slow corner, with maximum RC
``psm_typ_1p20V_25C.lib``      timing model, typical corner, with nominal RC
``psm_fast_1p32V_m40C.lib``    timing model, fast corner, with minimum RC
``psm_func.sdc``               functional mode constraints after the clock tree
``psm_shift.sdc``              scan shift constraints after the clock tree
=============================  ==============================================================

The scripts are ``flow/views.tcl`` (abstract, netlists, parasitics),
``flow/views_model.tcl`` (one timing model) and ``flow/views_sdc.tcl`` (one
mode's constraints), driven by ``flow/views.mk``. Logs go to ``build/views/``.

Parasitics
~~~~~~~~~~

The platform's extraction rules hold one nominal model. We extract with them
once and write the minimum and maximum corners as the same SPEF with the
capacitance unit scaled by 0.88 and 1.12, the spread that sign-off uses for
these rules. Resistance is the same in all three files.

The layout stages store the estimate's via resistance in the database (2 ohm
for Via1 to Via4, a tenth of the technology LEF's 20 ohm). Before extraction
we restore the LEF's values for every cut layer, so the SPEF agrees with the
sign-off extraction and not with the stage estimates.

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

The block is a rectangle of 2,747.52 x 1,840.86 um with its origin at the
lower left corner. Every signal pin is a 0.2 x 0.72 um stub at the edge. The sides were
read from the final DEF.

=====  ======  =======================================================  ==========================
Side   Layer   Ports                                                    Span
=====  ======  =======================================================  ==========================
west   Metal3  ``smp_valid``, ``smp_i[11:0]``, ``smp_q[11:0]``          y 1,081.08 to 1,101.24 um
east   Metal3  ``rd_valid``, ``rd_data[31:0]``, ``rd_last``,            y 866.88 to 896.28 um
               ``rd_ready``, ``trig_pulse``
south  Metal2  ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``,        x 440.64 to 480.00 um
               ``ring_in_*``, ``ring_out_*``, ``scan_*``
north          none
=====  ======  =======================================================  ==========================

Pins are 0.84 um apart on Metal3 and 0.96 um apart on Metal2. The chip
should bring the sample bus in from the west and take the readout stream and
the trigger from the east, because their port budgets leave little time for
wire outside the block.

Power and the top layers
------------------------

The supply pins are the block's TopMetal1 straps, 72 in all, vertical and
2.2 um wide, running from y = 10.71 um to 1,830.15 um. ``VSS`` straps start
at x = 27.88 um and ``VDD`` straps at x = 65.68 um, each net at a pitch of
75.6 um, so the two nets alternate every 37.8 um.

The abstract blocks Metal1 to Metal5 over the whole block. On TopMetal1 it
blocks everything but the straps, kept one spacing (1.64 um) away from
them. TopMetal2 carries nothing of the block and has no obstruction. The
chip must join the block from a TopMetal2 grid with TopVia2 onto the straps.
No chip wire may cross the block on TopMetal1 or below.

IR drop
~~~~~~~

The specification's limit is a static drop of 3% of the supply on each rail,
36 mV at 1.2 V. The drop inside the block and the drop in the chip's grid
add, so we share the limit between the levels:

* The block takes 1.0% (12 mV), from its TopMetal1 pins to every cell and
  SRAM supply pin.
* The chip keeps 2.0% (24 mV), from its bumps or pads to the block's
  TopMetal1 pins.

The block's sign-off run feeds each rail at the block's pins and reports
the drop at the workload's power (``ir_drop_pct``). It judges that figure
against the full 3%, as the locked limit is written, so the 1.0% share is
read from its figure by hand. Run ``full5`` measured 0.11% (1.35 mV) at
84.4 mW (about 70 mA at 1.2 V), of which the SRAMs take 34.6 mW. The chip's
own analysis must hold its part within 2.0% at that current.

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

In operation ``scan_mode`` and ``scan_en`` must be tied low.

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
* The block's 5% on-chip variation derates are already in the arcs. A
  derate that the chip puts on the model cell counts that variation twice.
* Scan shift is not modelled. Shift timing across the boundary must be
  checked flat, with ``psm_shift.sdc``.
* The kit ships the fast SRAM views at -55 C, and the block's fast model
  uses them beside the cells at -40 C.

The chip's clock tree must balance against the block's insertion delay. The
models give it as below (clock tree path at the smallest input slew).

==================  ========================  ========================
Corner              ``clk`` (ns)              ``ring_clk`` (ns)
==================  ========================  ========================
slow_1p08V_125C     2.15 to 2.53              1.72 to 1.84
typ_1p20V_25C       1.35 to 1.59              1.07 to 1.16
fast_1p32V_m40C     0.91 to 1.06              0.71 to 0.78
==================  ========================  ========================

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

Sign-off figures
----------------

The views of this release come from the routed database that passed the
block's sign-off run ``full5`` (``SIGNOFF PASS``, commit ``65bbf26``):

==========================================  ============================
Check                                       Figure
==========================================  ============================
setup slack, functional, slow corner        +1.188 ns
hold slack, functional, fast corner         +0.076 ns
hold slack, shift, fast corner              +0.134 ns
static IR drop, ``VDD`` and ``VSS``         0.11% (1.35 mV) of the 1.0% share
power at the workload, typical corner       84.4 mW
DRC and LVS                                 0 markers, clean
==========================================  ============================

Not checked: whether the Liberty models match flat timing of the netlist
with its SPEF at the chip, and the abstract LEF in a chip-level place and
route.
