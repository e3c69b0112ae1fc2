Release 1.6
===========

Release 1.6 is commit e249aba, and its records are in the commits after it.
It changes no RTL, layout or locked limit of the four shipped levels,
``golconda_abd`` (release 1.2), ``golconda_abd_130`` (1.3),
``golconda_abd_compact`` (1.4) and ``golconda_abd_mbist`` (1.5). It adds the
current density of every supply and signal wire and via, power at three
corners and in scan shift, and SPEF views built from sign-off's extraction,
with one make target per level that checks them after the level's sign-off.

Runs 124 to 133 ran in one checkout, cloned from commit 4d0d0bc into an
empty folder with an empty build folder, and brought to b6d04b2 before run
127's second part and every later run; b6d04b2 changes only the
parasitics check's make rules. The commits after it change the GDS
comparison, CI's module install, the tools notes and the records, none of
them an input of a layout or a sign-off run. In that checkout, one after
the other::

   make signoff SIGNOFF_ARGS="--release -j 10"           # run 124
   make reliability REL_JOBS=2 REL_CORES=2               # run 127
   make signoff-130 SIGNOFF_ARGS="--release -j 10"       # run 128
   make reliability-130 REL_JOBS=2 REL_CORES=2           # run 129
   make signoff-compact SIGNOFF_ARGS="--release -j 10"   # run 130
   make reliability-compact REL_JOBS=2 REL_CORES=2       # run 131
   make signoff-mbist SIGNOFF_ARGS="-j 10"               # run 132
   make reliability-mbist REL_JOBS=3 REL_CORES=3         # run 133

Each reliability target ran beside the next level's sign-off. Every target
ended with exit 0:

.. code-block:: text

   SIGNOFF PASS golconda_abd: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS golconda_abd_130: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS golconda_abd_compact: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS golconda_abd_mbist: 32 passed; not applicable: rebuilt, levels

=====================  ==========  ==========  ==========  ==========
Figure                 1.2 (124)   1.3 (128)   1.4 (130)   1.5 (132)
=====================  ==========  ==========  ==========  ==========
synthesized cells      59,878      60,060      59,878      62,112
utilization            55.3%       55.5%       69.2%       57.1%
setup slack, slow      +0.863 ns   +0.454 ns   +0.745 ns   +0.635 ns
hold slack             +0.060 ns   +0.072 ns   +0.060 ns   +0.067 ns
power on the workload  35.69 mW    39.80 mW    35.81 mW    36.67 mW
static drop            0.071%      0.066%      0.198%      0.048%
DRC markers            0           0           0           0
=====================  ==========  ==========  ==========  ==========

These are the figures of runs 56, 70, 85 and 113, and each run's record
check compared them with ``runs/signoff.csv``. Every own check of each
level's target passed: floorplan, drop, risk paths, scan shift, the
four-state reset check, the views load with its damaged copies, the patch
comparison (release 1.2) and the fault check (release 1.5). The load check
now times the SPEF views, which come from sign-off's extraction; its
figures are in the integration notes.

Rebuilt layouts
---------------

Run 125 built the four levels' layouts from a clean checkout of release
1.5's commit 421810a (``make metal-eco synth-new``, then the ``finish``
target of each other level), since the builds that releases 1.2 to 1.5 were
compared with were lost with the machine that made them. The DEFs, netlists
and synthesized netlists of runs 124 to 132 have the same SHA-256 as run
125's (first twelve digits below). Every GDS differs from run 125's only in
the stream-out's header dates, by ``scripts/compare_gds.py``, which reads
both record by record.

========================================  ============
File                                      SHA-256
========================================  ============
release 1.2 ECO'd layout, DEF             442a00bf5d7f
release 1.2 ECO'd netlist                 946e60b29684
release 1.2 base layout, DEF              ffdc1fa73f33
release 1.3 layout, DEF                   988b73813759
release 1.3 netlist                       a51cfafb5e36
release 1.3 synthesized netlist           76f3061ad65e
release 1.4 layout, DEF                   c83af0ffa4f9
release 1.4 netlist                       bafd3a7ef045
release 1.5 layout, DEF                   1e25105dd9f2
release 1.5 netlist                       c1a2b621d65e
release 1.5 synthesized netlist           b1b2b0d76c39
========================================  ============

Power by corner and mode
------------------------

