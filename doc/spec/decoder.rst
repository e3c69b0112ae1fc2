Fit, demodulator and detector
-----------------------------

The decode step turns one candidate into 256 channel levels. The fit
(golconda_fit) takes the strongest candidate from the peak picker, has the
bank rescore the offsets and bins around it at full precision, and derives the
burst's timing, frequency and carrier phase. The demodulator (golconda_demod)
reads the burst from the ring, interpolates and derotates it, and correlates
every bit against the eight level patterns of the GMSK step table. The
detector (golconda_viterbi, inside golconda_demod) is a coherent 16-state
Viterbi detector with register-exchange survivors and a decision-directed
phase tracker. The reference is ``model/golconda/fit.py`` and
``model/golconda/demod.py``, and every value below is bit-exact with them.

Phases are in units of 2\ :sup:`-16` turn and wrap modulo 2\ :sup:`16`.
Shifts written ``>>`` are arithmetic (they round towards minus infinity), and
"round by 2\ :sup:`k`" means ``(x + 2^(k-1)) >> k``.

Fit
~~~

On ``start`` the fit pulses ``cand_req`` on the next edge and waits for
``cand_valid``. When ``cand_found`` is low it pulses ``empty`` and stops.
Otherwise it takes the candidate offset k, limited to 1 to 2,046, and bin b.

The fit then issues rescore commands with ``fcmd_offset`` = k - 1,
``fcmd_count`` = 3 and ``fcmd_bin`` = b. The nine results arrive in rows
(offsets k - 1, k, k + 1) of three columns (bins b - 1, b, b + 1), and the fit
counts them without reading ``res_offset`` or ``res_bin``. The largest
``res_power`` wins, and a later result only replaces it when strictly larger.
When the winner is not the centre (row 1, column 1), k moves by row - 1 (and
is limited to 1 to 2,046 again), b moves by column - 1 modulo 32, and the nine
offsets and bins are rescored. After four moves the fit goes on with the last
results, bracketed or not.

The following values come from the last nine results.

=========  ==========================================================
Name       Value
=========  ==========================================================
P-, P0,    ``res_power`` of column 1 in rows 0, 1 and 2 (bin b at
P+         offsets k - 1, k and k + 1)
X-, X0,    ``res_i`` + j ``res_q`` of row 1 in columns 0, 1 and 2
X+         (bins b - 1, b and b + 1 at offset k)
=========  ==========================================================

Timing. P-, P0 and P+ are shifted right together by one bit until all three
are below 2\ :sup:`16`. With curvature C = 2·P0 - P- - P+ and slope
S = P+ - P-, the timing offset T is 0 when C <= 0, and otherwise the divider's
result for S and C with a shift of 1, 8 quotient bits and a limit of 127. T is
the parabola's peak in 1/64 sample from offset k.

Frequency. With D = 2·X0 - X- - X+ and N = X- - X+, a CORDIC rotates D onto
the positive real axis and applies the same rotations to N. The rotated D is
the scale s (the CORDIC gain of 1.6468 is common to both), and the real part
of the rotated N is the projection p. The measured fine frequency M is 0 when
s is 0, and otherwise the divider's result for p and s with a shift of 0, 11
quotient bits and a limit of 1,023. M is the offset from the centre of bin b
in 2\ :sup:`-16` turn per sample (512 per bin).

The divider first shifts numerator and denominator right together (>>), one
bit at a time, until the denominator is below 2\ :sup:`16`. The divisor is the
denominator shifted left by the given shift. When the numerator's magnitude is
at least twice the divisor, the quotient q is all ones. Otherwise the
remainder starts at the magnitude, and for each quotient bit, most significant
first, the bit is 1 when the remainder is at least the divisor, the divisor is
then subtracted, and the remainder is doubled. The result is
min((q + 1) >> 1, limit) with the numerator's sign.

The training sequence couples timing and frequency: a frequency error moves
the power peak, and a timing error biases M. The fit removes both couplings:

.. code-block:: text

   delay    = T - (T >> 4) - (M >> 3) - (M >> 5) - (M >> 6)        1/64 sample
   residual = M - (delay >> 1) + (delay >> 3) - (delay >> 5)      2^-16 turn per sample
   step     = (delay + 8) >> 4, limited to -4 .. 4                  quarter samples
   position = 4·k + step

Phase. A CORDIC in vectoring mode gives the angle A of X0. With the bin taken
as signed (b - 32 for b >= 16) and F = ``par_freq``:

.. code-block:: text

   base      = A - 768·b - 64·residual + residual + (residual >> 1)
   par_phase = base + ((F · step) >> 2)

