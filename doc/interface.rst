Interface of the persistence spectrum monitor
=============================================

The block ``psm`` takes complex samples on ``clk``, keeps a persistence
histogram of their spectrum and streams a frozen snapshot of it on a
valid/ready port. It is configured over the chip's register ring on
``ring_clk``. This note gives what is seen at the ports and in the registers,
fully enough to verify the block from it.

Ports
-----

======================  =====  =========  ====================================================
Port                    Dir    Clock      Function
======================  =====  =========  ====================================================
``clk``                 in                core clock, 102.4 MHz, or 122.88 MHz in the faster grade
``rst_n``               in     async      core reset, active low
``ring_clk``            in                register ring clock, 25 MHz, asynchronous to ``clk``
``ring_rst_n``          in     async      ring reset, active low
``smp_valid``           in     clk        sample strobe, nominally every second cycle
``smp_i[11:0]``         in     clk        in-phase sample, two's complement
``smp_q[11:0]``         in     clk        quadrature sample, two's complement
``rd_valid``            out    clk        readout word valid
``rd_data[31:0]``       out    clk        readout word
``rd_last``             out    clk        last word of a snapshot (word 6143)
``rd_ready``            in     clk        consumer accepts the word
``trig_pulse``          out    clk        high from a mask firing until an ack
``ring_in_data[7:0]``   in     ring_clk   ring byte in
``ring_in_frame``       in     ring_clk   high on the first byte of a frame
``ring_out_data[7:0]``  out    ring_clk   ring byte out, one cycle after it came in
``ring_out_frame``      out    ring_clk   frame strobe out, one cycle after it came in
``scan_en``             in                scan shift enable
``scan_mode``           in                scan test mode, low in operation
``scan_in[8:0]``        in                scan chain inputs (0 to 7 on ``clk``, 8 on ``ring_clk``)
``scan_out[8:0]``       out               scan chain outputs
======================  =====  =========  ====================================================

