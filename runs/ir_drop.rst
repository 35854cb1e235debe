Static IR drop and the supply mesh
==================================

Run W1 failed the sign-off's IR check with 8.1 % on VDD and 16.4 % on VSS
against the specification's 3 %. Runs F4 and F5 rebuilt the layout on a new
machine, and run R1 is the sign-off's ``power`` and ``ir`` checks
(``signoff run --only power,ir -j 2``, each in its own output folder) on
both layouts.

Layouts
-------

F4 is the frozen RTL (commit ``14583c5``) through the flow of commit
``aef39aa``, whose flow scripts are those of run F3. It reproduced F3 in
every figure that was compared: the clock check read 386.2 ps and 52.0 ps of
skew at the clock tree stage, and the sign-off timing of run X4 on F4 gave
F3's +2.79 ps of setup at SS and +5.68 ps of hold at FF. The whole flow took
about six minutes on 8 threads.

F5 is the same RTL through the flow of commit ``c7694af``, which changes only
the M8 and M9 straps of the supply mesh (below).

Diagnosis
---------

The drop in F4 rose from the north edge to the south edge on both rails and
was nearly even across the die from west to east:

=================  ===========  ===========
rows (y, um)       VDD (mV)     VSS (mV)
=================  ===========  ===========
175 to 198         7 to 18      46 to 57
100 to 125         19 to 30     63 to 76
25 to 50           34 to 37     90 to 102
0 to 25            48 to 51     96 to 112
=================  ===========  ===========

The current files of the check showed each bump's current running along its
M9 strap to the nearest M8 strap of its rail, and from there down the M7
straps. With one 1.6 um strap a rail every 50 um on M8, the first VDD strap
stood at y = 39.66 um, so the cells south of it hung on up to 37 um of the
0.288 um M7 straps (0.40 ohm a square in the sign-off's resistances, about
1.4 ohm a micron). The VSS bumps fed their M8 straps unevenly: the
southernmost VSS M8 strap took 2.8 mA at each crossing against 6 to 8.5 mA
for the others, and current ran along the whole length of each VSS M9
strap, so that no VSS cell saw less than 41 mV. The sparse mesh explains the
gradient on both rails. Why the VSS bumps fed their nearest M8 strap so
little was not found.

Fix
---

M8 and M9 carry no signals, so the mesh was made dense on both: a 1.6 um
strap of each rail every 10 um, VSS at 4.66 um plus multiples of 10 um and
VDD at 9.66 um plus multiples of 10 um, which keeps every bump site of the
specification on a strap of its own rail. The M7, M6 and M5 straps, the via
cut pitches and the signal routing are unchanged.

Results
-------

===========================  ====================  ====================
figure (R1)                  F4, 50 um mesh        F5, 10 um mesh
===========================  ====================  ====================
power on the workload, TT    100.62 mW             100.63 mW
VDD drop                     8.14 %, 57 mV at      1.77 %, 12.4 mV at
                             ``spine_branch_80``   ``spine_branch_80``
VSS drop                     16.36 %, 115 mV at    1.53 %, 10.7 mV at
                             ``u_nodes.u_mem``     ``spine_branch_79``
ir check                     fail                  pass
===========================  ====================  ====================

The power figure includes the memories' 12.8 mW that the specification
gives. The power check took 27 minutes and the IR check 34 minutes on each
layout. F5's layout is the one of the whole sign-off run W2.

The sign-off's resistances are not the flow's: the check reads its own kit
values (M8 and M9 at 0.40 ohm a square, V8 at 6.3 ohm a cut), so the flow's
own grid analysis was not used to judge the mesh.
