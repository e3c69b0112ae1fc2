First routing
=============

The placement with the wider pin channels (run 11) was carried through the
clock tree, global routing with setup and hold repair on the global routes,
antenna repair and detailed routing. The router's own check ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 5191093 um.
   Total number of vias = 653943.

Timing with parasitics extracted by the platform's rules, at the slow
corner, gave +1.282 ns of setup slack and -0.599 ns of hold slack. The hold
misses are the data inputs of the SRAMs, whose hold time at the slow corner
is 1.04 ns:

.. code-block:: text

   Startpoint: u_correlator.u_bin_max.macro_data[24]$_DFFE_PP_
   Endpoint: u_correlator.u_bin_max.u_metric_ch1.u_macro
      1.05    ^ u_correlator.u_bin_max.macro_data[24]$_DFFE_PP_/CLK
      1.54    ^ u_correlator.u_bin_max.u_metric_ch1.u_macro/A_DIN[24]
      1.07    ^ u_correlator.u_bin_max.u_metric_ch1.u_macro/A_CLK
      1.036     library hold time
     -0.599     slack (VIOLATED)

Extraction put the clock arrivals at about 1.1 ns, where the placement
estimate that chose the SRAM clock taps had 2.2 ns, so the planned 0.3 ns
advance of each SRAM clock over its interface registers was lost. The interface
registers of the metric stores also sit behind a clock gate, which the tap
search did not count.

========================  ============  ============
Figure                    Global route  Routed
========================  ============  ============
setup WNS (ns)            +0.921        +1.282
hold WNS (ns)             +0.048        -0.599
router violations         .             0
wire length (m)           .             5.19
========================  ============  ============

Two changes followed. Each SRAM's tap is now chosen against the registers
that capture its read data (see :doc:`cts_first`), and the routing step
repairs hold on the extracted routes and routes the changed nets again. A
stage between the tree and global routing also repairs hold with the shift
constraints alone, since the functional ones hold ``scan_en`` at 0. The
chains met hold in shift mode before that repair (+0.049 ns).

========================  ==============  ==============
Figure                    Before repair   After repair
========================  ==============  ==============
setup WNS (ns)            +1.242          +0.742
hold WNS (ns)             -0.616          +0.052
router violations         0               0
========================  ==============  ==============

Fill, the GDS and sign-off have not been run on this layout, and the slack
above is the flow's own, not sign-off's.
