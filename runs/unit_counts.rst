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

Counts after the closure changes
--------------------------------

``make counts`` was run again at commit ce715f0, after the whole-burst
re-estimate in the regenerator, the bin search with two power paths and the
shared add-compare-select units of the detector. The flat synthesis of the
same RTL gives 58,042 cells (FLOW-040 line of the synthesis log), 13,570 of
them registers, against 65,618 before and the 62,700 aimed for.

================  ======  ======  ================  ================
Unit              Budget  Before  FFT_BRANCHES = 2  FFT_BRANCHES = 4
================  ======  ======  ================  ================
slot buffer        3,000   2,437             2,450             2,433
correlator         2,500   3,290             3,247             3,252
FFT               10,000  13,151            13,074            19,645
bin search         2,000   6,962             3,968             4,325
peak picker        1,500   1,439             1,451             1,453
fit                2,500   4,456             4,246             4,255
demodulator        3,000   9,611             7,950             7,950
Viterbi            5,000   9,790             5,883             5,883
framer             1,000   2,415             2,415             2,415
regenerator        4,500   7,024             8,279             8,279
sequencer            800     571               574               570
message output     1,500   2,529             2,529             2,529
registers          1,500   1,567             1,567             1,567
top and wrappers             216               107               107
total             38,800  65,458            57,740            64,663
================  ======  ======  ================  ================

The regenerator grew by 1,255 cells for the estimate pass, the position
search and a bit-serial CORDIC (415 cells). The bin search lost 2,994, the
detector 3,907, the demodulator 1,661 and the fit 210. The FFT, the
slot buffer, the peak picker and the back end's other units are unchanged.
The top row now counts the seven SRAM wrappers and the top's own cells only.

Two units are still over twice their budget:

- The demodulator (7,950 cells, 2.7 times) takes one sample every cycle, so
  that a burst decodes in 1,289 cycles, which the slot budget needs. Each
  cycle it interpolates the sample (two small products per part), derotates
  it (four 10 x 8-bit products) and adds it into the 16 pattern sums of the
  bit (four patterns, each with a·cos, b·sin, b·cos and a·sin against 5-bit
  constants). Halving this datapath was tried and gave 5,551 cells, but it
  doubled the decode time to 2,569 cycles and broke the slot budget, so it was
  not taken. Its 777 registers hold the 16 sums of 16 bits, the derotation
  pipeline and the samples held for the phase tracker.
- The framer (2,415 cells, 2.4 times) must hold the 256 levels of a burst
  until the regenerator has finished with them and the 32 entries of the
  sent list (31 bits each), which makes 1,248 of its 1,423 registers. It was
  not changed.

The bin search (3,968 cells) is just under twice its budget. One power path
is not possible at FFT_BRANCHES = 2, because transforms can start 24 cycles
apart although they average 40, and a queue of 32 outputs would cost more
than the path it saves.
