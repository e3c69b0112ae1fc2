Release 1.0
===========

Release 1.0 is commit c0d4ed8. Run 34 cloned it into an empty folder beside
the locked limits, linked an empty build folder, and ran::

   make signoff SIGNOFF_ARGS="--release -j 12"

Make rebuilt synthesis, the layout through the ECO and the finish, and the
hand-off views, then ran the whole sign-off with the release bars and the
project's own checks. It ended in SIGNOFF PASS, and every own check passed.
The layout is the same as that of run 30: the DEF of the finish is identical
byte for byte, and so are the LEF, both Liberty models, the netlist and the
pin file.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 51 s
   PASS  coverage     3 of 3 items passed, 269 s
   PASS  slack        30 of 30 items passed, 408 s
   PASS  power        4 of 4 items passed, 1210 s
   PASS  gatesim      22 of 22 items passed, 1310 s
   PASS  mutants      2 of 2 items passed, 1531 s
   PASS  lvs          11 of 11 items passed, 1596 s
   PASS  ir           2 of 2 items passed, 1672 s
   PASS  drc          3 of 3 items passed, 1823 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS golconda_abd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with those that run 32 recorded
in ``runs/signoff.csv``, and all lay within its 2%.

==================================  ================================
Figure                              Run 34
==================================  ================================
setup slack, func, slow             +0.403 ns
hold slack, func, fast              +0.054 ns
hold slack, shift, fast             +0.050 ns
setup slack, shift, slow            +13.406 ns
synthesized cells                   58,035
placed cells, utilization           82,866, 54.5%
die                                 2,792.16 x 1,651.86 um
static drop, worst rail             0.082% (VDD)
DRC markers (main deck), LVS         0, clean
lines and branches covered          98.95% and 98.28%
mutants caught, all and control     27 of 30 and 18 of 20
clock skew, latency                 0.379 ns, 2.049 ns (slow)
throughput                          40.00 cycles per offset
power on the workload               43.3 mW (typical corner)
==================================  ================================

The power splits into 8.1 mW of clock network, 23.5 mW of registers,
6.1 mW of combinational logic and 5.6 mW of SRAMs, by sign-off's own
groups. The sustained workload run gave exactly eight messages, equal to the
model, at 40.00 cycles per offset, over 5.23 ms of simulated time.

ACS and write-back paths
------------------------

``make check-risk`` timed the detector's add-compare-select registers and
the regenerator's write-back registers on the routed layout at both corners:

.. code-block:: text

   risk_paths: acs has 1172 register inputs
   risk_paths: forwarding has 150 register inputs
   risk_paths: acs        slow setup worst   1.438 ns at u_demod.u_viterbi.survivor[8][23]$_DFF_P_/D
   risk_paths: acs        slow hold  worst   0.600 ns at u_demod.u_viterbi.survivor[6][38]$_DFF_P_/D
   risk_paths: acs        fast setup worst   5.560 ns at u_demod.u_viterbi.survivor[8][23]$_DFF_P_/D
   risk_paths: acs        fast hold  worst   0.217 ns at u_demod.u_viterbi.survivor[7][38]$_DFF_P_/D
   risk_paths: forwarding slow setup worst   2.318 ns at u_regen.rgn_wdata[45]$_DFFE_PP_/D
   risk_paths: forwarding slow hold  worst   0.651 ns at u_regen.rgn_wdata[0]$_DFFE_PP_/D
   risk_paths: forwarding fast setup worst   5.904 ns at u_regen.rgn_wdata[45]$_DFFE_PP_/D
   risk_paths: forwarding fast hold  worst   0.236 ns at u_regen.rgn_wdata[36]$_DFFE_PP_/D
   risk_paths: PASS: no ACS or forwarding path is under an exception

The group named forwarding holds the write-back registers of the
read-modify-write, since the regenerator has no forwarding path.

Own checks
----------

============================  ===================================================
Check                         Result in run 34
============================  ===================================================
floorplan and feed points     PASS, the feed points lie on the layout's stripes
drop                          PASS, 0.082% against the 2% design target
ACS and write-back paths      PASS, as above
scan shift                    PASS, 8 chains of 281 and 1,898 or 1,899 flops
four-state reset check        PASS
views load                    PASS, the views load, link and time at both corners
views load on bad views       PASS, all four damaged copies fail
============================  ===================================================

What was not run
----------------

- The kit's extra DRC rules and its density rules, which a release of over
  10,000 cells leaves out. The SRAMs are black boxes to DRC and LVS.
- Glitch power: the workload's activity comes from a simulation without cell
  delays.
- A chip-level route to the pins, and flat timing with a chip around the
  block.
- The cancellation depth was measured on the model (``runs/cancellation_depth.rst``),
  which the RTL matches bit for bit, and not on the netlist.

Every slack, the drop and the power rest on the SRAMs' Liberty and abstract
models and are estimates for the macros' part.
