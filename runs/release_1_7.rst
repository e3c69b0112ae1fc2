Release 1.7
===========

Release 1.7 is commit 0b25dab. The commits after it hold its records, the
integration notes and the bench's repeat test (c389474).
It repairs three faults of the RTL, takes the detector's held-row guard into
the RTL, and lays the four levels out again: ``golconda_abd``,
``golconda_abd_130``, ``golconda_abd_compact`` and ``golconda_abd_mbist``.

Faults and repairs
------------------

Each fault was seen at the ports. The bench test named with it failed on the
RTL of release 1.6 (commit 32e8626) with the line below, and passes on
release 1.7 (``tests/bench/results.rst``).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Fault
     - Cause and repair
     - Test, and its line on release 1.6
   * - A SKIP_WINDOW taken on the edge after the deadline abandon (E3) left
       WINDOWS_ABANDONED at +0 for two abandoned windows.
     - The sequencer flipped ``abandon_toggle`` on two consecutive edges, and
       the register side compares once per ``axil_clk`` edge. Each event now
       crosses as a count modulo 4, CANDIDATES as a sum modulo 256, and the
       register side adds the difference.
     - ``deadline_skip``: ``WINDOWS_ABANDONED after the deadline on E2 and a
       SKIP_WINDOW taken on E3 reads 1 (0x00000001), expected 3``
   * - A message finished after its window was abandoned left whole, and
       MESSAGES_SENT did not count it.
     - The framer dropped ``frame_done`` after an abort, and only
       ``frame_done`` with ``frame_new`` counted. The framer now pulses
       ``frame_sent`` also for a message finished after an abort, and the
       sequencer counts that.
     - ``abandoned_message``: ``MESSAGES_SENT after a SKIP_WINDOW taken
       inside the message reads 0 2060 cycles after the message's last
       word, expected 1``, and the same after a deadline abandon
   * - In ``golconda_abd_mbist``, a burst at the ring index of one sent
       before a self-test was dropped as a repeat.
     - The ring restart held the writer and the boundary count, but not the
       sent list. The restart now empties it, as a core reset does.
     - ``mbist_repeat``: ``REPEATS reads 1 after the self-test, the burst at
       ring index 700 was taken for the one sent before the test``

The control unit tests drive the new counts directly: two events of a kind
on consecutive ``clk`` edges, wraps of 4 and 256, no count during a core
reset, a SKIP_WINDOW in the settling cycle after a deadline, and
``frame_sent`` alone after an abort. Each new check was seen to fail on a
copy of the RTL with the fault put back. Sign-off allows twelve bench runs a
level, so the new tests share runs (``+test=deadline_skip,abandoned_message``,
and on the self-test level ``core_reset`` with ``registers``), each test
from a fresh reset with its own timing reference. The locked cases and
timing references of the earlier tests pass unchanged.

Layouts
-------

Every level was synthesized and laid out again from the repaired RTL. The
held-row guard is part of ``rtl/golconda_viterbi.sv``, so ``golconda_abd``
is now built by the same stages as the other levels, and its metal-only ECO
(``eco/``) runs only at commit e249aba. Every level's finish starts from the
routed shift-mode hold repair, with the 0.10 ns scan margins that releases
1.3 to 1.5 had. Run 135 built the four layouts, about four minutes each.
Run 136 compared ``golconda_abd``'s new layout with release 1.6's in
sign-off's frozen check (ports, pins, pin order, outline): 4 of 4 items
passed.

Two layouts needed a change before they passed.

- ``golconda_abd_130`` (run 142) passed every check but parasitics:
  ``1 of 85407 loaded nets have no or partial parasitics (unrouted or
  open?): spare_r04_c03_tie_1_lo``. The net is a spare group's tie net. The
  open extractor, reading the DEF, left its RC network in two pieces, while
  the layout tool's extraction of the same layout, and of the same DEF read
  back by the layout tool, found it whole, and LVS passed. The routed
  shift-mode stage now routes the nets that a level lists again, and the
  grade lists this one. Routed again, the open extractor found 0 partial
  nets in the DEF (run 146).
