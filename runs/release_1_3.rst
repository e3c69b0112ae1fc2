Release 1.3
===========

Release 1.3 is the 130 MHz grade of the block, ``golconda_abd_130``, at
commit 64515f1. It has release 1.2's function (the frozen RTL with the
held-row guard), ports, pins, pin order, outline, SRAMs and spare plan, and
runs ``clk`` at 7.69 ns and ``axil_clk`` at 15.38 ns. Run 70 cloned the
commit into an empty folder beside the locked limits, linked an empty build
folder, and ran::

   make signoff-130 SIGNOFF_ARGS="--release -j 12"

Make built release 1.2's ECO'd layout first, since the grade's frozen check
compares with it, then synthesized the ECO's RTL against
``constraints/func_130.sdc``, built the grade's layout with the same stages
and ``flow/grade_130.tcl`` into ``build/g130``, and wrote its views and
picture. It then ran the whole sign-off with the release bars and the power
goal of 40.7 mW, and the project's own checks on the grade. It ended in
SIGNOFF PASS golconda_abd_130 (31 passed), and every own check passed. The
grade's layout, netlist and synthesized netlist were byte for byte those of
run 68, and release 1.2's base and ECO'd layouts and netlists those of
release 1.2.

Run 71 ran ``make signoff`` with the release bars on the same checkout, which
signs release 1.2 off as before. It rebuilt release 1.2's views, the ECO's
synthesis and the patch, and ended in SIGNOFF PASS golconda_abd (31 passed),
with setup +0.863 ns, hold +0.060 ns and 35.69 mW as in run 56, and every own
check passed, the patch comparison among them. Release 1.2's DEFs, netlists
and views were byte for byte those of release 1.2, and its GDS files
differed only in the time stamps of their records. Run 72 ran ``.ci/run``
from a clean checkout of the records' commit 2553e1b, whose RTL, flow,
constraints and tests are those of the release commit. All seven steps
passed in 16 minutes, the window test among them, and the equivalence job
proved the placed base with the patch EQUIVALENT to the ECO's RTL.

Release 1.2's layout at 7.69 ns
-------------------------------

Run 59 timed the ECO'd layout of release 1.2 in sign-off's timing checks
with the grade's constraints. It met every check, with +0.043 ns of setup at
the slow corner and +0.060 ns of hold at the fast one, so the worst path had
lost exactly the 0.82 ns by which the period shrank. Two classes were close
to zero: the detector's path from ``scan[1]`` to ``best_metric`` and the
FFT's difference sums. Every other class kept at least 0.33 ns.

Paths by class
--------------

``scripts/path_classes.py`` sorts every timed endpoint of a sign-off run into
the classes below by its endpoint, or by its start for the SRAM read and
input classes, and gives each class's worst setup slack at the slow corner
and worst hold slack at the fast one, in functional mode. Release 1.2's
layout is run 59, the grade's first layout run 61, and the release layout
run 69, which run 70 rebuilt unchanged.

======================  ============  =========  =========  =========
Class                   Check         Run 59     Run 61     Run 69
======================  ============  =========  =========  =========
detector                setup, slow   +0.043 ns  +0.699 ns  +1.090 ns
                        hold, fast    +0.102 ns  +0.062 ns  +0.092 ns
FFT                     setup, slow   +0.050 ns  +0.541 ns  +0.561 ns
                        hold, fast    +0.091 ns  +0.086 ns  +0.089 ns
ACS recursion           setup, slow   +0.510 ns  +0.855 ns  +1.286 ns
                        hold, fast    +0.100 ns  +0.064 ns  +0.072 ns
write-back              setup, slow   +1.365 ns  +1.508 ns  +1.510 ns
                        hold, fast    +0.092 ns  +0.096 ns  +0.119 ns
SRAM read               setup, slow   +0.330 ns  +0.409 ns  +0.454 ns
                        hold, fast    +1.593 ns  +1.673 ns  +1.619 ns
