Design review
=============

The plan was reviewed against the requirements alone by working concrete
cases through it: area and pins against the floorplan, budgets across the
crossing and the corners, resets in each phase of a transfer, and the
histogram's own hazards. Each row below is a fault shown with a failing
case, and the plan and the interface specification have been fixed as the
row says. Rows 1 to 8 come from the review of the plan, rows 9 to 12 from a
second review of the command and reset rules, and rows 13 to 15 were found
while the specification was written against the interface. Row 16 was found
by the testbench, row 17 by the clock target check on the release 1.0
layout, and row 18 by the release run of release 1.1. Rows 19 to 26 come
from the power breakdown of release 1.1.1 (runs/power.rst) and the power
recovery of release 1.2. Rows 29 to 36 come from the review of the plan for the
122.88 MHz speed grade, made before its RTL and clock tree changes, and row
37 from the sign-off clocks check on the first trial layout with the
scheduled skew. Rows 38 to 43 come from a second review of the clock
schedule, rows 44 to 50 from the review of the derivative's plan, rows
51 to 59 from the review of the read clock group, trunk slew and balance of
release 2.2, and rows 60 and 61 are faults of the release 2.0 RTL shown at
the block's ports.

The last column names the testbench runs listed in the plan's verification
section, or the check that covers the row.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 34 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The update lane issues 512 updates every 512 cycles and nothing can
       hold them. Stalling the FFT for a 1024-cycle clear puts the frame
       reads two blocks late, and every later sample finds its slot unread.
       An update issued the cycle before a clear also writes port B on the
       same edge as the clear's write of address 2.
     - high
     - A clear starts at a spectrum boundary, stops both lanes, drains for
       four cycles and runs with the sweeper held. Updates are discarded
       and not counted until the boundary after it ends, ``DROPPED``
       counts those spectra, and triggers, freezes and readouts wait.
     - ``clear_mid``
   * - 2
     - With masks set and the handshake idle, ``rst_n`` returns the core's
       image to defaults while the ring still shows mask 0 enabled, and
       nothing sends it again. A core that acknowledges an image and is then
       reset loses it, and a ring reset during a capture changes the data
       being captured.
     - high
     - Both transfers repeat continuously from holding registers that have
       no reset. Commands travel as counters, and the first image after a
       core reset only sets the core's references.
     - ``reset_core``, ``reset_ring``, ``reset_both``, handshake model
   * - 3
     - Each delay-feedback stage emits its delay line for its first points,
       511 in all, so after a reset stale data reach the histogram and can
       fire an armed mask. Counting bins from the first valid output also
       numbers every later bin one off.
     - high
     - The FFT counts frames at its input and marks its output valid only
       from frame 0, with the bin index from its own output counter.
     - ``first_frame``, ``reset_core``, netlist runs from random states
   * - 4
     - With ``rd_ready`` held low at word 3000, a rearm lets updates use
       port A at the next boundary, against the readout's next read, and a
       second trigger restarts the readout.
     - medium
     - The readout owns port A and the read registers from the freeze until
       the ``rd_last`` word is accepted. A rearm or trigger takes effect
       after that, and a readout command while live freezes first.
     - ``stalls_rearm``
   * - 5
     - Twelve input bits with a guard bit above and below need 14 bits, so
       at W = 13 one bit must go and at W = 15 one has no place.
     - medium
     - One integer guard bit, W-2 data bits and one fractional guard bit.
       The input loses its lowest bit at 13 and gains a zero below at 15.
     - model at 13, 14 and 15, ``workload``
   * - 6
     - The read start window is 962 to 1023 cycles, so the margin from its
       centre is 30 cycles, which is 15 samples and not 30. A block 16
       samples early overwrites unread slots.
     - medium
     - The margin is stated as 30 cycles (15 samples). The binding slot is
       sample 240 of block g+1, read at point 31, which waits for that
       sample (row 60).
     - ``strobe_window``
   * - 7
     - A four-phase transfer takes longer than the four ring cycles of a
       frame, so a write lands while the request is high and can change the
       data being captured. Two commands can also merge.
     - medium
     - Each transfer sends a copy held in its holding register. Writes
       during a transfer go with the next one, and commands are counters.
     - ``ring_b2b``
   * - 8
     - An update issued two cycles after another to the same word reaches
       U2 after the first has left U3, and writes 6 where 7 is due.
     - low
     - Each lane keeps the writes of the two previous cycles in H1 and H2,
       and the U2 select is 7 to 1.
     - ``same_word``, update loop model
   * - 9
     - A clear commanded during a readout starts at the next boundary,
       about 400 cycles in, overtakes the readout near bank address 80, and
       some 5,660 of the 6,144 words read zero.
     - high
     - A clear is held while a freeze drains or a readout runs, and starts
       at the first spectrum boundary after the ``rd_last`` word is
       accepted.
     - ``clear_mid``, with a trigger between a clear command and its
       boundary
   * - 10
     - A ring reset alone returns the command counters to zero. The next
       image shows the core a change in each counter that was not zero,
       and the core carries out those commands.
     - high
     - A ring reset marks the image ``fresh`` until its first transfer is
       acknowledged, and a fresh image carries zero counters. From a fresh
       image the core only reloads its counter references.
     - ``reset_ring`` with non-zero counters
   * - 11
     - A mask that crosses during a readout stores its trigger. It fires
       after ``rd_last`` and the same snapshot is read out again.
     - medium
     - Masks neither count nor store a crossing while frozen or clearing.
       After ``rd_last`` the histogram stays frozen until a rearm, and
       updates and mask counts restart together at the next boundary.
     - ``stalls_rearm``
   * - 12
     - A readout and a clear written in consecutive frames reach the core
       in one image. Taken clear first, the banks are zeroed before the
       freeze and the readout streams zeros.
     - medium
     - ``CMD_DONE`` returns the core's handled counters and the host waits
       for a match. Commands in one image are handled in the order freeze,
       readout, rearm, clear, ack.
     - ``ring_b2b``
   * - 13
     - A reset asserted on the edge where a transfer loads its holding
       register and raises its request. The image flops are being reset
       while the holding register samples them, and the request can leave
       a short pulse that the receiver's synchronizer catches. The core can
       then capture a mix of old and reset values, such as ``fresh`` low
       with half the counters zero, and carry out false commands.
     - medium
     - The holding register is loaded at least one sender cycle before the
       request rises and held until the acknowledge falls, so the request
       never rises over a half-loaded register.
     - ``reset_ring``, ``reset_core`` in every cycle of a transfer. The
       tear needs metastability, which simulation does not model, so the
       load rule is checked in the RTL.
   * - 14
     - A ring reset asserted after byte 0 of a frame for another node has
       passed forces ``ring_out_data`` to zero. That node receives bytes 1
       to 3 as zero, which is a write of 0x0000 to its register 0.
     - medium
     - During a ring reset ``ring_out_frame`` is held low and
       ``ring_out_data`` keeps passing ``ring_in_data`` one cycle later.
       Frames that start during the reset are removed, and frames already
       on their way stay whole.
     - ``reset_ring``
   * - 15
     - If H1 and H2 hold the last two writes instead of the writes of the
       last two cycles, a word written before a clear with count 5 stays in
       H1. The first update of that word after the clear matches it and
       writes 6 instead of 1.
     - low
     - H1 and H2 advance in every cycle and carry a valid bit, so an entry
       is gone three cycles after its write.
     - ``same_word``, ``clear_mid``
   * - 16
     - At ``FFT_WIDTH`` 13 the FFT's scaling by 1/512 and the window leave
       a full-scale tone at about row 42 with ``REF = 0``. ``REF`` is
       unsigned and can only move rows down, so rows 43 to 47 are never
       reached and the histogram spans about 64 dB of its 72 dB. This was
       found by the testbench after the first RTL freeze.
     - low
     - ``REF`` is 12 bits, two's complement, so a negative reference moves
       the rows up and the largest inputs reach row 47.
     - ``mask_edges`` (a negative ``REF`` and a mask on row 47)
   * - 17
     - The plan bounded the insertion delay of ``clk`` to 1,500 to 3,000 ps
       at the slow corner, and 600 to 1,500 ps at the fast one, with a
       reason only for the upper bounds. The release 1.0 tree reached its
       earliest registers at 1,476 ps, so the clock target check failed
       on a layout whose timing passed at every corner.
     - low
     - The lower bounds are removed. The chip balances to the insertion
       delay that the timing models publish, and the port budgets count
       from the mean arrival. The models are held to the routed block
       instead, and the upper bounds stay for the cost of the derate.
     - ``make check-clock-targets``, ``make check-views``
   * - 18
     - Release 1.1 judged the block against the kit's density rules in its
       own sign-off configuration. One of them, TM2.c, is a minimum global
       TopMetal2 density of 25%, a rule over the whole chip, while the
       specification gives TopMetal2 to the chip. The block holds no
       TopMetal2, so its ``--release`` run failed on a rule that only the
       chip can meet.
     - medium
     - The block is signed off at block bars (``signoff/psm.toml``), and a
       second configuration (``signoff/psm-fill.toml``) judges the density
       rules on the same filled GDS. TM2.c stays open there, with the
       chip's straps and fill named to meet it, and every other density
       rule must pass. ``make check-top-metal2`` holds the block to no
       TopMetal2.
     - the ``psm`` release run and the ``psm-fill`` run of ``make
       signoff``
   * - 19
     - The delay lines of FFT stages 4 to 6 (1,456 flops) shift every word
       on every step, 97.9% of the cycles of the workload, and take
       10.4 mW with another 2.0 mW in their clock trees.
     - high
     - Register files: one word written a step at a pointer, each word
       behind its own clock gate, and a read register that takes the tail
       one step ahead so that the read tree stays off the butterfly.
     - ``make fft-unit`` (against a shift-line model with stalls), the
       datapath unit bench, every testbench run
   * - 20
     - A word flop whose gated clock is held low still follows its D input
       in its master latch, so every word of a register-file line pays for
       each toggle of the shared write bus (2.3 uW a flop in a trial
       layout, against about 0.2 uW for its clock and output).
     - medium
     - The write bus of the 16- and 32-word lines is split into groups of
       four words, and a group's copy is held at zero while another group
       is written.
     - ``make fft-unit``, every testbench run
   * - 21
     - The twiddle generators hold four pipeline levels (412 flops) that
       carry no state of their own, and the rotators register their half
       products (456 flops) between two short logic segments, all clocked
       on every step.
     - medium
     - Each generator looks its twiddle up in a table worked out per
       counter value and registers it once. The rotators sum the half
       products in the cycle in which they are formed, so the FFT's
       latency falls by four cycles to 535. The two-port lines write
       without their own data register.
     - the datapath unit bench (every position of the four twiddle
       sequences, every bin), every testbench run
   * - 22
     - The readout buffer, its control and port flops and the pipe's
       readout data register (354 flops) sit on the free ``clk`` and load
       only during a readout, 11.8% of the cycles of the workload.
     - medium
     - Three clock gates, on ``rdo_rvalid``, on ``active`` or
       ``rdo_start``, and on a readout read. Between readouts ``rd_data``
       holds its last word.
     - ``workload``, ``stalls_rearm``, ``clear_mid``, ``make
       check-xprop``
   * - 23
     - The sweep lane of the histogram pipe (167 flops) shifts on every
       cycle, while a sweep operation is in it on 8.8% of them.
     - medium
     - One gate, open on a sweep request or any valid sweep stage. Keys
       and data hold when not valid, and every compare, bank select and
       write that reads them is qualified by its stage's valid bit.
     - ``same_word``, ``saturate_decay``, ``clear_mid``, ``make
       check-xprop``, the netlist runs from random states
   * - 24
     - The mask counts, the ingest sample and write registers, the
       sweeper's timer and position (126 flops) and the ring image (210
       flops) load under enables that are seldom or half the time true,
       on free clocks.
     - low
     - One gate for each mask count and one for each other group, on the
       enable that it loaded under. The image gate runs on ``ring_clk``.
       Gates in front of flops with an asynchronous reset also open
       during reset.
     - ``mask_edges``, ``strobe_window``, ``saturate_decay``,
       ``ring_b2b``, ``reset_ring``, ``reset_both``, ``make
       unit-benches``
   * - 25
     - The read and write selects of the banks and of the overlap buffer
       are tied high, so every idle clock edge at these ports is charged
       as a port with its select high (0.36 or 0.53 pJ, 0.52 mW in all).
       Once they follow the enables, the sign-off power check prices the
       selects and enables as independent pins, and charges a bank access
       at its duty squared.
     - low
     - ``A_REN`` and ``B_WEN`` follow the port enables, low in
       ``scan_mode``. ``make check-power`` prices the SRAM clock edges
       again with the selects tied to the enables, and holds the corrected
       block power to 70 mW.
     - every testbench run with the kit's SRAM models, ``make
       check-power``; the saving rests on the macro's Liberty alone
   * - 26
     - A Metal1 rail that ends at a macro halo or the core edge between
       two straps of its net is fed from one end, up to 74 um. The worst
       IR point of release 1.1 sat at the far end of such a rail.
     - low
     - The grid script finds such ends in the database and feeds each
       within half a strap pitch: a strap of the net at the core edge, or
       the rail carried through the halo to the next strap with a via
       stack.
     - ``make check-rail-stubs``, the sign-off IR check
   * - 27
     - ``trig_pulse`` is high for one ``clk`` cycle (9.77 ns). A consumer
       on ``ring_clk`` (40 ns) samples it on one edge in four at best, so
       it misses three triggers in four.
     - medium
     - ``trig_pulse`` holds until the core handles an ack, and an ack in
       the trigger's first cycle keeps it, as for the trigger source. Made
       as a metal-only ECO on the spares of release 1.3, and in the RTL
       from release 2.0.
     - ``make trigger-tests`` (six bench tests at both grades and a unit
       bench; ``make trigger-tests-bad`` fails all thirteen on release
       1.2's pulse), the second bench of ``signoff/psm.toml`` and
       ``signoff/psm-122mhz.toml``
   * - 28
     - A spare flop placed after stitching has no scan path, and a check
       that only traces chains cannot tell it from a functional flop that
       was never swapped or was cut out of its chain.
     - low
     - Spares carry the prefix ``spare_`` and a tied clock. The scan check
       accepts only such flops off the chains, and fails on any other.
     - ``make check-scan``, ``make check-scan-bad-unchained``

   * - 29
     - At 122.88 MHz the planned clock gate for the readout port flops was
       given about 0.5 ns of slack on ``rd_ready``. The sum left out the
       gate's own enable setup (0.21 to 0.32 ns at slow) and took its lead
       over the flops as 0.4 ns where the control gate's is 0.63 ns. With
       the release 1.3 arrivals the enable has about +0.05 ns.
     - high
     - The plan gives the enable's timing with the gate's setup and its
       real lead, keeps the registered ready as the fallback, and the
       layout is judged on the gate's enable pin.
     - sign-off slack at 122.88 MHz (``signoff/psm-122mhz.toml``),
       readout unit bench
   * - 30
     - An enable of ``rd_ready`` or not ``rd_valid`` alone opens the port
       flops' gate between readouts. After a readout cut by ``rst_n``,
       the flops would load an unreset buffer word on every edge, and
       ``rd_data`` would not hold.
     - medium
     - The gate's enable is the load select and the control gate's
       enable (``active``, ``rdo_start`` or reset).
     - readout unit bench, ``reset_core``, ``reset_both``
   * - 31
     - Chains stitched by location weave in and out of a bank's read
       registers: in release 1.3, 34 of their scan inputs came from
       outside the bank. With the read registers 0.55 to 0.80 ns late at
       slow and 0.3 ns at fast, 29 of those inputs miss hold at slow
       (worst about -0.48 ns), 30 at typical and 33 at fast, in ``func``
       as well as ``shift``.
     - high
     - Each bank's 32 read registers are stitched as one run, so that one
       scan input a bank enters the late clock, and the post-route hold
       repair pads them in both modes.
     - sign-off hold at every corner, ``make check-scan``
   * - 32
     - The skew window mixed derated and underated arrivals: the read
       registers were 0.063 ns early with derates and 0.07 to 0.12 ns
       late without, and the clock target check measures without. At the
       window's lower bound of 0.55 ns, so measured, the 1.3 figures left
       no margin.
     - high
     - The window is stated as the check measures it, without derates,
       and its bounds are derived so. The flow measures each bank and
       adds a buffer where a bank is short.
     - ``make check-clock-targets`` (scheduled skew), sign-off setup
   * - 33
     - The clock tree targets hold ``clk`` to 400 ps of skew at slow and
       250 ps at fast over every register. 192 read registers clocked
       0.55 to 0.80 ns late make it about 0.9 and 0.4 ns, and the check
       fails.
     - medium
     - The read registers leave the skew of ``clk`` and get a scheduled
       skew target of their own, by bank, at both corners.
     - ``make check-clock-targets``, ``make check-clock-targets-bad``
   * - 34
     - The spare rule per register gives no distance where the slack is
       under 0.3 ns, and a fix for 102.4 MHz alone does not fit one
       layout signed off at both grades. The gain at 102.4 MHz is 1.58 ns,
       not 1.63, since the uncertainty changes too.
     - medium
     - The plan states that such registers take no metal fix at
       122.88 MHz, that a 102.4 MHz-only fix is a derived layout signed
       off at that grade alone, and gives 1.58 ns.
     - ``make check-spares``
   * - 35
     - The STA and trial runs behind the plan's table had no record, so
       their figures and the cell headroom could not be checked.
     - low
     - Both runs are recorded with their figures.
     - runs/speed-grade.rst
   * - 36
     - The 102.4 MHz power was carried over from release 1.3, with
       3.8 mW left to the 70 mW goal, and the 122.88 MHz figure was a
       scaled one. Sign-off's power check needs a workload run at the
       mode's own period.
     - low
     - Both figures are measured on the new layout, each from a workload
       run at its grade's period.
     - sign-off power of both configurations, ``make check-power`` at
       each grade
   * - 37
     - A chain that ends on a read register puts the late clock on a
       port path: on the trial layout, ``u_hist.g_read[5].word[31]``
       drove ``scan_out`` at 2.356 ns against a mean of 1.852 ns, 0.504 ns
       where sign-off allows 0.5.
     - medium
     - No chain starts or ends on a read register.
     - sign-off clocks check
   * - 38
     - The plan moved each SRAM's ``A_CLK`` one tree level before
       ``B_CLK``. The macros' datasheet gives the ports no conflict
       handling. The histogram reads and writes one word on one edge for
       two updates three cycles apart, where the merge forwards the older
       result and drops the read; the overlap buffer never does. The read
       now starts 0.13 to 0.18 ns before the write at slow.
     - note
     - The plan names the datasheet rule and the forward. No simulation
       with a model that spoils a same-edge access was run.
     - histogram unit bench and testbench (the forward), sign-off slack
   * - 39
     - Banks 4 and 5 share one tree buffer once their leaf buffers are
       gone, and their ``A_CLK`` slew is 0.21 ns at slow and 0.13 ns at
       typical, over the 0.12 ns leaf aim and 20 ps from the 150 ps that
       sign-off allows at typical; it costs the read about 20 ps.
     - low
     - Left as it is and listed; the stage does not report it.
     - sign-off clocks and electrical checks
   * - 40
     - The plan kept the first window (0.55 to 0.80 ns) and trim rule next
       to the new ones, and the new windows had no derivation.
     - low
     - The first scheme is described as such, and each window of the
       table is derived from the release layout's figures.
     - doc/plan.rst, ``make check-clock-targets``
   * - 41
     - The check's mean arrival (the other ``clk`` sinks, macros included,
       no derate) is not sign-off's (every register, no macro, midpoint
       of early and late): 30 ps apart at slow for the port flops, while
       the window equalled sign-off's 0.5 ns.
     - low
     - The port window is 0 to 450 ps, 50 ps inside sign-off's bound.
     - ``make check-clock-targets``, sign-off clocks check
   * - 42
     - No bad input showed the named groups or the mean reference failing.
     - low
     - A copy of the targets with the port window at 0 to 100 ps, which
       the check must fail.
     - ``make check-clock-targets-bad-group``
   * - 43
     - The port flops are placed at their port buffers after the scan
       stitch, about 0.56 mm from where the stitch put them, so their scan
       wires are long; the leaf-buffer bypass does not check that the
       driver is a buffer; the stage reports the bank windows but does not
       stop outside them, and the trims per bank can vary between runs.
     - note
     - Listed; the windows are enforced by the clock-target check.
     - ``make check-scan``, ``make check-clock-targets``
   * - 44
     - The derivative's wire table put the farthest bank read registers
       1,216 um from the merge in the slot, against 1,642 um in release 2.0.
       The bank row does not shrink (2,279 um against 2,216 um), so with
       the plan's own mapping the farthest bank is 1,922 um away (1,262 um
       at the best point) and the readout 1,829 um. The window's top rested
       on the merge coming nearer, and that stage kept only about 0.68 ns.
     - serious
     - The table and the text give the longer wires. The window stays at
       0.80 to 1.15 ns and is read on the slot's tree, with ``SKEW_MAX``
       narrowed if the stage into the merge misses.
     - slot tree stage (scheduled-skew lines), ``make check-clock-targets``
       on the derivative, sign-off timing of psm-compact
   * - 45
     - The halo change is in the shared floorplan script, so it moves the
       release 2.0 block's FFT macros too (die y 782.46, 865.62, 1,160.46
       against 756.00, 903.42, 1,168.02), while the plan neither relabelled
       the stack table nor planned a new sign-off of that block.
     - serious
     - The column is the release 2.0 block with the new halos, and the
       plan says that block is laid out again and signed off again at both
       grades.
     - ``make signoff`` (psm, psm-122mhz, psm-fill)
   * - 46
     - The exit of bank 0's and bank 3's strips was counted at 50 nets or
       fewer on an 83.35 um cut. The cut is 90.91 um, and the read data,
       address, enable and write buses make about 85 to 120 nets, against
       about 330 tracks.
     - low
     - The channel table and its text give the load and capacity.
     - global route of the derivative (overflow report)
   * - 47
     - ``u_dly128`` and ``u_dly64`` stand 18.80 um apart, not the 20 um that
       the plan's sum counts, and nothing checks the spacing of macros.
     - note
     - The plan gives 18.80 um. The two pinless halos overlap by 1.2 um
       and no row is lost.
     - ``make check-targets`` (halos against cells)
   * - 48
     - The pin-edge halos were placement blockages over rows, so Metal1
       rails and their via stacks to TopMetal1 stood in front of the banks'
       Metal2 pins, where release 2.0 had no row.
     - low
     - The floorplan stage cuts the rows over each pin-edge halo
       (``cut_rows_in`` in the floorplan script) and keeps the parts beside
       it.
     - sign-off routing, DRC and LVS on both layouts
   * - 49
     - The slot's IR drop at 84 mW was scaled by current alone (0.178%).
       The slot has 62 TopMetal1 straps instead of 75 and denser rows.
     - low
     - The plan expects 0.25 to 0.3%, inside the 3% limit.
     - sign-off IR check of psm-compact, ``make ir-feed-compact``
   * - 50
     - The target check fails on a final DEF, where the 64 spare flops have
       no scan.
     - note
     - Left as it is. The check runs on the placed design, before the
       spares, on both products.
     - ``make check-targets`` in CI
   * - 51
     - The write-to-read bound used 7.41 to 7.57 ns as the read access "over
       the table". The slow Liberty's ``cell_rise`` runs to 7.714 ns, which
       gives 0.424 ns, under the planned offset of about 0.48 ns and the
       fixed stop of 0.52 ns. Bank 2's ``B_CLK`` is the latest ``clk`` sink
       (0.135 ns after the mean), so the offset reaches 0.535 ns at the
       tolerance's edge.
     - serious
     - The bound is taken at the layout's loads and slews without the
       derate (7.452 to 7.459 ns, 0.68 ns), and the tree stage reads each
       macro's own arc and stops where ``B_CLK`` - ``A_CLK`` exceeds the
       period less the arc and 0.05 ns.
     - tree stage on both products (read clock group lines)
   * - 52
     - Routing moved ``A_CLK`` up to 70 ps earlier against the mean, so a
       group built at 0.40 ns routes at about 0.47 ns, outside the 0.45 ns
       window. The advance does not help the bank read at placement either,
       which depends only on the read registers' early edge; it pays for
       the overlap buffer's read, which needs at least 0.23 ns.
     - serious
     - The advance is 0.30 ns within 0.05 ns, derived from those bounds,
       and the stage stops outside the tolerance. The text says that the
       bank read is bought by the early edge of 0.95 ns.
     - repair-stage timing of both products (placement margin),
       ``make check-clock-targets`` routed, on both products
   * - 53
     - Five clock nets on the block and three on the derivative over
       0.18 ns have one load and a driver with no larger size (both clocks'
       root nets, the read delay cells' outputs, two clock gate outputs).
       Neither sizing nor a split applies, so the stop would fire on both
       products.
     - serious
     - A net with one load gets a repeater, beside a weak driver or halfway
       behind a ``buf_16``. The balance evens out the level it adds.
     - tree stage on both products (clock net slew lines, stops), the bad
       case ``make check-trunk-bad``
   * - 54
     - Balancing on the tree stage's estimates cannot reach 255 ps routed
       on the block: sinks moved from the tree stage to routing by -0.120
       to +0.051 ns, most at macro clock pins, and a replay of a ±0.10 ns
       balance routes at 0.303 ns (0.276 ns at ±0.06 ns). No check reads
       the 255 ps aim.
     - serious
     - The global-route stage balances again on global routing's
       estimates (off by -0.058 to +0.028 ns) and stops over 0.225 ns. The
       routed skew of both products is read by the clock-target check and
       set against the aim in the release record.
     - global-route stage on both products (skew stop),
       ``make check-clock-targets`` routed
   * - 55
     - A smaller driver on an early eight-sink leaf breaks the 0.12 ns
       sink aim, and a larger driver on the late end (bank 2's ``B_CLK`` on
       a ``buf_2``) gains about 5 ps.
     - minor
     - Early leaves get a buffer on the driver's input; a late leaf whose
       driver is the largest gets a larger driver of the net above. The
       slew repair and stop follow the balance.
     - tree stage stops
   * - 56
     - The trims only add delay. A bank at 0.949 ns with one trim and the
       largest spread and routing drift routes 12 ps under the 1.15 ns
       edge. The plan did not say whether 0.95 ns is with or without
       derates, and later repairs moved the read branches after the trims.
     - minor
     - 0.95 ns is without derates. The stage orders the tree, the slew and
       trunk repairs, the balance, the group's tolerance, the trims, and
       stops if a bank leaves the window. No smaller delay cell is taken
       back.
     - tree stage, ``make check-clock-targets`` routed
   * - 57
     - Hold gets worse at the write inputs of a bank whose early ``B_CLK``
       leaf the balance delays (0.116 ns at fast on block bank 4) and at
       each bank's first scan input (up to about 0.07 ns at fast).
     - minor
     - The plan names both ends. The hold repairs pad them.
     - sign-off hold (func and shift, fast) on both products
   * - 58
     - The plan did not say how the branch to the latency target is
       built.
     - minor
     - The tree stage builds the branch with OpenROAD commands: each pin
       gets a driver of its own, which grows or shrinks, takes its input
       one level further up while the pin is late, or gets a buffer ahead
       of the pin while it is early. The stage stops if a pin stays outside
       the tolerance.
     - tree stage (read clock group lines)
   * - 59
     - Several figures were off: the 2.1 trunk slew, sign-off's 0.301 ns
       skew against the flow's 0.325 ns, the derivative's skews, bank 2's
       place on the derivative, the derivative's write-to-read offsets.
     - note
     - Corrected in the plan, with both products.
     - none
   * - 60
     - A strobe 12 samples late at sample 240 of block g+1 and 12 early soon
       after overwrites unread slots (27 samples dropped, 60 at 15 samples),
       because every read of frame g waited for that one sample, so the
       window held only relative to it and not to a fixed grid.
     - serious
     - Every point, point 0 included, waits only for its own sample. The
       plan derives the tolerance for any strobe: a sample is dropped only
       when the strobe gains more than 61 cycles on the grid after sample
       240 of a block.
     - ``ingest``, mutant ``ingest_start``
   * - 61
     - A ``CMD`` write whose byte 3 arrives while ``rst_n`` is low is carried
       out after the reset (a freeze, with ``CMD_DONE`` equal to ``CMD``),
       because the ring keeps its request up over a word loaded before the
       core's reset and the core took that word as its reference. After
       ``ring_rst_n`` the ring showed the core's status from before the
       reset the same way.
     - serious
     - A receiver acknowledges and drops the first word after its own
       reset. The interface specification states the window in which a
       command around a core reset is dropped.
     - ``crossing``, mutant ``first_word``, ``handshake.m`` cases 10 and 11

Recomputed and found to hold: the overlap buffer's slot mapping and start
window, the decimation-in-time order, the window's wrap and output order,
the histogram's word, bank and address mapping, the stale-read analysis
for d = 1 to 3, the ring's read-replace timing, the bank read path (about
1.3 ns left for wire and setup), the merge cycle (about 4.9 ns of 9.77),
the east-edge port paths, the core size (2,738 x 1,825 um), the FFT macro
stack in the band (958 of 1,054 um), the pin counts on each edge, and the
IR drop estimate.

