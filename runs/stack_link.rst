Ready handshake of the two-instance stack
=========================================

The project's stack check (``make stack``) times two instances abutted north
to south from their Liberty models and, flat, from their extracted netlists.
Run K4 on layout F5 failed it at SS by 0.8 ps from the models (0.2 ps flat),
on the path from the south instance's ``above_in_ready`` to the north
instance's ``above_out_ready``. Every data bit of the link had over 370 ps to
spare.

Diagnosis
---------

Each instance meets its own port budgets: 330 ps outside the macro on each
side of the link, counted from the port registers' mean clock arrival. The
two budgets do not add up to a cycle, so a path can meet both and still miss
in the stack. The ready path in F6a (the flow of F5 with the ECO stage's
ready ports given 20 ps more) read, at SS on the flow's extraction:

====================================  ==========  ========  ==================
side                                  inside the  slack at  clock at its
                                      macro       330 ps    register
====================================  ==========  ========  ==================
output, from ``u_core_reset.stage2``  431 ps      +106.9    373.9 ps
through the reset gate
input, to the enable of               395 ps      +62.8     291.2 ps
``u_above.above_out_data``
====================================  ==========  ========  ==================

The worst launch is the core reset synchronizer, whose output gates
``above_in_ready`` through its fan-out tree, and the capturing registers sit
on an early branch, 84 ps before the launching one. Both halves met their
budget with margin, so the 20 ps of F6a changed nothing (the stack read
-0.9 ps).

Fix
---

The ECO stage now repairs the two ready ports against 100 ps more outside the
macro than the link's budget (``link_ready_margin`` in the flow settings),
which asks the input side for 37 ps. The sign-off constraints keep the
specification's 330 ps.

Results
-------

=====================================  ============  ============
figure                                 F5 (K4)       F6 (K5)
=====================================  ============  ============
stack, setup at SS, models / flat      -0.8 / -0.2   +52.0 / +52.4
stack, hold at SS, models              +213.7        +216.9
stack, setup at FF, models             +420.7        +442.5
stack, hold at FF, models              +84.0         +84.0
models against flat, largest           1.6 ps        1.6 ps
Liberty models against extracted       6.00 ps       6.01 ps
input side inside the macro            395 ps        334 ps
nets routed again by the ECO stage     10,254        10,261
=====================================  ============  ============

F6 is F5's layout up to detailed routing (the route stage's DEF is the same
file), with the ECO stage's repair of the ready path. Its sign-off timing
alone (run X6, ``--only slack,electrical``) passed: setup +5.8 ps at SS and
hold +3.0 ps at FF. F6 is the layout of the whole sign-off run W3
(``runs/signoff_2.rst``).
