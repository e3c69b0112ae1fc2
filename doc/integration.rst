Golconda-ABD chip integration
=============================

Golconda-ABD is delivered as one hard block with every signal pin on its south
edge, where the channelizer and the payload processor's bus run. Its supply
enters from the chip's TopMetal2 straps through the block's own TopMetal1
stripes. It runs on one synchronous pair of clocks and carries eight scan
chains. This note gives what the chip must provide at the block's boundary so
that the block's sign-off holds in place.

This note is for release 1.7, which laid out the block's four levels again
from the RTL: ``golconda_abd`` at 117.5 MHz, ``golconda_abd_130``, the
130 MHz grade of the same block, which takes its place in the chip,
``golconda_abd_compact``, the compact derivative, which takes a smaller
place, and ``golconda_abd_mbist``, the 117.5 MHz design with a memory
self-test in ``golconda_abd``'s outline. What differs in the grade, the
derivative and the self-test level is given under The 130 MHz grade, The
compact derivative and The memory self-test, and everything else holds for
all four. Each figure names the run that made it, from ``runs/runs.rst``.
Runs 155 to 158 are the release runs, the four levels' release targets from
one clean checkout, and they rebuild byte for byte the layouts that this
note was measured on. Its figures come from the sign-off runs of these
layouts (run 139 for ``golconda_abd``, 155 for the grade, 149 for the
derivative and 152 for the self-test level), from their reliability runs
(144, 153, 154 and 159), from run 161, the integration notes' own
measurements on release 1.7's layouts, and from run 181, the view load
check again on every level with each level's own clocks. ``golconda_abd`` is release 1.2's
design, laid out from the RTL, which holds the held-row guard, by the same
stages as the other levels. No metal-only ECO changes it (see Spare cells
and metal-only ECOs). Its synthesized netlist has 59,966 cells (run 139).
The views of these layouts, and their load into a chip wrapper
(``make check-views``), are those of this note. A figure that these runs did
not measure keeps the run that gave it, and the text says so where that run
was made on an earlier layout. Release 1.1 was commit 3632376, signed off
in run 43 on 59,930 cells, and release 1.0 was commit c0d4ed8, signed off in
run 34 on 58,035 cells. Runs 22 and 23 signed off the layout before the
closure changes (65,618 cells). A figure marked *(est.)* rests on the kit's
abstract or Liberty models of the SRAM macros and is an estimate.

Outline and keep-outs
---------------------

The outline was fixed at RTL freeze.

=====================  ==========================  ==========
Item                   Value                       Run
=====================  ==========================  ==========
die                    2,792.16 x 1,651.86 um      139
die area               4.61 mm\ :sup:`2`           139
core margin            9.60 um (x), 11.34 um (y)   139
utilization, final     55.4%                       139
=====================  ==========================  ==========

The abstract blocks Metal1 to TopMetal1 over the whole outline, so your router
must not enter the outline on these layers. TopMetal2 is left to the chip, and
over the block it must carry only your supply straps (see Power). No shape of
the block lies outside its outline, so your cells can be placed up to the
west, north and east edges. Along the south edge you must keep a routing
channel free of your cells for the 202 signal nets, which leave their pins
southwards on Metal2. The seven SRAMs and their 20 um keep-outs lie inside the
outline and need nothing from you.

Pin order
---------

The pins are placed on the south edge in the order given in
``flow/pin_order.txt``, which was fixed at RTL freeze and is not changed
afterwards. The groups follow from west to east as shown below. A group's pins
are spread evenly over its span, which is given as a fraction of the die width
from the west edge. The pitch is that of run 161.

===========  ===========  ===============  ==============================================================
Group        Span         Pitch (um)       Pins, west to east
===========  ===========  ===============  ==============================================================
samples      0.100-0.450  29.28 to 29.76   ``smp_valid``, ``smp_ch0_i[0:7]``, ``smp_ch0_q[0:7]``,
                                           ``smp_ch1_i[0:7]``, ``smp_ch1_q[0:7]``
core         0.500-0.545  6.24 to 6.72     ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,
                                           ``scan_in[0:7]``, ``scan_out[0:7]``
stream       0.565-0.700  10.56 to 11.04   ``m_axis_tdata[0:31]``, ``m_axis_tvalid``, ``m_axis_tlast``,
                                           ``m_axis_tready``
axil         0.720-0.950  5.28 to 5.76     ``axil_clk``, ``axil_rst_n``, then the ``s_axil_`` ports by
                                           channel (aw, w, b, ar, r), each bus from bit 0 up
===========  ===========  ===============  ==============================================================

Pins are on Metal2, 0.20 um wide and 1.00 um deep from the die edge, on the
0.48 um track grid. ``golconda_abd.pins`` gives each pin's centre and layer.

Every input is timed with an ``sg13g2_buf_4`` driving it and every output
with a 10 fF load. Most inputs present less than 0.05 pF, but 29 present more
at the slow corner, all of them sample and scan inputs. Their first buffer
stands up to about 1.3 mm from the pin, and their wires run up to about
1.6 mm (run 161). The heaviest are ``smp_ch1_i[4]`` (0.206 pF),
``smp_ch1_i[5]`` (0.200 pF) and ``smp_ch1_i[6]`` (0.198 pF) at the slow corner
(run 161). If your driver is weaker than an ``sg13g2_buf_4``, you must time
it against the model. The models allow 0.30 pF on each functional output and
0.60 pF on the ``scan_out`` pins.

Clocks
------

=========  ==========  ===============================================================
Pin        Period      Source
=========  ==========  ===============================================================
clk        8.51 ns     chip clock generator, 117.5 MHz
axil_clk   17.02 ns    the same generator, ``clk`` divided by two, rising edges aligned
=========  ==========  ===============================================================

The two clocks are one synchronous pair. Every path between them is timed at its
real phase, and the block has no synchronizer between them, so the chip must
keep their pins balanced.

Clock pin balance
~~~~~~~~~~~~~~~~~

The rising edge at the ``axil_clk`` pin must arrive within 100 ps of the
coinciding rising edge at the ``clk`` pin, early or late, at every corner. The
constraints add these 100 ps to the uncertainty of every path between the two
clocks on top of the block's own margins:

==========  ==============  ==================  ===========
Check       Within a clock  Between the clocks  Pin skew
==========  ==============  ==================  ===========
setup       0.25 ns         0.35 ns             0.10 ns
hold        0.05 ns         0.15 ns             0.10 ns
==========  ==============  ==================  ===========

Inside the block, the mean register arrival of the ``axil_clk`` tree is kept
within 150 ps of the ``clk`` tree with an ``sg13g2_buf_4`` driving each pin,
so the pin skew is the only part that the chip controls. Note that the ``clk``
pin presents 0.012 pF at the slow corner and ``axil_clk`` only 0.006 pF
(run 161), so the balance depends on your drivers. With that driver on
both pins the two means lie 0.035 ns apart at the slow corner, ``axil_clk``
being the later. With ideal edges at both pins they lie 0.047 ns apart
(run 161), which takes margin from the hold paths from ``clk`` to
``axil_clk``. The tightest of these has +0.119 ns at the fast corner in
sign-off, with the constraints' drivers (run 139), and +0.115 ns with ideal
edges at both pins (run 161). Drive both pins with edges like those of an
``sg13g2_buf_4`` to keep the margin that the block was closed with.

Clock gates
~~~~~~~~~~~

Release 1.1 added two instantiated clock gates to those that synthesis makes
from load enables. The words of the message FIFO are clocked through a gate
on ``clk`` that a push opens, and the event counters of the register block
through a gate on ``axil_clk`` that an event, a counter clear or the register
reset opens. In shift mode ``scan_en`` opens both, as it opens every other
gate. Both gates stand inside the trees and add no pin and no arc to the
models.

