Release 1.4: edge and corner CTUs within 4,096 cycles with the worst order of records
=====================================================================================

Release 1.3 kept every CTU within 4,096 cycles at partner latencies of 1 to
16 cycles while every CTU split to depth 3. With the worst order of records,
a CTU of every node after one of the fewest, CTUs on the bottom edge, in the
corner and at the row start after a right column 32 samples wide went up to
4,131 cycles between last records. Release 1.4 changes two rules of the
sequencer's pick, adds five cases to the bench that fail on 1.3, and
rebuilds the layout from synthesis.

Cause
-----

In a CTU on the right or bottom edge the PBs of depth 3 beyond the edge
follow each other without waiting, so depth 3 had a PB in work almost to its
end. The final passes of depths 1 and 2 start only while depth 3 has none in
work (specification, Sequencing), and depth 1's candidate blocks came last of
all. The chain of depth 1, four nodes each behind its predecessor's
reconstruction, therefore ran late with little else for the lanes, set the
CTU's decision and, through its last return, the CTU's end. That period left
38 cycles for the difference of the record tails, which reaches 84.

Traced on 1.3 (commit ``878aa5f``) in a 4 x 3 picture with a bottom row 32
lines high, the odd CTUs whole, at a partner latency of 10, the bottom-edge
CTU (0,2) sent depth 3's last final pass 2,591 cycles after its start, ran
depth 1's final passes from 2,608 to 3,932, was decided at 3,879 with its
lanes idle 944 cycles, and its last record came 4,100 cycles after that of
the whole CTU (3,1). In a picture with a last column 32 samples wide at a
partner latency of 16, the right-edge CTU (3,0) ran depth 1's final passes
from 2,001 to 3,732, was decided at 3,679 and ended at 3,864, and the row
start (0,1) after it, a CTU of every node after one of 1 record, gave 4,101
cycles.

Mend
----

While the PB of depth 3 in work lies beyond the edge, the final-pass windows
of depths 1 and 2 stay open and depth 1's candidate blocks go ahead of depth
2's (commit ``cfe65d5``). Whole CTUs never meet that condition, so their
figures are unchanged. The same two traces on the mended RTL: (0,2) runs
depth 1's final passes from 1,838 to 3,458, is decided at 3,405 with its
lanes idle 470 cycles, and its interval is 3,626. (3,0) runs them from
1,328 to 3,100, is decided at 3,546 and ends at 3,632, and the row start's
interval is 3,938.

Other rules were tried on the same sweep (latencies 1 to 16, the 128
pictures of Y7 below) and not kept:

====================================================================  =======  ===============
rule                                                                  worst    runs over 4,096
====================================================================  =======  ===============
RTL of 1.3                                                            4,131    13
windows open beyond the edge                                          4,105    6
windows open, and depth 0's candidates ahead of depth 3's beyond      4,105    6
the edge
depth 1 ahead of depth 2 beyond the edge                              4,113    10
windows open, and depth 1 ahead of depth 2 in every edge CTU          4,292    351
windows open, and depth 3's candidates beyond the edge after those    4,495    1,103
of depths 0 and 1
windows open, and depth 3's candidates beyond the edge after every    4,553    1,682
other candidate
windows open, and depth 1 ahead of depth 2 beyond the edge (the       4,033    0
mend)
====================================================================  =======  ===============

A further trial let the early arm of the next CTU's merge stream pass over
readers of the top-left quarter that lie beyond the edge. It failed the
bench's word checks at a bottom row 32 lines high (for example ``pred depth
1 word 2240 ... expected 184 got 126``), because a PB beyond the edge still
reads the picture's samples next to it, and it was dropped.

Test
----

Five generated cases were added to run 1 of the bench. Each is every CTU of
a 4 x 3 picture with noise, whose CTUs alternate between whole (1 record, or
the fewest that an edge CTU allows) and split to every node:
``bottom_odd`` and ``bottom_even`` with a bottom row 32 lines high
(``PIC_LAST`` 0x0003_0007), ``corner_even`` and ``corner_odd`` with a corner
of 48 x 32 samples (0x0003_0005), and ``corner_short`` with a corner of
32 x 24 (0x0002_0003). Run 1 takes them at partner latencies of 8 to 16
(``tb/README.rst``). On 1.3 run 1 fails::

    BENCH FAIL ctu_cycles over 4096 with early skip off and a partner latency of 16 or less (case@latency:cycles): bottom_odd@9:4097 bottom_odd@10:4100 corner_short@11:4106 corner_even@13:4100 corner_short@16:4113

