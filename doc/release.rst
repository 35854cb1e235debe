Tempest-RDO 1.3 release note
============================

Tempest-RDO 1.3 is the hard macro ``tempest_rdo``, the coding-tree
rate-distortion search engine of the HEVC encoder SoC, on ASAP7 at
1.0625 GHz. The version is given in ``VERSION``. It keeps every CTU within
4,096 cycles at every partner latency that the interface allows up to 16
cycles, on the outline and pins of 1.2, and is layout L14 (final DEF sha256
``27efa16d9383108c``), whose views were committed in ``8bd6c3f``. Its whole
sign-off W17 gave SIGNOFF PASS with ``--record``, and the release run W18,
``make signoff`` with ``--release`` from a clean clone of the release commit
``f97328c`` with an empty build folder, rebuilt the same final DEF and gave
SIGNOFF PASS with 29 checks passed. Later commits add records and change no
design, constraint, flow or view file.

What changed from 1.2
---------------------

=====================================  ==============================  ==============================
item                                   1.2                             1.3
=====================================  ==============================  ==============================
depth 0's candidate blocks             ahead of depths 2 and 1 in      ahead of depths 2 and 1 in
                                       edge CTUs, last elsewhere       every CTU
CTU cycles, partner at 16 cycles       4,036                           4,054
CTU cycles, partner at 1 to 16         up to 4,530 (run Y6)            up to 4,058 (run Y6)
cycles, with edge CTUs
workload case, partner at 16 cycles    3,928                           3,790
testbench run 1                        no bound below a latency of     fails above 4,096 cycles at
                                       16                              any latency of 16 or less,
                                                                       with ``edge_rows`` and
                                                                       ``edge_column`` at 1 to 14
layout                                 L12                             L14
final DEF sha256                       ``a8bd7b31d4d3854e``            ``27efa16d9383108c``
=====================================  ==============================  ==============================

The interface lets the transform-reconstruction partner start a PB's return
at any time after it has taken the PB's last word. With a partner faster
than 16 cycles, 1.2 took up to 4,530 cycles at and after CTUs on the
picture's right or bottom edge, and at whole CTUs after them. Depth 0's four
final passes, each behind the previous one's return, ran after the CTU's
decision wherever depth 0 was picked last and the lanes finished before the
depth-3 chain. Depth 0 now goes first in every CTU, so that chain runs
during the search. The cause, the test and the runs are in the run record
*Release 1.3: CTUs within 4,096 cycles at every partner latency*.

The layout was rebuilt from synthesis with the flow of 1.2 and one change
after its first sign-off (W16, layout L13), which failed on hold at FF at
two registers behind ``merge_valid``: after its hold repair, the repair on
routed wires gives every data-port register still short of its margin a
buffer before its own D pin, while the register's setup keeps 40 ps.

Delivered
---------

=================  ==========================================  =========
item               files                                       committed
=================  ==========================================  =========
LEF abstract       ``views/tempest_rdo.lef``                   yes
timing models      ``views/tempest_rdo_ss.lib``,               yes
                   ``views/tempest_rdo_tt.lib``,
                   ``views/tempest_rdo_ff.lib``
pin table          ``views/tempest_rdo_pins.tsv``              yes
GDS                ``tempest_rdo.gds``                         no, built
netlists           ``tempest_rdo.v``,                          no, built
                   ``tempest_rdo_physical.v``
parasitics         ``tempest_rdo.spef``                        no, built
constraints        ``tempest_rdo_func_ss.sdc`` to              no, built
                   ``tempest_rdo_shift_ff.sdc``, six files
RTL and testbench  ``rtl/``, ``tb/``                           yes
documents          the specification, the interface            yes
                   document, the integration notes
=================  ==========================================  =========

The pins, their places and the outline are those of 1.1 and 1.2. The built views lie
in ``build/flow/views/`` after the build below. The integration notes say
how each view is made, how the column is placed, and what the memories'
abstract and typical-only views leave out.

Building
--------

From a clean clone, with the tools that the tool notes list::

    make final      # synthesis to the final layout
    make views      # every view, and the committed ones renewed
    make signoff    # the whole sign-off and every own check

``make views`` builds the layout first where it is missing or out of date.
After it, ``git status`` shows whether any committed view changed. The
layout repeats exactly only at the flow's fixed thread count of 8.

Releases 1.0, 1.1 and 1.2 stay buildable from their commits, ``20e14ba``,
``a09a5b1`` and ``c768b6f``. Check one out in a clone of its own, with an empty build
folder, and run the same three commands.

Sign-off
--------

