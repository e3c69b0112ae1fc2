Framer, regenerator and message output
--------------------------------------

The back end takes the decided levels of one burst from the Viterbi detector.
The framer checks the frame, sends a new burst as a message and keeps the list
of bursts already sent. The regenerator then rebuilds the burst from the same
levels, fits its complex gain against the stored samples and subtracts it from
the ring. The message output buffers messages for the AXI4-Stream port. The
reference models are ``golconda.framer`` and ``golconda.regen``, and the RTL
matches them bit for bit.

Framer
~~~~~~

The framer takes ``start`` with the burst's fields and then exactly 256 levels
on ``lvl_valid``, at up to one per cycle. Level n is shifted into
``frame_levels`` so that, after the last level, it lies in bit n. The level
before level 0 is taken as 1.

Each level gives one bit, which is 1 when the level equals the previous one
(NRZI as in HDLC). Bits 24 to 31 must be the start flag, 0111 1110 in order.
From bit 32 on, the bits are destuffed with a count of consecutive ones that a
zero clears:

==================================  =========================================
Bit and count of ones before it     Action
==================================  =========================================
1, count 0 to 4                     keep the bit
1, count 5                          drop the bit (start of a flag)
1, count 6                          stuffing error, the frame fails
0, count 0 to 4                     keep the bit
0, count 5                          drop the bit (stuffed zero)
0, count 6                          end flag found, decoding stops
==================================  =========================================

The kept bits pass through a six-bit delay, so the end flag's leading zero and
its first five ones never leave it. The bits that leave the delay are the
frame's data followed by its 16-bit FCS. They feed the HDLC CRC-16 (register
preset to 0xFFFF, reflected polynomial 0x8408, one bit at a time in order
received). The FCS field is the last 16 of these bits, the first received in
bit 0. ``frame_length`` is the index of the end flag's last level plus one, or
0 when no end flag was found.

A frame passes (``frame_ok``) when all of these hold:

- the start flag is at bits 24 to 31,
- an end flag is found within the 256 levels, with no stuffing error before it,
- at least 16 bits left the delay, and their number is a multiple of 8,
- the CRC register holds the residue 0xF0B8 after the last of them.

The payload is at most 25 bytes, so the 32-byte limit of the message format
can never be reached. The 224 levels after the start flag give at most 222
kept bits, since the end flag's sixth one and its closing zero are never kept,
and six of these stay in the delay. That leaves 216 bits, 200 of them
payload, so a message has at most 9 words.

Sent list
~~~~~~~~~

A passing frame is a repeat when the sent list holds an entry with the same
channel and the same FCS whose ring index d of the first training sample
satisfies (d - r + 2) mod 4096 <= 4, where r is the frame's ``ring_start``.
The list has 32 entries of these fields:

=====  ==========  =====================================================
Bits   Field       Contents
=====  ==========  =====================================================
2      state       0 empty, 1 sent in the current window, 2 in the one before
1      channel     channel of the burst
16     crc         FCS as received
12     start       ring index of the first training sample
=====  ==========  =====================================================

Every ``window_start`` pulse ages all entries at once, turning state 1 into 2
and state 2 into 0. The entries are kept in the order they were added. A new
entry is appended at the tail and the head entry is dropped. Because aging
empties entries in that same order, the dropped entry is an empty one unless
all 32 are in use, and then it is the oldest burst, whose repeat would then be
sent again. The search rotates the list through its head, one entry per cycle,
and takes 32 cycles. A ``window_start`` during a search takes effect at once,
so entries compared before it count with their old state. A core reset
empties the list.

Messages
~~~~~~~~

