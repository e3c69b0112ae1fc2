Correlator bank and peak picker
-------------------------------

The correlator bank scores window offsets. For each offset it reads 33 ring
words, forms 32 complex partial sums against the reference, transforms them
with a 32-point FFT and either writes the best bin and its metric to the
channel's metric store (scan) or returns three full-precision bins (rescore).
golconda_correlator is the bank's top level. It holds the command port, the
word requests and the partial sums, and contains golconda_fft and
golconda_bin_max, which holds both metric stores. The peak picker,
golconda_peak_picker, reads a metric store after a scan and fills the
candidate table.

The bit-exact reference is ``model/golconda/bank.py`` and
``model/golconda/peak_picker.py``:

=========================================================  ====================================================
Function                                                   Result
=========================================================  ====================================================
``bank.scan(ring, channel, slot, shift, offset, count)``   entries (bin, metric) per offset and the window sum
``bank.rescore(ring, channel, slot, offset, count, bin)``  (offset, bin, i, q, power) in output order
``bank.score(ring, channel, slot, offset)``                the 32 FFT outputs (i, q) in natural bin order
``bank.metric_words(entries, offset, old)``                the 512 metric store words after a scan
``peak_picker.pick(entries, window_sum, threshold)``       the 64 table entries, None or (offset, bin, metric)
``peak_picker.PeakTable(table).take_strongest()``          the next candidate that cand_req returns, or None
=========================================================  ====================================================

A ring is given as ``ring[channel][index] = (i, q)`` with index 0 to 4,095.
A full scan of 2,048 offsets takes about 0.1 s in the model.

Commands
~~~~~~~~

A command is accepted on an edge where ``cmd_valid`` and ``cmd_ready`` are
high. ``cmd_ready`` is low from then until the command is done, and ``busy``
is its complement. ``cmd_count`` must be 1 to 2,048. The offsets are
``cmd_offset`` to ``cmd_offset`` + ``cmd_count`` - 1. An offset past 2,047
reads the ring samples that follow the window, and its ``res_offset`` and
metric store address keep the low 11 bits.

========================  ==============================================================
Command                   Outputs
========================  ==============================================================
scan                      ``metric_write`` pulse per offset, in offset order, then
                          ``scan_done``. ``window_sum`` is cleared on acceptance and
                          holds the sum of the written metrics from ``scan_done`` on.
rescore                   three ``res_valid`` pulses per offset, in offset order, for
                          bins ``cmd_bin`` - 1, ``cmd_bin`` and ``cmd_bin`` + 1 (modulo
                          32), with ``res_offset``, ``res_bin``, ``res_i``, ``res_q``
                          and ``res_power``. The metric store is not touched.
========================  ==============================================================

``metric_shift`` is taken when the command is accepted. ``abort`` ends a
command on the next edge. Read data still in flight from the slot buffer is
then ignored, and the metric store words of a partly written scan are left as
they are.

Partial sums
~~~~~~~~~~~~

For window offset k of window slot s, sample n (0 to 127) is ring sample
(1,024·s + k + n) mod 4,096. With x[n] the sample and r[n] the reference
sample, partial sum j (0 to 31) is

.. math::

   P_j = \sum_{m=0}^{3} x[4j+m] \cdot \overline{r[4j+m]}

that is, for each product, re = xi·ri + xq·rq and im = xq·ri - xi·rq. The sums
are exact. The magnitude of a product is at most 1,792 per component and of a
sum 7,168, so P is carried as 15-bit signed.

The reference is the 128-sample 4-bit waveform of the formats section. It is
held in ``rtl/golconda_bank_reference.sv``, which
``model/golconda/make_bank_reference.py`` writes from the model. You must
rerun that script whenever the GMSK definition in ``golconda.gmsk`` changes.

The bank reads the 33 words w0 to w0 + 32 (modulo 1,024) with w0 the word of
sample 1,024·s + k, through the slot buffer's ``cor_`` port. When word j + 1
arrives, the lanes from the sample's lane on in word j and the lanes below it
in word j + 1 form the four samples of P_j. Each cycle with read data gives
four complex products and one partial sum, so the sums leave three cycles after
their second word.

The next offset's 33 requests start on the edge that accepts the last request
of the current one, provided that the FFT has a free transform slot. A dropped
``cor_ready`` only delays the requests.

FFT
~~~

