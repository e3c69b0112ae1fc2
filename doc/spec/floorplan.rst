Floorplan, clocking and test
----------------------------

Size
~~~~

The plan budgeted about 39,000 cells against the 33,000 of the requirements.
The first synthesis of the full RTL gave 65,784 cells at FFT_BRANCHES = 2 and
79,655 at 4, counted unit by unit (runs/unit_counts.rst), so FFT_BRANCHES is
2. After the RTL freeze the bin search was rebuilt with two power paths, the
detector shares four add-compare-select units over its four-cycle step, and
the regenerator gained the whole-burst re-estimate. The flat synthesis now
gives 58,042 cells, 13,570 of them registers, and the planned size of the
design is corrected to about 58,000 cells. The excess over the plan lies in
the FFT's transform memories, the demodulator's one-sample-per-cycle pattern
correlators, the regenerator's passes and CORDIC, the fit's CORDIC and
divider, and the stored levels, sent list and message FIFO of the back end.
No unit was padded or cut to reach a size.

The outline below was sized for the first synthesis and is fixed with the
pin order. The smaller design also carries a tie cell for each tied reset
pin (15,072 cells), and placed at 53.2% in it (run 30 of runs/runs.rst).

Outline
~~~~~~~

The core holds the seven macros (951,107 um\ :sup:`2`) and the placed cells at
53% utilization, in a rectangle of 1.7:1. The placed cell area is taken from
the flat synthesis (1,182,487 um\ :sup:`2`, 13,415 registers), with every
register grown to its scan twin (14.5 um\ :sup:`2` each) and 5% for repair and
tie cells, as measured at the first placement. This gives:

=====================  ==========================
Item                   Value
=====================  ==========================
core                   2,772.96 x 1,629.18 um
core margin            9.60 um (x), 11.34 um (y)
die                    2,792.16 x 1,651.86 um
die area               4.61 mm\ :sup:`2`
utilization, placed    52.8% (run 8 of runs/runs.rst)
=====================  ==========================

The outline and the pin order are fixed from RTL freeze on.

Macros
~~~~~~

Metal1 to Metal4 are blocked over the SRAMs and their pins are on Metal2 along
one long edge, so the macros stand unrotated (R0, or MX to face a neighbour)
in two columns against the north edge, 30 um in from the core's side edges.
From the north, the west column holds u_slot_ch0_even and u_slot_ch0_odd
facing one pin channel, then u_metric_ch0 and u_candidates facing a second.
The east column holds u_slot_ch1_even and u_slot_ch1_odd facing a channel,
then u_metric_ch1 with its pins to the south. Every macro has a 20 um keep-out.

A pin channel is 115 um wide, keep-outs included. It holds the pair's
interface registers and hold buffers (139 scan flops and two delay cells on
each of 75 inputs per macro, about 11,300 um\ :sup:`2`, 12 rows at 63%
density along the 784.48 um edge) and carries the pair's 277 signal nets out
to the spine on Metal3 and Metal5. The spine between the columns is 1,204 um,
wider than the 750 um of the plan, because the cells take 1.6 times the
planned area. The logic fills the spine and the band below the macros, with
the bank at the north, the detector's add-compare-select and survivor array
as one cluster, and the message output near its pins.

Pins
~~~~

Every signal pin is on the south edge, on Metal2, from west to east: the
samples, the core clock and test pins, the message stream, and the AXI4-Lite
port with its clock and reset. The order and the span of each group are in
flow/pin_order.txt, which the floorplan script and the floorplan check both
read.

Power grid
~~~~~~~~~~

The block grid is TopMetal1 straps (2.2 um wide, 75.6 um pitch) over Metal1
followpins, with Metal5 stripes (2.0 um, 12 um pitch) over every SRAM to reach
its Metal4 supply pins (VDD!, VDDARRAY!, VSS!). TopMetal2 belongs to the
chip. The block is fed where the chip's TopMetal2 straps cross the TopMetal1
straps. The integration notes give their pitch, and the same points are the
sources of the drop analysis. The grid is designed for 2% static drop below
these points, so that the chip's straps above them keep 1% of the 3% limit.
At about 100 mW a TopMetal1 strap fed at its two ends alone drops about
0.4%, and a Metal1 rail between straps under 0.1 mV.

