Golconda-ABD interface
======================

Golconda-ABD has three interfaces on its south edge: a sample port from the
channelizer, a message stream to the payload processor and an AXI4-Lite
register port. The first two run on ``clk`` (117.5 MHz, or 130 MHz in the
130 MHz grade), the register port on ``axil_clk`` at half that rate. The
ports and registers behave cycle for cycle alike in both grades. This
document gives what you see at the ports and in the registers. How the block works inside is in the specification.

Ports
-----

===================  ====  =====  ========  ==================================================
Port                 Dir   Width  Clock     Function
===================  ====  =====  ========  ==================================================
clk                  in    1                core clock, 8.51 ns (7.69 ns at 130 MHz)
rst_n                in    1                core reset, active low
test_mode            in    1                bypasses both reset synchronizers
scan_en              in    1                scan shift enable, opens every clock gate
scan_in              in    8                scan chain inputs
scan_out             out   8                scan chain outputs
smp_valid            in    1      clk       a sample of both channels is present
smp_ch0_i            in    8      clk       channel 0 in-phase, signed
smp_ch0_q            in    8      clk       channel 0 quadrature, signed
smp_ch1_i            in    8      clk       channel 1 in-phase, signed
smp_ch1_q            in    8      clk       channel 1 quadrature, signed
m_axis_tdata         out   32     clk       message word
m_axis_tvalid        out   1      clk       word valid
m_axis_tlast         out   1      clk       last word of a message
m_axis_tready        in    1      clk       receiver takes the word
axil_clk             in    1                register clock, 17.02 ns (15.38 ns at 130 MHz)
axil_rst_n           in    1                register reset, active low
s_axil_awaddr        in    12     axil_clk  write address
s_axil_awprot        in    3      axil_clk  ignored
s_axil_awvalid       in    1      axil_clk
s_axil_awready       out   1      axil_clk
s_axil_wdata         in    32     axil_clk  write data
s_axil_wstrb         in    4      axil_clk  only bit 0 is used
s_axil_wvalid        in    1      axil_clk
s_axil_wready        out   1      axil_clk
s_axil_bresp         out   2      axil_clk  OKAY (0) or SLVERR (2)
s_axil_bvalid        out   1      axil_clk
s_axil_bready        in    1      axil_clk
s_axil_araddr        in    12     axil_clk  read address
s_axil_arprot        in    3      axil_clk  ignored
s_axil_arvalid       in    1      axil_clk
s_axil_arready       out   1      axil_clk
s_axil_rdata         out   32     axil_clk  read data
s_axil_rresp         out   2      axil_clk  OKAY (0) or SLVERR (2)
s_axil_rvalid        out   1      axil_clk
s_axil_rready        in    1      axil_clk
===================  ====  =====  ========  ==================================================

The scan chains are stitched after synthesis. In the RTL, ``scan_out`` is tied
low and ``scan_in`` is not read.

Clocks and resets
-----------------

``axil_clk`` is ``clk`` divided by two at the chip's clock generator, with its
rising edges on every second rising edge of ``clk``. The two clocks form one
synchronous pair, and signals pass between them without synchronizers. You
must deliver both clock pins balanced as the integration notes require.

Each domain has its own reset. Its pin passes through two flip-flops clocked by
the domain's own clock, which sample assertion and release alike, so the pin
may change at any time. Counting the edges of the domain's clock that sample
the pin, the domain is in reset from the third edge that samples the pin low
up to and including the second edge that samples it high. On the third edge that
samples it high, the domain runs. Hold ``rst_n`` low for at least four ``clk``
cycles and ``axil_rst_n`` for at least two ``axil_clk`` cycles. With
``test_mode`` high the synchronizers are bypassed and both resets act directly
from their pins.

Because every ``axil_clk`` edge is also a ``clk`` edge, an ``axil_clk`` edge
sees the core in reset exactly when the core is in reset on that ``clk`` edge.
This is the state that STATUS.CORE_IN_RESET reads.

No port accepts a transfer while the logic behind it is in reset:

* On a ``clk`` edge in core reset, no sample is taken, and ``m_axis_tvalid`` is
  low from the first such edge on.
* On an ``axil_clk`` edge in register reset, ``s_axil_awready``,
  ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and
  ``s_axil_rvalid`` are low. The ready outputs rise on the first edge on which
  the domain runs, so the first transfer of each channel can take place on the
  edge after it. A request that you present earlier simply waits.