The latest ``axil_clk`` arrival is at a write data register
(``u_regs.write_data[0]``), not at an event counter behind the instantiated
gate. The first buffer of each tree stands next to its pin, about 40 um
away, which is why the ``clk`` pin presents only 0.012 pF (run 161).

Insertion delay
~~~~~~~~~~~~~~~

The port budgets below are counted from the mean arrival of each clock at the
block's registers. Your registers that talk to the block should therefore be
clocked that much after the edge at the block's clock pin. The table gives the
arrival at the register clock pins for an ideal edge at the pin, with the
5% derate of sign-off, timed with the SPEF views (run 161). The earliest
``clk`` arrival is an SRAM clock pin, which is hung on the tree about 0.50 ns
ahead of the mean register arrival.

=========  ======  ==============  =========  ===========  =====================
Clock      Corner  Earliest (ns)   Mean (ns)  Latest (ns)  Model arcs (ns)
=========  ======  ==============  =========  ===========  =====================
clk        slow    1.517           2.012      2.269        1.597 to 2.161
axil_clk   slow    1.927           2.059      2.177        2.028 to 2.073
clk        fast    0.595           0.818      0.952        0.626 to 0.906
axil_clk   fast    0.796           0.856      0.905        0.838 to 0.862
=========  ======  ==============  =========  ===========  =====================

The timing models carry the earliest and latest arrivals without the derate,
as the minimum and maximum clock tree path arcs of each clock pin, so that
your tree builder can balance the block as one sink of each clock. With the
constraints' ``sg13g2_buf_4`` driving the pin, the mean at the slow corner is
2.053 ns for ``clk`` and 2.088 ns for ``axil_clk`` (run 161).

Resets
------

``rst_n`` resets the core and ``axil_rst_n`` the register block. Both are active
low and may be asserted and released at any time, independently of each other.
Each enters a two-flop synchronizer without reset, so the block sees assertion
and release on a clock edge of its own domain.

==============  ============  ======================  ===========================================
Pin             Domain        Shortest low pulse      Reset together with
==============  ============  ======================  ===========================================
``rst_n``       ``clk``       4 ``clk`` cycles        the payload processor's stream receiver
``axil_rst_n``  ``axil_clk``  2 ``axil_clk`` cycles   the AXI4-Lite master
==============  ============  ======================  ===========================================

A domain enters reset on the third edge of its clock that samples its pin low,
and runs from the third edge that samples it high. The behaviour of each port
around these edges is given in :doc:`interface`.

The constraints bound each reset pin's path to its synchronizer to 3.0 ns in
functional mode, and skip its hold check, because the pin has no clock to be
timed against. In shift mode ``test_mode`` bypasses both synchronizers, and the
bound from the pin to every register is 20.0 ns. The timing models turn the
functional bound into a setup arc on each reset pin, without a hold arc. Time
both pins as asynchronous inputs in your chip, for example with a false path
as the load check does.

Stream receiver reset
~~~~~~~~~~~~~~~~~~~~~

A reset of the core alone cuts the message stream, even in the middle of a
message, and the next message starts with its first header word. The payload
processor's stream receiver must therefore be reset with ``rst_n``, so that it
drops a partial message together with the core. A reset of ``axil_rst_n`` alone
does not touch the stream.

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock arrival
at the block's registers. What is left inside the block is the period less the
budget and the 0.25 ns of setup uncertainty. These budgets were first signed
off in runs 22 and 23, and run 139 signed them off again.

==========================  ========  ==========  ==========  =====================
Ports                       Clock     Input       Output      Inside the block
==========================  ========  ==========  ==========  =====================
``smp_*``                   clk       3.40 ns                 4.86 ns
``m_axis_*``                clk       4.25 ns     4.25 ns     4.01 ns
``s_axil_*``                axil_clk  7.70 ns     7.70 ns     9.07 ns
``scan_out[1:7]`` (func)    clk                   2.00 ns     6.26 ns
``scan_out[0]`` (func)      axil_clk              2.00 ns     14.77 ns
==========================  ========  ==========  ==========  =====================

Every minimum delay is 0 ns, so every port also keeps its hold check.

The load check times each interface through the models with every external
delay at 0 ns, so that each slack is counted from the clock edge at the block's
pin (run 161). An input's setup slack is the latest time after that edge at
which it may arrive, and its hold slack is negative by the time it must stay
stable after the edge. An output's setup slack is what is left of the period
once the output has settled, and its hold slack is the earliest time after the
edge at which it changes. Uncertainties and the 5% derate are those of
sign-off.

==================  ========  ===========  ==========  ===========  ==========
Ports               Clock     Setup, slow  Hold, slow  Setup, fast  Hold, fast
==================  ========  ===========  ==========  ===========  ==========
``smp_*``           clk       8.365 ns     -1.738 ns   8.323 ns     -0.704 ns
``m_axis_tready``   clk       7.731 ns     -1.489 ns   8.062 ns     -0.655 ns
``m_axis_*`` out    clk       4.960 ns     2.411 ns    6.980 ns     0.954 ns
``s_axil_*`` in     axil_clk  14.951 ns    -1.697 ns   16.150 ns    -0.731 ns
``s_axil_*`` out    axil_clk  13.937 ns    2.373 ns    15.614 ns    0.949 ns
==================  ========  ===========  ==========  ===========  ==========

With your registers clocked at the mean arrival, a sample that uses its whole
budget of 3.40 ns reaches the pin 5.41 ns after the edge at the slow corner,
well inside the 8.37 ns that the model allows, because the sample paths inside
the block are short (run 161). The signed-off budgets still hold as the
contract.

Functional mode
~~~~~~~~~~~~~~~

In functional mode the chip must hold ``test_mode``, ``scan_en`` and every
``scan_in`` bit low. The constraints set them to 0 by case analysis, which keeps
the scan multiplexers and the reset bypass out of the functional timing. The
``scan_out`` pins carry the last flop of each chain and toggle with it, so they
are timed like any output, but the chip must not use them outside test.

Power
-----

The block's grid consists of Metal1 rails under the rows and vertical TopMetal1
stripes, 2.20 um wide, one VDD and one VSS stripe in every 75.6 um. Measured
from the block's west edge, the VDD stripes are centred at 61.0 um + k * 75.6 um
(36 stripes) and the VSS stripes at 23.2 um + k * 75.6 um (37 stripes), from
about 11 um to 1,640.7 um above the south edge. Short pieces of both nets
stand at the west and east ends of the core. Metal5 straps cross the SRAMs' supply pins
and join the TopMetal1 stripes above them. Signals use Metal1 to Metal5 only.
TopMetal2 belongs to the chip. All 41 VDD and 42 VSS shapes on TopMetal1 are
supply pins of the abstract (run 161).

Feed points
~~~~~~~~~~~

The chip runs horizontal TopMetal2 straps over the block, one VDD and one VSS
strap in every 100 um. VDD straps are centred at 50 um + k * 100 um and VSS
straps at 100 um + k * 100 um above the block's south edge, which gives 16 of
each over the stripes. Every crossing of a TopMetal2 strap with a TopMetal1
stripe of the same net must carry a TopVia2 array, and these crossings are the
block's feed points, 591 for VDD and 608 for VSS. The sign-off drop analysis
feeds the grid at exactly these points (run 139), and
``scripts/feed_points.py`` writes them into the sign-off configuration from
the layout and checks that they still lie on its stripes. The width of your
straps is your choice. The load check builds 10 um straps at these positions
on the abstract and finds a via at each of the 591 and 608 crossings (run 161).

Drop share
~~~~~~~~~~

The static drop allowed on each rail is 3% of the supply, shared between the two
levels, because their drops add:

