Bench on the netlists
=====================

Until these runs the top-level bench had run on the RTL alone, so the tests
added for release 1.7 (``deadline_skip``, ``abandoned_message``,
``mbist_repeat`` and ``repeat``) had never met a netlist. ``make
bench-netlist`` (``scripts/bench_netlist.py``) now runs every run of a
level's bench on its final netlist, with the kit's cell and SRAM models,
untimed, and is among each level's own checks in its sign-off target. The
bench is built without its probes, which reach into the RTL's hierarchy, so
the ring checks and the regenerator port monitor do not run on a netlist.

Unknown ring word
-----------------

Run 173, the first form of the script, simulated golconda_abd's final
netlist with the SRAM models as the kit gives them, every bit unknown until
written. Ten runs passed and two failed:

.. code-block:: text

   workload      BENCH FAIL stream checker at 957052 ns: m_axis_tvalid unknown
   backpressure  BENCH FAIL backpressure: 0x028 reads xxxxxxxx (at 958222 ns)

A monitor on every flop's output found the first one to turn unknown after
900 us: the slot buffer's capture register of channel 0's odd macro, at
912,161 ns. A monitor on the four slot SRAMs found the read behind it: the
regenerator reads word 0x1FF of that macro (ring word 1,023, samples 4,092
to 4,095, which the writer first fills at the end of slot 3) at 912,144 ns
and again at 930,628 ns, in the first window after reset. The RTL simulated
in four states makes the same two reads and passes, since its decisions on
an unknown take one branch, while the gates carry the unknown from the
regenerator's fit (``best_delta``) into its read addresses and on to the
stream and MESSAGES_SENT.

A chip's SRAMs power up with some content, so the unknown is the
simulation's and not the block's. Run 174 filled all seven SRAMs with
pseudo-random words from seed 7 at time 0: ``workload`` and
``backpressure`` then passed on the netlist and on the RTL in four states,
with the messages and cycle timing of their references. Run 175 ran the
bench's own build with every register and memory bit drawn at random at
start, probes and ring checks included. All 12 runs passed with seed 1
(assertions on) and with seeds 3, 4 and 6 (assertions off). The other
seeds stopped at time 0, before the reset reached the core: with assertions
on, seed 2 on the bin search's assertion that a power fits its width and
seed 3 on the Viterbi decoder's assertion that steps are spaced; with
assertions off, seeds 2 and 5 on the bench's regenerator port monitor, which
saw a read accepted with no run. These checks are gated by the core's
synchronized reset level, which starts at random in such a run, not by a
known reset state.

What the read word holds therefore changed no message, cycle or ring
content in the runs tried. That is not shown for every case: no proof
bounds what the regenerator takes from samples before the window's first.
``scripts/bench_netlist.py`` fills every SRAM from seed 1 before each run.

Runs
----

Runs 176 to 179 ran ``make bench-netlist``, ``make g130-bench-netlist``,
``make compact-bench-netlist`` and ``make mbist-bench-netlist`` on commit
9fbfa84, on the release 1.7 layouts' final netlists, two runs side by side
with four threads each:

======================  ====  ==================  ===========  ====
Level                   Run   Runs passed         Bad inputs   Time
======================  ====  ==================  ===========  ====
golconda_abd            176   12 of 12            5 of 5       133 s
golconda_abd_130        177   12 of 12            5 of 5       136 s
golconda_abd_compact    178   12 of 12            5 of 5       133 s
golconda_abd_mbist      179   12 of 12            5 of 5       217 s
======================  ====  ==================  ===========  ====

The self-test level's runs include ``mbist`` and ``mbist_repeat``, and every
level's include ``deadline_skip``, ``abandoned_message`` and ``repeat``.
The bad inputs, ``tests/bench_netlist/run.sh``, each failed with its
message: the sequencer's first sent-count flop with its data input tied low
(``abandoned_message`` reads MESSAGES_SENT 0), a netlist cut short, no
netlist, a simulator command that gives no verdict, and no simulator
command.

Runs 185 to 188 repeated the four targets on 8b1d044, whose bench adds
``repeat_distance`` and ``repeat_window`` to the runs with ``axil_reset``
and ``noise``: 12 of 12 runs and 5 of 5 bad inputs on every level again, in
191, 169, 189 and 291 s.

Not covered: the netlists run without timing, so they show the logic and
not its delays, which sign-off's timing checks judge. Only one fill seed
runs in the check.
