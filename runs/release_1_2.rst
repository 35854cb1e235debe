Release 1.2: three defects of 1.1 mended
========================================

Three defects of the RTL of release 1.1 were shown on input that the
interface allows. Release 1.2 mends them in the RTL, adds a test of each to
the testbench where a simulation can show it, and rebuilds the layout from
synthesis. Nothing else in the sequencing changes.

The testbench gained three generated cases. ``prune48`` is six CTUs at
``ctu_y`` = 0 whose merge prediction equals the original on depth-1 node 3
alone, with early skip on, so node 3 is skipped and depth-3 nodes 48 to 63
are pruned in every CTU. ``edge_right`` is row 0 of a 3 x 2 picture whose
last column is 32 samples wide (``PIC_LAST`` 0x0007_0003), then CTU (0,1),
so the interval after the right-edge CTU is counted. ``edge_bottom`` is the
bottom row of a 6 x 2 picture whose last row is 32 lines high
(``PIC_LAST`` 0x0003_0007). The workload run now takes a list of cases with a
core reset and a fresh configuration between them, and ``FIGURE
ctu_cycles`` is the worst interval over the cases at the standard partner
latency: ``+test=workload +case=workload,edge_right,edge_bottom,prune48@100``.

Y3: the new tests on the RTL of 1.1
-----------------------------------

Run 1 on the RTL of commit ``a09a5b1``, in Verilator and in the four-state
simulator alike::

    CASE workload ctu_cycles 3928
    CASE edge_right ctu_cycles 4713
    CASE edge_bottom ctu_cycles 4206
    FIGURE ctu_cycles 4713
    BENCH FAIL pred depth 3 word 64 (block 8,0): prediction sample (0,0) expected 202 got 58 (at 4841.880 ns, cycle 5140, case prune48)

The failing word is the first of depth-3 node 16 of CTU (0,0). With the
partner starting each return a fixed number of cycles after the PB's last
word, ``prune48`` passed at 16 to 22 and at 24 cycles and failed at 23, at
25 to 30, at 64, 100 and 150. The intervals of ``edge_right`` were 3,087
cycles for the right-edge CTU itself and 4,713 for the CTU after it; in
``edge_bottom`` they alternated between 3,249 and 4,206.

Merge words parked over live neighbors
--------------------------------------

The next CTU's merge words 0 to 447 overwrite ``u_recon0`` and the top-left
quarter of each depth's reconstruction memory. The sequencer armed their
stream once node 3 of depth 1, node 12 of depth 2 and node 48 of depth 3 had
started, and counted a pruned node as started. A skip of depth-1 node 3
prunes node 48 while depth 3 may still be far from the quarter's earlier
readers, so the arm came early and nodes such as 13, 16 and 36 read the
next CTU's samples. The arm now takes, at each of depths 1 to 3, the named
node's start, or the depth's scan past it with no PB at or before it still
waiting in the gather registers. The scan advances only while the gather
registers are empty, so that state means every searched node up to the named
one has started. The cycle model's check of parked words against later
reads shares the rule and was changed with it.

The CTU after a picture edge
----------------------------

A PB beyond the picture's edge has no available neighbors, so it does not
wait for its predecessors, and an edge CTU's depth-3 chain is short. Such a
CTU is bound by the lanes, and depth 0, whose candidate blocks were picked
last, sent its last final pass just before the CTU ended. The next CTU's
merge stream, which waits for depth 0's last reconstruction, was armed only
then (594 cycles after the edge CTU's decision in the traced ``edge_right``
run, against 236 cycles before it after a whole CTU), and its first depth-3
block came that much later. In a CTU on the right or bottom edge, depth 0's
candidate blocks now go ahead of those of depths 1 and 2. Whole CTUs keep
their schedule to the cycle.

A core reset during a waiting APB read
--------------------------------------

The bridge refused an access while the core reset was seen in ``pclk``, and
took that condition straight from the reset synchronizer, whose output rst_n
clears asynchronously. The refusal fed ``pready``, ``pslverr`` and the 32
read-data registers, which only the APB reset clears, so an edge of
``rst_n`` near a ``pclk`` edge could reach some of the 34 D inputs before
that edge and others after it, and complete a waiting read with OKAY and
the previous read's data. A second synchronizer (``reset_level_sync``) now
gives a level copy of the core reset: its first stage is cleared at once by
``rst_n`` and its second stage has no asynchronous clear, so the copy
changes only at ``pclk`` edges. It asserts at the first or second edge after
``rst_n`` falls and releases with the synchronizer, at the second edge after
``rst_n`` rises. The refusal and the clears of the handshake registers take
the level copy. A launch still waits on the asynchronous output, so no
access starts toward a core side that is already in reset and no request
toggle flips after it.