SRAM write              setup, slow   +0.590 ns  +1.110 ns  +1.187 ns
                        hold, fast    +0.068 ns  +0.064 ns  +0.075 ns
clock gate enables      setup, slow   +1.169 ns  +1.652 ns  +1.762 ns
                        hold, fast    +0.137 ns  +0.138 ns  +0.133 ns
``smp_*`` inputs        setup, slow   +1.797 ns  +2.166 ns  +1.808 ns
                        hold, fast    +0.060 ns  +0.084 ns  +0.122 ns
``m_axis_*``            setup, slow   +0.632 ns  +0.803 ns  +0.632 ns
                        hold, fast    +0.163 ns  +0.155 ns  +0.186 ns
``s_axil_*``            setup, slow   +3.300 ns  +4.000 ns  +3.748 ns
                        hold, fast    +0.080 ns  +0.100 ns  +0.097 ns
reset pins              setup, slow   +2.431 ns  +2.326 ns  +2.342 ns
``scan_out`` (func)     setup, slow   +3.728 ns  +3.429 ns  +3.420 ns
                        hold, fast    +0.210 ns  +0.159 ns  +0.201 ns
other                   setup, slow   +0.388 ns  +0.488 ns  +0.480 ns
                        hold, fast    +0.074 ns  +0.079 ns  +0.072 ns
======================  ============  =========  =========  =========

Each class was read at its worst path:

- Detector and FFT. On release 1.2's layout the detector's 16-state compare
  from ``scan[1]`` to ``best_metric[6]`` had +0.043 ns and the FFT's
  difference sum from ``time_read[0]`` to ``g_branch[0].diff_sum[16]``
  +0.050 ns, both on logic synthesized for 8.51 ns. Synthesis against the
  grade's constraints mapped both for the shorter period, which its estimate
  put at 0.003 ns to spare, for 60,060 cells against 59,878. Placement then
  repaired them at the grade's clock: the detector's paths have +0.70 ns in
  run 61 and +1.09 ns in run 69, and the FFT's +0.54 and +0.56 ns.
- ACS recursion and write-back. Both kept their margins (+0.51 and
  +1.37 ns on release 1.2's layout) and gained with the grade's synthesis.
  The ACS and write-back path report of the own checks times both with no
  path under an exception.
- SRAM reads. The read from a slot buffer macro to its capture register is
  the grade's worst class, +0.41 ns in run 61 and +0.454 ns in run 69. The
  flow hangs each SRAM clock pin on the tree 0.4 ns ahead of its capture
  registers. In the grade's tree (run 68) the taps landed from 0.02 ns early
  to 0.09 ns late against their targets, and in release 1.2's from 0.01 to
  0.09 ns late, so the read keeps most of the advance. The margin was left
  as it is.
- Port paths. The budgets are unchanged in nanoseconds, so every port class
  lost the 0.82 ns of the shorter period against release 1.2 on its own
  layout, and kept over 0.6 ns of setup on release 1.2's layout already.
  Inputs count from the mean register arrival, so a deeper tree costs them
  nothing.
- Clock gate enables kept over 1.1 ns.
- Shift-mode hold. The grade's first layout met every check of sign-off in
  run 61, but its worst shift-mode hold was +0.041 ns, from ``scan_in[0]``
  to ``u_axil_reset_sync.stage_first``, below the +0.050 ns of release 1.2.
  The flow repairs shift-mode hold before routing alone, where it read that
  path at +0.103 ns: the placement estimate gave its input buffer 0.125 ns,
  and the routed net 0.059 ns. A larger input hold margin for every input
  (0.05 ns, run 66) did not reach the path, since it was not binding before
  routing, and sign-off read +0.048 ns (run 67). The grade therefore gives
  the scan inputs a hold margin of 0.10 ns of their own
  (``scan_input_hold_margin`` in ``flow/grade_130.tcl``), which covers the
  0.06 ns. Run 69 read +0.135 ns on that path, and the worst shift-mode
  hold is +0.072 ns, on a flop-to-flop path of the detector.

Spare cells
-----------

The spare plan of release 1.2 stays: the same group of 15 cells and 5 ties on
a grid of steps of 198.1 x 181.0 um, and the extra groups among the
detector, sequencer, register bank and message output. On release 1.2's
placed layout 13 grid groups had no placed cell within 25 um: west of the
logic under the 64x64 SRAM, east of the logic, and in the channels between
the SRAMs. A metal fix could reach them only through long wires. In the grade
each grid group stands at the placed cell nearest its step's centre
(``spare_near_logic``), which moved the 100 grid groups 1,215 um in all, and
the two steps east of the logic that hold no cell get no group. The grade
therefore has 110 groups, 2,210 cells and 26,055 um\ :sup:`2`, against 112,
2,250 and 26,523 um\ :sup:`2` in release 1.2.

The spares and release 1.2's setup
----------------------------------

Release 1.2's base lost 0.29 ns of setup against release 1.1 (+0.870 ns
against +1.157 ns). To find where, run 62 rebuilt release 1.1 from its
commit and timed it in sign-off, which gave +1.157 ns again, and run 63
built release 1.2's base without its spares and timed it the same way.

