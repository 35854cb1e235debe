Sign-off timing on the first routed layout
==========================================

Run X1 ran the sign-off command's timing checks (``--only
slack,electrical,clocks,parasitics,corners``, two cores) on the layout of
run D3, with ``build/flow`` pointing at that run's folder. It extracted
parasitics at SS, TT and FF, and was stopped by a 25-minute limit of the
session while it timed the fast corner of the functional mode and the slow
corner of the shift mode, so it gave no verdict.

The functional mode at SS was complete:

================================  =================
figure, func at SS                X1
================================  =================
worst setup slack in the report   +15.8 ps
worst hold slack in the report    +14.9 ps
max slew violations               178
max capacitance violations        0
================================  =================

Every slew violation is at the test-enable pin of a clock gate, most of them
in the reference builder (the window and stage gates and the per-unit gates
of depth 1), up to 815 ps against 320 ps, because ``scan_en`` reaches them
without a buffer tree. The flow's own figures on the same layout (run D3)
were -9.4 ps of setup at SS and -10.7 ps of hold at FF. The sign-off
extraction gives more setup slack at SS, and the hold at FF was not reached
here. Not checked: the fast corner, the shift mode, and every check outside
the timing group.