A passing frame that is not a repeat is listed and sent as a message in the
format of the Message section. The framer waits until ``msg_free`` is at least
the message length, 2 + ceil(bytes / 4) words, and then writes the two header
words. It keeps no copy of the payload. Instead it walks the 256 levels a
second time, rotating ``frame_levels`` once round so that they end as they
were, destuffs them again and packs the first 8 x bytes kept bits into words,
the first in bit 0. Each word is written as soon as it is full, and the last
is padded with zeros, so ``msg_valid`` has gaps within a message. The frame
passed its checks, so no flag or stuffing error can come before the last
payload bit. ``msg_last`` marks the last word, and ``frame_done`` follows
after the walk.

``frame_done`` rises this many edges after the edge that takes the last
level:

===================  ==========================================  ==============  ===============
Outcome              Edges                                       ``frame_ok``    ``frame_new``
===================  ==========================================  ==============  ===============
failed               1                                           low             low
repeat               33                                          high            low
new, empty payload   37 + cycles waiting for room                high            high
new                  294 or 295 + cycles waiting for room        high            high
===================  ==========================================  ==============  ===============

``frame_ok``, ``frame_new``, ``frame_levels`` and ``frame_length`` hold until
the next ``start``. An ``abort`` returns the framer to idle, except while a
message is being written. Then the message is finished and listed, because its
room was reserved and a cut message would break the stream. ``frame_sent``
pulses on the second edge after the walk has passed the last of the 256
levels, or after the last word is written where that is later, and on the
edge after the second header word for an empty payload. It comes with
``frame_done`` for a new frame and alone for a message finished after an
``abort``. When the framer enters WALK on edge H, the walk passes level 255
on edge H + 256 and ``frame_sent`` rises on edge H + 258, while the last of w
payload words, with s stuffed bits among the payload's levels, is written on
edge H + 33 + 32w + s. ``frame_sent`` therefore follows the last word by
193 edges at most, for a payload of 1 to 4 bytes without stuffed bits, and by
2 edges for a payload of 25 bytes. The sequencer's ``sent_events`` moves on
the next edge, and golconda_regs adds it on the ``axil_clk`` edge after that,
so MESSAGES_SENT rises at most 196 edges after the last word. A core reset
that clears the framer before ``frame_sent`` drops the pulse, so that message
is not counted, although it is whole in the buffer and may already have left
the stream. Every other message that reaches the buffer is counted, while the
window that follows sees no frame result from the one before. A ``start`` is
ignored while a message is written, which takes up to 260 cycles after the
wait for room.

Message output
~~~~~~~~~~~~~~

golconda_msg_out holds a FIFO of 32 words of 33 bits (data and last) and one
output register that drives ``m_axis_tdata``, ``m_axis_tvalid`` and
``m_axis_tlast`` straight from flip-flops. ``msg_free`` is the number of free
FIFO words (0 to 32) and ``msg_ready`` is high when it is not 0. The output
register loads the FIFO head when it is empty or its word is taken on the same
edge, so ``m_axis_tready`` only selects between values that are already
settled. A word written on edge E is on the stream from edge E + 1 when the
port is free. In reset, ``m_axis_tvalid`` is low and ``msg_free`` is 32.
The FIFO words run on a clock gated by the push, below which synthesis adds a
gate for each word, so the storage sees no edge while messages wait or
leave.

Regenerator
~~~~~~~~~~~

The regenerator starts on ``start`` and captures ``channel``, ``slot``,
``par_offset``, ``par_frac``, ``par_freq``, ``par_phase`` and
``frame_length``. It reads ``frame_levels`` during the whole run, so the
framer must keep them, as it does until its next ``start``. Level L[n] is
``frame_levels`` bit n for n below ``frame_length``. Levels before the burst
are 1 and levels after it repeat the last one. ``frame_length`` must be at
least 16, which always holds because the framer passes no frame shorter than
56 levels.

The fit takes the frequency and the timing from the 32-bit training sequence
alone, which is not accurate enough for a deep cancellation. The regenerator
therefore measures both again over the whole decoded burst before it fits the
gain. A run has eight passes, and each of them rebuilds the burst from its
levels:

======  ========  ==============================  ==========================================
Pass    Name      Position and frequency          Result
======  ========  ==============================  ==========================================
1       estimate  P and ``par_freq``              frequency correction c from quarter angles
2 to 6  search    P + d and F                     CORDIC magnitude of C at each d
7       final     P + best d and F                gain g from C
8       subtract  P + best d and F                ring samples replaced by y(j)
======  ========  ==============================  ==========================================

Positions are counted in quarter samples round the ring. The fit's position
is P = 4 x ((1024 x ``slot`` + ``par_offset``) mod 4096) + ``par_frac``, and a
pass at position Q (mod 16384) covers N = 4 x ``frame_length`` samples from
ring index n0 = Q >> 2 with a delay of f = Q mod 4 quarter samples. The
samples lie in ``frame_length`` + 1 words, or ``frame_length`` words when n0
is a multiple of 4. F = ``par_freq`` + c (mod 2\ :sup:`16`) is the corrected
frequency.

Remodulation
^^^^^^^^^^^^

The burst is rebuilt with the common GMSK step table, delayed by f quarter
samples. For the delay, the frequency pulse is integrated at 16 points per bit
and rounded to 2\ :sup:`-16` turn exactly as the common table is, so every
four fine steps add up to one common step. The fine steps over the three bits
of the pulse are:

.. code-block:: text

   2 3 6 9 16 24 38 56 81 113 153 203 261 326 398 473
   549 622 693 753 806 846 873 888 888 873 846 806 753 693 622 549
   473 398 326 261 203 153 113 81 56 38 24 16 9 6 3 2

The step of sample m of bit n is the sum of the fine steps 16n + 4m - f to
16n + 4m + 3 - f of the symbols n - 2 to n + 1, each weighted by its level as
+1 or -1, where the pulse of symbol k starts at fine step 16(k - 1). For f = 0
this is the common step table. The 256 steps, indexed by f, m and the four
levels, are a table in ``golconda_regen_steps``. With the pass frequency
``freq`` (``par_freq`` in the estimate pass, F after it), the phase of sample
j (0 to N - 1) is::

   phi(j) = par_phase + 64 + j * freq + step(0) + ... + step(j)   (mod 2**16)

where the 64 rounds the table index. ``par_phase`` is used unchanged in every
pass, because the fitted gain absorbs any constant phase. The reference
sample is s(j) = (cos, sin) of the table index phi(j)[15:7], from a
quarter-wave table Q[k] = floor(127 sin(2 pi k / 512) + 0.5), k = 0 to 128:

========  ===========  ============
Quadrant  cos          sin
========  ===========  ============
0         Q[128 - k]   Q[k]
1         -Q[k]        Q[128 - k]
2         -Q[128 - k]  -Q[k]
3         Q[k]         -Q[128 - k]
========  ===========  ============

with quadrant = phi[15:14] and k = phi[13:7]. Every s(j) has a magnitude
between 126.4 and 127.7. Each of the first seven passes forms the correlation
C = x(0) conj(s(0)) + ... + x(N-1) conj(s(N-1)), exact in 26 bits per part.

Frequency estimate
^^^^^^^^^^^^^^^^^^

In the estimate pass, C is summed separately over the four quarters of the
burst. Quarter k holds the samples k x ``frame_length`` to
(k + 1) x ``frame_length`` - 1. The CORDIC below gives the angle a(k) of each
quarter sum, and the three angle steps d(k) = a(k) - a(k - 1), k = 1 to 3, are
taken as signed 16-bit values. This unwraps them as long as a quarter turns by
less than half a turn, which holds for frequency errors below 128 units at
256 levels and well beyond the largest error the fit leaves. The
least-squares slope of the four angles is S / (10 x ``frame_length``) per
sample, with the 20-bit signed sum

   S = 3 d(1) + 4 d(2) + 3 d(3).

