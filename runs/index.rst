Runs
====

One row for each run that decided something. WNS and TNS are setup at SS in
ps with scan flip-flops, clock gates, 5 % OCV and the specification's
uncertainty, from the stage named; hold is not judged before the clock tree.
Area is the standard-cell area of the synthesized netlist by Liberty.

=====  ==========================  =================  ==========  ========  ======  ========  ==========  =============
run    RTL                         stage reached      WNS         TNS       hold    overflow  DRC         cells / area
=====  ==========================  =================  ==========  ========  ======  ========  ==========  =============
S1     ``acaf9ce`` and control     synthesis          -647 \*     n/a       n/a     n/a       n/a         201,943 hier
       units before commit
P1     snapshot of 19 Dec 23:21    placement          -20.1       -1,723    n/a     n/a       n/a         146,724 /
                                                                                                          31,203 um2
T1     snapshot of 19 Dec 23:47    trial clock tree   -62.9       -21,642   n/a     n/a       n/a         145,655
C1     ``3fc6a7d``                 placement          +1.8        0         n/a     n/a       n/a         124,946 /
                                                                                                          28,591 um2
T2     ``3fc6a7d``                 trial clock tree   -100.0      -470      n/a     n/a       n/a         124,946
G1     ``3fc6a7d``                 global route       +10.5       0         +8.6    9 edges   n/a         124,946
G2     ``3fc6a7d``                 global route       >= 0        0         >= 0    11 edges  n/a         124,946
G3     ``3fc6a7d``                 global route       +14.0       0         +8.9    4 edges   n/a         124,946
C3     ``06b6e89``                 CI, placement      +19.3       0         n/a     n/a       n/a         124,946
G4     ``87c093c``                 global route       +10.6       0         +8.8    3 edges   n/a         124,946
G5     ``87c093c``                 global route       +5.3        0         +7.9    0 edges   n/a         124,946
D1     ``87c093c``                 detailed route     n/a         n/a       n/a     0 edges   1           124,946
D2     ``87c093c``                 detailed route     n/a         n/a       n/a     0 edges   13 \*\*     124,946
D3     ``87c093c``                 final, extracted   -9.4        -16.1     -10.7   0 edges   0           124,946
X1     ``cb11d7e``                 sign-off timing    +15.8       n/a       +14.9   n/a       n/a         124,946
K1     ``a1d3075``                 own checks         n/a         n/a       n/a     n/a       n/a         124,946
C2     ``821175c``                 CI, placement      +1.8        0         n/a     n/a       n/a         124,946
X2     ``cb11d7e`` (layout of D3)  sign-off layout    n/a         n/a       n/a     n/a       0 \*\*\*    124,946
X3     ``cb11d7e`` (layout of D3)  sign-off decks     n/a         n/a       n/a     n/a       2 \*\*\*\*  124,946
F1     ``14583c5``, flow of        final, extracted   +12.6       0         +0.7    0 edges   0           126,917 /
       ``b351a5c``                                                                                        28,899 um2
K2     ``14583c5``                 own checks         n/a         n/a       n/a     n/a       n/a         126,917
V1     ``14583c5``                 views and stack    -33.0 \*\*  n/a       n/a     n/a       n/a         126,917
C4     ``5241584``                 CI, placement      +19.2       0         n/a     n/a       n/a         126,917
W1     ``14583c5``, layout of F1   whole sign-off,    -0.05       -0.05     -221.8  n/a       n/a         126,917
                                   stopped
F2     ``14583c5``, flow of        sign-off timing    +6.3        0         -0.6    0 edges   0           126,917
       ``e818c37`` without its
       hold margin
F3     ``14583c5``, flow of        sign-off timing    +2.8        0         +5.7    0 edges   0           126,917
       ``be8cd30``
K3     ``14583c5``, layout of F3   own checks         n/a         n/a       n/a     n/a       n/a         126,917
V2     ``14583c5``, layout of F3   views and stack    +29.8 \*\*  n/a       n/a     n/a       n/a         126,917
F4     ``14583c5``, flow of        final, extracted   +0.3        0         n/a     0 edges   0           126,917
       ``aef39aa``
