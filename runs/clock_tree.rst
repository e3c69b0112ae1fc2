Clock tree
==========

Both clocks enter at their own ports and are built as separate trees in
``flow/cts.tcl``. The ``clk`` tree reaches 13,085 registers, most of them
behind the 955 clock gates that synthesis and the RTL put in, and the seven
SRAM clock pins, which are tapped from the finished tree. The ``axil_clk``
tree is small (281 registers, 4 gates) and is delayed at its root until its
registers are clocked with those of ``clk``.

Report
------

``scripts/report_clock_tree.tcl`` walks each clock from its port through
buffers and gates to the sinks (registers, latches and SRAM clock pins) and
reports, for one corner:

=========================  ===================================================
Figure                     Meaning
=========================  ===================================================
buffers, by role           root delay cells, trunk, chain (a buffer that
                           drives one buffer), leaf (drives sinks), SRAM tap
                           and hold buffers, each free or behind a gate
leaf buffers by sinks      leaf buffers driving 1, 2, 3 to 4 and 5 to 8 sinks
levels                     buffers and gates from the port to a register
insertion delay            latest rising arrival at the register and latch
                           clock pins, minimum, mean and maximum
skew                       maximum less minimum of those arrivals
registers per gate         gates, and the buffers under them, by the number
                           of registers that each gate clocks directly
SRAM advance               mean arrival of the registers that capture the
                           read data, less the SRAM clock arrival
buffers by cell            each buffer cell, by role
registers per leaf         mean and maximum, and the leaf nets' span
sinks' box                 the box of the registers and their mean and
                           largest distance from the clock pin
clock wire                 total routed clock wire, and the longest clock
                           net with its driver
clock load                 wire and pin capacitance of the clock nets
=========================  ===================================================

It loads one corner a session, because with both corners loaded the
latency behind a clock gate can mix them. It extracts a routed database as
``flow/extract.tcl`` does, with the capacitance scaled for the corner, and
estimates the wires of a placed one. Run it from the repository root with
the layout tool's command line (``PNR_RUN`` in ``tools/tools.mk``):

.. code-block:: text

   TREE_DB=build/flow/6_final.odb TREE_CORNER=slow TREE_DIR=build/ctree \
     $PNR_RUN scripts/report_clock_tree.tcl

``TREE_CORNER`` takes ``slow``, ``fast`` or ``typ``, and ``TREE_SPEF`` skips
the extraction. ``TREE_SDC`` names the constraints (``constraints/func.sdc``
unless given), and a grade or the derivative is read with its settings file
in ``FLOW_GRADE_SETTINGS``. The script stops on a missing file and on a SPEF
that does not fit the layout. The report goes to ``TREE_DIR``, followed by the tool's own
skew report. That one counts the clock pins of the gates as sinks, which
is why it shows 1.97 ns of setup skew for ``clk`` at the slow corner.

Signed-off tree
---------------

On ``build/flow/6_final.odb`` with extracted parasitics:

.. code-block:: text

   clock_tree: clk: 5461 buffers, 955 clock gates, 13092 sinks (7 sram, 13085 register), 0 other clock loads
   clock_tree:   buffers by role: root_delay 0, free_trunk 191, free_chain 19, free_leaf 302, gated_trunk 743, gated_chain 35, gated_leaf 4166, sram_tap 5, hold 0
   clock_tree:   buffers by cell: sg13g2_buf_2 3827, sg13g2_buf_4 725, sg13g2_buf_8 909
   clock_tree:   leaf buffers by sinks driven: 1: 1400, 2: 1075, 3-4: 1189, 5-8: 804

==============================  =====================  =====================
Figure                          Slow (1.08 V, 125 C)   Fast (1.32 V, -40 C)
==============================  =====================  =====================
``clk`` levels                  8 to 12                8 to 12
``clk`` insertion (ns)          2.007 / 2.269 / 2.487  0.767 / 0.885 / 0.962
``clk`` skew (ns)               0.481                  0.195
``clk`` largest sink slew (ns)  0.093                  0.038
``axil_clk`` buffers            68                     68
``axil_clk`` levels             10                     10
``axil_clk`` insertion (ns)     2.312 / 2.320 / 2.350  0.972 / 0.977 / 0.986
``axil_clk`` skew (ns)          0.038                  0.014
worst setup slack (ns)          +0.677                 +2.786
worst hold slack (ns)           +0.170                 +0.056
==============================  =====================  =====================