The correction c = floor(S / (10 x ``frame_length``) + 1/2) is found by the
gain's divider. M = S when S >= 0 and M = -S - 1 otherwise,
q = floor(M x 2\ :sup:`11` / (10240 x ``frame_length``)), and c is
(q + 1) >> 1, negated when S < 0. The quotient fits its 12 bits because
``frame_length`` is at least 16.

CORDIC
^^^^^^

One vectoring CORDIC (golconda_regen_cordic) serves the estimate and the
search. Its inputs are bits 25 to 8 of each part of a sum, that is
floor(C / 256) as 18-bit signed values. When the real part is negative, both
parts are replaced by their ones' complement and the angle starts at 32768,
otherwise at 0. Eight rotations i = 0 to 7 follow on 20-bit x and y, with
arithmetic shifts:

==========  ================  ================  =====================
Condition   x                 y                 angle
==========  ================  ================  =====================
y >= 0      x + (y >> i)      y - (x >> i)      angle + A[i]
y < 0       x - (y >> i)      y + (x >> i)      angle - A[i]
==========  ================  ================  =====================

A = 8192, 4836, 2555, 1297, 651, 326, 163 and 81, the arctangents of
2\ :sup:`-i` in 2\ :sup:`-16` turn, rounded. The angle is kept mod
2\ :sup:`16`. The final x is the magnitude, about 1.647 x abs(C) / 256, and x never
becomes negative. No value leaves 20 bits. The unit works on one bit per
cycle, least significant first, so a run of the CORDIC takes 160 cycles.

Position search
^^^^^^^^^^^^^^^

The search passes use the positions P + d for d = 0, -1, +1, -2 and +2, in
this order, all at the frequency F. The CORDIC magnitude of each pass's C is
compared with the largest so far, and a later pass wins only when its
magnitude is strictly larger. A tie therefore keeps the position nearest the
fit's, and of two at the same distance the earlier one. The CORDIC magnitude is
used in place of the squared magnitude of C because it needs no squarer. It
orders the positions as abs(C) does, except where two magnitudes differ by less
than the CORDIC's rounding, a few parts in 10,000 of a full-scale sum.

Gain and subtraction
^^^^^^^^^^^^^^^^^^^^

The final pass forms C at the winning position, and the gain is fitted by
least squares from it. The envelope is constant, so the denominator is taken
as N x 127\ :sup:`2`:

- D = ``frame_length`` x 64516.
- For each part c of C, M = c when c >= 0 and M = -c - 1 (the ones'
  complement) otherwise, q = floor(M x 2\ :sup:`11` / D) by restoring
  division, and the gain part is (q + 1) >> 1, negated when c < 0.

The gain g is 12-bit signed per part with 10 fraction bits. Because a sample's
magnitude is at most 128 x sqrt(2) and that of s(j) below 128, q stays below
2,935 and the parts of g stay within +-1,467. In the subtraction pass, each
stored sample x(j) is replaced by y(j) = x(j) - floor((g s(j) + 512) / 1024),
computed per part with the complex product g s(j). The correction is at most
184 in size and fits 9 bits. y is saturated to -128 and 127. Lanes of the
first and last word outside the burst are written back unchanged.

Memory access
~~~~~~~~~~~~~

Every pass runs over the burst's words through the ``rgn_`` port at one ring
lane per cycle, from word n0 >> 2 of its own position on. The first seven
passes only read. Each reads every word of its range once, in order, keeping
up to four words requested ahead. Because the position moves by up to two
quarter samples from pass to pass, the first and last word can move by one
between passes. The subtraction pass first computes each word's four
corrections, then reads the word, merges it and writes it back. Each lane goes
through six pipeline stages: phase step, step plus carrier, phase, reference
and operands, products split by reference nibble, and complex product.

In the estimate pass, the front stops after the last sample of each quarter
and waits until the CORDIC has finished that quarter. Meanwhile the pipeline
drains and the quarter sum is handed to the CORDIC and cleared on the eighth
edge after its last sample. The last quarter and every search pass are
vectored after the pass. The divider takes 38 cycles per part (three per
quotient bit), one part for the frequency and two for the gain.