X4     ``14583c5``, layout of F4   sign-off timing    +2.8        0         +5.7    n/a       n/a         126,917
R1     ``14583c5``, F4 and F5      sign-off power,    n/a         n/a       n/a     n/a       n/a         126,917
                                   IR drop
F5     ``14583c5``, flow of        final, extracted   +0.2        0         n/a     0 edges   0           126,917
       ``c7694af``
X5     ``14583c5``, layout of F5   sign-off timing    +6.0        0         +1.1    n/a       n/a         126,917
K4     ``14583c5``, layout of F5   own checks, views  -0.8 \*\*   n/a       n/a     n/a       n/a         126,917
W2     ``14583c5``, layout of F5   whole sign-off,    +6.0        0         +1.1    n/a       n/a         126,917
                                   stopped
F6     ``14583c5``, flow of        final, extracted   +0.2        0         n/a     0 edges   0           126,917
       ``0b3a172``
X6     ``14583c5``, layout of F6   sign-off timing    +5.8        0         +3.0    n/a       n/a         126,917
K5     ``14583c5``, layout of F6   views and stack    +52.0 \*\*  n/a       n/a     n/a       n/a         126,917
T3-T8  ``14583c5``, flow of        clock tree trials  n/a         n/a       n/a     n/a       n/a         126,917
       ``aef39aa`` and own tree
W3     ``14583c5``, layout of F6   whole sign-off,    n/a         n/a       n/a     n/a       n/a         126,917
                                   stopped
W4     ``14583c5``, layout of F6   whole sign-off,    n/a         n/a       n/a     n/a       n/a         126,917
                                   stopped
K6     ``14583c5``, layout of F6   own checks, views  +52.0 \*\*  n/a       n/a     n/a       n/a         126,917
W5     ``14583c5``, layout of F6   whole sign-off,    +5.8        0         +3.0    n/a       0           126,917
                                   SIGNOFF OPEN
K7     ``14583c5``, layout of F6   clock check        n/a         n/a       n/a     n/a       n/a         126,917
C5     ``c0cf7d4``                 CI, placement      +14.0       0         n/a     n/a       n/a         126,917
T9     ``14583c5``, flow of F6     wide clock trunk,  >= 0        0         >= 0    0 edges   0           126,917
       with widths in its rule     final
C6     ``e67de02``                 CI, placement      +14.0       0         n/a     n/a       n/a         126,917
A1-A4  ``14583c5``, layout of F6   clock arrival at   n/a         n/a       n/a     n/a       n/a         126,917
                                   one register
K8     ``14583c5``, layout of F6   clock check from   n/a         n/a       n/a     n/a       n/a         126,917
                                   the pin
V3     ``14583c5``, layout of F6   hand-off views     +52.0 \*\*  n/a       n/a     n/a       n/a         126,917
E1     ``14583c5``, layout of F6   sign-off ``rtl``,  n/a         n/a       n/a     n/a       n/a         126,917
                                   FAIL
S2     ``14583c5``, synthesis of   synthesis          -187 \*     -61,833   n/a     n/a       n/a         128,225 /
       ``1205ae8``                                                                                        28,989 um2
E2     ``14583c5``, netlist of S2  sign-off ``rtl``,  n/a         n/a       n/a     n/a       n/a         128,225
                                   PASS
U1     ``450e798``                 mutants            n/a         n/a       n/a     n/a       n/a         n/a
Y1     ``ec711cd``                 cycle model        n/a         n/a       n/a     n/a       n/a         n/a
L1     ``14583c5``, flow of        global route,      >= 0        0         >= 0    12 edges  n/a         127,212 /
       ``48d1bcf``                 stopped                                                                28,933 um2
L3     ``14583c5``, flow of        global route,      >= 0        0         >= 0    26 edges  n/a         127,212
       ``2ec3362``, routability    stopped
