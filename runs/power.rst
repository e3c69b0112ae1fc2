Power by group
==============

The power of the signed-off layout is split into four groups by
``scripts/report_power_groups.tcl``:

=============  ================================================================
Group          Cells
=============  ================================================================
clock          buffers, delay cells and clock gates from each clock port to
               the sinks, the SRAM taps included
register       flip-flops and latches, with the internal power of their clock
               pins
logic          every other standard cell, hold and repair buffers included
SRAM           the seven macros
=============  ================================================================

The script loads one corner, reads or extracts the parasitics as
``flow/extract.tcl`` does (typical capacitance unscaled), and reads the
functional constraints against the built tree. Switching power of a net is
counted with the cell that drives it, so the clock group carries the clock
wires and the load of the registers' clock pins.

Activity
--------

The activity is that of the workload run (``+test=workload``), simulated on
the final netlist by sign-off's power check. You get it with:

.. code-block:: text

   signoff run signoff/golconda_abd.toml -j 4 --only power --out build/ctree/signoff_power

The run lasts 4.76 ms (558,830 cycles of ``clk`` at 8.51 ns, 279,414 of
``axil_clk``), holds one full window with eight messages, and passes. It
has no cell delays, so glitches are not counted. The check writes each
pin's transitions per second and share of time high to
``activity/activity.tcl``, and the script reads that list through
``POWER_ACTIVITY``. Of 299,697 listed pins, 299,495 match the layout, and the
rest are the ports.

Clock buffers that the list does not name, as in a tree built later on
the same netlist, take the activity of the gate or port above them. A
buffer under a clock gate switches exactly with the gate output.

To run the report, give the database, the corner and the activity, and run
it from the repository root with the layout tool's command line (``PNR_RUN``
in ``tools/tools.mk``):

.. code-block:: text

   POWER_DB=build/flow/6_final.odb POWER_CORNER=typ \
   POWER_ACTIVITY=build/ctree/signoff_power/activity/activity.tcl \
     $PNR_RUN scripts/report_power_groups.tcl

The table goes to ``build/ctree/power_groups_<database>_<corner>.rpt``,
followed by the tool's own report by cell class.

Signed-off layout
-----------------

On ``build/flow/6_final.odb`` at the typical corner (1.20 V, 25 C) with
extracted parasitics:

.. code-block:: text

   power_groups: group         cells   internal  switching    leakage      total   share
   power_groups: clock          6488      4.903      4.895     0.0022      9.800   25.8%
   power_groups: register      13366     12.796      1.464     0.0094     14.269   37.5%
   power_groups: logic         62422      2.200      5.995     0.0074      8.202   21.6%
   power_groups: sram              7      5.753      0.027     0.0024      5.782   15.2%
   power_groups: total                                                    38.053

Sign-off's own figure for the same run is 46.2 mW. Its per-instance table
(``power/instances.tsv``), summed into the same groups, gives:

==========  ============  ================  ===============
Group       Cells         This script (mW)  Sign-off (mW)
==========  ============  ================  ===============
clock       6,488         9.80              9.71
register    13,366        14.27             22.54
logic       62,422        8.20              8.17
SRAM        7             5.78              5.78
total                     38.05             46.21
==========  ============  ================  ===============

The clock, logic and SRAM groups agree within 1%. The registers do not. For
a scan flop clocked every cycle (``u_slot_buffer.write_index[9]``) with the
same pin activities, the layout tool gives 2.50 µW of internal power and
sign-off 5.03 µW. The Liberty table of ``sg13g2_sdfrbpq_1`` gives about
21 fJ for a clock cycle at its clock pin, which at 117.5 MHz is the lower
figure. The difference was not traced further. Treat the register group as
uncertain by that factor, and compare trees by the clock group alone.

The clock network takes a quarter of the block's power on this workload.
Of its 9.80 mW, the ungated buffers of ``clk`` take 4.29 mW, the buffers
behind gates 3.88 mW, the gates themselves 1.21 mW and the ``axil_clk``
tree 0.42 mW. Most gated branches switch rarely (the median inferred gate
passes 0.14% of the clock edges, an FFT word gate 3%), but the
correlator's own gate, with 377 buffers under it, passes 77%.