Each word of the subtraction pass is read once and written once. The merged
word is registered on the edge its read data arrives, four edges after the read
was accepted, and the write is requested from that edge. It therefore lands
five cycles after the read, or six when the sample writer takes that macro for
the cycle. To keep that bound, a read is not requested while a write waits or
is due on the next edge, and at most two words lie between read and
write-back. An assertion in ``golconda_regen`` checks that every write-back is
accepted at most six cycles after its read. Within a run each word is read
at most once per pass, and ``done`` comes after the last write is accepted, so
no word is read again inside its window and no forwarding path is needed.

A run takes about 32 cycles per level plus 1,800. The testbench measured 9,094
cycles for a 227-level burst and 4,359 for an 80-level burst, with the sample
writer taking the port in half to all of its possible cycles. You can take
34 x ``frame_length`` + 2,000 cycles as the budget of a run, which the
testbench checks for every burst.

An ``abort`` drops the request, clears the pipeline, stops the CORDIC and
returns to idle. Read data still in flight arrives before the next run's first
pass and is ignored. The datapath registers, those of the CORDIC included, sit
behind golconda_clock_gate, which is open while the unit is not idle or
``start`` is high.

Cancellation depth
~~~~~~~~~~~~~~~~~~

The residue left by the model on clean, noise-free bursts with 21-byte
payloads (226 to 228 levels) at an amplitude of 60, averaged over the four
delays, is given below against the errors of ``par_freq`` (in 2\ :sup:`-16`
turn a sample) and of the position (in quarter samples). The column without
re-estimation is the regenerator that fits the gain at the fit's parameters
alone.

===============  ============  =====================  ==================
Frequency error  Timing error  Without re-estimation  With re-estimation
===============  ============  =====================  ==================
0                0             -40.5 dB               -40.5 dB
1                0             -31.3 dB               -40.5 dB
2                0             -25.8 dB               -40.6 dB
5                0             -18.0 dB               -40.6 dB
11               0             -11.3 dB               -40.6 dB
20               0             -6.4 dB                -40.7 dB
46               0             -1.0 dB                -40.6 dB
0                1             -21.8 dB               -38.3 dB
0                2             -16.1 dB               -40.4 dB
30               2             -3.3 dB                -35.7 dB
===============  ============  =====================  ==================

With exact parameters, the depth is set by the rounding of the samples and of
the 9-bit phase index. ``vectors.py --depth`` in ``tests/units/backend``
prints the second column again.

