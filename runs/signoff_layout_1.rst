Sign-off layout checks on the first routed layout
=================================================

Runs X2 and X3 ran the sign-off command's logic, layout and deck checks on
the layout of run D3 (RTL of commit ``3fc6a7d``, routed by the flow of
``87c093c``), two cores each, to find the failures of a whole run before the
final layout. X2 ran ``structure``, ``crossings``, ``placement``,
``macros``, ``grid``, ``routing`` and ``antenna``; X3 ran ``drc`` and
``lvs``.

Results
-------

=============  =============================================  =========
check          result                                         time
=============  =============================================  =========
placement      pass (4 of 4)                                  176 s
grid           pass (7 of 7)                                  175 s
macros         pass (11 of 11)                                1,520 s
routing        pass (6 of 6)                                  2,815 s
antenna        not applicable (the kit has no antenna rules)
structure      could not read the netlist (below)
crossings      could not read the netlist (below)
lvs            pass (7 of 7), no device extraction in ASAP7   499 s
drc            fail, 2 markers of V0.M1.AUX.3 (below)         4,519 s
=============  =============================================  =========

Netlist names
-------------

Sign-off's netlist reader stopped on the routed netlist::

    ERROR: Cannot add cell `\spine_branch_0' because a signal with the same
    name was already created

The clock spine gave each of its buffers and the net that the buffer drives
the same name, and a netlist reader keeps cell and net names in one scope.
The spine now names the net after the buffer with ``_clk`` appended (commit
``f0c8daf``). With the nets renamed in a scratch copy of the DEF,
``structure`` passed (one listed latch, 12 listed unread inputs) and
``crossings`` failed on 84 unlisted crossings, all in the APB bridge. The
configuration now lists the handshake toggles as synchronizers, both resets
as reset crossings, and the held access and its answer as qualified data,
and ``crossings`` passed on the same copy (7 of 7).

Deck
----

The kit's deck ran on 120 of the die's 600 windows and found two markers of
a rule that stock blocks do not break::

    fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1
    along the direction perpendicular to the M1 length' at (87.08, 129.19)
    in tempest_rdo, (119.64, 154.04) in tempest_rdo; stock blocks have none

Both lie inside small logic cells (an ``OAI22x1`` and an ``AO21x1``), where
the router ran an M1 wire onto a cell's M1 pin. That widens the pin's M1
over the V0 cut below it. The kit's own flow routes signals from M2 up and
reaches M1 pins by vias. The flow did route on M1, so its routing layers now
start at M2. The other 62,042 markers lie in 17 rules that stock blocks
break too, which the check does not judge.

A global route of the new RTL (commit ``14583c5``) from M2 gave 6 gcell edges
over capacity, against 8 from M1, all in one gcell column of the reference
builder's windows at x 64 um, y 175 to 185 um.

Not checked here: the timing checks (run X1), the function checks, power,
IR and the whole run.
