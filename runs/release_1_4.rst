Release 1.4
===========

Release 1.4 is the compact derivative, ``golconda_abd_compact``, at commit
3f0373c. It is release 1.2's design, the frozen RTL with the
held-row guard synthesized against ``constraints/func.sdc``, laid out again
in a die of 2,504.16 x 1,470.42 um (3,682,167 um\ :sup:`2`, 79.8% of release
1.2's die and under the cap of 3,689,806 um\ :sup:`2`).
Clocks, ports, port budgets, modes, SRAMs, pin order, layers and the spare
plan are release 1.2's. Run 85 cloned the commit into an empty folder beside
the locked limits, linked an empty build folder, and ran::

   make signoff-compact SIGNOFF_ARGS="-j 10"

Make built release 1.2's base and ECO'd layouts first, since the
derivative's frozen check compares with the latter, then synthesized the
ECO's RTL against ``constraints/func.sdc``, built the derivative's layout
with the same stages and ``flow/compact.tcl`` into ``build/compact``, and
wrote its views and picture. It then ran the whole sign-off with the release
bars, the power goal of 36.8 mW and the derivative's limits, and the
project's own checks on the derivative. It ended in SIGNOFF PASS
golconda_abd_compact (31 passed) in 48 minutes, and every own check passed.
The derivative's layout, netlist and synthesized netlist were byte for byte
those of run 79, and release 1.2's base and ECO'd layouts and netlists those
of release 1.2.

Runs 86 and 87 ran ``make signoff`` and ``make signoff-130`` with the release
bars on the same checkout, which sign releases 1.2 and 1.3 off as before
with their own feed points file and utilization window. Run 86 ended in
SIGNOFF PASS golconda_abd (31 passed) with setup +0.863 ns, hold +0.060 ns
and 35.69 mW as in run 56, and run 87 in SIGNOFF PASS golconda_abd_130
(31 passed) with setup +0.454 ns, hold +0.072 ns and 39.80 mW as in run 70.
Every own check of both passed, the patch comparison among them. Release
1.2's DEFs, netlists and views were byte for byte those of release 1.2, and
release 1.3's those of run 70. Their GDS files differed only in the time
stamps of their records. Run 88 ran ``.ci/run`` from a clean checkout of the
records' commit 895c3c6, whose RTL, flow, constraints and tests are those of
the release commit. All seven steps passed in 14 minutes, the check tests
(33, the class report's and the utilization window's among them) too, and
the equivalence job proved the placed base with the patch EQUIVALENT to the
ECO's RTL. The flow changes of this release (the window
setting, the channel settings, the finish stage's input and the routed
shift-mode stage) therefore left both releases as they were.

Figures
-------

Release 1.2's figures are those of its release run 56.

==============================  ==========================  ==========================
Figure                          Release 1.4 (run 85)        Release 1.2 (run 56)
==============================  ==========================  ==========================
die                             2,504.16 x 1,470.42 um      2,792.16 x 1,651.86 um
die area                        3,682,167 um\ :sup:`2`      4,612,257 um\ :sup:`2`
utilization, placed             67.7%                       54.1%
utilization, final              69.2%                       55.3%
row density, placed / final     61.7% / 63.8%               45.3% / 46.9%
placed cells                    85,273                      86,528
setup slack, slow               +0.745 ns                   +0.863 ns
hold slack, fast, func / shift  +0.060 / +0.060 ns          +0.060 / +0.060 ns
shift setup slack, slow         +14.785 ns                  +14.565 ns
static drop                     0.198%                      0.071%
power on the workload           35.81 mW (goal 36.8 mW)     35.69 mW
clock network power             7.57 mW                     7.51 mW
mean clk arrival, slow / fast   2.071 / 0.826 ns            1.959 / 0.787 ns
clock skew, sign-off            0.285 ns                    0.377 ns
wire                            4.67 m, 604,850 vias        4.96 m, 611,929 vias
global-route overflow           76 tracks (run 78)          258 tracks (run 51)
detailed routing                549 markers after the       536 after the first
                                first pass, 0 from the      pass, 0 from the fifth
                                fifth
DRC, LVS                        0 markers, LVS clean        0 markers, LVS clean
coverage, mutants               98.96% and 98.23%,          the same
                                27 of 30 and 18 of 20
spare groups, cells             91, 1,830, none used        112, 2,250, one used
==============================  ==========================  ==========================