L5     ``14583c5``, flow of        final              >= 0        0         >= 0    0 edges   0           127,212
       ``0a3f44f``
X7     ``14583c5``, layout of L5   sign-off timing,   met         n/a       -3.0    n/a       n/a         127,212
                                   stopped
L7     ``14583c5``, flow of        final              >= 0        0         >= 0    0 edges   0           128,384 /
       ``7b4fbcc``                                                                                        29,064 um2
K9     ``14583c5``, layout of L7   clock check        n/a         n/a       n/a     n/a       n/a         128,384
L8     ``f84c44b``, flows of       global route,      >= 0 to     n/a       n/a     2 to 17   n/a         136,395 /
       ``7b4fbcc`` and trials      stopped            -6.2                          edges                 30,157 um2
Y2     ``f84c44b``                 testbench runs     n/a         n/a       n/a     n/a       n/a         136,395
W6     ``14583c5``, layout of L7,  whole sign-off,    -10.7       -95.0     +4.6    0 edges   0           128,377
       commit ``e966a14``          SIGNOFF FAIL
K10    ``14583c5``, layout of L7   own checks         n/a         n/a       n/a     n/a       n/a         128,377
C7     ``2fc9c60``                 CI, placement      +29.6       0         n/a     n/a       n/a         136,395
X8     ``14583c5``, layout of L7,  sign-off           n/a         n/a       n/a     n/a       n/a         128,377
       configuration ``2fc9c60``   ``crossings``
C8     ``c6b0474``                 CI, placement      +29.6       0         n/a     n/a       n/a         136,395
U2     ``e4021dd``                 mutants            n/a         n/a       n/a     n/a       n/a         n/a
L9     ``efbe6aa``, trials L9a     final              >= 0        0         >= 0    2 edges   0           136,395 /
       to L9d                                                                                             30,157 um2
W7     ``66b9336``, layout of L9   whole sign-off,    -2.0        -2.0      -1.4    2 edges   0           136,388
                                   SIGNOFF FAIL
L10    ``a69cbd1``, trials L10a    final              -0.02       -0.02     >= 0    3 edges   0           134,207 /
       and L10b                                                                                           29,988 um2
W8     ``a69cbd1``, layout of L10  whole sign-off,    +5.5        0         +3.9    3 edges   0           134,200
                                   SIGNOFF PASS
K11    ``a69cbd1``, layout of L10  own checks         n/a         n/a       n/a     n/a       n/a         134,200
C9     ``254e8f6``                 CI, placement      n/a         n/a       n/a     n/a       n/a         134,207
W9     ``20e14ba``, layout of L10  release run,       +5.5        0         +3.9    3 edges   0           134,200
                                   SIGNOFF PASS
K12    ``20e14ba``, layout of L10  own checks         n/a         n/a       n/a     n/a       n/a         134,200
M1     ``20e14ba``, layout of L10  sign-off ``drc``,  n/a         n/a       n/a     n/a       0           134,200
                                   seed 2
M2     ``20e14ba``, layout of L10  sign-off ``drc``,  n/a         n/a       n/a     n/a       0           134,200
                                   seed 3
C10    ``8aaf254``                 CI, placement      n/a         n/a       n/a     n/a       n/a         134,207
Q1     ``482068b``, views of L10   column check,      n/a         n/a       n/a     n/a       n/a         134,200
                                   FAIL
L11    ``1a68d74``, trials L11a    final              +6.8        0         >= 0    3 edges   0           134,207 /
       to L11c                                                                                            29,988 um2
W10    ``1a68d74``, layout of      whole sign-off,    +8.4        0         +4.6    3 edges   0           134,200
       L11c                        SIGNOFF PASS
K13    ``1a68d74``, layout of      own checks, stack  n/a         n/a       n/a     n/a       n/a         134,200
       L11c                        FAIL
