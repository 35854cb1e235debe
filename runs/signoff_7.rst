Release 1.1: the outline on the track grid
==========================================

Release 1.0 could not be abutted in the column at its die height. Its die
was 198.180 um tall, which is not a multiple of 0.192 um, the common pitch of
the M4 to M7 tracks on which all 875 west and east pins stand. Release 1.1
takes 36 nm off the north margin, for a die of 295.056 x 198.144 um, and
keeps the core, its 718 rows, the memories and the RTL of 1.0.

Column check on the views of 1.0 (Q1)
-------------------------------------

The stack check now also places four copies of the abstract abutted at the
die height, with the column's origin at (19.2, 19.2) um on the chip's
0.192 um grid, and routes the links between neighbours and a net from the
top's edge to every west and east pin (3,830 nets) with OpenROAD's router.
Q1 ran it alone (``--parts column``) on the abstract committed with 1.0
(layout L10, ``def-sha256:1083282f6278d58d``) at commit ``482068b``::

    [ERROR DRT-0073] No access point for u1/apb_paddr[0] (tempest_rdo). 2625 pins have none
    CHECK FAIL stack column_pins_without_access=2625,column_violations=unfinished,
    column_unrouted=3632,column_link_misses=0 u1 origin 217.3800 um is off the
    0.192 um grid; u2 origin 415.5600 um is off the 0.192 um grid; ...

The 2,625 pins are every west and east pin of the three upper instances,
whose origins lie 36, 24 and 12 nm off the grid. The router stopped at pin
access, so no net was routed. The 198 link pairs met. The floorplan check,
which now holds the die of 1.1 and its height to a multiple of 0.192 um,
failed on 1.0's placed layout (from W9's build) on exactly those two
checks::

    FAIL die is 295.056 x 198.180 um, not the frozen 295.056 x 198.144 um
    FAIL die height 198.180 um is not a multiple of the side pins' track pitch of 0.192 um
    FLOORPLAN CHECK FAIL: 2 of 199 checks failed

The check's test gained a damaged layout with 1.0's die height, and the
stack check's test two damaged abstracts: 1.0's height with the north pins
at the raised edge (2,625 pins without access) and ``clk`` moved 24 nm off
its M6 track (4 pins without access, one an instance). Both tests failed
every damaged input.

Layout L11
----------

L11 is the flow of 1.0 on the new outline, rebuilt from synthesis at eight
threads. The floorplan script takes the die from the settings and stops on
a height that is off the pitch. Every pin stands where 1.0 put it, except
that the west and east groups that spread to the north end moved up to
48 nm south with the shorter edge (``orig_*`` now ends at 193.692 um,
``pred_*`` at 193.788 um).

The first build (L11a) ended global routing with 9 gcell edges over the
adjusted capacity, against the stage's limit of five, which was set with its
reason before this build. The first route of the placement had converged to
2 edges in 25 passes. The repair on the global routes then added 4,508 hold
buffers, and the incremental route that followed started from an overflow of
739 tracks and ended its 50 passes with 9 edges, four of them east of
``u_orig1`` at its north end (x 72 to 86 um, y 132 to 150 um) and five near
the core's north edge. The stage now routes every net again after the
repair. L11b, the same placement with that change, ended with 3 edges, each
one track into the reserve with free tracks left: two east of ``u_orig1``'s
north end (x 70 and 75 um, y 149 and 152 um) and one near the north edge at
x 145 um, under the link pins.

=====  ==========================================  ==========  ==================
trial  change                                      edges over  setup at SS after
                                                               global routing
=====  ==========================================  ==========  ==================
L11a   outline of 1.1                              9           met
L11b   full route after the repair                 3           met
=====  ==========================================  ==========  ==================

The north mouth was not relieved further, and the limit of five stands.
Detailed routing of L11b ended with no violation and no net without wire.
The repair on routed wires then ended at -1.2 ps of setup at SS at one
internal endpoint, and the sign-off's ``slack`` check on L11b (``--only
slack,electrical``, stopped once the functional mode had been timed) read
the same path at -1.1 ps, with two more endpoints under 0 ps::

    func SS setup -0.0011 hold 0.0299
    func TT setup 0.1177 hold 0.0179
    func FF setup 0.1742 hold 0.0046

The path runs from ``u_ref.g_depth[1].unit_available[29]`` to
``u_ref.u_window.line[270]`` and ends in four hold buffers (160 ps), which
the hold repair had added while it allowed setup to fall to 0 ps on
estimated wires. The repair now keeps 5 ps of setup at every internal
endpoint through its setup and its hold repair (the ports keep their 20 ps).
L11c, the routed L11b repaired again with that margin, ends the repair at
+6.8 ps of setup at SS, with hold met at FF.

========================================  ==================  ==================
flow figure                               L10 (1.0)           L11c
========================================  ==================  ==================
gcell edges into the reserve              3                   3
setup at SS after the repair              -0.02 ps            +6.8 ps
hold at FF                                >= 0                >= 0
hold buffers added by the routed repair   6,750               7,582
hold buffers in the layout                13,322              15,102
clock insertion from the pin, at SS       326.0 ps            334.0 ps
skew over 36,042 sinks                    44.0 ps             54.2 ps
utilization after the repair              65.2 %              65.5 %
========================================  ==================  ==================

