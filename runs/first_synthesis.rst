First synthesis
===============

The whole RTL was synthesized at the slow corner at 941 ps, once flat for the
flow and once with the hierarchy kept for the counts below (the synthesis
script in ``hier`` mode, on the datapath units of commit ``acaf9ce`` and the
control units before their first commit). The sequencer and the reference
builder were still functionally incomplete, so their counts are lower
bounds.

======================  ========  ===============
unit                    cells     flip-flops
======================  ========  ===============
reference builder       79,574    14,256
four lanes              69,436    8,152
reconstruction port     14,764    3,962
above-line exchange     9,653     2,726
cost and decision       9,585     2,184
sequencer               8,124     2,136
merge SATD              5,395     1,615
registers               4,856     1,069
APB bridge              512       166
total                   201,943   36,852
======================  ========  ===============

The flat netlist had 179,406 cells and 35,045 um2 of standard-cell area,
with the slack estimate of the synthesis at -647 ps before any repair. The
worst paths started in the reference builder's gather counters and ended in
its original-memory read address.

Lane count
----------

Only two configurations keep the candidate passes full: four lanes with the
merge SATD unit, and five lanes that each take the merge candidate. With a
lane at about 17,400 cells, five lanes less the merge SATD unit come to about
13,500 cells more, about 215,000 in all (estimated from the per-unit counts
above, not synthesized). The schedule model gives the same ``ctu_cycles`` for
both, because the depth-3 chain binds, not the lane work. ``LANES`` stays at
4 with the merge SATD unit, the configuration nearer the planned 50,000
cells.

Corrected estimate
------------------

The design synthesizes to about four times the planned 50,000 cells, and
above the ceiling of 150,000 synthesized cells that the limits allow
(1.5 times the planned 100,000 of the lock). The causes are:

* the reference builder keeps, for each depth, gathered neighbors, the
  substituted line L and the filtered line F, with a substitution, a plain and
  a strong filter for each depth, and a copy of both lines for each pair of
  lanes. The filters and the copies of F can be shared after the depth
  select, because only one depth is issued a cycle;
* each lane selects its taps from two 40-sample windows and has separate
  planar and angular arithmetic;
* wide delay lines in the reconstruction port and the merge SATD unit.

These are being reworked to the function's needs. The estimate in the
specification is corrected once the reworked RTL synthesizes.