The node address on the ring is the parameter ``NODE_ADDR`` of ``psm``
(default ``8'h2C``).

Readout stream
~~~~~~~~~~~~~~

A word is transferred in each ``clk`` cycle in which ``rd_valid`` and
``rd_ready`` are both high. While ``rd_valid`` is high and ``rd_ready`` is
low, ``rd_data`` and ``rd_last`` hold. A snapshot is exactly 6144 words,
word ``L`` in order 0 to 6143, and ``rd_last`` is high on word 6143 only.
Word ``L`` holds row ``r = L / 128`` and bins ``4 (L mod 128)`` to
``4 (L mod 128) + 3``; bin ``k`` is byte lane ``k mod 4``, bits
``8 (k mod 4) + 7`` down to ``8 (k mod 4)``. Each byte is an 8-bit count.

The first word is valid 13 ``clk`` cycles after the freeze (the spectrum
boundary, or the cycle after the firing update), or 9 cycles after a
readout command that arrives while frozen, whichever is later. ``rd_valid``
then stays high until the ``rd_last`` word is accepted, so while
``rd_ready`` is high a word is transferred in every cycle.

Register ring
-------------

A frame is four bytes on consecutive ``ring_clk`` cycles, with
``ring_in_frame`` high on the first byte only:

====  ===========================================================
Byte  Content
====  ===========================================================
0     node address
1     bit 7: 1 for a read, 0 for a write; bits 6 to 0: register
2     data bits 15 to 8
3     data bits 7 to 0
====  ===========================================================

Every byte and the frame strobe leave on ``ring_out_*`` one ``ring_clk``
cycle after they arrive. For a read addressed to this node, bytes 2 and 3
leave replaced by the register's value, taken as one 16-bit snapshot when
byte 1 arrives. A write addressed to this node takes effect in the ring
image when byte 3 arrives. Frames for other nodes pass unchanged. Frames may
follow each other with no idle byte.

Registers
---------

Unlisted addresses read as zero, and writes to them or to read-only
registers are ignored. Unused bits read as zero.

=======  ============  ======  ======================================================  =======
Address  Name          Access  Fields                                                  Reset
=======  ============  ======  ======================================================  =======
0x00     ``ID``        RO      identification                                          0x5053
0x01     ``REF``       RW      [11:0] reference level in 1/64 octave of power,         0
                               two's complement
0x02     ``DECAY``     RW      [2:0] decay shift ``s``                                 0
0x03     ``SWEEP``     RW      [15:0] sweep interval, one word every ``SWEEP`` + 1     0
                               ``clk`` cycles with the banks free, 0 stops it
0x04     ``CMD``       RW      write: a 1 in bit i issues command i;                   0
                               read: the ring image's 3-bit counters, command i in
                               bits [3i+2:3i]
0x05     ``CMD_DONE``  RO      the core's handled command counters, same layout        0
0x06     ``STATUS``    RO      [0] frozen, [1] readout busy, from a readout command    0
                               (one that arrives during a clear: from the boundary
                               that ends it) or a mask firing until the
                               ``rd_last`` word is accepted, [2] clearing,
                               [3] overrun, [7:4] trigger source (mask 3 to 0)
0x07     ``SPECTRA``   RO      [15:0] spectra counted, wrapping                        0
0x08     ``DROPPED``   RO      [15:0] spectra dropped by clears, wrapping              0
0x10+4n  ``BIN_LO``    RW      mask n, [8:0] first bin                                 0
0x11+4n  ``BIN_HI``    RW      mask n, [8:0] last bin                                  0
0x12+4n  ``ROWS``      RW      mask n, [5:0] first row, [13:8] last row                0
0x13+4n  ``THRESH``    RW      mask n, [9:0] threshold, [15] enable                    0
=======  ============  ======  ======================================================  =======

Commands, by bit of ``CMD``: 0 freeze, 1 readout, 2 rearm, 3 clear, 4 ack.
A write increments the ring image's counter of every command whose bit is
1. The core acts once on each change of a counter that it sees, and shows
the counters that it has handled in ``CMD_DONE``. A command counts as
handled when the core has taken it, which can be before it takes effect: a
freeze may still wait for its spectrum boundary, or a clear for the end of
a readout, as the histogram rules below say. A host should wait until
``CMD_DONE`` equals ``CMD`` before it issues the next command. Commands that
still reach the core in one image are handled in the order freeze, readout,
rearm, clear, ack, and several writes of one command that reach the core in
one image count as one.

Status and the ``CMD_DONE`` counters are copied from the core, and the ring
image's registers are copied to the core. Each copy is replaced as a whole,
continuously. A write reaches the core at most 16 ``ring_clk`` cycles
(640 ns) after its byte 3 arrives, and a read returns a value that the core
held at most 16 ``ring_clk`` cycles before its byte 1 arrived.

Histogram
---------

Each spectrum gives 512 updates, one for each bin, in bin order
1, 2, ..., 511, 0. An update of bin ``k`` at row ``r`` increments the count of
cell ``(k, r)`` by one, saturating at 255. The row is
``clamp(((lg - REF) * 2055) >> 16, 0, 47)``, where ``lg`` is the base-2
logarithm of the bin's power in 1/64 octave, as the plan defines it, ``REF``
is read as a signed number (-2048 to 2047), and a negative difference gives
row 0. A negative ``REF`` moves the rows up, so the top rows can be reached
by the largest inputs. A spectrum boundary is the cycle of the
first update of a spectrum.

The histogram is live, frozen or clearing.

* **Live.** Every update is applied, and the masks count it.
* **Decay.** While live and ``SWEEP`` is not zero, a sweeper decays one
  word every ``SWEEP`` + 1 cycles with the banks free, walking ``L`` from 0
  to 6143 and around.
  A sweep waits for a cycle in which the updates leave its bank free and
  have not touched its word for three cycles, so under a full update stream
  it falls behind a short interval (the testbench saw about one word every
  three cycles at ``SWEEP = 1``).
  Decay of a count ``c`` is ``c - ceil(c / 2^s)`` on all four bytes, so
  ``s = 0`` clears the word. The exact cycle of each decay is not specified.
  The sweeper pauses while the histogram is frozen or clearing and then
  goes on from the word where it stopped. After ``rst_n`` the walk starts at
  word 0.
* **Freeze.** A freeze command, or a readout command while live, freezes the
  histogram at the next spectrum boundary: the spectrum in progress is
  applied whole, and no update of the next is. A mask that fires freezes it
  right after the update that crossed the threshold; the rest of that
  spectrum is not applied. A freeze command while frozen changes nothing,
  except that it cancels a rearm that is waiting.
* **Readout.** A mask that fires starts a readout of the frozen histogram.
  A readout command starts one too: while live after the freeze, while
  frozen at once. A readout command during a readout is ignored. From the
  freeze until the word with ``rd_last`` is accepted, the readout owns the
  banks' read ports.
* **After the readout** the histogram stays frozen until a rearm command.
  A rearm while frozen makes the histogram live at the next spectrum
  boundary, with updates and mask counts starting together. A rearm during
  a readout takes effect after the ``rd_last`` word is accepted. A rearm
  while live does nothing, also while a freeze command waits for its
  boundary.
* **Masks.** Mask ``n`` counts the applied updates of one spectrum with
  ``BIN_LO <= k <= BIN_HI`` and ``ROWS[5:0] <= r <= ROWS[13:8]``. When its
  enable is set and its count passes its threshold (count becomes
  ``THRESH + 1``), it fires: ``trig_pulse`` rises, the
  histogram freezes and a readout starts. Masks that pass on the same update
  fire together, and ``STATUS[7:4]`` records them. While frozen or clearing,
  masks neither count nor store a crossing. Counts restart at every spectrum
  boundary.
* **Clear.** After a core reset, and on a clear command, all counts are
  zeroed. A commanded clear waits while a freeze drains or a readout runs,
  then starts at the next spectrum boundary. A clear and a freeze command
  that wait for the same boundary both act at it. A clear lasts from the
  spectrum boundary where it starts, or from a core reset, until the first
  spectrum boundary after its zeroing ends, and ``STATUS[2]`` is set for
  that time. The zeroing takes 1028 cycles from that boundary, or 1024
  cycles from the end of the reset. Updates are discarded, and masks do not count, for the whole
  clear. ``DROPPED`` counts the spectra of which any update was discarded
  so, and not those that arrive while the histogram is frozen, also during
  a clear. A clear command during a clear is ignored. Freeze and readout
  commands that arrive during a clear wait for the boundary that ends it.
  There they act after a rearm that acts at that boundary, as commands that
  arrive at it. A rearm is not held. While frozen it acts at the next
  spectrum boundary as usual, also at one inside a clear, and the histogram
  is then live but discards updates until the clear ends. A clear does not
  change whether the histogram is frozen.
* **Ack.** The ack command clears the overrun flag, the trigger source
  and ``trig_pulse``. An overrun or a trigger in the same cycle is kept.
* ``SPECTRA`` counts the spectra whose 512 updates were all applied.
* **Overrun.** A sample that arrives when its slot in the overlap buffer has
  not yet been read is dropped, and sets the sticky overrun flag. A dropped
  sample belongs to no frame, and later frames are formed from the samples
  taken after it.

Freeze, rearm, clear and a readout command while live act at spectrum
boundaries, so they wait for as long as no spectra arrive.

Requests that meet
------------------

Where two requests meet on one word, bank, register or transfer, the
outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Updates and decays of one word issued 1, 2, 3 or 4 cycles apart, in
       either order
     - Each takes effect in the order of issue, on the value that the one
       before it left, so none is lost.
   * - A decay and an update for one bank in the same cycle
     - The decay waits. The order of an update and a decay of one word is
       free.
   * - A clear command against updates and decays
     - Both stop at the spectrum boundary where the clear starts. Updates
       issued before it are applied before the first word is zeroed.
   * - A mask firing against updates and decays in flight
     - The crossing update and all operations issued before it are applied,
       and the readout sees their results.
   * - A mask firing while a freeze or readout command waits for its
       boundary
     - The histogram freezes at once. One readout follows, which serves a
       waiting readout command.
   * - A mask crossing during a readout, or while frozen after it
     - No trigger, no count and no second readout.
   * - A rearm during a readout
     - Taken after the ``rd_last`` word is accepted, then live at the next
       spectrum boundary.
   * - A clear command during a freeze drain or a readout
     - The clear starts at the first spectrum boundary after the ``rd_last``
       word is accepted, so the snapshot is read out whole.
   * - A mask firing between a clear command and its boundary
     - The mask wins. The clear waits for the end of the readout.
   * - A ring write during a transfer between the domains
     - Reaches the core with the next transfer.
   * - A ring read of a register that the core is changing
     - Returns the whole 16-bit value from one status image, old or new.
   * - A write and a read of one register in consecutive frames
     - The read returns the written value.

Trigger output
--------------

``trig_pulse`` rises in the cycle after the update on which a mask fires,
as it did up to release 1.2. It then stays high until the
core handles an ack command, and falls in the next cycle, the same cycle in
which that ack clears ``STATUS[7:4]``. Since a write reaches the core at most
16 ``ring_clk`` cycles after its byte 3 arrives, ``trig_pulse`` is low at most
16 ``ring_clk`` cycles and two ``clk`` cycles after the ack's byte 3, unless a
newer trigger keeps it high. A read of ``CMD_DONE`` that shows the ack
handled therefore sees ``trig_pulse`` low, with the same exception.

* A trigger is kept by an ack that cannot have seen it. If the ack is
  handled in the cycle in which ``trig_pulse`` rises for a trigger, or in
  the cycle before (the cycle of the firing update), ``trig_pulse`` stays
  high until a later ack, without a low cycle if it was already high.
  Such an ack clears the source bits of older triggers in ``STATUS[7:4]``
  and keeps the new one.
* An ack with ``trig_pulse`` low leaves it low.
* A rearm does not change ``trig_pulse``. If the histogram is rearmed while
  ``trig_pulse`` is still high and a mask fires again, ``trig_pulse`` stays
  high, with no second rising edge, and ``STATUS[7:4]`` adds the new
  source. One ack clears both. A consumer that must see every trigger as
  an edge acks before it rearms.
* ``rst_n`` alone, while ``trig_pulse`` is high, takes it low at once, and
  it stays low after the reset ends until a mask fires again.
* ``ring_rst_n`` alone leaves ``trig_pulse`` as it is. It stays high
  through the ring reset and after it, until an ack written after the ring
  reset ends is handled.

This is the block's behaviour from release 2.0 on, in its RTL and base
layers. Up to release 1.2, ``trig_pulse`` was high for the one cycle after
the firing update only, which a consumer on a slower clock, ``ring_clk``
included, could miss. Release 1.3 made it hold by a metal-only change on
the spare cells of its base.

Resets
------

Each reset is asserted asynchronously and must be held low for at least
8 ``ring_clk`` cycles (320 ns) while both clocks run. A reset ends at the
second rising edge of its own clock after its port rises. Inputs are taken
from the next edge on, and a frame whose first byte arrives on that edge or
later is handled.

==================  ==========================================  ==========================================
Port                From ``rst_n`` low until the reset ends     From ``ring_rst_n`` low until the reset ends
==================  ==========================================  ==========================================
``smp_*``           ignored                                     taken as usual
``rd_valid``        low from the assertion on                   unchanged
``rd_last``         low                                         unchanged
``rd_ready``        ignored                                     unchanged
``trig_pulse``      low                                         unchanged
``ring_in_*``       unchanged                                   not acted on
``ring_out_frame``  unchanged                                   low, also for a frame whose first byte
                                                                arrives on the edge that ends the reset
``ring_out_data``   unchanged                                   ``ring_in_data`` one cycle later, never
                                                                replaced. Of a read whose byte 2 has left
                                                                replaced when ``ring_rst_n`` falls, byte 2
                                                                stays replaced and byte 3 leaves as it
                                                                came in
==================  ==========================================  ==========================================

* ``rst_n`` alone: the data path, histogram state, masks and readout stop at
  once. A readout that is cut is not resumed, so its snapshot ends without
  ``rd_last``. After the reset the banks are cleared, and the first spectrum
  counted is frame 0 of the samples taken after the reset. The core takes
  the ring image again within 16 ``ring_clk`` cycles, without acting on its
  command counters. A command that the core had not handled before the reset
  is dropped, and ``CMD_DONE`` then equals ``CMD``. Every command whose byte
  3 arrives while ``rst_n`` is low is dropped, and so may be one that
  arrives less than 10 ``ring_clk`` cycles after the reset ends. A command
  that arrives later is carried out. The ring image and ring traffic are not
  affected. ``STATUS``, ``SPECTRA`` and ``DROPPED`` show the core's reset
  values once the next status image arrives, but for ``STATUS[2]``, which is
  set while the clear after the reset runs. ``CMD_DONE`` keeps its value
  from before the reset until that status image arrives. It then reads 0
  until the core has taken its first ring image after the reset and the
  status image that follows arrives.
* ``ring_rst_n`` alone: the ring image returns to its reset values, and so
  do the ring's copies of the status registers until the first status image
  after the reset arrives, within 16 ``ring_clk`` cycles of the reset's end.
  That image holds the core's status from after the reset's end. Frames
  whose first byte arrives before the reset ends are not acted on. A frame
  whose strobe had left before the reset keeps its bytes on
  ``ring_out_data``, so the next node sees it whole, and a read of this node
  cut that way returns bytes 2 and 3 as they came in, but for a byte 2 that
  had already left replaced (table above). A strobe still on
  ``ring_out_frame`` when the reset falls is cut short, and the next node
  may miss that frame. The core then takes the reset image within 16
  ``ring_clk`` cycles without acting on any command counter, so ``CMD_DONE``
  and ``CMD`` are both zero. The histogram, its counts and any readout carry
  on with the reset settings (masks disabled, ``REF``, ``DECAY`` and
  ``SWEEP`` zero).
* Both together: as ``rst_n`` alone, with the ring image at its reset
  values. A command may then be dropped up to 14 ``ring_clk`` cycles after
  the ring reset ends, or 10 after the core reset ends, whichever is later.

Either reset may be asserted or released in any cycle of either transfer
between the domains, and the outcome is the same in every phase. No
transfer delivers a mix of two images, and the core acts on no command
because of a reset. A command written less than 16 ``ring_clk`` cycles
before either reset is asserted may or may not be carried out, and never
twice. A write whose byte 3 arrives after a ring reset alone ends is
carried out.