W17, ``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=8 THREADS=8`` at
commit ``8bd6c3f`` with the flow build of L14 in place (the views rebuilt,
the committed ones equal), gave::

    SIGNOFF PASS tempest_rdo: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

=====  ================  ================  ================
mode   SS setup, hold    TT setup, hold    FF setup, hold
=====  ================  ================  ================
func   +19.7, +28.6      +141.5, +12.2     +204.2, +1.4
shift  +4,590.9, +28.6   +4,658.7, +12.2   +4,688.9, +1.4
=====  ================  ================  ================

The testbench's cycle figure is 4,054 cycles, and run 1 of the bench now
also holds the edge pictures at partner latencies 1 to 14 to 4,096 cycles.
The sign-off's clock figures are 304.1 ps of latency and 53.9 ps of skew at
SS, with 18.4 ps of port skew; the IR drop is 1.52 % on VDD and 1.54 % on
VSS at 114.9 mW. The record is ``runs/release_1_3.rst`` and the recorded
figures are in ``runs/signoff.csv``. Every own check of the same run passed
(K17): clock insertion 336.8 ps from the pin at SS with 54.6 ps of skew,
the Liberty models within 0.73 ps of the extracted timing, the stack's link
at +62.2 ps of setup at SS and +135.9 ps of hold at FF from the models
(+62.7 and +135.9 ps flat), and the column of four routed with every pin
reached. No item is open in the sign-off's pending list.

Open items
----------

* The memories are the kit's stand-ins. Their timing is a typical view with
  a 10 % derate at every corner, their power is the specification's figure,
  and the GDS holds only their outline and pins. Every figure that rests on
  them is an estimate, as the integration notes list.
* The hold margin at FF is small, +1.4 ps on an internal path of the
  reference builder, which the flow's repair keeps with 12 ps of hold
  margin, 40 ps at the ports.
* The margin to 4,096 cycles is 38 cycles at worst, at and after edge CTUs
  with a partner at 10 cycles. The bench takes the edge pictures at some
  latencies only, and the cycle model covers whole CTUs only.
* CI on a clean clone has not been run since these changes.
* Global routing of L14 ends with one gcell edge one track into the
  layers' reserve, within the stage's limit of five, which detailed routing
  routed without a violation.
* Three mutants of the sign-off's draw survive in W17, as in W14, within its
  bars (29 of 30 caught, and 18 of 20 in control logic)
  (``tb/README.rst``, Surviving mutants).
* The sign-off's DRC runs the kit's deck on 120 of the die's 600 windows and
  does not judge markers in rules that stock blocks break too. On L14 only
  the default draw ran; the memories are empty boxes there.
* The column check routes abstracts on the kit's tracks counted from the
  chip's origin; it neither times the column nor joins its supplies. The
  die's width, 295.056 um, is not a multiple of 0.192 um, which only matters
  for the pitch of columns placed side by side (integration notes, The
  column).

Release 1.2
-----------

Release 1.2 is commit ``c768b6f`` (layout L12). It mended three defects of
1.1: merge words parked over live neighbors after an early skip pruned node
48, the CTU after an edge CTU at a partner of 16 cycles, and a torn APB
answer at a core reset (run record *Release 1.2: three defects of 1.1
mended*). Its whole sign-off W14 gave SIGNOFF PASS with 29 checks passed,
+9.0 ps of setup at SS and +4.5 ps of hold at FF, and its release run W15
from a clean clone rebuilt the same final DEF and gave SIGNOFF PASS with 30
checks passed.

Release 1.1
-----------

Release 1.1 is commit ``a09a5b1`` (layout L11d), the RTL of 1.0 on a die of
295.056 x 198.144 um whose height is a multiple of the side pins' track
pitch, so that four instances abut in the column. Its whole sign-off W12
gave SIGNOFF PASS with 29 checks passed, +3.0 ps of setup at SS and +4.6 ps
of hold at FF. Its release run was not made.

Release 1.0
-----------

Release 1.0 is commit ``20e14ba`` (layout L10). Its release run W9 gave
SIGNOFF PASS with 30 checks passed, worst setup +5.5 ps at SS and worst hold
+3.9 ps at FF, and caught 17 of the 20 mutants in control logic. A later run
of 1.0, ``make signoff`` from a clean clone of commit ``3360fd3`` with an
empty build folder on a 15-core machine, took 1 h 33 min, rebuilt the same
final DEF (``1083282f6278d58d``) and gave SIGNOFF PASS with 29 checks passed
(the ``lock`` check had nothing to compare in that clone). Every figure and
own check equalled W9's except the mutant check: it proved mutant 99 equivalent
and redrew it, so control logic scored 18 of 20 (survivors 9, 102 and 106),
where W9 left an empty proof log and scored 17 of 20.
