Release 1.1
===========

Release 1.1 is commit 3632376. Run 43 cloned it into an empty folder beside
the locked limits, linked an empty build folder, and ran::

   make signoff SIGNOFF_ARGS="--release -j 12"

Make rebuilt synthesis, the layout through the ECO and the finish, and the
hand-off views, then ran the whole sign-off with the release bars, the power
goal of 36.8 mW and the project's own checks. It ended in SIGNOFF PASS, and
every own check passed. The layout is that of trial 2 (run 39) and of run
41: the DEF of the finish is identical byte for byte, and the GDS differs
only in its time stamps.

Run 42 was the same run on commit b8923b0, whose inputs differ only in the
wording of the project's own ``cell_count`` row of ``signoff/pending``. It
also ended in SIGNOFF PASS, with the same figures to the last digit. The
release was taken from the commit with the corrected row.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        15 of 15 items passed, 64 s
   PASS  coverage     3 of 3 items passed, 259 s
   PASS  slack        30 of 30 items passed, 320 s
   PASS  power        4 of 4 items passed, 1283 s
   PASS  gatesim      22 of 22 items passed, 1749 s
   PASS  mutants      2 of 2 items passed, 1949 s
   PASS  ir           2 of 2 items passed, 1987 s
   PASS  lvs          11 of 11 items passed, 2301 s
   PASS  drc          3 of 3 items passed, 2302 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS golconda_abd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with those that run 41 recorded
in ``runs/signoff.csv``, and all lay within its 2%. The goals are the
throughput, the outline and the power.

==================================  =======================  =======================
Figure                              Run 43                   Run 34 (release 1.0)
==================================  =======================  =======================
setup slack, func, slow             +1.157 ns                +0.403 ns
hold slack, func, fast              +0.053 ns                +0.054 ns
hold slack, shift, fast             +0.017 ns                +0.050 ns
setup slack, shift, slow            +14.831 ns               +13.406 ns
synthesized cells                   59,930                   58,035
placed cells, utilization           83,760, 54.6%            82,866, 54.5%
die                                 2,792.16 x 1,651.86 um   the same
static drop, worst rail             0.093%                   0.082% (VDD)
DRC markers (main deck), LVS        0, clean                 0, clean
lines and branches covered          98.96% and 98.23%        98.95% and 98.28%
mutants caught, all and control     27 of 30 and 18 of 20    27 of 30 and 18 of 20
clock skew, latency                 0.328 ns, 2.281 ns       0.379 ns, 2.049 ns
throughput                          40.00 cycles per offset  40.00
power on the workload               36.16 mW                 43.30 mW
==================================  =======================  =======================

The power splits into 8.1 mW of clock network, 16.3 mW of registers,
6.2 mW of combinational logic and 5.6 mW of SRAMs, by sign-off's own groups
(``runs/power.rst`` has the split by unit). The sustained workload run gave
exactly eight messages, equal to the model, at 40.00 cycles per offset.

The worst hold is in shift mode at the fast corner, from ``scan_in[1]`` to
the first flop of chain 1 (``u_msg_out.entries[7][4]``), which now sits
behind the message FIFO's gate and its word gate. The RTL check notes that
745 of its 42,779 compare points, products of the correlator, rest on
20,000 random cycles and not on a full proof.

Extra DRC rules
---------------

Run 40 ran sign-off's DRC check with the kit's extra rules on the GDS of
trial 2 (run 39), which is the release layout, from a copy of the
configuration without ``extra_rules = false`` and with its own output
folder:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9553 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules, against 590 in run 43
   drc_violations: 0

It took 2 hours 39 minutes, most of it in one part of the extra rules on a
single core. Every part of the deck, main and extra, wrote an empty marker
database, so no rule needs a fix or a listing. The density rules were not
run, since they need fill, which this block leaves to the chip.

CI
--

Run 44 ran ``.ci/run`` from a clean checkout of 3632376 with an empty home
folder. ``make ci`` passed its six steps in 21 minutes, beside run 43. The
equivalence job proved the placed netlist equal to the RTL, with the RTL's x
taken as don't-care as before:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 47 s
   PASS  mutants      2 of 2 items passed, 618 s
   equiv: PASS
   check_floorplan: PASS
   14 passed, 0 failed
   6 passed, 0 failed

ACS and write-back paths
------------------------

``make check-risk`` timed the detector's add-compare-select registers and
the regenerator's write-back registers on the routed layout at both corners:

.. code-block:: text

   risk_paths: acs        slow setup worst   1.497 ns at u_demod.u_viterbi.survivor[8][8]$_DFF_P_/D
   risk_paths: acs        fast hold  worst   0.219 ns at u_demod.u_viterbi.survivor[4][53]$_DFF_P_/D
   risk_paths: forwarding slow setup worst   2.381 ns at u_regen.rgn_wdata[50]$_DFFE_PP_/D
   risk_paths: forwarding fast hold  worst   0.236 ns at u_regen.rgn_wdata[17]$_DFFE_PP_/D
   risk_paths: PASS: no ACS or forwarding path is under an exception

Own checks
----------

============================  ===================================================
Check                         Result in run 43
============================  ===================================================
floorplan and feed points     PASS, the feed points lie on the layout's stripes
drop                          PASS, 0.093% against the 2% design target
ACS and write-back paths      PASS, as above
scan shift                    PASS, 8 chains of 281 and 1,899 flops
four-state reset check        PASS
views load                    PASS, the views load, link and time at both corners
views load on bad views       PASS, all four damaged copies fail
============================  ===================================================

What was not run
----------------

- The kit's density rules. The SRAMs are black boxes to DRC and LVS.
- Power at the slow and fast corners, and glitch power: the workload's
  activity comes from a simulation without cell delays.
- A chip-level route to the pins, and flat timing with a chip around the
  block.
- The cancellation depth was measured on the model
  (``runs/cancellation_depth.rst``), which the RTL matches bit for bit, and
  not on the netlist. The power round changed no arithmetic.

Every slack, the drop and the power rest on the SRAMs' Liberty and abstract
models and are estimates for the macros' part.
