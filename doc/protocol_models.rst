Protocol models
===============

Two parts of ``psm`` are protocols rather than data paths: the histogram's
read-modify-write loop, where the update and sweep lanes share six banks, and
the configuration transfer between ``ring_clk`` and ``clk``. Both are checked
with small Murphi models in ``model/murphi`` before their RTL settles.
``make -C model/murphi`` generates each verifier with rumur, compiles it
with ``gcc -O2 -mcx16`` and runs it on two threads. Scratch files and logs
go to ``build/murphi``.

Results
-------

=================  ===========  =========  ===================================
Model              States       Time       Result
=================  ===========  =========  ===================================
``update_loop.m``  595,680      148 s      no error, both liveness properties
``handshake.m``    45,008       under 1 s  no error, all three liveness properties
=================  ===========  =========  ===================================

Most of the update loop's time goes into the liveness proof (about 115 s
after 33 s of search). Both runs are inside the five-minute limit.

Update loop
-----------

The model is the loop cycle by cycle at the smallest size where requests
collide: two banks, two words (word ``L`` in bank ``L mod 2``), counts that
saturate at 3, and a decay shift of 0, 1 or 2 chosen at reset. Each lane
has U0 to U3, H1 and H2. A cycle reads port A at the end of U0, merges and
applies the operation in U2, and writes port B at the end of U3. A read and
a write of one address on the same edge give undefined read data, which the
model leaves undefined until something uses it and then lets take any
value. This is the d = 3 case of the plan.

The inputs are free in every cycle: an update to any word, a freeze with or
without a crossing update, the sweep interval expiring, a readout stall and
a rearm. The model contains only the stalls and bypasses of the plan:

* The update lane's U2 compares its word with U3, H1 and H2 of both lanes
  and takes the newest match, else the read data.
* The sweeper issues only to a bank that the update lane does not use in
  that cycle, and never to a word that the update lane issued in the three
  cycles before.
* After the crossing update nothing issues. The readout owns port A from the
  end of the drain until its last word is in the read register, and a rearm
  then makes the histogram live.

It checks:

* at most one port A access and one port B write per bank in a cycle,
* every word that has no operation in U0 to U3 equals a ghost copy, to
  which each update and decay is applied in issue order,
* every word the readout reads equals the ghost copy,
* from every state the readout can finish and the histogram go live, and the
  sweeper can issue (liveness), with no deadlock.

Decisions
~~~~~~~~~

* The sweep lane has no merge. Its U2 decays the read data as it is. The
  issue rule keeps update writes to the word at least four cycles ahead, and
  the sweeper walks 6144 words, so it never returns to a word within three
  cycles. With two words the model would return, so it also stops the
  sweeper from issuing to a word that its own U0 to U2 hold.
* A sweep may issue in the same cycle as the crossing update. It is in the
  snapshot.
* The drain is counted from the crossing update's U0 cycle ``c``. The
  readout's first port A read is in cycle ``c + 4`` or later.
* Two entries of the same stage never hold one word, because the lanes never
  issue to one bank in the same cycle. The merge needs no tie rule.

What it leaves out
~~~~~~~~~~~~~~~~~~

* Byte lanes. A word holds one count. With two lanes of two bits the state
  space grows past the five-minute limit. The merge forwards whole words,
  so the lane select does not change ordering.
* The six-bank read mux, bank and address arithmetic beyond ``L mod 2``, and
  full 8-bit counts.
* The clear engine, the masks and the spectrum boundary. A freeze and a
  rearm may come in any cycle, which includes the boundary.
* Changes of the decay shift while running.

Configuration handshake
-----------------------

The model has one configuration register (one bit), one command counter of
three bits and the fresh flag. The ring side holds the image and has the
sender's two flops, ``loaded`` and ``request``, as the RTL has them. On an
edge where both are low and the synchronized acknowledge is low, it loads
the holding register from the image and sets ``loaded``. The request rises
on a later edge, while the acknowledge is still low. When the ring sees the
acknowledge with the request high it clears both flops, and it loads again
only after the acknowledge has fallen. The ring sees the acknowledge through
two flops that reset high. The core side sees the request through two
flops, captures the holding register and raises the acknowledge on the edge
where the request arrives, and drops it when the request has gone. The first
request that the core sees after its own reset it acknowledges without
capturing, as the RTL does. The two
clocks step in any order, with no rate assumed. The holding register has no
reset and powers up with any contents.

