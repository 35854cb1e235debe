Tempest-RDO 1.1 release note
============================

Tempest-RDO 1.1 is the hard macro ``tempest_rdo``, the coding-tree
rate-distortion search engine of the HEVC encoder SoC, on ASAP7 at
1.0625 GHz. The version is given in ``VERSION``. The release is layout L11d,
the RTL of 1.0 routed on a die of 295.056 x 198.144 um (final DEF sha256
``46390ca46b1ef83a``), whose views were committed in ``1fea413``. Its
whole sign-off W12 passed with ``--record``. The release run, ``make
signoff`` with ``--release`` from a clean clone of the release commit, has
not been run yet, so 1.1 has not passed the release bars. Later commits
add records and change no design, constraint, flow or view file.

What changed from 1.0
---------------------

Release 1.0 could not be abutted in the column as the requirements ask. Its
die was 198.180 um tall, which is not a multiple of 0.192 um, the common
pitch of the M4 to M7 tracks on which every west and east pin stands. Abutted
at the die height, the three upper instances of a column had their side
pins 8 to 44 nm off the chip's tracks, and OpenROAD's router found no access
point for them. The way round it in 1.0's integration notes, a pitch of
198.336 um with a 0.156 um gap, is not abutment.

=====================================  ==========================  ==========================
item                                   1.0                         1.1
=====================================  ==========================  ==========================
die                                    295.056 x 198.180 um        295.056 x 198.144 um
die area                               58,474.2 um2                58,463.6 um2
north margin                           2.160 um                    2.124 um
column pitch                           198.336 um, with a gap      198.144 um, abutted
column check, routed column of four    none                        passes (K14); fails on
                                                                   1.0's views (Q1)
layout                                 L10                         L11d
final DEF sha256                       ``1083282f6278d58d``        ``46390ca46b1ef83a``
=====================================  ==========================  ==========================

The core of 290.736 x 193.860 um, its 718 rows, the memories' places and
the RTL are those of 1.0. The specification's RTL freeze section records
the amended outline. Every west and east pin group keeps its place, except
that the groups that spread to the north end (``orig_*``, ``recon_*``,
``pred_*``) moved up to 48 nm south with the shorter edge; the pin table
gives every offset.

The layout was rebuilt from synthesis with 1.0's flow and three changes, each
with a report behind it (run record *Release 1.1: the outline on the track
grid*):

* Global routing routes every net again after its repair, because the
  incremental route after the repair left 9 gcell edges over capacity where
  the first route had converged to 2.
* The repair on routed wires keeps 5 ps of setup at internal endpoints
  through its hold repair, because its hold buffers had taken one reference
  builder path to -1.1 ps at SS in the sign-off's timing.
* The same repair keeps the south link outputs 180 ps inside their budgets,
  because the stack check read the south link's valid at -24.7 ps at SS on
  the layout before (L11c), while each port met its own budget.

The stack check now routes a column of four abstracts, abutted at the die
height with its origin on the chip's 0.192 um grid, with OpenROAD's router,
and fails on a pin without access point, a routing violation or a link pair
that does not meet. On the views of 1.0 it fails with 2,625 pins without
access. The floorplan check holds the die height to a multiple of the side
pins' track pitch, and fails on 1.0's layout.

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

The built views lie in ``build/flow/views/`` after the build below. The
integration notes say how each view is made, how the column is placed, and
what the memories' abstract and typical-only views leave out.

Building
--------

From a clean clone, with the tools that the tool notes list::

    make final      # synthesis to the final layout
    make views      # every view, and the committed ones renewed
    make signoff    # the whole sign-off and every own check

``make views`` builds the layout first where it is missing or out of date.
After it, ``git status`` shows whether any committed view changed. The
layout repeats exactly only at the flow's fixed thread count of 8.

Release 1.0 stays buildable from its release commit, ``20e14ba``. Check it
out in a clone of its own, with an empty build folder, and run the same
three commands; its views are those committed there, from layout L10.

Sign-off
--------

W12, ``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=8`` from a clean
clone of commit ``1fea413`` with the flow build of L11d copied in (the views
rebuilt, the committed ones equal), gave::

    SIGNOFF PASS tempest_rdo: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

=====  ================  ================  ================
mode   SS setup, hold    TT setup, hold    FF setup, hold
=====  ================  ================  ================
func   +3.0, +29.9       +117.6, +17.9     +174.7, +4.6
shift  +4,577.2, +29.9   +4,649.1, +17.9   +4,680.0, +4.6
=====  ================  ================  ================

Hold at FF keeps more than 1.0's margin (+3.9 ps in W9), and setup at SS
less (+5.5 ps in W9): the routed repair's own extraction read the worst
reference builder path at +4.5 ps, under its 5 ps margin, after the hold
buffers and the new routes, and the sign-off read it at +3.0 ps. No further
round of repair was run. The sign-off's clock figures are 305.7 ps of
latency and 46.5 ps of skew at SS, with 21.9 ps of port skew; the IR drop is
1.52 % on VDD and 1.38 % on VSS at 112.9 mW. The record is
``runs/signoff_7.rst`` and the recorded figures are in ``runs/signoff.csv``.
Every own check of the same run passed (K14): clock insertion 334.2 ps from
the pin at SS with 54.2 ps of skew, the Liberty models within 0.81 ps of the
extracted timing, the stack's link at +77.7 ps of setup at SS and +145.4 ps
of hold at FF from the models (+78.2 and +145.4 ps flat), and the column of
four routed with every pin reached. No item is open in the sign-off's pending list.

W10, the whole sign-off of the layout before (L11c), also gave SIGNOFF PASS
(+8.4 ps of setup at SS), but its stack check failed at -24.7 ps on the
south link (K13), and W11, the release run of L11c, was stopped.

Open items
----------

* The memories are the kit's stand-ins. Their timing is a typical view with
  a 10 % derate at every corner, their power is the specification's figure,
  and the GDS holds only their outline and pins. Every figure that rests on
  them is an estimate, as the integration notes list.
* The release run of 1.1 from a clean clone of the release commit, with
  ``--release``, has not been run.
* The margins are small: +3.0 ps of setup at SS, below 1.0's +5.5 ps, and
  +4.6 ps of hold at FF, which the flow's repair keeps with 20 ps of setup and
  40 ps of hold margin at the ports, 180 ps more of setup at the south link
  outputs and 5 ps of setup elsewhere, at a cost of 7,554 hold buffers in the
  routed repair and 15,074 in the layout (13,322 in 1.0).
* Global routing of L11 ended with three gcell edges one track into the
  layers' reserve, which detailed routing then routed without a violation.
  The stage's limit of five was raised from two after 1.0's layout, and its
  reason was written again before L11 was built.
* Three mutants of the sign-off's draw survive in W12, within its bars (29
  of 30 caught, and 18 of 20 in control logic): one that no input can reach
  in the record walk, one that can at most repeat a neighbor read, and one
  that moves the end of a CTU after a root skip by up to four cycles
  (``tb/README.rst``, Surviving mutants).
* The sign-off's DRC runs the kit's deck on 120 of the die's 600 windows and
  does not judge markers in rules that stock blocks break too. On L11 only
  the default draw ran; the memories are empty boxes there.
* The column check routes abstracts on the kit's tracks counted from the
  chip's origin; it neither times the column nor joins its supplies. The
  die's width, 295.056 um, is not a multiple of 0.192 um, which only matters
  for the pitch of columns placed side by side (integration notes, The
  column).
* The cycle model is 20 to 43 cycles optimistic, so the cycle goal counts on
  the testbench's figure (3,928 cycles a CTU on the workload) only.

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