With noise, ``tests/depth/run_depth.py`` (seed 1, 300 bursts per SNR, at
amplitude 72 with random frequency over the Doppler span, continuous timing
and random phase, through the model's fit, demodulator and framer) measures
the residue against the clean burst:

=========  ===============  ===============  ==============  ==============  ===================
SNR        Median, before   Median, after    95th, before    95th, after     Median, full power
=========  ===============  ===============  ==============  ==============  ===================
20 dB      -18.4 dB         -22.5 dB         -12.4 dB        -21.8 dB        -31.9 dB
15 dB      -16.8 dB         -22.5 dB         -8.7 dB         -21.6 dB        -31.2 dB
10 dB      -13.5 dB         -22.4 dB         -4.8 dB         -21.3 dB        -30.6 dB
=========  ===============  ===============  ==============  ==============  ===================

For 300 pairs at each SNR, a second burst 10 dB below the first, with its own
data and a start within the first, is decoded from its own candidate in this
share of the pairs:

===============  =====================  =====================  ======================
First burst      Not cancelled          Cancelled, before      Cancelled, after
===============  =====================  =====================  ======================
20 dB            3.7%                   52.3%                  64.0%
15 dB            2.7%                   33.0%                  54.7%
10 dB            0.3%                   3.7%                   12.3%
===============  =====================  =====================  ======================

The second burst alone in the same noise is decoded in 99.3%, 95.0% and
21.3% of the pairs, which bounds the last column.

The last column counts only the burst's full-power samples. What remains of
the total lies mostly outside the rebuilt samples, in the two ramp-down bits
after the end flag and at the burst's edges, and in the quarter-sample grid of
the search, which leaves up to 1/8 sample of timing error. A strong burst that
overlaps the one being cancelled can pull the frequency estimate, so the
depth in a collision can be lower.

Size and timing
~~~~~~~~~~~~~~~

Synthesis of each unit at the slow corner, with the project's clock gate
setting, gives:

===================  ======  =========  ===========================
Unit                 Cells   Registers  Worst setup slack at 8.51 ns
===================  ======  =========  ===========================
golconda_framer      2,380   1,423      2.8 ns
golconda_regen       8,279   1,349      1.0 ns
golconda_msg_out     2,360   1,106      0.8 ns (``m_axis_tready`` in at 4.25 ns)
===================  ======  =========  ===========================

The 32-entry sent list and the 256 levels make up most of the framer, and the
32-word FIFO most of the message output. In the regenerator, the products are
split by reference nibble and the wide sums are cut into halves, so that no
stage carries a carry chain longer than about 20 bits. The regenerator row
includes its tables and the bit-serial CORDIC (415 cells), and it is 1,135
cells above the regenerator without re-estimation (7,144 cells in the same
synthesis). Its worst path is in the product stage, which is unchanged. The
new logic has at least 1.4 ns of slack.

Unit tests
~~~~~~~~~~

``tests/units/backend/run.sh`` writes vectors from the models, checks that the
regenerator's two constant tables match the model, builds both testbenches
with Verilator and prints one PASS or FAIL line per testbench and for the
whole. It exits non-zero on any failure.

``tb_framer`` runs golconda_framer and golconda_msg_out together on 61 frames.
Every stream word and TLAST, and ``frame_ok``, ``frame_new``, ``frame_length``
and ``frame_levels`` are compared with the model. The frames cover repeats
within and beyond two samples and across the end of the ring, another channel,
a wrong CRC, a missing start flag, a missing end flag, seven ones, a payload
that is not whole bytes, an empty and a 25-byte payload, heavy stuffing, aging
over one and two windows, a full sent list, a held-back stream that fills the
FIFO, and aborts while levels arrive and while a message is written.
``m_axis_tready`` is random.

``tb_regen`` runs golconda_regen against a ring with a model of the slot
buffer port (read latency 3, the sample writer taking one macro for a cycle at
most once every four cycles). It cancels twelve bursts at all four delays and
lane offsets, including two that share a word, one across the end of the ring,
colliding and saturated bursts, and bursts with 20 to 40 units of frequency
error and one or two quarter samples of timing error. It compares both
channels of the ring with the model after each, and fails a run that takes
more than 34 x ``frame_length`` + 2,000 cycles. Aborts are placed in every
pass: in the estimate pass while it correlates, while the CORDIC works and
while it divides, in the search while it correlates and while the CORDIC
works, in the final pass while it correlates and divides, and in the
subtraction pass. An abort before the subtraction pass must write nothing,
and one in the subtraction pass must leave each word either untouched or
finished, finished ones first. Every write-back must land within six cycles
of its read. The runner also checks the arctangent table against the model.

``run.sh --seed N`` adds 60 random frames and 8 random bursts from seed N.
Seeds 1 to 7 passed on the regenerator with the whole-burst re-estimate.
``run.sh --break-model`` flips one bit of each model's expected results and
must end in FAIL.

In the model, ``framer.frame`` decodes one burst against a ``framer.SentList``
and returns ``ok``, ``new``, ``words``, ``levels`` and ``length``, and
``regen.cancel`` subtracts one burst from the ring in place.
