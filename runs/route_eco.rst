Routed repair and hand-off views
================================

A new stage between routing and the finish (``flow/eco.tcl``) extracts the
routed wires and reads them at both corners, with the capacitance scaled as
sign-off scales it (1.12 at the slow corner, 0.88 at the fast one). It
repairs only where a slack falls below its margin (0.05 ns for setup and for
hold) or a slew, load or fanout limit is broken. Otherwise it writes the
layout unchanged.

The routing stage's own figures do not come from its extraction. The
layout tool's timer keeps its estimates until a SPEF is read, which
``flow/route.tcl`` never does (see ``tools/README.rst``). Read through a
SPEF, the routed layout of run 18 met every limit but missed the hold margin
at the fast corner:

.. code-block:: text

   eco: before slow setup_wns_ns 0.519 hold_wns_ns 0.189
   eco: before fast setup_wns_ns 2.802 hold_wns_ns 0.047
   eco: before slew 0 capacitance 0 fanout 0

The first repair also padded every end that met the margin narrowly, and
added 425 hold buffers for the two ends that missed it. With the hold repair
held to the ends that miss the margin (``PNR_ECO_HOLD_ARGS`` in
``tools/tools.mk``), the round resized 6 cells for load, added 2 hold
buffers and rerouted 16 nets without a router violation (run 19). Given its
own output again, the stage found nothing to repair and wrote the layout
unchanged.

==========================  ==============  ==============
Figure (run 19)             Before the ECO  After the ECO
==========================  ==============  ==============
setup WNS, slow (ns)        +0.519          +0.519
hold WNS, slow (ns)         +0.189          +0.195
setup WNS, fast (ns)        +2.802          +2.802
hold WNS, fast (ns)         +0.047          +0.051
slew, load, fanout misses   0               0
router violations           0               0
==========================  ==============  ==============

The whole flow then ran in a scratch folder from synthesis to the hand-off
views (run 20) in 4 min 51 s. The RTL of ``golconda_bin_max``,
``golconda_regen`` and ``golconda_slot_buffer`` differed from the last
commit at that time, so synthesis gave 65,625 cells. The routing stage
reported +0.938 ns of setup and +0.064 ns of hold on its estimates, and the
ECO found the fast-corner hold at +0.017 ns:

==========================  ==============  ==============
Figure (run 20)             Before the ECO  After the ECO
==========================  ==============  ==============
setup WNS, slow (ns)        +0.670          +0.670
hold WNS, slow (ns)         +0.177          +0.220
setup WNS, fast (ns)        +2.778          +2.778
hold WNS, fast (ns)         +0.017          +0.053
cells resized               .               3
hold buffers                .               2
router violations           0               0
antenna violations          .               0
==========================  ==============  ==============

Sign-off's slack and electrical checks (``--only slack,electrical``) passed
on the finished layout of run 20:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 356 s
   PASS  slack        30 of 30 items passed, 358 s
   figures: period_ns=8.51 setup_slack_ns=0.73512 hold_slack_ns=0.035741

==============================  =========  ==========
Figure (run 20, func mode)      ECO        Sign-off
==============================  =========  ==========
setup WNS, slow (ns)            +0.670     +0.735
hold WNS, fast (ns)             +0.053     +0.044
==============================  =========  ==========

The worst hold at sign-off is in shift mode at the fast corner (+0.036 ns),
which the ECO does not time. Given sign-off's SPEF of that finished layout
(``ECO_PARASITICS``), the stage read +0.735 ns of setup and +0.012 ns of
fast-corner hold on the routed layout, warned about the nets of the two hold
buffers that the SPEF holds and the routed layout lacks, and added 3 hold
buffers.

Synthesis now writes its inner stages and hints, and with them ``make
equiv`` proved the placed netlists of runs 18 and 20 equal to the RTL in
52 s and 47 s, the reference and netlist writing included.

In the table of runs, hold for runs 19 and 20 is that of the fast corner,
the worse of the two, after the ECO.

The ECO times the functional mode alone, and shift-mode hold is repaired
only before global routing (``flow/scan_hold.tcl``). ``make signoff`` has
not been run as a whole, and only the slack and electrical groups of
sign-off have seen the layout with the ECO.