========================================  ======
Where                                     Share
========================================  ======
chip straps, from the pads to the feed    1%
block grid, below the feed points         2%
========================================  ======

Sign-off holds the block to the specification's 3%. ``scripts/check_drop.py``
reads the drop that sign-off measured and fails above 2%. Run 139 measured
0.085% on the worst rail (VDD) below the feed points (est.).
``golconda_abd`` draws 36.2 mW on the workload by sign-off's power check
(run 139). If your straps cannot keep their own drop within 1%, you must
tell the block team before the grid is frozen.

Current density
---------------

The block's wires and vias are judged against the kit's DC average current
limits, the figures of its technology LEF: Metal1 1 mA per um of width,
Metal2 to Metal5 2 mA per um, TopMetal1 15 mA per um, 0.4 mA a Via1 to Via4
cut and 1.4 mA a TopVia1 cut. The kit's process specification (section
Maximum Current Densities) gives these limits for a lifetime of 11 years at
a junction temperature of 105 C. It also gives narrow-wire figures that are
looser than the LEF's at minimum width; the LEF's are used because they are
the stricter of the two.

The result holds for a junction at or below 105 C. The block is timed up to
125 C, but the kit gives no current limit above 105 C: tell the block team
the chip's junction temperature. A hotter junction needs a derating that the
kit does not give, and the margins below are what such a derating would
have to fit in.

Only the one-way (DC average) current is judged, because the kit gives no
RMS or peak limit. RMS, peak and glitch currents are not judged, and a
cell's output pin and its internal wiring are the kit's.

Supply wires
~~~~~~~~~~~~

Sign-off's drop analysis writes the current of every segment and via of VDD
and VSS. ``make reliability`` (and ``reliability-130``,
``reliability-compact``, ``reliability-mbist``) runs that analysis at the
fast corner (1.32 V, where the supply current is highest) on the workload,
in scan shift and, for the self-test level, during the self-test, and
judges every segment against its wire's width and every via against its cut
count, both taken from the layout. Every segment and via of
``golconda_abd``, the derivative and the self-test level is within its
limit. The worst of each layer, over both nets and every source, as a share
of its limit (runs 144, 153 and 154):

=========  ==========================  ==========================  ==========================
Layer      ``golconda_abd`` (144)      ``golconda_abd_compact``    ``golconda_abd_mbist``
                                       (153)                       (154)
=========  ==========================  ==========================  ==========================
Metal1     0.192, 0.031 of 0.16 mA     0.262, 0.068 of 0.26 mA     0.150, 0.037 of 0.25 mA
Via1-4     0.018, 0.037 of 2.0 mA      0.036, 0.072 of 2.0 mA      0.018, 0.036 of 2.0 mA
Metal4     0.005, 0.029 of 5.62 mA     0.009, 0.053 of 5.62 mA     0.005, 0.029 of 5.62 mA
Metal5     0.005, 0.020 of 4.0 mA      0.013, 0.050 of 4.0 mA      0.007, 0.026 of 4.0 mA
TopVia1    0.013, 0.037 of 2.8 mA      0.026, 0.072 of 2.8 mA      0.014, 0.038 of 2.8 mA
TopMetal1  0.005, 0.160 of 33 mA       0.011, 0.370 of 33 mA       0.004, 0.145 of 33 mA
=========  ==========================  ==========================  ==========================

Each cell gives the share of the limit, then the current and the limit.
Every worst place is on the workload but four: scan shift loads the Metal5
of ``golconda_abd`` and of the self-test level and the self-test level's
TopVia1 most, and the self-test its stack of Via1 to Via4. Each supply draws
33.5 mA from its feed points on the workload at the fast corner in
``golconda_abd``, 32.7 mA in the derivative and 33.0 mA in the self-test
level, and 45.3 to 49.1 mA in scan shift. The self-test draws 12.9 mA.
Metal2 and Metal3 carry no supply. A Metal1 rail's limit is that of its
narrowest piece, and the worst Metal1 place of each of these levels is a
short piece of a cell's supply pin, 0.16 to 0.26 um wide.
``runs/current_map.png`` and ``runs/current_map_compact.png`` map the Metal1
ratio over release 1.6's layouts of ``golconda_abd`` and the derivative
(runs 127 and 131). The reliability targets draw the same map of each
level's release 1.7 layout (``current_map.png`` in the level's ``supply``
folder under ``build/reliability``).

Metal1 carries the highest share everywhere. Its rails under the rows are
0.44 um wide (a limit of 0.44 mA), and the pin pieces that they feed are
narrower. Via1 to Via4 figures are those of the via stacks that join the
rails to the Metal5 and TopMetal1 straps, which the drop analysis takes as
one stack, so each of the four layers shows the same current. The compact
derivative has half of the TopMetal1 stripes (151.2 um apart for each net
against 75.6 um), so each stripe, its stack and the rails between them carry
more than in ``golconda_abd``, for about the same total current: the worst
TopMetal1 segment 2.3 times as much (0.370 against 0.160 mA), the worst via
stack 1.9 times (0.072 against 0.037 mA) and the worst Metal1 piece a ratio
of 0.262 against 0.192. Its static drop is 0.13% against 0.08% on the
workload at the typical corner.

In the grade, which has ``golconda_abd``'s grid, every segment and via is
within its limit too: the worst is a Metal1 piece at 0.131 of its limit
(0.034 of 0.26 mA), and the worst via stack carries 0.039 of 2.0 mA
(run 159).

Signal wires
~~~~~~~~~~~~

A signal net's one-way average current is its capacitance from sign-off's
extraction at the fast corner, with its load pins, times 1.32 V, times half
the toggle rate of its own driver pin on the workload. Each net is bounded by
its narrowest wire and its via with the fewest cuts, and a net over that
bound is judged segment by segment with each segment's downstream
capacitance. The workload's activity leaves out glitches, so the nets driven
in the FFT, the correlator and the CORDIC take three times their toggle rate.
Every routed wire of ``golconda_abd``, the derivative and the self-test
level is 0.2 um wide on Metal2 to Metal5, with single-cut vias, so every
net's bound is 0.4 mA. Every net is within it; the worst are clock nets, with
a toggle on every edge (runs 144, 153 and 154):

========================  ======================  ===============  ==========  ======  ======
Level                     Worst net               Layer            Current     Margin  Run
========================  ======================  ===============  ==========  ======  ======
``golconda_abd``          ``clknet_1_0__f_clk``   Metal3 segment   0.0366 mA   10.9    144
``golconda_abd_compact``  ``clknet_0_clk``        Metal3 segment   0.0375 mA   10.7    153
``golconda_abd_mbist``    ``clknet_2_2__f_clk``   Metal2 segment   0.0388 mA   10.3    154
========================  ======================  ===============  ==========  ======  ======

The margin is the limit over the current. The check's report names every
clock net, the SRAM read data, the stream outputs and the nets of the
strongest drivers with their current and margin: the SRAM read data have
margins above 1,100 and the stream outputs above 300 in ``golconda_abd``
(run 144). In the grade the worst net is ``clknet_0_clk``, 0.0387 mA on
Metal2, a margin of 10.3 (run 159).

About a quarter of the nets do not toggle on the workload (scan and test
nets, spare cells, constant configuration) and carry no current in this
check.

Power by corner and mode
------------------------

Sign-off's power on the workload at the three corners and in scan shift at
25 MHz, with random data on every chain, ``test_mode`` and ``scan_en`` high
and every clock gate open, with the static drop of the worse rail below the
feed points. The typical corner's workload figure is each level's
signed-off power. Scan shift draws more than the workload, mostly in the
registers, which all shift at once, and in the clock trees, whose gates are
all open.

``golconda_abd``:

=======  =========  ==========  ========  ===
Corner   Mode       Power (mW)  Drop (%)  Run
=======  =========  ==========  ========  ===
slow     workload   30.33       0.088     144
typical  workload   36.19       0.085     139
fast     workload   44.21       0.085     144
typical  shift      48.60       0.050     144
fast     shift      59.81       0.050     144
=======  =========  ==========  ========  ===

``golconda_abd_130``:

=======  =========  ==========  ========  ===
Corner   Mode       Power (mW)  Drop (%)  Run
=======  =========  ==========  ========  ===
slow     workload   32.85       0.089     159
typical  workload   39.22       0.084     155
fast     workload   47.94       0.081     159
typical  shift      48.35       0.056     159
fast     shift      59.50       0.056     159
=======  =========  ==========  ========  ===

``golconda_abd_compact``:

=======  =========  ==========  ========  ===
Corner   Mode       Power (mW)  Drop (%)  Run
=======  =========  ==========  ========  ===
slow     workload   29.59       0.134     153
typical  workload   35.32       0.129     149
fast     workload   43.18       0.130     153
typical  shift      48.59       0.107     153
fast     shift      59.80       0.107     153
=======  =========  ==========  ========  ===

``golconda_abd_mbist``:

=======  =========  ==========  ========  ===
Corner   Mode       Power (mW)  Drop (%)  Run
=======  =========  ==========  ========  ===
slow     workload   29.88       0.062     154
typical  workload   35.63       0.061     152
fast     workload   43.51       0.059     154
typical  shift      52.26       0.057     154
fast     shift      64.83       0.057     154
typical  self-test  13.49       0.063     154
fast     self-test  17.03       0.061     154
=======  =========  ==========  ========  ===

At the fast corner on the workload ``golconda_abd`` splits into 32.03 mW
internal, 12.14 mW switching and 0.05 mW leakage, and into 9.56 mW in the
clock network, 19.67 mW in the registers, 7.76 mW in the other logic and
7.22 mW in the SRAMs (run 144). The other levels' splits are in the power
table that ``make reliability-compact`` and ``reliability-mbist`` write
(``power.csv`` in ``build/reliability`` under the level's name).

Test
----

In shift mode the tester clocks both ``clk`` and ``axil_clk`` at 40 ns (25 MHz)
with the same phase, and holds ``scan_en`` and ``test_mode`` high and both
resets high. ``scan_en`` opens every clock gate, and ``test_mode`` bypasses
both reset synchronizers. Every flop of the block but the 112 spare flops,
whose clocks are tied, is on one of eight chains:

=======  ============  ============  ===========  ===========================
Chain    Input         Output        Clock        Flops (run 139)
=======  ============  ============  ===========  ===========================
0        scan_in[0]    scan_out[0]   axil_clk     293, the register block
1 to 7   scan_in[k]    scan_out[k]   clk          1,899 or 1,900, the core
=======  ============  ============  ===========  ===========================

Loading the longest chain takes 1,900 shift cycles, 76.0 us at 25 MHz. No
chain ends on a synchronizer's first stage. The shift through every chain of
the final netlist passed in run 139 (``make scan-sim``). The block comes with
no test patterns and no fault coverage figure.

The SRAMs are on no chain. In ``golconda_abd``, the grade and the derivative
each macro's built-in self-test port is tied off inside the block with every
input low, its ``A_DLY`` input is tied high and its bit mask is tied to all
ones, so the chip has no test access to the arrays. ``golconda_abd_mbist``
tests them with its memory self-test (see The memory self-test).

Shift budgets
~~~~~~~~~~~~~

The scan ports reach the tester through the chip's test multiplexers and pads,
which take several nanoseconds each way and add the tester's own skew. Each side
is therefore given 12.0 ns, about a third of the period. This leaves
40 - 12 - 12 - 0.25 = 15.75 ns for the block's path from ``scan_in`` to the first
flop and from the last flop to ``scan_out``, which a buffered wire across the
die meets with wide margin.

=================  ==========  ==========  ====================================
Ports              Input       Output      Clock
=================  ==========  ==========  ====================================
``scan_in[1:7]``   12.0 ns                 clk
``scan_out[1:7]``              12.0 ns     clk
``scan_in[0]``     12.0 ns                 axil_clk
``scan_out[0]``                12.0 ns     axil_clk
=================  ==========  ==========  ====================================

The functional ports keep their functional budgets in shift mode, which the
40 ns period meets with room. In shift mode the fast corner sets the hold
margin, +0.078 ns in run 139 (est.). Each chain starts at its first flop
whose clock passes no clock gate, so chain 0 starts at the register block's
reset synchronizer and chain 1 at the core's. At the fast corner
``scan_in[1]`` holds by +0.264 ns and the worst scan input, ``scan_in[4]``,
by +0.212 ns (run 139). The +0.078 ns comes from ``pack_ch0[30]`` of the
slot buffer into ``A_DIN[30]`` of its SRAM, the same path that sets the
functional hold.

Hand-off views
--------------

You build the block's views with ``make views``, which takes the layout
through the finish and writes every file into ``build/views``. The timing
models and parasitics cover the functional mode. For shift mode you time the
netlist with its parasitics and ``golconda_abd_shift.sdc``.

=========================  ==================================================================
File                       Contents
=========================  ==================================================================
golconda_abd.gds           the layout, with the standard cells and SRAMs merged in
golconda_abd.lef           abstract: outline, signal pins on Metal2, supply stripes on
                           TopMetal1, pin antenna areas, and Metal1 to TopMetal1 blocked
                           over the whole block
golconda_abd.v             final netlist with the fill cells, without supply connections
golconda_abd_slow.lib      timing model at slow_1p08V_125C
golconda_abd_fast.lib      timing model at fast_1p32V_m40C (SRAMs at fast_1p32V_m55C)
golconda_abd_slow.spef     extracted parasitics for the slow corner
golconda_abd_fast.spef     extracted parasitics for the fast corner
golconda_abd_func.sdc      functional constraints
golconda_abd_shift.sdc     shift-mode constraints
golconda_abd.pins          placed signal pins from west to east, with direction, centre in
                           um and layer
golconda_abd_spares.csv    spare cells, with cell, lower-left corner in um, orientation and
                           state (see Spare cells and metal-only ECOs)
=========================  ==================================================================

Each timing model is written in a session that loads its own corner alone,
because with both corners loaded the fast model takes the slow corner's
clock-to-output delays and hides hold misses at the top. The models are
written from the functional constraints without their ``set_driving_cell``
lines, so that your own drivers at the pins are not counted twice. These
constraints are kept in ``work/`` beside the views.

The models' delay arcs carry no derate, while their setup and hold values
already contain the block's derate. Apply sign-off's 5% derate (0.95 early,
1.05 late) to the block's cell delays in your timing. With it, the models
reproduce the block-level timing to within a picosecond at the slow corner.
Through the slow model, ``m_axis_tdata[20]`` settles 3.300 ns after the
``clk`` edge at the pin, ``smp_valid`` may arrive until 8.365 ns after it,
and ``smp_ch1_i[3]`` must hold until 1.738 ns after it (run 161).

The SPEF views come from the same extraction as sign-off's: OpenROAD's
extractor reads the layout's DEF with the kit's technology LEF, whose cut
resistances it keeps (20 ohm a Via1 to Via4 cut), and the kit's extraction
rules (``flow/views_spef.tcl``). The rules are nominal only, so, as in
sign-off, the slow SPEF scales capacitance by 1.12 and the fast SPEF by 0.88,
through the ``*C_UNIT`` line of each file. Every views session reads these
files and extracts nothing itself. See Delivered parasitics for the
comparison with sign-off.

The two SDC files are written from the layout, so each port budget is
counted from a named register clock pin near the mean arrival of its clock,
as ``at_mean_arrival`` chooses it. They read the block's own netlist and
need no helper script.

How each view was made and checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ==========================================  =========================================  ==========================================
View            Made by                                     Checked against                            Not checked
==============  ==========================================  =========================================  ==========================================
GDS             KLayout's stream-out of the finished        DRC on the main deck (0 markers) and LVS   the SRAMs' inside; the density rules
                layout                                      in run 139, the extra rules (0 markers)    fail, as the block holds no fill
                                                            in runs 140 and 182                        (run 182)
LEF             ``write_abstract_lef``, occupied layers     pins, layers and supply pins, TopVia2      antenna values against a chip route
                blocked                                     feed at every crossing (run 161)
netlist         the finish stage's netlist, copied          ports against the abstract, parasitics     a gate-level run with the chip's
                                                            of every driven net (run 161), LVS and     own stimulus, or with timing
                                                            equivalence (run 139), every bench run
                                                            untimed (runs 176 and 185)
Liberty         ``write_timing_model``, one corner a        pins and arcs against the abstract, port   shift mode
                session, constraints without drivers,       paths against the block-level timing
                the SPEF views                              (run 161)
SPEF            sign-off's extraction (OpenROAD's, from     sign-off's SPEF net for net, and every
                the DEF), scaled per corner                 endpoint's slack in both modes at both
                                                            corners (run 144)
