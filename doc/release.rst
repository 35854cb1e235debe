Tempest-RDO 1.0 release note
============================

.. This note is a draft. Every field marked FILL IN is left for the release
   and must be completed or removed before the note is issued.

Tempest-RDO 1.0 is the hard macro ``tempest_rdo``, the coding-tree
rate-distortion search engine of the HEVC encoder SoC, on ASAP7 at 1.0625 GHz.
The release is version 1.0 as given in ``VERSION``, built from commit FILL IN
(the layout FILL IN, ``def-sha256:`` FILL IN).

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

``make views`` alone builds the layout first where it is missing or out of
date. After it, ``git status`` shows whether any committed view changed.

Sign-off
--------

=====================================  ==================================
item                                   value
=====================================  ==================================
verdict of the whole sign-off          FILL IN (run FILL IN)
layout                                 FILL IN
setup and hold, worst mode and corner  FILL IN
static IR drop, VDD and VSS            FILL IN
models against extracted timing        FILL IN (limit 10 ps)
two-instance stack, setup and hold     FILL IN
clock insertion at SS                  FILL IN (limit 350 ps)
CTU cycles on the workload             FILL IN (goal 4,096)
=====================================  ==================================

Open items
----------

At this draft the open items of ``signoff/pending`` are the CTU cycle goal
and clock insertion. The column pitch is open as well, because the die
height is not a multiple of the 0.192 um track period (integration notes,
section The column).

=====================================  ==================================
item                                   state at release
=====================================  ==================================
CTU cycles on the workload             FILL IN
clock insertion at SS                  FILL IN
column pitch and track grid            FILL IN
FILL IN                                FILL IN
=====================================  ==================================

Known limits
------------

The memories are the kit's stand-ins. Their timing is a typical view with a
10 % derate at every corner, their power is the specification's figure, and
the GDS holds only their outline and pins. Every figure that rests on them is
an estimate, as the integration notes list.
