Release 1.2
===========

Release 1.2 is commit 1f6eeb5. It is the release 1.1 design laid out again
with spare cells, then changed by a metal-only ECO that guards the
detector's held-result reads. Run 56 cloned the commit into an empty folder
beside the locked limits, linked an empty build folder, and ran::

   make signoff SIGNOFF_ARGS="--release -j 12"

Make rebuilt the base from the frozen RTL (synthesis, the layout with its
spares, routing, the routed ECO and the finish), applied the RTL change of
``eco/held_row_rtl.diff`` to a copy and synthesized it, wrote the metal-only
patch and compared it with the committed one, ran the metal-only ECO, and
rebuilt the hand-off views from the ECO'd layout. It then ran the whole
sign-off of the ECO'd layout with the release bars, the power goal of
36.8 mW, the ``[frozen]`` table and the project's own checks. It ended in
SIGNOFF PASS, and every own check passed.

Run 57 ran ``make signoff-base`` with the release bars on the same checkout,
which signs the base layout off under the name ``golconda_abd-base`` from the
frozen RTL. It ended in
SIGNOFF PASS golconda_abd-base (30 passed), and the base's own checks
passed: floorplan and scan targets, drop, the ACS and write-back paths and
the scan shift.

The change
----------

The detector reads ``held_metric``, ``held_decision`` and ``held_sign``, 12
entries each, with a row index ``held_row`` and a quadrant. In release 1.1
the row was ``{scan[2], scan[1]}``, which reaches 3, and so an index of 12 to
15, when ``scan[1]`` and ``scan[2]`` are set together. That needs two scan
steps less than four cycles apart, which the detector's step-spacing
assertion rules out, so no port ever saw it. The RTL gave x there, though,
and CI's equivalence job had to take the reference's x as don't-care. The
guard makes the row's low bit ``scan[1] && !scan[2]``, which keeps every
read inside the 12 entries in every state and gives the later row the read
in the unreachable one.

The frozen RTL in ``rtl/`` stays as release 1.1 left it, so that make
rebuilds the base's database. The change is ``eco/held_row_rtl.diff``, which
make applies to a copy in ``build/eco/rtl`` (``make eco-rtl``), and
``design_eco.json`` lists that copy. The eleven bench runs passed on the
ECO's RTL with their timing references unchanged, in sign-off's bench check
of run 56 (15 of 15 items), and the decoder's unit tests passed on the ECO's
detector.

Spares
------

The base carries 2,250 spare cells in 112 groups, 26,523 um\ :sup:`2`, which
is 1.78% of the placed cell area of 1,494,213 um\ :sup:`2`. The floorplan
section of the specification gives the mix, the grid and the reasons. The
groups are placed after the timing-driven global placement and legalized
with the logic. Their inputs are tied through tie cells of their group, and
their outputs are open. The hand-off views list each spare with its cell,
place and state (``golconda_abd_spares.csv``).

The patch
---------

``make patch`` cut the changed cone out of the ECO's RTL as a module of its
own, with the row's low bit as its output and ``scan[1]`` and ``scan[2]`` as
its inputs, and synthesized it onto the spare types alone. Synthesis gave
one ``sg13g2_nor2b_1``. The generator then took the free spare of that type
nearest the centroid of the cone's loads in the base layout:

.. code-block:: text

   patch: gate _1_ (sg13g2_nor2b_1) on spare spare_r02_c08_nor2b_1_0, 75.0 um from the loads' centre
   patch: 1 spares, 7 loads moved, written to build/eco/patch/held_row.patch
   patch: eco/held_row.patch is the generator's

The frozen RTL reads ``scan[1]`` where the ECO's RTL reads the new bit, and
the detector's other reads of ``scan[1]`` OR it with ``scan[2]``, which the
change leaves equal. So the patch moves all seven functional loads of
``scan[1]`` in the detector onto the spare's output, and the scan path keeps
``scan[1]`` itself. The committed patch, ``eco/held_row.patch``, is short:

.. code-block:: text

   net eco_held_row_0
   use spare_r02_c08_nor2b_1_0 sg13g2_nor2b_1
   pin spare_r02_c08_nor2b_1_0 Y eco_held_row_0
   source spare_r02_c08_nor2b_1_0 A u_demod.u_viterbi.scan\[2\]$_SDFF_PP0_/Q
   source spare_r02_c08_nor2b_1_0 B_N u_demod.u_viterbi.scan\[1\]$_SDFF_PP0_/Q
   move u_demod.u_viterbi._04479_ A eco_held_row_0
   ...

The spares around the change sufficed: the cone needed one gate of a type
that every group holds, so the plan was not changed.

The metal-only ECO
------------------

``make metal-eco`` starts from the base's routed and filled database
(``build/flow/6_final.odb``), applies the patch, removes the wires of the
touched nets, and routes them again incrementally. It fails if any cell is
added, removed, resized or moved.

.. code-block:: text

   eco_patch: 1 spares taken over, 6 nets touched
   metal_eco: 6 nets touched, wires removed from 5
   metal_eco: drc_markers 0
   metal_eco: base layers unchanged, 254584 cells

Sign-off's frozen check compared the ECO'd layout with the base's routed
layout (``[frozen]`` with ``start`` the base's final DEF, keeping the base
layers, pins, pin order, outline and clock tree):

=========================  =====
Figure                     Run 56
=========================  =====
cells added                0
cells removed              0
cells resized              0
cells moved                0
nets rerouted              6
=========================  =====

Every kept item (base layers, pins, pin order, outline and clock tree)
showed 0 changes. The six nets are the spare's new output net, the tie net
that its inputs left, the net of ``scan[2]``, and three nets of ``scan[1]``
(its own and two buffered copies), which lost the moved loads or gained a
spare input.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        15 of 15 items passed, 78 s
   PASS  coverage     3 of 3 items passed, 203 s
   PASS  slack        30 of 30 items passed, 388 s
   PASS  equiv        6 of 6 items passed, 592 s
   PASS  frozen       5 of 5 items passed, 710 s
   PASS  power        4 of 4 items passed, 1519 s
   PASS  gatesim      22 of 22 items passed, 1600 s
   PASS  rtl          7 of 7 items passed, 1737 s
   PASS  mutants      2 of 2 items passed, 1840 s
   PASS  ir           2 of 2 items passed, 1950 s
   PASS  drc          3 of 3 items passed, 2265 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          11 of 11 items passed, 2279 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS golconda_abd: 31 passed; not applicable: rebuilt, levels, faults

The record check compared the run's figures with those that run 54 recorded
in ``runs/signoff.csv``, and all lay within its 2%. The equivalence check
proved the ECO'd netlist equal to the netlist synthesized from the ECO's RTL
(75 outputs, 13,574 registers and 1,982 macro inputs), and the RTL check
proved that netlist against the ECO's RTL, with 718 of its 42,779 compare
points, products of the correlator, resting on 20,000 random cycles and not
on a full proof.

==================================  =======================  =======================
Figure                              Run 56 (release 1.2)     Run 43 (release 1.1)
==================================  =======================  =======================
setup slack, func, slow             +0.863 ns                +1.157 ns
hold slack, func, fast              +0.060 ns                +0.053 ns
hold slack, shift, fast             +0.060 ns                +0.017 ns
setup slack, shift, slow            +14.565 ns               +14.831 ns
synthesized cells                   59,878                   59,930
placed cells, utilization           86,528, 55.3%            83,760, 54.6%
die                                 2,792.16 x 1,651.86 um   the same
static drop, worst rail             0.071%                   0.093%
DRC markers (main deck), LVS        0, clean                 0, clean
lines and branches covered          98.96% and 98.23%        98.96% and 98.23%
mutants caught, all and control     27 of 30 and 18 of 20    27 of 30 and 18 of 20
clock skew, latency                 0.377 ns, 1.973 ns       0.328 ns, 2.281 ns
throughput                          40.00 cycles per offset  40.00
power on the workload               35.69 mW                 36.16 mW
==================================  =======================  =======================