================================  ====================================  ====================================
registers                         1.1                                   1.2
================================  ====================================  ====================================
``pready_q``, ``pslverr_q`` and   ``refused`` from the asynchronous     ``refused`` from the level copy
``prdata_q``                      synchronizer output
``request_toggle``, ``busy``,     cleared by the asynchronous output    cleared by the level copy
``acknowledge_seen`` and the
acknowledge synchronizer
``launch``                        blocked by the asynchronous output    unchanged
================================  ====================================  ====================================

No simulation of the project can show the torn answer, because a zero-delay
simulation delivers the edge to every register at once. What the change
does show in simulation is the one cycle later refusal of an access that is
already waiting when the reset becomes seen: the first access after a
``rst_n`` pulse shorter than a ``pclk`` period, or one while ``pclk`` is
stopped, now completes with ``apb_pslverr`` and data 0 after one wait state.
The interface's Resets section states when ``pclk`` sees the core reset, and
the testbench's ``rst_short`` run holds that access to exactly one wait
state (it failed with zero before its check was brought to the interface).
The bridge's unit testbench passes on six seeds. The APB reset has the same
form, but while it is seen the APB master is itself in reset and no access
is in progress. The constraints bound every path from ``rst_n`` at one core
period and needed no change; the reset crossing in the sign-off
configuration now names the level copy among the synchronizer's registers.

Y4 and Y5: the mended RTL
-------------------------

Y4 is run 1 on the mended RTL (commit ``5a044b9``)::

    CASE workload ctu_cycles 3928
    CASE edge_right ctu_cycles 4036
    CASE edge_bottom ctu_cycles 4036
    FIGURE ctu_cycles 4036
    CASE prune48 ctu_cycles 7039 at partner latency 100, not in the figure
    BENCH PASS

``prune48`` alone also passed at partner latencies of 16, 20, 23, 25, 27,
30, 40, 60, 80, 100, 120, 150, 180 and 200 cycles, and the ``sustained``
and ``alternating`` cases kept 3,955 and 3,999 cycles.

Y5 measured the interval on cases generated for the run alone with the
generator's functions (noise, merge prediction exact at depth 3, ``CTRL``
0x5, eight modes with rates 8 + 4k, ``MERGE_RATE`` 40, ``SPLIT_RATE`` 20,
lambda 256 + 64 QP, QP 20), on the RTL before the edge change and the mended RTL, with the
worst interval after an edge CTU of each picture:

=================================  ============  ==========
picture                            1.1           1.2
=================================  ============  ==========
3 x 2, last width 8 to 56          3,960 to      3,859 to
                                   4,725         4,064
3 x 2, last height 8 to 56         3,706 to      3,720 to
                                   4,206         4,036
3 x 3, last width and height 32    4,713         4,036
6 x 2, last height 32              4,206         4,036
3 x 2, last width and height 8     4,226         3,853
=================================  ============  ==========

The worst is 4,064 cycles, after a right-edge CTU 8 samples wide. The
margin to 4,096 after edge CTUs is therefore small, 32 cycles, and the
cycle model, which covers whole CTUs only, gives no figure for them.

Layout L12 and its trials
-------------------------

L12 is the mended RTL rebuilt from synthesis with the flow of 1.1 at eight
threads, and these changes, each made after the trial named:

=====  ==============================================  ==============================================
trial  what stopped it                                 change for the next
=====  ==============================================  ==============================================
L12a   global routing left 6 gcell edges over          placement routability driven in both passes
       capacity (limit 5), all on M2 along the tap
       column at x 125 um, 20 to 36 um north of the
       memory row, where the reference builder's
       window multiplexers (AO32, OA222, AO221)
       filled 59 % of the area
L12b   5 edges, routed with no violation; the          the net from the ``clk`` pin to the spine's
       abstract refused 0.16 um wide M6 of ``clk``     root buffer keeps the default rule
       within 1 um of the west edge, where the router
       had tapered only 64 nm of the spine's wide
       rule
L12c   4 edges, flow setup +6.3 ps at SS, views built  the level copy of the core reset in ``pclk``
       (DEF ``9a2585043d7ff30b``); the sign-off's      gets its own first stage
       crossing check (run W13, stopped) failed: the
       synchronizer's first stage fed the level copy
       as well as its second stage
L12d   5 edges; flow setup -1.2 ps at SS on a          the routed repair keeps 10 ps of setup
       reference builder path (launch clock 309 ps,
       capture 250 ps), which the routed repair,
       sizing cells only, left at -0.65 ps on its
       wires