- ``golconda_abd_mbist`` drew 36.99 mW on the workload (run 143), against
  the goal of 36.8 mW and 36.67 mW in release 1.5. Sign-off's power of
  release 1.5's layout, rebuilt here (run 148), split by cell kind and unit:

  ==================  =============  =============  ========
  Part (mW)           Release 1.5    First layout   Change
  ==================  =============  =============  ========
  clock buffers       6.750          7.046          +0.297
  registers           16.249         16.515         +0.266
  logic               5.002          5.212          +0.210
  repair buffers      1.752          1.347          -0.405
  clock gates         1.221          1.224          +0.003
  SRAMs and other     5.698          5.648          -0.050
  total               36.671         36.992         +0.321
  ==================  =============  =============  ========

  The clock buffers that no gate stops rose from 300 to 342 and from 3.51 to
  3.89 mW, and the FFT registers' output nets switched 0.20 mW more, on
  longer wires, so the gain was from wire length and not from the RTL (the
  register bank and sequencer together add 0.05 mW). Lowering the power
  recovery's slack margin to 0.7 and 0.5 ns gave 36.87 and 36.85 mW, the
  second with 0.048 ns of hold (run 147). A clock tree built without the
  data paths was larger and drew 37.27 mW (run 151). A placement density of
  0.70 in place of 0.62, as the compact derivative has, gave 35.63 mW with
  +0.531 ns of setup and +0.073 ns of hold (run 150), and is the level's
  setting (``flow/mbist.tcl``).

Release runs
------------

Runs 155 to 158 ran in one checkout cloned from 0b25dab into an empty folder
with an empty build folder, one after the other, and run 159 beside run 156::

   make signoff-130 SIGNOFF_ARGS="--release -j 10"       # run 155
   make signoff SIGNOFF_ARGS="--release -j 10"           # run 156
   make reliability-130 REL_JOBS=2 REL_CORES=2           # run 159
   make signoff-compact SIGNOFF_ARGS="-j 10"             # run 157
   make signoff-mbist SIGNOFF_ARGS="-j 10"               # run 158

Every target ended with exit 0:

.. code-block:: text

   SIGNOFF PASS golconda_abd_130: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS golconda_abd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS golconda_abd_compact: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS golconda_abd_mbist: 32 passed; not applicable: rebuilt, levels

The checkout's folder had no lock beside it when runs 155 and 156 began, so
their lock check had nothing to compare. Sign-off's lock check then ran on
its own in the same checkout for both configurations (``--only lock``),
2 of 2 items passed each, and runs 157 and 158 compared the lock in full.

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 15 15 15

   * - Target
     - Required
     - golconda_abd (run 156)
     - golconda_abd_130 (run 155)
     - golconda_abd_compact (run 157)
     - golconda_abd_mbist (run 158)
   * - core clock, setup at the slow corner
     - 8.51 ns; 7.69 ns for golconda_abd_130
     - +0.935 ns
     - +0.524 ns
     - +0.815 ns
     - +0.531 ns
   * - hold at the fast corner, both modes
     - at least +0.050 ns
     - +0.078 ns
     - +0.056 ns
     - +0.061 ns
     - +0.073 ns
   * - scan shift at 25 MHz, setup
     - met
     - +14.1 ns
     - +14.9 ns
     - +14.2 ns
     - +14.2 ns
   * - synthesized cells
     - about 33,000 (see What is open)
     - 59,966
     - 60,129
     - 59,966
     - 62,399
   * - die
     - 4,612,258 um2; 3,689,806 um2 compact
     - 2,792.16 x 1,651.86 um
     - 2,792.16 x 1,651.86 um
     - 2,504.16 x 1,470.42 um
     - 2,792.16 x 1,651.86 um
   * - utilization, final
     - .
     - 55.4%
     - 55.3%
     - 69.3%
     - 56.9%
   * - power on the workload
     - goal 36.8 mW; 40.7 mW at 130 MHz
     - 36.19 mW
     - 39.22 mW
     - 35.32 mW
     - 35.63 mW
   * - static IR drop
     - 3% per rail (2% target)
     - 0.085%
     - 0.084%
     - 0.129%
     - 0.061%
   * - DRC and LVS
     - clean
     - 0 markers, LVS clean
     - 0 markers, LVS clean
     - 0 markers, LVS clean
     - 0 markers, LVS clean
   * - throughput
     - at most 40 cycles per offset
     - 40.00
     - 40.00
     - 40.00
     - 40.00
   * - coverage, lines and branches
     - 90%
     - 99.04% and 98.36%
     - 99.04% and 98.36%
     - 99.04% and 98.36%
     - 99.11% and 98.43%
   * - mutants caught
     - 26 of 30 and 14 of 20
     - 27 of 30 and 18 of 20
     - 27 of 30 and 18 of 20
     - 27 of 30 and 18 of 20
     - 26 of 30 and 15 of 20