New clock tree
--------------

The tree step's new cluster and slew settings (:doc:`clock_tree`) were
routed on the same placement and measured with the same activity. The
508 clock buffers that the signed-off netlist does not have took the
activity of the gate or port above them.

==========  =============  =============
Group       Before (mW)    After (mW)
==========  =============  =============
clock       9.80           9.21
register    14.27          14.21
logic       8.20           8.24
SRAM        5.78           5.78
total       38.05          37.43
==========  =============  =============

The clock group falls by 6% with 2,243 fewer buffers. Most of the
buffers removed were behind gates that switch rarely, so the saving is
smaller than the count suggests.

Not checked: sign-off's own power check on the new layout, power at the
slow and fast corners, and glitch power, which a run without cell delays
leaves out.

Closure layout
--------------

On the routed database of run 30 (the layout that run 32 signed off), at the
typical corner with the workload activity of run 32's power check:

.. code-block:: text

   power_groups: group         cells   internal  switching    leakage      total   share
   power_groups: clock          3878      3.620      4.562     0.0018      8.183   23.4%
   power_groups: register      13570     13.368      1.758     0.0096     15.136   43.2%
   power_groups: logic         65418      1.732      4.353     0.0070      6.092   17.4%
   power_groups: sram              7      5.613      0.013     0.0024      5.628   16.1%
   power_groups: total                                                    35.039

Sign-off's figure for the same layout is 43.3 mW (run 32), against 46.2 mW in
run 22. The clock group fell from 9.80 to 8.18 mW with the smaller tree, and
the logic group from 8.20 to 6.09 mW with the smaller bin search and
detector. The register group counts the layout tool's internal power of the
scan flops, which is about half of sign-off's, as noted above.

Release 1.1: the measurement
----------------------------

Release 1.1 is judged on sign-off's ``power_mw``. The layout tool's figure
serves only to compare trials with each other, and the two differ by a
factor of about two in the register group, traced here.

Both figures come from the same static analysis engine, called per instance
on the same database, parasitics and activity list. For the scan flop
``u_slot_buffer.write_index[9]`` of the release layout (run 34's database,
its typical SPEF, the workload activity of its power check), sign-off's
engine gives 5.08 µW of internal power and the layout tool's 2.57 µW.
Defining the clocks or not changes neither figure by more than 0.01%.

The Liberty model of ``sg13g2_sdfrbpq_1`` gives the clock pin seven
internal power groups with a ``when`` condition. They cover the states in
which the flop keeps its value (D equal to Q, or scan data equal to Q, or
reset) and hold about 10.5 fJ for each clock edge. An eighth group, with no
``when``, holds the same energy for the states that the conditions leave
out, in which Q changes and the output's own arcs carry the rest. The data
pin has one group for ``!CLK * RESET_B * !SCE`` (21.5 fJ rising, 18.7 fJ
falling) and a second group without a condition with the same values.

Setting the activity of this one flop by hand in both tools shows how each
treats the group without a condition. ``scripts/trace_flop_power.tcl`` does
this on a database with its SPEF (run 37: run 34's layout, read by sign-off's
engine, ``openroad``, and by the layout tool through ``PNR_RUN``). Internal
power in µW, typical corner, no other pin switching:

==========================================  ===========  ========
Pin activity of the flop                    Layout tool  Sign-off
==========================================  ===========  ========
clock at 117.5 MHz, D and Q held low        2.49         5.02
clock, D and Q each high half the time      2.53         3.79
clock, D held high and Q held low           2.53         2.53
D at 100 M/s, clock held low                2.03         4.05
D at 100 M/s, clock held high               2.03         2.03
workload activity                           2.57         5.08
==========================================  ===========  ========

With D and Q low, a condition holds on every edge, and sign-off adds the
conditional groups (2.49) and the group without a condition (2.53). With D
and Q independent and high half the time, the conditions hold half the time,
and sign-off gives 0.5 x 2.49 + 2.53. Where no condition can hold (D high, Q
low) both tools use the group without a condition alone. The data pin shows
the same: with the clock low its condition holds and sign-off counts both
groups, with the clock high only the second.