The placed cells include the 2,250 spares and their ties. The power splits
into 7.5 mW of clock network, 16.3 mW of registers, 6.3 mW of combinational
logic and 5.6 mW of SRAMs, by sign-off's own groups.

Own checks
~~~~~~~~~~

============================  ===================================================
Check                         Result in run 56
============================  ===================================================
floorplan and feed points     PASS, 13,574 flops in 8 chains, 112 spare flops with
                              a tied clock left off
drop                          PASS, 0.071% against the 2% design target
ACS and write-back paths      PASS, no path under an exception
scan shift                    PASS, 8 chains of 281 and 1,899 flops, and the
                              five broken copies fail
four-state reset check        PASS, 6,005 clk cycles, no unknown output
views load                    PASS, the views load, link and time at both corners
views load on bad views       PASS, all four damaged copies fail
patch                         PASS, the committed patch is the generator's, and
                              an edited copy fails
============================  ===================================================

.. code-block:: text

   risk_paths: acs        slow setup worst   1.349 ns at u_demod.u_viterbi.state_metric[9][6]$_SDFFE_PP0P_/D
   risk_paths: acs        fast hold  worst   0.218 ns at u_demod.u_viterbi.survivor[0][23]$_DFF_P_/D
   risk_paths: forwarding slow setup worst   2.304 ns at u_regen.rgn_wdata[19]$_DFFE_PP_/D
   risk_paths: forwarding fast hold  worst   0.235 ns at u_regen.rgn_wdata[48]$_DFFE_PP_/D
   risk_paths: PASS: no ACS or forwarding path is under an exception

ECO timing and power
--------------------

Sign-off's timing of the ECO'd layout, with extracted parasitics and 5% OCV
(run 56), against the base (run 57):

=====  ======  ================  ===============  ================  ===============
Mode   Corner  Setup, ECO (ns)   Hold, ECO (ns)   Setup, base (ns)  Hold, base (ns)
=====  ======  ================  ===============  ================  ===============
func   slow    +0.863            +0.208           +0.870            +0.208
func   typ     +2.429            +0.123           +2.429            +0.123
func   fast    +2.783            +0.060           +2.783            +0.060
shift  slow    +14.565           +0.208           +14.565           +0.208
shift  typ     +16.673           +0.123           +16.673           +0.123
shift  fast    +17.887           +0.060           +17.887           +0.060
=====  ======  ================  ===============  ================  ===============

The worst setup path of the ECO'd layout now starts at ``scan[1]`` of the
detector, whose net gained the spare's input, and ends at
``best_metric[6]``. It lost 7 ps against the base. Hold is unchanged. The
power on the sustained workload is 35.69 mW (35.6905), against 35.69 mW (35.6903) for the base.

The base
--------

The base holds every result of release 1.1 with the release bars (run 57):
8.51 ns with setup and hold met in both modes at every corner, the port
budgets, die and pin order as frozen, the cell ceiling, 40 cycles per
offset, DRC and LVS clean, the drop, coverage, mutants, power under
36.8 mW, and equivalence in sign-off. Its figures equal those of run 55 and
of the record of run 53: setup +0.870 ns, hold +0.060 ns in both modes,
shift setup +14.565 ns, 59,930 synthesized cells, 86,528 placed cells at
55.3%, a drop of 0.071%, 98.96% and 98.23% of lines and branches, 27 of 30
and 18 of 20 mutants, and 35.69 mW.

Hold in shift mode
~~~~~~~~~~~~~~~~~~