SDC             ``write_sdc`` per mode after reading the    timed with the netlist and SPEF, slack     the fast corner against the layout
                mode's constraints on the SPEF views        equal to the layout's (run 161)
pins            the layout's pin shapes                     the abstract and ``flow/pin_order.txt``
                                                            (run 161)
==============  ==========================================  =========================================  ==========================================

The views sessions time the layout with the SPEF views before they write.
``make check-views`` then times the netlist view with the SPEF and SDC
views, as you would time shift mode. The views sessions' slacks in this
table are those of the views that run 139 signed off, and the netlist's come
from the load check of run 161.

=====  ======  =================================  ===========  ==========
Mode   Corner  Timed in                           Setup        Hold
=====  ======  =================================  ===========  ==========
func   slow    views session, with drivers        +0.934 ns    +0.188 ns
func   slow    netlist, SPEF and SDC views        +0.934 ns    +0.188 ns
func   slow    Liberty session, without drivers   +0.934 ns    +0.173 ns
func   fast    Liberty session, without drivers   +2.823 ns    +0.073 ns
func   fast    netlist, SPEF and SDC views        +2.812 ns    +0.079 ns
shift  slow    views session, with drivers        +14.089 ns   +0.188 ns
shift  slow    netlist, SPEF and SDC views        +14.089 ns   +0.188 ns
shift  fast    netlist, SPEF and SDC views        +17.727 ns   +0.079 ns
=====  ======  =================================  ===========  ==========

Sign-off, which extracts the layout itself, gave +0.935 ns of setup and
+0.078 ns of hold over both modes and every corner on the same layout in
run 139. The netlist's +0.079 ns at the fast corner is sign-off's hold to
within a picosecond, because the worst hold path lies inside the block, from
the slot buffer's ``pack_ch0[30]`` into ``A_DIN[30]`` of its SRAM, where the
reference pin that the SDC views chose at the slow corner does not enter
(see Known limits). The same is true of the other three levels, whose worst
hold paths also end at an SRAM's ``A_DIN``: with their views the netlist
gives +0.056 ns in the grade, +0.061 ns in the derivative and +0.073 ns in
the self-test level (run 161), which are sign-off's +0.056 ns (run 155),
+0.061 ns (run 149) and +0.073 ns (run 152).

Delivered parasitics
~~~~~~~~~~~~~~~~~~~~

``make reliability`` and its siblings compare each level's SPEF views with
sign-off's extraction of the same layout, net by net at both corners, and
time sign-off's layout in both modes at both corners once with sign-off's
SPEF and once with the views'. The first run must give sign-off's own timing
table within 1 ps, and the second may be at most 20 ps more optimistic than
sign-off at any endpoint within 0.5 ns of the worst slack. On all four
levels each SPEF view equals sign-off's SPEF but for its date line (read
with ``cmp`` in run 161), with the same capacitance and resistance on every
net, and every endpoint's slack with the views is sign-off's within 0.01 ps.
The grade's comparison was made in run 161, the same way, against the
extraction of its release sign-off (run 155):

=========================  ======  ===========================  ===============  ======
Level                      Nets    Capacitance, slow and fast   Largest slack    Run
                                                                difference
=========================  ======  ===========================  ===============  ======
``golconda_abd``           85,346  808.2 and 635.0 pF, equal    0.006 ps         144
``golconda_abd_130``       85,407  773.0 and 607.3 pF, equal    0.004 ps         161
``golconda_abd_compact``   84,789  793.8 and 623.7 pF, equal    0.004 ps         153
``golconda_abd_mbist``     88,195  898.6 and 706.0 pF, equal    0.004 ps         154
=========================  ======  ===========================  ===============  ======

If you hold views of an earlier release, replace all of them with release
1.7's views of the same level: every level was laid out again, so no view of
an earlier release fits its layout.

Loading the views
~~~~~~~~~~~~~~~~~

``make check-views`` loads the views as a chip would. It writes a wrapper
with one instance of ``golconda_abd``, reads the kit's technology LEF and the
abstract, reads both timing models as two corners, takes the clock periods
from the function-mode constraints view, links, places the instance, builds TopMetal2 straps at the feed positions, and reports the arcs
and the worst path of each interface at each corner. It then links the
netlist view with the kit's cells, reads both SPEF views and each SDC view,
and compares the slow corner's slack with the slack that the views session
reported on the layout. It fails on a missing or empty view, on any pin that
the abstract, the netlist, either model and the pin file do not all have with
the same direction, on a pin out of the frozen order, on a missing supply pin
or obstruction, on a crossing without a via, on a driven net that the SPEF
views miss, on a slow-corner slack that differs from the layout's, and on
any error of the router. ``make check-views-tests`` runs it on five
damaged copies (the fast model missing, a pin renamed in the slow model, the
abstract cut short, one cell renamed in the netlist, and the constraints
without ``clk``) and fails unless each of them fails. Both passed in run 161
with the first four copies, and again on every level with all five in run
181. From their output in run 181:

.. code-block:: text

   load_views: netlist golconda_abd has 36 ports, 202 bits
   load_views: placed u_block of golconda_abd (2792.16 x 1651.86 um) at 100.0 100.0, FIRM
   load_views: abstract has 202 signal pins, supply pins VDD VSS, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
   load_views: feed VDD has a via at each of its 591 crossings with the TopMetal2 straps
   load_views: feed VSS has a via at each of its 608 crossings with the TopMetal2 straps
   load_views: pin order west to east matches pin_order.txt, 202 pins
   load_views: clocks from golconda_abd_func.sdc, clk 8.510 ns, axil_clk 17.020 ns
   load_views: slow arcs width 2, period 2, min clock tree path 2, max clock tree path 2, setup 70, clock-to-output 166, hold 68
   load_views: slow setup stream   output slack   4.960 ns at m_axis_tdata[20]
   load_views: fast hold samples  input  slack  -0.704 ns at u_block/smp_ch1_q[7]
   load_views: netlist func slow matches the layout, setup 0.934 ns hold 0.188 ns
   load_views: netlist shift slow matches the layout, setup 14.089 ns hold 0.188 ns
   load_views: PASS, the views of golconda_abd load, link and time at both corners
   views: missing caught, load_views: FAIL view build/views_check/tests/missing/golconda_abd_fast.lib is missing or empty
   views: pin caught, load_views: FAIL smp_valid of the abstract is not in the slow model
   views: truncated caught, the router stopped with an error
   views: stale caught, load_views: FAIL func: the SPEF views miss 2 driven nets of the netlist in full and 2 in part
   views: clock caught, load_views: FAIL golconda_abd_func.sdc gives no single period for clk

