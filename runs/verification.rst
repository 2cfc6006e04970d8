Mutant survivors and protocol cases
===================================

The self-checking testbench ``tb/psm_tb.sv`` has twelve runs, listed in the
``bench`` entry of ``design.json``. Their stimulus and expected snapshots come
from ``model/gen_cases.py`` and are written to ``tests/cases``. The mutant
draw is the sign-off's default seed, so the numbers below refer to the same
30 + 20 mutants before and after.

Results
-------

Both figures are from ``--only lock,design,bench,mutants,coverage -j 4``.

=====================  ===========  ==========
Figure                 Before       After
=====================  ===========  ==========
Mutants, all           26 of 30     28 of 30
Mutants, control       19 of 20     19 of 20
Lines                  100 %        100 %
Branches               99.6 %       99.6 %
Twelve runs together   2.2 s        2.4 s
=====================  ===========  ==========

The run times are the Verilator binary alone, run after run, on one core.
Mutant 107 had survived an earlier version of the bench. In the run before
these changes it was already caught by ``same_word`` (see below), so the
control count does not move.

Survivors
---------

=======  =====================================  ==========================================
Mutant   Change                                 Outcome
=======  =====================================  ==========================================
2        ``read_first`` high on every read      Cannot reach a port (see below)
3        LSB of the stage 4 rotator's low       Caught by ``first_frame``, frame 0
         product lost in the real part
15       clear write enable also high in        Cannot reach a port (see below)
         ``WAIT``
21       status capture gate clocked on the     Caught by ``reset_ring``, status probe
         falling edge of ``ring_clk``
90       readout ``active`` never falls         Cannot reach a port (see below)
107      ``earlier_im`` loads in every cycle,   Caught by ``same_word``
         not only on ``bin_valid``
=======  =====================================  ==========================================

Mutant 3
~~~~~~~~

The rotator computes the real part as ``common - x_im (w_re + w_im)``, split
into high and low half products. Losing bit 0 of the low product adds one to
the untruncated product when both ``x_im`` and ``w_re + w_im`` are odd. That
reaches the rotator output only if the 11 bits below the kept ones are all
ones, which happens in about one frame in fifty, and the old frame 0 of
``first_frame`` did not have such a point.

``psm_model.rotator_lsb_fault`` injects the same error into the data path
model. The generator now draws the noise of frame 0 again until the faulty
model gives different rows. With the mutant, ``first_frame`` reports 14
differing counts:

.. code-block:: text

   ERROR at 95399.2 ns, cycle 9768: frame 0: word 59 (row 0, bin 238) reads 0, expected 1
   ERROR at 95399.2 ns, cycle 9768: frame 0: word 59 (row 0, bin 239) reads 1, expected 0

Mutant 21
~~~~~~~~~

With the clock of the status capture gate inverted, the ring's copy of the
status image is loaded half a ``ring_clk`` cycle early, on the falling edge
before the capture edge. The data is the same, because the holding register
is stable while the request is up. The interface only bounds how old a status
read may be (16 ``ring_clk`` cycles), so no check on values can see this. It
shows only at a read whose byte 1 arrives on the capture edge itself.

After a ring reset that edge is fixed. The request is already high, because
the acknowledge was held low by the reset, so the request synchronizer
passes it on the third and fourth edges after the release and the capture
falls on the fifth. ``reset_ring`` now sends a STATUS read with byte 1 on
that edge after every second ring reset of a new 16-step sweep, and expects
the reset value 0. This pins the crossing's latency to the synchronizer
depth, which the interface does not require. This is accepted, because a
capture ahead of the synchronizer is a crossing fault even where the values
agree. With the mutant:

.. code-block:: text

   ERROR at 330907.3 ns, cycle 33884: ring reset 1: STATUS reads 0021 before the first status image

Mutant 107
~~~~~~~~~~

The window uses ``earlier_im`` as bin ``k - 1``. If it loads in a cycle
without ``bin_valid``, a gap in the FFT output replaces it with bin ``k``.
Gaps follow from stalls of the overlap buffer's reads, which the irregular
strobe of ``same_word`` causes. That run compares every count against the
model, and fails with the mutant on four counts of bin 485. Nothing was
changed for it.

Mutants that cannot reach a port
--------------------------------

Mutant 2 sets ``pt_first`` on every point. The FFT reads ``pt_first`` only
to set ``running`` on the first valid point after a reset, and after that
ignores it. The ingest and the FFT share ``core_rst_n``, and the first read
after a reset is always point 0 of frame 0, because ``point`` resets to 0
and only moves on a read. The first valid point therefore carries
``pt_first`` with or without the mutant, and ``running`` rises on the same
edge.

