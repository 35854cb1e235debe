Tempest-RDO 1.2 release note
============================

Tempest-RDO 1.2 is the hard macro ``tempest_rdo``, the coding-tree
rate-distortion search engine of the HEVC encoder SoC, on ASAP7 at
1.0625 GHz. The version is given in ``VERSION``. It mends three defects of
the RTL of 1.1 on the outline of 1.1, and is layout L12 (final DEF sha256
``a8bd7b31d4d3854e``), whose views were committed in ``cafdbf3``. Its whole
sign-off W14 gave SIGNOFF PASS with ``--record``, and the release run W15,
``make signoff`` with ``--release`` from a clean clone of the release commit
``c768b6f`` with an empty build folder, rebuilt the same final DEF and gave
SIGNOFF PASS with 30 checks passed. Later commits add records and change no
design, constraint, flow or view file.

What changed from 1.1
---------------------

=====================================  ==============================  ==============================
item                                   1.1                             1.2
=====================================  ==============================  ==============================
next CTU's merge words 0 to 447 after  parked once node 48 (or 12) is  parked once each depth's scan
an early skip of depth-1 node 3        pruned, over neighbors that     has passed its quarter's last
                                       depth-3 nodes still read        reader with no PB up to it
                                                                       waiting
CTU after a right or bottom edge CTU   up to 4,713 cycles              4,036 cycles (4,064 at worst,
                                                                       run Y5)
APB answer at a core reset             refusal taken from the          refusal and handshake clears
                                       asynchronous reset              taken from a copy that changes
                                       synchronizer output             only at pclk edges
first access after a short core reset  refused at once                 refused after one wait state
pulse
layout                                 L11d                            L12
final DEF sha256                       ``46390ca46b1ef83a``            ``a8bd7b31d4d3854e``
=====================================  ==============================  ==============================

The three defects, their causes and the runs that show them are in the run
record *Release 1.2: three defects of 1.1 mended*:

* With early skip on, a skip of depth-1 node 3 pruned node 48, which the
  sequencer counted as started, so the next CTU's merge words could
  overwrite neighbors of depth-3 nodes that had not started. With a partner
  that returns a PB 30 or more cycles after its last word, wrong predictions,
  residuals and decisions left the macro. The testbench's ``prune48`` case
  fails on 1.1 and passes on 1.2.
* A CTU on the picture's right or bottom edge ended with depth 0, so the
  next CTU's merge stream started late and that CTU took up to 4,713 cycles
  with early skip off, against the requirement of 4,096. Depth 0's
  candidate blocks now go first in edge CTUs. The cycle figure of the
  testbench now includes the ``edge_right`` and ``edge_bottom`` cases.
* The APB bridge could complete a waiting read with OKAY and the previous
  read's data when ``rst_n`` fell near a ``pclk`` edge. No simulation can
  show this, and the run record shows the changed structure. The interface
  now states when the ``pclk`` domain sees the core reset.

The interface document and the integration notes also state eight rules
that 1.1 left open: a core reset of any instance restarts the whole column,
the edge at which the streams stop, when a CTU's search starts, what
``STATUS.BUSY`` covers, an access right after the APB reset, the record
rate, when ``PIC_WIDTH`` may change, and the streams while ``CTRL.ENABLE``
is 0.

The layout was rebuilt from synthesis with three changes of the flow, each
after a trial that showed its cause (run record *Release 1.2*): placement is
routability driven, the net from the ``clk`` pin to the spine's root buffer
keeps the default rule, and the repairs on global routes and on routed
wires keep 10 ps of setup.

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

The pins, their places and the outline are those of 1.1. The built views lie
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

Releases 1.0 and 1.1 stay buildable from their commits, ``20e14ba`` and
``a09a5b1``. Check one out in a clone of its own, with an empty build
folder, and run the same three commands.

Sign-off
--------

W14, ``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=8 THREADS=8`` at
commit ``cafdbf3`` with the flow build of L12 in place (the views rebuilt,
the committed ones equal), gave::

    SIGNOFF PASS tempest_rdo: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

=====  ================  ================  ================
mode   SS setup, hold    TT setup, hold    FF setup, hold
=====  ================  ================  ================
func   +9.0, +31.2       +131.1, +18.8     +183.4, +4.5
shift  +4,577.0, +31.2   +4,648.4, +18.8   +4,679.6, +4.5
=====  ================  ================  ================

The testbench's cycle figure is 4,036 cycles, now taken over the CTUs after
edge CTUs too. The sign-off's clock figures are 304.1 ps of latency and
44.8 ps of skew at SS, with 20.9 ps of port skew; the IR drop is 1.56 % on
VDD and 1.55 % on VSS at 113.1 mW. The record is ``runs/release_1_2.rst``
and the recorded figures are in ``runs/signoff.csv``. Every own check of
the same run passed (K15): clock insertion 331.8 ps from the pin at SS with
46.7 ps of skew, the Liberty models within 5.57 ps of the extracted timing,
the stack's link at +103.7 ps of setup at SS and +145.2 ps of hold at FF
from the models (+104.2 and +145.2 ps flat), and the column of four routed
with every pin reached. No item is open in the sign-off's pending list.

Open items
----------

* The memories are the kit's stand-ins. Their timing is a typical view with
  a 10 % derate at every corner, their power is the specification's figure,
  and the GDS holds only their outline and pins. Every figure that rests on
  them is an estimate, as the integration notes list.
* The hold margin at FF is small, +4.5 ps, which the flow's repair keeps with
  40 ps of hold margin at the ports and 12 ps elsewhere.
* The CTU after an edge CTU meets 4,096 cycles by 32 to 60 cycles (4,064 at
  worst after a right-edge CTU 8 samples wide, run Y5). The cycle model
  covers whole CTUs only.
* No simulation can show the torn APB answer that 1.2 mends. The level copy
  of the core reset samples an asynchronous edge in one register, whose
  output the APB side reads a ``pclk`` period later.
* Global routing of L12 ends with four gcell edges one track into the
  layers' reserve, within the stage's limit of five, which detailed routing
  routed without a violation.
* Three mutants of the sign-off's draw survive in W14, as in W12, within its
  bars (29 of 30 caught, and 18 of 20 in control logic)
  (``tb/README.rst``, Surviving mutants).
* The sign-off's DRC runs the kit's deck on 120 of the die's 600 windows and
  does not judge markers in rules that stock blocks break too. On L12 only
  the default draw ran; the memories are empty boxes there.
* The column check routes abstracts on the kit's tracks counted from the
  chip's origin; it neither times the column nor joins its supplies. The
  die's width, 295.056 um, is not a multiple of 0.192 um, which only matters
  for the pitch of columns placed side by side (integration notes, The
  column).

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