A netlist view left over from an earlier layout links with the SPEF views of
a later one without complaint. The check failed such a pair with 81,534
driven nets missed and a slow setup slack of -10.033 ns.

Both models have the same 312 arcs. Each clock pin has a pulse width, a period
and two clock tree path arcs. The 68 inputs that the register map and the
sample and stream ports read have a setup and a hold arc, the two reset pins a
setup arc, and the 83 outputs an early and a late clock-to-output arc.
The other 47 inputs (``test_mode``, ``scan_en``, ``scan_in`` and the
``s_axil_`` address, protection, strobe and data bits that no register reads)
have no arc in functional mode. Unconnected outputs of the candidate SRAM
(``A_DOUT[29:63]``) carry no parasitics, and the check passes them.

How the rules are checked
-------------------------

CI runs ``make ci`` on every change. It runs sign-off's lock, design and
testbench checks, takes the flow through placement, proves the placed netlist
equal to the RTL, runs sign-off's early checks of the constraints on the placed
layout, and runs the project's own checks below. Each of these checks is shown
failing on a damaged input by ``make check-tests`` (``tests/checks/``).

===========================================  =============================================
Rule                                         Check
===========================================  =============================================
outline 1.7:1 within 0.1                     ``make check-floorplan``
utilization 53% within 3 points              ``make check-floorplan``
SRAMs unrotated (R0 or MX), 20 um keep-outs  ``make check-floorplan``
pin side and order                           ``make check-floorplan``
eight chains, clocks as planned, balanced    ``make check-floorplan``
signal layers Metal1 to Metal5               ``make check-floorplan``
feed points on the layout's stripes          ``make check-floorplan``
drop within 2% below the feed points         ``make check-drop``, after a full sign-off run
ACS and write-back paths free of exceptions  ``make check-risk``, on the routed layout
views load, pins agree, feed at crossings    ``make check-views``, after ``make views``
the load check fails on bad views            ``make check-views-tests``
===========================================  =============================================

To check views that you built elsewhere, give their folder on the command
line, for example ``make check-views VIEWS_DIR=build/views``. The reports
(wrapper, arcs, latencies and paths per corner) go to ``VIEWS_DIR`` with
``_check`` appended.

Spare cells and metal-only ECOs
-------------------------------

The block carries 2,250 spare cells in 112 groups (run 139). Of these, 1,690
are spare gates, flops and clock gates, and 560 are the groups' tie cells.
The floorplan section of the specification gives the mix and the plan. 102 groups stand on a grid of
198.1 by 181.0 um steps over the standard-cell area, so that neighbouring
groups are at most 200 um apart, and ten more stand among the detector, the
sequencer, the register bank and the message output. Every input of a spare is tied low
through a tie cell of its group, every output is open, and the spares are
kept from repair and sizing. ``golconda_abd_spares.csv`` in the hand-off
views lists each of the 1,690 spares with its instance, cell, lower-left
corner in um, orientation, and state, which is ``free``, or ``used`` where a
patch has taken one of its inputs off the ties. Every spare of release 1.7
is free (run 139).

A metal-only ECO on this block runs in four steps. Their scripts are in
``eco/``, and the make targets named below are those of commit e249aba,
where the held-row guard of release 1.2 was the change. Since release 1.7
the guard is part of the RTL and no layout takes a patch, so a new ECO
brings these targets back into the Makefile with its own change:

1. Keep the RTL and the scripts that built the base as they are, and write
   the RTL change as a patch in ``eco/``. Make applies it to a copy under
   ``build/eco/rtl`` (``make eco-rtl``), and a design file lists that copy
   in place of the file in ``rtl/`` (``design_eco.json`` at e249aba).
   ``make synth-new`` synthesizes the ECO's RTL. Its netlist is what the
   ECO'd layout is proved against.
2. Write the layout patch. ``make patch`` writes the changed cone as a
   module of its own, synthesizes it onto the spare cells' types alone, and
   maps each of its gates onto the free spare of that type nearest the
   cone's loads in the base layout (``eco/cone.py``,
   ``eco/make_patch.tcl``). The patch is a readable list of spares taken
   over, new nets, spare pins and loads moved (``eco/held_row.patch``), and
   is committed beside its generator. ``make check-patch`` compares the
   committed patch with a fresh one. Another change needs its own cone
   script, while the patch format and the steps below stay.
3. ``make metal-eco`` applies the patch to the base's routed and filled
   database (``eco/metal_eco.tcl`` with ``eco/apply_patch.tcl``), removes
   the wires of the touched nets, routes them again incrementally, and fails
   if any cell was added, removed, resized or moved. A spare input takes the
   net of its signal nearest the driver that can take one more load under
   the fanout limit of 8.
4. ``make signoff`` signs the ECO'd layout off with ``[frozen]``: the start
   is the base's routed layout, and the base layers, pins, pin order,
   outline and clock tree must be unchanged.

A fix that needs a register takes over a group's scan flop. Its clock pin is
tied, so the fix joins it to a leaf of the clock tree, and the sign-off of
that patch cannot keep the clock tree unchanged. A fix that needs a gated
register in the detector, the sequencer, the register bank or the message
output can use the clock gate of a unit group there.

The 130 MHz grade
-----------------

The grade, ``golconda_abd_130`` (first shipped as release 1.3), runs the
core at 130 MHz. It has ``golconda_abd``'s ports, cycle timing, outline,
pins, pin order, SRAMs, supply grid and scan chains, and sign-off's frozen
check found its ports, pins, pin order and outline equal to those of
``golconda_abd``'s layout (run 155). It is a layout of its own, not a change
of ``golconda_abd``'s: its netlist was synthesized from the same RTL against
the grade's constraints (60,129 cells, run 155), and every cell was placed
and routed again. ``make g130-views`` writes its views to
``build/g130/views`` with the file names of ``golconda_abd``'s, and the
grade's constraints are ``constraints/func_130.sdc``, which differs from
``func.sdc`` only in the two periods.

=========  ==========  ===============================================================
Pin        Period      Source
=========  ==========  ===============================================================
clk        7.69 ns     chip clock generator, 130 MHz
axil_clk   15.38 ns    the same generator, ``clk`` divided by two, rising edges aligned
=========  ==========  ===============================================================

The clock pin balance, the uncertainties, the port budgets in nanoseconds,
the shift budgets, the resets and the supply are those of ``golconda_abd``.
What is left inside the block for each port is therefore 0.82 ns shorter for
``clk`` ports and 1.64 ns shorter for ``axil_clk`` ports:

==========================  ========  ==========  ==========  =====================
Ports                       Clock     Input       Output      Inside the block
==========================  ========  ==========  ==========  =====================
``smp_*``                   clk       3.40 ns                 4.04 ns
``m_axis_*``                clk       4.25 ns     4.25 ns     3.19 ns
``s_axil_*``                axil_clk  7.70 ns     7.70 ns     7.43 ns
``scan_out[1:7]`` (func)    clk                   2.00 ns     5.44 ns
``scan_out[0]`` (func)      axil_clk              2.00 ns     13.13 ns
==========================  ========  ==========  ==========  =====================

The grade's clock trees are shallower than ``golconda_abd``'s, so the
insertion delays and model arcs below replace those of Insertion delay. The
mean ``clk`` arrival at the slow corner is 0.28 ns earlier than
``golconda_abd``'s, which your tree must allow for, while the budgets keep
counting from the mean arrival (run 161, ideal edges at the pins, with the
SPEF views):

