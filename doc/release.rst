Tempest-RDO 1.0 release note
============================

Tempest-RDO 1.0 is the hard macro ``tempest_rdo``, the coding-tree
rate-distortion search engine of the HEVC encoder SoC, on ASAP7 at
1.0625 GHz. The version is given in ``VERSION``. The release is commit
``20e14ba``, which the tag ``v1.0`` marks: layout L10, the combined
sequencing's RTL (3,928 cycles a CTU on the workload) routed at the frozen
outline of 295.056 x 198.180 um (final DEF sha256 ``1083282f6278d58d``).
Later commits add the records of its release run and change no design,
constraint, flow or view file.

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
integration notes say how each view is made and what the memories' abstract
and typical-only views leave out.

Building
--------

From a clean clone, with the tools that the tool notes list::

    make final      # synthesis to the final layout
    make views      # every view, and the committed ones renewed
    make signoff    # the whole sign-off and every own check

``make views`` builds the layout first where it is missing or out of date.
After it, ``git status`` shows whether any committed view changed. The
layout repeats exactly only at the flow's fixed thread count of 8.

Sign-off
--------

The release run W9, ``make signoff SIGNOFF_RECORD=--release`` from a clean
clone of commit ``20e14ba`` with an empty build folder, rebuilt L10 with the
same final DEF and gave::

    SIGNOFF PASS tempest_rdo: 30 passed; not applicable: frozen, antenna,
    levels, faults

Its figures equal those that W8 recorded on the same layout, and every own
check of the same run passed (K12): worst setup +5.5 ps (functional, SS),
worst hold +3.9 ps (FF), clock insertion 326.3 ps from the pin at SS with
44.1 ps of skew, the Liberty models within 1.04 ps of the extracted timing,
and the two-instance stack's link at +58.9 ps of setup at SS and +138.0 ps of
hold at FF from the models (+59.5 and +138.2 ps flat). The record is
``runs/signoff_6.rst``. No item is open in the sign-off's pending list.

Known limits
------------

* The memories are the kit's stand-ins. Their timing is a typical view with
  a 10 % derate at every corner, their power is the specification's figure,
  and the GDS holds only their outline and pins. Every figure that rests on
  them is an estimate, as the integration notes list.
* The die is 198.180 um tall, which is not a multiple of the 0.192 um track
  period, so an instance abutted on another has its west and east pins off
  the track grid of the one below (integration notes, The column).
* Four mutants of the sign-off's draw survive in W9, within its bars (29 of
  30 caught, and 17 of 20 in control logic): two that no input can reach, in
  the record walk and in the sequencer between a core reset and the first
  CTU, one that can at most repeat a neighbor read, and one that moves the
  end of a CTU after a root skip by up to four cycles (``tb/README.rst``,
  Surviving mutants). W8 caught 18 of the 20 in control logic.
* The margins are small: +5.5 ps of setup at SS and +3.9 ps of hold at FF,
  which the flow's repair keeps with 20 ps of setup and 40 ps of hold margin
  at the ports, at a cost of 6,750 hold buffers.
* Global routing of L10 ended with three gcell edges one track into the
  layers' reserve, which detailed routing then routed without a violation.
* The sign-off's DRC runs the kit's deck on 120 of the die's 600 windows and
  does not judge markers in rules that stock blocks break too. W9's draw and
  two more (``--seed 2`` and ``--seed 3``, runs M1 and M2) passed with no
  judged marker; the memories are empty boxes there.