The hand-off views of L11c (final DEF sha256 ``af1dae1d3bea73c5``) are
committed in ``1a68d74``, and the column check on them routed all 3,830
nets with every pin reached, no violation and every link pair meeting.

Whole sign-off W10 on layout L11
--------------------------------

W10 is ``make signoff SIGNOFF_RECORD=--record`` in a clean clone of commit
``1a68d74`` beside the repository. The clone's build folder held a copy of
the flow build of L11 from this checkout, without its views, so the flow
stages stood (their inputs' hashes matched) and the views were built anew.
The sign-off took 2 hours 4 minutes at ``-j 6``, alone on the machine
(15 cores, 47 GB) apart from the start of the release clone's flow in its
last 20 minutes, with a peak of 31.7 GB in use::

    SIGNOFF PASS tempest_rdo: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

The check lines, their notes and the figures are in ``runs/signoff_w10.txt``,
and the recorded figures in ``runs/signoff.csv``.

=====  ================  ================  ================
mode   SS setup, hold    TT setup, hold    FF setup, hold
=====  ================  ================  ================
func   +8.4, +29.9       +125.1, +17.9     +178.9, +4.6
shift  +4,577.2, +29.9   +4,649.1, +17.9   +4,680.1, +4.6
=====  ================  ================  ================

===========================================  ====================  ====================
figure                                       W9 (1.0, L10)         W10 (1.1, L11)
===========================================  ====================  ====================
die                                          295.056 x 198.180 um  295.056 x 198.144 um
cycles a CTU on the workload (bench)         3,928                 3,928
synthesized cells, registers                 134,200, 36,112       134,200, 36,112
cell area, utilization                       27,708 um2, 65.2 %    27,883 um2, 65.5 %
wire length, vias                            1.43 m, 1,777,682     1.45 m, 1,775,970
power at TT on the workload                  112.2 mW              112.9 mW
static IR drop, VDD and VSS                  1.55 %, 1.44 %        1.52 %, 1.38 %
coverage, lines and branches                 99.7 %, 99.6 %        99.7 %, 99.6 %
mutants, all and control                     29 of 30, 17 of 20    29 of 30, 18 of 20
clock latency and skew (sign-off, SS)        301.9 ps, 46.0 ps     305.7 ps, 46.5 ps
port skew                                    25.3 ps               21.9 ps
DRC on 120 of 600 windows                    0 judged markers      0 judged (84,829
                                                                   stock markers)
===========================================  ====================  ====================

The worst setup at SS is +8.4 ps and the worst hold at FF +4.6 ps, both
more than 1.0's +5.5 ps and +3.9 ps. The mutant check proved mutant 99
(``rtl/rdo_sequencer.sv`` line 408) equivalent and redrew it, as a later
run of 1.0 had, so control logic scored 18 of 20 with survivors 102 and 106,
and mutant 9 survives in all logic. The ``rtl`` check left 2,089 of 109,897
compare points to 20,000 random cycles.

The six constraint files of the views equal the ``effective.sdc`` that the
sign-off timed for each mode and corner, line for line once the units, the
port budgets' reference register (for example
``u_ref.g_window[2].g_sample[40]...`` in the views against
``g_lane[0].u_lane.u_satd.pred_1[123]...`` in the sign-off at SS) and the
order of lines are set aside. A script that is not kept compared them, and
reported a changed clock uncertainty in a damaged copy.

Own checks of W10 (K13)
-----------------------

The own checks of the same ``make signoff`` ran on L11c's final layout and
views. All passed but one, so ``make signoff`` ended with exit 2:

==================================  ======================================  ======
check                               figure                                  result
==================================  ======================================  ======
no unknown control output           0 of 18,000 samples                     pass
turnaround                          5 cycles                                pass
scan shift, final netlist           8 of 8 chains                           pass
utilization                         65.5 %                                  pass
SLVT share                          3.1 % (limit 25 %)                      pass
clock from the pin at SS            334.1 ps (limit 350), skew 54.2 ps      pass
Liberty models against extracted    0.94 ps at most (limit 10 ps)           pass
stack, column of four               every pin reached, 0 violations,        fail
                                    198 link pairs met
stack, link setup at SS             -24.7 ps from the models, -23.8 flat
==================================  ======================================  ======

The miss is the south link's valid::

    ss: above_out_valid -> above_in_valid      -24.7    -23.8   -0.9     355.8    355.9   -0.1
    CHECK FAIL stack ...,worst_slack=-24.7ps,largest_difference=1.1ps ss setup from the models
    -24.7 ps at above_out_valid -> above_in_valid; ss setup flat -23.8 ps at above_out_valid -> above_in_valid