The layout tool weights the group without a condition by the probability
that no condition holds, as the Liberty format intends. Sign-off's engine
adds it in full on top of the weighted conditional groups. Where a
condition nearly always holds, as for a flop that keeps its value on most
edges, each clock edge therefore costs about 43 fJ in sign-off's figure
against 21 fJ in the layout tool's, and each change of D while the clock is
low about 40 fJ against 20 fJ. The same double count applies to every cell
whose pins carry both kinds of group, so it falls mostly on the flops.

For this release it follows that a clock edge kept away from a flop, or a
change kept off the data pin of a flop whose clock is stopped, saves twice
what the layout tool shows. Trials are compared with the layout tool's
figure, and the result is confirmed with sign-off's power check, which is
the figure that this release is judged on.

Release 1.1: power by unit
--------------------------

``scripts/power_by_unit.py`` sums sign-off's own per-instance table
(``power/instances.tsv``) by unit and by group, with the activity list of
the same run for the clock edges and output changes of each register group.
A cell whose name carries no hierarchy goes with the unit that most of the
named cells it drives belong to, and a clock buffer with the registers below
it. Registers are storage (arrays of four or more words), pipeline (other
registers of eight bits or more) or control (the rest). Run it from the
repository root on the files of a power run:

.. code-block:: text

   python3 scripts/power_by_unit.py --instances OUT/power/instances.tsv \
     --activity OUT/activity/activity.tcl --netlist build/flow/final.v \
     --report OUT/report.json

It stops with an error if the instances do not add up to the run's
``power_mw`` within 0.1%.

Release 1.0 (run 34), 43.30 mW:

.. code-block:: text

   group       internal switching  leakage    total  share
   register       21.74      1.75    0.010    23.50  54.3%
   clock           3.65      4.45    0.002     8.10  18.7%
   logic           1.76      4.30    0.007     6.06  14.0%
   sram            5.61      0.01    0.002     5.63  13.0%

   clk: buffers behind gates                  2557     3.06
   clk: buffers of free-running trunks         324     3.61
   clk: gates                                  942     1.18
   axil_clk: buffers of free-running trunks     49     0.24

   unit                       register   clock   logic   sram   total  flops
   u_correlator.u_fft            11.33    1.70    3.84   0.00   16.87   3970
   u_slot_buffer                  2.54    1.21    0.21   5.17    9.12    805
   u_correlator.u_bin_max         3.48    1.16    0.34   0.40    5.37   1005
   u_correlator                   1.75    0.58    0.89   0.00    3.22    355
   u_regen                        0.95    0.46    0.18   0.00    1.59   1279
   u_framer                       0.53    1.01    0.00   0.00    1.54   1423
   u_demod                        0.74    0.29    0.31   0.00    1.34    777
   u_msg_out                      0.25    0.73    0.00   0.00    0.99   1106
   u_demod.u_viterbi              0.46    0.31    0.19   0.00    0.96   1411
   u_regs                         0.64    0.25    0.00   0.00    0.89    279
   u_sequencer                    0.52    0.24    0.00   0.00    0.76    108

   unit                       group      flops      mW  uW/flop  edges  Q chg  D chg
   u_correlator.u_fft         storage     3072    5.66     1.84  0.029  0.007  0.174
   u_correlator.u_fft         pipeline     824    5.30     6.43  0.705  0.167  0.178
   u_correlator.u_bin_max     storage      448    2.54     5.68  0.705  0.174  0.174
   u_slot_buffer              storage      256    1.43     5.58  1.000  0.036  0.036
   u_correlator               pipeline     224    1.07     4.76  0.580  0.114  0.115
   u_slot_buffer              pipeline     524    0.98     1.87  0.234  0.036  0.051
   u_correlator.u_bin_max     pipeline     511    0.77     1.51  0.243  0.013  0.033
   u_regs                     storage      192    0.48     2.48  0.500  0.000  0.000
   u_sequencer                pipeline      67    0.32     4.82  1.000  0.005  0.005

Edges, Q changes and D changes are given per flop as a share of the edges
of ``clk``. The workload runs ``axil_clk`` at half that rate, so 0.500 is
every edge of ``axil_clk``.