Mutant 15 keeps the clear engine's write enable high in ``WAIT`` as well as
in ``WRITE``. ``count`` has wrapped to 0 by then, so every bank is written
with zero at address 0, which the engine has just zeroed. Nothing else
writes or reads the banks in ``WAIT``: updates are discarded and the
sweeper is held for the whole clear window, a readout cannot start while the
engine is busy, and the drain in front of ``WRITE`` has emptied the update
pipeline. On the boundary that ends the window, the first update only
issues. Its read is one cycle later, when the engine is already in
``IDLE``. The mutant writes the value that the word already holds.

Mutant 90 keeps the readout's ``active`` high after ``rd_last`` is
accepted. ``active`` is only used in ``rdo_issue``, together with
``issued != WORDS``, and ``issued`` is 6144 from the end of a readout until
the next ``rdo_start``, which sets ``active`` anyway. A second readout
command cannot start a readout while one runs, so ``rdo_start`` and
``rdo_done`` never meet. The runs already stream up to four snapshots in a
row (``ring_b2b``), which pass with the mutant as they should.

Each of the three was run through all twelve runs with a bench built from
the mutated netlist, and every run passed.

Signed reference level
----------------------

``REF`` is now a 12-bit two's complement field, so a negative reference moves
every row up. ``mask_edges`` has a sixth firing step for it, placed before the
last step. The generator searches for the highest reference that puts bin 0 of
the run's base spectrum (its loudest bin) in row 47, and goes half a row lower,
so that bin 0 sits inside row 47 rather than on the clamp and bins 510 and 511
stay in row 46. At FFT width 13 that is ``REF`` = -479 (0xE21). Mask 0 covers
rows 47 to 47 over every bin with threshold 0, and it must fire alone on the
last update of the spectrum. Mask 1 (bin 0, rows 0 to 46) and mask 2 (bins 1
to 511, row 47) must stay quiet.

The step waits for ``trig_pulse``, compares the snapshot with the model's word
for word, expects trigger source 0001 in ``STATUS``, and then checks that row
47 holds a non-zero count and that ``REF`` reads back 0xE21. The
bench was built once against a scratch copy of the RTL in which the magnitude stage
extends ``REF`` with a zero instead of its sign bit. Every bin then falls to
row 0, mask 1 fires in place of mask 0, and the step fails:

.. code-block:: text

   ERROR at 434386.8 ns, cycle 44479: mask step 5: 1024 of 24576 counts differ
   ERROR at 434627.3 ns, cycle 44504: mask step 5: trigger source 0010, not 0001
   ERROR at 434867.3 ns, cycle 44529: mask step 5: row 47 is empty

Two existing expectations follow the wider field. Step 4 of ``mask_edges``
writes 2047 for the reference above every bin, since 0xFFF now means -1, and
``ring_b2b`` expects 0x0FFF when 0xFFFF is written to ``REF``. The new step
moves the step facts of the case file up (masks to word 28, spectra to word 35)
and adds the step number and reference at words 42 and 43. Of the regenerated
case files only ``mask_edges.hex`` changed.

With ``--only lock,design,bench,mutants,coverage -j 4`` every check passed:

=====================  ==========
Figure                 Result
=====================  ==========
Bench runs             12 of 12
Mutants, all           28 of 30
Mutants, control       19 of 20
Lines                  100 %
Branches               99.6 %
Twelve runs together   2.3 s
=====================  ==========

The survivors are mutants 2, 15 and 90, as below. Gate-level simulation and
the other sign-off checks were not run for this change.

Throughput figure
-----------------

The ``workload`` run prints ``FIGURE spectrum_cycles``, which the sign-off
holds to the goal of at most 512 cycles. It was the least-squares slope of
the cycles at which each value of ``SPECTRA`` was first read, over 80
spectra. A read lags the count by a varying part of a status transfer, so
the slope came out at 512.039, and the one decimal of the print made that
512.0.

The run now measures the figure exactly, with the same stimulus. The bench
notes the cycle of the last sample of every block it sends. Frame g is
blocks g and g+1, so the number of frames whose samples have all entered is
known at every cycle. At the first reads of the two ``SPECTRA`` values that
bound the 80 spectra, the bench counts the frames fed, and the run fails
unless the two differ by the 80 spectra counted. A read lags the count by
far less than a frame (the first reads came 58 to 82 cycles after the end of
a frame), so a spectrum lost or counted twice shows as a difference of one.
The figure is the span over which those frames entered, divided by the
spectra counted, printed with four decimals. The overrun flag must be low,
as before, and ``DROPPED`` must read 0 at the end of the run.