Placed utilization is the flow's measure at placement and final utilization
sign-off's, both over the core. Row density counts standard cells alone,
fill excluded, over the rows outside the SRAMs' keep-outs
(``scripts/row_density.py``).

Floorplans tried
----------------

Four floorplans were taken to global routing in the compact outline, each
with the derivative's placement densities (0.70, the detector's fence at
0.65), and judged by the first global route and the row density of each
region. Setup is the flow's own at the slow corner after the repair at
global routing, and overflow is the router's total after its extra
iterations.

====================  ==============  ==============  ==============  ==============
Figure                A (run 75)      B (run 76)      C (run 77)      D (run 78)
====================  ==============  ==============  ==============  ==============
slot channels         115 um          150 um          150 um          150 um
columns from the      30 um           60 um           60 um           flush
side edges
slot channel mouths   free            free            150 um kept     free
                                                      from placement
TopMetal1 pitch       75.6 um         75.6 um         75.6 um         151.2 um
overflow, tracks      2,124           214             507             76
overflow by layer     487 / 1,248 /   2 / 167 /       336 / 80 /      47 / 25 /
(Metal2 / 3 / 4 / 5)  94 / 295        2 / 43          64 / 27         0 / 4
where                 slot mouths     slot channels   east strip      west end of
                      (about 950 and  156, the rest   beside          u_candidates
                      590), west      at the mouths   u_metric_ch1    46, slot
                      strip beside    and the east    336             channel 8
                      u_candidates    column's west
                      505             end
tightest gcell        113%            104%            106%            102%
rows: south band      63.1%           62.9%           63.8%           61.5%
rows: spine           63.1%           62.7%           64.6%           61.6%
rows: slot channels   50.9%, 49.4%    65.5%, 60.8%    50.8%, 41.7%    63.4%, 64.2%
rows: metric channel  68.6%           66.4%           67.5%           51.2%
rows: east band       67.9%           66.2%           67.4%           65.8%
setup at placement    +0.208 ns       +0.251 ns       +0.716 ns       +0.960 ns
setup after the tree  +0.838 ns       +0.911 ns       +1.046 ns       +1.131 ns
setup, global route   +1.090 ns       +1.142 ns       +1.118 ns       +1.255 ns
====================  ==============  ==============  ==============  ==============

Floorplan A is release 1.2's arrangement scaled into the compact outline.
Its congestion lay in the two slot channels near their mouths, on Metal3,
where the nets of each pair run out to the spine, and in the 30 um strip
between u_candidates and the core's west edge, on Metal2, where nets from
the south band to the channels passed the SRAM's outer end. About 400 nets
leave each slot channel (401 and 395 on the placed layout of D, 319 from the
metric channel), and after the routing adjustments a mouth carries about
3.2 horizontal tracks per um on Metal3 and Metal5: 369 tracks at 115 um,
482 at 150 um. Floorplan B widened the slot channels to 150 um and the
strips to 60 um, and the overflow fell to 214, 156 of it still in the slot
channels. Floorplan C kept the global placer out of the 150 um of each slot
channel next to its mouth with soft blockages. The mouths cleared, but the
placer moved that logic toward the channels' outer ends, their nets left
past the east column's outer end, and the 60 um strip beside u_metric_ch1
overflowed by 336 tracks on Metal2. The blockages were dropped. Floorplan D
puts both columns flush with the core's side edges, so that each channel's
nets leave through its mouth alone and the strips join the spine, and
doubles the TopMetal1 pitch, which halves the via stacks through Metal2 and
Metal4 in the rows. Its overflow was 76 tracks, 46 of them in the core
margin west of u_candidates and 8 in the west slot channel, none at the pins
or the mouths, with the tightest gcell at 102% of what detailed routing can
fill. It was taken to detailed routing.

Routing
-------

Floorplan D was routed in run 79 with release 1.2's routing settings. The
router's first pass left 549 markers, and the fifth pass 0, against 536 and
the fifth pass for release 1.2's base. Global routing of the ECO and of the
shift-mode repair added no marker, and sign-off's routing check found every
net routed with no open or short. The kit's DRC deck found 0 markers.

Run 80 ran sign-off's DRC check with the kit's extra rules on the same
layout (``signoff/golconda_abd_compact_extra.toml`` with ``--only drc``).
The kit's extra rules ran on one core for 180 minutes, and sign-off stopped
them at its time-out for that step, so run 80 did not end::

   ERROR drc          2 of 3 items passed, 13649 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)