Each level has configurations at the slow and fast corners
(``signoff/LEVEL_slow.toml``, ``_fast.toml``) that include its released
configuration and set ``[power] corner``, and scan shift configurations
(``_shift.toml``, ``_shift_fast.toml``) whose design file
(``design_shift.json`` and its siblings) names one bench run,
``tb/golconda_shift_tb.sv``: ``test_mode`` and ``scan_en`` high, random
data on every ``scan_in``, both clocks at 40 ns, and the power read over a
window of 2,048 cycles after 2,100 fill cycles (84.46 to 166.38 us), with
``[power] mode = "shift"``. The released design files and benches are
unchanged. Each runs with ``--only power,ir`` into its own folder.
``scripts/power_table.py`` checks that both checks passed and that the
typical workload figure equals the release record to six digits (mW; internal,
switching and leakage; clock network, registers, other logic, SRAMs):

=======  ==================  ======  ======  ======  =====  ======  ======  ======  ======  ======
Release  Run                 mW      int.    sw.     leak.  clock   reg.    logic   SRAM    drop %
=======  ==================  ======  ======  ======  =====  ======  ======  ======  ======  ======
1.2      typical             35.69   25.47   10.20   0.02   7.51    16.29   6.26    5.63    0.071
1.2      slow                29.93   21.26   8.57    0.10   6.06    13.96   5.19    4.72    0.076
1.2      fast                43.60   31.61   11.95   0.05   9.11    19.75   7.54    7.21    0.066
1.2      shift, typical      48.77   36.65   12.10   0.02   8.39    28.55   6.97    4.86    0.055
1.2      shift, fast         59.98   45.74   14.19   0.05   10.31   34.68   8.36    6.63    0.054
1.3      typical             39.80   28.71   11.07   0.02   8.89    18.01   6.68    6.23    0.066
1.3      slow                33.31   23.93   9.28    0.10   7.14    15.43   5.51    5.22    0.068
1.3      fast                48.68   35.62   13.00   0.05   10.80   21.84   8.07    7.97    0.065
1.3      shift, typical      48.97   36.93   12.03   0.02   8.80    28.42   6.90    4.85    0.052
1.3      shift, fast         60.25   46.09   14.12   0.05   10.80   34.54   8.29    6.62    0.051
1.4      typical             35.81   25.59   10.20   0.02   7.57    16.22   6.38    5.63    0.198
1.4      slow                30.01   21.35   8.56    0.10   6.09    13.89   5.30    4.73    0.206
1.4      fast                43.76   31.76   11.95   0.05   9.19    19.69   7.67    7.21    0.195
1.4      shift, typical      48.40   36.58   11.80   0.02   8.33    28.49   6.75    4.84    0.118
1.4      shift, fast         59.57   45.65   13.87   0.05   10.24   34.62   8.12    6.59    0.119
1.5      typical             36.67   25.95   10.70   0.02   7.99    16.25   6.79    5.65    0.048
1.5      slow                30.75   21.64   9.01    0.10   6.43    13.92   5.65    4.74    0.050
1.5      fast                44.73   32.18   12.50   0.05   9.68    19.70   8.12    7.23    0.048
1.5      shift, typical      52.90   39.77   13.11   0.02   9.40    30.04   7.51    5.96    0.047
1.5      shift, fast         65.60   50.21   15.33   0.05   11.51   36.50   8.98    8.61    0.046
1.5      self-test, typical  13.96   10.37   3.58    0.02   4.61    5.74    1.03    2.58    0.045
1.5      self-test, fast     17.61   13.45   4.11    0.05   5.54    7.01    1.18    3.87    0.045
=======  ==================  ======  ======  ======  =====  ======  ======  ======  ======  ======

Scan shift draws the most of every run, 1.3 to 1.5 times the workload at the
same corner, most of it in the registers, which all shift at once, and in
the clock trees, whose gates ``scan_en`` opens. The SRAMs draw less in shift
than on the workload but not nothing, since their enables toggle with the
random data that reaches them (DR-19). Release 1.5's shift is the highest,
65.60 mW at the fast corner, because its self-test registers are on the
chains too. The drop stays under 0.21% in every run, against the 2% design
target.

Supply current density
----------------------

``scripts/dump_supply_wires.tcl`` writes every supply wire and via of the
layout's DEF with its width or cut count, and ``scripts/supply_current.py``
matches each row of sign-off's ``ir/VDD.current.csv`` and
``ir/VSS.current.csv`` with it and judges it against the limit of
``scripts/current_limits.py``, which reads the kit's technology LEF. The
sources are the fast corner's workload, shift and, in release 1.5,
self-test runs. Every row matched a shape, every segment and via passed, and
the worst of each layer over both nets and all sources was (share of the
limit, current, limit, place in um, source):