The term 768·b + 62.5·residual is the carrier's turn from the first training
sample to the centre of the bank's partial sums, and the last term moves the
phase from offset k to the refined start.

A vectoring pass (on D and on X0) first turns its input by half a turn when
the real part is negative, negating both parts and starting the angle at
32,768. It then runs 14 steps on 21-bit signed values. Step i adds y >> i to x,
subtracts x >> i from y and adds the angle below when y >= 0, and does the
opposite otherwise. The pass on N negates N when D was negated and repeats
D's 14 directions.

====  ====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==
i     0     1     2     3     4    5    6    7   8   9   10  11  12  13
atan  8192  4836  2555  1297  651  326  163  81  41  20  10  5   3   1
====  ====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==

The fit pulses ``par_valid`` with these outputs, which then hold until the
next ``start``:

==============  ======  ==========================================================
Output          Width   Value
==============  ======  ==========================================================
``par_offset``  11      position >> 2, window offset of the first training sample
``par_frac``    2       position & 3, further delay in quarter samples
``par_freq``    16      512·b + residual, signed phase step per sample
``par_phase``   16      carrier phase at the first training sample
``par_metric``  11      ``cand_metric`` of the candidate
==============  ======  ==========================================================

Each step takes one cycle, a CORDIC step two. After the last result of a
rescore the fit needs about 130 cycles, and a rescore with the bank at 40
cycles per offset about 150, so a candidate that is bracketed at once takes
about 300 cycles and one that moves four times about 900.

Demodulator
~~~~~~~~~~~

