Persistence spectrum monitor
============================

``psm`` turns a stream of complex baseband samples into a persistence
histogram of their spectrum. Samples are buffered with 50% overlap,
transformed by a 512-point pipelined FFT, windowed in the frequency domain
and mapped to one of 48 amplitude rows per bin. Each (bin, row) cell holds an
8-bit count that is incremented when a spectrum lands on it and decays
exponentially over time. Four density masks watch the update stream. When
one passes its threshold, the histogram freezes, ``trig_pulse`` fires and the
snapshot is streamed out. Settings arrive over the chip's register ring.

The block is built flat on IHP SG13G2 at 102.4 MHz, with about 40,400 placed
cells and ten SRAM macros. From release 2.0 the same layout also serves a
122.88 MHz grade (Speed grade of 122.88 MHz). What is seen at the ports and registers is fixed
in the interface specification. This note gives the structure behind it and
the reasons, budgets and sizes that the RTL, constraints and layout are built
to.

Data flow
---------

One FFT point moves per cycle. Samples arrive on average every second cycle,
and a spectrum of 512 bins gives 512 histogram updates, one per cycle, so the
block sustains one spectrum per 512 cycles. Data flows west to east across
the die, from the sample pins to the readout pins.

=================  ===================================================  ==========================================  =======  ========
Unit               Work                                                 Memories                                    Planned  Measured
=================  ===================================================  ==========================================  =======  ========
``psm_ingest``     sample capture, overlap buffer, frame scheduling,    ``u_ovl`` 2P 512x32                         600      399
                   overrun
``psm_fft``        radix-2^2 delay-feedback FFT, decimation in time     ``u_dly256`` 2P 256x32, ``u_dly128``        17,000   21,281
                                                                        1P 64x64, ``u_dly64`` 2P 256x32
``psm_window``     Hann window in the frequency domain                                                              600      878
``psm_magnitude``  power, logarithm, row index                                                                      1,600    1,992
``psm_hist``       read-modify-write loop, merge, sweeper, clear,       ``u_bank0`` to ``u_bank5`` 2P 1024x32       4,000    3,310
                   freeze, bank port arbitration
``psm_masks``      four density masks and the trigger                                                               1,200    610
``psm_readout``    snapshot read sequencing, skid buffer                                                            500      1,376
``psm_ring_node``  ring frame decoder, pass-through, register image                                                 1,200    1,232
``psm_cfg_cdc``    configuration and status transfers between domains                                               1,000    653
top level          reset synchronizers, scan outputs, shared logic                                                           35
total                                                                                                               27,700   31,766
=================  ===================================================  ==========================================  =======  ========

The planned counts were estimates at ``FFT_WIDTH`` = 14, which added up to
about 28,000 synthesized cells, or about 32,000 placed with the clock tree
and repair buffers. The FFT word length moves the size most, and after the
first synthesis it was set to 13, the width that came nearest 32,000 placed
cells with a 12% allowance for layout.

The measured counts are standard cells, without the macros, of the netlist
that the release layout was built from (``runs/release-1.0.rst``).
``make census`` counts them in the floorplan database and writes
``build/census/census.txt``. A register, clock gate or macro belongs to the
unit that its instance name begins with, and every other cell to the unit
whose registers, clock gates or macros it feeds. The top level holds the
four reset synchronizer flops and 31 cells that feed only ports or more than
one unit. The FFT is 25% above its estimate. Its butterflies and rotators
at 13 bits came out larger than planned, and synthesis maps them to about
1,500 more cells since the 64x64 SRAM's load limit is read in pF
(``flow/tech/README.rst``).

Layout adds the clock tree, scan enable tree, tie, hold, port and repair
cells. The same target counts them by kind in the final database, taking
each cell's kind from its Liberty view, its nets and the stage database in
which it first appears. Release 1.0 grew the block by 27% to 40,426 placed
cells. Release 1.1 removes what no limit or path needs and grows it by 14%,
to 36,270 (``runs/release-1.1.rst``):

================================  ===========  ===========  ============================
Kind                              Release 1.0  Release 1.1  Added by (1.1)
================================  ===========  ===========  ============================
logic from synthesis              24,110       24,589       synthesis
flops                             5,865        5,865        synthesis
clock gates                       20           20           synthesis
repair buffers                    3,740        1,971        repair, cts, groute, eco
tie cells                         2,427        1,153        repair
clock tree buffers                1,456        1,073        cts
``scan_en`` tree                  1,094        1,053        repair, cts, groute
hold buffers                      1,545        315          cts, groute, eco
logic added by layout             68           128          repair, cts
port buffers                      101          101          repair
antenna diodes                    0            2            droute
total                             40,426       36,270
================================  ===========  ===========  ============================

The hold and repair rows include the cells of the post-route ECO stage (563
hold buffers in 1.0, and 66 hold and 7 repair buffers in 1.1). Each kind is
held to its cause:

