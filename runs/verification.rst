Mutant survivors and protocol cases
===================================

The self-checking testbench ``tb/psm_tb.sv`` has twelve runs, listed in the
``bench`` entry of ``design.json``. Their stimulus and expected snapshots come
from ``model/gen_cases.py`` and are written to ``tests/cases``. The mutant
draw is the sign-off's default seed, so the numbers below refer to the same
30 + 20 mutants before and after.

Release 1.2 draw
----------------

The power recovery of release 1.2 changed the text of many expressions, so
the sign-off command drew new mutants in the changed modules. On the release
1.2 RTL its run (``build/signoff/psm-record``) gives:

=====================  ===========  ==========
Figure                 Release 1.1  Release 1.2
=====================  ===========  ==========
Mutants, all           28 of 30     26 of 30
Mutants, control       19 of 20     17 of 20
Lines                  100 %        100 %
Branches               99.6 %       99.6 %
=====================  ===========  ==========

Both bars hold (85% of 30 and 70% of 20), the first with no margin. The
locked testbench cannot be changed, so every new survivor is answered by a
unit bench or a proof:

=======  ==========================================  ==========================================
Mutant   Change                                      Answer
=======  ==========================================  ==========================================
2        ``read_first`` high on every read           proved equivalent at the ports (below)
15       clear write enable also high in ``WAIT``    proved equivalent at the ports (below)
19       clock gate enable of mask 3's count         killed by ``tests/unit/masks``
         stuck at 0, reset term included
20       bit 7 of ``timer`` read as 1 in             killed by ``tests/unit/sweep``
         ``timer + 1 >= interval``
90       readout ``active`` never falls              killed by ``tests/unit/readout``; no proof
                                                     since the readout control is gated (below)
107      a write to any ``ROWS`` register also       killed by ``tests/unit/ring`` (image bench)
         clears bit 0 of mask 3's threshold
108      ``interval == 0`` dropped from the          killed by ``tests/unit/sweep``
         sweep timer's clock gate enable
=======  ==========================================  ==========================================

Mutants 107 and 21 of this draw are not the mutants of those numbers in the
release 1.1 tables below.

Unit benches for mutants 19, 20, 90, 107 and 108
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of these changes an output of its own unit, so they are answered with
unit benches written from the interface rules. A bench drives its unit
through the ports, compares every output in every cycle with its model, and
prints ``UNIT PASS`` or ``UNIT FAIL``. Each mutant is kept as a patch in
``tests/cases/mutants/N.patch``.

* Mutant 19: mask 3's count never gets a clock and stays at 0, so mask 3
  fires on every hit at threshold 0 and never at any other threshold. The
  masks bench runs each mask alone over the whole plane at thresholds 0 to
  512, four masks on disjoint quarters and on one shared range, and 60
  random spectra, and counts each mask's fires.
* Mutant 20: every sweep interval up to 129 ends after one cycle, and
  longer ones end up to 128 cycles early. The sweep bench measures the pace
  at 29 settings from 1 to 65535, 127 to 130 among them.
* Mutant 90: ``active`` stays high after the last word, so ``u_gate_control``
  stays open between readouts and the control and port flops keep loading,
  while no port moves. The plan gates the readout's clocks between readouts,
  and the readout bench checks that gating. Its model of the histogram's
  read side answers each read four cycles after the issue and puts noise on
  the data bus between reads. The bench runs five full readouts and one that
  a reset cuts, with ``rd_ready`` always high, high in one cycle of four, or
  in runs of up to 40 cycles of ready and of stall. It checks every word's
  order and data, ``rd_last`` on word 6143 alone, the hold under a stall, no
  ``rd_valid`` in reset or between readouts, and ``rdo_done`` one cycle after
  the last transfer. From the edge that takes ``rdo_done`` (or the end of a
  reset) to the next ``rdo_start`` it reads ``active`` and the gate's enable
  through hierarchical references and expects both low, with ``rd_data``
  held. On the mutant only that check fails, after each of the five
  readouts.
* Mutant 107: bit 153 of the 164-bit configuration image is mask 3's
  ``threshold[0]``, and in the mutant any ``ROWS`` write clears it. The ring
  image bench writes all 19 configuration registers in turn, in a new order
  for each of eight rounds, reads all 19 back after every write, and checks
  in every ``clk`` cycle that the core image equals one of the ring images
  written, not older than one that arrived 16 ``ring_clk`` cycles before.
