Global routing without overflow
===============================

Run G3 (see the record Global routing overflow) left 4 gcell edges over
capacity after the repair on global routes, each one track over: one at the
pin edge of ``u_orig1``, two among the full adders of the reference
builder's windows (``u_ref.g_window[0]`` and ``[1]``) and one in the lanes
below the memory row's top edge. The runs below start from the placement of
G3 and change only the clock tree and routing stages. They use commit
``87c093c`` (the RTL of ``3fc6a7d``) and 6 threads, in a build folder of
their own. Run from scratch with the flow of ``87c093c``, that folder
repeated G3 exactly: the same clock tree, the same 5 and 4 edges at the same
gcells, and the same slacks.

Cause
-----

The router's capacity and usage on each gcell and layer (the database's
gcell grid after the first route) show two kinds of edge.

Among the adders north of the memory row, the horizontal layers are full and
the vertical ones are half empty. In the gcells around x 74.7 um,
y 172 to 177 um:

=====  ==========  =====================
layer  direction   tracks used
=====  ==========  =====================
M2     horizontal  13 to 15 of 15
M4     horizontal  10 to 12 of 12
M6     horizontal  8 to 9 of 9
M3     vertical    4 to 14 of 16
M5     vertical    4 to 9 of 12
M7     vertical    2 to 4 of 9
=====  ==========  =====================

The gcell column at x 74.67 um holds an M5 supply strap, whose vias to the
rails take part of M2 and M4, so the horizontal buses of the windows run out
of room there first. M4 carries no cell pins, only the memories' pins at
their edges, yet it kept back 15 % of its tracks.

At the memories the overflowing edges lie in the gcell column that the
memory's west edge (x 48.92 um) or east edge (x 65.64 um) cuts. The memory
blocks M1 to M4 in its own outline, so the router counts M2 and M4 as
blocked over the whole gcell, and M6 is the only horizontal layer left. M6
has 9 tracks in a gcell of 0.57 um, and its reserve of 10 % cuts them to 8.
Those edges showed a capacity of 8 and a usage of 9: the nets between the
channel and the logic east of ``u_orig1``, which cross the memory on M6.

Fix
---

Two changes, both in the routing section of ``flow/settings.tcl``:

* M4 keeps back 10 % instead of 15 %, for the adder clusters.
* M6 keeps back nothing instead of 10 %, for the memory edges. M6 reaches no
  cell pin anywhere, and the router already counts its supply straps as
  blockages.

The stage also had a fault in its count of overflow. When the incremental
route after the repair ends clean, the router stores no markers of its own,
warns, and writes the first route's markers into the report again. The
stage counted those and stopped with 1 edge over capacity where there was
none. ``flow/route_global.tcl`` now deletes the first route's markers and
report before the incremental route. On the settings of G3 the stage still
fails with the same 4 edges, and on the new settings it passes. The first
route leaves 1 edge over capacity (x 71.82 um, y 177.27 um, among the
adders), the tightest area is over ``u_orig1`` at (49.0, 116.3) to
(51.3, 118.6) um with 120 % of what detailed routing can fill, and the
route after the repair has none::

  route_global_first slow: setup WNS -19.3 ps, TNS -212.2 ps; hold WNS -11.5 ps, TNS -32.8 ps
  route_global_first fast: setup WNS 0.0 ps, TNS 0.0 ps; hold WNS -22.9 ps, TNS -699.2 ps
  route_global slow: setup WNS 0.0 ps, TNS 0.0 ps; hold WNS 0.0 ps, TNS 0.0 ps
  route_global fast: setup WNS 0.0 ps, TNS 0.0 ps; hold WNS 0.0 ps, TNS 0.0 ps
  route_global: 0 gcell edges over capacity

Results
-------

Setup is at SS and hold at FF, in ps. The first route is before the repair
on global routes. G4 has only the M4 change, G5 both changes and the
corrected count. The clock tree is the same in all three runs (insertion
338.1 ps at the far corner, 376.6 ps at most, skew 60.1 ps).

===================================  ============  ============  ============
figure                               G3            G4, M4 10 %   G5, M4 10 %
                                                                 and M6 0 %