Each side reads the synchronized level as a message. An acknowledge that
the ring sees between the load and the request rise is an error. Between
transfers the ring waits for the acknowledge to fall, and this also covers
the high level that its synchronizer shows after a ring reset.

Each reset is asserted between any two edges and clears its own side only.
A ring reset clears ``loaded`` and ``request`` and leaves the holding
register as it is. A ring reset may also hit a load edge. The holding
register then samples the image while the image flops are being reset, and
the model leaves it undefined. Such a reset takes effect before the next
``ring_clk`` edge, and the core may take any number of edges in between.

A host may write the register or issue a command in any ring cycle outside
the ring reset, except on the first three ``ring_clk`` edges after it ends.
A frame whose first byte arrives on the first edge after the reset writes on
the fourth at the earliest. The host issues the next command only when the
previous one has been handled, which stands in for waiting until
``CMD_DONE`` equals ``CMD``. A rule that can fire once stops all further
resets, so the liveness properties also cover the handshake with no reset
pending.

It checks:

* the holding register never changes while a request is in the core's
  synchronizer or the acknowledge is high,
* the request is never high over a holding register that was loaded on the
  same ``ring_clk`` edge,
* the core never captures an undefined (torn) holding register,
* every acknowledge that the ring acts on is for the image it sent, unless
  the core was reset in between,
* after the first transfer that follows a reset and the last write, the core
  holds the ring's value and has handled its command counter,
* the first image that the core takes after its reset holds every write
  made before the reset ended,
* no command is executed twice or without having been issued, and an issued
  command is dropped only when a reset comes between,
* a command issued while the core is in reset is never executed,
* from every state the images come to agree, every issued command is
  executed, and every command issued in a core reset is settled by a
  reference (liveness), with no deadlock.

Decisions
~~~~~~~~~

* The holding register is loaded one ``ring_clk`` edge before the request
  rises. A ring reset on the load edge can tear the word, but ``loaded`` is
  cleared with it and the request never rises over that word. The next
  transfer loads the register again before its own request.
* The holding register takes the image as it stood before the load edge. A
  write that lands on that edge goes out with the next transfer.
* After a ring reset the acknowledge synchronizer shows a high level for
  two edges. With the acknowledge low, the ring loads the reset image on the
  third ``ring_clk`` edge after the reset ends and raises the request on the
  fourth. The first write frame lands on the fourth edge at the earliest, so
  the reset image is always the first transfer. The load could come one
  edge later and still take the reset image. Any later, and a command in the
  first frame would travel in the fresh image and be dropped.
* The fresh flag is cleared on the edge where the ring sees the acknowledge
  of the first transfer.
* The core takes the whole image on every transfer. Only the command
  counters are held back: the first image after a core reset and every fresh
  image set the reference and execute nothing.
* Each reset is held until the other side has finished its half of the
  handshake. For a ring reset, both request synchronizer flops and the
  acknowledge must be low. For a core reset, both acknowledge synchronizer
  flops must be low. The core needs about three ``clk`` cycles and the ring
  two ``ring_clk`` cycles, so the specification's minimum of 8 ``ring_clk``
  cycles covers both. The acknowledge synchronizer that resets high does not
  make the ring's rule unnecessary, because the model has no clock ratio
  (case 4).

* After a core reset the core drops the word that it sees first, whatever
  it holds, and takes the next. The ring loads that next word only once it
  has seen the acknowledge of the dropped one, so the word that sets the
  core's references was loaded after the reset ended.

A command whose write lands while the core is in reset is dropped. So is one
that lands after the reset, up to the edge on which the ring loads the word
that the core takes first. ``CMD_DONE`` then equals ``CMD`` and the host
cannot tell. A later command is executed once. The model has no clock ratio,
so the window's length comes from the RTL's clocks: it ends less than
10 ``ring_clk`` cycles after a core reset ends, and with both resets less
than 14 cycles after the ring reset ends, as the interface specification
states (Resets).

