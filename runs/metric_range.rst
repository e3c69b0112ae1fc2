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
-15.5 to +15.5 bins (or fixed, with ``--carriers``), phases over the whole turn, complex Gaussian noise at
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

===  ===============================================================  ======  ======
Run  Command (``PYTHONPATH=model python3 -m golconda.metric_range``)  Trials  Time
===  ===============================================================  ======  ======
137  default (``window``)                                             20      180 s
167  ``--placement first --trials 40``                                40      281 s
168  ``--placement whole --trials 40``                                40      277 s
169  default (``window``)                                             20      164 s
191  ``--placement first --cases lone`` and fixed carriers, below     400     2612 s
192  ``--placement first --cases lone --shifts 10``, below            10,000  4537 s
193  ``--placement first --cases lone`` and carriers by two edges     400     1219 s
195  ``--placement first --cases lone --shifts 12``, below            5,000   953 s
196  ``--placement first --cases lone --threshold 0x40``, below       400     570 s
===  ===============================================================  ======  ======

Runs 137 to 169 ran with four processes, runs 191 to 196 with seven, two at a
time. Runs 167 to 169 ran on d67dca8, runs 191 to 193 on e82ceb0 and runs 194
to 196 on e9d4ee0. Run 169 gave run 137's point and trial tables byte for
byte, so the placement option left the default windows as they were, and a
three-window check on e82ceb0 and e9d4ee0 gave the trial table of d67dca8
again. The further options of runs 191 to 196:

===  ===========================================================================
Run  Options
===  ===========================================================================
191  ``--amplitudes 20 40 60 90 120 --carriers -15.5 -14.5 -13.5 -12.5 -11.5
     -10.5 -5.5 -0.5 0.5 5.5 10.5 12.5 13.5 14.5 15.45 -15.45 -14.45 -13.45
     -12.45``
192  ``--amplitudes 5 20 40 60 80 84 86 88 90``
193  ``--amplitudes 60 90 --carriers -15.5 -15.499 -15.495 -15.49 -15.48
     -15.47 -15.46 -15.45 -15.4 -14.55 -14.53 -14.52 -14.51 -14.505 -14.5
     -14.495 -14.49 -14.48 -14.47 -14.45``
195  ``--amplitudes 5 20 60 100 127``
196  ``--amplitudes 20 60 90 --carriers -15.5 -14.5 -13.5 -12.5 0.5``
===  ===========================================================================

A fixed carrier replaces the drawn one after the draw, so each trial keeps
its payload, phase, start and noise at every carrier. Run 194 ran single
windows through ``golconda.metric_window`` (below).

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

Lone bursts at bin edges
------------------------

Runs 191 to 196 count lone bursts that start in the first slot, where they
raise the window mean the most, with enough windows to see rare losses. The
``edge`` column of the point table counts lost windows with a carrier within
0.05 bin of an edge between two bins (a half-integer bin offset).

Windows of 400 lost with the carrier on an edge, in run 191:

=========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Carrier    METRIC_SHIFT 10                    METRIC_SHIFT 12
---------  ---------------------------------  ---------------------------------
bins       20     40     60     90     120    20     40     60     90     120
=========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
-15.5      245    282    290    308    393    100    249    278    298    304
-14.5      95     116    136    143    399    50     97     124    140    134
-13.5      24     32     25     24     400    3      21     24     23     35
-12.5      2      3      4      2      400    1      3      2      2      9
-11.5      0      1      0      0      400    0      1      0      0      1
-10.5      0      0      0      0      400    0      0      0      0      0
-0.5       0      0      0      1      400    0      0      0      0      0
+0.5       0      0      0      1      400    0      0      0      0      0
+12.5      0      0      0      0      392    0      0      0      0      0
+14.5      0      0      0      0      79     0      0      0      0      0
+15.45     0      0      0      0      5      0      0      0      0      0
-15.45     0      1      1      0      394    0      1      1      0      1
=========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The rows left out (-5.5, +5.5, +10.5, +13.5, -14.45, -13.45 and -12.45 bins)
lost no window from 20 to 90 LSB at METRIC_SHIFT 10, apart from 1 at -5.5 bins
and 90 LSB, and none from 20 to 120 LSB at 12; at METRIC_SHIFT 10 and 120 LSB
they lost 284 (+13.5) to 400. At 60 LSB and METRIC_SHIFT 10 the first pass's
threshold averaged 563 against a peak metric of 578 at -15.5 bins, 597
against 627 at -14.5, 661 against 734 at -12.5, 840 against 1,204 at +0.5 and
458 against 659 at +15.45 bins: the window mean that the burst's own data
raise is higher toward the negative end of the span, and on an edge the peak
is split between two bins.