Sample port
-----------

A sample is taken on every ``clk`` edge on which ``smp_valid`` is high and the
core runs. Both channels are taken together, up to one sample per cycle, with
any gaps. There is no ready signal, and the block never refuses a sample.

Samples are numbered by their 12-bit ring index, which starts at 0 after a core
reset and counts every sample taken, modulo 4,096. Slot x holds ring indices
1,024·x to 1,024·x + 1,023, so the ring has four slots. The ring index of the
next sample to be taken is called the write index below. The writer enters
slot x when it takes sample 1,024·x - 1 (modulo 4,096), that is, when the write
index becomes 1,024·x.

Windows and passes
------------------

A window is two consecutive slots, s and s+1 (modulo 4). When the writer
enters slot x, the window starting at slot x+1 becomes ready, provided that the
writer has entered a slot at least three times since the core reset. The first
window after a reset is therefore slots 0 and 1, ready when the writer enters
slot 3 after 3,072 samples. After that, one window becomes ready every 1,024
samples.

When a window becomes ready, the core copies CTRL, THRESHOLD and METRIC_SHIFT.
If the copied ENABLE is 0, the window is not processed and is counted nowhere.
Otherwise the window is processed with the copied settings, and STATUS.BUSY is
high until it ends. Channel 0 is processed first and then channel 1. Each
channel gets passes 1, 2 and so on, up to MAX_PASSES. A pass scores the window,
picks candidates and tries to decode every candidate, strongest first. A burst
that passes its CRC and is not a repeat is sent as a message, and every burst
that passes its CRC is subtracted from the stored samples before the next
candidate. A channel ends after a pass that sent no message, or after pass
MAX_PASSES. The window ends after channel 1 and counts in WINDOWS_DONE.

A burst counts as a repeat when its start flag lies within two samples of a
burst sent from the same window or from the window before it, which shares a
slot with it. Windows that are ready but not processed still age this list.

Deadline
~~~~~~~~

A window that starts at slot s must end before the writer enters slot s again,
which is one slot of samples after the window became ready. When the writer
enters slot s and the window is still open, the window is abandoned: it counts
in WINDOWS_ABANDONED, every unit stops, no further message is started from it,
and the window that has just become ready takes its place. No access to the
slot memory from the abandoned window is accepted later than the third
``clk`` edge after the edge that took the last sample of slot s-1, which is at
least two edges before the first word of slot s is written. Messages already
in the output buffer are still sent.

Note that the deadline counts samples, not cycles. At one sample per cycle a
window has 1,024 cycles, far too few for a full window, so such a stream
abandons every window. At the channelizer's real rate a window has about 3.13
million cycles at 117.5 MHz and 3.47 million at 130 MHz.

A write of COMMAND.SKIP_WINDOW abandons the open window in the same way and
counts it in WINDOWS_ABANDONED. The core then waits for the next ready window.
When no window is open, SKIP_WINDOW has no effect.

Message stream
--------------

Each decoded burst is sent as one message in the format given in the
specification under Number formats, Message: two header words and up to eight
payload words, with ``m_axis_tlast`` on the last word. The stream follows
AXI4-Stream rules. ``m_axis_tvalid``, once high, stays high with
``m_axis_tdata`` and ``m_axis_tlast`` unchanged until a word is taken on an
edge with ``m_axis_tready`` high. There is no TKEEP, TSTRB or TUSER.

Messages leave in the order they are decoded: window by window, channel 0
before channel 1, pass by pass, and within a pass in the order the candidates
are taken. A message is written to the output buffer whole or not at all, so a
stall, an abandoned window and a SKIP_WINDOW always fall between messages. You
may hold ``m_axis_tready`` low for as long as you like. When the buffer has no
room for the next message, decoding waits, and a window that reaches its
deadline meanwhile is abandoned and counted. MESSAGES_SENT counts every
message that is complete in the buffer, also one that was finished after its
window was abandoned. The count rises up to 196 cycles of ``clk`` after the
message's last word was written to the buffer, since the framer walks all 256
of the burst's levels first. The shorter the payload, the longer the wait: a
message of 1 to 4 payload bytes takes the longest, one of 25 bytes or an
empty one at most 5 cycles. A core reset before the count rises drops it,
also for a message that has already left the stream.

