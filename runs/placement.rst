Placement
=========

Two placements decided the RTL work. Both ran the flow of the Makefile from
synthesis to timing repair and detailed placement, with scan flip-flops
swapped in, eight chains stitched by location and the SDC's port budgets,
5 % OCV and 28 ps of setup uncertainty.

Run P1 placed a snapshot of the RTL from 19 December, 23:21, which had the
first cut of the lanes but the control units before their rework. It
synthesized to 146,724 cells, close to the ceiling of 150,000, and placed at
WNS -20.1 ps with 218 failing endpoints. 215 of them ended in the reference
builder's filtered window, behind a path from the registered depth select
through substitution and the [1 2 1] adders (about 27 cells). The rest
started in the sequencer's lane mode and block position and ended in the
lanes' window registers.

The control units were then reworked for area and for these paths (commit
``3fc6a7d``): the neighbor gather loads whole units from one bus, the windows
keep only the samples some block size reads, the depth choice is registered
one cycle ahead of the shared substitution, and the east port no longer takes
``pred_ready`` straight into its output register.

Run C1 placed commit ``3fc6a7d`` in a clean clone, as CI does:

===========================  ===========  ===========
figure                       P1           C1
===========================  ===========  ===========
synthesized cells            146,724      124,946
registers                    35,453       33,619
core, um                     302 x 201    289 x 193
utilization, synthesized     52.0 %       52.0 %
utilization, placed          58.5 %       58.6 %
WNS before repair, ps        n/a          -123.2
WNS after repair, ps         -20.1        +1.8
TNS after repair, ps         -1,723       0
===========================  ===========  ===========

In C1 the worst paths before repair were in the lanes' side-sample and
window registers and in the cost unit's rate table, and sizing closed them.
Hold is not judged before the clock tree. The same run found four scan nets
that the floorplan check took for broken chains: timing repair had put an
inverter beside a clock inverter (``CKINVDC``) that synthesis had used on a
data net, and the check did not know that cell as an inverter. The check was
corrected (commit ``2a760fc``) and passes on C1.