Release 1.1: causes
-------------------

Read from the activity of run 34 before any change. Shares are of
``power_mw`` (43.30 mW).

=====  ========================================================  ========  ==========================
Cause  What switches                                             Share     Needed?
=====  ========================================================  ========  ==========================
C1     FFT word storage: the write bus of each lane is driven    about     No. One word of the 24
       from the butterfly results on every cycle into all three  5.0 mW,   on each bus is written in
       slots and eight words, so the D pins of 3,072 flops,      11.6%     a cycle, and none when
       whose clocks are stopped, change on 17% of the edges                no result is written back
C2     Bin search, pair 1 delay chain: 448 flops shift on every  2.54 mW,  No. Its data are read only
       cycle of the correlator's clock (70.5% of edges)          5.9%      in 16 of the 40 cycles of
                                                                           a transform
C3     Slot buffer capture: 256 flops on the free-running clock  1.43 mW,  No. A macro's output
       take the four macro outputs on every edge                 3.3%      changes only after a read
C4     Slot buffer sample register: 32 flops take the sample     0.16 mW,  No. It is read only when
       port on every edge                                        0.4%      a valid sample arrived
C5     Event counters of the register bank: 192 flops on the     0.48 mW,  No. They did not change
       free-running ``axil_clk``, enable kept as a multiplexer   1.1%      once in the workload
C6     Free-running ``clk`` trunk: 324 buffers feed the 942      3.61 mW,  Partly. Each free-running
       gates and the free-running flops all over the die         8.3%      flop and gate needs it
C7     SRAM reads: the correlator reads 33 words of a channel    5.63 mW,  Yes, as the correlator is
       for each offset                                           13.0%     built. A read costs 69 pJ
C8     FFT pipeline: 824 flops on the correlator's clock         5.30 mW,  Yes. They carry valid data
                                                                 12.2%     on 68.7% of edges, against
                                                                           70.5% clocked
=====  ========================================================  ========  ==========================

C1 is the largest. The word gates pass 2.9% of the edges, but the D pins
change on 17.4%, and under sign-off's double count each change costs as
much as a clock edge. The cure is operand isolation: each slot, lane and
group of words sees the bus only when one of its words is written. C2 to C5 are registers that take a value on every edge which no
one reads, and get an enable that synthesis turns into a clock gate. C6
falls with C2, C3 and C5, whose flops leave the trunk. C7 and C8 are the
work itself and are left as they are in this release.

Release 1.1: trials
-------------------

Each trial was laid out from synthesis to the ECO stage with the flow as it
stands, and measured with sign-off's power check alone
(``signoff run ... --only power``) on its routed layout. Both trials kept
every port cycle for cycle: the eleven bench runs passed with their timing
references on the RTL of each.

Trial 1 (run 38) took the causes C1 to C4: the FFT write buses split by
slot, lane and half of the words, the pair 1 chain clocked only while its
data move, and the capture and sample registers loaded only after a read or
a valid sample. It gave 37.37 mW, 0.57 mW short of the goal. The FFT
storage fell from 5.66 to 2.04 mW, with its D pins changing on 4.9% of the
edges instead of 17.4%, and the new inferred gates added 0.27 mW to the
clock group.

Trial 2 (run 39) split the FFT buses by pairs of words instead of halves,
and added two instantiated gates: one in front of the message FIFO's words,
opened by a push, so that the FIFO's 160 word gates and their trunk see no
edge while messages wait, and one in front of the event counters, opened by
an event, a clear or the register reset. Synthesis had left the counters on
the free-running ``axil_clk``. It gave 36.16 mW.

==========  =========  =========  =========
Group (mW)  1.0 (34)   trial 1    trial 2
==========  =========  =========  =========
register    23.50      17.24      16.26
clock       8.10       8.45       8.10
logic       6.06       6.05       6.18
SRAM        5.63       5.63       5.63
total       43.30      37.37      36.16
==========  =========  =========  =========

