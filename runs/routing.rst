Global routing overflow
=======================

Run G1 (see the record Spine, global route, own checks and CI) stopped at
global routing with 13 gcell edges over capacity, and 9 after the repair on
global routes. The stages were run again in the Makefile's own folder from the
same inputs, and they repeated G1 exactly (the same placement DEF, the same
13 and 9 edges), so each run below differs from G1 only by the change named.
All runs use commit ``3fc6a7d`` of the RTL and 6 threads.

Cause
-----

Every vertical overflow of G1 lay in one gcell row, y 139.65 um, which holds
the top edge of the memory row (140.16 um). You can see why in the router's
own figures for each gcell and layer (capacity and usage on the global route
grid). Over x 70 to 165 um, where there is no memory, M7 is used to the last
track in that row and in the rows at y 63.3 and 63.8 um, against under half
in the rows around them:

=====================  ==============  ==============  ==============
layer, x 70 to 165 um  row 138.51 um   row 139.65 um   row 140.79 um
=====================  ==============  ==============  ==============
M3 used                76 %            80 %            73 %
M5 used                67 %            86 %            68 %
M7 used                46 %            100 %           46 %
=====================  ==============  ==============  ==============

The M6 straps lie at 4.86 + 5.4 k um and the M8 straps at 14.66 + 25 k um.
Three M8 straps, at y 64.66, 139.66 and 189.66 um, lie on an M6 strap.
Because the grid joined M8 to M6 directly, each of them got a row of vias
along the whole width of the die (289 um), and their M7 landing pads closed
M7 there. The five other M8 straps had no via to M6 at all, so the supply
reached M6 only along these three rows. The buses between the reference
builder, north of the memory row, and the lanes and the channel, south of
its top edge, all cross near y 140 um. With M7 closed there, they dropped to
M3 and M5 for that one row, and most of the overflow was at the mouth of the
channel between ``u_orig0`` and ``u_orig1``.

The horizontal overflow had two other sources:

* The reference builder's window filters (``u_ref.g_window[0]`` and ``[1]``)
  overflow M2 and M4. Full adders and majority gates cover 14 % of the area
  there against 3 % over the die, with 118 ``FAx1`` cells in 11 by 9 um.
* ``u_orig1`` is crossed on M6, the only horizontal layer over a memory, by
  nets between logic in the channel (x 38 to 46 um) and logic east of the
  memory (x 71 to 84 um), most of them lane nets and buffers from timing
  repair. Only 3 of the 135 nets at the channel mouth belong to memory pins.

Fix
---

Two changes went into run G3:

* The grid has M7 straps (0.288 um wide, 0.096 um apart, 10.8 um pitch, over
  the M5 straps), with vias from M6 to M7 and from M7 to M8 where they cross,
  and no direct vias from M6 to M8 (``flow/power.tcl``, ``flow/settings.tcl``,
  section Power grid). Every M8 strap now reaches M6, and the vias from M6 to
  M7 are 1,944 small arrays instead of three rows across the die.
* The global router keeps back 15 % of M4 instead of 25 %. M4 carries no
  cell pins, only the memories' pins at their edges, and after the grid change
  6 of the 10 edges left over were on M4, north of the memory row
  (``flow/settings.tcl``, section Routing).

The M7 row at y 139.65 um then has no overflow, and the tightest area of the
die is at the pin edge of ``u_orig1``::

  [INFO LPN-0155] Adjustments of layers: M1 25%, M2 25%, M3 25%, M4 15%, M5 25%, M6 10%, M7 10%.
  [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (49.0, 134.5) (51.3, 136.8) um: 120% of what detailed routing can fill; 1.1% of the die is above 100%.
  route_global: 4 gcell edges over capacity

Results
-------

Setup is at SS and hold at FF, in ps. The first route is before the repair
on global routes, and its slacks are those under 0 (0.0 where all meet).

===================================  ============  ============  ============
figure                               G1            G2, grid      G3, grid
                                                                 and M4
===================================  ============  ============  ============
placement setup WNS                  +1.8          +19.3         +19.3
insertion at the far corner, SS      336.6         338.1         338.1
largest insertion, SS                371.2         376.6         376.6
skew, SS                             55.9          60.1          60.1
overflow, first route (edges)        13            10            5
first route setup WNS / TNS, SS      -26.1 / -224  -19.7 / -197  -17.4 / -160
first route hold WNS / TNS, FF       -21.1 / -553  -23.2 / -726  -22.7 / -731
overflow after repair (edges)        9             11            4
setup WNS after repair, SS           +10.8         not kept      +14.0
hold WNS after repair, FF            +8.9          not kept      +8.9
===================================  ============  ============  ============

G2 and G3 have the same floorplan and placement, so their clock trees are
equal. In G3 the repair on global routes resized about 25,000 cells and
added about 5,000 buffers, 3,100 of them for hold.

The four edges left in G3 are each one track over, with free tracks:

=======================  ==========  ==========================================
gcell (um)               direction   place
=======================  ==========  ==========================================
48.45, 126.54            horizontal  pin edge of ``u_orig1``, nets crossing it
74.67, 172.71            horizontal  adders of the reference builder's windows
74.67, 176.13            horizontal  adders of the reference builder's windows
86.07, 125.97            vertical    lanes, below the memory row's top edge
=======================  ==========  ==========================================

Changes that did not help
-------------------------

These were tried and taken back. The counts are the edges over capacity at
the first route and after the repair.

=========================================  ==========  =========================================
change                                     overflow    finding
=========================================  ==========  =========================================
cells held to 40 % in the channel of the   144, 115    legalization emptied the channel (1 %
original memories and 8 um above it, with              of cells), the pair copies moved east of
two more sites beside every adder                      ``u_orig1``, and the crossing at y 140 um
                                                       moved into the lanes
the same, blockages lifted after global    133, 115    the channel kept 28 % of cells, and the
placement                                              crossing stayed in the lanes. The
                                                       specification also keeps the channel
                                                       free of blockages.
two more sites beside every adder alone    33, 51      the crossing at y 140 um grew, and the
                                                       adder clusters still overflowed
routability-driven global placement        13, 9       the same placement as G1, because the
                                                       placer already spreads for routes
M5 reserve 10 %                            14, 13      the closed M7 row is the limit, not M5
grid fix and adder padding                 19, 34      worse than the grid fix alone
100 rounds of congestion repair, on G2     10, 11      no change, the router ends before its
                                                       round limit
M6 and M7 reserve 5 % (after G3)           5, 4        no change
=========================================  ==========  =========================================

Not done and not checked
------------------------

* Detailed routing was not started, because 4 edges are still over capacity.
  GDS, the final timing on extracted wires and the whole sign-off run were
  therefore not made, and no DRC, antenna or routed timing figure exists.
* The IR drop of the new grid is not analyzed. The floorplan check (192
  checks) and the early sign-off pass on the G3 placement.
* The specification, section Floorplan, describes the grid with straps on M5
  and M6 only, so it needs the M7 straps added.
* The largest insertion, 376.6 ps, is over the 350 ps budget, as in G1.