The demodulator starts on ``start`` (the fit's ``par_valid``) and uses
``channel``, ``slot`` and the ``par_`` inputs directly, so they must hold
until ``lvl_last``. The burst's first sample is ring index
i0 = (1,024·slot + ``par_offset``) mod 4,096. The demodulator reads the 257
words from i0[11:2] on (modulo 1,024) through ``dem_``, keeping at most two
words requested or buffered. Reads still in flight when ``start`` arrives
belong to the previous burst and are dropped.

Samples s\ :sub:`n` (n = 0 to 1,024) are taken from lane i0[1:0] on. With
f = ``par_frac``, each output sample is interpolated as
u\ :sub:`n` = (4 - f)·s\ :sub:`n` + f·s\ :sub:`n+1` for n = 0 to 1,023 (10-bit
I and Q, four times the sample scale).

Sample n is derotated by the angle

.. code-block:: text

   angle(n) = 12060 - par_phase - n·par_freq - correction(n >> 2)

12,060 is the sum of the middle four steps of the step table, which centres
the pattern phases below. The angle is rounded to 8 bits, e = (angle + 128)
>> 8 (mod 256), and cos and sin come from a table of round(127·cos(2πe/256))
and round(127·sin(2πe/256)), built from one quarter wave. The derotated
sample is

.. code-block:: text

   a = (uI·cos - uQ·sin + 256) >> 9        9-bit signed
   b = (uI·sin + uQ·cos + 256) >> 9

For the eight level patterns (previous, current, next) of bit n, the phase
after step m (m = 0 to 3) relative to the state's quadrant is

.. code-block:: text

   psi(m) = p·14222 + c·2162 + sum of steps 0..m of the pattern's step table row

with p and c the previous and current level as +1 or -1. Patterns are
numbered 4·previous + 2·current + next with levels as bits, as in the step
table. The four patterns with previous level 1 (rows k = 2·current + next)
use the constants below, round(31·cos ψ) and round(31·sin ψ). A pattern with every level inverted has ψ negated, so it
reuses them with the sine's sign changed.

==================  ==========  ==========  ==========  ==========
(current, next)     m = 0       m = 1       m = 2       m = 3
==================  ==========  ==========  ==========  ==========
(0, 0)              (16, 27)    (23, 21)    (29, 12)    (31, 0)
(0, 1)              (16, 27)    (22, 22)    (27, 16)    (28, 12)
(1, 0)              (-12, 29)   (-21, 23)   (-27, 16)   (-28, 12)
(1, 1)              (-12, 29)   (-22, 22)   (-29, 12)   (-31, 0)
==================  ==========  ==========  ==========  ==========

Over the four samples of a bit the sums AC = Σ a·cos, BS = Σ b·sin,
BC = Σ b·cos and AS = Σ a·sin are formed for each of these four patterns
(16-bit). Pattern 4 + k (previous level 1) gets the branch values
re = AC + BS and im = BC - AS, and pattern 3 - k (all levels inverted) gets
re = AC - BS and im = BC + AS. Each is rounded by 2\ :sup:`7` and limited to
-63 .. 63, which gives the detector 16 seven-bit values per bit. After the
256th bit the demodulator feeds the detector 62 more steps with all branch
values 0, four cycles apart.

The demodulator takes one sample per cycle. The pattern table holds the
magnitude of each cosine (5-bit), and rows (1, 0) and (1, 1) subtract their
cosine products. AC and BC start at 64 on the first sample of a bit, so the
rounding of each branch value is a plain shift by 7. None of these values can
overflow, which makes 16 bits exact. The magnitudes of uI and uQ are at most
512 and no entry of the rotation table exceeds 127.7 in magnitude, so the
vector (a, b) is shorter than 724·127.7/512 + 0.71 < 182. No pattern entry
exceeds 31.4 in magnitude, so every sum and every branch value before the
shift stays below 4·182·31.4 + 64 < 22,900 in magnitude.

Phase tracking
~~~~~~~~~~~~~~

After each step the detector reports the sign of the quadrature error on the
best state's last branch. The correction of bit j is the correction of bit
j - 1 plus 256 times the sign reported by step j - 4 (0 for j < 4), so the
tracker turns the carrier by up to 1.4 degrees per bit. The demodulator holds
the last sample of bit j - 1 until that sign has arrived, which at full speed
never stalls it. The measured range of the tracker is given under
measured performance below.

Detector
~~~~~~~~

A state holds the phase quadrant Q (the sum of all levels up to bit n - 2,
as +1 and -1, modulo 4), the previous level p and the current level c.

=======  =========  ==============================================================
Bits     Field      Meaning
=======  =========  ==============================================================
[3:2]    Q          carrier phase at the start of the bit, in quarter turns
[1]      p          level of bit n - 1
[0]      c          level of bit n
=======  =========  ==============================================================

For the next level x, state (Q, p, c) moves to (Q + p, c, x), with p taken as
+1 or -1. The branch metric is the real part of the pattern's branch value
turned back by the quadrant of the state it leaves:

=======  =============
Q        Branch metric
=======  =============
0        re
1        im
2        -re
3        -im
=======  =============

State t = (Q', c, x) is reached from "up" (Q' - 1, 1, c) with pattern
(1, c, x) and from "down" (Q' + 1, 0, c) with pattern (0, c, x). Metrics are
12-bit and compared modulo 2\ :sup:`12`: the up path is taken when
(up metric + up branch) - (down metric + down branch) is not negative. At
``start`` state 2 (Q = 0, p = 1, c = 0, the level before the training and the
first training level) gets metric 0 and the others -512.

After each step the best state is the winner of a tree of pairwise compares
(0 against 1, 2 against 3, and so on, then the winners in the same order) on
the new metrics, where the higher index wins only when strictly ahead. Every
state metric more than 512 below the previous step's best is raised to that level, which keeps
all 16 metrics within the modulo range. The two quadrant parities never meet
in the trellis, and with the floor the odd set tracks the hypothesis of a
carrier a quarter turn off, so both take part in the best state.

Each survivor is 64 levels deep, the newest at bit 0. The new survivor of
state t is that of its chosen predecessor shifted by one with x added. Bits 0
and 1 are t's own x and c, and bit 2 is the decision, so only bits 63 to 2 are
registers. Bits 3, 5, ..., 63 are stored inverted, which makes each bit of the
exchange a single inverting multiplexer. Keep this in mind when you read the
survivor array in a simulation. From step 62 on, bit 63 of the best state's
survivor is put out on ``lvl_valid``, which gives the levels of bits 0 to 193 during the data steps
and bits 194 to 255 during the 62 flush steps. ``lvl_last`` marks the 256th.

Four add-compare-select units serve the 16 states, one quadrant per cycle in
the order 0, 1, 3, 2. Unit k (k = 2·c + x) computes state 4·Q + k from the up
pattern 4 + k and the down pattern k. The results of quadrants 0, 1 and 3 are
held until quadrant 2 is done, because later quadrants still read the old
metrics of their neighbours. The held metrics are floored as they are written.
Quadrant 2 is floored one cycle later, which is safe because quadrant 0 of the
next step reads only quadrants 1 and 3.

The best state is searched one quadrant per cycle, a cycle behind the units.
Each search cycle compares the four new states of one quadrant with each other
and with the best state so far. The new metrics of a step lie within 701 of
each other, so the modulo compare orders them consistently, and the tree gives
the lowest-numbered state among those with the highest metric. The search
keeps that state. For the held quadrants the level comes from the
predecessor's survivor, because the survivors move only on cycle 3.

A step takes four cycles, and the next step can start on cycle 4:

=======  ====================================================================
Cycle    Work
=======  ====================================================================
0        add, compare and select for quadrant 0
1        add, compare and select for quadrant 1, search of quadrant 0
2        add, compare and select for quadrant 3, search of quadrant 1
3        add, compare and select for quadrant 2, search of quadrant 3,
         metrics (held ones floored), survivors and quadrature signs written
4        floor on quadrant 2, search of quadrant 2, level and error sign out
         (next step's cycle 0)
=======  ====================================================================

Steps must be at least four cycles apart, and the branch inputs must hold
until the next step. An assertion checks the spacing in simulation.

The quadrature error of a branch is its value turned by the quadrant, taken
from the imaginary part: im, -re, -im and re for Q = 0 to 3. Its sign is kept
per state with the decision, and the best state's sign goes to the tracker.

A burst takes 256 data steps and 62 flush steps, 1,289 cycles from
``start`` to ``lvl_last`` when the slot buffer is always ready. The level and
error sign of a step are put out five cycles after its ``step_valid``.

Clock gates
~~~~~~~~~~~

Each unit gates its datapath clock through golconda_clock_gate while it is
idle: the fit outside a decode, the demodulator outside a burst, and the
detector's survivor array outside cycle 3 of each step. Control registers and
the read counters run on ``clk``.

Measured performance
~~~~~~~~~~~~~~~~~~~~

The table gives the model's results on 300 bursts per row, generated by
``tests/units/decoder/measure.py`` with random data, amplitude (15 to 60 LSB),
timing, frequency across all 32 bins and phase, scored by the bank's model.
SNR is per sample. A collision adds a second burst of random frequency, within
300 samples of the first.

=================================  ===========  ===========  =========  ===========
Bursts                             Timing rms   Frequency    Phase rms  Bursts with
                                   (sample)     rms / max    (units)    level errors
=================================  ===========  ===========  =========  ===========
clean, 40 dB                       0.11         2.5 / 12     171        0
20 dB                              0.14         4.4 / 15     250        0
15 dB                              0.16         7.1 / 30     447        0
10 dB                              0.22         11.4 / 46    735        0
7 dB                               0.31         16.6 / 52    1,055      2
5 dB                               0.36         20.2 / 82    1,266      13
15 dB, second burst 10 dB below    0.23         15.8 / 86    979        3
15 dB, second burst 6 dB below     0.31         21.5 / 86    1,359      58
=================================  ===========  ===========  =========  ===========

Timing is quantized to quarter samples, which alone gives 0.07 sample rms. At
15 dB the frequency error is about 7 units rms, which would turn the carrier
by about 40 degrees over a 1,024-sample burst, and the tracker removes it. To find
the tracker's range, ``par_freq`` was offset on purpose at 15 dB: with 16 or
32 units added no burst of 300 had a level error, with 48 units one had, and
with 64 units, the tracker's limit of 256 per bit, 63 had. A second burst
6 dB below the first corrupts about one decode in five. Amplitudes of 4 to 8
LSB and of 90 to 120 LSB at 15 dB gave no level error in 300 bursts each, so
the fixed scaling of the branch values needs no gain control. These runs start
the detector from the true candidate. The scan and pick need METRIC_SHIFT 12
for a lone burst above 86 LSB, they can lose a lone burst at any amplitude
and setting when its carrier lies within about 0.03 bin of a bin edge at
-12.5 bins or below, and they do not always find both of two bursts in one
window (interface, Control fields).

Size
~~~~

Synthesis at the slow corner, with every unit kept as its own module as in
``runs/unit_counts.rst``, gives the counts below. The demodulator row does not
include the detector. The first synthesis had 16 add-compare-select units and
a tree of compares.

================  ======  ======  =========  =====================
Unit              Budget  Cells   Registers  Cells, first synthesis
================  ======  ======  =========  =====================
golconda_demod     3,000   7,950        777                  9,611
golconda_viterbi   5,000   5,883      1,411                  9,790
golconda_fit       2,500   4,246        592                  4,456
total             10,500  18,079      2,780                 23,857
================  ======  ======  =========  =====================

With the other units as they stand, the flat synthesis of the whole design
gives 58,042 cells, 5,893 fewer than with the first decoder. Most of what remains is storage that the four-cycle step needs.
The survivor array is 992 registers, and the old metrics, held results and
search state of the detector are another 400.

Verification
~~~~~~~~~~~~

``tests/units/decoder/run.sh`` writes vectors from the model (bursts of every
kind above, candidates at the window's ends, a window without a burst and an
empty candidate table) and runs two testbenches in Verilator. The fit's
testbench answers the rescore commands from the bank model's output around the
candidate and compares all ``par_`` outputs and the number of rescores. The
demodulator's testbench serves reads with ``dem_ready`` dropping at random and
compares all 16 branch values of every data step and all 256 levels. Both
also abort a run part way, reset in another, and start the next at once.