Every own check of each target passed: floorplan and scan targets, drop
against 2%, the ACS and write-back path report at both corners with no path
under an exception, the scan shift through all eight chains, the four-state
reset check, the view load with its damaged copies, and the self-test
level's fault check on the RTL and both netlists. The DEFs, netlists and
synthesized netlists of runs 155 to 158 have the same SHA-256 as those of
the runs in the working checkout (139, 146, 149 and 152):

==============================  ============
File                            SHA-256
==============================  ============
golconda_abd, DEF               8cce8653f36e
golconda_abd, netlist           ede119d17166
golconda_abd, synthesis         54b19642326b
golconda_abd_130, DEF           b40415dd3a32
golconda_abd_130, synthesis     93b1f5bcfb9e
golconda_abd_compact, DEF       504d0cd0e02f
golconda_abd_compact, netlist   c6912e4df7c0
golconda_abd_mbist, DEF         64be53f58517
golconda_abd_mbist, synthesis   36e9b1f30ff0
==============================  ============

Reliability
-----------

``make reliability`` and its siblings passed on the four layouts: runs 144,
153 and 154 in the working checkout, and run 159 in the release checkout.

======================  ============  ============  ==========================  =====
Level                   Worst supply  Worst signal  Highest power               Run
                        share         margin
======================  ============  ============  ==========================  =====
golconda_abd            0.192         10.9          59.81 mW, shift, fast       144
golconda_abd_130        0.131         10.3          59.50 mW, shift, fast       159
golconda_abd_compact    0.262         10.7          59.80 mW, shift, fast       153
golconda_abd_mbist      0.150         10.3          64.83 mW, shift, fast       154
======================  ============  ============  ==========================  =====

The worst supply share is a Metal1 piece on the workload at the fast corner
in every level. The self-test draws 13.49 mW at the typical corner and
17.03 mW at the fast one (run 154). The SPEF views equal sign-off's
extraction on every level, and every endpoint's slack with them is sign-off's
within 0.001 ps.

Other runs
----------

- The kit's extra DRC rules ran to the end on ``golconda_abd``'s layout
  (run 140, 10,242 s) and on ``golconda_abd_130``'s layout of run 142, before
  its tie net was routed again (run 141, 10,057 s), with no marker. On the
  compact derivative's and the self-test level's layouts (runs 165 and 166)
  they were stopped by hand after 77 minutes, before the single-core extra
  rules ended, to land this release within its session; they have no
  result.
- CI passed ten of ten steps on 0b25dab in 15 min 22 s (run 160), and on
  2729889, which adds the repeat test, in 10 min 35 s (run 163).
- No bench case before this release ended with a repeat, so the sent list's
  suppression was not exercised at the ports. Run 152's mutant check on the
  self-test level left a mutant that empties the sent list whenever the core
  runs (the clear condition inverted), and the bench with that change passed
  the workload, table, two_windows and collision runs (run 162). The repeat
  test (c389474) sends one message twice, the copy 6 dB weaker and one
  sample later, which the next window must suppress. It fails on that
  mutant on both levels' RTL, with ``BENCH FAIL repeat: message 1 is not in
  the model's output (header 1515151d)`` when the timing reference is off.
  Runs 155 to 158 ran the bench without it. Sign-off's bench, coverage and
  mutant checks on the self-test level with it (run 164) caught 27 of 30 and
  15 of 20 mutants, the sent-list mutant among them, with 99.41% of lines
  and 98.63% of branches.