W11    ``b309fc0``, layout of      release run,       n/a         n/a       n/a     3 edges   n/a         134,200
       L11c                        stopped
L11d   ``1fea413``, L11c repaired  final              +4.5        0         >= 0    3 edges   0           134,207
       again
W12    ``1fea413``, layout of      whole sign-off,    +3.0        0         +4.6    3 edges   0           134,200
       L11d                        SIGNOFF PASS
K14    ``1fea413``, layout of      own checks         n/a         n/a       n/a     n/a       n/a         134,200
       L11d
Y3     ``a09a5b1`` with the new    testbench runs,    n/a         n/a       n/a     n/a       n/a         n/a
       cases                       FAIL
Y4     ``5a044b9``                 testbench runs     n/a         n/a       n/a     n/a       n/a         n/a
Y5     ``5a044b9``, cases made     testbench runs     n/a         n/a       n/a     n/a       n/a         n/a
       for the run
L12a   ``5a044b9``                 global route,      n/a         n/a       n/a     6 edges   n/a         n/a
                                   stopped
L12b   ``8ab32be``                 views, stopped     n/a         n/a       n/a     5 edges   0           n/a
L12c   ``58f9ce8``                 final              +6.3        0         >= 0    4 edges   0           n/a
W13    ``b091f68``, layout of      whole sign-off,    n/a         n/a       n/a     4 edges   n/a         134,792
       L12c                        stopped
L12d   ``cafdbf3`` RTL, margins    final              -1.2        -8.2      >= 0    5 edges   0           134,799
       of 1.1
L12e   as L12d, routed repair      final              -1.2        -8.2      >= 0    5 edges   0           134,799
       at 10 ps
L12    ``cafdbf3``                 final              +13.6       0         >= 0    4 edges   0           134,799 /
                                                                                                          30,039 um2
W14    ``cafdbf3``, layout of      whole sign-off,    +9.0        0         +4.5    4 edges   0           134,792
       L12                         SIGNOFF PASS
K15    ``cafdbf3``, layout of      own checks         n/a         n/a       n/a     n/a       n/a         134,792
       L12
W15    ``c768b6f``, clean clone    release run,       +9.0        0         +4.5    4 edges   0           134,792
                                   SIGNOFF PASS
K16    ``c768b6f``, clean clone    own checks         n/a         n/a       n/a     n/a       n/a         134,792
Y6     ``5176b02``, ``c6aa5f0``,   testbench runs,    n/a         n/a       n/a     n/a       n/a         n/a
       cases made for the run      latencies 1 to 16
L13    ``c6aa5f0``                 final              +10.3       0         >= 0    1 edge    0           134,066 /
                                                                                                          29,968 um2
W16    ``e1390e3``, layout of      whole sign-off,    +20.4       0         -8.7    1 edge    0           134,059
       L13                         FAIL
L14a   ``e1390e3``, port hold      sign-off timing,   -2.3        -2.3      -10.5   1 edge    0           134,066
       margin 60 ps                FAIL
L14    ``a2789ee``                 final              +10.3       0         >= 0    1 edge    0           134,066 /
                                                                                                          29,968 um2
W17    ``8bd6c3f``, layout of      whole sign-off,    +19.7       0         +1.4    1 edge    0           134,059
       L14                         SIGNOFF PASS
K17    ``8bd6c3f``, layout of      own checks         n/a         n/a       n/a     n/a       n/a         134,059
       L14
W18    ``f97328c``, clean clone    release run,       +19.7       0         +1.4    1 edge    0           134,059
                                   SIGNOFF PASS
K18    ``f97328c``, clean clone    own checks         n/a         n/a       n/a     n/a       n/a         134,059
Y7     ``878aa5f``, ``cfe65d5``,   testbench runs,    n/a         n/a       n/a     n/a       n/a         n/a
       cases made for the run      latencies 1 to 16
