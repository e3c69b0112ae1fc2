Control
-------

The control side of the block holds the sample ring (golconda_slot_buffer),
the window and pass sequencer (golconda_sequencer) and the register file on
``axil_clk`` (golconda_regs). The top level golconda_abd connects them to the
processing units, synchronizes both resets and gives the bank's command port
to the sequencer or to the fit. What is seen at the ports is specified in
:doc:`interface`. This section covers the inside.

Slot buffer
~~~~~~~~~~~

The sample port is registered: ``sample_valid`` on every edge, and the 32 bits
of both channels on the edges where ``smp_valid`` is high. ``write_strobe`` is
that register's valid bit, and
``write_index`` counts it, so during the cycle in which a sample sits in the
port register, ``write_index`` is that sample's ring index. It increments on
the following edge.

Lanes 0 to 2 of a word are kept in a packing register per channel. When the
port register holds lane 3, the complete word (packing register and port
register) is written to both channels' macros of parity ``write_index[2]`` at
address ``write_index[11:3]`` on the next edge. The writer therefore takes
two macros on one cycle in four samples, and the same macro on at most one
cycle in eight.

A request from client X addresses macro ``{X_channel, X_word[0]}`` at
``X_word[9:1]``. Each macro serves one access per cycle, by fixed priority:

========  ==============  ===========================================================
Priority  Source          Ready when
========  ==============  ===========================================================
1         sample writer   always, it never waits
2         regenerator     the writer does not take the macro
3         demodulator     neither the writer nor a regenerator request takes the macro
4         correlator      no writer, regenerator or demodulator request takes the macro
========  ==============  ===========================================================

A higher-priority request takes the macro whether or not it is itself ready,
which makes no difference because it can only be refused by a still higher
one. Every macro enable is gated with the core reset, so no access happens on
a reset edge.

A read accepted on edge E passes through these registers:

=======  =========================================================================
Edge     Register
=======  =========================================================================
E        macro reads the word
E+1      capture register beside the macro, one per macro, loaded after a read
E+2      per client, the capture register of the client's macro, loaded when valid
E+3      per client, the output register ``X_rdata`` with ``X_rvalid``
=======  =========================================================================

A capture register loads on the edge after a read of its macro, from a
registered copy of the macro's read enable, so the macro's read path holds no
logic ahead of it. Between reads the capture registers and the sample
register, which loads only with ``smp_valid``, keep their clocks stopped. The second and third stages carry the
data from the macro band to the units in the spine. ``X_rdata`` holds its last value while ``X_rvalid`` is low. A
regenerator write gives no ``rgn_rvalid``.

Sequencer
~~~~~~~~~

The sequencer follows ``write_index`` and runs the steps of each window with
the units. Its settings come from golconda_regs and are copied when a window
becomes ready.

======================  ===  =====  ===========================================================
Port                    Dir  Width  Function
======================  ===  =====  ===========================================================
clk, rst_n              in   1      core clock and synchronized core reset
axil_rst_n              in   1      synchronized register reset, as a level
write_index             in   12     from the slot buffer
write_strobe            in   1      from the slot buffer
ctrl_enable             in   1      CTRL.ENABLE
ctrl_max_passes         in   3      CTRL.MAX_PASSES as written
ctrl_threshold          in   8      THRESHOLD
ctrl_metric_shift       in   5      METRIC_SHIFT
clear_toggle            in   1      changes on every CLEAR_COUNTERS
skip_toggle             in   1      changes on every SKIP_WINDOW
abort                   out  1      pulse to every processing unit
window_start            out  1      pulse to the framer on every ready window
threshold               out  8      copied THRESHOLD, to the peak picker
metric_shift            out  5      copied METRIC_SHIFT, to the bank
channel                 out  1      channel being processed
slot                    out  2      first slot of the window
pass                    out  3      pass being processed, 1 to 5
scan_valid              out  1      scan command to the bank
scan_ready              in   1      the bank accepts the scan command
bank_to_fit             out  1      the fit owns the bank's command port
metric_write            in   1      from the bank, for SCAN_CYCLES
scan_done               in   1      from the bank
pick_start              out  1      start the peak picker
pick_done               in   1      the peak picker is done
candidate_count         in   7      candidates placed by the pick
fit_start               out  1      ask the fit for the next candidate
fit_empty               in   1      no candidate left in the pass
par_valid               in   1      burst parameters ready
frame_done              in   1      framer result
frame_ok                in   1      the frame passed its CRC
frame_new               in   1      the frame passed and is no repeat
frame_sent              in   1      a message is whole in the buffer
regen_start             out  1      start the regenerator
regen_done              in   1      regenerator finished
busy                    out  1      a window is open
done_events             out  2      event counts, see Register crossing
abandon_events          out  2
sent_events             out  2
failure_events          out  2
repeat_events           out  2
candidates_total        out  8      sum of the candidate counts of every pick
scan_cycles             out  24     largest scan time since the last clear
======================  ===  =====  ===========================================================

