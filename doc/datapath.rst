Data path
=========

The data path turns each frame of 512 complex samples into 512 histogram
updates. A 512-point FFT (``psm_fft``) takes the frame in bit-reversed order
and delivers bins in natural order. The window (``psm_window``) applies a Hann
window in the frequency domain, and the magnitude stage (``psm_magnitude``)
maps the power of each windowed bin to one of 48 rows. The Python model
``model/datapath.py`` follows every rule below bit for bit at word lengths 13,
14 and 15, and the RTL is tested against it.

Word format
-----------

Every FFT word has W = ``FFT_WIDTH`` bits per component in two's complement.
The top bit is an integer guard bit, the next W - 2 bits hold the data and the
last bit is a fractional guard bit. A 12-bit input sample ``s`` becomes the
word below.

===  ================================  ==========================
W    Word                              Note
===  ================================  ==========================
13   2 floor(s / 2)                    lowest sample bit dropped
14   2 s
15   4 s                               a zero below the sample
===  ================================  ==========================

Every FFT stage halves its result and keeps W bits, so the bins come out on
the same scale as the input, as the DFT divided by 512. The stages use the
truncate-and-wrap method with two guard bits (TW + 2) of "Comparison of
Different Design Alternatives for Hardware-in-the-Loop of Power Converters",
section 4.2. Truncation is always a floor (an arithmetic right shift), and a
value that leaves the W-bit range wraps.

FFT
---

The FFT is a radix-2\ :sup:`2` single-path delay-feedback pipeline with
decimation in time. Point ``j`` of a frame carries sample ``x[bitrev9(j)]``,
which the overlap buffer's read addressing provides. The stages are numbered
s = 1 to 9, with span h = 2\ :sup:`s-1`, and ``a[p]`` stands for the point at
position ``p`` (0 to 511) of the stream that enters a stage.

Rotation. Before stages 2, 4, 6 and 8 (the first stage of each radix-2\
:sup:`2` pair, span g = h) every point is multiplied by the twiddle
W\ :sub:`512`\ :sup:`e`, with

    e = (p mod g) * r((p / g) mod 4) * 512 / (4 g),   r(0, 1, 2, 3) = (0, 2, 1, 3)

where ``/`` is integer division and ``r`` reverses the two bits of the
quarter. The product is

    t = wrap_W(floor((x * w) / 2^(W-2)))

taken separately for the real and imaginary part of the exact complex product,
where ``w`` is the twiddle of the next section. The RTL forms it with the three
real products of "High-Level Synthesis for Efficient Design and
Verification", section 4.1.1, equations 4.2 and 4.3, which give the same
integers.

Butterfly. Stage s pairs ``u = a[p]`` with ``v = a[p + h]`` for every ``p``
with ``p mod 2h < h``. In stages 3, 5, 7 and 9 (the second of each pair) a
lower input with ``(p + h) mod 2h >= 3h/2`` is first rotated by -j, so
``v = (v_im, -v_re)`` exactly. Stage 1 has neither rotation. The outputs are

    a'[p] = floor((u + v) / 2),   a'[p + h] = floor((u - v) / 2)

per component, which always fit in W bits. After stage 9, ``a[k]`` is bin
``X[k]``.

Twiddle table
-------------

One octant is stored, ``C[m]`` and ``S[m]`` for m = 0 to 64, which are
cos(2 pi m / 512) and sin(2 pi m / 512) rounded to nearest at 13 fractional
bits (8192 is 1.0). The word length W takes them rounded again to W - 2
fractional bits, ``(C[m] + h) >> (15 - W)`` with ``h`` half of the last
place dropped (0 at W = 15), so halves round up. The twiddle components are W
bits wide and 1.0 is exactly 2\ :sup:`W-2`.

For an exponent ``e`` (0 to 511) the segment is ``e >> 6`` and the offset
``k = e mod 64``. Even segments read address ``k`` and odd segments address
``64 - k``. The cosine and sine of the full angle follow from table 4.1 of
"High-Level Synthesis for Efficient Design and Verification", section 4.1.1,
and the twiddle is ``w = cos - j sin``.

=======  ========  ======  ======
Segment  Address   cos     sin
=======  ========  ======  ======
0        k         C       S
1        64 - k    S       C
2        k         -S      C
3        64 - k    -C      S
4        k         -C      -S
5        64 - k    -S      -C
6        k         S       -C
7        64 - k    C       -S
=======  ========  ======  ======

Exponents stay below 384, so segments 6 and 7 are never read.

The RTL works this mapping out for every value of a generator's position
counter when it is elaborated, and registers the looked-up twiddle once, so
a generator holds its counter and one twiddle register and no pipeline.

Window
------

The window computes, per component and with the index modulo 512,

    Xw[k] = floor(X[k]/2 - (X[k-1] + X[k+1])/4) = floor((2 X[k] - X[k-1] - X[k+1]) / 4)

with a single truncation of the exact value. The result always fits in W
bits. Bin ``k`` leaves when bin ``k + 1`` arrives. Bins 0 and 1 are held, so
bins 511 and 0 of a frame leave as bins 0 and 1 of the next frame arrive, and
the output order is 1, 2, ..., 511, 0.

Magnitude
---------

For a windowed bin the power is ``P = re^2 + im^2``, an integer of up to
2W bits, as the power meter of "High-Level Synthesis for Efficient Design and
Verification", section 4.1.2. Its base-2 logarithm in 1/64 octave is

    lg = 64 e + L[m]