=======  =========  =====  =========  =======  =====================================  ========
Release  Layer      Share  Current    Limit    Place                                  Source
=======  =========  =====  =========  =======  =====================================  ========
1.2      Metal1     0.123  0.0540 mA  0.44 mA  (884.27, 1232.28)-(885.14, 1232.28)    workload
1.2      Via1-4     0.019  0.0371 mA  2.0 mA   (1875.40, 1186.92)                     workload
1.2      TopVia1    0.013  0.0371 mA  2.8 mA   (1875.40, 1186.92)                     workload
1.2      TopMetal1  0.005  0.1774 mA  33 mA    (1346.20, 1549.80)-(1346.20, 1556.12)  workload
1.3      Metal1     0.141  0.0225 mA  0.16 mA  (1452.79, 760.09)-(1452.92, 759.24)    workload
1.3      Via1-4     0.022  0.0437 mA  2.0 mA   (1157.20, 858.06)                      workload
1.3      TopVia1    0.016  0.0437 mA  2.8 mA   (1157.20, 858.06)                      workload
1.3      TopMetal1  0.006  0.1851 mA  33 mA    (1308.40, 895.71)-(1308.40, 901.16)    workload
1.4      Metal1     0.212  0.0551 mA  0.26 mA  (2085.88, 627.48)-(2086.00, 626.85)    workload
1.4      Via1-4     0.038  0.0751 mA  2.0 mA   (2386.08, 491.40)                      workload
1.4      TopVia1    0.027  0.0751 mA  2.8 mA   (2386.08, 491.40)                      workload
1.4      TopMetal1  0.008  0.2803 mA  33 mA    (2386.08, 544.32)-(2386.08, 550.00)    workload
1.5      Metal1     0.134  0.0335 mA  0.25 mA  (2232.29, 782.46)-(2232.38, 782.04)    workload
1.5      Via1-4     0.016  0.0317 mA  2.0 mA   (1610.80, 570.78)                      shift
1.5      TopVia1    0.014  0.0382 mA  2.8 mA   (136.60, 731.98)                       shift
1.5      TopMetal1  0.004  0.1453 mA  33 mA    (1724.20, 1549.80)-(1724.20, 1556.12)  workload
=======  =========  =====  =========  =======  =====================================  ========

Metal4 and Metal5, the SRAMs' straps, stay under 0.013 of their limit
everywhere. The compact derivative, with half of the TopMetal1 stripes,
carries 1.6 times release 1.2's worst strap current and 2.0 times its worst
via stack current, for the same total (33.2 against 33.0 mA a supply on the
workload at the fast corner), and its static drop is 0.20% against 0.07%.
Scan shift draws the most current in more places than the workload (in
release 1.2 at 249,501 of 441,793 VDD Metal1 segments), and sets release 1.2's and 1.5's worst Metal5 segment and release 1.5's
worst vias; the workload sets every other worst figure. The self-test never draws the most at a layer's
worst place. The current maps of the worst layer, Metal1, are
``runs/current_map.png`` (release 1.2) and ``runs/current_map_compact.png``
(release 1.4), drawn by ``scripts/current_map.py``.

In each level's target a copy of the workload's VDD current file with one
TopMetal1 segment raised to 100 mA must fail the check at that segment. It
did in all four, for example in run 127:

.. code-block:: text

   raise_strap: ... TopMetal1 segment (1346.2000, 1549.8000)-(1346.2000, 1556.1200) raised from 0.1774 mA to 100.0000 mA
   over limit: raised VDD TopMetal1 segment (1346.2000, 1549.8000)-(1346.2000, 1556.1200) 100.0000 mA, limit 33.0000 mA (2.2000 um, wire STRIPE), ratio 3.030

The checks' own tests (``tests/current``, run by ``make
check-current-tests`` in CI) use hand-written straps, vias and nets, one for
each failure (over the limit, unmatched segment, unreadable line, missing
file, layer without a limit) and one that passes, and each asserts the reason
that the check gives.

Signal current density
----------------------

