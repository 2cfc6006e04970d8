Same-word read and write in the two-port SRAMs
==============================================

The histogram's update loop reads a word on port A of its bank while an
update issued three cycles earlier writes the same word on port B, on the
same edge. The merge in ``rtl/psm_hist_pipe.sv`` then takes the older
result from the hold entries (``entry_match`` and ``entry_select``) and
drops the bank's read data. In the layout each bank's ``A_CLK`` leads
``B_CLK`` by 0.13 to 0.19 ns on purpose (design plan, Speed grade of 122.88
MHz, Scheduled skew). The kit's model returns the old word on such a read, so
a bench on that model cannot show that the read's data never matters. We
ran the top-level testbench on a model that returns X instead.

The model
---------

``tests/collision/sram_2p_collision.sv`` holds our own models of the three
two-port macros, with the kit's module names and ports. The one-port
64x64 macro keeps the kit's model. The make include takes the kit's list
``$(SRAM_MODELS)`` and swaps only the two-port files.

==========================================  ==========================================
Access                                      Result
==========================================  ==========================================
read, no write of its word                  the stored word, as in the kit's model
write, no read of its word                  masked write, as in the kit's model
read and write of one word, edges < 1 ns    ``A_DOUT`` all X, the write lands, counted
BIST inputs                                 as in the kit's model
==========================================  ==========================================

Either port's edge may come first. The window of 1 ns covers port A's lead
in the layout and stays far below a clock period.

Both ports are checked in the same way, so a read on port B would also see
X, but the design never reads on port B. Each macro prints its own count
when it saw a collision, and the last one to close prints the sum::

    SRAM collisions in psm_tb.dut.u_hist.u_bank0.g_1024.u_sram.u_core: 966
    SRAM collisions: 5529

``tests/collision/sram_2p_collision_tb.sv`` checks the model on one
256x32 macro. It covers one edge with port A first and with port B first,
each port 0.18 ns ahead of the other, a write beside a read of another word,
a read in the cycle after a write and an idle read port. Two altered copies
of the model were run on it once. Without the X on the write side, the
cases with port A first fail, and without it on the read side, those with
port B first fail.

Runs
----

``make collision-tests`` runs the model bench, then every case of
``tb/psm_tb.sv`` at 8.138021 and 9.765625 ns. These are the twelve runs in
``design.json``, each with its plusargs, and the six tests of the held
trigger. Each case runs on our model and again on the kit's models. A small
module bound into the testbench (``tests/collision/output_log.sv``) writes
``rd_valid``, ``rd_last``, ``rd_ready``, ``trig_pulse`` and ``rd_data`` at
every falling ``clk`` edge where one of them changed, and the ring outputs
in the same way on ``ring_clk``. A case passes when both runs end
``BENCH PASS``, the two streams are equal byte for byte and no output is
unknown (a control output, ``rd_data`` while ``rd_valid`` is high, or a
ring output).

All 36 cases passed on both models with equal output streams::

    collision model bench: UNIT PASS: collision model (18 ms)
    workload at 8.138021 ns: BENCH PASS, 766 collisions, 0 unknown outputs, outputs as on the kit's models (3 s)
    ...
    2 periods, 18 cases, collisions over all runs: 136730

=====================  ===========  ===========
Case                   8.138021 ns  9.765625 ns
=====================  ===========  ===========
``workload``           766          766
``first_frame``        549          549
``mask_edges``         1,173        1,173
``saturate_decay``     44,996       44,996
``same_word``          5,529        5,524
``clear_mid``          2,921        2,921
``stalls_rearm``       1,291        1,291
``strobe_window``      3,194        3,094
``ring_b2b``           1,127        1,127
``reset_core``         2,254        2,200
``reset_ring``         869          869
``reset_both``         1,434        1,047
``trig_ack``           389          389
``trig_ack_idle``      590          590
``trig_rearm``         389          389
``trig_core_reset``    389          389
``trig_ring_reset``    364          364
``trig_reset_access``  414          414
=====================  ===========  ===========

Every collision was in the six histogram banks. The overlap buffer and the
two FFT delay lines saw none, as their address schedules promise. A probe
bound into ``psm_hist`` for one pass over the 36 cases (not kept) sorted
the collisions by the port users:

* 136,720 were an update's read against an update's write three cycles
  older.
* 10 were an update's read against the sweeper's write (1 in ``workload``
  and 4 in ``saturate_decay`` at each period). The forward from the sweep
  lane's hold entries covers them. The design plan (Scheduled skew) names
  only the first kind.

The whole target took 1 min 40 s with the default two simulator threads and
1 min 50 s with ``CHECK_THREADS=4``. The longest case (``saturate_decay``)
takes 5 to 6 s on each model.

Bad input
---------

``tests/cases/collision/no_forward.patch`` takes the forward out of the
merge, so the increment always reads the bank's read data.
``make collision-tests-bad`` applies it to a copy of ``rtl/`` under
``build/collision/no_forward`` and runs the 36 cases on our model. It
passes only when a case fails. All 36 failed, each with unknown
``rd_data`` while ``rd_valid`` was high (1,581 samples in all)::

    same_word at 8.138021 ns: BENCH FAIL, 5529 collisions, 66 unknown outputs (1 s)
    trig_ack_idle at 8.138021 ns: BENCH FAIL, 590 collisions, 11 unknown outputs (0 s)
    the merge without its forward: 36 runs fail, as expected

The bench reports these as ``rd_data unknown on a transfer``. We also ran
the patched copy once on the kit's models at 8.138021 ns, where 17 of the
18 cases failed on wrong counts with no unknown output. ``trig_ack_idle``
passed there, so that case is caught only with our model. The target took
48 s.

Not covered
-----------

* The model ignores the clock offset. Any read and write of one word on
  edges less than 1 ns apart counts as a collision, whatever the order and
  lead. The runs place both ports on the same edge, as the RTL does, so
  the 0.13 to 0.19 ns lead of the layout is not simulated.
* Only the read data of a collision is made unknown. The write is taken as
  landing whole, and a write on both ports to one word is not modelled.
  The design never writes on port A.
* The model has no timing checks, so it serves only functional runs and
  not ``$(GATE_SIMULATE)`` on a netlist.
* The runs start from the four-state simulator's unknown state. The
  ``+verilator+rand+reset`` plusargs of four cases act only where the bench
  runs in Verilator, as in the sign-off command.
* The sweeper's forward met only 10 collisions over all cases. A copy with
  only that match taken out (``entry_match[5]``, run once and not kept)
  still passed ``workload`` on both models and failed ``saturate_decay`` on
  both. We did not find out why the X in ``workload`` never reached an
  output.
* The netlists were not run on this model.

Use
---

The include uses the case list of ``flow/trigger_tests.mk`` and the bench
judge of ``tests/unit/units.mk``, and is added to the Makefile after them::

    include tests/collision/collision.mk

=============================  ==================================================
Target                         Result
=============================  ==================================================
``make collision-model``       the model bench, ``UNIT PASS``
``make collision-tests``       36 cases on both models, logs in
                               ``build/collision/rtl/PERIOD/``
``make collision-tests-bad``   36 cases on the patched copy, logs in
                               ``build/collision/no_forward/runs/``
=============================  ==================================================
