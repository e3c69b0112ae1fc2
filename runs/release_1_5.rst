Release 1.5
===========

Release 1.5 is commit 421810a, the level ``golconda_abd_mbist``: release
1.2's design with a memory self-test of the seven SRAMs, synthesized and laid
out again in release 1.2's outline with its ports, pin order, clocks, budgets,
modes, layers and spare plan. Run 113 cloned the commit into an empty
folder beside the locked limits, linked an empty build folder, and ran::

   make signoff-mbist SIGNOFF_ARGS="-j 10"

Make built release 1.2's base and ECO'd layouts first, since the level's
frozen check compares with the latter, copied the ECO's RTL into
``build/mbist/rtl`` and applied ``eco/mbist_rtl.diff``, synthesized it,
built the layout with ``flow/mbist.tcl`` and the routed shift-mode repair,
and wrote its views and picture. It then ran the whole sign-off with
``--release``, the power goal of 36.8 mW and the ``[frozen]`` table, and the
project's own checks on the level. It ended in SIGNOFF PASS
golconda_abd_mbist (32 passed), 34 minutes after the clone, and every own
check passed. The level's layout, netlist and synthesized
netlist were byte for byte those of run 106, and release 1.2's base and
ECO'd layouts and netlists those that release 1.4's commit 3f0373c builds
(run 112).

.. code-block:: text

   PASS  bench        16 of 16 items passed, 51 s
   PASS  slack        30 of 30 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 216 s
   PASS  frozen       3 of 3 items passed, 328 s
   PASS  coverage     3 of 3 items passed, 406 s
   PASS  lvs          11 of 11 items passed, 975 s
   PASS  power        4 of 4 items passed, 1233 s
   PASS  gatesim      24 of 24 items passed, 1285 s
   PASS  drc          3 of 3 items passed, 1408 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rtl          7 of 7 items passed, 1505 s
   PASS  ir           2 of 2 items passed, 1537 s
   PASS  mutants      2 of 2 items passed, 1602 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 16 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS golconda_abd_mbist: 32 passed; not applicable: rebuilt, levels

The frozen check found 0 changes in the ports, the pin order and the outline
against release 1.2's ECO'd layout. The record check compared the run's
figures with those that run 107 recorded in ``runs/signoff.csv``.

============================  ===================================================
Own check                     Result in run 113
============================  ===================================================
floorplan and feed points     PASS, 14,381 flops in 8 chains (284 on
                              ``axil_clk``, 2,013 and 2,014 on ``clk``)
drop                          PASS, 0.048% against the 2% design target
ACS and write-back paths      PASS, no path under an exception, ACS +1.218 ns
scan shift                    PASS, 8 chains, no BIST port selected in shift,
                              and the six broken copies fail
four-state reset check        PASS, 6,005 clk cycles, no unknown output
fault check                   PASS, 17 runs at each of RTL, synthesized and
                              final netlist, and both broken copies fail
views load                    PASS, the views load, link and time at both corners
views load on bad views       PASS, all four damaged copies fail
============================  ===================================================

The self-test
-------------

The specification gives the design (Memory self-test), and the interface its
registers. The controller ``golconda_mbist`` runs March C- with a solid and a
checkerboard background through each macro's own BIST port, one macro at a
time, in 62,776 ``clk`` cycles (0.534 ms). Each SRAM wrapper registers the
BIST inputs beside the macro and takes A_DOUT into a 64-bit capture register
of its own, loaded on self-test reads alone, with a compare in eight
registered groups and a sticky fail bit. START with INJECT inverts the
expected word of one read in every macro, so that the compares and result
registers can be checked from the port. The controller and each wrapper's
flags are clock-gated outside a test.

=============================  ==========================  ==========================
Figure                         Release 1.5 (run 107)       Release 1.2 (run 56)
=============================  ==========================  ==========================
synthesized cells              62,112                      59,878
registers                      14,381                      13,574
placed cells, utilization      90,411, 57.1%               86,528, 55.3%
=============================  ==========================  ==========================

By unit, from ``scripts/power_by_unit.py`` on the final netlists (cells of
the placed netlist, clock and repair cells counted with the unit that they
drive):