Insertion delays are minimum, mean and maximum. At the slow corner the 969
ungated ``clk`` registers arrive from 2.007 to 2.391 ns and the 12,116 gated
ones from 2.071 to 2.487 ns. The ``axil_clk`` root holds six delay cells and
buffers, and its registers arrive 0.051 ns after the ``clk`` mean.

Each SRAM is clocked ahead of the registers that capture its read data:

=====================================  ==========  ==========  ==========  ==========
SRAM                                   Slow clock  Slow        Fast clock  Fast
                                       (ns)        advance     (ns)        advance
=====================================  ==========  ==========  ==========  ==========
u_correlator.u_bin_max.u_metric_ch0    2.014       0.320       0.768       0.135
u_correlator.u_bin_max.u_metric_ch1    1.793       0.427       0.700       0.163
u_peak_picker.u_candidates             1.894       0.413       0.736       0.164
u_slot_buffer.u_slot_ch0_even          1.772       0.456       0.686       0.171
u_slot_buffer.u_slot_ch0_odd           2.045       0.193       0.791       0.069
u_slot_buffer.u_slot_ch1_even          1.927       0.403       0.743       0.157
u_slot_buffer.u_slot_ch1_odd           1.927       0.417       0.744       0.162
=====================================  ==========  ==========  ==========  ==========

The capture registers number 64 for each SRAM, and 29 for
``u_candidates``. The planned advance is 0.4 ns at the slow corner.

Buffers
-------

The ``clk`` tree has one buffer for every 2.4 registers, and 4,944 of its
5,461 buffers lie behind clock gates. No buffer on a clock net comes from
hold repair, and delay or balancing chains (a buffer that drives a single
buffer) are only 54. The cause lies in the leaves. There are 4,468 leaf
buffers for 13,085 registers, and 2,475 of them drive one register or two.

==================  ======  ====================================
Registers per gate  Gates   Buffers under them, before / after
==================  ======  ====================================
1 to 4              4       7 / 0
5 to 7              367     706 / 416
8                   481     952 / 539
9 to 16             1       29 / 22
17 to 32            96      2,484 / 1,277
33 to 64            1       35 / 29
129 and more        4       711 / 571
==================  ======  ====================================

The gates come from synthesis, one for each enable of at least 8 bits, and
from the RTL (``golconda_clock_gate``). Even so, 371 gates clock fewer than
8 registers directly, which was not traced further. Gates nest: about half
of the inferred gates sit under the RTL gates of ``u_correlator``,
``u_regen``, ``u_fit``, ``u_demod`` and ``u_peak_picker``.

Two settings of the tree step split the leaves:

* The registers of a gate span 75 µm of the placement at the median
  (half the perimeter of their bounding box) and 110 µm at the third
  quartile. A cluster was limited to 60 µm (``cts_cluster_diameter``), so
  most groups of 5 to 8 registers became two leaves or more.
* The leaves were aimed at the libraries' own slew of 84 ps at the slow
  corner. Wider clusters alone then put an ``sg13g2_buf_8`` on most leaves,
  and the clock power rose (10.7 mW at 150 µm against 10.1 mW).

The 96 FFT word gates (``u_correlator.u_fft.g_slot[*].g_lane[*].g_word[*]``)
are the worst case. Each clocks 32 registers that are spread over 0.9 to
1.1 mm of the die, because each bit is placed beside the lane that reads
it, and each gate has 20 to 32 buffers under it. No setting of the tree
step gathers those registers. The builder balances every gated branch
against the rest of the tree on its own, so the gated registers arrive
0.03 ns after the ungated ones on average (2.271 against 2.241 ns at the
slow corner).

The placer already puts a gate near its registers (36 µm from their
centroid at the median), so moving gates before the tree was not tried.
The fanout limit of 8 (Liberty and ``set_max_fanout``) stays as it is,
since it binds the tree in sign-off's electrical check.

Fix
---

The tree step now lets a cluster span 200 µm and aims the leaves at a slew
of 0.15 ns at the slow corner (``cts_cluster_diameter`` and
``cts_max_slew`` in ``flow/settings.tcl``, passed as ``-max_slew`` in
``flow/cts.tcl``). At the typical corner the largest clock-pin slew is then
0.095 ns, where sign-off allows 0.15 ns. The cluster size stays at 8.