Slot boundaries. A boundary is registered on the edge on which
``write_index`` goes from 1,024·x - 1 to 1,024·x, so it is high in the
following cycle with ``write_index`` already in slot x. The first two
boundaries after a core reset only count. From the third on, each boundary
makes window x+1 ready.

Window start. On the edge after a ready boundary, the sequencer pulses
``window_start``, pulses ``abort`` and counts an abandon event if a window
is still open, copies the four settings (MAX_PASSES 0, 6 and 7 become 5), and
sets ``slot`` to x+1, ``channel`` to 0 and ``pass`` to 1. With ENABLE at 0 it
returns to idle instead. After one settling cycle, in which the units leave
their abort, it issues the first scan.

The edges from the last sample of slot x-1 to the stop of every unit are:

=====  ===============================================================
Edge   Event
=====  ===============================================================
E0     the port register takes the last sample of slot x-1
E1     ``write_index`` enters slot x, the boundary register is set
E2     ``abort`` and ``window_start`` are set
E3     every unit is idle, the last request of the old window can be accepted
E5     earliest write of the first word of slot x
=====  ===============================================================

Steps of a pass. The sequencer holds ``scan_valid`` until the bank accepts the
scan of offsets 0 to 2,047, waits for ``scan_done``, pulses ``pick_start`` and
waits for ``pick_done``. It then pulses ``fit_start``. On ``fit_empty`` the
pass ends. On ``par_valid`` the demodulator and the framer start by
themselves, and the sequencer waits for ``frame_done``. With ``frame_ok`` it
pulses ``regen_start`` and waits for ``regen_done``. In either case it then
pulses ``fit_start`` for the next candidate. ``bank_to_fit`` is high from the
first ``fit_start`` of a pass to its end.

End of a pass. If the pass produced a ``frame_new`` and was not pass
MAX_PASSES, the next pass of the same channel starts with a new scan.
Otherwise channel 0 goes on to channel 1, pass 1, and channel 1 ends the
window, which counts a done event and returns the sequencer to idle.

SKIP_WINDOW. A change of ``skip_toggle`` while the register domain runs
abandons an open window like the deadline (abort, abandon event, idle). On a
ready boundary the boundary takes precedence and the skip has no further
effect.

SCAN_CYCLES. A counter of ``metric_write`` pulses is cleared on every accepted
scan command and on abort. A 24-bit timer starts at 1 on the first pulse and
counts every cycle up to the 1,025th pulse, saturating at 2\ :sup:`24` - 1. On
the 1,025th pulse its value is the number of cycles from the first pulse, and
``scan_cycles`` keeps the largest such value. ``scan_cycles`` is cleared by a
change of ``clear_toggle`` and held at 0 while the register domain is in
reset.

Register crossing
~~~~~~~~~~~~~~~~~

``axil_clk`` is ``clk`` divided by two with aligned rising edges, so every
path between the domains is an ordinary timed path of one ``clk`` period and
no synchronizer is used. The signals that cross are:

=====================  ==========  ================================================
Signal                 From        Kind
=====================  ==========  ================================================
core_rst_n             clk         synchronized reset, level
axil_rst_n             axil_clk    synchronized reset, level
ctrl_*                 axil_clk    level, copied by the core at window start
clear_toggle           axil_clk    toggle, one change per COMMAND write
skip_toggle            axil_clk    toggle, one change per COMMAND write
busy, slot, channel,   clk         level, read as STATUS
pass
done_events            clk         count, WINDOWS_DONE
abandon_events         clk         count, WINDOWS_ABANDONED
sent_events            clk         count, MESSAGES_SENT (``frame_sent``)
failure_events         clk         count, CRC_FAILURES (``frame_done`` without ``frame_ok``)
repeat_events          clk         count, REPEATS (``frame_ok`` without ``frame_new``)
candidates_total       clk         count, CANDIDATES (``candidate_count`` of each pick)
scan_cycles            clk         level, read as SCAN_CYCLES
=====================  ==========  ================================================

Each event count is kept modulo 4 and ``candidates_total`` modulo 256. On
every ``axil_clk`` edge golconda_regs adds to each counter the difference,
modulo the same figure, between the count and its copy from the edge before.
``axil_clk`` sees every second ``clk`` edge, and a count grows by at most 1 on
a ``clk`` edge, so at most two events of one kind fall between two
``axil_clk`` edges and every one of them is counted. Two windows can end that
close together: a SKIP_WINDOW taken in the settling cycle of a window that
the deadline has just opened follows the deadline's abandon by one edge.
A pick adds at most 127 to ``candidates_total``, so two stay below 256.