Clocks
~~~~~~

The clk tree starts at the clk pin in the centre of the south edge. Each SRAM
clock pin is taken off the tree and hung on the buffer whose arrival lies
about 0.4 ns ahead of the registers that capture its read data, which helps
the read path and the hold into the SRAM. On the closure layout (runs 30 and
32) the taps landed 0.29 to 0.48 ns ahead at the slow corner and 0.10 to
0.19 ns at the fast one. The read paths do not need the advance for setup:
their worst slack is 1.03 ns at the slow corner with it (the flow's extraction), so at least 0.74 ns
without it. The advance is kept for the hold margin that it gives the
SRAMs' address, data and enable inputs at the fast corner, and it costs the
write paths no more than they can spare (0.94 ns worst at the slow corner).
The axil_clk tree is small, and
delay cells bring its mean register arrival within 150 ps of clk's, since the
two clocks form one synchronous pair. Every tree cell keeps to the kit's
fanout limit of 8.

Spare cells
~~~~~~~~~~~

Every layout carries spare cells, so that a fix after the base layers are
made changes metal alone. A group holds the gates that a typical fix needs,
with the reason for each:

=====================  =====  ==================================================
Cell                   Count  For
=====================  =====  ==================================================
sg13g2_inv_1           2      an inversion, the commonest patch gate
sg13g2_buf_4           1      a net that the fix lengthens or loads more
sg13g2_nand2_1         2      any two-input function, with the inverters
sg13g2_nor2_1          2      any two-input function, with the inverters
sg13g2_nand2b_1        1      AND or OR with one input inverted, in one cell
sg13g2_nor2b_1         1      a qualified enable or guard (a AND NOT b)
sg13g2_a21oi_1         1      an AND-OR term: a select or a priority
sg13g2_o21ai_1         1      an OR-AND term
sg13g2_a22oi_1         1      a two-way select, as the design's muxes are built
sg13g2_mux2_1          1      a bypass or a select on one signal
sg13g2_xor2_1          1      a compare, a parity or a counter bit
sg13g2_sdfrbpq_1       1      a fix that adds a register, such as a pipeline
                              stage or a held flag
sg13g2_tielo           5      the inputs' ties, one cell for every eight inputs
                              (the kit's fanout limit)
=====================  =====  ==================================================

The flop is a scan flop like every register of the design, so that a fix can
also put it into a chain. Its clock and reset pins are tied, not on the tree:
a fix that takes it over joins it to a clock leaf and so changes the clock
tree, which the patch's sign-off must then leave out of what it keeps. An
unused spare flop holds no state and stays off the chains. The floorplan and
scan shift checks pass over a scan flop whose clock pin is on a tie cell's
net and fail on any other flop that is on no chain, so a spare flop taken
over without a chain fails them. A clock gate
(sg13g2_slgcp_1, with its test enable, as the design's gates are) is added
only to the groups among the units whose storage is clock gated, where a fix
that adds a gated register would need one. Elsewhere a gated register is not
a likely fix, and each gate would cost as much as three gates.

A group is 15 cells and its 5 ties, 234 um\ :sup:`2`; with the clock gate
16 cells and 5 ties, 265 um\ :sup:`2`. The groups stand on a grid over the
core: 14 steps of 198.1 um by 9 steps of 181.0 um, a group at the centre of
each step unless that falls on an SRAM or its keep-out, so that groups stand
at most 200 um apart over the standard-cell area. This gives 102 groups.
Ten more stand among the units that a fix is most likely to touch, at the
centres of equal parts of each unit's registers taken west to east: four in
the detector (inside its fence), two each in the sequencer, the register bank
and the message output. That is 112 groups, 2,250 cells and
26,523 um\ :sup:`2`, 1.78% of the placed cell area (1,494,213 um\ :sup:`2`),
on the base layout of run 53 of runs/runs.rst.

On release 1.2's placed layout 13 of the grid groups had no placed cell
within 25 um, west and east of the logic and in the channels between the
SRAMs, where a fix could reach them only through long wires. The 130 MHz
grade therefore sets each grid group at the placed cell nearest the centre of
its step, and gives a step that holds no cell no group. Its 100 grid groups
moved 1,215 um in all, the two steps east of the logic were left out, and it
carries 110 groups, 2,210 cells and 26,055 um\ :sup:`2` (run 68).

The spares are created after the timing-driven global placement and before
repair, and are legalized with the rest of the logic. Gates, ties and tie nets
are kept from repair and sizing. The flops and clock gates are left free,
because the tree builder stops on a kept flop; they lie on no timed path and
no repair touches them. The hand-off views list every spare with its cell,
place and state (free, or used by a patch), and the integration notes say how
a metal-only ECO is run.

Scan
~~~~

Every register is a scan flop. The flops are swapped after the floorplan and
stitched by location after a first placement into eight chains: chain 0
holds the 281 registers of the axil_clk domain and chains 1 to 7 the clk
domain, 1,898 or 1,899 each on the closure layout. No chain ends on a synchronizer's first stage.
Each chain starts at the first of its flops, in the stitching order, whose
clock passes no clock gate. The scan input's hold path has no delay to spare
against the capture clock, and each gate in front of the head flop adds to
that clock's latency: in release 1.1 chain 1 started behind two gates, and its
input's hold at the fast corner was 0.017 ns.
In shift mode (scan_en and test_mode at 1, 40 ns on both clocks) every clock
gate is open and both resets are held from their pins. The SRAMs are outside
the chains. The scan ports' shift budgets are given in the integration notes.

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative (golconda_abd_compact) is release 1.2's design, laid
out in a smaller die for a chip that needs the area back. The die may take at
most 3,689,806 um\ :sup:`2`, 80% of release 1.2's, at about 1.7:1. Clocks, port budgets, modes, SRAMs,
pins and their order, layers and the spare plan are release 1.2's. Its
settings are in flow/compact.tcl, which the flow reads after
flow/settings.tcl.

The area cap is the outline's target, and the 53% of release 1.2's outline
does not apply. Each side of the die is taken from the cap at 1.7:1, the
margins are taken off, and the core is snapped down to the site width
(0.48 um) and the row height (3.78 um), so the die never exceeds the cap. The
starting utilization comes from what release 1.2 placed, not from the
synthesis estimate: its placed cells, spares and ties (1,494,213
um\ :sup:`2` on the base layout of run 56 of runs/runs.rst) and the SRAMs
(951,104 um\ :sup:`2`). Utilization is measured as placed standard cells
(fill excluded) and macros over the core area.

=========================  ==========================  ==========================
Item                       Release 1.2                 Compact derivative
=========================  ==========================  ==========================
core                       2,772.96 x 1,629.18 um      2,484.96 x 1,447.74 um
core margin                9.60 um (x), 11.34 um (y)   9.60 um (x), 11.34 um (y)
die                        2,792.16 x 1,651.86 um      2,504.16 x 1,470.42 um
die area                   4,612,258 um\ :sup:`2`      3,682,217 um\ :sup:`2`
aspect ratio               1.69                        1.70
starting utilization       53% (planned)               68.0%
floorplan check window     50% to 56%                  66% to 71%
=========================  ==========================  ==========================

The SRAMs and their keep-outs are fixed area, so the cut falls on the
standard-cell rows alone. They shrink from 3,298,469 to 2,408,242
um\ :sup:`2`, and their density rises from 45% to 62% placed. The global
placer therefore aims at 0.70, and the detector's fence at 0.65, where
release 1.2 uses 0.62 and 0.55. A floorplan is judged on the row density of
each region (scripts/row_density.py) and on its first global route
(scripts/congestion_map.py draws the overflow).

The SRAMs keep release 1.2's arrangement, because each one still stands
where its data flow needs it:

- The four slot buffers are written from the sample inputs and read by the
  correlator and by the regenerator's read-modify-write. Each input
  channel's pair stands at the top of a column and faces one pin channel,
  whose mouth opens onto the north end of the spine. The correlator and the
  regenerator stand in the spine between the two pairs, and the samples come
  up the spine from the west half of the south edge.
- The two metric SRAMs are written by the correlator's bin search and read
  by the peak picker. They stand below the slot pairs with their pins to the
  south, toward the bank in the spine and the peak picker below them.
- The candidate table is the peak picker's, and the fit and the detector
  read it. It faces u_metric_ch0 across the metric channel, so the peak
  picker lies between its metric input and its table, with the fit and the
  detector in the south band below. The detector's fence stands at 60% of
  the width, 60 um above the south edge, next to the stream pins.
- The buses that must reach the south edge (the samples, the message stream
  and the register port) start or end in the south band and the spine,
  never at an SRAM.

Three things change, each from the first global route of release 1.2's
arrangement scaled into the compact outline (run 75), which overflowed by
2,124 tracks:

- The slot channels are 150 um wide, keep-outs included. On the placed
  layout about 400 nets leave each slot channel through its mouth (401 west,
  395 east) and 319 leave the metric channel. After the routing adjustments
  a mouth offers about 3.2 horizontal tracks per um on Metal3 and Metal5, so
  115 um gives 369 tracks and 150 um gives 482. Run 75 overflowed by about
  950 and 590 tracks at the two slot channels' mouths, and none at the
  metric channel's, which stays at 115 um.
- The columns stand flush with the core's side edges. Run 75 overflowed by
  505 tracks in the 30 um strip beside u_candidates, and with a 60 um strip
  and the slot channels' mouths kept from placement (run 77) by 336 in the
  strip beside u_metric_ch1. The strips drew the nets between the bands and
  the channels past the SRAMs' outer ends. Flush, each channel's nets leave
  through its mouth, and the spine is 915.68 um wide.
- The TopMetal1 straps stand at twice release 1.2's pitch, so that the via
  stacks from the rails take half as many Metal2 and Metal4 tracks in the
  denser rows.

The layout taken to routing (run 78) overflowed by 76 tracks at its first
global route, 8 of them in a slot channel and none at the pins, and its rows
were 61.5% full in the south band, 61.6% in the spine, 51% to 64% in the pin
channels and 65.8% in the band below the east column. The release record
runs/release_1_4.rst has the figures of each floorplan tried.

The power grid keeps release 1.2's straps (2.2 um wide) and Metal5 SRAM grid.
The TopMetal1 pitch is 151.2 um, so that VDD and VSS straps alternate 75.6 um
apart, and the 32.88 um offset centres the 33 straps on the core. A Metal1
rail between two straps of its net now carries about four times release
1.2's drop, which is still a few microvolts, so the grid stays inside the 2%
target below the feed points. The feed points are where the chip's TopMetal2
straps cross these straps, and signoff/golconda_abd_compact.feed_points.toml
holds them for the drop analysis.

The spare groups are release 1.2's. Each grid group stands at the placed
cell nearest the centre of its step, as in the 130 MHz grade, on a grid of
13 by 8 steps of 191.2 by 181.0 um. The 23 steps that lie on the SRAMs hold
no cell and get no group, so the derivative carries 81 grid groups and 10
among the units, 1,830 cells and 21,608 um\ :sup:`2`.

The scan inputs get a hold margin of 0.10 ns before routing, as in the
130 MHz grade. After the routed repair, a last stage repairs shift-mode hold
on the routed and extracted layout at the scan data pins and scan outputs,
so that every flop-to-flop shift path keeps 0.10 ns in the flow's
extraction.
