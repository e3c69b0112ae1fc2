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
so entries compared before it count with their old state.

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
room was reserved and a cut message would break the stream, but ``frame_done``
is not pulsed. A ``start`` is ignored while a message is written, which takes
up to 260 cycles after the wait for room.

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

Regenerator
~~~~~~~~~~~

The regenerator starts on ``start`` and captures ``channel``, ``slot``,
``par_offset``, ``par_frac``, ``par_freq``, ``par_phase`` and
``frame_length``. It reads ``frame_levels`` during the whole run, so the
framer must keep them, as it does until its next ``start``. The burst covers
N = 4 x ``frame_length`` samples from ring index
n0 = (1024 x ``slot`` + ``par_offset``) mod 4096, which lie in
``frame_length`` + 1 words, or ``frame_length`` words when n0 is a multiple of 4.
Level L[n] is ``frame_levels`` bit n for n below ``frame_length``. Levels
before the burst are 1 and levels after it repeat the last one.

The burst is rebuilt with the common GMSK step table, delayed by ``par_frac``
quarter samples (f below). For the delay, the frequency pulse is integrated
at 16 points per bit and rounded to 2\ :sup:`-16` turn exactly as the common
table is, so every four fine steps add up to one common step. The fine steps
over the three bits of the pulse are:

.. code-block:: text

   2 3 6 9 16 24 38 56 81 113 153 203 261 326 398 473
   549 622 693 753 806 846 873 888 888 873 846 806 753 693 622 549
   473 398 326 261 203 153 113 81 56 38 24 16 9 6 3 2

The step of sample m of bit n is the sum of the fine steps 16n + 4m - f to
16n + 4m + 3 - f of the symbols n - 2 to n + 1, each weighted by its level as
+1 or -1, where the pulse of symbol k starts at fine step 16(k - 1). For f = 0
this is the common step table. The 256 steps, indexed by f, m and the four
levels, are a table in ``golconda_regen_steps``. The phase of sample j (0 to
N - 1) is::

   phi(j) = par_phase + 64 + j * par_freq + step(0) + ... + step(j)   (mod 2**16)

where the 64 rounds the table index. The reference sample is s(j) =
(cos, sin) of the table index phi(j)[15:7], from a quarter-wave table
Q[k] = floor(127 sin(2 pi k / 512) + 0.5), k = 0 to 128:

========  ===========  ============
Quadrant  cos          sin
========  ===========  ============
0         Q[128 - k]   Q[k]
1         -Q[k]        Q[128 - k]
2         -Q[128 - k]  -Q[k]
3         Q[k]         -Q[128 - k]
========  ===========  ============

with quadrant = phi[15:14] and k = phi[13:7]. Every s(j) has a magnitude
between 126.4 and 127.7.

The gain is fitted by least squares. The envelope is constant, so the
denominator is taken as N x 127\ :sup:`2`:

- C = x(0) conj(s(0)) + ... + x(N-1) conj(s(N-1)), exact in 26 bits per part.
- D = ``frame_length`` x 64516.
- For each part c of C, M = c when c >= 0 and M = -c - 1 (the ones'
  complement) otherwise, q = floor(M x 2\ :sup:`11` / D) by restoring
  division, and the gain part is (q + 1) >> 1, negated when c < 0.

The gain g is 12-bit signed per part with 10 fraction bits. Because a sample's
magnitude is at most 128 x sqrt(2) and that of s(j) below 128, q stays below
2,935 and the parts of g stay within +-1,467. Each stored sample x(j) is then replaced by
y(j) = x(j) - floor((g s(j) + 512) / 1024), computed per part with the complex
product g s(j). The correction is at most 184 in size and fits 9 bits. y is
saturated to -128 and 127. Lanes of the first and last word outside the burst
are written back unchanged.

Memory access
~~~~~~~~~~~~~

The run has two passes over the burst's words through the ``rgn_`` port, each
at one ring lane per cycle, with the division of the two gain parts between
them. The correlation pass reads every word once, in order, keeping up to four
words requested ahead. The subtraction pass first computes each word's four
corrections, then reads the word, merges it and writes it back. Each lane goes
through six pipeline stages: phase step, step plus carrier, phase, reference
and operands, products split by reference nibble, and complex product.

Each word of the subtraction pass is read once and written once. The merged
word is registered on the edge its read data arrives, four edges after the read
was accepted, and the write is requested from that edge. It therefore lands
five cycles after the read, or six when the sample writer takes that macro for
the cycle. To keep that bound, a read is not requested while a write waits or
is due on the next edge, and at most two words lie between read and
write-back. An assertion in ``golconda_regen`` checks that every write-back is
accepted at most six cycles after its read. Within a run each word is read
once per pass, and ``done`` comes after the last write is accepted, so no word
is read again inside its window and no forwarding path is needed.

The division takes 38 cycles per part (three per quotient bit), and the whole
run about 8 cycles per word plus 120. The testbench measured 2,029 cycles for
a 228-level burst and 790 for an 80-level burst, with the sample writer
taking the port in half to all of its possible cycles.

An ``abort`` drops the request, clears the pipeline and returns to idle. Read
data still in flight arrives before the next run's correlation pass and is
ignored. The datapath registers sit behind golconda_clock_gate, which is open
while the unit is not idle or ``start`` is high.

Cancellation depth
~~~~~~~~~~~~~~~~~~

The residue left by the model on clean, noise-free bursts of 228 levels at an
amplitude of 60, averaged over the four delays, is given below against the
error of ``par_freq`` (in 2\ :sup:`-16` turn a sample):

===============  ==============================
Frequency error  Residual power to burst power
===============  ==============================
0                -40.5 dB
1                -31.3 dB
2                -25.8 dB
3                -22.4 dB
5                -18.0 dB
===============  ==============================

With exact parameters, the depth is set by the rounding of the samples and of
the 9-bit phase index. A frequency error turns the burst by a growing angle
that one complex gain cannot follow. In the unit test, with noise of 2 LSB
rms per part, the depth of a clean burst is -26.6 dB, which is the noise level.

Size and timing
~~~~~~~~~~~~~~~

Synthesis of each unit at the slow corner, with the project's clock gate
setting, gives:

===================  ======  =========  ===========================
Unit                 Cells   Registers  Worst setup slack at 8.51 ns
===================  ======  =========  ===========================
golconda_framer      2,380   1,423      2.8 ns
golconda_regen       7,194   1,166      0.6 ns
golconda_msg_out     2,360   1,106      0.8 ns (``m_axis_tready`` in at 4.25 ns)
===================  ======  =========  ===========================

The 32-entry sent list and the 256 levels make up most of the framer, and the
32-word FIFO most of the message output. In the regenerator, the products are
split by reference nibble and the wide sums are cut into halves, so that no
stage carries a carry chain longer than about 16 bits.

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
most once every four cycles). It cancels eight bursts at all four delays and
lane offsets, including two that share a word, one across the end of the ring,
colliding and saturated bursts and frequency errors, and compares both
channels of the ring with the model after each. It also checks that an abort
in the correlation pass writes nothing, that one in the subtraction pass
leaves each word either untouched or finished, finished ones first, and that
every write-back lands within six cycles of its read.

``run.sh --seed N`` adds 60 random frames and 8 random bursts from seed N.
``run.sh --break-model`` flips one bit of each model's expected results and
must end in FAIL.

In the model, ``framer.frame`` decodes one burst against a ``framer.SentList``
and returns ``ok``, ``new``, ``words``, ``levels`` and ``length``, and
``regen.cancel`` subtracts one burst from the ring in place.
