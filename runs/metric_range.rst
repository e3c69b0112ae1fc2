METRIC_SHIFT range
==================

The scan saturates each offset's metric at 2,047 after shifting the bin
power right by METRIC_SHIFT, and the pick passes a peak only when it reaches
THRESHOLD times the window mean. A strong burst therefore saturates its own
peak while its data raise the mean, and a pass that finds nothing ends the
channel. ``model/golconda/metric_range.py`` measures on the whole-block model
(``golconda.top``, bit-exact with the RTL) how often every burst of a
window is sent, against amplitude, at METRIC_SHIFT 10 (the reset value) and
12.

Method
------

Each window holds one burst (lone) or two (pair) on channel 0 with random
AIS position reports of about 920 samples, carriers drawn uniformly over
-15.5 to +15.5 bins, phases over the whole turn, complex Gaussian noise at
30 dB SNR on both channels, and THRESHOLD 0x50 with MAX_PASSES 5. A window
counts as found when every burst's payload and FCS come out as a message.
The windows are seeded by case, amplitude and trial, so the same windows
are drawn at both settings and a run repeats exactly. The placement decides
the starts:

=========  ==================================================================
Placement  Starts
=========  ==================================================================
window     every start drawn from 4 to 2,040, the bursts clear of each other
first      the first burst starts in the first slot, before 1,020
whole      every burst lies wholly within the 2,048 scored offsets
=========  ==================================================================

A burst that starts late in the second slot leaves part of its data beyond
the scored offsets, which lowers the window mean and eases the pick, so
``window`` gives the widest range and ``whole`` the narrowest. A burst that
starts in a window's first slot lies wholly within the scored offsets. Such a
burst also lies in the second slot of the window before, except in the first
window after a restart, where that window is its only one.

Runs
----

===  ===============================================================  ======  =====
Run  Command (``PYTHONPATH=model python3 -m golconda.metric_range``)  Trials  Time
===  ===============================================================  ======  =====
137  default (``window``)                                             20      180 s
167  ``--placement first --trials 40``                                40      281 s
168  ``--placement whole --trials 40``                                40      277 s
169  default (``window``)                                             20      164 s
===  ===============================================================  ======  =====

All ran with four processes. Runs 167 to 169 ran on d67dca8. Run 169 gave
run 137's point and trial tables byte for byte, so the placement option left
the default windows as they were.

Results
-------

Windows found, at METRIC_SHIFT 10:

=====  ===========  ===========  ===========  ===========  ===========  ===========
LSB    lone, 137    lone, 167    lone, 168    pair, 137    pair, 167    pair, 168
=====  ===========  ===========  ===========  ===========  ===========  ===========
4      20/20        40/40        40/40        20/20        40/40        40/40
6      20/20        40/40        40/40        20/20        40/40        38/40
10     20/20        40/40        40/40        18/20        38/40        37/40
20     20/20        40/40        40/40        20/20        39/40        37/40
30     20/20        40/40        40/40        18/20        38/40        35/40
40     20/20        40/40        40/40        19/20        36/40        35/40
50     20/20        40/40        40/40        20/20        39/40        35/40
60     20/20        40/40        40/40        20/20        40/40        37/40
65     20/20        40/40        40/40        20/20        39/40        35/40
70     20/20        40/40        40/40        20/20        35/40        16/40
75     20/20        40/40        40/40        11/20        24/40        4/40
80     20/20        40/40        40/40        15/20        24/40        6/40
85     20/20        40/40        40/40        6/20         13/40        0/40
90     20/20        40/40        40/40        4/20         5/40         0/40
95     20/20        34/40        32/40        3/20         6/40         0/40
100    13/20        19/40        18/40        1/20         3/40         0/40
110    7/20         7/40         6/40         0/20         0/40         0/40
127    7/20         0/40         0/40         0/20         0/40         0/40
=====  ===========  ===========  ===========  ===========  ===========  ===========

At METRIC_SHIFT 12 a lone burst was found in every window from 5 to
127 LSB in all three runs, and in 19 of 20, 39 of 40 and 39 of 40 at 4 LSB.
Pairs were found in 18 to 20 of 20 windows at every amplitude in run 137,
35 to 40 of 40 in run 167 and 33 to 40 of 40 in run 168, with the fewest at
4 LSB (35) and, in run 168, at 75 LSB (33).

The amplitudes left out of the table (5, 8, 15, 105, 115 and 120 LSB) follow
their neighbours; the point tables in the runs' output folders hold them.

Lost pairs
----------

Pairs are lost at every amplitude, also at METRIC_SHIFT 12, and a lost pair
mostly loses both bursts, because the first pass finds no peak and so ends
the channel. In run 168, from 5 to 65 LSB, 38 of 440 windows lost their
pair at METRIC_SHIFT 10 (37 of them both bursts) and 24 of 440 at 12 (all
24 both bursts). 36 and 23 of these had a carrier within 0.15 bin of the
edge between two bins, against 44% of the windows that were found, since
such a burst spreads its power over two bins and peaks lower. From 5 to
127 LSB, 73 of 920 windows lost their pair at METRIC_SHIFT 12.

Conclusion
----------

At METRIC_SHIFT 10 a lone burst is found up to 90 LSB wherever it lies in
the window, and two bursts in one window are both found in about nine
windows in ten up to 65 LSB, and in fewer above. At METRIC_SHIFT 12 a lone
burst is found from 5 LSB to full scale. The interface's Control fields
section states these ranges for users.