* Tie cells. Every register without a reset has its ``RESET_B`` pin tied
  high, and the SRAMs' built-in test inputs, byte masks and unused data
  inputs are tied off, 7,165 pins in all. Loads of one constant share a tie
  cell, at most eight of them (Liberty's fanout limit) within a square of
  40 um. At 0.154 fF/um such a net holds under 15 fF of wire, far inside the
  0.3 pF load limit, and it stays off the long routes. Release 1.0 gave every
  SRAM pin its own tie cell, and its placement drove the reset pins through
  2,985 buffers of a constant.
* Hold buffers. Behind the clock tree only ends that miss hold are mended,
  above all the SRAM data inputs, which miss by up to 0.6 ns and need
  delay cells placed before routing. The post-route stage times the slow
  corner on maximum RC and the fast corner on minimum RC, as sign-off does,
  and pads only the ends under its margin of 0.06 ns (0.05 ns kept at
  sign-off and 0.01 ns for the gap between the two extractions). In 1.0 every
  stage padded to 0.15 ns, so sign-off hold sat at +0.149 ns.
* Repair buffers. By the names that the repairs give them, 1.1 has 810 for
  setup, 627 for slew, 392 for the fanout limit, 106 for capacitance and 29
  remapped. Placement keeps none of its own repairs.
* Clock tree buffers. Leaf clusters may span 100 um, so most leaves drive
  the full eight sinks.

Layout removed or replaced 1,292 of the synthesized cells, most of them
buffers and inverters. A placed cell is one of LEF class CORE with a signal
pin, as the sign-off command counts it, so fill, decap and tap cells (here
127,906 fill cells) and the ten macros are left out. The size that the
design needs at ``FFT_WIDTH`` = 13 is therefore about 31,800 synthesized
and 36,300 placed cells, against the planned 28,000 and 32,000, and within
the ceiling of 64,000 cells in the sign-off limits. The outline is not
changed by it. The placed cell area of 0.656 mm2 fills the core fixed at
freeze to 51.6% with the macros, against 52.3% in release 1.0.

SRAMs, clock gates, synchronizers and reset synchronizers are instantiated
only through the wrappers ``psm_sram_2p``, ``psm_sram_1p``,
``psm_clock_gate``, ``psm_sync`` and ``psm_reset_sync``. Every SRAM output
is registered before any logic and each SRAM input comes from a flop,
because no logic fits behind the macros' clock-to-output in the same cycle.

Clocks and modes
----------------

==============  ==================  ===========================  ==============================
Clock           Period              Uncertainty (setup, hold)    Contents
==============  ==================  ===========================  ==============================
``clk``         9.765625 ns         0.293 ns, 0.050 ns           everything but the ring node
``ring_clk``    40 ns, async        1.2 ns, 0.050 ns             ring node and its image
==============  ==================  ===========================  ==============================

Two modes are timed. In ``func`` both clocks run at the periods above. In
``shift`` both run at 40 ns with ``scan_en`` and ``scan_mode`` high. There
is no at-speed capture mode. Setup is signed off at ``slow_1p08V_125C`` and
hold at every corner, with 5% OCV on cells and nets.

No multicycle path is planned. The only asynchronous paths are the two reset
inputs and the two handshakes between the domains. Each gets
``set_max_delay`` of one ``clk`` period (9.77 ns) with
``set_false_path -hold``.

Resets
------

Each domain has an active-low reset, asserted asynchronously and
released through ``psm_reset_sync``, two flops on the domain's own clock.
All control flops have an asynchronous reset, so control state is cleared at
the assertion. Data registers, the transfer holding registers and the SRAM
contents have no reset. They are qualified by a valid bit that is reset, or
rewritten before they are used. In ``scan_mode`` the synchronizers are
bypassed so that the reset port drives the flops directly.

What each reset does alone:

* ``rst_n`` stops the data path, histogram, masks and readout at once. The
  ring domain carries on. Its configuration transfer waits for the core to
  acknowledge again, and the status image it shows stays at the last one
  received until the core sends a new one. The core drops the first image
  that it sees after the reset, as every receiver does (Register ring and
  crossing).
* ``ring_rst_n`` returns the ring image to its reset values. The core keeps
  running on its last image until the reset image arrives, which disables
  the masks and zeroes ``REF``, ``DECAY`` and ``SWEEP``. Histogram contents,
  a freeze and a readout in progress are kept.

The effect at each port, and what happens in each phase of a transfer, is
given in the interface specification. Two choices there need their reasons:

* During a ring reset ``ring_out_frame`` is held low but ``ring_out_data``
  keeps passing ``ring_in_data`` with its usual one-cycle delay. If the data
  were forced to zero, a frame for another node that had already left with
  its first byte would reach that node as a write of zero to its register 0.
  Holding only the strobe low removes frames that start during the reset and
  leaves frames already on their way intact.
* A command that the core had not handled when ``rst_n`` was asserted is
  dropped, and ``CMD_DONE`` is set to the image's counters. The core cannot
  tell which changes were still pending, and a command carried out after a
  reset that the host did not expect would be worse than one lost.

Minimum length
~~~~~~~~~~~~~~

Each reset must be held for at least 8 ``ring_clk`` cycles (320 ns).
Assertion clears a domain's control state at once, and its synchronizer
keeps it in reset for two more edges after release. The length is set by
what the other domain must finish while this one is held:

* After ``ring_rst_n`` drops the configuration request, the core sees the
  fall within three ``clk`` edges (two synchronizer stages and the phase of
  the first). By the fourth edge (39 ns) it has finished any capture and
  lowered its acknowledge.
* After ``rst_n`` drops the status request, the ring side can still capture
  the status image on the second ``ring_clk`` edge (80 ns), and lowers its
  acknowledge one edge later (120 ns). The core must not load its status
  holding register again before then. The core's synchronizer adds only two
  ``clk`` edges after release, so ``rst_n`` itself must cover nearly all
  of the 120 ns. This is rounded up to 4 ``ring_clk`` cycles (160 ns) to
  cover the phase of the ring clock.

The longer of the two is 4 ``ring_clk`` cycles. The specification asks for twice that,
8 cycles (320 ns), for margin, and the testbench applies exactly that
length. Both clocks must run during a reset, because the other domain's
answer and the ring pass-through depend on them.

Overlap buffer and frame order
------------------------------

The FFT decimates in time, so it takes its input in bit-reversed order and
delivers bins in natural order, which the window and the histogram need.
The reversal is done by the read addressing of ``u_ovl`` and costs no extra
memory. Samples are grouped in blocks of 256. Block g is written into half
(g mod 2) of ``u_ovl``, at address i within the half when floor(g/2) is even
and at bitrev8(i) when it is odd. Frame g (blocks g and g+1) is read at
point j from sample bitrev9(j). Under this mapping sample i of block g+2
lands in the slot that frame g read at point 2i, so 512 words are enough.

With a regular strobe, sample n of frame g is written at cycle 2n from the
first sample of block g. The window for the start s of the frame's reads
follows from the two ways a read can go wrong:

* Point j must not be read before its sample is written, so
  s + j > 2 bitrev9(j) for every j. The largest bound comes from j = 31,
  which reads sample 496 (sample 240 of block g+1, written at cycle 992),
  so s >= 962.
* Sample i of block g+2, written at cycle 1024 + 2i, must not overwrite the
  slot before point 2i is read, so s + 2i < 1024 + 2i and s <= 1023. A read
  and a write on the same edge count as a collision, because the kit's
  two-port SRAM does not resolve them.

Every point, point 0 included, waits only for its own sample, and the reads
of a frame follow those of the previous frame. With a regular strobe the
first bound then holds exactly at j = 31, so s settles at 962 and the reads
run back to back, one frame every 512 cycles. That leaves 61 cycles to the
late limit.

With an irregular strobe, let sample m be written at cycle 2m + e(m). The
reads stall only on samples, so point 2i of frame g is read one cycle after
some earlier point k (of frame g or one before it) had its sample written,
plus one cycle for each point read since. Writing that out, sample i of
block g+2 finds its slot read unless e(b) - e(a) > 1022 + k - 2 bitrev9(k),
where b is the sample of point k and a is the later sample of block g+2.
The right-hand side is smallest, 61, at k = 31, so a sample is dropped only
when the strobe gains more than 61 cycles on the grid after sample 240 of
some block. A strobe that stays within 15 samples (30 cycles) of a fixed
grid gains at most 60 and loses nothing, whether it runs late, then early,
or wanders between the two.

The rule tracks the strobe rather than the clock. A point waits until its
sample has been written, so a late sample delays the frame instead of
corrupting it, and the later stages advance only on a valid point. A
sample whose slot has not been read yet is dropped and sets the sticky
overrun flag.

FFT, window and magnitude
-------------------------

The FFT has nine radix-2 stages with delay lines of 1 to 256 points,
arranged as radix-2^2 pairs, so that four stages need a general complex
multiplier and the others only a rotation by -j. Twiddle factors come from
one octant of a ROM with the symmetry mapping of "High-Level Synthesis for
Efficient Design and Verification", section 4.1.1, and the complex
multiplier may use the three-multiplier form of the same section.

==============  ======  =======================  ===========================================
Delay line      Points  Memory                   Use
==============  ======  =======================  ===========================================
stage 9         256     ``u_dly256`` 2P 256x32   one point per word, read and write each cycle
stage 8         128     ``u_dly128`` 1P 64x64    two points per word, write and read alternate
stage 7         64      ``u_dly64`` 2P 256x32    64 of its 256 words, one point per word
stages 4 to 6   56      flops, register files    one point per word, one word clocked a step
stages 1 to 3   7       flops                    shifted every step
==============  ======  =======================  ===========================================

The delay lines of stages 4 to 6 were shift registers up to release 1.1.1,
where their flops alone took 10.4 mW of the workload's power
(runs/power.rst). Each of their words now sits behind a clock gate that the
line's pointer opens, and a read register takes the tail one step ahead, so
the read tree stays off the butterfly path. The twiddle generators look
their factors up in a table that is worked out per counter value and
registered once, and the rotators sum their half products in the cycle in
which they are formed. The exact arrangement is in the data path section.

The data path is W bits per component with one integer guard bit, W-2 data
bits and one fractional guard bit. Each stage halves its result and
truncates, following the truncate-and-wrap method with two guard bits of
"Comparison of Different Design Alternatives for Hardware-in-the-Loop of
Power Converters", section 4.2.

The FFT counts frames at its input, and its output is valid only from the
first point of frame 0. The 511 points that the delay lines hold from
before a reset therefore do not leave it, and the bin index comes from the
FFT's output counter.

The window computes Xw[k] = X[k]/2 - (X[k-1] + X[k+1])/4, index modulo 512.
Bin 0 needs X[511], so X[0] and X[1] are held and bins leave in the order
1, 2, ..., 511, 0. The magnitude stage forms the power as the power meter
of "High-Level Synthesis for Efficient Design and Verification",
section 4.1.2, takes its logarithm and maps it to a row. The exact
arithmetic of all three stages, bit for bit at each word length, is given
in the data path section at the end of this note.

Histogram
---------

Cell (bin k, row r) lives in word L = 128 r + floor(k/4), byte lane
k mod 4, of bank L mod 6 at address floor(L/6). Interleaving words across
the banks spreads a noise floor, which stays in a few rows, over all six
banks. Keeping a row within one bank would keep that bank busy all the
time, and the sweeper could not decay it.

Update loop
~~~~~~~~~~~

Each bank takes at most one read and one write a cycle. The update lane
and the sweep lane share one four-stage loop:

=====  ===================================================================
Stage  Work
=====  ===================================================================
U0     word, bank and address registered onto port A
U1     SRAM read, word captured in the bank's read register
U2     six-bank read mux, newest-copy select, saturating increment of one
       byte lane (update) or decay of all four (sweep)
U3     merged word registered onto port B and written at the end of U3
H1,H2  merged word and word address of the writes of the two previous
       cycles, with a valid bit
=====  ===================================================================

An operation issued d cycles after another to the same word reads stale
data for d = 1, 2 and 3. For d = 3 the read and the write fall on the same
edge, which the two-port SRAM does not resolve. The update lane therefore
compares its word address with the U3, H1 and H2 entries of both lanes and
takes the newest match, a 7-to-1 select of the read data and six entries.
H1 and H2 hold the writes of the previous two cycles and advance each
cycle, including cycles without a write. An entry that only advanced on a
write would keep a word from before a clear or a long freeze, and the next
update of that word would merge the old count.

The sweeper walks L in order, paced by ``SWEEP``. It issues only to a bank
that the update lane leaves free in that cycle, and never to a word that
the update lane issued in the previous three cycles, so it needs no merge
stage. The update lane still merges from sweep operations in flight.

Clear and freeze
~~~~~~~~~~~~~~~~

The update stream cannot be stalled, because the overlap buffer leaves no
slack. A clear therefore starts at a spectrum boundary, stops both lanes,
lets the loop drain for four cycles and writes zero to all six banks in
parallel through port B (1024 cycles), with the sweeper held. Updates are
discarded, and not counted by the masks, until the first spectrum boundary
after the clear ends.

A mask crossing freezes the histogram right after the crossing update. No
update or sweep issues after it, the loop drains for four cycles, and the
readout then streams the 6144 words in order of L through port A and the
bank read registers. The readout owns them from the freeze until the
``rd_last`` word is accepted. The command rules of the interface
specification follow from that ownership:

* A clear waits while a freeze drains or a readout runs. Without this, a
  clear started 400 cycles into a readout overtakes it near bank address 80
  and some 5,660 of the 6,144 words read back as zero.
* While frozen or clearing the masks neither count nor store a crossing.
  Otherwise a crossing during a readout would replay the same snapshot after
  ``rd_last``.
* After ``rd_last`` the histogram stays frozen until a rearm, and updates
  and mask counts restart together at the next spectrum boundary.

Readout stream
~~~~~~~~~~~~~~

Only 35% of the period is left inside the block on the stream's ports, so
``rd_valid``, ``rd_data`` and ``rd_last`` come straight from flops at the
east edge, and ``rd_ready`` only selects whether those flops load. Bank
reads return after a fixed latency and cannot be stalled, so the readout
issues a read only when a slot of its small word buffer is free for it.
Everything else learns of a transfer one cycle later.

Register ring and crossing
--------------------------

The ring node passes each byte with one ``ring_clk`` cycle of latency. A
frame addressed to this node writes or reads a register of the ring image,
and a read replaces bytes 2 and 3 as they pass, from a 16-bit snapshot
taken when byte 1 arrives.

``psm_cfg_cdc`` moves the whole configuration image to the core, and the
status image back, with a four-phase request and acknowledge through
two-flop synchronizers. Both transfers repeat continuously, so after a reset
of the sender the image is sent again within one round trip, and after a
reset of the receiver within two. Commands travel as 3-bit counters in the
image and are acted on when they change, so a repeated image does not repeat
a command. The rules below keep a reset, in any cycle of a transfer, from
delivering a mixed image or a false command:

* The holding register of each transfer has no reset, so neither side's
  reset can change data that the other side is capturing.
* The holding register is loaded at least one sender cycle before the
  request rises, and holds until the acknowledge has fallen. A reset
  asserted on the loading edge can leave the holding register half loaded,
  because the image flops it samples are being reset at that moment, and
  can also leave a short pulse on a request that rises on the same edge.
  With the load a cycle earlier, the request never rises over a half-loaded
  register.
* The sender's acknowledge synchronizer resets to 1, so a sender that
  leaves reset waits until it has seen the acknowledge low before it starts
  a transfer.
* After a ring reset the image is marked ``fresh`` and carries zero command
  counters until its first transfer is acknowledged. From a fresh image the
  core only reloads its counter references. Without the mark, counters
  returning to zero would look like commands, and without zeroing the
  counters a command written right after the reset could go out in the
  fresh image and be taken as a reference.
* The first image after a core reset also only sets the references.
* A receiver acknowledges the first word that it sees after its own reset
  and drops it. The sender keeps its request up over a word that it loaded
  before the reset, or early in it when the acknowledge fell, so that word
  can lack writes made during the reset. A command written in the reset
  would then travel in the next transfer and be carried out. The next word
  is loaded only after the acknowledge of the dropped one, so after the
  reset has ended, and it is the first one taken. The same holds for the
  status image after a ring reset.

One transfer takes 6 to 7 ``ring_clk`` cycles. The request rises, the
acknowledge comes back through two synchronizer stages, and the same
happens again for the fall, while the core's ``clk`` edges fit inside each
ring cycle. A write that just missed a load waits one transfer
for the next and is captured about 40 ns after that request rises, so it
reaches the core within 9 ring cycles. Status goes the other way, where the
ring side's slower synchronizer sets the pace, and a change in the core
reaches the ring registers within 12 ring cycles. The interface
specification states 16 ring cycles for both.

Timing budgets
--------------

SRAM figures
~~~~~~~~~~~~

Figures from the kit's SRAM Liberty views, at 0.107 ns input and clock
slew and 10 fF load, and, for clock-to-output, the range over the whole
table:

==========  ====================  =============  =========  ============
Macro       Clock-to-output       Address setup  MEN setup  Address hold
            (slow)                (slow)         (slow)     (fast)
==========  ====================  =============  =========  ============
2P 1024x32  7.48 (7.30 to 7.71)   -0.60          0.45       0.34
2P 512x32   6.62 (6.45 to 6.86)   -0.60          0.45       0.34
2P 256x32   5.32 (5.15 to 5.57)   -0.60          0.45       0.34
1P 64x64    5.22 (5.04 to 5.46)   -0.60          0.45       0.34
==========  ====================  =============  =========  ============

All figures are in ns. Slow is ``slow_1p08V_125C`` and fast is
``fast_1p32V_m55C``. Data-in setup is -0.80 ns at the slow corner, and the
largest hold in the fast tables is 0.64 ns on the address, so the SRAM
inputs will need hold buffering at the fast corner.

Bank read
~~~~~~~~~

The read of a 1024x32 bank into its read register is the tightest memory
path. Of the 9.77 ns period, the setup uncertainty takes 0.29 ns, the
clock-to-output with the 5% late derate 7.85 ns and the scan flop's setup
about 0.35 ns (``sg13g2_sdfrbp_1``, slow corner). About 1.3 ns is left for
wire and clock skew, so each read register is placed at its bank's output
pins. The smaller macros leave 2.2 ns (512x32) and about 3.5 ns (256x32 and
64x64).

Merge cycle
~~~~~~~~~~~

U2 is the block's first logic risk. The estimate below uses the kit's cell
Liberty at the slow corner, 0.15 ns input slew and 10 fF, with wire taken
from the floorplan:

=====================================================  ==========
Step                                                   Delay (ns)
=====================================================  ==========
read register clock-to-output                          0.49
wire from the farthest bank, about 1.3 mm, buffered    0.50
six-bank read mux (``mux4`` then ``mux2``)             0.75
newest-copy select, 7 to 1                             0.75
saturating increment of one byte lane                  1.20
lane select into U3                                    0.32
U3 register setup                                      0.35
total with 5% derate                                   4.58
=====================================================  ==========

With the setup uncertainty this uses about 4.9 ns of the 9.77 ns period.
The six 13-bit address compares run from local flops in parallel with the
read path and finish first. In the sweep lane the decay (a shift, a
rounding add and a subtract, about 2.5 ns) replaces the select and the
increment, for about 5.5 ns in all.

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers.

=================  =========  ==============  ==========================================
Ports              Outside    Left inside     Placement
=================  =========  ==============  ==========================================
``smp_*`` in       3.9 ns     5.57 ns         input flops at the west edge
``trig_pulse``     4.4 ns     5.07 ns         flop at the east edge
``rd_*`` out       6.35 ns    3.12 ns         flops at the east edge
``rd_ready`` in    6.35 ns    3.12 ns         load select of the port flops
``ring_*``         20 ns      18.8 ns         south edge
scan, ``shift``    20 ns      18.8 ns         50% of the 40 ns period
=================  =========  ==============  ==========================================

"Left inside" is the period less the outside delay and the setup
uncertainty. On the stream, a flop's clock-to-output, the output buffer and
a short wire take about 0.9 ns with derate. The ``rd_ready`` input buffer,
its fan-out to the 34 port flops and their load mux take about 1.4 ns.

Crossings
~~~~~~~~~

The request, the acknowledge and the holding-register-to-capture paths are
bounded at 9.77 ns. The holding register is loaded at least one sender
cycle before the request rises and is captured two receiver cycles after
the request arrives, so the data is stable for at least 59 ns before the
core captures it and 89 ns before the ring does. The bound leaves a wide
margin.

Floorplan
---------

Core size
~~~~~~~~~

The core is sized for 52% utilization of cells and macros at placement,
with width 1.5 times height. The macro sizes come from the kit's LEFs:

==================  =====  =====================  ==========
Macro               Count  Size (um)              Area (mm2)
==================  =====  =====================  ==========
2P 1024x32          6      685.49 x 385.37        1.5850
2P 512x32           1      685.49 x 219.77        0.1507
2P 256x32           2      702.83 x 136.97        0.1925
1P 64x64            1      784.48 x 64.36         0.0505
total                                             1.9787
==================  =====  =====================  ==========

With about 0.62 mm2 of cells (32,000 cells at about 19 um2 each), the core
is (1.979 + 0.62) / 0.52 = 5.00 mm2, or 2,738 x 1,825 um. The figure is
fixed at RTL freeze from the placed cell area.

At RTL freeze the routed block (layout run closure-4) has 0.673 mm2 of
placed cells. The core is therefore (1.979 + 0.673) / 0.52 = 5.10 mm2, or
2,765.76 x 1,844.64 um, and the die adds the 10.08 um and 11.34 um core
margins on each side, 2,785.92 x 1,867.32 um. ``flow/config.mk`` holds the
placed area (``PLACED_CELL_AREA``) that the floorplan script sizes from.
The release 1.1 layout has 0.656 mm2 of placed cells in the same outline, a
utilization of 51.6% (52.3% with 0.690 mm2 in release 1.0).

Placement
~~~~~~~~~

* The six banks form two rows of three, justified to the east edge, with
  80 um between banks (two 40 um halos). A row is 2,216.5 um long. The
  north row (banks 3 to 5, R0) sits on the north core edge with its pins
  facing south. The south row (banks 0 to 2, MX) sits on the south edge
  with its pins facing north. Each macro has its pins on one long edge
  (Metal2), so both rows face the band between them, which holds the
  histogram, masks and readout logic.
* The band is 1,825.3 - 2 x 385.37 = 1,054.5 um high.
* The four FFT macros stand in the west part of the band as two facing
  pairs, ``u_ovl`` (R0) over ``u_dly64`` (MX) and ``u_dly128`` (R0) over
  ``u_dly256`` (MX). Their heights add up to 558.1 um. Five gaps of two
  halos (400 um) bring the stack to 958.1 um, and the remaining 96 um widen
  the two facing channels, which leaves a strip of about 48 um of rows in
  each for the FFT stage logic next to the pins. More of that logic sits
  east of the stack.
* Macros keep R0 or MX, sit on the manufacturing grid, and get a 40 um
  halo. Soft blockages keep cells out of the channel mouths between banks.
* FFT stage 8's twiddle table, about 1,600 cells behind its 9-bit counter,
  goes with its counter and registers into a square of free core at a
  density of 0.5 (185 um), the one nearest the loads of its registers, for
  global placement. Logic that also feeds other units stays free. Left to
  itself, the placer strung the table along the derivative's channel
  between ``u_dly256`` and ``u_dly128``, 600 by 50 um, with its registers
  300 um away beside the rotator. Its weak cells then drove long wires
  whose global-route estimate read up to 0.37 ns under extraction, against
  the flow's limit of 0.244 ns.

Spare cells
~~~~~~~~~~~

The base layers carry groups of spare cells, so that a logic fix found after
tape-out can be made in the metals alone. A fix here is one of four classes:
an inverted or gated condition (an inverter and a NAND2 or NOR2), an added
term (NAND2, NOR2, AOI21 or OAI21), a select (MUX2, or XOR2 for a polarity),
and one state bit (a flop with reset). A group holds one set for a fix of
each class, with a second inverter, NAND2 and NOR2 for a two-level term:

==================  ================  =====
Kind                Cell              Count
==================  ================  =====
inverter            sg13g2_inv_1      2
NAND2               sg13g2_nand2_1    2
NOR2                sg13g2_nor2_1     2
AOI21               sg13g2_a21oi_1    1
OAI21               sg13g2_o21ai_1    1
MUX2                sg13g2_mux2_1     1
XOR2                sg13g2_xor2_1     1
buffer              sg13g2_buf_2      1
flop with reset     sg13g2_dfrbpq_1   1
tie low, tie high   sg13g2_tielo,     3, 1
                    sg13g2_tiehi
==================  ================  =====

Every input is tied, the flop's reset high and the rest low, its clock
included, with at most eight pins on a tie cell. Outputs stay open. The
gates and ties are ``dont_touch``. The flops are not, because the clock
tree builder stops on a marked flop. Spare flops have no clock and stay out
of the scan chains, which are stitched before the spares are placed, and
the scan check tells them from a functional flop by their name prefix
(``spare_``) and their tied clock.

The distance follows from the slow corner. A spare at distance d from the
logic it joins adds up to 2d of wire. At 0.154 fF/um, an X1 NAND2 or
inverter adds 4.3 ps/fF, or 0.67 ps/um, and the NOR2, the weakest, adds
9.1 ps/fF, or 1.4 ps/um, so the worst wire costs 2.8 ps for each um of d.
The worst setup slack of the block is 1.13 ns at sign-off, and a fix adds
at least one gate (about 0.3 ns). A group must therefore sit within
(1.13 - 0.3) / 2.8 ps = 297 um of the logic, and the plan allows 250 um from any
register to the nearest complete group.

* Groups are placed after the first legalized placement
  (``flow/spares.tcl``). The core is divided into 200 um squares, and each
  square that holds registers gets one group, at the register nearest the
  point of least Manhattan distance to all of its registers (the centre of
  their bounding box in x + y and x - y). That puts every group in a row of
  its unit's standard cells, never in a macro halo, and gives the east and
  west edge logic groups of their own. The median of the registers served
  as well until the bank read registers along a macro's pins pulled it to
  one side of a square and left a register 258 um from every group.
* On the placement of release 2.0 this gives 64 groups, 1,024 cells (768
  spares and 256 ties), 2.8% of the 36,591 placed cells, with every register
  within 222.2 um of a complete group by Manhattan distance
  (``make check-spares``). Release 1.3 had 58 groups within 206.9 um.
* A fix takes the nearest group whose cells are still tied, disconnects
  their ties, and routes only the touched nets (``flow/eco_trigger.tcl`` at
  commit ``797ed47``). The trigger change of release 1.3 took four cells of one group and
  touched nine nets: the four that gained or lost a load (the fire term,
  ``mask_trigger``, ``trig_pulse`` and the ack decode), four new nets
  between the spares, and the group's tie net. Its ``signoff/psm-eco.toml``
  allowed no added or removed cell and those nine rerouted nets.

Pins
~~~~

==========================  ===================================  =====  ============
Edge                        Ports                                Pins   Length (um)
==========================  ===================================  =====  ============
west                        ``smp_*``                            25     1,825
east, band at mid-height    ``rd_*``, ``trig_pulse``             36     1,054
south, west of bank row     ring, clocks, resets, scan           42     481
==========================  ===================================  =====  ============

The south pins must stay west of the south bank row and its halo, which
starts 2,216.5 + 40 um from the east edge and leaves 481 um, a pitch of
about 11 um.

Power grid and IR drop
----------------------

The grid has Metal1 rails along the rows, Metal5 horizontal straps and
TopMetal1 vertical straps, with the block's supply pins on TopMetal1.
TopMetal2 is left to the chip. The rails join the TopMetal1 straps through
via stacks. Over each SRAM a macro grid of Metal5 straps crosses the
macro's Metal4 supply stripes and carries the current up to TopMetal1. The
SRAMs' ``VDDARRAY!`` pin is joined to ``VDD`` with ``VDD!``, since the
block has one supply.

A rail joins TopMetal1 only through the via stack where a strap of its own
net crosses it, so the piece of rail beyond its last stack is fed from one
end. That piece is kept within half the strap pitch of its net (37.8 um).
Where a rail ends at the core edge further out, the grid script adds a
full-height strap of that net one strap width inside the edge. Where it ends
at a macro halo, it is carried on through the halo to the next strap of its
net, which always lies inside the 40 um halo, with a via stack there. The
places are found from the rails, stacks and straps in the database once the
grid is built. On this floorplan that adds two ``VDD`` straps at the core
edges and carries 191 ``VDD`` and 40 ``VSS`` rails into the halos (design
review row 26), and ``make check-rail-stubs`` holds the rule on the grid.

The specification limits the static IR drop to 3% of the supply on each
rail, 36 mV at 1.2 V. Power comes mostly from the SRAMs. From the typical
Liberty, a 1024x32 read takes 48 pJ and a write 59 pJ, and at the access
rates of the loop, the FFT and the overlap buffer the ten macros take about
380 pJ a cycle, or 39 mW. With about 20 mW in cells, the plan allows 60 mW,
50 mA at 1.2 V.

======================================================  ==========
Part of the path                                        Estimate
======================================================  ==========
Metal1 rail between TopMetal1 straps (hot spot)         0.2 mV
via stack from Metal1 to TopMetal1 (hot spot)           4 mV
Metal5 macro grid and Via4 arrays (one busy bank)       2 mV
total                                                   about 6 mV
======================================================  ==========

The hot spot is taken at five times the average cell current density, and
the busy bank is read and written in each cycle (about 9 mA).

These are hand estimates on the kit's sheet and via resistances. The
sign-off analysis at the workload's power is the figure that counts.

Routing
-------

Signals route on Metal1 to Metal5. The SRAMs block Metal1 to Metal4, so
only Metal5 crosses them, and it carries the macro grid there. No signal
needs to cross a macro, because the banks face the band and the FFT
pairs face their channels. The bank pin edges carry 380 signal pins
each, most of them tied off (built-in test, byte masks, the unused data
inputs of port A). Up to eight neighbouring tied pins share a tie cell,
placed just outside the halo, so that the ties do not crowd the address and
data buses in the channels.

Clock tree
----------

Each clock has its own tree from its south-edge pin, with clusters of at
most eight sinks because the kit's Liberty limits fanout to 8 on clock nets
too. A leaf cluster may span 100 um and its slew aim is 0.12 ns at the slow
corner, so that most leaves drive the full eight sinks and the slew at the
registers stays under the 0.15 ns that sign-off allows. The SRAM clock pins
hang on the register tree of ``clk``.

The trees are held to the targets below. The skew target of ``clk`` at the
slow corner is 4% of the period, which keeps the bank read path (about
1.3 ns left after the SRAM's clock-to-output) and the merge cycle positive
when the read register is clocked early. The insertion delay is bounded at
3 ns because the 5% derate on the unshared part of a clock path then costs
at most 150 ps, half the setup uncertainty. The fast corner has the same
skew as a share of its shorter insertion. ``ring_clk`` has four times the
period, and only its skew is held tightly, because its port budget of 20 ns
counts from the mean arrival.

The insertion delay has no lower bound. The chip balances its tree to the
insertion delay that the block's timing models publish, and the port
budgets count from the mean arrival, so a shorter tree costs the chip
nothing but a later tap. What the chip needs is a figure that holds: the
models must agree with the routed block (``make check-views``), and the
integration notes give the insertion delay at each corner for the release.
Release 1.0 carried a lower bound of 1,500 ps without a reason, and missed
it (design review row 17).

Clock tree targets
~~~~~~~~~~~~~~~~~~

==========  ==========  ======  =============  ====================
Clock       Stage       Corner  Max skew (ps)  Insertion delay (ps)
==========  ==========  ======  =============  ====================
clk         all         slow    400            3000
clk         all         fast    250            1500
ring_clk    all         slow    300            3000
ring_clk    all         fast    200            1500
==========  ==========  ======  =============  ====================

Scheduled skew
~~~~~~~~~~~~~~

The bank read registers are clocked after their bank's ``A_CLK`` on purpose,
and the readout port flops after the mean arrival of the other ``clk``
registers (speed grade of 122.88 MHz, bank read and readout ready); both are
left out of the skew of ``clk`` above. ``N`` stands for the bank, and
``mean`` for the mean arrival of the other ``clk`` registers.

Before the tree the clocks are ideal, so the placement and repair stages
set the schedule as clock latencies (``A_CLK`` at -0.30 ns, the read
registers at ``A_CLK`` + 0.95 ns early and + 1.15 ns late, the port gate's
clock pin at +0.32 ns, read clock group below), and time the paths that the
tree then builds. The read registers are placed at the ``A_DOUT`` pins that
drive them, and so are the overlap buffer's 22 read registers
(``u_ingest.point_data``), each with its enable gate, whose read has as
little time after the macro's clock-to-output.

========  ================================  ========================================  ======  ===========
Group     Sinks                             Reference                                 Corner  Window (ps)
========  ================================  ========================================  ======  ===========
0 to 5    ``u_hist.g_read[N].word*/CLK``    ``u_hist.u_bankN.g_1024.u_sram/A_CLK``    slow    800 to 1150
0 to 5    ``u_hist.g_read[N].word*/CLK``    ``u_hist.u_bankN.g_1024.u_sram/A_CLK``    fast    0 to 700
port      ``u_readout.rd_*/CLK``            ``mean``                                  slow    0 to 450
port      ``u_readout.rd_*/CLK``            ``mean``                                  fast    0 to 450
banks     ``u_hist.u_bank*.u_sram/A_CLK``   ``mean``                                  slow    -450 to 0
banks     ``u_hist.u_bank*.u_sram/A_CLK``   ``mean``                                  fast    -250 to 0
overlap   ``u_ingest.u_ovl.*/A_CLK``        ``mean``                                  slow    -450 to 0
overlap   ``u_ingest.u_ovl.*/A_CLK``        ``mean``                                  fast    -250 to 50
========  ================================  ========================================  ======  ===========

Clock trunk and balance
~~~~~~~~~~~~~~~~~~~~~~~

The tree stage holds every clock sink to 0.12 ns at slow, but it only
reported the trunk above the leaves, which reached 0.260 ns (block) and
0.254 ns (derivative) at buffer inputs in release 2.1. Part of the cause is
the stage's own leaf repair: a leaf driver over the aim gets a clone on the
same input net, so the net above gains a load and a longer wire for every
clone. The rest are nets with one load whose driver cannot grow: the root
nets of both clocks (0.217 and 0.201 ns), the bank read delay cells'
outputs into their subtrees (up to 0.212 ns) and two clock gate outputs
(0.184 and 0.181 ns).

We hold the trunk to 0.18 ns at slow, at every clock buffer, delay cell and
clock gate input of both clocks. The tree's cells are ``sg13g2_buf_2`` to
``buf_16``. By the slow Liberty, a ``buf_16`` driving 0.1 pF takes 0.168 ns
at an input slew of 0.12 ns, 0.193 ns at 0.18 ns and 0.223 ns at 0.27 ns,
and ``buf_8`` behaves alike (0.198, 0.224, 0.256 ns). Most ``clk`` sinks
sit behind eight or nine cells, about 0.23 ns a level of the 2.0 ns
insertion delay at slow, and 0.18 ns holds the cost of a slow edge to about
25 ps a level, a tenth of it, where 0.27 ns cost 55 ps. The repair works at
the cause. A net over the aim gets a larger driver, and one that already
has the largest is split between its driver and a clone placed halfway to
the loads that it takes, which adds no level. A net with one load gets a
repeater, beside a delay cell or clock gate, whose output is weak, and
halfway to the load behind a ``buf_16``. A repeater adds a level to the
branch below it, which the balance evens out. The stage stops on any clock
net still over the aim, as it does for sinks, and a bad case with an aim
below what any net reaches must stop it.

The skew of ``clk`` outside the scheduled groups rose from 255 ps
(release 2.0) to 325 ps routed at slow on the block (301 ps with sign-off's
parasitics, 332 ps at the tree stage), and the derivative went from 173 ps
at the tree stage to 268 ps routed. The early end at the tree stage is the
clock gates' leaves of ``u_masks`` (1.785 ns against a mean of 1.981 ns),
the late end bank 2's ``B_CLK``, left alone on a leaf when its ``A_CLK``
moved away. The tree stage's wire estimates do not predict the routed
tree well enough to balance on. Against the mean, each sink moved from the
tree stage to routing by -0.120 to +0.051 ns (standard deviation 38 ps) on
the block, most at the macro clock pins, while global routing's estimates
were off by -0.058 to +0.028 ns (13 ps).

The leaves are therefore balanced twice, without the derates. After the
slew repairs the tree stage evens out leaves more than 0.10 ns from the
mean, and after the first global route the global-route stage evens out
those more than 0.08 ns from it on global routing's estimates, routing
globally again after each round. An early leaf gets a buffer on its
driver's input, so that its own slew stays, and a late one a larger
driver, or a larger driver of the net above where its own is the largest.
A larger driver also loads the net above it, so a round can leave the
leaves wider apart than it found them. Such a round is taken back, sizes
and buffers alike, and is run again with the early leaves alone; the
balance ends when that also widens them.
Scheduled sinks (read registers, read ports, port flops) are left out. The
global-route stage stops if the skew outside the groups is over 0.225 ns,
which leaves 30 ps for detailed routing against the 255 ps aim (global
route read 0.296 ns where routing gave 0.325 ns in release 2.1), and the
tree stage only if its balance left over 0.28 ns. The routed skew of both
products is read by ``make check-clock-targets``, whose target table
stays as it is, and the release record sets it against the aim.
Insertion delay, clock buffer count and clock power are recorded before and
after (runs/release-2.2.rst).

Speed grade of 122.88 MHz
-------------------------

A second chip samples at 61.44 Msps, so the block is also sold at a core
clock of 122.88 MHz (8.138021 ns). One layout serves both grades. It is
synthesized and laid out with the constraints of the faster grade and signed
off at each. Function, throughput, memories, outline, pins, scan, the ring
and shift clocks, the port budgets in nanoseconds and the supply rules are
those of the 102.4 MHz block.

==============  ===========  ==========================  ===================
Figure          102.4 MHz    122.88 MHz                  Rule
==============  ===========  ==========================  ===================
``clk`` period  9.765625 ns  8.138021 ns
setup, hold     0.293 ns,    0.245 ns, 0.050 ns          3% of the period,
uncertainty     0.050 ns                                 50 ps
crossing bound  9.766 ns     8.138 ns                    one core period
``smp_*`` left  5.57 ns      3.99 ns                     period less 3.9 ns
inside                                                   and the uncertainty
``trig_pulse``  5.07 ns      3.49 ns                     4.4 ns outside
``rd_*``,       3.12 ns      1.54 ns                     6.35 ns outside
``rd_ready``
power goal      70 mW        84 mW                       same energy a cycle
placed cells    38,000       38,000                      spares included
==============  ===========  ==========================  ===================

The constraint files of the two grades differ only in the period
(``constraints/psm_func.sdc`` and ``psm_func_122mhz.sdc`` set it and source
the shared mode files). The flow's stage margins are shares of the faster
period: 0.651 ns at placement, 0.407 ns after the tree, 0.244 ns at global
route and 0.163 ns in the post-route stage. That stage is the first to see
extracted wires, which in the crowded channels between macros can read far
heavier than global routing estimated them, so it repairs setup to its
margin and not only to zero.

Where it misses
~~~~~~~~~~~~~~~

We timed the routed release 1.3 block with the 122.88 MHz constraints and its
own sign-off parasitics at the slow corner (run ``grade-sta-1.3``). 232 setup
endpoints fail, worst -0.43 ns, in three groups. A trial layout of the folded
RTL, synthesized and repaired at the new period but otherwise unchanged
(run ``grade-1``), leaves two of them.

===============================  ==============  =================  ================
Endpoints                        Count           Release 1.3 STA    Trial ``grade-1``
===============================  ==============  =================  ================
bank read registers              192             -0.43 ns           -0.33 ns
``u_hist.g_read[*].word[*]``
``u_readout.rd_data[*]`` from    32              -0.40 ns           -0.18 ns (8)
``rd_ready``
rotators 2, 4, 6 and 8, bit 12   8               -0.17 ns           met
everything else                                  +0.54 ns or more
===============================  ==============  =================  ================

The rotators close by synthesis and repair at the new period, so their RTL
stays. The other two need a change each.

Bank read
~~~~~~~~~

The path runs from a 1024x32 bank's ``A_CLK`` to its read register in one
cycle, with no logic, because the update loop must stay at four cycles from
read to write-back with the read registered and the merge in one cycle. Its
parts at the slow corner on the release 1.3 layout:

=============================================  ==========
Part                                           ns
=============================================  ==========
clock-to-output with the 5% late derate        7.864
output buffer and wire to the register         0.177
register setup (``sg13g2_sdfrbpq_1``)          0.337
setup uncertainty                              0.245
common clock path credit                       -0.119
total                                          8.504
=============================================  ==========

This is 0.366 ns longer than the period, so the read registers must be
clocked at least 0.37 ns after their bank's ``A_CLK``. In release 1.3 they
were clocked 0.063 ns before it. The next stage, from the read registers
into the update pipe (``u_hist.u_pipe.s3_data``), had 0.92 ns of slack at
122.88 MHz on the same layout, which bounds the delay from above.

We schedule the skew with the read registers' own clock gates
(``u_hist.g_read[0]`` to ``[5]``, one per bank). After the tree is built the
flow puts a delay cell between each gate's output and the subtree below it,
and checks the result by query. ``sg13g2_dlygate4sd3_1`` takes 0.58 to
0.71 ns at the slow corner and 0.27 to 0.32 ns at the fast corner for the
loads of one clock buffer. The target is a clock-tree target of its own:

* Each read register of a bank was to be clocked 0.55 to 0.80 ns after that
  bank's ``A_CLK`` at the slow corner, measured without the OCV derates.
  With the derates on the unshared 1.7 ns of tree, the path reaches zero
  slack near 0.42 ns, so the lower bound left about 0.12 ns for the spread
  within a bank and the gap between the flow's timing and sign-off's. The
  upper bound kept about 0.1 ns of the next stage's 0.92 ns. The window
  that the layout is held to now is derived below.
* ``make check-clock-targets`` measures it on the built tree and on the
  routed block from the clock arrivals of every ``A_CLK`` and every
  ``g_read`` register at both corners (Scheduled skew, below). The read
  registers are left out of the skew of ``clk``.
* The flow measured the skew after the delay cells were placed, and added a
  buffer behind the delay cell of a bank that was still under 0.55 ns.

The layout at 122.88 MHz with this skew met sign-off with +0.20 ns, but the
tree ended at +0.16 ns and global route at +0.19 ns, under their margins of
0.407 and 0.244 ns (runs/speed-grade.rst, Stage margins). The bank read and
the next stage into ``u_hist.u_pipe.s3_data`` share the time that the skew
moves, so the flow gives the loop more of it from the other end: each bank's
``A_CLK``, and the overlap buffer's, leaves its leaf buffer for the net that
fed it, and a leaf buffer left with no load is taken out. Where the pin's
slew at slow is then over the tree's aim of 0.12 ns, a clone of that net's
driver beside the driver takes the pin alone, so that the pin keeps its
level. In release 2.0 two banks' pins had shared one net at 0.21 ns. The
stage sizes up or clones any leaf driver over the aim and stops if a
register, clock gate or macro clock pin is still over it. The read then
starts 0.13 to 0.27 ns before ``B_CLK``. The read inputs of the
banks had 3.16 ns of setup slack or more before the move and 3.13 ns after
it (the overlap buffer's 6.41 ns), and gain hold; the macros' Liberty has no check between ``A_CLK`` and ``B_CLK``.
The read registers' delay cell stays, and up to four trim buffers follow it
while a bank's read keeps less than the tree's margin and 0.05 ns at the
slow corner; the repair after them takes the next stage back to the margin.
The datasheet of the macros gives the two ports no conflict handling. The
histogram reads and writes one word on one edge only for two updates three
cycles apart, where the merge forwards the older result and drops the read
(update loop, above), and the overlap buffer never does; the schedule keeps
each access on the edge it had. Every case of the testbench, run on a model
of the two-port macros that reads X on such an access, gives the outputs of
the kit's model, and the merge without its forward fails every case
(``make collision-tests``, runs/collision.rst).

The windows of the clock-tree target (Clock tree targets, Scheduled skew)
follow from the release layout's figures at slow, with sign-off's
parasitics:

* Bank reads, 0.80 to 1.15 ns after ``A_CLK``. The reads had +0.49 to
  +0.58 ns at 0.93 to 1.03 ns, so zero slack lies near 0.45 ns. The lower
  bound is the one at which the read keeps the tree's margin and 0.05 ns in
  the flow's timing, where the trims stop. The next stage had +0.80 ns at
  1.03 ns, so the upper bound keeps about 0.68 ns there. At fast the reads
  have over 5 ns of setup and 2.1 ns of hold from the macro, and the window
  (up to 0.70 ns) only bounds the tree; what binds at fast is hold at each
  bank's first scan input (0.072 ns), which sign-off times.
* ``A_CLK`` pins, 0 to 0.45 ns before the mean arrival at slow and 0 to
  0.25 ns at fast. The read inputs keep 3.1 ns of setup at the lower bound.
  The overlap buffer's pin may come up to 50 ps after the mean at fast. At
  that corner the advance serves nothing, since the read has over 5 ns of
  setup, and in release 2.1 the tree's estimate put the pin 12 ps after the
  mean where routing put it 28 ps before (the tree stage's clock-net slew
  repair moves the mean at fast). Hold at its read inputs is sign-off's.
* Port flops, 0 to 0.45 ns after the mean arrival at both corners. Sign-off
  allows 0.5 ns to a register on a port path, counted from its own mean,
  which the check's mean (the other ``clk`` registers, macros included)
  missed by 30 ps at slow on the release layout; the window leaves 50 ps
  for that. The outputs keep about 0.28 ns at slow at the upper bound.

On the release layout the read registers are clocked 0.90 to 1.03 ns after
their bank's ``A_CLK`` at slow and 0.39 to 0.46 ns at fast.

Hold is checked with it. The read registers take data from the SRAM's
output, with 2.5 ns of hold at the fast corner, so 0.3 ns of later capture
leaves those paths far from a miss. Their scan inputs are another matter.
Chains stitched by location alone weave in and out of a bank's registers,
and in release 1.3 34 of them took their scan input from outside the bank.
Each such input loses the skew in hold, about 0.6 to 0.8 ns at the slow corner
and 0.25 to 0.33 ns at the fast one on the release layout, in both modes, since sign-off times the
scan pins in ``func`` too. The stitch therefore takes each bank's 32 read
registers as one run, so that one scan input a bank enters the late clock,
and the flow's hold repair pads those six at every corner it times. No
chain starts or ends on a read register, because the register at a chain's
end is on a port path and must stay within 500 ps of the mean arrival. The
registers' outputs launch later, which only helps hold into the update
pipe. The skew only moves clock edges, so the 102.4 MHz grade keeps its
slack less the 0.6 ns taken from the update pipe's first stage, which has
2.5 ns there.

Scheduled skew needs the flow's clock arrivals to agree with sign-off's. In
release 1.3 the post-route stage read the fast corner's clock trunk at
about half of sign-off's delay, and hold at the input ports 27 ps better
than sign-off did. The cause was the constraints' reference register: each
stage after the tree picked the register nearest the mean clock arrival
while it read the constraints, before it had estimated or extracted any
wire, where the fast corner's mean arrival read 0.49 ns against 0.79 ns on
extracted wires, and the pick landed 14 ps from the mean that it had on
wires. Each stage now gives the timer its wires before it reads the
constraints, so the pick lands within 7 ps of the mean and the clock
arrivals that the port budgets count from are those of the wired tree
(runs/layout.rst, Port reference pick).

Read clock group
~~~~~~~~~~~~~~~~

The placement stage misses its own margin of 0.651 ns on both products
(+0.546 ns on the release 2.0 block and +0.536 ns on the derivative, release
2.1). Placement times the bank read from ``A_CLK`` to the window's early
edge, ``A_CLK`` + 0.80 ns, so the read keeps only what the macro's
clock-to-output leaves after that edge, whatever the advance. The next
stage, into ``u_hist.u_pipe.s3``, is timed from the late edge of 1.15 ns.
Below the bank read comes the overlap buffer's read into
``u_ingest.point_data`` (+0.594 and +0.590 ns), with its ``A_CLK`` 0.17 ns
before the mean, the one-level move of release 2.1.

The fix has two parts. Placement times the read registers from
``A_CLK`` + 0.95 ns, the edge that the tree stage then holds with its trims,
and every read port's ``A_CLK`` moves further ahead as one sink group, which
pays for the overlap buffer's read and gives the next stage the time that
the later early edge would take from it. The six banks' and the overlap
buffer's ``A_CLK`` pins get a latency target of 0.30 ns before the mean
arrival at slow, within 0.05 ns, in place of the one-level move and the
driver clones of release 2.1. The tree stage builds their branch after the
register tree. Each pin gets a driver of its own, a copy of its leaf's
driver halfway to the pin. While the pin is late, that driver grows, and
once it is the largest it takes its input one level further up the tree
and starts again from the smallest size. While the pin is early, the
driver shrinks, and once it is the smallest a buffer goes ahead of the
pin. The trims and the slew repairs after them move the mean and can split
a pin's tree, so the group is placed again after them, with the slew
repairs after each change, until no pin moves.
The stage stops if a pin is still outside the tolerance. Placement and
repair time ``A_CLK`` at -0.30 ns and the read
registers at ``A_CLK`` + 0.95 ns early and + 1.15 ns late. The clock-target
windows stay as they are (``A_CLK`` 0 to 0.45 ns before the mean at slow
and 0 to 0.25 ns at fast, read registers 0.80 to 1.15 ns after ``A_CLK``).

The size of the advance follows from its bounds, taken at 122.88 MHz on the
release 2.1 layouts from timing probes of the repair stage's database and
of the signed-off DEFs with sign-off's parasitics. Arrivals are without the
derates, as the clock-target check measures them.

* Lower bound, the overlap buffer's read: 0.594 + (a - 0.17) ns must reach
  0.651 ns, so a is at least 0.23 ns, and a group built at a - 0.05 ns must
  still reach it, so a is at least 0.28 ns.
* Upper bound, the window: routing moved ``A_CLK`` up to 70 ps earlier
  against the mean in release 2.1 (block bank 2, -0.152 to -0.222 ns), so a
  group built at a + 0.05 ns must stay inside 0.45 ns less 0.07 ns, and a is
  at most 0.33 ns.
* Input-side setup at slow. The read inputs (``A_ADDR``, ``A_MEN``,
  ``A_REN``) had 3.126 ns at worst on the block and 2.661 ns on the
  derivative (bank 2 on both), the overlap buffer 6.29 ns. An advance costs
  them one for one, and bank 2 sat 0.22 ns (block) and 0.33 ns
  (derivative) before the mean, so every read input keeps over 2.9 ns.
* Hold at the macros' inputs at fast. The read inputs had 0.105 ns at worst
  on the block and 0.083 ns on the derivative (bank 1 ``A_ADDR``), the
  overlap buffer 0.091 ns (``A_REN``). An earlier ``A_CLK`` is an earlier
  capture edge for them, so hold only gains. Hold does get worse at two
  other ends. The balance below may delay a bank's early ``B_CLK`` leaf,
  which takes hold from its write inputs (0.116 ns at worst at fast on the
  block's bank 4). The read registers sit 0.65 to 0.85 ns after the mean
  at slow, against 0.52 to 0.69 ns on the 2.1 routed block, which takes up
  to about 0.07 ns at fast from each bank's first scan input (0.115 to
  0.208 ns in ``func``, 0.072 ns in ``shift``). The hold repairs pad both,
  and sign-off's hold at those ends is the check.
* Separation of a write and the next unforwarded read. A write lands on
  ``B_CLK`` at the end of U3. An update or sweep issued three cycles after
  another of the same word reads on that edge and takes the merge's forward
  (update loop), so the first read of that word that goes to the SRAM
  comes one edge after the write, on ``A_CLK``. The overlap buffer's read of
  a point waits for its sample's write (overlap buffer and frame order),
  so at worst it is the same case. That read starts T less the offset of
  ``A_CLK`` before ``B_CLK`` after the write. The datasheet of
  RM_IHPSG13_2P_1024x32_c2_bm_bist says only that the two ports work
  independently with no conflict handling, and its Liberty has no check
  between ``A_CLK`` and ``B_CLK`` and no minimum period, only a pulse width
  of 0.4 ns. We take the macro's own read access as the time that a write
  needs before the other port may read its word. The arc runs from 7.298
  to 7.714 ns over the slow table. At the loads and slews of the layout it
  is 7.452 to 7.459 ns, which leaves 0.68 ns for ``A_CLK`` ahead of
  ``B_CLK`` of the same macro at 8.138 ns (5.3 ns at fast). The derate is
  left out, because both edges belong to one macro on one die and the
  clock arrivals are taken without it too. The tree stage therefore reads
  each macro's own arc from the timer and stops where ``B_CLK`` - ``A_CLK``
  exceeds the period less that arc and 0.05 ns. In release 2.1 the offset
  was 0.22 to 0.29 ns on the block and 0.14 to 0.19 ns on the derivative.
  With the group at 0.35 ns and bank 2's ``B_CLK`` the latest sink (0.135 ns
  after the mean on the block's tree) it reaches about 0.49 ns.

We take a = 0.30 ns. The probe of the repair stage's database with these
latencies (release 2.1 placement, before any new placement or repair)
gives:

=================================  =================  =================
Path at placement (ns)             Block, 2.1 / plan  Derivative
=================================  =================  =================
bank read                          0.546 / 0.696      0.536 / 0.686
overlap buffer read                0.594 / 0.724      0.590 / 0.720
next stage, into ``u_pipe.s3``     0.930 / 1.060      0.953 / 1.083
bank read inputs                   3.381 / 3.251      3.362 / 3.232
=================================  =================  =================

Readout ready
~~~~~~~~~~~~~

``rd_ready`` has 1.54 ns inside the block at 122.88 MHz. Today it selects
whether the 34 port flops load: through the input buffer, the load select,
a fan-out tree to 34 flops and each flop's load mux, 1.44 ns from the port
to the flops' data pins on the release 1.3 layout. With the setup of
0.34 ns and the port flops clocked 0.17 ns before the reference register
that the budget counts from, it misses by 0.40 ns.

The port flops move to a clock gate of their own. Its enable is the load
select (``rd_ready`` or not ``rd_valid``) and the control gate's enable
(``active``, ``rdo_start`` or reset), so the flops still hold between
readouts and take their reset values. The port then drives one gate's
enable through its input buffer and about two gates. The gate's own setup
is 0.21 to 0.32 ns at the slow corner, and its clock pin sits about 0.6 ns
ahead of the flops, as the control gate's does today, which leaves about
+0.05 ns by the release 1.3 arrivals. The flops load under exactly the same
condition in the same cycle, so every rule of the interface specification
(Readout stream) holds cycle for cycle, and the readout unit bench and the
testbench runs stay as they are. ``loaded`` and ``rdo_done`` still take
``rd_ready`` through one gate each. The margin is small, so the registered
ready below stays the fallback if the layout does not keep it.

On the first layouts the gate met sign-off but read +0.20 ns at the tree,
under its margin, with its clock pin 0.71 ns ahead of the reference
register, while the readout outputs kept about 0.5 ns. The two share that
time: a later gate clock delays the port flops behind it by the same amount.
Placement therefore puts each of the 34 port flops at its output's port
buffer, which took the outputs' max-capacitance buffer out of their path,
and the gates that ``rd_ready`` reaches, with the port gate, ``loaded`` and
``rdo_done``, at the ``rd_ready`` port buffer. Their other inputs come from
the port flops beside them or from control registers with whole cycles to
spare. Left to itself, the placer had set that cone beside the readout
control, 750 um from the port.

Where the tree taps the gate varies from one layout to the next, so the
tree stage balances the gate's clock. It puts ``sg13g2_dlygate4sd1_1`` and
``sg13g2_buf_1`` in front of the gate's clock pin (0.32 ns at slow). While
``rd_ready`` into the gate then has 0.10 ns less slack than the outputs,
and the port flops sit more than 0.10 ns inside their window's late edge
(0.45 ns after the mean), it adds another ``sg13g2_buf_1``, up to four. The
port flops are a scheduled group, within the 0.5 ns that sign-off allows a
register on a port path.

A registered ready with a skid buffer was weighed and not taken. It adds a
33-bit skid register and a select in front of ``rd_data``, whose outputs
have only 0.54 ns of slack left at 122.88 MHz.

Spare cells at 122.88 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~

The 250 um rule came from the worst slack of 1.13 ns at 102.4 MHz. At
122.88 MHz the worst slack is near zero, so that rule gives no distance
for the block as a whole. We apply the same arithmetic to each register
instead. A one-gate fix on a path into a register with setup slack *s* at
122.88 MHz holds if the group is within (*s* - 0.3 ns) / 2.8 ps of it. The
groups stay where they are, one for each 200 um square with registers, so
every register is within 250 um of a complete group, and a fix there keeps
timing at both grades wherever *s* is at least 1.0 ns. A register with less
slack can take a fix through a nearer group if *s* is over 0.3 ns. Under
0.3 ns (the read registers, the readout port gate and the paths near them)
a metal fix in the path cannot keep 122.88 MHz. Such a fix would make a
derived layout for the 102.4 MHz chip, where the register has 1.58 ns more,
signed off at that grade alone. ``make check-spares`` lists, from the
post-route stage's endpoints at 122.88 MHz, the registers under 1.0 ns and
under 0.3 ns and the distance that each has to its nearest group.

Power, drop and size
~~~~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock. Release 1.3 drew 54.46 mW by the
sign-off check and 66.17 mW with the SRAM selects priced as wired, so at
122.88 MHz we expect about 65 mW and 79 mW, within the 84 mW goal. These
are estimates. Both grades' figures are measured on the new layout, each
from a workload run of the bench at that grade's period. The IR drop is taken at the grade's
power, about 0.09% of the supply against the block's 1% share. The
changes add six delay cells, one clock gate and some hold buffers, so the
placed cells stay near release 1.3's 36,874, within 38,000 at both grades.

Derivative for the 61.44 Msps chip
----------------------------------

A second product takes the block from the same RTL and synthesized netlist
as release 2.0 and closes it at 122.88 MHz alone, in a chip slot whose die
is at most 2,300 um wide and 1,840 um tall (die area 4,150,000 to
4,232,000 um2). Pin sides, layers, the IR limit and every figure of the
122.88 MHz grade stay as they are (Speed grade of 122.88 MHz). The floorplan
script derives the outline from the die limit (``DIE_MAX``):

=======================  ========================  ========================
Figure                   Release 2.0               Slot
=======================  ========================  ========================
core (um)                2,765.76 x 1,844.64       2,279.52 x 1,814.40
sites, rows              5,762, 488                4,749, 480
die (um)                 2,785.92 x 1,867.32       2,299.68 x 1,837.08
die area (um2)           5,202,204                 4,224,696
bank columns (x, core)   549.12, 1,314.72,         0, 828.48, 1,593.60
                         2,079.84
gaps between columns     80.11, 79.63 um           142.99, 79.63 um
=======================  ========================  ========================

Positions below are core coordinates in um, with the core at die (10.08,
11.34). Figures marked (est.) are estimates. The others are measured on the
release 2.0 layout (final DEF and database, sign-off folders, stage logs)
or follow from the kit's LEF and Liberty by the formula given.

Utilization and rows
~~~~~~~~~~~~~~~~~~~~

With release 2.0's placed cell area of 630,740 um2 and 1,978,676 um2 of
macros (LEF sizes), the slot's 4,135,961 um2 of core is filled to 63.1%,
against 51.2% in release 2.0 (52.0% with the 672,780 um2 that
``PLACED_CELL_AREA`` sizes from, 64.1% in the slot). The rows left outside
the macros and their halos were counted site by site on both outlines:

=================================  ===============  ================
Rows free for standard cells       Release 2.0      Slot
=================================  ===============  ================
whole core (um2)                   2,289,580        1,577,882
cell density in the free rows      27.5%            40.0%
band east of the FFT stack (um2)   1,922,408        1,396,859
FFT channels 1 and 2 (um2)         49,796, 44,542   34,220, 38,311
rows west of bank 0 (um2)          217,329          none
rows in the west bank gaps (um2)   none             47,646
=================================  ===============  ================

Release 2.0's count leaves out the closed north-west pocket. The slot has
no rows west of the banks, where release 2.0 placed FFT stage 9 and most of
the window (23,262 um2 of cells), so these move east of ``u_dly256``'s halo.

Macro arrangement
~~~~~~~~~~~~~~~~~

The data flow keeps the release 2.0 order, from the samples at ``u_ovl``
through the FFT stack at the west core edge to the histogram, masks and
readout in the band. The band is 1,814.40 - 2 x 385.37 = 1,043.66 um high.
With the west column flush with the core edge, ``u_dly256`` and its halo
cover bank 0's whole pin edge (x 0 to 742.83 against 0 to 685.49), and
``u_ovl`` covers bank 3's (to 725.49). With 40 um halos on every edge only
the two halos lie between each bank and the stack, with no row. In release
2.0 only the west 194 um of bank 0 and 176 um of bank 3 were covered, and
even that shows in their reads (Wire lengths, below).

We therefore change the halos, for both products. Every pin edge and every
side keeps 40 um (``MACRO_HALO``), while the FFT macros' pinless edges (the
south edges of ``u_dly256`` and ``u_dly64``, the north edges of
``u_dly128`` and ``u_ovl``) take 10 um (``MACRO_HALO_PINLESS``). The
floorplan script cuts rows with the smaller halo above and below every
macro and puts a placement blockage over the 40 um in front of each pin
edge. The rows in front of a pin edge are cut over the full 40 um, so no
rail or via stack stands before the pins. Each bank row keeps a strip of at
least 10 rows at its pins where the stack covers it, and the two channels
between the stack's pin edges share the rest equally on rows. The stack
then needs 558.07 um of macros, 2 x (40 + 37.8 + 10) um of strips, 2 x 10
um between ``u_dly128`` and ``u_dly64`` and two channels of at least 2 x 40
um + 10 rows = 117.8 um, or 989.27 um of the band. As placed by the script
(core y of the lower edges):

==============================  ======================  ======================
Stack                           Release 2.0 block       Slot
                                (new halos)
==============================  ======================  ======================
``u_dly256``, ``u_dly128``      476.28, 771.12          476.28, 756.00
``u_dly64``, ``u_ovl``          854.28, 1,149.12        839.16, 1,118.88
strip at bank 0's pins          40.91 um                40.91 um
strip at bank 3's pins          40.38 um                40.38 um
channel 1, channel 2            157.87, 157.87 um       142.76, 142.72 um
``u_dly128`` to ``u_dly64``     18.80 um                18.80 um
==============================  ======================  ======================

``u_dly128`` and ``u_dly64`` stand 18.80 um apart after the snap to rows,
so their 10 um halos overlap by 1.2 um, which costs no row. Release 2.0
had its FFT macros at die y 756.00, 903.42 and 1,168.02 (``u_dly128``,
``u_dly64``, ``u_ovl``), channels of 138.97 and 127.63 um and no strip,
with ``u_dly256`` 83.35 um above bank 0. The halo change is in the shared
floorplan script, so the release 2.0 block is laid out again on the new
floorplan and signed off again at both grades. Banks 0 and 3 now keep their read
registers and ties at their pins, and both channels have more rows than in
release 2.0. We did not check whether the kit asks for more than 10 um
beside an SRAM's pinless edge, so the first layout of each product must
show that detailed routing and the DRC deck stay clean there.

Channels, pins and density
~~~~~~~~~~~~~~~~~~~~~~~~~~

Nets were counted where a routed segment of the release 2.0 DEF crosses a
cut line through each channel or gap. Tracks are those of the cut on the
layers that cross it (Metal3 and Metal5 at 0.42 um for an east-west flow,
Metal2 and Metal4 at 0.48 um for a north-south flow), less the global-route
adjustments of ``flow/config.mk`` and the Metal5 supply straps:

===============================================  ===========  ==========  ===============  ======
Cut                                              Nets (2.0)   Tracks 2.0  Nets, slot       Tracks
                                                                          (est.)           slot
===============================================  ===========  ==========  ===============  ======
east bank gaps, south and north (79.63 um)       2, 0         241         2, 0             241
rows west of bank 0 into the band (509 um)       206          1,538       none
west bank gap, south (142.99 um)                 none                     about 50         432
bank 0 strip's exit, at x 742.83                 145          313         85 to 120        330
``u_ovl`` to bank 3, at x 725.49                 30           311         85 to 120        330
FFT channel 1 at x 824.48                        140          522         140              451
FFT channel 2 at x 824.48                        16           479         16               451
80 um strip at the bank pin edges (per cut)      58 to 75     300         58 to 75         300
===============================================  ===========  ==========  ===============  ======

Each bank has 122 pins on signal nets and 258 on its 40 tie nets. Without
the strips, all 162 nets of bank 0 and of bank 3 would leave along the gap
to its east end, with their ties up to 700 um from the pins, far beyond
``TIE_GROUP_SPAN``. With them, the ties and read registers stand at the
pins, and the strip's exit, 90.91 um tall in the slot, carries the 32 read
data, the address, enable and write buses, about 85 to 120 nets against
about 330 tracks after the global-route adjustments and the straps (est.).
The west gap carries the 42
south pins, the clock trunks and any ring logic placed in its 63 um of
rows. The buses along the bank edges keep their counts, since the bank row
is as long as before.

==============================  ==========  ============  =========  ==========
Pins                            Pins        Region 2.0    Slot       Per um
==============================  ==========  ============  =========  ==========
west, in channel 2              25          77.9 um       102.8 um   0.24
east, at mid-height             36          108 um        108 um     0.33
south, in the west bank gap     42          429 um        123 um     0.34
==============================  ==========  ============  =========  ==========

In the slot the west pins keep 20 um from the macros (``PIN_CLEARANCE``),
against the 40 um halo of release 2.0, and the south pins half that. The
east pins stay at mid-height, about y 868.

The densest 100 um squares of release 2.0 fill 74% to 77% of their rows,
in the FFT east of the stack (x 1,000 to 1,100, y 900 to 1,100) and in the
configuration transfer and ring node (x 1,300 to 1,700, y 500 to 700).
FFT channel 1 fills 72%. In the slot the band loses 27% of its rows and
gains the south-west cells, so it averages about 40% against 27%, and 55%
of its squares reach the placement density of 0.62 against 36% (est.). We
expect congestion first in the FFT logic east of the stack and at the east
end of the bank 0 gap, where stage 9, the window and bank 0 meet, and the
global-route adjustments to hold.

Wire lengths
~~~~~~~~~~~~

Release 2.0 figures are routed lengths of the named nets, or Manhattan
distances between register centroids. For the slot, band logic is mapped
into the narrower band (x scaled by 0.750 east of x 824.48, y by 0.972),
logic at the stack keeps its place against its macro, the bank read
registers move with their bank, and the south-west logic moves east of
``u_dly256``'s halo. The slot figures are therefore estimates.

===============================================  ===================  ==================
Path                                             Release 2.0 (um)     Slot (um, est.)
===============================================  ===================  ==================
``A_DOUT`` to read register, banks 1, 2, 4, 5    mean 46, max 56      unchanged
``A_DOUT`` to read register, banks 0 and 3       max 172 and 219      about 50
farthest read registers to ``s3_data``           1,642 (1,246 at      1,922 (1,262 at
                                                 the best point)      the best point)
FFT output through window and magnitude to U0    1,712                1,154
farthest read registers to ``rdo_rdata``         1,567                1,829
``rdo_rdata`` to the port flops and east pins    834                  629
===============================================  ===================  ==================

The band is 486 um narrower, so the FFT's path to the histogram and the
readout's path to its pins shorten. The bank row does not: three banks and
their gaps take 2,279 um, against 2,216 um in release 2.0, with bank 0
moved 549 um west and the rest 486 um. Paths from a bank to the merge or to
the readout therefore grow by up to a fifth (est.). Without the strips the
reads of banks 0 and 3 would have grown to 706 um, which at
1.92 ps/fF on ``A_DOUT`` (1024x32 slow Liberty) and 0.173 fF/um, with the
wire's own delay, adds about 0.3 ns (est.).

Clock tree
~~~~~~~~~~

The ``clk`` pin moves from x 468.96 on the south edge into the west bank
gap's pin region (x 695.49 to 818.48), about x 736 (est.). The tree of
release 2.0 is balanced. Its routed
arrivals at slow (1.661 to 1.901 ns, mean 1.803 ns, from a timing query on
the final database with its SPEF) rise by only 0.011 ps per um of distance
from the pin (r = 0.13).

====================================  ================  ================
Distance from the ``clk`` pin (um)    Release 2.0       Slot (est.)
====================================  ================  ================
all sinks, mean and farthest          1,718, 3,151      1,372, 2,396
bank 5 read registers                 3,365             2,669
readout port flops                    3,140             2,372
sample registers                      1,465             1,702
====================================  ================  ================

The levels of the tree set its delay, so we expect the same insertion
delay, 1.65 to 1.90 ns at slow (est.). The scheduled-skew windows follow
from the new wires:

* The read of every bank stays local, so its window keeps 0.80 ns as the
  earliest point. The next stage, from the read registers to the merge,
  kept about 0.68 ns at the top of the window (1.15 ns) in release 2.0, and
  its wire grows by up to a fifth in the slot. We keep 0.80 to 1.15 ns and
  read each bank's stage after the tree (the tree stage's scheduled-skew
  lines, ``make check-clock-targets`` and sign-off timing), and narrow
  ``SKEW_MAX`` if that stage misses.
* The ``A_CLK`` and port windows rest on slack and sign-off's port bound,
  not on wire, and stay.
* Banks 0 and 3 keep the same window, since their strips hold the read
  registers at the pins. Without them, the 0.3 ns longer read would have
  moved their window to about 1.10 to 1.45 ns, with a ``SKEW_MIN`` and
  ``SKEW_MAX`` for each bank.

Power grid
~~~~~~~~~~

The grid keeps the settings of ``flow/config.mk``. Placed from the core
origin, it gives the slot these TopMetal1 pins (die x of the strap
centres):

=====================  ==================================  ==================================
Straps                 Release 2.0                         Slot
=====================  ==================================  ==================================
``VSS``, 75.6 um       37, 28.98 to 2,750.58               30, 28.98 to 2,221.38
``VDD``, 75.6 um       36, 66.78 to 2,712.78               30, 66.78 to 2,259.18
edge straps            ``VDD`` at 12.28 and 2,773.64       ``VDD`` at 12.28, ``VSS`` at 2,287.40
total                  75                                  62
Metal5 straps          21                                  20
=====================  ==================================  ==================================

The slot's ``VSS`` rails end 68.22 um east of their last strap, over the
37.8 um limit, so the east edge strap is a ``VSS`` strap. The straps run
from y 11.12 to about 1,826.0.

Release 2.0 dropped 0.138% at 65.23 mW over the pins, worst on ``VSS`` in
FFT channel 1 (x 265, y 650) among dense cells. At a fixed grid the drop
scales with current, so 84 mW alone gives 0.178% over the pins. The slot
carries it on 62 TopMetal1 straps instead of 75, about 1.21 times the
current a strap, over rows filled to 40% instead of 27.5%, so we expect
0.25 to 0.3% (est.), well inside the 3% limit.

Spare cells
~~~~~~~~~~~

The grid rule stays, one group for each 200 um square with registers.
Applied to release 2.0's 5,187 registers it gives 64 groups and 222.8 um,
next to the 64 groups and 222.2 um of ``make check-spares``. Applied to the
same registers moved into the slot:

=================================  ===============  ================
Figure                             Release 2.0      Slot (est.)
=================================  ===============  ================
grid squares                       14 x 10          12 x 10
groups                             64               44
spare and tie cells                1,024            704
worst register-to-group distance   222.2 um         240 um
=================================  ===============  ================

The placed cells fall to about 36,261 (est.). At 122.88 MHz a group
within 240 um serves a one-gate fix wherever *s* is at least
0.3 ns + 240 x 2.8 ps = 0.97 ns, as in release 2.0. Only 10 um are left
under 250 um, so the first placement of the slot must measure the reach.

Test structure and clock gating
-------------------------------

Every flop is a scan flop. The chains are stitched after the first global
placement, eight on ``clk`` and one on ``ring_clk``. No chain crosses
domains, and none ends on a synchronizer's first stage. The ring chain is
about 540 flops, set by the two images and the configuration holding
register, and the eight core chains are balanced among themselves. Shift
runs at 40 ns in both domains.

In ``scan_mode`` the SRAMs' memory enables are held low, so shifting
cannot write a memory. The SRAMs' built-in test inputs are tied inactive and their
``*_DLY`` pins tied high.

Clock gates are ``sg13g2_slgcp_1`` behind ``psm_clock_gate``, with the test
enable on ``scan_en``. There are 90, 66 of them in the FFT. Each gate sits on
an enable that its flops already loaded under, so the flops behind it have
no enable mux.

=====================================  ========  ======  =======================================
Gate                                   Clock     Flops   Enable
=====================================  ========  ======  =======================================
``u_fft``, input and stage gates (10)  clk       FFT     a point is taken
``u_fft``, word gates of stages 4 to   clk       1,456   a point is taken and the pointer is on
6 (56), behind their stage gates                         the word
``u_hist.g_read[0]`` to ``[5]``        clk       192     a read of that bank in the cycle before
``u_cfg_cdc``, four transfer gates     both      532     load of the holding register, capture
``u_readout.u_gate_buffer``            clk       264     ``rdo_rvalid``
``u_readout.u_gate_control``           clk       24      ``active`` or ``rdo_start``
``u_readout.u_gate_port``              clk       34      ``rd_ready`` or not ``rd_valid``, and
                                                         the control gate's enable
``u_hist.u_pipe.u_gate_readout``       clk       32      a readout read
``u_hist.u_pipe.u_gate_lane``          clk       167     a sweep request or a valid sweep stage
``u_masks.g_count[0]`` to ``[3]``      clk       40      an update that the mask counts, or the
                                                         first update of a spectrum
``u_ingest.u_gate_sample``             clk       24      ``smp_valid``
``u_ingest.u_gate_write``              clk       33      an overlap buffer write
``u_hist.u_sweep.u_gate_timer``        clk       16      counting, or ``SWEEP`` = 0
``u_hist.u_sweep.u_gate_position``     clk       13      a sweep taken
``u_ring_node.u_gate_image``           ring_clk  210     last byte of a write frame
=====================================  ========  ======  =======================================

Where the flops behind a gate have an asynchronous reset, the gate also
opens while that reset is asserted, so that they take their reset values
from any start state. The sweep lane of the histogram pipe holds its keys
and data when no sweep operation is in it, and every use of them is
qualified by its stage's valid bit. Between readouts ``rd_data`` holds a
word of the previous snapshot, word 6136, which the readout buffer's slot 0
keeps (0 after a reset). The readout unit bench checks only that it holds.

The histogram banks and the overlap buffer drive ``A_REN`` and ``B_WEN``
from their port enables, held low in ``scan_mode`` as the memory enables
are, because the macro's Liberty charges an idle port's clock edge while
its select is high. The FFT's memories are enabled on every edge of their
stage's gated clock, and the single-port wrapper is unchanged.

RTL freeze
----------

The RTL was frozen at commit ``d90a905``, with ``FFT_WIDTH`` = 13, the
width that comes nearest 32,000 placed cells (runs/synthesis.rst has the
counts at 13, 14 and 15). From there an RTL change needs a reason from a
report, a review or a failing test, named in its commit. One change has
been made since: ``7a58630`` makes ``REF`` signed (review row 16), and the
frozen RTL is now that commit. The outline stays as it was fixed at the
first freeze.

Release 1.2 changes the RTL for power, for the reasons that runs/power.rst
gives and design review rows 19 to 25 record: register-file delay lines in
FFT stages 4 to 6, table twiddles, rotators without a half-product register,
thirteen clock gates on existing enables and SRAM selects on the port
enables. The function at the ports is unchanged. The FFT's latency falls by
four cycles, which no port budget or bench run depends on.

=====================================  ==========================================
Figure at freeze                       Value
=====================================  ==========================================
synthesized cells                      30,248 (29,231 logic cells)
placed cells (no fill)                 38,254 (sign-off run full5)
placed cell area                       0.676 mm2 (outline sized from 0.673)
core at 52% and width 1.5 x height     2,765.76 x 1,844.64 um
die                                    2,785.92 x 1,867.32 um
=====================================  ==========================================

Verification
------------

The testbench is written from the interface specification by someone other
than the RTL's author and checks against the reference model. It has twelve
runs. The last column gives the rows of the design review that each run
covers.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Run
     - Stimulus and checks
     - Covers
   * - ``workload``
     - Regular strobe, noise and tones, one mask armed late. Counts match
       the model, ``SPECTRA`` advances, and the run prints the cycles per
       spectrum (at most 512) and gives the activity for power.
     - 5, throughput
   * - ``clear_mid``
     - Clears in mid-traffic with a mask armed, a mask crossing between a
       clear command and its boundary, a clear during a stalled readout and
       updates of a word cleared just before. Checks the counts,
       ``DROPPED``, no trigger in the window and a whole snapshot.
     - 1, 9, 15
   * - ``reset_core``
     - ``rst_n`` alone for 8 ring cycles in each ``clk`` cycle of both
       transfers, with masks set and a readout running, and a sample in
       the first cycle after the reset. Checks the ports, the cut readout,
       ``CMD_DONE`` against ``CMD`` and the first spectrum.
     - 2, 3, 13
   * - ``reset_ring``
     - ``ring_rst_n`` alone in each ``ring_clk`` cycle of both transfers
       and each byte of frames for this node and another, with non-zero
       command counters, and a ``CMD`` write in the first frame after the
       reset. Checks that no command runs because of the reset, that the
       other node's frame passes whole and that the first write runs.
     - 2, 10, 13, 14
   * - ``reset_both``
     - Both resets at the minimum length, overlapping in both orders, from
       a random start state.
     - 2
   * - ``stalls_rearm``
     - Long ``rd_ready`` stalls, a rearm, a readout command and a second
       mask crossing during the readout. Checks 6144 words and one
       ``rd_last``, no second trigger and the return to live.
     - 4, 11
   * - ``strobe_window``
     - An irregular strobe within 15 samples of nominal, then beyond it.
       Checks exact spectra, then the overrun flag and its ack.
     - 6
   * - ``ring_b2b``
     - Frames with no idle byte, two commands in consecutive frames,
       several commands in one image, a write and a read of one register in
       consecutive frames, reads of changing status and frames for other
       nodes.
     - 7, 12
   * - ``same_word``
     - Updates of one word at spacings 1 to 4 with the sweeper on the same
       words, and after gaps in the stream.
     - 8, 15
   * - ``mask_edges``
     - Masks at their bin and row limits, thresholds 0 and 1023, two masks
       crossing on one update, ack with a trigger in the same cycle.
     - masks
   * - ``saturate_decay``
     - Counts driven to 255, each decay shift from 0 to 7, several sweep
       intervals.
     - saturation, decay
   * - ``first_frame``
     - From reset, the first counted spectrum is frame 0 with bin 0 in
       place.
     - 3

Besides the testbench:

* a four-state simulation from reset in which no control output is unknown,
* a scan shift simulation through all nine chains,
* the testbench on the synthesized and routed netlists from random start
  states, and the equivalence check of each netlist against the RTL,
* the models of the transfer handshake and of the update loop, described in
  the protocol model section below,
* unit benches, among them the sample scheduler under strobes within
  15 samples of a fixed grid, late then early and in a random walk
  (``ingest``), and commands written in each ring cycle of a core reset and
  just before it, with status reads after ring resets of 130 to 400 cycles
  (``crossing``), each of which fails on the RTL without its fix (design
  review rows 60 and 61).

Item 13 needs metastability to show, which simulation does not model, so
the load rule behind it is checked by reading the RTL of the transfer.

.. include:: datapath.rst

.. include:: protocol_models.rst