=========  ======  =========  =====================
Clock      Corner  Mean (ns)  Model arcs (ns)
=========  ======  =========  =====================
clk        slow    1.732      1.299 to 1.879
axil_clk   slow    1.926      1.875 to 1.980
clk        fast    0.709      0.530 to 0.760
axil_clk   fast    0.770      0.738 to 0.790
=========  ======  =========  =====================

The load check of the grade's views (``make g130-check-views``) gave these
slacks at the grade's 7.69 and 15.38 ns clocks, counted as under Port
budgets (run 181):

==================  ========  ===========  ==========  ===========  ==========
Ports               Clock     Setup, slow  Hold, slow  Setup, fast  Hold, fast
==================  ========  ===========  ==========  ===========  ==========
``smp_*``           clk       7.101 ns     -1.433 ns   7.369 ns     -0.588 ns
``m_axis_tready``   clk       7.032 ns     -1.123 ns   7.292 ns     -0.495 ns
``m_axis_*`` out    clk       4.526 ns     2.062 ns    6.305 ns     0.808 ns
``s_axil_*`` in     axil_clk  13.825 ns    -1.627 ns   14.659 ns    -0.666 ns
``s_axil_*`` out    axil_clk  12.419 ns    2.222 ns    14.066 ns    0.850 ns
==================  ========  ===========  ==========  ===========  ==========

Other figures of the grade that differ from ``golconda_abd``:

=============================  ==========================  ==========================
Figure                         ``golconda_abd_130`` (155)  ``golconda_abd`` (139)
=============================  ==========================  ==========================
setup slack, slow              +0.524 ns                   +0.935 ns
hold slack, fast, both modes   +0.056 ns                   +0.078 ns
power on the workload          39.2 mW (goal 40.7 mW)      36.2 mW (goal 36.8 mW)
clock network power            8.2 mW                      7.9 mW
spare groups, cells            109, 2,190, none used       112, 2,250, none used
placed cells, utilization      86,574, 55.3%               86,556, 55.4%
=============================  ==========================  ==========================

The grade's grid spare groups stand at the placed cell nearest the centre of
each grid step, and the three westmost steps of the three southern grid rows,
which hold no logic, have no group, so the spare list of the grade is its own
(``golconda_abd_spares.csv`` of its views). A metal-only ECO runs on the grade
as on ``golconda_abd``, and no patch applies to it, since its RTL already
holds the held-row guard.

The compact derivative
----------------------

The derivative, ``golconda_abd_compact`` (first shipped as release 1.4), is
``golconda_abd``'s design at 117.5 MHz in a smaller outline. Its netlist is
synthesized from the same RTL against the same constraints (59,966 cells,
run 149), and every cell was placed and routed again. Ports, pin order,
clocks, port budgets, shift budgets, resets, supply, scan chains and cycle
timing are ``golconda_abd``'s, and sign-off's frozen check found its ports
and pin order equal to those of ``golconda_abd``'s layout (run 149).
``make compact-views`` writes its views to ``build/compact/views`` with the
file names of ``golconda_abd``'s.

=====================  ==========================  ==========
Item                   Value                       Run
=====================  ==========================  ==========
die                    2,504.16 x 1,470.42 um      149
die area               3.68 mm\ :sup:`2`           149
core margin            9.60 um (x), 11.34 um (y)   149
utilization, final     69.3%                       149
=====================  ==========================  ==========

The keep-outs are as for ``golconda_abd``, and the SRAMs stand flush with the
core's west and east edges, 9.60 um inside the outline.

Pin positions
~~~~~~~~~~~~~

The pins keep ``golconda_abd``'s order and layer, and each group keeps its span
as a fraction of the die width, so every pin moves with the shorter edge.
``golconda_abd.pins`` of the views gives each pin's position.

===========  ===========  ===============  ===========================
Group        Span         Pitch (um)       From, to (um)
===========  ===========  ===============  ===========================
samples      0.100-0.450  26.40 to 26.88   263.52 to 1,113.60
core         0.500-0.545  5.28 to 5.76     1,254.72 to 1,361.76
stream       0.565-0.700  9.60 to 10.08    1,419.84 to 1,748.16
axil         0.720-0.950  4.80 to 5.28     1,805.76 to 2,376.48
===========  ===========  ===============  ===========================

Feed points
~~~~~~~~~~~

The TopMetal1 stripes of the derivative stand 151.2 um apart for each net,
twice ``golconda_abd``'s pitch. Measured from the block's west edge, the VSS
stripes are centred at 42.48 um + k * 151.2 um (17 stripes) and the VDD
stripes at 118.08 um + k * 151.2 um (16 stripes), from about 11 um to
1,459.3 um above the south edge. Your TopMetal2 straps stand as for
``golconda_abd`` (VDD at 50 um + k * 100 um, VSS at 100 um + k * 100 um),
which gives 15 VDD and 14 VSS straps over the stripes and 240 VDD and 238
VSS feed points. Every crossing must carry a TopVia2 array. The drop
analysis feeds the grid at exactly these points, which
``signoff/golconda_abd_compact.feed_points.toml`` holds, and the load check
of the views finds a via at each of them (run 161). The static drop below
the feed points is 0.129% on the worst rail, VSS (run 149), inside the
block's 2% share.

Insertion delay
~~~~~~~~~~~~~~~

The derivative's trees are its own. The budgets keep counting from the mean
register arrival, which is 0.19 ns earlier than ``golconda_abd``'s at the
slow corner (run 161, ideal edges at the pins, with the SPEF views):

=========  ======  =========  =====================
Clock      Corner  Mean (ns)  Model arcs (ns)
=========  ======  =========  =====================
clk        slow    1.825      1.404 to 1.994
axil_clk   slow    1.889      1.796 to 1.923
clk        fast    0.745      0.559 to 0.839
axil_clk   fast    0.786      0.744 to 0.801
=========  ======  =========  =====================

The load check of the derivative's views (``make compact-check-views``) gave
these slacks, counted as under Port budgets (run 161):

==================  ========  ===========  ==========  ===========  ==========
Ports               Clock     Setup, slow  Hold, slow  Setup, fast  Hold, fast
==================  ========  ===========  ==========  ===========  ==========
``smp_*``           clk       7.302 ns     -1.453 ns   7.977 ns     -0.617 ns
``m_axis_tready``   clk       7.682 ns     -1.344 ns   8.094 ns     -0.560 ns
``m_axis_*`` out    clk       4.834 ns     2.416 ns    6.976 ns     0.920 ns
``s_axil_*`` in     axil_clk  14.421 ns    -1.557 ns   15.980 ns    -0.672 ns
``s_axil_*`` out    axil_clk  14.066 ns    2.167 ns    15.679 ns    0.860 ns
==================  ========  ===========  ==========  ===========  ==========

What else differs from ``golconda_abd``:

=============================  ==============================  ==========================
Figure                         ``golconda_abd_compact`` (149)  ``golconda_abd`` (139)
=============================  ==============================  ==========================
setup slack, slow              +0.815 ns                       +0.935 ns
hold slack, fast, both modes   +0.061 ns                       +0.078 ns
power on the workload          35.3 mW (goal 36.8 mW)          36.2 mW (goal 36.8 mW)
clock network power            7.3 mW                          7.9 mW
static drop                    0.129%                          0.085%
spare groups, cells            92, 1,850, none used            112, 2,250, none used
placed cells, utilization      85,702, 69.3%                   86,556, 55.4%
=============================  ==============================  ==========================

The derivative's grid spare groups stand at the placed cell nearest the
centre of each grid step, as in the 130 MHz grade, and the steps over the
SRAMs have no group, so its spare list is its own
(``golconda_abd_spares.csv`` of its views). A metal-only ECO runs on it as on
``golconda_abd``, and no patch applies to it, since its RTL already holds the
held-row guard.