==========================  =========  =========  =========
Unit (mW)                   1.0 (34)   trial 1    trial 2
==========================  =========  =========  =========
u_correlator.u_fft          16.87      12.96      12.86
u_slot_buffer               9.12       8.27       8.11
u_correlator.u_bin_max      5.37       3.87       3.84
u_correlator                3.22       3.30       3.27
u_regen                     1.59       1.52       1.65
u_framer                    1.54       1.70       1.91
u_demod                     1.34       1.33       1.45
u_msg_out                   0.99       1.28       0.38
u_demod.u_viterbi           0.96       0.87       0.86
u_regs                      0.89       0.90       0.32
u_sequencer                 0.76       0.73       0.83
others                      0.65       0.66       0.70
==========================  =========  =========  =========

A clock buffer goes with the unit that most of its sinks belong to, so a
trunk buffer that serves several units moves between them from one tree to
the next. The framer's RTL did not change, and its rise from 1.54 to 1.91 mW
is such a move of the clock group (1.01 to 1.37 mW), which as a whole is
back at 8.10 mW.

Release 1.1
-----------

The release run (run 43, a clean checkout of the release commit) rebuilt the
layout of trial 2 unchanged, and its power check gave 36.16 mW, inside the
goal of 36.8 mW. Run 42, the same run on the commit before, gave the same
figures to the last digit. From ``scripts/power_by_unit.py`` on the release
run's files, against release 1.0 (run 34):

=================================  ============  ============  ========
Group (mW)                         1.0 (run 34)  1.1 (run 43)  Change
=================================  ============  ============  ========
register                           23.50         16.26         -7.24
clock                              8.10          8.10          0.00
 clk trunk buffers (free-running)  3.61          3.58          -0.03
 clk buffers behind gates          3.06          3.20          +0.14
 clk gates                         1.18          1.17          -0.01
 axil_clk tree                     0.24          0.14          -0.10
logic                              6.06          6.18          +0.12
SRAM                               5.63          5.63          0.00
total                              43.30         36.16         -7.14
=================================  ============  ============  ========

==========================  ============  ============  ========
Unit (mW)                   1.0 (run 34)  1.1 (run 43)  Change
==========================  ============  ============  ========
u_correlator.u_fft          16.87         12.86         -4.01
u_slot_buffer               9.12          8.11          -1.01
u_correlator.u_bin_max      5.37          3.84          -1.53
u_correlator                3.22          3.27          +0.05
u_framer                    1.54          1.91          +0.37
u_regen                     1.59          1.65          +0.06
u_demod                     1.34          1.45          +0.11
u_demod.u_viterbi           0.96          0.86          -0.10
u_sequencer                 0.76          0.83          +0.07
u_msg_out                   0.99          0.38          -0.61
u_regs                      0.89          0.32          -0.57
others                      0.65          0.70          +0.05
==========================  ============  ============  ========

===================================  =====  =================  =================
Register group                       Flops  1.0 mW (D chg)     1.1 mW (D chg)
===================================  =====  =================  =================
u_correlator.u_fft storage           3,072  5.66 (0.174)       1.36 (0.027)
u_correlator.u_fft pipeline          824    5.30 (0.178)       5.38 (0.178)
u_correlator.u_bin_max storage       448    2.54, edges 0.705  1.11, edges 0.275
u_slot_buffer storage                256    1.43, edges 1.000  0.50, edges 0.153
u_regs storage                       192    0.48, edges 0.500  0.00, edges 0.000
u_msg_out storage                    1,056  0.01               0.01
===================================  =====  =================  =================

The register group fell by 7.24 mW, all of it in the registers that the
causes C1 to C5 name. The clock group stayed at 8.10 mW: the 93 new gates on ``clk``
(1,035 against 942), for the capture registers, the pair 1 chain and the
sample register, cost about as much as the message FIFO's and the counters' trees saved. The logic group
rose by 0.12 mW with the 1,900 cells of the bus isolation. Clock buffers
that serve several units are shared out by their sinks, so the framer and
the demodulator, whose RTL did not change, moved by up to 0.37 mW with the
new tree.

Not measured: power at the slow and fast corners, and glitch power, which
the workload's simulation without cell delays leaves out. The causes C7 and
C8 (SRAM reads and the FFT pipeline, 11.0 mW together) are the work itself
and were left as they are.