The FFT is a 32-point radix-2 decimation-in-frequency transform over the
partial sums, sign-extended to 16 bits. Stage s (1 to 5) pairs index i (bit
5 - s clear) with i + h, where h = 2\ :sup:`5-s`, and applies the butterfly
with twiddle index t = (i mod h)·2\ :sup:`s-1`. The outputs of the last stage
are in bit-reversed order, so the output at index i is bin bitrev5(i). Bin b
of 16 or more is the negative frequency b - 32.

For inputs a (upper) and b (lower), each component 16-bit signed, the
butterfly gives

=========  ===============================================================
Output     Rule
=========  ===============================================================
upper      (a + b + 1) >> 1 for each component
lower      d = a - b, then (dr·wr - di·wi + 256) >> 9 and
           (dr·wi + di·wr + 256) >> 9
=========  ===============================================================

Shifts are arithmetic, so each stage halves with round-half-up and the result
keeps 16 bits. The lower output is the exact complex product, rounded once.
The RTL forms it with three multipliers, as wr·(dr + di) - di·(wr + wi) and
wr·(dr + di) + dr·(wi - wr), which gives the same integers. The twiddle W\
:sub:`t` = e\ :sup:`-j2πt/32` is 9-bit signed with wr =
clip(round(256·cos(2πt/32)), -256, 255) and wi = -clip(round(256·sin(2πt/32)),
-256, 255):

===  ====  ====  ===  ====  ====  ===  ====  ====
t    wr    wi    t    wr    wi    t    wr    wi
===  ====  ====  ===  ====  ====  ===  ====  ====
0    255   0     6    98    -237  12   -181  -181
1    251   -50   7    50    -251  13   -213  -142
2    237   -98   8    0     -255  14   -237  -98
3    213   -142  9    -50   -251  15   -251  -50
4    181   -181  10   -98   -237
5    142   -213  11   -142  -213
===  ====  ====  ===  ====  ====  ===  ====  ====

Every output is close to the DFT of the partial sums divided by 32. The
magnitude of a partial sum is at most 4·181.1·7.62 = 5,515 (the largest sample
times the largest reference sample). A stage multiplies the largest magnitude
by at most 1.002 (the largest twiddle magnitude over 256) and adds at most
0.71 of rounding, so every FFT value stays within 5,570. No register
overflows, and bin search squares only the low 14 bits of each output, which
an assertion checks.

Transform memories
~~~~~~~~~~~~~~~~~~

The FFT is built as in "A P-parallel radix-2 memory-based FFT" (IEEE
Transactions on Circuits and Systems II, vol. 70, no. 8, 2023), Section III,
with P = 2·FFT_BRANCHES lanes and FFT_BRANCHES butterflies. Each lane has a
memory of three transform slots of 32/P words, in flip-flops with one clock
gate per word. All lanes share one read address and one write address.

==========================  =====================================================
Step                        Rule
==========================  =====================================================
load                        P_j goes to lane j mod P, address j / P
read for stage s            address rotr\ :sup:`s`\ (c), the same in every lane
lane rotation               lane q feeds lane rotl(q) (wiring only)
serial-parallel swap        the low cycle bit and the low lane bit are exchanged,
                            with two registers per butterfly
butterfly                   lanes 2m (upper) and 2m + 1 (lower), output written
                            back at address rotr\ :sup:`s`\ (c), c now counting
                            the cycles after the swap
stage 5                     outputs go to bin search, lane l of cycle c holding
                            bin bitrev5(c·P + l)
==========================  =====================================================

Here c is the cycle count within a block (S = 5 - log2 P bits), and rotr and
rotl rotate the bits by one place, so the serial part of every index
moves by a perfect shuffle at each stage and data is written to the addresses
that the same stage has just read. A stage takes 32/P cycles (a block).

Blocks alternate between two streams, each running one transform, so a stream
reads stage s + 1 two blocks after stage s. The butterfly pipeline writes a
result six cycles after its read, and the shuffle moves a word up to three
cycles later (one at P = 8), which two blocks cover at both P = 4 (16 cycles)
and P = 8 (8 cycles). The third slot takes the next
offset's partial sums. A stream takes the oldest loaded slot in the last cycle
of the other stream's block and frees it at the end of its stage 5. A
transform therefore completes every 80/FFT_BRANCHES cycles in steady state.

golconda_fft has these ports inside the bank:

======================  =========  ========================================================
Port                    Direction  Meaning
======================  =========  ========================================================
``data_clk``            in         gated datapath clock
``load_ready``          out        a transform slot is free and not yet claimed
``load_claim``          in         pulse, the correlator starts the 33 reads of an offset
``load_valid``          in         one partial sum, in ``load_re`` and ``load_im`` (15 bits)
``out_valid``           out        one cycle of stage 5, with ``out_first`` and ``out_last``
``out_time``            out        the cycle c of the outputs in ``out_re`` and ``out_im``
``out_re``, ``out_im``  out        P outputs of 16 bits, lane l holding bin bitrev5(c·P + l)
``idle``                out        no slot loaded or in flight, for an assertion
======================  =========  ========================================================

Bin search
~~~~~~~~~~

For each output, power = I\ :sup:`2` + Q\ :sup:`2` (unsigned). The best bin
has the largest power, ties going to the lowest bin number. The metric is
min(2,047, power >> ``metric_shift``), and the entry is the bin in [15:11] and
the metric in [10:0]. The window sum is the 22-bit sum of the metrics of the
command, which cannot overflow.

Powers are formed on two paths, each with two 14-bit squarers and an adder.
Every FFT output stays within 5,570, so a power is below 2·5,570\ :sup:`2` =
62,049,800 and is kept in 26 bits, which an assertion checks. Lanes 2m and
2m + 1 of the FFT form pair m. Path 0 takes the even lane of each pair and
path 1 the odd one. Pair 0 goes straight to the paths, and pair m waits m
blocks in a chain of registers one block long, so each path takes one output
per cycle in 16 steps. Each chain shifts while the transform's outputs arrive
and again in its own pair's turn, and holds in every other cycle, so its clock
is stopped then. At FFT_BRANCHES = 2 the two shifts of pair 1 follow each
other without a gap.

Step s = m·32/P + c carries the outputs of cycle c of pair m, which are bin
b = bitrev5(c·P + 2m) on path 0 and bin b + 16 on path 1. Path 1 wins only
with a larger power, and the winner is then compared with the best bin so far
on power and inverted bin, so that a tie goes to the lower bin in both
comparisons.

Cycles are counted from the first output of the transform (cycle 0), and each
row gives what is registered at the end of the cycle.

============  ================================================================
End of cycle  Registered
============  ================================================================
s             outputs of step s (0 to 15) in the square registers
s + 1         the powers of step s
s + 2         the larger of the two powers
s + 3         the best bin so far, final at the end of cycle 18
19            the metric, scaled and saturated
19 and 22     metric store read and write of the offset's word (scan)
20            the window sum, with ``metric_write`` high in cycle 21
17, 19, 21    the captured bins in path 0 (rescore)
22            ``done`` and, in a scan, ``scan_done`` for the last offset
23            the next offset
============  ================================================================

The next transform can start in cycle 24, which is the shortest spacing that
the FFT gives at FFT_BRANCHES = 2 (three blocks, although transforms average 40
cycles). At 4 the shortest spacing is seven blocks (28 cycles). An assertion
checks that no transform starts within the 24 cycles of the previous one.

In a scan, each entry is written by a read-modify-write of its metric word. The
word is read as shown above, its lane (offset mod 4) is replaced by the entry,
and the word is written back, so lanes that the scan does not cover keep their
old value, at the start or end of a scan as well. The merged word is formed in
the ``mr_rdata`` register, which also drives the write data of both macros.
``mr_rdata`` therefore changes outside ``mr_rvalid``, and you should sample it
only while ``mr_rvalid`` is high.

For a rescore, the three bins are captured from the square registers as their
steps pass. The targets never differ by 16, so at most one is captured per
step. After the sweep the captured bins go through path 0 one at a time, every
other cycle, and leave with their power: ``res_valid`` is high in cycles 19, 21
and 23. ``res_i`` and ``res_q`` are the 16-bit FFT outputs, sign-extended from
the 14 bits held, and ``res_power`` is their power. The ``res_`` outputs are
valid only while ``res_valid`` is high.

Metric stores
~~~~~~~~~~~~~

u_metric_ch0 and u_metric_ch1 are 512x64 macros. Address, enable, write flag
and write data come from registers, and read data is captured in one register
per macro on the second edge after the access is registered.

The peak picker reads through ``mr_``. A request is accepted on an edge where
``mr_req`` and ``mr_ready`` are high, and ``mr_rdata`` is valid with
``mr_rvalid`` in the cycle after the third edge from there. ``mr_ready`` is low
only in the two cycles of a word merge in which the bank takes the macro port
itself (its read and its write), and it never depends on ``mr_req``.

Throughput
~~~~~~~~~~

