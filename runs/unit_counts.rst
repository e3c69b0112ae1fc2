Cell counts per unit
====================

The first synthesis of the whole RTL was compared against the unit budgets
at both allowed FFT branch counts. Each unit was kept as its own module with
its ports as written, so that no constant or logic crosses a unit's border
and each count belongs to its unit alone. ``make counts`` repeats this, with
``FFT_BRANCHES`` set in a copy of the package under ``build/counts``.

Both runs used the slow corner, the functional constraints and the settings
of ``make synth``, on the RTL with all units in place. Earlier counts, taken
while units were still landing, differed by up to 2,700 cells.

Results
-------

================  ======  ================  ================
Unit              Budget  FFT_BRANCHES = 2  FFT_BRANCHES = 4
================  ======  ================  ================
slot buffer        3,000             2,437             2,437
correlator         2,500             3,290             3,314
FFT               10,000            13,151            19,680
bin search         2,000             6,962            11,924
peak picker        1,500             1,439             1,434
fit                2,500             4,456             4,456
demodulator        3,000             9,611             9,611
Viterbi            5,000             9,790             9,790
framer             1,000             2,415             2,415
regenerator        4,500             7,024             7,024
sequencer            800               571               571
message output     1,500             2,529             2,529
registers          1,500             1,567             1,567
top and wrappers                       216               213
total             38,800            65,458            76,965
================  ======  ================  ================

The correlator row includes its reference table and the regenerator row its
sine and step tables.

Findings
--------

Neither branch count comes near the required 33,000 cells. Two branches give
65,458, which is nearer than the 76,965 of four, so ``FFT_BRANCHES`` stays 2.
The flat synthesis that the layout uses gives 65,650 cells at 2 branches,
13,366 of them registers.

The excess lies in six units. The bin search is 3.5 times its budget and
grows by 5,000 cells from two to four branches, so it scales with the FFT
lanes, where the plan expected one power and compare path. The demodulator
(3.2 times), the framer (2.4 times), the Viterbi detector (2.0 times), the
fit (1.8 times), the regenerator (1.6 times) and the FFT (1.3 times) make up
most of the rest. Registers are a fifth of all cells, so scan swapping adds
194,000 um2, about 17% of the cell area.

The hierarchical build misses the clock by 0.61 ns in the peak picker
(``u_peak_picker.addend`` to ``u_peak_picker.limit``), which the flat build
meets. These counts are not padded or cut, and the planned size in the
specification has to be corrected from them.
