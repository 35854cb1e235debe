Tempest-RDO 1.4 release note
============================

Tempest-RDO 1.4 is the hard macro ``tempest_rdo``, the coding-tree
rate-distortion search engine of the HEVC encoder SoC, on ASAP7 at
1.0625 GHz. The version is given in ``VERSION``. It keeps every CTU within
4,096 cycles at every partner latency up to 16 cycles with the worst order
of records that the specification names, at edge and corner CTUs too, on
the outline and pins of 1.1 to 1.3. It is layout L15 (final DEF sha256
``6dfbd1ba84d75f37``), whose views were committed in ``801b892``, and its
whole sign-off W19 gave SIGNOFF FAIL, so 1.4 is not signed off (Sign-off
below). Its release run was not made.

What changed from 1.3
---------------------

=====================================  ==============================  ==============================
item                                   1.3                             1.4
=====================================  ==============================  ==============================
pick while depth 3's PB in work lies   final passes of depths 1 and 2  final passes of depths 1 and 2
beyond the picture edge                in their windows, candidate     at any time, candidate blocks
                                       blocks of depth 2 ahead of 1    of depth 1 ahead of 2
CTU cycles, partner at 16 cycles       4,054                           3,909
CTU cycles, partner at 1 to 16         up to 4,131 (run Y7)            up to 4,033 (run Y7)
cycles, worst order of records at
edge and corner CTUs
workload case, partner at 16 cycles    3,790                           3,790
testbench run 1                        edge pictures at latencies 1    the same, and five pictures of
                                       to 14                           alternating records at edge
                                                                       and corner CTUs at latencies
                                                                       8 to 16, which fail on 1.3
placement north of the memory row      global density of the core      density held to 55 % between
                                                                       ``u_orig1`` and ``u_recon0``
layout                                 L14                             L15
final DEF sha256                       ``27efa16d9383108c``            ``6dfbd1ba84d75f37``
=====================================  ==============================  ==============================

With the worst order of records, a CTU of every node after one of the
fewest, 1.3 took up to 4,131 cycles between last records at CTUs on the
bottom edge, in the corner and at the row start after a narrow last column.
In such edge CTUs depth 3's PBs beyond the edge follow each other without
waiting, so depth 3 kept a PB in work almost to the CTU's end. The final
passes of depths 1 and 2 seldom found their windows open, and depth 1's
chain of four nodes ran late and set the CTU's decision and end. While
depth 3's PB in work lies beyond the edge, those windows now stay open and
depth 1's candidate blocks go ahead of depth 2's. Whole CTUs never meet
that condition, and their figures are unchanged. The cause, the test and
the runs are in the run record *Release 1.4: edge and corner CTUs within
4,096 cycles with the worst order of records*.

The layout was rebuilt from synthesis. Its first global route left seven
gcell edges into the layers' reserve in the channel north of the memory
row, so the placement now holds the density there to 55 %.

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

The pins, their places and the outline are those of 1.1 to 1.3. The built views lie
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

Releases 1.0 to 1.3 stay buildable from their commits, ``20e14ba``,
``a09a5b1``, ``c768b6f`` and ``f97328c``. Check one out in a clone of its own, with an empty build
folder, and run the same three commands.

Sign-off
--------

W19, ``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=8 THREADS=8`` at
commit ``801b892`` with the flow build of L15 in place (the views rebuilt,
the committed ones equal), gave::

    SIGNOFF FAIL tempest_rdo (not signed off): 26 passed; failed: gatesim,
    power, ir; not applicable: frozen, antenna, levels, faults, record

Bench run 1 now holds 21 cases, and on the final netlist neither the
gate-level check nor the activity run for power and IR drop reached a
verdict within its time-out. All twelve runs passed on the synthesized
netlist and the final netlist was proved equivalent to the RTL. Setup is
+1.6 ps at SS and hold +0.7 ps at FF, the bench's cycle figure 3,909. Its
own checks K19 passed but for the stack check, where flat timing of the
south link reads up to 13.0 ps later than the models (limit 10 ps), with
the link meeting by +82.3 ps of setup at SS. The figures are in
``runs/signoff.csv`` and the run record *Release 1.4: edge and corner CTUs
within 4,096 cycles with the worst order of records*. The four misses stand
in ``signoff/pending``.

Open items
----------

* Bench run 1 must be made shorter, so that the sign-off's gate-level and
  activity runs finish on the final netlist. Until then 1.4 has no
  gate-level run of the final netlist, and no power or IR figure of its own
  (1.3's were 114.9 mW and 1.54 %).
* The stack check's models and flat timing differ by 13.0 ps on
  ``above_out_data``. The cause was not diagnosed.
* The margins are small: +1.6 ps of setup at SS and +0.7 ps of hold at FF.
  The cycle margin is 63 cycles (4,033 in run Y7).
* The memories are the kit's stand-ins, and every figure that rests on them
  is an estimate, as the integration notes list.
* The release run of 1.4 was not made.


Release 1.3
-----------

Release 1.3 is commit ``f97328c`` (layout L14). It took depth 0's candidate
blocks first in every CTU, so that CTUs at and after edge CTUs stayed within
4,096 cycles with a partner faster than 16 cycles, where 1.2 took up to
4,530 (run record *Release 1.3: CTUs within 4,096 cycles at every partner
latency*). Its whole sign-off W17 gave SIGNOFF PASS with 29 checks passed,
+19.7 ps of setup at SS and +1.4 ps of hold at FF, and its release run W18
from a clean clone rebuilt the same final DEF and gave SIGNOFF PASS with 29
checks passed.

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