In release 1.1 the worst hold in shift mode was +0.017 ns at the fast
corner, from ``scan_in[1]`` to the first flop of chain 1, a message FIFO
word behind two clock gates. A scan input's hold path has no delay to spare
against its capture clock, and each gate in front of the head flop adds to
that clock's latency. The chain stitching now starts each chain at the first
of its flops, in stitching order, whose clock passes no clock gate
(``flow/chains.tcl``). Chain 1 now starts at the core reset synchronizer's
first stage. The ``scan_in[1]`` hold is +0.105 ns and the worst scan input
is ``scan_in[0]`` at +0.085 ns. The worst hold in shift mode is now
+0.060 ns, from the sample input ``smp_ch1_q[6]``, the same path as in
function mode, which meets the +0.050 ns of release 1.0.

Hold margins
~~~~~~~~~~~~

Two gaps between the layout tool's timing and sign-off's needed a margin in
the flow:

- The first ECO'd layout (run 48) met hold by +0.042 ns at four
  ``s_axil_`` inputs. The layout tool takes an input's delay from the mean
  arrival of a reference clock pin, which it put 11 ps later at the fast
  corner than sign-off did. The flow now repairs input hold to 0.02 ns
  (``input_hold_margin``) after each constraint read.
- The next (run 50) met hold by +0.045 ns from a register to an SRAM data
  pin. Sign-off's extraction put the SRAM clock 45 ps and the register 38 ps
  later at the fast corner than the router's. The routed ECO now repairs
  hold to 0.07 ns (``eco_hold_margin``), and run 52 gave +0.060 ns.

Equivalence
-----------

CI proves the placed netlist equal to the RTL with the RTL's x as free
values. With the guard, the ECO's RTL has no x from an out-of-range index.
The netlist that CI proves is the placed base with the metal-only patch
applied, against the ECO's RTL. It was proved equivalent in 3 min 19 s
(run 47). Before the patch was written, run 45 tried the base netlist
against the guarded RTL with the x free: it found no relation within
1,410 s and gave no answer, because the base's synthesis had chosen other
values where the unguarded RTL gave x. Sign-off's equivalence and RTL
checks prove the ECO'd netlist against the netlist synthesized from the
ECO's RTL, and that netlist against the ECO's RTL (run 56).

Run 46, the first base with spares, failed sign-off's structure check: a tie
net and its tie cell had the same name, which the netlist cannot hold. The
tie nets are now named ``GROUP_tie_N_lo``.

Run 55, ``make signoff-base`` with the release bars on commit 7104c5a,
ended in SIGNOFF PASS, but the floorplan check and the scan shift check
failed on the 112 spare flops, which are scan flops on no chain. Both checks
now pass over a scan flop whose clock is on a tie cell's net and still fail
on any other flop off the chains, and each has a bad input that shows it:
a spare flop clocked from a chain's clock.

CI
--

Run 58 ran ``.ci/run`` from another clean checkout of 1f6eeb5 with an empty
home folder, beside run 57. ``make ci`` passed its six steps in 19 minutes.
The equivalence job proved the placed base netlist, with the metal-only
patch applied, equal to the ECO's RTL with the RTL's x as free values, in
about 4 minutes:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 42 s
   PASS  coverage     3 of 3 items passed, 59 s
   PASS  mutants      2 of 2 items passed, 497 s
   equiv: PASS
   check_floorplan: PASS
   20 passed, 0 failed
   6 passed, 0 failed

The check tests now number 20, with the clocked spare flop among them.

What was not run
----------------

- The kit's extra DRC rules and its density rules. The SRAMs are black boxes
  to DRC and LVS.
- Power at the slow and fast corners, and glitch power.
- A chip-level route to the pins, and flat timing with a chip around the
  block.
- A patch that takes over a spare flop or clock gate. The spare flop's
  clock is tied, so such a patch changes the clock tree and must leave
  ``clock_tree`` out of ``keep``.

Every slack, the drop and the power rest on the SRAMs' Liberty and abstract
models and are estimates for the macros' part.
