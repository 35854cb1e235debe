Runs
====

One row for each run that decided something. WNS and TNS are setup at SS in
ps with scan flip-flops, clock gates, 5 % OCV and the specification's
uncertainty, from the stage named; hold is not judged before the clock tree.
Area is the standard-cell area of the synthesized netlist by Liberty.

=====  ==========================  =================  =======  ========  ======  ========  =====  =============
run    RTL                         stage reached      WNS      TNS       hold    overflow  DRC    cells / area
=====  ==========================  =================  =======  ========  ======  ========  =====  =============
S1     ``acaf9ce`` and control     synthesis          -647 *   n/a       n/a     n/a       n/a    201,943 hier
       units before commit
P1     snapshot of 19 Dec 23:21    placement          -20.1    -1,723    n/a     n/a       n/a    146,724 /
                                                                                                  31,203 um2
T1     snapshot of 19 Dec 23:47    trial clock tree   -62.9    -21,642   n/a     n/a       n/a    145,655
C1     ``3fc6a7d``                 placement          +1.8     0         n/a     n/a       n/a    124,946 /
                                                                                                  28,591 um2
T2     ``3fc6a7d``                 trial clock tree   -100.0   -470      n/a     n/a       n/a    124,946
G1     ``3fc6a7d``                 global route       +10.5    0         +8.6    9 edges   n/a    124,946
G2     ``3fc6a7d``                 global route       >= 0     0         >= 0    11 edges  n/a    124,946
G3     ``3fc6a7d``                 global route       +14.0    0         +8.9    4 edges   n/a    124,946
C3     ``06b6e89``                 CI, placement      +19.3    0         n/a     n/a       n/a    124,946
G4     ``87c093c``                 global route       +10.6    0         +8.8    3 edges   n/a    124,946
G5     ``87c093c``                 global route       +5.3     0         +7.9    0 edges   n/a    124,946
D1     ``87c093c``                 detailed route     n/a      n/a       n/a     0 edges   1      124,946
D2     ``87c093c``                 detailed route     n/a      n/a       n/a     0 edges   13 **  124,946
D3     ``87c093c``                 final, extracted   -9.4     -16.1     -10.7   0 edges   0      124,946
X1     ``cb11d7e``                 sign-off timing    +15.8    n/a       +14.9   n/a       n/a    124,946
K1     ``a1d3075``                 own checks         n/a      n/a       n/a     n/a       n/a    124,946
C2     ``821175c``                 CI, placement      +1.8     0         n/a     n/a       n/a    124,946
=====  ==========================  =================  =======  ========  ======  ========  =====  =============

``*`` the synthesis estimate with ideal clocks, before any repair. In G1 the
hold figure is at FF after repair, and the overflow is the count of gcell
edges left over capacity, which stopped the run before detailed routing.
``**`` 13 opens, 8 nets without wire. D3's timing is on extracted wires
after detailed routing (setup at SS, hold at FF), with no repair on the
routed wires; the DRC column is the router's own count.

Records:

* ``first_synthesis.rst``: S1, the counts by unit and the lane count.
* ``placement.rst``: P1 and C1, the area rework between them, and the
  placed timing.
* ``trial_clock_tree.rst``: T1 and T2, the insertion delay at the far
  corner.
* ``clock_tree_and_checks.rst``: G1, the spine and global routing, K1, the
  project's own checks, and C2 and C3, the CI runs on a clean clone.
* ``routing.rst``: G2 and G3, the via rows under M7 in the power grid and the
  overflow left.
* ``routing_2.rst``: G4 and G5, the routing reserves that cleared the
  overflow, and D1 to D3, detailed routing to a layout without violations.
* ``signoff_timing_1.rst``: X1, the sign-off timing checks on D3, stopped
  before their verdict (setup and hold in X1 are at SS only).

``layout.png`` is the placement of run C1, drawn by ``make picture`` and
reduced by ``make runs/layout.png``.
