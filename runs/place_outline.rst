Outline and first placement
===========================

The outline was derived from the flat synthesis of the whole RTL. The core
holds the macros and the placed cells at 53% utilization and 1.7:1:

==================================  =================
Input                               Value
==================================  =================
synthesized cell area               1,182,487 um2
registers                           13,415
scan flop growth                    14.5 um2 each
growth from repair and tie cells    5.0%, measured
macros                              951,107 um2
core                                2,772.96 x 1,629.18 um
==================================  =================

The spine between the macro columns is 1,204 um, not the planned 750 um,
because the cells are 1.6 times the planned area. Every pin channel is
88.4 um after the macros snap to the rows.

The block is read with the flow platform's technology and cell LEF, which
sign-off reads too. The kit's own technology LEF names the TopVia1 rule
``viaTop1Array``, and sign-off could not read a DEF written with it
(``cannot file VIA GENERATE rule in technology (viaTop1Array)``). The SRAM
Liberty still comes from the kit, since the platform's copy gives the data
outputs a load limit of 6.4e-14 pF, which 413 pins broke at placement.

Placed at the slow corner with the functional constraints, scan flops,
clock gates, 5% derates and 0.25 ns of uncertainty (ideal clocks):

==============================  =================
Figure                          Value
==============================  =================
placed cells                    76,165
cell area                       1,432,206 um2
utilization                     52.8%
worst setup slack               -0.177 ns
total negative slack            -0.287 ns
worst hold slack (unrepaired)   -0.670 ns
scan chains                     1 x 281 (axil_clk), 7 x 1,870 (clk)
==============================  =================

The worst path is inside the FFT, 30 levels from
``u_correlator.u_fft.time_read[0]`` to
``u_correlator.u_fft.g_branch[1].diff_sum[16]``, within the -0.43 ns allowed
at this stage. Two endpoints fail. The early sign-off run on the placed DEF
passed its lock, sdc, constrained and exceptions checks. The floorplan check
passed on outline, keep-outs, pin order, layers and chains.

The picture shows the later placement of run 16, with the wider pin
channels of :doc:`place_channels` and the port buffers. The Viterbi fence is
the grey square south of the spine.

.. image:: place.png
