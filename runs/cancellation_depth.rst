Cancellation depth
==================

The regenerator removes each decoded burst from the ring by remodulating it
with the fit's timing, frequency and phase, fitting one complex gain over the
burst and subtracting the result. How much of the burst it leaves behind
decides whether a weaker burst underneath can be decoded on the next pass.
``tests/depth/run_depth.py`` measures this on the model, through the same
decode chain that the block runs, and ``tests/depth/run.sh`` runs it with its
output in ``build/depth``. The exact definitions are given by
``run_depth.py --help``.

Method
------

Each burst is built by the bench generator (``cases.Burst``) at amplitude 72,
the strong burst of the workload, with a random AIS position report. Its
carrier is drawn uniformly over -16 to +16 bins of 512 units, its phase over
the whole turn and its start uniformly over the first slot, with a
continuous fraction of a sample. The generator interpolates the phase
linearly between whole samples. Complex Gaussian noise is added at the
stated per-sample SNR and the ring is quantized to 8 bits.

The fit starts from a candidate at the burst's true offset and nearest bin,
and the demodulator, the detector and the framer follow as in
``golconda.top``. When the CRC passes, ``regen.cancel`` runs, and the residue
is the power of the clean burst minus the correction that was applied,
against the clean burst's power. It is taken over every sample of the burst,
including the two ramp-down bits, and over every sample that the correction
touched. The body column repeats the median over the full-power samples
only, leaving out the ramp-down and one sample at each end.

For the second set, burst B is placed 10 dB below burst A with its own data,
carrier and phase, and starts at a random point within A. The noise is set
by A's SNR, so B is 10 dB worse off. B is decoded from its own candidate
once from the ring as received, and once after A has been decoded and
cancelled. As a bound, B is also decoded alone in the same noise.

Every run used seed 1, 300 bursts and 300 pairs at each SNR, and four
processes. A run takes about one minute.

Regenerators measured
---------------------

Before is the regenerator of commit 7d346c8 (``regen.py`` SHA-256
3810fffbd08c), which takes the fit's parameters as they are. The working
copy already held the new regenerator when the first run was made, so the
committed model was exported from git into ``build/depth/model_head`` and
run from there::

   DEPTH_MODEL=build/depth/model_head DEPTH_NAME=before tests/depth/run.sh

After is the regenerator of commit 75237d4 (SHA-256 799c7eaab52d), which
re-estimates the frequency over the whole burst and searches -2 to +2
quarter samples around the fit's position before the gain fit::

   DEPTH_NAME=after tests/depth/run.sh

Both runs drew the same bursts and noise, so the decode counts are equal.

Results
-------

Single bursts, residue in dB over the decoded bursts:

======  =======  =======  =======  =======  =======  =======  =======  =======  =======
\                Median            95th percentile   Worst             Body median
------  -------  ----------------  ----------------  ----------------  ----------------
SNR     Decoded  Before   After    Before   After    Before   After    Before   After
======  =======  =======  =======  =======  =======  =======  =======  =======  =======
20 dB   295/300  -18.4    -22.5    -12.4    -21.8    -5.5     -21.5    -20.2    -31.9
15 dB   296/300  -16.8    -22.5    -8.7     -21.6    -6.0     -19.2    -18.0    -31.2
10 dB   294/300  -13.5    -22.4    -4.8     -21.3    -2.2     -17.3    -13.9    -30.6
======  =======  =======  =======  =======  =======  =======  =======  =======  =======

Pairs, share of the 300 in which B was decoded, and A's median residue:

.. list-table::
   :header-rows: 1

   * - A's SNR
     - A decoded
     - B, A cancelled before
     - B, A cancelled after
     - B, A not cancelled
     - B alone
     - A's residue before
     - A's residue after
   * - 20 dB
     - 296/300
     - 52.3%
     - 64.0%
     - 3.7%
     - 99.3%
     - -18.7 dB
     - -22.4 dB
   * - 15 dB
     - 293/300
     - 33.0%
     - 54.7%
     - 2.7%
     - 95.0%
     - -16.2 dB
     - -22.3 dB
   * - 10 dB
     - 289/300
     - 3.7%
     - 12.3%
     - 0.3%
     - 21.3%
     - -13.9 dB
     - -22.2 dB