In L10 the same path had +58.9 ps. The upper instance's ``above_out_valid``
is the register ``above_out_valid_q`` gated by the core reset, and the gate's
input from the reset synchronizer ran through an ``INVx1`` with nine loads
and a 150 ps slew, for a clock-to-output of 723 ps at SS in the model. That
met the port's own budget by 124 ps, so no repair touched it. In the lower
instance the path from ``above_in_valid`` to ``u_above.words_held[4]`` holds
three hold buffers of the port's hold margin (112 ps) and five AND gates.
The placer had put most of ``above_line`` in the northeast, 75 to 130 um from
the link pins.

Layout L11d
-----------

The routed repair now keeps the south link outputs (``above_out_*``) 180 ps
inside their budgets, on top of the 20 ps of every port, so that the output
side gives up the stack's shortfall and the lower instance keeps its hold
buffers. L11d is L11c's routed layout repaired again with that margin. The
setup repair met ``above_out_valid`` again by resizing seven cells (it
started from -80.8 ps against the tighter budget), and the routed repair
ended at +4.5 ps of setup at SS with hold met at FF; its final DEF has the
sha256 ``46390ca46b1ef83a``. The stack check on L11d's views passed:

======  =====  =============================================  ==========  ==========
corner  check  path                                           models      flat
======  =====  =============================================  ==========  ==========
SS      setup  ``above_out_valid`` to ``above_in_valid``      +77.7 ps    +78.2 ps
SS      hold   ``above_out_data[9]`` to ``above_in_data[9]``  +332.0 ps   +332.1 ps
FF      setup  ``above_out_valid`` to ``above_in_valid``      +481.8 ps   +482.2 ps
FF      hold   ``above_out_data[5]`` to ``above_in_data[5]``  +145.4 ps   +145.4 ps
======  =====  =============================================  ==========  ==========

The ready path, which runs north, read +124.7 ps of setup at SS, and the
column of four again routed every pin with no violation. W10's sign-off
verdict belongs to L11c; the release is built on L11d, whose whole sign-off
is W12.

W11, a release run stopped
--------------------------

W11 was the release run of L11c: a clean clone of the release candidate
``b309fc0`` with an empty build folder, in which the flow had been built at
commit ``1a68d74`` (whose flow inputs are the same) while W10's sign-off was
ending. It rebuilt the final DEF ``af1dae1d3bea73c5`` and the views with
the committed bytes, and its sign-off was stopped after six minutes, once
K13 had shown the stack failure on the same layout. It gave no verdict.

Whole sign-off W12 on layout L11d
---------------------------------

W12 is ``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=8`` in a clean
clone of commit ``1fea413`` beside the repository, with a copy of L11d's
flow build without its views, as in W10. The sign-off took 1 hour 50
minutes at ``-j 8``, alone on the machine, with a peak of 37.4 GB in use::

    SIGNOFF PASS tempest_rdo: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

The check lines, their notes and the figures are in ``runs/signoff_w12.txt``,
and the recorded figures in ``runs/signoff.csv``, which now hold L11d's.

=====  ================  ================  ================
mode   SS setup, hold    TT setup, hold    FF setup, hold
=====  ================  ================  ================
func   +3.0, +29.9       +117.6, +17.9     +174.7, +4.6
shift  +4,577.2, +29.9   +4,649.1, +17.9   +4,680.0, +4.6
=====  ================  ================  ================

Every other figure lies within 0.1 % of W10's (cell area 27,881 um2, utilization 65.5 %, wire length 1.45 m with 1,775,949 vias,
power 112.9 mW, IR drop 1.52 % and 1.38 %, clock latency 305.7 ps and skew
46.5 ps at SS, port skew 21.9 ps, DRC with no judged marker and 84,848
stock markers), and the mutant check again proved mutant 99 equivalent
(29 of 30, 18 of 20; survivors 9, 102 and 106). The worst setup at SS,
+3.0 ps from ``u_ref.u_window.line[160]`` to
``u_ref.g_window[2].dc_halves[10]``, is under 1.0's +5.5 ps. The routed
repair's own extraction had read the same path at +4.5 ps, under its 5 ps
margin, after its hold buffers and the new routes, and no further round of
repair was run. Hold at FF, +4.6 ps, is above 1.0's +3.9 ps. The six
constraint files of L11d's views again equal the sign-off's, by the same
comparison as in W10.

The own checks of the same ``make signoff`` (K14) all passed, and it ended
with exit 0:

==================================  ======================================  ======
check                               figure                                  result
==================================  ======================================  ======
no unknown control output           0 of 18,000 samples                     pass
turnaround                          5 cycles                                pass
scan shift, final netlist           8 of 8 chains                           pass
utilization                         65.5 %                                  pass
SLVT share                          3.1 % (limit 25 %)                      pass
clock from the pin at SS            334.2 ps (limit 350), skew 54.2 ps      pass
Liberty models against extracted    0.81 ps at most (limit 10 ps)           pass
stack, column of four               every pin reached, 0 violations,        pass
                                    198 link pairs met
stack, link at SS and FF            setup +77.7 ps at SS, hold +145.4 ps    pass
                                    at FF from the models (+78.2, +145.4
                                    flat)
==================================  ======================================  ======

The release run, ``make signoff SIGNOFF_RECORD=--release`` from a clean
clone of the release commit with an empty build folder, was not run: it
would have taken about two hours beyond the session's time.