.. code-block:: text

   spectrum rate: frames 6 to 85 entered in 40960 cycles, 80 spectra counted
   FIGURE spectrum_cycles 512.0000

With the regular strobe a frame enters every 512 cycles, so the figure is
512 exactly while the block counts every frame and rises above 512 when it
loses one. It shows that the block keeps up with the nominal sample rate,
but not how much margin it has.

The ports of the old and the new bench were compared over the ``workload``
run, cycle by cycle. They are identical over the 52,236 cycles of the old
run. The ``DROPPED`` read adds 25 cycles at the end, with the stream still
running.

The bench was built against three scratch copies of the RTL, and
``workload`` run on each. Every run failed:

=======================================  ================================================================
Fault                                    Result
=======================================  ================================================================
``SPECTRA`` misses one increment at 40   ``80 spectra counted while 81 frames entered``, figure 518.4000
``SPECTRA`` steps from 83 to 85          ``SPECTRA was never read as 84``
``DROPPED`` resets to 1                  ``register 08 reads 0001, not 0000``
=======================================  ================================================================

The old bench, changed only to print its slope with four decimals, printed
512.0388, and the goal check then failed with
``fail bench_spectrum_cycles: 512.04 (at most 512)``, so the sign-off reads
every digit.

=========================  ====================  ====================
Figure                     Before                After
=========================  ====================  ====================
Printed figure             512.0                 512.0000
Value behind it            512.039, slope        40,960 / 80 cycles
Goal ``spectrum_cycles``   pass                  pass
``workload`` length        52,236 cycles         52,261 cycles
Power, typical             84.44 mW              84.43 mW
Mutants, all               28 of 30              28 of 30
Mutants, control           19 of 20              19 of 20
Lines, branches            100 %, 99.6 %         100 %, 99.6 %
Twelve runs together       2.15 s                2.20 s
=========================  ====================  ====================

The "before" column is from ``full5``, and the run times are the sign-off's
``rtl_simulation_s``. The "after" column is from ``--only bench``,
``--only bench,goals,placement``, ``--only mutants,coverage -j 4`` and
``--only power -j 4``, on the layout in ``build/psm/final``. The survivors are still mutants 2, 15 and 90. The netlist runs
(``gatesim``) and the rest of the sign-off were not run for this change.

Protocol model cases
--------------------

Each case of the protocol models' counterexample table is covered as
follows.

====  ==============  ===============================================================
Case  Run             Check
====  ==============  ===============================================================
1     mask_edges      New step: under ``REF`` = 2047 every bin is in row 0, and mask
                      0 fires on bin 1, the first update of the spectrum. The
                      crossing lands in word 0, which is the first word that the
                      readout reads, and the snapshot is compared word for word.
2     same_word       Lanes 0 and 3 of one word hit by updates three apart, counts
                      compared word for word (``update spacings 1 to 3``).
3     same_word       Sweep interval 1 with every lane hit, lanes that share their
                      updates must agree (``sweeper with updates``).
4     reset_ring      64 ring resets of exactly 320 ns, one ``clk`` cycle apart in
                      phase, then the image, ``CMD_DONE`` and ``STATUS`` checked.
5     reset_core      96 core resets of exactly 320 ns, one ``clk`` cycle apart in
                      phase, with ring traffic, no trigger, and frame 0 compared.
6     reset_ring      A ring reset with every counter non-zero, then 40 status
                      reads: no freeze, clear, readout or count change.
7     reset_core      New: after the core reset that cuts a readout, ``STATUS``
                      must show neither frozen nor busy, so the readout command
                      was not run again.
8     reset_ring      New: a ``CMD`` write whose first byte is the first one taken
                      after a ring reset must be handled (``CMD_DONE`` equals
                      ``CMD``), in eight phases.
====  ==============  ===============================================================

The trigger between a clear command and its spectrum boundary is in
``clear_mid``. That run already compared the snapshot and waited for the
held clear afterwards. It now also polls ``STATUS`` during the readout and
fails if the clearing bit is seen before the ``rd_last`` word.

Not checked
-----------

* For case 1 the bench was also built against a copy of the RTL with a freeze
  drain of 3, 1 and 0 cycles, and every run passed. The mask trigger and
  ``rdo_start`` are registered, so the readout's first read comes at least
  five cycles after the crossing update issues, later than its write even
  without a drain. The new step only fails if that path gets shorter.
* Cases 4 and 5 change the image only through the freeze commands and
  register writes of the sweeps. A capture of a half-loaded image that
  carries no visible command would pass.
* Mutants 2, 15 and 90 stay on the survivor list. They were not proved
  equivalent with a formal tool.
