Viterbi cluster at placement
============================

The first placement of the whole RTL (with a stand-in for the fit unit, which
had not landed yet) missed the clock on the ACS recursion. The fence that
should hold the ACS and survivor array as one cluster had caught only the
detector's 1,333 registers, because flat synthesis gives combinational cells
generic names. The survivor multiplexers were placed across the spine, and
the decision nets reached them through weak buffers:

.. code-block:: text

   Startpoint: u_demod.u_viterbi.state_metric[7][1]$_DFFE_PP_
   Endpoint: u_demod.u_viterbi.survivor[10][61]$_DFF_P_
        6    1.096    6.716 v rebuffer12419/Y (sg13g2_inv_1)
        1    1.197    7.912 ^ _105176_/Y (sg13g2_a22oi_1)
        1    0.675    8.588 v _105177_/Y (sg13g2_inv_1)
                     -0.826   slack (VIOLATED)

Synthesis now keeps ``golconda_viterbi`` as a module and writes the flat
netlist with each gate's module path in its name, so the fence takes every
cell of the detector. The fence is sized for 55% density and placed at the
south of the spine near the stream pins.

==============================  ==============  ==============
Figure                          Registers only  Whole detector
==============================  ==============  ==============
cells in the fence              1,333           8,160
fence side (um)                 392             518
worst setup slack, slow (ns)    -0.826          -0.182
worst path                      ACS decision    FFT read data
==============================  ==============  ==============

The ACS paths then met with 0.58 ns to spare. The second column also has the
real fit unit, so part of the change comes from the RTL. Routing was not run,
so congestion inside the fence is unchecked.