The memory self-test
--------------------

The self-test level, ``golconda_abd_mbist`` (first shipped as release 1.5),
is ``golconda_abd``'s design with a memory self-test of the seven SRAMs,
laid out in ``golconda_abd``'s outline. Ports, pin order, outline, clocks,
port budgets, shift budgets, resets, supply, feed points and cycle timing
are ``golconda_abd``'s, and sign-off's frozen check found its ports, pin
order and outline equal to those of ``golconda_abd``'s layout (run 152).
``make mbist-views`` writes its views to ``build/mbist/views`` with the file
names of ``golconda_abd``'s. The self-test adds no port. Its registers and
behaviour are given in the interface description (Memory self-test).

Running the test
~~~~~~~~~~~~~~~~

The self-test needs the block idle, and it overwrites every SRAM. From the
register port:

1. Write CTRL.ENABLE to 0 and wait until STATUS.BUSY reads 0, so that no
   window is open.
2. Write MBIST_COMMAND with 0x1 (START). SLVERR means that the test was
   refused: ENABLE was 1, a window was open, the core was in reset or a test
   was running.
3. Poll MBIST_STATUS until DONE (bit 1) is set. The test takes 62,776 ``clk``
   cycles, 0.534 ms at 117.5 MHz.
4. FAIL (bit 2) clear means every SRAM passed. Otherwise MACRO_FAIL names each
   failing SRAM and MBIST_FAIL the first failing read.
5. Write CTRL.ENABLE back to 1. The first window after the test is ready
   3,072 samples after DONE, since samples that arrive during the test are
   dropped and the ring restarts empty.

A START written as 0x3 (START and INJECT) runs the same test with one
expected word inverted in every SRAM. It must end with MBIST_STATUS
0x00007F06 and MBIST_FAIL 0x01FF0048, which shows that the compares and the
result registers work. A core reset stops a test and clears its result. A
register reset does not stop it.

What it tests
~~~~~~~~~~~~~

Each SRAM gets March C- through its own BIST port with a solid and a
checkerboard background, 20 operations per word. That finds stuck cells,
cells that cannot make a transition, two addresses that reach one word, and
coupling from a write to another cell, in the arrays, their decoders, sense
amplifiers and write drivers, the BIST side of each macro's input selection
and ``A_DOUT`` up to the self-test's capture register. The project's fault
check injected such faults into the kit's simulation model of three of the
SRAMs and found each with its SRAM, address, element and background, on
release 1.7's RTL and both netlists of the level (run 158). The check
failed, as sign-off requires, on a copy whose compare is blind to bit 40
(runs 152 and 158).

Not tested: the functional side of each macro's input selection (``A_MEN``,
``A_WEN``, ``A_REN``, ``A_ADDR``, ``A_DIN``) and the ``A_BM`` pins, which only
the function exercises, and the timing of the arrays, since the test runs at
the core clock alone.

Power and drop
~~~~~~~~~~~~~~

============================  ==========================  ==========
Figure                        Value                       Run
============================  ==========================  ==========
power while the test runs     13.49 mW                    154
static drop while it runs     0.063%                      154
power on the workload         35.63 mW (goal 36.8 mW)     152
static drop on the workload   0.061%                      152
============================  ==========================  ==========

The test's figures come from the twelfth testbench run's activity between the
core taking START and DONE, with samples arriving on every cycle, measured by
sign-off's power check as the workload's are. One SRAM is accessed at a time,
so the test draws less than the workload.

What else differs from ``golconda_abd``:

=============================  ============================  ============================
Figure                         ``golconda_abd_mbist`` (152)  ``golconda_abd`` (139)
=============================  ============================  ============================
synthesized cells              62,399                        59,966
placed cells, utilization      89,373, 56.9%                 86,556, 55.4%
setup slack, slow              +0.531 ns                     +0.935 ns
hold slack, fast, both modes   +0.073 ns                     +0.078 ns
clock network power            7.3 mW                        7.9 mW
scan chains (clk, axil_clk)    2,014 or 2,015, and 296       1,899 or 1,900, and 293
                               flops                         flops
=============================  ============================  ============================

The SRAMs' ``A_BIST_CLK`` pins are on the same early clock tap as their
``A_CLK`` (run 161). The spare plan is ``golconda_abd``'s. No metal-only
patch applies to this layout, since its RTL already holds the held-row
guard.

Known limits
------------

- The block has 59,966 synthesized cells (run 139), 1.8 times the 33,000 of
  the requirements and within the locked ceiling of 66,000.
- The cancellation residue at 10 dB per-sample SNR is -21.3 dB at the 95th
  percentile, measured on the model, which the RTL matches bit for bit. A
  window that meets the worst case of every unit at once takes 1% more than a
  slot at 117.5 MHz and is abandoned. At 130 MHz it fits with 9% to spare,
  or 3% once the pick is counted. The heaviest window that a stimulus was
  found to give takes 2.33 million cycles (specification, Cycle budget).
- The timing models cover the functional mode only. Shift mode must be timed
  with the netlist, a SPEF and ``golconda_abd_shift.sdc``.
- Every slack of the whole block, the drop, the power and the earliest
  ``clk`` arrival rest on the SRAMs' Liberty and abstract models. DRC and LVS
  take the macros as black boxes.
- The SPEF views come from sign-off's extraction and equal sign-off's SPEF
  on all four levels (runs 144, 153, 154 and 161).
- Current density is judged as the one-way average against the kit's DC
  limits, which hold to a junction of 105 C. RMS, peak and glitch currents
  are not judged, and no limit is given above 105 C.
- 29 inputs of ``golconda_abd`` present more than 0.05 pF, because their
  first cells stand far inside the block. The balance of the two clock
  trees and the budgets hold with the ``sg13g2_buf_4`` drivers of the
  constraints.
- The SDC views name the reference pin chosen at the slow corner, and use it
  at the fast corner too.
- The block's views hold no metal or active fill, and they fail the kit's
  density rules. On ``golconda_abd``'s release 1.7 layout (run 182) the
  global densities are Activ 32.35% (minimum 35%), Metal1 26.15%, Metal2
  12.73%, Metal3 15.65%, Metal4 14.41%, Metal5 12.71% (minimum 35% each),
  TopMetal1 5.82% and TopMetal2 0% (minimum 25% each), GatPoly 22.55%
  (minimum 15%, met). Most 800 um windows on Metal2 to Metal5 also fall
  below their 25% coverage. The abstract blocks every layer from Metal1 to
  TopMetal1 over the whole outline, so fill for these layers cannot be
  added over the block from the chip. A fill stage exists (``make fill``,
  ``runs/fill.rst``): with it every level's GDS meets the global and window
  density rules (runs 199, 201), with Activ at 36.1% to 37.8% and Metal1 to
  Metal5 at 36.2% to 51.6%. Its GDS is not yet a view, and the fill's
  coupling to the signal wires is in no timing figure (run 203).
- The kit's extra DRC rules found nothing on the release 1.7 layouts of all
  four levels: ``golconda_abd`` (runs 140 and 182), the grade (run 180),
  the compact derivative (run 171) and the self-test level (run 172). On
  earlier layouts they found nothing on release 1.1's (run 40), release
  1.5's (run 108) and the compact derivative's (runs 118 and 126).
- The block carries no test patterns. In ``golconda_abd``, the grade and the
  derivative the SRAM arrays cannot be tested from the chip.
  ``golconda_abd_mbist``'s memory self-test tests them, but not the
  functional side of their input selection.
- No chip route to the pins was tried, so the abstract's antenna values have
  not been checked against one.
