Scan stitching and the second placement
=======================================

Chains are stitched by location after a first placement by wire length, and
the design is then placed again with timing. Two choices were compared on
one netlist and one power grid.

A second placement that starts from the first (incremental) should keep the
chains short, but it did not. Both gave the same chain length, because the
first placement is repeatable and a fresh placement lands the flops close to
where they were. The fresh placement gave the better slack, so it stays.

The chains follow a serpentine over horizontal bands. Narrower bands shorten
the hops between flops in a chain, and the chain wire is pure overhead for
routing.

==========================  ===========  ===========  ============
Run                         Chain wire   Setup WNS    Setup TNS
==========================  ===========  ===========  ============
incremental, 60 um bands    482 mm       -0.180 ns    -0.341 ns
fresh, 60 um bands          481 mm       -0.061 ns    -0.061 ns
fresh, 20 um bands          418 mm       -0.143 ns    -0.254 ns
==========================  ===========  ===========  ============

The 20 um bands saved 13% of the chain wire. The slack moved by 0.08 ns on
an FFT path that the chains do not touch, which is within the spread of
placement from one netlist to the next, so the narrower bands were kept.
Chain wire was measured as the Manhattan distance between consecutive flops
in each chain. Hold on the shift paths is unrepaired until the clock tree
is built.
