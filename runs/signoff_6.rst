Release run of 1.0
==================

W9, the release run
-------------------

W9 is ``make signoff SIGNOFF_RECORD=--release`` in a clean clone of commit
``20e14ba`` beside the repository, with an empty build folder, alone on the
machine (15 cores, 47 GB). The clone built the layout from synthesis to the
hand-off views in 19 minutes at eight threads. Its final DEF has the sha256
``1083282f6278d58d``, that of L10 and of the committed views, and global
routing again ended with three gcell edges one track into the layers'
reserve. The sign-off then took 3 hours 19 minutes at ``-j 6`` (W8 took
2 hours 11 minutes on the same layout), with a peak of 34.0 GB in use on the
machine, sampled every 30 s::

    SIGNOFF PASS tempest_rdo: 30 passed; not applicable: frozen, antenna,
    levels, faults

With ``--release`` the ``record`` check compared the 14 recorded figures and
the two goals with ``runs/signoff.csv``, which W8 wrote, and all passed. The
check lines, the notes of the timing, ``rtl``, ``drc`` and mutant checks and
the figures are in ``runs/signoff_w9.txt``.

Every figure of the sign-off's report equals W8's, slack to the tenth of a
picosecond included, with one exception: the mutant check.

=====  ================  ================  ================
mode   SS setup, hold    TT setup, hold    FF setup, hold
=====  ================  ================  ================
func   +5.5, +26.2       +121.4, +17.2     +182.3, +3.9
shift  +4,591.3, +26.2   +4,659.3, +17.2   +4,689.5, +3.9
=====  ================  ================  ================

===========================================  ====================================
figure                                       W9 and K12
===========================================  ====================================
cycles a CTU on the workload (bench)         3,928
synthesized cells, registers                 134,200, 36,112
cell area, utilization                       27,708 um2, 65.2 %
wire length, vias                            1.43 m, 1,777,682
power at TT on the workload                  112.2 mW
static IR drop                               1.55 % VDD (10.9 mV), 1.44 % VSS
coverage, lines and branches                 99.7 %, 99.6 %
mutants, all and control                     29 of 30, 17 of 20 (9; 99, 102, 106)
clock latency and skew (sign-off, SS)        301.9 ps, 46.0 ps
port skew at SS                              25.3 ps
DRC on 120 of 600 windows                    0 judged markers
clock check, from the pin at SS (K12)        326.3 ps (limit 350), skew 44.1 ps
Liberty models against extracted (K12)       1.04 ps at most (limit 10 ps)
stack, link setup at SS, models and flat     +58.9 ps, +59.5 ps
stack, link hold at FF, models and flat      +138.0 ps, +138.2 ps
scan shift, unknown outputs, turnaround      8 of 8, 0 of 18,000, 5 cycles
SLVT share, utilization (K12)                3.1 %, 65.2 %
===========================================  ====================================

The mutant check drew the same mutants as U2 and W8 and caught 29 of 30 in
all logic, as before, but 17 of 20 in control logic, against 18 in U2. In U2
one control mutant was proved equivalent and redrawn; in W9 none was, and
mutant 99 (``rtl/rdo_sequencer.sv`` line 408) survived. Its proof left an
empty log. The twelve runs of the bench pass with it on, rerun from W9's
mutant bench, and the testbench notes give the argument that no input can
reach it (``tb/README.rst``, Mutant 99). The check's bar of 70 % holds at
85 %.

K12, the own checks of W9
-------------------------

The own checks of the same ``make signoff`` all passed on the layout of the
repair stage, with K11's figures. The Liberty check timed each port from the
model of its corner and from the extracted netlist:

======  =====================  ======================  =====================================
corner  setup, 534 arcs        hold, 530 arcs          clock-to-output, 460 arcs, max / min
======  =====================  ======================  =====================================
SS      -0.77 ps, pred_ready   +0.01 ps                +0.74 ps / -0.49 ps
TT      -0.50 ps, pred_ready   -0.01 ps                +0.45 ps / -0.34 ps
FF      -1.04 ps, pred_ready   +0.01 ps                +0.36 ps / -0.28 ps
======  =====================  ======================  =====================================

The figures are the largest difference of the model from the netlist. The
stack check found all 66 pin pairs meeting with no offset and timed the link
at SS and FF, from the models and flat:

=================================================  =====  ========  =========  =========
path                                               runs   check     models     flat
=================================================  =====  ========  =========  =========
``above_out_valid`` to ``above_in_valid``          south  SS setup  +58.9 ps   +59.5 ps
``above_in_ready`` to ``above_out_ready``          north  SS setup  +130.9 ps  +131.4 ps
``above_out_data[5]`` to ``above_in_data[5]``      south  SS hold   +339.4 ps  +339.5 ps
``above_out_valid`` to ``above_in_valid``          south  FF setup  +467.6 ps  +468.0 ps
``above_out_data[13]`` to ``above_in_data[13]``    south  FF hold   +138.0 ps  +138.2 ps
``above_in_ready`` to ``above_out_ready``          north  FF hold   +158.5 ps  +158.7 ps
=================================================  =====  ========  =========  =========

The largest difference between models and flat was 1.3 ps (setup of
``above_out_data[32]`` at SS).

The views' constraints
----------------------

The six constraint files of the views (``tempest_rdo_func_ss.sdc`` to
``tempest_rdo_shift_ff.sdc``) were compared line by line with the
``effective.sdc`` that W9 timed in each mode and corner, by a script outside
the repository that is not kept. They hold the same lines and values once the
units (ps and fF in the views, ns in the sign-off's files), the reference
register of each port budget, which each side picks on its own extraction,
and the order of the two memories' derate lines are set aside.

M1 and M2, further draws of the DRC windows
-------------------------------------------

The sign-off's ``drc`` check runs the kit's deck on 120 of the die's 600
windows, drawn anew with ``--seed``. On W9's build of L10 in the same clone,
``signoff run signoff/tempest_rdo.toml --only drc`` ran with ``--seed 2``
(M1) and ``--seed 3`` (M2), each with its own ``--out`` and at ``-j 5``, side
by side, started as K12's own checks began:

=====  ====  ========  ===============  ==============================  ========
run    seed  verdict   judged markers   markers in rules that stock     time
                                        blocks break too, not judged
=====  ====  ========  ===============  ==============================  ========
W9     none  PASS      0                85,715 in 16 rules              in W9
M1     2     PASS      0                82,915 in 18 rules              3,038 s
M2     3     PASS      0                82,298 in 17 rules              2,968 s
=====  ====  ========  ===============  ==============================  ========

Each also found no wire, via or pin of the database missing from the GDS and
no cell differing between them. How far the three draws overlap was not
worked out, so they cover between 120 and 360 of the 600 windows.

C10, CI on the release records
------------------------------

``.ci/run`` in a clean clone of commit ``8aaf254`` with an empty HOME, started
once M1 and M2 had ended, passed in 24 minutes (the function checks and the
flow's checks both exited 0). Its mutant check, on the same RTL and draw,
again caught 29 of 30 and 17 of 20 in control logic, with survivors 9, 99,
102 and 106 and no control mutant proved equivalent.

