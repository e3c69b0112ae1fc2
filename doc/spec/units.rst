Units and their interfaces
--------------------------

Every unit runs on ``clk`` and takes the core's synchronized reset ``rst_n``
(active low, synchronous: every register of the core is reset on a clock edge
while it is low). ``test_enable`` is the scan enable, which opens every clock
gate in shift mode. ``abort`` is a one-cycle pulse from the sequencer. On it,
every processing unit returns to idle on the next edge, drops its outstanding
requests and ignores read data still in flight. Only golconda_regs runs on
``axil_clk``.

Handshakes are valid and ready: a transfer happens on an edge where both are
high, and valid, once raised, holds its data until the transfer. A "pulse" is
high for exactly one cycle. Widths come from golconda_pkg.

=====================  ===========================================================
Module                 Job
=====================  ===========================================================
golconda_abd           top: port registers, unit instances, command muxes, clock gates
golconda_slot_buffer   sample packing, the four slot macros, arbitration
golconda_correlator    reference, complex partial sums, scan and rescore commands
golconda_fft           32-point radix-2 DIF FFT, FFT_BRANCHES butterflies
golconda_bin_max       power, best bin, metric, window sum, both metric stores
golconda_peak_picker   threshold, local maxima, candidate table (64x64 macro)
golconda_fit           candidate order, rescoring, timing, frequency and phase (CORDIC)
golconda_demod         derotation and branch inputs
golconda_viterbi       16-state ACS, 16 x 64 register-exchange survivors
golconda_framer        NRZI, destuffing, flags, CRC-16, sent list, message assembly
golconda_regen         remodulation, least-squares gain, read-modify-write subtraction
golconda_sequencer     windows, passes, channel order, deadline, core side of the registers
golconda_msg_out       message FIFO and AXI4-Stream master
golconda_regs          AXI4-Lite slave, control, status and counters
=====================  ===========================================================

Slot buffer
~~~~~~~~~~~

The slot buffer registers the sample port, packs four samples of each channel
into a word and writes the word to the ring on the edge after its fourth sample
is taken. ``write_index`` is the ring index of the next sample to be taken, and
is the same for both channels.

