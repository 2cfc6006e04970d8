Trigger ECO: trig_pulse held until ack
======================================

``trig_pulse`` was a one-cycle pulse on ``clk``, which a consumer on a slower
clock can miss. The change holds it high until the core handles an ack
command (interface specification, Trigger output). It was made as a
metal-only ECO on the spare cells of the release 1.3 base. The frozen RTL,
testbench and layout scripts stay as they are. ``eco/rtl.patch`` changes
``psm_masks`` and ``psm`` on a copy, ``eco/tb.patch`` and
``eco/design.patch`` change a copy of the testbench and its list of runs, and
``flow/eco_trigger.tcl`` edits the base's routed database.

The logic
---------

The patched register is::

    trig_pulse <= (|fire) | mask_trigger | (trig_pulse & ~ack);

``mask_trigger`` is high only in the first cycle of a trigger, so an ack in
that cycle, which cannot have seen the trigger, does not clear it, as the
ack rule of the trigger source already says. ``ack`` is the core's decoded
ack command, the register ``u_cfg_cdc.command[4]``.

Synthesis of the patched RTL (``make eco-synth``) gives four cells in front
of the ``trig_pulse`` flop::

    D = NAND2(AOI21(INV(command[4]), trig_pulse, fire), INV(mask_trigger))

where ``fire`` is the existing OR4 of the four masks' fire terms, which also
feeds ``mask_trigger``. The ECO maps the same function onto one spare group
without an AOI21 on the critical side::

    D = NAND2(NOR2(fire, mask_trigger), NAND2(trig_pulse, INV(command[4])))

The equivalence check of ``signoff/psm-eco.toml`` proves the ECO'd netlist
against the patched synthesis register by register.

Mapping onto spares
-------------------

The script takes the nearest group to the ``trig_pulse`` flop whose inverter,
two NAND2 and NOR2 are still on their tie nets: ``spare_g50``, 100.4 um away.

==================  ==================================  ===================
Spare               Inputs                              Output net
==================  ==================================  ===================
``spare_g50_inv0``  ``u_cfg_cdc.command[4]``            ``eco_trigger_ack_n``
``spare_g50_nand0`` ``trig_pulse`` flop Q, ack_n        ``eco_trigger_hold_n``
``spare_g50_nor0``  fire (``_26254_``), mask_trigger    ``eco_trigger_set_n``
``spare_g50_nand1`` set_n, hold_n                       ``eco_trigger_next``
==================  ==================================  ===================

The ``trig_pulse`` flop's D pin moves from the fire net to
``eco_trigger_next``. The nine touched nets lose their wires and are routed
again by the global router's incremental mode and the detailed router:
``_26254_``, ``net15450`` (``trig_pulse`` flop Q), ``u_masks.mask_trigger``,
``u_cfg_cdc.command[4]``, the four new nets and ``spare_g50_low0``, which
lost its pins on the four spares. The router reported 0 violations and no
antenna violation. The ECO's final stage is the base's own
``flow/final.tcl``, which extracts, merges the GDS and fills it again, so
the fill of the touched metals is redrawn.

Frozen figures
--------------

From ``signoff run signoff/psm-eco.toml --only frozen,equiv,structure,goals``
on the layout of commit ``b85d02a``:

=====================  =====
Figure                 Value
=====================  =====
cells added            0
cells removed          0
cells resized          0
cells moved            0
nets rerouted          9
=====================  =====

``[frozen]`` keeps the base layers (the same cells in the same places, fill
cells too), pins, pin order, outline, clock tree, ports and TopMetal1, and
passed 7 of 7 items. ``equiv`` and ``structure`` passed. The goals failed in
that run only because ``--only`` left out the checks that measure the
other goals.

The new paths
-------------

From the ECO stage's own timing on sign-off's RC corners (maximum RC at
slow, minimum RC at fast):

==========================================  ===============  ===============
Path                                        Setup, slow      Hold, fast
==========================================  ===============  ===============
``command[4]`` through the spares to D      +7.72 ns         +0.34 ns
worst path to ``trig_pulse`` D (fire term)  +3.69 ns         +0.34 ns
whole block                                 +1.09 ns         +0.06 ns
==========================================  ===============  ===============

The ack path is 0.74 ns of clock-to-output and three spare gates (0.50 ns).
Its hold slack is far above the 0.05 ns margin of the rest of the block,
because four cells and 100 um of wire lie between the two flops.

What failed on the way
----------------------

* The first run stopped at ``ODB-0370``: the database refuses to disconnect
  a pin of a ``dont_touch`` instance. The script now clears the flag on the
  four spares and on their tie nets before it moves their pins.