Run 193 gives the width of the loss at METRIC_SHIFT 10 and 60 LSB (windows
of 400 lost; 90 LSB and METRIC_SHIFT 12 lie within 25 of these):

==========  =======  =======  =======  =======  =======  =======  =======  =======  =======
Carrier     -15.500  -15.499  -15.495  -15.490  -15.480  -15.470  -15.460  -15.450  -15.400
Lost        290      275      230      171      68       21       3        1        0
Carrier     -14.550  -14.530  -14.520  -14.510  -14.505  -14.500  -14.495  -14.490  -14.480
Lost        0        12       44       146      175      136      75       41       5
==========  =======  =======  =======  =======  =======  =======  =======  =======  =======

At -14.47 and -14.45 bins 1 and 0 windows were lost. The loss thus lies
within about 0.03 bin of the edge, and at -14.5 bins it is worst about
0.005 bin below the edge.

With carriers spread evenly over +-15.5 bins (runs 192 and 195), every lost
window is split into those with the carrier within 0.05 bin of an edge at
-12.5 bins or below, within 0.05 bin of another edge, and further from any
edge:

============  ======  ==========  ==========  =========
METRIC_SHIFT  LSB     Edge -12.5  Other edge  Elsewhere
              and     or below
============  ======  ==========  ==========  =========
10            5       1           0           0
10            20      4           0           0
10            40      3           0           0
10            60      11          0           0
10            80      14          0           0
10            84      5           0           0
10            86      9           0           0
10            88      9           0           2
10            90      9           1           31
12            5       2           3           0
12            20      0           0           0
12            60      3           0           0
12            100     3           0           0
12            127     2           0           0
============  ======  ==========  ==========  =========

Run 192 has 10,000 windows at each amplitude and run 195 5,000. The losses
elsewhere, and the one at -0.51 bins at 90 LSB, have a saturated peak of
2,047 below the threshold. At 5 LSB and METRIC_SHIFT 12 the peak metric
averages 2, and the 3 other-edge losses lie at +15.49 bins with a peak of 0.

Run 196 repeated five carriers of run 191 at THRESHOLD 0x40, at 20, 60 and
90 LSB: no window of 400 lost its burst at either setting. The candidates
rose: at +0.5 bins and 60 LSB from 7,820 to 11,304 in 400 windows at
METRIC_SHIFT 10 and from 5,296 to 7,667 at 12. No false message came out in
runs 191 to 196. Windows of noise alone were not run.

Run 194 ran four single windows, the first after a core reset, each 32 times
with the carrier phase stepped evenly over the turn and a noise draw of its
own at 30 dB SNR (``PYTHONPATH=model python3 -m golconda.metric_window``):

::

    --burst 0,653.64,-15.5,44,5b4c15a0329f9c5217ffbe3b6993478e41e802ad15
    --burst 1,653.64,-15.25,44,5b4c15a0329f9c5217ffbe3b6993478e41e802ad15

    --burst 0,874.80,-15.5,50,5b4c15a0329f9c5217ffbe3b6993478e41e802ad15
    --burst 1,874.80,-15.25,50,5b4c15a0329f9c5217ffbe3b6993478e41e802ad15
    --metric-shift 12

    (the first window again) --threshold 0x40

    --burst 0,680.98,-2.71,90,59ce6c953f4c8faa3e6832669c6126f811801aabd4
    --burst 1,680.98,-2.71,89,59ce6c953f4c8faa3e6832669c6126f811801aabd4

Each option gives a channel, the ring index of the first training sample,
the carrier in bins, the amplitude in LSB and the payload bytes as the
message carries them, each with ``--runs 32``. The bursts at -15.5 bins were
sent in 1 and 0 runs of 32, and at THRESHOLD 0x40 in 32; the bursts at
-15.25 bins in 32 of 32 each time. The 90 LSB burst was sent in 24 of 32 and
the 89 LSB burst in 32.

Conclusion
----------

At METRIC_SHIFT 10 a lone burst with its carrier more than 0.05 bin from a
bin edge was found in every window of 10,000 at each amplitude run from 5 to
86 LSB, and lost in 2 at 88 LSB and 31 at 90 LSB. At METRIC_SHIFT 12 it was
found in every window of 5,000 at each amplitude run from 5 to 127 LSB. At
both settings a lone burst with its carrier within about 0.03 bin of an edge
at -12.5 bins or below can be lost at any amplitude, in up to 308 windows of
400 at -15.5 bins; with carriers spread evenly that is 1 to 14 lone bursts
in 10,000. THRESHOLD 0x40 kept them in every window run. Two bursts in one
window are both found in about nine windows in ten up to 65 LSB at
METRIC_SHIFT 10, and in fewer above. The interface's Control fields section
states these figures for users.