The main deck's parts of the same run (front end, back end and wells) ended
with 0 markers, as in run 85, and the GDS held every shape and cell of the
database. Release 1.1's extra rules took 2 hours 39 minutes on a larger but
less dense layout (run 40). The extra configuration now sets a patience of
3, which gives the step 540 minutes, and was not run again.

Paths by class
--------------

``scripts/path_classes.py`` gives each class's worst setup slack at the slow
corner and worst hold slack at the fast one, in functional mode, here for
release 1.2's release layout (run 56) and the derivative (run 79, which run
85 rebuilt unchanged). The script now puts every scan data pin in a class of
its own, ``scan_chain``, because functional mode times each chain link into
a scan data pin, and those links belong to no class of the register they
end at.

======================  ============  =========  =========  =========
Class                   Check         Run 56     Run 79     Change
======================  ============  =========  =========  =========
scan chain links        setup, slow   +4.442 ns  +4.747 ns  +0.305
                        hold, fast    +0.074 ns  +0.094 ns  +0.020
ACS recursion           setup, slow   +1.330 ns  +1.475 ns  +0.145
                        hold, fast    +0.179 ns  +0.183 ns  +0.004
detector                setup, slow   +0.863 ns  +1.290 ns  +0.427
                        hold, fast    +0.247 ns  +0.161 ns  -0.086
write-back              setup, slow   +2.185 ns  +1.908 ns  -0.277
                        hold, fast    +0.199 ns  +0.203 ns  +0.004
SRAM read               setup, slow   +1.150 ns  +1.238 ns  +0.088
                        hold, fast    +1.593 ns  +1.626 ns  +0.033
SRAM write              setup, slow   +1.410 ns  +1.750 ns  +0.340
                        hold, fast    +0.068 ns  +0.060 ns  -0.008
clock gate enables      setup, slow   +1.989 ns  +1.570 ns  -0.419
                        hold, fast    +0.137 ns  +0.116 ns  -0.021
``smp_*`` inputs        setup, slow   +2.617 ns  +2.843 ns  +0.226
                        hold, fast    +0.060 ns  +0.114 ns  +0.054
``m_axis_*``            setup, slow   +1.452 ns  +1.476 ns  +0.024
                        hold, fast    +0.163 ns  +0.254 ns  +0.091
``s_axil_*``            setup, slow   +4.940 ns  +4.872 ns  -0.068
                        hold, fast    +0.080 ns  +0.091 ns  +0.011
reset pins              setup, slow   +2.431 ns  +2.482 ns  +0.051
``scan_out`` (func)     setup, slow   +4.548 ns  +4.811 ns  +0.263
                        hold, fast    +0.210 ns  +0.281 ns  +0.071
FFT                     setup, slow   +0.870 ns  +0.818 ns  -0.052
                        hold, fast    +0.102 ns  +0.117 ns  +0.015
other                   setup, slow   +1.208 ns  +0.745 ns  -0.463
                        hold, fast    +0.110 ns  +0.094 ns  -0.016
======================  ============  =========  =========  =========

Three classes lost more than 0.2 ns. Each was read on the layouts of runs 56
and 79 by timing the same endpoints with sign-off's slow-corner SPEF in
OpenROAD, which gave sign-off's slacks to the picosecond, and by splitting
each loss into clock, cell and wire delay, and the placement and the stage
logs were read for where the cells stand:

- Other (-0.463 ns). The class's worst path is now the regenerator's
  multiplier, from ``reference_i[5]`` to ``product_qi_high[15]``, which had
  +2.008 ns on release 1.2's layout and lost 1.26 ns. The placer put the
  multiplier's input cone (1,806 cells) into the 150 um west slot channel,
  strung along it over x 90 to 828 um, where release 1.2 kept it in the
  spine within about 240 um. Its data path grew from 5.37 to 7.12 ns, and
  the wire part from 1.27 to 3.31 ns, through weak cells that now drive 40
  to 70 fF. The channel held 54,760 um\ :sup:`2` of cells against 23,522 in
  release 1.2. Only the regenerator's 49 product and 11 sum endpoints lost;
  the rest of the class is within -0.07 to +0.18 ns.