A core reset empties the buffer and drops ``m_axis_tvalid``, even inside a
message, so the stream receiver must be reset together with ``rst_n``.

Register port
-------------

The register port is an AXI4-Lite slave with 32-bit data and 12-bit byte
addresses. Address bits [1:0] and the PROT inputs are ignored. It handles one
write and one read at a time, and the two are independent.

Write timing
~~~~~~~~~~~~

``s_axil_awready`` and ``s_axil_wready`` are high while no write is in
progress. The address and the data are each taken on their own handshake, in
either order or on the same edge, and the ready of a channel drops on the edge
that takes it. The write is performed on the edge after the later of the two
handshakes, and ``s_axil_bvalid`` rises on that same edge with the response. Both
ready signals rise again on the edge that completes the response handshake.
A write whose address and data are both taken on edge E is therefore performed
on edge E+1 and answered from then on, and the next write can be taken on the
edge after the response.

Only byte lane 0 of WDATA is used, because every writable field lies in bits
[7:0]. A write with WSTRB[0] low changes nothing and answers OKAY.

Read timing
~~~~~~~~~~~

``s_axil_arready`` is high while no read is in progress. On the edge that takes
the address, RDATA and RRESP are captured and ``s_axil_rvalid`` rises, and they
hold until the response handshake, on which ``s_axil_arready`` rises again.
RDATA holds the value the register had before that edge.

Requests that meet
~~~~~~~~~~~~~~~~~~

* A read taken on the edge that performs a write to the same register returns
  the value before the write. A read taken on a later edge returns the new
  value.
* A read taken on the edge of a counter event returns the count before the
  event.
* When a counter event and CLEAR_COUNTERS fall on the same edge, the clear
  wins and the event is not counted.
* A write performed on the edge on which the core copies the settings for a
  new window does not reach that window. A write performed on an earlier edge
  does.

Errors
~~~~~~

A read or write of an address not in the register map answers SLVERR. A read
then returns 0. A write to a read-only register answers SLVERR and changes
nothing. A write to COMMAND answers SLVERR and changes nothing when it is
performed on an ``axil_clk`` edge that sees the core in reset. These answers
do not depend on WSTRB. Every other access answers OKAY.

Register map
------------

==========  ==================  ====  ===========  ===================================================
Address     Name                Type  Reset        Contents
==========  ==================  ====  ===========  ===================================================
0x000       ID                  RO    0x474C4344   block identifier
0x004       CTRL                RW    0x00000050   [0] ENABLE, [6:4] MAX_PASSES
0x008       THRESHOLD           RW    0x00000050   [7:0] peak threshold
0x00C       METRIC_SHIFT        RW    0x0000000A   [4:0] metric shift
0x010       COMMAND             WO    0x00000000   [0] CLEAR_COUNTERS, [1] SKIP_WINDOW
0x014       STATUS              RO    0x00000000   [0] CORE_IN_RESET, [1] BUSY, [3:2] SLOT, [4] CHANNEL, [7:5] PASS
0x020       WINDOWS_DONE        RO    0x00000000   windows processed to the end
0x024       WINDOWS_ABANDONED   RO    0x00000000   windows abandoned at the deadline or by SKIP_WINDOW
0x028       MESSAGES_SENT       RO    0x00000000   messages placed in the output buffer
0x02C       CRC_FAILURES        RO    0x00000000   decoded candidates whose CRC or frame check failed
0x030       REPEATS             RO    0x00000000   bursts that passed the CRC but matched the sent list
0x034       CANDIDATES          RO    0x00000000   candidates placed in the table, summed over passes
0x038       SCAN_CYCLES         RO    0x00000000   slowest scan, see below
==========  ==================  ====  ===========  ===================================================

Bits not listed read as 0 and ignore writes. STATUS reads its CORE_IN_RESET
bit as 1 while the core is in reset, so its value after a reset of both domains
depends on which ends first.

Control fields
~~~~~~~~~~~~~~

=============  =======  ===========================================================
Field          Reset    Meaning
=============  =======  ===========================================================
ENABLE         0        windows that become ready are processed only while it is 1
MAX_PASSES     5        passes per channel, 1 to 5. The values 0, 6 and 7 give 5 and read back as written
THRESHOLD      0x50     peak threshold in units of 1/16 of the window's mean metric (0x50 is 5.0)
METRIC_SHIFT   10       right shift from power to metric before saturation to 11 bits
=============  =======  ===========================================================

