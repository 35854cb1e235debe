Release 1.3: CTUs within 4,096 cycles at every partner latency
===============================================================

Release 1.2 met 4,096 cycles between last records after edge CTUs only with
a partner that starts its returns near 16 cycles after a PB's last word. The
interface lets the partner start a return at any time after that word, and
with a faster partner the intervals at and after edge CTUs, and at whole
CTUs after them, went up to 4,530 cycles. Release 1.3 changes one rule of
the sequencer's pick, adds a test that fails on 1.2, and rebuilds the layout
from synthesis.

Cause
-----

Depth 0's four final passes form a chain of their own: each transform block
goes east only once the previous one is back, about 500 cycles for 64 cycles
of lane work. In 1.1 depth 0's candidate blocks were picked last. Where the
lanes finished before the depth-3 chain, which happens in edge CTUs and with
a partner faster than 16 cycles, that chain ran after the CTU's decision.
The CTU then ended about 500 cycles after its decision, and the next CTU's
merge stream, which waits for depth 0's last reconstruction, was armed only
at the end. Release 1.2 sent depth 0 first in edge CTUs alone. That kept the
CTU after an edge CTU within the target at 16 cycles, but made depths 1 and
2 the edge CTU's last lane work, so its decision came at the end of its
search, and whole CTUs kept the old order and the same tail at faster
partners. Traced at a partner latency of 8 on the picture with a 32-line
bottom row, 1.2's whole CTU (3,1) was decided 3,303 cycles after its start
and ended 3,842 cycles after it, and the bottom-edge CTU (0,2) after it was
decided 3,895 cycles after its own start.

Depth 0's candidate blocks now go ahead of those of depths 2 and 1 in every
CTU, and the edge-CTU rule is gone. Depth 0's final passes then run during
the search in every CTU, the next CTU's stream is armed early, and in the
traces at partner latencies of 10 and 16 every CTU ended 90 to 185 cycles
after its decision.
The same trace on the new RTL gives 3,454 and 3,633 cycles for a whole CTU's
decision and end at a partner latency of 10, and 3,879 and 4,058 for the
bottom-edge CTUs, whose idle lanes are listed below as the margin's limit.

Test
----

The testbench's workload test now fails when a case at a partner latency of
16 cycles or less, with early skip off and no slowed stream, has an interval
over 4,096 cycles. Two generated cases were added, each every CTU of a 4 x 3
picture with noise, a merge prediction exact at depth 3 and the complement
of the samples above it: ``edge_rows`` with a bottom row 32 lines high
(``PIC_LAST`` 0x0003_0007) and ``edge_column`` with a last column 32 samples
wide (0x0007_0003). Run 1 of the bench now reads::

    +test=workload +case=workload,edge_right,edge_bottom,prune48@100,edge_rows@1,edge_rows@4,edge_rows@7,edge_rows@10,edge_rows@14,edge_column@2,edge_column@6,edge_column@9,edge_column@12

On the RTL of 1.2 (commit ``5176b02``) it fails::

    CASE edge_rows ctu_cycles 4294 / 4177 / 4436 / 4073 / 3971 at partner latency 1 / 4 / 7 / 10 / 14
    CASE edge_column ctu_cycles 4163 / 4184 / 4355 / 4165 at partner latency 2 / 6 / 9 / 12
    BENCH FAIL ctu_cycles over 4096 with early skip off and a partner latency of 16 or less (case@latency:cycles): edge_rows@1:4294 edge_rows@4:4177 edge_rows@7:4436 edge_column@2:4163 edge_column@6:4184 edge_column@9:4355 edge_column@12:4165

On the mended RTL (commit ``c6aa5f0``) it passes::

    CASE workload ctu_cycles 3790
    CASE edge_right ctu_cycles 4054
    CASE edge_bottom ctu_cycles 4036
    FIGURE ctu_cycles 4054
    CASE edge_rows ctu_cycles 3686 / 3689 / 3925 / 4058 / 3958 (latency 1 / 4 / 7 / 10 / 14)
    CASE edge_column ctu_cycles 3652 / 3617 / 3829 / 3723 (latency 2 / 6 / 9 / 12)
    BENCH PASS

The CASE lines of each new case are folded into one line here. The twelve
runs of the bench take about 25 s in Verilator, against about 9 s before.

