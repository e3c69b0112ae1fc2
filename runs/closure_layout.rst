Layout of the closure RTL
=========================

The whole-burst re-estimate, the bin search with two power paths and the
shared detector units changed the netlist from 65,618 to 58,042 cells. The
outline, the pin order and the macro placement stayed as frozen. Three
layouts were made before the sign-off run, each judged by a part of the
sign-off run (``signoff run --only``) on the routed database.

Run 28: the first two RTL changes
---------------------------------

Commit 6f79d68 (re-estimate and bin search, with the old decoder) was laid
out through the ECO stage with the flow unchanged. It routed with no DRC
marker and +0.822 ns of setup slack at the slow corner. Sign-off's timing
checks passed, and its slew check failed in both modes:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail slew/shift/slow_1p08V_125C: 31 pins over; worst
           u_slot_buffer.capture[0][5]$_DFF_P_/SCE 3.076 ns (at most 2.507)

The failing pins hang from a ``scan_en`` branch that one ``sg13g2_buf_1``
drove over 1.8 mm. The flow's own limit count had found 0 violations,
because the functional constraints hold ``scan_en`` and ``test_mode`` by case
analysis, and the timer gives a constant net no slew. On the same routed
database the count is 0 with the case analysis and 18 without it. The
placement, routing and ECO stages now lift the case analysis on the test
controls around their limit counts and ``repair_design`` and set it again for
timing (commit 8cdd77c).

Run 29: all three RTL changes
-----------------------------

Commit 789aaa9 (with the smaller decoder and the wider clock-tree clusters)
placed at 51.4% and routed with +1.027 ns of setup and +0.053 ns of hold
after extraction. Sign-off's slew check failed again, on other pins:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 35 pins over; worst
           u_correlator.u_bin_max.read_word[1][55]$_DFFE_PP_/RESET_B 2.962 ns (at most 2.507)

Synthesis ties the reset pins of all 13,586 registers that have no reset to
one ``sg13g2_tiehi``. The repair buffered that net into a tree of inverters
across the die, and a tie output is a constant for the timer, so no slew was
seen on it. Placement now gives every tie load its own tie cell before the
timing-driven placement (``repair_tie_fanout``, commit 008d74c).

Runs 30 and 31: a tie cell per load
-----------------------------------

===========================  ============  ============
Figure                       Run 29        Run 30
===========================  ============  ============
placed cells                 67,845        79,060
tie cells                    .             15,072
utilization at placement     51.4%         53.2%
setup at placement (ns)      -0.653        -0.905
setup after the tree (ns)    +1.093        +0.648
setup, routed, flow (ns)     +1.027        +0.347
hold, routed, flow (ns)      +0.053        +0.055
sign-off slack, setup (ns)   .             +0.403
sign-off slack, hold (ns)    .             +0.050
sign-off electrical          fail (35)     pass
===========================  ============  ============

The tie cells take 82,000 um\ :sup:`2` and cost about 0.6 ns of setup slack,
which still leaves +0.40 ns at sign-off. Placement setup is judged with
ideal clocks and recovers after the tree, as in earlier runs. Sign-off's
slack, electrical and clock checks passed on that layout (run 31). The bench, power, IR
drop, DRC and LVS were left to the whole sign-off run.