L15a   ``cfe65d5``                 global route       -6.3        n/a       n/a     7 edges   n/a         134,413
L15b   ``cfe65d5``, density 0.60   global route       n/a         n/a       n/a     7 edges   n/a         134,413
L15c   ``6e7cb4b``, six threads    global route       n/a         n/a       n/a     2 edges   n/a         134,413
L15    ``6e7cb4b``                 final              +8.7        0         >= 0    2 edges   0           134,413 /
                                                                                                          29,984 um2
X9     ``6e7cb4b``, layout of L15  sign-off timing    +1.6        0         +0.7    n/a       n/a         134,413
W19    ``801b892``, layout of      whole sign-off,    +1.6        0         +0.7    2 edges   0           134,406
       L15                         FAIL
K19    ``801b892``, layout of      own checks, stack  n/a         n/a       n/a     n/a       n/a         134,406
       L15                         FAIL
C11    ``d555d40``                 CI, placement      n/a         n/a       n/a     n/a       n/a         134,413
Y8     ``cfe65d5``                 testbench runs     n/a         n/a       n/a     n/a       n/a         n/a
                                   by hand
=====  ==========================  =================  ==========  ========  ======  ========  ==========  =============

``*`` the synthesis estimate with ideal clocks, before any repair. In G1 the
hold figure is at FF after repair, and the overflow is the count of gcell
edges left over capacity, which stopped the run before detailed routing.
``**`` 13 opens, 8 nets without wire; for V1 to V3, K4 to K6, the link's setup at
SS in the two-instance stack. ``***`` the sign-off routing check on the router's
rules. ``****`` markers of the kit's deck in a rule that stock blocks do not
break. D3's timing is on extracted wires
after detailed routing (setup at SS, hold at FF), with no repair on the
routed wires; the DRC column is the router's own count. W1, F2, F3 and W5 give
the sign-off's own figures, setup at SS and hold at the worst mode and
corner (for W1 the shift mode's APB crossings).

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
* ``ir_drop.rst``: F4, F5 and R1, the sparse supply mesh behind the drop of
  W1 and the dense mesh that cures it, with X4 on F4.
* ``stack_link.rst``: K4, F6 and K5, the ready handshake that missed the
  two-instance stack and the routed repair that closes it, with X6 on F6.
* ``clock_tree_2.rst``: T3 to T8, hand-built levels below the clock taps,
  which cut insertion to 366.1 ps and were not kept.
* ``signoff_2.rst``: W2, the whole sign-off on F5 stopped by the machine's
  memory limit, X5 on F5, and W3 and W4, the whole sign-off on F6, both
  stopped by machine shutdowns.
* ``signoff_3.rst``: K6, the own checks and views of F6, W5, the first
  whole sign-off to give its verdict (``signoff_w5.txt`` holds its output,
  ``signoff.csv`` the figures that it recorded), K7, the clock check on
  routed wires, C5, CI on a clean clone, T9, a trial of a wide clock
  trunk, and C6, CI on the session's last commit.
* ``clock_insertion_definition.rst``: A1 to A4, the clock check's figure and
  the sign-off's at one register taken apart, and K8, the clock check
  counted from the pin, with the missing-clock-net input in its test.
* ``views.rst``: V3, the hand-off views of F6 built by ``make views``, the
  abstract opened at its pins, and the model checks on them.
* ``signoff_timing_1.rst``: X1, the sign-off timing checks on D3, stopped
  before their verdict (setup and hold in X1 are at SS only).
* ``signoff_layout_1.rst``: X2 and X3, the sign-off logic, layout and deck
  checks on D3.
* ``final_layout.rst``: F1, the layout of the frozen RTL, with the own
  checks K2 and the views V1.
* ``clock_tree_3.rst``: L1 to L5, the clock tree in SLVT with a wide trunk,
  the memories hung one level up and the density limit along the memories'
  north edges, and X7, the sign-off timing of L5 with its hold miss at FF.
* U1, the mutant check with the two surviving control mutants, and U2, the
  same check on the combined sequencing with mutant 9 of the record walk, are
  recorded in the testbench notes (``tb/README.rst``, Surviving mutants).
* ``signoff_6.rst``: W9, the release run of 1.0 (SIGNOFF PASS), its own
  checks K12, and M1 and M2, the sign-off's ``drc`` on two further draws of
  windows.
* ``release_1_4.rst``: release 1.4, with the cause of edge and corner CTUs
  over 4,096 cycles with the worst order of records, the rules tried, the
  bench's new pictures of alternating records, Y7, the sweep of partner
  latencies 1 to 16 on 1.3 and on the mended RTL, the layout trials L15a to
  L15c and L15, X9, its sign-off timing, electrical and crossing checks,
  W19, the whole sign-off of L15 that failed on the gate-level and activity
  runs of bench run 1, with its output in ``signoff_w19.txt``, K19, its
  own checks with the stack check's failure, and C11, CI on a clean clone.
  Y8, the testbench's runs by hand on the RTL of 1.4, is recorded in the
  testbench notes (``tb/README.rst``, Runs by hand).
* ``release_1_3.rst``: release 1.3, with the cause of CTUs over 4,096
  cycles at partner latencies below 16, the bench's new edge pictures, Y6,
  the sweep of partner latencies 1 to 16 on 1.2 and on the mended RTL, L13,
  W16, its whole sign-off that failed on hold at FF behind ``merge_valid``,
  with its output in ``signoff_w16.txt``, the trial L14a, L14 with the
  port registers' own hold buffers, W17, its whole sign-off (SIGNOFF PASS),
  with its output in ``signoff_w17.txt``, K17, its own checks, and W18, the
  release run of 1.3 (SIGNOFF PASS), with its output in ``signoff_w18.txt``,
  and K18, its own checks.
* ``release_1_2.rst``: release 1.2, with Y3, the new testbench cases
  failing on the RTL of 1.1, Y4 and Y5, the mended RTL, the layout trials
  L12a to L12e and L12, W13, the whole sign-off stopped on its crossing
  check, W14, the whole sign-off of L12 (SIGNOFF PASS), with its output in
  ``signoff_w14.txt``, K15, its own checks, and W15, the release run of 1.2
  (SIGNOFF PASS), with its output in ``signoff_w15.txt``, and K16.
* ``signoff_7.rst``: release 1.1, with Q1, the column check failing on the
  views of 1.0, L11 and its trials on the new outline, W10, the whole sign-off of L11c
  (SIGNOFF PASS), with its output in ``signoff_w10.txt``, K13, its own checks
  with the stack check's failure, W11, the release run of L11c stopped for
  that failure, L11d, which mends it, and W12, the whole sign-off of L11d
  (SIGNOFF PASS), with its output in ``signoff_w12.txt``, and K14, its own
  checks.
* ``signoff_5.rst``: L9 and its trials, the setup margin at the ports in
  the routed repair, W7, the whole sign-off of L9 with its three failures,
  L10 with their fixes and the channel bands (trials L10a and L10b), and
  W8, the whole sign-off of L10 (SIGNOFF PASS), with its own checks K11.
* ``cycles.rst``: Y1, the cycle model brought to the RTL, where the cycles of
  a CTU go, the attempts on the cycle goal, Y2, the testbench runs of the
  combined sequencing, and L8, its layout trials.
* ``signoff_4.rst``: W6, the whole sign-off of L7 from a clean clone, with
  its two failed checks; K10, the own checks of the same build, and C7, CI
  on the combined sequencing, are recorded with it.
* ``rtl_comparison.rst``: E1, E2 and S2, the names of array registers that
  failed the sign-off's RTL comparison, and the synthesis that passes it
  with no register listed as retimed.
* ``signoff.rst``: W1, the whole sign-off run on F1, stopped before its
  verdict, the layouts F2 and F3 that followed it with their timing checks,
  the views V2, and the CI run C4. K3 is in the same record.

``layout.png`` is the routed layout of L15, drawn by ``make
picture_final`` and reduced by ``make runs/layout.png``.
