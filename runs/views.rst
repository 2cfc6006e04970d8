Hand-off views: committed copies and their own check
=====================================================

All runs below used the final database that sign-off run ``full5`` passed
(``build/psm/final/psm.def``, sha256 ``76c5b6d7...``), with four layout
threads.

Committed views
---------------

The abstract LEF, the three Liberty models and the two mode SDCs are now kept
in ``views/``. ``make views-commit`` copies them there from
``build/psm/views/``, and ``[[rebuilt]]`` in ``signoff/psm.toml`` makes the
sign-off run compare them with the views it finds built. The writers put
their own name and version on the first line of each file. ``make views``
now replaces that line with a comment naming the target, so the committed
files name no tool.

The views were built twice from the same database into separate folders with
``make check-views-rebuild``. All twelve files, GDS and SPEF included, came
out byte-identical. The text views and netlists of an earlier build at eight
threads differed from them only in that first line. The rebuilt check of the
sign-off command passed, and it failed once with a pin moved in
``views/psm.lef`` and one arc scaled by 1.02 in
``views/psm_typ_1p20V_25C.lib``::

    FAIL  rebuilt      4 of 6 items passed, 0 s
            fail views/psm.lef: differs from build/psm/views/psm.lef
            fail views/psm_typ_1p20V_25C.lib: 8 entries differ from build/psm/views/psm_typ_1p20V_25C.lib:
            psm/rd_valid/timing/cell_rise/values (1.55393 against 1.52346), ...

Both files were then copied back from the build, and the check passed again
(6 of 6 items).

Own check of the views
----------------------

``make check-views`` runs three parts, which took 5 s together.

=======================  ====  ==================================================================
Part                     Run   Result
=======================  ====  ==================================================================
abstract                 PASS  size equals the die (2,785.92 x 1,867.32 um), 105 pins equal in
                               name, direction, layer and place, Metal1 to Metal5 closed, 73
                               TopMetal1 straps covered by pins, no TopMetal2 shape
models                   PASS  101 ports at each corner, every figure within 10 ps
constraints              PASS  both SDC views read against ``psm.v`` without a message, no
                               unconstrained endpoint
=======================  ====  ==================================================================

The model part times a test top (``tests/cases/views/``) with a register on
every port, once with the corner's model and once flat with ``psm.v`` and the
paired SPEF read at ``u_psm``. It compares the setup and hold slack of each
input register and the late and early arrival at each capture register.

========  ========  ======================  ==========================================
Corner    RC        Largest difference      Where
========  ========  ======================  ==========================================
slow      rcmax     -6.0 ps                 setup slack of ``scan_in[1]``
typ       rcnom     -4.9 ps                 setup slack of ``scan_in[1]``
fast      rcmin     -4.2 ps                 setup slack of ``scan_in[1]``
========  ========  ======================  ==========================================

No port is outside 10 ps. ``scan_en`` and ``scan_mode`` are untimed in both
runs, because the models are written in functional mode and the test top
holds both at 0. The two reset ports have no hold figure in either run,
because the test top drops hold from them as the block's constraints do.

Two causes kept the runs apart on the way, and both belong to the flat run
rather than to the models:

* The models carry the block's 5% OCV in their setup and hold arcs but not in
  their delay arcs, which the chip derates itself. With no derate in the test
  top, the model's checks were up to 293 ps more pessimistic (setup of
  ``ring_in_data[3]`` at slow). The test top now applies the block's derates
  in both runs.
* The flat run lost the wire delay of every port net, because the drivers or
  loads in the top are not on the block's extracted network (STA-3192 on 204
  loads). The ``ring_clk`` port net alone held 9.5 ps at typ, so the model
  read late by up to 13.6 ps at the outputs. The check now writes the top's
  wires as ideal SPEF that joins each top pin to the block's port node, and
  fails on any warning other than the missing LEF.

The figures are in ps, with the count of figures outside 10 ps in parentheses.

===================================  ============  ============  ============
Test top                             slow          typ           fast
===================================  ============  ============  ============
no derate, top wires not joined      -292.6 (123)  -172.8 (101)  -107.1 (93)
derates, top wires not joined        +13.6 (35)    +12.1 (12)    +11.0 (10)
derates, top wires joined            -6.0 (0)      -4.9 (0)      -4.2 (0)
===================================  ============  ============  ============

Bad inputs
----------

``make check-views-bad`` makes each bad input from the good view at run time
and passes only where the part refuses it.

============  ==================================================  ==========================================
Case          Input                                               Refused with
============  ==================================================  ==========================================
abstract      ``smp_valid`` moved up by 0.84 um                   pin smp_valid differs in layer or place
models        ``rd_valid`` clock-to-output arcs x 1.02, typ       +33.3 ps late, +28.2 ps early
constraints   a delay on the missing port ``psm_missing_port``    STA-0366 port not found
rebuild       the same scaled typ model                           figure 1.52346 against 1.55393
============  ==================================================  ==========================================

What was not checked
--------------------

* The models exist for functional mode only, so shift-mode timing through
  them was not compared.
* Both timing runs use the same extracted SPEF, so the check judges the
  models against flat timing and not the extraction itself.
* Antenna figures of the abstract and the overlap of its obstructions with
  the pins were not judged.
* The constraint views were read with the slow libraries only, without
  parasitics.

Commands::

    make views-commit LAYOUT_THREADS=4
    make check-views-rebuild LAYOUT_THREADS=4
    make check-views check-views-bad
    signoff run signoff/psm.toml --only rebuilt --out build/views_check/so_rebuilt

Release layout
--------------

The views were rebuilt from the release layout (``runs/release-1.0.rst``,
with the ECO stage and the per-layer estimates) and committed with
``make views-commit``. In the release run they equal the committed ones
(``rebuilt``, 6 of 6), and ``make check-views`` passed all three parts. The
largest differences between the models and flat timing were -3.1 ps at slow,
-2.2 ps at typ and -1.9 ps at fast, every port within 10 ps. Every bad-input
case failed as it must.