==========================  =========  =========  =========  =========  ========  ========
Unit                        Cells 1.2  Cells 1.5  Flops 1.2  Flops 1.5  mW 1.2    mW 1.5
==========================  =========  =========  =========  =========  ========  ========
u_correlator.u_fft          21,030     21,495     3,970      3,970      12.90     13.17
u_slot_buffer               4,083      5,376      809        1,189      8.11      8.48
u_correlator.u_bin_max      6,077      6,793      1,005      1,195      3.93      4.05
u_correlator                3,833      3,996      355        355        3.22      3.35
u_framer                    4,329      4,359      1,423      1,423      1.59      1.78
u_regen                     9,951      9,820      1,279      1,279      1.57      1.51
u_demod                     9,372      9,477      777        777        1.38      1.40
u_demod.u_viterbi           8,452      8,456      1,411      1,411      0.86      0.87
u_sequencer                 795        782        108        108        0.77      0.71
u_msg_out                   4,354      4,317      1,106      1,106      0.38      0.38
u_peak_picker               2,489      2,821      389        481        0.27      0.29
u_regs                      2,105      2,176      279        282        0.27      0.27
u_fit                       5,094      5,074      589        589        0.24      0.19
u_regen.u_cordic            523        505        70         70         0.12      0.10
u_mbist                     0          798        0          142        0.00      0.02
top, reset synchronizers    4,028      4,160      116        116        0.09      0.10
all                         86,515     90,405     13,686     14,493     35.69     36.67
==========================  =========  =========  =========  =========  ========  ========

Tests
-----

The twelfth bench run (``+test=mbist``) drives the self-test through the
ports alone: a whole test on good memories to DONE in 62,776 cycles, START
refused with SLVERR while enabled, busy or in reset, a core reset in the
middle of a test, samples and ENABLE during a test, the first window after a
test decoding the model's message, a register reset during a test, and test
I with INJECT, which must end with MBIST_STATUS 0x00007F06 and MBIST_FAIL
0x01FF0048. A copy of the controller that ignores INJECT fails it. The eleven
earlier runs kept their stimuli, checks and timing references, and passed
in sign-off's bench and gate-level runs.

Faults are injected by ``make check-mbist-faults`` into the kit's simulation
model of three SRAMs, on the RTL and both netlists, against a March C-
reference model that gives the expected result of each fault:

===============  =====  ================================================  ============================
Fault            Macro  Kind                                              Expected (background, element, address)
===============  =====  ================================================  ============================
ring_stuck0      1      word 300 bit 17 stuck at 0                        0, 2, 300
ring_stuck1      1      word 45 bit 62 stuck at 1                         0, 1, 45
ring_fall        1      word 200 bit 5 cannot fall                        0, 3, 200
ring_alias       1      word 388 answers for word 129                     0, 1, 388
ring_coupling    1      rise of word 410 bit 9 sets word 77 bit 33        0, 3, 77
metric_stuck0    5      word 467 bit 0 stuck at 0                         0, 2, 467
metric_stuck1    5      word 258 bit 31 stuck at 1                        0, 1, 258
metric_rise      5      word 96 bit 50 cannot rise                        0, 2, 96
metric_alias     5      word 23 answers for word 400                      0, 1, 400
metric_coupling  5      fall of word 150 bit 12 sets word 333 bit 12      0, 5, 333
table_stuck0     6      word 37 bit 40 stuck at 0                         0, 2, 37
table_stuck1     6      word 21 bit 40 stuck at 1                         0, 1, 21
table_rise       6      word 50 bit 40 cannot rise                        0, 2, 50
table_alias      6      word 44 answers for word 13                       0, 1, 44
table_coupling   6      rise of word 26 bit 41 sets word 26 bit 40        1, 1, 26
table_final      6      fall of word 10 bit 42 sets word 20 bit 42        0, 5, 20
===============  =====  ================================================  ============================

Every fault ended in FAIL with the right MACRO_FAIL bit, macro, background,
element and address, and the clean run in DONE without FAIL, at all three
levels (run 110). Two broken copies of the RTL must fail the check on
exactly their own faults, and did: a compare blind to bit 40 of the table
misses the four bit-40 faults, and a fail update judged outside its judge
cycle misses ``table_final``, the one fault that March C- first sees in its
last element, where a read comes on every cycle. Sign-off's fault
``mbist-compare-blind-bit40`` plants the first of these and saw the check
fail.

Mutants
~~~~~~~

Sign-off's mutant check caught 28 of 30 mutants (bar 26), and 15 of 20 of
the control draw (bar 14). Three survivors lie in the self-test, and each now has a test that
kills it, outside sign-off's bench, which sees only the ports:

=====================================================  ==================================================
Survivor                                               Test that kills it
=====================================================  ==================================================
controller's gate enabled by ``rst_n`` instead of      bench probe of the self-test's clock gates: fails
``!rst_n``                                             on the first edge after reset
candidate table's flag gate enabled by an inverted     the same probe
``read_compare``
candidate table's ``read_judge`` inverted              the same probe, and the fault check's
                                                       ``table_final``
=====================================================  ==================================================

The first two change only when the gated clocks run, so no port shows them.
The probe (``tb/golconda_mbist_probes.sv``) checks that the controller's gate
is off whenever no test runs and no START is taken, and that each wrapper's
flag gate is off once its select has been low for four edges. All twelve
runs passed with it, and it failed on copies of the RTL with each of the
three changes. The third sets the fail bit one cycle late in the
read-and-write elements, and never in the last element: the fault check on
such a copy found every fault with its address and element but
``table_final``.

Layouts
-------

Eight layouts were built, each from the one before with one change.

======  ===================================  ========  ========  ============  =========  ================
Layout  Change                               Setup     Hold      SRAM reads    Power      Run
======  ===================================  ========  ========  ============  =========  ================
1       first                                .         .         .             .          90, 91
2       compare in eight registered groups   .         .         .             .          92
3       tap room for A_BIST_CLK              +0.465    +0.062    +1.045        36.947     93, 94
4       tap target without wrapper flops     +0.863    +0.065    +1.009        .          96
5       SRAM taps 0.5 ns ahead               +0.526    +0.061    +1.036        .          97
6       INJECT, clock-gated controller       +0.835    +0.067    +1.122        36.804     98, 99
7       power recovery at global route       .         .         +1.028        36.680     103, 104
8       recovery without the A_DOUT buffers  +0.635    +0.067    +1.126        36.671     106, 107
======  ===================================  ========  ========  ============  =========  ================

Setup and hold are sign-off's worst over both modes and every corner, in ns,
SRAM reads the worst functional SRAM read at the slow corner, and power
sign-off's figure on the workload, in mW. A dot is a figure that was not
measured or, for layouts 1 to 5, not kept: the machine that built them was
replaced and their build folders were lost with it.

- The first layout's global route overflowed by 210 tracks (202 after
  repair), against 285 and 258 for release 1.2's base, and the map showed no
  crowding at the macros' pin edges. Its 64-bit compare along the macro edge
  had +0.187 ns at the slow corner in the flow's extraction, so the compare
  was split into eight registered groups.
- In the second layout two SRAM tap buffers drove 9 pins against the fanout
  limit of 8, because A_BIST_CLK moved to the tap with A_CLK. The tap now
  keeps room for both pins.
- The third layout was signed off with ``--record`` and failed on mutants
  (24 of 30 against 26) and on power (36.947 mW). The controller ran free and
  drew 0.69 mW. INJECT and the clock gating came from that run.
- The fourth layout's tap target left out the self-test's capture flops in
  the SRAM's own wrapper. Its worst SRAM read was +1.009 ns, a metric read
  whose A_DOUT bit gained a 0.19 ns buffer for the extra flop input, so the
  fifth set the SRAM taps 0.5 ns ahead of the interface registers instead of
  0.4 ns.
- The sixth layout carried the final RTL and passed every check but the
  power goal, by 0.004 mW. Against release 1.2, its clock tree drew 0.42 mW
  more, its timing repair buffers 0.39 mW more, and the self-test's own cells
  0.17 mW, of which 0.10 mW is the capture registers' data pins following
  A_DOUT and 0.05 mW the 29 clock gates' clock pins.
- Trials on its global routes (run 102) downsized the cells of paths with
  more than a margin of setup slack: a margin of 1.0 ns took 1,321 cells
  down for 0.3 mW in the layout tool's estimate. The seventh layout did so,
  and drew 36.680 mW, but its worst SRAM read lost 0.13 ns, because the
  recovery took the buffer after a metric SRAM's A_DOUT from
  ``sg13g2_buf_8`` to ``sg13g2_buf_2``. Marking those buffers dont_touch
  stopped the recovery altogether.
- The eighth layout restores the 36 of 94 buffers after the A_DOUT pins
  that the recovery resized, and is the release.

Power
-----

================  =====================  =====================  =====================
Group (mW)        Release 1.2 (run 56)   Layout 6 (run 99)      Layout 8 (run 107)
================  =====================  =====================  =====================
clock network     7.51                   7.99                   7.99
registers         16.29                  16.27                  16.25
logic             6.26                   6.89                   6.79
SRAMs             5.63                   5.65                   5.65
total             35.69                  36.80                  36.67
================  =====================  =====================  =====================