* Mutant 108: ``SWEEP`` = 0 then clears the timer only while the sweeper is
  enabled, so a count begun before a freeze survives a stop made during it,
  and the first request after the restart comes early.

``make unit-mutants`` builds each bench on ``rtl/`` and on a patched copy,
in Verilator and in the four-state simulator, and passes only if every bench
passes on ``rtl/`` and fails on its mutant. ``make unit-benches`` runs the
benches on ``rtl/`` alone, together with the older ring bench. All runs take
under two seconds each:

=============  =================  =================  ================================
Bench          rtl/, Verilator    rtl/, four-state   Mutants, errors (Verilator)
=============  =================  =================  ================================
masks          50 ms              167 ms             19: 547
sweep          936 ms             603 ms             20: 815,394, 108: 81,243
ring image     85 ms              125 ms             107: 88
readout        122 ms             142 ms             90: 255
=============  =================  =================  ================================

The interface only bounds the decay rate ("at most one word every ``SWEEP``
cycles"). The sweep bench checks that bound on every take, and it also holds
the sweeper to its exact pace (a request after ``SWEEP`` enabled cycles with
none pending) and to a stop that discards the partial count. That is tighter
than the interface, and a design that paced differently within the bound
would fail it. These five mutants stay on the sign-off command's survivor
list, whose mutant check runs only the top-level testbench.

The older ring bench, ``tests/unit/ring/psm_ring_tb.sv``, had modelled
``REF`` at 11 bits since ``REF`` became 12 bits, and printed ``BENCH FAIL``
with exit status 0, so its failure went unseen. Its model now takes 12 bits,
it reports a failure with ``$error``, and it passes. It was not in any make
target before; ``make unit-benches`` runs it now.

Survivors and the locked bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's mutant check runs only the locked top-level
testbench, so it lists seven survivors (2, 15, 19, 20, 90, 107 and 108)
whatever the unit benches and proofs show. Each patch in
``tests/cases/mutants/`` was read against the reasoning above to see whether a
new run of that testbench could kill it at its next unlock. A bench that drives and
watches only the block's ports cannot kill a mutant proved equivalent at
those ports, nor one that changes only internal state or power. The RTL ties
``scan_out`` to 0, so scan shifting does not show internal state either.

=======  ========  ==========================================================
Mutant   Killable  Reason
=======  ========  ==========================================================
2        no        Proved equivalent at the block ports from reset. Only the
                   FFT's datapath units are boxed, and the proof holds for
                   any behaviour of a boxed unit.
15       no        Proved equivalent at the ports, with the bank model. The
                   extra writes of 0 to word 0 in ``WAIT`` change the banks'
                   pins and write power, never a stored word.
19       yes       Mask 3's count never gets a clock, so mask 3 fires at
                   threshold 0 as before and never at 1 or more. No case of
                   the generator makes mask 3 fire. A step in which mask 3
                   alone crosses a threshold of 1 would expect a trigger,
                   source 1000 in ``STATUS`` and a snapshot, and get none.
20       yes       For ``SWEEP`` up to 129 the mutant takes a word every
                   second cycle while its bank is free, above the
                   interface's bound of one word every ``SWEEP`` cycles
                   from ``SWEEP`` = 3 on. The locked bench sets ``SWEEP`` =
                   1 for its decay runs, where both designs agree, and
                   ``workload`` runs at 8 with checks that hold under any
                   amount of decay. A run of T cycles at ``SWEEP`` = 100,
                   with T under 614,400, decays at most T / 100 + 1 words,
                   so every other hit word must read its exact count, while
                   the mutant passes the whole histogram in 12,288 cycles
                   or more.
90       no        Only ``active`` and the gated clock of the readout's
                   control and port flops differ, and no port moves. That
                   rests on the reasoning above, since the proof gave no
                   answer, and the release 1.1 proof predates the gate.
107      yes       A ``ROWS`` write clears bit 0 of mask 3's threshold, and
                   a ring read returns the threshold. The locked bench always
                   writes mask 3's threshold after the ``ROWS`` registers of
                   its step, and ``ring_b2b`` writes an even value. Writing
                   an odd threshold, then any ``ROWS`` register, then reading
                   the threshold would kill it.
108      no        Only the cycle of the first decay after a stop made
                   while the sweeper pauses moves, by at most ``SWEEP``
                   cycles, and the spacing of decays stays within the
                   bound. The interface leaves the exact cycle of each
                   decay open, so a bench that keeps to it cannot tell. The
                   sweep unit bench kills it only by holding the sweeper to
                   its exact pace.
=======  ========  ==========================================================

None of the three extensions was written or run, and the figures for 20 come
from the patch and the sweep unit bench, not from a run at the ports.

The ECO'd block of release 1.3 draws its mutants from the patched copies, so
its numbers differ. Its release run (``runs/release-1.3.rst``) passed 27 of
30 and 17 of 20, with survivors 3, 16 and 20 in the draw of all lines and 90,
107 and 108 in the control draw. 3 (``rtl/psm_ingest.sv:154``) and 16
(``rtl/psm_hist_clear.sv:25``) are the faults of the base's 2 and 15, in
modules that the patch does not touch; their proofs were run on the base RTL
and not again on the patched copy.

Release 1.1 draw
----------------

Results
~~~~~~~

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
~~~~~~~~~

=======  =====================================  ==========================================
Mutant   Change                                 Outcome
=======  =====================================  ==========================================
2        ``read_first`` high on every read      Proved equivalent at the ports (below)
3        LSB of the stage 4 rotator's low       Caught by ``first_frame``, frame 0
         product lost in the real part
15       clear write enable also high in        Proved equivalent at the ports (below)
         ``WAIT``
21       status capture gate clocked on the     Caught by ``reset_ring``, status probe
         falling edge of ``ring_clk``
90       readout ``active`` never falls         Proved equivalent at the ports (below)
107      ``earlier_im`` loads in every cycle,   Caught by ``same_word``
         not only on ``bin_valid``
=======  =====================================  ==========================================

Mutant 3
^^^^^^^^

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
^^^^^^^^^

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
^^^^^^^^^^

The window uses ``earlier_im`` as bin ``k - 1``. If it loads in a cycle
without ``bin_valid``, a gap in the FFT output replaces it with bin ``k``.
Gaps follow from stalls of the overlap buffer's reads, which the irregular
strobe of ``same_word`` causes. That run compares every count against the
model, and fails with the mutant on four counts of bin 485. Nothing was
changed for it.

Proofs of the surviving mutants
-------------------------------

Mutants 2 and 15 change nothing at the block's ports. Each is proved
equivalent to the unchanged RTL from reset by the equivalence checker, in
a sequential mode in which registers are not paired one to one. The mutated
RTL is the unchanged ``rtl/`` with the patch ``tests/cases/mutants/N.patch``,
synthesized as the release is. Both resets are asserted at the start,
``scan_en`` and ``scan_mode`` are held at 0, the SRAMs are compared at
their pins, and glitches and clock crossings are not judged. Each proof
needs hints in ``tools/mutants/``: a pairing of every other register with
its source, and invariants of the unchanged design, which the checker
proves along with the rest.

Since the FFT holds its delay lines in register files and its twiddles in
tables, the block holds far more state, and at the block ports the checker
gave no answer for mutant 15 in 1,188 s and for mutant 2 in 1,189 s. The
proofs therefore cut the FFT out of both designs as a black box, compared at
its pins like the SRAMs. Both the reference and the mutated netlist are built
with the same modules read as black boxes. A boxed unit's inputs are
compared, and its outputs are free inputs that both designs share, so a
proof holds for any behaviour of the boxed unit, the real one included.
Mutant 2 changes ``pt_first``, an FFT input, so there only the FFT's
datapath units are boxed (its 17 stage, twiddle and rotator instances), and
``running``, ``step``, the clock gates, the output counter and
``bin_valid`` stay in the proof.

``make mutant-proofs mutant-proofs-bad`` runs the proofs below on four
threads pinned to four cores. The bad inputs are mutant 0 of the release 1.1
draw (``rearm_pending <= 1'b0`` in ``psm_hist_ctrl`` made ``1'b1``), which
the testbench kills, at the readout scope, and ``bad_ports``, the ring's
frame output inverted, at the block ports under the same FFT box. They pass
only if the checker reports a difference and writes its trace. Times are
the checker's own, from one call of ``make -k mutant-proofs
mutant-proofs-bad mutant-proof-90``:

=========  ========================================  ==============  ======  ======
Mutant     Scope                                     Result          Exit    Time
=========  ========================================  ==============  ======  ======
2          block ports, FFT datapath boxed           equivalent      0       8 s
15         block ports, FFT boxed, banks modelled    equivalent      0       18 s
90         block ports, FFT boxed                    no answer       2       952 s
bad        masks, histogram and readout              difference      1       35 s
bad_ports  block ports, FFT boxed                    difference      1       8 s
=========  ========================================  ==============  ======  ======

``bad`` ends ``Found difference for PO: frozen (index 0)`` and ``bad_ports``
ends ``Found difference for PO: ring_out_frame (index 0)``, so the harness
that proves mutants 2 and 15 compares the block's ports, boxes and all.
At the block ports ``bad`` gave no answer within 982 s, because the clear
and rearm commands that it needs arrive only through the ring, so its run
takes the scope of ``tests/cases/mutants/readout_scope.sv``, where the
commands are ports.

Mutant 90's proof is retired from ``make mutant-proofs``. The readout's
control and port flops are now behind the clock gate ``u_gate_control``,
enabled by ``active | rdo_start | ~rst_n``. In the mutant ``active`` stays
high after a readout, so that gate stays open and the flops keep loading.
Each then reloads its own value, by that reasoning: ``issued`` is 6144, so nothing
is issued, nothing is in flight and the buffer is not written, ``rd_valid``
and ``rd_last`` reload 0, and ``rd_data`` reloads the buffer slot that it
already holds. No port moves, and the testbench, which compares every
output in every cycle, does not kill it. The checker's first open goal is
the latch inside the gate cell, which holds 1 in the mutant and 0 in the
reference after a readout. The relation needed is that the mutant's latch
equals the reference's or ``issued == 6144``, and the hints cannot state
it, because they name storage by nets and the latch of a library gate has
none. Taking the gates as enables, and a relation search of 400 s, did not
close it either. Mutant 90 is therefore not proved equivalent at the ports,
and ``make mutant-proof-90`` still runs the attempt unchanged. The readout
unit bench kills it (above), through ``active`` and the gate's enable, which
no port shows.

Each proof shows a piece of redundant logic in the RTL. The RTL is left as
it is, and the three mutants stay on the sign-off command's survivor list,
which cannot see these proofs.

* Mutant 2: the term ``point == 9'd0`` in ``read_first`` of
  ``psm_ingest``. Only ``psm_fft`` reads ``pt_first``, to set ``running``
  on the first valid point after a reset, and ignores it from then until
  the next reset. The ingest and the FFT share their reset, and ``point``
  leaves 0 only on a read, so the first valid point is always point 0.
  The hints map the mutant's ``read_first``, ``fetch_first`` and
  ``pt_first`` onto the read, fetch and point valid bits while ``running``
  is low.
* Mutant 15: the exclusion of ``WAIT`` from the clear engine's write
  enable in ``psm_hist_clear``. In ``WAIT`` the count is 0, both lanes are
  empty and stopped, no readout runs, and word 0 of every bank was written
  0 at count 0 of ``WRITE``, so the extra writes of 0 to address 0 change
  no stored word. They do change the banks' pins (``B_MEN`` high in
  ``WAIT``), and with the banks as black boxes the checker reported that
  difference after 146 s. The proof therefore replaces the 1024-word banks
  on both sides by ``tests/cases/mutants/sram_2p_word0.sv``, which keeps
  word 0 in flops and passes every other address to the macro. That model
  equals the macro if the macro ignores address and data while its enable
  is low, holds its output between reads, and returns the old word when
  one address is read and written in the same cycle. These three
  properties were read from the kit's behavioural model of the macro and
  were not proved. The mutant costs write power in ``WAIT``, about 1,000
  cycles after each clear.
* Mutant 90 (proved for release 1.1, before the readout's clock gates):
  the clear of ``active`` on ``rdo_done`` in ``psm_readout``.
  ``rdo_done`` follows only the transfer of word 6144, so ``issued`` equals
  6144 and holds ``rdo_issue`` low by itself. ``issued`` stays there until
  the next ``rdo_start``, which sets ``active`` again. ``rdo_start`` cannot
  meet the last transfer, because the histogram controller holds
  ``readout_active`` from its start to ``rdo_done``, and that blocks a new
  readout command and, through the freeze, any mask trigger. The hints map
  the mutant's ``active`` to ``active | issued == 6144``.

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
* Mutants 2, 15 and 90 stay on the sign-off command's survivor list. Their
  proofs rest on the assumptions listed with them: both resets asserted
  together at the start, scan held off, the SRAMs compared at their pins
  (for mutant 15, the bank model above), and no judgement of glitches or
  crossings. The bad input was proved different only at the smaller scope.
