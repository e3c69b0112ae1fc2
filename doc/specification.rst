Golconda-ABD specification
==========================

Golconda-ABD finds, decodes and cancels AIS bursts on both AIS channels of a
satellite ship-tracking receiver. It takes 8-bit I/Q samples of both channels
from the channelizer at four samples per bit (9,600 bit/s), scores every timing
offset of a two-slot window against the training sequence and start flag over
32 Doppler bins, decodes the strongest candidates with a coherent 16-state
Viterbi detector, sends each burst that passes its CRC-16 as a message on an
AXI4-Stream port, and subtracts the decoded burst from the stored samples so
that weaker bursts underneath can be found on the next pass. Control and status
registers are on an AXI4-Lite port at half the core clock.

The block is one flat IHP SG13G2 macro at 117.5 MHz (8.51 ns), or 130 MHz
(7.69 ns) in its second speed grade, with seven single-port SRAMs. A compact
derivative at 117.5 MHz has the same function and pins in a smaller outline
(Floorplan, Compact derivative), and release 1.5 adds a memory self-test of the
seven SRAMs (Memory self-test). Port and
register behaviour is given in :doc:`interface`, and chip integration rules
in :doc:`integration`.

Data flow
---------

Samples of both channels arrive together, at up to one per cycle, on
``smp_valid``. Each channel's samples are packed four to a 64-bit word into a
ring of four slots of 1,024 samples (1,024 words per channel). When the writer
completes slot s+2, the window of slots s and s+1 is ready, with slot s+2 behind
it as look-ahead and slot s+3 filling.

For each window, channel 0 is processed first and then channel 1. For each
channel, up to five passes are made. A pass has these steps:

1. Scan. The correlator bank scores the window's 2,048 offsets. For offset k it
   reads 33 words, forms 32 complex partial sums (one per reference bit), runs a
   32-point FFT over them and writes the best bin and its saturated metric to the
   channel's metric store. The metrics are summed over the window.
2. Pick. The peak picker reads the metric store and places every local maximum
   that passes the threshold test into the candidate table.
3. Decode. The fit unit takes the candidates strongest first. For each, it has
   the bank rescore the neighbouring offsets and bins at full precision, refines
   timing and frequency, and starts the demodulator. The Viterbi detector decides
   the channel levels, and the framer does NRZI decoding, destuffing, flag search
   and the CRC.
4. Send. A burst that passes the CRC and is not a repeat of a listed burst is
   sent as a message and listed in the sent list.
5. Cancel. Straight after its CRC passes, the regenerator remodulates the burst,
   fits its complex gain by least squares against the stored samples and subtracts
   it in place. The next candidate is decoded from the residue.

A pass that sends nothing new, or the fifth pass, ends the channel's work on the
window.

Cycle budget
~~~~~~~~~~~~

At the channelizer's rate of 38,400 samples per second a slot lasts 26.67 ms,
and a window must be finished within one slot: 3.13 million cycles at
117.5 MHz, and 3.47 million in the 130 MHz grade. The budget below is for a
pass with 64 candidates and 8 cancelled bursts, the load that the plan sized
the design for. The times are those measured in the unit tests.

=================================  ==============================  =============
Step                               Cycles                          Per pass
=================================  ==============================  =============
scan, 2,048 offsets                40 per offset                   81,920
fit, 64 candidates                 about 300 each, 900 at most     19,200
demodulator, 64 candidates         1,289 each, 1,390 with stalls   82,496
framer, 8 new bursts               294 or 295 each                 2,360
regenerator, 8 bursts              9,094 for 227 levels            72,752
pass                                                               258,728
=================================  ==============================  =============

Five passes on both channels then take about 2.59 million cycles, 83% of the
slot at 117.5 MHz. The regenerator's whole-burst re-estimate adds 0.57
million to this. In the worst case that the units allow (every fit moving
four times, every read stalled, and every burst at the full 256 levels, which
the regenerator may take 34 x 256 + 2,000 = 10,704 cycles for), a pass takes
316,500 cycles and ten passes 3.16 million. That is 1% over the slot at
117.5 MHz, where such a window is abandoned and counted in WINDOWS_ABANDONED,
as described in :doc:`interface`, and 9% under it at 130 MHz.

The table leaves out the pick. It takes about ten cycles for each of the 512
metric words and 75 for each replacement in the candidate table, which was
9,949 to 18,709 cycles a pass in the window test below. Ten picks at
18,709 cycles bring the worst case to 3.35 million, 3% under the slot at
130 MHz. A metric with a local maximum at every other offset, rising along
the window, would make about 960 replacements, 77,000 cycles a pick, but
no stimulus that gives such metrics is known.

The heaviest window that a stimulus has been found to give is run by
``tests/window/run.sh`` (``make check-window``). It runs five passes on each
channel with 64 candidates in every pass, cancels twelve bursts of 256 levels
(3, 1, 1, 1 and 0 a pass on each channel), and takes 2,329,915 cycles, 74% of
the computed worst case. A pass after the first needs a burst hidden under a
stronger one at the same timing, and the model decodes such stacks only with
about 8 dB between layers, so 8-bit samples hold few of them. Only 60 of the
640 fits moved four times, and the demodulator's reads hardly stall at the
channelizer's rate. At 7.69 ns, with samples every 3,386.4 cycles, the
window ends with every message of the model and WINDOWS_ABANDONED at 0. It
fits the slot at 8.51 ns as well, so the test also runs it at 8.51 ns with
the slot cut to 95% of the window's length, where it is abandoned and
counted.

The window must be finished before the writer enters slot s again. When the
writer takes the last sample of slot s+3, the sequencer abandons the window,
counts it, and stops every access to its slots before the next sample lands.

The RTL is frozen. The outline, the pin order and the macro placement given
under Floorplan are fixed with it, and any later RTL change needs a reason
from a report, a review finding or a failing test.

.. include:: spec/formats.rst

.. include:: spec/units.rst

.. include:: spec/correlator.rst

.. include:: spec/decoder.rst

.. include:: spec/backend.rst

.. include:: spec/control.rst

.. include:: spec/self_test.rst

.. include:: spec/floorplan.rst