For the 122.88 MHz plan, recomputed and found to hold: the bank read sum
(8.504 ns, 0.366 ns over the period), hold from the SRAM outputs into the
read registers (6.93 ns at slow, 2.52 ns at fast), the next stage's slack
(0.92 ns at 122.88 MHz, 2.50 at 102.4), the port budgets left inside
(3.99, 3.49 and 1.54 ns), the stage margins, the crossing, reset, recovery
and removal paths, the gated port flops cycle for cycle with ``rd_ready``
toggling every cycle, low in the first readout cycle or rising with
``rd_valid``, and the power and IR scaling.

A second review took the clock schedule of the tree stage (rows 38 to 43)
and recomputed, on the release layout with sign-off's parasitics in the
router's timer: setup and hold at the macros' read inputs after the move
(3.13 ns and 0.091 ns at worst), the port gate's cells (0.333 ns at slow),
``rd_ready`` into the gate (+0.628 ns), the port flops' hold (0.219 ns on
data, 0.105 ns on scan at fast), the outputs (+0.548 ns), the port flops
0.22 to 0.23 ns after sign-off's mean at slow, and shift hold at the read
registers' first scan inputs (0.072 ns at fast). It ran no simulation and
no sign-off.

A third review took the derivative's plan (Derivative for the 61.44 Msps
chip, rows 44 to 50). It recomputed from the kit's LEF, Liberty, GDS and DRC
deck and from release 2.0's signed-off DEF: the outline on the grid
(2,299.68 x 1,837.08 um, 4,224,696 um2, 64.1%), the pin densities (0.24,
0.33 and 0.34 pins a um on the west, east and south), the south pins clear
of banks 0 and 1, the TopMetal1 straps and the ``VSS`` edge strap, and the
bank read's clock-to-output (7.41 to 7.71 ns at slow, 1.92 ps/fF). It found
no keep-out for an SRAM's pinless edge in the LEFs or the deck. It ran no
layout stage, timing of the slot or sign-off, and did not check the clock
tree with the pin in the west gap, the spare grid or the cell count.

A fourth review took the read clock group, the trunk's slew aim and the
balance (rows 51 to 59), before any layout run of release 2.2. It recomputed
from the kit's Liberty and datasheet, the RTL, and read-only timing queries
of the release 2.1 tree-stage and routed databases with the flow's
extraction and sign-off's parasitics: the buffer delays behind the trunk
aim, eight or nine cells on most ``clk`` paths, the first unforwarded read
one edge after the write for the banks and the overlap buffer, the read arc
at fast (2.72 to 2.84 ns), the placement probe table, input-side setup
(2.59 ns or more at a 0.40 ns advance), hold at the read inputs, and the
fast windows. It ran no layout stage, sign-off or simulation, and did not
read global routing's parasitics, shift-mode hold, the typical corner, the
102.4 MHz grade or clock power.