========================  ===========  =============  =============
Figure                    Release 1.1  1.2 base,      1.2 base
                          (run 62)     no spares      (run 57)
                                       (run 63)
========================  ===========  =============  =============
setup, worst              +1.157 ns    +1.063 ns      +0.870 ns
FFT difference sum        +1.255 ns    +1.063 ns      +0.870 ns
SRAM read                 +1.157 ns    +1.276 ns      +1.150 ns
hold, shift               +0.017 ns    +0.038 ns      +0.060 ns
========================  ===========  =============  =============

The worst path of the base is the FFT's difference sum from
``time_read[0]`` to ``g_branch[0].diff_sum[16]``. Release 1.1 placed its two
ends 60 um apart, and release 1.2's flow 350 um apart with or without the
spares, since they are added after global placement. That spread took the
path from +1.255 to +1.063 ns. The spares then took it to +0.870 ns,
although no spare stands within 43 um of any cell on the path, so they act
through the legalization and repair around them, which were not traced
further. About two thirds of the 0.29 ns therefore came with the spares, and
a third with the flow's other changes between the two releases.

Worst-case window
-----------------

Run 64 ran ``make check-window`` (``tests/window/run.sh``), the heaviest
window found for a stimulus, with samples at the channelizer's rate:

================================  ==============  ==============  ==============
Figure                            7.69 ns         8.51 ns, slot   8.51 ns
                                                  cut to 95%
================================  ==============  ==============  ==============
cycles per sample                 3,386.4         2,161.5         3,060.1
slot, cycles                      3,467,707       2,213,376       3,133,569
window, cycles                    2,329,915       abandoned       2,329,891
WINDOWS_DONE, WINDOWS_ABANDONED   1, 0            0, 1            1, 0
messages, all equal to the model  12              12              12
================================  ==============  ==============  ==============

The window runs five passes on each channel with 64 candidates each and
cancels twelve 256-level bursts. It takes 74% of the 3.16 million cycles
computed for the worst case, and no stimulus was found that comes closer.
A pass after the first needs a burst hidden under a stronger one, which the
model decodes only about 8 dB apart, so only 12 of the 80 budgeted
cancellations happen. Only 60 of the 640 fits moved four times, and the
demodulator's reads hardly stall at the channelizer's rate. The test also
found that the computed budget leaves out the pick, 9,949 to 18,709 cycles a
pass here. With ten such picks the computed worst case is 3.35 million
cycles, still 3% under the slot at 130 MHz. The specification's Cycle budget
and ``tests/window/README.rst`` give the steps.

Sign-off
--------