===================================  ============  ============  ============
overflow, first route (edges)        5             1             1
first route setup WNS / TNS, SS      -17.4 / -160  -20.8 / -153  -19.3 / -212
first route hold WNS / TNS, FF       -22.7 / -731  -23.0 / -717  -22.9 / -699
overflow after repair (edges)        4             3             0
setup WNS after repair, SS           +14.0         +10.6         +5.3
hold WNS after repair, FF            +8.9          +8.8          +7.9
===================================  ============  ============  ============

In G4 the adders no longer overflow, and the 3 edges left are all at the
edges of ``u_orig1`` (x 48.45 and 64.98 um). In G5 the repair resized about
17,000 cells and added about 3,000 hold buffers, and M6 carries 16 % of
the global route's wire (233,000 um).

Detailed routing
----------------

The route stage routes on G5's guides. In run D1 the router reached no
violation within its first dozen iterations, but a later start of the route
had 63 spacing violations, and after 39 rounds (5.4 minutes) one was left:
a corner spacing on M1 at (78.25, 83.05) um, over one ``AOI221x1`` cell,
where the router found more nets than tracks::

  route: 0 antenna violations
  route: 1 violations left, 0 nets without wire

The router could not reach the M1 pins of that one cell. ``flow/route.tcl``
now gives each cell under a violation left one site of room on each side,
legalizes, takes the wires off that cell's nets and routes again. Tried on
the DEF of D1, this moved three cells by 0.3 um in all, routed the cell's 6
nets again and left no violation and no net without wire. In run D2 the
stage also took the wires off the nets of the two neighbours that the
legalizer moved (14 nets), and the router then left 8 of them unrouted (13
opens), so only the cell's own nets are now routed again.

Run D3, with that change, passed the route stage: the second route took
1.6 minutes, and with the fill in place (177,263 cells) the check found no
violation::

  route: 1 cells under violations get room, 6 nets routed again
  route: 0 antenna violations
  route: 0 violations left, 0 nets without wire

The GDS and the final stage then ran on D3. The GDS has 223 cells, with the
memories as empty cells, and 1,019 pin shapes copied to drawn metal. On the
extracted wires timing is not met:

=====================================  ==============================
figure, extracted wires                D3
=====================================  ==============================
detailed route wire                    1,421,243 um, 1,597,847 vias
setup WNS / TNS, SS                    -9.4 / -16.1 ps
hold WNS / TNS, FF                     -10.7 / -117.8 ps
max slew violations                    22
=====================================  ==============================

The two setup misses are in ``g_lane[0].u_lane.u_satd`` (from ``pred_1[56]``
to ``tap_res_n[54]`` and ``[76]``). The worst hold miss is from the port
``merge_data[127]`` to ``u_seq.u_merge.in_data[127]``. The slew violations
are all on the scan enable pins (``SE``) of the copies of the reference
builder's clock gate ``u_ref.u_copy_gate.u_icg``, up to 590 ps against
320 ps, which the clock tree stage's own check did not show on estimated
wires.

Changes that did not help
-------------------------

These were tried on the clock tree stage's database of G3 with the first
route alone, and taken back. The count is the edges over capacity.

==========================================  ========  ==========================================
change                                      overflow  finding
==========================================  ========  ==========================================
M6 10 % over the logic and none over the    12        more nets cross the memories on M6 and
memories and their 2 um halo (region cuts)            overflow the first gcell of logic beside
                                                      ``u_orig1``; without the halo, 540 edges
M6 0 % with M4 at 15 %                      3         the adders and the channel still overflow
M4 5 % with M6 at 10 %                      2         the edges of ``u_orig1`` are left
100 rounds of congestion repair             5         the same route as with 50 rounds
==========================================  ========  ==========================================

Not done and not checked
------------------------

* Setup, hold and slew fail on the extracted wires of D3, so the layout is
  not ready for sign-off, and no repair on routed wires was tried.
* The whole sign-off and its DRC on the GDS were not run, and the own checks
  were not run on the routed layout.
* The room given to a cell under a violation was tried on one cell only, in
  one layout.
* The setup margin after the repair on global routes fell from +14.0 to
  +5.3 ps, and the misses on extracted wires are larger than that margin.
* The largest insertion, 376.6 ps, is still over the 350 ps budget.
