Spine, global route, own checks and CI
======================================

Spine and global route (G1)
---------------------------

Because the trial trees reached about 380 ps at the far corner, the clock
tree stage builds the spine of the specification on the placement of commit
``3fc6a7d``: a balanced trunk of LVT inverters on M6 and M7 at double width
and spacing from the southwest ``clk`` pin to 12 taps, one for each region of
equal register count (6 columns by 2 rows), branch buffers below each tap for
about 200 registers, each clock gate copied into every region it reaches (141
gates became 360), and the memory clock pins hung on an ungated leaf net.

=====================================  ===============
figure                                 G1
=====================================  ===============
insertion at the far corner, SS        336.6 ps
largest insertion, SS                  371.2 ps
skew, registers and memory clocks, SS  55.9 ps
farthest sink from its tap             87 um
setup WNS after tree and repair, SS    +8.9 ps
hold WNS after repair, FF              +1.0 ps
setup WNS at global route, SS          +10.5 ps
hold WNS at global route, FF           +8.6 ps
overflowing gcell edges                13, then 9
=====================================  ===============

The far corner meets the 350 ps budget, but about 6,000 sinks in the middle
of the die and the node memory are up to 21 ps over it, and with 12 taps the
farthest register is 87 um from its tap against about 30 um in the plan,
which would take about 24 taps. Global routing left 9 gcell edges over
capacity in the lanes' adder clusters and at the pin edge of ``u_orig1``, so
detailed routing was not started. The stage's hold repair added about 3,000
buffers.

Own checks (K1)
---------------

The project's own checks ran on an export of commit ``a1d3075`` (the RTL of
``3fc6a7d``), through ``make checks``:

==============  ==========================================  =======
check           figure                                      verdict
==============  ==========================================  =======
scan-shift      8 of 8 chains shift exactly their length    pass
                (4,201 to 4,202 flip-flops)
xcheck          0 unknown control outputs in 18,000         pass
                checked cycles after reset
utilization     58.6 % placed                               pass
vt-share        0 % SLVT (45,301 LVT, 93,485 RVT)            pass
clock-skew      insertion 400.3 ps, skew 60.8 ps on the     fail
                clock tree stage's DEF
turnaround      189 of 420 successors later than 5 cycles,  fail
                largest 84
==============  ==========================================  =======

The turnaround is 5 cycles when nothing else needs the lanes or the memory
port, except for every bottom-left sibling, which takes 6 cycles at every
depth. Depth-2 successors wait up to 84 cycles behind the depth-3 issue
priority, and depth-3 successors up to 23 cycles on memory-port conflicts.
The clock check reads 400.3 ps from the DEF where the stage reads 371.2 ps
from its own database. The cause of that gap is not found yet. Both misses
stand in ``signoff/pending``.

CI on a clean clone (C2)
------------------------

``.ci/run`` ran on a fresh clone of commit ``821175c`` with an empty home
folder, in about 17 minutes. Everything passed: the model tests (35), the
function checks (``bench`` 12 runs, ``coverage`` 99.9 % of lines and 99.4 %
of branches, ``mutants`` 29 of 30 and 18 of 20 in control logic), the flow
through global placement, the equivalence proof, the floorplan check and its
test, and the early sign-off. Placement repeated run C1 exactly (WNS +1.8 ps).
Three mutants survived:

* ``ref_window.sv:132``, a bit of the substitution tail stuck, which shows
  only in one above-right fill of a depth-1 node under planar or an up-right
  mode; no case reaches it yet.
* ``ref_builder.sv:633`` and ``rdo_sequencer.sv:730``: a repeated neighbor
  read at depth 1, and the index walk of a depth whose PBs are all pruned.
  Both change when a CTU ends, never a word, a record or a line, and the
  interface leaves that timing free, so no bench at the pins can catch them.

CI on a clean clone (C3)
------------------------

After the power grid change of run G3 and a new case for the substitution
tail, ``.ci/run`` ran again on a fresh clone of commit ``06b6e89`` with an
empty home folder, in about 18 minutes, and everything passed. The mutant
check caught 30 of 30 over all modules and 18 of 20 in control logic, with
only the two timing-only survivors above left. Coverage stayed at 99.9 % of
lines and 99.4 % of branches, ``ctu_cycles`` at 4,587, and the synthesized
netlist at 124,946 cells. With the M7 straps the placement's worst setup
slack at SS rose from +1.8 ps to +19.3 ps, because the estimated routes no
longer meet the blocked M7 rows.