The end of run 70's sign-off log:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 374 s
   PASS  frozen       4 of 4 items passed, 838 s
   PASS  power        4 of 4 items passed, 1475 s
   PASS  lvs          11 of 11 items passed, 2352 s
   PASS  drc          3 of 3 items passed, 2605 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS golconda_abd_130: 31 passed; not applicable: rebuilt, levels, faults

The record check compared run 70's figures with those that run 69 recorded
in ``runs/signoff.csv``, and all lay within its 2%. The frozen check kept
the ports, pins, pin order and outline of release 1.2's ECO'd layout. Every
cell is new against that layout, as a new layout's are (5,986 added, 5,356
removed, 39,053 resized and 80,947 moved, by sign-off's count).

==================================  =======================  =======================
Figure                              Run 70 (release 1.3)     Run 56 (release 1.2)
==================================  =======================  =======================
period, clk and axil_clk            7.69 and 15.38 ns        8.51 and 17.02 ns
setup slack, func, slow             +0.454 ns                +0.863 ns
hold slack, func, fast              +0.072 ns                +0.060 ns
hold slack, shift, fast             +0.072 ns                +0.060 ns
setup slack, shift, slow            +15.086 ns               +14.565 ns
synthesized cells                   60,060                   59,878
placed cells, utilization           87,154, 55.5%            86,528, 55.3%
static drop, worst rail             0.066%                   0.071%
DRC markers (main deck), LVS        0, clean                 0, clean
lines and branches covered          98.96% and 98.23%        98.96% and 98.23%
mutants caught, all and control     27 of 30 and 18 of 20    27 of 30 and 18 of 20
clock skew, latency                 0.334 ns, 2.334 ns       0.377 ns, 1.973 ns
throughput                          40.00 cycles per offset  40.00
power on the workload               39.80 mW                 35.69 mW
clock network power                 8.89 mW                  7.51 mW
==================================  =======================  =======================

Release 1.2's column gives the base's clock skew, latency and clock network
power (run 57), which the metal-only ECO left as they were. The grade's
39.80 mW are 2% under its goal. A cycle takes 0.306 nJ against 0.304 nJ in
release 1.2: the clock network takes 0.068 nJ against 0.064 nJ, and the
rest a little less. The RTL
check notes that 707 of its 42,779 compare points, products of the
correlator, rest on 20,000 random cycles and not on a full proof.

Own checks
~~~~~~~~~~

============================  ===================================================
Check                         Result in run 70
============================  ===================================================
floorplan and scan targets    PASS, feed points on the stripes
drop against 2%               PASS, 0.066%
ACS and write-back paths      PASS, no path under an exception, ACS +1.461 ns
                              setup at slow and +0.218 ns hold at fast
scan shift                    PASS, 8 chains (281 and 7 x 1,899 flops), 110
                              spare flops with tied clocks left off, and the
                              five broken copies fail as they should
four-state reset check        PASS, and the copy without a reset fails
view load                     PASS, and the four damaged copies fail
============================  ===================================================

Not run or open
---------------

- The worst-case window is not reached by any known stimulus (2.33 of 3.16
  million cycles). The pick's own worst case, about 77,000 cycles a pass for a
  metric with a peak at every other offset, is not in the budget and was
  not driven.
- The grade's clock trees are deeper than release 1.2's: the mean ``clk``
  arrival at the slow corner is 2.09 ns against 1.77 ns, and the clock
  network draws 8.89 mW against 7.51 mW. The tree builder had the same
  settings, and the cause was not looked into.
- The flow repairs shift-mode hold before routing only. The scan inputs now
  have a margin for what routing takes, and flop-to-flop shift paths have
  none beyond the repair's 0.05 ns.
- The kit's extra DRC rules and density rules were not run on the grade.
- Power is at the typical corner only, and glitch power is not counted.
- The grade's own checks do not include the patch comparison and the metal
  ECO, which belong to release 1.2's layout.