No decoded burst had levels other than those sent. Before, two samples
saturated in the cancellation at 10 dB, where 24 input samples had been
clipped by the quantizer. After, none did. The runs end with::

   before: FAIL 95th percentile residue -4.8 dB at 10 dB is above the limit of -20 dB
   after:  PASS 95th percentile residue -21.3 dB at 10 dB, limit -20 dB

The same pair of runs with ``--seed 2`` gave 95th percentiles at 10 dB of
-5.4 dB before and -21.3 dB after, and B shares of 50.0%, 30.0% and 1.7%
before against 62.7%, 55.7% and 11.3% after. The worst burst after the
change was then -13.5 dB at 10 dB.

What limits the depth
---------------------

Before, the fit's frequency error sets the depth. Its rms error over the
decoded bursts was 4.9, 7.1 and 11.4 units at 20, 15 and 10 dB. The script
groups the residue by that error, here at 10 dB:

.. code-block:: text

   |freq error|     bursts   before     after
   0 to 2               63   -20.9 dB   -22.3 dB
   3 to 5               54   -17.3 dB   -22.4 dB
   6 to 10              80   -12.8 dB   -22.4 dB
   11 to 20             76    -8.8 dB   -22.4 dB
   21 and more          21    -4.2 dB   -22.2 dB

An error of a few units turns the burst by a growing angle that one complex
gain cannot follow. After the re-estimate the residue no longer depends on
the fit's frequency error, and the body is cancelled to about -31 dB.

What remains is the regenerated span. With ``--true-parameters`` the fit's
frequency and timing are replaced by the true ones, rounded to a unit and a
quarter sample, and the residue of the committed regenerator is then
-22.5 dB at every SNR (95th percentile -21.7 dB at 10 dB), which is where
the new one lands. The regenerator covers 4 x ``frame_length`` samples from
the whole sample below the start, so the two ramp-down bits are never
cancelled. At a fractional start, one sample before the burst is corrected
at full amplitude and the last full-power sample is left. The script splits
the residue by part of the burst, here for the new regenerator at 10 dB::

   split: before the start -30.3 dB, first sample -58.7 dB, body -29.5 dB, last sample -30.3 dB, ramp-down -25.4 dB

Note that the clean bursts from the generator switch on within one sample
and have no ramp-up, so the sample before the start is an artefact of the
generator as much as of the regenerator. The body's -31 dB comes from the
quarter-sample timing and from the generator's linear phase interpolation.
With starts on whole quarter samples (``--timing quarter``) and true
parameters, the body median is -35 to -36 dB. A regenerator that keeps the
present span will stay near -22 dB in total however good its estimates are,
so the new one passes the -20 dB limit with a margin of 1.3 dB at the 95th
percentile. Regenerating the ramp-down with its taper would be the next
step if more depth is needed.

The worst bursts after the change are those whose fit was more than
0.625 sample off, outside the reach of the five-position search. With seed 1
there were 6 of them at 10 dB (median -19.3 dB, worst -17.3 dB) and 1 at
15 dB (-19.2 dB). With seed 2 there were 9 at 10 dB, and the worst burst of
that run (-13.5 dB) had been fitted 1.16 samples late.

In the pairs at 10 dB, B has a per-sample SNR of 0 dB and is decoded alone
in only 21% of cases, so the share with cancellation is set by B's own noise
as much as by A's residue. At 20 and 15 dB, the new regenerator raises B
from 52% and 33% to 64% and 55%, against 99% and 95% for B alone.

Decode misses
-------------

Every single burst that did not decode had its carrier above +15.5 bins. The
bank cannot tell +15.5 to +16 bins from -16.5 to -16 bins, the fit takes
bin 16 as -16, and the demodulator is then a quarter turn per sample off.
The block's span is therefore -16.5 to +15.5 bins (-4.95 to +4.65 kHz), and
about 1.6% of bursts drawn over +-16 bins are lost.

Checks of the script
--------------------

The script exits with a FAIL line on the limit, as the run before the
change shows. A run at -20 dB, where nothing decodes, gave::

   FAIL no burst decoded at -20 dB
   FAIL no residue measured at 10 dB, the limit cannot be checked

A scratch copy of the model whose ``regen.cancel`` raised gave a FAIL line
with the traceback and exit code 1.

Not checked
-----------

The bursts have no ramp-up, and B always starts after A. The figures come
from the model only, and no collision with more than two bursts, or across
two windows, was measured. Seeds other than 1 and 2 were not run.
