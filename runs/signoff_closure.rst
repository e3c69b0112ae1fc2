Sign-off of the closure layout
==============================

Run 32 was a whole sign-off run on the layout of run 30 (commit 008d74c),
with the bench and configuration of commit 2b1a19f, recorded into
``runs/signoff.csv`` with ``--record``. Every check passed but the mutant
draw:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 48 s
   PASS  coverage     3 of 3 items passed, 306 s
   PASS  slack        30 of 30 items passed, 348 s
   PASS  power        4 of 4 items passed, 1320 s
   PASS  drc          3 of 3 items passed, 1649 s
   PASS  lvs          11 of 11 items passed, 1693 s
   PASS  ir           2 of 2 items passed, 1720 s
   FAIL  mutants      1 of 2 items passed, 1800 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved
           equivalent, 1 set aside)
   SIGNOFF FAIL golconda_abd (not signed off): 27 passed; failed: mutants

Its lock check found no locked limits from the folder it ran in, so the lock
was compared again in run 34.

Mutants
-------

Seven mutants survived. Each was answered with a better test or an argument:

===========================================  ===============================================
Survivor                                     Answer
===========================================  ===============================================
7, detector's tie flag between groups        table case: a burst at 4.47 dB that only the
                                             right tie rule decodes
32, demodulator interpolation bit            table case: a burst at 7.85 dB with a quarter-
                                             sample delay
23, regenerator reservation count            timing reference: message words five to seven
25, regenerator read-accepted condition      runs reach the ports at other cycles
14, CORDIC start angle                       equivalent: every quarter's angle gains 512,
                                             and only differences are used
26, regenerator level pointer in priming     equivalent: priming counts 0 to 2 only
22, sent-list reset value                    equivalent: every entry ages to empty at the
                                             first window_start, before any look-up
===========================================  ===============================================

The arguments and the failing lines are in ``tests/bench/results.rst``. Run
33 ran sign-off's bench and mutant checks alone on commit 36d177c, with the
two new bursts and the timing reference:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 37 s
   PASS  mutants      2 of 2 items passed, 484 s
           survivor 14 (all), survivor 22 (all), survivor 26 (all)
           survivor 90 (control): rtl/golconda_viterbi.sv:54
           survivor 93 (control): rtl/golconda_bin_max.sv:433

That is 27 of 30 over all modules and 18 of 20 in control logic.

Run 34, ``make signoff`` with the release bars from a clean checkout of
commit c0d4ed8, then passed every check and every own check, with the same
mutant result. It is recorded in :doc:`release_1_0`.

Equivalence in CI
-----------------

Run 35 was ``make ci`` from a clean checkout of commit 013e79b. Sign-off's
lock, design, bench, coverage and mutant checks passed, and the proof of the
placed netlist against the RTL was still searching at 1,740 s of its 1,800 s
budget and ended without an answer:

.. code-block:: text

   equiv: FAIL (exit 2)
   ci: equiv FAILED

Proofs of single units showed the bin search and the regenerator equal in
under a minute, and the demodulator and the detector without an answer
after 700 to 900 s. The reference's findings named the cause: the detector
reads ``held_metric``, ``held_decision`` and ``held_sign`` past their 12
entries when two scan bits are set at once, which the spacing of its steps
rules out, and the reference reads x there. With that x taken as a
don't-care, each unit proved equal in about 60 s and the whole placed
netlist in about 100 s. The equivalence job now says so (commit 6e69a9a),
and run 36 repeated ``make ci`` with it, from a clean checkout of that
commit. All six steps passed in 15 minutes 23 seconds:

.. code-block:: text

   equiv: PASS
   check_floorplan: PASS
   6 passed, 0 failed
