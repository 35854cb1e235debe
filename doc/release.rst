Tempest-RDO 1.0 release note
============================

Tempest-RDO 1.0 is the hard macro ``tempest_rdo``, the coding-tree
rate-distortion search engine of the HEVC encoder SoC, on ASAP7 at
1.0625 GHz. The version is given in ``VERSION``. The release is to be built
from layout L10, the combined sequencing's RTL (3,928 cycles a CTU on the
workload) routed at the frozen outline of 295.056 x 198.180 um.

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

The whole sign-off W8, ``make signoff`` from a clean clone of commit
``a69cbd1`` on layout L10, gave SIGNOFF PASS with 29 checks passed and none
open, and every own check passed (README, Status). Release 1.0 is not issued
yet: its release run, a whole sign-off with the release bars from a clean
clone of the release commit, has not been made.

Known limits
------------

* The memories are the kit's stand-ins. Their timing is a typical view with
  a 10 % derate at every corner, their power is the specification's figure,
  and the GDS holds only their outline and pins. Every figure that rests on
  them is an estimate, as the integration notes list.
* The die is 198.180 um tall, which is not a multiple of the 0.192 um track
  period, so an instance abutted on another has its west and east pins off
  the track grid of the one below (integration notes, The column).
* Three mutants of the sign-off's draw survive: one that no input can reach
  in the record walk, one that can at most repeat a neighbor read, and one
  that moves the end of a CTU after a root skip by up to four cycles
  (``tb/README.rst``, Surviving mutants).
* Global routing of L10 ended with three gcell edges one track into the
  layers' reserve, which detailed routing then routed without a violation.