Each setting was tried on a copy of ``build/flow/3_place.odb`` with the
tree step of the flow, run in its own folder under ``build/ctree`` with
``FLOW_BUILD`` pointing there. The unchanged step reproduced the signed-off
tree exactly (5,461 buffers). Figures are after the step's own repair, with
placement parasitics, slow corner for the tree and typical corner for the
clock power:

========  =========  =======  =========  =======  ===========  =========
Diameter  Slew aim   Buffers  Mean       Skew     Setup after  Clock
(µm)      (ns)       ``clk``  insertion  (ns)     the tree     power
                              (ns)                (ns)         (mW)
========  =========  =======  =========  =======  ===========  =========
60        0.084      5,461    2.320      0.333    +0.252       10.09
60        0.15       5,790    2.730      0.304    +0.678       10.40
60        0.25       4,888    2.285      0.403    +0.737       9.60
150       0.084      3,620    2.364      0.262    +0.510       10.70
300       0.084      2,910    2.387      0.248    +0.226       10.62
100       0.15       4,005    2.143      0.241    -0.577       8.60
150       0.15       3,692    2.359      0.295    +0.329       9.09
200       0.15       3,239    2.166      0.277    +0.450       9.55
300       0.15       2,597    2.265      0.489    +0.785       9.18
150       0.17       3,470    2.122      0.370    +0.289       8.86
200       0.17       3,239    2.187      0.324    +0.515       9.55
150       0.20       3,387    2.324      0.200    +0.325       8.67
200       0.20       3,021    2.362      0.356    +0.706       8.66
========  =========  =======  =========  =======  ===========  =========

The builder's results move by tenths of a nanosecond from one setting to
the next, and the repair after the tree could not close one of them
(100 µm). An aim of 0.20 ns leaves only 13 ps to the typical slew limit
(0.137 ns). Three settings were then routed with the rest of the flow
(scan hold, global and detailed routing, ECO and finish, in the same
folder). At 150 µm and 0.15 ns the routed setup slack fell to +0.480 ns.
Its worst path, in the Viterbi detector, lost 0.06 ns to skew and 0.28 ns
in its data path, which the repair had buffered differently. At 150 µm and
0.17 ns it fell to +0.461 ns. At 200 µm and 0.15 ns it held, and that
setting was kept.

Figures
-------

The signed-off layout (before) against the same placement with the new
tree, routed by the flow (after), with extracted parasitics:

==================================  =====================  =====================
Figure                              Before                 After
==================================  =====================  =====================
``clk`` buffers                     5,461                  3,239
``clk`` buffers behind gates        4,944                  2,866
leaf buffers driving 1 or 2 sinks   2,475                  343
``clk`` levels                      8 to 12                9 to 14
``axil_clk`` buffers                68                     47
insertion, slow (ns)                2.007 / 2.269 / 2.487  1.950 / 2.102 / 2.275
insertion, fast (ns)                0.767 / 0.885 / 0.962  0.775 / 0.843 / 0.907
skew, slow (ns)                     0.481                  0.324
skew, fast (ns)                     0.195                  0.132
skew, typical (ns)                  0.296                  0.197
largest sink slew, typical (ns)     0.057                  0.095
``axil_clk`` skew, slow (ns)        0.038                  0.075
``axil_clk`` lag, slow (ns)         0.051                  0.102
clock power, typical (mW)           9.80                   9.21
block power, typical (mW)           38.05                  37.43
cells, fill left out                82,283                 79,839
worst setup slack, slow (ns)        +0.677                 +0.665
worst hold slack, slow (ns)         +0.170                 +0.197
worst setup slack, fast (ns)        +2.786                 +2.760
worst hold slack, fast (ns)         +0.056                 +0.051
router violations                   0                      0
==================================  =====================  =====================

After the tree, before routing, the worst setup slack rose from +0.252 to
+0.450 ns and hold stayed at +0.05 ns with both corners loaded, and the
repair added 555 hold buffers where it had added 667. The shift-mode hold
step and the ECO repaired as before (+0.052 and +0.050 ns).

The SRAM taps stay within 0.27 to 0.42 ns of their capture registers at
the slow corner (0.19 to 0.46 ns before) and 0.10 to 0.16 ns at the fast
one:

.. code-block:: text

   clock_tree: SRAM u_correlator.u_bin_max.u_metric_ch0.u_macro: clock 1.746 ns, 64 capture registers at 2.093 ns mean, advance 0.347 ns
   clock_tree: SRAM u_slot_buffer.u_slot_ch1_odd.u_macro: clock 1.912 ns, 64 capture registers at 2.180 ns mean, advance 0.268 ns

Sign-off
--------

Sign-off's slack, clock and electrical checks were run on both layouts,
each into its own folder under ``build/ctree``, the new one through a copy
of the configuration whose ``def`` names it. All three passed on both:

==================================  ==========  ==========
Sign-off figure                     Before      After
==================================  ==========  ==========
setup slack, worst (ns)             +0.637      +0.626
hold slack, worst (ns)              +0.026      +0.048
hold slack, func, fast (ns)         +0.052      +0.053
clock latency (ns)                  2.205       2.091
clock skew (ns)                     0.464       0.312
port skew (ns)                      0.117       0.138
clock slew, typical (ps)            57.1        91.7
==================================  ==========  ==========

The worst hold slack is in shift mode at the fast corner in both. The
power check could not run on the new layout. Its workload failed on the
netlist (message 3, word 1 is ``05e7ca96`` where the model gives
``05e9ca96``), because the expected messages of the working tree already
follow the revised RTL, which this layout does not have. The signed-off
netlist gave ``05e7ca96`` for that word too, when the activity above was
taken.

Open items
----------

The rest of sign-off was not run on the new layout. The power figures use
the activity of the signed-off netlist, with the new tree's buffers given
the activity of the gate above them. By sign-off's mean arrivals the
``axil_clk`` registers are now clocked 0.045 ns after those of ``clk`` at
the slow corner (0.010 ns before), and its port skew rose from 0.117 to
0.138 ns, where 0.3 ns is allowed.

The remaining buffers behind gates (2,866) belong mostly to the 96 FFT
word gates (1,277) and to the large RTL gates. Fewer, larger gated groups
from synthesis (a larger ``SYNTH_CLOCK_GATE_BITS``) would remove some of
the small gates, but the registers they leave would need enable
multiplexers, which add cells against the synthesis target. That was not
tried, and no change to synthesis is proposed.

Closure layout
--------------

The closure RTL (58,042 cells) was laid out with the wider clusters and the
0.15 ns slew aim from the start (run 30, signed off in run 32). The report on
its routed database, with the flow's extraction:

===============================  =============  =============
Figure                           slow           fast
===============================  =============  =============
clk buffers                      2,881          2,881
clk clock gates                  942            942
clk sinks (registers, SRAMs)     13,289 and 7   13,289 and 7
clk levels                       6 to 10        6 to 10
clk insertion (min/mean/max)     1.921 / 2.110  0.743 / 0.811
                                 / 2.314 ns     / 0.884 ns
clk skew                         0.393 ns       0.142 ns
axil_clk buffers                 51 (8 delay)   51
axil_clk insertion (mean)        2.117 ns       0.873 ns
axil_clk skew                    0.113 ns       0.052 ns
===============================  =============  =============

The tree has one buffer for 4.6 sinks, against 2.4 in run 22. Of the 2,085
leaf buffers behind gates, 1,615 drive five to eight registers. The 96 word
gates of the FFT memories, with 17 to 32 registers each spread over about a
millimetre, still carry 929 buffers, and three gates of over 128 registers
carry 519.

Each SRAM's clock against the mean arrival of the registers that capture its
read data:

==================================  ===============  ===============
SRAM                                advance, slow    advance, fast
==================================  ===============  ===============
u_metric_ch0                        0.435 ns         0.182 ns
u_metric_ch1                        0.306 ns         0.123 ns
u_candidates                        0.425 ns         0.194 ns
u_slot_ch0_even                     0.476 ns         0.184 ns
u_slot_ch0_odd                      0.361 ns         0.134 ns
u_slot_ch1_even                     0.408 ns         0.162 ns
u_slot_ch1_odd                      0.288 ns         0.098 ns
==================================  ===============  ===============

The worst read path from an SRAM has 1.031 ns of setup slack at the slow
corner (u_slot_ch1_odd), and the worst write path into one 0.942 ns, so the
read paths would meet without the advance. The specification keeps it for
the hold margin at the SRAM inputs.