- Clock gate enables (-0.419 ns). The peak picker's enable logic for
  ``clockgate$_540`` to ``_544`` stands partly in the metric channel and
  partly in the band south of u_candidates. With the column flush against
  the core's edge, three nets between the halves run round the SRAM's east
  end: their pins are 27 to 210 um apart and their routes 1,213 to 1,319 um.
  The data path of ``chosen_offset[0]`` to ``clockgate$_541`` grew from 3.34
  to 5.84 ns, 2.23 ns of it in the wires. Every other gate enable is within
  0.2 ns of release 1.2.
- Write-back (-0.277 ns). ``queue_read_pointer[1]`` to ``rgn_wdata[57]``
  lost 0.2 ns in the clock, since the two read-pointer flops sit one to two
  tree levels deeper (launch 0.30 ns later, capture 0.08 ns later), and the
  rest in the cone: the ECO's synthesis gave ``rgn_wdata[56:62]`` four more
  stages (0.63 to 0.73 ns worse before layout), and the read pointer's
  buffer tree has 7 stages against 4.

The flow repairs setup only on paths under its 0.05 ns margin, and at every
stage of the derivative the worst slack stood above it (+0.96 ns at
placement, +0.68 ns after the routed repair), so no repair touched these
paths. Their losses come from placement alone, and the placement estimate
did not see them: it read the gate path's data 1.59 ns short (it cannot see
the detour round the SRAM) and the multiplier's about 0.8 ns short.

Three fixes were tried at placement, and none was taken:

- Runs 81 and 82 held the three pin channels to a cell density of 40% and
  of 70% with partial placement blockages. The placer treated both as full
  blockages and left the channels 2.4% full, so the SRAMs' capture registers
  moved out of them, and setup at placement fell to -0.967 ns and to
  -31.1 ns.
- Run 83 fenced each pin channel for the cells on its SRAMs' signal nets
  during global placement (282 cells in each slot channel, 311 in the metric
  channel) and removed the fences before repair. The slot channels held 20%
  and 21%, but the peak picker then sat outside the metric channel and its
  nets overflowed that channel's mouth: 784 tracks of overflow, with setup
  +0.959 ns and hold -0.105 ns at global routing.
- Run 84 fenced the two slot channels alone. Setup at global routing fell
  to -3.460 ns on a regenerator path through a NAND gate of 3.7 ns, whose
  net had been routed far round.

Floorplan D was therefore kept, and these three classes stand at +0.745,
+1.570 and +1.908 ns. The last two keep more than release 1.2's worst path
(+0.863 ns), and the multiplier is now the block's worst path. A fence that keeps the regenerator in the spine, drawn from the
regenerator's own cells rather than from the SRAMs' nets, was not tried.

ACS class and the ACS and write-back report
-------------------------------------------

