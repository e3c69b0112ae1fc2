First clock tree
================

A first clock tree was built on the placement of run 8, to try the SRAM
clock taps. The SRAM clock pins are taken off the net before the tree is
built, and each is then hung on the tree buffer nearest to it whose arrival
lies 0.4 ns ahead of the mean register arrival.

The first try tapped the two metric stores from leaf buffers behind clock
gates (``clkbuf_leaf_3__000456_``), which would stop their clock whenever
that gate closed. The search now follows each candidate back through buffers
and takes only buffers under the SRAM's own clock net.

======================  ====================  ============
SRAM                    Tap arrival, slow     Advance
======================  ====================  ============
u_metric_ch0            1.953 ns              0.32 ns
u_metric_ch1            2.150 ns              0.12 ns
u_candidates            1.835 ns              0.44 ns
u_slot_ch0_even         1.973 ns              0.30 ns
u_slot_ch0_odd          1.977 ns              0.30 ns
u_slot_ch1_even         1.986 ns              0.29 ns
u_slot_ch1_odd          2.014 ns              0.26 ns
======================  ====================  ============

The advance is counted from the mean register arrival of 2.274 ns.

The target now counts from the mean arrival of the registers that capture
each SRAM's read data, and distance is weighed at 0.1 ps a micron, about
what a Metal4 clock wire adds. Weighing it at 1 ps a micron had picked a
near buffer 0.19 ns late for ``u_slot_ch0_odd``, whose read path then set
the worst setup slack at +0.138 ns. With 0.1 ps the worst tap was 0.17 ns
late (``u_metric_ch1``, whose nearer buffers all lie behind clock gates),
and setup slack after the tree was +0.790 ns.

After repair, setup slack was +0.656 ns and hold slack +0.051 ns in the
functional mode at both corners, with placement parasitics. The trees are
not yet fit for sign-off:

.. code-block:: text

   Clock net "clk"       Path depth 10 - 14
                         Latency 2175.7 - 2371.4 ps, skew 195.7 ps, wire 525694 um
   Clock net "axil_clk"  Path depth 4 - 4
                         Latency 602.9 - 630.6 ps, skew 27.7 ps

The clk tree has 5,434 buffers for 13,088 sinks, most behind the 991 clock
gates, and its registers were clocked 1.65 ns after those of axil_clk, where
150 ps is allowed. Hold repair padded the axil_clk to clk paths for that
difference (342 buffers).

The tree step now delays the axil_clk tree at its root, with delay cells
until the next one would pass the clk arrival and then buffers. On the
placement with the wider channels, three delay cells and two buffers left
the axil_clk registers 0.040 ns ahead of clk, and hold repair needed 271
buffers in place of 342. The clk tree still needs a shorter trunk.
Shift-mode hold was not repaired, because the functional constraints hold
``scan_en`` at 0.