L12e   the same -1.2 ps: the routed repair found no    the repair on global routes keeps 10 ps of
       move on that path                               setup, where it kept none
=====  ==============================================  ==============================================

L12 (final DEF sha256 ``a8bd7b31d4d3854e``, views committed in ``cafdbf3``)
ends global routing with 4 edges one track into the reserve, all on M2 at
x 85.5 um, 157 to 164 um, which detailed routing routed with no violation.
The flow's final timing reads +13.6 ps of setup at SS on the same reference
builder paths. The sign-off's ``slack``, ``electrical`` and ``crossings``
checks, run alone on it before the whole sign-off, passed with +9.0 ps of
setup at SS and +4.5 ps of hold at FF. The changes made after L12a, L12b,
L12d and L12e stay in the flow.

W13: the first whole sign-off, stopped
--------------------------------------

W13 ran ``make signoff`` with ``--record`` on L12c and was stopped after 15
minutes, when its crossing check failed::

    FAIL  crossings    6 of 7 items passed, 300 s
            fail reset/rst_n: u_apb.u_core_reset_pclk.rst_n_level: matches no crossing that an earlier entry has not taken

A run of that check alone with the entry removed then failed on the
structure itself: the synchronizer's first stage fed both the level copy and
its own second stage. The level copy got a synchronizer of its own (trial
L12d), and the crossing check passed on L12 (7 of 7).

W14: the whole sign-off of L12, and its own checks K15
------------------------------------------------------

W14 is ``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=8 THREADS=8`` in
the working tree at commit ``cafdbf3`` with the flow build of L12 in place
(the views rebuilt, the committed ones equal). The sign-off took 1 hour 5
minutes; its output is in ``signoff_w14.txt``::

    SIGNOFF PASS tempest_rdo: 29 passed; not applicable: frozen, antenna, levels, faults, record

=====================================  ====================  ====================
figure                                 W12, layout L11d      W14, layout L12
=====================================  ====================  ====================
setup, func, SS                        +3.0 ps               +9.0 ps
hold, func, FF                         +4.6 ps               +4.5 ps
setup at TT and FF                     +117.6, +174.7 ps     +131.1, +183.4 ps
``bench_ctu_cycles``                   3,928                 4,036
synthesized cells                      134,200               134,792
cell area                              27,881 um2            27,801 um2
wire length                            1.452 m               1.422 m
power at TT on the workload            112.9 mW              113.1 mW
static IR drop, VDD and VSS            1.52 %, 1.38 %        1.56 %, 1.55 %
clock latency and skew at SS           305.7, 46.5 ps        304.1, 44.8 ps
port skew                              21.9 ps               20.9 ps
mutants caught, all and control        29 of 30, 18 of 20    29 of 30, 18 of 20
line and branch coverage               99.7 %, 99.6 %        99.7 %, 99.6 %
=====================================  ====================  ====================

The cycle figure now includes the CTUs after edge CTUs and rose by 108
cycles, within 4,096. The power is taken over the ``workload`` case alone,
the first of the workload run's four cases (27 to 20,232 ns), as before over
the whole run. The surviving mutants are 9, 102 and 106, as in W12.

Every own check of the same run passed (K15)::

    CHECK PASS xcheck 0/18000
    CHECK PASS turnaround 5cycles
    CHECK PASS scan-shift 8/8
    CHECK PASS utilization 65.3%
    CHECK PASS vt-share 3.1%
    CHECK PASS clock-skew insertion=331.8ps,skew=46.7ps
    CHECK PASS liberty_models largest=5.57ps
    CHECK PASS stack column_pins_without_access=0,column_violations=0,column_unrouted=0,column_link_misses=0,worst_slack=103.7ps,largest_difference=1.0ps

The stack's link meets at +103.7 ps of setup at SS and +145.2 ps of hold at
FF from the models (+104.2 and +145.2 ps flat), and the column of four
routed with every pin reached. The Liberty models agree with the extracted
timing within 5.57 ps, against 0.81 ps in K14 and the check's 10 ps.

W15: the release run of 1.2
---------------------------

W15 is ``make signoff SIGNOFF_RECORD=--release SIGNOFF_JOBS=8 THREADS=8``
from a clean clone of the release commit ``c768b6f``, with an empty build
folder and an empty HOME. It rebuilt L12 from synthesis with the same final
DEF (``a8bd7b31d4d3854e``), so the committed views were rebuilt alike, and
took 1 hour 17 minutes in all. Its output is in ``signoff_w15.txt``::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tempest_rdo: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure met W14's within the record check's 2 %, and its own checks
(K16) gave the same lines as K15.

Not run: CI on a clean clone after these commits, and the sign-off's
``drc`` on draws of windows other than the default.