The core copies these fields when a window becomes ready and keeps its copy
until the window ends. A change therefore takes effect at the next window.

Choose METRIC_SHIFT for the strongest burst that you expect. A strong burst
saturates the metric at 2,047, which cannot reach THRESHOLD times a window mean
that the bursts' own data raise, and a pass that finds nothing ends the
channel, so every burst of that channel in the window is lost.

The whole-block model gives the figures below for THRESHOLD 0x50 and clean
bursts at 30 dB SNR (the runs of ``runs/runs.rst``, ``runs/metric_range.rst``).
A burst that lies wholly within the window's 2,048 scored offsets raises the
window mean the most. A burst that starts in a window's first slot lies so,
and in the first window after a restart no window before holds it, so the
figures are taken from such windows. They are counts of the windows run, not
bounds.

Lone bursts with their carrier more than 0.05 bin from a bin edge (the edge
between two bins lies at a half-integer bin offset):

* At METRIC_SHIFT 10, with carriers spread evenly over +-15.5 bins, none was
  lost in 10,000 windows at each of 5, 20, 40, 60, 80, 84 and 86 LSB. At
  88 LSB 2 were lost and at 90 LSB 31 (run 192), as the peak saturates. At
  120 LSB, on an edge or 0.05 bin from it, the burst was lost in 392 to 400
  windows of 400 at each carrier run from -15.5 to +12.5 bins, and in 284, 79
  and 5 at +13.5, +14.5 and +15.45 bins (run 191).
* At METRIC_SHIFT 12 none was lost in 5,000 windows at each of 5, 20, 60,
  100 and 127 LSB (run 195).

Lone bursts with their carrier on or near a bin edge at -12.5 bins or below
can be lost at any amplitude, at both settings. On such an edge the burst's
peak is split between two bins, and the window mean that its own data raise
is higher there than toward the positive end of the span: at -15.5 bins,
60 LSB and METRIC_SHIFT 10 the threshold averaged 563 against a peak of 578,
and at +15.45 bins 458 against 659 (run 191). Windows of 400 that lost the
burst, with the carrier on the edge (run 191):

=========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Carrier    METRIC_SHIFT 10                    METRIC_SHIFT 12
---------  ---------------------------------  ---------------------------------
bins       20     40     60     90     120    20     40     60     90     120
=========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
-15.5      245    282    290    308    393    100    249    278    298    304
-14.5      95     116    136    143    399    50     97     124    140    134
-13.5      24     32     25     24     400    3      21     24     23     35
-12.5      2      3      4      2      400    1      3      2      2      9
-11.5      0      1      0      0      400    0      1      0      0      1
=========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The columns give the amplitude in LSB. At METRIC_SHIFT 10 and 120 LSB the
burst is lost at nearly every carrier as its peak saturates (above). The other
edges run, at -10.5, -5.5, -0.5, +0.5, +5.5, +10.5, +12.5, +13.5 and
+14.5 bins, lost at most 1 window of 400 from 20 to 90 LSB at METRIC_SHIFT 10
and none from 20 to 120 LSB at 12, and a carrier 0.05 bin above each edge from
-15.5 to -12.5 bins lost at most 1 (run 191). The loss falls off within about
0.03 bin of the edge: at METRIC_SHIFT 10 and 60 LSB the burst was lost in 290,
171, 68, 21 and 3 windows of 400 at -15.50, -15.49, -15.48, -15.47 and
-15.46 bins, and in 175 at -14.505 bins, 12 at -14.53 and 1 at -14.47
(run 193).

With carriers spread evenly over the span, the edges at -12.5 bins and below
lost 1 to 14 lone bursts in 10,000 at each amplitude from 5 to 90 LSB at
METRIC_SHIFT 10 (run 192), and 0 to 3 in 5,000 from 20 to 127 LSB at 12
(run 195). At 5 LSB and METRIC_SHIFT 12 the peak metric averages 2, and 5
bursts in 5,000 were lost with a carrier within 0.03 bin of -15.5 or
+15.5 bins.

THRESHOLD 0x40 kept every one of these bursts: no window of 400 lost it at
-15.5, -14.5, -13.5, -12.5 or +0.5 bins, at 20, 60 or 90 LSB, at either
setting (run 196). It passes more candidates, each of which costs detector
time (specification, Cycle budget): at +0.5 bins and 60 LSB, 28 a window
against 20 at 0x50 at METRIC_SHIFT 10, and 19 against 13 at 12. Windows of
noise alone were not run at 0x40.

