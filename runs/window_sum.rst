Window sum
==========

The peak picker takes a peak of metric m when m >= 1 and m x 2^15 >=
THRESHOLD x ``window_sum``, where ``window_sum`` is the sum of the scan's
2,048 metrics (the correlator section of the specification). The runs below
judge the tests of that sum on a copy of the RTL whose bin search takes the
metric one cycle late (``METRIC_TIME`` 20 in ``rtl/golconda_bin_max.sv``
instead of 19). In that copy the metric stores are written as before, but
at each offset the window sum adds the metric of the transform before it: it
leaves out the metric of the scan's last offset and adds the best metric of
the sweep that ran before the scan. No file of the project holds that copy; the runs made it
with one edit of the line.

Before these runs, that copy passed every step of CI. Over every scan of
the bench's cases the error moved the threshold by at most 0.54 metric
units, and no peak lay that close to it (``tests/bench/results.rst``,
Window sum). The bank unit test, which compares every scan's window sum
with the model, failed on it, but CI did not run the unit tests.

Tests added
-----------

* ``make check-units`` runs the five unit tests, and CI runs it as its
  second step (e14141d).
* The bench test ``window_sum`` puts a peak 3.04 below and one 2.96 above
  the threshold of the exact sum, both within the metric of the last offset
  (2,047, saturated), on channel 1 after a channel 0 whose metrics are all
  0. A sum that leaves out that metric gives 11 candidates where the model
  gives 10, and one that counts it twice gives 9 (cc28e8b, 115e03b; the
  case's figures are in ``tests/bench/results.rst``). It runs with
  ``saturate`` on every level, so each keeps twelve bench runs.

Runs
----

===  ===============================  =====================================================
Run  What                             Result
===  ===============================  =====================================================
211  the unit tests on the copy,      bank failed with 7 mismatches at 2 and at 4 FFT
     alone and by make check-units    branches: the window sums of all six scans (for
                                      example 39,932 against 39,950 over 2,048 offsets,
                                      17 against 98 over one) and the sum after an abort.
                                      Every metric word matched. Backend, control, decoder
                                      and peak picker passed.
                                      ``make check-units`` printed ``units: bank FAILED``
                                      and exited non-zero; with a unit name that has no
                                      test it failed too
212  ``.ci/run`` from a clean         11 of 11 steps passed in 17.4 minutes, beside the
     checkout of e14141d              bench runs of ``window_sum``. The unit step passed
                                      all five. The first step's lock check was N/A,
                                      since the lock was not yet beside that checkout when
                                      it started; the self-test level's step compared it,
                                      2 of 2
213  sign-off's lock, design, bench,  5 passed on aa90abb (the code and cases of
     coverage and mutant checks on    2753709): bench 16 of 16, the runs 41 s in all,
     ``golconda_abd``                 coverage 3 of 3, mutants 2 of 2 with the five
                                      survivors listed before (``tests/bench/results.rst``)
214  sign-off's design and bench      bench FAIL, 15 of 16: ``BENCH FAIL window_sum:
     checks on the copy, from         CANDIDATES reads 11 after channel 1's pick, the
     aa90abb                          model gives 10``. Every other run passed
215  sign-off's lock, design and      3 passed, bench 16 of 16; the runs took 87 s in all,
     bench of the self-test level     beside run 217 (72 s in run 212's same step without
                                      the test, also beside other runs)
216  the same for the 130 MHz grade   3 passed, bench 16 of 16, 57 s in all
217  ``make bench-netlist`` on        12 of 12 runs passed, untimed, with the SRAMs filled
     ``golconda_abd``'s final         from seed 1; ``saturate,window_sum`` in 63 s. The
     netlist, rebuilt from aa90abb    netlist bench's 5 bad inputs failed as they should
218  ``.ci/run`` from a clean         11 of 11 steps passed in 18.5 minutes, alone. The
     checkout of e9da37f              bench runs took 54 s in all on ``golconda_abd`` and
                                      59 s on the self-test level
===  ===============================  =====================================================

Still open
----------

* ``window_sum`` shows an error in channel 1's first-pass sum only. An
  error in channel 0's sum, whose sweep before the scan is the start state
  after reset, or in a later pass's sum, where that sweep is a rescore, is
  shown by the bank unit test alone.
* A sum that is wrong by less than 1,132 below or 1,103 above the exact
  one, which the peaks' margins allow, passes the bench. The unit test
  compares the sum exactly.
* The bench runs take longer than the 40 s that sign-off advises for all
  runs together: 54 s on ``golconda_abd`` and 59 s on the self-test level in
  run 218, alone. Before the test they took 51 s and 72 s in run 212, beside
  other runs, so the two runs do not compare closely.
* Sign-off's coverage and mutant checks with the test were run on
  ``golconda_abd`` only (run 213), and the bench on the final netlist of
  ``golconda_abd`` only (run 217).