In run 69 the class table gave the ACS recursion +1.286 ns of setup, and the
ACS and write-back report +1.461 ns, on the same layout. Both counted the
same 1,172 data inputs of the state metric and survivor registers, and both
found the same worst path, from the branch-metric register
``u_demod.branch_real[49]`` to ``survivor[11][41]``. The report timed it
with ideal clocks, because neither constraint file sets propagated clocks
and the report did not set them, and so it missed the 0.26 ns by which the
survivor clock gate's branch arrives before the datapath's. The report now
times a routed layout with propagated clocks, and agrees with sign-off
within 0.5 ps at every endpoint (+1.286 and +0.180 ns on run 69's layout).
The class table's ACS hold of +0.072 ns in run 69 was a scan chain link into
``state_metric[0][1]``, which the new ``scan_chain`` class now holds; the
recursion's own worst hold there is +0.180 ns.

On the derivative (run 85), the report gives:

==================  ===========  ==========  ===========  ==========
Group               Setup, slow  Hold, slow  Setup, fast  Hold, fast
==================  ===========  ==========  ===========  ==========
ACS recursion       +1.475 ns    +0.529 ns   +5.604 ns    +0.183 ns
write-back          +1.908 ns    +0.554 ns   +5.741 ns    +0.203 ns
==================  ===========  ==========  ===========  ==========

No path of either group is under a timing exception.

SRAM read paths
---------------

Each SRAM's read, from its data outputs to the capture registers, in
functional mode, with setup at the slow corner and hold at the fast one:

==================  ====================  ====================
SRAM                Run 56 setup / hold   Run 79 setup / hold
==================  ====================  ====================
u_slot_ch0_even     +1.392 / +2.069 ns    +1.277 / +2.040 ns
u_slot_ch0_odd      +1.401 / +2.067 ns    +1.253 / +2.056 ns
u_slot_ch1_even     +1.150 / +2.105 ns    +1.273 / +2.099 ns
u_slot_ch1_odd      +1.222 / +2.041 ns    +1.320 / +2.132 ns
u_metric_ch0        +1.363 / +2.075 ns    +1.238 / +2.059 ns
u_metric_ch1        +1.240 / +2.093 ns    +1.303 / +2.072 ns
u_candidates        +1.871 / +1.593 ns    +1.703 / +1.626 ns
==================  ====================  ====================

From the capture registers the data goes on through the units to the
message output, whose stream ports on the south edge keep +1.476 ns of setup
and +0.254 ns of hold (the ``m_axis_*`` class).

Clock trees
-----------

``scripts/report_clock_tree.tcl`` walked each ``clk`` tree of the three
routed layouts at the slow corner with the flow's own extraction, and
sign-off gave the clock power and the mean register arrival (run 74 for
releases 1.2 and 1.3, and the derivative's layout of run 79):

===============================  ==================  ==================  ==================
Figure                           Release 1.2 base    Release 1.3         Release 1.4
===============================  ==================  ==================  ==================
registers, clock gates           13,293, 1,035       13,293, 1,035       13,293, 1,035
buffers                          2,593               2,757               2,457
buf_2 / buf_4 / buf_8 cells      764 / 574 / 1,255   854 / 548 / 1,355   620 / 520 / 1,317
trunk / chain / leaf buffers     488 / 54 / 2,046    549 / 118 / 2,085   460 / 81 / 1,910
levels, min / mean / max         6 / 8.4 / 10        11 / 12.5 / 14      8 / 10.1 / 11
buffers above a register, mean   6.83                10.99               8.58
registers per leaf buffer        6.49                6.36                6.93
sinks' box                       2,694 x 1,618 um    2,687 x 1,625 um    2,474 x 1,444 um
clock wire, longest net          449,636 um,         487,737 um,         423,404 um,
                                 2,545 um            2,027 um            1,799 um
insertion, min / mean / max      1.815 / 2.021 /     2.102 / 2.263 /     2.010 / 2.142 /
                                 2.180 ns            2.450 ns            2.311 ns
mean arrival, sign-off           1.959 ns            2.206 ns            2.071 ns
clock network power              7.51 mW             8.89 mW             7.57 mW
===============================  ==================  ==================  ==================

Release 1.3's trees are deeper because the tree builder built a longer
trunk for it. The registers, clock gates, leaf clusters, the sinks' spread,
the SRAM taps and the repairs are the same in both layouts, and no hold or
repair buffer stands on a clock net. Above the leaves the grade has 118
chain buffers against 54 and 549 trunk buffers against 488, and each
register has 11.0 buffers above it against 6.8, at about 60 ps each. Only
for the grade did the builder report that the tree was deep and that it
joined cells far apart in twos to fours. The tree step alone, run again on
each placement with each clock (run 74), rebuilt both trees exactly, and
showed that the grade's placement alone or its shorter clock alone adds
only 0.05 to 0.07 ns, and the two together 0.23 to 0.27 ns. Of the 1.38 mW
that the grade's clock network draws more, the shorter clock accounts for
0.80 mW at the same energy per cycle, and the larger tree for the rest,
almost all of it in the tree buffers.

The derivative's trees are 1.7 buffers deeper than release 1.2's too, but
not because of its outline. The tree step alone (run 74) shows that the
builder's timing-driven choice swings by about two buffers with small
changes of the clock on one and the same placement: release 1.2's placement
gives 6.83 to 8.95 buffers above a register between 8.51 and 9.79 ns, and
its shipped tree is the shallowest of every trial. With timing off, the
derivative's placement gets the shallower tree of the two (8.71 against
9.84). The extra depth lies above the clock gates (3.95 buffers against
2.44), not below them (4.57 against 4.40). The derivative's netlist has
1.3 ns more setup slack before the tree than release 1.2's base (+0.96 ns
against -0.32 ns at placement), and relaxing release 1.2's clock to the
same slack moves its tree about half of the way. The shorter distances give
fuller leaves (6.93 registers each against 6.49), 136 fewer leaf buffers and
5% fewer buffers in all, 6% less clock wire and 2 pF less clock load. The
measured clock network power is 7.57 mW against 7.51 mW, since the deeper
trunk uses more ``buf_8`` cells, so the shorter distances bring no measured
saving.

Shift-mode hold after routing
-----------------------------