With ``cor_ready`` always high, the unit test measures a 2,048-offset scan.

=============  ===================  =======================
FFT_BRANCHES   Cycles per offset    Longest gap
=============  ===================  =======================
2              40.00                40
4              33.00                36
=============  ===================  =======================

At FFT_BRANCHES = 2 the FFT sets the pace, and at 4 the 33 word reads do.

Peak picker
~~~~~~~~~~~

On ``start`` the picker writes zero to all 64 table entries while it forms
threshold · ``window_sum`` (30 bits) by shift and add. It then reads the
channel's metric store word by word (offsets 0 to 2,047) and takes every offset
that passes both tests below.

==================  ============================================================
Test                Rule
==================  ============================================================
threshold           m ≥ 1 and m·2\ :sup:`15` ≥ threshold · window_sum, with
                    ``threshold`` in Q4.4, so m is at least threshold/16 times
                    the mean over 2,048 offsets
local maximum       a maximal run of equal metrics from ka to kb (one offset or
                    more) is one peak at (ka + kb) >> 1 when the metrics next to
                    the run are both lower; offsets outside the window count as
                    lower
==================  ============================================================

The candidate's bin is the entry's bin at the peak offset, which the picker
reads again from the store. While the table has room, candidates are written
to entries 0, 1, 2 and so on. When it is full, a candidate replaces the
weakest entry only if its metric is larger. The weakest entry has the lowest
metric, ties going to the highest offset, and is found again by reading the
table after every replacement. The table therefore ends up with the 64 best
candidates, ranked by metric and then by lower offset. ``done`` pulses with
``candidate_count`` (0 to 64) when the last offset has been examined.

``cand_req`` reads the table and returns the valid entry not yet taken with
the largest metric, ties going to the lowest offset. It sets the entry's taken
bit and pulses ``cand_valid`` with ``cand_found`` high and the entry, or with
``cand_found`` low when none is left. A request that arrives during a pick is
answered after ``done``. Table words are in the candidate word format.

A pick takes about ten cycles per metric word plus about 75 cycles per
replacement, and a request about 70 cycles.

Clock gating
~~~~~~~~~~~~

The datapath registers of the bank run on a clock that is gated off while the
bank is idle and no command is waiting. Those of the peak picker are gated off
while it is idle with no start or request. Each FFT memory word has its own
gate, enabled in the cycle of its write. All of these gates are opened by
``test_enable``.

The write bus of each slot and lane of the FFT memory is split by pairs of
words. A pair's bus is held at zero unless one of its two words is written in
that cycle, so that the data pins of the other words, whose clocks are
stopped, do not follow the butterfly results.

Verification
~~~~~~~~~~~~

``tests/units/bank/run.sh`` writes ring contents and expected results with the
model, builds the bank in Verilator with FFT_BRANCHES set to 2 and then 4, and
checks every metric word (read back through ``mr_``), every window sum, every
rescore result, the cycles per offset and a scan after an abort. Set
``BRANCHES`` to run one width only. ``tests/units/peak_picker/run.sh`` checks
the candidate count and the order of every candidate returned by
``cand_req`` on four metric stores: a few strong and saturated peaks, dense
noise that overflows the table about 600 times, plateaus at both window edges,
and a store of zeros. Both stand-ins drop ``ready`` at random.

Size
~~~~

``make counts`` synthesizes at the slow corner with inferred clock gates and
keeps every unit as its own module. The table gives its counts for the bank
and the peak picker at FFT_BRANCHES = 2 and 4.

========================  ==========  =========  ==========  =========
Module                    Cells (2)   Registers  Cells (4)   Registers
========================  ==========  =========  ==========  =========
golconda_correlator       3,226       355        3,192       355
golconda_bank_reference   50          0          50          0
golconda_fft              13,074      3,970      19,645      4,788
golconda_bin_max          3,959       1,005      4,341       1,229
bank in total             20,309      5,330      27,228      6,372
golconda_peak_picker      1,451       392        1,453       392
========================  ==========  =========  ==========  =========

In golconda_bin_max at two branches, the two power paths take about 1,600
cells, the chains of pair 1 hold 448 register bits and the two read registers
with ``mr_rdata`` another 192. A path per lane needs eight squarers and came to
6,962 cells. A single path would need a queue of up to 32 outputs, because
transforms can start 24 cycles apart, and that queue costs more than the two
squarers it saves.

The FFT memories (3,072 bits) and their read multiplexers account for most of
the difference to the planned 14,500 cells of the bank.