The self-test's own power and drop were measured by sign-off's power and
drop checks on the level's layout with the twelfth run's activity between
the edge that takes START and DONE
(``signoff/golconda_abd_mbist_selftest.toml``, run 109): 13.96 mW and a
static drop of 0.045%, against 36.671 mW and 0.048% on the workload. One macro is accessed at a time, so
the test draws less than the workload. Its clock network is free-running
while the gates are open.

Paths by class
--------------

``scripts/path_classes.py`` read sign-off's timing tables of run 107
beside those of release 1.2's layout, rebuilt byte for byte on this machine
and timed by sign-off's slack check (run 111), which gave run 56's
figures (+0.863 ns, +0.060 ns).

===========  =========  =========  =========  =======  =========  =========
Class        Setup 1.5  Layout 6   Setup 1.2  Change   Hold 1.5   Hold 1.2
===========  =========  =========  =========  =======  =========  =========
scan_chain   +3.828     +3.744     +4.442     -0.614   +0.082     +0.074
self_test    +1.047     +1.147     .          .        +0.073     .
acs          +1.218     +1.372     +1.330     -0.112   +0.162     +0.179
detector     +1.226     +1.404     +0.863     +0.363   +0.223     +0.247
writeback    +1.573     +1.860     +2.185     -0.612   +0.219     +0.199
sram_read    +1.126     +1.122     +1.150     -0.024   +1.592     +1.593
sram_write   +0.826     +0.967     +1.410     -0.584   +0.067     +0.068
gate_enable  +1.983     +2.041     +1.989     -0.006   +0.142     +0.137
smp_in       +2.643     +2.955     +2.617     +0.026   +0.114     +0.060
m_axis       +1.261     +1.301     +1.452     -0.191   +0.182     +0.163
s_axil       +3.707     +4.115     +4.940     -1.233   +0.099     +0.080
reset        +2.550     +2.549     +2.431     +0.119   .          .
scan_out     +3.970     +3.843     +4.548     -0.578   +0.255     +0.210
fft          +0.635     +0.835     +0.870     -0.235   +0.133     +0.102
other        +1.159     +1.352     +1.208     -0.049   +0.083     +0.110
===========  =========  =========  =========  =======  =========  =========

The SRAM read class kept its slack within 0.1 ns of release 1.2 (+1.126 ns
against +1.150 ns). The second column is the sixth layout, the last before
the power recovery. Six classes lost more than 0.2 ns of setup slack. Their
causes were read from their worst paths in the layout tool's timer on
sign-off's databases of both layouts:

- Clock insertion. The level's tree reaches the registers about 0.28 ns
  later than release 1.2's at the slow corner (mean ``clk`` register arrival
  2.050 ns against 1.772 ns, in the runs that wrote the slow timing views),
  with more spread between regions. It has 1,064 clock gates against 1,035
  and 3,169 buffers against 2,593, for the self-test's 807 new flops, its 29
  gates and the seven A_BIST_CLK pins. The worst write-back path launches at
  2.307 ns and captures at 1.997 ns, against 1.945 and 1.815 ns in release
  1.2, which takes 0.18 ns from it alone.
- Power recovery. Every path with more than 1.0 ns of slack at global route
  could give part of it up to smaller cells. The write-back (-0.29 ns
  against the sixth layout), the register port (-0.41 ns) and the FFT's
  read data (-0.20 ns) lost most. Global route reads some paths up to
  0.4 ns better than sign-off, so the FFT's read data, +0.635 ns now, was
  downsized too.
- SRAM inputs. The SRAM taps stand 0.5 ns ahead of the interface registers,
  0.1 ns more than in release 1.2, which takes that much from every SRAM
  input's setup and needs more hold delay there. The worst, a ring address
  bit, carries two ``sg13g2_dlygate4sd3_1`` and a buffer (1.7 ns) for hold.
- Register port. The read multiplexer of ``s_axil_rdata`` gained the three
  self-test registers, and its worst path from ``s_axil_araddr`` lost
  0.83 ns before the recovery. It keeps +3.707 ns.
- Scan links and scan outputs. The chains were stitched again with the new
  flops. The worst link now runs from the slot buffer's packing registers
  to its capture registers through two repeaters (2.5 ns), and the worst
  scan output leaves a capture register through a 0.79 ns buffer. Both
  classes keep more than 3.8 ns, and both lost their slack before the
  recovery.

Self-test paths
~~~~~~~~~~~~~~~

