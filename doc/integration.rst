Golconda-ABD chip integration
=============================

Golconda-ABD is delivered as one hard block with every signal pin on its south
edge, where the channelizer and the payload processor's bus run. Its supply
enters from the chip's TopMetal2 straps through the block's own TopMetal1
stripes. This note gives what the chip must provide at the block's boundary so
that the block's sign-off holds in place: the pin order, the clock and reset
pins, the port budgets, the supply feed, and the scan ports.

Pin order
---------

The pins are placed on the south edge in the order given in
``flow/pin_order.txt``, which was fixed at RTL freeze and is not changed
afterwards. The groups follow from west to east as shown below. A group's pins
are spread evenly over its span, which is given as a fraction of the die width
from the west edge.

===========  ===========  ==============================================================
Group        Span         Pins, west to east
===========  ===========  ==============================================================
samples      0.100-0.450  ``smp_valid``, ``smp_ch0_i[0:7]``, ``smp_ch0_q[0:7]``,
                          ``smp_ch1_i[0:7]``, ``smp_ch1_q[0:7]``
core         0.500-0.545  ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,
                          ``scan_in[0:7]``, ``scan_out[0:7]``
stream       0.565-0.700  ``m_axis_tdata[0:31]``, ``m_axis_tvalid``, ``m_axis_tlast``,
                          ``m_axis_tready``
axil         0.720-0.950  ``axil_clk``, ``axil_rst_n``, then the ``s_axil_`` ports by
                          channel (aw, w, b, ar, r), each bus from bit 0 up
===========  ===========  ==============================================================

Pins are on Metal2, 0.20 um wide and 1.00 um deep, on the 0.48 um track grid.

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
within 150 ps of the ``clk`` tree, so the pin skew is the only part that the chip
controls.

Resets
------

``rst_n`` resets the core and ``axil_rst_n`` the register block. Both are active
low and may be asserted and released at any time, independently of each other.
Each enters a two-flop synchronizer without reset, so the block sees assertion
and release on a clock edge of its own domain. The shortest reset pulse and the
edges on which each domain enters and leaves reset are given in
:doc:`interface`.

The constraints bound each reset pin's path to its synchronizer to 3.0 ns in
functional mode, and skip its hold check, because the pin has no clock to be
timed against. In shift mode ``test_mode`` bypasses both synchronizers, and the
bound from the pin to every register is 20.0 ns.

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
at the block's registers. Every input is driven by an ``sg13g2_buf_4`` and every
output drives 10 fF. What is left inside the block is the period less the
budget and the 0.25 ns of setup uncertainty.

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

Functional mode
~~~~~~~~~~~~~~~

In functional mode the chip must hold ``test_mode``, ``scan_en`` and every
``scan_in`` bit low. The constraints set them to 0 by case analysis, which keeps
the scan multiplexers and the reset bypass out of the functional timing. The
``scan_out`` pins carry the last flop of each chain and toggle with it, so they
are timed like any output, but the chip must not use them outside test.

Scan ports and shift budgets
----------------------------

In shift mode the tester clocks both ``clk`` and ``axil_clk`` at 40 ns (25 MHz)
with the same phase, and holds ``scan_en`` and ``test_mode`` high and both
resets high. Every flop of the block is on one of eight chains. The SRAMs are
on none.

=======  ============  ============  ===========  ======================
Chain    Input         Output        Clock        Holds
=======  ============  ============  ===========  ======================
0        scan_in[0]    scan_out[0]   axil_clk     the register block
1 to 7   scan_in[k]    scan_out[k]   clk          the core, balanced within 10%
=======  ============  ============  ===========  ======================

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
40 ns period meets with room.

Power
-----

The block's grid consists of Metal1 rails under the rows and vertical TopMetal1
stripes, 2.20 um wide, one VDD and one VSS stripe in every 75.6 um. Metal5
straps cross the SRAMs' supply pins and join the TopMetal1 stripes above them.
Signals use Metal1 to Metal5 only. TopMetal2 belongs to the chip.

Feed points
~~~~~~~~~~~

The chip runs horizontal TopMetal2 straps over the block, one VDD and one VSS
strap in every 100 um. VDD straps are centred at 50 um + k * 100 um and VSS
straps at 100 um + k * 100 um above the block's south edge. Every crossing of a
TopMetal2 strap with a TopMetal1 stripe of the same net must carry a TopVia2
array, and these crossings are the block's feed points. The sign-off drop
analysis feeds the grid at exactly these points, and
``scripts/feed_points.py`` writes them into the sign-off configuration from the
layout and checks that they still lie on its stripes.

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
reads the drop that sign-off measured and fails above 2%. If your straps cannot
keep their own drop within 1%, you must tell the block team before the grid is
frozen.

Hand-off views
--------------

You build the block's views with ``make views``, which takes the layout
through the ECO and the finish and writes every file into ``build/views``.
The timing models and parasitics cover the functional mode. For shift mode
you time the netlist with its parasitics and ``golconda_abd_shift.sdc``.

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
=========================  ==================================================================

Each timing model is written in a session that loads its own corner alone,
because with both corners loaded the fast model takes the slow corner's
clock-to-output delays and hides hold misses at the top. The models are
written from the functional constraints without their ``set_driving_cell``
lines, so that your own drivers at the pins are not counted twice. Each
model gives the clock tree's insertion delay from ``clk`` and ``axil_clk``
to the block's registers, and your clock tree must allow for it.

The kit's extraction rules are nominal only. As in sign-off, the slow SPEF
scales capacitance by 1.12 and the fast SPEF by 0.88, through the
``*C_UNIT`` line of each file.

The two SDC files are written from the layout, so each port budget is
counted from a named register clock pin near the mean arrival of its clock,
as ``at_mean_arrival`` chooses it. They read the block's own netlist and
need no helper script.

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
===========================================  =============================================
