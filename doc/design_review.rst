Design review
=============

The plan was reviewed by readers who had no part in it and were given only the
requirements and the plan. Each finding below came with a failing case. The
table gives the fix taken into the specification and the test or run that
covers it. A second set of cases (R2-1 to R2-5) was raised later against the
plan and the requirements, and is handled the same way. A third set (R3-1 to
R3-3) was raised against the clock gates and load enables that release 1.1
adds for power, by one reader who had no part in them and reviewed only the
changed part. No case was found in which the ports differ from release 1.0.
A fourth set (DR-12 to DR-15) was raised against the compact derivative, by
one reader who had no part in it, with the requirements, the derivative's
limits and the project's floorplan, flow and records. A fifth set (DR-16 to
DR-20) was raised against the memory self-test of release 1.5 by one reader
who had no part in it, with the requirements, the budgets and the project's
RTL, testbench, flow and sign-off rules. A sixth set (DR-21 to DR-25) was
raised against the plan for current density, power by corner and mode and the
delivered parasitics of release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A strong burst saturates the 11-bit metric at k-1, k and k+1, so a strict
       local-maximum test finds nothing, a loose one finds it three times, and a
       three-point fit divides by zero. Scaled the other way, the mean truncates
       to 0 and noise fills the table.
     - high
     - Threshold test on metric × 2,048 against threshold × sum, a run of equal
       metrics is one peak at its centre, a full table replaces its weakest entry,
       and the fit rescores k-1, k, k+1 at full precision.
     - bench runs with a saturating burst, a noise-only window and a full table;
       peak picker unit test
   * - DR-2
     - Bursts decoded early in a pass have nothing holding their bits when a
       regeneration step after the last candidate needs them.
     - high
     - Each burst is cancelled straight after its CRC passes, from levels that
       the framer holds until the regenerator has taken them.
     - workload run (eight colliding bursts)
   * - DR-3
     - Training repeats every 16 samples and a badly cancelled burst decodes
       again, so one burst leaves several times.
     - high
     - Candidates are taken strongest first, the start flag must sit where the
       reference puts it, and a sent list over this window and the one before
       suppresses repeats.
     - workload run (exactly eight messages), burst across two windows, the
       repeat run, whose copy of a sent message the window after suppresses
       (REPEATS 1), and the repeat_distance and repeat_window runs, with
       copies two and three samples away in the window after and in a later
       pass of the same window; a full sent list is tested in the framer's
       unit test alone
   * - DR-4
     - A reset of one domain alone clears a crossing register at an untimed
       moment, counting a false event or splitting the core's view of a control.
     - high
     - Both resets are synchronous inside their domain, each domain's reset state
       crosses as a registered level, toggles are ignored while the sender is in
       reset, and the core copies its controls at window start.
     - bench runs that reset each domain alone in mid-traffic and access the
       block in the first cycle after
   * - DR-5
     - With two transform slots the next offset's partial sums have nowhere to
       go, and any butterfly latency over 5 cycles exceeds 40 cycles per offset.
     - medium
     - Three transform slots, one loading while two are in flight.
     - cycles_per_offset figure of the workload run; bank unit test
   * - DR-6
     - A cycle-count deadline never fires while the writer overwrites the ring
       at one sample per cycle.
     - medium
     - The deadline is the write index entering the window's first slot, and the
       window is then abandoned, counted and stopped.
     - overrun bench run (abandoned windows counted); sequencer unit test
   * - DR-7
     - A full message buffer leaves a message without TLAST when its window is
       abandoned, and the next TLAST closes two messages.
     - medium
     - The framer starts a message only when the buffer has room for all of it.
       A core reset alone cuts the stream, and the receiver is reset with rst_n.
     - backpressure run ending in an abandoned window, core reset in mid-message
   * - DR-8
     - A strobe written while only the core is in reset gets OKAY and is lost.
     - medium
     - While the core is in reset, a write to COMMAND answers SLVERR and changes
       nothing.
     - COMMAND writes in the first cycle of a core reset and the first after it
   * - DR-9
     - A write-back per sample collides with reads on a single-port macro about
       256 times per burst.
     - medium
     - Each word is read once, merged and written once within six cycles of its
       read. No forwarding path is built, because the regenerator reads each
       word once per pass and finishes every write before its next pass or
       burst begins, so no word is read again inside its six cycles.
     - regenerator unit test with two bursts sharing a word; assertion on the
       write-back latency
   * - DR-10
     - With 3% allowed below ideal sources, the chip's own straps push a cell
       over 3%.
     - medium
     - The grid is designed for 2% below the TopMetal1 feed points, and the
       integration notes give the chip 1%.
     - drop figure of every sign-off run, checked against 2% by the project's
       drop script
   * - DR-11
     - The unit estimates add up to about 39,000 cells against 33,000.
     - medium
     - FFT_BRANCHES is chosen from the counted cells at 2 and 4, and a size still
       off is corrected in the specification.
     - first synthesis, per unit, recorded in runs/
   * - R2-1
     - Two different bursts whose start flags lie one sample apart: the second
       is dropped as a repeat and then cancelled, so it is lost.
     - high
     - A repeat needs the same channel and the same CRC as well as a flag
       position within two samples.
     - framer unit test (different CRC within two samples, other channel)
   * - R2-2
     - A frequency taken from the 32-bit training alone leaves about 6.5 Hz rms
       at 10 dB, which turns the phase by about 0.9 rad over a burst, so the
       cancellation leaves about -11 dB and the coherent detector's last bits
       rotate. On the model the 95th percentile residue at 10 dB per-sample
       SNR was -4.8 dB, and a burst 10 dB under a 15 dB burst whose carrier
       lies half a bin from a bin centre was never sent.
     - medium
     - The regenerator re-estimates frequency from the phase slope of the four
       quarters of the decoded burst and searches -2 to +2 quarter samples
       around the fit's timing before the gain fit. The 95th percentile
       residue at 10 dB is -21.3 dB, and both bursts of the half-bin case are
       sent, the strong one first.
     - depth measurement (``tests/depth/run.sh``, 300 bursts at 20, 15 and
       10 dB); bench run ``collision``; backend unit test with 20 to 40 units
       of frequency error and one or two quarter samples of timing error
   * - R2-3
     - A reset synchronizer that asserts asynchronously changes D inputs of
       synchronously reset crossing registers inside their setup window.
     - medium
     - The reset synchronizer samples assertion and release alike, so every
       register of a domain is reset on a timed edge.
     - reset bench runs; timing of the reset synchronizer's outputs as ordinary
       paths
   * - R2-4
     - Skew between the two clock pins is not in the timing of the crossing
       paths, so the block can pass and the chip fail hold.
     - medium
     - The integration notes set the allowed pin skew, and the constraints add it
       to the setup and hold uncertainty between clk and axil_clk.
     - constraints/func.sdc, timing sign-off
   * - R2-5
     - A block at 2.7% drop passes the 3% limit and uses the chip's 1%.
     - medium
     - 2% per rail below the feed points is a pass/fail target of the project's
       drop script, on the sign-off tool's measured drop.
     - drop script after every sign-off run
   * - R3-1
     - No test fails if the register reset is lost from the enable of the
       event counters' clock gate. A register reset alone, with the core
       idle, then leaves every counter at its count, against the rule that
       the register reset clears them, and all eleven bench runs still pass.
     - medium
     - The RTL was right. A unit test counts events in all six counters,
       resets the register domain alone and reads each counter as 0.
     - ``tb_regs_reset`` in the control unit tests, seen to fail on a copy
       of golconda_regs without the reset term
   * - R3-2
     - The slot buffer's description said the sample data are registered on
       every edge, while the RTL now loads them only with ``smp_valid``.
     - low
     - The description says which bits load on which edges.
     - ``doc/spec/control.rst``
   * - R3-3
     - The new ``test_enable`` inputs of golconda_msg_out and golconda_regs
       were missing from their port listings, so a testbench written from
       them leaves the new gates' test input open.
     - low
     - Both listings have the input.
     - ``doc/spec/units.rst``, ``doc/spec/control.rst``
   * - DR-12
     - The compact outline starts at 68.0% (2,445,317 um\ :sup:`2` of placed
       cells and macros over a 2,484.96 x 1,447.74 um core), and the floorplan
       check fails every layout outside 50% to 56%, the window of release
       1.2's 53% outline.
     - high
     - The die is sized down from the derivative's area cap, and the window is
       a flow setting: 66% to 71% in flow/compact.tcl, 50% to 56% for releases
       1.2 and 1.3.
     - the floorplan check on the derivative and on releases 1.2 and 1.3, and
       its test with a layout outside the window
   * - DR-13
     - The SRAMs and their keep-outs are fixed area, so the standard-cell rows
       lose 28% for a die 20% smaller and their density rises from about 45%
       to 62%, while the flow places at a target density of 0.62.
     - high
     - Each floorplan tried is judged on the row density of each pin channel,
       the spine and the south band (scripts/row_density.py). The derivative
       places at 0.70, with the detector's fence at 0.65.
     - row densities and congestion maps of the four floorplans, runs 75 to 78
       of runs/runs.rst, in runs/release_1_4.rst
   * - DR-14
     - Release 1.2's base went to detailed routing with 258 tracks of
       global-route overflow and release 1.3 with 15, both with 0 markers. A
       gate of no overflow may never open at 62% row density.
     - medium
     - A floorplan goes to detailed routing with no more overflow than release
       1.2's base, none of it gathered at the pin channels or the pins, and
       must end with 0 markers.
     - global-route overflow and detailed routing's markers of each floorplan,
       runs 75 to 78, in runs/release_1_4.rst
   * - DR-15
     - The drop analysis's feed points sat in the shared sign-off settings,
       with x up to 2,780.96 um and y up to 1,600 um, so on the compact die
       89 VDD and 139 VSS points would lie off the die.
     - high
     - Feed points are kept in a file for each outline, and the feed-point
       check and the drop analysis of each configuration read its own.
     - the feed-point check and the drop figure of the derivative's sign-off,
       and releases 1.2 and 1.3 signed off again with their file
   * - DR-16
     - The functional capture registers in the slot buffer, the bin search and
       the peak picker load only on functional reads, and the candidate table's
       keeps bits 28:0 alone. A self-test read would never be captured, and a
       stuck-at 1 on candidate bit 40 would end in DONE with no FAIL.
     - high
     - Each wrapper has a 64-bit capture register of its own on A_DOUT,
       clock-gated and loaded on self-test reads alone, with the compare and a
       sticky fail bit beside it. Each A_DOUT bit gains one flop input.
     - the fault check's candidate table faults on bit 40 (stuck-at 0 and 1,
       transition, coupling) on the RTL and both netlists, and the SRAM read
       class of runs/release_1_5.rst
   * - DR-17
     - Sign-off's bench has eleven runs and may not reach inside the design,
       and an extra bench counts for coverage and mutants but not at a
       release. A bench of its own would never run on either netlist, and a
       fault planted for it could not fail.
     - high
     - The self-test's run through the ports joins the testbench as its
       twelfth run (mbist). Faults are injected into the kit's SRAM model by a
       check of the project's own (check-mbist-faults), and a sign-off fault
       blinds the compare to bit 40 with that check as its command.
     - the mbist run in sign-off's bench, gatesim, coverage and mutants, and
       the fault mbist-compare-blind-bit40 in signoff/golconda_abd_mbist.toml
   * - DR-18
     - The sequencer skips two slot boundaries after reset and a window reads
       the slot after it as look-ahead. If the write index were left mid-slot
       after a test, the first window could read a slot that still holds March
       data.
     - medium
     - From the edge that takes START to the edge that sets DONE, the write
       index, the packing lanes and the boundary count are held as in a core
       reset, so the first window is ready 3,072 samples after the test.
     - the mbist run's first window after a test, with samples sent during the
       test, which decodes the model's message and matches the model's ring
   * - DR-19
     - The metric stores' and the candidate table's A_MEN and A_WEN come
       straight from scan flops, which carry chain data in shift, so the
       functional enables cannot all be held low in shift without changing
       the functional port.
     - medium
     - In shift, scan_en holds A_BIST_EN and A_BIST_MEN low at every SRAM. The
       functional enables stay as in release 1.2.
     - the scan shift check, which reads both pins of every SRAM on every
       shift cycle, and its broken copy with a BIST port enabled from scan_en
   * - DR-20
     - The clock-tree step taps each SRAM's A_CLK ahead of its interface
       registers and moves no other pin, so an A_BIST_CLK on the same net
       would stay an ordinary leaf, later than the A_CLK from which the
       Liberty times A_DOUT, and the BIST inputs would lose the tap's hold help.
     - medium
     - The tree step moves A_BIST_CLK with A_CLK where both pins share a net,
       and leaves room on the tap for both. Release 1.2's tree step rebuilds
       byte for byte.
     - the tree step's log (both pins on the tap of each SRAM), the clock tree
       report of the level, and the self-test class at both corners in
       runs/release_1_5.rst
   * - DR-21
     - ``power/instances.tsv`` has one row per instance, so an SRAM's
       switching power covers its 64 ``A_DOUT`` nets at once and a scan flop's
       covers Q and Q_N. The workload leaves out glitches, so a datapath net
       can toggle more often than its figure says, and the one-way average is
       far below the RMS and peak currents.
     - high
     - Each net's one-way average current is its extracted capacitance at the
       fast corner, with its load pins, times 1.32 V times half the toggle
       rate of its own driver pin. The FFT's, correlator's and CORDIC's nets
       take three times their toggle rate. Only the one-way average is
       judged, and the integration notes say that RMS, peak and glitch
       currents are not.
     - ``scripts/signal_current.py`` on each level's fast-corner run, whose
       report names the clock nets, the SRAM read data, the stream outputs
       and the strongest drivers, and its tests in ``tests/current/signal``
   * - DR-22
     - The kit's current limits hold for 11 years at 105 C, while the block is
       timed up to 125 C and the fast corner is cold, so a pass at the fast
       corner's current says nothing about a junction between 105 and 125 C.
     - high
     - The LEF's per-um figures are kept, being stricter than the process
       specification's narrow-wire figures. The integration notes state the
       105 C basis and ask the chip for its junction temperature, since a
       hotter junction needs a derating that the kit does not give.
     - the limits section of the integration notes (Current density)
   * - DR-23
     - Sign-off's bench holds twelve runs and the self-test level's has
       twelve. No run raises ``scan_en``, and a shift run added to a released
       bench would change its gatesim, coverage and mutant figures.
     - high
     - Each level has a shift power configuration with a design file of its
       own, whose bench has one run that shifts random data through every
       chain with ``test_mode`` and ``scan_en`` high and both clocks at 40 ns,
       read with ``[power] mode = "shift"`` and ``--only power,ir``.
     - the shift runs of ``make reliability`` and its siblings at the typical
       and fast corners, in ``runs/release_1_6.rst``
   * - DR-24
     - Every level runs the same stages with ``flow/settings.tcl``, and
       release 1.2 is a metal-only ECO on a frozen base, so a grid fix in the
       shared scripts rebuilds the other levels differently or edits the
       frozen base. A wider TopMetal1 strap moves the abstract's supply pins
       and the feed points.
     - medium
     - A fix for release 1.2 goes into its metal ECO, with its ``[frozen]``
       keep list and reason brought up to date. Another level's fix is a
       setting whose default is the released value, set in that level's own
       settings file. A TopMetal1 change brings the feed point files and the
       integration notes' power section with it.
     - no wire or via failed, so no level was changed. The four levels'
       DEFs, netlists and synthesized netlists, rebuilt from the release
       commit, against those of release 1.5's commit in
       ``runs/release_1_6.rst``.
   * - DR-25
     - CI builds no layout, and the check fails on a segment that it cannot
       match to a wire. A copy of a real current file with one strap raised
       would fail in CI for the missing layout, and the raised strap would
       never be judged.
     - medium
     - The checks' tests use small hand-written inputs, one for each failure
       and one that passes, and assert the reason given (segment, layer,
       limit). The raised copy of a real current file runs in each level's
       reliability target after its sign-off.
     - ``make check-current-tests`` in CI (``tests/current``), and the raised
       strap step of ``make reliability`` and its siblings
