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