Two bursts in one window:

* At METRIC_SHIFT 10 two bursts in one window are not always both found. With
  both wholly within the scored offsets, both were found in 35 to 40 windows
  of 40 at each amplitude up to 65 LSB, in 16 at 70 LSB and in none from
  85 LSB (run 168).
* At METRIC_SHIFT 12 two bursts in one window were both found in 33 to 40
  windows of 40 at each amplitude from 5 LSB (runs 167, 168).

A pair is mostly lost whole, and mostly where one carrier lies near the edge
between two bins, which lowers that burst's peak while both bursts raise the
window mean. Of the pairs lost from 5 to 65 LSB in run 168, 37 of 38 at
METRIC_SHIFT 10 and all 24 at 12 lost both bursts, and 36 and 23 of them had
a carrier within 0.15 bin of an edge.

Commands
~~~~~~~~

COMMAND bits are strobes. A 1 acts once and a 0 does nothing. Reads of COMMAND
return 0 with OKAY.

==================  ===========================================================
Bit                 Action
==================  ===========================================================
[0] CLEAR_COUNTERS  sets the counters from 0x020 to 0x038 to 0, on the edge that performs the write
[1] SKIP_WINDOW     abandons the open window, counted in WINDOWS_ABANDONED
==================  ===========================================================

The core takes a COMMAND write on the ``clk`` edge after the edge that performs
it. SCAN_CYCLES, which is kept in the core, reads 0 from the next ``axil_clk``
edge on.

Status and counters
~~~~~~~~~~~~~~~~~~~

STATUS.BUSY is high while a window is open. SLOT is the window's first slot,
CHANNEL the channel being processed and PASS the pass (1 to 5). All three read
0 while BUSY is 0.

The counters are 32 bits wide and wrap from 0xFFFFFFFF to 0. They are kept on
``axil_clk``, so a core reset leaves them unchanged, and events of the core are
not counted while either domain is in reset. CANDIDATES adds the number of
candidates that each pick step places in the table (0 to 64).

SCAN_CYCLES is the largest number of ``clk`` cycles that a scan since the last
clear has taken from its first metric write to its 1,025th (1,024 intervals),
so SCAN_CYCLES/1024 is its mean interval per offset. A scan abandoned before
its 1,025th metric write is not measured. The value saturates at 0xFFFFFF. It
is cleared by CLEAR_COUNTERS and by a reset of either domain.

Reset of one domain alone
-------------------------

A core reset alone (``rst_n`` low, ``axil_rst_n`` high):

* The open window ends without being counted. The ring restarts empty, so the
  next window is ready 3,072 samples after the reset ends. The sent list is
  emptied.
* The message stream is cut, and a message whose MESSAGES_SENT count has not
  yet risen is not counted, as described above.
* The register port keeps working. CTRL, THRESHOLD, METRIC_SHIFT and the
  counters from 0x020 to 0x034 keep their values. SCAN_CYCLES reads 0. STATUS
  reads CORE_IN_RESET as 1 and BUSY as 0. A read taken on the first edge of
  the reset may still return BUSY as 1.
* A COMMAND write performed on an edge that sees the core in reset answers
  SLVERR and changes nothing. A COMMAND write performed on the last edge before
  the core reset answers OKAY. Its CLEAR_COUNTERS acts in full, but its
  SKIP_WINDOW may be overtaken by the reset, which then ends the window without
  counting it. A COMMAND write performed on the first edge after the core reset
  ends answers OKAY and acts.

A register reset alone (``axil_rst_n`` low, ``rst_n`` high):

* Every register returns to its reset value and every counter to 0, SCAN_CYCLES
  included. Events of the core during the reset are not counted.
* A transaction in progress is dropped without a response, so the AXI4-Lite
  master must be reset together with ``axil_rst_n``.
* The open window goes on with its copied settings. The next window copies the
  reset values, so with ENABLE at 0 it is not processed.
* Command strobes are never produced by the reset itself.

Memory self-test
----------------

