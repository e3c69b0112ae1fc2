Pin channels and global routing
===============================

The first global routing of the whole design (placement of run 8 with a
first clock tree) overflowed at the mouths of the pin channels and beside
the candidate table:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          327429        102082           31.18%             0 / 10 / 181
   Metal3          567064        198289           34.97%             5 /  0 / 739
   Metal4          939560        173332           18.45%             0 /  3 / 41
   Metal5         1089247        274536           25.20%             2 /  0 / 145
   Total          2923300        748239           25.60%             7 / 13 / 1106

Most of it was horizontal, at the spine end of the west channel between
``u_metric_ch0`` and ``u_candidates`` (x 770 to 785 um) and at the spine end
of the east slot channel. Every net of a facing pair leaves its channel
there, on Metal3 and Metal5, and the 85 um channel had been sized for its
registers alone. A pair has 277 signal nets, and with half of Metal3 and
85% of Metal5 free that takes about 87 um before the registers' own nets
are counted. The rest was vertical, in the 10 um between the core's west
edge and ``u_candidates``, where nets from the logic south of the table
climb to its pins on the north side, since no vertical layer crosses a
macro.

The channels were widened to 115 um and both columns moved 30 um in from
the core's side edges. The outline, utilization and everything else stayed
the same.

=====================  =============  ==============
Figure                 85 um, flush   115 um, inset
=====================  =============  ==============
total overflow         1,106          128
placed setup WNS       -0.177 ns      -0.013 ns
global route setup     +0.248 ns      +0.690 ns
global route hold      -0.078 ns      -0.044 ns
=====================  =============  ==============

The second column is run 13, whose clock tree also has the axil_clk delay.
Most of the remaining overflow is vertical, south-west of ``u_candidates``,
and no gcell is over 95% of what detailed routing can fill.
Detailed routing has not been run, so whether these gcells route clean is
still open. Hold after global routing is not yet repaired.