Y6: partner latencies 1 to 16 by hand
-------------------------------------

Y6 ran the testbench's workload test in Verilator, one case at a time, at
every partner latency from 1 to 16 cycles, on the RTL of 1.2 and on the
mended RTL. Besides the bench's cases it took 4 x 3 pictures made for the
run alone with the same generator functions: last widths and last heights of
8 to 56 samples, corner CTUs of 8 x 8, 32 x 32 and 56 x 56 samples, and eight
pictures with a random last width and height, a random QP in each CTU and
the exact merge at a random depth in each CTU. Worst interval between last
records over the latencies:

===============================================  ====================  ====================
cases                                            1.2                   1.3
===============================================  ====================  ====================
4 x 3, bottom row 32 lines high                  4,436 (latency 7)     4,058 (latency 10)
4 x 3, last column 32 samples wide               4,355 (latency 9)     4,054 (latency 16)
4 x 3, last width 8 to 56                        4,361 (latency 9)     4,054 (latency 16)
4 x 3, last height 8 to 56                       4,530 (latency 8)     4,058 (latency 10)
4 x 3, corner CTUs                               4,361 (latency 9)     4,058 (latency 10)
4 x 3, mixed contents and QPs, eight pictures    4,407 (latency 9)     4,033 (latency 16)
``edge_right``                                   4,332 (latency 7)     4,054 (latency 16)
``edge_bottom``                                  4,058 (latency 10)    4,058 (latency 10)
``workload``                                     3,936 (latency 14)    3,802 (latency 15)
``sustained``                                    4,008 (latency 14)    3,786 (latency 15)
``alternating``                                  3,999 (latency 16)    3,830 (latency 15)
===============================================  ====================  ====================

The mended RTL stays within 4,096 cycles everywhere, with 38 cycles to
spare at worst. The pictures with a bottom row of 32 lines set that worst
case at latency 10: there the PBs of depth 3 beyond the edge follow each
other without waiting, so depth 3 rarely stands empty, the final-pass windows
of depths 1 and 2 seldom open, and the bottom-edge CTU's lanes stand idle
944 cycles against 519 in a whole CTU. A trial that also opened those windows
while depth 3 works beyond the edge brought that case to 3,680 cycles and the
worst over all cases to 4,054. It was not kept, because the target is met
without it.

Layout L13 and W16
------------------

L13 is the mended RTL rebuilt from synthesis with the flow of 1.2 at eight
threads (final DEF sha256 ``78c01a44797d13c5``). It ended global routing
with one gcell edge into the reserve, routed with no violation, and read
+10.3 ps of setup at SS in the flow. Its views were committed in
``33b4917``. The sign-off's ``slack``, ``electrical`` and ``crossings``
checks, run alone on it (probe), already showed the hold miss below, which
was not read before W16 started.