``scripts/signal_current.py`` reads sign-off's fast-corner SPEF and the
workload's activity per driver pin, and bounds each net's one-way average
current by its narrowest wire and its via with the fewest cuts, from the
layout's wire dump (``scripts/dump_signal_wires.tcl``). The nets driven in
``u_correlator`` (the FFT and correlator with their sub-units) and
``u_regen.u_cordic`` take three times their toggle rate for glitches. Nets
over their bound, the twenty worst and both clock roots are dumped in full
and judged segment by segment with the downstream capacitance. Every routed
wire is 0.2 um wide on Metal2 to Metal5 with single-cut vias, so every
bound is 0.4 mA.

=======  ======  ======================  =========================  ======  ==================
Release  Nets    Worst net               Layer, current             Margin  Nets with no toggle
=======  ======  ======================  =========================  ======  ==================
1.2      85,314  ``clknet_2_0_0_clk``    Metal3, 0.0446 mA          8.98    22,467
1.3      85,973  ``clknet_7_0__f_clk``   Metal2, 0.0326 mA          12.28   22,618
1.4      84,381  ``clknet_leaf_5_clk``   Via4, 0.0313 mA            12.79   22,134
1.5      89,238  ``_007781_``            Metal2, 0.0319 mA          12.55   25,537
=======  ======  ======================  =========================  ======  ==================

In release 1.2, 30,584 nets took the glitch margin and 22 were judged
segment by segment; no net has a margin under 5. The report names the 3,696
clock nets, the 413 SRAM read data nets (margins above 3,000), the 35 stream
output nets (``m_axis_tready`` the highest, margin 314) and the 2,731 nets
of the strongest drivers. RMS, peak and glitch currents are not judged.

Delivered parasitics
--------------------

The views of releases 1.2 to 1.5 took their SPEF from the router's own
extraction. Run 122, ``make signoff`` on a clean checkout of 3ad68f5, whose
layouts are release 1.5's, was stopped after sign-off's timing and power
checks, and run 123 compared that checkout's SPEF views of release 1.2 with
sign-off's extraction of the same layout and timed the layout with each. The
timing script (``scripts/time_with_spef.tcl``) reads the layout, the
corner's cells and a SPEF, sources the mode's constraints as sign-off does,
and writes each endpoint's worst setup and hold slack. With sign-off's own
SPEF it gave sign-off's table to within 0.004 ps at every endpoint, so it
stands in for sign-off's timing; with the router's SPEF:

=====  ======  =====  ===============  ============  =============  ===============================================
Mode   Corner  Side   Worst, sign-off  Worst, views  Over 20 ps     Most optimistic within 0.5 ns of the worst
=====  ======  =====  ===============  ============  =============  ===============================================
func   slow    setup  +0.863 ns        +0.774 ns     20 of 196      +101.2 ps, ``u_correlator.u_fft.read_data[57]``
func   slow    hold   +0.208 ns        +0.201 ns     246 of 16,074  +82.3 ps, ``u_sequencer.skip_seen``
func   fast    setup  +2.783 ns        +2.783 ns     3 of 48        +22.2 ps, ``u_msg_out.msg_free[2]``
func   fast    hold   +0.060 ns        +0.064 ns     422 of 24,851  +81.8 ps, ``u_sequencer.clear_seen``
shift  slow    setup  +14.565 ns       +14.523 ns    4 of 69        +45.7 ps, ``u_demod.u_viterbi.acs_phase[1]``
shift  slow    hold   +0.208 ns        +0.201 ns     248 of 16,082  +82.2 ps, ``u_sequencer.skip_seen``
shift  fast    setup  +17.887 ns       +17.891 ns    17 of 325      +31.7 ps, ``u_demod.u_viterbi.acs_phase[1]``
shift  fast    hold   +0.060 ns        +0.064 ns     424 of 24,859  +81.8 ps, ``u_sequencer.clear_seen``
=====  ======  =====  ===============  ============  =============  ===============================================

