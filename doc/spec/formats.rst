Number formats
--------------

All signed values are two's complement. Bit ranges are given as [msb:lsb].

Samples and the ring
~~~~~~~~~~~~~~~~~~~~

A sample is 8-bit signed I and 8-bit signed Q. A ring word holds four
consecutive samples of one channel.

============  ==========================================
Word bits     Contents
============  ==========================================
[15:0]        sample 4w (I in [7:0], Q in [15:8])
[31:16]       sample 4w+1
[47:32]       sample 4w+2
[63:48]       sample 4w+3
============  ==========================================

The ring index of a sample is 12 bits (0 to 4,095). Sample index n lies in word
w = n[11:2], lane n[1:0], slot n[11:10]. Word w is stored in the even macro of
its channel when w[0] is 0 and in the odd macro otherwise, at address w[9:1].
A stream of consecutive words therefore alternates between the two macros.

A window starting at slot s covers ring samples 1,024·s to 1,024·s + 2,047
(modulo 4,096). A window offset k (0 to 2,047) is the ring sample
(1,024·s + k) mod 4,096.

GMSK waveform
~~~~~~~~~~~~~

Bursts are GMSK with BT 0.4 and modulation index 0.5, at four samples per
bit. Data bits are NRZI coded as in HDLC (a 0 changes the level, a 1 keeps it),
and a level of 1 is the symbol +1. The phase is kept as a 16-bit integer, where
2\ :sup:`16` is one turn. The frequency pulse (a one-bit rectangle through a
Gaussian filter of BT 0.4) is truncated to three bits, so each sample's phase
step depends on the previous, current and next level. Sample 4n+m carries the
phase after step m of bit n. The steps of one symbol over its twelve samples are
rounded so that they add up to exactly a quarter turn:

====  ===  ===  ===  ====  ====  ====  ====  ====  ====  ===  ===  ==
k     0    1    2    3     4     5     6     7     8     9    10   11
step  20   134  550  1458  2617  3413  3413  2617  1458  550  134  20
====  ===  ===  ===  ====  ====  ====  ====  ====  ====  ===  ===  ==

The step of sample m of a bit is next·step[m] + current·step[4+m] +
previous·step[8+m], with each level taken as +1 or -1. The model's
``golconda.gmsk`` module computes this table, and every unit that remodulates
uses it.

Reference waveform
~~~~~~~~~~~~~~~~~~

The correlator's reference is the 24-bit training sequence (0, 1, 0, 1, ...,
starting with 0) followed by the start flag (0111 1110), 32 bits in all, NRZI
coded from a level of 1 and modulated from phase 0 with the level after the flag
taken equal to its last level. Its 128 samples are rounded to 4-bit I and Q as
round(7·cos φ) and round(7·sin φ). A burst whose level before the training is 0
correlates with the conjugate waveform and is not detected; the
transmitters of the test set start at level 1.

Offset k of a window is the sample at which the burst's first training sample
would lie.

Metric word
~~~~~~~~~~~

For each offset the bank writes a 16-bit entry: the best bin in [15:11] and the
metric in [10:0]. Four offsets share a 64-bit word of the channel's metric
store, offset k at address k[10:2] and lane k[1:0] (lane j in bits
[16j+15:16j]).

Candidate word
~~~~~~~~~~~~~~

============  =================================================
Bits          Contents
============  =================================================
[10:0]        window offset k
[15:11]       bin
[26:16]       metric
[27]          taken (the fit has started on it)
[28]          valid
[63:29]       zero
============  =================================================

Message
~~~~~~~

A message is two header words and the payload, on 32-bit stream words, with
TLAST on the last word.

=======  ========  =====================================================
Word     Bits      Contents
=======  ========  =====================================================
0        [31]      channel
0        [30:28]   pass (1 to 5)
0        [27:16]   ring sample index of the first training sample
0        [15:8]    payload length in bytes (data between the flags, CRC excluded)
0        [7:0]     metric of the candidate, bits [10:3]
1        [31:16]   frequency, phase step per sample (signed, 2\ :sup:`16` a turn)
1        [15:0]    CRC-16 as received
2...     [31:0]    payload bytes, first byte in [7:0], zero-padded
=======  ========  =====================================================

Bits are placed in each payload byte in the order received, the first in bit 0.
A payload that is not a whole number of bytes, or is longer than 32 bytes, is
treated as a failed CRC. A message is therefore at most 10 words.

CRC-16
~~~~~~

The frame check is the HDLC CRC-16 (polynomial x\ :sup:`16` + x\ :sup:`12` +
x\ :sup:`5` + 1, bits taken in transmission order, register preset to all ones
and complemented at the end). A frame passes when the CRC over its data and FCS
gives the residue 0xF0B8.