It has three client ports, named ``cor_`` (correlator), ``dem_`` (demodulator)
and ``rgn_`` (regenerator). A client raises ``X_req`` with ``X_channel`` and
``X_word`` (and, on the regenerator's port, ``rgn_write`` and ``rgn_wdata``).
The request is accepted on an edge where ``X_ready`` is high. ``X_ready``
depends only on the slot buffer's state and on the request's channel and word,
never combinationally on ``X_req`` of the same port. The sample writer always
wins its macro, then the regenerator, the demodulator and the correlator in
that order. A read accepted on edge E returns ``X_rdata`` with ``X_rvalid``
high in the cycle after edge E + SLOT_READ_LATENCY (3), in the order accepted.
A write accepted on edge E is seen by every read accepted after E.

.. code-block:: systemverilog

   module golconda_slot_buffer (
     input  logic clk, rst_n, test_enable,
     input  logic smp_valid,
     input  logic [7:0] smp_ch0_i, smp_ch0_q, smp_ch1_i, smp_ch1_q,
     output logic [11:0] write_index,
     output logic write_strobe,                       // pulse per sample taken
     input  logic cor_req, cor_channel, input logic [9:0] cor_word,
     output logic cor_ready, cor_rvalid, output logic [63:0] cor_rdata,
     input  logic dem_req, dem_channel, input logic [9:0] dem_word,
     output logic dem_ready, dem_rvalid, output logic [63:0] dem_rdata,
     input  logic rgn_req, rgn_channel, rgn_write, input logic [9:0] rgn_word,
     input  logic [63:0] rgn_wdata,
     output logic rgn_ready, rgn_rvalid, output logic [63:0] rgn_rdata);

Correlator bank (correlator, FFT, bin search)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank takes commands on ``cmd_``. A scan command scores ``cmd_count``
offsets from ``cmd_offset`` on, writes their metric entries to the channel's
metric store, pulses ``metric_write`` for each and ``scan_done`` after the last,
and then holds ``window_sum`` (the sum of the metrics written by that command)
until the next scan command. A rescore command (``cmd_rescore`` high) scores its
offsets in bins ``cmd_bin`` - 1, ``cmd_bin`` and ``cmd_bin`` + 1 (modulo 32) and
returns, for each offset in order, three ``res_`` results in that bin order with
the full-precision FFT output and its power, without touching the metric store.
``metric_shift`` is the metric scale from the registers. The peak picker reads
the metric stores through ``mr_``, with the slot buffer's request rules and a
latency of METRIC_READ_LATENCY (3).

.. code-block:: systemverilog

   module golconda_correlator (          // with golconda_fft and golconda_bin_max inside the bank
     input  logic clk, rst_n, test_enable, abort,
     input  logic cmd_valid, output logic cmd_ready,
     input  logic cmd_channel, input logic [1:0] cmd_slot,
     input  logic [10:0] cmd_offset, input logic [11:0] cmd_count,
     input  logic cmd_rescore, input logic [4:0] cmd_bin,
     // cor_ port of the slot buffer
     ...);

   // outputs of the bank, from golconda_bin_max
     input  logic [4:0] metric_shift,
     output logic metric_write, scan_done, output logic [21:0] window_sum,
     output logic res_valid, output logic [10:0] res_offset, output logic [4:0] res_bin,
     output logic signed [15:0] res_i, res_q, output logic [31:0] res_power,
     input  logic mr_req, mr_channel, input logic [8:0] mr_addr,
     output logic mr_ready, mr_rvalid, output logic [63:0] mr_rdata,
     output logic busy

Peak picker
~~~~~~~~~~~

``start`` (a pulse, with ``channel``, ``window_sum`` and ``threshold``) clears
the candidate table and scans the channel's metric store, then pulses ``done``
with ``candidate_count``. ``cand_req`` (a pulse) asks for the strongest
candidate not yet taken. The answer is a ``cand_valid`` pulse, with
``cand_found`` low when none is left, otherwise with the candidate, which is
then marked taken.

.. code-block:: systemverilog

   module golconda_peak_picker (
     input  logic clk, rst_n, test_enable, abort,
     input  logic start, channel, input logic [21:0] window_sum, input logic [7:0] threshold,
     output logic done, output logic [6:0] candidate_count,
     output logic mr_req, mr_channel, output logic [8:0] mr_addr,
     input  logic mr_ready, mr_rvalid, input logic [63:0] mr_rdata,
     input  logic cand_req,
     output logic cand_valid, cand_found,
     output logic [10:0] cand_offset, output logic [4:0] cand_bin, output logic [10:0] cand_metric);

Fit, demodulator and Viterbi detector
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``start`` (a pulse, with ``channel`` and ``slot``, the window's first slot)
makes the fit ask the peak picker for the next candidate. With none left it
pulses ``empty``. Otherwise it drives rescore commands on ``fcmd_`` (the top
gives the bank's command port to the fit during the decode step), refines the
candidate, and pulses ``par_valid`` with the burst parameters, which stay
stable until the next ``start``. ``par_offset`` is the window offset of the
first training sample and ``par_frac`` a further delay in quarter samples.
``par_freq`` is the carrier's phase step per sample and ``par_phase`` its phase
at the first training sample, both in units of 2\ :sup:`-16` turn. The
demodulator starts on ``par_valid``, reads the burst through the slot buffer's
``dem_`` port, and the Viterbi detector puts out exactly BURST_LEVELS (256)
decided channel levels from the first training bit on, each a pulse on
``lvl_valid``, the last with ``lvl_last``.

.. code-block:: systemverilog

   module golconda_fit (
     input  logic clk, rst_n, test_enable, abort,
     input  logic start, channel, input logic [1:0] slot,
     output logic cand_req, input logic cand_valid, cand_found,
     input  logic [10:0] cand_offset, input logic [4:0] cand_bin, input logic [10:0] cand_metric,
     output logic fcmd_valid, input logic fcmd_ready,
     output logic [10:0] fcmd_offset, output logic [11:0] fcmd_count, output logic [4:0] fcmd_bin,
     input  logic res_valid, input logic [10:0] res_offset, input logic [4:0] res_bin,
     input  logic signed [15:0] res_i, res_q, input logic [31:0] res_power,
     output logic empty,
     output logic par_valid, output logic [10:0] par_offset, output logic [1:0] par_frac,
     output logic signed [15:0] par_freq, output logic [15:0] par_phase,
     output logic [10:0] par_metric);

   module golconda_demod (                // drives golconda_viterbi
     input  logic clk, rst_n, test_enable, abort,
     input  logic start, channel, input logic [1:0] slot,
     input  logic [10:0] par_offset, input logic [1:0] par_frac,
     input  logic signed [15:0] par_freq, input logic [15:0] par_phase,
     // dem_ port of the slot buffer
     ...);

   // outputs of the detector, from golconda_viterbi
     output logic lvl_valid, lvl_value, lvl_last

Framer, regenerator and message output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The framer takes ``start`` (the fit's ``par_valid``) with the burst's channel,
pass, ring index of the first training sample, metric and frequency, then the
256 levels. It searches the start flag where the reference puts it, NRZI
decodes and destuffs up to the end flag and checks the CRC. It pulses
``frame_done`` with ``frame_ok`` (CRC passed) and ``frame_new`` (passed and
not a repeat). A new frame is first assembled as a message on ``msg_``, which
starts only when ``msg_free`` covers the whole message. ``frame_done`` comes
after the walk has passed all 256 levels and the last word is accepted, and
``frame_sent`` with it, also for a message finished after an abort. The sent list is kept as described under the
framer. ``window_start`` (a pulse from the sequencer) ages the sent list by one
window. ``frame_levels`` and ``frame_length`` (levels up to the end of the end
flag) stay stable from ``frame_done`` until the next ``start``.

The regenerator takes ``start`` (a pulse after ``frame_done`` with
``frame_ok``), with the burst parameters and ``frame_levels``, remodulates the
burst, fits its complex gain against the stored samples, subtracts it in place
through the slot buffer's ``rgn_`` port, and pulses ``done``.

.. code-block:: systemverilog

   module golconda_framer (
     input  logic clk, rst_n, test_enable, abort,
     input  logic start, channel, input logic [2:0] pass, input logic [11:0] ring_start,
     input  logic [10:0] metric, input logic signed [15:0] freq,
     input  logic window_start,
     input  logic lvl_valid, lvl_value, lvl_last,
     output logic frame_done, frame_ok, frame_new, frame_sent,
     output logic [255:0] frame_levels, output logic [8:0] frame_length,
     output logic msg_valid, input logic msg_ready, output logic [31:0] msg_data, output logic msg_last,
     input  logic [5:0] msg_free);

   module golconda_regen (
     input  logic clk, rst_n, test_enable, abort,
     input  logic start, channel, input logic [1:0] slot,
     input  logic [10:0] par_offset, input logic [1:0] par_frac,
     input  logic signed [15:0] par_freq, input logic [15:0] par_phase,
     input  logic [255:0] frame_levels, input logic [8:0] frame_length,
     // rgn_ port of the slot buffer
     output logic done);

   module golconda_msg_out (
     input  logic clk, rst_n, test_enable,
     input  logic msg_valid, output logic msg_ready, input logic [31:0] msg_data, input logic msg_last,
     output logic [5:0] msg_free,
     output logic [31:0] m_axis_tdata, output logic m_axis_tvalid, m_axis_tlast,
     input  logic m_axis_tready);

Sequencer and registers
~~~~~~~~~~~~~~~~~~~~~~~

The sequencer follows ``write_index``, runs the steps of each pass in order
with the units above, drives ``abort`` and ``window_start``, gives the bank's
command port to itself (scan) or to the fit (decode), and holds the core side of
the register crossing. golconda_regs holds the AXI4-Lite slave and the register
file on ``axil_clk``. Both are specified under Control.