The level ``golconda_abd_mbist`` (release 1.5) adds a memory self-test of the
seven SRAMs, started and read over the register port. Releases 1.2 to 1.4 do
not have it: there the three addresses below answer SLVERR like any address
outside the map. The self-test adds no port. How it works inside is in the
specification (Memory self-test).

==========  ==================  ====  ===========  ===================================================
Address     Name                Type  Reset        Contents
==========  ==================  ====  ===========  ===================================================
0x080       MBIST_COMMAND       WO    0x00000000   [0] START, [1] INJECT
0x084       MBIST_STATUS        RO    0x00000000   [0] BUSY, [1] DONE, [2] FAIL, [14:8] MACRO_FAIL
0x088       MBIST_FAIL          RO    0x00000000   [2:0] MACRO, [3] BACKGROUND, [6:4] ELEMENT, [24:16] ADDRESS
==========  ==================  ====  ===========  ===================================================

Bits not listed read as 0. A read of MBIST_COMMAND returns 0 with OKAY. A write
to MBIST_STATUS or MBIST_FAIL answers SLVERR and changes nothing.

Starting a test
~~~~~~~~~~~~~~~

A write of MBIST_COMMAND with bit 0 set (and WSTRB[0] high) asks for a test.
It is taken, and answers OKAY, only when the edge that performs it sees all of
these:

* CTRL.ENABLE is 0, as written before that edge,
* no window is open (STATUS.BUSY is 0),
* the core is out of reset (STATUS.CORE_IN_RESET is 0),
* no test is running (MBIST_STATUS.BUSY is 0).

Otherwise the write answers SLVERR and changes nothing: no test starts, and
MBIST_STATUS and MBIST_FAIL keep their values. A write with bit 0 clear, or
with WSTRB[0] low, answers OKAY and does nothing.

MBIST_STATUS.BUSY reads 1 from the edge after the one that performs a taken
START, so a second START is refused from then on. The core takes the START on
the ``clk`` edge after the edge that performs it, as it takes COMMAND. On that
edge DONE, FAIL, MACRO_FAIL and MBIST_FAIL return to 0.

A whole test takes 62,776 ``clk`` cycles from the edge on which the core takes
START to the edge on which BUSY falls and DONE rises (0.534 ms at 117.5 MHz).
The figure does not depend on what the memories hold or on what arrives at the
ports.

Checking the checker
~~~~~~~~~~~~~~~~~~~~

With good memories a test can only pass, which shows nothing about the
compares and the result registers. A START written with INJECT (bit 1) set as
well runs the same test, with the same cycle count, but inverts the expected
word of one read in every macro: the first read of element 4 in background 1,
which is the read of the macro's last word. Every macro must then fail there,
and a good block ends with:

=============  ==========================================================
Register       Value after an injected test
=============  ==========================================================
MBIST_STATUS   0x00007F06 (DONE, FAIL, MACRO_FAIL 0x7F)
MBIST_FAIL     0x01FF0048 (macro 0, background 1, element 4, address 511)
=============  ==========================================================

Any other result means that a compare, a fail bit or the result registers are
broken. INJECT alone, without START, does nothing. INJECT changes no data that
is written, so a later test without it passes as before.

Result
~~~~~~

===========  =======================================================================
Field        Meaning
===========  =======================================================================
BUSY         a test has been taken and has not ended
DONE         the last test ran to its end. It stays until the next START or a core reset
FAIL         the last test found at least one failing read. Valid with DONE, and may
             rise while BUSY
MACRO_FAIL   bit m is set when macro m gave a failing read (macro numbers below)
MACRO        macro of the first failing read
BACKGROUND   data background of the first failing read: 0 solid, 1 checkerboard
ELEMENT      March element of the first failing read, 1 to 5
ADDRESS      word address of the first failing read (bits [21:16] for the 64-word table)
===========  =======================================================================

MBIST_FAIL is valid when FAIL is 1 and reads 0 otherwise. A test does not stop
at a failure: every macro is tested, and MACRO_FAIL names each failing one.

======  ==============================================  ======
Macro   SRAM                                            Words
======  ==============================================  ======
0       sample ring, channel 0, even words               512
1       sample ring, channel 0, odd words                512
2       sample ring, channel 1, even words               512
3       sample ring, channel 1, odd words                512
4       metric store, channel 0                          512
5       metric store, channel 1                          512
6       candidate table                                   64
======  ==============================================  ======

