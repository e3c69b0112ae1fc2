Sign-off timing and electrical checks
=====================================

The routed layout was streamed to GDS and given to sign-off's slack and
electrical checks (``--only slack,electrical``), which extract parasitics
afresh and time both modes at the slow, typical and fast corners. The first
run (layout of run 15) found four kinds of fault:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 19 pins over; worst u_correlator.u_bin_max.read_word[1][59]$_DFFE_PP_/SCE 2.573 ns (at most 2.507)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_8_clk/X 9 (at most 8)
   fail port_buffers: 80 ports meet logic with no buffer or pad between: axil_rst_n, m_axis_tvalid, rst_n, ...
   fail hold/shift/fast_1p32V_m40C: -0.010796 ns (at least 0), scan_in[3] to u_fit.angle[9]$_DFFE_PP_/SCD

Each was traced to the flow and fixed there:

- The SRAM clock tap had taken a leaf buffer that already drove eight
  loads. Taps now skip buffers at the fanout limit.
- No port had a buffer of its own. Placement now buffers every port, the
  inputs held by case analysis by hand, and the chain ends get a buffer
  each when the chains are stitched. Repairs removed the hand-placed buffers
  until they were marked to be kept.
- The routing step repairs load and slew, not only hold, on the extracted
  routes. That cleared the scan enable slew and a 341 fF load on a repair
  buffer.
- The scan input buffers also cleared the shift-mode hold miss at the chain
  heads.

After those fixes (run 17) slack passed and the last fault was the slew at
three SRAM clock pins (0.72 ns against 0.60 ns), where a small leaf buffer
drove the tap net out into the pin channel. The tap buffer is now swapped
for the strongest buffer, and with that (run 18) both groups pass:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 236 s
   PASS  slack        30 of 30 items passed, 238 s
   figures: period_ns=8.51 setup_slack_ns=0.55209 hold_slack_ns=0.042185

====================  =============  =============  =============
Figure                Run 15         Run 17         Run 18
====================  =============  =============  =============
setup slack (ns)      .              +0.570         +0.552
hold slack (ns)       -0.011         +0.023         +0.042
slack items           29 of 30       30 of 30       30 of 30
electrical items      10 of 19       17 of 19       19 of 19
====================  =============  =============  =============

Only these two groups of sign-off were run. The routing, antenna, grid,
drop, DRC, LVS, equivalence and simulation checks are still open.
