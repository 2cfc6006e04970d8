Synthesis runs
==============

The block is synthesized flat at the slow corner (``slow_1p08V_125C``) with
``constraints/psm_func.sdc``, the technology set-up of ``flow/tech`` and the
SRAMs' slow Liberty. Registers keep their names and polarity, the clock gates
that the RTL instantiates are kept, and scan flops and delay cells are barred
until layout. ``make synth`` writes ``build/psm/synth/psm.v``. The commands and
the tools' own log lines are in ``tools/``.

Two timing figures are given for each run. The synthesis estimate includes the
wires, clock tree and port buffers that layout will add. The netlist report
times the netlist as written, with high-fanout nets (reset, ``scan_en``,
enables) still unbuffered, so it is the more pessimistic of the two. WNS and
TNS in ``runs.csv`` are from the netlist report. Area is standard-cell area
without the ten macros (1,978,676 um2). In ``runs.csv`` a commit followed by
``+`` is a working tree that was ahead of it.

First synthesis of the full RTL
-------------------------------

The first run (synth-1, ``FFT_WIDTH`` = 14) had no exceptions on the
configuration and status handshakes yet. Its worst path ran from the status
acknowledge (``clk``) into the first stage of its synchronizer on ``ring_clk``.
Because the two clocks are timed together, the path was held to the closest
edge pair of 9.77 and 40 ns, and the whole run missed the clock by 0.71 ns in
the estimate.

``constraints/psm_crossings.sdc`` was added: request to first stage,
acknowledge to first stage and held word to capture register, each bounded by
one core period with ``set_max_delay -ignore_clock_latency`` and without hold.
In synth-2 the estimate met the clock with 0.26 ns to spare, and the worst
path moved into the FFT's complex multiplier.

========  ======  ==========  ==========  ========  ============================
Run       Cells   Estimate    WNS (ns)    TNS (ns)  Worst path
========  ======  ==========  ==========  ========  ============================
synth-1   32,516  -0.71       -1.673      -249.4    status acknowledge into its
                                                    synchronizer
synth-2   32,512  +0.26       -1.352      -12.47    ``u_fft.u_twiddle4`` to
                                                    ``u_fft.u_rotator4``
========  ======  ==========  ==========  ========  ============================

FFT word length
---------------

``FFT_WIDTH`` was set to come nearest 32,000 placed cells, with placed
cells taken as synthesized cells plus 12% for the clock tree and repair buffers.
The three widths were synthesized on one snapshot of the RTL.

========  =====  ===========  ==========  =========  ==========  =========  ========
Run       Width  Synthesized  Logic (1)   Registers  Area (um2)  Placed     WNS (ns)
                                                                 estimate
========  =====  ===========  ==========  =========  ==========  =========  ========
synth-3   13     30,030       28,966      5,859      515,429     33,600     -0.895
synth-4   14     32,465       31,260      6,139      550,379     36,400     -1.822
synth-5   15     34,908       33,476      6,417      585,906     39,100     -0.928
========  =====  ===========  ==========  =========  ==========  =========  ========

(1) buffers and tie cells aside, macros included.

Width 13 comes nearest (5% over), so ``psm_pkg::FFT_WIDTH`` is now 13. Width
14 would be 14% over. The 12% allowance is an assumption until the first
placement with clock tree and repair shows the real growth, and the choice
should be checked then.

Worst paths by unit
-------------------

The run after the change (synth-6, 29,935 cells, on a later RTL) meets the
clock in the estimate with 0.01 ns to spare. The netlist report gives these
worst endpoints for each unit.

================  ======  =============================================================
Unit              Slack   Path
================  ======  =============================================================
``u_hist``        -0.750  ``u_hist.u_ctrl.readout_active`` to ``u_hist.u_sweep.addr[9]``
``u_window``      -0.339  ``u_fft.output_position[4]`` to ``u_window.win_re[11]``
``u_fft``         +0.515  ``u_fft.u_rotator4.data_sum[1]`` to ``common_low[19]``
``u_readout``     +0.815  ``rd_ready`` to ``u_readout.rd_data[2]``
``u_magnitude``   +0.952  ``u_window.win_im[2]`` to ``u_magnitude.im_high[18]``
``u_ingest``      +2.110  ``u_ovl`` read data to ``u_ingest.point_data[16]``
``u_masks``       +3.704  ``u_magnitude.upd_first`` to ``u_masks.count[4]``
``u_cfg_cdc``     +7.733  ``cfg_captured`` to ``commands_done[6]``
``u_ring_node``   +13.91  ``ring_in_data[0]`` to ``u_ring_node.snapshot[5]``
================  ======  =============================================================

* The sweeper's address is the worst path of every run since synth-3. It runs
  about 40 gates from the readout ownership flag through the split of ``L``
  into bank and address. Registering the bank and address of the next sweep
  word one cycle ahead would remove it.
* The window's worst path starts at the FFT's output position counter, so the
  FFT's output select and the window's adder share one cycle.
* The FFT multipliers improved from -1.35 ns (synth-2) to +0.5 ns, partly by
  the narrower word and partly by RTL changes between the runs.
* ``rd_ready`` reaches ``rd_data`` with 0.8 ns to spare after its 6.35 ns
  budget. It was -0.06 ns in synth-3.

Equivalence and early checks
----------------------------

* ``make equivalence`` proved the synth-3 and synth-6 netlists equal to the RTL in
  under ten seconds each, with the ten macros compared at their pins and
  ``scan_en`` held at 0. Glitches and crossings are not judged by that job.
* ``signoff run --early`` on the synth-6 netlist passed lock, sdc, constrained
  and exceptions in both modes (12 exceptions, 1,088 excepted endpoints,
  longest bound 9.766 ns).
* The sign-off crossings check, run on a DEF written from the synth-6 netlist,
  passed 8 of 8 items. The reset entry of the shift mode is taken on its
  reason and is not verified.
* The sign-off RTL check on that netlist passed, with 539 of 20,735 compare
  points (multiplier bits of ``u_fft.u_rotator2``) resting on random cycles.
* The structure check failed on the unstitched scan ports (``scan_out``
  constant, ``scan_in`` unread), as expected before the chains are stitched.

Not checked yet
---------------

* Hold, which only the layout stages can judge.
* Equivalence of the placed and routed netlists.
* The reset bypass in ``psm_reset_sync`` is built of gates rather than a mux
  cell, and synthesis warns that such a choice in front of a clear may glitch
  when its select and an arm change together. ``scan_mode`` is static in
  operation, so no glitch is expected, but it is not proved.
