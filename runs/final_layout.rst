Layout of the frozen RTL
========================

Run F1 took the frozen RTL (commit ``14583c5``) through the flow of commit
``b351a5c`` on 8 threads, in one pass from synthesis to GDS: the pins of the
southwest corner on the west edge, the scan enable repaired with its case
analysis lifted, the spine of run G3 (two rows of six taps, branches of 200
registers), signal routing from M2, and the new ECO stage on the routed
wires. K2 is the project's own checks and V1 the hand-off views with their
checks, both on F1's layout with the Makefile of commit ``5241584``.

Layout
------

====================================  ===========================
figure                                F1
====================================  ===========================
synthesized cells, registers          126,917, 34,215
die                                   295.056 x 198.180 um
utilization, synthesized and placed   52.0 %, 58.3 %
setup WNS at placement, SS            +19.2 ps
global routing overflow               0 gcell edges
detailed routing                      0 violations, 0 antennas
ECO on routed wires                   3,211 cells added, 6,481
                                      nets routed again,
                                      0 violations, 0 antennas
setup on extracted wires, SS          +12.6 ps
hold on extracted wires, FF           +0.7 ps
slew, capacitance, fanout             0 violations
clock insertion from the pin, SS      396.8 ps routed, 379.4 ps at
                                      the clock tree stage
clock skew, SS                        44.6 ps routed, 44.0 ps at
                                      the clock tree stage
====================================  ===========================

Before the ECO stage the routed layout missed hold at FF by 27.8 ps (452.5
ps in all) and met setup. The stage read the route stage's parasitics for
each corner, repaired slew and capacitance with the scan enable's case
lifted, then setup at SS and hold at both corners, legalized the new cells
around the others, and routed again only the nets whose pins had changed.

Own checks (K2)
---------------

==============================  ==========================================
check                           result
==============================  ==========================================
four-state reset (xcheck)       pass, 0 unknown of 18,000 samples
turnaround on the workload      pass, every successor at 5 cycles or less
                                (0 of 420 over)
scan shift, final netlist       pass, 8 chains of 4,275 to 4,276 flip-flops
utilization                     pass, 58.3 % placed
SLVT share                      pass, 0 % of 139,739 cells
clock insertion and skew        fail, 379.4 ps against 350 ps, skew 44.0 ps
==============================  ==========================================

The clock check reads the clock tree stage's DEF with wires estimated from
the placement. The latest sink is in the reference builder's window copies
in the northeast, and the earliest in the sequencer's merge buffer near the
pin.

Views (V1)
----------

The Liberty check compared 534 setup, 530 hold and 460 clock-to-output arcs
of each model with the extracted netlist at the same corner. The largest
difference is 3.46 ps (setup of ``apb_psel`` at SS), against 10 ps.

The stack check abutted two abstracts (66 pin pairs, 0.0 nm apart) and
failed::

    ss     setup       -33.0      -32.9              -12.7
        worst from the models at above_in_ready -> above_out_ready

Setup of the link misses by 33.0 ps at SS from the models (32.9 ps flat),
and at SS the models and the flat timing differ by up to 12.7 ps on a data
bit, over the 10 ps that the check allows. Hold at SS and FF and setup at FF
pass (setup at FF +400.4 ps, hold +86.6 ps at FF).

The path leaves the lower instance at the core reset synchronizer in the
southwest corner, whose output gates ``above_in_ready`` at the north pin
(an AND after the register, review finding R2): 381 ps of flip-flop, buffers and wire
after a clock arrival of 373 ps, so the pin changes 754 ps after the edge.
In the upper instance ``above_out_ready`` goes through 449 ps of logic to the
south-link data registers. Each instance meets its own budget of 330 ps, but
the two halves together exceed the period, because the budgets of 330 ps on
each side leave each half up to 611 ps. A fix needs either a reset gate fed
by a copy of the synchronizer's last stage beside the link pins, or budgets
that hold each side of the link to what the other side assumes. Neither was
made in this run.