The macros are tested in this order, one at a time. Each gets March C- (six
elements, 0 to 5) with the solid background and then with the checkerboard, as
given in the specification. A test reads every word ten times, so it finds a
stuck cell, a cell that cannot make a transition, two addresses that reach the
same word, and a cell whose value a write to another cell changes. It does not
test the functional port's input selection or its bit-mask pins.

During a test
~~~~~~~~~~~~~

* Samples presented on ``smp_valid`` on any edge from the one on which the
  core takes START to the one on which DONE rises are dropped. The ring
  restarts as after a core reset: the first sample taken after the test is ring
  index 0, and the first window is ready 3,072 samples later. Every slot that
  window reads, its look-ahead slot included, was written after the test. The
  sent list is emptied, so no burst of that window counts as a repeat of one
  sent before the test.
* CTRL, THRESHOLD and METRIC_SHIFT can be written as usual. ENABLE written to 1
  during a test takes effect for the first window after it.
* The message stream and the counters are not affected. No window opens, so no
  message or counter event comes from the core.

Resets during a test
~~~~~~~~~~~~~~~~~~~~

* A core reset stops the test at once. MBIST_STATUS and MBIST_FAIL read 0 from
  the first edge that sees the core in reset, and the ring restarts empty as
  after any core reset. A START performed on the last edge before a core reset
  answers OKAY and may be overtaken by it; the test then does not run.
* A register reset does not stop a running test, as it does not stop an open
  window. The test runs to its end, and its result can be read after the
  register reset. A START is never produced by the reset itself.

Memory accesses that meet
-------------------------

These rules are internal, but they decide what you see when traffic is heavy.
Each channel's ring lies in two single-port macros, even and odd words, and
the sample writer, the regenerator, the demodulator and the correlator share
them. On each cycle a macro serves one access, in this order of priority:

1. The sample writer always wins and never waits, because the sample port has
   no ready. It writes each channel's word on the edge after its fourth sample
   is taken, so each macro is busy for the writer on at most one cycle in
   eight.
2. The regenerator's read or write-back.
3. The demodulator's read.
4. The correlator's read.

A lower-priority request waits until its macro is free and is then served in
full. A write and a read of the same word are served in the order in which they
are accepted, so a correlator read that waits behind a regenerator write-back
returns the written data. The steps of a pass run one after another, so in
normal operation only the sample writer meets one other unit.

Test case format
----------------

Test cases for the whole block are text files ``tests/cases/NAME.case``. They
drive both the testbench and the model chain, which gives the expected output.

A case file starts with header lines ``# KEY VALUE``. These keys set the
registers that the testbench writes before the first sample, in decimal or in
hexadecimal with a ``0x`` prefix:

============  ===========================  =======================
Key           Sets                         When absent
============  ===========================  =======================
THRESHOLD     THRESHOLD                    reset value, 0x50
METRIC_SHIFT  METRIC_SHIFT                 reset value, 10
MAX_PASSES    CTRL.MAX_PASSES              reset value, 5
ENABLE        CTRL.ENABLE                  1
============  ===========================  =======================

Other keys (CASE, NOTE, SAMPLES and so on) are free for the case generator and
are ignored by both. After the header, each line holds one sample of both
channels as four decimal integers from -128 to 127, ``i0 q0 i1 q1``, in the
order the samples are taken.

The testbench chooses the gaps between samples. The model assumes that every
window that becomes ready ends before its deadline, so the testbench must space
the samples to allow this, or end the stream. A case of exactly 3,072 samples
gives one window with no deadline.

The model chain is run as::

   PYTHONPATH=model python3 -m golconda.top tests/cases/NAME.case

It prints one line per message, in stream order, as ``MSG`` followed by the
message words in 8-digit lower-case hexadecimal, and then one
``COUNT NAME VALUE`` line (decimal) for each of WINDOWS_DONE,
WINDOWS_ABANDONED, MESSAGES_SENT, CRC_FAILURES, REPEATS and CANDIDATES, as the
registers read after the last window ends. For example::

   MSG 9590152f 1b35ed81 efdd8304 6a0820ac 7369fb4d 402853dc c201da7e 000000b7
   COUNT WINDOWS_DONE 2
   COUNT WINDOWS_ABANDONED 0
   COUNT MESSAGES_SENT 1

The model does not give cycle timing, SCAN_CYCLES or abandoned windows, so its
WINDOWS_ABANDONED is always 0.