Each receiver keeps a copy of every toggle and count that has no reset and
samples it on every edge of its own clock, so a reset of either domain never
leaves the copy and the source apart. A difference counts only while the
sending domain runs, seen through its reset level. A reset returns the sending
toggles and counts to 0 on the first reset edge, and the receiver's copy
follows on its next edge, while the reset level is still low. This holds
when ``rst_n`` is low for at least four ``clk`` cycles and ``axil_rst_n`` for
at least two ``axil_clk`` cycles.

golconda_regs refuses a COMMAND write with SLVERR when ``core_rst_n`` is low
on the edge that performs it. The counters are cleared by CLEAR_COUNTERS on
that edge and by the register reset, and a clear wins over an event on the
same edge. The counters run on a gated copy of ``axil_clk``, which passes an
edge only when an event, a clear or the register reset is present.

golconda_regs has the AXI4-Lite ports of the top without the PROT inputs, and
these others:

==================  ===  =====  =================================================
Port                Dir  Width  Function
==================  ===  =====  =================================================
axil_clk            in   1      register clock
axil_rst_n          in   1      synchronized register reset
core_rst_n          in   1      synchronized core reset, as a level
test_enable         in   1      opens the counters' clock gate (``scan_en``)
ctrl_enable         out  1      CTRL.ENABLE
ctrl_max_passes     out  3      CTRL.MAX_PASSES as written
ctrl_threshold      out  8      THRESHOLD
ctrl_metric_shift   out  5      METRIC_SHIFT
clear_toggle        out  1      changes on every CLEAR_COUNTERS
skip_toggle         out  1      changes on every SKIP_WINDOW
busy                in   1      STATUS.BUSY
slot                in   2      STATUS.SLOT
channel             in   1      STATUS.CHANNEL
pass                in   3      STATUS.PASS
done_events ...     in   2      the five event counts of the sequencer
candidates_total    in   8      the sequencer's sum of candidate counts
scan_cycles         in   24     SCAN_CYCLES
==================  ===  =====  =================================================

The write address and data are held in their own registers until both are
present, and the write is performed on the next edge. Every AXI output is a
register. Read data is selected from ``s_axil_araddr`` and captured on the
edge that takes the address.

Clocking and resets
~~~~~~~~~~~~~~~~~~~

Each reset pin goes through its own golconda_reset_sync: u_core_reset_sync on
``clk`` and u_axil_reset_sync on ``axil_clk``. Both flip-flops sample the pin
on assertion and release alike, and ``test_mode`` bypasses them so that the
resets come straight from the pins in scan shift. Every register of a domain
with a reset is reset synchronously from its synchronized reset. The data
registers of the slot buffer and of the register file need no reset.

``scan_en`` drives the ``test_enable`` input of every unit, which opens every
clock gate in shift mode. In the RTL, ``scan_out`` is tied low and ``scan_in``
is not read, because the chains are stitched after synthesis.

The top level holds no logic of its own beyond the bank's command
multiplexer (offset 0 and count 2,048 for a scan, the fit's values for a
rescore, ``cmd_rescore`` equal to ``bank_to_fit``) and the ring index of a
burst for the framer, ``1,024·slot + par_offset`` modulo 4,096. The Viterbi
detector is instantiated inside the demodulator (u_demod.u_viterbi), and the
FFT and bin search inside the correlator (u_correlator.u_fft,
u_correlator.u_bin_max).

Verification
~~~~~~~~~~~~

``tests/units/control/run.sh`` runs four tests and prints a PASS or FAIL line
for each:

============  ===================================================================
Test          Checks
============  ===================================================================
slot_buffer   every output of the RTL, cycle by cycle, against the cycle model in
              ``model/golconda/slot_buffer.py`` on random traffic with the writer at
              up to one sample per cycle, regenerator writes, and a reset in mid-traffic
sequencer     window readiness after 3,072 samples, pass ends by nothing new and by
              MAX_PASSES, the deadline, SKIP_WINDOW, CLEAR_COUNTERS, counters,
              SCAN_CYCLES, the register map and errors, each reset alone, a
              SKIP_WINDOW in the settling cycle after a deadline (two abandons),
              and ``frame_sent`` alone after an abort (counted as sent)
regs_reset    events counted in all six counters, two events of a kind on
              consecutive ``clk`` edges, counts that wrap modulo 4 and 256, no
              count in a core reset, then a register reset alone with the core
              idle, after which every counter must read 0
top_smoke     the whole top with every unit on the noise and two_windows cases, with
              settings from the case header and each window waited for, against the
              messages and counters of the model chain
============  ===================================================================

The whole-block model ``model/golconda/top.py`` runs the unit models in the
sequencer's order and is the reference for the top-level testbench.