=======  ======  ==========  ============================================================
Corner   Check   Slack (ns)  Worst path
=======  ======  ==========  ============================================================
slow     setup   +1.047      ``u_slot_ch0_odd.expected_even`` to ``group_differs[4]``
fast     setup   +5.640      ``u_slot_ch1_even.u_macro/A_DOUT[9]`` to ``capture[9]``
slow     hold    +0.282      ``u_slot_ch1_odd.port_address[6]`` to ``A_BIST_ADDR[6]``
fast     hold    +0.073      ``u_slot_ch1_odd.port_address[6]`` to ``A_BIST_ADDR[6]``
=======  ======  ==========  ============================================================

The worst setup path at the slow corner is the compare of one group in a
ring wrapper, whose expected bit fans out to all 64 compare inputs along the
macro's pin edge. The worst hold is a BIST address input, whose register
stands beside the pin on the same early tap as the macro's clock. The
address and enables reach each macro through the registers in its own
wrapper, so no further register stage was needed.

Hold
----

=====  ======  ======================  =====================
Mode   Corner  Release 1.5 (run 107)   Release 1.2 (run 56)
=====  ======  ======================  =====================
func   slow    +0.253                  +0.208
func   typ     +0.134                  +0.123
func   fast    +0.067                  +0.060
shift  slow    +0.253                  +0.208
shift  typ     +0.134                  +0.123
shift  fast    +0.067                  +0.060
=====  ======  ======================  =====================

In both modes the worst hold is the ring SRAM data input
``u_slot_ch1_even.u_macro/A_DIN[17]``, from ``pack_ch1[17]``. The routed
shift-mode repair (``5_4_shift_eco``) took the 50 scan data pins under its
0.10 ns margin in the flow's extraction (worst +0.031 ns) to at least
+0.100 ns with 46 buffers and 5 resized cells, so no scan path is the worst
in shift mode. Setup in shift mode is +14.172 ns at the slow corner
(release 1.2: +14.565 ns).

Extra DRC
---------

Run 108 ran sign-off's DRC check with the kit's extra rules on the eighth
layout, the release layout, in the background from the moment the layout was
written (``signoff run signoff/golconda_abd_mbist_extra.toml --only drc -j 4``,
with a patience of 2). It ran to the end in 68 minutes (4,079 s), with 862
KLayout rules against the 590 of the release bars' deck, and found 0 markers.
The GDS and the database matched (0 shapes missing, 0 cells differing). The
SRAMs are black boxes to the deck, and the density rules were not run. The
same rules on the third and the seventh layouts (runs 95 and 105) were
stopped by hand when those layouts were replaced, and gave no result.

Releases 1.2, 1.3 and 1.4
-------------------------

Runs 114, 115 and 116 ran ``make signoff``, ``make signoff-130`` and
``make signoff-compact`` with the release bars on the same checkout, one
after the other. Run 114 ended in SIGNOFF PASS golconda_abd (31 passed) with
setup +0.863 ns, hold +0.060 ns and 35.69 mW as in run 56, run 115 in
SIGNOFF PASS golconda_abd_130 (31 passed) with setup +0.454 ns, hold
+0.072 ns and 39.80 mW as in run 70, and run 116 in SIGNOFF PASS golconda_abd_compact (31 passed)
with setup +0.745 ns, hold +0.060 ns and 35.81 mW as in run 85. Every own
check of the three passed, the patch comparison among them. Their DEFs,
netlists and synthesized netlists were byte for byte those that release
1.4's commit 3f0373c builds on this machine (run 112). This release's flow
changes (A_BIST_CLK on the SRAM taps, the tap's room and target, and the
global-route power recovery) take effect only where A_BIST_CLK shares the
clock net or a level sets a recovery margin, so they left the earlier
releases as they were. Run 117 ran ``.ci/run`` from another clean checkout
of 421810a with an empty home folder. All nine steps passed in 11 minutes,
the self-test's bench run and the fault check on its RTL with both broken
copies among them, the check tests (35) too, and the equivalence job proved
the placed base with the patch EQUIVALENT to the ECO's RTL.

What was not run
----------------

- Power at the slow and fast corners, and glitch power.
- The kit's density rules. The SRAMs are black boxes to DRC and LVS.
- A chip-level route to the pins, and flat timing with a chip around the
  block.
- Faults were injected into three of the seven SRAMs. The other four share
  their wrapper modules and the controller's sequence with them.
- Sign-off's bench runs neither the bench probe of the self-test's clock
  gates nor the fault check, so its mutant check still counts the three
  self-test survivors above.
