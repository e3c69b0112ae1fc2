First whole sign-off runs
=========================

Run 21 was the first whole sign-off run, on the routed layout of run 18 in
both modes at every corner. It passed every timing, layout and LVS check and
failed two logic checks. Its DRC step, with the kit's extra rules, had run
37 minutes on one core when the run was stopped to make way for run 22 on a
layout with the fixes below.

.. code-block:: text

   ERROR mutants      0 of 1 items passed
           error run: with no mutant on, run test=workload of golconda_abd_tb does not
           pass on the RTL as Yosys reads it: BENCH FAIL workload: 0 messages received
   FAIL  rtl          5 of 6 items passed
           fail registers: 17 of 13452 registers' next states differ from the RTL:
           u_demod.u_viterbi.survivor[0][2], ...
           note: 32 registers of the final netlist have no partner:
           u_demod.u_viterbi.survivor[0][62], ...
   PASS  lvs          11 of 11 items passed

Mutants
-------

The mutant check simulates the RTL as Yosys reads it. Three lane writes used
a variable part-select (``lane_buffer[16*offset +: 16]`` and the like, in the
metric-store merge, the sample packer and the regenerator's correction word).
Yosys reads each as a shift and writes it back as a select whose start can be
negative, which the simulator fills with zeros, so only lane 0 was ever
written. The first difference against the RTL was found in ``golconda_bin_max``
after 47 cycles of random stimulus (``00000000d7ff67ff`` against
``00000000000067ff``). The lanes are now decoded by comparison with constant
selects, and the function is unchanged.

The first draw then caught 25 of 30 over all modules (bar 26) and 18 of 20 in
control logic. The survivors showed that no run let the sample writer compete
with the regenerator or the demodulator for a macro. A bench run that streams
samples into the next slot while the window's decodes and cancellations run
catches two of them (a regenerator that ignores the writer's claim, and a
wrong macro select for channel 1's odd words), for 26 of 30 and 19 of 20.

RTL check
---------

The detector's survivor array was declared from bit 2, because its two newest
levels need no register. Synthesis kept those bit numbers, while the RTL
reader numbered the array from 0, so the check paired bit k of one with bit
k - 2 of the other. The array is now declared from bit 0 with the same
contents.

DRC
---

The kit's extra rules run on one core and had not finished after 37 minutes
on this 4.6 mm\ :sup:`2` die. Working runs now leave them out, as a release
does above 10,000 cells (``[decks] extra_rules = false``), and say so in
every report.

Figures
-------

Run 22 was made on a layout rebuilt by make from a clean checkout with both
fixes, and recorded its figures in ``runs/signoff.csv``. It ended in SIGNOFF
PASS:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  bench        14 of 14 items passed, 42 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  placement    3 of 3 items passed, 105 s
   PASS  coverage     3 of 3 items passed, 122 s
   PASS  grid         7 of 7 items passed, 177 s
   PASS  antenna      1 of 1 items passed, 188 s
   PASS  crossings    3 of 3 items passed, 243 s
   PASS  electrical   19 of 19 items passed, 342 s
   PASS  parasitics   3 of 3 items passed, 354 s
   PASS  equiv        6 of 6 items passed, 355 s
   PASS  macros       11 of 11 items passed, 375 s
   PASS  slack        30 of 30 items passed, 387 s
   PASS  corners      12 of 12 items passed, 392 s
   PASS  exceptions   3 of 3 items passed, 883 s
   PASS  constrained  19 of 19 items passed, 888 s
   PASS  clocks       16 of 16 items passed, 891 s
   PASS  sdc          23 of 23 items passed, 896 s
   PASS  power        4 of 4 items passed, 1239 s
   PASS  gatesim      20 of 20 items passed, 1323 s
   PASS  rtl          7 of 7 items passed, 1723 s
   PASS  ir           2 of 2 items passed, 1768 s
   PASS  mutants      2 of 2 items passed, 1793 s
   PASS  routing      6 of 6 items passed, 1806 s
   PASS  lvs          11 of 11 items passed, 1856 s
   PASS  drc          3 of 3 items passed, 2050 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS golconda_abd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================================  ================  ================
Figure                             Run 21            Run 22
=================================  ================  ================
setup slack, func, slow (ns)       met               +0.637
hold slack, func, fast (ns)        met               +0.052
hold slack, shift, fast (ns)       met               +0.026
synthesized cells                  65,650            65,618
placed cells                       .                 82,276
utilization                        .                 54.4%
power on the workload (mW)         .                 46.2
static drop, worst rail            0.07%             0.07%
DRC markers (main deck)            not finished      0
LVS                                pass              pass
mutants caught, all / control      not run           26 of 30 / 19 of 20
lines / branches covered           pass              98.8% / 97.9%
=================================  ================  ================

The project's own checks on the same layout all passed: the floorplan and
scan check, the drop check against the 2% design target (0.068%), the
risk-path report (worst ACS setup +1.227 ns at the slow corner and worst
write-back hold +0.242 ns at the fast one, none under an exception), the
scan shift through all eight chains and the four-state reset check.

Not checked: the kit's extra DRC rules and its density rules, which this
configuration leaves out, and the inside of the SRAM macros, which the deck
takes as black boxes.

Run 23 was ``make signoff`` in a fresh checkout of commit 2b3d74d, from
synthesis to the hand-off views, the whole sign-off run and the project's own
checks. It gave SIGNOFF PASS with the record check passing against run 22's
figures (16 of 16), and every own check passed. Its lock check was not
applicable there, because that checkout had no locked files beside it. The
lock check passed in run 22 and in CI.