The flow repaired shift-mode hold before routing alone. A stage of its own,
``5_4_shift_eco`` (``flow/shift_eco.tcl``), now repairs it on the routed and
extracted layout with the shift constraints, at the scan data pins and the
scan outputs, legalizes the new cells alone and routes the changed nets.
Functional endpoints are left to the routed repair of the functional mode:
padding them again took functional setup slack from 49 endpoints, by up to
0.263 ns at an SRAM data input, in a trial. A layout takes the stage by
finishing from it (``FINISH_FROM=5_4_shift_eco``), as the derivative does.
Releases 1.2 and 1.3 finish from the routed repair as before, and run 86 and
87 rebuilt them byte for byte.

Run 73 tried the stage on a copy of release 1.3's routed layout, where
sign-off had read shift-mode hold at +0.072 ns. In the flow's extraction 25
scan data pins were under the 0.10 ns margin, the worst at -0.010 ns, and 22
hold buffers and four resized hold cells took every one to at least
+0.102 ns. Detailed routing ended with 0 markers, and no functional slack
moved by more than 10 ps. On the derivative (run 79) 33 scan data pins were
under the margin, the worst at -0.009 ns at the fast corner, and 29 buffers
and four resized cells took them to +0.101 ns. Sign-off then read shift-mode
hold at +0.060 ns, on an SRAM data input (``u_slot_ch0_odd`` ``A_DIN[33]``)
whose hold is the same in both modes, and +0.094 ns on the worst scan path
(run 85).

Power and drop
--------------

The derivative draws 35.81 mW on the workload at the typical corner, against
35.69 mW for release 1.2 and the goal of 36.8 mW. The clock network draws
7.57 mW against 7.51 mW. The static drop is 0.198% at the 240 VDD and 238
VSS feed points of its own outline, against 0.071% for release 1.2. The
TopMetal1 pitch is twice release 1.2's, and the same power is drawn from a
smaller grid, so the drop rose 2.8 times and is still a tenth of the 2%
target.

Sign-off and checks
-------------------

Run 85's sign-off passed all 31 checks that apply. Lines from its output::

   PASS  slack        30 of 30 items passed, 243 s
   PASS  frozen       2 of 2 items passed, 650 s
   PASS  power        4 of 4 items passed, 1159 s
   PASS  lvs          11 of 11 items passed, 1668 s
   PASS  routing      6 of 6 items passed, 1926 s
   PASS  ir           2 of 2 items passed, 2042 s
   PASS  drc          3 of 3 items passed, 2139 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS golconda_abd_compact: 31 passed; not applicable: rebuilt, levels, faults

The frozen check compared the derivative's ports and pin order with release
1.2's ECO'd layout, and the record check its figures with those of run 79.
The project's own checks on the same layout:

==============================  =================================================
Check                           Result (run 85)
==============================  =================================================
floorplan and scan targets      pass: 67.9% in the window of 66% to 71%, aspect
                                ratio 1.703, macros R0 and MX with their
                                keep-outs clear, 202 pins in order on the south
                                edge, eight chains
feed points                     pass: 240 VDD and 238 VSS points on the stripes
drop against 2%                 pass: 0.198%
ACS and write-back paths        pass: no path under an exception, worst setup
                                +1.475 ns, worst hold +0.183 ns
scan shift                      pass: eight chains of 281 and 7 x 1,899 flops,
                                91 spare flops with a tied clock off the chains,
                                and each of five broken copies caught
four-state reset check          pass: no unknown output in 6,005 cycles, and a
                                copy without a reset caught
view load                       pass: 202 pins in order, a via at each feed
                                point, netlist timing equal to the layout's,
                                and each of four damaged copies caught
==============================  =================================================

What is open
------------

- The three classes above keep their losses. The worst path of the block is
  the regenerator's multiplier in the west slot channel (+0.745 ns), and the
  fences that were tried did not keep it out.
- The kit's extra DRC rules did not end on the derivative: run 80 stopped at
  sign-off's 180-minute time-out, with the main deck's parts at 0 markers.
  The kit's density rules were not run.
- Power is at the typical corner only, without glitch power.
- The placement estimate read the multiplier's and the gate enables' data
  paths about 0.8 and 1.6 ns shorter than the routed layout's extraction, so
  the flow's figures before routing overstate the derivative's setup.
- The derivative's own layout is built and signed off by
  ``make signoff-compact``. CI does not build it.