Not run or open
---------------

- The new tests were not run on a netlist, and the tests of the repairs
  cover the deadline race in the old window's scan step alone, with the
  deadline's edge on an ``axil_clk`` edge.
- The view load check times the 130 MHz grade's views at the 117.5 MHz
  clocks (``scripts/load_views.tcl``).
- The density rules were not run.


After the release
-----------------

- The kit's extra DRC rules ran to the end on the release layouts of the
  compact derivative (run 171, 3,049 s) and the self-test level (run 172,
  3,537 s), each with ``signoff run`` and its ``_extra`` configuration,
  ``--only drc -j 4``, the two side by side. Both ended in ``PASS drc, 3
  of 3 items``: 862 rules, 0 markers, no shape of the database missing from
  the GDS. The layouts' DEFs and netlists were byte for byte those of runs
  157 and 158. The SRAMs are black boxes to the deck, and density was not
  checked.
- Every run of each level's bench passed on its final netlist (runs 176 to
  179, ``runs/netlist_bench.rst``), the tests of the repairs among them.
- The view load check now clocks the wrapper at the periods of each level's
  function-mode constraints view. Run 181 ran ``make check-views`` and
  ``check-views-tests`` with their ``g130-``, ``compact-`` and ``mbist-``
  forms: all four levels' views passed, and all five damaged copies of each
  failed, the new one (constraints without ``clk``) with ``FAIL
  golconda_abd_func.sdc gives no single period for clk``. Only the grade's
  figures moved: its interface setup slacks fell by 0.820 ns on ``clk``
  ports and 1.640 ns on ``axil_clk`` ports (slow corner, ``smp_*`` 7.921 to
  7.101 ns, ``s_axil_*`` out 14.059 to 12.419 ns), and its hold slacks and
  the other levels' figures stayed as in run 161.
- The extra DRC rules found no marker on the grade's release layout, with
  its tie net routed again (run 180, 3,399 s). Its DEF was byte for byte
  run 155's, and its GDS differed only in header dates.
- Run 182 (``signoff/golconda_abd_density.toml``, ``--only drc``) added the
  kit's density rules to both decks on ``golconda_abd``'s layout. Every
  other rule passed, and the density rules failed with 91 markers, because
  no level holds fill:

  =========  =======  =======
  Layer      Density  Minimum
  =========  =======  =======
  Activ      32.35%   35%
  GatPoly    22.55%   15%
  Metal1     26.15%   35%
  Metal2     12.73%   35%
  Metal3     15.65%   35%
  Metal4     14.41%   35%
  Metal5     12.71%   35%
  TopMetal1  5.82%    25%
  TopMetal2  0.00%    25%
  =========  =======  =======

  The 800 um window rules add 2 markers on Metal1, 20 each on Metal2 to
  Metal4 and 21 on Metal5. No fill stage was written, and the other levels
  were not run.
- Two bench tests of the sent list's edges, ``repeat_distance`` and
  ``repeat_window``, were added (8b1d044, ``tests/bench/results.rst``).
  Sign-off's bench, coverage and mutant checks passed with them on
  ``golconda_abd`` (run 183: 16 of 16 bench items, 99.36% of lines and
  98.57% of branches, 27 of 30 and 18 of 20 mutants) and on the self-test
  level (run 184: 99.41% and 98.63%, 27 of 30 and 15 of 20). The
  survivors are those that the README lists as equivalent by argument and
  the self-test's three gate mutants. ``make bench-netlist`` passed 12 of 12
  runs with them on each level's final netlist (runs 185 to 188).
- Run 189: ``make signoff SIGNOFF_ARGS="--release -j 10"`` from a clean
  checkout of 031f5af, which holds all of the above, ended in ``SIGNOFF
  PASS golconda_abd: 30 passed`` in 37 minutes, with setup +0.935 ns, hold
  +0.078 ns and 36.19 mW as in run 156, and every own check passed, the
  bench on the netlist and the view load check with the level's own clocks
  among them. Its DEF and final netlist were byte for byte run 156's. The
  other three levels' release targets were not run again.
