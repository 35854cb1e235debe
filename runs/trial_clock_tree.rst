Trial clock tree
================

Run T1 built a clock tree on the placement of the RTL snapshot of 19
December, 23:47, with the tree builder from the southwest ``clk`` pin and its
stock settings, to measure the insertion delay at the far corner before the
clock structure is designed (specification, section Clocking). Run T2 did the
same on the placement of run C1 (commit ``3fc6a7d``, after the area rework).

================================  ===========  ===========
figure at SS                      T1           T2
================================  ===========  ===========
sinks                             35,383       33,549
farthest sink from the pin        485 um       463 um
insertion at the far corner       398.2 ps     380.3 ps
largest insertion                 400.5 ps     393.8 ps
smallest insertion                378.8 ps     364.8 ps
skew                              21.8 ps      28.9 ps
WNS after the tree, ps            -62.9        -100.0
TNS after the tree, ps            -21,642      -470
================================  ===========  ===========

In both the insertion is above the 300 ps at which the specification calls for a
spine on M6 and M7 with 8 to 12 taps, and above the 350 ps limit. The skew is
well within 80 ps. The next clock tree is therefore the spine, with the memory
clock pins taken off the macro tree and hung on the register tree, which the
trial did not yet do. The WNS after the tree is with the SDC read again but no
repair.