The worst slack of each table was close, and at the slow corner the views
were pessimistic there, but single endpoints moved by up to 126 ps either
way, and within 0.5 ns of the worst slack many were more than 20 ps more
optimistic than sign-off. Net by net (``scripts/compare_parasitics.py
nets``), the router's SPEF had 2.5% more capacitance in total (median ratio
1.081 a net, 1st to 99th percentile 0.965 to 1.400) and a quarter of the
resistance (total ratio 0.235, median 0.157 a net, 1st to 99th percentile
0.115 to 0.550). The cause of the resistance is in the router's database,
which holds a tenth of the kit's cut resistance (2.0 ohm a Via1 to Via4
cut against the technology LEF's 20 ohm, which sign-off uses); signal nets'
resistance is mostly in their vias. With the kit's cut resistances set in
its database, the router's extraction came within 0.5% of sign-off's
resistance at the median but kept the 8% more capacitance. OpenROAD's
extractor, reading the layout's DEF with the kit's LEF and rules, gave
sign-off's SPEF net for net. The SPEF views now come from that extraction
(``flow/views_spef.tcl``), and the views sessions that write the timing
models and the constraints read them instead of extracting (tools/README.rst
gives the router's part).

``make reliability`` and its siblings now compare every level's SPEF views
with sign-off's extraction of the same layout (``rel-parasitics``): net by
net at both corners, and every endpoint in both modes at both corners,
timed once with sign-off's SPEF, which must reproduce sign-off's table
within 1 ps, and once with the views', which may be at most 20 ps more
optimistic than sign-off within 0.5 ns of the worst slack.

In runs 127 to 133 every level's SPEF views equalled sign-off's SPEF but
for the date line, at both corners, and every endpoint in both modes at
both corners passed both comparisons:

=======  ======  ==================  ===================  ===================
Release  Nets    Control, largest    Views, largest       Worst setup, hold
                 difference          difference           (sign-off)
=======  ======  ==================  ===================  ===================
1.2      85,314  0.004 ps            0.004 ps             +0.863, +0.060 ns
1.3      85,973  0.004 ps            0.004 ps             +0.454, +0.072 ns
1.4      84,381  0.026 ps            0.026 ps             +0.745, +0.060 ns
1.5      89,238  0.013 ps            0.013 ps             +0.635, +0.067 ns
=======  ======  ==================  ===================  ===================

The views' tests (``tests/current/parasitics``, 27 cases in CI) feed the
comparison hand-written SPEFs and tables: a missing file, an unparsed
resistor, a bad number, a cut-short file, missing units, an unmapped name,
an extra net, an endpoint timed on one side only, 25 ps of optimism on a
setup and on a hold endpoint, and a control run 2 ps off, each failing with
its reason.

Extra DRC on release 1.4
------------------------

Run 80 had stopped the kit's extra DRC rules on the compact derivative's
layout at sign-off's 180-minute time-out. The configuration
``signoff/golconda_abd_compact_extra.toml`` now has a patience of 1.7,
which gives the step 306 minutes and fits in one session. Run 118 ran it
(``signoff run signoff/golconda_abd_compact_extra.toml --only drc -j 4``)
at the start of the session on release 1.4's layout as built on the
machine that was then in use. It ended in 3,261 s with 862 KLayout rules
and 0 markers; the longest of the six parts that ran side by side took
3,021 s. That machine was replaced before the run's folder was copied, so
run 126 ran the same check again, with ``-j 3``, on release 1.4's layout
rebuilt from release 1.5's commit 421810a (run 125), whose DEF, GDS
records and netlists are those of this release's own build (see Rebuilt
layouts):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2930 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked
   gds/wires  pass  0 shapes of the database are missing from the GDS
   gds/cells  pass  0 cells differ between the GDS and the database
   deck       pass  ran 862 KLayout rules

Both runs found no marker, so nothing needed a fix. The time-out of run 80
was not traced: the same rules now take under an hour, against 180 minutes
then. The SRAMs are black boxes to the deck, and the density rules were not
run.

Runs that did not ship
----------------------

Runs 118 to 121 ran on the machine that was in use when the session began,
and it was replaced before their folders were copied. Run 118 is the extra
DRC run above. Runs 119 to 121 were the first fast-corner, slow-corner,
shift and self-test power runs of the four levels with the first current
density checks; every power, drop and worst-ratio figure that was noted from
them equals that of runs 127 to 133. Run 122 (``make signoff`` on a clean
checkout of 3ad68f5) was stopped by hand after sign-off's timing and power
checks had passed with run 56's figures, once run 123 had shown the SPEF
views' optimism; its timing tables and layout are those that run 123 read.
Run 127's first part ended in a failure of the new parasitics rules, whose
variables were read before the Makefile had set them; b6d04b2 fixed the
rules and the target was run again to the end in the same checkout.

CI
--

Run 134 ran ``.ci/run`` from a clean checkout of e249aba with an empty home
folder. All ten steps passed in 10 minutes: the bench and self-test bench,
the fault check, the window test, the current density, power table and
parasitics checks' tests (``check-current-tests``), placement, the
equivalence proof (EQUIVALENT), the early constraint check, the floorplan
check and the check tests, the GDS comparison's among them.
