Memory self-test
----------------

The level ``golconda_abd_mbist`` (release 1.5) is release 1.2's design with a
memory self-test of the seven SRAMs. Its RTL is a patch on a copy of the RTL
(eco/mbist_rtl.diff), so the other levels' RTL and layouts stay as they are.
Each macro's own BIST port
is used; the functional port's logic is left as in release 1.2. What is seen at
the register port is given in :doc:`interface` (Memory self-test).

========================  ==============================  ========================================================
Unit                      Module                          Role
========================  ==============================  ========================================================
self-test controller      golconda_mbist                  start, March sequence, macro selection, first failure
                                                          and result registers, on ``clk``
capture and compare       golconda_sram_512x64,           one per macro: BIST input registers, the BIST port's
                          golconda_sram_64x64             data background, a 64-bit capture register on
                                                          A_DOUT, the compare and a sticky fail bit
register port             golconda_regs                   MBIST_COMMAND, MBIST_STATUS and MBIST_FAIL
ring restart              golconda_slot_buffer,           the writer and the boundary count held at their reset
                          golconda_sequencer,             values during a test, the sent list emptied
                          golconda_framer
========================  ==============================  ========================================================

Algorithm
~~~~~~~~~

Each macro is tested with March C- in two data backgrounds. D is the
background word of an address, and ~D its complement:

=======  ==========  ================  =====================
Element  Order       Operations        Cycles for N words
=======  ==========  ================  =====================
0        ascending   write D           N
1        ascending   read D, write ~D  2N
2        ascending   read ~D, write D  2N
3        descending  read D, write ~D  2N
4        descending  read ~D, write D  2N
5        ascending   read D            N
=======  ==========  ================  =====================

Background 0 is solid: D is 0 in every bit. Background 1 is a checkerboard: bit
b of the word at address a is ``a[0] XOR b[0]``, so even addresses hold
0xAAAAAAAAAAAAAAAA and odd addresses 0x5555555555555555. The two operations of
an element on one word follow each other on consecutive cycles, the read first.

The macros are tested one at a time in the order of the interface's macro
table: the four ring SRAMs (channel 0 even and odd, channel 1 even and odd),
the two metric stores (channel 0, channel 1) and the candidate table. For each
macro, background 0 runs elements 0 to 5, then background 1 runs elements 0 to
5.

Cycle count
~~~~~~~~~~~

The controller issues one operation on every cycle, with no gap between
elements or between the two backgrounds of a macro. After the last operation
of each macro it waits 8 cycles, in which the last read's compare reaches the
controller and the selection moves on. A macro of N words therefore takes
20N + 8 cycles, and the whole test

   20 x (6 x 512 + 64) + 7 x 8 = 62,720 + 56 = 62,776 cycles

from the edge on which the core takes START to the edge on which DONE rises:
0.534 ms at 8.51 ns (0.483 ms at 7.69 ns).

Controller
~~~~~~~~~~

golconda_mbist holds the macro number, the background, the element, the
operation within it and the word address, and decodes from them, on registers,
the shared self-test bus and one select line per macro:

===============  =====  ===============================================================
Signal           Width  Meaning
===============  =====  ===============================================================
bist_select[m]   7      macro m is under test, high from its first operation to the end
                        of its drain
bist_men         1      an operation on this cycle
bist_wen         1      the operation is a write
bist_ren         1      the operation is a read
bist_address     9      word address (bits [5:0] for the candidate table)
bist_even        1      value of the even bits of D or ~D for this operation
bist_odd         1      value of the odd bits
bist_clear       1      a START is being taken: the wrappers clear their fail bits
===============  =====  ===============================================================

The data background is carried as two nets, since every word of both
backgrounds has one value on its even bits and one on its odd bits, so the data
bus costs two wires instead of 64. Each wrapper returns its sticky fail bit
alone.

A START with INJECT set makes the controller invert bist_even and bist_odd on
one read of every macro, the first read of element 4 in background 1 (its last
word), so the expected word of that read is inverted and the wrapper's compare
must fail. The flag is taken with START and cleared with the result. Writes
and the data written are never changed.

The controller keeps the macro, background, element and address of each read
in a short history, as long as the fixed latency from the operation to the
fail bit's return. The first read whose return sets a fail bit gives
MBIST_FAIL, and later failures only add to MACRO_FAIL. The fail bits of each
macro are taken into MACRO_FAIL during its test and its drain. DONE rises and
BUSY falls on the last edge of the last drain.

A core reset returns every controller register to 0, so it stops a test and
clears its result. The controller's registers, apart from the copy of the
start toggle, are clock-gated, running only while a test runs, on the edge
that takes START and in reset. The wrapper's registers on the plain clock are
gated the same way by its select and its pipeline flags. Free-running, the
controller alone drew 0.69 mW on the workload in the third layout. The select lines are low in reset, and no macro access
happens on a reset edge.

Capture and compare in each wrapper
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The functional capture registers in the slot buffer, the bin search and the
peak picker load only on functional reads, from a registered copy of the
functional read enable, and the candidate table's keeps bits [28:0] alone, so
the self-test has a capture of its own in each wrapper:

1. BIST input registers. On an edge with its select high the wrapper loads
   bist_men, bist_wen, bist_ren, bist_address, bist_even and bist_odd into
   registers beside the macro, clock-gated on the select. They drive A_BIST_MEN,
   A_BIST_WEN, A_BIST_REN and A_BIST_ADDR, and A_BIST_DIN, whose bit b is the
   odd value for odd b and the even value for even b. A_BIST_EN is a register
   that follows the select. A_BIST_MEN is also gated by the core reset, so no
   access happens on a reset edge. A_BIST_BM is all ones. The long wires from the
   controller thus end at a flop, and the macro's BIST inputs come from flops a
   few tens of micrometres away, clocked like the functional port's.
2. The macro performs the operation on the next edge.
3. Capture register. 64 flops on A_DOUT, clock-gated and loaded on the edge
   after a self-test read of this macro alone. The expected word's two values
   move beside it.
4. Compare. On the next edge eight registers, one for each group of eight
   bits, take whether the capture differs from the expected word in that
   group, clock-gated like the capture. The capture register spreads along the
   macro's whole pin edge (784 um), and a compare of all 64 bits in one cycle
   had only 0.19 ns to spare at the slow corner in the first layout.
5. Sticky fail. On the next edge the fail bit sets if any group differs. It
   clears when bist_clear is high or the core is in reset.

The fail bit of a read returns to the controller on the sixth edge after the
controller issues the read, well inside the 8 cycles after each macro's last
operation. Each A_DOUT bit gains one flop input. The functional port's signals, including
A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN and A_BM, are those of release 1.2.

Ring restart
~~~~~~~~~~~~

From the edge on which the core takes START to the edge on which DONE rises,
the slot buffer's sample register, write index and packing lanes and the
sequencer's boundary register and boundary count are held at their reset
values, as in a core reset, and the framer's sent list is emptied. A sample
presented in that time is dropped, and the first sample after it is ring index
0, so the first window is ready when the writer enters its fourth slot, 3,072
samples after the test, and it reads only samples written after the test. No
burst sent before the test can then make a burst of that window a repeat. Release 1.2 needed this nowhere else, because
no other event overwrites the ring.

START is taken only with CTRL.ENABLE at 0, no window open and the core out of
reset, so the sequencer is idle during a test, and its copy of the settings is
made at the first window after it.

Crossing
~~~~~~~~

The start crosses from ``axil_clk`` to ``clk`` as COMMAND does: golconda_regs
toggles a start bit on the edge that performs a taken START, and the core takes
the toggle on the next ``clk`` edge. golconda_regs keeps a pending bit from the
edge that performs a taken START until the core's BUSY is seen, so that
MBIST_STATUS.BUSY reads 1 from the write's response on. MBIST_STATUS and
MBIST_FAIL are read from the core's registers as STATUS and SCAN_CYCLES are,
across the two synchronous clocks.

A register reset returns the start toggle to 0, and the core ignores a change
of the toggle while it sees the register reset. That holds for a register
reset of the two ``axil_clk`` cycles that the interface asks for. A register
reset of one cycle alone would return the toggle after the reset has ended,
which the core would take as a START, as it would take a CLEAR_COUNTERS or a
SKIP_WINDOW.

Modes
~~~~~

The self-test is a func-mode operation timed at 8.51 ns and needs no mode of its
own. In shift, scan_en holds A_BIST_EN and A_BIST_MEN low at every macro, so
shifting random chain contents through the new flops never selects a BIST port
or accesses a macro through it. The functional enables are left as in release
1.2, so the functional port behaves in shift as it did there. The new flops are
scan flops on the ``clk`` chains, which stay balanced within 10%.

Clock
~~~~~

A_BIST_CLK is on the macro's own clock net, beside A_CLK. The clock-tree step
taps each macro's A_CLK ahead of its interface registers, by 0.29 to 0.48 ns
(slow corner) in release 1.2 and by 0.5 ns in this level, since each A_DOUT
bit also drives the self-test's capture register and arrives later. The
Liberty gives A_DOUT an arc from A_CLK alone, so the level's clock-tree step
moves A_BIST_CLK to the same tap wherever the two pins share a net; a later
A_BIST_CLK would launch self-test reads later than sign-off times them and
would take the tap's hold help away from the BIST inputs. In releases 1.2 to
1.4 A_BIST_CLK is tied low, so that step changes nothing there.

Size and power
~~~~~~~~~~~~~~

The plan was about 600 cells in the controller and about 130 cells and 82
flops in each wrapper, about 2,000 cells in all. The RTL has 125 flops in the
controller and 95 in each 512x64 wrapper (64 of them the capture register and 8
the compare groups). One macro is accessed at a time at one access a cycle, so the self-test draws
less than the workload; the plan's estimate is about 8.7 mW. The measured
figures are in the integration notes and the release record.

What is tested
~~~~~~~~~~~~~~

The arrays, their decoders, sense amplifiers and write drivers, the BIST side
of each macro's input selection, and A_DOUT up to the capture registers. Not
tested: the functional side of the input selection (A_MEN, A_WEN, A_REN, A_ADDR,
A_DIN) and the A_BM pins, which only the function exercises.