where ``e`` is the position of the leading one of ``P``, ``m`` is the six
bits below it (zeros fill in where ``P`` has fewer bits) and
``L[m] = round(64 log2(1 + m/64))``. ``P`` = 0 gives ``lg`` = 0. Since
``L[m]`` never exceeds 63, ``lg`` is ``e`` and ``L[m]`` side by side. The row
is

    row = clamp(((lg - REF) * 2055) >> 16, 0, 47)

with ``REF`` the 12-bit register read as two's complement, and a negative
difference gives row 0. One row is 2055 / 65536 of 64 units, or 1.50 dB of
power.

Pipeline and timing
-------------------

All FFT registers sit behind ten clock gates whose enable is an accepted
point, so the FFT moves exactly once per point (a step) and a gap in
``pt_valid`` stops it whole. The gates are also open while reset is asserted,
so the counters behind them are reset from any start state. The first point
taken after a reset is the first with ``pt_first``, and the stage counters
start there. Later frames are expected every 512 points, and their
``pt_first`` is not checked. The bin on the outputs
is valid from bin 0 of that frame, so the 511 points that the delay lines held
from before never leave as bins. ``bin_valid`` is high for the one cycle after
each step that moves a valid bin out, and ``bin_index`` comes from the FFT's
own output counter.

A frame leaves the FFT while the next frame enters it, so the last bins of a
frame need the points of the next. With points on every cycle, bin 0 of a
frame is valid 535 cycles after its first point.

=============  =========  =======================  ====================================
Unit           Span       Delay line               Steps from input to output register
=============  =========  =======================  ====================================
stages 1 to 3  1 to 4     flops, shifted           span + 1
stages 4 to 6  8 to 32    flops, register file     span + 1
stage 7        64         ``u_dly64`` 2P 256x32    span + 3
stage 8        128        ``u_dly128`` 1P 64x64    span + 3
stage 9        256        ``u_dly256`` 2P 256x32   span + 3
rotator        none       none                     2
=============  =========  =======================  ====================================

The steps add up to 511 + 23 = 534, and ``bin_valid`` follows one cycle later.

Every SRAM output is registered before any logic, and every SRAM input but
the two-port lines' write data comes from a flop. In the two-port lines a
point is read when it enters and its replacement is written two steps later,
straight from the butterfly's output mux, so a read and a write of one word
never fall on one edge. The single-port line keeps two points a word. An even
position reads the word holding itself and the next point, and an odd
position writes the pair that entered five and four steps before. Its read
register is loaded only in the step after a read.

Stages 4, 5 and 6 hold their lines in register files (``REGISTER_FILE`` of
``psm_fft_stage``). A line has one 2W-bit word for each point of its span,
and the pointer is the low bits of the stage's position counter, so it moves
once a step. Each word has its own clock gate, opened when the pointer
equals its index, with ``scan_en`` as the test enable, and loads the
butterfly's head with no enable mux and no reset. A step therefore clocks
one word instead of the whole line. The master latch of a flop whose gated
clock is held low follows its D input, so the lines of 16 and 32 words split
the write bus into groups of four words, and a group's copy is held at zero
while another group is written.

The tail comes from a read register, which loads the word after the pointer
on each step. That word holds the point that entered SPAN - 1 steps before
and is not written on the same edge, so the register gives the butterfly
the point from SPAN steps before, as the shift line did. Read directly, the
tree added about 3 ns ahead of the butterfly adder, and synthesis at the
slow corner left the word inputs of stages 5 and 6 short by 0.31 and
1.43 ns. A gap in ``pt_valid`` stops the stage clock, so the pointer, the
words and the read register hold. After a reset the first SPAN steps read
words written before it, which belong to the 511 points that never leave,
so the words need no reset. Stage 3 keeps its shift line, since a register
file saved only 0.10 mW there in synthesis on the unit bench's activity.

The update of bin ``k`` leaves six cycles after ``bin_valid`` of the bin that
lets the window finish it (one register in the window, five in the magnitude
stage). ``upd_first`` marks bin 1 and ``upd_last`` bin 0.

Verification
------------

The unit testbench ``tests/unit/datapath`` drives six frames (uniform noise,
tones, a full-scale alternating frame, zeros and an impulse) through the FFT,
window and magnitude and compares every bin, windowed bin and update with the
model. It runs the frames once without gaps after points that carry no
``pt_first``, and once with random gaps after a reset in mid-traffic. It also
checks 2048 magnitude cases (corners, every reference corner and random
values) and every position of the four twiddle sequences. It passed at
W = 13, 14 and 15 in Verilator with the kit's functional SRAM models.

The unit testbench ``tests/unit/fft`` holds the stage with a register-file
line against its own model of the stage, written from the rules above with
a shift line. It runs four stages side by side (span 8, span 16 with the -j
rotation, span 32, and span 4 with the rotation, three of them with a
non-zero alignment), each behind its own clock gate with random stalls of
25 to 50% of the cycles and random points weighted to the range limits. The
model holds the words unknown until the line has been filled once after a
reset, and from then on the outputs are compared on every cycle, stalls
included. A second reset lands in mid-traffic, and each stage takes at least
2,400 steps, more than four frames. ``make fft-unit`` runs it in Verilator
and in the four-state simulator, and ``make fft-unit-bad`` passes only when
both report a model whose line is one word too long.
