Whole sign-off of the frozen RTL, second and third runs
=======================================================

Runs W2 and W3 are ``make signoff SIGNOFF_RECORD=--record``: the layout
rebuilt to GDS, the hand-off views, ``signoff run signoff/tempest_rdo.toml
--record`` and every own check on the final layout. Both take the frozen RTL
of commit ``14583c5``.

W2, stopped by the memory limit
-------------------------------

W2 ran on layout F5 (flow of commit ``c7694af``, configuration of commit
``d4963fb``) with ``-j 3``. About 90 minutes in, with two sign-off timing runs
of other layouts beside it, the machine ran out of memory and its kernel
stopped the sign-off process, which then held 10.4 GB. The run wrote no
verdict. The make target went on to the own checks, which ran on F5 as run
K4. The checks reported before the stop:

=============  ======================================================
check          result in W2
=============  ======================================================
lock           pass
design         pass (14 of 14)
size           pass
structure      pass (one listed latch, 12 listed unread inputs)
grid           pass (7 of 7)
placement      pass (4 of 4)
crossings      pass (7 of 7)
equiv          pass (6 of 6)
lvs            pass (7 of 7)
electrical     pass (13 of 13)
parasitics     pass (3 of 3)
corners        pass (11 of 11)
slack          pass (42 of 42), setup +6.0 ps at SS, hold +1.1 ps at FF
bench          pass (16 of 16)
power          pass (4 of 4)
macros         pass (11 of 11)
coverage       pass (3 of 3)
antenna        not applicable (the kit has no antenna rules)
drc            21 of its 120 windows done, each in 1 to 32 minutes
rtl, ir, ...   not reported before the stop
=============  ======================================================

The kit's deck ran three windows at a time beside the other checks, and the
windows took from under a minute to 32 minutes each, the longest while the
machine's 15 cores were oversubscribed. At that rate the deck alone needs
about six hours at ``-j 3``, so W3 ran at ``-j 6`` with nothing else beside
it. The same layout's timing and electrical checks alone (run X5) gave the
same figures as W2.

W3
--

W3 ran on layout F6 (flow of commit ``0b3a172``, the sign-off configuration
of the same commit) with ``-j 6`` and nothing else on the machine. The
machine was shut down about 105 minutes in, while the timing audits
(``clocks``, ``sdc``, ``constrained``, ``exceptions``) were still running, so
W3 wrote no verdict and no report, and its folder was lost with the machine.
What follows is what its log showed before the stop:

* pass: ``lock``, ``design``, ``size``, ``structure``, ``grid``,
  ``placement``, ``crossings``, ``equiv``, ``lvs``, ``electrical``,
  ``parasitics``, ``corners``, ``macros``, ``coverage``, ``power``,
  ``bench`` (16 of 16), ``slack`` (42 of 42), ``ir`` (2 of 2), ``gatesim``
  (24 of 24), ``routing``, ``drc`` (3 of 3, all 120 windows) and
  ``mutants`` (2 of 2);
* fail: ``rtl``, where 448 of 34,250 registers' next states differed from
  the RTL's, all of them bits of the SATD pipelines' prediction input
  registers (``pred_1`` in each lane); 1,470 undecided points rested on the
  random runs, and 185 registers stood only in the final netlist;
* not applicable: ``antenna``, ``rebuilt``, ``frozen``;
* not reported before the stop: ``clocks``, ``sdc``, ``constrained``,
  ``exceptions``, ``goals`` and ``record``, and none of the own checks.

The registers that W1 had failed in the cost pass passed in W3, now on the
random runs, and a new group failed in their place. The cause of both has
not been found: the project's equivalence check proves the placed netlist of
the same synthesis equal to the RTL, and the sign-off's ``equiv`` proves the
final netlist equal to the synthesis netlist. The SATD prediction registers
were then listed under ``[[retimed]]`` as well (commit ``417b812``), so that
they too rest on the random runs, and W4 followed.

W4
--

W4 ran the whole sign-off on the layout rebuilt from the same commits as F6
(flow of ``0b3a172``, sign-off configuration of ``417b812``), at ``-j 6``.
It started from a layout rebuilt from an empty build folder and was stopped
about 105 minutes in, when the machine was shut down. It wrote no verdict
and no report, and its folder was lost with the machine. What follows is
what its log showed before the stop:

* pass: ``lock`` (2 of 2), ``size`` (2 of 2), ``design`` (14 of 14),
  ``placement`` (4 of 4), ``structure`` (7 of 7), ``grid`` (7 of 7),
  ``bench`` (16 of 16), ``crossings`` (7 of 7), ``coverage`` (3 of 3),
  ``equiv`` (6 of 6), ``lvs`` (7 of 7), ``macros`` (11 of 11),
  ``electrical`` (13 of 13), ``parasitics`` (3 of 3), ``slack`` (42 of 42),
  ``corners`` (11 of 11) and ``power`` (4 of 4);
* not applicable: ``frozen``, ``rebuilt``, ``antenna``;
* not reported before the stop: ``ir``, ``rtl``, ``gatesim``, ``routing``,
  ``drc``, ``mutants``, ``clocks``, ``sdc``, ``constrained``,
  ``exceptions``, ``goals`` and ``record``, and none of the own checks.

So W4 says nothing yet of the ``rtl`` item after the second ``[[retimed]]``
listing. The slack figures behind its 42 passing ``slack`` items were in the
lost report; the sign-off timing of this layout stands in X6 above.