W16 is ``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=8 THREADS=8`` at
commit ``e1390e3`` with L13's flow build in place::

    FAIL  slack        40 of 42 items passed, 1058 s
            fail hold/func/FF: -0.008718 ns (at least 0), merge_valid to u_seq.u_merge.in_valid$_DFF_P_/D; 2 of 73395 endpoints miss, by 0.01329 ns in all
    SIGNOFF FAIL tempest_rdo (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, levels, faults, record

Every other check passed, the bench with ``bench_ctu_cycles`` 4,054 and the
mutants among them. Its ``--record`` had written its figures to
``runs/signoff.csv``, which was put back to W14's, and its own checks were
stopped once L13 was set aside.

The repair on routed wires had stopped short of its hold margin on
``merge_valid`` (the router's warning that not every hold check could be
repaired within margin), because the net also feeds a merge port counter
whose setup at SS was down to +20 ps. The sign-off reads these port paths at
FF about 20 ps worse than the flow: its reference register for the port
budgets at FF arrives 205 ps after the clock pin against 172 ps in the
flow's session, and its capture clock arrives at 270 ps against 217 ps. A
session of the router with the sign-off's FF constraints and parasitics gave
the sign-off's figure, and one with the flow's own gave +11.0 ps.

Trial L14a raised the ports' hold margin in the routed repair from 40 to
60 ps. It added no buffer on those paths, and the sign-off's slack check
then failed on hold at FF (-10.5 ps, five endpoints behind ``merge_valid``)
and on setup at SS (-2.3 ps, ``merge_data[84]``). The margin went back to
40 ps.

Layout L14
----------

After the hold repair, the routed repair now gives every data-port register
that is still short of its margin at the fast corner a buffer before its own
D pin, round by round, while its setup keeps 40 ps. In L14 four rounds
buffered 9, 6, 1 and 1 registers of the merge port, and the rest of the flow
is that of L13 (final DEF sha256 ``27efa16d9383108c``, views committed in
``8bd6c3f``). The sign-off's ``slack``, ``electrical`` and ``crossings``
checks, run alone on it, passed with +19.7 ps of setup at SS and +1.4 ps of
hold at FF, on an internal path of the reference builder that L13 had at
+1.3 ps.

W17: the whole sign-off of L14, and its own checks K17
------------------------------------------------------

W17 is ``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=8 THREADS=8`` in
the working tree at commit ``8bd6c3f`` with the flow build of L14 in place
(the views rebuilt, the committed ones equal). The sign-off took 1 hour 19
minutes; its output is in ``signoff_w17.txt``, and W16's in
``signoff_w16.txt``::

    SIGNOFF PASS tempest_rdo: 29 passed; not applicable: frozen, antenna, levels, faults, record

=====================================  ====================  ====================
figure                                 W14, layout L12       W17, layout L14
=====================================  ====================  ====================
setup, func, SS                        +9.0 ps               +19.7 ps
hold, func, FF                         +4.5 ps               +1.4 ps
setup at TT and FF                     +131.1, +183.4 ps     +141.5, +204.2 ps
``bench_ctu_cycles``                   4,036                 4,054
synthesized cells                      134,792               134,059
cell area                              27,801 um2            27,818 um2
wire length                            1.422 m               1.435 m
power at TT on the workload            113.1 mW              114.9 mW
static IR drop, VDD and VSS            1.56 %, 1.55 %        1.52 %, 1.54 %
clock latency and skew at SS           304.1, 44.8 ps        304.1, 53.9 ps
port skew                              20.9 ps               18.4 ps
mutants caught, all and control        29 of 30, 18 of 20    29 of 30, 18 of 20
line and branch coverage               99.7 %, 99.6 %        99.7 %, 99.6 %
bench runs in the RTL simulation       about 12 s            25.3 s
=====================================  ====================  ====================

The cycle figure is that of ``edge_right`` at a partner latency of 16, and
the bench's run 1 passed with every edge picture within 4,096 cycles. The
surviving mutants are 9, 102 and 106, as in W14.

Every own check of the same run passed (K17)::

    CHECK PASS xcheck 0/18000
    CHECK PASS turnaround 5cycles
    CHECK PASS scan-shift 8/8
    CHECK PASS utilization 65.3%
    CHECK PASS vt-share 3.1%
    CHECK PASS clock-skew insertion=336.8ps,skew=54.6ps
    CHECK PASS liberty_models largest=0.73ps
    CHECK PASS stack column_pins_without_access=0,column_violations=0,column_unrouted=0,column_link_misses=0,worst_slack=62.2ps,largest_difference=3.5ps

The stack's south link meets at +62.2 ps of setup at SS from the models
(+62.7 ps flat), against +103.7 ps on L12. The port hold buffers of L14 all
stand at the merge port on the west edge, so the change comes with the new
placement, and the own checks of L13 were not run to show it there. The
Liberty models agree with the extracted timing within 0.73 ps.

W18: the release run of 1.3
---------------------------

W18 is ``make signoff SIGNOFF_RECORD=--release SIGNOFF_JOBS=8 THREADS=8``
from a clean clone of the release commit ``f97328c``, with an empty build
folder and an empty HOME. It rebuilt L14 from synthesis with the same final
DEF (``27efa16d9383108c``), so the committed views were rebuilt alike, and
took 1 hour 25 minutes in all. Its output is in ``signoff_w18.txt``::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tempest_rdo: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock check had nothing to compare in that clone. Every figure met
W17's within the record check's 2 %, and its own checks (K18) gave the same
lines as K17.

Not run: CI on a clean clone after these commits, and the sign-off's
``drc`` on draws of windows other than the default.