What it leaves out
~~~~~~~~~~~~~~~~~~

* The status transfer back to the ring, which uses the same handshake, with
  the ring as the receiver that drops its first word after a ring reset.
  The host's wait on ``CMD_DONE`` reads the core's handled counter
  directly.
* Metastability beyond the order of edges, except for the torn holding
  register. A flop that samples a changing level takes the old or the new
  value depending on which edge the model fires first.
* The clock ratio. Dropping it makes the model cover every ratio, so the
  reset length is expressed as the handshake state it must reach.
* The frame decoder. Its timing enters only as the three idle edges after a
  ring reset.

Counterexamples
---------------

Neither model fails as written. Each rule in the table was also removed from
the model on its own, and each removal gives a counterexample. These are the
cases that the testbench must cover, with the rule that prevents them. Cycle
numbers count from the first operation in the trace.

=====  ==========================================================  ===============================================
Case   Shortest trace                                              Rule
=====  ==========================================================  ===============================================
1      Crossing update to word 0 issues in cycle 0. With a drain    First readout read no earlier than cycle
       of three cycles the readout reads word 0 in cycle 3, on      ``c + 4``.
       the edge where the update writes it, and streams 0 where
       1 is due.
2      Updates to word 0 in cycles 0 and 3. The second reads on     U2 compares with H2 of both lanes.
       the edge of the first write. Without H2 in the merge it
       uses the undefined read data and stores 1 where 2 is due.
3      Update to word 0 in cycle 0, sweep of word 0 in cycle 3.     No sweep to a word that the update lane issued
       With the sweeper's rule cut to two cycles the sweep decays   in the three cycles before.
       undefined read data.
4      Ring raises the request, the core's first synchronizer       Ring reset held until the core's request
       flop takes it, and a ring reset comes and goes at once.      synchronizer and acknowledge are low.
       The ring's acknowledge synchronizer comes out of reset
       high and shows the low acknowledge two edges later. The
       ring then reloads the holding register while the stale
       request is still in the core's synchronizer.
5      Ring sends the image and the core acknowledges. A short      Core reset held until the ring's acknowledge
       core reset drops the acknowledge after the ring's first      synchronizer is low.
       flop has taken it. The ring sees the old acknowledge and
       clears its request, sees the reset's low level on the next
       edge, and reloads the holding register while the request
       sampled after the core reset is still in the core's
       synchronizer.
6      Command 1 is executed. A ring reset returns the counter to   A fresh image only sets the reference.
       0, and the core, acting on the fresh image, executes a
       command that nobody issued.
7      Command 1 is executed and the core is reset. If the core's   The first image after a core reset only sets
       reference returned to 0, the first image after the reset     the reference.
       would execute command 1 again.
8      A ring reset comes while the request for a fresh image is    No write lands before the fourth ``ring_clk``
       in the core's synchronizer, and the core captures that       edge after a ring reset ends.
       image, so its reference is valid. The host writes a
       command on the second edge after the reset ends. The
       command travels in the fresh image loaded on the third
       edge and is dropped.
9      The ring loads the holding register and raises the request   The holding register is loaded one ``ring_clk``
       on the same edge, and the request is at once high over a     edge before the request rises.
       word loaded on that edge. With that check taken out, a
       ring reset hits the load edge, the core's first
       synchronizer flop takes the request before the reset
       clears it, and two ``clk`` edges later the core captures
       the undefined word.
10     The ring loads the reset image and raises the request. The   The core drops the first word after its reset.
       host writes the register, and a core reset comes and goes.
       The core takes the word under the request, which lacks the
       write made before its reset ended.
11     With that check taken out: the core is reset, the host       The core drops the first word after its reset.
       issues a command during the reset, and the core takes the
       word held over the reset as its reference. The next
       transfer carries the command, and the core executes it.
=====  ==========================================================  ===============================================

Taking the image from after the load edge no longer gives a counterexample,
because the reset image is loaded before the first frame can write. The RTL
keeps that rule, and case 8 now comes from the frame timing instead. Case 9
is the check for row 13 of the design review. The tear it shows needs a
reset on the load edge, which simulation cannot produce, so it is covered
in the RTL by the load rule and here by the model.