On the mended RTL it passes::

    CASE workload ctu_cycles 3790
    CASE edge_right ctu_cycles 3909
    CASE edge_bottom ctu_cycles 3692
    FIGURE ctu_cycles 3909
    CASE bottom_odd ctu_cycles 3731 / 3742 (latency 9 / 10)
    CASE corner_short ctu_cycles 3770 / 3950 (latency 11 / 16)
    CASE corner_even ctu_cycles 3819 / 3779 (latency 13 / 14)
    CASE bottom_even ctu_cycles 3721 (latency 8)
    CASE corner_odd ctu_cycles 3821 (latency 13)
    BENCH PASS

The CASE lines of a case are folded into one line here. The sign-off's
bench figure ``bench_ctu_cycles`` goes from 4,054 to 3,909. The twelve runs
of the bench took 39.7 s in the sign-off's bench check (``rtl_simulation_s``),
against about 25 s before, at the edge of the 40 s that the sign-off's
guide asks for.

Y7: partner latencies 1 to 16 by hand
-------------------------------------

Y7 ran the testbench's workload test in Verilator, one case at a time, at
every partner latency from 1 to 16 cycles, on the RTL of 1.3 and on the
mended RTL. Besides the bench's cases it took pictures made for the run alone
with the generator's functions, each with CTUs that alternate between a
merge exact at depth 0 (1 record) and exact at depth 3 (every node), in both
phases: 4 x 3 pictures with every last width and height of 8 to 64 samples
(128 pictures), 2 x 3 pictures with six last sizes, and 1 x 4 pictures with
every last width. It also ran the pictures of Y6. Worst interval between
last records over the latencies:

==================================================  ====================  ====================
cases                                               1.3                   1.4
==================================================  ====================  ====================
4 x 3 alternating, whole last CTUs                  3,852 (latency 11)    3,852 (latency 11)
4 x 3 alternating, last height 8 to 56              4,100 (latency 10)    3,889 (latency 13)
4 x 3 alternating, last width 8 to 56               4,105 (latency 16)    4,033 (latency 16)
4 x 3 alternating, both below 64 (corners)          4,131 (latency 16)    4,033 (latency 16)
2 x 3 alternating, six last sizes                   4,115                 4,033
1 x 4 alternating, last width 8 to 64               3,962                 3,840
Y6's pictures (last sizes, corners, mixed QPs)      4,058                 4,033
the bench's seven 4 x 3 pictures                    4,113                 4,020
``workload``, ``sustained``, ``alternating``        3,802, 3,786, 3,830   3,802, 3,786, 3,830
==================================================  ====================  ====================

Of the 3,120 runs, 23 exceeded 4,096 cycles on 1.3 and none on the mended
RTL. The highest figure, 4,033, comes at a last column 8 samples wide with a
partner at 16 cycles, whatever the order of records, 63 cycles under the
limit.

Layout
------

The mended RTL was laid out from synthesis with the flow of 1.3 at eight
threads. Global routing of that first layout, trial L15a, left seven gcell
edges into the layers' reserve, above the stage's limit of five, along the
tap column at x = 85.5 um between y = 172 and 188 um. That is the channel
north of the memory row between ``u_orig1`` and ``u_recon0``, where the
lanes along the north edge meet the reference builder. Its slack at global route was -6.3 ps at SS. A lower
global density (0.60, trial L15b) left the same seven edges and was not
kept.

The placement now holds the density to 55 % in a band north of the memory
row from the east edge of ``u_orig1`` to the west edge of ``u_recon0``, up
to the core's top (``flow/place_global.tcl``, ``north_gap_density`` in
``flow/settings.tcl``, commit ``6e7cb4b``). A trial of that band at six
threads, L15c, left two edges. L15, the same at eight threads, left two
edges, at x 90.6 um, y 100.9 um and x 84.9 um, y 105.5 um, with -2.0 ps of
setup at SS at global route. Detailed routing ended with no violation, the
ECO stage gave three port registers of ``merge_data`` (bits 61, 89 and 97)
their own buffers, and the flow's final timing met setup and hold with its
margins. Its final DEF has sha256 ``6dfbd1ba84d75f37``.

========  =================================  ==========================  =======================
run       placement                          edges into the reserve      setup at SS, GRT
========  =================================  ==========================  =======================
L15a      flow of 1.3                        7 (x 85.5 um, y 172-188)    -6.3 ps
L15b      global density 0.60                7 (the same)                not read
L15c      band at 55 %, six threads          2                           not read
L15       band at 55 %, eight threads        2                           -2.0 ps
========  =================================  ==========================  =======================

On a new machine, ``make final views picture_final THREADS=8`` rebuilt L15
from synthesis in 20 min 50 s with the same final DEF, and every committed
view came out unchanged.

W19: the whole sign-off of L15, and its own checks K19
------------------------------------------------------

X9, ``signoff run --only slack,electrical,crossings`` on L15, passed with
+1.6 ps of setup at SS and +0.7 ps of hold at FF. W19 is ``make signoff
SIGNOFF_RECORD=--record SIGNOFF_JOBS=8 THREADS=8`` in the working tree at
commit ``801b892`` with the flow build of L15 in place (the views rebuilt,
the committed ones equal). It took 2 hours 44 minutes and failed. Its output
is in ``signoff_w19.txt``::

    SIGNOFF FAIL tempest_rdo (not signed off): 26 passed; failed: gatesim, power, ir; not applicable: frozen, antenna, levels, faults, record
    final/test=workload,... fail: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
    power run error: the workload ... fails on the final netlist: no verdict after 40 minutes

Run 1 of the bench now holds 21 cases and 844 us of simulated time. The
sign-off repeats it on the netlists, and on the final netlist it had
reached the 13th case (450 us) after about an hour, so neither the gate-level
check nor the activity run for power and IR drop gave a verdict. All twelve
runs passed on the synthesized netlist (run 1 in 485 to 734 s), and the
equivalence check proved the final netlist against the RTL. The bench's own
check took 86.7 s for the twelve runs in RTL, against the 40 s that the
sign-off's guide asks for. Every other check passed. The cure is a shorter
run 1, which was not made in this session.

=====================================  ====================  ====================
figure                                 W17, layout L14       W19, layout L15
=====================================  ====================  ====================
setup, func, SS                        +19.7 ps              +1.6 ps
hold, func, FF                         +1.4 ps               +0.7 ps
setup at TT and FF                     +141.5, +204.2 ps     +131.8, +185.8 ps
``bench_ctu_cycles``                   4,054                 3,909
synthesized cells                      134,059               134,406
cell area                              27,818 um2            27,583 um2
wire length                            1.435 m               1.389 m
power at TT on the workload            114.9 mW              no verdict
static IR drop, VDD and VSS            1.52 %, 1.54 %        no verdict
clock latency and skew at SS           304.1, 53.9 ps        301.2, 55.7 ps
port skew                              18.4 ps               25.6 ps
mutants caught, all and control        29 of 30, 18 of 20    29 of 30, 18 of 20
line and branch coverage               99.7 %, 99.6 %        99.7 %, 99.6 %
bench runs in the RTL simulation       25.3 s                86.7 s
=====================================  ====================  ====================

The own checks of the same run (K19)::

    CHECK PASS xcheck 0/18000
    CHECK PASS turnaround 5cycles
    CHECK PASS scan-shift 8/8
    CHECK PASS utilization 64.9%
    CHECK PASS vt-share 2.9%
    CHECK PASS clock-skew insertion=338.9ps,skew=58.3ps
    CHECK PASS liberty_models largest=0.77ps
    CHECK FAIL stack ...,worst_slack=82.3ps,largest_difference=13.0ps ss setup models and flat differ by -13.0 ps at above_out_data[2] -> above_in_data[2]; ss hold models and flat differ by +10.9 ps at above_out_data[2] -> above_in_data[2]

In the stack every ``above_out_data`` bit reads 3 to 13 ps later flat than
from the models, where K17 had 3.5 ps at most, while the models agree with
the extracted netlist within 0.77 ps port by port. The cause was not
diagnosed. The link still meets with +82.3 ps of setup at SS and +147.4 ps
of hold at FF. The four items stand in ``signoff/pending``.

CI on a clean clone of commit ``d555d40`` with an empty HOME (C11) passed in
20 min 37 s. Not run: the release run of 1.4, and the sign-off's ``drc`` on
draws of windows other than the default.
